First routed partition
======================

The partition was taken from placement through the clock tree, global and detailed routing and
finishing on eight threads, twice, before the full sign-off run. Both runs used the RTL of commit
be69310 and the flow as it then stood, and neither is the run that the README's table reports.

Run 1: routing without sign-off
-------------------------------

The first pass routed cleanly (no global-route overflow, no router marker after the third detailed
pass) in 33 minutes from placement. The finishing step wrote no GDS, because the flow's finish target
does not stream it; the Makefile now calls ``do-gds`` after ``do-finish``.

Setup was read at the slow corner with one corner loaded and extracted wires. Every failing path
started at ``scan_en``::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_ring_node/shift_q[63]$_DFF_P_            -0.230   slack (VIOLATED)
   Endpoint: u_engine_gate/u_icg                        -0.149   slack (VIOLATED)
   Endpoint: u_engine/out_data_q[0][29]$_SDFF_PN0_      +0.249   slack (MET)

The functional constraints timed scan enable from a 4.5 ns input delay so that the flow would buffer its
net, and its bound into the ring flops left the tree 2.8 ns. Scan enable is held low in functional
operation, so the functional mode now sets it by case analysis, and a flow-only constraints file
(``fde_stream.flow.sdc``) times it from 2.0 ns for the flow's repair. Mode ``shift`` judges it against
the tester's window.

Run 2: routing with a routed-stage repair, and the sign-off
-----------------------------------------------------------

The second pass added a hold repair on the extracted wires after detailed routing. ``signoff run`` on
the result passed 23 of 28 checks. The failures, with their causes:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - routing
     - 8,905 Min_Area markers on Metal2, 596 on Metal3, 148 on Metal4
     - The repair's ``extract_parasitics`` dropped the router's patches before the database was
       written. The routed-stage repair was removed. The flow's own margins now cover what it did.
   * - slack, setup
     - -0.224 ns at the slow corner in mode ``func``, 10 endpoints
       (``u_multiplier/valid_q[0]`` to ``u_tap_access/read_im[16]``)
     - Sign-off extracts with 12% more capacitance than the flow's nominal rules. The flow now repairs
       setup to a 0.25 ns margin.
   * - slack, hold
     - -1.306 ns in mode ``shift``, 66 endpoints
       (``u_ring_node/shadow_q[24]`` to ``u_ring_node/config_q[24]``)
     - In test mode both clock ports carry CORE_CLK, and the ring tree is about 1.3 ns shorter than the
       core tree. The flow SDC swaps the functional mode's hold exemption on the ring crossings for a zero
       minimum delay, and a shift-mode hold repair now follows the clock tree at each corner.
   * - electrical
     - slew 2.74 ns against 2.51 at ``u_bank3/b_data_q[25]``, 76.5 fF against 64 on
       ``u_bank2/u_sram/A_DOUT[7]``
     - The same capacitance difference. Placement repair now keeps 20% slew and capacitance margins.
   * - structure
     - ``scan_out[0]`` and ``scan_out[1]`` have two drivers
     - The RTL drives the scan outputs low through a buffer, and scan stitching added the last flop as a
       second driver. The stitching script now removes the buffer and its tie cell.

Passed on this database: lock, design, size, antenna, placement, equiv, crossings, bench, parasitics,
corners, grid, constrained, clocks, exceptions, sdc, coverage, macros, lvs, gatesim, rtl, mutants,
power and ir. The DRC deck, with its extra rules, had not finished after more than an hour on one core;
the sign-off configurations now leave the extra rules out, as a release of more than 10,000 cells does.

Figures of run 2 that the next run must hold: partition core clock insertion 1.70 to 2.17 ns at the slow
corner (from the routed Liberty view), which uses most of the plan's 2.2 ns. The clock tree holds 1,486
cells of 52,454 um2, 981 of them ``sg13g2_buf_16``, against the 6,000 um2 that the core size allowed
for. The routed partition is therefore at 54.2% utilization against the 52% target.

Smaller clock buffers
---------------------

The tree builder characterizes with the largest buffer that it may use and then builds the whole tree
of it, so the stock list gives a tree of ``sg13g2_buf_16``. Two trees were built on the placement of the
clean run (003a5cf) with ``CTS_BUF_LIST`` set to ``sg13g2_buf_4 sg13g2_buf_8`` and measured at the slow
corner with placement parasitics, after the flow's repair. These are estimates; nothing was routed.

.. list-table::
   :header-rows: 1

   * - tree
     - tree cells
     - tree area (um2)
     - core clock arrival at the registers
     - utilization
   * - stock list, buf_16 (clean run)
     - 1,474
     - 51,801
     - 2.22 to 2.66 ns, 0.45 ns spread
     - 54.3%
   * - buf_4 and buf_8, 100 um between buffers
     - 1,474
     - 28,834
     - 2.25 to 2.77 ns, 0.52 ns spread
     - 53.1%
   * - buf_4 and buf_8, 200 um between buffers
     - 1,413
     - 27,265
     - 1.91 to 2.51 ns, 0.59 ns spread
     - 53.0%

Half the tree's area goes, but neither tree reaches 52%, and both spread the arrivals further past the
0.35 ns share. The partition keeps the stock list; the utilization miss stays listed.

Run 3: bank enables known after reset
-------------------------------------

The partition was built again from synthesis on the RTL of c1ef025 (bank selects taken only with a write,
a pop or a result under way) with the capacitance margin at 35%, and judged by ``signoff run`` from a clean
checkout of ca4b042 (``make signoff-fde_stream RECORD=--record``; figures in runs/signoff.csv). Detailed
routing ended with no marker after its antenna rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (003a5cf)
     - run 3 (ca4b042)
   * - setup slack, slow
     - +0.143 ns
     - +0.295 ns
   * - hold slack, fast
     - +0.006 ns
     - -0.0068 ns, one endpoint
   * - largest pin capacitance
     - 337.9 fF against 300
     - within limits
   * - scan outputs
     - driven twice
     - one driver each
   * - cell area (standard cells), utilization
     - 670,561 um2, 54.4%
     - 669,016 um2, 54.4%
   * - power, workload
     - 27.96 mW
     - 28.05 mW

The run says SIGNOFF FAIL. Structure and electrical fail only because their pending rows no longer match
anything; the rows were removed. The one real miss is hold at the fast corner, in both modes::

   fail hold/func/fast_1p32V_m40C: -0.006755 ns (at least 0), u_multiplier/gradient_word_q[9]$_DFF_P_/Q
   to u_bank_access/read_data[20]$_DFF_P_/SCD; 1 of 7936 endpoints miss

It is a scan data input. The flow's estimate after its hold repair read +0.080 ns at the fast corner, and
an extraction of the routed layout read -0.014 ns. A hold repair on the extracted, routed layout was
tried outside the flow: it put 15 delay cells on 52 nets, but the router then could not read back its own
wires with extended points (``DRT-1010 Unsupported non-orthogonal wire``, on SRAM and clock nets at the
macros' pin edges), and with those 1,634 nets unrouted as well it started from 235,632 markers. The
attempt was stopped and its script was not kept. The miss stays listed in signoff/pending.

Passed: lock, design, size, placement, equiv, crossings, antenna, bench, grid, parasitics, corners,
coverage, clocks, constrained, exceptions, sdc, macros, routing, lvs, gatesim, rtl, drc (main rules),
mutants, power and ir.

Run 4: outline for the routed design, hold margin
-------------------------------------------------

Run 3 left two misses: 54.4% utilization against 52%, and one scan data input 7 ps short of hold at the fast
corner, where the flow's own estimate had read +0.080 ns. Two changes (0ed297f):

- The core grew from 365 to 386 rows (1,500.00 x 1,459.08 um, die 1,509.60 x 1,466.64 um), sized from run 3's
  routed design of 1,125,008 um2 of cells and SRAMs rather than from the placed one. A tree of smaller buffers
  had come only to 53.0% (section above).
- The hold margin is 0.15 ns in the flow and in the shift-mode hold repair after the tree, which now takes
  each block's ``HOLD_SLACK_MARGIN`` instead of a fixed 0.08 ns. The repair after the tree inserted 1,595 hold
  buffers (+2.4% of cell area); the one-corner shift-mode rounds found +0.149 ns (fast) and +0.224 ns (slow)
  and added one more cell.

Synthesis was reused; the partition was built from the floorplan to GDS from a clean checkout of 29ea09f
(the partition's inputs are those of 0ed297f) and judged by ``make signoff-fde_stream RECORD=--record``.
Detailed routing ended with no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3 (ca4b042)
     - run 4 (29ea09f)
   * - setup slack, slow
     - +0.295 ns
     - +0.280 ns
   * - hold slack, fast
     - -0.0068 ns, one endpoint
     - +0.039 ns
   * - utilization (own partition budget check)
     - 54.36% of 2,069,550 um2
     - 51.65% of 2,188,620 um2
   * - cell area (standard cells)
     - 669,016 um2
     - 674,610 um2
   * - power, workload
     - 28.05 mW
     - 39.71 mW

Every check passed except slack, which failed only on its two pending rows for the hold miss, since nothing
failed under them any more; the rows were removed and the sign-off was run again on the same layout
(result below). The rise in power from run 3 was not analysed: run 3 was judged with the bench before
eec012c, whose workload loaded a distinct tap into every bin, and run 4 with the present one; the 1,595 hold
buffers add switching as well. The figure is the tool's estimate from the workload's activity.

The partition's ``signoff run --record`` was repeated on run 4's layout in a clean checkout of d86445a, with
the bench's pad trace (off by default), the interface's ring spacing and the chip's pending rows of that
commit. It ends SIGNOFF PASS with 28 checks and writes the same figures to runs/signoff.csv (setup +0.2796
ns, hold +0.03946 ns, 39.708 mW).

Extra rules of the DRC deck on run 4
------------------------------------

The sign-off configurations leave the deck's extra rules out, as a release of more than 10,000 cells does.
They were run once on run 4's GDS: ``signoff run signoff/fde_stream.toml --only drc`` in a scratch checkout
of 749080b whose configuration differed from the committed one only in ``extra_rules = true``. The check
passed: 862 KLayout rules (590 without the extra ones), no marker in any of the nine reports, 89 minutes
(up to four KLayout processes at once, 192 CPU minutes). The SRAMs are black boxes there, as in every run,
and density is left to the chip. The chip's extra rules were not run: at about seven times the
partition's area they would take far longer than a working session.

Run 5: antenna diode by routed ECO
----------------------------------

The stricter antenna deck (``make check-antenna-strict``) had found one gate of run 4 over the kit's ratio:
the D input of ``u_bank2/b_address_q[1]``, whose net (``u_bank2/net4553``) joins its driver only on Metal4,
so that the partial net up to Metal3 carried 197.02 of Metal3 ratio and 200.85 in all, against 200. The
kit's own deck and sign-off's antenna item pass it.

Run 5 is run 4's routed database with one ``sg13g2_antennanp`` added by a scripted ECO stage
(``flow/lib/eco_diodes.tcl``, driven by the Makefile between routing and finishing; the gate is named in
``flow/fde_stream/eco_diodes.txt``). The stage removes the fillers, places the diode beside the gate
(3.78 um from it, one row down), stops if legalisation moves any other cell, routes the touched net again
with incremental global routing and the detailed router, and puts the fillers back. The router's first pass
over the whole block found 68 markers and reworked 29 other nets besides the touched one, 22 of them in the
clock trees (shapes compared net by net between the routed and the ECO database); it ended with no marker
after eight passes, in 5 minutes on eight threads. Finishing, GDS and
views followed from the ECO's database. The ECO script's name check was seen to stop the run once: a first
version read the list as Tcl lists, lost the backslashes of the escaped name, and ended with "no
instance".

Judged by ``signoff run signoff/fde_stream.toml --record`` (configuration, bench and pending list as in
8d2b87a, which adds the ECO stage): **SIGNOFF PASS**, 28 checks (record writes the figures). The stricter deck on run 5's GDS: no marker (13 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - setup slack, slow
     - +0.2796 ns
     - +0.2797 ns
   * - hold slack, fast
     - +0.0395 ns
     - +0.0412 ns
   * - cell area (standard cells)
     - 674,610 um2
     - 674,616 um2
   * - power, workload
     - 39.708 mW
     - 39.709 mW
   * - stricter antenna deck
     - 200.85 at one gate
     - no marker

The 22 reworked clock-tree nets carry the tree's non-default rule; unlike the chip's trunk (chip run 6 in
runs/jarrah_chip_signoff.rst), the partition's ECO lets the router rework them, since its sign-off passes
with them (routing, parasitics, antenna and slack included) and keeping them would change the views again
and with them the chip. The partition's ECO stage ran four more times on later versions of the script, whose changes touch
only the chip's option and a check; the finished database of the second and of the last run was compared
with the first and is the same byte for byte (the GDS differs in its time stamps only).

The views written from run 5 differ from run 4's by up to 3 ps on the ports' arcs (the clock nets that the
router reworked) and in the cell area. The chip's placement, tree and routing read those views, so the
Makefile now counts the partition's views among the inputs of each of those chip stages, and of its
finishing the partition's GDS; before, only the chip's synthesis counted them, and an unchanged netlist
would have left the later stages on the old views.

The DRC deck's extra rules were run once more, on run 5's GDS: ``signoff run signoff/fde_stream.toml
--only drc`` in a scratch checkout of 523b2c8 whose configuration differed only in ``extra_rules = true``.
It passed: 862 rules, no marker in any report, 78 minutes on eight cores.
