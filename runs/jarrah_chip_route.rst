Chip route trials
=================

The chip was taken through its clock tree and global routing in a work folder of its own, on views of
the routed partition, to find what stops the flow before the clean run reached the chip. Each trial
stopped on something, and the fix went into the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - stopped on
     - cause and fix
   * - stock clock tree
     - ``antenna.tcl``: ``can't read "count"``
     - The hook is sourced inside a procedure, so its counters must be global (``::diode_count``).
   * - stock clock tree, diodes fixed
     - global routing still overflowing after two rounds of 30 extra iterations
     - Overflow of 1,346 at 8% use, in the north band around the TX formatter and along routes around the
       partitions. The partition's reserve (0.65 on Metal2, 0.5 on Metal3) left no detour in the
       channels. A test with 0.3, 0.2 and 0.1 routed with none, and the chip got its own
       ``fastroute.tcl``.
   * - designed clock trees
     - placement: ``u_stream0 scan_out[0] does not reach SCAN_OUT[0]``
     - The scan outputs now pass a gate that holds them low outside shifting (``nand2`` and ``inv``).
       The chain trace passes an AND or NAND whose other input is the SCAN_EN pad's net.
   * - designed clock trees
     - repair after the tree stalled at -8.418 ns on ``u_chip_config/u_ring_node/shadow_q[13]/SCD``
     - With scan enable free in the flow's constraints, every scan data input was timed at the core
       period across trees. The flow's constraints now leave the scan data inputs and the lockup latches
       to mode shift, as the functional mode does by holding scan enable low.
   * - designed clock trees
     - ``GRT-0116``: overflow 69 (43 on Metal4), in the north band and the west strip
     - The trees' double-width rule takes tracks there. With 0.15, 0.1 and 0.05 the test route had none
       at 6% use. ORFS sets the adjustments at the floorplan and keeps them in the database, so the
       Makefile now counts them as a floorplan input.

The shift-mode hold repair after the tree took the chip from -0.173 ns to +0.081 ns at the fast corner
with 46 buffers, and found nothing to repair at the slow corner (+0.270 ns).

The trees' own report, one corner loaded, slow: core insertion 4.95 ns (pad 0.42, trunk 1.54, H 0.70,
partition 1.70 to 2.29), skew over the die 0.60 ns with the partitions by their views, lane capture
flops at 1.15 to 2.35 ns, the TXCLK inverter within 0.04 ns of the output registers. Sign-off's figures
replace these once the clean run's chip sign-off ends.

Clean run: detailed routing did not converge
--------------------------------------------

In the clean run, the chip's global route had no overflow (6.0% use), and detailed routing started from
23,028 markers after its first pass, mostly shorts and spacing on Metal2::

   [INFO DRT-0199]   Number of violations = 23028.
   [INFO DRT-0199]   Number of violations = 17797.
   [INFO DRT-0199]   Number of violations = 17080.
   [INFO DRT-0199]   Number of violations = 6801.
   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing     1312      0    107    144     12
   Short             3287      1   1046    576    315

The fifth pass stood at 6,490 markers at 60% after 16 minutes, and the run was stopped there, 2 h 20 min
after its start. A second detailed route of the same global route, with the router stopped after its
fourth pass (``DETAILED_ROUTE_END_ITERATION`` 3), was started outside ``make`` to give the chip's sign-off a
layout to judge. It had not finished when this record was written, so the chip has no GDS and no
``signoff run`` yet.

The router's report after its second pass places 5,407 of its 14,815 markers in the north band between
x = 1,800 and 2,200 um, where ``units.tcl`` packs the 1,252 cells of ``tx_formatter`` around the TX pads
next to the output registers and the TX clock tree, and most of the rest along the center band. The
global router's reserve of 0.15 on Metal2 lets it plan more Metal2 there than the pins leave room for.
The fix is at placement: spread ``tx_formatter`` along the whole north band and keep a larger Metal2
reserve over the band. It was not run in this session.

Spreading the TX formatter: the route converges
-----------------------------------------------

The placement log of the clean run showed the cause plainly: the global placer put almost all of
``tx_formatter`` in the center band, next to the XPICs that feed it, and ``units.tcl`` then pulled each
cell straight up into the north band, which kept its x and so stacked the unit in the band's 250 um above
the center band::

   units: u_tx_formatter moved 1248 of 1252 cells into its area

Fences first. Each unit area became an exclusive odb region with a group of its cells before global
placement. The placer counted every fixed cell of the die against each region, found negative free area
(``Utilization: -0.625 %``) and diverged at its first step (``GPL-0304``), with and without the top level's
own 22 cells in a fence. The fences were dropped.

The pull now spreads a unit that was placed mostly outside its area. The cells keep their order along both
axes and are spread over the area's depth and over the length that holds the unit at the placement density,
centered where the pull left it::

   units: u_tx_formatter spread over 501 um of its area
   units: u_chip_config spread over 262 um of its area

A trial on the earlier partition views routed globally without overflow and started detailed routing from
18,748 markers (23,028 before). The same trial with global-route reserves of 0.45, 0.3, 0.1 and 0.1 kept 74
overflows, all in lane A's strip beside its pads; with 0.3, 0.2, 0.1 and 0.1 it had none and started from
14,072. The chip kept 0.15, 0.1, 0.05 and 0.05, because the run below converged with them.

The run from a clean checkout of ca4b042 (partition views from its routed database) routed globally with no
overflow at 5.6% use and detailed-routed to no marker in 36 minutes, antenna rounds included::

   [INFO DRT-0199]   Number of violations = 17021.
   [INFO DRT-0199]   Number of violations = 10868.
   [INFO DRT-0199]   Number of violations = 10242.
   [INFO DRT-0199]   Number of violations = 684.
   [INFO DRT-0199]   Number of violations = 208.
   [INFO DRT-0199]   Number of violations = 0.

The same run buffered the TEST_MODE net at placement (it had reached 26 loads at 5.2 ns from the pad alone),
and the flow no longer repairs the scan enable's hold, the scan outputs or the TX window, which the flow's
two-corner session cannot judge (it read -6.5 ns on the TX window and -5.6 ns on SCAN_EN to SCAN_OUT). The
shift-mode hold repair after the tree took the fast corner from -0.176 ns to +0.082 ns with 45 buffers.
The GDS got its seal ring and fill in 249 s.
