part_route_01: partition routed and signed off
==============================================

The partition from its detailed placement through the clock tree, routing,
fill, GDS and timing views, then the whole sign-off run with ``--record`` on
commit ``d2cb8bf``. Verdict: ``SIGNOFF PASS attn_part: 27 passed``.

.. image:: part_route_01.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, TT, FF (func)
     - +50.5, +243.0, +307.5 ps
   * - Hold slack at SS, TT, FF (func)
     - +10.7, +10.3, +7.4 ps
   * - Mean clock arrival at registers, SS, TT, FF
     - 215.0, 156.6, 125.0 ps
   * - Clock skew, port skew, clock slew
     - 36.1 ps, 9.9 ps, 46.9 ps
   * - Cells after synthesis, placed cells
     - 23,993, 28,970 (4,508.8 um2)
   * - Utilization after fill and repair
     - 57.3%
   * - Router violations, DRC beyond the stock markers
     - 0, 0
   * - Power at the workload, of which macros
     - 60.5 mW, 50.2 mW
   * - Static IR drop
     - 0.45% (3.1 mV)

Lines from the sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 97 s
   PASS  clocks       10 of 10 items passed, 278 s
   PASS  gatesim      22 of 22 items passed, 718 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  mutants      2 of 2 items passed, 861 s
   SIGNOFF PASS attn_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run failed electrical: 14 hold cells over the slew limit at SS
(worst 392.5 ps against 320 ps) and ``cmd_valid`` and ``fill_valid`` without
a port buffer. Slew is now repaired after hold, hold once more with the delay
cells barred, and inputs that meet logic first get a buffer. The memory clock
pins first joined the nearest leaf net, which overloaded one leaf and cost
2,905 hold buffers; a copy of the nearest ungated leaf buffer for each memory
brought that to about 1,700 (2,705 hold cells in the final netlist).

Not checked here: flat timing with the top, which the partition's own run
does not judge. The router leaves five spacing markers in the 10 to 20 nm gaps
between macros placed back to back; sign-off's routing check counts none of
them, but the pairs should abut exactly or stand one spacing apart. The DRC
deck ran on 66 of the die's 330 windows, as sign-off samples a die of this
size.
