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
