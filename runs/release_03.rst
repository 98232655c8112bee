release_03: release 1.2 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--release``, then ``make handoff handoff-eco
handoff-metal`` and ``make handoff-timing handoff-timing-cases``, in a fresh
clone of commit ``c38ac4a`` with an empty build folder. The checkout stayed
on that commit from the first stage to the last timing run. The run built
both levels from synthesis to GDS with their spare islands, made the
variable-length ECO on the routed partition and re-assembled the top on
it, made the metal-only change on that top, and ran the whole sign-off of
all five configurations with the release bars, the project's own scripts
and their bad cases for the three engines, the spare checks on the final
layouts, the proofs of the final netlists, the change report and the
digests of the 1.1 layouts. ``make signoff`` took 12,485 s on the 15
cores, with little else running, and the hand-off and its timing another
1,926 s.

.. image:: metal_01.png

The metal engine's top as this run built it: ``make metal-picture`` on the
release build gives the picture of run metal_01 byte for byte, since the
final DEF is the same file.

Every final DEF of the five configurations equals that of the main build
(runs spares_01 and metal_01) byte for byte, and so do the metal change's
list of used spares and of changed nets. ``make metal-digests`` held the
four 1.1 layouts, DEF and GDS, to the digests of run release_02.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_engine: 31 passed; not applicable: frozen, antenna, faults
   checks: 7 passed, 0 failed
   check cases: PASS
   pass: spare share 2.30% (768 of 33434 standard cells, at least 1.50%)
   pass: largest distance to an island 18.87 um at PHY_EDGE_ROW_105_2_Left_3689, island 04 (reach 25.0 um, 32570 cells)
   pass: spare share 1.93% (1344 of 69606 standard cells, at least 1.50%)
   pass: largest distance to an island 28.62 um at rebuffer1875, island 44 (reach 40.0 um, 68094 cells)
   attn_part final equivalence: EQUIVALENT (exit 0)
   attn_engine final equivalence: EQUIVALENT (exit 0)
   final_cone_cell_changed: failed as expected, NOT-EQUIVALENT (exit 1)   (both levels)
   new or resized share           2.57%  (limit 3.00%)
   spare cells changed                0
   SIGNOFF PASS attn_part-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_engine-eco: 32 passed; not applicable: antenna, faults
   checks: 7 passed, 0 failed
   case eco_cells_over_share: PASS
   case eco_cells_spare_changed: PASS
   attn_part eco final equivalence: EQUIVALENT (exit 0)
   attn_engine eco final equivalence: EQUIVALENT (exit 0)
   final_cone_cell_changed: failed as expected, NOT-EQUIVALENT (exit 1)   (both levels)
   metal changes: PASS (18 changed endpoints and 1 new registers, each in the table)
   case metal_table_rewire_dropped: PASS
   attn_engine metal edit equivalence: EQUIVALENT (exit 0)
   def splice: 70 nets routed again, 41 new, 66317 kept as they were
   SIGNOFF PASS attn_engine-metal: 32 passed; not applicable: antenna, faults
   checks: 7 passed, 0 failed
   metal check cases: PASS   (5 cases)
   pass: spare share 1.94% (1344 of 69442 standard cells, at least 1.50%)
   pass: largest distance to an island 28.62 um at load_slew13384, island 44 (reach 40.0 um, 67930 cells)
   pass: used-spare faults 0 (41 spares in the used list, 76 of their inputs off the ties and 19 on them)
   metal report: PASS
   layout digests: PASS (8 files as in runs/release_02.digests)
   attn_engine metal final equivalence: EQUIVALENT (exit 0)
   final_cone_cell_changed: failed as expected, NOT-EQUIVALENT (exit 1)
   make signoff rc=0 12485 s
   handoff attn_part, attn_part-eco: 43 files each; attn_engine, attn_engine-eco: 62 files each; attn_engine-metal: 63 files
   make handoff rc=0
   handoff timing: PASS (80 checks within 1 ps)
   case handoff_arrival_late: PASS
   make handoff-timing rc=0

Excerpts
--------

.. code-block:: text

   attn_part          slack   setup/func/SS 0.035142 ns, hold/func/FF 0.009956 ns
   attn_engine        slack   setup/func/SS 0.024783 ns, hold/func/FF 0.000895 ns (kv_data[118] to its port register)
   attn_part-eco      slack   setup/func/SS 0.035101 ns, hold/func/FF 0.008251 ns
   attn_engine-eco    slack   setup/func/SS 0.018768 ns, hold/func/FF 0.006805 ns
   attn_engine-metal  frozen  base_layers, clock_tree, ports, pins, pin_order, outline 0 changes; layer/V4 ... layer/Pad 0 changes
   attn_engine-metal  slack   setup/func/SS 0.018768 ns, u_lsemerge.u_add_high.sum[2] to u_norm.u_div.g_lane[1].remainder_n[0][20]
   attn_engine-metal  slack   hold/func/FF 0.006902 ns, kv_data[85] to u_kvsteer.port_data_n[85]/D
   attn_engine-metal  slack   setup/shift/SS 0.39123 ns, u_regs.addr_port[5] to u_regs.rdata_core[1]/D
   attn_engine-metal  clocks  port_skew/func/SS/clk 0.026016 ns (at most 0.0625); slew/func/TT 52.911 ps (at most 60)
   attn_engine-metal  ir      drop/VDD 1.4039 % at u_part6, drop/VSS 1.512 % at u_part5 (at most 2)
   attn_engine-metal  drc     0 violations; the deck ran on 609 of the die's 3045 windows
   attn_engine-metal  mutants all 27 of 30, control 18 of 20; coverage lines 100%, branches 99.8%

   flat (first engine)   slow func +16.0 / +26.2, fast func +340.8 / +9.3; insertion 489.6-538.0 ps (SS); skew 48.4 / 54.0 ps
   flat (ECO'd engine)   slow func +12.3 / +22.2, fast func +353.5 / +7.5; insertion 483.3-575.7 ps (SS); skew 92.4 / 91.8 ps
   flat (metal engine)   slow func +12.3 / +22.2, fast func +353.5 / +7.5; insertion 483.4-575.8 ps (SS); skew 92.4 / 91.8 ps
   flat (metal engine)   slow shift +366.6 / +22.2, fast shift +833.1 / +7.5; least budget margin 33.8 ps (scan_in)
   IR sum                1.852% / 1.935% (first), 1.855% / 1.938% (ECO'd and metal), at most 3%
   metal report          masks cut again: M1 V1 M2 V2 M3 V3 M4; 111 nets: 41 new, 70 routed again
   metal report          nets outside the changed list: 66317 of 66317 identical (1469178 lines), in the same order: yes

The hand-off timing read each of the five folders alone in a plain timer
session (netlist, Liberty, SPEF and the stand-alone SDC of each mode and
corner) and gave sign-off's worst setup and hold, and the output setup and
hold, within 0.049 ps at every one of the 80 checks (the largest at the
first engine's output setup in shift mode at FF, which sign-off rounds to
five digits; the metal engine's 16 within 0.043 ps).

Every sign-off run was a release run: ``lock`` compared the locked limits
and ``record`` compared the figures with runs/signoff.csv (within 2%). No
recorded figure moved: the five configurations' figures in
runs/signoff.csv equal this run's to their rounding, so the file is left as
it was.

Release 1.1 against 1.2
-----------------------

The first release and the variable-length engine are those of release 1.1
(run release_02) byte for byte. The metal engine's figures equal those of
run metal_01, whose record holds the table of ``attn_engine-eco`` against
``attn_engine-metal``. In short:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attn_engine-eco`` (1.1 and 1.2)
     - ``attn_engine-metal`` (1.2)
   * - Setup at SS and hold at FF, sign-off
     - +18.8 ps, +6.8 ps
     - +18.8 ps, +6.9 ps
   * - Flat timing, setup SS and hold FF
     - +12.3 ps, +7.5 ps
     - +12.3 ps, +7.5 ps
   * - Flat insertion at SS, skew at SS and FF
     - 483.3 to 575.7 ps; 92.4, 91.8 ps
     - 483.4 to 575.8 ps; 92.4, 91.8 ps
   * - Power at the workload, static IR sums (VDD, VSS)
     - 493.93 mW; 1.855%, 1.938%
     - 493.93 mW; 1.855%, 1.938%
   * - Spares of the top used, cells added, removed, moved or resized
     - 0 of 1,344
     - 41 of 1,344; 0 cells

Not checked or not run
----------------------

* The DRC deck ran on its sample of windows, as in releases 1.0 and 1.1
  (66 of 330 in the partition, 609 of 3,045 at each top). How much of the
  metal engine's changed wiring lies inside a sampled window was not counted
  by any script of the project, so that figure is not given.
* The top's hold at FF keeps 0.9 ps in the first engine, and the ECO'd and
  metal engines' flat skew 92.4 ps of its 100 ps; both pass, and their
  causes and planned fixes are in the Engine top floorplan (Hold at the KV
  fill ports, Clock arms of the re-assembled top).
* CONTROL's flop is off the scan chains and has no scan test.
