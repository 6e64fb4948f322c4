=======
Mutants
=======

``signoff run signoff/jarrah_chip.toml --only mutants`` draws 30 mutants over all modules and 20 more in
control logic, and simulates each on the chip's bench, flattened and without assertions. The draw changed
when the lanes' odd-beat capture clock mux was added (be69310), so the figures below start from the run on
that RTL (default seed, four threads). The last two columns are runs with the present bench, on that RTL
and on the RTL of 40e7537, which gates SCAN_OUT with SCAN_EN.

.. list-table::
   :header-rows: 1

   * - draw
     - be69310, old bench
     - be69310, present bench
     - 40e7537, present bench
     - bar
   * - all modules
     - 24 of 30
     - 25 of 30
     - 25 of 30
     - 26
   * - control logic
     - 13 of 20
     - 14 of 20
     - 13 of 20
     - 14

Two survivors are now caught, both by the ``ring_start`` run:

- 23 (``test_mode`` stuck at 0 on the select of lane B's odd-beat clock mux). With TEST_MODE high and
  CORE_CLK at 40 ns, the bench raises RXFRAME_B for one cycle inside the tester's input window, 15 ns after
  a rising edge. Both capture flops take the rising edge, so the pulse reads as a misplaced frame and no
  symbol forms. With the mutant the odd-beat flop samples on the falling edge, a symbol is written into
  lane B's FIFOs, and ``almost_full_b`` (``fifo_af_b`` = 0 flags any write) reads 1 after test mode.
- 104 (a new tap command does not clear ``read_issued_q``). The bench sends a tap read to every stream,
  stops CORE_CLK on the third core edge after the update edge, once the configuration has been taken, and
  shifts a write command through the ring while CORE_CLK stands. When CORE_CLK starts, the read is issued
  and the write replaces it two cycles later. With the mutant stream 0's command logic never serves a
  command again, and the read-back of the written bin shows ``tap_busy`` set and the old ``tap_rd``.

The same run also releases RST_N with CORE_CLK stopped, fills the taps through the ring before CORE_CLK
starts and reads a filled bin back. It was written for survivor 25 and does not catch it (see below).

Mutant 98 (``srst`` ignored by the sequencer's ``errors_ready_q``) makes the difference in the control draw.
It is equivalent: the flag is read only in the wait for errors, and the first frame after ``srst`` clears
it before the sequencer can get there. Its proof ended in 0.19 s on the RTL of be69310 (``Property
proved``) and did not end within the proof's time limit on the RTL of 40e7537, in two runs, which leaves it
a survivor there::

   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Survivors
---------

Each remaining survivor was traced through the RTL, and none was found to change a pad-level output under
the stimulus that the specifications allow. The tool's proofs did not decide them and no proof of our own
was run, so they stay survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no pad-level test shows it
   * - 9
     - ``eq_port`` ``read_pending_q`` stuck at 0
     - a fetch is captured 5 cycles after it is issued, and the next service slot comes 8 cycles later
   * - 20
     - bit 1 of 192 inverted in ``192 - count_q`` (skip rule)
     - the decision comes about 20 cycles after sample 99 of the block, with 931 cycles available and about
       850 needed, so 20 more never change it
   * - 21
     - ``config_q[52]`` of ``u_stream1`` inverted at the flop output
     - the bit (``tap_wr_q[11]``) then toggles each cycle, and the tap command samples it exactly 2 cycles
       after every load
   * - 24
     - ``u_stream0`` core ``reset_sync`` first stage stuck at 1
     - the partition leaves reset one edge early, while ``srst`` still holds its core logic, so only a
       configuration is taken one cycle earlier
   * - 25
     - ``u_stream2`` update synchronizer first stage inverted at its output
     - it adds one configuration strobe as the core domain leaves reset, which loads the shadow that the
       following strobe loads as well, and every tap command is the same when repeated
   * - 90
     - chip ``core_toggle_q`` never reset
     - it adds the same kind of strobe after reset to the chip segment, whose shadow RST_N has reset, or
       which holds the image that the next strobe loads
   * - 91
     - ``sample_q_q`` loads when ``smp_valid`` is low
     - the lane reader changes ``smp_i`` and ``smp_q`` only with ``smp_valid``, and the ring write reads the
       register two cycles later
   * - 92, 94
     - ``srst`` ignored by ``gradient_valid_q`` and ``multiply_start_q``
     - the stray write or start comes in the second cycle of an ``srst`` of at least 6 cycles. The start
       finds the multiplier still in reset, and M rewrites the gradient half before U reads it
   * - 98
     - ``srst`` ignored by ``errors_ready_q``
     - equivalent, see above
   * - 93, 100
     - update pass ends early in the sequencer
     - the sequencer's own schedule check keeps every frame start at least 74 cycles after U ends, even at
       10 cycles per sample

Not done
--------

Checks on the partition ports inside the chip bench would need a ``bind`` or hierarchical references into
``dut``, which the design check rejects (``bench/inside``), and the mutants are simulated on a flattened
netlist without assertions, so assertions in the RTL catch none. A bench of its own for ``fde_stream`` that
drives the partition ports directly (for 91, 92 and 94) has not been written. It would count for the
partition's own draw only, because the chip's draw is simulated on the chip's bench.
