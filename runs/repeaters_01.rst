repeaters_01: a repeater plan for the top's broadcast buses
===========================================================

Builds of their own of the top from detailed placement on, on the scripts
of release 1.2 with the repeater plan of release 1.3 (before the chain order
and the hold changes of that release), runs repeaters_01 to repeaters_09.
repeaters_01 is the configuration that was kept, and two rebuilds of it gave
the same figures.

Cause and fix
-------------

The route stage of 1.2 put in 10,078 buffers on the global routes. A replay
of that stage on its clock-tree database with the layout tool's crosstalk
repair off put in 10, so the edge sharpening on nets into and over the
partitions, which no limit of the constraints asks for, made most of them.
The buses now take a plan from their wires' RC (Engine top floorplan,
Repeater plan): BUFx4 chains at most 150 um apart, built at detailed
placement from each net's first real driver, kept from every repair until
detailed routing, and the top's repairs hold to the slew and load limits
alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - repeaters_01
   * - Cells without fill and taps
     - 65,848
     - 58,025
   * - Cell area
     - 8,693.5 um2
     - 8,173.9 um2
   * - Buffers without the clock tree and spares (hold cells among them)
     - 28,049 (8,814)
     - 19,232 (11,406)
   * - Route stage design repair
     - 10,078
     - 12 on global routes, 173 on extracted routes
   * - Repeaters a net: KV fill, command, links, result
     - 16.9, 15.5, 1.1, 3.6
     - 6.2, 4.9, 0.8, 1.0
   * - Setup at SS: global routes, final (flow), sign-off, flat
     - +17.1, +15.9, +24.8, +16.0 ps
     - +10.1, +6.9, +22.0, +13.8 ps
   * - Hold at FF, sign-off
     - +0.9 ps
     - +0.3 ps

The other runs tried 100 um and 200 um steps and BUFx3 (more cells or more
route repair), and in repeaters_02 the chains freed at the start of the
route stage (1,579 route repair cells, 8,045.0 um2, sign-off setup +34.0 ps,
hold -1.7 ps); the Engine top floorplan tabulates them.

Not met and not run
-------------------

* Hold cells rose to 11,406 here, from the clock on the global routes; the
  hold changes of release 1.3 (run base13_01) take that part.
* Sign-off's electrical check failed one pin by 0.5 ps
  (``clkbuf_0_reg_clk/A``, 320.5 ps on the ``reg_clk`` port wire).
* Only slack and electrical of sign-off ran, and flat timing at the slow
  corner in the functional mode. No picture was drawn for these runs; the
  layouts of run base13_01 carry the plan.
