base13_01: first layouts of the release 1.3 base layers
=======================================================

Both levels and both ECO'd levels on the main build with every change of
release 1.3 so far: the chains ordered on the clock tree with the spare
flops in them, hold repaired once on the extracted routes with the flow's
own margins for sign-off's extraction, the bus repeater plan, the spare
islands in the logic with their new drawing, the held clock arms of the
re-assembled top and the ECO's clock copies, and the leakage stage. The
layouts are those of commit ``c336560``. Sign-off ran whole on the
partition and its slack and electrical checks alone on the other three
configurations, then whole on the ECO'd partition; the metal-only change
was not made again.

.. image:: base13_01_top.png

.. image:: base13_01_part.png

The top and the partition with their spare islands boxed in red
(``scripts/draw_spares.py``).

What failed on the way
----------------------

* The first top with the new chain order and no hold margin for the
  extraction failed sign-off's hold at FF by 29.5 ps on 116 paths into the
  partitions, where the flow read +10.1 ps. Sign-off's extraction gives the
  wide trunk and arm wires about four times the resistance; timed on its
  parasitics in a session of our own, the paths into the partitions read 17
  to 55 ps less hold than on the flow's. The flow now keeps 46 ps more hold
  uncertainty at the partition clock pins and repairs to 14 ps.
* The setup repair on the global routes padded hold as it ended (2,002
  cells); it now gets no hold cells there.
* A hold margin of 20 ps padded 1,999 scan links within a leaf, which keep
  some 20 ps without a cell (3,833 hold cells), and was dropped.
* One branch of the arms took an M4 jog, and the partition clock pins spread
  20.6 ps; a net rule holds the trunk and arms to M6 and M7 now.
* The ECO's patch check and cell count took the chained spare flops' scan
  links for changes to the spares, and its equivalence stopped inconclusive
  on them; both now leave the scan links alone. Its hold repair to the margin
  on global-route estimates took 343 cells (3.22% against 3%); it now
  repairs what fails (2.25%).
* With a leakage margin of 25 ps the ECO'd partition's masking path ended
  3.6 ps short of setup; the partition now keeps 45 ps.
* Sign-off's electrical check failed one KV fill step into a partition pin
  by 0.3 ps; the routed repair now keeps 5% of slew in hand.
* The top's trial route on an earlier layout of this run left 3 end-of-line
  violations on a chained spare flop's scan link (``spare_07_sdfhx1_0``)
  against a clock leaf; on the final layout it passes.
* Repeaters on the partitions' scan pass-through nets, tried to bring the
  longest ``scan_out`` within its budget, made it 907.0 ps and were dropped.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL attn_part-eco: 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults
     fail placement: 10 changes: _29266_ (removed), _29303_ (removed), _29340_ (removed), remap2624 (removed) ...
     fail listed: 18 frozen.except names that match no change: rebuffer770, rebuffer772 ...
     fail eco_cell_share_pct: 2.1769, recorded as 2.4877 (within 0.0498)
   attn_part-eco   frozen, with the except list of this ECO's edits: PASS (6 of 6)
   attn_engine     slack, electrical: PASS  setup_slack_ns=0.039759 hold_slack_ns=0.016564
   attn_engine     size, power, placement: PASS  power_mw=492.05 cell_area_um2=7512.2
   attn_engine-eco slack, electrical: PASS  setup_slack_ns=0.031479 hold_slack_ns=0.015133
   check-flat:     FAIL  u_part0/scan_out[7]: the top takes 901.6 ps, over its budget of 900 ps
   scan flush:     PASS at both levels
   spare checks:   9 passed, 0 failed at both levels
   spare trial:    PASS at both levels (768 and 1,344 nets)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release_03)
     - This run
   * - Top cells without fill and taps, cell area (buffer script)
     - 65,848, 8,693.5 um2
     - 48,673, 7,512.2 um2 (sign-off's ``cell_area_um2`` 7,512.2)
   * - Top buffers besides the clock tree and spares, hold cells among them
     - 28,049, 8,814
     - 9,883, 1,800
   * - Hold cells of the re-assembled top
     - not counted
     - 2,214 (10,325 buffers, 7,539.1 um2 of cells)
   * - Setup at SS, sign-off: partition, top, ECO'd partition, ECO'd top
     - +35.1, +24.8, +35.1, +18.8 ps
     - +39.9, +39.8, +23.2, +31.5 ps
   * - Hold at FF, sign-off: same order
     - +10.0, +0.9, +8.3, +6.8 ps
     - +11.5, +16.6, +8.2, +15.1 ps
   * - Flat setup SS, hold FF: first engine, ECO'd engine
     - +16.0 and +9.3, +12.3 and +7.5 ps
     - +18.0 and +7.9, +15.1 and +8.4 ps
   * - Flat skew SS and FF: first engine, ECO'd engine
     - 48.4 and 54.0, 92.4 and 91.8 ps
     - 62.7 and 57.3, 77.0 and 65.8 ps
   * - Partition clock pins at the top, spread at SS
     - 7.6 ps, 43.9 ps (ECO'd)
     - 7.2 ps, 6.2 ps
   * - SLVT share: partition, top, re-assembled top
     - 7.14%, 10.16%, 10.16%
     - 4.29%, 6.81%, 9.00%
   * - Partition power at the workload (sign-off)
     - 60.58 mW
     - 60.48 mW (internal 45.30, switching 3.89, leakage 1.70, clock 2.06)
   * - Engine power at the workload, top's own (sign-off)
     - 492.90 mW, 8.27 mW
     - 492.05 mW, 8.19 mW (internal 5.71, switching 2.41, leakage 0.066,
       clock 2.73)
   * - Partition spares: reach over logic, islands under 100 logic cells
     - 18.5 um, 16 (5 with none)
     - 23.8 um, 6 (none without logic)
   * - Top spares: reach over logic against 40 um, share
     - 28.6 um, 1.93%
     - 28.3 um, 2.56%
   * - ECO: new or resized cells
     - 699, 2.57%
     - 605, 2.25%

The flow's own final timing (the fill stage's, with the flow's margins in
its constraints) beside sign-off's:

.. list-table:: Worst setup at SS and hold at FF (ps)
   :header-rows: 1

   * - Level
     - Flow, setup
     - Sign-off, setup
     - Flow, hold
     - Sign-off, hold
   * - ``attn_part``
     - +33.6
     - +39.9
     - +11.7
     - +11.5
   * - ``attn_engine``
     - +17.3
     - +39.8
     - +17.0
     - +16.6
   * - ``attn_part-eco``
     - +14.4
     - +23.2
     - +8.4
     - +8.2
   * - ``attn_engine-eco``
     - +16.8
     - +31.5
     - +17.1
     - +15.1

Not met and not run
-------------------

* Flat skew stays over the 60 ps aimed at in both engines, and the ECO'd
  partition's registers spread over 54.9 ps at SS under the ECO's clock
  copies. The top's register tree alone spreads over some 54 ps at SS.
* Flat timing fails one partition pin's budget by 1.6 ps: the top's way from
  ``u_part0/scan_out[7]`` to its port. The flow's budget constraints bound
  only paths from the top's registers.
* Six partition islands have fewer than 100 logic cells within 25 um
  (signoff/pending).
* The re-assembled top holds 2,214 hold cells, over the 2,000 aimed at; the
  first top holds 1,800.
* Power of the ECO'd engine and the top's cell area of the ECO'd engine by
  sign-off were not measured.
* The ECO'd partition's whole sign-off failed ``frozen``, whose except list
  named the cells that the ECO removed from the 1.2 base layers; the list now
  holds the 79 cells of this ECO's edit list, and ``--only frozen`` passes
  with it. Its ``record`` failed because the ECO's cell share moved from
  2.49% to 2.18% against runs/signoff.csv, which the recording runs renew.
* Whole sign-off of the top and of the re-assembled top, the recording runs,
  the metal-only change (its table names gates of the 1.2 netlist), the
  digests of the 1.3 layouts, the final-netlist proofs and the hand-off were
  not run.
