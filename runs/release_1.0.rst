===========
Release 1.0
===========

Release 1.0 is commit b3945e9. Its release run is one ``make signoff RECORD=--record`` from a clean
checkout of that commit, started at 22:36 on eight threads, with a build folder that started empty and
nothing copied in, followed in the same checkout by ``make handoff`` and by ``signoff run --release`` on
both levels, each with an ``--out`` folder of its own. The run renews ``runs/signoff.csv`` and the hand-off
manifest.


What the release holds
----------------------

The commit holds everything of the closure pass with balanced scan chains (0102ff8), the chip's routed ECO
of 64d9c86 (a buffer for the far load of ``u_xpic_b/soft_valid`` and a diode beside that load), and the
hand-off target. Since 64d9c86 no file that a stage reads has changed, only records, documents, the
layout pictures and the generated lane table.


Layouts
-------

The release run rebuilt both levels from the RTL. The routed databases are byte for byte those of
partition run 6 and chip run 8 (``final.odb``: MD5 ``32386899...`` for the partition and ``76128fc3...``
for the chip in both builds), so chip run 8, which was built in a copy of the closure pass's build folder,
is now reproduced by one ``make signoff`` from a clean checkout. Every figure below equals that of
partition run 6 and chip run 8.


Verdicts
--------

The make target ran from 22:36 to 01:32 (2 hours 56 minutes) and ended with exit 2, as it must while a
level is not SIGNOFF PASS. The tool's verdicts, as they came::

   make signoff, partition (23:12):   SIGNOFF PASS fde_stream: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, chip (00:46):        SIGNOFF OPEN jarrah_chip (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, rebuilt, faults, record
   --release, partition (23:29):      SIGNOFF PASS fde_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release, chip (01:42):           SIGNOFF FAIL jarrah_chip (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, faults

The partition is signed off. The chip is not: both of its open items are the ``tool:`` rows of
``signoff/pending``, and the release bars let no item stay open, so they fail there::

   fail top_layer: 56 nets above Metal5: CORE_CLK on TopMetal2 at 370.000 105.000 um, RING_CLK on TopMetal2 at 1920.000 105.000 um, ...
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Every other check of the chip passed in both runs, among them slack at every mode and corner, clocks,
electrical, crossings, equivalence, the gate-level bench, DRC (591 rules and density, no marker), LVS (23
of 23 items, 393,148 instances compared), IR drop, power and ``levels``, and ``record`` under the release bars. The figures that
``--record`` wrote equal those already in ``runs/signoff.csv``, which therefore did not change.

.. table:: Main figures of the release run

   ==================================  =======================================================
   figure                              value
   ==================================  =======================================================
   partition setup, slow / hold, fast  +0.058 / +0.095 ns
   partition die                       2,214,040 um2 (goal at most 2,214,100 um2), utilization 51.68%
   partition power (typical)           39.68 mW (estimate)
   partition IR drop VDD / VSS         0.097% / 0.113% (estimate, limit 1.0%)
   chip setup, slow / typical / fast   +0.144 / +0.511 / +0.685 ns
   chip hold, func / shift (fast)      +0.052 / +0.053 ns
   SCAN_EN to SCAN_OUT, shift, slow    +1.403 ns
   chip power (typical)                220.46 mW (estimate)
   chip IR drop VDD / VSS              0.757% / 0.505% (estimate, limit 2.0%)
   chip DRC, LVS                       no marker; 23 of 23
   ==================================  =======================================================


Timing views of the partition
-----------------------------

The views rule of the Makefile writes the partition's Liberty views one corner per session, from the
routed block, so that a view never carries another corner's delays. Read in the release build, the arc
from ``core_clk`` to ``eq_valid`` at the smallest load gives 2.80 ns in the slow view, 1.81 ns in the
typical view and 1.26 ns in the fast view, so the chip's hold at the fast corner is judged against the fast
clock-to-output. The three views are identical to those of partition run 6.


Own checks
----------

``make signoff`` ran every own check in the same build, and every one passed:

- ``check-top-layer``: no signal or clock wire or via outside the pad cells above Metal5; it stands in for
  the ``top_layer`` row.
- ``check-antenna-strict``: no marker in either level's GDS with the stricter copy of the antenna deck.
- ``check-scan-shift``: partition chains 1,864 and 1,865; chip chains 2,218 six times and 2,219 twice
  (0.05% apart), every chain flushed with no mismatch.
- ``check-survivor-proof``: mutants 98, 94, 90 and 91 equivalent, and each planted counterpart found; it
  stands in, in part, for the ``mutants:control`` row.
- ``check-flat-timing``, ``check-clock-tree`` (core clock 5.027 ns latest, skew 0.542 ns, slow),
  ``check-lane-table``, ``check-partition-budget`` (channels 37.80 um), ``check-ir-split`` (VDD 0.854%,
  VSS 0.618% together) and ``xcheck`` (5,503 samples, no unknown).

``make lane-table`` then wrote the lane table (``tools/lane_table.rst``) from the release build; its
figures equal chip run 8's.


Hand-off
--------

``make handoff`` wrote the 20 hand-off views of both levels from the release build and read every one back:
22 read-backs clean, 0 failed. The manifest (``runs/handoff_manifest.rst`` from 02d76e7 to
da33343; release 1.1's since) lists each file with its size and SHA-256. Against the manifest of chip run 8 only the SPEF files (their date line) and the
partition's GDS (its time stamps) differ; the databases have the same checksums.


Tried again
-----------

Both ``tool:`` rows were tried again with signoff 1.6d, the command of this machine. The chip's full
sign-off in the release run left ``top_layer`` open on the 56 bond pads on TopMetal2, as before. The control
draw of mutants was also run on its own with the bench of b3945e9 (``--only
lock,design,bench,mutants``): the same 50 mutants, 13 of 20 control mutants caught, and every proof command
line still cut at 20 s of CPU (the run record Mutants). Both rows therefore keep their ``tool:`` reason.


After the release: power on the echo-channel run
-------------------------------------------------

Sign-off's power and IR figures come from the echo-free workload. ``make power-echo``, added in 7ceb5e2
after the release, runs sign-off's bench, power and ir items on the streaming window of the bench run
``echo`` (60 to 295 us) on the release build's databases, the chip counting each partition at the
partition's figure from the same window. It gave, at the typical corner (estimates)::

   Power on the run test=echo,seed=13 from 60 to 295 us, mode func, typical corner (estimate)
   part                           fde_stream (mW)  jarrah_chip (mW)
   clock network                            21.08             15.23
   registers                                16.92             12.50
   combinational logic                       7.07              4.60
   SRAMs                                     7.82
   four partitions                                           211.58
   pads                                      0.00             42.42
   total                                    52.89            286.32
   of which leakage                         0.010             0.007

   static IR drop (%)            fde_stream jarrah_chip    together
   VDD                                0.106       0.965       1.071
   VSS                                0.123       0.620       0.742

The partition draws a third more than on the workload, mostly in the SRAMs, whose taps the LMS unit writes
in every block, and in the combinational logic. Each level stays within its IR share. The script that reads
the reports failed, as it should, on a chip report that counted the partitions at the workload's figure
and on a report without a power check.


Not run or open
---------------

- The chip is not signed off: ``mutants:control`` and ``routing:top_layer`` stay open as ``tool:`` rows,
  with own checks standing in.
- The DRC deck's extra rules are left out of the chip's sign-off, as for a design of over 10,000 cells.
  After the release, the DRC deck with its extra rules (``extra_rules = true`` in a scratch copy of the
  chip's configuration, ``signoff run --only drc``) ran on the GDS of chip run 8, which the release run
  rebuilt byte for byte: PASS, 863 rules and density in 4 hours 23 minutes on one thread, no marker in the
  chip's own layout. Its 1,312 markers (minimum metal area: M2.d 283, M3.d 43 and M4.d 2 in each of the
  four partition copies) all lie inside the partitions, which the command takes as black boxes and does
  not count. At a marker that was read, the command's checked layout holds the partition's wire but not
  the via cells beside it, which in the partition's own GDS join that wire into a shape of about 0.150
  um2; a KLayout probe of the partition's GDS finds no Metal2, Metal3 or Metal4 shape under 0.144 um2. The
  partition's own GDS of the release run passed the same deck with its extra rules (862 rules, ``--only
  drc`` on the partition, 58 minutes): no marker.
- Power and IR drop rest on the typical corner and are estimates; sign-off's figures come from the
  echo-free workload, and ``make power-echo`` gives those of the echo-channel run.
- Ring updates closer than 5 core clock edges are merged; the Jarrah-FDE interface specification, section
  Protocol, states the spacing that the host must keep.
- Mutants 92, 93 and 100 are not proved equivalent; the project's survivor proofs start from one reset
  state.
- CI passed on b3945e9 from a clean checkout with HOME unset, in 20.0 minutes beside the release run
  (``ci: 6 passed, 0 failed``).
