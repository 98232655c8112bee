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
   * - M5
     - vertical straps in the spine
     - 0.120 um
     - 10.8 um
   * - M6
     - horizontal straps in the spine
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps over the whole die
     - 0.544 um
     - 5.4 um
   * - M8
     - horizontal straps
     - 1.5 um
     - 5.0 um
   * - M9
     - vertical straps
     - 1.5 um
     - 5.0 um

The spine has M5 and M6 straps of its own, like the partitions. The rails
reach M5 by stacked vias only under the M5 straps, so the M6 tracks between
the M6 straps stay free for the clock trunk and the spine's buses. In the
first layout the rails went straight up to M7 at every M7 strap, which put a
via pad on M6 at every rail, made the clock trunk zigzag around them, and
left 59,867 V6 spacing markers in the stacks. The M7 straps land on the
partitions' M6 supply straps wherever they cross. V6 uses a cut pitch of
0.078 um and V7 and V8 one of 0.114 um, because the default arrays above M6
break the kit's cut spacing. The stages give M8 and M9 the extraction rules'
resistance, which the platform lacks. M8 and M9 keep 1.0 um between the VDD
and VSS straps, which the kit asks of wires wider than 1 um.

Each supply is fed from a bump every 40 um in each direction, the VSS array
offset by half a pitch in both. Each bump feeds the M9 straps of its net
under its 16 um pad (three straps at the 5 um pitch) at points 4 um apart.
The pdn stage writes these points as the sign-off ``power.sources`` to
``build/attn_engine/pdn/power_sources.toml``, and ``make top-sources``
copies them to ``signoff/attn_engine.sources.toml``.

Sign-off's drop analysis loads each partition as one current at its supply
pins, and reads the worst drop at the node where that current enters, under
the middle of the partition. The top's share of the drop is 2.0%. We sized
the grid on the pdn stage's database with the partitions' own power
(60.5 mW each) and the same analysis, run outside sign-off:

.. list-table:: Worst static drop of the top at the partitions (pdn stage)
   :header-rows: 1

   * - M7 pitch
     - M8 and M9
     - VDD
     - VSS
   * - 10.8 um
     - 1.6 um at 10.0 um
     - 3.17%
     - 2.50%
   * - 10.8 um, straps 1.088 um wide
     - 1.6 um at 10.0 um
     - 3.02%
     - 2.23%
   * - 5.4 um
     - 1.6 um at 10.0 um
     - 2.34%
     - 2.22%
   * - 5.4 um
     - 2.0 um at 10.0 um
     - 2.09%
     - 1.98%
   * - 2.7 um
     - 1.6 um at 10.0 um
     - 2.10%
     - 1.84%
   * - 5.4 um
     - 1.5 um at 5.0 um
     - 1.39%
     - 1.48%

The M7 pitch sets how far a partition's current runs along its own M6 straps
before it reaches the top, and the M8 and M9 pitch sets how many straps each
bump feeds. The spine's own M5 and M6 straps left the figure unchanged
(1.38% and 1.48%).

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
meets the first trunk buffer at the west end of the spine. The partition
pins get a tree of our own, built by the clock tree stage before and after
the tree builder runs:

* A trunk of BUFx24 SLVT buffers runs along the spine's centre line to a hub
  at the middle of the die (x = 433.6 um), with no hop longer than 220 um.
* From the hub an arm runs to the middle of each half (x = 216.8 and
  650.4 um), where one buffer drives the clock pins of the four partitions of
  that half. The arms are mirror images about the hub, so the eight pins see
  the same delay, and the partition pins sit 108 um from the arm buffer and
  27 um off the centre line.
* The register tree hangs on a tap beside the hub, fed from the hub's input.
  The tree builder takes the top's registers and clock gates below it while
  the partition pins are off the clock, so that it balances the registers
  among themselves and not against the partitions' deepest sinks. The arms
  are added afterwards.
* The top's registers are then clocked in the middle of the span of the
  partitions' own sinks, taken from the partition's latency report at the
  slow corner. BUFx24 pads go in at the register tap while the registers come
  at least a pad's delay (40 ps) early on the placement estimate, so they
  never land after the middle. In this run they needed none. The register
  tree has a skew bound of 30 ps and a sink slew of 70 ps, with SLVT buffers
  (BUFx4 to BUFx16f).
* Every trunk buffer stands on the site nearest to its point and is fixed
  there, the arms two rows above the trunk, so that legalizing cannot
  lengthen one arm. Every trunk cell and net is kept from the later repairs
  (``set_dont_touch``).
* Clock nets above the register level keep to M6 and M7
  (``set_routing_layers -clock``). On M4 and M5, where global routing put
  them without the layer range in the first layout, the trunk hops alone
  took 510 ps.
* ``reg_clk`` gets its own tree for its 63 registers. The stage checks that
  every clock port drives a buffer, and adds one where the builder left a
  clock without a tree.

We reached this shape by routing each candidate and reading the flat
insertion delay at the slow corner (the trials of runs top_route_02 and
top_route_03). With the builder's own trunk the pins came at 418 to 450 ps.
Shorter hops (110 and 80 um) made every sink 15 to 60 ps later once routed,
because each BUFx24 stage costs about 40 ps while a 220 um hop of wire costs
about 40 ps too. Inverters (CKINVDCx20, 110 um hops) were later still, and a
buffer per column between the arm and the pins added 30 ps.

The trunk and arm nets are routed under a rule of 0.16 um width and spacing
on M6 and M7 (``clock_wide``). The plan's double width (0.064 um) is not in
the kit's table of legal widths for those layers, so a ``*2`` rule left the
trunk at the minimum width (DRT-9973), and 0.16 um is the narrowest wide
width in the table. The port net keeps the minimum width with three times
the spacing (``clock_port``), because the port's BUFx4 driver, not the wire,
sets that stretch: at 0.16 um it took 60.9 ps instead of 50.0 ps. At the
slow corner, late, on the final layout of run top_route_03:

.. list-table::
   :header-rows: 1

   * - Stretch
     - Minimum width (top_route_02)
     - Trunk rule (top_route_03)
   * - Port to the entry buffer's input (stub, 147 um over ``u_part4``)
     - 49.9 ps
     - 50.0 ps
   * - Entry buffer to the hub's output (trunk, two hops of 215 um)
     - 212.3 ps
     - 187.9 ps
   * - Hub's output to the partition pins (arms, 217 um and 108 um)
     - 115.5 to 118.9 ps
     - 86.8 to 93.5 ps
   * - Port to the partition clock pins
     - 377.7 to 381.1 ps
     - 324.7 to 331.4 ps

The stub stays at about 50 ps. The pin is fixed at the south-west corner,
``u_part4`` covers the die up to the spine with no row on which a buffer
could stand, and the cluster's BUFx4 drives the 147 um wire and the entry
buffer's input. What is left of the plan's 320 ps is mostly that stretch.

The floorplan places the partitions on the site grid, which leaves their M5
pins between the top's M5 tracks (by 6 to 24 nm), and the router then finds
no access to 3,424 partition pins. The floorplan script therefore moves each
partition along x onto the tracks right after placing it, by query of the
M5 track grid and the partition's pins. The shift is far inside the row
halo, and the V6 arrays of the grid stay on the partitions' horizontal M6
straps.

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

The detailed route runs on M2 to M7, and draws no M1 for the reason given
in the partition's notes. Over the partitions only M7 is free, and M8 and
M9 carry power alone. In the first layout the routed clock arms came out up
to 50 ps apart at the slow corner, and hold then failed at the fast corner
by 23 ps (TNS -1,508 ps, mostly port registers of the query and KV inputs).
The stage therefore evens out the routed tree and repairs hold once more on
extracted wires, rerouting what changes. The trunk and arms are now kept
from this repair, which only reaches the register tree.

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

.. list-table:: Timing by stage, functional mode (ps, clean build of run signoff_03)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS, SS
     - Hold WNS, SS
     - Setup WNS, FF
     - Hold WNS, FF
   * - ``cts``
     - placement
     - 36.2
     - 16.9
     - 271.9
     - 10.0
   * - ``route``, global
     - global routes
     - 18.1
     - 27.9
     - 290.5
     - 11.6
   * - ``fill``
     - extracted
     - 9.9
     - 27.9
     - 310.6
     - 12.7

Setup and hold TNS are 0 in every row, and the detailed route ends with no
violation.

.. list-table:: Clock arrival at SS, extracted, late (ps, run signoff_03, flat)
   :header-rows: 1

   * - Sinks
     - Arrival
   * - Partition clock pins (eight)
     - 324.7 to 331.4
   * - Registers and memories inside the partitions
     - 488.7 to 527.1
   * - ``clk`` registers of the top (9,772)
     - 469.1 to 519.2

The flat figures come from the project's flat timing script, which reads
both levels with their own parasitics.

Sign-off
~~~~~~~~

The whole sign-off run of the clean build (run signoff_03) passes every
check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - pass, setup +27.9 ps, hold +12.6 ps (partitions by their views)
   * - ``clocks``
     - pass, skew 42.2 ps, port skew 20.1 ps, clock slew 52.5 ps at TT
   * - ``ir``
     - pass, VDD 1.39% at ``u_part6`` and VSS 1.50% at ``u_part5``, against
       2.0%
   * - ``drc``
     - pass, no marker beyond the rules that stock blocks break (609 of the
       die's 3,045 windows)
   * - ``routing``, ``lvs``, ``grid``, ``levels``
     - pass
   * - ``mutants``
     - pass, 27 of 30 and 18 of 20 caught
   * - ``coverage``
     - pass, lines 100%, branches 99.8%

Open points
~~~~~~~~~~~

* The top reaches the partition clock pins at 324.7 to 331.4 ps, 5 to
  11 ps after the plan's 320 ps. The stub from the south-west corner to
  the first trunk buffer takes 50 ps, and no buffer can stand on it, since
  ``u_part4`` covers the way. Flat insertion keeps 72.9 ps of its 600 ps at
  the slow corner.
* The merge and normalize stand where the placer left them, not at the
  spine's west end (see Spine guidance).
