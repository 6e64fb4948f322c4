==============
Hand-off views
==============

Jarrah-FDE is handed over at two levels: the chip ``jarrah_chip`` and its equalizer partition
``fde_stream``, which the chip places four times. ``make handoff`` writes the views of both from
their final routed databases into ``build/handoff/``, reads every view back and lists each file with
its size and SHA-256 in the Hand-off manifest of the runs folder. The views come from
``build/jarrah_chip/`` and ``build/fde_stream/``. Run it after ``make signoff``, whose results it reads.
To take the databases of another build folder, give ``HANDOFF_FROM=FOLDER``. The target runs OpenROAD
on two threads and takes about five minutes.

Views
=====

Corners are named as in sign-off: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - contents
   * - ``LEVEL.gds``
     - both
     - layout, with the SRAM, cell and pad layouts merged
   * - ``fde_stream.lef``
     - partition
     - abstract of the routed partition
   * - ``fde_stream.CORNER.lib``
     - partition
     - timing model of the routed partition, with its clock tree, at each corner
   * - ``LEVEL.v``
     - both
     - netlist without supply pins
   * - ``LEVEL.pg.v``
     - both
     - netlist with supply pins
   * - ``LEVEL.CORNER.spef``
     - both
     - parasitics of the routed wires at each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - both
     - constraints of the functional and scan shift modes

The chip's GDS is the one that sign-off judges. Its GDS script adds the kit's seal ring at the die
outline (4,140 x 3,858.76 um) and fill on Activ, GatPoly, Metal1 to Metal5 and both TopMetal
layers. The partition's Metal1 to Metal5 are filled by the same script inside each of the four
placements, so the partition's own GDS holds no fill. The partition's LEF and Liberty are the views
that the chip was built and signed off on. The target checks that they were written from the routed
partition and that the GDS beside them holds the same layout as the final one.

Both netlists leave out the cells that have no signal pin: fill, decap, pad fillers, corner cells
and supply pads. The GDS and its LVS keep them. The kit's Liberty declares no supply pins, so a timer
that reads ``LEVEL.pg.v`` must take the cells' supply pins from the LEF.

Parasitics
==========

The SPEF files are extracted by OpenROAD (OpenRCX) from the final database with the rule file of
the IHP SG13G2 platform, the same rules that sign-off extracts with. The platform has one rule set,
at nominal capacitance. As sign-off does, the slow corner's file has every capacitance of that
extraction times 1.12 and the fast corner's times 0.88, with the resistance unchanged, and the typical
corner's is the extraction as it stands.

OpenRCX writes no entry for a net without wires. These are the 128 port-B read outputs of the
partition's two-port SRAMs, which drive nothing, and the 56 pad nets of the chip, whose port, bond
pad and pad cell overlap. Each is added to the SPEF at zero capacitance, with zero resistance between
its pins, so that every driven net is annotated.

Constraints
===========

The hand-off SDC of each mode is written from the implementation SDC of the same mode by a script
that reads the final database. It holds the same clocks, exceptions, derates, drivers, loads and
port budgets, with their comments, and needs no other file. It differs only where the implementation
SDC depends on the sign-off tool or on the stage of the flow:

* The implementation SDC sources the sign-off tool's clock arrival helper, and its port delays count
  from the mean clock arrival at the partition's registers, which only that helper computes. The
  hand-off SDC gives the same budgets with ``-reference_pin``, naming the register whose clock pin
  arrives nearest that mean at every corner.
* The helper propagates the clocks once the tree is built. The hand-off SDC says
  ``set_propagated_clock [all_clocks]`` after the clock definitions.
* The chip's tests for a built clock tree and for matched scan pins are resolved on the final
  database, and ``-quiet`` is dropped, so that your reader warns of any name that matches nothing.

The mean arrival differs by more than a nanosecond between the slow and fast corners, so no single
set of port delays as numbers against a stated latency can serve every corner. The reference pin
tracks the corner as the helper does. The means are stated in the header of each partition SDC for
information:

.. list-table:: Mean clock arrival at the partition's registers (ns), partition run 8
   :header-rows: 1

   * - clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``core_clk``
     - 2.160
     - 1.348
     - 0.942
   * - ``ring_clk``
     - 0.713
     - 0.443
     - 0.307

The reference pins are named as the implementation SDC names its other pins, with the dividers of a
flat instance name unescaped (``u_multiplier/low_q[1][12]$_DFF_P_/CLK``). OpenSTA finds them so in
the hand-off netlist and in the OpenROAD database alike, and the escaped form only in the netlist.

The helper chooses its register in each corner's session, while the hand-off SDC names one register
for all corners. The two SDCs were compared by hand on the hand-off netlist and SPEF of each level of
release 1.2, with one corner per OpenROAD session. That comparison has not been repeated on this
layout's hand-off. Recovery and removal checks were not compared.

Read-back
=========

The target fails unless every view reads back cleanly:

* Each GDS is read in KLayout. It must have one top cell of the level's name, and every cell that
  its netlist instantiates must be drawn. The chip's top cell must hold the seal ring and fill on
  each of the layers above.
* The LEF is read on the technology LEF, and each corner's Liberty beside it must have the LEF's pins.
* Each netlist is linked in OpenROAD and read with each corner's SPEF. No driven net may be left
  unannotated. Outputs left open (the clock trees' dummy loads) have no net, and the supply nets of
  ``LEVEL.pg.v`` carry no parasitics, so neither counts.
* Each SDC is read against the netlist.

Any warning or error fails the view, and each read leaves its log in ``build/handoff/logs/``.
``make handoff-readback HANDOFF_OUT=FOLDER`` reads a folder back as it stands. A copy of a
hand-off with five planted faults failed nine of its 22 reads:

.. list-table::
   :header-rows: 1

   * - planted fault
     - failed reads
   * - partition GDS cut at 30 MB
     - GDS (KLayout: unexpected end of file)
   * - slow SPEF of the partition cut inside a record
     - both partition netlists (``STA-1670`` syntax error)
   * - typical SPEF of the partition cut after 20,000 of its 46,030 nets
     - both partition netlists (26,030 nets unannotated)
   * - fast Liberty of the partition with ``rst_n`` renamed
     - that Liberty (pins differ from the LEF's), both chip netlists at the fast corner (``ORD-2002``)
   * - chip SDC that names a port ``RXDATA_C``
     - that SDC (``STA-0366 port 'RXDATA_C' not found``)
