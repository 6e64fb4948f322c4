Chip sign-off
=============

Run of 903354a: the fixes of the first complete run
---------------------------------------------------

The chip was built again from synthesis in a clean checkout of 9af79a4, brought to 97c56d4 before the
clock tree stage (of the flow's inputs only ``clock_tree.tcl`` changed there), on the same partition views,
and judged with ``RECORD=--record`` with the pending file of 903354a. It carries the fixes that the run of ca4b042
below called for: TX outputs and SCAN_EN to SCAN_OUT timed in the flow again, the one-corner hold repair
in mode func, rising RX capture flops delayed to the falling ones, the crossing declarations, the SCD bound,
the equivalence hold on the partitions' scan inputs and the bench's power-up reset. Detailed routing
converged again (16,945 markers after the first pass, none after the eighth, 39 minutes with the antenna
rounds).

.. list-table::
   :header-rows: 1

   * - check
     - run of ca4b042
     - this run
   * - slack
     - 35 of 42 items
     - 41 of 42: TX window +0.131 ns, TX hold and SCAN_EN to SCAN_OUT met; setup at the slow corner
       -1.508 ns on 334 endpoints (pending row)
   * - crossings, constrained, equiv, gatesim
     - failed
     - pass (16, 19, 6 and 24 items)
   * - clocks
     - RX port skew 0.642 ns on both lanes
     - lane A passes; lane B 0.689 ns, its rising capture flops now 0.69 ns above the clock's mean
   * - electrical
     - pass
     - one hold buffer (``hold5737``) drives 308.5 fF against 300
   * - lvs, drc
     - pass
     - pass (22 of 22; main rules and density, 62 minutes)
   * - verdict
     - 20 passed; failed gatesim, equiv, rtl, crossings, slack, clocks, constrained
     - 24 passed; failed clocks, electrical; open mutants, routing, slack, levels

Setup at the slow corner got worse (worst -1.508 ns at ``u_xpic_a/stage_q[8]`` to
``u_xpic_a/op_a_q_q[0][22]``, 334 endpoints, -135.5 ns in all, against 141 and -88.3). With the TX outputs
and SCAN_EN to SCAN_OUT timed again, the flow's repair at global routing worked on paths it cannot close in
its view (SCAN_OUT[5] at -7.18 ns, TXDATA at -5.6 ns of hold, both from the two-corner session and the
tester's 40 ns cycle) and gave up with 197 cells resized and 5 buffers added, against 472 and 149 in the
run of ca4b042. The TX registers were sized up to ``sg13g2_sdfrbpq_2`` on the way, which is what closed the
TX window. The next run needs the flow to see achievable targets there: SCAN_EN to SCAN_OUT bounded by the
tester's window, and the TX output registers sized by script with the window left to sign-off.

Lane B's capture flops overshot: 9 delay buffers brought the rising group to the falling one, which itself
lies above the clock's mean, and lane B's insertion rose to 2.545 ns against 2.5 in the lane table.
``clock_tree.tcl`` now aims the rising group at the middle of the lane's other registers (20e8264, 7 buffers
in a trial), not yet routed.

The project's flat timing found what the partition views cannot show: in mode shift the tap read register
``u_stream1/u_tap_access/read_im[10]`` (core_clk) to ``u_stream1/u_ring_node/shift_q[51]`` (ring_clk) misses
hold by 1.568 ns at the slow corner and 0.619 ns at the fast one. In test mode both partition clock ports
carry CORE_CLK, and the chip's ring tree reaches the partitions' ring_clk ports later than the H reaches
their core_clk ports, while the partition's own shift constraints take its two ports as aligned. The chip
must balance the ring ports to the H in test mode, or the partition must repair against the chip's
difference.

Run of ca4b042: routed chip, complete sign-off
----------------------------------------------


The chip was built from synthesis to GDS from a clean checkout of ca4b042, on the views of the partition's
run 3, and judged by ``make signoff-jarrah_chip RECORD=--record`` (the pending file and bench of f57da4e).
Detailed routing converged (runs/jarrah_chip_route.rst), so this is the first sign-off of a finished chip
layout. The verdict is SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause, and the fix where one is known
   * - slack
     - func, slow: setup -1.761 ns (141 endpoints, the FIFO read side of both lanes), TX window -0.901 ns
       (15 of 18 outputs), hold -1.382 ns (17 TX output registers); shift, slow: SCAN_EN to SCAN_OUT
       -2.285 ns
     - The FIFO read path is about 20 gates from ``u_wr_ptr_sync/q`` through the Gray decode and the
       reader's pop decision to ``rd_gray_q``, in cells of drive 1 with wires of 40 to 50 fF up the lane
       strip. The flow's estimate at global routing put it above -0.7 ns, so repair never took it up; it
       was on the list of the first chip sign-off too. The TX window and SCAN_EN to SCAN_OUT got worse once
       the flow's constraints left them out, because no repair sized those paths; both are timed in the
       flow again (9af79a4). The TX hold comes from the TX clock's divider, whose clock comes from the
       north leaf and whose output drives 247 fF, so the TX registers are clocked 2.1 ns after the core
       registers that feed them; the flow's two-corner session read it as -4.4 ns and repaired none. A
       hold repair with one corner loaded at a time now runs the functional constraints too (9af79a4).
   * - clocks
     - RX port registers up to 0.642 ns from their mean arrival (limit 0.6), both lanes
     - The falling capture flops see the odd-beat inverter and mux ahead of their tree; the rising ones
       arrived 1.3 ns earlier. ``clock_tree.tcl`` now delays the rising group to the falling one (97c56d4).
   * - crossings
     - 6 of 12 items; the declarations did not match the netlist
     - FIFO words, the ring's shadow copy, the carrier reset bits, the partitions' own reset synchronizers
       and the lockup latches into the partitions' scan inputs are declared as the netlist has them
       (4469e22); ``--only crossings`` then passes 16 of 16 on this layout.
   * - constrained
     - scan data crossings without a bound
     - The false path through every SCD pin is now a 40 ns bound that ignores clock latency, with their
       hold left to mode shift (``--only constrained,exceptions,sdc`` pass on this layout).
   * - equiv, rtl
     - the partitions' scan inputs differ from the synthesized netlist and the RTL
     - They are tied low in the RTL and carry the chains after stitching; the chip's ``[[inserted]]``
       entry now holds them (97c56d4), and ``--only equiv`` (6 of 6) and ``--only rtl`` (7 of 7; 120 of
       8,817 compare points rest on random cycles, in the XPIC accumulators) pass on this layout.
   * - gatesim
     - 0 of 24: the bank port assertion fires at the first clock edge of every run from all ones
     - RST_N stood low from time 0 and so raised no edge, and the registers kept their start value until
       the first clock edge. The bench now drops RST_N at 1 ns (97c56d4); ``--only gatesim`` passes 24 of
       24 on this layout.
   * - routing
     - open: 56 pad nets above Metal5
     - The signal ports are the bond pads, on TopMetal2; listed in ``signoff/pending`` as a limit that
       misstates the requirement. No short, spacing or open marker.
   * - levels
     - the partition's run says FAIL
     - Its one hold miss of 7 ps (runs/fde_stream_route.rst).
   * - mutants
     - open, 25 of 30 and 13 of 20
     - Listed in ``signoff/pending`` (runs/mutants.rst).

Passed (20): lock, design, size, structure, placement, antenna, bench, parasitics, electrical (the TEST_MODE
buffers cleared its slews), grid, corners, sdc, exceptions, macros, coverage, power (174.01 mW on the
workload, each partition counted at its own run's 28.05 mW), ir, lvs (22 of 22 items), drc and goals
(block_cycles 2,112). The DRC deck's main rules and density ran for 63 minutes on the filled die and found
nothing; its 1,021 markers where a bond pad meets its I/O cell lie inside the pads, which the check takes
as black boxes. The extra rules were not run. The run's figures are in runs/signoff.csv.

Previous run: first chip sign-off
---------------------------------

The chip's ``signoff run`` judged a layout that is not converged. It is the clean run's chip (commit
003a5cf with the chip-side fixes to 52a5390) from its global route, detailed-routed a second time outside
``make`` with the router stopped after its fourth pass (12,986 markers left), finished by the flow, and given
its seal ring and fill by ``flow/jarrah_chip/gds.py``. The partition's views and its own sign-off are the
clean run's. The verdict is SIGNOFF FAIL, as it had to be with an unfinished route; the run was made to find
every other fault before the next full pass. It passed 15 checks and failed 15 (mutants open).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause, and the fix where one is known
   * - rtl, structure, crossings, equiv, power, ir
     - could not run: Yosys stopped reading the final netlist
     - ``insert_buffer`` gave the clock tree's delay buffers and their nets one name, so ``final.v``
       declares ``clock_center_north_1_delay5312`` as both a wire and a cell. ``clock_tree.tcl`` now names
       the nets apart (de03977).
   * - parasitics
     - 20 of 33,386 nets without parasitics, all delay nets of the clock tree
     - The same name clash.
   * - slack
     - func: -6.53 ns setup and -2.29 ns hold, all on scan data inputs (SCD) behind the lockup latches;
       every functional path meets, the worst at +0.93 ns (``u_xpic_a/stage_q[12]``). shift: meets but
       for SCAN_EN to SCAN_OUT at -0.27 ns
     - The cells' SCD checks are unconditional, so case analysis on SCAN_EN leaves them timed across trees
       in mode func. The functional constraints now exclude the scan data inputs (de03977). SCAN_EN to
       SCAN_OUT passes the new output gate and the 10 pF pad inside the tester's window; no fix yet.
   * - electrical
     - 26 slews over at the slow corner, worst ``u_pad_TEST_MODE/p2c`` 5.20 ns against 1.2 and
       ``u_clock_ctrl/u_tx_rst_sync`` inputs at 5.81 ns against 2.51
     - TEST_MODE is held by case analysis in the flow's constraints, so its net got no buffers; the TX
       reset synchronizer moved north, away from its drivers. No fix yet.
   * - gatesim
     - final netlist not readable (name clash); the synthesized netlist fails every run from an all-ones
       start on the bank assertion ``!(a_enable_q && b_enable_q && (a_address_q == b_address_q))``
     - The bank enables are shifts and indices of registers without reset, the same fault as the
       four-state check's. It needs the RTL change that the Jarrah-FDE specification lists under RTL
       freeze (c1ef025).
   * - routing
     - 1,970 shorts and spacing markers, almost all in the north band around ``tx_formatter``; 56 nets
       above Metal5
     - The unconverged route (runs/jarrah_chip_route.rst). The 56 nets are the pad nets, whose ports lie on
       the bond pads' TopMetal2.
   * - lvs
     - 21 of 22 items; 17 shorts between nets
     - The unconverged route's shorts. The partitions are compared as black boxes, on the strength of their
       own sign-off, in which DRC and LVS passed on the same GDS.
   * - mutants
     - 24 of 30 and 12 of 20 on the bench of that commit
     - Listed in ``signoff/pending``; the later bench catches 25 and 13.

Passed: lock, design, size, antenna, placement, grid, bench, corners, macros, coverage, constrained, clocks
(22 items), exceptions and sdc.
The kit's DRC deck (main rules and density, extra rules left out) ran for 54 minutes on the filled
15.3 mm2 die. It found 864 markers, all metal and via width and spacing of the unconverged route (640 of
them M2.b, in the north band around ``tx_formatter`` and at the lane A strip), and none from the seal
ring or the fill, whose density rules passed. Its 1,021 markers where a bond pad meets its I/O cell are
the kit's own and were not counted. The check ``levels`` failed because the partition's own run says FAIL,
and ``record`` because the chip has no row in ``runs/signoff.csv`` yet (this run was not a recorded one).

Trial at e3586c2 through global routing
---------------------------------------

The flow of e3586c2 (152074b and 20e8264 in) ran in a scratch folder through the clock tree and global
routing on the same partition views, with no sign-off. The scan script sized the 17 TX output registers,
the lanes got 6 and 7 delay buffers on their rising capture flops, and the repair at global routing
resized 531 cells and added 82 buffers (197 and 5 in chip run 2), ending at a total of -9.1 ns. Its worst
endpoint was still SCAN_OUT[5] at -6.93 ns::

       final |       0 |     531 |       82 |      0 |    77 |    +0.0% |   -6.929 |       -9.1 |     -124.7 |    852 | SCAN_OUT[5]

so the 11.5 ns bound from SCAN_EN did not take the scan outputs out of the flow's view as intended; the path
from the partitions' scan outputs through the same gates is still timed at the core period. That bound
must cover those paths too before the next routed run.

Chip run 3: FIFO read register, ring test clock, taller die
-----------------------------------------------------------

Built from a clean checkout of 29ea09f on the views of partition run 4 (written one corner a session from
its routed database), from synthesis to GDS with seal ring and fill, and judged by
``make signoff-jarrah_chip RECORD=--record``. The changes since chip run 2:

- 152074b and 0ed297f: the flow times the TX outputs no more (the scan script sizes their registers), and
  bounds SCAN_EN to SCAN_OUT by 11.5 ns and the chains' paths to SCAN_OUT by 29 ns, the tester's window;
  the capacitance margin is 30%.
- 20e8264: the lanes' rising capture flops are delayed to the middle of the lane's registers (6 and 7
  buffers).
- 0ed297f: the die is 4,140 x 3,858.76 um for the partition's 386-row outline.
- 29ea09f: the lane reader registers its level comparison, and the ring clock mux's test input hangs on
  the second trunk net, which brought the partitions' ring ports to 2.885 ns against their core ports'
  2.778 ns at the slow corner in the tree step. The shift-mode hold repair after the tree then found
  -1.073 ns at the fast corner and repaired to +0.082 ns; mode func found -0.767 ns and repaired to
  +0.102 ns.

The repair at global routing resized 519 cells and added 64 buffers; it still read SCAN_OUT[4] at -2.68 ns
in its own view, and ended at a total of -9.9 ns. Detailed routing converged to no marker.

.. list-table::
   :header-rows: 1

   * - check
     - chip run 3
     - cause, and what follows
   * - slack
     - setup at the slow corner -0.510 ns, 62 of 5,853 endpoints, -10.71 ns in all, every one in the
       XPICs; TX window -0.139 ns on 4 of 18 outputs at the slow corner; hold, SCAN_EN to SCAN_OUT and
       the RX windows pass
     - The worst path runs from ``u_xpic_a/stage_q[8]`` through a decode of the stage count and then a
       tree of ten fanout and repair buffers, seven of them ``sg13g2_buf_1``, into ``op_a_q_q`` (6.4 ns of
       data, 4.9 ns of it in buffers); the select needs a register copy per operand group, or a better tree.
       The TX window was met at +0.131 ns in chip run 2 and was not looked at again after the die grew.
   * - clocks
     - port skew in mode shift: the chip segment's ``shadow_q`` registers at RING_DIN and RING_UPDATE at
       1.638 ns against a mean of 4.3 (2.662 ns, limit 1.2) at the slow corner, 1.657 ns at the typical
       one; lane B's port skew now passes
     - The ring clock's new test input serves the partitions' ring ports, and the chip's own segment on the
       same mux comes early. It needs a delay of its own in test mode only.
   * - electrical
     - ``load_slew6035`` drives 14 pins against 8 at every corner; capacitance passes
     - A slew repair buffer that no later step split.
   * - routing
     - the 56 pad nets on TopMetal2
     - Listed in ``signoff/pending`` as a limit that misstates the requirement.
   * - mutants
     - 25 of 30 and 13 of 20, the same survivors
     - runs/mutants.rst.

Passed: lock, design, size, structure, crossings, placement, equiv, antenna, bench, parasitics, corners,
coverage, grid, macros, constrained, exceptions, sdc, gatesim, power, ir, rtl, lvs (23 items) and drc
(main rules and density, 76 minutes; 1,021 markers where a bond pad meets its I/O cell are the kit's own and
not counted). ``levels`` failed with "no run of its own has judged this GDS": the partition's second
sign-off (after its stale pending rows were removed) emptied and rewrote its folder while this run was
going. The partition's report then says PASS on a GDS of the same hash as the chip's view (412dda73...),
and ``signoff run signoff/jarrah_chip.toml --only levels`` passes its item; the pending row for levels was
removed.

The project's own checks on this layout with sign-off's extracted parasitics: flat timing FAIL only on
the same setup miss (-0.510 ns); its shift-mode hold is +0.109 ns at the slow and +0.047 ns at the fast
corner, where chip run 2 read -1.568 and -0.619 ns. Lane table FAIL on the TX window at the slow corner
(-0.139 ns); both RX lanes pass with insertions of 2.063 and 2.149 ns. Partition budget PASS (51.65%,
channels 37.80 um). Clock tree PASS: insertion 4.794 ns and skew 0.428 ns at the slow corner, 2.079
and 0.250 ns at the fast one; inside each partition the skew is 0.422 ns against the plan's share of 0.35
ns, which the check reports without judging. IR split PASS (VDD 0.300%, VSS 0.232% together). The
scan shift simulations were not run on this layout.

Chip run 4: ring segment and TXCLK delays, scan bounds, no buf_1
----------------------------------------------------------------

Built from a clean checkout of cfe33d0 on the views of partition run 4 (copied from run 3's build, whose
inputs are unchanged), from synthesis to GDS in 42 minutes at 8 threads, and judged by ``signoff run
--record``. The changes since chip run 3 (e91bb34, cfe33d0):

- 26 delay buffers ahead of the chip's ring segment tap, computed in the tree step from the segment's
  arrival in mode shift (4.606 ns against the chip's balanced 4.601 ns at the slow corner).
- 5 delay buffers ahead of the TXCLK inverter, about 0.5 ns at the slow corner.
- The flow bounds SCAN_EN by one core period to every domain and the paths into SCAN_OUT from every
  clock; ``set_max_fanout 8`` in both modes; ``sg13g2_buf_1`` out of the chip's repairs; the placement
  repair keeps the 0.25 ns setup margin.

The repair at global routing now started at 243 violating endpoints (978 in chip run 3) and ended at 27,
most of its remaining total on the eight SCAN_OUT bond pads, which the bound from SCAN_EN without ``-to``
made endpoints of their own (-4.1 ns in its view; 768ac19 ends that bound at clocked pins). Detailed
routing converged to no marker.

.. list-table::
   :header-rows: 1

   * - item
     - chip run 3
     - chip run 4
   * - setup, func, slow
     - -0.510 ns on 62 endpoints (XPIC stage selects)
     - -0.183 ns on 1 endpoint: ``scan_lockup_1_0`` to ``u_stream0/scan_in[1]``; the XPIC worst +0.174 ns
   * - TX window, slow (setup / hold)
     - -0.139 / +1.317 ns
     - +0.315 / +0.793 ns
   * - hold, shift, fast
     - pass
     - -0.012 ns on 1 endpoint: ``u_chip_config/tx_overflow_q[3]`` to the chip segment's ``shift_q[9]``
   * - port skew, shift, slow / typical / fast
     - 2.662 / 1.657 / 1.115 ns (limit 1.2)
     - 0.730 / 0.417 / 0.243 ns, now at lane B's rising capture flops
   * - fanout
     - ``load_slew6035`` 14 (limit 8)
     - 8 at most
   * - power (workload, typical)
     - 61.42 mW, the partitions counted at 0 mW
     - 220.9 mW, of which 158.8 mW in the four partitions
   * - IR drop, VDD / VSS
     - 0.197% / 0.115%
     - 0.749% / 0.437%
   * - verdict
     - 24 passed; failed slack, clocks, electrical
     - 25 passed; failed slack, clocks, electrical; open mutants, routing

In chip run 3 the ``levels`` item could not read the partition's report, and the power check counted each
partition at 0 mW, so its power and IR drop were too low. Here the partition counts at its own run's 39.71
mW. The clocks and electrical checks failed only on pending rows that nothing fails under any more (removed
in 24b3aec). DRC (main rules and density, 72 minutes), LVS (23 items), equivalence, gate-level bench,
crossings and ``levels`` pass.

The setup miss is a path that carries scan data only: the partition's scan input feeds the SCD of its first
scan flop, and a lockup latch launches on the falling edge. Mode func now bounds the partitions' scan inputs
like the other scan data inputs (0920ce5). The hold miss lies 0.09 ns below the flow's estimate after the
tree, and the chip's hold margin is now 0.15 ns as in the partition (0920ce5).

Own checks on this layout: flat timing FAIL only on the same shift-mode hold (-0.012 ns); setup +0.174 ns
at the slow corner. Clock tree PASS (insertion 4.880 ns, skew 0.511 ns slow; 2.122 and 0.289 ns fast). Lane
table PASS (RX insertion 2.129 and 2.257 ns, TX window +0.315 ns setup and +0.793 ns hold at the slow
corner). Partition budget PASS. IR split PASS (VDD 0.103% + 0.749% = 0.853%, VSS 0.555% together). Scan
shift PASS at both levels (partition chains 140 and 3,589; chip chains 846, 846, 847, 847 and four of
3,590).

Chip run 5: scan inputs of the partitions as scan data, hold margin 0.15 ns
---------------------------------------------------------------------------

Built from a clean checkout of 0920ce5 on the same partition views, from synthesis to GDS (40 minutes at 8
threads), and judged by ``signoff run --record`` after the checkout was brought to 24b3aec, which changes
only records and pending rows. The changes since chip run 4 are 768ac19 (the flow's SCAN_EN bound ends at
clocked pins) and 0920ce5 (the partitions' scan inputs bounded as scan data in mode func, hold margin
0.15 ns). The repair at global routing started at 233 violating endpoints, -0.399 ns worst in its view,
and ended at +0.077 ns with 4 endpoints inside its 0.25 ns margin; the shift-mode hold repair after the
tree ended at +0.150 ns at the fast corner. Detailed routing converged to no marker.

The verdict is SIGNOFF OPEN: 28 checks pass, and only the two pending items stay open, ``mutants`` (25 of
30 and 13 of 20) and ``routing`` (the bond pads on TopMetal2).

.. list-table::
   :header-rows: 1

   * - item
     - chip run 4
     - chip run 5
   * - setup, func, slow / typical / fast
     - -0.183 / +1.195 / +2.035 ns
     - +0.157 / +0.513 / +0.684 ns
   * - hold, func, fast; shift, fast
     - +0.136; -0.012 ns
     - +0.141; +0.123 ns
   * - TX window, slow (setup / hold)
     - +0.315 / +0.793 ns
     - +0.312 / +0.792 ns
   * - SCAN_EN to SCAN_OUT, shift, slow
     - +1.263 ns
     - +1.158 ns
   * - port skew, shift, slow / typical / fast
     - 0.730 / 0.417 / 0.243 ns
     - 0.718 / 0.409 / 0.238 ns (limit 1.2)
   * - power, IR drop VDD / VSS
     - 220.9 mW, 0.749% / 0.437%
     - 220.9 mW, 0.749% / 0.437%
   * - DRC (main rules and density), LVS
     - pass, pass
     - pass (68 minutes), pass (23 items)

Own checks on this layout, with sign-off's extracted parasitics: flat timing PASS (setup +0.157 ns slow,
+0.684 ns fast; hold +0.168 ns slow, +0.047 ns fast in mode shift), clock tree PASS (insertion 4.860 ns and
skew 0.459 ns slow, 2.107 and 0.265 ns fast; skew inside each partition 0.422 ns against the plan's share of
0.35 ns, reported without a limit), lane table PASS (RX insertion 2.124 and 2.239 ns, TX window +0.312 ns
setup and +0.792 ns hold at the slow corner), partition budget PASS, IR split PASS (VDD 0.853%, VSS 0.554%
together), scan shift PASS at both levels (chains 140 and 3,589 in the partition; 846, 846, 847, 847 and
four of 3,590 in the chip).

Release run of 749080b: one make signoff from a clean checkout
--------------------------------------------------------------

A clean clone of 749080b, with ``build/`` empty, ran the single command ``make signoff`` (no ``--record``):
the partition from synthesis to GDS and its sign-off, its views from the routed database one corner a
session, the chip from synthesis to GDS with seal ring and fill and its sign-off, and the project's own
checks, one after the other on eight threads. It took 157 minutes: the partition 27 minutes to GDS and 10 to
judge, the chip 45 minutes to GDS and 63 to judge (DRC 62 of them), the own checks 11.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - against the earlier runs
   * - ``fde_stream``
     - SIGNOFF PASS, 29 checks (``record`` among them)
     - GDS equal to run 4's record by record, but for the time stamps; setup +0.2796 ns, hold +0.03946 ns,
       39.708 mW, as in runs/signoff.csv
   * - ``jarrah_chip``
     - SIGNOFF OPEN, 29 checks pass (``record`` among them); open: mutants and routing, both on the pending
       list
     - GDS equal to chip run 5's record by record; setup +0.157 / +0.513 / +0.684 ns (func, slow / typical /
       fast), hold +0.123 ns (shift, fast), 220.9 mW, IR 0.749%, DRC (main rules and density) and LVS pass

Own checks of 749080b, all PASS with the figures of chip run 5 (the stricter antenna check below came later): flat timing, clock tree (4.860 / 0.459 ns slow), lane
table, partition budget, IR split (VDD 0.853%), four-state simulation, and the scan shift of both levels
(chains 140 and 3,589; 846, 846, 847, 847 and four of 3,590). The target ended with an error, as it must
while the chip is not SIGNOFF PASS. So the committed files rebuild both levels and every result of the
README's table that rests on partition run 4 and chip run 5.

Stricter antenna deck on the release run's layouts
--------------------------------------------------

Sign-off's antenna item reads the router's own check, which sees no antenna values inside the partition's
abstract, and the kit's antenna deck takes a net as protected when any diode is on it, even one that only a
higher metal joins. The own check ``make check-antenna-strict`` (tools/antenna.mk) writes a stricter copy of
the kit's deck at run time, in which a diode protects a gate only where the gate's own net carries it, and
runs it on both final GDS files. It ran on the release run's layouts (equal to run 4's and chip run 5's)
and fails on three nets, each over the kit's ratio of 200 by at most 1.3%:

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - cumulative ratio
   * - ``fde_stream`` (all four copies)
     - an input of the scan flop ``u_bank2/b_address_q[1]``
     - 200.85
   * - ``jarrah_chip``
     - the hold buffer ``u_rx_lane_b/hold5730`` on ``u_rx_lane_b/capture_fall_q[5]``
     - 202.48
   * - ``jarrah_chip``
     - an input of ``u_xpic_a/_17058_``
     - 200.70

No net that crosses a partition's edge has a marker, so the diodes that ``antenna.tcl`` puts there do their
work. The partition's deck took 15 minutes and the chip's 37. The fix is a diode on each of the three nets by
a routed ECO at each level; it was not made, and the item is open.

Chip run 6: antenna diodes by routed ECO
----------------------------------------

The stricter antenna deck had found two chip gates of chip run 5 over the kit's ratio of 200: the hold
buffer ``u_rx_lane_b/hold5730`` on ``u_rx_lane_b/capture_fall_q[5]`` (202.48 at Metal2) and input A1 of
``u_xpic_a/_17058_`` on ``u_xpic_a/_04867_`` (200.70 at Metal4), and one gate inside the partition, which
partition run 5 mends (runs/fde_stream_route.rst). Chip run 6 is built on partition run 5's views and GDS
with the tree of 30dfdc4.

The partition's new views start the chip's stages again from the floorplan, now that the Makefile counts
them there (8d2b87a). Synthesis, floorplan, placement, clock tree and routing came out byte for byte equal to
chip run 5's databases (41 minutes), so the ECO list found on run 5 names the same gates. The ECO stage
(``flow/lib/eco_diodes.tcl``, list ``flow/jarrah_chip/eco_diodes.txt``) puts a diode beside each of the two
gates (4.32 and 2.88 um from them) and routes their nets again.

Its first three versions did not hold the chip's clock trunk, whose 62 nets carry a double-width rule:

.. list-table::
   :header-rows: 1

   * - attempt
     - what the router did
     - how it was seen
   * - trunk under its own rule
     - the first pass found 272 spacing markers (184 on Metal1) in the routed trunk, reworked 61 clock nets
       and 9 other signal nets, and ended with no marker of its own
     - sign-off of that layout, stopped after 20 minutes: routing failed on 13 open trunk nets and 27 Min_Area
       and short markers, parasitics on the same 13 nets, antenna on two reworked nets (302.51 and 226.23)
   * - trunk without its rule
     - 2 markers at the first pass, none after; the trunk's wires written back at the default width (0.2 um
       for 0.4 um)
     - shapes compared net by net with the routed database; not judged further
   * - trunk under a copy of its rule at the default spacing
     - the same two markers; the pin stubs of 30 trunk nets written back at the rule's width
     - shapes compared net by net; not judged further

In the version of 30dfdc4, for a block that sets ``ECO_KEEP_NDR_WIRES`` (the chip does), the router sees each
net with a non-default rule under the copy of its rule and a copy of its wires, and afterwards the net gets
its own wires and rule back. The router found 2 markers at its first pass and none at its second (4 minutes
on eight threads), and only the two touched nets differ from the routed database, shape for shape. An
unused copy of the rule (``clock_double_eco``) stays in the database. The stage's check that no placed cell
moves stopped one run, because it listed the new diodes among the placed cells; that was fixed in 8d2b87a.

Finishing, seal ring and fill followed from the ECO's database (the GDS merges partition run 5's). Judged by
``signoff run signoff/jarrah_chip.toml --record`` on the tree of 30dfdc4: **SIGNOFF OPEN**, 28 checks pass,
and only the two pending items stay open, ``mutants`` (25 of 30 and 13 of 20) and ``routing`` (the bond pads
on TopMetal2). SIGNOFF OPEN is not signed off. ``levels`` passes on partition run 5's sign-off and GDS.

.. list-table::
   :header-rows: 1

   * - item
     - chip run 5
     - chip run 6
   * - setup, func, slow / typical / fast
     - +0.157 / +0.513 / +0.684 ns
     - +0.157 / +0.513 / +0.684 ns
   * - hold, func, fast; shift, fast
     - +0.141; +0.123 ns
     - +0.141; +0.123 ns
   * - TX window, slow (setup / hold)
     - +0.312 / +0.792 ns
     - +0.312 / +0.792 ns
   * - SCAN_EN to SCAN_OUT, shift, slow
     - +1.158 ns
     - +1.158 ns
   * - port skew, shift, slow / typical / fast
     - 0.718 / 0.409 / 0.238 ns
     - 0.718 / 0.409 / 0.238 ns (limit 1.2)
   * - power, IR drop VDD / VSS
     - 220.9 mW, 0.749% / 0.437%
     - 220.9 mW, 0.749% / 0.437%
   * - cell area, wire length
     - 494,439 um2, 1,730,430 um
     - 494,449 um2, 1,730,390 um
   * - DRC (main rules and density), LVS
     - pass, pass
     - pass (53 minutes), pass (23 items)
   * - stricter antenna deck (own check)
     - 202.48 and 200.70 at the chip, 200.85 in each partition
     - no marker at either level

Own checks on chip run 6 and partition run 5, with sign-off's extracted parasitics: stricter antenna deck
PASS at both levels (``make check-antenna-strict``), flat timing PASS (setup +0.157 ns slow, +0.684 ns fast;
hold +0.168 ns slow, +0.049 ns fast in mode shift), clock tree PASS (4.859 / 0.458 ns slow, 2.106 / 0.265 ns
fast), lane table PASS (figures as in chip run 5), partition budget PASS, IR split PASS, four-state
simulation PASS, scan shift PASS at both levels (chains as before). The IR split check first failed
because it ran before the chip's sign-off had written its report; run again once the report was there, it
passes. No clean ``make signoff`` of the present tree has been run: the release run above is of 749080b, and
its layouts are those of partition run 4 and chip run 5.

Release run of df9b0f0: one make signoff with the routed ECO stage and the fill cut
-----------------------------------------------------------------------------------

A clean clone of df9b0f0, with ``build/`` empty, ran the single command ``make signoff`` on eight threads:
both levels from synthesis through the routed ECO stage to GDS, each judged by ``signoff run`` (no
``--record``), the partition's views from its final database one corner a session, and the own checks. It
began at 07:32; the partition took 33 minutes to GDS and sign-off, the chip 41 minutes to GDS and 68 to
judge. The tree's flow and RTL are those of partition run 5 and chip run 6; the bench adds the fill cut of
ab09b96, and the pending list has lost the row of the draw over all modules.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - against partition run 5 and chip run 6
   * - ``fde_stream``
     - SIGNOFF PASS, 29 checks; bench 16 of 16, mutants 2 of 2, coverage pass
     - GDS equal to run 5's record by record, but for the time stamps; setup +0.2797 ns, hold +0.0412 ns,
       39.709 mW, cell area 674,620 um2
   * - ``jarrah_chip``
     - SIGNOFF OPEN, 29 checks pass; open only ``mutants`` (control draw, 13 of 20, bar 14) and ``routing``
       (``top_layer``), both on the pending list. The draw over all modules passes, 26 of 30
     - GDS equal to chip run 6's record by record, but for the time stamps; setup +0.157 ns (func, slow), hold
       +0.123 ns, 220.92 mW, IR, DRC (main rules and density) and LVS (23 of 23) pass; coverage 1,294 of
       1,311 lines and 503 of 512 branches; the twelve runs 27.7 s (``rtl_simulation_s``)

Own checks: ``make -k own-checks`` inside the target ran with the Makefile's default ``VIEWS_FROM=placed``.
The stricter antenna deck (no marker at either level), flat timing (setup +0.157 ns slow, +0.684 ns fast;
hold +0.168 ns slow, +0.049 ns fast in mode shift), clock tree (4.859 / 0.458 ns slow), lane table (figures as
in chip run 6), partition budget (51.66%), IR split (VDD 0.853%, VSS 0.554%) and the four-state simulation
passed on the release run's results. The scan shift check then asked for the final databases, and since the
chip's stages count the partition's views (8d2b87a), make wrote the views from the placed database and
started the chip again from synthesis. That rebuild was stopped in its detailed routing, two hours
fifty minutes into the run, so the target did not end on its own. The final databases of both levels had
not been touched (time stamps of 07:57 and 08:42) and are byte for byte those of partition run 5 and chip
run 6. The scan shift check ran on copies of them (``make check-scan-shift`` with ``SCAN_PARTITION_DB`` and
``SCAN_CHIP_DB`` set): PASS, chains 140 and 3,589 in the partition, 846, 846, 847, 847 and four of 3,590 at
the chip. b0770f4 gives the own checks ``VIEWS_FROM=final`` in the target; no release run of that commit
has been made. In the working build of partition run 5 and chip run 6, ``make -k VIEWS_FROM=final
check-scan-shift`` at b0770f4's successor 8b5e630 started no stage again and passed. The equivalence proof of mutant 98 (``check-survivor-proof``, fda0d6c) is not in df9b0f0 and
ran in the working tree (PASS).

So the committed files of df9b0f0 rebuild both levels, through the routed ECO stage, to the layouts of
partition run 5 and chip run 6, and every figure of the README that rests on them, with the one fault of
the target above.

Release run of d089ca9: make signoff ends on its own
----------------------------------------------------

A clean clone of d089ca9 (the target as mended in b0770f4; later commits up to d089ca9 change records
only), with ``build/`` empty, ran ``make signoff`` on eight threads from 12:00 to 15:12: the partition to
GDS and its sign-off by 12:45, the chip to GDS by 13:32, the chip's sign-off by 14:29, then the own checks
with ``VIEWS_FROM=final``. No stage ran again after the sign-offs (no "inputs changed" in the log after
``own-checks``), and the target ended by itself with exit status 2, as it must while a level is not at
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - against partition run 5 and chip run 6
   * - ``fde_stream``
     - SIGNOFF PASS, 29 checks
     - final database byte for byte equal, GDS equal record by record but for the time stamps (6,148,660
       records); setup +0.2797 ns, hold +0.0412 ns, 39.709 mW, cell area 674,616 um2; twelve runs 25.6 s
   * - ``jarrah_chip``
     - SIGNOFF OPEN, 29 checks pass; open only ``mutants`` (control draw, 13 of 20, bar 14) and ``routing``
       (``top_layer``), both on the pending list
     - final database byte for byte equal, GDS equal record by record but for the time stamps (34,193,374
       records); setup +0.157 ns (func, slow), hold +0.123 ns, 220.92 mW, IR 0.749%, DRC (591 rules and
       density) and LVS (23 of 23) pass; coverage 1,294 of 1,311 lines and 503 of 512 branches; twelve runs
       27.9 s

Own checks, all PASS on the release run's results: stricter antenna deck (no marker at either level), clock
tree, flat timing (hold +0.168 ns slow and +0.049 ns fast in mode shift), IR split, lane table, partition
budget, four-state simulation (5,503 samples, no unknown value), scan shift (partition chains 140 and
3,589; chip chains 846, 846, 847, 847 and four of 3,590) and the survivor proof of that commit (mutant 98
only; the proofs of 94, 90 and 91 came later and ran in the working tree).

So one ``make signoff`` from a clean checkout now rebuilds both levels through the routed ECO stage to the
layouts of partition run 5 and chip run 6, judges them and runs every own check without starting a stage
again. The chip stays SIGNOFF OPEN, which is not signed off.
