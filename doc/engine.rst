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

Once the clock tree stands, the chains are stitched again in the same way,
but leaf by leaf: a flop's place in the walk is the centre of the flops on
its leaf net, and within a leaf the flops go nearest first. The spare flops
join the chains of their clock here, with D on their island's tie, so the
``clk`` chains take 3,312 or 3,313 flops. In release 1.2 two thirds of the
top's hold cells sat on links between two leaves (see Hold cells); with the
new order 9,342 of the 9,994 links join flops of one leaf (run base13_01;
5,713 of 5,865 in the partition).

Spare cells
-----------

The top carries 84 islands of spare cells for later metal-only changes, of
the same mix and drawing as the partition's (Partition implementation notes,
Spare cells): two INVx1 and an INVx3, BUFx2 and BUFx4, NAND2, NOR2, AND2,
OR2, AOI21, OAI21, XOR2, XNOR2, an AO22 for a two-to-one selection, two
SDFHx1 and a tie cell of each polarity, two sites apart in a row, with an M2
keep-out over each gate's output stem. All but 14 of the top's 9,835
registers are SDFHx1 too. The others are nine larger sizes that repair chose
and the five synchronizer first stages, plain DFFHQNx1, which a fix would
not add to, so the mix needs no plain flop.

The spares stage runs after scan stitching, as in the partition. It sets
islands first where a change is most likely: three along the register
block, three along the query conversion, four along the merge and three
along the normalize, each at the middle of a share of the unit's cells. It
then covers the spine until every placed cell is within 32 um of an island
(80% of the 40 um reach), and goes on to the planned 84 islands. The spine
is narrow, so the cover needs about half of them, and the rest bring the
share over the plan's 1.5%.

Unlike the partition, the top places against every placed cell, taps
included (``spare_demand placed``), as in release 1.2. A build of this
change that placed the top against the logic cells alone left 18 logic
cells of the final layout beyond 40 um, the farthest (``load_slew12856``, a
buffer that repair adds after the spares stage) 82.5 um from an island.
Placed against every cell, the final top keeps every logic cell within
30.6 um. The check holds the top to the reach over the logic cells, against
40 um, and reports the logic cells around each island without a bar
(``spare_island_cells`` is 0).

Islands keep out of the partition halos and of four corridors of the
spine, each found from the layout:

* the clock trunk's band, 2.7 um each side of the spine's centre line, where
  the trunk buffers and the register tap stand at fixed places,
* a band of 3 um along each of the spine's two long edges, whose rows hold
  the registers and buffers at the partition pins,
* the strip of 10 um at the west end, with the query and result port
  buffers and the clock's entry buffer,
* the spine half where the KV fill bus (pins ``kv_*``, north) and the
  register bus (``reg_*``, south) enter, 3 um beyond their outer pins.

Ties, open outputs, dont_touch and the clock of the spare flops are as in
the partition. The spare flops hang on the ``clk`` net before the tree is
built, so the tree builder moves them to the register tap with the other
registers.

The figures of run spares_02 come from the rebuild of this change on the
partition of the same run, from ``make top-spares-final``, ``make
top-spare-trial`` and ``build/attn_engine/fill/summary.txt``. Those of
release 1.2 come from the same check and trial on the final layout of run
release_03.

.. list-table:: Spare cells of the top
   :header-rows: 1

   * - Figure
     - Release 1.2 (run release_03)
     - Run spares_02
   * - Share of the standard cells at placement and in the final layout
     - 2.73% (1,344 of 49,321), 1.93% (1,344 of 69,606)
     - 2.73% (1,344 of 49,285), 1.89% (1,344 of 71,114)
   * - Largest distance from a logic cell to an island
     - 28.6 um (63,778 logic cells)
     - 30.6 um at ``load_slew27732``, island 36 (65,094 logic cells)
   * - Islands with fewer than 100 logic cells within 40 um
     - 7
     - 3 (13, 24 and 36, with 1, 16 and 22)
   * - Spare-plan faults
     - 0
     - 0
   * - Trial route of every spare
     - failed, 13 outputs without an access point and 8 nets with
       end-of-line violations
     - passed (1,344 nets, 10.5 s for the make target)

.. list-table:: Flow timing of the final top (ps)
   :header-rows: 1

   * - Figure
     - Release 1.2 (run release_03)
     - Run spares_02
   * - Setup WNS at SS and FF
     - +15.9, +270.9
     - +13.3, +289.6
   * - Hold WNS at SS and FF
     - +28.8, +10.1
     - +24.2, +4.2

The top's timing moves with the partition's new views as much as with its
own islands, and sign-off was not run on this layout. The placed top is
held to the plan in CI (``make top-check``), and a layout with one island
taken out fails it (``make top-check-cases``). The islands of release 1.2
serve the metal-only change of that release (see Metal-only change).

Metal-only change
-----------------

Release 1.2 adds the register CONTROL and the release-2 ID to the engine
with the variable-length change, on the routed top of ``attn_engine-eco``
and with nothing but the top's spare cells and metal (Snohomish-ATTN
interface specification, Registers, and Snohomish-ATTN specification,
Ignore length). The partition and its views are those of the variable-length
change. The configuration is ``attn_engine-metal``.

Logic
~~~~~

The RTL change is the second patch in ``eco/``, applied after the
variable-length patch to a copy of the frozen RTL, and the patched top is
synthesized as the frozen one was. A comparison of the frozen and the
patched netlists, cone by cone on random words with the partitions as
boundaries (the cone comparison of the variable-length ECO), finds one new
register (``u_regs.ignore_length``) and 18 endpoints whose logic changes:
``cmd_data_arb_n[15:0]`` and ``u_regs.rdata_core[1:0]``. No tool turns
that into spare cells, so the change is written as a table of spare-kind
cells in ``eco/``, each input named by a pin of the routed top, and a check
holds the table to the comparison: every changed endpoint must be met by a
rewire of the table and the new register by one of its flops
(``make metal-changes``; a table without one rewire fails it).

.. list-table:: The change in spare cells (40 cells)
   :header-rows: 1

   * - Part
     - Cells
     - Work
   * - Address decode
     - 8
     - address 0x07 from the routed top's decode nets, and address 0x00 anew
       from the address flops, because the top's own decode of 0x00 runs on
       M5
   * - CONTROL
     - 4 and a flop
     - the write of 0x07 from the held write data bit 0 and the held address
       when the request is served, a hold select into the spare flop, and
       the clear from a branch of the synchronized core reset
   * - Read data
     - 2
     - bit 0 takes CONTROL at 0x07 instead of the ID's bit at 0x00, and bit 1
       gains the ID's bit on reads
   * - Length field
     - 6 buffers, 3 gates and 16 ORs
     - the bit's complement runs down the spine to the command register, is
       met there with the decode of a query-path command other than a row,
       and forces bits 15:0 of the stored (inverted) command word to 1, that
       is the length to 0, in front of each register's D pin

The spare flop has no reset pin, so the clear is synchronous: it takes the
core's synchronized reset, which lasts at least 16 ``clk`` cycles with the
clock running. The spare flops of the islands already sit on the scan
chains, and the used one keeps its place there (SE, SI and QN), so the
chains keep their lengths. It holds the bit itself, not its
complement, so that sign-off's equivalence and our proof pair it with the
RTL's register (our proof names it after the register in a copy of the
netlist, from the list of used spares).

Every net of the routed top that the change joins or cuts is routed again,
and with it all its wires. The table therefore taps only nets that lie on
M1 to M4: the length gates sit in front of the D pins, whose nets are short,
and not on the branch of each length bit, whose nets run on M5 to M7. That
leaves every wire and via from V4 upwards, M8 and M9 among them, as it was.

The decode needs no header term. With no drain requested, the query path's
command word is zero in bits 15:0 for every ``r_op`` but a row (0) and a
header (1), so forcing those bits for every ``r_op`` other than 0 gives the
patched RTL's word. The routed top carries ``drain_request | r_op != 0`` on
M1 to M4 (the buffer ``rebuffer8058`` of the row select), while every net
that carries ``r_op[0]`` alone has wires on M5. The decode is a NAND of that
net and the complement of a branch of ``drain_request``, and a NOR meets it
with the bit's complement.

Islands
~~~~~~~

The edit stage puts each cell of the table on the free spare of its kind
nearest to the mean of the pins that it connects, with the other new cells
taken where their spares are. This is repeated until no choice changes; a
cell keeps its spare unless another is more than 2 um nearer, and where the
choices cycle, the cheapest state of the cycle stands (the present layout
settles after 15 rounds). An OR can be an OR2 or an AO22 with its second
inputs left on the high tie. A used flop keeps its scan link, whose net is
then routed again, so ``spare_09_sdfhx1_0`` is left out of the choice: its
link runs on M5.

The register block takes 15 cells
in islands 00, 01, 02, 09, 47 and 50, the buffers of the spine islands 08,
07, 11 and 33, 65 to 100 um apart, and the command register's gates 21
cells in islands 03 to 43 around it. The flop's clock arrives 83 ps after
the command register's, so the bit meets the decode in the last gate before
the two buffers that share the ORs, and the worst path of the change runs
from the flop to ``cmd_data_arb_n[8]``.

Ties and routing
~~~~~~~~~~~~~~~~

A used input leaves its island's tie net for the new net. The inputs that a
cell does not use (A2 and B2 of an AO22 used as an OR) stay on their ties. Both tie nets of each used island are routed
again, which gives the router room at the island's pins. The edit also
removes the M2 keep-outs that lie within the used spares (39 of the 1,176
blockages), so that the router reaches their outputs.

The route stage starts a session from the edited DEF, makes every other net
special with its wires and vias as special shapes, so that the router holds
them, and routes the 110 changed nets on M2 to M4 without timing repair or
port buffering (no cell may be added). It left no router violation. The
splice then puts the wiring of those nets into the routed top's own DEF,
takes the edit's removals from the BLOCKAGES section, and keeps every other
line as it was. The change report checks it: the components, every line
outside the nets and the blockages, and the 49,633 nets that the change
does not route equal the start DEF, the blockages are the start DEF's in
their order less exactly the M2 keep-outs within the used spares, and the
changed wiring lies on V1 to M4 (``make metal-report``). The masks cut
again are M1 (the via landings on the cells' pins), V1, M2, V2, M3, V3 and
M4.

.. image:: ../runs/base13_02_metal.png
   :width: 600

The metal engine's top (run base13_02): spare islands in red, the used
spares in green and the changed nets in yellow.

Results
~~~~~~~

Sign-off passes the metal engine whole on the present layout (run
signoff_04, SIGNOFF PASS with 31 checks). ``frozen`` finds no change to the
cells, their places and the fill, the clock tree, the ports and pins, or
any wire or via from V4 to the pad layer, with 110 nets routed anew, and
``routing`` finds no violation, short or open. The engine takes 494.54 mW
at the workload, and the top's static drop is 1.41% on VDD and 1.51% on
VSS, 1.86% and 1.94% with the partition's.

.. list-table:: The metal engine on the present layout (runs base13_02 and signoff_04)
   :header-rows: 1

   * - Figure
     - ``attn_engine-metal``
   * - Top setup at SS and hold at FF (sign-off)
     - +27.5 ps, +12.7 ps
   * - Worst slew at SS (sign-off, limit 320 ps)
     - 311.7 ps at ``repeater_kv_fill_39/A``, outside the change
   * - Flat setup at SS and hold at FF, both modes
     - +18.7 ps, +8.5 ps
   * - Flat insertion at SS, skew at SS and FF
     - 432.8 to 515.6 ps, 82.8 and 71.2 ps
   * - Spares in use
     - 40 of 1,344, in 19 islands

The worst setup and hold paths of the top lie outside the change. The
change's own paths keep +26.2 ps of setup at SS and +99.6 ps of hold at FF
in the flow's timing, and its worst slew is 227.6 ps, at the output of the
NOR that meets the bit with the decode.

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

Buffers and hold cells
~~~~~~~~~~~~~~~~~~~~~~

The final top of run release_01 holds 66,294 cells without fill and taps,
against 35,685 from synthesis. Synthesis puts in no buffer, and the growth
is almost all buffers that the layout flow adds: 30,657 cells with
2,364.6 um2, which is 27% of the top's 8,651.2 um2 of cells. The flow adds
no inverter pairs. Of the 5,925 inverters, 93 come from logic cones that
setup repair rebuilt after the clock tree and the rest from synthesis.

The tables of this section come from ``scripts/top_buffers.py``, run on the
final DEF and netlist of release_01 together with the DEFs of the earlier
stages:

.. code-block:: text

   lef=$FLOW_HOME/platforms/asap7/lef
   scripts/top_buffers.py --def build/attn_engine/final/attn_engine.def \
       --netlist build/attn_engine/final/attn_engine.v \
       --lef $lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
       --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef build/attn_engine/views/attn_part.lef \
       --synthesized build/attn_engine/synth/attn_engine.v \
       --stage place_global build/attn_engine/place_global/place_global.def \
       --stage place_detail build/attn_engine/place_detail/place.def \
       --stage cts build/attn_engine/cts/cts.def --stage route build/attn_engine/route/route.def

The script names the step that inserted a buffer by the prefix that the
layout tool gives new cells (``input`` and ``output`` for port buffers,
``load_slew`` and ``max_length`` for design repair, ``rebuffer`` for
rebuffering, ``hold`` for hold repair, ``clkbuf_`` for the clock tree), and
its stage by the first stage DEF that holds it. Rebuffering in global
placement belongs to that stage's timing-driven design repair and is counted
there. The route stage's hold cells are split between the global and the
extracted routes by the stage log (6,878 and 1,630 cells inserted), which
the order of the cells' names follows.

.. list-table:: Buffers of the final top by stage and step (run release_01)
   :header-rows: 1

   * - Stage
     - Step
     - Cells
     - Area (um2)
   * - Global placement
     - design repair of the timing-driven placement
     - 4,605
     - 374.3
   * - Detailed placement
     - port buffers
     - 662
     - 48.3
   * - Detailed placement
     - design repair
     - 3,239
     - 256.9
   * - Clock tree
     - trunk, arms and register tree
     - 729
     - 94.6
   * - Clock tree
     - design and setup repair
     - 1,251
     - 111.3
   * - Clock tree
     - hold repair
     - 1,990
     - 132.6
   * - Route, global routes
     - design and setup repair
     - 9,673
     - 760.7
   * - Route, global routes
     - hold repair
     - 6,878
     - 466.9
   * - Route, extracted routes
     - hold repair
     - 1,630
     - 119.1
   * - Total
     -
     - 30,657
     - 2,364.6

Repeaters
^^^^^^^^^

The script follows each buffer's tree from its first driver that is not a
buffer to its loads, and names the bus by the partition pins or top ports at
either end, or else by the unit that drives the net. Hold cells are counted
here by the net they sit on, and by path class further below.

.. list-table:: Buffers by bus or unit (run release_01, some rows merged)
   :header-rows: 1

   * - Bus or unit
     - Repeaters and port buffers
     - Hold cells
     - Clock tree
     - Area (um2)
   * - KV fill (``kv_*``, ``fill_*``)
     - 9,875
     - 1,274
     -
     - 858.6
   * - Scan chains
     - 1,316
     - 7,333
     -
     - 598.5
   * - Command (``cmd_*``)
     - 2,478
     - 762
     -
     - 261.2
   * - Links (``link_*``)
     - 1,384
     - 55
     -
     - 113.0
   * - Merge logic
     - 1,100
     - 36
     -
     - 96.1
   * - Query (``q_*``) and query conversion
     - 716
     - 843
     -
     - 115.0
   * - Result (``res_*``)
     - 854
     - 2
     -
     - 62.6
   * - ``scan_en``
     - 730
     -
     -
     - 64.9
   * - Clock
     -
     -
     - 729
     - 94.6
   * - Normalize logic
     - 333
     - 173
     -
     - 38.8
   * - Register port (``reg_*``) and register block
     - 144
     -
     -
     - 19.1
   * - Resets and other top logic
     - 500
     - 20
     -
     - 42.1
   * - Total
     - 19,430
     - 10,498
     - 729
     - 2,364.6

Most repeaters sit on the broadcast buses, whose nets run from a copy
register near the middle of the spine to the pins of the four partitions of
a row:

* The KV fill data (``u_kvsteer`` half copies to ``fill_data``) take 8,654
  repeaters on 504 nets, 17 a net spread over some 570 um of spine. The
  fill addresses add 251 on 16 nets.
* The command data (``cmd_data_half_n`` to ``cmd_data``) take 2,073 on 128
  nets, 16 a net.
* ``scan_en`` is one tree of 730 buffers for 9,913 loads.
* The links take 611 buffers from the partitions' ``link_data`` pins to the
  merge's input registers and 1,010 from there to the link FIFO entries,
  about two a net.
* The result takes 858 on the 256 ``res_data`` nets, port buffers
  included.

The route stage adds half of all repeaters (9,642 from design repair on the
global routes, 5,174 of them on the KV fill bus and 1,183 on the command
bus). Its log reports no slew or load violation at that point, but 854 long
wires and 9,375 nets that run into or over the partitions, which the layout
tool buffers to sharper edges than the 320 ps slew limit asks.

Repeater plan
^^^^^^^^^^^^^

From release 1.3 on, the repeaters of the four broadcast buses are planned
from the data flow and built by ``flow/top/repeaters.tcl``, and design repair
no longer chooses them. Each bus runs along the spine from a driver to loads
at the partitions' pin edges or the west ports.

.. list-table:: Broadcast buses (nets as the script finds them in run repeaters_01)
   :header-rows: 1

   * - Bus
     - Driver
     - Loads
     - Nets
     - Reach
     - Bound on the path
   * - KV fill
     - copy registers of ``u_kvsteer``, one set a row, near the middle
     - ``fill_*`` of the four partitions of the row
     - 540
     - about 330 um to each side
     - 950 ps from the launching register
   * - Command
     - copy registers ``cmd_*_half``, one set a row
     - ``cmd_*`` of the four partitions of the row
     - 146
     - up to 460 um to the far side
     - 925 ps
   * - Links
     - the partitions' ``link_data`` and ``link_valid``, the merge's credit
       registers
     - the merge's input registers, each partition's ``link_credit``
     - 528
     - up to about 300 um
     - the cycle, and 425 ps for the credit
   * - Result
     - output registers of the normalize unit
     - the ``res_*`` ports at the west edge
     - 258
     - under 100 um
     - 700 ps (550 ps output delay)

The horizontal runs of the spine lie on M2, M4 and M6. The kit's RC table
gives these values, and the platform's default for estimates before
routing lies between them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - M2
     - 46.2
     - 0.185
   * - M4
     - 20.3
     - 0.189
   * - M6
     - 11.9
     - 0.176
   * - Estimate before routing
     - 32.3
     - 0.173

We planned for M4 and M6 at first. The global routes of run repeaters_01
put the KV fill chains elsewhere: of 319 sampled nets, 38% of the
horizontal length runs on M2, 40% on M4 and 22% on M6, about 28 ohm/um on
average. The estimate's value is therefore the fair one for the plan.

The repeater is BUFx4 (RVT). At SS its input takes 0.51 fF, its output
slew grows by 3.5 ps and its delay by 1.6 ps per fF of load, and it covers
0.102 um2. The wire sets most of the slew over a step, so a larger buffer
buys little: BUFx6f and BUFx8 cut the slope of the output slew by a third
and by half, for 43% and 71% more area. A step ends at the next repeater
and up to two partition pins. Most fill and command pins take 0.6 fF, but
the fill address and beat pins take 6.5 fF each, which the worst steps
carry.

We take the slew at the end of a step as the root sum square of the
driver's table slew at the whole load and 2.2 times the wire's Elmore
delay, and the delay as the table delay plus 0.69 times the Elmore delay,
with the input slew of each step that of the one before:

.. list-table:: BUFx4 step at SS, slew and delay (ps)
   :header-rows: 1

   * - Step
     - M4
     - M6
     - Estimate before routing
   * - 100 um
     - 98, 112
     - 84, 99
     - 108, 119
   * - 150 um
     - 160, 160
     - 125, 133
     - 193, 177
   * - 200 um
     - 240, 213
     - 175, 172
     - 308, 247

On the global routes of run repeaters_01 the routed length of a step gave
these slews (sample of 319 KV fill steps):

.. list-table::
   :header-rows: 1

   * - Routed length
     - Steps
     - Mean slew
     - Worst slew
   * - 75 to 100 um
     - 46
     - 118 ps
     - 171 ps
   * - 100 to 125 um
     - 104
     - 170 ps
     - 257 ps
   * - 125 to 150 um
     - 98
     - 206 ps
     - 332 ps
   * - 150 to 175 um
     - 46
     - 268 ps
     - 377 ps

We space the repeaters no more than 150 um apart. Four steps of 150 um and
the copy register take about 800 ps at SS on the estimate, inside the
bounds of the command and fill paths, and a step stays under the limit on
the estimate with margin. The routed steps come out longer than planned,
by detours and by legalization, and design repair on the extracted routes
mends the few that pass the limit (see below). Closer spacing cost more
than it saved:

.. list-table:: Trials of spacing and size
   :header-rows: 1

   * - Run
     - Repeater, spacing
     - Planned repeaters
     - Design repair of the route stage
     - Cell area of the top
   * - repeaters_01
     - BUFx4, 150 um
     - 4,653
     - 12 on global routes, 173 on extracted routes
     - 8,173.9 um2
   * - repeaters_02
     - BUFx4, 150 um, chains freed at the start of the route stage
     - 4,653
     - 1,579 on global routes
     - 8,045.0 um2
   * - repeaters_03
     - BUFx4, 100 um, as repeaters_02
     - 6,207
     - 877 on global routes
     - 8,443.9 um2
   * - repeaters_04
     - BUFx3, 100 um, as repeaters_02
     - 6,317
     - 1,216 on global routes
     - not counted
   * - repeaters_05
     - BUFx4, 200 um, not kept from the clock tree stage
     - 3,449 left of 3,487
     - 2,698 on global routes
     - 8,162.0 um2

The cell areas include the hold cells, which moved between 8,177 and
12,196 with the clock on the global routes.

Chains
......

The script finds each bus by the partition pins or top ports that its
pattern names (``repeater_buses`` in the top's settings), follows every
such net up through buffers to the first driver that is no buffer, and
takes the buffers of that tree out. Loads within 20 um of the driver stay
on it. The others fall into a west and an east side. A side gets as many
repeaters as its farthest load needs at the spacing, evenly spaced on the
line from the driver to that load, the first beside the driver, and each
load hangs on the repeater of the step that holds it. A top port keeps a
net of its own name.

The chains are built at the end of the repairs of detailed placement and
are legalized with the rest. Until detailed routing, every repeater and the
net that it drives are kept from the repairs, and until the route stage
the bus nets are estimated on M4 to M7. The route stage gives the nets
back to the router, and frees the chains once the detailed route stands,
before the repair on extracted routes. Each of these rules comes from a
trial that failed:

.. list-table::
   :header-rows: 1

   * - Run
     - Trial
     - Result
   * - repeaters_06
     - chains built after global placement
     - setup repair of detailed placement took out 5,037 buffers, most of
       them repeaters, and put in 8,175 cells, inverter pairs for the most
       part
   * - repeaters_07
     - chains free at the clock tree stage
     - its setup repair took out 3,053 buffers and put in 5,475 cells, and
       2,665 of the 4,653 repeaters were left
   * - repeaters_08
     - chains kept through the repair on extracted routes
     - legalization stretched some steps to about 200 um, which the repairs
       could not mend, and sign-off found 96 pins over the slew limit at SS
       (worst 471.8 ps)
   * - repeaters_09
     - bus nets held to M4 to M7 through routing
     - the first global routes overflowed sevenfold and detailed routing
       ended with 66,839 violations

Design repair of the route stage
................................

The layout tool's repair also cuts long wires and sharpens the edges of
nets into and over hardened blocks against crosstalk, which no limit of the
constraints asks for. The tool layer turns that off for the top (Tool
layer, Files). Replayed on the clock tree database of release_03, the
repair on the global routes then put in 10 buffers instead of 10,078.

On global routes the repair also buffers nets that the tool holds too
close to the limit for what detailed routing may add, and we found no
setting for that margin. With the chains freed at the start of the route
stage (run repeaters_02), it found 274 pins over the 320 ps limit and
1,307 such nets, and put in 1,579 buffers. With the chains kept until the
detailed route stands (run repeaters_01), it put in 12 buffers on the
global routes, and the repair on extracted routes 173, where 175 pins were
over the limit. Sign-off found no bus pin over the limit in either run, and the
flow's own extraction gives 314.0 ps as the worst slew on a bus in
repeaters_01, at a KV fill step.

The repair on extracted routes keeps 15% of the slew limit in hand. On the
layouts of run base13_02, sign-off read 338.8 ps at the input of
``repeater_kv_fill_39``, at the end of a step that legalization had put
207 um from its driver, where the flow's extraction read 295.1 ps. With 15%
in hand the repair splits that step with a buffer (266.4 ps in the flow), and
sign-off's electrical check passes.

Results
.......

.. list-table:: Buffers a net by bus (final layouts, ``scripts/top_buffers.py``)
   :header-rows: 1

   * - Bus
     - Nets
     - Repeaters a net, release_03
     - Repeaters a net, repeaters_01
     - Hold cells, release_03
     - Hold cells, repeaters_01
   * - KV fill (``fill_*``)
     - 540
     - 16.9
     - 6.2 (5.9 planned)
     - 1,931
     - 326
   * - Command (``cmd_*``)
     - 146, and 169 in repeaters_01
     - 15.5
     - 4.9 (4.7 planned)
     - 957
     - 599
   * - Links (``link_data``, ``link_valid``)
     - 520
     - 1.1
     - 0.8
     - 0
     - 0
   * - Result (``res_*``)
     - 258
     - 3.6
     - 1.0
     - 70
     - 943

Repeaters here count design and setup repair cells and port buffers with
the planned ones. The script counts the command nets from the root of each
tree, and in repeaters_01 some roots lie behind an inverter that setup
repair put in, so it finds 169 of them.

.. list-table:: The top before and after
   :header-rows: 1

   * - Figure
     - release_03
     - repeaters_01
     - repeaters_02
   * - Cells without fill and taps
     - 65,848
     - 58,025
     - 55,925
   * - Cell area
     - 8,693.5 um2
     - 8,173.9 um2
     - 8,045.0 um2
   * - Buffers without the clock tree and spare cells
     - 28,049
     - 19,232
     - 17,303
   * - Of them hold cells
     - 8,814
     - 11,406
     - 8,177
   * - Design repair of the route stage, cells in the final layout
     - 9,870
     - 184
     - 1,587
   * - Setup WNS at SS on the global routes, after repair
     - 17.1 ps
     - 10.1 ps
     - 36.4 ps
   * - Setup WNS at SS on the final layout (flow)
     - 15.9 ps
     - 6.9 ps
     - 9.4 ps
   * - Sign-off setup slack at SS
     - 24.8 ps
     - 22.0 ps
     - 34.0 ps
   * - Sign-off hold slack at FF
     - 0.9 ps
     - 0.3 ps
     - -1.7 ps
   * - Flat timing, setup WNS at SS (functional mode)
     - 16.0 ps
     - 13.8 ps
     - 19.3 ps

The worst setup paths of repeaters_01 and repeaters_02 run inside the
merge, and every bus path of repeaters_01 keeps 150 ps or more at SS in
the flow (KV fill 225 ps, command 154 ps, links 438 ps, result 222 ps).
Sign-off of repeaters_01 found one pin over the slew limit, the input of
the ``reg_clk`` root buffer at 320.5 ps, which came to 317.2 ps in
repeaters_02 and is no bus pin. In repeaters_02 hold at FF missed by up to
1.7 ps at five port registers of the query input (``q_data[155]`` to
``u_qconv.port_data[155]`` the worst), the class of path that thinned the
hold of release_03 too. The sign-off runs checked slack and limits alone,
and the flat runs the slow corner in the functional mode alone.

The hold cells moved with the clock on the global routes, and by class
too. In repeaters_01 the ``fill_*`` and ``cmd_*`` pins of the partitions
took 707 against 2,641 in release_03, but the shift links took 7,428
against 4,137 and the ``res_*`` ports 905 against none, which the faster
result paths need.

Hold cells
^^^^^^^^^^


Hold repair put in 10,498 cells, 7,094 delay cells (4,920 HB1xp67, 1,882
HB2xp67, 236 HB3xp67 and 56 HB4xp67) and 3,404 plain buffers (2,723 BUFx2 and
681 BUFx4). The plain buffers go in where the delay cells are barred, inside
the setup repair and in the last round on the global routes, and on the
extracted routes. Hold repair also resized 198 existing buffers into delay
cells, so the top holds 7,292 of them (4,964 HB1xp67 and 2,034 HB2xp67 among
them).

The script classes each hold cell by the nearest start and end points of
the path through it. A timing session on the same layout (OpenROAD, with
the layout's own extraction, at the fast corner and for one check at the
slow corner) put 10,338 of the cells in the same class.

.. list-table:: Hold cells by path class (run release_01)
   :header-rows: 1

   * - Launch to capture
     - Cells
     - Delay cells
     - Area (um2)
     - Clock tree stage
     - Global routes
     - Extracted routes
   * - Top register to top register ``SI`` (shift)
     - 6,905
     - 5,063
     - 452.6
     - 1,713
     - 3,675
     - 1,517
   * - ``q_*`` port to top register ``D``
     - 819
     - 766
     - 58.4
     - 270
     - 549
     - 0
   * - Top register to partition ``cmd_*``
     - 756
     - 199
     - 59.0
     - 1
     - 755
     - 0
   * - ``kv_*`` port to top register ``D``
     - 639
     - 447
     - 47.6
     - 0
     - 639
     - 0
   * - Top register to partition ``fill_*``
     - 614
     - 391
     - 42.4
     - 0
     - 614
     - 0
   * - ``scan_in`` port to partition ``scan_in`` (shift)
     - 392
     - 68
     - 32.9
     - 0
     - 392
     - 0
   * - Top register to top register ``D``
     - 267
     - 119
     - 17.8
     - 6
     - 165
     - 96
   * - Top register to partition ``link_credit`` and ``rst_n``
     - 42
     - 10
     - 3.4
     - 0
     - 42
     - 0
   * - Several ends, ``res_*`` port
     - 64
     - 31
     - 4.3
     - 0
     - 47
     - 17
   * - Total
     - 10,498
     - 7,094
     - 718.5
     - 1,990
     - 6,878
     - 1,630

The same timing session gives each endpoint's hold slack without its chain,
taken as the slack less the delay of the hold cells on its worst path.

.. list-table:: Endpoints with hold cells at FF on the final layout (run release_01)
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Slack without the chain, median (ps)
     - Under 0 ps without it
     - Under 10 ps without it
     - Slack now, worst (ps)
   * - Top register to top register ``SI``
     - 4,542
     - 10.0
     - 370
     - 2,273
     - 19.8
   * - Top register to top register ``D``
     - 585
     - 28.2
     - 0
     - 0
     - 26.5
   * - Top register to partition ``fill_*``
     - 295
     - 112.5
     - 0
     - 0
     - 117.6
   * - ``kv_*`` port to top register
     - 249
     - 31.7
     - 1
     - 21
     - 53.7
   * - ``q_*`` port to top register
     - 231
     - 16.3
     - 3
     - 71
     - 71.4
   * - Top register to partition ``cmd_*``
     - 152
     - 41.6
     - 0
     - 3
     - 110.0
   * - ``scan_in`` port to partition ``scan_in``
     - 64
     - 44.5
     - 2
     - 9
     - 115.4
   * - Others
     - 11
     - 57.3
     - 0
     - 0
     - 76.3

The chains add 190 ns of delay to the worst paths of these 6,129 endpoints.
13.7 ns would bring every one of them to the 10 ps margin, and 1.7 ns to
zero. At some 17 ps a cell, about 800 hold cells would do on the final tree,
and the rest were put in against the estimates of the earlier stages. Three
things make the top short of hold.

* Shift links. Two thirds of the hold cells sit between a flop's ``QN`` and
  the ``SI`` of the next flop in its chain. Such a link has no logic, only
  about 41 ps of clock-to-output and wire at FF. The chains are stitched by
  location after the first global placement, before the clock tree, so the
  two flops of a link rarely hang on the same leaf buffer. Of the 4,542
  links with hold cells, 4,524 have their flops on different leaves, where
  the capture clock comes mostly 8 to 25 ps after the launch clock (median
  14.5 ps, late against early, after pessimism removal). With 9 ps of
  library hold, the 8 ps hold uncertainty and the flow's 10 ps margin, such
  a link needs 42 ps. The 1,234 links whose flops share a leaf see 0.4 ps
  and keep 30 ps of slack without any cell, and only 18 of them have one.
  Every link under the margin has its flops on different leaves. Without
  the margin, 370 links would fail on the final tree instead of 2,273.
* The clock on the global routes. The route stage repairs hold on the
  global routes, where the clock came out far slower than after detailed
  routing. The partitions' clock pins stood at 475 ps at FF there against
  229 ps on the final layout, and the top's registers at 487 ps against
  316 ps (the route and fill stages' clock reports). A replay of that
  global route on the release_01 clock-tree database laid the trunk and arm
  nets mostly on M4 (1,370 um, and 250 um of M5), while the detailed route
  puts them on M6 and M7. The partitions' own registers (their pin plus the
  view's 87 to 127 ps) then came about 95 ps after the top's registers
  instead of 20 ps, every path that captures in a partition went short, down
  to -103.6 ps at ``u_part5/scan_in[3]``, and the repair there added 6,878
  cells. On the final tree only 12 of the 519 partition-pin endpoints would
  be under the margin without their chains (3 at ``cmd_*`` and 9 at
  ``scan_in``), and all of them keep 110 ps of hold slack or more.
* Port inputs. The ``q_*`` and ``kv_*`` inputs have a minimum input delay of
  0 from the clock arrival at a reference register near the mean. The
  launch takes that register's early arrival and the capture the port
  register's late arrival, and no pessimism is removed between two clock
  pins (at ``u_qconv.port_data[249]``, 304.1 ps against 338.7 ps at FF).
  The gap grows with the insertion delay, so it was widest on the global
  routes.

The top's registers need no other arrival for hold. On the final tree they
come 20 ps (FF) before the middle of the partitions' sinks, and every path
from a top register into a partition keeps a positive hold slack without
its chain (1.6 ps at worst, at ``cmd_*``).

What could change
^^^^^^^^^^^^^^^^^

These were the ideas after release 1.2. Release 1.3 takes the first three
(see Hold in release 1.3):

* Keep the trunk and arms on M6 and M7 in the global routes, or leave the
  route stage's hold repair to the extracted routes.
* Stitch the chains again after the clock tree, with the flops of a leaf
  next to each other, so that most links stay on one leaf.
* Keep the hold margin for the last repair on extracted routes alone.
* Clock the port registers from nearer the root, or give the port inputs a
  minimum input delay that the sending side guarantees. The 532 hold cells
  at the ``q_*`` and ``kv_*`` port registers of run base13_01 are the next
  share to take.
* Make one copy of the fill and command buses for each half (see Spine
  height), which shortens their nets and so cuts their repeaters. The edge
  sharpening on nets into and over the partitions is off since release 1.3
  (see Repeater plan).

Not settled
^^^^^^^^^^^

* The slack without a chain leaves the wires, the cells that hold repair
  resized and the other paths through the chain as they are. The tables
  give FF. At SS, 51 shift links would be under the margin without their
  chains (420 ps short in all, against 13.2 ns at FF), and 16 of them fare
  worse there than at FF.
* The replay shows where the global routes put the trunk, not why, since the
  route stage sets the clock layers to M6 and M7.
* On the extracted routes hold repair added 1,630 plain buffers when the
  worst endpoint stood at 7.2 ps against the 10 ps margin. Why it took so
  many was not found.
* No layout of release 1.2 was run with any of the changes above.

Hold in release 1.3
^^^^^^^^^^^^^^^^^^^

The base layers of release 1.3 take the first three changes above at their
cause, and give the flow the measured gap to sign-off's extraction as margin
of its own:

* The chains are stitched again on the clock tree, leaf by leaf (see Scan).
* Hold is repaired once, on the extracted routes of the evened tree, with
  the delay cells freed. The clock tree stage and the global routes repair
  setup and slew alone, and the setup repair on the global routes is given
  no hold cells, since the layout tool pads hold at its end (2,002 cells in
  a first run). The constraints are read again on the evened tree, so that
  the budgets count from the register nearest the mean on those wires.
* The trunk, arms and port net are held to M6 and M7 by a net rule in the
  global route as well, which removed an M4 jog on one branch of the arms:
  the partition clock pins came within 6.4 ps of each other at SS, against
  20.6 ps in the run before it.
* The flow's own constraints, which sign-off does not read, carry the
  extraction gap. Sign-off's extraction gives the wide trunk and arm wires
  about four times the resistance of the layout tool's (5.7 kohm against
  1.5 kohm on ``clknet_trunk_hub_2``, with 0.6 times the capacitance), so
  there the partitions' clock pins come later against the top's registers.
  Timed on sign-off's parasitics in a session of our own, the paths into the
  partitions read 17 to 55 ps less hold at FF than on the flow's (median
  40 ps), and the top's own paths within 35 ps either way (median 1.5 ps,
  links between two leaves up to 16 ps short). The flow therefore keeps 46 ps
  more hold uncertainty at the partition clock pins, gives the inputs timed
  against ``clk`` a minimum input delay of -18 ps, and repairs to a 14 ps
  hold margin. The first layout with a 10 ps margin and no partition margin
  failed sign-off's hold by 29.5 ps on 116 paths into the partitions; with
  16 ps and 44 ps it passed with +13.1 ps, and with 14 ps and 46 ps on the
  layout of run base13_01 with +16.6 ps.

A hold margin of 20 ps padded 1,999 links within a leaf, which keep some
20 ps without a cell, and was dropped. Of the 1,800 hold cells of run
base13_01, 1,590 went in on the extracted routes and 210 in the setup
repair of the clock tree stage, which pads hold as it ends.

.. list-table:: Hold cells of the top (run base13_01 against release 1.2)
   :header-rows: 1

   * - Launch to capture
     - Release 1.2
     - Run base13_01
   * - Top register to top register ``SI`` (shift)
     - 6,905
     - 621
   * - ``q_*`` and ``kv_*`` ports to top registers
     - 1,458
     - 532
   * - Top register to partition pins
     - 1,412
     - 415
   * - ``scan_in`` port to partition ``scan_in``
     - 392
     - 102
   * - Others
     - 331
     - 130
   * - Total
     - 10,498
     - 1,800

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

Hold at the KV fill ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off of release 1.1 gives +0.9 ps of hold at FF in the
functional mode, from the KV fill port ``kv_data[118]`` into
``u_kvsteer.port_data_n[118]`` (run spares_01, whose layouts release_02
repeats). Release 1.0 gave +12.6 ps. The flow's own timing after fill reads
+22.6 ps on the same path at the fast corner. Its worst hold there is
+10.1 ps (the +10.2 ps of the record of run spares_01), on a shift link into
``u_kvsteer.mid_data[162]``, so the hold repair on the extracted routes,
with its 10 ps margin, had nothing to do at the port.

We timed the path again from the final database of run spares_01 in
sessions of our own. The first reads the design as the fill stage does, in
the layout tool, and each later one changes one input until the last reads
it as sign-off does.

.. list-table:: Hold from ``kv_data[118]`` at FF, functional mode (ps, layouts of run spares_01)
   :header-rows: 1

   * - Session
     - Timer
     - Slack
     - Change
   * - As the fill stage times it, with both corners, the layout tool's
       extraction and the constraints read before extraction
     - layout tool
     - 22.6
     -
   * - ``scan_en`` held at 0 and no partition budgets
     - layout tool
     - 22.6
     - 0.0
   * - Constraints read after the extracted parasitics
     - layout tool
     - 19.0
     - -3.6
   * - Fast corner alone
     - layout tool
     - 19.0
     - 0.0
   * - Sign-off's extraction
     - layout tool
     - 1.1
     - -17.9
   * - Sign-off's copy of the sequential Liberty
     - layout tool
     - 1.1
     - 0.0
   * - Sign-off's reference register
     - layout tool
     - 1.0
     - -0.2
   * - Sign-off's timer
     - OpenROAD
     - 0.9
     - -0.1

The last session gives sign-off's report to 0.01 ps. Two causes make up the
21.7 ps:

* The port budgets count from the register nearest the mean clock arrival,
  which the constraints choose when they are read. The fill stage reads
  them before the wires are extracted. Its register,
  ``u_norm.g_queue[0].entry_n[111]``, is clocked 4.1 ps after the fast
  corner's mean on the extracted wires, while sign-off's
  (``u_lsemerge.u_add_high.sum[10]``) lies on it. This gives the flow 3.6 ps
  too much. Once the parasitics are read first, the register that two
  corners in one session choose moves this path by less than 0.1 ps on the
  layout tool's extraction, in either timer, and by 1.4 ps on sign-off's
  in OpenROAD. The route stage reads the constraints on the clock tree's
  database, before routing, and its register
  (``u_lsemerge.g_link[0].g_entry[2].stored[13]``) is clocked 13.3 ps after
  the mean on the final wires. With it the path reads +30.7 ps on those
  wires. The repair's own working parasitics were not reproduced.
* The two extractors give the same DEF different parasitics, which gives
  the flow 17.9 ps too much. The port net has less capacitance in
  sign-off's extraction (10.2 fF against 13.6 fF, with the same 4.7 kohm),
  and the data take 82.5 ps from the reference edge to the D pin instead of
  92.6 ps, which accounts for 10.1 ps. Sign-off's extraction gives the trunk
  nets about three times the resistance (3.15 kohm against 1.12 kohm on
  ``clknet_trunk_entry``), as found for setup (Snohomish-ATTN integration
  notes, Flat timing against the top's sign-off). The clock then reaches
  the reference register 47.4 ps later on its early edge and the port
  register 55.1 ps later on its late edge, which accounts for 7.7 ps. Of
  that, 5.0 ps come from the 5% early and late derates on the longer
  trunk, because an input delay counts from its reference pin without
  reconvergence credit. The library hold time accounts for 0.1 ps.

With the same parasitics and the same reference register, the layout tool
and OpenROAD agree to 0.1 ps on this path. The derates (5%), the hold
uncertainty (8 ps), the BUFx4 driving cell on the inputs and the clock's
source latency (none) are the same on both sides, and neither side sets a
clock latency on a pin. Changed on both sides at once, a BUFx24 driver on
the port moved the difference by 0.3 ps, and the uncertainty and the
partition's slow view at the fast corner moved it by nothing. With the
derates off on both sides and the same reference register, the
extraction's share falls from 17.9 ps to 13.4 ps. Which extractor is
nearer on the port net we did not settle, and the trunk's resistance is the
error of sign-off's extraction that the integration notes describe.
Sign-off's figure is the one that counts.

The base layers of 1.1 keep the +0.9 ps, which passes sign-off. The next
base-layer release is planned with these changes:

* The route stage reads the constraints again once the routed tree is
  evened out and the wires are extracted, before its hold repair, so that
  the budgets count from the register nearest the mean on those wires.
* The inputs timed against ``clk`` (``q_valid``, ``q_data``,
  ``res_ready``, ``kv_valid``, ``kv_data`` and the scan inputs of the
  ``clk`` chains) get 18 ps more hold margin in the flow's own constraints,
  which sign-off does not read, as a minimum input delay of -18 ps. This
  covers the extraction difference measured on this path, so that the
  repair's 10 ps margin would hold at sign-off on such paths too. A repair
  round on sign-off's extraction would serve as well, since the layout tool
  read this path on it within 0.3 ps of sign-off.

Release 1.2 kept the fill stage's order, because a change to it rebuilt
the databases of the 1.1 base layers. The base layers of release 1.3 take
both changes, and the margins of the flow are now set from the gaps of the
whole layout (see Hold in release 1.3).

Clock arms of the re-assembled top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The re-assembled top starts from the frozen top's clock tree and routes
every net again on the ECO'd partition's views, except the trunk and arm
nets: the port net ``clk`` and the ``clknet_trunk_*`` nets, among them the
two arm nets into the partition clock pins, seven nets in all. These keep
the wires of the frozen top's final database. The ``held`` stage reads
their wires path by path, and the route stage writes them back into the
frozen tree before global routing and marks the nets dont_touch, so that no
repair buffers or resizes them.

While the detailed router runs, the held nets are special nets, which it
takes as fixed shapes and routes around, as the metal stage does. A special
shape carries no non-default rule, so the shapes are widened by the spacing
to keep: 0.128 um on M6 and M7, which gives the wide rule's 0.16 um, and one
track on M4 and M5. Without the widening, one run gave
``clknet_trunk_hub_2`` 3 fF more than in the frozen top, from neighbours
beside the west arm's M4, and the west partitions took the clock 5 ps later
than in the frozen top. The repairs on extracted wires route with the held
nets as plain wires. A held net that they shift gets its frozen wires back,
and a last detailed route, with the held nets special again, moves what is
in their way; in run arms_01 no held net moved. The router counts the
widened shapes as violations among themselves and against the supply wires
(53 in the first detailed route, which it reports as not closing), so a
check-only pass reads the finished wiring as it is, and found no violation.

``make eco-top-final`` compares the DEF entry of every held net, pins and
wires, in the final re-assembled top with the frozen top's, and fails on a
copy with one segment moved by 36 nm (case ``eco_top_held_moved``).

.. list-table:: Partition clock pins (fill stage clock report, late) and
   flat timing (``make check-flat`` and ``make eco-flat``), release 1.2
   layouts
   :header-rows: 1

   * - Figure
     - First top
     - Re-assembled, release 1.2
     - Re-assembled, held arms
   * - Partition pins at SS
     - 319.2 to 326.9 ps (7.6)
     - 316.8 to 360.7 ps (43.9)
     - 316.3 to 320.8 ps (4.4)
   * - Partition pins at FF
     - 222.5 to 230.4 ps (7.9)
     - 222.2 to 263.3 ps (41.1)
     - 220.3 to 225.4 ps (5.0)
   * - Flat insertion at SS
     - 489.6 to 538.0 ps
     - 483.3 to 575.7 ps
     - 494.8 to 541.6 ps
   * - Flat skew at SS and FF
     - 48.4 and 54.0 ps
     - 92.4 and 91.8 ps
     - 46.8 and 55.2 ps
   * - Flat setup at SS, hold at FF
     - +16.0 and +9.3 ps
     - +12.3 and +7.5 ps
     - +8.1 and +9.8 ps

The first two columns are the release 1.2 build (run release_03), the last
is run arms_01, on the ECO'd partition with its new clock buffers (Partition
implementation notes, ECO clock buffers). The pins of the held arms come 2
to 6 ps before the first top's, the west ones most, most likely because the
widened shapes keep the next track beside the arms free. Both ends of the
flat spread are now registers of the top, and the partitions' registers lie
within 500.7 to 535.5 ps at SS and 341.0 to 361.1 ps at FF. The worst flat
setup path lies inside the top, from ``u_lsemerge.read_pointer`` to an adder
of the merge tree; the route stage's clock repair kept one of its two rounds
(skew 81.9 to 62.2 ps in its own view), and the top's registers reach 465.1
to 506.9 ps at SS against 457.2 to 503.6 ps in the first top. Sign-off's
slack and electrical checks alone pass on the re-assembled top (setup +20.0
ps at SS, hold +12.8 ps at FF; 1.2 had +18.8 and +6.8 ps); its other checks
were not run. The top's register tree comes out of the clock repair
differently with small changes of the routing: a try that left pieces of the
held wires under 1 um at their width gave the same arms, but the flat skew
at FF came out at 60.6 ps.

Release 1.2 routed every net of the re-assembled top again, the trunk and
arms among them. The layer range of the clock nets only steers the global
route, and the detailed route may drop to M4, where the wide rule keeps the
minimum width of 0.024 um. In the frozen top the west arm of
``clknet_trunk_hub_2`` already ends in 110 um of M4 before
``clkbuf_trunk_west_1``. In the ECO'd top ``clknet_trunk_hub_1`` took the
arm's M6 track, and the arm left the hub buffer on 95 um of M4 instead,
with the resistance in front of the arm's wide M6, so the four west
partitions took the clock 33.7 ps later. Neither level's sign-off sees
this, because the top's clock figures cover its own registers and the
partition's its inside. The rest of the rise came from the ECO'd
partition's tree and from the top's own register tree, which the route
stage's clock repair sized differently.

We also tried to hold the frozen top's whole clock tree, its buffer masters
and sinks as its clock repair left them, with the other clock nets routed
again. The top's registers then spread over 64.7 ps in flat timing at SS on
their own, most likely because those sizes fit the frozen top's wires only,
so the tree is built from the clock tree stage as before.

On the base layers of release 1.3 (run base13_01) the held arms do their
part: the re-assembled top's partition clock pins lie within 6.2 ps at SS
and 5.9 ps at FF. The ECO'd partition's own tree does not. Its registers
spread over 54.9 ps at SS (155.8 to 210.8 ps) against 22.9 ps in the frozen
partition, the new registers under the level-3 copies coming both early and
late, and the flat skew of the ECO'd engine is 77.0 ps at SS and 65.8 ps at
FF against the 60 ps aimed at. How the copies are sized and where they hang
on these base layers was not worked out.

Open points
~~~~~~~~~~~

* The top reaches the partition clock pins at 324.7 to 331.4 ps, 5 to
  11 ps after the plan's 320 ps. The stub from the south-west corner to
  the first trunk buffer takes 50 ps, and no buffer can stand on it, since
  ``u_part4`` covers the way. Flat insertion keeps 72.9 ps of its 600 ps at
  the slow corner.
* The merge and normalize stand where the placer left them, not at the
  spine's west end (see Spine guidance).
