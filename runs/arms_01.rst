arms_01: held clock arms of the re-assembled top, level-3 copies for the ECO's leaf buffers
==========================================================================================

The release 1.2 builds of ``attn_part``, ``attn_engine`` and the ECO, with
the ECO's stages of release 1.3: ``make eco-final``, ``make check-flat``
on the first engine, and sign-off's quick checks on both ECO'd levels. Scripts
of the working tree on top of ``e1860f2`` (not committed at the time of the run).

Cause and fix
-------------

The re-assembled top of 1.2 routed every net again, and the west arm left
the hub buffer on 95 um of M4, so the west partitions took the clock
33.7 ps late. Now the seven trunk and arm nets keep the frozen top's wires:
the route stage writes them back path by path, routes around them as
special nets widened by the spacing to keep, and puts back any that the
repairs shift. In the partition, seven of the ECO's fifteen leaf buffers
hung on ``clknet_3_1__f_clk`` and made its registers 12 ps late at FF;
those now hang on one copy of its level-3 buffer.

.. code-block:: text

   patch:  eco: eco_clknet_level3_1 copies the buffer of clknet_3_1__f_clk for 5 new leaves
           eco: 5 level-3 clock nets take new registers, 8 leaf buffers and 1 level-3 buffers copied, 5 registers on leaves
   count:  added 604, resized 0, removed 87; new or resized share 2.22% (limit 3.00%); eco cells: PASS
   route:  held nets: 7 with the frozen top's wires
           [INFO CTS-0904] Round 1 kept: skew of clk 62.2 ps, ...
           held nets moved by the repairs: 0
   check:  def splice: 7 held nets of .../attn_engine-eco/final/attn_engine.def as in .../attn_engine/final/attn_engine.def
           case eco_top_held_moved: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (release_03)
     - This run
   * - Partition pins, late, SS (fill clock report)
     - 316.8 to 360.7 ps (43.9)
     - 316.3 to 320.8 ps (4.4)
   * - Partition pins, late, FF
     - 222.2 to 263.3 ps (41.1)
     - 220.3 to 225.4 ps (5.0)
   * - Flat skew, SS and FF (``make eco-flat``)
     - 92.4 and 91.8 ps
     - 46.8 and 55.2 ps
   * - Flat setup SS, hold FF
     - +12.3 and +7.5 ps
     - +8.1 and +9.8 ps
   * - Partition registers, SS (fill clock report)
     - 179.1 to 210.4 ps (31.3)
     - 184.4 to 208.6 ps (24.2)
   * - Partition registers, FF
     - 110.3 to 138.2 ps (27.9)
     - 116.0 to 128.7 ps (12.7)
   * - Sign-off, top: slack, electrical
     - setup +18.8, hold +6.8 ps
     - PASS, setup +20.0, hold +12.8 ps
   * - Sign-off, partition: clocks, slack, electrical
     - setup +35.1, hold +8.3 ps
     - PASS, setup +35.1, hold +9.2 ps, clock slew 46.6 ps at TT

The first engine, timed again by ``make check-flat``, gave 48.4 and 54.0 ps
of flat skew and pins within 7.6 ps (SS) and 7.9 ps (FF), as recorded.

Not run
-------

No picture was drawn for this run, and its build folder is gone; the
layouts of run base13_01 carry the held arms.

The whole sign-off of either ECO'd level, the metal engine on the new
ECO'd top, and ``check-ir`` of ``make eco-check-own``, which reads the
whole sign-off's report (its other six checks passed). The patched
partition passed the flow's own equivalence stage; the equivalence stages
of the final netlists (``eco-part-equivalence-final``,
``eco-top-equivalence-final``) were not run. The first detailed route of the
top reports 53 violations of the widened shapes and does not close; the
check-only pass after the repairs reads 0.
