part_place_01: first placement of the partition
===============================================

The partition flow from synthesis to detailed placement, on the four-lane RTL.
Stage times were a few seconds each (global placement 8 s).

.. image:: part_place_01.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core and die
     - 211.41 x 140.94 um, 214.65 x 143.10 um (3:2)
   * - Utilization at the floorplan
     - 53.92%
   * - Cells after placement
     - 25,721, 4,236.2 um2, 8.8% SLVT
   * - Setup WNS, TNS (func)
     - +32.6 ps, 0
   * - Hold WNS before the clock tree
     - -6.7 ps
   * - Static drop with the stated memory loads
     - 0.24% on each rail
   * - Floorplan check
     - 65 passed, 0 failed

Stitching the chains cost 30 ps (WNS +63 ps after global placement). The worst
paths are logic-bound, over 85% gate delay:

.. code-block:: text

   u_dot.normal_q              -> u_dot.score                        32.6 ps  28 gates
   u_softmax.alpha_frac        -> u_merge.g_lane[2].u_scale.low_q    71.6 ps
   u_softmax.sum_in_s6         -> u_softmax.u_scale.low_q            72.4 ps
   u_merge.g_lane[1].operand_q -> u_merge.g_lane[1].u_scale.middle_q 76.2 ps

Not checked in this run: clock tree, hold repair, routing, DRC. The grid
generator left out 219 M4-M5 vias at the memories' pin columns; both supply
nets still checked as connected.
