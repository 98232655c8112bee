Engine top floorplan
====================

The engine top ``attn_engine`` places its eight hardened partitions in two
rows of four around a horizontal spine. The upper row (``u_part0`` to
``u_part3``, west to east) stands in R0 with its pins facing down, and the
lower row (``u_part4`` to ``u_part7``) is mirrored (MX) so that its pins face
up. Every partition pin therefore opens onto the spine, and the top needs
M1 to M6 only there. Over the partitions the top routes on M7 alone, since
the partition abstracts block M1 to M6.

The floorplan script computes the die from the partition abstract. The
figures below come from the run on the partition's placed database, whose
outline was 214.65 x 143.10 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 867.24 x 342.36 um
   * - Spine
     - 54.00 um (200 rows), from y = 144.18 um
   * - Channel between partitions
     - 2.16 um
   * - Margin from the die edge
     - 1.08 um (4 rows)
   * - Partition halo for rows
     - 1.08 um at the sides, 0.54 um at the spine edge

Die width is four partitions, three channels and two margins. Die height is
two partitions, the spine and two margins, with the partition height rounded
up to whole rows so that both rows land on the row grid.

Spine height
------------

The spine holds the top's cells and carries every horizontal bus between the
partitions, the west-edge pins and the KV entry in the middle. The cells do
not set its height: after placement the top has 45,600 cells and 7,190 um2
of cell area, against 46,800 um2 of spine. The wires do.

We count the bits that cross the busiest cut, between the first and second
partition columns, with the RTL as it stands:

.. list-table::
   :header-rows: 1

   * - Bus
     - Copies across the cut
     - Bits
   * - KV fill (data 256, row 8, beat 2)
     - 2 (one a row)
     - 532
   * - Command (valid, op, slot, row, 64 data)
     - 2 (one a row)
     - 146
   * - Links from the six partitions east of the cut
     - 6 x (64 data + valid)
     - 390
   * - Fill valids, credits and partition resets
     - 2 + 6 + 6
     - 14
   * - Total
     -
     - 1,082

M4 (0.048 um pitch) and M6 (0.064 um) give 20.8 and 15.6 tracks per um of
spine height, 36.5 in all. M2 is left to the cells' pins, and the supply via
stacks and local wiring take part of M4 and M6, so we plan on 55% of these
tracks for through wiring. That is 20 bits per um, and 1,082 bits need 54 um.

Trial global routes of the placed spine agree:

.. list-table::
   :header-rows: 1

   * - Rows
     - Height
     - Global route of the placed design
   * - 160
     - 43.2 um
     - 3% of the die over capacity, 186% at the worst gcell
   * - 190
     - 51.3 um
     - 11 gcell edges over by 1 or 2 tracks
   * - 200
     - 54.0 um
     - no overflow
   * - 220
     - 59.4 um
     - no overflow

We take 200 rows. The fill and command copies are made one for each row of
partitions, so both copies cross every cut. With one copy for the west half
(``u_part0``, ``u_part1``, ``u_part4``, ``u_part5``) and one for the east
half, a cut carries about 820 bits, and 160 rows (43.2 um) should serve.

Channels
--------

No top wire needs the channels between partitions: every partition pin faces
the spine, and the KV, register and scan wires cross the partition rows on
M7. A channel therefore only has to keep the partitions apart and leave no
untapped rows. Row pieces narrower than 14 um beside a macro get no tap, so
the tap step drops them, and the channels hold no cells at all. We use two
row halos, 2.16 um (40 sites). The trial routes show no overflow in them.

Pins
----

Pins are placed by script on the nearest track of their layer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``q_*``
     - west
     - M4
     - spread over the spine's height
   * - ``res_*``
     - west
     - M6
     - spread over the spine's height
   * - ``kv_*``
     - north
     - M7
     - centred on the die, 0.192 um apart
   * - ``clk``, ``rst_n``
     - south
     - M7
     - 3 to 5 um from the south-west corner
   * - ``scan_in``, ``scan_out`` of ``u_part<p>`` and ``u_part<p+4>``
     - south
     - M7
     - under partition column p, from 30% of its width
   * - ``reg_*``, ``scan_en``, chains 64 to 67
     - south
     - M7
     - centred 60% into the third column

Spine guidance
--------------

A register that only passes a bus on, from a register, macro or port to
registers, macros or ports, is a pipeline stage. The global placement stage
moves each stage to the middle between its driver and the centre of its
loads, thirty times over, which spaces the stages of a bus evenly between its
fixed ends. Detailed placement then legalizes them. The run found 1,898 such
registers. The longest span left runs from a command copy to the far
partition of its row, 462 um in this run, a little over half the die width
(434 um). Copies by half, as proposed above, would bring it under that.

The units are guided by regions that hold their registers. Each region spans
the spine's rows and is sized for all the unit's cells at 25% density. Other
cells may enter it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Median x of its cells
   * - Query conversion (``u_qconv``)
     - x 1 to 39 um, beside the west pins
     - 43 um
   * - KV steering (``u_kvsteer``)
     - x 429 to 439 um, under the KV pins
     - 439 um
   * - Register block (``u_regs``)
     - x 558 to 569 um, above the register pins
     - 568 um
   * - Merge (``u_lsemerge``)
     - none
     - 422 um
   * - Normalize (``u_norm``)
     - none
     - 319 um

The merge and the normalize should stand at the west end as well, but there
they did not route, in a spine of 54 um nor of 70 um:

.. list-table::
   :header-rows: 1

   * - West-end region
     - Placement WNS
     - Global route
   * - conversion, merge, normalize; every cell inside, 55%
     - -398 ps
     - 5% of the die over, 485% at the worst gcell
   * - the same, registers inside, 55%
     - -3 ps
     - 10% over, 1004%
   * - conversion, merge, normalize; registers inside, 25%, spine of
       70.2 um (260 rows)
     - -74 ps
     - 16% over, 2138%
   * - conversion and normalize, registers inside, 25%
     - +100 ps
     - 1% over, 397%
   * - conversion only, registers inside, 25%
     - +82 ps
     - no overflow

Left free, the merge settles near the middle, where the eight links meet, and
the result bus runs to the west pins instead. The merge's own wiring (eight
link FIFOs feeding two adder trees) is what overflows, so a taller spine does
not cure it. Keeping the merge at the west end needs its links and trees
spread along the spine, or a wider west end than the partition columns leave.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the spine rows
     - 0.018 um
     - row
   * - M7
     - vertical straps over the whole die
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal straps
     - 1.6 um
     - 10.0 um
   * - M9
     - vertical straps
     - 1.6 um
     - 10.0 um

The spine rails reach M7 through stacked vias. The M7 straps land on the
partitions' M6 supply straps wherever they cross, through V6 arrays at a cut
pitch of 0.078 um. V7 and V8 use a cut pitch of 0.114 um, because the default
arrays above M6 break the kit's cut spacing. The stages give M8 and M9 the
extraction rules' resistance, which the platform lacks.

Each supply is fed from a bump every 40 um in each direction, the VSS array
offset by half a pitch in both. Each bump is centred on the nearest M9 strap
of its net and feeds it at points 4 um apart under its 16 um pad. The pdn
stage writes these points as the sign-off ``power.sources`` (990 for VDD and
840 for VSS in this run) to ``build/attn_engine/pdn/power_sources.toml``.

Scan
----

After the floorplan every plain flop becomes the scan flop of its drive and
flavour, with the same QN, except the five synchronizer first stages. After
the first global placement the flops are stitched by location:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 64
     - ``clk``
     - 3,256
   * - 65
     - ``clk``
     - 3,256
   * - 66
     - ``clk``
     - 3,257
   * - 67
     - ``reg_clk``
     - 61

The chains of a clock share its flops in strips by x, and each strip is
walked in columns of 20 um, up one and down the next. A chain never mixes the
clocks, and no synchronizer first stage is in a chain. The partition chains
pass through the top by wiring in the RTL.

Placement results
-----------------

The last run, on the RTL and partition database of that time, gave the
following at the slow corner, with ideal clocks and parasitics estimated
from the placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - Setup WNS
     - +20.5 ps
     - +405.9 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS
     - +29.8 ps
     - +29.4 ps
   * - Cells after synthesis
     - 35,163 (9,835 registers)
     -
   * - Cells after placement repair
     - 45,623 (7,188 um2)
     -

The worst functional paths stay inside the query conversion (input register
to the E4M3 code) and the merge's adder trees. Every path to and from the
partitions meets with over 260 ps. One net still misses the 320 ps slew
limit, by 19 ps.

Engine top back end
-------------------

The engine top ``attn_engine`` goes from its detailed placement to a routed
and filled database, and to a GDS that holds the partition's own layout in
each of the eight ``attn_part`` instances. Each stage writes its own
database, so a change reruns only the stages after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - ``cts``
     - ``place_detail/place.odb``
     - ``cts/cts.odb``
   * - ``route``
     - ``cts/cts.odb``
     - ``route/route.odb``
   * - ``fill``
     - ``route/route.odb``
     - ``final/attn_engine.odb``, ``.def``, ``.v``, ``.sdc``, ``.spef``
   * - ``gds``
     - ``final/attn_engine.def`` and the partition's GDS
     - ``final/attn_engine.gds``

The make targets are ``top-cts``, ``top-route``, ``top-fill``, ``top-gds``
and ``top-final``, with ``top-signoff`` for the whole sign-off run and
``top-signoff-quick`` for slack and electrical checks between layouts. The
layout tool's own options and commands of these stages sit in the tool
layer's back-end hook.

Partition views
~~~~~~~~~~~~~~~

From the clock tree on, the stages read the partition's own views, which
the partition back end writes from its routed and extracted database one
corner at a time. The slow corner loads the slow view and the fast corner
the fast view. The placement was made with the abstract in the top's view
folder, so the clock tree stage first checks that both abstracts are the
same file.

Clock tree
~~~~~~~~~~

``clk`` enters at the south-west corner on M7, crosses ``u_part4`` and
meets its first buffer at the west end of the spine. The trunk runs along
the spine to a hub near its middle (x = 410 um) and splits there into a
west and an east arm. Each arm ends in two column buffers, one for each
partition column, which stand in the spine under the middle of the
partitions' spine edges and drive both clock pins of their column.

* The tree builder treats each partition clock pin as a sink whose
  insertion delay comes from the view (``max_clock_tree_path``, about
  235 ps at the slow corner), so the top's registers are balanced against
  the registers inside the partitions. They land about 240 ps behind the
  partition pins.
* The builder laid the trunk out in hops of about 100 um with BUFx4 to
  BUFx16f. The stage takes out every trunk buffer that stands closer than
  230 um to the one before the next, and sizes the rest, the arms and the
  column buffers to BUFx24. Since the trunk is shared by every sink, this
  moves the partition pins and the registers alike. It brought the pins
  from 527 to 391 ps at the slow corner (late, on the placement estimate).
* Clock nets above the register level keep to M6 and M7
  (``set_routing_layers -clock``) and carry a rule of double width and
  spacing there (``clock_double``). On M4 and M5, where global routing put
  them without the layer range, the four trunk hops alone took 510 ps.
* The register tree uses LVT buffers (BUFx4 to BUFx16f), a skew bound of
  30 ps and a sink slew of 70 ps at the slow corner.
* ``reg_clk`` gets its own tree of six buffers for its 63 registers. The
  stage checks that every clock port drives a buffer, and adds one where the
  builder left a clock without a tree.

The floorplan places the partitions on the site grid, which leaves their M5
pins between the top's M5 tracks (by 6 to 24 nm), and the router then finds
no access to 3,424 partition pins. The clock tree stage therefore moves each
partition along x onto the tracks before anything else. The shift is far
inside the row halo, and the V6 arrays of the grid stay on the partitions'
horizontal M6 straps.

Timing repair
~~~~~~~~~~~~~

The constraints are read again once the tree stands, with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival. ``scan_en`` stays free in every stage, so that shift paths
get hold repair too. Setup is repaired at the slow corner and hold at the
fast one in the same session, with a setup margin of 5 ps and a hold
margin of 10 ps. The HB delay cells are freed for hold repair only.

Routing
~~~~~~~

Signals route on M2 to M7 and the clock trunk on M6 and M7, with 10% of
every layer's capacity held back in global routing. The global route ends
with 109 gcell edges over the reduced capacity and none over the real one.
After repair on the global routes, every port without a buffer of its own
gets one (BUFx2). The kit has no antenna rules and no diode cell, so the
stage stops on any antenna violation found on the global routes.

The detailed route runs on M1 to M7. Over the partitions only M7 is free,
and M8 and M9 carry power alone. The routed clock arms came out up to 50 ps
apart at the slow corner, and hold then failed at the fast corner by 23 ps
(TNS -1,508 ps, mostly port registers of the query and KV inputs). The
stage therefore evens out the routed tree and repairs hold once more on
extracted wires, rerouting what changes.

Fill and GDS
~~~~~~~~~~~~

Fill is placed after routing from the plain fillers of the three flavors,
because decap cells carry metal that can break spacing to the wires. The
stage checks that every site of every row holds a cell and writes the final
database and DEF before extraction, which drops the router's patches.

The GDS is merged in KLayout from the final DEF, the kit's cell GDS and the
partition's GDS. The partition's vias and generated cells take the prefix
``attn_part_``, so that none of them can stand in for a top cell of the same
name, and its standard cells are taken from the top's copy. If the
partition's GDS is missing, the partition stays an empty cell and the stage
prints a warning.

Results
~~~~~~~

.. list-table:: Timing by stage, functional mode (ps)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS, SS
     - Hold WNS, SS
     - Setup WNS, FF
     - Hold WNS, FF
     - Hold TNS
   * - ``place_detail``
     - placement, ideal clocks
     - 74.0
     - 30.1
     - n/a
     - n/a
     - 0
   * - ``cts``
     - placement
     - 4.6
     - 13.5
     - 302.5
     - 10.0
     - 0
   * - ``route``, global
     - global routes
     - 47.9
     - 24.0
     - 331.7
     - 10.3
     - 0
   * - ``fill``
     - extracted
     - 40.6
     - 17.0
     - 338.7
     - 7.8
     - 0

Setup TNS is 0 in every row. The detailed route ends with no violation.

.. list-table:: Clock arrival, extracted, early and late (ps)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - ``u_part2/clk``, ``u_part6/clk`` (nearest)
     - 370 to 418
     - 254 to 288
   * - ``u_part1/clk``, ``u_part5/clk`` (farthest)
     - 397 to 450
     - 278 to 316
   * - Partition pins, spread of late arrivals
     - 31.7
     - 27.9
   * - ``clk`` registers of the top (9,772), mean
     - 679 (655 to 695)
     - 437 (421 to 454)
   * - ``reg_clk`` registers (63), mean
     - 118 (117 to 119)
     - 69 (68 to 70)

The registers inside a partition follow its clock pin by 180 to 240 ps at
the slow corner, by its view. Across the engine the clock therefore reaches
its sinks between about 550 and 695 ps at the slow corner.

Sign-off
~~~~~~~~

The first whole sign-off run of the routed top fails on five checks, of
which none is in the back-end stages. Timing passes in both modes at every
corner, with clocks, electrical limits and routing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - pass, setup +55.0 ps, hold +1.3 ps
   * - ``clocks``
     - pass, skew 42.4 ps, port skew 22.1 ps, clock slew 49.8 ps
   * - ``routing``
     - pass, no router violation
   * - ``drc``
     - fail, 59,867 markers of V6.S.1-2-3 in the via stacks of the core
       grid from M2 to M7
   * - ``ir``
     - fail, VDD 3.17% at ``u_part4`` and VSS 2.51% at ``u_part1``,
       against 2.0%
   * - ``structure``
     - fail, 16 unread ``reg_wdata`` bits not allowed, and an allowance for
       ``u_part*/part_id`` that matches nothing
   * - ``crossings``
     - fail, 1,641 crossings without an entry (both raw resets and the
       register port)
   * - ``record``
     - error, no recorded run of the top yet

Open points
~~~~~~~~~~~

* The core grid's connection from M2 to M7 needs a cut pitch at V6, like
  the partition grid's 0.078 um, to clear V6.S.1-2-3.
* The static drop is worst under the partitions, whose supply pins the M7
  straps reach every 10.8 um. The top's grid over them needs more metal or
  more feed points to come under 2.0%.
* The clock reaches the partition pins 418 to 450 ps after the ``clk`` port
  at the slow corner, against a budget of 320 ps, and the top's registers
  up to 695 ps, against the limit of 600 ps for every sink. About 100 ps go
  on the way from the south-west corner over ``u_part4`` to the first
  buffer in the spine, which a ``clk`` pin at the west end of the spine
  would save.
* The partitions should be placed on the M5 track grid by the floorplan
  (an x origin on a multiple of 48 nm), and the shift in the clock tree
  stage then taken out.
* The repair on the global routes adds about 9,800 buffers on long spine
  nets and 5,300 hold cells, which is more than the placement stage
  estimated.
