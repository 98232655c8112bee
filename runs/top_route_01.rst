top_route_01: top routed, first whole sign-off
==============================================

The top from its detailed placement, with the routed partition's views,
through the clock tree, routing on M1 to M7, fill and the GDS merged with the
partition's, then the whole sign-off run. The layout was built from the
sources of commit ``f20699b`` with the back-end scripts of ``532562f``.
Verdict: SIGNOFF FAIL, 25 checks passed, five failed.

.. image:: top_route_01.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - place_detail (ideal clock)
     - +74.0
     - +30.1
     -
     -
   * - cts
     - +4.6
     - +13.5
     - +302.5
     - +10.0
   * - global route
     - +47.9
     - +24.0
     - +331.7
     - +10.3
   * - fill, extracted
     - +40.6
     - +17.0
     - +338.7
     - +7.8
   * - sign-off
     - +55.0
     - +1.3 (worst corner)
     -
     -

.. code-block:: text

   PASS  slack, clocks, electrical, routing, grid, lvs, macros, power, levels, sdc, constrained
   FAIL  drc          rule/V6.S.1-2-3: 59867 of 'Min. spacing between V6 : 45nm' at (47.82, 154.71)
   FAIL  ir           drop/VDD: 3.1734 % (at most 2), 22.2 mV at u_part4
   FAIL  structure    16 unread inputs not listed: reg_wdata[16] ... (now listed, passes)
   FAIL  crossings    1641 crossings with no [[crossing]] entry: reg_rst_n, rst_n ...
   ERROR record       runs/signoff.csv has no row for attn_engine

Clock: skew 42.4 ps, port skew 22.1 ps, clock slew 49.8 ps, mean ``clk``
arrival at the top's registers 721 ps at SS. The tree follows the plan's
shape (south-west corner, hub in the spine, four column buffers driving both
partitions of a column, double width and spacing on M6 and M7), but reaches
the partition clock pins at 370 to 450 ps against the 320 ps budget. About
100 ps goes on the 144 um from the corner port to the first buffer at the
spine's west end. The flat run of the project's own script then reads
628.6 to 740.3 ps of insertion against 600 ps and 111.7 ps of skew against
100 ps; a clock pin at the spine's west end would recover most of it.

Fixes that followed in the scripts: the partitions are moved onto the top's
M5 track grid before the tree (their pins sat 6 to 24 nm off it and 3,424 had
no access), and a repair after detailed routing (the routed arms came out up
to 50 ps apart and hold at FF missed by 23.1 ps, TNS -1,508 ps). Repair on the
global routes added about 9,800 buffers on long spine nets and about 5,300
hold cells.

Not fixed in this run: the grid's V6 cut pitch and strap sizing (DRC, IR), the
crossing list (see the pending list: the raw resets reach the port handshake
flops) and the record row.
