release_02: release 1.1 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff
handoff-eco`` and ``make handoff-timing handoff-timing-cases`` in a fresh
clone of the project with an empty build folder: both levels from synthesis
to GDS with their spare islands, the ECO on the routed partition, the top
re-assembled on it, the whole sign-off of all four configurations with the
release bars, the project's own scripts and their bad cases for both
engines, the spare check on the final layouts, the proofs of the final
netlists, the hand-off folders and the timer comparison of each folder with
sign-off. The clone started at ``af910a9`` and was
moved to ``2576194`` while it ran, before each top's sign-off step: the
commits between add the two tops' recorded figures to runs/signoff.csv,
which their release runs compare against, and documents, and no build input
differs. ``make signoff`` took 8,851 s on the 15 cores, beside the main
build's recording runs for part of that time.

.. image:: spares_01_top.png

The layouts are byte for byte those of run spares_01 on the main build:
the final DEFs of the partition and the top have the same digests, and
every figure of the four runs equals that run's but the mutants, which a
release run counts with the engine bench alone.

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
   make signoff rc=0 8851 s
   handoff attn_part, attn_part-eco: 43 files each; attn_engine, attn_engine-eco: 62 files each
   make handoff rc=0
   handoff timing: PASS (64 checks within 1 ps)
   case handoff_arrival_late: PASS
   make handoff-timing rc=0

The hand-off timing read each folder alone in a plain timer session
(netlist, Liberty, SPEF and the stand-alone SDC of each mode and corner) and
gave sign-off's worst setup and hold, and the output setup and hold, within
0.049 ps at every check of all four configurations (the largest at the
top's output setup in shift mode at FF, which sign-off rounds to five
digits). The whole script, hand-off and timing included, took 10,500 s.

Every run is a release run: ``lock`` compared the locked limits, ``record``
compared the figures with runs/signoff.csv, and the partition bench did not
count for mutants and coverage.

Excerpts
--------

.. code-block:: text

   attn_part        slack   setup/func/SS 0.035142 ns, u_softmax.alpha_frac[3] to u_merge.g_lane[2].u_scale.low_q[29]
   attn_part        slack   hold/func/FF 0.009956 ns, f1_data_q[62] to u_dot.score[31]/SI
   attn_part        ir      drop/VDD 0.45114 %, drop/VSS 0.42686 % at u_accmem.g_bank[3] (at most 1)
   attn_engine      slack   setup/func/SS 0.024783 ns, u_lsemerge.u_add_low.sum[0] to u_norm.u_div.g_lane[0].remainder_n[0][22]
   attn_engine      slack   hold/func/FF 0.000895 ns, kv_data[118] to u_kvsteer.port_data_n[118]/D
   attn_engine      clocks  port_skew/func/SS/clk 0.030951 ns (at most 0.0625); slew/func/TT 52.515 ps (at most 60)
   attn_engine      ir      drop/VDD 1.4009 % at u_part6, drop/VSS 1.5089 % at u_part5 (at most 2)
   attn_part-eco    frozen  ports, pins, pin_order, outline, placement: 0 changes; 0 except names that match no change
   attn_part-eco    slack   setup/func/SS 0.035101 ns, hold/func/FF 0.008251 ns
   attn_engine-eco  slack   setup/func/SS 0.018768 ns, hold/func/FF 0.006805 ns (kv_data[85] to its port register)
   attn_engine-eco  ir      drop/VDD 1.4039 %, drop/VSS 1.512 % (at most 2)

   flat (first engine)  slow func +16.0 / +26.2, fast func +340.8 / +9.3; insertion 489.6-538.0 ps (SS); skew 48.4 / 54.0 ps
   flat (ECO'd engine)  slow func +12.3 / +22.2, fast func +353.5 / +7.5; insertion 483.3-575.7 ps (SS); skew 92.4 / 91.8 ps
   IR sum               1.852% / 1.935% (first), 1.855% / 1.938% (ECO'd), at most 3%
   mutants              partition 26 of 30, 14 of 20; engine 27 of 30, 18 of 20 (both engines)

Before and after
----------------

Release 1.0 (run release_01) against this run. The figures of 1.1 equal
those of run spares_01, whose record gives the causes of the changes.

The tables of run spares_01 give both engines, 1.0 against 1.1, figure by
figure, and hold for this run as they stand. In short:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release_01)
     - 1.1 (release_02)
   * - Partition cells placed, setup and hold (sign-off)
     - 27,211, +40.3 ps, +9.9 ps
     - 28,098, +35.1 ps, +10.0 ps
   * - Top cells placed, setup and hold (sign-off)
     - 66,294, +27.9 ps, +12.6 ps
     - 65,848, +24.8 ps, +0.9 ps
   * - Flat setup and hold, insertion at SS, skew (first engine)
     - +9.9, +9.7 ps; 469.1 to 527.1 ps; 58.0 ps
     - +16.0, +9.3 ps; 489.6 to 538.0 ps; 48.4 ps
   * - Flat setup and hold, insertion at SS, skew (ECO'd engine)
     - +13.7, +10.1 ps; 478.8 to 533.4 ps; 54.6 ps
     - +12.3, +7.5 ps; 483.3 to 575.7 ps; 92.4 ps
   * - Power, partition and top
     - 60.28 mW, 490.3 mW
     - 60.58 mW, 492.9 mW
   * - Static drop of both levels, VDD and VSS (first engine)
     - 1.968%, 2.027%
     - 1.852%, 1.935%
   * - ECO's new or resized cells
     - 2.00%
     - 2.57%, no spare changed

Not checked or not run
----------------------

* The DRC deck ran on its sample of windows at each level, as in release
  1.0 (66 of 330 in the partition, 609 of 3,045 at the top); no other draw
  was made for 1.1.
* The top's hold at FF keeps 0.9 ps, and the ECO'd engine's flat skew
  92.4 ps of its 100 ps; both pass, and their causes are open (run
  spares_01).
* The flat figures of 1.0 and 1.1 differ in the delay model as well as in
  the layout: 1.1's flat run times the inputs of a gate one at a time, as
  sign-off does.
