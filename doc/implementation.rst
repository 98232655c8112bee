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

Leakage recovery
----------------

Once a level is routed, a stage of its own moves cells that have slack to
spare one threshold up, SLVT to LVT and LVT to RVT. The kit's flavours of a
cell share footprint and pins, so the stage only writes a list of swaps, and
the fill stage applies it to the routed database before it fills. No wire is
changed.

The stage times the routed database on its own extraction, with the
constraints read after the parasitics, in the functional and the shift mode
at both corners in one session. These cells keep their threshold:

* cells with a pin on a clock net, flops and clock gates included, so that
  the tree and its loads stay as built (the top's SLVT trunk among them),
* spare cells, dont_touch cells and the cells named in the settings,
* in the partition, the cells on paths from its inputs or to its outputs and
  those within four stages of them, so that the timing views stay those that
  the top was closed against,
* at the top, the cells on paths to and from the partition pins and those
  within four stages of them, so that the top's side of each pin stays within
  its budget. The flow's budget constraints bound only the paths from the
  top's own registers.
* in the partition, the cells in the fan-in of the running maximum's
  registers (``u_softmax.max_q``), 236 cells, because the late change puts
  its masking into that one-cycle loop.

A cell is swapped where the worst setup and hold slack through it are at
least the level's margins. Each swap is timed at once and goes back if its
paths fall under the setup margin. A swap also changes the load and the
input slew that nearby paths see, because slews are merged over the inputs
of a cell. So after all swaps every endpoint that ends under a margin, and
under its own slack before the swaps, gets back the swapped cells that share
a net with its worst path. Where none does, the round reaches one stage
further back, four at most, or the stage stops. The stage also stops if the
slew, capacitance or fanout violations rise.

The margins are the release 1.3 targets (setup +15 ps at SS and hold +5 ps
at FF at sign-off) plus the largest amount by which sign-off read an
endpoint below the flow's own timing on the release 1.2 layouts. We timed
both routed databases as the stage does and compared each endpoint with
sign-off's report of a ``--only slack,electrical`` run on the same layout.

.. list-table:: Recovery margins in the flow's timing (ps)
   :header-rows: 1

   * - Level
     - Setup margin
     - Sign-off below the flow, setup
     - Hold margin
     - Sign-off below the flow, hold
   * - Partition
     - 45
     - 9.4 (SRAM data inputs)
     - 15
     - 9.2 (register file data inputs)
   * - Top
     - 50
     - 35.2 (KV port and register paths)
     - 30
     - 21.1 (endpoints under 100 ps)

The partition keeps 20 ps of setup more for the late change. With 25 ps,
the variable-length ECO's masking path in the softmax ended 3.6 ps short of
setup on the base layers of release 1.3, and neither its repair of a few
cells nor a threshold repair of the failing paths mended it (run
base13_01). With 45 ps the path still ended 7.4 ps short once the RTL of
release 1.3 was laid out, because the stage had moved cells of the loop
itself up, so those cells now keep their threshold; the ECO'd partition
then met setup with 45.0 ps in sign-off's slack check (run base13_02).

At the top the largest gaps are on paths whose clock runs on the trunk, to
which sign-off's extraction gives about three times the resistance (Engine
top floorplan, Hold at the KV fill ports). We did not trace each of them.
Flat timing read both levels' own paths as the flow does, so the margins
also cover its +10 ps and +5 ps.

In run leakage_01 we rebuilt both levels of release 1.2 with the recovery
and its first partition margin of 25 ps (``make part-final top-final``), and
ran sign-off's ``--only slack,electrical`` and ``--only power`` checks on
them and on the release 1.2 layouts (commit ``c38ac4a``). With the boundary
paths kept, the top's clock tree and routes come out byte for byte as in
release 1.2, so every change at the top is its own recovery's.

.. list-table:: Recovery results, release 1.2 layouts against the recovered ones
   :header-rows: 1

   * - Figure
     - Partition, 1.2
     - Partition, recovered
     - Top, 1.2
     - Top, recovered
   * - Cells moved, SLVT to LVT and LVT to RVT
     - none
     - 931 and 1,188
     - none
     - 2,413 and 3,105
   * - SLVT share of standard cells (limit 7.14% and 10.16%)
     - 7.14% (2,007 of 28,098)
     - 3.83% (1,076)
     - 10.16% (6,688 of 65,848)
     - 6.49% (4,275)
   * - Sign-off setup at SS, functional mode
     - +35.1 ps
     - +30.5 ps
     - +24.8 ps
     - +24.9 ps
   * - Sign-off hold at FF, functional mode
     - +10.0 ps
     - +10.0 ps
     - +0.9 ps
     - +0.9 ps
   * - Flow after fill, setup at SS and hold at FF
     - +28.4, +9.3 ps
     - +25.1, +9.3 ps
     - +15.9, +10.1 ps
     - +16.0, +10.1 ps

Flat timing (``make check-flat``) reads setup +16.0 ps at SS and hold +9.3 ps
at FF before and +16.2 ps and +9.3 ps after, with insertion 489.6 to
538.0 ps at SS and every partition pin's top side as before (least margin
48.3 ps, at ``scan_in``). The top's hold of +0.9 ps at sign-off, from
``kv_data[118]``, is below the +5 ps target before and after: the recovery
does not touch that path (Engine top floorplan, Hold at the KV fill ports).

The power at the workload comes from sign-off's figures, by group. The
groups internal, switching and leakage add up to the total less the
memories' stated top-up. The clock group is the share of the total that the
clock network takes. The top's run counts only the top's own cells, since
the partitions' runs were partial and sign-off then takes the partitions at
their Liberty power, which is none. The engine's power is the top's own plus
eight times the partition's.

.. list-table:: Power at the workload from sign-off (mW)
   :header-rows: 1

   * - Group
     - Partition, 1.2
     - Partition, recovered
     - Top's own, 1.2
     - Top's own, recovered
   * - Internal
     - 45.322
     - 45.299
     - 5.747
     - 5.746
   * - Switching
     - 3.950
     - 3.944
     - 2.413
     - 2.413
   * - Leakage
     - 1.707
     - 1.699
     - 0.110
     - 0.085
   * - Clock
     - 2.075
     - 2.075
     - 2.681
     - 2.681
   * - Total
     - 60.579
     - 60.542
     - 8.270
     - 8.244
   * - Level less its macros
     - 10.379
     - 10.342
     - 8.270
     - 8.244

The engine takes 492.90 mW before, as in release 1.1, and 492.58 mW after.
The recovery saves little because the partition's leakage is almost all in
its memories (1.676 mW of 1.707 mW by their Liberty). The partition's
standard cells leak 31.4 uW before and 22.8 uW after, and the top's
109.8 uW and 85.1 uW.

The variable-length ECO starts from the recovered partition. The ECO'd top
is routed again from the first top's clock tree, so it takes a recovery
stage of its own. The figures of the release 1.3 layouts are in run
base13_01.
