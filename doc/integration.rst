============================
Jarrah-FDE integration notes
============================

Jarrah-FDE is a chip of its own in IHP SG13G2. It equalizes four 12.5 Mbaud streams between two
dual-channel ADC front ends and the modem FPGA, and its core runs at 137.5 MHz from the CORE_CLK pad.
The die measures 4,140 by 3,858.76 um and carries 80 pads. Inside it the equalizer partition
``fde_stream`` is placed four times, and you can place the same hardened partition in a derivative.

The function of every pin, port and register is given in the Jarrah-FDE interface specification. These
notes give what you need to put the chip on a board and the partition into another design.


Pads
====

Every side has two core supply pairs (VDD, VSS) and one I/O supply pair (IOVDD, IOVSS). Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The supply pads are ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Within a group the pads sit at a
pitch of 100 um. Each bond pad (70 by 70 um) lies outside its pad cell with its centre 105 um inside the
die edge (105.76 um on the north side).

The tables list each side in order, the west and east sides from south to north and the north and south
sides from west to east. Positions are the bond pad centres along the side, measured from the die's
south-west corner, as the pad ring script places them.

.. table:: West side (lane A), bond pads at x = 105 um

   =====  ===========  ========
   order  pad          y (um)
   =====  ===========  ========
   1      VDD          1,075
   2      VSS          1,175
   3      IOVSS        1,529
   4      RXDATA_A[0]  1,629
   5      RXDATA_A[1]  1,729
   6      RXDATA_A[2]  1,829
   7      RXCLK_A      1,929
   8      RXDATA_A[3]  2,029
   9      RXDATA_A[4]  2,129
   10     RXFRAME_A    2,229
   11     IOVDD        2,329
   12     VDD          2,684
   13     VSS          2,784
   =====  ===========  ========

.. table:: East side (lane B), bond pads at x = 4,035 um

   =====  ===========  ========
   order  pad          y (um)
   =====  ===========  ========
   1      VDD          1,075
   2      VSS          1,175
   3      IOVSS        1,529
   4      RXDATA_B[0]  1,629
   5      RXDATA_B[1]  1,729
   6      RXDATA_B[2]  1,829
   7      RXCLK_B      1,929
   8      RXDATA_B[3]  2,029
   9      RXDATA_B[4]  2,129
   10     RXFRAME_B    2,229
   11     IOVDD        2,329
   12     VDD          2,684
   13     VSS          2,784
   =====  ===========  ========

.. table:: North side (output lane), bond pads at y = 3,753 um

   =====  ===========  ========
   order  pad          x (um)
   =====  ===========  ========
   1      VDD          570
   2      VSS          670
   3      IOVSS        1,070
   4      TXVALID      1,170
   5      TXDATA[15]   1,270
   6      TXDATA[14]   1,370
   7      TXDATA[13]   1,470
   8      TXDATA[12]   1,570
   9      TXDATA[11]   1,670
   10     TXDATA[10]   1,770
   11     TXDATA[9]    1,870
   12     TXDATA[8]    1,970
   13     TXCLK        2,070
   14     TXDATA[7]    2,170
   15     TXDATA[6]    2,270
   16     TXDATA[5]    2,370
   17     TXDATA[4]    2,470
   18     TXDATA[3]    2,570
   19     TXDATA[2]    2,670
   20     TXDATA[1]    2,770
   21     TXDATA[0]    2,870
   22     IOVDD        2,970
   23     VDD          3,470
   24     VSS          3,570
   =====  ===========  ========

.. table:: South side (clock, reset, ring and test), bond pads at y = 105 um

   =====  ===========  ========
   order  pad          x (um)
   =====  ===========  ========
   1      CORE_CLK     370
   2      VDD          470
   3      VSS          570
   4      RST_N        670
   5      TEST_MODE    770
   6      SCAN_EN      870
   7      SCAN_IN[0]   970
   8      SCAN_IN[1]   1,070
   9      SCAN_IN[2]   1,170
   10     SCAN_IN[3]   1,270
   11     SCAN_OUT[0]  1,370
   12     SCAN_OUT[1]  1,470
   13     SCAN_OUT[2]  1,570
   14     SCAN_OUT[3]  1,670
   15     IOVSS        1,820
   16     RING_CLK     1,920
   17     RING_DIN     2,020
   18     RING_UPDATE  2,120
   19     RING_DOUT    2,220
   20     IOVDD        2,320
   21     SCAN_IN[4]   2,870
   22     SCAN_IN[5]   2,970
   23     SCAN_IN[6]   3,070
   24     SCAN_IN[7]   3,170
   25     SCAN_OUT[4]  3,270
   26     SCAN_OUT[5]  3,370
   27     SCAN_OUT[6]  3,470
   28     SCAN_OUT[7]  3,570
   29     VSS          3,670
   30     VDD          3,770
   =====  ===========  ========

CORE_CLK is the first pad from the south-west corner, where the previous part had it. Each RX clock pad
sits in the middle of its lane with the lane's data pads within 300 um of it, and TXCLK sits in the
middle of the output lane.


Clocks
======

.. table:: Clocks at the pins

   ==========  =========  ================  ============================  ==============================
   pin         direction  frequency         source                        relation
   ==========  =========  ================  ============================  ==============================
   CORE_CLK    in         137.5 MHz         board                         reference of the core
                          (7.272 ns)
   RXCLK_A     in         50 MHz            lane A front end              asynchronous to every other
                                                                          clock
   RXCLK_B     in         50 MHz            lane B front end              asynchronous to every other
                                                                          clock
   RING_CLK    in         up to 20 MHz      host                          asynchronous to every other
                                                                          clock
   TXCLK       out        68.75 MHz         CORE_CLK divided by two       synchronous to CORE_CLK
                                            on the chip
   ==========  =========  ================  ============================  ==============================

CORE_CLK, RXCLK_A, RXCLK_B and RING_CLK need no phase or frequency relation to one another. Every
crossing between them is synchronized on the chip (Jarrah-FDE specification, section Crossings). The
timing carries 0.22 ns of setup uncertainty and 0.05 ns of hold uncertainty on every clock, which must
cover the jitter of the board clocks. TXCLK runs whenever the core domain is out of reset.

A lane whose clock has not started stays in reset while the rest of the chip runs. RING_CLK may start
at any time after RST_N, because the ring's shift registers have no reset.

With TEST_MODE high, every clock domain runs from CORE_CLK through a clock mux at its entry, and the
reset synchronizers are bypassed so that RST_N acts directly. RXCLK_A, RXCLK_B and RING_CLK are then
not used, and TXCLK carries CORE_CLK inverted.

Inside the partition the clocks are ``core_clk`` and ``ring_clk`` on ports of those names. They are
asynchronous in functional operation, and in test mode the parent must drive both ports from the same
test clock.


Power-up and reset
==================

Bring the chip up in this order:

#. With the supplies stable and CORE_CLK running, hold RST_N low for at least 30 ns. RXCLK and RING_CLK
   need not run.
#. Release RST_N. Each clock domain leaves reset two rising edges of its own clock later. The TX domain follows
   the core domain by about 4 core cycles, and the first output frame carries ``frame_count`` 0.
#. The chip releases ``srst`` of all four partitions in one core cycle, 4 core cycles after its own core
   domain, so partner partitions always start together.
#. Start RING_CLK and program the ring as described below, taps included.
#. Start the lanes. Each partition releases its first output with input sample 292.

.. table:: Minimum reset lengths

   ==================  ====================================  ==========================================
   reset               minimum length                        given by
   ==================  ====================================  ==========================================
   RST_N               30 ns low                             the board
   ``srst``            2 core cycles at the partition port   the parent. The chip holds it for at least
                                                             6 core cycles after RST_N rises
   carrier reset       8 core cycles                         a ring bit, which lasts at least 12 core
                                                             cycles because updates are at least 2
                                                             RING_CLK cycles apart
   ==================  ====================================  ==========================================

RST_N is asynchronous and clears every flop that it resets without a clock. What each reset clears and
keeps, and the behaviour of one domain alone in reset, are given in the Jarrah-FDE specification, section
Resets. No port accepts a transfer while the logic behind it is in reset.

In a derivative, drive ``rst_n`` of the partition from your asynchronous reset and ``srst`` from a
register in the ``core_clk`` domain. Release ``srst`` of the two partitions of a carrier in the same
cycle, because their outputs are paired by cycle.


Ring programming
================

The ring is one shift register of 320 bits through the chip segment and the four partition segments.
RING_DIN and RING_UPDATE are sampled on the rising edge of RING_CLK, and the host must drive them at
most 20 ns after that edge. RING_DOUT changes after a rising edge and is valid 20 ns before the next one.

To write the configuration, shift a whole 320-bit image, the bit for bit 0 of ``u_stream3`` first and
the bit for bit 31 of the chip segment last, and then give one rising edge with RING_UPDATE high. A
transfer takes 321 RING_CLK cycles, 16.05 us at 20 MHz. The bits that leave on RING_DOUT during a
transfer are the status that the previous update loaded. The field map is given in the Jarrah-FDE
specification, section Ring map, and the meaning of each field in the interface specification.

A typical start-up takes these transfers:

#. Write the chip settings (FIFO thresholds, ``qam``, ``xstep``) and, for each partition, ``adapt_en``,
   ``mu_shift`` and a fill command (``tap_cmd`` = 3) with the initial tap.
#. Repeat the image with ``tap_cmd`` = 0, so that the fill is not started again, until every partition
   shows ``tap_busy`` clear. The status of one update leaves in the next transfer, so the first
   transfer after the fill returns the status from before the command, and only later ones count. A
   command completes within 2,400 core cycles (17.5 us).
#. Write each bin whose initial tap differs from the fill with ``tap_cmd`` = 1, one bin per partition
   and transfer, and wait for ``tap_busy`` to clear before the next command. A new command replaces a
   busy one, and the rest of the busy one is not done.

**Update spacing.** Leave at least 2 RING_CLK cycles between update edges, and let CORE_CLK give at least
5 rising edges after an update edge, with RST_N high, before the next one. An update that comes sooner is
merged with the one before it. The core domain then copies the later image once or not at all, and a tap
command in the earlier image is lost. With CORE_CLK running and RST_N high, whole-image transfers always
meet this rule, so it matters when you program the ring while CORE_CLK stands or RST_N is low.

Every update copies the whole image, so shift a full image before each update. An update without one
copies the status that the previous update loaded back into the configuration.


Board timing
============

.. table:: Pin windows

   ===========  ===========================  ===================  ============================================
   lane         pins                         clock                window at the pins
   ===========  ===========================  ===================  ============================================
   A            RXDATA_A[4:0], RXFRAME_A     RXCLK_A, both edges  valid from 3.0 ns before to 3.0 ns after
                                                                  each edge
   B            RXDATA_B[4:0], RXFRAME_B     RXCLK_B, both edges  valid from 3.0 ns before to 3.0 ns after
                                                                  each edge
   output       TXDATA[15:0], TXVALID        TXCLK                every transition within ±1.5 ns of TXCLK's
                                                                  falling edge, with 10 pF on every output
   ring         RING_DIN, RING_UPDATE        RING_CLK, rising     driven at most 20 ns after the edge
   ring         RING_DOUT                    RING_CLK, rising     valid 20 ns before the next edge
   ===========  ===========================  ===================  ============================================

The constraints model each input as driven at the pad by a ``sg13g2_buf_4`` and load every output,
TXCLK included, with 10 pF. The 16 mA output pads take about 4 ns into 10 pF at the slow corner, the same
for clock and data, so keep the loads of TXCLK and of the data pins alike. A difference in load moves
the data transitions against TXCLK's edge. A receiver that samples on TXCLK's rising edge sees the data
stable for at least 5.77 ns on either side of it.

The lane table below is generated by the project's own lane table check (``make check-lane-table``) on
the routed chip with sign-off's extracted parasitics, at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C) with 5% on-chip variation. Its figures are those of partition run 9 and chip run 11. The SRAMs come
with a fast view at -55 C only, which stands in for -40 C.

.. include:: ../tools/lane_table.rst

The table follows these conventions:

- A margin is the worst slack against the window at the pins in the functional constraints, and must
  not be negative. For an RX lane, the setup margin is how much later than 3.0 ns before a capturing
  edge the data may become valid, and the hold margin how much earlier than 3.0 ns after the edge it
  may change, before a capture flop fails. Both RXCLK edges capture, and each margin is the worse of
  the two.
- For the output lane, the setup margin is the distance of the latest TXDATA or TXVALID transition
  inside +1.5 ns of TXCLK's falling edge, and the hold margin that of the earliest inside -1.5 ns.
- The RX spread is the range of data arrival minus clock arrival over the six capture flops of one
  clock edge, rising and falling data together, and must stay within 0.4 ns at both corners. The input
  pads' falling output is slower than their rising one, so the rise-to-fall difference is reported beside
  the spread as the pads' part of it.
- The RX clock insertion runs from the RX clock pin to the capture flops and must stay within 2.5 ns at
  both corners.
- For the output lane, the spread covers both transitions of TXDATA and TXVALID at their pins, and the
  insertion is TXCLK's falling edge at its pin from the CORE_CLK pin. Neither has a limit of its own,
  because the window covers both.


Scan test
=========

Scan test runs with TEST_MODE held high for the whole test, which clocks every domain from CORE_CLK and
lets RST_N act directly on every reset. Hold RST_N high during shift and capture. SCAN_EN high shifts the
eight chains by one bit on each rising edge of CORE_CLK, which runs at 25 MHz (40 ns) in test. SCAN_EN
low captures, and every flop of the chip captures on the rising edge, the lanes' falling-edge capture
flops included. SCAN_OUT is held low while SCAN_EN is low, so the scan outputs stay quiet in functional
operation and in capture cycles.

Each pattern takes two steps:

#. Set SCAN_EN high and shift for as many CORE_CLK cycles as the longest chain has flops, with the
   pattern on SCAN_IN[7:0], while the previous pattern's response leaves on SCAN_OUT[7:0].
#. Set SCAN_EN low for one capture cycle.

After the last pattern, one more shift unloads its response.

The tester drives SCAN_EN, SCAN_IN and every functional input between 10 and 20 ns after the rising
edge of CORE_CLK at its pin. It strobes SCAN_OUT and the functional outputs from 30 ns after a rising
edge up to the next rising edge, because the outputs are timed valid 10 ns before that edge and held
until it. The path from SCAN_EN through the output gate to SCAN_OUT fits this window with +1.451 ns
at the slow corner (chip run 11's sign-off).

Chain ``c`` (0 to 7) starts at SCAN_IN[c], runs through segment ``c`` of the chip's flops and then
through chain ``c mod 2`` of the partition of stream ``c/2``, and ends at SCAN_OUT[c]. Lockup latches
join segments on different clock trees, and no chain ends on the first stage of a synchronizer.
Partition chain 0 holds the ``ring_clk`` flops and then ``core_clk`` flops behind a lockup latch, and
chain 1 holds ``core_clk`` flops only. The flows balance the chains, and a load takes as many shift
cycles as the longest. The Jarrah-FDE specification, section Test, gives how the chains are built and
their lengths.

.. table:: Scan chains

   ==========================  ============================================
   chain                       contents
   ==========================  ============================================
   ``jarrah_chip`` 0, 2, 4, 6  chip segment, then partition chain 0
   ``jarrah_chip`` 1, 3, 5, 7  chip segment, then partition chain 1
   ``fde_stream`` 0            ``ring_clk`` flops, a lockup latch,
                               ``core_clk`` flops
   ``fde_stream`` 1            ``core_clk`` flops
   ==========================  ============================================

The project's scan shift simulation (``make check-scan-shift``) flushes every chain of both levels
through the final netlists.


Placing the partition
=====================

The partition's die is 1,509.60 by 1,466.64 um and its core 1,500.00 by 1,459.08 um. Its signal pins
are on Metal3. The sample ports are on the west edge, and the east edge holds ``core_clk`` in the middle
with the ``eq`` ports above it, the ``err`` ports below it and the reset, test, scan and ring ports around
it. The supply pins are TopMetal1 straps over the whole height, and the parent connects to them from
TopMetal2. The partition routes Metal1 to Metal5 and blocks those layers, so the parent's signals must
pass beside it. The chip places its four copies in R0, MX, MY and R180, which puts every ``core_clk``
pin on an edge of the center band.

Every port except ``ring_din`` and ``ring_update`` is registered at the boundary. The parent's side of a
``core_clk`` port gets 4.5 ns of the period and the partition the rest. The budgets of every port group,
the ring ports included, are given in the Jarrah-FDE specification, section Core clock. The core clock
reaches the partition's flops and SRAMs 1.61 to 2.12 ns after its port at the slow corner (rising
edge, in the views of the final partition of partition run 8), and of the die's skew limit of 0.8 ns, 0.35 ns is shared to the inside of
the partition.

Of the static IR drop limit of 3% per rail, 1.0% is shared to the partition and 2.0% to the path from
the pads to its supply pins, because the drops of the two levels add.


Power and IR drop
=================

Power comes from sign-off's power item on the bench's sustained workload (``test=workload``, seed 1,
about 0.48 ms of simulated time) in mode func at the typical corner (1.20 V, 25 C), with extracted
parasitics. The activity comes from a run without cell delays, so glitch power is left out. The figures
rest on the typical corner alone and are estimates. The workload runs on echo-free channels; the
echo-channel run follows below.

.. table:: Power on the workload (estimate, typical corner; partition run 9 and chip run 11)

   ==============================  ======================  =============================
   part                            ``fde_stream`` (mW)     ``jarrah_chip`` (mW)
   ==============================  ======================  =============================
   clock network                   19.65                   15.60
   registers                       14.01                   12.01
   combinational logic             3.88                    2.95
   SRAMs                           2.75
   four partitions                                         161.16
   pads                            0                       31.83
   total                           40.29                   223.54
   of which leakage                0.010                   0.007
   ==============================  ======================  =============================

The chip counts each partition at the 40.29 mW of the partition's own run.

The IR drop is static, with ideal supplies at the pads (the chip) or at the TopMetal1 pins (the
partition), at the workload's power. It therefore rests on the typical corner too and is an estimate.
The pads' own current is left out, and IOVDD and IOVSS, which feed no logic, are not analysed.

.. table:: Static IR drop (estimate; partition run 9 and chip run 11)

   ====  =======================  =======================  ===========  =====
   rail  ``fde_stream``           ``jarrah_chip``          together     limit
   ====  =======================  =======================  ===========  =====
   VDD   0.124% (1.49 mV)         0.835% (10.02 mV)        0.959%       3%
   VSS   0.107% (1.29 mV)         0.435% (5.22 mV)         0.542%       3%
   ====  =======================  =======================  ===========  =====

Each level must stay within its share, 1.0% for the partition and 2.0% for the chip. The project's IR
split check (``make check-ir-split``) holds each level to its share and sums them.

The sustained workload runs on echo-free channels. ``make power-echo`` runs sign-off's power and IR items
on the bench run ``echo`` instead, from 60 to 295 us, while every stream equalizes a channel with a
precursor, three echoes and cross-polar leakage and its taps adapt in every bin; the chip counts each
partition at the partition's figure from the same window. The LMS unit then writes the tap RAM in every
block, so the partition draws more than on the workload, and the output pads toggle more. It has not been
run on this layout. On release 1.2's layout it gave 52.89 mW for the partition and 286.32 mW for the chip,
with a static IR drop of 1.071% (VDD) and 0.742% (VSS) for both levels together (Results and run history).
These figures rest on the typical corner alone and are estimates.


Spare cells
===========

Five clusters of spare cells stand in the chip's own rows, one in each band and lane strip, 335 cells in
all. Each holds two-input NAND and NOR gates, inverters, buffers, two-input multiplexers, AND-OR gates
and a scan flop, with every input tied low by a tie cell beside it and every output open. Their names
begin with ``spare_``. The chip flow places them at the end of placement, on the free sites nearest the
centre of the logic that each area holds, and later stages leave them where they are. The scan chains
are stitched before they are placed, so the scan shift check leaves the tied spare scan flops out of the
chains and reports how many it left out. A spare flop that is put into use must be stitched into a
chain.

The map below is written by ``make spare-map`` from the chip's routed database. Every spare in the
layout is tied.

.. include:: spare_map.rst


Metal-only changes
==================

The spares let you change the chip's function in the metal and via layers alone, so that every cell and
every base-layer shape stays, and with them the base-layer masks. Take a spare's inputs off its tie net
and route them and its output to the logic that needs it. A change takes these steps:

#. Write the RTL, model and bench change as a patch in a folder of its own, and apply it to a copy of
   the sources, so that the sources still rebuild the layout that you change.
#. Start from the chip's routed database and stop unless its MD5 is the one you recorded for it.
#. Synthesize the patched RTL, which the equivalence and RTL checks of sign-off also use, and derive the
   gate change from that synthesis. Evaluate the next-state cone of each changed register in both
   netlists as a truth table of the registers that feed it, find the gate pins where the change enters
   the existing logic, and stop on any other difference.
#. Choose spares by query. A spare is free when every input is on a tie net and its output is open. Give
   each cut pin the nearest free spare of its type in the cluster beside the logic, and let no spare
   drive more than 8 pins.
#. Time the chip with its extracted parasitics in both modes at every corner, and take each new input
   from the net with the most setup slack that has room for one more load within a fanout of 8.
#. Take each used spare's inputs off their tie nets and leave every unused spare tied. No cell is added,
   removed, moved or resized, and the edited logic must equal the synthesis on every input combination.
#. Route only the changed nets (the spares' new nets, the nets that gained or lost a pin, and the tie
   nets that the spares left) in a scratch layout in which every other net keeps its wires as fixed
   special wires, and splice the new wires into the chip. Repair antennas by routing alone, because a
   diode would be a new cell, and stop if the antenna check finds a net. Nothing is placed or filled.
#. Time the result in modes func and shift at the slow, typical and fast corners with 5% derating, and
   stop on negative slack or on a fanout, slew or capacitance violation. Repair a failing endpoint by the
   choice of spare, a spare buffer or the routing layer, never by resizing.
#. Draw seal ring and fill again and compare the GDS with the start's layer by layer (the XOR of each
   cell's shapes, and its placements). The change fails if a layer other than Metal1 to Metal5 and Via1
   to Via4 differs, so Activ and GatPoly fill must come out as before. The layers that differ are the
   masks that the change needs.

Judge the result with a sign-off configuration of its own that includes the chip's limits and names the
patched design. Its ``[frozen]`` table starts from the routed chip and keeps the base layers, pins, pin
order, outline and TopVia1 to TopMetal2, and its goals allow no cell added, removed, moved or resized and
no more rerouted nets than the mapping plans. ``make spare-map`` on the new chip shows the spares in use.

The scripts and sign-off configurations under ``eco/`` are an example of these steps:
``eco/release_1.2/`` makes a metal-only change of the frame counter's enable, and ``eco/`` itself a
routed ECO that adds cells. They are not part of the build or of ``make signoff``, and they run as they
stand at commit 4ddc02a, whose Makefile includes them. To change this layout with them, replace their
start database and its MD5, the patch and the spare mapping.


Hand-off
========

``make handoff`` writes the hand-off views of both levels into ``build/handoff/`` from the final
databases that ``make signoff`` leaves, reads every view back, and writes the hand-off manifest into
``runs/`` with each file's size and SHA-256. The Hand-off views document gives each file, the
extraction and the read-back in full.

.. table:: Hand-off views

   ===============  ==============================================  ==========================================
   view             ``jarrah_chip``                                 ``fde_stream``
   ===============  ==============================================  ==========================================
   GDS              with seal ring and fill                         included, fill is drawn by the chip
   LEF                                                              included
   Liberty                                                          slow, typical and fast
   Verilog netlist  with and without supply pins                    with and without supply pins
   SPEF             slow, typical and fast                          slow, typical and fast
   SDC              modes func and shift                            modes func and shift
   ===============  ==============================================  ==========================================

The hand-off SDC stands alone. The implementation constraints give a partition's port delays against
the mean clock arrival at its registers, which a helper of the sign-off command measures on the built
clock tree at each corner. The hand-off SDC is written from them with the same budgets, but each port
delay names with ``-reference_pin`` the register clock pin that arrives nearest that mean, so the
budget follows the tree at every corner in any timing tool, without the helper. The mean arrivals are
listed in the file's header. A fixed latency could not serve all corners, because the core clock's mean
arrival moves by more than 1 ns between the slow and the fast corner.

The views come from the final databases in ``build/fde_stream/`` and ``build/jarrah_chip/``. A level
that is not signed off (Sign-off state) hands over the views of its best routed database.

Restoring a build into another checkout
---------------------------------------

Make redoes a stage when the content of its inputs changes, and the stage sums under ``build/`` name
every input from the checkout's root. A build made in one checkout therefore serves another checkout of
the same tree at any path. Copy or link the build folder with the files' dates kept (``cp -a``, ``rsync
-a`` or ``tar``), because make compares each stage with its sum by date. Give every target the
``VIEWS_FROM`` that built it, which is ``final`` for a build of ``make signoff``. With the default,
``placed``, the partition's views are written again from placement and every chip stage after them is
rebuilt. The build of ``make signoff`` is ``build/fde_stream/`` and ``build/jarrah_chip/``, and the chip's
stages read the partition's views in ``build/fde_stream/views/``, so copy both folders.

Check the restored build with ``make -q`` or ``make -n`` before you run a target. The sum rules run under
both, so ``make -q VIEWS_FROM=final final-jarrah_chip`` exits 0 on a complete build, and ``make -n`` then
prints only sum commands. File targets take the full path (``$PWD/build/jarrah_chip/final.odb``). A dry
run that finds changed inputs moves that sum aside to ``NAME.sum.dry``, and the next run puts it back
before it compares, so the build is left as it was. Note that ``make -n`` lists only the first stage
whose inputs changed, since the stages after it read that stage's output.


Sign-off state
==============

``make signoff`` builds the partition and the chip to GDS from a clean checkout, signs off both levels
and runs the project's own checks on the final databases, the chip's ``build/jarrah_chip/final.odb``
among them. Its last step, ``make signoff-gate``, passes only when both levels say SIGNOFF PASS, the own
checks' make ends with status 0 and no own check reports a failure. The design is signed off when one
such run passes.

In the run of this layout (partition run 9 and chip run 11, by the targets and commands that ``make
signoff`` runs) the partition's sign-off ended SIGNOFF PASS and the chip's SIGNOFF OPEN on its two
``tool:`` rows. Of the own checks, the lane table failed on the RX spread at the slow corner and every other own check passed,
so ``make signoff-gate`` failed.

Each miss stands as a row of ``signoff/pending`` with its figure. Two rows of the chip start with
``tool:``, because the command cannot judge them, and each has an own check that stands in for it. The
RX lanes' spread misses 0.4 ns at the slow corner, because the input pad's falling output is slower than
its rising one by more than that (Jarrah-FDE specification, section RX lanes). The miss stands in the
list with its figure.

.. table:: Rows of ``jarrah_chip`` that the command cannot judge

   ==================================  ===================================  ===========================================
   row                                 why the command cannot judge it      own check that stands in
   ==================================  ===================================  ===========================================
   ``jarrah_chip:mutants:control``     13 of 20 control mutants caught      ``make check-survivor-proof`` proves
                                       (bar 14). Every proof of the         mutants 98, 94, 90 and 91 equivalent at the
                                       command stops at 20 s of CPU         ports of the modules they act on. Mutants
                                       whatever its patience, so no         92, 93 and 100 were traced as equivalent
                                       survivor is decided                  under legal stimulus, and directed trials
                                                                            showed no difference, without a proof
   ``jarrah_chip:routing:top_layer``   The command counts the ports, and    ``make check-top-layer`` checks that every
                                       a chip's ports are its bond pads on  signal and clock wire and via outside the
                                       TopMetal2, so it cannot judge the    pad cells lies on Metal5 or below
                                       requirement that top-level signals
                                       route to Metal5 on a padded chip
   ==================================  ===================================  ===========================================

Some things were not run or are left to other checks:

- The DRC deck's extra rules are not part of the chip's sign-off, which leaves them out for a design of
  over 10,000 cells. They were not run on this layout's GDS.
- The chip's DRC leaves out the kit's recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than
  5.0 um over a run of more than 50 um), and the kit's deck, which holds it, reports nothing on a pair
  of lines that breaks it. The own check ``make check-tm2-wide-space`` runs the rule on both levels' GDS
  with its own deck (tools/tm2_space/wide_space.drc), and CI runs that deck on planted pairs. Other
  recommended rules of the kit were not run.
- The chip's DRC and LVS take the partitions and the kit's pad cells as black boxes, and the
  partition's DRC takes its SRAMs as black boxes. The partition's own sign-off judges DRC and LVS on the
  GDS that the chip merges. The 1,021 markers where a bond pad meets its pad cell lie inside the kit's
  pad cells and are not counted.
- Power and IR drop rest on the typical corner and are estimates, as stated above.

The README compares the main targets with the measured results, and the run record Results and run
history compares every one. The other run records give the tool's lines, the cause and the fix of each
run that decided something.
