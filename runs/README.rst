====
Runs
====

Each row is one run that decided something. Figures at placement rest on ideal clocks and placement
parasitics, so they are estimates; routed figures are sign-off's at the slow corner unless the row says
otherwise. The records beside this file give the cause and fix of each. Partition run 3 and the chip
run were built and judged from a clean checkout of ca4b042, chip run 2 from one of 97c56d4 on the same
partition, and partition run 4 and chip run 3 from one of 29ea09f, by the targets that ``make signoff``
runs (the partition's sign-off beside the chip's build). Chip run 4 (cfe33d0) and chip run 5 (0920ce5) were
built by ``make final-jarrah_chip`` in clean checkouts holding a copy of partition run 4's build, whose
inputs had not changed, and judged by the ``signoff run --record`` command of the signoff target. The clean run is one
``make signoff`` from a clean checkout of 003a5cf; its partition stages ran on that commit, and the
chip-side fixes up to 52a5390 (scan trace through the output gate, scan data paths out of the flow's
functional timing, the chip's global routing reserve, DRC extra rules left out) were pulled into the
checkout before the chip stages ran. The release run is one ``make signoff`` from a clean checkout of
749080b, with nothing copied in; it rebuilt both levels with the layouts of partition run 4 and chip run 5.
Partition run 5 and chip run 6 add antenna diodes to those layouts by the routed ECO stage; they were built
by the make targets in the working checkout from the release run's build folder, whose inputs matched, and
the chip's stages from the floorplan on were redone (with the same result) once the partition's views changed.
The release runs of df9b0f0 and d089ca9 are each one ``make signoff`` from a clean checkout, with the ECO
stage; the second is the first to end by itself.

Partition run 6 and chip run 7 are one ``make signoff RECORD=--record`` from a clean checkout of 0102ff8
with the balanced scan chains, whose chip sign-off was stopped by the kernel for want of memory; chip
run 8 is chip run 7's routing with a routed ECO, in a copy of that build folder
(`Closure pass with balanced scan chains <closure_pass.rst>`__).

The release run of b3945e9 (release 1.0) is one ``make signoff RECORD=--record`` from a clean checkout of
that commit with nothing copied in, followed by ``make handoff`` and ``signoff run --release`` on both levels
(`Release 1.0 <release_1.0.rst>`__). Its routed databases are byte for byte those of partition run 6 and
chip run 8.

Release 1.1 is made by the ECO stage (``make eco``) from release 1.0's routed chip. ECO runs 1 and 2 are
``make eco`` in clean clones of 9cd9bcd and b6faa5e, each with a copy of release 1.0's build whose stage
sums matched, judged by ``signoff run signoff/jarrah_chip_eco.toml``; the trial runs before them and ECO
run 3 (the routing stages of ff8c6c6, run stage by stage on a copy of the release build of 13da982) are in
`Release 1.1 ECO <release_1.1_eco.rst>`__. The release run of ff8c6c6 (release 1.1) is one ``make signoff
RECORD=--record`` from a clean checkout of that commit with nothing copied in, followed by ``signoff run
--release`` on both levels and ``make handoff`` (`Release 1.1 <release_1.1.rst>`__); its routed databases are
byte for byte those of the release run of b3945e9 and ECO run 3. The first release run of release 1.1,
of 13da982, ran ``make signoff`` twice in one clean checkout, because the kernel stopped the first run's
ECO sign-off for want of memory; its chip is ECO run 2's. Trials K1 to K5 on the rerouted-net goal ran the
ECO's routing alone and gave no database.

Release 1.2 is made by the metal-only ECO stage (``make eco12``) from release 1.1's routed chip, with the
function of `Release 1.2 bench <release_1.2_bench.rst>`__. Metal ECO trial 1 is ``make eco12`` in a second
checkout of the scripts of 7c4026c with a stand-in patch of the same RTL line, whose build folder linked
release 1.1's release build (the release build of ff8c6c6) for the start, judged by ``signoff run
signoff/jarrah_chip_metal_eco.toml`` in that checkout (`Release 1.2 ECO <release_1.2_eco.rst>`__). The
release run of 7c4026c (release 1.2) is one ``make signoff RECORD=--record`` from a clean checkout of that
commit with nothing copied in, followed by ``signoff run --release`` on the partition and on release 1.2 and
``make handoff`` (`Release 1.2 <release_1.2.rst>`__). `Restoring a build <build_restore.rst>`__ records
how a restored build was shown up to date in a second checkout.

The layout of the partition respin and of the chip from RTL (`Partition respin and chip layout from RTL
<respin.rst>`__) was built in the working checkout's build folder on eight threads. Partition run 7
started from 11:10 with the partition's fixes; its sign-off failed four checks, which the commits up to
be68010 mend. Chip run 9 was built on partition run 7's views and judged with a copy of them. Partition
run 8 and chip run 10 are one ``make signoff RECORD=--record`` at be68010, started at 13:21 in that build:
it took partition run 7's stages wherever their sums matched (synthesis to routing), redid the partition
from its routed ECO and the chip from synthesis, signed off both and ran the own checks.

Partition run 9 and chip run 11 (`TopMetal2 spacing, the status reset test and the routed ECO
<wide_space.rst>`__) were built in the working checkout from an empty build folder on eight threads, by
the make targets and commands that ``make signoff`` runs: the partition to its views from 23:48, the chip
with the 5.0 um TopMetal2 spacing from synthesis at 00:19. The chip's first sign-off missed setup by
0.033 ns and was stopped; the routed ECO list and the ECO script's restoring of moved nets (commits up
to 1131df4) redid the partition's ECO and finishing, with byte-identical databases and views, and the
chip's ECO and finishing. Both levels were then signed off with ``--record`` and the own checks run.

The results against the targets, the state of every level and the open items are kept in the README and
in `Results and run history <history.rst>`__.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - block
     - stage reached
     - WNS (ns), slow
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``fde_stream_place`` first outline
     - 1f21cc7 + flow
     - fde_stream
     - global placement
     - +0.023
     - 0
     - not read
     - not routed
     - not run
     - core 2,165,940
   * - ``fde_stream_place`` without setup repair
     - 1f21cc7 + flow
     - fde_stream
     - global placement
     - -2.13
     - -246
     - not read
     - not routed
     - not run
     - core 2,069,550
   * - ``fde_stream_place``
     - 033d764
     - fde_stream
     - global placement
     - +0.009 (shift +16.64)
     - 0
     - not read
     - not routed
     - not run
     - core 2,069,550, cells and macros 50.6%
   * - ``jarrah_chip_place`` on a stand-in partition
     - 874d396
     - jarrah_chip
     - global placement
     - core_clk +0.018, txclk -3.64
     - -61.8
     - not read
     - not routed
     - not run
     - die 4100 x 3500
   * - ``jarrah_chip_place``
     - 3766d96
     - jarrah_chip
     - global placement
     - core_clk -0.056, txclk -3.64 (ideal), shift -6.22
     - -62.0 (txclk)
     - not read
     - not routed
     - not run
     - die 4140 x 3700
   * - ``fde_stream_route`` run 1
     - be69310 + flow
     - fde_stream
     - routed, no GDS
     - -0.230 (scan_en; own timing script, one corner)
     - not read
     - not read
     - 0
     - 0 router markers
     - core 2,069,550
   * - ``fde_stream_route`` run 2, sign-off
     - be69310 + flow
     - fde_stream
     - GDS, ``signoff run``
     - -0.224
     - -1.79
     - -1.306 (shift)
     - 0
     - 9,649 Min_Area (patches dropped); deck not finished
     - utilization 54.2%
   * - clean run, partition
     - 003a5cf
     - fde_stream
     - GDS, ``signoff run --record``
     - +0.143
     - 0
     - +0.006 (fast)
     - 0
     - 0 (main rules)
     - cells 670,561, utilization 54.4%
   * - ``jarrah_chip`` route trials
     - 55eeaf3 to 52a5390
     - jarrah_chip
     - global route
     - not read
     - not read
     - not read
     - 1,346, then 69, then 0
     - not run
     - die 4140 x 3700
   * - clean run, chip
     - 003a5cf + chip fixes to 52a5390
     - jarrah_chip
     - detailed route, stopped
     - not read
     - not read
     - shift hold +0.089 (fast, flow's repair)
     - 0
     - 6,801 router markers after four passes
     - die 4140 x 3700
   * - partition run 3
     - ca4b042
     - fde_stream
     - GDS, ``signoff run --record``
     - +0.295
     - 0
     - -0.0068 (fast, one scan data input)
     - 0
     - 0 (main rules)
     - cells 669,016, utilization 54.36%
   * - chip spread trials
     - 9246a20, trial folders
     - jarrah_chip
     - global placement to the router's first passes
     - not read
     - not read
     - not read
     - 0 at reserves 0.15/0.1/0.05/0.05 and 0.3/0.2/0.1/0.1, 74 at 0.45/0.3/0.1/0.1
     - 18,748 and 14,072 after the first pass
     - die 4140 x 3700
   * - chip run
     - ca4b042
     - jarrah_chip
     - GDS with seal ring and fill, ``signoff run --record``
     - -1.761 (FIFO read side); TX window -0.901
     - -88.3
     - -1.382 (slow, TX output registers)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3700
   * - chip run 2
     - 97c56d4
     - jarrah_chip
     - GDS with seal ring and fill, ``signoff run --record``
     - -1.508 (334 endpoints); TX window +0.131
     - -135.5
     - +0.044
     - 0
     - 0 (main rules and density)
     - die 4140 x 3700
   * - partition run 4
     - 29ea09f
     - fde_stream
     - GDS, ``signoff run --record``: SIGNOFF PASS
     - +0.280
     - 0
     - +0.039 (fast)
     - 0
     - 0 (main rules)
     - cells 674,610, utilization 51.65% of 386 rows
   * - chip run 3
     - 29ea09f
     - jarrah_chip
     - GDS with seal ring and fill, ``signoff run --record``
     - -0.510 (62 endpoints, XPIC); TX window -0.139
     - -10.71
     - +0.064
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - chip run 4
     - cfe33d0
     - jarrah_chip
     - GDS with seal ring and fill, ``signoff run --record``
     - -0.183 (1 endpoint, lockup latch into a partition's scan input); XPIC +0.174; TX window +0.315
     - -0.18
     - -0.012 (shift, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - chip run 5
     - 0920ce5
     - jarrah_chip
     - GDS with seal ring and fill, ``signoff run --record``: SIGNOFF OPEN (mutants, routing pending)
     - +0.157; TX window +0.312
     - 0
     - +0.123 (shift, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - release run
     - 749080b
     - both
     - ``make signoff``: partition SIGNOFF PASS, chip SIGNOFF OPEN (mutants, routing pending), own checks pass
     - +0.280 partition; +0.157 chip
     - 0
     - +0.039 partition; +0.123 chip
     - 0
     - 0 (main rules; density at the chip)
     - both GDS equal to run 4's and chip run 5's but for time stamps
   * - partition run 5
     - 8d2b87a
     - fde_stream
     - run 4's routing with one antenna diode by routed ECO; GDS, ``signoff run --record``: SIGNOFF PASS
     - +0.280
     - 0
     - +0.041 (fast)
     - 0
     - 0 (main rules)
     - cells 674,616
   * - chip ECO, first version
     - 8d2b87a
     - jarrah_chip
     - chip run 5's routing with two antenna diodes; sign-off stopped after 20 minutes
     - slack item passed, figure not kept
     - not kept
     - not kept
     - 0
     - 13 open clock trunk nets, 27 Min_Area and short markers (sign-off's routing item)
     - die 4140 x 3858.76
   * - chip run 6
     - 30dfdc4
     - jarrah_chip
     - chip run 5's routing (rebuilt byte for byte on run 5's views) with two antenna diodes by routed ECO;
       GDS with seal ring and fill, ``signoff run --record``: SIGNOFF OPEN (mutants, routing pending)
     - +0.157; TX window +0.312
     - 0
     - +0.123 (shift, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - release run
     - df9b0f0
     - both
     - ``make signoff``: partition SIGNOFF PASS, chip SIGNOFF OPEN (mutants:control, routing pending), own
       checks pass; the target was stopped in a rebuild that the own checks started (fixed in b0770f4)
     - +0.280 partition; +0.157 chip
     - 0
     - +0.041 partition; +0.123 chip
     - 0
     - 0 (main rules; density at the chip)
     - both final databases equal to run 5's and chip run 6's
   * - release run
     - d089ca9
     - both
     - ``make signoff``: partition SIGNOFF PASS, chip SIGNOFF OPEN (mutants:control, routing pending), own
       checks pass; the target ended by itself (exit 2 for the open chip)
     - +0.280 partition; +0.157 chip
     - 0
     - +0.041 partition; +0.123 chip
     - 0
     - 0 (main rules; density at the chip)
     - both final databases equal to run 5's and chip run 6's
   * - partition run 6 (closure pass)
     - 0102ff8
     - fde_stream
     - balanced scan chains; ``make signoff RECORD=--record`` from a clean checkout, routed ECO with one
       buffer and one diode: SIGNOFF PASS, and with ``--release``
     - +0.058
     - 0
     - +0.095 (fast)
     - 0
     - 0 (main rules)
     - die 1509.6 x 1466.64, utilization 51.68%
   * - chip run 7 (closure pass)
     - 0102ff8
     - jarrah_chip
     - balanced scan chains, no ECO list; the same ``make signoff``: slack fails (setup), mutants and
       routing pending
     - -0.128 on 4 endpoints (XPIC B selects)
     - -0.334
     - not judged (stopped)
     - 0
     - not run (stopped)
     - die 4140 x 3858.76
   * - chip run 8
     - 64d9c86
     - jarrah_chip
     - chip run 7's routing with one buffer and one diode by routed ECO, in a copy of the pass's build;
       ``signoff run --record``: SIGNOFF OPEN (mutants, routing pending)
     - +0.144; TX window see lane table
     - 0
     - +0.052 (func, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - release run (release 1.0)
     - b3945e9
     - fde_stream, jarrah_chip
     - ``make signoff RECORD=--record`` from a clean checkout, ``make handoff``, ``signoff run --release``:
       partition SIGNOFF PASS (29; 30 with the release bars), chip SIGNOFF OPEN (28; SIGNOFF FAIL with the
       release bars), open only the two ``tool:`` rows; every own check passes
     - +0.058 partition; +0.144 chip
     - 0
     - +0.095 partition; +0.052 chip (func, fast)
     - 0
     - 0 (main rules and density)
     - both final databases equal to run 6's and chip run 8's
   * - ECO trial S1
     - 21c6d20 + scripts
     - jarrah_chip (release 1.1)
     - ECO by hand on release 1.0's chip; sign-off stopped after frozen, equiv, slack, routing and gatesim
       failed (wrong stand-in net for ``word_q[14]``, loaded ``word_index_q[0]``, lost hold cells, spacing
       beside the clock trunk)
     - -0.562 on 32 endpoints
     - -9.185
     - -0.841 (func, slow)
     - 0
     - not run
     - die 4140 x 3858.76
   * - ECO run 1
     - 9cd9bcd
     - jarrah_chip (release 1.1)
     - ``make eco``; sign-off stopped after slack (recovery) and electrical failed: the south band's new
       registers on a north band reset net
     - +0.145 setup; recovery -0.814 on 14 endpoints
     - -1.738 (recovery)
     - +0.052 (func, fast)
     - 0
     - not run (stopped)
     - die 4140 x 3858.76
   * - ECO run 2
     - b6faa5e
     - jarrah_chip (release 1.1)
     - ``make eco`` and ``signoff run signoff/jarrah_chip_eco.toml``: SIGNOFF FAIL, 28 checks pass; goal ``nets_rerouted``
       (1,010, at most 800) and ``record`` (no row yet) failed, the two ``tool:`` rows open; every own check
       passes
     - +0.145
     - 0
     - +0.052 (func, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - release run of 13da982 (release 1.1)
     - 13da982
     - both levels
     - ``make signoff RECORD=--record`` (twice in one clean checkout), ``--release`` on both levels and
       ``make handoff``: partition SIGNOFF PASS (30 with the release bars); chip SIGNOFF OPEN, 28 checks
       pass, open: goal ``nets_rerouted`` (1,010) and the two ``tool:`` rows; SIGNOFF FAIL (29 checks pass) with the release
       bars; every own check passes
     - +0.145
     - 0
     - +0.052 (func, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - ECO run 3
     - ff8c6c6 (scripts), on 13da982's release build
     - jarrah_chip (release 1.1)
     - the ECO's routing from a scratch layout with every untouched net kept, stage by stage outside
       ``make``; ``signoff run --only frozen,goals``: ``frozen`` PASS, ``nets_rerouted`` 784 (at most 800);
       its full sign-off on the copy was stopped by the kernel beside the release run; the release run
       rebuilt its database byte for byte, so the release run's figures are its own
     - +0.080
     - 0
     - +0.053 (func, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - release run of ff8c6c6 (release 1.1)
     - ff8c6c6
     - both levels
     - one ``make signoff RECORD=--record``, ``--release`` on both levels and ``make handoff``: partition
       SIGNOFF PASS (30 with the release bars); chip SIGNOFF OPEN, 29 checks pass, open only the two
       ``tool:`` rows; SIGNOFF FAIL (30 checks pass) on the same two items with the release bars; every own check passes
     - +0.080
     - 0
     - +0.053 (func, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - Metal ECO trial 1
     - 7c4026c (scripts), stand-in RTL patch, on the release build of ff8c6c6
     - jarrah_chip (release 1.2)
     - ``make eco12`` in a second checkout, then ``signoff run signoff/jarrah_chip_metal_eco.toml``:
       ``frozen``, ``goals`` (0 cells added, removed, moved or resized; 17 nets rerouted), equivalence,
       slack, electrical, antenna, IR drop and power pass; the bench failed (the stand-in copy kept
       release 1.1's bench), and DRC, LVS and ``levels`` judged the partition's inside because no
       sign-off of the partition stood in that build; database byte for byte the release run's
     - +0.079
     - 0
     - +0.053 (func, fast)
     - 0
     - not judged (see left)
     - die 4140 x 3858.76
   * - release run of 7c4026c (release 1.2)
     - 7c4026c, c84b6f2 for the mask comparison
     - both levels
     - ``make signoff RECORD=--record`` from a clean checkout, which made every layout and stopped at the
       mask comparison, then a second ``make signoff`` in that checkout at c84b6f2, ``--release`` on both
       levels and ``make handoff``: partition SIGNOFF PASS (30 with the release bars); chip SIGNOFF OPEN,
       29 checks pass, open only the two ``tool:`` rows; SIGNOFF FAIL (30 checks pass) on the same two items
       with the release bars; ``goals`` 0 cells added, removed, moved or resized, 17 nets rerouted; every own
       check passes
     - +0.079
     - 0
     - +0.053 (func, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - partition run 7
     - b7db355 to f78169c (working checkout)
     - fde_stream
     - GDS, sign-off FAIL on ``crossings`` (entry named registers), ``slack`` (hold on two SCD pins),
       ``gatesim`` (ring start run from random start 1, a bench artefact) and ``record``
     - +0.356
     - 0
     - -0.018 (func, fast)
     - 0
     - 0
     - die 1509.6 x 1466.64
   * - chip run 9
     - f78169c (working checkout), partition run 7's views
     - jarrah_chip
     - GDS in 70 minutes; sign-off with a copy of run 7's views: SIGNOFF FAIL on ``levels`` (run 7's
       report) and ``record``, open only the two ``tool:`` rows, 27 checks pass
     - +0.164
     - 0
     - +0.040 (shift, fast)
     - 0
     - 0 (main rules and density)
     - die 4140 x 3858.76
   * - partition run 8, chip run 10
     - be68010 (working checkout, one ``make signoff RECORD=--record``)
     - both levels
     - partition SIGNOFF PASS (29); chip SIGNOFF OPEN (28), open only the two ``tool:`` rows; own checks
       all pass but the lane table (RX spread 0.644 and 0.640 ns at the slow corner) and the four-state
       check (Icarus could not compile, mended after the run and passed); ``signoff: FAIL``
     - +0.356 / +0.164
     - 0
     - +0.031 / +0.040 (fast)
     - 0
     - 0 (main rules and density)
     - die 1509.6 x 1466.64 / 4140 x 3858.76
   * - chip run 11, first finish
     - 8fc748c (working checkout), no routed ECO list
     - jarrah_chip
     - GDS in 53 minutes; sign-off stopped after ``slack`` failed (setup -0.033 ns, 2 endpoints)
     - -0.033
     - -0.066
     -
     - 0
     -
     - die 4140 x 3858.76
   * - partition run 9, chip run 11
     - 1131df4 (working checkout, from an empty build folder)
     - both levels
     - partition SIGNOFF PASS (29); chip SIGNOFF OPEN (28), open only the two ``tool:`` rows; own checks
       all pass but the lane table (RX spread 0.639 and 0.644 ns at the slow corner); ``signoff: FAIL``
     - +0.356 / +0.109
     - 0
     - +0.031 / +0.012 (fast)
     - 0
     - 0 (main rules and density)
     - die 1509.6 x 1466.64 / 4140 x 3858.76
