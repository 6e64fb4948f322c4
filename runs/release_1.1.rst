===========
Release 1.1
===========

Release 1.1 is commit ff8c6c6: release 1.0 (b3945e9) with training frames on the output lane (the chip
segment's ``tx_pattern`` bit) and 335 spare cells in five clusters, made as an ECO on release 1.0's routed
chip. The partition is release 1.0's. Its release run is ``make signoff RECORD=--record`` from a clean
checkout of ff8c6c6, started at 18:36 on eight threads with a build folder that started empty and nothing
copied in, followed in the same checkout by ``signoff run --release`` on the partition and on the ECO
configuration, each with an ``--out`` folder of its own, and by ``make handoff``.

A first release commit of release 1.1, 13da982, missed the ECO's own goal of at most 800 rerouted nets;
its release run is kept below (First release run, 13da982). ff8c6c6 changes only the ECO's routing: the
patched nets are routed in a scratch layout read from DEF in which every other routed net is fixed, and
their wires are spliced into the chip (Release 1.1 ECO, ECO run 3).


How the run went
----------------

The run was one ``make signoff``, with nothing stopped and nothing run twice. It rebuilt the partition
and signed it off (19:09), rebuilt release 1.0's chip, checked its database against release 1.0's checksum,
made release 1.1's chip by ``make eco`` (19:52 to 20:06; all layouts in 1 hour 29 minutes, with the CI
of ff8c6c6 beside them), signed off the ECO configuration (20:06 to 20:55), and then ran the project's own
checks on release 1.1. ``signoff run --release`` ran on the partition (19:10 to 19:20) and on the ECO configuration
(from 20:55) beside them, and ``make handoff`` after it. Review row 17 is met by this run: one clean ``make
signoff`` rebuilt release 1.0's chip byte for byte and signed off release 1.1 with the ECO configuration.

A sign-off of ECO run 3 on a copy of the build ran beside the start of the release run; the kernel's
out-of-memory killer stopped that copy's sign-off process (it had been given the highest kill score) at
19:08, and nothing of the release run was stopped.


What the release holds
----------------------

The commit holds release 1.0's RTL, scripts, ``design.json`` and chip configuration unchanged, the ECO of
release 1.1 in ``eco/`` (the RTL and bench patch, the netlist patch, the four routing sessions, the spare
clusters, the start checksum and the make rules) with ``signoff/jarrah_chip_eco.toml``, and the hand-off
target, which writes the chip's views from release 1.1's routed chip. ``signoff/pending`` holds only the
two ``tool:`` rows under each chip configuration's name.


Layouts
-------

.. list-table::
   :header-rows: 1

   * - database
     - MD5
     - equal to
   * - partition ``fde_stream/final.odb``
     - ``32386899...``
     - partition run 6 and the release runs of b3945e9 and 13da982
   * - release 1.0's chip ``jarrah_chip/final.odb``
     - ``76128fc3...``
     - chip run 8 and the release runs of b3945e9 and 13da982; ``make eco`` checked it against
       ``eco/start.md5``
   * - release 1.1's chip ``jarrah_chip_eco/final.odb``
     - ``a190c6a5...``
     - ECO run 3 (its GDS too, ``3f904a74...``)


Verdicts
--------

The tool's verdicts, as they came::

   make signoff, partition (19:09):  SIGNOFF PASS fde_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, partition (19:20):     SIGNOFF PASS fde_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff, release 1.1 (20:54): SIGNOFF OPEN jarrah_chip_eco (not signed off): 29 passed; open: mutants, routing; not applicable: rebuilt, faults, record
   --release, release 1.1 (21:45):   SIGNOFF FAIL jarrah_chip_eco (not signed off): 30 passed; failed: mutants, routing; not applicable: rebuilt, faults

Release 1.1's chip is not signed off: SIGNOFF OPEN is not a pass. It is open only on the two ``tool:`` rows
of ``signoff/pending``, each with an own check standing in that passes (Own checks); under the release
bars, which let no item stay open, the same two items fail and ``record`` passes (30 checks):

- ``mutants``: the control draw, 13 of 20 caught (bar 14), carried over from release 1.0, with ``make
  check-survivor-proof`` standing in for four of the seven survivors.
- ``routing``: ``top_layer``, 56 port shapes on the bond pads' TopMetal2, carried over, with ``make
  check-top-layer`` standing in.

Every other check passed, among them ``frozen`` (no pin, pin order, outline or start cell changed),
``goals`` (706 cells added, at most 760; 139 removed, at most 160; 0 moved; 784 nets rerouted, at most
800), equivalence with the patched synthesis, the RTL bench with coverage, 24 of 24 gate-level runs,
slack, clocks, electrical, crossings, DRC (main rules and density, 2,961 s), LVS (23 of 23), antenna, IR
drop, power and ``levels``. Both ``tool:`` rows were tried again with the tool as it stands (signoff
1.6d); both behave as before. ``--record`` wrote the configuration's figures to ``runs/signoff.csv``.


Before and after
----------------

Release 1.0 is the release run of b3945e9; release 1.1 is the release run of ff8c6c6. Worst slack in ns,
setup including output ports, hold including output ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func, slow
     - +0.144
     - +0.080
     - +0.443
     - +0.399
   * - func, typical
     - +0.511
     - +0.515
     - +0.265
     - +0.260
   * - func, fast
     - +0.685
     - +0.688
     - +0.052
     - +0.053
   * - shift, slow
     - +1.403
     - +1.381
     - +0.205
     - +0.207
   * - shift, typical
     - +4.617
     - +4.615
     - +0.133
     - +0.141
   * - shift, fast
     - +6.161
     - +6.160
     - +0.053
     - +0.056

The worst setup path at the slow corner is now one of the patch's own, from the divider flop
``u_clock_ctrl/tx_div_q`` to the pattern register ``u_tx_formatter/prbs_q[11]`` (+0.080 ns), where the first
release run of release 1.1 had an XPIC path (+0.145 ns). ECO run 3 keeps the new cells' pins off the kept
wires of Metal1 and Metal2, which places them up to 121 um from their targets (30.3 um on average),
against 59.9 um at most in ECO run 2, so the pattern logic spreads further.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, moved, resized (``frozen``)
     - 
     - 706 (371 of the patch, 335 spares), 139, 0, 0
   * - nets rerouted (goal at most 800)
     - 
     - 784 (1,010 in the first release run)
   * - wire length
     - 1,751,257 um
     - 1,802,727 um
   * - power on the workload (typical, estimate)
     - 220.46 mW
     - 220.78 mW
   * - IR drop of the chip, VDD (typical, estimate)
     - 0.757%
     - 0.759%
   * - scan chains of the chip
     - 2,218 to 2,219 shift cycles
     - 2,218 to 2,224 shift cycles, every chain flushed, 5 tied spare flops left out
   * - IR drop of partition and chip together, VDD / VSS (own check)
     - 0.854% / 0.618%
     - 0.856% / 0.619%
   * - core clock insertion and skew, slow (own check)
     - 5.027 / 0.542 ns
     - 5.034 / 0.541 ns

The partition's figures are release 1.0's; the release run signed it off again with the same figures
(setup +0.058 ns, hold +0.095 ns).


Own checks
----------

``make signoff`` ran the project's own checks on release 1.1 (``make own-checks-eco``) after the sign-off,
and every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-shift``
     - PASS: partition 1,864 and 1,865; chip 2,224, 2,218, 2,218, 2,220, 2,223, 2,223, 2,219, 2,219
       cycles, no mismatch; 5 tied spare flops left out
   * - ``scan-spare-fault``
     - PASS: the scan check stops on the planted untied spare flop, as it must
   * - ``check-antenna-strict``
     - PASS, no marker on release 1.1's GDS and on the partition's
   * - ``check-flat-timing``
     - PASS: setup +0.075 ns (func, slow), hold +0.052 ns (func, fast), shift hold +0.056 ns
   * - ``check-clock-tree``
     - PASS: core clock insertion 5.034 ns and skew 0.541 ns at the slow corner
   * - ``check-lane-table``
     - PASS, below
   * - ``check-ir-split``
     - PASS: VDD 0.097% partition, 0.759% chip, 0.856% together; VSS 0.113%, 0.505%, 0.619%
       (estimates)
   * - ``check-partition-budget``, ``check-top-layer``, ``xcheck``, ``check-survivor-proof``
     - PASS

Lane table of release 1.1 beside release 1.0's, in ns. The TX output registers, their D nets, the
``tx_div_clk`` tree and the TXCLK inverter kept their cells and wires (``frozen``, and the ECO's held nets,
which the scratch layout fixed and the splice left alone):

.. list-table::
   :header-rows: 1

   * - lane, corner
     - margins, release 1.0
     - margins, release 1.1
     - insertion, release 1.0
     - insertion, release 1.1
   * - A, slow
     - setup 3.087, hold 1.441
     - setup 3.087, hold 1.441
     - 2.083
     - 2.084
   * - A, fast
     - setup 2.905, hold 2.340
     - setup 2.905, hold 2.340
     - 0.845
     - 0.845
   * - B, slow
     - setup 3.220, hold 1.351
     - setup 3.227, hold 1.342
     - 2.174
     - 2.183
   * - B, fast
     - setup 2.958, hold 2.313
     - setup 2.961, hold 2.311
     - 0.873
     - 0.876
   * - TX, slow
     - late 0.300, early 0.801
     - late 0.308, early 0.793
     - 7.201
     - 7.253
   * - TX, fast
     - late 0.685, early 1.185
     - late 0.688, early 1.182
     - 2.701
     - 2.719

The lane table in the integration notes (``tools/lane_table.rst``) stays release 1.0's; the figures of
release 1.1 are those above.


Hand-off
--------

``make handoff`` ran in the release checkout after ``make signoff`` and the ``--release`` sign-off (21:45 to
21:49) and wrote the views of the partition (release 1.0's) and of release 1.1's chip
(``build/jarrah_chip_eco``); all 22 views read back cleanly (Hand-off manifest). The manifest names the
commit "ff8c6c6 with uncommitted changes": the one change in the checkout was ``runs/signoff.csv``, which
``--record`` had rewritten with release 1.1's figures (setup slack, hold slack, power, wire length and cell
area; the rest unchanged).


Open
----

- Release 1.1's chip is not signed off: it is open on the two ``tool:`` rows, each with an own check
  standing in.
- The training-pattern run is an extra bench of the patched design, run by sign-off in coverage and
  mutants but not in ``bench``, and a release counts it in neither; the TX domain's reset alone is not
  simulated.
- The ECO has no general timing repair after routing; no endpoint failed here.
- Power and IR drop rest on the typical corner and are estimates.


First release run (13da982)
---------------------------

The first release commit of release 1.1 was 13da982, whose chip is ECO run 2's. Its release run is
``make signoff RECORD=--record`` from a clean checkout of 13da982, started at 13:31 on eight threads with a
build folder that started empty and nothing copied in, followed in the same checkout by ``signoff run
--release`` on the partition and on the ECO configuration and by ``make handoff``. Its chip missed the
ECO's own goal of at most 800 rerouted nets, and ff8c6c6 replaced it. What follows is that run's record as
it was written.

How the run went
~~~~~~~~~~~~~~~~

The run did not end as one make. The first ``make signoff`` rebuilt the partition, release 1.0's chip and
release 1.1's chip and signed off the partition, but the kernel's out-of-memory killer stopped its
sign-off of the ECO configuration at 15:01, after 19 checks had passed, because routing trials of the
same session ran beside it (trials K1 to K4 of the Release 1.1 ECO record). Its own checks were then stopped, and ``make signoff
RECORD=--record`` ran a second time in the same checkout at 15:08. The second run built nothing again but
the chip's synthesis, whose stage sum now took in the partition's views: the Makefile names them by a
wildcard that make reads when it starts, and the first run wrote them while it ran. The synthesized
netlist was the same, so no later stage ran again. It then signed off the partition and the ECO
configuration and ran the own checks of release 1.1. Row 17 of the design review is therefore met in
part: the layouts come from one ``make signoff`` of a clean checkout, the chip's verdicts from a second
``make signoff`` in that checkout.


What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The commit holds release 1.0's RTL, scripts, ``design.json`` and chip configuration unchanged, the ECO of
release 1.1 in ``eco/`` (the RTL and bench patch, the netlist patch, the routing script, the spare
clusters, the start checksum and the make rules) with ``signoff/jarrah_chip_eco.toml``, and the hand-off
target, which now writes the chip's views from release 1.1's routed chip. Since b6faa5e, which built ECO
run 2, no file that a stage of the ECO reads has changed.


Layouts
~~~~~~~

The release run rebuilt every level from the RTL, and every routed database is byte for byte one that
was judged before:

.. list-table::
   :header-rows: 1

   * - database
     - MD5
     - equal to
   * - partition ``fde_stream/final.odb``
     - ``32386899...``
     - partition run 6 and the release run of release 1.0
   * - release 1.0's chip ``jarrah_chip/final.odb``
     - ``76128fc3...``
     - chip run 8 and the release run of release 1.0; ``make eco`` checked it against ``eco/start.md5``
   * - release 1.1's chip ``jarrah_chip_eco/final.odb``
     - ``4987dab3...``
     - ECO run 2 (its GDS too, ``af40502d...``)

Every figure of ECO run 2 in the Release 1.1 ECO record is therefore also the release run's, and the
figures below were read from the release run itself.


Verdicts
~~~~~~~~

The tool's verdicts, as they came::

   first make signoff, partition (14:01):    SIGNOFF PASS fde_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, partition (14:10):             SIGNOFF PASS fde_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   first make signoff, release 1.1 (15:01):  stopped by the kernel after 19 checks had passed and none had failed
   second make signoff, partition (15:17):   SIGNOFF PASS fde_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   second make signoff, release 1.1 (16:09): SIGNOFF OPEN jarrah_chip_eco (not signed off): 28 passed; open: mutants, routing, goals; not applicable: rebuilt, faults, record
   --release, release 1.1 (17:00):           SIGNOFF FAIL jarrah_chip_eco (not signed off): 29 passed; failed: mutants, routing, goals; not applicable: rebuilt, faults

Release 1.1's chip is not signed off. Under the release bars, which let no item stay open, the same three
items fail, and ``record`` passes (29 checks). Its sign-off passed 28 checks, among them ``frozen``, equivalence
with the patched synthesis, the RTL bench with coverage, 24 of 24 gate-level runs, slack, clocks,
electrical, crossings, DRC (main rules and density, 3,096 s), LVS (23 of 23), antenna, IR drop, power and
``levels``. Three items stay open as rows of ``signoff/pending``:

- ``goals``: ``nets_rerouted`` 1,010 against the ECO's own goal of at most 800. This row is not a
  ``tool:`` row: the goal is the project's, and the ECO missed it (Release 1.1 ECO, trials on the
  rerouted-net goal).
- ``mutants``: the control draw, 13 of 20 caught (bar 14), a ``tool:`` row carried over from release 1.0,
  with ``make check-survivor-proof`` standing in for four of the seven survivors.
- ``routing``: ``top_layer``, 56 port shapes on the bond pads' TopMetal2, a ``tool:`` row carried over,
  with ``make check-top-layer`` standing in.

Both ``tool:`` rows were tried again with the tool as it stands (signoff 1.6d), and both behave as
before. ``--record`` wrote the configuration's figures to ``runs/signoff.csv``; the row of ECO run 2 had
only the figures of a partial run, and its values are unchanged.


Before and after
~~~~~~~~~~~~~~~~

Release 1.0 is the release run of b3945e9; release 1.1 is the release run of 13da982. Worst slack in ns,
setup including output ports, hold including output ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, 1.1
     - hold, 1.0
     - hold, 1.1
   * - func, slow
     - +0.144
     - +0.145
     - +0.443
     - +0.410
   * - func, typical
     - +0.511
     - +0.507
     - +0.265
     - +0.266
   * - func, fast
     - +0.685
     - +0.683
     - +0.052
     - +0.052
   * - shift, slow
     - +1.403
     - +1.388
     - +0.205
     - +0.207
   * - shift, typical
     - +4.617
     - +4.614
     - +0.133
     - +0.140
   * - shift, fast
     - +6.161
     - +6.159
     - +0.053
     - +0.057

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, moved, resized (``frozen``)
     - 
     - 706 (371 of the patch, 335 spares), 139, 0, 0
   * - nets rerouted (goal at most 800)
     - 
     - 1,010
   * - placed cells of the chip level
     - 33,768
     - 34,340
   * - wire length
     - 1,751,257 um
     - 1,792,978 um
   * - power on the workload (typical, estimate)
     - 220.46 mW
     - 220.76 mW
   * - IR drop of the chip, VDD (typical, estimate)
     - 0.757%
     - 0.759%
   * - scan chains of the chip
     - 2,218 to 2,219 shift cycles
     - 2,218 to 2,224 shift cycles, every chain flushed, 5 tied spare flops left out
   * - IR drop of partition and chip together, VDD / VSS (own check)
     - 0.854% / 0.618%
     - 0.856% / 0.619%
   * - core clock insertion and skew, slow (own check)
     - 5.027 / 0.542 ns
     - 5.035 / 0.542 ns

The partition's figures are release 1.0's; the release run signed it off again with the same figures
(setup +0.058 ns, hold +0.095 ns, 39.68 mW).


Own checks
~~~~~~~~~~

``make signoff`` ran the project's own checks on release 1.1 (``make own-checks-eco``) after the sign-off,
and every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-shift``
     - PASS: partition 1,864 and 1,865; chip 2,224, 2,218, 2,218, 2,220, 2,223, 2,223, 2,219, 2,219
       cycles, no mismatch; 5 tied spare flops left out
   * - ``scan-spare-fault``
     - PASS: the scan check stops on the planted untied spare flop, as it must
   * - ``check-antenna-strict``
     - PASS, no marker on release 1.1's GDS and on the partition's
   * - ``check-flat-timing``
     - PASS: setup +0.075 ns (func, slow), hold +0.051 ns (func, fast), shift hold +0.057 ns
   * - ``check-clock-tree``
     - PASS: core clock insertion 5.035 ns and skew 0.542 ns at the slow corner
   * - ``check-lane-table``
     - PASS, below
   * - ``check-ir-split``
     - PASS: VDD 0.097% partition, 0.759% chip, 0.856% together; VSS 0.113%, 0.505%, 0.619%
       (estimates)
   * - ``check-partition-budget``, ``check-top-layer``, ``xcheck``, ``check-survivor-proof``
     - PASS

Lane table of release 1.1 beside release 1.0's, in ns. The TX output registers, their D nets, the
``tx_div_clk`` tree and the TXCLK inverter kept their cells and wires (``frozen``, and the ECO's own check
of the 170 held nets):

.. list-table::
   :header-rows: 1

   * - lane, corner
     - margins, release 1.0
     - margins, release 1.1
     - insertion, release 1.0
     - insertion, release 1.1
   * - A, slow
     - setup 3.087, hold 1.441
     - setup 3.088, hold 1.441
     - 2.083
     - 2.083
   * - A, fast
     - setup 2.905, hold 2.340
     - setup 2.906, hold 2.339
     - 0.845
     - 0.846
   * - B, slow
     - setup 3.220, hold 1.351
     - setup 3.222, hold 1.349
     - 2.174
     - 2.175
   * - B, fast
     - setup 2.958, hold 2.313
     - setup 2.959, hold 2.313
     - 0.873
     - 0.873
   * - TX, slow
     - late 0.300, early 0.801
     - late 0.295, early 0.805
     - 7.201
     - 7.232
   * - TX, fast
     - late 0.685, early 1.185
     - late 0.683, early 1.187
     - 2.701
     - 2.712

The lane table in the integration notes (``tools/lane_table.rst``) stays release 1.0's; the figures of
release 1.1 are those above.


Hand-off
~~~~~~~~

``make handoff`` ran in the release checkout after the second ``make signoff`` (17:01 to 17:05) and wrote
the views of the partition (release 1.0's) and of release 1.1's chip (``build/jarrah_chip_eco``); all 22
views read back cleanly (Hand-off manifest). The manifest names the commit "13da982 with uncommitted
changes": the one change in the checkout was ``runs/signoff.csv``, which ``--record`` had rewritten.


Open
~~~~

- The ECO's own goal of at most 800 rerouted nets is missed (1,010), so release 1.1's chip is not signed
  off even apart from the two ``tool:`` rows. Release 1.1 ECO gives the cause and the trials towards a fix.
- The verdicts come from a second ``make signoff`` in the release checkout (How the run went), so review
  row 17 is met in part.
- The training-pattern run is an extra bench of the patched design, run by sign-off in coverage and
  mutants but not in ``bench``, and a release counts it in neither; the TX domain's reset alone is not
  simulated.
- The ECO has no general timing repair after routing; no endpoint failed here.
- Power and IR drop rest on the typical corner and are estimates.
