top_route_03: wide clock trunk, partitions on the track grid, bounded budgets
============================================================================

The top from synthesis to GDS on the partitions of part_route_03, with the
partitions placed on the M5 track grid by the floorplan, the clock trunk
under a 0.16 um rule and the partition inputs bounded by their budgets in
the back end. The final layout is that of the clean build (see signoff_03).

.. image:: top_route_03.png

Cause
-----

On top_route_02 the flat insertion delay kept 14 ps of its 600 ps at the
slow corner, and the skew 12.6 ps of its 100 ps at the fast corner. The top
reached the partition pins at 377.7 to 381.1 ps, against the plan's 320 ps:

.. code-block:: text

   stretch (SS, late)                                   top_route_02   this run
   port to the entry buffer's input (147 um, M7)             49.9 ps    50.0 ps
   entry buffer to the hub's output (two 215 um hops)       212.3 ps   187.9 ps
   hub's output to the partition pins (arms)          115.5-118.9 ps  86.8-93.5 ps
   port to the partition clock pins                   377.7-381.1 ps  324.7-331.4 ps

Each 215 um hop of minimum-width M6 cost about 41 ps of wire beside the
BUFx24's own 41 ps. The plan's double width is not in the kit's width table,
and the router had drawn the trunk at the minimum width.

Fixes
-----

* Trunk and arm nets under a 0.16 um rule (width and spacing) on M6 and M7,
  the narrowest wide width of the table. With the same rule on the port net
  the stub went from 49.9 to 60.9 ps, since the port's BUFx4 drives the larger
  capacitance, so the port net keeps the minimum width with three times the
  spacing.
* The partitions move onto the M5 tracks in the floorplan instead of the
  clock tree stage.
* The partition's tree of part_route_03 (131.4 to 182.0 ps).
* The partition's port budgets: the top's repair does not see them through
  the views and spent what the partition left (the credit return reached
  744.5 ps and the command bus 1,045.3 ps against budgets of 475 and
  950 ps). The back end now reads ``constraints/attn_engine_budgets.sdc``,
  which bounds each partition input by its budget less 25 ps.

Flat timing (``make check-flat``), slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion (ps)
     - Skew SS / FF (ps)
     - Setup / hold (ps)
     - Budgets
   * - top_route_02
     - 510.8 to 585.7
     - 74.9 / 87.4
     - +19.9 / +10.0
     - not checked
   * - 0.16 um trunk on the partition of the first spaced layout
     - 467.4 to 625.8
     - 158.4 / 95.9
     - +22.0 / +9.4
     - 387 pins over 750 ps
   * - 0.16 um trunk, partition tree with BUFx8 up
     - 453.3 to 539.4
     - 86.1 / 82.0
     - +22.9 / +7.3
     - 610 pins over 750 ps
   * - as above, new budgets, memories on the register tree
     - 454.4 to 532.4
     - 78.0 / 61.9
     - +10.7 / +9.9
     - 4 scan pins over 1,000 ps
   * - scan budget 1,050 ps, partition rebuilt
     - 475.9 to 521.7
     - 45.8 / 50.5
     - +6.6 / +9.7
     - 2 pins over (credit 744.5 ps, command 1,045.3 ps)
   * - top inputs bounded by the budgets (final)
     - 469.1 to 527.1
     - 58.0 / 46.6
     - +9.9 / +9.7
     - all within, 25.7 ps or more to spare

The insertion margin at the slow corner is 72.9 ps and the skew margin 42 ps
at SS and 53.4 ps at FF. The stub of about 50 ps is what keeps the top over
the plan's 320 ps: the pin is fixed at the south-west corner and no row lies
between it and the spine.
