===============
Release 1.1 ECO
===============

The ECO of release 1.1 was brought up on release 1.0's routed chip, ``final.odb`` of the release build of
b3945e9 (MD5 ``76128fc3d68ba0d79488941b3a952858``), with the synthesis of the patched RTL from
``eco/config.mk``. Runs E1 to E6 ran ``eco/patch_netlist.py`` and ``eco/route.tcl`` by hand in a scratch folder, on eight
threads, with the scripts as they stood at the time; S1 is a sign-off of E6's result. ECO runs 1 and 2 are
``make eco`` in clean clones of 9cd9bcd and b6faa5e, each with a copy of release 1.0's partition and chip
build, whose stage sums matched, so that only the ECO's own stages ran; each was then judged by ``signoff
run signoff/jarrah_chip_eco.toml``. The netlist patch of E1 to E6 was: 79 changed sinks (the D inputs of ``word_q``, ``count_q`` and the ring segment's ``shift_q[31]``,
and 18 new registers), 296 copied gates, 158 nets of the routed chip read by the copied cones, 139 dead
gates swept, two new clock leaves in the north band, 12 repeaters on the two pattern nets and 26 fanout
buffers.

.. list-table::
   :header-rows: 1

   * - run
     - what the router did
     - cause
     - fix
   * - E1
     - Routed every patched net of the routed chip, but none of the 354 nets that the patch made.
     - The patch ran in another session. The incremental global route of the routing session takes a net
       that it has not seen only if the net is made while the session runs, so taking a pin off and on
       again did not mark those nets.
     - The routing session makes each new net once more, moving its pins to a fresh net of the same name.
   * - E2
     - Routed with no violation, and the router's antenna check was clean after one round of repair, but
       three held nets were rerouted (``txdata[7]``, ``u_tx_formatter/net5537`` and ``net5718``).
     - The router rips up nets beside its violations, held or not.
     - Held nets are made special for the routing session, with a copy of their wires.
   * - E3, E4
     - Stopped at the placement check (DPL-0010, 207 cells over special wires), then at DRT-0218 (guides
       of special nets not joined to their pins).
     - The special wires were made before the placement check, and the held nets kept their guides.
     - Special wires only after the check, and the held nets' guides are cleared.
   * - E5
     - Seven spacing violations stayed through 64 iterations.
     - The copy of each held wire stood in for the wire's patches with a square of four widths, because
       the wire decoder's binding gives no patch corners, and some squares came close to neighbouring pins.
     - The patches are read exactly from the block written as DEF. New cells and spares keep off the held
       wires on Metal1 and Metal2.
   * - E6
     - One spacing violation stayed, between ``u_tx_formatter/_0017_`` and the held D net
       ``u_tx_formatter/net5540`` on Metal2, and all 106 held nets came back with their wires rewritten.
     - The router writes the regular wires of special nets anew, and extends each box of a special wire by
       half its width, which put the held wire's copy 0.1 um nearer a pin that release 1.0 reaches at the
       minimum spacing.
     - Held nets lose their wires for the routing session and get them back unchanged; routing obstructions
       of exactly their shapes stand for them. Nets of any violation left after 24 iterations are routed
       again from a new global route.
   * - S1
     - Sign-off of E6's result (``signoff run signoff/jarrah_chip_eco.toml``, stopped once these were
       read): frozen, equiv, slack, routing, gatesim, power and IR failed.
     - ``equiv``: 1 of 2,848 registers differs, ``u_tx_formatter.word_q[14]``; every gate-level run read
       frame counter 1023 after 2046. A copied cone read a routed net that agreed with the synthesized
       one on all 1,024 random vectors but differed when the low ten bits of ``frame_count`` were all
       ones. ``slack``: setup -0.562 ns on 32 ``head_q`` endpoints behind ``word_index_q[0]``, whose net
       took five copied loads for the four it lost (fanout 8, 128 fF, 0.66 ns slew), and hold -0.841 ns
       from RING_DIN into ``shift_q[31]``, whose replaced cone had ended in three hold cells. ``routing``:
       64 Metal4 spacing errors where repeaters ran beside the double-width clock trunk, whose working
       copies the router had moved. ``frozen``: the list named fill, which the check does not count.
     - A routed net stands in for a synthesized one only with the same support and 65,536 agreeing
       vectors, and the whole patched netlist is checked against the patched synthesis on new vectors
       before it is written; with the old search that check stops on ``word_q[14]``. New loads that
       outnumber the lost ones go behind one buffer (18 nets), the hold cells at the end of a replaced
       cone are kept, and the clock trunk is held like the TX nets.
   * - ECO run 1
     - 9cd9bcd. Routed with no violation after one round of antenna repair, and the 170 held nets (106 of
       the TX outputs and ``tx_div_clk``, 64 of the clock trunk) kept their wires. Sign-off passed
       ``frozen``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``power`` and ``ir``, and every setup and
       hold item.
     - ``slack``: recovery -0.814 ns at the slow corner into the ring segment's new ``config_q[31]`` and 13
       other endpoints; ``electrical``: 654.5 fF on ``eco_isolation_13`` (at most 600). A synthesized net
       was mapped to one routed net for every sink, so the ring segment's new registers in the south band
       took the reset net that the formatter's 16 in the north band had picked, 3 mm away.
     - A synthesized net is mapped once for each 1,000 um region of the chip, so sinks far apart read
       routed nets beside them. The sign-off was stopped after these were read, before DRC and LVS.
   * - ECO run 2
     - b6faa5e. Routed as run 1, with the south band's new registers on a south band reset net.
     - See below.
     -

ECO run 2
---------

``make eco`` patched 79 sinks: the D inputs of ``word_q[15:0]``, ``count_q[7:0]`` and the ring segment's
``shift_q[31]``, and 18 new registers. It copied 296 gates, read 159 nets of the routed chip, put
the new loads of 18 routed nets behind one buffer each, kept the three hold cells ahead of
``shift_q[31]``, and swept 139 gates of the replaced cones. The new flops hang on two new core clock
leaves in the north band (``clkbuf_eco_leaf_0_north`` and ``_1_north``, eight registers each) and on the
ring segment's leaves of bit 30; ``tx_pattern`` and ``tx_pattern_on`` each got six repeaters along the
center band at x = 2,070 um. 371 new cells stood at most 59.9 um from their targets. The patched netlist
equalled the patched synthesis at all 8,826 sinks on 65,536 new vectors. Release 1.0's ECO buffer on
``u_xpic_b/soft_valid`` (``eco_buffer_0``) and its diode keep their loads: the net ``eco_buffer_0_out``
has the same three pins in both netlists that sign-off wrote. The router ended with no
violation, the router's antenna check was clean after one round of repair, and the 170 held nets kept
their wires.

Sign-off (``signoff run signoff/jarrah_chip_eco.toml``) against release 1.0's chip (chip run 8, judged in
the release run of b3945e9), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.0
     - setup, release 1.1
     - hold, release 1.0
     - hold, release 1.1
   * - func, slow
     - +0.144
     - +0.145
     - +0.443
     - +0.410
   * - func, typical
     - +0.511
     - +0.508
     - +0.265
     - +0.266
   * - func, fast
     - +0.685
     - +0.683
     - +0.052
     - +0.052
   * - shift, slow
     - +1.403
     - +1.388
     - +0.205
     - +0.208
   * - shift, typical
     - +4.617
     - +4.614
     - +0.133
     - +0.140
   * - shift, fast
     - +6.161
     - +6.159
     - +0.053
     - +0.057

No endpoint failed in any mode or corner, so the ECO's timing repair changed nothing after routing; the
repair of the first sign-off's misses lies in the patch (isolation buffers, kept hold cells, regions).

The rest of the sign-off of ECO run 2 ended as follows (``SIGNOFF FAIL jarrah_chip_eco: 28 passed;
failed: goals, record; open: mutants, routing``).

- ``frozen``: PASS. No start cell moved, 706 cells added (371 of the patch, 335 spares), 139 removed, none
  resized; pins, pin order and outline unchanged. The routing script's own check found the 170 held nets
  (the 17 TX output registers' D and Q nets, the ``tx_div_clk`` tree, the TXCLK inverter's nets and the
  64 nets of the clock trunk) with their wires unchanged.
- ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``structure``, ``crossings``, ``electrical``, ``clocks``,
  ``antenna``, ``grid``, DRC (main rules and density, 3,010 s) and LVS (23 of 23): PASS.
- ``power``: 220.76 mW on the workload (220.46 in release 1.0), ``ir``: VDD 0.759% of the supply (0.757).
- ``goals``: ``cells_added`` 706 (at most 760), ``cells_removed`` 139 (at most 160), ``cells_moved`` 0,
  and ``nets_rerouted`` 1,010 against at most 800, which fails. Beside the 580 patched nets, the 65 tie
  nets of the spares and the antenna repair, the router moved neighbouring nets while it cleared its
  violations around the new cells; only the TX nets and the clock trunk were held. The goal stays, and
  the miss is a row of ``signoff/pending``; holding every net whose pins the patch leaves alone is the
  next fix.
- ``record``: no row for ``jarrah_chip_eco`` yet. ``signoff run --only size,placement,parasitics,slack,power
  --record`` on the same build wrote it (setup +0.1446, hold +0.0516 ns, 220.76 mW).
- ``mutants`` (control draw 13 of 20) and ``routing:top_layer`` stay open on their ``tool:`` rows.

The project's own checks on ECO run 2 (``make`` targets of own-checks-eco, run by hand on copies of the
two final databases so that no second make read the stage sums of the build) all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-shift``
     - PASS: partition 1,864 and 1,865; chip 2,224, 2,218, 2,218, 2,220, 2,223, 2,223, 2,219, 2,219
       cycles; 5 tied spare flops left out
   * - ``scan-shift-spare-fault``
     - fails as it must: with ``spare_center_sdfrbpq_0``'s D on a working net, "1 outside a chain:
       spare_center_sdfrbpq_0 (D not tied)"
   * - ``check-antenna-strict``
     - PASS on the GDS of release 1.1 and on the partition's
   * - ``check-flat-timing``
     - PASS: setup +0.075 ns (func, slow), hold +0.051 ns (func, fast)
   * - ``check-clock-tree``
     - PASS: core clock insertion 5.035 ns and skew 0.542 ns at the slow corner (5.027 and 0.542 in
       release 1.0)
   * - ``check-lane-table``
     - PASS, below
   * - ``check-ir-split``
     - PASS: VDD 0.097% partition, 0.759% chip, 0.856% together; VSS 0.113%, 0.505%, 0.619%
   * - ``xcheck``, ``check-top-layer``, ``check-partition-budget``, ``check-survivor-proof``
     - PASS

Lane table of release 1.1 (ECO run 2) beside release 1.0's (release run of b3945e9), in ns:

.. list-table::
   :header-rows: 1

   * - lane, corner
     - margins, release 1.0
     - margins, release 1.1
     - insertion, release 1.0
     - insertion, release 1.1
   * - A, slow
     - setup 3.087, hold 1.441
     - setup 3.088, hold 1.441
     - 2.083
     - 2.083
   * - A, fast
     - setup 2.905, hold 2.340
     - setup 2.906, hold 2.339
     - 0.845
     - 0.846
   * - B, slow
     - setup 3.220, hold 1.351
     - setup 3.222, hold 1.349
     - 2.174
     - 2.175
   * - B, fast
     - setup 2.958, hold 2.313
     - setup 2.959, hold 2.313
     - 0.873
     - 0.873
   * - TX, slow
     - late 0.300, early 0.801
     - late 0.295, early 0.805
     - 7.201
     - 7.232
   * - TX, fast
     - late 0.685, early 1.185
     - late 0.683, early 1.187
     - 2.701
     - 2.712

The TX output registers, their D nets, the ``tx_div_clk`` tree and the TXCLK inverter kept their cells
and wires, so the TX window moved only with the extracted coupling of the new wires beside them and with
the core clock at the divider flop: the late launch margin at the slow corner went from +0.300 to +0.295
ns. The TXCLK insertion is counted from the divider's clock pin and includes its clock-to-output delay.

ECO run 2's scripts are those of the first release commit of release 1.1 (13da982), whose release run rebuilt the same
routed chip byte for byte; its record is Release 1.1.


Trials on the rerouted-net goal
-------------------------------

The ECO's own goal allows at most 800 rerouted nets, and ECO run 2 rerouted 1,010. A comparison net by
net of the two DEF files that ``frozen`` writes finds 1,012 (two more than the tool): the 436 nets that the
patch and the spares made, the 139 nets of swept gates, the 209 routed nets whose pins the patch changed,
and 228 neighbouring nets whose pins the patch left alone but which the router moved while it cleared its
violations (12 of them clock nets). Without those neighbours the count is about 782, so the goal leaves
the router about 18 of them. Trials K1 to K5 held every neighbour; they ran ``eco/route.tcl`` as
changed for each trial on a copy of ECO run 2's build, on three to eight threads, outside ``make eco``,
and none gave a routed database. The scripts of K3 are kept on the branch ``eco-kept-nets``, not on the
main line. Trials with the router alone ran beside the release run of release 1.1 and took the memory
that its first ECO sign-off needed (Release 1.1).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what the router did
   * - K1
     - The 33,016 routed nets whose pins the patch leaves alone are kept like the held nets, behind
       965,900 obstructions of their exact wires.
     - Violations fell from 1,752 to 796 in five iterations and stayed, mostly shorts on Metal2 against
       kept wires; stopped.
   * - K2
     - The patch's new cells keep 0.2 um off kept wires on Metal1 and Metal2 (up to 121 um from their
       targets, against 60 um in ECO run 2); spares off kept Metal1.
     - 1,305 violations fell to 303 in six iterations. Every one lay in a spare cluster: the spares' tie
       nets against kept Metal2 wires above the spares' inputs.
   * - K3
     - The spares' pins also keep off kept wires on Metal1 and Metal2, within 120 rows of each cluster.
     - No violation after six iterations, and no kept net had to be given back. OpenROAD's detailed
       router then stopped with a double free as it ended, so the routed database was never written.

The stop in K3 was narrowed down with the router's first iteration alone, keeping only the first N kept
nets in name order: 500 kept nets (41,185 obstructions) ran, 550 (45,728) stopped, whether a kept net was
made special or had its pins taken off, while the 50 nets between them ran alone. Kept as special nets
with special wires of their shapes instead of obstructions (4,434 obstructions in all), the 33,016 nets
stopped the router the same way. The stop thus follows how many nets are taken off the router, not one
net or the obstructions. The sign-off tool's notes on closing (section ECOs) report the same stop for a
routing session that reads the database, and a clean route from a scratch session that reads the layout
as DEF, whose routed wires are then spliced back. Trial K4 wrote the layout of K3's routing session, with
the kept nets as special wires, as DEF with the global route's guides, and a second session that read
LEF, DEF and guides ran the router's first iteration to its end (1,066 violations, against 1,069 in the
session that read the database) without the stop. Trial K5 ran that scratch session to the end (24 iterations at most, eight threads):
the router ended with no violation after five iterations (1,066, 304, 233, 2, 0), routed the 580
patched nets and the 65 tie nets of the spares, and left the kept nets' special wires as they were. The
kept nets were drawn there as special wires shortened at each end by half their width, since the router
lengthens a special wire by that much (trial E6); whether the new wires keep their spacing to the kept
nets' own wires was not known then, since no database was spliced and no DRC had run. ECO run 3 below
makes this the ECO's routing stage.

ECO run 3
---------

ECO run 3 is the routing stage of K5 made whole and scripted (``eco/route.tcl``,
``eco/route_scratch.tcl``, ``eco/splice_routes.py``, ``eco/route_finish.tcl``, driven by ``make eco``),
with the netlist patch, legalizer and spare placement of K3. It ran on a copy of the release build of
13da982 (release 1.0's chip with MD5 ``76128fc3...``, and the patched synthesis of that build), stage by
stage as the make rule runs them, on eight threads:

1. ``route.tcl`` places the spares (pins off kept Metal1 and Metal2 wires), runs the incremental global
   route of the 580 patched nets and the 65 tie nets, and saves the prepared chip, in which every held
   and kept net keeps its wires. It then writes the scratch layout as DEF with the global routes: the 170
   held nets special, without wires, under obstructions of exactly their shapes; the 33,016 kept nets
   special, with their wires as special wires drawn half a width shorter at each end.
2. ``route_scratch.tcl`` reads LEF, DEF and global routes in a session of its own, with the chip's
   routing layers (Metal2 to Metal5) and global-route settings, and routes (K5 and the first try of
   this stage set no routing layers; whether their router used a layer above Metal5 was not read). The router ended with no
   violation; the router's antenna check then found 2 nets, and two rounds of repair added 7 diodes. The
   repair put 4 of them with their pin under a kept Metal1 or Metal2 wire, where the router could not
   reach it (in a first try, without the move, two shorts stayed at such a diode to the last of the router's 24 iterations); each
   is moved to the nearest free sites where its pin keeps 0.3 um off the kept wires, and its net is
   routed again. The router ended clean and the antenna check clean after the second round.
3. ``splice_routes.py`` reads the routed scratch layout into a database of its own beside the prepared
   chip, checks that every cell stands where it stands in the prepared chip, adds the 7 diodes, and
   writes the wires of the 645 nets that have none in the prepared chip, path by path from the DEF text;
   each net's encoding in the database equals the scratch layout's (opcodes, coordinates, layers, vias by
   name). No net that has wires in the prepared chip is touched.
4. ``route_finish.tcl`` checks that every net with two pins or more is routed and that the antenna check
   is clean, fills and connects the supplies.

The splice's own checks were run once on bad input, each on ECO run 3's prepared chip: a scratch layout
with one cell (``ANTENNA_1``) moved by one site stopped it (``cell ANTENNA_1 differs between the
prepared chip and the scratch layout``), and one with the wires of the patched net
``clknet_3_5__leaf_clock_north_4_out`` taken out stopped it (``1 nets have no wires``).

``signoff run --only frozen,goals`` on the result: ``frozen`` PASS (no pin, pin order, outline or start
cell changed; 139 removals allowed by ``frozen.except``); goals ``cells_added`` 706 (at most 760),
``cells_removed`` 139 (at most 160), ``cells_moved`` 0, ``nets_rerouted`` 784 (at most 800), against
1,010 in ECO run 2: the patch's own new, removed and changed nets and the spares' tie nets, with no
kept net moved. The release run of ff8c6c6 (release 1.1) rebuilt ECO run 3's routed chip byte for byte
(``final.odb`` MD5 ``a190c6a5...``, GDS ``3f904a74...``) and judged the whole configuration; its record is
Release 1.1.
