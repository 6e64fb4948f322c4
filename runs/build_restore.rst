=================
Restoring a build
=================

A copy of a build in another clone was seen to rebuild the partition's views and then the chip. The
build of release 1.1 (the release run of ff8c6c6, made in a clone at ``/work/rel11c``) was restored by hard
links into a second clone of the same tree at another path under ``/var/cache/jarrah``, with the links of
every file that a recipe could write broken first. Only sum targets, ``make -q`` and ``make -n`` were run
there. In ``/work/main``, whose ``build`` is the release build itself, the sums were computed into a scratch
folder and compared, and nothing was written.

Cause
=====

The sums do not depend on the checkout's path. With ``VIEWS_FROM=final``, each of the 21 stage sums of the
release 1.1 chain computed in ``/work/main`` and in the second clone equals the one that the release run
wrote, and the hashed file lists and contents are identical at both paths. Three other things rebuilt
or seemed to rebuild the copy:

- ``VIEWS_FROM`` left at its default. With ``placed``, ``fde_stream/views.sum`` differs from the release
  run's, so the views are written again from placement, and every chip stage that reads their Liberty
  and LEF follows. This is the rebuild that was seen.
- Prerequisites by date on checkout files. A clone dates ``eco/start.md5`` and
  ``flow/jarrah_chip/gds.py`` at checkout time, newer than any restored build, so the start check ran
  again and the ECO's GDS was redone (``update target .../jarrah_chip_eco/final.gds due to:
  flow/jarrah_chip/gds.py``).
- ``make -q`` and ``make -n`` never ran the sum recipes, so every stage behind a sum looked out of date
  and neither could show that a restored build was complete.

The release run itself re-synthesized the chip once more, in the scan shift check's make at the end of
``make signoff`` (``synth.sum: inputs changed``, then ``== synthesis of jarrah_chip`` in
``build/checks/scan-shift.log``). The chip's synthesis sum listed the partition's views with a
``$(wildcard)`` read when make starts, before the views rule of that run had written them. Its netlist
came out the same, so no later stage was redone.

Fix
===

Only how sums and prerequisites are formed was changed. The commands and inputs of every stage are
as they were.

- ``write_sum`` marks its lines ``+``, so make runs them under ``-n`` and ``-q`` and then reads the sum's
  date. Under a dry run, a sum whose inputs changed is moved aside to ``NAME.sum.dry`` rather than
  rewritten, and the next run puts it back before it compares.
- The chip's synthesis sum takes the views as patterns that the sum expands when it runs. The sum of
  the restored build is unchanged.
- ``final.gds`` of a block and of the ECO no longer depend on ``gds.py`` by date. The final sums read
  ``flow/BLOCK/*.py`` already.
- The start check of the ECO (``start.ok``) is marked ``+``.

Results
=======

Second clone, release 1.1's build restored, ``VIEWS_FROM=final``:

.. table:: Exit status of ``make -q`` in the second clone

   ======================================  ======  ===========================  ===================
   target                                  before  ``write_sum`` with ``+``     after
   ======================================  ======  ===========================  ===================
   ``eco``                                 1       1 (``start.ok``, GDS)        0
   ``final-fde_stream``                    1       0                            0
   ``views-fde_stream``                    1       0                            0
   ``$PWD/build/jarrah_chip/final.odb``    1       0                            0
   ``final-jarrah_chip``                   1       1                            1 (GDS not built)
   ======================================  ======  ===========================  ===================

``final-jarrah_chip`` stays out of date because ``make signoff`` builds release 1.0's final database but
not its GDS with seal ring and fill, and ``make -n`` lists only that step. The other ``make -n`` runs
listed only sum commands (80 lines for ``eco``, 28 for ``final-fde_stream``, 32 for ``views-fde_stream``).
After the runs, every sum file had the content and date of the release run's, and no ``.dry`` file was
left.

::

   $ make -q VIEWS_FROM=final eco; echo $?
   eco: the start database is release 1.0's routed chip
   0
   $ echo "# Changed input" >> eco/route_finish.tcl
   $ make -q VIEWS_FROM=final eco; echo $?
   routed.sum: inputs changed
   1
   $ make -n VIEWS_FROM=final eco | grep '^echo "=='
   echo "== routing of the ECO"
   $ git checkout eco/route_finish.tcl; make -q VIEWS_FROM=final eco; echo $?
   0
   $ make -q eco; echo $?
   views.sum: inputs changed
   1
   $ ls build/fde_stream/views.sum*
   build/fde_stream/views.sum.dry
   $ make -q VIEWS_FROM=final eco; echo $?
   0

With the changed ECO script, ``make -n`` lists the ECO's routing but not its finishing, because the
finishing sum reads the routed database, which a dry run does not write.

Not run
=======

No stage was built in the second clone, and no ``make -q`` or ``make -n`` was run in ``/work/main``. A
clean ``make signoff`` with these rules was not run, so the single synthesis of the chip in such a run is
expected but not shown. ``make -q handoff`` still reports the hand-off out of date, because the hand-off
sum's rule checks its inputs in a line of its own before the sum. A copy that does not keep the files'
dates (``cp -r``) was not tried. Make decides by the sums' dates, so such a copy will rebuild.
