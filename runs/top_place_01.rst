top_place_01: first placement of the engine top
===============================================

The top flow from synthesis to detailed placement, with the partition's views
taken from its placed database (part_place_01), and a trial global route.

.. image:: top_place_01.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 867.24 x 342.36 um, spine 54.0 um, channels 2.16 um
   * - Cells after synthesis, after placement repair
     - 35,163 (9,835 registers), 45,623 (7,188 um2)
   * - Setup WNS, TNS (func)
     - +20.5 ps, 0
   * - Setup WNS (shift)
     - +405.9 ps
   * - Hold WNS (ideal clocks)
     - +29.8 ps
   * - Trial global route
     - no overflow

The spine height was chosen by trial global routes: 43.2 um overflowed (3% of
the die over capacity), 51.3 um left 11 gcell edges over by one or two tracks,
and 54.0 um routed clean. Placing the merge and normalize units at the west
end, as the plan asks, overflowed in every setting tried (5% to 16% of the die
over capacity, also with a 70 um spine), because the merge's eight link FIFOs
and two adder trees then crowd one end. They are left free and settle near
the middle. The trials are in the Engine top floorplan notes.

The worst path is inside the query conversion, from the input register to the
E4M3 code (+20.5 ps, about 30 gates). One net misses the 320 ps slew limit by
19 ps. The top's cell count is 2.3 times the planned 15,000; 14 FP32 adders
(13,525 cells) and the 4,096 link FIFO bits (9,529 cells with the merge) are
most of it.

Not checked: clock tree, routing, DRC, IR drop.
