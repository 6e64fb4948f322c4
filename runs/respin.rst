==========================================
Partition respin and chip layout from RTL
==========================================

The partition ``fde_stream`` was laid out again with three RTL fixes, and the chip ``jarrah_chip`` was laid
out from RTL that holds releases 1.1 and 1.2 as written function, with the spare clusters placed by its
own flow. Two of the project's own checks were corrected on the way. The ECOs of releases 1.1 and 1.2 are
no longer part of the build.


Faults and fixes
----------------

Late last error (``eq_port``)
   ``errors_done`` rose only when the error queue was empty. With the error of output 191 returning 32
   cycles after its ``eq_valid``, the errors of the next block queued behind it, and the queue (one entry
   in every 10 cycles, one write in every 8) emptied at cycle 1152 with 77 samples missing, where 828 + 2 >
   771 skips ``E(0)`` and ``U(0)``. ``eq_port`` now counts the writes still due up to and including that
   error, or its pass-over, and ends the block when they are done (about cycle 1032, 89 samples missing).
   ``tb/fde_stream_tb.sv`` drives the partition alone at the minimum spacing, with every block's error
   of output 191 returned 32 cycles late and the errors behind it in order, and checks 2,304 outputs
   against the model and ``update_skipped`` at the end. With the former ``eq_port``::

      85.202 us FAIL output 587 (block 3, 11): 89 78, expected 88 78
      224.767 us outputs: 2304 checked, 313 mismatches, 0 release times wrong
      232.150 us update_skipped 1
      late-error fde_stream: FAIL (update_skipped is set, first of 314 failures: output 587 (block 3, 11): 89 78, expected 88 78)

   With the fix: 0 mismatches, ``update_skipped 0``, ``late-error fde_stream: PASS``. The 313 outputs are
   exactly those that the model gives with no update at all. The check also fails without a verdict
   (``LATE_ERROR_TIMEOUT=0.01``: ``FAIL (no verdict from the bench, exit status 124)``).

Torn status fields
   ``block_count`` was binary and ``tap_rd`` loaded in the cycle in which ``tap_busy`` cleared, while the
   ring samples status asynchronously. ``block_count`` now reads in Gray code, and ``tap_rd`` settles one
   core cycle before ``tap_busy`` clears. Two assertions in ``fde_stream`` check both in every bench run.
   With the former ``frame_sequencer`` and ``tap_access`` (and the vectors of the binary count), every
   one of the twelve bench runs fails::

      FAIL  bench        0 of 12 items passed, 99 s
              fail run/test=workload,seed=1: %Error: fde_stream.sv:141: Assertion failed in jarrah_tb.dut.u_stream0
              fail run/test=reset_min,seed=3,...: %Error: fde_stream.sv:143: Assertion failed in jarrah_tb.dut.u_stream0

   Line 141 is the Gray step, line 143 the settled tap result.

Scan flush verdict
   A failed flush printed ``scan-shift jarrah_chip: 8 chains, lengths 2218 2219, FAIL (chain 3)``, which
   the gate's search for ``': FAIL'`` passed. The verdict now reads ``scan-shift BLOCK: FAIL (...)``, a
   missing verdict or a non-zero exit writes a failed line into the log, and ``make signoff-gate`` also
   fails on the own checks' exit status. On hand-made logs the gate fails on the former line with the
   make status (``own checks: FAIL (make exit status 2)``), on the new failed line with status 0, and
   passes only on a passing line with status 0. On this layout's final databases, with one SCD tied
   low (``make check-scan-shift SCAN_FAULT=scd`` in a scratch build folder that links them), the check
   wrote ``scan-shift fde_stream: FAIL (chain 0; 2 chains, lengths 1870 1870)`` and ended with status 2,
   and ``make signoff-gate`` on that folder, with the partition's sign-off log and a passing stand-in
   line for the chip, printed ``own checks: FAIL (make exit status 2)`` and ``signoff: FAIL``.

RX lane spread
   The lane table kept a range for each data transition and judged the larger. It now takes the spread
   over the six inputs of a capture edge with both transitions. On hand-written tables in the record's
   format, the case of release 1.2's table (0.631 and 0.646 ns at the slow corner) fails and one within
   0.4 ns passes. On this layout the slow corner misses (section Results).


How the runs went
-----------------

Partition run 7 started from synthesis at 11:10 on eight threads in the working checkout, with the
fixes above and before the change of the status crossing's SDC comment. That comment is an input of every
stage, so the stages whose sums were written after it (tree onwards) held it, and the next ``make``
repeated synthesis, floorplan and placement, which gave byte-identical databases, and went on from the
stored tree. Its sign-off ended SIGNOFF FAIL on four checks:

- ``crossings``: the status crossing entry named registers; the command names the sources by the
  module ports (``u_sequencer.block_count`` and the others) and by ``u_sequencer.block_count_q[7]``,
  which synthesis shares between the binary and the Gray count.
- ``slack``: hold -0.018 ns (func and shift, fast) from ``u_engine/out_address_q[3][4]`` to the SCD pin
  of ``u_eq_port/write_enable[0]``, and -0.005 ns to ``u_engine/pipe_index_q[9][1]``. The engine's
  gated tree reaches the launching flops about 0.2 ns before the register tree reaches the endpoints.
  The routed ECO list adds a ``sg13g2_dlygate4sd3_1`` in front of each of the two SCD pins.
- ``gatesim``: the ring start run failed from random start 1 on both netlists (``FAIL streams 0 and 1
  flags differ in frame 0``, then training words right after RST_N). The RTL bench alone failed the same
  way. The simulator applies an asynchronous reset only at its falling edge or a clock edge, and with
  the ring domain's reset synchronizer starting low, RST_N's fall reached no ring flop, so the chip
  segment loaded a random configuration with ``tx_pattern`` set. The run now gives RING_CLK one cycle
  inside RST_N; it passes from seeds 1 to 3.
- ``record``: the figures differ from the recorded layout's, as expected of a new layout.

The survivor proofs stopped in CI on the new assertions (read_slang: "unsupported SVA feature"); the
proofs now read the RTL without assertions, and mutant 99 of the chip's draw is the former 98.

Chip run 9 (from 11:57, on partition run 7's views) reached GDS in 70 minutes. Its sign-off, with a copy
of those views, ran beside partition run 8 and the start of chip run 10 and ended SIGNOFF FAIL with 27
checks passed: slack in every mode and corner (42 of 42; setup +0.164 ns, hold +0.040 ns), 24 of 24
gate-level runs, DRC in 4,649 s and LVS 23 of 23 among them, open only on the two ``tool:`` rows; it
failed ``levels``, because the partition's report that it read was that of partition run 7, and
``record``, whose figures were those of release 1.2's layout. Partition run 8 adds the two hold buffers
by the routed ECO; its views differ from run 7's in the fifth decimal of a few arcs and in the area, so
chip run 10 repeated the chip from synthesis.

Partition run 8 and chip run 10 are one ``make signoff RECORD=--record`` at be68010 in the same build,
started at 13:21. The partition's sums from synthesis to routing matched run 7's, so it went on from the
routed ECO (1 diode and 3 buffers), finishing and views, and signed the partition off at 13:40. The chip
was redone from synthesis on the new views and reached GDS at 14:39 (about an hour, beside the CI of
c1a9e4c and the end of chip run 9's sign-off); its sign-off ended at 15:27, and the own checks followed.


Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - partition run 8
     - chip run 10
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks; open ``mutants`` (control 13 of 20) and ``routing`` (top layer), both
       ``tool:`` rows, tried again
   * - setup slack, func slow
     - +0.356 ns
     - +0.164 ns
   * - hold slack (worst mode, fast)
     - +0.031 ns
     - +0.040 ns
   * - DRC, LVS, antenna
     - pass (DRC 1,070 s)
     - pass (DRC 2,883 s, LVS 23 of 23)
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - power, IR drop VDD / VSS (typical, estimate)
     - 40.29 mW, 0.124% / 0.107%
     - 223.54 mW, 0.846% / 0.435%
   * - cells (synthesis), wire length
     - 37,817, 1.79 m
     - 29,288, 1.81 m

Lane table (own check, both corners): RX setup margin at least 3.123 ns (slow) and 2.907 ns (fast),
hold at least 1.336 and 2.303 ns, RXCLK insertion at most 2.184 ns, TX late and early launch margins
+0.336 and +0.721 ns (slow), +0.695 and +1.168 ns (fast). The RX spread over the six inputs with both
transitions is 0.644 ns (lane A) and 0.640 ns (lane B) at the slow corner, of which the pad's rise to
fall makes 0.624 and 0.626 ns, and 0.270 and 0.269 ns at the fast corner::

   check-lane-table: FAIL (A slow spread 0.644 ns, B slow spread 0.640 ns)

The slow corner's miss stands in ``signoff/pending`` under ``check-lane-table``. No attempt was made to
meet it on this layout.

Own checks of the run (``make -k own-checks`` in ``make signoff``)::

   antenna-strict fde_stream: PASS (no marker)
   antenna-strict jarrah_chip: PASS (no marker)
   check-clock-tree: PASS                 (slow: insertion 4.518 to 5.076 ns, skew 0.558 ns)
   check-flat-timing: PASS                (func slow setup +0.164 ns, shift fast hold +0.040 ns)
   check-ir-split: PASS                   (VDD 0.124 + 0.846 = 0.969%, VSS 0.107 + 0.435 = 0.542%)
   check-lane-table: FAIL (A slow spread 0.644 ns, B slow spread 0.640 ns)
   check-partition-budget: PASS
   check-top-layer: PASS                  (56 port shapes above Metal5, each on a pad cell)
   late-error fde_stream: PASS
   scan-shift fde_stream: PASS (2 chains, lengths 1870 1870)
   scan-shift jarrah_chip: PASS (8 chains, lengths 2226 2226 2226 2226 2226 2226 2226 2226)
   scan-spare-fault: PASS (an untied spare flop stops the scan check)
   survivor-proof: PASS (mutants 99, 94, 90 and 91 equivalent; each counterpart found)
   xcheck: FAIL (Icarus could not compile)
   signoff: FAIL

``make signoff`` ended with status 2 after 10,629 s. The four-state check failed because Icarus cannot
parse the implications of the new status assertions (``fde_stream.sv:142: syntax error``, also with
``-gno-assertions``). Its RTL copy now leaves those two assertions out, as it already edits one line for
Icarus; ``make xcheck`` then passed on the same layout (5,503 samples, 0 unknown values on 0 signals).
The lane table's failure is the RX spread miss above.

Before and after, for the figures that this layout changed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release run of 7c4026c)
     - this layout
   * - partition setup / hold slack
     - +0.058 / +0.095 ns
     - +0.356 / +0.031 ns
   * - chip setup / hold slack
     - +0.079 / +0.053 ns
     - +0.164 / +0.040 ns
   * - chip power, IR drop VDD together
     - 220.78 mW, 0.856%
     - 223.54 mW, 0.969%
   * - chip chains
     - 2,218 to 2,224 cycles
     - 2,226 cycles each
   * - RX spread, slow corner
     - 0.021 ns per direction (not the requirement's measure)
     - 0.644 / 0.640 ns over the six inputs (not met)

Not run on this layout: ``signoff run --release``, ``make power-echo``, the DRC deck's extra rules, the
by-hand comparison of the hand-off SDC with the implementation SDC, and a ``make signoff`` from a clean
checkout with an empty build.

