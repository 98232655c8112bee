part_route_02: faster partition clock tree, router off M1
=========================================================

The partition from its detailed placement of part_route_01 (unchanged)
through a new clock tree, routing, fill, the GDS and its views, then the
whole sign-off. Scripts of commit ``9f683f0``.

.. image:: part_route_02.png

Cause
-----

The engine's flat insertion delay must stay under 600 ps at every sink. With
the top's own trunk (top_route_02) the partition pins were reached at about
400 ps, and the partition added 171 to 244 ps (its latency report at SS), so
the engine still read up to 670 ps. Inside the partition the LVT tree took
six levels of about 35 ps, and the register files came last of all sinks
through a copy of a BUFx8 leaf buffer that spent 75 ps on their two clock
pins.

A first whole sign-off of the faster tree failed DRC on two markers of
V0.M1.AUX.3, at an OR2x2 in MY and an XOR2x2 (the deck ran on 66 of 330
windows). Both lay under a short M1 jog that the router drew across a cell
pin between two V1 cuts. The partition had 8,566 such M1 wires.

Fix
---

* SLVT clock buffers (BUFx4 to BUFx16f) in place of LVT.
* Each memory gets a BUFx16f SLVT of its own, fed one level above its
  nearest ungated leaf buffer.
* Detailed routing starts at M2, so the router draws no M1.

.. list-table::
   :header-rows: 1

   * - Figure
     - part_route_01
     - part_route_02
   * - Clock pin to sinks, SS (latency report of the view)
     - 170.9 to 243.7 ps
     - 119.1 to 189.0 ps
   * - Setup and hold at the fill stage (ps)
     - 50.5 and 7.4 (sign-off)
     - 19.9 and 9.9
   * - M1 wires drawn by the router
     - 8,566
     - 0
   * - Router markers left (macro gaps)
     - 5
     - 5

.. code-block:: text

   first run (router on M1):
   FAIL  drc  rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
              at (69.38, 42.80) in attn_part, (55.70, 41.72) in attn_part
   SIGNOFF FAIL attn_part (not signed off): 26 passed; failed: drc

The memories now come before the registers (119.1 ps for the query register
file against 134 ps for the earliest register), which costs the partition
about 30 ps of setup margin on the paths into them and leaves 69.9 ps of
internal skew. Feeding them beside their leaf instead brought the view's
latest sink to 200.2 ps instead of 188.2 ps, which the engine's 600 ps could
not spare.
