Runs
====

One row for each run that decided something. Figures are at the slow corner
with estimated parasitics unless a row says otherwise. WNS, TNS and hold are
in ps; hold before the clock tree is indicative only.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`part_synth_01`
     - ``attn_part``
     - synthesis at 8 and 4 lanes
     - met in the synthesis estimate
     -
     -
     -
     -
     - 24,006 cells at 4 lanes, 35,389 at 8
   * - :doc:`part_place_01`
     - ``attn_part``
     - detailed placement
     - +32.6
     - 0
     - -6.7
     - not routed
     - not run
     - core 211.41 x 140.94 um, 25,721 cells, 53.9% at the floorplan
   * - :doc:`top_place_01`
     - ``attn_engine``
     - detailed placement, trial global route
     - +20.5
     - 0
     - +29.8
     - 0 (trial route)
     - not run
     - die 867.24 x 342.36 um, 45,623 cells
   * - :doc:`part_route_01`
     - ``attn_part``
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +50.5
     - 0
     - +7.4 (FF)
     - 0
     - 0 beyond stock markers
     - core 211.41 x 140.94 um, 28,970 cells, 57.3%
   * - :doc:`top_route_01`
     - ``attn_engine``
     - routed, GDS, whole sign-off: FAIL (drc, ir, structure, crossings, record)
     - +55.0
     - 0
     - +1.3
     - 0 over real capacity
     - 59,867 (V6.S.1-2-3)
     - die 867.24 x 342.36 um
   * - :doc:`part_route_02`
     - ``attn_part``
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +27.4
     - 0
     - +8.4 (FF)
     - 0 over real capacity
     - 0 beyond stock markers
     - core 211.41 x 140.94 um, 27,992 cells, 7.1% SLVT
   * - :doc:`top_route_02`
     - ``attn_engine``
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +61.2
     - 0
     - +7.5
     - 0 over real capacity
     - 0 beyond stock markers
     - die 867.24 x 342.36 um, 59,577 cells
   * - :doc:`part_route_03`
     - ``attn_part``
     - routed, GDS (trials of the clock tree, memory gaps, port budgets)
     - +34.9 (fill), +40.3 (sign-off)
     - 0
     - +9.9 (FF, sign-off)
     - 0 over real capacity
     - 0 router markers (was 5), 0 beyond stock markers
     - core 211.41 x 140.94 um, 27,211 cells, 6.38% SLVT
   * - :doc:`top_route_03`
     - ``attn_engine``
     - routed, GDS (trials of the clock trunk and the budgets), flat timing
     - +9.9 (fill and flat), +27.9 (sign-off)
     - 0
     - +9.7 (FF, flat)
     - 0 over real capacity
     - 0 beyond stock markers
     - die 867.24 x 342.36 um, 66,294 cells, 10.24% SLVT
   * - :doc:`flow_01`
     - both
     - one set of stage scripts, rebuilds by content: same layouts
     -
     -
     -
     -
     -
     -
   * - :doc:`signoff_03`
     - both
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels,
       flat timing and own scripts pass
     - +40.3 / +27.9
     - 0
     - +9.9 / +12.6 (FF)
     - 0 over real capacity
     - 0 beyond stock markers at both levels
     - as part_route_03 and top_route_03
   * - :doc:`eco_01`
     - both, with the variable-length change
     - ECO on the routed partition, top re-assembled, flat timing, whole
       sign-off of both (partition SIGNOFF PASS; top FAIL on ``levels`` and ``record``)
     - +28.5 / +29.3 (sign-off)
     - 0
     - +10.9 / +8.4 (FF)
     - 0 over real capacity
     - 0 beyond stock markers at both levels
     - 545 new or resized cells (2.00%), outline and pins kept
   * - :doc:`release_01`
     - both, first release and with the variable-length change
     - ``make signoff`` with the release bars from a clean checkout: SIGNOFF
       PASS for all four configurations, flat timing and own scripts pass,
       hand-off views built (release 1.0)
     - +40.3 / +27.9; +28.5 / +29.3 (ECO)
     - 0
     - +9.9 / +12.6; +10.9 / +8.4 (FF)
     - 0 over real capacity
     - 0 beyond stock markers at all four
     - as signoff_03 and eco_01, byte for byte
   * - :doc:`spares_01`
     - both, release 1.1 on the main build
     - spare islands in both levels, the ECO made again, sign-off with
       ``--record`` (whole at the partitions, without bench, coverage,
       mutants and DRC at the tops): PASS at the partitions, the tops' checks
       that ran pass (the ECO'd top's goals could not run without the
       bench); flat timing, IR sum and targets pass for both engines
     - +35.1 / +24.8; +35.1 / +18.8 (ECO)
     - 0
     - +10.0 / +0.9; +8.3 / +6.8 (FF)
     - 0 over real capacity
     - 0 at the partitions, DRC of the tops not run
     - partition 28,098 cells (864 spare instances), top 65,848 (1,512)
   * - :doc:`release_02`
     - both, release 1.1, first release and with the variable-length change
     - ``make signoff`` with the release bars from a clean checkout: SIGNOFF
       PASS for all four configurations, flat timing, own scripts, spare
       checks and final proofs pass, hand-off built and timed against
       sign-off
     - +35.1 / +24.8; +35.1 / +18.8 (ECO)
     - 0
     - +10.0 / +0.9; +8.3 / +6.8 (FF)
     - 0 over real capacity
     - 0 beyond stock markers at all four
     - as spares_01, byte for byte
   * - :doc:`metal_01`
     - top, release 1.2, the metal engine on the main build
     - the metal-only change on the routed ECO'd top (41 spares, 111 nets on
       M2 to M4), sign-off with ``--record``: SIGNOFF PASS; own scripts,
       bad cases, change report and digests of the 1.1 layouts pass
     - +18.8 (top)
     - 0
     - +6.9 (FF)
     - 0 router violations
     - 0 beyond stock markers
     - top 65,848 cells, no cell added, removed, moved or resized
   * - :doc:`release_03`
     - both, release 1.2, the three engines
     - ``make signoff`` with the release bars from a clean checkout of one
       commit: SIGNOFF PASS for all five configurations, flat timing of the
       three engines, own scripts, bad cases, spare checks, change report,
       digests and final proofs pass, five hand-off folders built and timed
       against sign-off
     - +35.1 / +24.8; +35.1 / +18.8 (ECO); +18.8 (metal)
     - 0
     - +10.0 / +0.9; +8.3 / +6.8 (FF); +6.9 (metal)
     - 0 over real capacity; 0 router violations (metal)
     - 0 beyond stock markers at all five
     - as spares_01 and metal_01, byte for byte
   * - :doc:`spares_02`
     - both, release 1.2 scripts with the spares of 1.3
     - spares stage to GDS, spare check and trial route on both levels,
       slack and electrical of sign-off at the partition
     - +40.9 (part)
     - 0
     - +11.0 (part, FF)
     - 0 over real capacity
     - trial route: 0 faults at both levels (1.2 top: 24)
     - reach over logic 23.8 um; 6 islands under 100 logic cells
   * - :doc:`arms_01`
     - ECO'd engine, release 1.2 layouts
     - held trunk and arms, ECO clock copies on level-3 nets, flat timing,
       slack and electrical of sign-off at both ECO'd levels
     - +35.1 / +20.0
     - 0
     - +9.2 / +12.8 (FF)
     - 0 over real capacity
     - 0 on the finished wiring (check-only route)
     - flat skew 46.8 / 55.2 ps (was 92.4 / 91.8)
   * - :doc:`repeaters_01`
     - ``attn_engine``, release 1.2 scripts with the repeater plan of 1.3
     - detailed placement to GDS, nine trials, slack and electrical of
       sign-off
     - +22.0 (sign-off), +10.1 (global routes)
     - 0
     - +0.3 (FF)
     - 2 gcell edges by 2 tracks, as in 1.2
     - 0 router violations; electrical: 1 pin 0.5 ps over
     - 58,025 cells, 8,173.9 um2; route repair 12 + 173 (was 10,078)
   * - :doc:`leakage_01`
     - both, release 1.2 layouts with the leakage stage
     - route to GDS, slack, electrical and power of sign-off, flat timing
     - +30.5 / +24.9
     - 0
     - +10.0 / +0.9 (FF)
     - as release 1.2
     - not run
     - SLVT 3.83% and 6.49%; engine 492.58 mW
   * - :doc:`base13_01`
     - all four layouts of release 1.3 on the main build
     - GDS of both levels and both ECO'd levels; slack and electrical of
       sign-off at each, whole sign-off of the partition; flat timing and
       own checks
     - +39.9 / +39.8; +23.2 / +31.5 (ECO)
     - 0
     - +11.5 / +16.6; +8.2 / +15.1 (FF)
     - 0 over real capacity
     - 0 beyond stock markers (partition); not run at the tops
     - top 48,673 cells, 7,512.2 um2; flat budget miss of 1.6 ps
   * - :doc:`base13_02`
     - all five configurations of release 1.3 with the two port repairs,
       main build
     - GDS of every configuration; whole sign-off of both levels of both
       engines (SIGNOFF PASS but the re-assembled top's levels check, passed
       alone afterwards), slack, electrical, frozen and routing checks of the
       metal engine; flat timing and own checks
     - +40.5 / +31.4; +45.0 / +33.0 (ECO); +27.5 (metal)
     - 0
     - +10.6 / +16.5; +6.7 / +12.8 (FF); +12.7 (metal)
     - not counted; sign-off's routing check passed at every level run
     - 0 beyond stock markers at the four whole runs; not run at the metal
       engine
     - top 48,616 cells, 7,510.6 um2; partition spare reach 33.9 um
   * - :doc:`signoff_04`
     - ECO'd partition, re-assembled top and metal engine on the base13_02
       layouts, main build
     - whole sign-off of each, with the two repairs' runs in every bench
       list (SIGNOFF PASS at all three); own checks of the metal engine;
       function checks of all five configurations with the new
       ``reset_core`` check
     - +45.0 / +33.0 (ECO); +27.5 (metal)
     - 0
     - +6.7 / +12.8 (FF); +12.7 (metal)
     - not counted; sign-off's routing check passed at every level run
     - 0 beyond stock markers at every level run
     - as base13_02; metal top 7,538.9 um2, 494.54 mW
