Partition placement
===================

The partition ``fde_stream`` (FFT_WIDTH 11) was taken through synthesis, floorplan, scan replacement, power grid,
global placement with scan stitching, resizing, setup repair and legalisation with ``make place-fde_stream``, on
four threads. Timing was then read at the slow corner (1.08 V, 125 C) alone, with 5% derates and 0.22 ns setup
uncertainty, ideal clocks and placement parasitics.

Results
-------

=========================================  ==============  ==============
figure                                     first outline   final outline
=========================================  ==============  ==============
core (um)                                  1500 x 1444     1500 x 1380
placed cells                               42,298          42,962
utilization (cells and SRAMs over core)    48.1%           50.6%
worst setup slack, func (ns)               +0.023          +0.009
total negative slack, func (ns)            0.000           0.000
worst setup slack, shift (ns)              not read        +16.64
early sign-off                             PARTIAL, pass   PARTIAL, pass
=========================================  ==============  ==============

The final run took 3 min 31 s from synthesis to the placed database. The 52% target holds for the design after
the clock tree, hold cells and the last repair, which the outline allows about 36,000 um2 for.

Causes and fixes
----------------

The first placement without setup repair missed by 2.13 ns (TNS -246 ns), mostly on ``buf_1`` chains that
``repair_design`` left on wide fanouts (``u_engine/mode_q`` reaches every output register through 15 buffers).
A ``repair_timing -setup`` pass after ``repair_design`` fixed them.

``scan_replace`` swaps the masters of the flops, and the SDC exceptions that named their ``D`` pins were then
written by OpenSTA without their ``-to``, as blanket ``set_max_delay -from [get_clocks ring_clk]``. Setup repair
stalled on a -14.2 ns ring path that this created. The flow now restores the source SDC after the floorplan.

With ``scan_en`` held at 0 in the flow's SDC, its 3,732-pin net got no buffer tree and shift setup missed by
4.94 ns. ``scan_en`` is now timed in the functional mode too, with a bounded path into the ring flops, and the
buffered net meets (+16.64 ns in shift, +0.009 ns in func).

Repair buffers had no supply connection until ``global_connect`` was added after the repair; the placement
check found 4,964 unconnected supply pins before it.

Worst path (func, slow)
-----------------------

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_update/active_q$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
      ...
        8    0.049    0.166    0.267    6.664 ^ u_update/fanout7025/X (sg13g2_buf_2)
                      0.166    0.002    6.666 ^ u_update/active_q$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
                                        6.666   data arrival time
   
                      0.000    7.272    7.272   clock core_clk (rise edge)
                               0.000    7.272   clock network delay (ideal)
                              -0.220    7.052   clock uncertainty
                               0.000    7.052   clock reconvergence pessimism
                                        7.052 ^ u_update/active_q$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                              -0.377    6.675   library setup time
                                        6.675   data required time
   ---------------------------------------------------------------------------------
                                        6.675   data required time
                                       -6.666   data arrival time
   ---------------------------------------------------------------------------------
                                        0.009   slack (MET)

Open
----

The func margin is 9 ps at placement; the clock tree, hold repair and routing are not run yet. Hold was not
read (ideal clocks). The scan chains are unbalanced (140 ring flops and 3,589 core flops).
