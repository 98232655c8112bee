spares_01: spare cells in both levels
=====================================

The first build of release 1.1 on the main build folder: both levels and the
ECO'd partition again from the placement on, with the new spares stage
between scan stitching and detailed placement, then the sign-off command
with ``--record`` on each configuration (whole at the partitions, all but
the bench, coverage, mutants and DRC at the two tops, since the RTL is that
of release 1.0 and the top's DRC takes most of an hour), the project's own
checks and the proofs of the final netlists. The figures of this record come
from the layouts of commit ``2f48ee1``.

.. image:: spares_01_part.png

.. image:: spares_01_top.png

The partition and the top, with the spare islands boxed in red
(``scripts/draw_spares.py``). In the partition many islands stand in the
channels between the memories and in the empty band between the key and
value halves, because the taps there count as cells that an island must
reach.

What failed on the way
----------------------

* The first draw of the top stacked 32 islands on one corner. The farthest
  cells lay in the clock band, where no island may stand, and the stage put
  every new island at the free place nearest to them, which was the same
  place each time; legalization then spread the stack into the corridors.
  The stage now settles a cell that no free place brings closer than it is,
  and it sets every island on legal sites itself, fixed, so that
  legalization moves the logic and not the spares.
* The last row of an island held the two flops and ran past the island's
  width into a macro halo (10 cells in the partition). The rows are now
  filled by width, the widest cells first.
* The ECO's patch took the clock buffers that reach only spare flops for
  dead cells (``nets without exactly one driver: clknet_leaf_12_clk``), and a
  new register took its scan enable from a spare flop's tie net (ODB-0373 on
  ``spare_13_lo``). The patch now keeps the cones that spare cells read, and
  new registers take clock leaf, scan enable and chain from the nearest flop
  that is not a spare.
* The ECO moved start cells, first two and then six, by a site or two:
  hold cells next to the port buffers of ``part_id``, where an island now
  stood at the pin edge. The partition's islands now keep 3 um off the pin
  edge, and the ECO's route stage locks every start cell through its
  repairs. Then 0 cells moved and 0 start cells were resized (699 added,
  2.57% of 27,247).
* Flat timing of the first 1.1 top found ``u_part7/scan_in[3]`` 1,072.8 ps
  into its 1,050 ps budget: the path from the top's port ``scan_in[59]``
  carried nine hold cells from the route stage's repair on the global
  routes. The flow's budget constraints bound the partition inputs only from
  the top's registers. A bound from the ports as well, with
  ``-ignore_clock_latency``, did not hold: the ports' input delay counts from
  a reference register's clock arrival, which that option keeps, so every
  scan path read 490 ps over and the clock tree stage ended 60.8 ps short.
  The bound that stands runs without that option to the partition's clock
  pin, at 1,025 ps plus the partition's mean latency from that pin to its
  registers, which the budget file reads from the view's latency report.
  It went in with the link credit change below (commit ``2f48ee1``, whose
  message names only the latter).
* With that bound the next top met the scan inputs (24.2 ps to spare) but
  found ``u_part2/link_credit`` 478.7 ps into its 475 ps budget, since its
  launching register clocks about 29 ps after that partition's mean register
  arrival, past the 25 ps that the flow's bound kept back. The bound is now
  425 ps, and flat timing passes, the scan inputs with 48.3 ps to spare.

Results
-------

.. list-table:: Release 1.0 (run release_01) against 1.1 (this run), the first engine
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Partition, placed standard cells (sign-off)
     - 27,211
     - 28,098, of them 768 spare cells and 96 ties
   * - Partition, cell area
     - 4,343.6 um2
     - 4,454.6 um2
   * - Partition, setup at SS and hold at FF (sign-off)
     - +40.3 ps, +9.9 ps
     - +35.1 ps, +10.0 ps
   * - Partition, insertion and skew (sign-off)
     - 178.8 ps, 25.9 ps
     - 197.4 ps, 19.9 ps
   * - Partition, power and static drop VDD and VSS
     - 60.28 mW, 0.574% and 0.526%
     - 60.58 mW, 0.451% and 0.427%
   * - Top, placed standard cells (sign-off)
     - 66,294
     - 65,848, of them 1,344 spare cells and 168 ties
   * - Top, cell area
     - 8,651.2 um2
     - 8,693.5 um2
   * - Top, setup at SS and hold at FF (sign-off, partitions by their views)
     - +27.9 ps, +12.6 ps
     - +24.8 ps, +0.9 ps
   * - Top, insertion and skew (sign-off)
     - 515.4 ps, 42.2 ps
     - 526.6 ps, 54.7 ps
   * - Top, power and static drop VDD and VSS
     - 490.3 mW, 1.394% and 1.501%
     - 492.9 mW, 1.401% and 1.509%
   * - Flat setup at SS, hold at FF
     - +9.9 ps, +9.7 ps
     - +16.0 ps, +9.3 ps
   * - Flat insertion at SS and FF
     - 469.1 to 527.1 ps, 321.7 to 368.3 ps
     - 489.6 to 538.0 ps, 316.4 to 370.4 ps
   * - Flat skew at SS and FF
     - 58.0 ps, 46.6 ps
     - 48.4 ps, 54.0 ps
   * - Least port budget margin (flat)
     - 25.7 ps
     - 15.9 ps (``link_credit``)
   * - Static drop of both levels, VDD and VSS
     - 1.968% and 2.027%
     - 1.852% and 1.935%

The flat setup of 1.1 is timed with the inputs of a gate one at a time, as
sign-off times them; release 1.0's +9.9 ps was timed with the layout tool's
joint-input model, which gives the same layout about 11.5 ps less (Snohomish-ATTN
integration notes, Flat timing against the top's sign-off). The top's hold
at FF fell to +0.9 ps, at the KV fill port ``kv_data[118]`` into
``u_kvsteer.port_data_n[118]``. The flow's repair on the extracted wires
ended at +10.2 ps of hold in its own timing, and we did not look into the
9.3 ps between that and sign-off on this path. The top has 446 fewer cells
than in 1.0 although it holds 1,512 spare instances.

Sign-off verdicts of this run:

.. code-block:: text

   SIGNOFF PASS attn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_part-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL attn_engine (not signed off): 24 passed; not applicable: record; not run: bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults
   flat timing: PASS (4 runs)
   ir sum: PASS (2 rails)
   targets: PASS (9 checked)

.. list-table:: Release 1.0 (run release_01) against 1.1 (this run), the engine with the variable-length change
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - New or resized cells of the ECO (``make eco-cells``)
     - 540 added and 5 resized of 27,224 (2.00%), 86 removed
     - 699 added and none resized of 27,247 (2.57%), 87 removed, 0 spares
       changed
   * - ECO'd partition, setup at SS and hold at FF (sign-off)
     - +28.5 ps, +10.9 ps
     - +35.1 ps, +8.3 ps
   * - ECO'd top, setup at SS and hold at FF (sign-off)
     - +29.3 ps, +8.4 ps
     - +18.8 ps, +6.8 ps
   * - Flat setup at SS, hold at FF
     - +13.7 ps, +10.1 ps
     - +12.3 ps, +7.5 ps
   * - Flat insertion at SS, skew at SS and FF
     - 478.8 to 533.4 ps, 54.6 ps and 47.2 ps
     - 483.3 to 575.7 ps, 92.4 ps and 91.8 ps
   * - Least port budget margin (flat)
     - 18.7 ps
     - 33.8 ps (``scan_in``)
   * - Static drop of both levels, VDD and VSS
     - 1.978% and 2.036%
     - 1.855% and 1.938%

The ECO'd engine's flat skew grew because the registers of ``u_dot`` in
``u_part5`` arrive at 575.7 ps late against 501.9 ps early; the ECO'd
partition's own sign-off reads 30.4 ps of skew. We did not find the cause
in this run.

.. code-block:: text

   SIGNOFF FAIL attn_engine-eco (not signed off): 25 passed; failed: goals; not applicable: record; not run: bench, coverage, mutants, antenna, drc, rebuilt, faults
   checks: 7 passed, 0 failed

The ECO'd top's ``goals`` could not run, because the subset left out the
bench whose figure the throughput goal reads; the release run judges it.

Not run here: the bench, coverage, mutants and DRC of the two tops (the RTL
and the bench are those of release 1.0, and DRC is left to the release run),
and the hand-off.
