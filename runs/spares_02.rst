spares_02: spare islands in the logic and a trial route of every spare
======================================================================

A build of its own from the spares stage on, on the scripts of release 1.2
with the spares stage, the plan check and the trial route of release 1.3
(before the chain order on the clock tree). Both levels were rebuilt twice
and gave the same final DEFs byte for byte. The figures of release 1.2 come
from the same check and trial on the final layouts of run release_03.

Cause and fix
-------------

* In 1.2 the stage placed against every placed cell, taps included, which
  drew islands into the empty channels between the memories: 5 of the 48
  partition islands had no logic cell within 25 um and 16 had fewer than
  100. The stage and the check now count the logic cells alone, put the
  softmax and scheduler islands first, then cover the farthest logic,
  choosing places with logic around them.
* The metal change of 1.2 could not reach ``spare_50_bufx4_0``'s output.
  The trial route found the cause on the 1.2 top: 24 faults, 13 outputs with
  no access point at all, 8 nets with end-of-line violations (one in island
  50) and 3 that lost their driver to the first fault. The base route ran
  other nets' M2 wires over the open outputs, which nothing connects to.
  The cells of an island row now stand two sites apart and each gate's
  output stem carries an M2 routing keep-out of its own size, which a metal
  change removes first. The gap alone left 57 faults on the top; keep-outs
  one track wider than the stem left 53 spacing violations in the
  partition.

.. code-block:: text

   part-spare-trial:  768 spare nets routed in 3.5 s, PASS
   top-spare-trial:   1,344 spare nets routed in 10.5 s, PASS
   release 1.2 top:   24 faults, FAIL

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release_03)
     - This run
   * - Partition reach over logic cells
     - 18.5 um
     - 23.8 um at ``_27131_`` (island 15), against 25 um
   * - Partition islands under 100 logic cells within 25 um
     - 16, 5 of them with none
     - 6 (07, 08, 09, 22, 31 and 32, with 5 to 92), all in the channels
       between the memories, none without logic
   * - Logic cells within 25 um of an island, median
     - 416
     - 1,597
   * - Share at placement, final
     - 2.43%, 2.30%
     - 2.43%, 2.29%
   * - Top reach over logic cells, against 40 um (reported)
     - 28.6 um
     - 30.6 um at ``load_slew27732``
   * - Partition sign-off slack and electrical
     - setup +35.1, hold +10.0 ps
     - PASS, setup +40.9, hold +11.0 ps

No picture was drawn for this run; the layouts of run base13_01 carry the
same spares stage.

Not met and not run
-------------------

* Six partition islands have fewer than 100 logic cells within 25 um. The
  logic cells in the channels between the memories (hold buffers at the
  memory pins among them) stand 50 um and more from the rest of the logic,
  and the 25 um reach needs islands among them. The check accepts an island
  that stands between two memories, and the open list carries the miss.
* Placed against the logic cells alone, the top left 18 logic cells beyond
  its 40 um reach in the final layout (up to 82.5 um, repair buffers added
  later), so the top still places against every cell and reports its reach
  over the logic.
* The trial nets stay within their islands, so they show that every pin can
  be reached with the other wiring held, not that a long route through the
  logic fits. No whole sign-off ran.
