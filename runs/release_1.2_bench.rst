=================
Release 1.2 bench
=================

Release 1.2 changes one condition of ``tx_formatter``: ``frame_count_q`` advances at a header only when
``pattern_request`` is low, so training frames leave the count and data frames are numbered without a
gap. The change is ``eco/release_1.2/release_1.2.patch``, applied after release 1.1's patch to a copy of
``rtl``, ``tb``, ``model``, ``tests`` and ``design.json`` in ``build/jarrah_chip_metal_eco/src`` (``make
eco12-source``). It holds the RTL condition, the model (``TxFormatter`` no longer counts training frames),
the model's self-test and the bench. The vector files are unchanged, and the patched model regenerates
them identically (``make eco12-model``, 22 passed).

The output lane monitor now checks every data header against the numbering rule: 0 for the first data
frame after RST_N, whether or not training frames came first, and otherwise the last data frame's count
plus one, modulo 4,096. Training words are compared with the model's words as in release 1.1. The
``pattern`` run adds, beside its ten long stretches and its resets:

- a set and a clear two RING_CLK cycles apart, held so that they give exactly one and exactly two
  training frames (positions 2 to 7 of a frame give one, the others two),
- a clear and a set two RING_CLK cycles apart, which leave exactly one and exactly two data frames between
  two stretches (the ring host's second update now takes ``quick_bit`` as bit 31),
- a stretch that starts after data frame 4,095, whose next data frame must be 0,
- a check that the first data frame after RST_N during training, and the first one after training set while
  CORE_CLK stood after RST_N (before the TX domain left reset), carry 0.

The run grew from 355 us to 669 us of simulated time and from 1.1 s to 2.2 s.


The 1.2 bench on release 1.1's design
-------------------------------------

The bench of release 1.2 was built on release 1.1's RTL (the copy that release 1.1's patch gives) with the
verilator command line of the sign-off bench, and the ``pattern`` run (``+test=pattern +seed=14``) failed
on the count, first at the end of the first training stretch::

   64.441 us FAIL data frame counts 882, expected 661, the last data frame's 660 plus one (221 training frames between)
   209.299 us FAIL data frame counts 2874, expected 2873, the last data frame's 2872 plus one (1 training frames between)
   612.022 us FAIL data frame counts 220, expected 0, the last data frame's 4095 plus one (220 training frames between)
   757.133 us FAIL first data frame after RST_N counts 439, expected 0 (439 training frames before it)
   757.817 us checks 164759 failures 16
   BENCH FAIL

Every stretch that ends in a data frame fails once (14), and so do the checks for the stretch after data
frame 4,095 and for training from before the TX domain left reset.


The 1.2 bench on release 1.2's design
-------------------------------------

On the patched copy the ``pattern`` run passes::

   523.013 us data frame 0 follows 220 training frames and data frame 4095
   668.124 us data frame 0 follows 439 training frames and data frame -1
   668.807 us 4559 data frames numbered, 3 of them first after RST_N, 14 training stretches ended by data
   668.807 us checks 143951 failures 0
   BENCH PASS

``signoff run signoff/jarrah_chip_metal_eco.toml --only lock,design,bench,coverage,mutants -j 4`` judged
the release 1.2 design (bench, coverage and mutants with the ``pattern`` run as the extra bench). The
twelve released runs are unchanged and pass. The tool's lines::

   PASS  bench        18 of 18 items passed, 263 s
   PASS  coverage     3 of 3 items passed, 267 s
   OPEN  mutants      1 of 2 items passed, 907 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); ... [open: tool: ...]
   SIGNOFF PARTIAL jarrah_chip_metal_eco (not signed off): 4 passed; open: mutants; not run: ...

The first run, before the pending row below, ended ``SIGNOFF FAIL`` on the same control figure. Both took
about 15 minutes on four threads, bench and coverage side by side. The benches of releases 1.0 and 1.1
(``--only lock,design,bench``, two threads each) still pass, in 82 and 83 s, and the model's self-test of
the main tree passes (21 tests).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 design, 1.1 bench
     - release 1.1 design, 1.2 bench
     - release 1.2 design, 1.2 bench
   * - ``pattern`` run
     - BENCH PASS, 74,446 checks
     - BENCH FAIL, 16 of 164,759 checks
     - BENCH PASS, 143,951 checks
   * - data frames numbered in the ``pattern`` run
     - checked with release 1.1's rule
     - 5,783
     - 4,559
   * - lines, branches
     - 98.7%, 98.3%
     - not run
     - 98.7%, 98.3%
   * - mutants, all modules
     - 26 of 30
     - not run
     - 26 of 30
   * - mutants, control logic
     - 13 of 20
     - not run
     - 13 of 20

The uncovered points are the nine of release 1.1, in the same statements. The mutant draw is release 1.1's
50 mutants with the same verdicts and the same caught runs. The changed condition is not drawn, and the
only mutant in ``tx_formatter`` (16, a bit of ``head_q``) is caught by ``fixed`` as before.


Survivors
---------

The control survivors are release 1.1's seven (90, 91, 92, 93, 94, 98 and 100), all in modules that
release 1.2 leaves alone. Their proof command lines again carry ``prlimit --cpu=20`` and their proof logs
are empty, so the tool decides none of them, and ``signoff/pending`` gains a ``tool:`` row for
``jarrah_chip_metal_eco:mutants:control`` like release 1.1's. ``make check-survivor-proof`` now also
proves mutant 90 in the chip segment as release 1.1's patch leaves it (``tx_pattern_on`` in,
``tx_pattern`` out), on release 1.2's copy, with the ring-clock and planted counterparts::

   m90-pattern: EQUIVALENT (wanted EQUIVALENT)
   m90-pattern-ring-pad-clock: DIFFERENT (frame 10) (wanted DIFFERENT)
   planted90-pattern: DIFFERENT (frame 10) (wanted DIFFERENT)
   survivor-proof: PASS (mutants 98, 94, 90 and 91 equivalent, 90 also in the patched segment; each counterpart found)

The check took 3.5 minutes.


Not run
-------

The gate-level runs of release 1.2 wait for its layout ECO. ``make ci`` was not run as a whole; its
sign-off and proof stages were run one by one as listed above. The ``pattern`` run does not compare the
sample words of its data frames with the model, because its lanes carry random symbols; the twelve
released runs compare every sample.
