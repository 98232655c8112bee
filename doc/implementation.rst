Implementation notes
====================

These notes give the budgets that tie the two levels together: clock, port
timing and power. The floorplan, grid and scan of each level are derived in
the Partition implementation notes and the Engine top
floorplan. Figures that come from a run name it; the others
are estimates and say so.

Partition floorplan
-------------------

The partition holds eight ``fakeram_256x128`` (16.72 x 84 um, pins on M4
along the west edge) and five ``fakeregfile_64x64`` (8.36 x 28 um, pins on M4
along the west edge). Macro area is 8 x 1,404.5 + 5 x 234.1 = 12,406 um2.

* The outline is a 3:2 rectangle at 54% starting utilization, counted as the
  synthesized standard-cell area plus the macro area over the core area. The
  floorplan script computes it from the synthesized netlist and snaps it to
  the row and site grid.
* The pins sit on the south edge, which faces the spine in the upper row
  (placed R0); the lower row is placed MX, so its pins face up. ``clk`` sits
  at the middle of the edge.
* The eight SRAMs stand in one row along the north edge, in mirrored pairs
  whose pins face each other across a shared channel: keys in the west half,
  values in the east half. The hold registers sit in the channels.
* The band between the SRAM row and the pins holds the logic. The query
  register file sits under the key half beside the dot product, and the four
  accumulator banks sit together under the value half beside the merge
  datapath.

Engine floorplan
----------------

* Two rows of four partitions around a horizontal spine. Channels between
  partitions stay under 12 um.
* Query and result pins on the west edge, KV fill on the north edge (entering
  at the middle and crossing the upper row on M7), the register port and scan
  on the south edge (crossing the lower row on M7), ``clk`` and ``rst_n`` at
  the south-west corner.
* In the spine, query conversion, merge and normalize sit at the west end,
  KV steering in the middle, the register block above the register pins.
* Buses that cross the spine are registered so that no top net spans more
  than about half the die width between registers.

Clock budget
------------

The insertion delay must stay under 600 ps to every sink and the skew under
100 ps engine-wide. We budget 320 ps from the ``clk`` port to each
partition's clock pin, 230 ps inside a partition and 50 ps for derates. The
clock runs from the south-west corner to the middle of the spine and splits
there into arms of equal delay to the four partition columns. The top
balances its own registers, port registers included, against the
partitions' internal latency taken from their timing views. SRAM clock pins
hang on the register tree.

As built, the top reaches the partition pins at 324.7 to 331.4 ps and a
partition's own tree takes 131.4 to 182.0 ps at the slow corner (runs
top_route_03 and part_route_03). The top's share is 5 to 11 ps over its
320 ps, and about 50 ps of it go on the port's own wire from the south-west
corner to the spine (Engine top floorplan, Clock tree). The total holds:
flat insertion is 469.1 to 527.1 ps and skew 58.0 ps at the slow corner.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels in the port timing at both levels. The partition's
budgets are what the routed top takes on its side of each pin plus a margin
(Partition implementation notes, Port budgets).

Power
-----

Static drop is 3% per rail in total: 1.0% in a partition and 2.0% in the top.
Partitions have M1/M2 rails and M5/M6 straps, with their supply pins on the
M6 straps. The top adds M7 straps that land on the partition pins and an
M8/M9 mesh fed from the cluster's bumps every 40 um in each direction.
