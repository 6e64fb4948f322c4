Chip placement on the partition's placed views
===============================================

The chip level ``jarrah_chip`` was taken through global placement, repair and legalization on the views of
``fde_stream`` in place of the hand-made 1,490 x 1,290 um stand-in. The views (LEF, and Liberty at the slow,
typical and fast corners, one OpenROAD session a corner) are written by ``make views-fde_stream`` from the
placed partition database (``ABSTRACT_SOURCE = 3_place``). They are placement-based estimates: the partition
has no clock tree and no routing yet, and no GDS view exists. Timing was read at the slow corner alone with
5% derates, 0.22 ns setup uncertainty and wires estimated from placement (``flow/lib/timing.tcl``), with
ideal clocks.

The die grows to 4,140 x 3,700 um (core 355 355 3785 3345) for the partition's 1,509.6 x 1,387.26 um. The
floorplan keeps 80 um lane strips, a 250.56 um centre band, a 37.8 um channel, a south band of 83.16 um and
a north band of 90.72 um. Orientations, pad sides and the clock pins on the centre band edges are unchanged.

Cause and fix
-------------

The first placement on the new views read -1.995 ns on ``core_clk``, on every path into a partition input
(``err_valid``, ``srst``, ``smp_valid``). Without a tree, the partition's ``core_clk`` port drives all its
registers on one net of 5.2 pF, and ``write_timing_model`` gave that net's estimated wire delay as clock
insertion (5.6 ns minimum, 18.6 ns maximum at the slow corner)::

    7.052 ^ u_stream2/core_clk (fde_stream)
   -5.623    1.429   macro clock tree delay
   -2.658   -1.229   library setup time
   -1.995   slack (VIOLATED)

The views rule now sets the clock tree paths of the views to zero, so the partition's registers are timed
against an ideal clock like the chip's own registers. The setup, hold and clock-to-output arcs stay as
written (``eq_valid`` 1.75 ns at slow, 1.15 ns typical, 0.79 ns fast). The views rule also had to read the
typical Liberty of the SRAMs, which the partition's config does not name, and to copy the corner-named
Liberty that ``generate_abstract`` writes.

The units lay outside their areas because fences cannot be used beside fixed partitions. The new hook
``flow/jarrah_chip/units.tcl`` (``POST_GLOBAL_PLACE_TCL``) finds each unit's cells by hierarchy name and its
area from the placed partitions, and pulls every cell outside into the area before ``repair_design`` and
legalization. A cell that lies d outside lands d / (d + depth) of the area's depth inside. With half that
depth, the TX formatter piled under the north band edge and the legalizer pushed 15% of it back into the
centre band. The floorplan check now counts the repair buffers that ``repair_design`` names into a unit
apart, because those on a wire to another area lie along that wire.

Results
-------

================================  ==================  =====================  =====================
item                              stand-in trial      real views, no move    real views, units.tcl
================================  ==================  =====================  =====================
die (um)                          4100 x 3500         4140 x 3700            4140 x 3700
func ``core_clk`` WNS / TNS (ns)  +0.018 / 0          -0.001 / -0.001        -0.056 / -0.167
func ``txclk`` ideal (ns)         -3.64               -3.64                  -3.64
func ``txclk`` propagated (ns)    +0.21               +0.078                 +0.078
shift WNS / TNS (ns)              not read            -6.76 / -89.6          -6.22 / -87.5
shift, paths from registers (ns)  not read            not read               +18.05
floorplan check                   fail                1 failure              pass
================================  ==================  =====================  =====================

Worst ``core_clk`` paths after the repair pass (slow corner)::

   -0.06  u_fifo_a_h/rd_bin_q[2]          -> u_fifo_a_v/rd_gray_q[1]
   -0.03  u_clock_ctrl/tx_div_q           -> u_tx_formatter/head_q[1][15]
   -0.01  u_fifo_a_h/rd_bin_q[2]          -> u_lane_reader_a/h_smp_i[1]
   -0.01  u_xpic_b/op_b_q_q[0][13]        -> u_xpic_b/prod_ii_q[0][38]

Before the repair pass the XPIC step path is still the worst by far, 5.8 ns over::

   -5.80  u_chip_config/u_ring_node/config_q[26] (xstep_b) -> u_xpic_b/gradient_i_q[0][7]

The RTL was not changed. Registering the decoded XPIC step, and the FIFO read level ahead of the lane
reader's pop decision, would leave the repair pass with margin.

Floorplan check, unit areas (90% required)::

   pass: u_tx_formatter: 97.5% of 1270 cells in its area (CHIP_NORTH_UNITS), 136 repair buffers apart
   pass: u_chip_config: 100.0% of 397 cells in its area (CHIP_SOUTH_UNITS), 39 repair buffers apart
   pass: u_clock_ctrl: 92.9% of 42 cells in its area (CHIP_SOUTH_UNITS), 3 repair buffers apart
   pass: u_fifo_a_v: 96.7% of 995 cells in its area (CHIP_LANE_A_UNITS), 88 repair buffers apart
   check_chip_floorplan: pass

Early sign-off (``make early-jarrah_chip``) passes lock, constrained, sdc and exceptions, and ends
``SIGNOFF PARTIAL``. ``signoff lock`` passes. The picture is ``runs/jarrah_chip_placed.png``
(``flow/jarrah_chip/picture.tcl``).

Run times at four threads: partition floorplan and placement 3 min 47 s with the three views (about 10 s a
corner; the partition was redone because its pin script had changed), chip synthesis to placed timing
3 min 3 s, placement alone 2 min 7 s, early sign-off 15 s.

Open items
----------

- Shift fails only on the functional inputs that the tester holds (``RST_N``, ``RXDATA_*``, ``RXFRAME_*``).
  Their window ends at 20 ns, where the lanes' falling-edge capture flops capture in test mode. The worst is
  the recovery from ``RST_N`` at -6.22 ns through a 5.9 ns chain of ``sg13g2_buf_1`` fanout buffers, and the
  data inputs miss by up to 1.5 ns. The shift constraints were not changed.
- ``txclk`` reads -3.64 ns with ideal clocks, and ``repair_timing`` stops on it (RSZ-0062). With
  ``tx_div_clk`` and ``txclk`` propagated the window is +0.078 ns, which is thin.
- The views come from placement: no partition clock tree, an ideal internal clock, a ``core_clk`` pin load of
  5.2 pF, and no GDS. They were written with the partition SDC's ``set_driving_cell`` on every input, the
  clock port included. They must be rewritten from the routed partition before the chip's clock tree.
- Hold, the fast corner, the lane capture spread and the clock tree were not checked in this run.

Shift-mode inputs
-----------------

The shift failures come from the functional inputs, which the shift SDC gives the scan ports' window of 10 to
20 ns after CORE_CLK rises. The lanes' falling-edge capture flops sample at 20 ns, the end of that window, and
``RST_N`` recovery into them fails by 6.22 ns. A trial with the window moved to 5 to 10 ns read +3.78 ns in
shift, but the early sign-off rejected it (``fail input_delay/shift: ... [5, 10] ns as written ... (min at
most 10, max at least 20)``), so the SDC keeps the 10 to 20 ns window and shift stays open at -6.22 ns. The fix
has to come from the design (a capture path from the falling-edge flops that shift mode can time, or a
retimed ``RST_N`` fanout), not from the window.

Worst slack per path group in func on the same placement: ``core_clk`` -0.056, ``txclk`` -3.639 (ideal
clocks; the forwarded clock's pad delay is left out until the tree is built), ``ring_clk`` +0.233,
``rxclk_a`` and ``rxclk_b`` +0.228, ``tx_div_clk`` +0.228, asynchronous +0.102.
