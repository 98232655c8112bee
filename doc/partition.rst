Partition implementation notes
==============================

The partition ``attn_part`` is built from synthesis to detailed placement by
the stage scripts in this folder. These notes give the sizes, budgets and
margins that the scripts use and the results of the run on the RTL. Figures
from a run are marked as measured.

Lane count
----------

We synthesized the partition at both lane counts against the functional
constraints at the slow corner.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 24,006
     - 5,777
     - 15,815
   * - 8
     - 35,389
     - 7,535
     - 17,425

``LANES = 4`` comes nearer the planned 26,000 cells, so the flow builds it
(``PART_LANES``). A pair then takes 16 cycles on each unit, and a pass of
eight slots over 2,048 tokens takes about 33,400 cycles, which scales to the
16,700 of the goal. The ID register and the testbench must report 4 lanes.

Outline
-------

The core is sized at 54% utilization, counted as the synthesized cell area
from LEF plus the macro area (12,406.2 um2) over the core. The script takes
a 3:2 rectangle of that area and rounds the row count to an even number,
because 1.5 row heights are exactly 7.5 sites, so an even row count gives an
exact 3:2 core on the site grid. Rounding to two rows moves utilization by
about 0.2 points at most.

The die adds 1.62 um east and west and 1.08 um north and south, which keeps
it 3:2 as well. The margin keeps the M5 pins at the die edge clear of the M5
straps, which end at the core.

Macros
------

* The eight SRAMs stand in one row whose top lies within 2.16 um of the core's
  north edge. A macro corner snaps to 2.16 um in y, where the row grid
  (0.27 um) meets the M4 track grid (0.048 um), so its M4 pins sit on tracks,
  and to the site grid in x. The SRAM width is off the site grid, so a
  channel comes out up to one site wider than planned.
* Each pair is a mirrored SRAM (pins east), the channel and an unmirrored one
  (pins west). The key pairs are flush with the west edge of the core and the
  value pairs with the east edge. Pairs stand back to back, so no short row
  is left between them. The gap between the halves (about 32 um) is open to
  logic, and ``clk`` enters under it.
* Back to back, the blockages of two macros face each other across the gap
  that the site grid leaves. The script keeps that gap at least at the
  widest spacing that a routing layer of the macros' shapes asks for wide
  metal (0.072 um, M4), read from the technology, and the next site grid
  line after it. Gaps of 10 to 20 nm left five router markers between the
  key and value SRAM pairs and between two accumulator banks.
* The query register file sits unmirrored under the middle of the key half.
  The four accumulator banks sit as two mirrored pairs with a 5.4 um channel
  under the value half. Their tops lie 6.56 um below the SRAM row, which
  leaves 2.2 um of rows between the two halos.

A channel must hold the 256 hold register bits of its two SRAMs and the hold
buffers on their 276 inputs.

.. list-table::
   :header-rows: 1

   * - Need of one SRAM channel
     - Area (um2)
   * - 256 scan flops (SDFHx1, 0.3645 um2)
     - 93.3
   * - 5 hold buffers (BUFx2, 0.0729 um2) on each of 276 inputs
     - 100.6
   * - Total, at 60% row use
     - 323

Over the 84 um height of the SRAM that is 3.9 um of rows. We took 10.8 um
(200 sites), which leaves 8.64 um of rows between the halos. The other half is
room for the write-data fan-out and for the routes that leave the 534 M4 pins
of the pair. A bank pair has no hold register, and 5.4 um leaves room for the
hold buffers on its 282 inputs.

The halo is 1.08 um (20 sites) beside a macro and 2.16 um above and below it.
Rows are cut there and a hard placement blockage covers the same area. The
vertical halo also removes the strip of rows above the SRAM row.

Taps
----

Taps (TAPCELL_ASAP7_75t_R) stand every 25 um in a checkerboard, with one at
each end of every row. The floorplan gives a tap to any row piece that has
none. The farthest cell lies 24.9 um from a tap in its row (measured),
against the kit's 30 um.

Pins
----

Every pin is on the south edge, on M5, at least 0.192 um (four tracks) apart.

.. list-table::
   :header-rows: 1

   * - Span of the die width
     - Pins
   * - 0.01 to 0.36
     - ``fill_valid``, ``fill_beat``, ``fill_addr``, ``fill_data[127:0]``
   * - 0.36 to 0.47
     - ``cmd_*``
   * - 0.47 to 0.53
     - ``rst_n``, ``part_id``, ``scan_en``, ``link_credit``, and ``clk`` at 0.5
   * - 0.53 to 0.64
     - ``link_valid``, ``link_data``
   * - 0.64 to 0.99
     - ``fill_data[255:128]``
   * - middle of each eighth of the core
     - ``scan_in[i]`` and ``scan_out[i]`` of chain ``i``

Each fill bit feeds one SRAM of every pair, so the two halves of the beat go
to the two ends of the edge and their registers fan out from there. Command
and link pins sit in the middle, under the logic.

Port budgets
------------

Every partition pin is registered inside, and its other end is a register in
the spine. The budget of an interface is the time that the routed top takes
on its side of the pin, plus a margin, and the partition gets the rest of
the period. Both sides count from the mean clock arrival at the partition's
own registers (``at_mean_arrival``), so the insertion delay of both levels
cancels.

* For an input, the top's side is the latest arrival at the pin at the slow
  corner, with the derates and the clock's uncertainty, less the mean late
  arrival of the clock at that partition copy's registers. This is the
  launching register's clock offset, its clock to output, and the wire and
  buffers to the pin. The earliest arrival at the fast corner, less the mean
  early arrival, gives the minimum.
* For an output, the top's side is the period less the time left from the
  pin to the top's capturing register, setup and uncertainty included, at
  the slow corner. The fast corner gives the minimum, which is negative where
  the top captures on registers clocked ahead of the partition's own.
* The flat timing script reads both from the layout of both levels, for every
  pin of every copy, in each mode. The budget is the largest over the eight
  copies plus at least 25 ps, in steps of 25 ps. The minimum is the smallest
  less at least 25 ps.
* The top's repair does not see the budgets through the partition's views,
  which time the paths whole, and it used any slack that the partition left
  (the credit return grew from 325 ps to 744 ps between two top layouts). The
  top's back end therefore bounds each partition input by its budget less
  25 ps, in a constraints file of its own that sign-off does not read.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Top's side, func (ps)
     - Input or output delay, func (ps)
     - Shift (ps)
   * - Command
     - ``cmd_*``
     - 98.8 to 1,045.3
     - 50 to 950
     - 50 to 4,000
   * - KV fill
     - ``fill_*``
     - 99.0 to 929.6
     - 50 to 975
     - 50 to 4,000
   * - Credit return
     - ``link_credit``
     - 80.7 to 744.5
     - 50 to 475
     - 50 to 4,000
   * - Reset and index
     - ``rst_n``, ``part_id``
     - 94.3 to 649.8
     - 50 to 700
     - 50 to 4,000
   * - Link words
     - ``link_valid``, ``link_data``
     - -51.3 to 552.5
     - -100 to 575
     - -100 to 4,000
   * - Scan inputs
     - ``scan_in``
     - 112.7 to 1,029.7
     - 50 to 1,050
     - 50 to 4,550
   * - Scan outputs
     - ``scan_out``
     - 13.8 to 876.3
     - -25 to 900
     - -25 to 4,350
   * - Scan enable
     - ``scan_en``
     - held in both modes
     - 50 to 475
     - 50 to 4,000

The top's side is the range over the trial layouts of both levels that led
to these figures (run top_route_03), before the top's back end was bound to
the budgets. ``part_id`` is tied off and ``scan_en`` is held by case
analysis in both modes, so neither has a timed path. In the shift mode the
scan pins carry the tester's 4 ns on the top's ports and the top's wires.
The functional pins keep 4 ns there, since in shift they only reach the pin
registers through held data inputs.

The command and fill inputs leave the partition 1,250 - 40 - 950 = 260 ps
and 235 ps from the pin to the setup of its register, which a pin register
with its input buffer meets. The minimum input delay of 50 ps replaces the
zero of the first layouts, with which hold repair put delay cells of up to
150 ps behind the pins.

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF with
an edge of at most 100 ps. ``make check-flat`` holds every pin of every copy
to these budgets on the final layouts and gives the worst slack of each path
class (inside the top, inside the partitions, into and out of them), which
shows how the flat figures split between the levels.

Power grid
----------

M1 and M2 carry rails along the rows and M5 and M6 the straps. The M6 straps
are the partition's supply pins, on which the top lands M7. The memories
connect by V4 where the M5 straps cross their M4 supply bars. We sized the
straps on the placed partition with the memories at their stated loads
(3.5 mW for each SRAM, 2.0 mW for each register file) and the whole M6 layer
as the source.

.. list-table::
   :header-rows: 1

   * - M5 width at pitch (um)
     - M6 width at pitch (um)
     - Worst drop on VDD (measured)
   * - 0.120 at 5.4
     - 0.288 at 5.4
     - 4.78 mV (0.76%)
   * - 0.216 at 5.4
     - 0.544 at 5.4
     - 2.90 mV (0.46%)
   * - 0.120 at 2.7
     - 0.288 at 5.4
     - 1.66 mV (0.26%)
   * - 0.216 at 2.7
     - 0.544 at 5.4
     - 1.07 mV (0.17%)

The drop is set by the rails and their vias up to M5, so the M5 pitch counts
far more than the widths. We took 0.120 um at 2.7 um on M5 and 0.288 um at
5.4 um on M6, which take about 14% of the M5 tracks. The 0.24% of the last
run leaves room for logic power well above the 4.8 mW that the default
activity gives (43 mW in all, with the memories at their stated loads). The
top's M6 to M7 vias need a cut pitch on ``add_pdn_connect``, because pdngen's
default arrays break the V6 spacing rule of the kit.

Scan
----

* After the power grid, every DFFHQNx<n> becomes the SDFHx<n> of the same
  flavor, with SE on ``scan_en``. Both drive QN with the data inverted, so the
  function is unchanged. The partition has no synchronizer, so no flop stays
  plain; the first stage of one (``*meta*``) would.
* After global placement the scan flops are sorted by x and cut into eight
  strips of equal count. Chain ``i`` climbs the west half of strip ``i`` and
  comes down its east half, from ``scan_in[i]`` to ``scan_out[i]``. The tie
  cell that held ``scan_out[i]`` low is removed.
* Once the clock tree stands, the chains are stitched again in the same
  strips, walking leaf by leaf: a flop's place in the walk is the centre of
  the flops on its leaf net, and within a leaf the flops go nearest first.
  A link between two leaves sees their skew as hold, and a link within one
  sees almost none, so the links keep off the hold repair. The spare flops
  join the chains here, with D left on their island's tie. The chains keep
  their ports and stay within one flop of each other in length.
* SDFH has only QN, so each flop inverts in shift, and a chain of odd length
  delivers ``scan_in`` inverted at ``scan_out``. The shift test must read the
  length and polarity of each chain from
  ``build/attn_part/cts/chains.txt``, which also lists the flops in shift
  order. The chains change with every netlist.
* ``scan_en`` is timed free in the placement stages, so that repair builds its
  buffer tree and the shift paths get their repairs later. The reports hold it
  at 0 as the functional mode does.
* The placed netlist is proved equal to the synthesized one with ``scan_en``
  at 0, register by register (``make part-scan-equivalence``).

Spare cells
-----------

The partition carries 48 islands of spare cells, so that a functional fix
found late can be made in metal and vias alone. Every island holds the same
mix, chosen for the fixes that a datapath and its control usually need.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``INVx1``, ``INVx3``
     - 2, 1
     - an inverted term, or a stronger driver for a longer net
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - a repeater or a delay in two strengths
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - a gated term, an enable or an extra condition
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term and an override in one stage
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a compare, a sign or a parity bit
   * - ``AO22x1``
     - 1
     - a two-to-one selection, with one of the island's inverters on the
       select, since the kit has no multiplexer cell
   * - ``SDFHx1``
     - 2
     - a new register bit
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - the ties of the island's inputs

All cells are of the regular threshold, as most of the partition's logic is.
All but 22 of the partition's 5,777 registers are SDFHx1, so the spare flops
are SDFHx1 too. The design resets synchronously (no scan flop of the kit has
a reset pin), so a spare register with a reset is an SDFHx1 with the
island's AND2 or NOR2 in front of its D, as the design's own registers are
built.

Placement
~~~~~~~~~

The spares stage runs after scan stitching and before detailed placement,
on the global placement. It measures everything over the logic cells alone:
the placed cells of the plain CORE class that no plan fixed in place, so
taps, endcaps, ties, fill and fixed buffers are left out. We count them on
bins of 2 um.

* Seven islands go first to the units where a change is most likely: four
  along the softmax registers and three along the scheduler's, each at the
  middle of a share of the unit's cells.
* The stage then takes the logic bin farthest from any island and puts an
  island within the cover of it, until every logic bin is within 20 um of an
  island (80% of the 25 um reach, since legalization, the clock tree and
  repair move and add cells later). Of the bins within 23 um of the far
  one, the nearest with at least 200 logic cells within 25 um is taken
  (twice the 100 that the plan asks of an island), or else the one with
  the most.
* The rest of the 48 islands go to the bins farthest from any island among
  those with 200 logic cells within 25 um.

Repair and the clock tree put buffers at the memories' pins after this
stage, and some of those stand high up in the channels between the
memories, 50 um and more from the other logic. The stage therefore also
covers every bin that holds a connected memory pin, without counting it as a
logic cell. The islands that this puts into the channels cannot have 100
logic cells within the reach, because the channels hold too few.

An island is four rows of 0.27 um, set on legal sites with its cells fixed,
so legalization moves the logic around it. Islands keep out of the macro
halos, of a band of 3 um along the pin edge and the opposite edge, and of
the taps, so that no row of an island is pushed past its width.

Drawing
~~~~~~~

The metal-only change of release 1.2 could not reach the output of
``spare_50_bufx4_0`` on the top: after 20 rounds the router still left
end-of-line violations against the island's high tie net. In release 1.2 the
cells of an island row abutted. Every cell of the kit has its output stem on
M1 about 20 nm inside its right edge and its first input about 20 nm inside
its left edge, so each output stood 39 nm from the next cell's input. In
island 50 the BUFx4 abutted the AND2, whose inputs are on the high tie, so
the tie's wiring had to land one M1 track from the BUFx4's output.

The trial route below showed that this was one case of a wider fault. On the
final layouts of release 1.2 it passed the partition but failed the top on
24 nets: 13 outputs (XOR2, XNOR2 and INVx1) had no access point at all, and
eight nets had end-of-line violations, among them ``spare_50_xor2x1_0``'s
output in island 50. The base route runs other nets' M2 wires over the open
outputs, since nothing connects to them. At ``spare_11_xor2x1_0``, for one,
two other nets' M2 wires crossed the output's stem and a third ended 18 nm
short of it, and with those held, no legal via was left.

The island drawing now has two changes:

* The cells of a row stand two sites (108 nm) apart, so every output is at
  least 147 nm from the next cell's pins. The widest row grows by about
  0.4 um.
* Each gate's output stem carries an M2 routing keep-out of the stem's own
  size, which keeps the base route's wires from crossing over it. A
  metal-only change, and the trial route, removes these keep-outs before it
  routes. The flops and the ties get none, since their outputs are routed
  in the base layers (the ties now, the flops once they are in the scan
  chains). The keep-outs are DEF routing blockages and do not reach the
  GDS.

A first version with keep-outs one track wider than the stem left 53
spacing violations in the partition's route, all between a high tie net and
the keep-out of the NAND2, whose input B stands 36 nm from its output stem.
Keep-outs of the stem's own width leave the route clean.

Ties and outputs
~~~~~~~~~~~~~~~~

Inputs are tied to the island's own tie cells (the inputs of AND, NAND,
AOI, OAI and AO cells high, the others low) and outputs are left open.
Gates, ties and the two tie nets are dont_touch, so repair, resizing and an
ECO leave them. The flops are not dont_touch, because the tree builder
cannot reach the clock pin of such a cell: their clock pin hangs on the
functional clock before the tree is built, so the tree reaches them as it
reaches every register.

The spare flops leave the stage with D, SI and SE on the low tie. Once they
are stitched into the scan chains of their clock domain, SI comes from the
chain and SE from the scan-enable tree, while D stays on the tie and CLK on
the clock. The spare check requires D on the island's tie and CLK on the level's clock, and
accepts SI and SE on other nets and a QN that drives only scan inputs (also
through the chain's buffers) or a scan-out port. The scan flush checks those
links. The chain check counts a spare flop as a scan flop once its SI has
left the tie.

Plan check
~~~~~~~~~~

The floorplan check (``make part-check``, and in CI on the scan-stitched
global placement) and ``make part-spares-final`` on the final layout judge
the plan:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Islands and mix
     - 48, each with the mix above and two ties
   * - Share
     - at least 1.5% of the standard cells other than fill
   * - Reach
     - every logic cell within 25 um of a spare cell (the placed cells of
       LEF class CORE, less the spares and the clock tree's buffers and
       inverters, traced back from the clock pins)
   * - Logic near an island
     - at least 100 logic cells within 25 um, except an island between two
       memories (a memory on each side at the island's height)
   * - Keep-outs
     - no spare in a halo or pin band
   * - Ties and outputs
     - as above
   * - Spare flop clocks
     - from the clock port of the level's own flops

A layout with one island taken out fails it (``make part-check-cases``), and
so does a final layout whose first spare flop has D on the scan enable,
which fails on D alone while its SI and SE there pass
(``make part-spare-flop-case``).

Results
~~~~~~~

The figures of run spares_02 are those of the rebuild of this change from
the spares stage on, from ``make part-spares-final``, ``make
part-spare-trial`` and ``build/attn_part/fill/summary.txt``. Those of
release 1.2 come from the same check and trial on the final layout of run
release_03, which equals that of run release_02 byte for byte.

.. list-table:: Spare cells of the partition
   :header-rows: 1

   * - Figure
     - Release 1.2 (run release_03)
     - Run spares_02
   * - Share of the standard cells at placement and in the final layout
     - 2.43% (768 of 31,586), 2.30% (768 of 33,434)
     - 2.43% (768 of 31,586), 2.29% (768 of 33,545)
   * - Largest distance from a logic cell to an island
     - 18.5 um (26,732 logic cells)
     - 23.8 um at ``_27131_``, island 15 (26,845 logic cells)
   * - Logic cells within 25 um of an island, median
     - 416
     - 1,597
   * - Islands with fewer than 100 logic cells within 25 um
     - 16
     - 6, all between memories (07, 08, 09, 22, 31 and 32)
   * - Islands with no logic cell within 25 um
     - 5
     - 0
   * - Spare-plan faults
     - 0 under the rules of release 1.2, 1 under the new ones
     - 0
   * - Trial route of every spare
     - passed (768 nets)
     - passed (768 nets, 3.5 s for the make target)

.. list-table:: Timing of the final partition (ps)
   :header-rows: 1

   * - Figure
     - Release 1.2 (run release_03)
     - Run spares_02
   * - Setup WNS at SS and FF
     - +28.4, +98.3
     - +32.8, +108.2
   * - Hold WNS at SS and FF
     - +26.3, +9.3
     - +21.5, +11.1
   * - Sign-off setup at SS and hold at FF
     - +35.1, +10.0
     - +40.9, +11.0

The six islands under 100 logic cells stand in the channels between the
memories and in the gap between the key and value halves, for the memory
pins. Islands 07 and 08 have 19 and 5. The island count stays at 48: 43
islands cover the logic and the memory pins, and the other five go to the
logic bins farthest from an island among those with 200 logic cells within
the reach. The sign-off figures of run spares_02 come from ``signoff run
signoff/attn_part.toml --only slack,electrical``, which passed both checks,
and those of release 1.2 from the record of run release_03.

Trial route
~~~~~~~~~~~

``make part-spare-trial`` (and ``make top-spare-trial`` at the top) opens
the final layout in a scratch session and writes nothing back into the
build's layouts. In every island it joins the spares in a ring that steps
five cells at a time through the island in row order, so that most nets
run between rows: each spare's output drives every input of the next spare
that was on a tie, and the two tie outputs join the first two nets. Inputs
on other nets (the flops' clocks, and their scan pins once stitched) stay.
The M2 keep-outs over the outputs are removed. Every other net is made
special with its wires and vias as special shapes, so that the router holds
them, and the new nets are routed on M2 to M4 as the metal-only change
routes.

The trial fails on a pin that the router finds no access point for, on a
new net whose wires and pins do not form one body of metal, and on a router
violation of a new net. A pin without an access point stops the router, so
the trial takes it off its net, records it and routes again. The verdict is in ``spare_trial/verdict.txt``. The
nets run within their island, so the trial shows that every pin can be
reached and left with all other wiring in place, not that a long route
through the logic would fit.

``make part-spare-trial-case`` puts routing blockages on V1, M2 and M3 over
``spare_00_invx1_0`` and must fail on the two nets of that cell and on no
other.

A metal-only change with these spares keeps every cell where it is, fill
included, and changes only M1 to M6 and their vias. It first removes the
M2 keep-outs over the spare outputs. A spare's input is
taken off its tie net and connected to the new net (the tie cell stays, with
the island's other inputs), its output is connected to its loads, and the
wires of every net that gained or lost a pin are routed again. The island's
tie cells drive nothing outside the island, so cutting one input never
disturbs another island. Sign-off of such a change keeps the base layers
under ``[frozen]``, which holds that the same cells stand in the same places.

Reach in release 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.2 the stage and the check measured the reach over every
placed cell, taps and endcaps among them. That drew islands into the empty
channels between the memories and into the band between the key and value
halves, where they stood near taps alone. On the final layout of release
1.1 (run release_02, which release 1.2 kept) every logic cell was within
18.5 um of an island, but 16 islands had fewer than 100 logic cells within
25 um and 5 had none, as this command reported:

.. code-block:: text

   python3 scripts/check_floorplan.py --settings flow/part/settings.tcl --parts spares \
       --def build/attn_part/final/attn_part.def --spare-reach-over logic

The option still reports the distances by unit. A synthesized gate or a
repair buffer is counted with the unit of the named cells fewest nets away,
over nets of at most 16 pins.

.. list-table:: Reach over the logic cells by unit (run spares_02)
   :header-rows: 1

   * - Unit
     - Logic cells (named, by nets)
     - Largest distance
     - Islands within 25 um of a cell of the unit
     - Islands within 25 um of the median cell
   * - ``u_merge``
     - 1,560, 7,903
     - 17.0 um
     - 24
     - 4
   * - ``u_softmax``
     - 1,362, 5,538
     - 16.0 um
     - 23
     - 5
   * - ``u_sched``
     - 681, 2,002
     - 23.5 um
     - 36
     - 6
   * - ``u_dot``
     - 314, 1,918
     - 13.0 um
     - 15
     - 5
   * - top level
     - 609, 1,539
     - 23.8 um
     - 36
     - 4
   * - ``u_kvmem``
     - 1,028, 683
     - 12.7 um
     - 37
     - 4
   * - ``u_vacc``
     - 148, 668
     - 14.6 um
     - 17
     - 4
   * - ``u_link``
     - 77, 656
     - 16.3 um
     - 17
     - 4
   * - no named cell reached
     - 0, 156
     - 15.6 um
     - 32
     - 5
   * - ``u_pipe_gate``
     - 1, 2
     - 9.3 um
     - 11
     - 6

In release 1.2 the median logic cell had 3 islands within 25 um, and now it
has 4. The softmax and the scheduler, which got their islands first, have 5
and 6 for their median cell (5 and 5 in release 1.2).

Results at placement
--------------------

Timing at placement uses the functional constraints, the scan flops and clock
gates of the netlist, estimated wires at the slow corner, derates of 5% (10%
on the memories, which have only a typical view) and 40 ps of setup
uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (measured)
   * - Cells after synthesis
     - 24,006 (5,777 registers), 3,661.0 um2 without macros
   * - Core and die
     - 211.41 x 140.94 um (522 rows, 3,915 sites) and 214.65 x 143.10 um
   * - Utilization at the floorplan
     - 53.92%
   * - Cells after placement
     - 25,721 cells, 4,236.2 um2, 8.8% SLVT
   * - Setup WNS and TNS
     - 32.6 ps and 0 ps
   * - Hold WNS before the clock tree
     - -6.7 ps
   * - Shift mode setup and hold
     - 5,731 ps and -6.7 ps
   * - Static drop, VDD and VSS
     - 0.24% and 0.24%
   * - Scan chains
     - eight, of 722 or 723 flops
   * - Early sign-off (constraints, exceptions, taps)
     - passed in both modes (``make part-early``)

.. list-table:: Nearest-critical registers at placement, one line each (measured)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Logic, buffers, wire (ps)
     - Gates
   * - ``u_dot.normal_q``
     - ``u_dot.score`` (5 bits)
     - 32.6
     - 1,032, 0, 24
     - 28
   * - ``u_softmax.alpha_frac``
     - ``u_merge.g_lane[2].u_scale.low_q``
     - 71.6
     - 927, 91, 27
     - 33
   * - ``u_softmax.sum_in_s6``
     - ``u_softmax.u_scale.low_q``
     - 72.4
     - 933, 49, 66
     - 31
   * - ``u_merge.g_lane[1].operand_q``
     - ``u_merge.g_lane[1].u_scale.middle_q``
     - 76.2
     - 944, 0, 44
     - 31
   * - ``u_merge.g_lane[2].operand_q``
     - ``u_merge.g_lane[2].u_scale.middle_q``
     - 83.5
     - 951, 0, 37
     - 35

Logic takes over 85% of every one of these paths, so they shorten only in the
RTL. The worst is the rounding of the dot product into the score register,
the others the FP32 products of the scaling units.

Partition back end
------------------

The partition ``attn_part`` goes from its detailed placement to a routed,
filled database, its GDS and the views that the engine top reads. Each stage
writes its own database, so a change reruns only the stages after it.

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
     - ``final/attn_part.odb``, ``.def``, ``.v``, ``.spef``
   * - ``gds``
     - ``final/attn_part.def``
     - ``final/attn_part.gds``
   * - ``views``
     - ``final/attn_part.odb`` and ``.spef``
     - ``views/attn_part.lef``, ``views/attn_part_{slow,typical,fast}.lib``

The make targets are ``part-cts``, ``part-route``, ``part-fill``,
``part-gds``, ``part-views`` and ``part-final`` (GDS and views), with
``part-signoff`` for the whole sign-off run and ``part-signoff-quick`` for
slack and electrical checks between layouts.

Corners
~~~~~~~

From the clock tree on, every stage loads the slow (SS) and the fast (FF)
Liberty of the three flavors, with the memories' single view in both. Setup
is repaired at the slow corner and hold at the fast one in the same session.
The constraints are read again once the tree stands, with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival at the registers.

Clock tree
~~~~~~~~~~

The clock budget gives a partition 230 ps from its clock pin to every sink.

* The tree is built from SLVT buffers (BUFx8 to BUFx16f, BUFx16f at the
  root) with clock wires priced on M5, a skew bound of 25 ps and a slew aim
  of 65 ps at the slow corner. At the typical corner, where sign-off holds
  the clock pins to 60 ps, the largest slew is 44 ps. With LVT buffers the
  sinks lay 171 to 244 ps behind the clock pin (run part_route_01).
* BUFx4 is left out. With it the builder drove branches of about 100 um from
  BUFx4 stages of 50 to 60 ps, and a placement that moved the memories by a
  tenth of a micron gave sinks from 70.9 to 238.1 ps.
* The 18 clock pins of the 13 memories are sinks of the register tree like
  the registers' own, and the builder balances them with the registers. In
  earlier layouts they were taken off before the tree and hung back on a
  buffer of their own beside the nearest ungated leaf. The registers next to
  the memories are all behind the key and value clock gates, so that leaf
  lay up to 90 um away, and the SRAMs came up to 35 ps after the registers;
  a buffer that the builder had named as a leaf but that drove further
  buffers put the query register file 70 ps before them.
* On the final layout (run part_route_03) the view's latency report gives
  131.4 to 182.0 ps from the clock pin at the slow corner, memories
  included.

Hold
~~~~

The memories need 50 ps of hold on every input at every corner, by their
Liberty. Hold is repaired to a margin of 10 ps, which covers the few
picoseconds that flat timing at the top reads worse than the partition
alone. The HB delay cells are barred by the platform and are freed for each
hold repair only. A delay cell on a long net can break the 320 ps slew limit
at the slow corner, so slew is repaired after hold and hold once more with the
delay cells barred again.

Routing
~~~~~~~

Signals route on M2 to M6 and the clock on M4 to M6, with the capacity of
every layer cut by 25% for global routing. After global routing the design
is repaired once more on the routed estimates. Every input port that meets
logic before a buffer then gets one (BUFx2), because timing repair takes
some of the port buffers out. The detailed route runs on M2 to M6 and
draws no M1. With M1 allowed it drew 8,566 short M1 wires, some of them
across a cell pin between two V1 cuts, and sign-off's DRC then found V0 of
the cell narrower than the M1 over it (V0.M1.AUX.3, run part_route_02). The
kit has no antenna rules and no diode cell, so the stage stops on any
antenna violation instead of repairing it.

Fill is placed after detailed routing from the plain fillers of the three
flavors alone, because decap cells carry metal that can break spacing to the
wires. The fill stage checks that every site of every row holds a cell, and
writes the final DEF and database before extraction.

Views
~~~~~

Each timing view is written in a session that loads one corner only, because
with several corners loaded every view takes the slow clock-to-output and
hides hold at the top. The constraints are copied without their
``set_driving_cell`` lines, since the driving cell of the clock port would be
counted into every arc. The abstract comes with the slow session. The views
are read with the routed parasitics of the fill stage.

Results
~~~~~~~

.. list-table:: Timing by stage (measured, clean build of run signoff_03)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS, SS (ps)
     - Hold WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - ``cts``
     - placement
     - 27.9
     - 10.1
     - 10.0
   * - ``fill``
     - extracted
     - 34.9
     - 14.3
     - 9.7
   * - sign-off
     - extracted afresh
     - 40.3
     - 15.0
     - 9.9

TNS is 0 in every row after the clock tree. The partition ends with 27,211
placed cells besides taps, fill and macros (6.38% SLVT). The detailed route
ends with no marker of its own checker.

.. list-table:: Clock tree at sign-off (measured, run signoff_03)
   :header-rows: 1

   * - Figure
     - Value
   * - Mean arrival at the registers, SS, TT, FF
     - 178.8, 133.4 and 109.9 ps
   * - Skew between registers joined by a path
     - 25.9 ps
   * - Spread of the port registers about the mean
     - 17.0 ps (limit 62.5 ps)
   * - Worst clock slew at typical
     - 41.1 ps (limit 60 ps)

The whole sign-off run of the clean build gives SIGNOFF PASS (run
signoff_03), recorded in runs/signoff.csv. The partition's static drop is
0.574% on VDD and 0.526% on VSS against its 1.0%. The first clean build
failed output hold at ``scan_out`` in the shift mode by 38.6 ps at FF,
because the shift budget then gave the scan outputs the link's -100 ps; they
now keep -25 ps, which the top's side (13.8 ps or more) allows.

Variable-length ECO
~~~~~~~~~~~~~~~~~~~

The variable-length change is made on the routed and signed-off partition,
``final/attn_part.odb`` of the frozen build. The RTL change is the patch in
``eco/``, which make applies to a copy of ``rtl/`` in the build folder, so
the frozen RTL and scripts still rebuild the first release. The patched copy
is synthesized as the frozen RTL is (``make eco-synth``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``edits``
     - Matches the nets of the frozen and the patched netlists by simulating
       every logic cone on random words, and lists the cells of the cones
       that differ, with their connections, as an edit list for the
       routed database. Registers keep their names.
   * - ``patch``
     - Takes out the fill, applies the edit list, places each new cell at
       the middle of the placed cells on its nets and legalizes the new cells
       with every start cell locked. New registers take their clock from the
       level-3 net above the leaf of the nearest register of the same clock
       (see ECO clock buffers) and join the scan chain of their nearest scan
       flop. The wires of every net that gained or lost a pin are taken up.
   * - ``equivalence``
     - Proves the patched database's netlist equal to the patched netlist,
       with ``scan_en`` at 0, before anything is routed.
   * - ``route``
     - Global routing of the changed nets, then repairs: setup only where
       the patch left a path short of the margin, hold as in the frozen
       route stage, and a buffer on any input that the patch left bare
       (``part_id``). New and resized cells are legalized with the others
       locked, their nets routed again, and the detailed route finishes
       them.
   * - ``fill``, ``gds``, ``views``
     - The frozen stage scripts, on the ECO'd database.

The specification's table of a masked pair forces the score to minus
infinity. The patch forces the register that feeds the running maximum's
write instead, because the score ends the partition's worst path, and a
masked pair writes ``m`` only at row 0. The compare of a masked pair is
never used, so the results at the pins are those of the table. ``alpha``
and ``p`` are forced to 1.0 and +0 at S4.

In release 1.1 the ECO runs on the partition with its spare cells. It adds
699 cells and resizes none of the partition's 27,247 (2.57% against the 3%
limit), and removes 87 gates of the frozen cones that the patch replaces,
counted by ``make eco-cells`` (run spares_01). Release 1.0 added 540 and
resized 5 of 27,224 (2.00%). The count is higher because the route stage's
hold repair now adds 217 buffers (64 in release 1.0), and every start cell is
locked through the repairs: on the 1.1 partition the new hold buffers and
the port buffers of ``part_id`` otherwise nudged six start cells by a site
or two, which the frozen placement forbids. The 86 registers that the ECO
adds sit in the partition's scan chains, and the scan flush runs on the
ECO'd netlist. The outline, the ports, the pins and their order, and the
place of every cell that the ECO does not remove, the macros and the spare
cells among them, are those of the frozen database, as the ECO'd
partition's sign-off holds them.

The ECO uses, moves and removes no spare cell. The patch leaves the spares
(instances and nets named ``spare_``) out of its netlist graph, so it never
matches a patched net to a spare's net, never takes a constant from an
island's ties, never reuses a spare as a partner and never removes one as
dead, and it keeps the clock buffers that reach only spare flops. It fails
if another cell of the routed netlist reads a net that a spare drives. A
new register takes its clock, scan enable and chain from the nearest scan
flop that is not a spare. ``make eco-cells`` leaves the 864 spare
instances out of the share and fails if any of them moved, changed its
master or orientation or has a pin on another net, or if another cell
reaches an island's tie nets. It found 0 spares changed (run spares_01).

ECO clock buffers
^^^^^^^^^^^^^^^^^

The partition's clock tree has leaf buffers that drive the registers and,
one level above them, level-3 nets that drive the leaf buffers. The patch
groups the new registers by the level-3 net above the leaf of their nearest
register under the same clock root (port or clock gate), and cuts each group
into runs along the longer side of its box, of at most 16 registers within
20 um of the run's first. Each run gets a copy of that leaf's buffer in its
middle, fed from the level-3 net, so that the leaf's slew and delay stay as
the tree builder left them. A run of one or two registers within 20 um of
the leaf's buffer joins the leaf instead, because a copy that drives so few
comes out about 10 ps early. Where a level-3 net would take three copies or
more for more than 16 registers, the copies hang on a new level-3 net, driven
by a copy of the level-3 buffer placed beside it and fed from the level
above.

In release 1.2 every new leaf buffer hung on the level-3 net of its leaf.
Seven of the fifteen, for 72 new ``u_sched`` registers, went on
``clknet_3_1__f_clk``, which made every register below it about 12 ps late
at FF, and seven drove a single register each and came out early. Now the
72 registers hang on five leaf copies below ``eco_clkbuf_level3_1``,
three leaf copies take 9 registers on ``clknet_3_0__f__07122_``, and five
registers join existing leaves: 9 clock buffers instead of 15. The ECO adds
604 cells and resizes none (2.22% of 27,247, ``make eco-cells``), and the
route stage's hold repair adds 129 buffers instead of 217.

.. list-table:: Register clock arrivals of the partition, fill stage clock
   report, release 1.2 layouts
   :header-rows: 1

   * - Corner
     - Frozen partition
     - ECO, release 1.2
     - ECO, level-3 copies
   * - SS
     - 183.9 to 205.4 ps (21.5)
     - 179.1 to 210.4 ps (31.3)
     - 184.4 to 208.6 ps (24.2)
   * - FF
     - 115.7 to 126.3 ps (10.6)
     - 110.3 to 138.2 ps (27.9)
     - 116.0 to 128.7 ps (12.7)

The frozen and release 1.2 columns are those of the release 1.2 build (run
release_03), the last column is run arms_01. The latest registers at SS are
now those of the frozen leaves below ``clknet_3_0__f__07122_``, 3.2 ps later
than in the frozen partition. We take this to come from two of the three
copies on that net, which stand 44 and 86 um from its buffer; no register of
the same clock gate stands nearer to their registers. Sign-off's clocks,
slack and electrical checks alone pass on the ECO'd partition (largest clock
slew 46.6 ps at TT against 60 ps, setup +35.1 ps at SS, hold +9.2 ps at FF);
its other checks were not run.

Open points
~~~~~~~~~~~

* Hold repair still spends about 1,000 delay cells, most of them on the
  memories' 50 ps hold at every input.
* The memories come 2 to 30 ps before the latest registers at the slow
  corner, which costs some setup on the paths into them.
