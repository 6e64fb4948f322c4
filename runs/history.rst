=======================
Results and run history
=======================

This record keeps the figures of every release and layout that the current layout has replaced, the state of
both levels before release 1.0 with the runs behind it, and the open items in detail. The README gives the
current layout and its table.


Layout from RTL of be68010
--------------------------

Partition run 8 and chip run 10, one ``make signoff RECORD=--record`` at be68010 in the working build
(`Partition respin and chip layout from RTL <respin.rst>`__). The chip's power grid held TopMetal2 lines
3.0 um (ring) and 4.0 um (strap pairs) apart, against the 5.0 um of the kit's rule TM2.bR, which no check
of the project judged then; the current layout's grid keeps the rule
(`TopMetal2 spacing, the status reset test and the routed ECO <wide_space.rst>`__).

.. list-table::
   :header-rows: 1

   * - figure
     - partition run 8
     - chip run 10
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks, open on the two ``tool:`` rows
   * - setup / hold slack
     - +0.356 / +0.031 ns
     - +0.164 / +0.040 ns
   * - power, IR drop VDD / VSS (typical, estimate)
     - 40.29 mW, 0.124% / 0.107%
     - 223.54 mW, 0.846% / 0.435%
   * - RX spread, slow corner
     -
     - 0.644 / 0.640 ns (lanes A / B, not met)
   * - core clock insertion, skew (slow)
     -
     - 5.076 ns, 0.558 ns


Release 1.2
-----------

Release 1.2 is commit 7c4026c, with c84b6f2 for its mask comparison: release 1.1 with data frames numbered
without a gap across training frames, made by ``make eco12`` as a metal-only ECO on release 1.1's routed
chip from its spare cells and judged with ``signoff/jarrah_chip_metal_eco.toml`` (now under ``eco/``). The
partition is release 1.0's. Its chip ended SIGNOFF OPEN, open only on the two ``tool:`` rows. The figures
below are those of its release run (`Release 1.2 <release_1.2.rst>`__). The lane spread in the table was
taken per transition direction. Over the six inputs with both transitions, as the requirement defines it,
the same lane table gives about 0.63 ns (lane A) and 0.65 ns (lane B) at the slow corner, which misses 0.4 ns.
On the echo-channel run (``make power-echo``, 60 to 295 us of the bench run ``echo``) release 1.2's layout
gave 52.89 mW for the partition and 286.32 mW for the chip, with a static IR drop of 0.106% and 0.965%
(1.071% together) on VDD and 0.123% and 0.620% (0.742% together) on VSS, typical-corner estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - commit, run
     - state
   * - sign-off, chip / partition
     - SIGNOFF PASS
     - chip SIGNOFF OPEN, 29 checks passed, open ``mutants`` and ``routing``; partition SIGNOFF PASS, 29 checks (30 with ``--release``)
     - release run 1.2
     - chip open (``tool:`` rows), partition met
   * - ECO's own goals and frozen layout
     - cells added, removed, moved and resized 0; nets rerouted at most 17 (the mapping's count); base layers, pins, pin order, outline and TopVia1 to TopMetal2 as in release 1.1
     - 0, 0, 0, 0 cells; 17 nets; ``frozen`` 8 of 8
     - release run 1.2
     - met
   * - mask layers that differ from release 1.1
     - metal and via layers below TopMetal1 only
     - Metal1 to Metal5, Via1 to Via4; Activ, GatPoly, their fill and TopMetal1/2 unchanged
     - release run 1.2, ``make eco12``
     - met
   * - frame numbering
     - first data frame after training carries the last count plus one, 0 after RST_N; the release 1.2 bench fails on release 1.1's design
     - pattern run passes on release 1.2 (4,559 data frames numbered), fails on release 1.1 with 16 count errors
     - cc4c367, `Release 1.2 bench <release_1.2_bench.rst>`__
     - met
   * - ``frame_count_q`` setup slack, slow, release 1.1 / 1.2
     - at least 0
     - +2.369 / +1.732 ns (sign-off, func)
     - release runs 1.1 and 1.2
     - met
   * - chip slack and electrical limits, every mode and corner
     - slack at least 0; no fanout (8), slew or capacitance violation
     - setup +0.079 ns (func, slow), hold +0.053 ns (func, fast); ``electrical`` 19 of 19
     - release run 1.2
     - met
   * - lanes, slow / fast
     - TX window at least 0; RX margins at least 0, spread 0.4 ns, insertion 2.5 ns
     - TX late +0.308 / +0.688 ns; RX setup at least 3.087 / 2.905 ns, hold 1.342 / 2.311 ns; spread 0.021 ns; insertion 2.183 ns
     - release run 1.2; own lane table
     - met, but for the spread (per direction only; not met over the six inputs)
   * - core clock insertion, skew, slow
     - 6.0 ns, 0.8 ns
     - 5.034 ns, 0.541 ns
     - release run 1.2; own clock tree check
     - met
   * - static IR drop, partition and chip together; power
     - 3% (1.0% and 2.0%); reported
     - VDD 0.856% (0.097% + 0.759%), VSS 0.619%; 220.78 mW
     - release run 1.2
     - met, estimate
   * - DRC (main rules, density), LVS, antennas
     - clean; none over 200 on the stricter deck
     - DRC 0, LVS 23 of 23, ``antenna`` pass; stricter deck: no marker
     - release run 1.2
     - met
   * - mutants caught, chip control draw
     - 14 of 20
     - 13 of 20; 4 of the 7 survivors proved equivalent by ``make check-survivor-proof``
     - release run 1.2
     - open (``tool:``)
   * - top-level signal routing
     - Metal5 at most
     - every signal and clock wire on Metal5 or below (own check; the command's item is a ``tool:`` row)
     - release run 1.2, ``make check-top-layer``
     - met by own check
   * - scan chains, scan shift and four-state simulations
     - within 1%, every chain flushes, no unknown control after reset
     - chip chains 2,218 to 2,224 cycles (5 tied spare flops left out), partition 1,864 and 1,865, every chain flushed; no unknown control
     - release run 1.2
     - met
   * - block period per stream
     - at most 2,112 cycles
     - 2,112 cycles
     - release run 1.2
     - met
   * - CI
     - about 20 minutes
     - 9 stages passed in 19.3 minutes beside the release run (7c4026c) and in 20.7 minutes alone (b4a7419)
     - 7c4026c and b4a7419, ``.ci/run`` from a clean checkout
     - met

Release 1.1
-----------

Release 1.1 is commit ff8c6c6. It adds training frames to the output lane (a PRBS-15 on TXDATA while the
chip segment's ``tx_pattern`` bit is set) and 335 spare cells in five clusters, made by ``make eco`` as an
ECO on release 1.0's routed chip and judged with ``signoff/jarrah_chip_eco.toml``. The partition is
release 1.0's. The chip is not signed off: it is open only on two ``tool:`` rows.

The release run is one ``make signoff RECORD=--record`` from a clean checkout of ff8c6c6, followed by
``signoff run --release`` on both levels and ``make handoff`` (`Release 1.1 <release_1.1.rst>`__). It
ended:

- ``fde_stream``: SIGNOFF PASS (29 checks), and SIGNOFF PASS with the release bars (30 checks). The
  partition is signed off.
- ``jarrah_chip_eco`` (release 1.1's chip): SIGNOFF OPEN (29 checks pass), which is not a pass, and
  SIGNOFF FAIL (30 checks pass) on the same two items with the release bars. Open are only the two
  ``tool:`` rows carried over from release 1.0 (the control draw of mutants and the top-layer limit on a
  padded chip), each with an own check standing in that passes. Every other check passes, among them the
  ECO's own goals (706 cells added, 139 removed, 0 moved, 784 nets rerouted against at most 800), slack in
  every mode and corner, ``frozen``, equivalence with the patched synthesis, 24 of 24 gate-level runs,
  DRC, LVS, antenna, IR drop and power. Every own check passes.
- The run rebuilt release 1.0's chip byte for byte (its MD5 is checked by ``make eco``) and release 1.1's
  chip byte for byte as ECO run 3, in one ``make signoff`` with nothing stopped. Its hand-off views were
  release 1.1's (`Hand-off manifest <handoff_manifest.rst>`__).
- ``make signoff`` took 3 hours 3 minutes: every layout in 1 hour 29 minutes, the ECO's sign-off 49
  minutes and the own checks 45. ``make eco`` took 13 minutes after release 1.0's chip.

A first release commit, 13da982, missed the ECO's goal of at most 800 rerouted nets (1,010), because its
router moved 228 neighbouring nets. Its run is kept in the same record, and the ECO's runs and trials are
in `Release 1.1 ECO <release_1.1_eco.rst>`__.

``make eco`` rebuilds release 1.0's chip, checks its database against release 1.0's checksum, applies the
patch in ``eco/`` to a copy of the RTL and bench, synthesizes the patched chip, copies the changed cones
into the routed chip, adds the spares, routes the changed nets in a scratch layout read from DEF in which
every other routed net is fixed (the TX output nets and the clock trunk among them), repairs antennas
there, splices the new wires into the chip and writes the GDS. The released RTL, scripts,
``design.json`` and ``signoff/jarrah_chip.toml`` are unchanged, so release 1.0's chip is still built by
``make final-jarrah_chip`` and judged by ``make signoff-jarrah_chip``, and ``make eco`` stops unless that
build's routed database has release 1.0's MD5.

.. figure:: jarrah_chip_eco_routed.png
   :alt: jarrah_chip of release 1.1

   The routed chip of release 1.1, drawn by ``flow/lib/picture.tcl`` from ECO run 3, whose layout the
   release run of ff8c6c6 rebuilt byte for byte. The four partitions stand around the center band with the
   XPICs, the lane strips lie at the west and east edges, and ``tx_formatter`` is spread along the north
   band. Release 1.1 keeps every cell of release 1.0's routed chip where it was.

Each figure names the commit and run that gave it. "Release run 1.1" is the release run of ff8c6c6, whose
chip is byte for byte ECO run 3's. Power and IR drop rest on the typical corner and are estimates. The
release record gives the figures that this table leaves out.

.. list-table:: Release 1.1
   :header-rows: 1

   * - target
     - specification
     - measured
     - commit, run
     - state
   * - chip sign-off, release 1.1
     - SIGNOFF PASS
     - SIGNOFF OPEN, 29 checks pass; open only the two ``tool:`` rows; SIGNOFF FAIL (30 checks pass) on the
       same two items with the release bars
     - ff8c6c6, release run 1.1
     - open, ``tool:`` rows
   * - ECO's own goals
     - cells added at most 760, removed at most 160, moved 0, nets rerouted at most 800
     - 706 added, 139 removed, 0 moved, 784 nets rerouted (1,010 in the first release run, of 13da982)
     - ff8c6c6, release run 1.1
     - met
   * - chip setup / hold slack, release 1.1
     - at least 0
     - setup +0.080 / +0.515 / +0.688, hold +0.053 (func, fast; shift +0.056) ns
     - ff8c6c6, release run 1.1
     - met
   * - TX window, release 1.1, slow / fast
     - at least 0
     - late launch margin +0.308 / +0.688, early +0.793 / +1.182 ns
     - ff8c6c6, release run 1.1; own lane table
     - met
   * - ECO frozen layout
     - no start cell moved
     - 0 moved, 706 added, 139 removed; the 170 held and 33,016 kept nets keep their wires
     - ff8c6c6, release run 1.1
     - met
   * - scan chains, release 1.1
     - within 1%
     - 2,218 to 2,224 shift cycles, every chain flushed, 5 tied spare flops left out
     - ff8c6c6, release run 1.1
     - met
   * - power / IR drop, release 1.1
     - reported / 2.0%
     - 220.78 mW, VDD 0.759% (typical, estimates)
     - ff8c6c6, release run 1.1
     - estimate


Release 1.0
-----------

Release 1.0 is commit b3945e9. The chip is not signed off. Its release run, one ``make signoff
RECORD=--record`` from a clean checkout followed by ``make handoff`` and ``signoff run --release`` on both
levels, rebuilt both levels byte for byte as partition run 6 and chip run 8 (`Release 1.0
<release_1.0.rst>`__), so every figure of the release run is also theirs. Its ``make signoff`` took 2
hours 56 minutes. It ended:

- ``fde_stream``: SIGNOFF PASS (29 checks), and SIGNOFF PASS with the release bars (30 checks). The
  partition is signed off.
- ``jarrah_chip``: SIGNOFF OPEN (28 checks pass), which is not a pass, and SIGNOFF FAIL (29 checks pass)
  with the release bars, which let no item stay open. Two items stay open in ``signoff/pending``, each
  with a reason that starts with ``tool:`` because the ``signoff`` command cannot judge it: the control
  draw of mutants, whose survivors its proofs, cut at 20 s of CPU, do not decide (13 of 20 caught, bar
  14), and the top-layer limit, which counts the chip's bond pads on TopMetal2 as signal wires above
  Metal5. Own checks stand in for both (``make check-survivor-proof``, ``make check-top-layer``), and
  every own check passes.

Release 1.0's hand-off views came from that run. The hand-off manifest in the runs folder was later
replaced by release 1.1's, and the release record names the commits that hold release 1.0's.

.. figure:: jarrah_chip_release_1.0_routed.png
   :alt: jarrah_chip of release 1.0

   The routed chip of release 1.0, chip run 8.

Each figure names the commit and run that gave it. "Release run" is the release run of b3945e9. Power and
IR drop rest on the typical corner and are estimates.

.. list-table:: Release 1.0
   :header-rows: 1

   * - target
     - specification
     - measured
     - commit, run
     - state
   * - partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks; 30 with the release bars
     - b3945e9, release run
     - met
   * - partition outline
     - at most 2,214,100 um2
     - 2,214,040 um2 (1,509.6 x 1,466.64 um)
     - b3945e9, release run
     - met
   * - chip sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 checks pass, two ``tool:`` rows pending; SIGNOFF FAIL with the release bars on the
       same two items
     - b3945e9, release run
     - open
   * - block period per stream
     - at most 2,112 cycles
     - 2,112
     - b3945e9, release run
     - met
   * - LMS deadline after block n
     - 4,400 cycles
     - 4,064 cycles
     - RTL schedule
     - met
   * - echo-channel run
     - two echoes and leakage, 8 blocks of LMS, outputs and 256 bins read back
     - three echoes, 0.08 leakage, 16 blocks, every output and 1,024 bins equal to the model
     - b3945e9, release run, bench run ``echo``
     - met
   * - chip setup slack, slow / typical / fast
     - at least 0
     - +0.144 / +0.511 / +0.685 ns
     - b3945e9, release run
     - met
   * - chip hold slack, func and shift
     - at least 0
     - +0.052 (func, fast; shift +0.053) ns
     - b3945e9, release run
     - met
   * - partition setup / hold slack
     - at least 0
     - +0.058 / +0.095 ns
     - b3945e9, release run
     - met
   * - RX lanes A / B, slow
     - margins >= 0, spread 0.4 ns, insertion 2.5 ns
     - setup +3.087 / +3.220, hold +1.441 / +1.351, spread at most 0.021, insertion 2.083 / 2.174 ns
     - b3945e9, release run; own lane table
     - met
   * - TX window, slow / fast
     - at least 0
     - late launch margin +0.300 / +0.685, early +0.801 / +1.185 ns; TXCLK insertion from the divider 7.201 /
       2.701 ns
     - b3945e9, release run; own lane table
     - met
   * - core clock insertion, skew, slow
     - 6.0 ns, 0.8 ns
     - 5.027 ns, 0.542 ns
     - b3945e9, release run; own clock tree check
     - met
   * - partition utilization
     - 52%
     - 51.68%
     - b3945e9, release run
     - met
   * - static IR drop, partition and chip together
     - 3% (1.0% and 2.0%)
     - VDD 0.854%, VSS 0.618% on the workload; 1.071% and 0.742% on the echo-channel run (estimates)
     - b3945e9, release run; ``make power-echo`` of 7ceb5e2 on its databases
     - met
   * - power on the workload
     - reported
     - 39.68 mW partition, 220.46 mW chip; 52.89 mW and 286.32 mW on the echo-channel run (typical, estimates)
     - b3945e9, release run; ``make power-echo`` of 7ceb5e2 on its databases
     - estimate
   * - chip DRC (main rules, density), LVS
     - clean
     - no marker (main rules and density), LVS 23 of 23; with the extra rules no marker in the chip's own
       layout or in the partition's GDS
     - b3945e9, release run; extra rules by ``signoff run --only drc`` on its GDS after the release
     - met
   * - antenna ratios, stricter deck
     - none over 200
     - no marker at either level
     - b3945e9, release run
     - met
   * - mutants caught, chip control draw
     - 14 of 20
     - 13 of 20; 98, 94, 90 and 91 proved equivalent by the project
     - b3945e9, release run and ``make check-survivor-proof``
     - open, ``tool:`` row
   * - top-level signal routing
     - Metal5 at most
     - no signal or clock wire or via above Metal5, the 56 ports above it on bond pads
     - b3945e9, release run, ``make check-top-layer``
     - met by the own check; the tool's row is a ``tool:`` row
   * - scan chains
     - balanced within 1%
     - partition 1,864 and 1,865, chip 2,218 to 2,219 shift cycles (3,590 before)
     - b3945e9, release run
     - met
   * - scan shift simulation
     - every chain flushes
     - no mismatch on 8 chip chains (2,218 x6, 2,219 x2) and 2 partition chains (1,864, 1,865)
     - b3945e9, release run
     - met
   * - four-state simulation
     - no unknown control after reset
     - none in 5,503 samples
     - b3945e9, release run, ``make xcheck``
     - met
   * - die
     - about 4.1 by 3.4 mm planned
     - 4,140 x 3,858.76 um
     - b3945e9, release run
     - planned size corrected


Before release 1.0
------------------

The layouts of release 1.0 have balanced scan chains. Partition run 6 and chip run 7 are one ``make signoff
RECORD=--record`` from a clean checkout of 0102ff8. The partition ends SIGNOFF PASS (29 checks, 30 with
the release bars of ``signoff run --release``), with its outline goal met. Chip run 7 missed setup by
0.128 ns on four XPIC B endpoints. Chip run 8 is chip run 7's routed layout with a buffer and a diode
added by the routed ECO stage of 64d9c86, built by the make targets in a copy of the pass's build folder
and judged in full: SIGNOFF OPEN, 28 checks pass, and only the two ``tool:`` rows of
``signoff/pending`` stay open (`Closure pass with balanced scan chains <closure_pass.rst>`__).

The paragraphs below describe the state before the closure pass.


The partition ``fde_stream`` is signed off. The chip ends SIGNOFF OPEN, with its two open items on the
pending list. Partition run 5 (run 4's routed layout, from a clean checkout of 29ea09f, with one antenna
diode added by the routed ECO stage of 8d2b87a) is judged by a complete ``signoff run --record`` and ends
SIGNOFF PASS (28 checks). Chip run 6 (chip run 5's routed layout, rebuilt byte for byte on run 5's views,
with two antenna diodes by the ECO stage of 30dfdc4) passes 28 checks, among them slack at every corner and
mode (setup +0.157 ns at the slow corner, hold +0.123 ns), clocks, electrical, DRC (main rules and density),
LVS, IR, power, crossings, equivalence, the gate-level bench and ``levels``. Open, in ``signoff/pending``,
are the control draw of mutants (13 of 20 caught, bar 14; the draw over all modules passes at 26 of 30
since the bench of ab09b96) and ``routing:top_layer``, a locked limit that counts the bond pads on
TopMetal2 and so misstates the requirement. SIGNOFF OPEN is not signed off.

The stricter antenna deck finds no gate over the kit's ratio at either level, and every own check passes
on these layouts. One ``make signoff`` from a clean checkout of d089ca9 (the release run, 3 h 12 min on
eight threads) rebuilt both final databases byte for byte equal to run 5's and chip run 6's, judged the
partition SIGNOFF PASS (29 checks) and the chip SIGNOFF OPEN (29 checks pass, only the two pending items
open), ran every own check (all pass) and ended by itself (`Chip sign-off <jarrah_chip_signoff.rst>`__).
Of the seven survivors of the control draw, the project's own proofs show four (98, 94, 90, 91)
equivalent to the design. The tool's proofs decide none, since they stop at 20 s of CPU
(`Mutants <mutants.rst>`__).

.. figure:: fde_stream_run6_routed.png
   :alt: fde_stream after routing

   The routed partition of run 6, from a clean checkout of 0102ff8 with the balanced scan chains and
   the routed ECO's buffer and diode (picture by ``flow/lib/picture.tcl``). The banks stand along the north and south edges
   with their pins facing the band, the tap RAM sits at the band's east end, and the engine is drawn in
   dark green.


Targets and results before release 1.0
--------------------------------------

Each figure names the commit of the tree that made it and its run. "Run 4" is the partition's run from a
clean checkout of 29ea09f, "chip run 5" the chip's from one of 0920ce5 on run 4's views. "Run 5" and "chip
run 6" are those layouts with the antenna diodes of the routed ECO stage (8d2b87a, 30dfdc4), judged again
in full. Earlier runs are in the run table (`Runs <README.rst>`__). Where run 5 or chip run 6 repeats a
figure of run 4 or chip run 5 unchanged, the row names both. A later commit named beside a figure ran a
single check on the layout named. Figures from placement rest on ideal clocks and placement parasitics and
are estimates, and power rests on the typical corner and is an estimate.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - commit, run
     - state
   * - partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - 8d2b87a, run 5 (29ea09f, run 4, before the diode)
     - met
   * - rebuild from committed files
     - ``make signoff`` from a clean checkout
     - both levels rebuilt through the ECO stage, final databases equal to run 5's and chip run 6's byte for
       byte (GDS but for time stamps); partition SIGNOFF PASS (29), chip SIGNOFF OPEN (29 pass, two pending);
       every own check passes; the target ends by itself, no stage started again
     - d089ca9, release run (df9b0f0 before the target was mended; 749080b for run 4 and chip run 5)
     - met
   * - chip sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 29 checks pass, mutants (control draw) and routing:top_layer open
     - d089ca9 and df9b0f0, release runs (chip run 6's layout); 28 pass in 30dfdc4, chip run 6
     - open, both items in signoff/pending
   * - block period per stream (bench_block_cycles)
     - at most 2,112 cycles
     - 2,112
     - 29ea09f, run 4; 0920ce5, chip run 5; the same in run 5 and chip run 6
     - met
   * - bench runs on RTL, chip and partition configurations
     - all pass, twelve runs under 40 s
     - 18 of 18 items at the chip, 16 of 16 at the partition; about 19 s for the twelve runs with the fill cut
     - 0920ce5, chip run 5; 29ea09f, run 4; the same in run 5 and chip run 6; ab09b96 (``--only
       lock,design,bench,mutants``)
     - met
   * - line and branch coverage
     - at least 90%
     - pass at both levels
     - 29ea09f, run 4; 0920ce5, chip run 5; the same in run 5 and chip run 6
     - met
   * - mutants caught, chip bench (all, control)
     - 26 of 30, 14 of 20
     - 26 of 30, 13 of 20 (25 of 30 before the fill cut)
     - ab09b96, ``signoff run --only lock,design,bench,mutants`` on the RTL of 0920ce5; the same at d089ca9,
       run again and in its release run; runs/mutants.rst
     - all: met; control: open, in signoff/pending
   * - mutants 98, 94, 90 and 91 of the control draw (own check standing in for the tool's proof)
     - equivalent at the ports of the modules they act on
     - all four proved (Yosys and ABC ``dprove``, 4 min 42 s for the twelve proofs); each counterpart, four
       planted changes, 94 with one-cycle ``sync_reset`` pulses, 90 with the ring clock from its pad in test
       mode and 91 with free samples in place of the lane reader, shows a difference
     - c49893a on the RTL of 0920ce5, ``make check-survivor-proof`` (98 first in fda0d6c, 94 in 9795c80, 90 in
       81aa60b)
     - met; the tool's item stays pending
   * - mutants caught, partition
     - bars of the run
     - pass
     - 29ea09f, run 4; the same in 8d2b87a, run 5
     - met
   * - partition setup slack, slow
     - at least 0
     - +0.280 ns (run 4 and run 5)
     - 8d2b87a, run 5
     - met
   * - partition hold slack, fast, func and shift
     - at least 0
     - +0.041 ns (+0.039 ns in run 4, -0.0068 ns in run 3)
     - 8d2b87a, run 5
     - met
   * - partition core clock insertion
     - 2.2 ns planned
     - 1.58 to 2.07 ns from its port (slow view)
     - 29ea09f, run 4 views
     - met
   * - partition utilization
     - 52%
     - 51.65% of 1,500 x 1,459 um (51.66% in run 5) (54.36% of the 365-row core in run 3)
     - 29ea09f, own partition budget check
     - met
   * - partition IR drop, DRC, LVS, antennas, routing
     - clean, IR within 1.0%
     - all pass in run 5; with the DRC deck's extra rules (862 rules) no marker in a run of its own on run 4's
       GDS and again on run 5's
     - 8d2b87a, run 5; extra rules with the configuration of 749080b and of 523b2c8
     - met
   * - partition structure, electrical
     - clean
     - pass
     - 29ea09f, run 4; the same in 8d2b87a, run 5
     - met
   * - partition power (workload)
     - reported
     - 39.71 mW (run 4 and run 5)
     - 8d2b87a, run 5
     - estimate, no glitches; run 3's 28.05 mW came from a mostly idle activity run (open items)
   * - partition cells at first synthesis
     - 18,000 planned
     - 37,708
     - 29ea09f, run 4
     - planned size corrected
   * - chip's own cells
     - 12,000 planned
     - 29,151 with 80 pads at the flow's synthesis (18,481 at the flattened trial synthesis of 855235b)
     - 0920ce5, chip run 5
     - planned size corrected
   * - F+M+I+C of a frame
     - within 990 cycles
     - 902 cycles
     - RTL schedule
     - met
   * - LMS deadline (U(n) end after block n)
     - 4,400 cycles
     - 4,064 cycles
     - RTL schedule
     - met
   * - four-state simulation from power-up
     - no unknown control after reset
     - 5,503 samples, no unknown control
     - c1ef025, ``make xcheck``
     - met
   * - chip detailed routing
     - no marker
     - no marker
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - chip setup slack, func, slow / typical / fast
     - at least 0
     - +0.157 / +0.513 / +0.684 ns (-0.510 ns on 62 XPIC endpoints in chip run 3)
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - chip TX window, func, slow / fast
     - at least 0
     - setup +0.312 / +0.684 ns, hold +0.792 / +1.187 ns (-0.139 ns setup in chip run 3)
     - 0920ce5, chip run 5; own lane table
     - met
   * - chip hold, func and shift
     - at least 0
     - +0.123 ns worst (shift, fast); -0.012 ns in chip run 4
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - chip SCAN_EN to SCAN_OUT, shift
     - at least 0
     - +1.158 ns (slow)
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - RX lanes: margins, spread, insertion
     - margins >= 0, spread 0.4 ns, insertion 2.5 ns
     - setup +3.127/+3.205, hold +1.400/+1.288, spread 0.020, insertion 2.124/2.239 ns (lanes A/B, slow)
     - 0920ce5, chip run 5 and 30dfdc4, chip run 6, own lane table
     - met
   * - RX port registers against their mean arrival
     - 0.6 ns
     - within the limit on both lanes
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - port registers against the mean, mode shift
     - 1.2 ns
     - 0.718 ns (slow), 0.409 ns (typical), 0.238 ns (fast); 2.662 ns at the chip's ring segment in chip run 3
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - chip core clock insertion, skew across the die
     - 6.0 ns, 0.8 ns
     - 4.859 ns, 0.458 ns (slow); 2.106 ns, 0.265 ns (fast); skew inside a partition 0.419 ns against the
       plan's 0.35 ns share (4.860, 0.459 and 0.422 ns in chip run 5)
     - 30dfdc4, chip run 6, own clock tree check
     - met; the share is reported, not judged
   * - chip crossings, constrained, equiv, rtl, gatesim
     - pass
     - all pass
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - chip electrical
     - clean
     - pass at every corner and mode; fanout 8 at most (14 in chip run 3)
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - chip structure, parasitics, power, IR
     - pass
     - all pass; 220.9 mW on the workload (typical, estimate) with each partition at its run's 39.71 mW; IR
       drop 0.749% VDD, 0.437% VSS
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - chip DRC (main rules, density), LVS
     - clean
     - no marker in the main rules and density; LVS 23 of 23; 1,021 markers where bond pads meet their I/O
       cells are the kit's own, inside black boxes, and not counted
     - 0920ce5, chip run 5; 30dfdc4, chip run 6 (DRC 53 minutes)
     - met; extra rules not run in these runs (see the open items)
   * - levels: the partition's own run on the same GDS
     - PASS
     - pass
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - met
   * - antenna ratios, stricter deck (own check)
     - no gate over the kit's ratio of 200
     - no marker at either level (3 gates at 200.70 to 202.48 in run 4 and chip run 5, each now with a diode)
     - 30dfdc4, run 5 and chip run 6, ``check-antenna-strict``
     - met
   * - chip signal ports on the bond pads' TopMetal2
     - locked top_layer Metal5
     - 56 pad nets
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - pending: the limit misstates the requirement
   * - chip flat timing, both corners and modes
     - no negative slack
     - setup +0.157 ns (func, slow); hold +0.168 ns (slow), +0.049 ns (shift, fast; +0.047 ns in chip run 5)
     - 30dfdc4, chip run 6, own flat timing
     - met
   * - chip scan shift simulation
     - every chain flushes
     - 8 chains (846, 846, 847, 847 and four of 3,590), no mismatch
     - 0920ce5, chip run 5 and 30dfdc4, chip run 6, ``scan-shift``
     - met
   * - partition scan shift simulation
     - every chain flushes
     - 2 chains (140, 3,589), no mismatch
     - 29ea09f, run 4; 8d2b87a, run 5, ``scan-shift``
     - met
   * - channel between partitions
     - at most 40 um
     - 37.80 um
     - 0920ce5, chip run 5 and 30dfdc4, chip run 6, own partition budget check
     - met
   * - IR split, partition and chip
     - 1.0% and 2.0%, 3% together
     - VDD 0.103% + 0.749% = 0.853%, VSS 0.117% + 0.437% = 0.554%
     - 29ea09f, run 4 and 0920ce5, chip run 5; the same for run 5 and chip run 6 (30dfdc4); own IR split check
     - met
   * - die
     - about 4.1 by 3.4 mm planned
     - 4,140 x 3,858.76 um
     - 0920ce5, chip run 5; the same in 30dfdc4, chip run 6
     - planned size corrected with the partition's outline

The partition came out at about twice the planned 18,000 cells. At one butterfly per cycle the engine
needs twelve 13 x 11 products, about 950 cells each, and the bin multiplier and update unit add eight
more. ``FFT_WIDTH`` is 11, the width nearest the plan, and the planned size is corrected to the measured
count. The chip's own logic is larger than planned for the same reason: each XPIC holds sixteen 12 x 8
products.


Open items
----------

- Mutants at the chip: the control draw catches 13 of 20 (bar 14), with the same survivors on the RTL
  of 0920ce5 as before (90 to 94, 98, 100). The draw over all modules passes at 26 of 30 since the bench
  of ab09b96, whose ``ring_start`` run cuts a fill sent while CORE_CLK stands after RST_N and catches
  mutant 24; 9, 20, 21 and 25 survive there. Each survivor was run in each of the twelve runs of the
  earlier bench with a trace of every pad output, and every trace matched the run without a mutant. The
  survivors were traced through the RTL and none was found to change a pad-level output under the
  interface's stimulus. The tool's proofs stop at 20 s of CPU each whatever the configuration's
  patience, although its overview says that patience multiplies every time-out, and none decides a
  survivor on the 240,000-cell miter; the pending row therefore starts with ``tool:``. Run again on the
  RTL and bench of d089ca9, the tool gave the same limit and the same 13 of 20. The own check that
  stands in, ``make check-survivor-proof``, proves mutant 98 equivalent at the ports of the frame
  sequencer, mutant 94 at the ports of the sequencer and the multiplier together, given that ``srst``
  lasts at least 2 core cycles (it lasts 6 or more), mutant 90 at the ports of the chip's configuration
  segment with both clocks free, and mutant 91 at the ports and macro pins of the whole partition behind
  the chip's lane reader; each proof's counterpart finds a difference. The proofs start both copies from
  one state (registers without a reset at 0), not from every power-up state. For 92, 93 and 100 no proof
  of our own was kept: trials for 93 and 100 on the partition ran 50 minutes each without a verdict
  (`Mutants <mutants.rst>`__).
- The chip's 56 signal ports are its bond pads, on TopMetal2, and the locked ``top_layer`` of Metal5 counts
  them. The requirement routes top-level signals to Metal5, which holds: no signal wire runs above it.
  The command cannot judge this on a padded chip, so the item stands in ``signoff/pending`` as a ``tool:``
  row, and ``make check-top-layer`` stands in for it (every signal and clock wire and via outside the pad
  cells at Metal5 or below; it passes in the release run of b3945e9).
- The DRC deck's extra rules are left out of the sign-off configurations, as a release of over 10,000
  cells does; on the partition alone they took 89 minutes (no marker, `First routed partition
  <fde_stream_route.rst>`__). After release 1.0, the DRC deck with its extra rules (``extra_rules = true``
  in a scratch copy of the chip's configuration, ``signoff run --only drc``) ran on the GDS of chip run 8,
  which the release run rebuilt byte for byte: PASS, 863 rules and density in 4 hours 23 minutes on one
  thread, no marker in the chip's own layout. Its 1,312 markers (minimum metal area: M2.d 283, M3.d 43 and
  M4.d 2 in each of the four partition copies) all lie inside the partitions, which the command takes as
  black boxes and does not count. At a marker that was read, the command's checked layout holds the
  partition's wire but not the via cells beside it, which in the partition's own GDS join that wire into a
  shape of about 0.150 um2; a KLayout probe of the partition's GDS finds no Metal2, Metal3 or Metal4 shape
  under 0.144 um2. The partition's own GDS of the release run passed the same deck with its extra rules
  (862 rules, ``--only drc`` on the partition, 58 minutes): no marker.
- The partition's ECO let the router rework 29 other nets, among them 22 clock-tree nets that carry the
  tree's non-default rule; its sign-off passes with them. The chip keeps its trunk's wires through the ECO
  (``ECO_KEEP_NDR_WIRES``), after a first version left 13 trunk nets open; an unused copy of the trunk's rule
  (``clock_double_eco``) stays in the chip's database: the Tcl interface of this OpenROAD build has no
  command that deletes a non-default rule (no ``odb::dbTechNonDefaultRule_destroy``).
- Two ring update edges less than 5 core edges apart are merged: the core domain copies the later image
  once or not at all, so a tap command in the earlier one is lost. A trial with CORE_CLK stopped after
  RST_N showed it (`Mutants <mutants.rst>`__). The interface specification (section Protocol) now states
  the spacing; the design was not changed.
- The bench's workload runs on echo-free channels, so that one fill loads each stream's taps. The run
  ``echo`` equalizes echo channels instead: each stream has a precursor, three echoes and cross-polar
  leakage, its taps adapt from the fill for 16 blocks, every output is compared with the model, and all
  256 bins of every stream are read back through the ring at the end. To stay within the command's
  twelve runs, ``creset`` and ``creset_b`` share one run. Sign-off's power still comes from the echo-free
  workload. ``make power-echo`` (7ceb5e2) runs sign-off's power and IR items on the run ``echo`` from 60
  to 295 us, while the streams equalize and adapt: on the databases of release 1.0 the partition draws
  52.89 mW (39.68 on the workload; SRAMs 7.82 against 2.75 mW) and the chip 286.32 mW with its partitions
  at that figure (220.46), and the static IR drop together is 1.071% on VDD and 0.742% on VSS (limit 3%).
  These rest on the typical corner and are estimates. A first trial over the whole run ``echo`` without a
  window (4.86 ms, mostly the ring read-back) gave only 28.28 mW for the partition, so the window was taken
  from the run's pad trace (``+pad_trace``), where TXDATA toggles at its full rate.
- Until the chains were balanced, the partition's two scan chains held 140 ring-clock flops and 3,589
  core flops, so the chip's longest chain was 3,590 shift cycles. Now the partition's chains hold 1,864
  and 1,865 flops and the chip's 2,218 to 2,219.
- The partition's power rose from 28.05 mW (run 3) to 39.71 mW (run 4) with the change of bench, not of
  the design. Sign-off's breakdown puts the rise in the SRAMs (0.07 to 2.76 mW) and the combinational
  logic (0.40 to 3.89 mW), with clock and registers up by 2.6 and 2.9 mW. Its activity runs of the
  workload ended at 5 ms of simulated time in run 3 and at 0.48 ms in run 4: the earlier bench loaded a
  distinct tap into every bin through the ring before the traffic, and the banks idled for most of the
  run that the activity was counted over. Both figures rest on the typical corner and are estimates.


Continuous integration
----------------------

``make ci`` (through ``.ci/run``, with HOME unset) ran in 12.3 minutes from a clean checkout of 9710dd0 on
the otherwise idle machine, survivor proofs included, ending ``ci: 6 passed, 0 failed`` (21 minutes from
one of 8d08cb4 when held to six cores beside a release run). The equivalence proofs of mutants 98, 94, 90
and 91 (``make check-survivor-proof``) take about 5 minutes of it. The flow runs on eight threads at every
stage, because placement and routing repeat exactly only at a fixed thread count.

Later runs of ``.ci/run``, each from a clean checkout with HOME unset, passed every stage. The runs with
seven stages carry release 1.1's stages (the patched design's bench, coverage and mutants beside the
released bench), and each ended ``ci: 7 passed, 0 failed``.

.. list-table:: CI from a clean checkout
   :header-rows: 1

   * - commit
     - stages
     - minutes
     - beside it on the machine
   * - f1a379c
     - 7
     - 15.7
     - nothing
   * - ff8c6c6
     - 7
     - 16.1
     - its release run
   * - 6da8c78
     - 7
     - 15.5
     - nothing
   * - b290063
     - 7
     - 15.2
     - the release run of 13da982
   * - 729657f
     - 7
     - 15.8
     - other runs
   * - 6950598
     - 7
     - 15.7
     - not noted
   * - 83334a3
     - 6
     - 14.6
     - nothing
   * - d82e552
     - 6
     - 13.3
     - a single-threaded DRC run
   * - b3945e9
     - 6
     - 20.0
     - its release run
