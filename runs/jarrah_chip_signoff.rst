First chip sign-off
===================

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
       four-state check's (README). It needs the RTL change listed there.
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
