======================================
Closure pass with balanced scan chains
======================================

This pass rebuilt both levels once more, with the scan chains balanced, and judged them in full. It is
one ``make signoff RECORD=--record`` from a clean checkout of 0102ff8, started at 18:02 on eight threads,
so its figures renew ``runs/signoff.csv``. Besides the chains, it holds the bench run ``echo``, the own
check ``check-top-layer``, the partition's outline goal and the corrected order of its port budgets.


Scan chains
-----------

Test time follows the longest chain. The partition had one chain for each clock, 140 ring flops and
3,589 core flops, so four of the chip's eight chains took 3,590 shift cycles and four took 846 or 847.
The partition's chains are now stitched by ``flow/fde_stream/scan_chains.tcl`` in Hilbert order over the
placed core. Chain 0 runs through the ring flops and then, behind a lockup latch on ``ring_clk``, through
1,724 core flops. Chain 1 runs through the other 1,865 core flops. In test mode the chip drives both clock
ports from CORE_CLK, so the latch only bridges the skew between the two trees. The chip's segments then
even out at 353 to 355 flops.

.. table:: Chain lengths in shift cycles

   ==========================  ================================  ================================
   chains                      before (d089ca9, release run)     after (0102ff8, this pass)
   ==========================  ================================  ================================
   partition chain 0           140 (ring flops)                  1,864 (140 ring, latch, 1,724)
   partition chain 1           3,589                             1,865
   chip chains 0, 2, 4, 6      846 or 847                        2,218, 2,218, 2,218, 2,219
   chip chains 1, 3, 5, 7      3,590                             2,218, 2,218, 2,218, 2,219
   longest chain               3,590                             2,219
   ==========================  ================================  ================================

The placement log of the chip prints the table per clock tree::

   scan_chains: segment lengths 354 353 354 353 354 353 355 354, longest chain 2219
   scan_chains: 2830 chip flops in 8 chains, longest 2219 shift cycles

The floorplan check of CI holds the partition's chains at 1,864 and 1,865 with one latch in chain 0,
and fails on a flop taken out of a chain (``CHECK_FAULT=chain``). The scan shift simulation holds the
same partition lengths, and every chip chain between 2,217 and 2,219 cycles within 1% of the longest. It
failed once on purpose, with the old lengths 3,589 and 140 given as expected.


Violations that the new chains brought
--------------------------------------

The new chains change the placement, and so the whole layout of both levels. A trial build of the same
commits in a second checkout ran the partition to sign-off first. Its routed partition is byte for byte
the one of this pass, so its findings held here. By class:

- Setup. One endpoint missed by 0.025 ns at the slow corner, ``u_tap_access/read_im[10]``. On its path an
  ``sg13g2_nand3_1`` in the multiplier drives 152 fF across to the tap access unit, with a 2.06 ns slew
  and 1.74 ns of delay. The kit has no larger nand3, and the flow's estimate, without sign-off's 12% more
  capacitance, saw no violation. The routed ECO stage, so far for antenna diodes only, now also inserts
  buffers (``flow/lib/eco.tcl``), and the partition's list puts an ``sg13g2_buf_4`` beside the gate.
  Sign-off then reads +0.058 ns.
- Antenna. The buffer's new output net reached a ratio of 246.74 on Metal3 at a clock gate's GATE pin,
  since the ECO's router repairs no antenna. A diode beside the gate, from the same list, clears it.
- ECO lists. The lists of the earlier layouts named gates that the new layouts no longer have in the same
  place. The stricter antenna deck finds no marker on the new partition without its diode, so that diode
  was dropped. The chip's two gates were named in chip run 5's layout, so the chip ran this pass without
  a list. The deck then found no marker on the chip of the pass either.
- Crossings. An entry for the lockup latch matched nothing, since sign-off takes scan enable as 0 and
  searches no path along the chains. It was removed.
- Record. The functional constraints gain two exceptions for the latch, from ``ring_clk`` into the core
  flop's scan input, which that flop ignores while scan enable is low (exceptions 11 to 13, excepted
  endpoints 260 to 262), and the slacks moved. This pass renews the record.

New cells are placed by the ECO in the nearest free stretch of a row, so that no placed cell moves. The
first trial legalised the old diode into the new layout and moved a router diode, which the stage's own
guard stopped.


Result
------

The partition ended SIGNOFF PASS in the pass (29 checks), and again with the release bars of ``signoff
run --release`` (30 checks, the record included). Its routed database was byte for byte the trial's.

Chip run 7, the chip of the pass, missed setup at the slow corner by 0.128 ns on four endpoints, all in
XPIC B's operand selects and all from ``u_xpic_b/soft_valid``. That flop drove the select tree beside it
and, over 563 um, a repeater of the TX formatter (141 fF, 0.89 ns slew)::

   u_xpic_b/soft_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   141.4 fF  0.893 ns slew  0.944 ns
   ...
   -0.1277   slack (VIOLATED)

Every other check that finished passed, but for the two pending rows. The run did not end: while it ran,
the chip's routed ECO and a second sign-off of the chip were started beside it, and the machine ran out
of its 48 GB, so that the kernel stopped the pass's DRC and then the pass's sign-off before its DRC and
verdict. The pass's own checks were stopped by hand for the same reason. Chip run 7 therefore has no
verdict and no own check but the stricter antenna deck, which was run on its GDS by hand (no marker).

The routed ECO stage of 64d9c86 puts an ``sg13g2_buf_8`` beside ``u_xpic_b/soft_valid`` for the far load
alone, and a diode beside that load, since the ECO's router repairs no antenna. The ECO's buffers can now
take named loads only. Chip run 8 is chip run 7's routed database with that ECO, built by the make targets
in a copy of the pass's build folder (the partition's stages were redone there with the same result),
and judged by ``signoff run --record``:

SIGNOFF OPEN, 28 checks passed, open only ``mutants`` (the control draw, 13 of 20) and ``routing``
(``top_layer``), both ``tool:`` rows of ``signoff/pending``::

   PASS  slack        42 of 42 items passed, 126 s
   PASS  lvs          23 of 23 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 3169 s
   SIGNOFF OPEN jarrah_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, faults, record

Setup reads +0.144, +0.511 and +0.685 ns at the slow, typical and fast corners, hold +0.052 ns (func,
fast). IR drop 0.757% and power 220.46 mW are typical-corner estimates.

.. table:: Before and after

   =================================  ==============================  ==============================
   figure                             d089ca9, release run            0102ff8 and 64d9c86
   =================================  ==============================  ==============================
   partition verdict                  SIGNOFF PASS (29)               SIGNOFF PASS (29), run 6
   partition setup, slow              +0.280 ns                       +0.058 ns
   partition hold, fast               +0.041 ns                       +0.095 ns
   partition power, typical           39.71 mW                        39.68 mW (estimate)
   partition utilization              51.66%                          51.68%
   chip verdict                       SIGNOFF OPEN (29)               SIGNOFF OPEN (28), run 8
   chip setup, slow                   +0.157 ns                       -0.128 ns (run 7), +0.144 ns (run 8)
   chip hold                          +0.123 ns                       +0.052 ns (run 8)
   chip power, typical                220.92 mW                       220.46 mW (run 8, estimate)
   longest scan chain                 3,590 cycles                    2,219 cycles
   bench runs on RTL                  twelve, 20.6 s                  twelve with ``echo``, 35.4 s
   =================================  ==============================  ==============================


Not run or open
---------------

- The pass is not one ``make signoff`` that ran to its end: chip run 7 has no verdict, and chip run 8 was
  built and judged in a copy of its build folder. The release run of a release commit is still to be made,
  from a clean checkout, without other runs beside it that could exhaust the memory.
- The first sign-off of chip run 8 ended with an LVS error, because the partition's report in the copied
  build named the pass's partition GDS, whose time stamps differ from the rebuilt one. The partition was
  signed off again in that folder (SIGNOFF PASS) and the chip judged again in full.
- The two ``tool:`` rows of ``signoff/pending`` stay open, with ``make check-survivor-proof`` and ``make
  check-top-layer`` standing in.
- CI passed on 0102ff8 in 23.8 minutes, pinned to 6 cores beside the pass, and on 83334a3 in 14.6 minutes
  on an idle machine (``ci: 6 passed, 0 failed`` both times, from clean checkouts with HOME unset).

Every own check passes on partition run 6 and chip run 8: ``check-top-layer``, ``check-antenna-strict``
(no marker at either level), ``check-scan-shift`` (lengths 1,864 and 1,865, and 2,218 six times and 2,219
twice), ``check-partition-budget`` (channels 37.80 um), ``xcheck`` (5,503 samples, no unknown),
``check-survivor-proof``, ``check-flat-timing``, ``check-clock-tree`` (core clock 5.027 ns latest, skew
0.542 ns, slow), ``check-lane-table`` and ``check-ir-split`` (VDD 0.854%, VSS 0.618% together). They ran
in the same copy of the build, the four timing checks on the second sign-off's extraction.
