==============================================================
TopMetal2 spacing, the status reset test and the routed ECO
==============================================================

The chip's power grid broke the kit's rule TM2.bR, which neither the sign-off's DRC nor an own check
judged, and a one-line fault in the chip's status reset passed every bench run. This record gives the
fixes, the own check and test that now cover both, and the layout that the new grid made: partition run
9 and chip run 11, with the routed ECO that closed the chip's setup and the change of the ECO script that
its routing needed.


Faults and fixes
----------------

TopMetal2 space beside wide lines (TM2.bR)
   The rule asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than
   50 um. The chip's ring lines (10 um on TopMetal1 and TopMetal2) stood 3.0 um apart and its TopMetal2
   strap pairs (6 um) 4.0 um apart, across the core. The ring and the strap pairs now stand 5.0 um apart
   (``flow/jarrah_chip/pdn.tcl``).

   The kit's deck holds the rule among its recommended rules, but measures the drawn layer against its
   own wide part with shielding, so that each edge of a wide line is hidden by the same edge of the drawn
   layer: run with ``--table topmetal2`` on a planted pair of 6.0 um lines 4.0 um apart over 60 um it
   ended "No DRC violations detected". ``tools/tm2_space/wide_space.drc`` makes the same measurement
   with transparent edges. ``make check-tm2-wide-space`` runs it on the final GDS of both levels among
   the own checks, and ``make check-tm2-wide-space-planted`` (a CI stage) runs it on four planted pairs,
   of which only the first breaks the rule::

      tm2-wide-space marker: (0.00, 6.00) to (60.00, 10.00)
      tm2-wide-space: 1 markers (2 edge pairs; 8 TopMetal2 shapes, 6 of them wide)
      check-tm2-wide-space-planted: PASS (the planted pair, and only it, is marked)

   On the chip's floorplan database, with the TopMetal2 special wires written to a GDS by a scratch
   script, the deck marks 65 places with the former grid and none with the new one::

      former grid (89ac607):  tm2-wide-space: 65 markers (130 edge pairs; 348 TopMetal2 shapes, 324 of them wide)
                              tm2-wide-space marker: (337.20, 338.32) to (3802.80, 341.32)
                              tm2-wide-space marker: (379.20, 378.32) to (3751.20, 382.32)
      new grid:               tm2-wide-space: 0 markers (0 edge pairs; 348 TopMetal2 shapes, 324 of them wide)

   The first marker is the south ring (centre 2070.00, 339.82 um), the second the first strap pair
   (centre 2065.20, 380.32 um). On the final GDS of chip run 11 (``make check-tm2-wide-space``)::

      tm2-wide-space: 0 markers (0 edge pairs; 8731 TopMetal2 shapes, 481 of them wide)
      tm2-wide-space jarrah_chip: PASS

   The partition has no TopMetal2 (0 shapes, PASS). The kit's deck with its ``topmetal2`` and ``pad``
   tables and their recommended rules, run once on that GDS (184 s, not part of any make target), gave
   only Pad.fR markers, 1,021 of them, every one in the pad ring outside the core: the recommended exit
   length of each metal from a bond pad, where the bond pad meets the kit's pad cell.

   ``runs/tm2_space_closeup.png`` (``tools/tm2_space/closeup.py`` on the final GDS of chip run 11, box
   320 to 480 um in x and y) shows the core's south-west corner: the TopMetal1 ring and straps in blue
   and the TopMetal2 ring and strap pairs in red.

TX queue overflow bits without a reset
   With ``tx_overflow_q <= '0;`` removed from the reset branch of ``chip_config`` (line 126), every bench
   run passed: no run read the status after a reset before a ``status_clear`` while one of those bits
   was set. The ``reset_min`` run starts from random register values (``+verilator+rand+reset+2``) and
   now reads the status right after its first RST_N, before anything clears it, and wants every sticky
   bit at 0. ``signoff run --only bench`` on scratch copies of the checkout::

      RTL as it is:       PASS  bench        18 of 18 items passed, 109 s
      reset removed:      FAIL  bench        17 of 18 items passed, 108 s
                          fail run/test=reset_min,seed=3,verilator+rand+reset+2,verilator+seed+3: BENCH FAIL,
                          after: 32.325 us FAIL status after RST_N from random register values: RING_DOUT
                          chip bit 8 is 1, expected 0 (1 bits differ)

   The catch rests on the random start: with the reset removed, the four bits keep the values that the
   simulator gave them, and from ``+verilator+seed+3`` bit 2 (chip bit 8) starts at 1. A start that gave
   all four bits 0 would pass; no other run starts from random register values before a status read.
   No input sequence in the benches sets ``tx_queue_overflow``, since the lane reader's minimum interval
   keeps the TX queues from filling; whether any input sequence can set it was not checked.


How the runs went
-----------------

The build folder was empty at the start (a new link under /var/cache). Partition run 9 is ``make
VIEWS_FROM=final views-fde_stream`` from 23:48 on eight threads, at the partition's content of 89ac607,
which the later commits leave unchanged: synthesis to views in 31 minutes. Its sign-off is the command of
the ``signoff-fde_stream`` target, ``signoff run signoff/fde_stream.toml --out build/signoff/fde_stream
--record``, run beside the chip's build.

Chip run 11 is ``make VIEWS_FROM=final final-jarrah_chip`` from 00:19 with the new grid, to GDS in 53
minutes, with no routed ECO list. Its sign-off (``make VIEWS_FROM=final signoff-jarrah_chip
RECORD=--record``) read -0.033 ns of setup at the slow corner (2 of 5,889 endpoints, into
``u_xpic_b/gradient_i_q[0][0]`` and ``[0][8]`` from the ring's ``config_q[26]``), and was stopped once
``slack`` had failed. On that path an ``sg13g2_inv_1`` (``u_xpic_b/_17639_``) drove 185 fF with a
1.08 ns slew and 1.42 ns of delay. The chip's routed ECO list (``flow/jarrah_chip/eco.txt``) puts a
``sg13g2_buf_8`` beside it, which takes that net; the ECO's own antenna check then found its new net at
a ratio of 394.52 on Metal4 at ``u_xpic_b/fanout2569/A``, and a diode beside that gate cleared it.

The sign-off of that ECO passed ``slack`` (42 of 42) but failed ``routing``: four Metal2 spacing markers
between the clock net ``clock_chip_root_delay_net5416`` and ``u_xpic_a/_09626_`` at (2062.08, 1915.46)
um, 55 um from the new cells. The chip's ECO keeps the wires of its 61 nets with a non-default rule
(the double-width clock trunk): the router sees them by a copy of their rule, and they get their old
wires back once it has finished. The routed database already held a marker on that clock net alone
(OpenROAD's ``drt::check_drc`` at (2060.54, 1915.30) um, which sign-off, holding such nets to the LEF's
spacing, does not count); the router reworked the net to clear it and moved ``u_xpic_a/_09626_`` beside
it, and when the net got its old wires back the moved neighbour broke the spacing. Trials in a scratch
work folder, each the chip's ECO on the same routed database and judged by ``signoff run --only
routing``:

.. list-table::
   :header-rows: 1

   * - trial
     - kept nets after the router
     - routing
   * - ECO as committed then
     - all 61 get their old wires back
     - 4 Metal2 spacing markers (``u_xpic_a/_09626_``)
   * - keep the router's wires of every kept net whose encoding changed (61 of 61, the rule's reference
       differs in each)
     - router's wires
     - 3 Metal2 spacing and 12 Metal3 short markers (pin stubs at the rule's width)
   * - the same, with the rule's reference left out of the comparison (37 of 61 changed)
     - router's wires for 37
     - 2 Metal2 spacing and 12 Metal3 short markers
   * - old wires back for all 61, and for every untouched net that the router moved (1 net,
       ``u_xpic_a/_09626_``)
     - old wires
     - pass, open only on ``top_layer`` (``tool:`` row)

``flow/lib/eco.tcl`` now does what the last trial did wherever a block keeps such nets: it copies the
wires of every other net that the ECO does not touch before routing, and gives back its wires to each one
whose encoding the router changed. The partition keeps no such nets, so its ECO is unchanged; the change
of the script redid the partition's ECO and finishing, which wrote the same routed ECO database, final
database and LEF and Liberty views, byte for byte (the GDS carries the time at which it was written). The
partition's sign-off, run again on them, passed the same 29 checks with the same figures. The chip's ECO
and finishing were then redone: the script gave ``u_xpic_a/_09626_`` its wires back, and no other net,
and the chip was signed off (``make VIEWS_FROM=final signoff-jarrah_chip RECORD=--record``) and the own
checks run (``make -k VIEWS_FROM=final own-checks``, then ``make signoff-gate``), as ``make signoff``
does. These are the results of chip run 11 below.


Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - partition run 9
     - chip run 11
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks; open ``mutants`` (control 13 of 20) and ``routing`` (top layer), both
       ``tool:`` rows, tried again with the command's version 1.6d
   * - setup slack, func slow
     - +0.356 ns
     - +0.109 ns
   * - hold slack (worst mode, fast)
     - +0.031 ns (shift)
     - +0.012 ns (shift)
   * - DRC, LVS, antenna
     - pass
     - pass (DRC 0 in 3,694 s with 591 rules and density, LVS 23 of 23)
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - power, IR drop VDD / VSS (typical, estimate)
     - 40.29 mW, 0.124% / 0.107%
     - 223.54 mW, 0.835% / 0.435%
   * - cells (synthesis), wire length
     - 37,817, 1.79 m
     - 29,288, 1.81 m

The partition's figures equal those of partition run 8 in every digit that sign-off reports. The chip's
slack moved with its new layout, from +0.164 / +0.040 ns in chip run 10 to +0.109 / +0.012 ns, and its
VDD drop from 0.846% to 0.835%.

Own checks of the run (``make -k VIEWS_FROM=final own-checks``)::

   antenna-strict fde_stream: PASS (no marker)
   antenna-strict jarrah_chip: PASS (no marker)
   check-clock-tree: PASS                 (slow: insertion 4.529 to 5.082 ns, skew 0.553 ns)
   check-flat-timing: PASS                (func slow setup +0.109 ns, shift fast hold +0.012 ns)
   check-ir-split: PASS                   (VDD 0.124 + 0.835 = 0.959%, VSS 0.107 + 0.435 = 0.542%)
   check-lane-table: FAIL (A slow spread 0.639 ns, B slow spread 0.644 ns)
   check-partition-budget: PASS
   tm2-wide-space fde_stream: PASS
   tm2-wide-space jarrah_chip: PASS
   check-top-layer: PASS                  (56 port shapes above Metal5, each on a pad cell)
   late-error fde_stream: PASS
   scan-shift fde_stream: PASS (2 chains, lengths 1870 1870)
   scan-shift jarrah_chip: PASS (8 chains, lengths 2226 2226 2226 2226 2226 2226 2226 2226)
   scan-spare-fault: PASS (an untied spare flop stops the scan check)
   survivor-proof: PASS (mutants 99, 94, 90 and 91 equivalent; each counterpart found)
   xcheck: PASS                           (5,503 samples, 0 unknown values)
   own checks: FAIL (make exit status 2)
   signoff: FAIL

The last two lines are ``make signoff-gate``'s, which also printed the two levels' verdicts. The lane
table fails on the RX spread at the slow corner, as on chip run 10: lane A 0.639 ns and lane B 0.644 ns
against 0.4 ns, of which the input pad's rise to fall makes 0.625 and 0.627 ns; the fast corner gives
0.268 and 0.270 ns. The miss stands in ``signoff/pending`` under ``check-lane-table``; no attempt was
made to meet it. The other lane figures: RX setup margin at least 3.138 ns (slow) and 2.917 ns (fast),
hold at least 1.296 and 2.301 ns, RXCLK insertion at most 2.231 ns, TX late and early launch margins
+0.301 and +0.716 ns (slow), +0.686 and +1.166 ns (fast). The flat timing gives the same worst setup
(+0.109 ns, func, slow) and hold (+0.012 ns, shift, fast) as sign-off.

CI of 1131df4 from a clean checkout (``.ci/run`` with an empty environment, beside the chip's sign-off):
8 stages passed in 1,294 s, the TopMetal2 deck on planted pairs among them. CI of 1a25eaa, beside the
partition's build: 8 passed in 1,278 s.

Not run on this layout: ``signoff run --release``, ``make power-echo``, the DRC deck's extra rules, the
comparison of the hand-off SDC with the implementation SDC, the kit's recommended rules beyond TM2.bR
and the TopMetal2 and pad tables named above, and a ``make signoff`` from a clean checkout.
