flow_01: one set of stage scripts, rebuilds by content
=====================================================

The two levels' flows repeated each other in scan swap and stitch, both
placements, routing, fill, the GDS merge, the views, the reports and the
pictures, and make rebuilt a stage by the dates of its inputs. A build
folder brought back into a fresh checkout, where every file is newer than
the build, therefore reran everything.

Change
------

* The shared stages stand once in ``flow/stages/``, with the procedures they
  share in ``flow/common/``, and both levels' make rules use one stage recipe
  (``mk/stages.mk``). The floorplan, power grid, clock tree and gate scripts
  stay with their level, and each level's settings stay in its own
  ``settings.tcl`` and ``backend.tcl``.
* Every stage target depends on a stamp beside it that holds the sha256
  digest of each input (scripts, settings, constraints, RTL, the tool layer's
  files and the upstream databases). The stamp is rewritten only when a digest
  changes, so that make's dates follow content.

``duplicates`` on ``flow/`` found 23 pairs before and 5 after. Those left
are the level scripts that stay apart (clock tree, floorplan and power grid
of each level, similar in shape only), equal setting values in the two
``backend.tcl`` files, and the start of the two report stages. On ``mk/`` it
found 2 pairs before and after: the rule declarations of the stages and a
pair in the verification rules.

Nothing moved
-------------

Both levels were built to GDS and views from scratch with the old scripts
(twice, byte for byte the same) and with the new ones. The netlists, every
stage's DEF, the scan chain lists, the final DEF, netlist, SPEF and SDC, the
nine views, the stage summaries, the timing, hold, antenna and router DRC
reports, the pictures and both GDS files (compared by layout) came out the
same. The first version of the shared fill freed ``scan_en`` in the
partition's final database, which moved its fill-stage ``fast_wns_ps`` from
321.8 to 231.9 ps and dropped the case analysis from its final SDC; the
setting ``final_scan_en_free`` restored both. The reports gained a few
files and lines (clock reports of the partition, a power report of the
top), with the layout untouched. Whole build of both levels: 3 min 35 s
before, 3 min 48 s after, with other jobs on the machine.

Rebuild by content
------------------

In a fresh clone, with the build folder of a finished build copied in (all
94 sources newer than the build):

.. code-block:: text

   $ make part-final top-final part-report top-report part-image top-image top-views
   (no output, 2.0 s, nothing written under build/)

   date-based rules at the commit before, same build folder: make -n lists 40 tool runs

After ``set hold_margin 10`` became 12 in ``flow/top/backend.tcl``:

.. code-block:: text

   build/attn_engine/cts/cts.odb: inputs changed: flow/top/backend.tcl
   build/attn_engine/route/route.odb: inputs changed: flow/top/backend.tcl build/attn_engine/cts/cts.odb
   build/attn_engine/final/attn_engine.odb: inputs changed: flow/top/backend.tcl build/attn_engine/route/route.odb
   build/attn_engine/final/attn_engine.gds: inputs changed: build/attn_engine/final/attn_engine.def

That took 2 min 15 s, nothing of the partition or the top's earlier stages
reran, and a second make did nothing. A comment changed in the partition's
``pdn.tcl`` reran that stage alone: its database came out the same, so the
stages after it stayed.

Not covered
-----------

The digests are of files: a change to any line of a level's
``settings.tcl`` reruns every stage from the first that reads it. The kit's
files, the tool binaries and make variables given on the command line are
not in them, so a tool upgrade reruns nothing. The unit tests in
``mk/verify.mk`` are still judged by dates.
