===========
Release 1.2
===========

Release 1.2 is commit 7c4026c, with c84b6f2 for its mask comparison: release 1.1 (ff8c6c6) with data frames numbered without a gap across
training frames, made as a metal-only ECO on release 1.1's routed chip from its spare cells. The partition
is release 1.0's. Its release run is ``make signoff RECORD=--record`` from a clean checkout of 7c4026c,
started at 00:01 on eight threads with a build folder that started empty and nothing copied in, followed
in the same checkout by ``signoff run --release`` on the partition and on ``jarrah_chip_metal_eco``, each
with an ``--out`` folder of its own, and by ``make handoff``.


How the run went
----------------

The layouts came from the first ``make signoff``, of the clean checkout of 7c4026c: the partition (final
at 00:26, signed off at 00:35, SIGNOFF PASS), release 1.0's chip (01:23), release 1.1's chip by ``make eco``
(01:23 to 01:34) and release 1.2's chip by ``make eco12`` (01:34 to 01:42: gate change and release 1.1's
slack, mapping, routing, finishing, GDS and timing in every mode and corner), all in 1 hour 41 minutes,
with the CI of 7c4026c beside them. ``make eco`` checked release 1.0's chip against ``eco/start.md5`` and
``make eco12`` checked release 1.1's chip against ``eco/release_1.2/start.md5``; both matched. Only one
synthesis of the chip ran, since the chip's synthesis sum now takes in the partition's views when it runs
rather than when make starts.

That ``make signoff`` then stopped at 01:46, at the mask comparison::

   gds_layers:    4.8 s  read before /work/rel12/build/jarrah_chip_eco/final.gds: 391 cells
   ERROR: RuntimeError: Stream has unknown format: /work/rel12/build/jarrah_chip_metal_eco/mask_layers.sum in Layout.read
   make: *** [Makefile:321: signoff] Error 2

The rule passed its first prerequisite to the script as release 1.2's GDS. That prerequisite had become
the stage's sum when the GDS was moved into the sum shortly before the release commit, and the trial run
had used the rule as it was before. c84b6f2 names the GDS in the rule and changes nothing else. The
release checkout was moved to c84b6f2 and ``make signoff RECORD=--record`` ran again in it at 01:58. No
stage sum had changed, so it rebuilt nothing but the mask list and the close-up picture; it signed off
the partition again (SIGNOFF PASS, the same 29 checks), then release 1.2 with its own configuration, and
ran the project's own checks on release 1.2. A ``signoff run --release`` on release 1.2, which the release
script had started when the first ``make signoff`` stopped, was stopped before it finished, so that
two chip sign-offs never ran at once; it ran again after the second ``make signoff``'s chip sign-off.

Review row 18 is therefore met in part: one ``make signoff`` of a clean checkout rebuilt releases 1.0 and
1.1 byte for byte and made release 1.2, and the verdicts on release 1.2 come from a second ``make
signoff`` in that checkout, after a fix to a make rule that no stage sum includes.


Layouts
-------

.. list-table::
   :header-rows: 1

   * - database
     - MD5
     - equal to
   * - partition ``fde_stream/final.odb``
     - ``32386899...``
     - partition run 6 and the release runs of b3945e9 and ff8c6c6
   * - release 1.0's chip ``jarrah_chip/final.odb``
     - ``76128fc3...``
     - chip run 8 and the release runs of b3945e9 and ff8c6c6; ``make eco`` checked it against ``eco/start.md5``
   * - release 1.1's chip ``jarrah_chip_eco/final.odb``
     - ``a190c6a5...``
     - the release run of ff8c6c6 (its GDS too, ``3f904a74...``); ``make eco12`` checked it against ``eco/release_1.2/start.md5``
   * - release 1.2's chip ``jarrah_chip_metal_eco/final.odb``
     - ``06a1fcc0...``
     - Metal ECO trial 1 (its GDS too, ``b6d28a28...``)


Verdicts
--------

The tool's verdicts, as they came::

   make signoff, partition (00:35):            SIGNOFF PASS fde_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, partition (00:45):               SIGNOFF PASS fde_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff (second), partition (02:07):   SIGNOFF PASS fde_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff (second), release 1.2 (03:01): SIGNOFF OPEN jarrah_chip_metal_eco (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, faults, record
   --release, release 1.2 (03:55):             SIGNOFF FAIL jarrah_chip_metal_eco (not signed off): 30 passed; failed: mutants, routing; not applicable: rebuilt, faults

Release 1.2's chip is not signed off: SIGNOFF OPEN is not a pass. It is open only on the two ``tool:`` rows
of ``signoff/pending``, carried over under ``jarrah_chip_metal_eco`` and tried again with this layout, each
with an own check standing in that passes (Own checks):

- ``mutants``: the control draw, 13 of 20 caught (bar 14). Release 1.2's design draws the same 50 mutants
  as release 1.1's with the same verdicts, and the proofs of the seven survivors again stop at 20 s of
  CPU; ``make check-survivor-proof`` stands in for four of them (Release 1.2 bench).
- ``routing``: ``top_layer``, the same 56 port shapes on the bond pads' TopMetal2, with ``make
  check-top-layer`` standing in.

Every other check passed, among them ``frozen`` (8 of 8: base layers, pins, pin order, outline and the
layers TopVia1 to TopMetal2 as in release 1.1), ``goals`` (0 cells added, removed, moved and resized; 17
nets rerouted, at most 17), equivalence with release 1.2's synthesis, ``rtl`` with release 1.2's RTL, the
bench with the pattern run, coverage (98.7% lines, 98.3% branches), 24 of 24 gate-level runs, slack in
every mode and corner, electrical, clocks, crossings, DRC (main rules and density, 3,153 s), LVS (23 of
23), antenna, IR drop, power and ``levels``. ``--record`` wrote the configuration's 15 figures to
``runs/signoff.csv`` as new rows. Under the release bars, which let no item stay open, the same two items
fail and ``record`` passes (30 checks).


Before and after
----------------

Release 1.1 is the release run of ff8c6c6; release 1.2 is the release run of 7c4026c. Worst slack in ns
from sign-off, setup and hold including output ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.1
     - setup, 1.2
     - hold, 1.1
     - hold, 1.2
   * - func, slow
     - +0.080
     - +0.079
     - +0.399
     - +0.399
   * - func, typical
     - +0.515
     - +0.515
     - +0.260
     - +0.260
   * - func, fast
     - +0.688
     - +0.688
     - +0.053
     - +0.053
   * - shift, slow
     - +1.381
     - +1.381
     - +0.207
     - +0.207
   * - shift, typical
     - +4.615
     - +4.615
     - +0.141
     - +0.141
   * - shift, fast
     - +6.160
     - +6.160
     - +0.056
     - +0.056

The worst setup path at the slow corner is still release 1.1's, from ``u_clock_ctrl/tx_div_q`` to
``u_tx_formatter/prbs_q[11]``; it lost 1 ps. The frame counter's own endpoints, from sign-off's timing
facts (``eco/release_1.2/record.py signoff``):

.. list-table:: Worst slack of the twelve ``frame_count_q`` next-state inputs (ns)
   :header-rows: 1

   * - mode, corner
     - setup, 1.1
     - setup, 1.2
     - hold, 1.1
     - hold, 1.2
   * - func, slow
     - +2.369
     - +1.732
     - +0.709
     - +0.708
   * - func, typical
     - +4.284
     - +3.912
     - +0.422
     - +0.421
   * - func, fast
     - +5.341
     - +5.122
     - +0.256
     - +0.255
   * - shift, slow
     - +35.097
     - +34.460
     - +0.709
     - +0.708
   * - shift, typical
     - +37.012
     - +36.640
     - +0.421
     - +0.421
   * - shift, fast
     - +38.069
     - +37.850
     - +0.256
     - +0.255

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, moved, resized (``frozen``)
     - 706, 139, 0, 0 (against release 1.0)
     - 0, 0, 0, 0
   * - nets rerouted
     - 784 (goal at most 800)
     - 17 (goal at most 17)
   * - mask layers that differ from the previous release
     - every layer (new cells)
     - Metal1 to Metal5 and Via1 to Via4 (Hand-off views, section Masks of release 1.2)
   * - spares in use
     - 0 of 335
     - 5 of 335, all in the north cluster
   * - wire length
     - 1,802,727 um
     - 1,803,247 um
   * - power on the workload (typical, estimate)
     - 220.78 mW
     - 220.78 mW
   * - IR drop of the chip, VDD (typical, estimate)
     - 0.759%
     - 0.759%
   * - scan chains of the chip
     - 2,218 to 2,224 shift cycles, 5 tied spare flops left out
     - 2,218 to 2,224 shift cycles, every chain flushed, 5 tied spare flops left out (no spare flop is used)
   * - IR drop of partition and chip together, VDD / VSS (own check)
     - 0.856% / 0.619%
     - 0.856% / 0.619%
   * - core clock insertion and skew, slow (own check)
     - 5.034 / 0.541 ns
     - 5.034 / 0.541 ns

The partition's figures are release 1.0's; the release run signed it off again with the same figures.


Own checks
----------

``make signoff`` ran the project's own checks on release 1.2 (``make own-checks-eco12``) after the
sign-off, and every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-shift``
     - PASS: partition 1,864 and 1,865; chip 2,224, 2,218, 2,218, 2,220, 2,223, 2,223, 2,219, 2,219
       cycles, no mismatch; 5 tied spare flops left out
   * - ``scan-spare-fault``
     - PASS: the scan check stops on the planted untied spare flop, as it must
   * - ``check-antenna-strict``
     - PASS, no marker on release 1.2's GDS and on the partition's
   * - ``check-flat-timing``
     - PASS: setup +0.075 ns (func, slow), hold +0.052 ns (func, fast), shift hold +0.056 ns
   * - ``check-clock-tree``
     - PASS: core clock insertion 5.034 ns and skew 0.541 ns at the slow corner
   * - ``check-lane-table``
     - PASS: the table is release 1.1's to the picosecond (TX late +0.308 ns slow, +0.688 ns fast), and
       it is now the lane table of the integration notes (``tools/lane_table.rst``)
   * - ``check-ir-split``
     - PASS: VDD 0.097% partition, 0.759% chip, 0.856% together; VSS 0.113%, 0.505%, 0.619%
       (estimates)
   * - ``check-partition-budget``, ``check-top-layer``, ``xcheck``, ``check-survivor-proof``
     - PASS; the survivor proofs cover mutant 90 in the chip segment as release 1.2 leaves it too

The ECO's own stage checks passed as well: the start checksum, the gate change against the synthesis, the
timing and electrical limits in every mode and corner, and the mask comparison (Release 1.2 ECO).


Hand-off
--------

``make handoff`` ran in the release checkout after the second ``make signoff`` and the ``--release``
sign-off (03:55 to 04:00) and wrote the views of the partition (release 1.0's) and of release 1.2's chip
(``build/jarrah_chip_metal_eco``); all 22 views read back cleanly (Hand-off manifest). The manifest names
the commit "c84b6f2 with uncommitted changes": the one change in the checkout was ``runs/signoff.csv``,
which ``--record`` had extended with release 1.2's figures. The masks that the change needs are listed in
the Hand-off views, section Masks of release 1.2: Metal1 to Metal5 and Via1 to Via4.


Open
----

- Release 1.2's chip is not signed off: it is open on the two ``tool:`` rows, each with an own check
  standing in.
- Review row 18 is met in part: the verdicts on release 1.2 come from a second ``make signoff`` in the
  release checkout, after the mask rule's fix (How the run went).
- The training pattern run is an extra bench, run by sign-off in coverage and mutants but not in
  ``bench``, and a release counts it in neither. Its data frames' sample words are checked for form only,
  with random lane traffic; training words and every header are compared with the model. The TX domain's
  reset alone is not simulated.
- The scratch layout of the ECO's routing is not checked on its own; DRC of the whole chip passed.
- Power and IR drop rest on the typical corner and are estimates.
