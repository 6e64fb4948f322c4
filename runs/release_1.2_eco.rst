===============
Release 1.2 ECO
===============

Release 1.2 makes ``frame_count_q`` advance only at the header of a data frame, as a metal-only change on
release 1.1's routed chip. ``make eco12`` made it in the release run of 7c4026c from release 1.1's
``final.odb``, which that run rebuilt byte for byte (MD5 ``a190c6a5ef5221c5f8fd55c802bb1547``, checked
against ``eco/release_1.2/start.md5`` before anything else ran). Metal ECO trial 1 ran the same stages
earlier, in a second checkout whose build linked release 1.1's release build, with a stand-in patch of the
same RTL line; the release run's ``final.odb`` (MD5 ``06a1fcc0...``) and GDS (``b6d28a28...``) are byte for
byte the trial's, so the trial's figures are the release run's.

.. image:: release_1.2_closeup.png
   :alt: The north band around the north spare cluster, with the wires of release 1.2 in red

The picture shows about 190 by 70 um of the north band around the north spare cluster, with the shapes
that release 1.2 adds on Metal1 to Metal5 in red, from ``make eco12`` (``closeup.png``).

The gate change
===============

The synthesis of the patched RTL was compared with release 1.1's routed netlist on the next-state cones of
the twelve ``frame_count_q`` registers, evaluated as truth tables of the 18 registers that feed them
(``eco/release_1.2/spare_change.py``)::

   eco: cones: 69 gates in release 1.1, 44 in the synthesis, 18 registers as inputs
   eco: the synthesis of release 1.2 is release 1.1's frame counter with its enable header & ~pattern_request
   eco: 6 pins cut from the header: u_tx_formatter/_1399_/B (enable_n), u_tx_formatter/_1360_/A (enable),
        u_tx_formatter/_1357_/A (enable), u_tx_formatter/_1463_/A (enable), u_tx_formatter/_1785_/A (enable),
        u_tx_formatter/_1443_/B (enable_n)

Synthesis had folded the enable into the counter's increment, so there is no select net. The header enters
the counter at six gate pins: four read the header, two its inverse, and ``_1463_`` builds the header from
its terms, whose ``advance`` input takes the enable. The plan's estimate of twelve selects on two AND-OR
spares therefore became four enable pins on two AND-OR spares and two inverse pins on two NAND spares, all
from one inverted ``pattern_request``.

.. list-table:: Spares of the north cluster in use
   :header-rows: 1

   * - spare
     - function
     - inputs
     - drives
   * - ``spare_north_inv_1``
     - ``~pattern_request``
     - ``eco_repeater_tx_pattern_5_out`` (the last repeater of release 1.1's pattern net)
     - the four gates below
   * - ``spare_north_a21o_0``
     - ``header & ~pattern_request`` (B1 tied low)
     - ``u_tx_formatter/net2917``, ``eco12_pattern_request_n``
     - ``_1357_/A``, ``_1785_/A`` (up to 48 um away)
   * - ``spare_north_a21o_1``
     - ``header & ~pattern_request`` (B1 tied low)
     - ``u_tx_formatter/net2917``, ``eco12_pattern_request_n``
     - ``_1360_/A``, ``_1463_/A`` (up to 118 um)
   * - ``spare_north_nand2_14``
     - ``~(header & ~pattern_request)``
     - ``u_tx_formatter/net2917``, ``eco12_pattern_request_n``
     - ``_1399_/B`` (117 um)
   * - ``spare_north_nand2_16``
     - ``~(header & ~pattern_request)``
     - ``u_tx_formatter/net2920``, ``eco12_pattern_request_n``
     - ``_1443_/B`` (58 um)

The header reaches the counter on four nets in release 1.1. Each spare reads the one with the most setup
slack through it (release 1.1, mode func, slow corner) that has room for a load within the fanout limit
of 8: ``net2917`` (+1.646 ns through it; 7 loads before, 8 after, since it gives two pins to the
spares and feeds three) for three spares and ``net2920`` (+0.780 ns, 7 to 8 loads) for the fourth. ``_0615_``, the header's
source, was left alone. The edited counter equals the synthesis on all 2^18 input combinations.

Slack of the frame counter
==========================

The plan asked for the slack of the ``frame_count_q`` endpoints before the change. Release 1.1's sign-off
(release run of ff8c6c6) gave +2.369 ns at the slow corner in mode func, which covers the added stage
(about 0.4 ns in the plan), so the change is made at the counter's own pins. The ECO's own timing reads
both chips with the flow's extraction and 5% derating; sign-off's columns come from its timing facts
(``eco/release_1.2/record.py signoff``).

.. list-table:: Worst slack of the twelve ``frame_count_q`` next-state inputs (ns)
   :header-rows: 1

   * - mode, corner
     - setup, release 1.1 sign-off
     - setup, ECO timing before
     - setup, ECO timing after
     - hold, ECO timing before
     - hold, ECO timing after
   * - func, slow
     - +2.369
     - +2.622
     - +2.018
     - +0.699
     - +0.698
   * - func, typ
     - +4.284
     - +4.284
     - +3.912
     - +0.422
     - +0.421
   * - func, fast
     - +5.341
     - +5.243
     - +5.010
     - +0.259
     - +0.259
   * - shift, slow
     - +35.097
     - +35.350
     - +34.746
     - +0.699
     - +0.698
   * - shift, typ
     - +37.012
     - +37.012
     - +36.640
     - +0.421
     - +0.421
   * - shift, fast
     - +38.069
     - +37.971
     - +37.738
     - +0.259
     - +0.259

Release 1.2's own sign-off reads the same endpoints in the release record (Before and after). At the
slow corner the change costs the counter 0.60 ns of its 2.62 ns (ECO timing), more than the
plan's 0.4 ns because two of the spares drive pins 117 and 118 um away; 2.02 ns remain.

The chip's worst setup and hold slack is the same before and after in every mode and corner; the paths
that bind are elsewhere. No fanout, slew or capacitance violation is found in any mode and corner.

Routing and masks
=================

The mapping planned 17 nets: the five spare outputs, the six header nets that give pins to the spares or
feed them, the five tie nets that the spares' inputs leave, and the pattern net that the inverter joins.
They were routed in the scratch layout of release 1.1's scheme, with all 33,819 other routed nets as fixed
special wires::

   eco: 0 routing violations in the scratch layout
   eco: the router's check and the antenna check are clean in the scratch layout
   eco: 0 diodes of the antenna repair added
   eco: wires of 17 nets spliced from the scratch layout, encoded as in it
   eco: every net is routed, the antenna check is clean and every cell stands legally in the spliced chip

The antenna check was clean after the first route, so no repair by routing was needed. The GDS was compared with release 1.1's
layer by layer (``eco/release_1.2/gds_layers.py``):

.. list-table:: GDS layers of release 1.2 that differ from release 1.1 (``mask_layers.txt``)
   :header-rows: 1

   * - layer
     - differing shapes
     - area of the XOR (um2)
   * - 8/0 (Metal1)
     - 23
     - 0.00
   * - 10/0 (Metal2)
     - 262
     - 223.97
   * - 10/22 (Metal2)
     - 1,494
     - 4379.47
   * - 19/0 (Via1)
     - 23
     - 0.00
   * - 29/0 (Via2)
     - 140
     - 0.00
   * - 30/0 (Metal3)
     - 288
     - 121.46
   * - 30/22 (Metal3)
     - 166
     - 642.26
   * - 49/0 (Via3)
     - 55
     - 0.00
   * - 50/0 (Metal4)
     - 115
     - 71.03
   * - 50/22 (Metal4)
     - 265
     - 397.29
   * - 66/0 (Via4)
     - 23
     - 0.00
   * - 67/0 (Metal5)
     - 33
     - 66.19
   * - 67/22 (Metal5)
     - 95
     - 289.54

Datatype 22 is fill, which the GDS script redraws around the new wires. A via placement that differs
counts on the via layer and on the metals it joins, with no area of its own in this comparison, so the
Via rows and Metal1 show 0.00 um2.

Activ and GatPoly, their fill included, come out as in release 1.1, and so do TopMetal1, TopMetal2 and
their vias. The mask set of the change is Metal1 to Metal5 and Via1 to Via4.

Checks seen to fail
===================

- The gate change stops on RTL without the change: with only release 1.1's patch applied, the first run
  of ``make eco12`` stopped with ``eco: ERROR u_chip_config/u_ring_node/config_q[31] is not in the cones``.
- The timing record fails on a negative slack: with the func fast worst hold of a copy of the result set
  to -0.012 ns, ``record.py timing`` printed ``eco: FAIL func fast: worst hold slack -0.012 ns`` and
  exited 1.
- The mask comparison fails on a base-layer change: release 1.1's flow GDS against release 1.0's gave
  ``FAIL, base or top layers differ: 1/0 (Activ), 5/0 (GatPoly), 6/0 (Cont), ...`` and exit 1, since
  release 1.1 added cells.

Not checked
===========

- The ECO's own timing uses the flow's extraction at every corner; sign-off's extraction and timing are
  the ones that count.
- The scratch layout is not checked on its own; DRC of the whole chip is (release record).
- The stand-in trial's copy of the stages is not part of this record's figures.
