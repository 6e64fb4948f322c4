=======
Mutants
=======

The tool's proofs tried again (b3945e9)
---------------------------------------

``signoff run signoff/jarrah_chip.toml --only lock,design,bench,mutants -j 4`` of signoff 1.6d, run again
on the bench and RTL of b3945e9, as every 'tool:' row is tried again before a release, took 766 s for the
mutants item. It drew the same 50 mutants with the same verdicts, and the same seven control survivors
(90, 91, 92, 93, 94, 98 and 100). The tool's line::

   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

All 55 proof command lines still carry ``prlimit --cpu=20``, so the pending row keeps its 'tool:' reason.
The draw over all modules passes. The top-layer row was tried again by the release run (see the run
record Release 1.0).

The tool's proofs tried again (d089ca9)
---------------------------------------

``signoff run signoff/jarrah_chip.toml --only lock,design,bench,mutants -j 4`` of signoff 1.6d on the
bench and RTL of d089ca9 (RTL unchanged since 0920ce5), run again as a 'tool:' row asks, in 750 s for the
mutants item. The same 50 mutants were drawn with the same verdicts; the tool's line::

   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

All 55 proof command lines (``mutants/proofs/proofN.log.cmd``) still carry ``prlimit --cpu=20``, so the
pending row keeps its 'tool:' reason. The draw over all modules passes (26 of 30).

Fill cut after a late CORE_CLK (df9b0f0)
----------------------------------------

``signoff run signoff/jarrah_chip.toml --only lock,design,bench,mutants -j 4`` on the bench of ab09b96
(RTL unchanged since 0920ce5) drew the same 50 mutants. The tool's lines::

   fail pending/all: nothing fails under the pending row jarrah_chip:mutants:all: remove the row
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The draw over all modules now passes with 26 of 30 (bar 26), and its pending row was removed (df9b0f0).
The control draw stays at 13 of 20 (bar 14) with the same survivors. The partition's own mutants item
passes on the same bench (``--only lock,design,bench,mutants``, 2 of 2 items).

What caught mutant 24 (stream 0's core ``reset_sync`` first stage stuck at 1, so that this partition
leaves reset one core edge early): the ``ring_start`` run now ends ``test_core_stops`` with a fill that
the host sends while CORE_CLK stands after RST_N. CORE_CLK then runs for 60 edges and stops, a read
replaces the fill, and CORE_CLK starts again. Every partition leaves reset on the second core edge after
RST_N rises (Jarrah-FDE specification, section Resets), and with CORE_CLK standing at both update edges
every segment takes each configuration on the same core edge (interface specification, section
Protocol), so the four streams must cut the fill at the same tap RAM address. A bisection over the
addresses (eight reads of all four streams) finds each cut from the tap values. Without a mutant every
stream cuts at address 58; with mutant 24, stream 0 cuts at 59 and the run fails. The same run on the
tool's mutant netlist (``+signoff_mutant=N``, built as in ``mutants/bench0/build.log.cmd``) passes with
every other survivor, each of which cuts at 58 in every stream. The ``ring_start`` run takes 3.6 s, and
the twelve runs about 19 s together.

``signoff run signoff/jarrah_chip.toml --only lock,design,bench,mutants`` draws 30 mutants over all modules
and 20 more in control logic (default seed), and simulates each on the chip's bench, flattened and without
assertions. The RTL of c1ef025 rewrote three expressions (``bank_next`` in the block former,
``write_enable_q`` in the output port and ``write_enable`` in the engine). None of them is drawn, and the
survivors are the same mutants at the same places as in the last record. Another 8 were set aside by rule
and redrawn.

The run on the RTL of 29ea09f (``--only lock,design,bench,mutants``, after the lane reader's registered
level comparison) drew the same 50 mutants and gave the same verdicts, 25 of 30 and 13 of 20, with the same
survivors; some caught mutants are now named with another run. Mutant 19 (a lane reader output bit stuck
at 0) only moved down the file; the new comparison register was not drawn.

The run on the RTL of e91bb34 (three threads), with the pad trace added to the bench, again drew the same
50 mutants and gave the same verdicts. No better test was found for any survivor, so both scores stand.

The tool gives each proof 20 seconds of CPU (``prlimit --cpu=20`` in ``mutants/proofs/proofN.log.cmd``) on a
miter of about 240,000 cells, and the proof of every survivor ended there with an empty log. A run of
``--only lock,design,bench,mutants`` on the RTL of 749080b, in a scratch checkout whose configuration set
``patience = 10`` in place of 3, gave the proofs the same limit and every one of the 55 mutants drawn
(50 scored, 5 replaced) the same verdict, so the configuration's patience does not reach the proofs, and
it was left at 3.

Scores
------

The first two runs are on the RTL of c1ef025 with two threads. The earlier bench still loaded a distinct
tap into every bin in the ``workload`` and ``fixed`` runs, and the tool measured 51 s for its twelve runs
(``rtl_simulation_s``). The next bench measured 24 s, and 22 s on the RTL of e91bb34. The last column is
the bench of ab09b96, with the fill cut, on the RTL of 0920ce5.

.. list-table::
   :header-rows: 1

   * - draw
     - earlier bench
     - next bench
     - with the fill cut
     - bar
   * - all modules
     - 25 of 30
     - 25 of 30
     - 26 of 30
     - 26
   * - control logic
     - 13 of 20
     - 13 of 20
     - 13 of 20
     - 14

The tool's lines for the next bench::

   fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The shorter ``workload`` and ``fixed`` runs lost no mutant, and the line and branch coverage of the RTL
(``--only coverage``) is the same with the first two benches, 1,296 of 1,306 lines and 504 of 510
branches. Coverage with the fill cut is left to the release run of df9b0f0.

Caught mutants
--------------

The table gives the run that the tool names for each caught mutant in ``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - mutants
   * - ``creset_b``
     - 0, 3, 5, 7, 10 to 12, 14 to 19, 28 to 34, 95 to 97, 99, 101 to 103, 105 to 109
   * - ``limits``
     - 1, 27
   * - ``fifo``
     - 22
   * - ``fixed``
     - 13
   * - ``ring_start``
     - 23, 24, 104

Mutant 13 (bit 18 of stream 3's tap RAM output register stuck at 1) is now named with ``fixed``, in
which stream 3's fill has that bit clear. The earlier bench named ``ring_start`` for it, and ``review1``
where the table gives ``creset_b``.

Three mutants need runs written for them:

- 23 (``test_mode`` stuck at 0 on the select of lane B's odd-beat clock mux). With TEST_MODE high and
  CORE_CLK at 40 ns, the bench raises RXFRAME_B for one cycle inside the tester's input window, 15 ns after
  a rising edge. Both capture flops take the rising edge, so the pulse reads as a misplaced frame and no
  symbol forms. With the mutant the odd-beat flop samples on the falling edge, a symbol is written into
  lane B's FIFOs, and ``almost_full_b`` (``fifo_af_b`` = 0 flags any write) reads 1 after test mode.
- 104 (a new tap command does not clear ``read_issued_q``). The bench sends a tap read to every stream,
  stops CORE_CLK on the third core edge after the update edge, and shifts a write command through the
  ring while CORE_CLK stands. When CORE_CLK starts, the read is issued and the write replaces it two
  cycles later. With the mutant, stream 0 never serves a command again, and the read-back of the written
  bin shows ``tap_busy`` set and the old ``tap_rd``.
- 24 (stream 0's core ``reset_sync`` first stage stuck at 1): the fill cut after a late CORE_CLK, in the
  first section above.

Survivors
---------

Each survivor was traced through the RTL against the stimulus that the specifications allow, and none
was found to change a pad-level output. Mutant 24 stood in this table until the bench of ab09b96
caught it; its row is kept below for the record. The tool's proofs did not decide them, so they stay
survivors. Of our own, mutant 98 was proved equivalent at the ports of its module, mutant 94 at the
ports of the sequencer and the multiplier together, mutant 90 at the ports of the chip's
configuration segment and mutant 91 at the ports and macro pins of the partition behind the chip's lane
reader (section Own proofs of mutants 98, 94, 90 and 91); for the others no proof of our own was run.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no pad-level test shows it
   * - 9
     - ``read_pending_q`` of ``u_stream2``'s output port stuck at 0
     - the flag is set by a fetch in slot 6 and cleared by its capture 5 cycles later, so it is always
       clear at the next fetch decision, 8 cycles after the first
   * - 20
     - bit 1 of 192 inverted in ``192 - count_q`` (skip rule)
     - R reads 2 too high, which adds 20 cycles to the available time. The decision comes at most about
       45 cycles after the 99th sample of the frame (error return and service slot), so at any spacing of
       10 cycles or more the margin 10R + 1 - 828 - i is at least 58 cycles, and the 20 never change it
   * - 21
     - ``config_q[52]`` of ``u_stream1`` inverted at the flop output
     - the bit (``tap_wr_q[11]``) then toggles every cycle, and the tap command logic takes it exactly
       2 cycles after every load, so it reads the loaded value. Loads in two consecutive cycles, which
       need two update edges while CORE_CLK stands, latch the inverted bit once, but the second command
       then writes the right value to the same address
   * - 24
     - ``u_stream0`` core ``reset_sync`` first stage stuck at 1
     - the partition leaves reset one edge early while ``srst`` still holds its core logic, so only its
       configuration copy and tap command logic start one cycle before those of the other partitions.
       That matters only for an update pending at that moment, and no traffic flows then. See the
       trial with a stopped core clock below. Caught since ab09b96: a fill pending at that moment runs
       one cycle longer in stream 0, which the fill cut shows
   * - 25
     - ``u_stream2`` update synchronizer first stage inverted at its output
     - it adds one configuration strobe as the core domain leaves reset. The shadow then holds its reset
       value, or, after an update while CORE_CLK stood, the image that the regular strobe loads one cycle
       later, and a repeated tap command gives the same result. See the trial with a stopped core
       clock below
   * - 90
     - chip ``core_toggle_q`` never reset
     - the flop still takes the synchronizer's output, which the core domain's reset holds at 0, and
       that reset lasts two core edges after RST_N rises, so the old value is gone before a strobe can
       follow from it. Only in test mode, where RST_N bypasses the reset synchronizers, can the reset
       end without a core edge, and the extra strobe then copies a shadow that RST_N has also set to the
       reset configuration. ``make check-survivor-proof`` proves it equivalent at the ports of
       ``chip_config`` with both clocks free (section Own proofs of mutants 98, 94, 90 and 91)
   * - 91
     - ``sample_q_q`` loads when ``smp_valid`` is low
     - the lane reader changes ``smp_i`` and ``smp_q`` only with ``smp_valid``, so the register holds
       the new sample one cycle later, and the input ring write reads it two or more cycles later. ``make
       check-survivor-proof`` proves it equivalent at the partition's ports and macro pins behind the
       chip's lane reader (section Own proofs of mutants 98, 94, 90 and 91)
   * - 92
     - ``srst`` ignored by ``gradient_valid_q``
     - the stray write comes in the second cycle of an ``srst`` of at least 6 cycles, and M rewrites the
       gradient half before any U reads it
   * - 94
     - ``srst`` ignored by ``multiply_start_q``
     - the stray start comes in the second cycle of an ``srst`` of at least 6 cycles and finds the
       multiplier in reset. ``make check-survivor-proof`` proves it equivalent at the ports of
       ``frame_sequencer`` and ``bin_multiplier`` together (section Own proofs of mutants 98, 94, 90 and 91)
   * - 98
     - ``srst`` ignored by ``errors_ready_q``
     - the flag is read only in the wait for errors, and the first frame after ``srst`` clears it before
       the sequencer gets there. The tool's proof ended with ``Property proved`` in 0.19 s on the RTL of
       be69310 and is undecided on this RTL. ``make check-survivor-proof`` proves it equivalent at the
       ports of ``frame_sequencer`` (section Own proofs of mutants 98, 94, 90 and 91)
   * - 93, 100
     - update pass reports its end early
     - the sequencer only returns to idle sooner. No frame starts before the next block is complete, which
       the skip rule keeps at least 74 cycles after the pass ends, and tap commands wait for the update
       pass's own busy signal, which the mutants leave alone

Own proofs of mutants 98, 94, 90 and 91
---------------------------------------

``make check-survivor-proof`` (tools/survivors.mk) writes changed copies of the RTL modules
(tools/survivors/mutate.py), builds a miter of each with Yosys and decides it with ABC (a signal
correspondence pass, then ``dprove``; tools/survivors/prove.py). In every miter every input is free in
every cycle after a first cycle with ``rst_n`` low, and registers without a reset start at 0 in both
copies. The proofs therefore start both copies from one and the same state, as a mutant and the design
would start on one chip, but not from every power-up state; other states of those registers are covered
only as far as the free inputs reach them. Conditions on the inputs are written as logic in the miter, so
that the engine sees one output.

- Mutant 98 (in a ``sync_reset`` cycle ``errors_ready_q`` takes the value of the functional branch, as
  the tool's line describes it): all 36 output bits of ``frame_sequencer`` are equal in every cycle.
  Equivalent in under a second.
- Mutant 94, in two parts. First, the sequencer with the change (in a ``sync_reset`` cycle
  ``multiply_start_q`` takes the value of the functional branch, 1 after ``engine_done`` in FORWARD)
  gives the same outputs as the RTL, but that ``multiply_start`` may differ in a cycle with ``sync_reset``
  high, when a rising ``sync_reset`` stays high for at least one more cycle. ``srst`` lasts at least
  6 core cycles after RST_N and 8 after a carrier reset (Jarrah-FDE specification, section Minimum
  lengths), and the partition registers it once. Second, two copies of ``bin_multiplier`` whose starts
  may differ only in a cycle with ``sync_reset`` high give equal outputs in every cycle. Each copy has its
  own clock gate, modelled on the single clock as the gate cell acts: a block on ``gated_clk`` loads only
  when the copy's own ``busy`` or ``test_enable`` was high in the cycle before the edge, as in
  ``fde_stream``. ``multiply_start`` drives only the multiplier, so every other net of the partition sees
  the same values with and without the mutant. Both parts are equivalent in about 6 s.
- Mutant 90 (``core_toggle_q`` of the chip's ring segment has no reset, so it takes the synchronizer's
  output on every core edge, in reset too; in the tool's netlist its reset pin is held high): all outputs
  of ``chip_config`` are equal in every step. This miter runs on both clocks: CORE_CLK, RING_CLK at its
  pad, RST_N and every input are free at every step of the proof's global clock, so the two clocks have
  any edges in any order, and TEST_MODE keeps the value of the first step. The chip's reset synchronizers
  (``reset_sync``, bypassed in test mode) and its ring clock selection (CORE_CLK in test mode) stand in
  front, as in ``clock_ctrl``. A ``core_toggle_q`` of 1 when a reset begins, which the mutant keeps
  without a core edge, is reached after an odd number of updates. Equivalent in about 11 s.
- Mutant 91 (stream 0's ``sample_q_q`` loads when ``smp_valid`` is low; ``sample_i_q`` still loads when
  it is high): the whole partition, with and without the change. tools/survivors/open_partition.py writes
  copies of ``fde_stream`` whose SRAM macros are cut out: what the wrappers drive into a macro leaves on a
  new port, and the macro's read data comes in on another. Both copies get the same read data, and the
  miter compares what each drives into its macros as a macro reads it (enables always, an address with
  its enable, write data with its write enable and bit mask), and the partition's ports. As long as the
  two write the same words, two macros would hold the same contents and give the same read data, so
  shared read data stands for them. In front stand the chip's ``clock_ctrl`` (reset synchronizers, ring
  clock selection, ``srst``) and lane A's ``lane_reader``, which drives the samples; both clocks, RST_N,
  the carrier reset bit, FIFO levels and data, errors, ring and scan inputs are free at every step, and
  the kit's clock gate and clock multiplexer are written from their functions (tools/survivors/cells.sv).
  Equivalent in about 4.5 minutes; the signal correspondence pass merges the two copies down to 112
  registers, on which ``dprove`` finds an invariant.

Every proof has a counterpart that must find a difference, or the check fails: a planted change that the
ports show (``begin_frame`` no longer clears ``errors_ready_q``: a difference at frame 10; start wins
over ``sync_reset`` in the multiplier's pass control: frame 2), mutant 94's sequencer with one-cycle
``sync_reset`` pulses allowed (frame 3), which shows that the length of ``srst`` is what hides the mutant,
and mutant 90 with the ring clock taken from its pad in test mode too (frame 10), which shows that test
mode's clock selection is what hides that one: a ring update between RST_N and the first core edge would
then let the extra strobe copy it early. A planted change in the ring segment (the shadow copied on every
edge with the synchronized toggle high) shows at frame 10 as well. For 91, the partition with ``sample_q_q``
loading ``smp_i`` shows at frame 26, and mutant 91 with stream 0's samples from free inputs in place of the
lane reader shows at frame 26 too: the lane reader, which changes ``smp_q`` only with ``smp_valid`` and
pops at most once in ten cycles, is what hides it.
With Yosys off the path every verdict is undecided and the check fails. The proofs ran on the RTL of
0920ce5, unchanged since, in the working tree before the commits that changed the check; 4 minutes 42 s
for all twelve, with the three partition proofs side by side.

Mutant 98's proof was first written for SymbiYosys (``abc pdr``), which also proved it in under a
second. The same engine on the multiplier miter of mutant 94 ran for minutes without a verdict: with the
conditions on the inputs written as assumptions, the signal correspondence pass cannot merge the two
copies' datapath registers, which are equal only on the assumed inputs. Written as logic, the pass merges
them and the rest is small. An earlier trial for 94, a miter of the sequencer and ``bin_multiplier`` in
both copies with SymbiYosys ``abc pdr``, ran for 15 minutes without a verdict and was stopped.

What stays unproved: 92 (a stray gradient write in the second cycle of ``srst``) acts through a bank, and
its proof would need the bank's contents, which the partition miter leaves out (the stray write itself
differs at the macro pins); 93 and 100 rest on the sample spacing and the skip rule over a whole frame.
A trial for 93 in the partition miter (``lms_update`` giving ``done`` high in every cycle, the rest as for
91) ran ``dprove`` for 50 minutes, the proof's time-out, without a verdict, and so did one for 100
(``done_q`` set by every bin that leaves the pipeline), stopped at 50 minutes still in the register
correspondence; neither is part of the check.
For 92, 93 and 100 the tracing in the table above stands, without a proof.

The tool's proofs have a CPU limit of 20 s each (``prlimit --cpu=20`` in every
``mutants/proofs/proofN.log.cmd``). A run of signoff 1.6d with ``patience = 10`` in a scratch checkout of
df9b0f0 wrote the same limit into all 38 proof command lines that it reached before it was stopped,
although the tool's overview says that patience multiplies every tool's time-out. The control row of
``signoff/pending`` therefore starts with ``tool:``.

Pad traces
----------

With ``+pad_trace`` the bench prints every change of TXCLK, TXDATA, TXVALID, RING_DOUT and SCAN_OUT
with its time. Each of the twelve survivors was run in each of the twelve runs with the trace, on the
tool's mutant bench with the command line of ``mutants/runs/N.log.cmd`` and ``+pad_trace`` added, and
compared with the same run without a mutant (``+signoff_mutant=150``). All 144 traces are identical to
their reference, and all 156 runs pass, so no cycle of the present runs, checked or not, tells a survivor
apart at the pads.

Directed trials for 92, 93 and 100
----------------------------------

A trial build of the chip bench on the RTL of 1fa204f, which is not one of the bench's builds and was
not kept, took copies of ``bin_multiplier``, ``lms_update`` and ``frame_sequencer`` in which a plusarg
switches on each change in its own stream, and display-only probes mark the state that the change
alters. The bench itself was not changed. Each of the twelve runs was simulated with ``+pad_trace``
without a change and with each of the three, and ``limits`` also with seeds 1 to 60. Every run passed.

Mutant 92 needs a carrier reset that begins in a cycle in which stream 0's multiplier has a gradient
pair due (``valid_q[8]`` with an odd ``write_position``). The ``limits`` run resets carrier A in the
middle of M with a random offset of up to 6 samples, and with 29 of the 60 seeds the reset begins in
such a cycle. The mutant then writes the pair in the second cycle of ``srst``, as the probe showed for
seed 12 (bank 0, address 0xC5). The stray pairs of those seeds fell in both gradient halves and in all
four banks. For 14 of the seeds the pad traces with the change were identical to those without, and
so were those of the tool's own mutant netlist of the draw below for the same seeds
(``+signoff_mutant`` 92 and 100 against 150). The stray word is never read. After ``srst`` the first
frame's M writes all 128 pairs of half 0 and the second frame's M all of half 1, and the first U
after the reset runs in the second frame and reads half 0. Every word that a U reads has therefore
been written again since the reset, whatever the timing of the reset, so no case can show the mutant
and none was added.

Mutants 93 and 100 change only the cycle in which the sequencer leaves UPDATE, and that state only
holds back ``begin_frame``. The status that the ring samples (``update_skipped``, ``block_count``,
``tap_busy``, ``tap_rd``) depends on the state only through ``begin_frame``, and tap commands wait
for the pass's own ``busy``. The tap read in ``limits`` is taken about 1.6 us before stream 1 (mutant
100) ends U(0), and the status that this update loads leaves on RING_DOUT in the next transfer. Its
trace was identical with each change. A difference therefore needs a frame to start during the
design's UPDATE. In all 218 update passes of the twelve runs, the sequencer left UPDATE exactly
819 cycles after its decision to start E, against the 828 that the skip rule reserves. The rule
starts E only if 828 + i ≤ 10R + 1, and the R samples still missing need at least 10R - i cycles
from the decision at the interface's minimum spacing of 10 cycles. The next frame therefore starts at
least 7 cycles after the pass has ended under any legal stimulus, and 7 cycles more than the rule's
margin at the decision. The smallest margin at a decision in the bench was 83 cycles, which gives 90
at the minimum spacing. The closest frame start measured was 115 cycles after the pass (``fifo``,
where a lowered ``fifo_ae`` drains a backlog at the minimum spacing), and 184 at the nominal spacing
of 11 cycles. No case was added.

The draw was run again on the unchanged bench (``signoff run signoff/jarrah_chip.toml --only
lock,design,bench,mutants -j 4``, 673 s for the mutants item) and gave the same verdicts::

   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

92, 93 and 100 stay survivors, and ``mutants:control`` stays open at 13 of 20 (bar 14).

Stopped core clock after RST_N
------------------------------

Mutants 24 and 25 act only on a configuration that is waiting as the partition's core domain leaves
reset, which needs an update while CORE_CLK stands after RST_N. A trial run, which is not one of the
bench's twelve and was not kept, released RST_N with CORE_CLK stopped, sent a tap write to bin 33 of
every stream, ran CORE_CLK for N edges and stopped it, sent a read of bin 33, started CORE_CLK and read
``tap_rd`` back. The same was done with a fill in place of the write.

.. list-table::
   :header-rows: 1

   * - N
     - without a mutant
     - 24 (stream 0)
     - 25 (stream 2)
   * - 0, 1
     - neither command runs
     - same
     - the read runs, the write is lost
   * - 2
     - neither command runs
     - the read runs, the write is lost
     - the read runs, the write is lost
   * - 3
     - the read runs, the write is lost
     - same
     - same
   * - 4
     - the read runs, the write is lost
     - the write, then the read
     - same
   * - 5 to 9
     - the write, then the read
     - same
     - same

With the fill, 24 differs only at N = 2 and 25 at N = 0 to 2, in the same way. From N = 3 on, the read
replaces the fill before it reaches bin 33 in every case, as the interface specification allows. That
trial read bin 33 only, not the address at which the fill was cut, which is where the fill cut of
ab09b96 looks.

The mutants differ only where the design itself drops an update. The update toggle changes twice before
the first change has crossed, so the core domain copies the later image once or not at all. The interface
specification gave the spacing of updates in RING_CLK cycles alone, so for N up to 4 the design did not meet
its sentence "Every update with a non-zero ``tap_cmd`` starts a command" (section Tap commands). Its
section Protocol now also asks for 5 core edges between update edges, and states the merge. The cases
above then lie outside the interface, and no check was written for them.

Not done
--------

Checks on the partition ports inside the chip bench would need a ``bind`` or hierarchical references into
``dut``, which the design check rejects (``bench/inside``). The mutants are simulated on a flattened
netlist without assertions, so assertions in the RTL catch none. A bench of its own for ``fde_stream``,
which could drive the partition ports outside the chip's timing (for 20, 91, 93 and 100), has not been
written. It would count for the partition's own draw only.

The draw over all modules passes at 26 of 30 since ab09b96. No kill was found in the control draw, so
``mutants:control`` stays open at 13 of 20 (bar 14), in ``signoff/pending``.

Release 1.1
-----------

The sign-off of the patched design (``signoff run signoff/jarrah_chip_eco.toml --only
lock,design,bench,coverage,mutants`` with four jobs, on the patch of 21c6d20) draws the
same 50 mutants as release 1.0, because the draw falls in no line that the patch adds. The draw over all
modules catches 26 of 30 (bar 26), with survivors 9, 20, 21 and 25, and the control draw 13 of 20 (bar 14),
with the same seven survivors 90 to 94, 98 and 100. The pattern run, an extra bench of the same top, runs
in every mutant's simulation and catches none of them; no mutant lies in the training logic. Coverage is
98.7% of lines (1,319 of 1,336) and 98.3% of branches (516 of 525), the same with the twelve released
runs alone, because ``reset_min``'s random images already switch training on. The row
``jarrah_chip_eco:mutants:control`` in ``signoff/pending`` carries the control draw over with the same
reason as the released chip's.

Four hand-made changes of the training logic in the patched copy were each caught by the bench (a wrong
seed, counts not cleared in training, a switch one frame late, no restart at the seed); the last made the
pattern run read training word 0 as 0x4e83 where 0x0002 was due.
