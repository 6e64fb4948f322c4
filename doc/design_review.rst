=============
Design review
=============

Before design work began, the plan was checked by working concrete cases through it. Each fault below
was shown with a failing case and fixed in the plan. The next four rows come from a second review, and
the next eight from the reviews of the plans for the training frames with the spare cells and for the
data-frame numbering. The last six are faults found in the design or its checks after RTL freeze, each
with the test that now covers it.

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
     - None, because the difference is the pad's own. It is carried in the capture margin and reported beside the spread, and the spread is taken over both transitions (last row).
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
     - The pattern is made in the core domain, where ``word_q`` and the word index live, so the TX output registers, their D nets, the ``tx_div_clk`` tree and the TXCLK inverter serve both kinds of frame, and the pattern flops hang on the core clock tree.
     - lane table, TX launch margins at both corners
   * - The queue counts of streams 2 and 3 change, so their cones are copied from the new synthesis. Those cones start at ``u_xpic_b/soft_valid``, so the copies would load the flop's own net again, release 1.0's buffer for the far load would be swept as dead, and the -0.128 ns setup miss of chip run 7 on four XPIC B select endpoints would return.
     - serious
     - The chip is synthesized and laid out from RTL that holds the queue counts, so no cone is copied, and the chip flow repairs the XPIC B select endpoints with every other path.
     - sign-off slack of the chip in every mode and corner
   * - Each spare cluster holds a scan flop with tied inputs. The scan shift check stops unless every scan flop is in a chain, and holds the chip's chains to the lengths of the balanced stitching, which chained spare flops would overrun.
     - serious
     - Spare cells carry the prefix ``spare_`` and are placed after the chains are stitched. The scan check leaves out tied scan flops of that prefix and prints how many, and holds the chains to the lengths in the specification's section Test.
     - ``check-scan-shift``, and ``check-scan-spare-fault``, which must fail on an untied spare flop
   * - ``tx_pattern`` and ``tx_pattern_on`` run about 3 mm between the south and north bands. The ECO's router repairs no antenna, and long rerouted nets break the rule again, so both antenna checks would fail on the new GDS.
     - serious
     - Both nets are placed, buffered and routed by the chip flow with every other net, and its routing stages repair antennas before fill.
     - ``antenna`` in the chip's sign-off and ``check-antenna-strict`` on its GDS
   * - A ``[frozen]`` table in the chip's configuration conflicts with rebuilding release 1.0: with the new RTL in ``design.json`` the start no longer rebuilds byte for byte, and with the old one the RTL, bench and gate checks judge the new layout against old RTL.
     - serious
     - The RTL and bench hold the change. The chip is laid out from them and judged by its own configuration, which has no ``[frozen]`` table, and the ECO configurations stay under ``eco/`` outside the build.
     - ``make signoff`` from a clean checkout, which builds and signs off the partition and the chip
   * - Release 1.1's make rules apply every ``eco/*.patch`` to a copy of ``rtl``, ``tb`` and ``design.json`` only. A release 1.2 patch placed beside it that changes the model stops release 1.1's stage, which has no model in its copy. One that changes only RTL and bench builds release 1.1 with the new count, so its routed chip no longer matches release 1.1's checksum and release 1.2's start check stops.
     - serious
     - The RTL, model, bench and vectors hold both changes, and the build applies no patch. The patches and their rules stay under ``eco/`` outside the build.
     - ``make signoff`` from a clean checkout, which builds and signs off the partition and the chip
   * - A single spare NOR2 driving the twelve ``frame_count_q`` selects has a fanout of 12 against the limit of 8, and with an inverter in series adds about 0.9 to 1.0 ns at the slow corner behind ``header``. Those paths are the chip's tightest (+0.080 ns worst in release 1.1, and one extra load on ``word_index_q[0]`` once gave -0.562 ns on 32 endpoints).
     - serious
     - The enable is synthesized with the rest of ``tx_formatter``, so the chip flow sizes and buffers it within the fanout limit and repairs the ``frame_count_q`` paths with every other path.
     - ``slack`` and ``electrical`` in the chip's sign-off in every mode and corner
   * - The plan took the first frame after RST_N to be a data frame. A host can set ``tx_pattern`` before the TX domain leaves reset, as the released ``pattern`` run does, and the first frames are then training frames, so a model written from the plan numbers the first data frame wrongly.
     - minor
     - The first data frame after RST_N carries ``frame_count`` 0 whether or not training frames come first.
     - ``pattern`` run, where ``tx_pattern`` is written while CORE_CLK stands after RST_N and the first data frame after the training frames must carry 0, and the model's self-test
   * - When the last error of a block (output 191) returns late, errors of the next block queue behind it in ``eq_port``, which raised ``errors_done`` only once its error queue was empty. The update decision then came too late for ``E(n-1)`` and ``U(n-1)`` to fit, and the update was skipped and ``update_skipped`` set, with every error inside the 32 cycles that the port allows.
     - serious
     - ``eq_port`` raises ``errors_done`` once the queued writes up to and including the block's last error are done, or that output is passed over, so errors of the next block no longer delay the decision.
     - ``check-late-error``, a partition bench that returns every block's last error 32 cycles late and checks the outputs and that ``update_skipped`` stays clear, also an extra bench of the partition's sign-off
   * - The ring samples status asynchronously at its update edge. ``block_count`` counted in binary, so a step that changed several bits could read as neither its old nor its new value, and ``tap_rd`` changed in the cycle in which ``tap_busy`` cleared, so a read could show ``tap_busy`` clear with a torn tap.
     - serious
     - ``block_count`` reads in Gray code, and ``tap_rd`` settles one core cycle before ``tap_busy`` clears. Two assertions in ``fde_stream`` check both, and they fire on the RTL before the fix in 12 of 12 bench runs.
     - the status assertions in every bench run, and the status crossing in the partition's sign-off
   * - ``make signoff`` passed with a failing scan flush. The check's verdict line ended in ``, FAIL (chain N)``, which the gate's search for ``: FAIL`` missed, its fallback line went to the screen and not to the log, and the gate ignored the exit status of the own checks.
     - serious
     - The verdict line reads ``scan-shift BLOCK: FAIL (...)``, the fallback line goes into the log, and the gate, ``make signoff-gate``, also fails when the own checks end with a non-zero status.
     - ``make signoff-gate`` at the end of every ``make signoff``
   * - The RX lane spread was judged per transition direction, so a beat that carries a rising and a falling input passed although its arrivals at the capture flops differ by the input pad's rise-to-fall difference, about 0.62 ns at the slow corner.
     - serious
     - The spread is taken over the six inputs with both transitions. The slow corner misses 0.4 ns because the input pad's falling output is slower than its rising one, and no route can make up for that, so the miss stands in ``signoff/pending`` with its figure.
     - ``check-lane-table`` at both corners, and the pending row of the miss
   * - The chip's TopMetal2 ring lines (10 um wide) stood 3.0 um apart and its TopMetal2 strap pairs (6 um wide) 4.0 um apart, over runs of the core's width, against the kit's rule TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50 um): 65 markers. The sign-off's DRC leaves the rule out, and the kit's deck, which holds it among its recommended rules, reports nothing on a pair that breaks it.
     - serious
     - The ring and the TopMetal2 strap pairs stand 5.0 um apart. An own deck measures the rule with transparent edges.
     - ``check-tm2-wide-space`` on both levels' GDS among the own checks, and the deck on planted pairs in CI
   * - With the reset of the TX queue overflow bits removed from ``chip_config``, every bench run passed: no run read the status after a reset before a ``status_clear`` while one of those bits was set, and they start at 0 in every run that does not start from random register values.
     - minor
     - The ``reset_min`` run, which starts from random register values, reads the status right after its first RST_N and wants every sticky bit at 0.
     - ``reset_min`` run, which fails with the reset removed (chip bit 8 reads 1)
