=================================
Release 1.1 ECO: development runs
=================================

The ECO of release 1.1 was brought up on release 1.0's routed chip, ``final.odb`` of the release build of
b3945e9 (MD5 ``76128fc3d68ba0d79488941b3a952858``), with the synthesis of the patched RTL from
``eco/config.mk``. Each run below ran ``eco/patch_netlist.py`` and ``eco/route.tcl`` by hand in a scratch
folder, on eight threads, with the scripts as they stood at the time. The netlist patch was the same in
every run: 79 changed sinks (the D inputs of ``word_q``, ``count_q`` and the ring segment's ``shift_q[31]``,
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
