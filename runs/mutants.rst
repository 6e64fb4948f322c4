=======
Mutants
=======

``signoff run signoff/jarrah_chip.toml --only mutants`` was run twice on the chip's bench (default seed).
Both bars still fail, and the misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - after the ``limits`` run
     - bar
   * - all modules
     - 23 of 30
     - 25 of 30
     - 26
   * - control logic
     - 13 of 20
     - 13 of 20
     - 14

The first run left survivors 1 and 27 in the saturation of the bin product and of the gradient copy, which
no case drove to the negative limit. The ``limits`` case drives stream 0's products into both limits with
large flat taps and puts a tone on stream 2 whose block-0 bin lands just inside the copy's negative limit.
It also resets carrier A inside each of the F, M, I, E and U passes (with a step that rounds to zero, so the
expected outputs stay exact) and reads taps while U runs. Both survivors were caught then.

The remaining survivors were traced through the RTL. None was found to change a pad-level output under
legal stimulus, but no proof was run, so they are listed as survivors and not as equivalent.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no pad-level test shows it
   * - 9
     - ``eq_port`` ``read_pending_q`` stuck at 0
     - the pending read always clears three cycles before the next service slot
   * - 20
     - constant in ``192 - count_q`` (skip rule)
     - at the E/U decision 931 cycles are available against about 870 needed, so 20 more never matter
   * - 21
     - ``config_q[52]`` of ``u_stream1`` inverted
     - the inverted bit toggles each cycle and the tap command samples it at a fixed even cycle
   * - 23
     - core ``reset_sync`` first stage stuck at 1
     - the early release is covered by ``srst``, which holds the core for at least 6 more cycles
   * - 24
     - update synchronizer first stage inverted
     - it adds one copy of the reset values right after reset
   * - 90
     - chip ``core_toggle_q`` never reset
     - it is cleared during the reset synchronizer's two edges
   * - 91
     - sample input register loads when ``smp_valid`` is low
     - the lane reader holds ``smp_i`` between pops
   * - 92, 94
     - ``srst`` ignored by ``gradient_valid_q`` and ``multiply_start_q``
     - the stray write or start falls inside an ``srst`` of at least 8 cycles, and M rewrites that half
   * - 93, 100
     - update pass ends early
     - the sequencer's own timing check keeps every frame start after U ends
   * - 104
     - a tap read issued late loses its command
     - it needs a new command within 5 cycles of the delayed read, and commands are at least 321 ring cycles apart

Not done: a partition-level bench that drives the partition's ports directly (for 91, 92, 94 and 104), and a
proof of the survivors that look equivalent.
