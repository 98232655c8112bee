part_route_03: memory gaps, clock tree, port budgets
====================================================

The partition from synthesis to GDS and views with the memory pairs spaced
by the kit's rules, a clock tree that holds the memories on the register
tree, and port budgets taken from the routed top. Trials were made with the
scripts of the commits that precede ``eb9724d`` on the same synthesized
netlist; the final layout is that of the clean build (see signoff_03).

.. image:: part_route_03.png

Causes and fixes
----------------

* Router markers: five Metal Spacing markers stood between back-to-back
  memory pairs, 20 nm apart on M4 (key and value SRAM pairs) and 10 nm on
  M1 to M3 (two accumulator banks), where the site grid left them. The
  floorplan now keeps at least the widest wide-metal spacing of the macros'
  layers (0.072 um) between them. Router markers: 5 -> 0.
* Clock tree: the first layout on the spaced macros gave sinks from 70.9 to
  238.1 ps (view latency, SS), against 119.1 to 189.0 ps in part_route_02.
  The tree builder had used BUFx4 stages of 50 to 60 ps on 100 um branches,
  and the memories' own buffers, fed beside the nearest leaf as the builder
  named them, came 70 ps early (a "leaf" that drove further buffers) or up
  to 35 ps late (true ungated leaves up to 90 um from the SRAMs).
* Port budgets: the placeholder gave every pin 750 ps on each side. Read
  from the routed top they differ by interface (Partition implementation
  notes, Port budgets), and the zero minimum input delay had hold repair put
  delay cells of up to 150 ps behind the pins. A first run with the new
  budgets failed setup by 47 ps: ``scan_en``, free in the flow, got the scan
  budget of 1,000 ps into every scan flop and clock gate, and placement and
  repair chased 400 ns of negative slack on it. ``scan_en`` now takes the
  shortest budget.

Trials
------

Each from the same detailed placement, at the slow corner, view latency
from the clock pin (memories included) and the fill stage's WNS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Sinks (ps)
     - WNS (ps)
   * - BUFx4 to BUFx16f, memory buffers one level above the leaf
     - 70.9 to 238.1
     - +22.0
   * - BUFx8 to BUFx16f
     - 135.2 to 218.9
     - +49.2
   * - BUFx12f to BUFx24
     - 140.9 to 220.1
     - +44.8
   * - BUFx8 to BUFx16f, memory buffers beside the leaf
     - 135.2 to 201.6
     - +33.8
   * - as above, slew aim 65 ps
     - 135.6 to 191.4
     - +30.9
   * - as above, sink clusters of 48 within 40 um
     - 72.1 to 213.9
     - +30.6
   * - as above, memory buffers beside true leaves, fed higher while late
     - 116.3 to 217.7
     - +54.5
   * - memories left on the register tree, the builder's insertion delays ignored
     - 106.7 to 327.5
     - -23.9
   * - memories left on the register tree (kept)
     - 132.5 to 185.1
     - +35.2

With the memories left on the tree, their clocks come at 175.7 to 192.2 ps
and the registers' at 173.5 to 205.8 ps (with the SDC's BUFx4 on the clock
pin), the largest clock slew at the typical corner is 44 ps, and hold repair
needs 1,022 delay cells instead of 1,473.

Final layout
------------

On the budgets of commit ``eb9724d``: view latency 131.4 to 182.0 ps at SS,
fill-stage WNS +34.9 ps at SS and hold +9.7 ps at FF, no router marker.
