=============
Design review
=============

Before design work began, the plan was checked by working concrete cases through it. Each fault below
was shown with a failing case and fixed in the plan. The next four rows come from a second review, the
next five from a review of the plan of release 1.1 (the training pattern and spare cells as an ECO on
release 1.0's routed chip), and the last three from a review of the plan of release 1.2 (data-frame
numbering as a metal-only ECO on the spare cells).

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 24

   * - failing case
     - severity
     - fix
     - covered by
   * - After RST_N or a carrier reset, frame 0 ran ``E`` and ``U`` on halves that no block had written and overwrote the loaded taps before ``M(1)`` read them. The output port also released 287 words of unwritten memory, which the XPIC sliced and adapted on.
     - serious
     - Blocks are counted from reset, ``E`` and ``U`` run only for blocks that arrived whole after it, ``eq_valid`` stays low until the first output, and the XPIC adapts only on valid pairs.
     - ``review1`` run (random power-up memory, tap read-back before the first update, carrier reset of both)
   * - Each partition synchronized RST_N itself. A release within about 1 ns of a core edge let ``u_stream0`` leave reset one cycle before ``u_stream1``, so the XPIC paired samples of different symbols until a carrier reset.
     - serious
     - The chip holds ``srst`` of all four partitions from one register until after its own core reset releases, and the slot counter and sequencer restart on ``srst``.
     - ``release_phases`` run, on RTL and netlist
   * - A carrier reset cleared the partitions' configuration copies, so ring writes and tap commands sent during it were refused and the carrier came back on defaults while RING_DOUT showed the new values.
     - serious
     - Configuration copies and the tap command logic are reset by RST_N alone, and tap commands are served during ``srst``.
     - ``creset`` run (cases ``creset`` and ``creset_b``)
   * - A host that started RING_CLK after RST_N lost the first two bits to the ring's reset synchronizer, and every field landed two bits off.
     - minor
     - The ring shift registers have no reset.
     - ``ring_start`` run
   * - An error write and the read of its odd partner could address the same bank word in one cycle on the two ports, which the macro does not resolve and its model hides.
     - minor
     - Each output word is read once and the odd sample waits in a register. ``bank_ram`` asserts that its ports never address one word in one cycle while one writes.
     - the ``bank_ram`` assertion in every run
   * - Butterfly writes issued one write latency before the service slot still held the write port in the slot cycle.
     - minor
     - The service slot is defined per port.
     - frame schedule of the specification, ``workload`` run on four streams
   * - With the RX test muxes in the south, RXCLK_A and RXCLK_B travelled about 2.6 and 6.4 mm, giving 2.6 to 4.2 ns of insertion against 2.5 ns.
     - serious
     - Each lane's test mux stands beside its RXCLK pad, the TX mux in the north and the ring mux in the south.
     - lane table, clock insertion at both corners
   * - The input pad's fall is 0.55 to 0.68 ns slower than its rise at the slow corner (0.25 to 0.42 ns at fast), so a rising and a falling input cannot meet the 0.4 ns spread however the routes match.
     - serious
     - Spread is measured per transition direction, and the rise-to-fall difference is carried in the capture margin and reported beside the spread.
     - lane table at both corners
   * - The SRAM inputs need about 1.0 ns of hold at the slow corner and a register beside the macro gives about 0.33 ns, so about 750 hold cells per partition were missing from the estimate.
     - minor
     - The estimate counts them, and the SRAM clock pins may be advanced within the skew share.
     - hold at both corners, cell counts in the run table
   * - An outline sized from the first synthesis reaches about 55.6% once scan flops, hold cells and clock buffers are placed.
     - minor
     - The outline is sized for the placed design (1,500 by 1,250 um).
     - utilization script
   * - A partition skew share of 0.25 ns is below the 270 to 330 ps that the tree builder reaches with gated branches.
     - minor
     - Skew is shared as 0.35 ns in the partition and 0.45 ns at the chip.
     - flat skew script at both corners
   * - The TX window held only if TXCLK's inverter was a balanced leaf of the TX registers' tree, and the plan did not place it.
     - minor
     - The inverter sits among the TX output registers as a leaf of ``tx_div_clk``'s tree.
     - lane table, TX launch margin at both corners
   * - Scan capture between clock domains was untimed in both modes (asynchronous in ``func``, SCAN_EN held high in ``shift``). Each domain's tree delays the core clock differently in capture, so Gray pointers, FIFO data and ring shadows raced on hold.
     - serious
     - SCAN_EN is left free in mode ``shift``, so these paths are timed with the core clock on every tree and get hold repair.
     - shift-mode timing at both corners in sign-off
   * - No minimum interval between samples was stated. Lowering the almost-empty threshold popped the backlog on consecutive cycles, which lost samples in the partition (one service slot in eight) and overflowed the TX queues.
     - serious
     - At least 10 core cycles separate ``smp_valid`` pulses, enforced in ``lane_reader``, and both thresholds are defined.
     - ``fifo`` run, thresholds changed in traffic
   * - After an overflow, H and V could be dropped on different RXCLK edges because each read pointer crosses separately, pairing H of one symbol with V of the next until a carrier reset.
     - serious
     - The lane makes one write decision for both FIFOs, both entries or neither.
     - ``fifo`` run, overflow on both lanes
   * - Follows from the minimum sample interval. At 10 cycles per sample the 96 samples before the first output gave too few cycles for the forward, multiply, inverse and copy passes.
     - plan change
     - The first output goes with the 100th sample after its block, and the latency is 291 samples instead of 287.
     - ``workload`` run, frame schedule of the specification
   * - The pattern register was planned on ``tx_div_clk``. Its 15 new sinks either break the fanout limit of 8 on a leaf or add leaves to the tree that sets TXCLK against the output registers, whose late launch margin is +0.300 ns at the slow corner. A mux ahead of the output registers would also make them changed registers, whose cones the ECO reroutes beside the pad nets.
     - serious
     - The pattern is made in the core domain, where ``word_q`` and the word index live. The TX output registers, their D nets, the ``tx_div_clk`` tree and the TXCLK inverter stay as released and are held while the ECO routes, and the new flops hang on two new core clock leaves in the north band.
     - lane table of release 1.1 at both corners beside release 1.0's; the ECO's splice, which writes wires only into nets that have none and stops if the scratch layout routed a held or kept net; ``frozen`` and the goal ``nets_rerouted`` in sign-off
   * - The queue counts of streams 2 and 3 change, so their cones are copied from the new synthesis. Those cones start at ``u_xpic_b/soft_valid``, so the copies would load the flop's own net again, release 1.0's buffer for the far load would be swept as dead, and the -0.128 ns setup miss of chip run 7 on four XPIC B select endpoints would return.
     - serious
     - Each copied cone reads the net that the replaced cone read, so release 1.0's ECO buffer and diode keep their loads. The patch keeps the hold cells that end a replaced cone and puts new loads that outnumber the lost ones behind a buffer, which mended every endpoint that failed in the first sign-off of the ECO. The ECO has no general timing repair after routing: an endpoint that failed there would stop the release at sign-off.
     - sign-off slack of release 1.1 in every mode and corner; the ECO record, which lists the nets that the copied cones read
   * - Each spare cluster holds a scan flop with tied inputs. The scan shift check stops unless every scan flop is in a chain, and holds the chip's chains to 2,217 to 2,219 cycles, which the new chained flops overrun.
     - serious
     - Spare cells carry the prefix ``spare_``, the scan check leaves out tied scan flops of that prefix and prints how many, and the chain lengths of release 1.1 are in the specification's scan table and the check's targets.
     - ``check-scan-shift`` on release 1.1, and ``scan-shift-spare-fault``, which must fail on an untied spare flop
   * - ``tx_pattern`` and ``tx_pattern_on`` run about 3 mm between the south and north bands. The ECO's router repairs no antenna, and long rerouted nets break the rule again, so both antenna checks would fail on the new GDS.
     - serious
     - Both nets get repeaters along the center band, and the ECO repairs antennas and routes again until the router's antenna check is clean, before fill.
     - ``antenna`` in the sign-off of release 1.1 and ``check-antenna-strict`` on its GDS
   * - A ``[frozen]`` table in the chip's configuration conflicts with rebuilding release 1.0: with the new RTL in ``design.json`` the start no longer rebuilds byte for byte, and with the old one the RTL, bench and gate checks judge the new layout against old RTL.
     - serious
     - The released RTL, scripts, ``design.json`` and chip configuration stay. The RTL and bench change is a patch in ``eco/`` that make applies to a copy, and ``signoff/jarrah_chip_eco.toml`` includes the chip's limits, names the patched design and holds ``[frozen]`` and the ECO's own goals.
     - ``make signoff`` from a clean checkout, which checks the rebuilt start against release 1.0's checksum and signs off release 1.1 with the ECO's configuration
   * - Release 1.1's make rules apply every ``eco/*.patch`` to a copy of ``rtl``, ``tb`` and ``design.json`` only. A release 1.2 patch placed beside it that changes the model stops release 1.1's stage, which has no model in its copy. One that changes only RTL and bench builds release 1.1 with the new count, so its routed chip no longer matches release 1.1's checksum and release 1.2's start check stops.
     - serious
     - Release 1.2's patch is in ``eco/release_1.2/``, which release 1.1's rules do not read. Its own rules copy the model and the vectors as well and apply release 1.1's patch and then its own. Release 1.1's rules and checksums stay as they are.
     - ``make signoff`` from a clean checkout, which rebuilds releases 1.0 and 1.1 byte for byte and then makes release 1.2
   * - A single spare NOR2 driving the twelve ``frame_count_q`` selects has a fanout of 12 against the limit of 8, and with an inverter in series adds about 0.9 to 1.0 ns at the slow corner behind ``header``. Those paths are the chip's tightest (+0.080 ns worst in release 1.1, and one extra load on ``word_index_q[0]`` once gave -0.562 ns on 32 endpoints).
     - serious
     - The inverter goes on ``pattern_request``, which changes only when a setting is taken. The AND is the north cluster's two ``a21o`` spares with B1 tied low, six selects each, so the header side gains one stage and only the ``frame_count_q`` selects leave the header net. The endpoints' slack is read from release 1.1's sign-off before mapping, and the change moves to a point of the cone that has the slack if it does not cover the stage.
     - the ECO record with the ``frame_count_q`` endpoints' slack before and after; ``slack`` and ``electrical`` in the sign-off of release 1.2 in every mode and corner
   * - The plan took the first frame after RST_N to be a data frame. A host can set ``tx_pattern`` before the TX domain leaves reset, as the released ``pattern`` run does, and the first frames are then training frames, so a model written from the plan numbers the first data frame wrongly.
     - minor
     - The first data frame after RST_N carries ``frame_count`` 0 whether or not training frames come first.
     - ``pattern`` run of release 1.2, where ``tx_pattern`` is written while CORE_CLK stands after RST_N and the first data frame after the training frames must carry 0; the model's self-test of release 1.2
