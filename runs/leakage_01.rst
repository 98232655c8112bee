leakage_01: threshold swaps on paths with margin
================================================

A build of its own of release 1.2 (commit ``c38ac4a``) with the leakage
stage of release 1.3 between route and fill, at both levels, with the
partition's first setup margin of 25 ps. Sign-off ran its slack, electrical
and power checks before and after (``--only``), and ``make check-flat`` ran
before and after.

Cause and fix
-------------

Release 1.1 left every cell at the threshold that synthesis and repair
chose: 7.14% SLVT in the partition and 10.16% at the top. The stage moves a
cell one threshold up where its paths keep the level's margins in both
modes, times each swap at once, and takes back swaps near endpoints that
lost slack under a margin. With only the port-path cells of the partition
kept, the top's tree and routes came out otherwise on the new views and its
flow setup fell from +15.9 to about +6 ps; with four stages around them kept
as well, the top's tree and routes equal release 1.2's.

.. code-block:: text

   partition: swaps SL->L 931, L->R 1,188; 34 s
   top:       swaps SL->L 2,413, L->R 3,105; 129 s
   part  slack, electrical: PASS, setup +30.5 ps, hold +10.0 ps (1.2: +35.1, +10.0)
   top   slack, electrical: PASS, setup +24.9 ps, hold +0.9 ps (1.2: +24.8, +0.9)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - SLVT share, partition and top
     - 7.14%, 10.16%
     - 3.83%, 6.49%
   * - Partition power at the workload (sign-off)
     - 60.579 mW
     - 60.542 mW
   * - Top's own power at the workload (sign-off)
     - 8.270 mW
     - 8.244 mW
   * - Engine (top's own plus eight partitions)
     - 492.90 mW
     - 492.58 mW
   * - Flat setup SS, hold FF
     - +16.0, +9.3 ps
     - +16.2, +9.3 ps

The split by group is in the Implementation notes (Leakage recovery). The
memories hold 1.676 mW of the partition's 1.707 mW of leakage, so the
saving is small. No picture was drawn; the layouts are those of release 1.2
with other cell flavours.

Not run
-------

The whole sign-off, the ECO and metal flows, and the swap list's check in
the fill stage on a bad input (it stopped the stage by hand with a wrong
cell in the list; no case of the project runs it).
