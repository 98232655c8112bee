top_route_02: spine grid, own clock trunk, whole sign-off
========================================================

The top from synthesis through a new power grid, a clock tree with our own
trunk to the partitions, routing on M2 to M7, fill and the GDS merged with the
partition of part_route_02, then the whole sign-off. Scripts of commit
``9f683f0``, RTL of ``08cd420``.

.. image:: top_route_02.png

Causes
------

top_route_01 failed DRC on 59,867 V6 spacing markers and IR at 3.17% (VDD)
and 2.51% (VSS) against 2.0%, and flat timing read 628.6 to 740.3 ps of
insertion against 600 ps, 111.7 ps of skew against 100 ps and -15.0 ps of
hold at FF on the query and fill inputs.

* V6: the spine rails went straight up to M7 at every M7 strap, in via
  stacks with no cut pitch.
* IR: sign-off loads each partition as one current at its supply pins and
  reads the drop under its middle, so the current runs along the partition's
  own M6 straps to the nearest M7 strap (10.8 um pitch) and then spreads on
  M8 between bumps 40 um apart. The largest currents (4 mA) were on M8
  beside the fed M9 straps.
* Clock: the tree builder's trunk spent 6 BUFx24 stages to the partition
  pins (418 to 450 ps), shared its arms with register subtrees on nets of up
  to 367 um, and balanced the top's registers against the partitions'
  deepest sinks. The trunk also zigzagged on M6 between the via pads of the
  spine's grid.

Fixes and trials
----------------

The grid was sized by the drop analysis on the pdn stage (Engine top
floorplan, Power grid). The clock was judged on routed trial layouts by the
project's flat timing script at SS, functional mode. Partition figures are
the range over ``u_part0`` and ``u_part3``, the west and east ends, except
where a row gives all sinks:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine grid
     - Partition sinks (ps)
     - Top registers (ps)
   * - builder's trunk (top_route_01)
     - stacks to M7
     - 628.6 to 702.0
     - 696.5 to 740.3
   * - own trunk, BUFx24, hops of 215 um, a buffer per column
     - stacks to M7
     - 645 to 695
     - 643 to 707
   * - as above, hops of 110 um
     - stacks to M7
     - 664 to 710
     - 686 to 726
   * - as above, hops of 80 um
     - stacks to M7
     - 706 to 757
     - 711 to 759
   * - inverters (CKINVDCx20), hops of 110 um
     - stacks to M7
     - 676 to 732
     - 718 to 752
   * - hops of 220 um, a buffer per column
     - M5 and M6 straps
     - 609 to 661
     - 599 to 651
   * - the same on a stacks layout, default width, then a 0.16 um rule
     - stacks to M7
     - 608.9 to 669.7, then 619.5 to 699.9 (all sinks)
     -
   * - no column buffers, partition SLVT tree (part_route_02), one pad
     - M5 and M6 straps
     - 541 to 611
     - 562 to 601
   * - as above, trunk buffers fixed on their sites, no pad
     - M5 and M6 straps
     - 535.3 to 597.3 (all sinks)
     -
   * - as above, router off M1 (this run)
     - M5 and M6 straps
     - 510.8 to 585.7 (all sinks)
     -

A first whole sign-off on the new grid and trunk (before the partition's
SLVT tree, with the router still on M1) gave:

.. code-block:: text

   PASS  ir (but for the pending row)  VDD and VSS at 2970 and 2520 feed points
   OPEN  drc    rule/V0.M1.AUX.3: 1 at (524.92, 161.60), an OR2x2 in MY under an M1 jog
   FAIL  gatesim  BENCH ERROR at 2.500 ns, cycle 2: unexpected result beat 7037b3fc
   FAIL  levels   attn_part: the partition's run predates the top RTL changes
   SIGNOFF FAIL attn_engine: 25 passed; failed: gatesim, ir, rebuilt, levels, record

The gate simulation failed in the bench: from a random or all-ones start
the result port may show a beat before it closes in the first reset, which
the interface specification counts as lost, and the bench checked it. The
bench now drops result beats taken while ``rst_n`` is low (commit
``cc0363a``), and the bench and gatesim checks pass on both netlists.

Final run
---------

Flat timing (``make check-flat``) on this layout:

.. code-block:: text

   corner mode   setup WNS  hold WNS   sinks        min ps  max ps skew ps  verdict
   slow   func        19.9      15.1   55988+144    510.8   585.7    74.9   PASS
   fast   func       317.7      10.0   55988+144    348.3   435.7    87.4   PASS
   slow   shift      459.4      15.1   55988+144    510.8   585.7    74.9   PASS
   fast   shift      855.4      10.0   55988+144    348.3   435.7    87.4   PASS

Whole sign-off, first run on this layout and then with the pending list
emptied:

.. code-block:: text

   PASS  slack    setup/func/SS 0.061187 ns, hold/func/FF 0.007462 ns
   PASS  clocks   port_skew/func/SS/clk 0.01476 ns (at most 0.0625); slew/func/TT 47.188 ps
   PASS  ir       drop/VDD 1.4011 % (at most 2) at u_part6; drop/VSS 1.5093 % at u_part5
   FAIL  drc      nothing fails under the pending row attn_engine:drc: remove the row
   SIGNOFF FAIL attn_engine (not signed off): 29 passed; failed: drc

   SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, faults, record

The project's own scripts on this layout: scan flush of the top's four
chains (13,139 cycles) and the partition's eight, the four-state reset check
of both netlists, targets (SLVT 12.5% at the top, 7.1% in the partition) and
the IR sum (1.97% on VDD and 2.07% on VSS against 3%) all pass.

The DRC deck runs on a sample of windows (609 of the die's 3,045 in both
runs, and 66 of 330 in the partition's); the rest of the die was not
checked by it. Not checked here either: the late variable-length change,
which is not made yet, and a ``make signoff`` from a clean checkout.

