base13_02: release 1.3 base layers with the two port repairs
=============================================================

All five configurations laid out again on the main build after the RTL
repairs of two defects at the engine's ports: a pass that waited for the
drain of the previous pass counted as running, and a pass could read a key
or value whose two beats were written around the read (interface
specification, Query stream and KV fill stream). The query unit now sends
a pass's start command only once the merge has taken every drain word of
the previous pass, and the partition's scheduler holds a read of a row
whose key or value has only its first beat written. Both patches in eco/
were regenerated on the new RTL. The layouts of the four base-layer
configurations are those of commit ``4995391``, and the metal engine's of
commit ``bd2f8b3``. Their digests are in ``base13_02.digests``.

Sign-off ran whole, with ``--record``, on ``attn_part``, ``attn_engine``,
``attn_part-eco`` and ``attn_engine-eco``; ``attn_engine-metal`` got its
slack, electrical, frozen and routing checks alone.

.. image:: base13_02_top.png

.. image:: base13_02_part.png

The top and the partition with their spare islands boxed in red
(``scripts/draw_spares.py``).

.. image:: base13_02_metal.png

The metal engine: used spares in green, the changed nets in yellow
(``make metal-picture``).

What failed on the way
----------------------

* The engine bench's runs that stream the queries of three passes failed on
  the repaired RTL (workload, fill_during_pass, mixed, backpressure): the
  queries of the third pass now replace those of the waiting second pass,
  as the interface specification states. The bench now offers no header
  while a pass waits, and its throughput figure is 33,139 cycles a pass
  (33,124 before; the start now follows the merge's last drain word).
* Sign-off allows twelve bench runs. The first release's list takes
  ``drain_wait`` and ``fill_split`` in place of ``one_slot`` and
  ``backpressure``, the partition's ``fill_split`` in place of ``one_slot``.
* The ECO'd partition missed setup by 7.4 ps at sign-off (-17.5 ps in the
  flow) on the masking path through the running maximum: the leakage stage
  had moved cells of that one-cycle loop up a threshold, and the ECO's repair
  of a few cells took no step. Buffering in the ECO's repair mended it with
  548 buffers and 189 resized cells (3.68% against 3%), and a higher price
  for area gained nothing. The leakage stage now keeps the 236 cells of the
  fan-in of ``u_softmax.max_q`` at their threshold; the ECO then met setup
  with +10.9 ps in the flow and +45.0 ps at sign-off.
* The top's electrical check failed one pin: ``repeater_kv_fill_39/A`` at
  338.8 ps against 320 ps at SS, at the end of a KV fill step that
  legalization had put 207 um from its driver. The flow's extraction read
  295.1 ps there. The routed repair keeps 15% of slew in hand now (5%
  before) and splits that step (266.4 ps in the flow); electrical passes.
* The partition's spare check failed its reach: ``load_slew2381``, the last
  of two slew buffers between chain 0's last flop and ``scan_out[0]``, stands
  33.9 um from the nearest island, against 25 um. Counting the port pins as
  demand moved an island to that corner, where it had no logic cell within
  reach, which the island rule fails in its turn; that trial was dropped and
  the reach miss stands in signoff/pending.
* The bad case of the ECO's cell count moved a chained spare flop's scan
  input, which the count leaves to the scan checks, so the count passed it;
  the case now moves a tied input of a spare gate.
* The metal table of release 1.2 named gates of the old netlist. Rewritten,
  its header decode needed ``r_op[0]``, whose every net runs on M5, and
  gating the length bits where they enter the command data would have moved
  M5 shapes too. The table now zeroes the length field whenever the query
  path's command is not a row, from a net that already carries
  ``drain_request | r_op != 0`` on M1 to M4. The splice kept the M2
  keep-outs over the used spares, and sign-off's routing check found 80
  violations against them; the splice now takes the edit's removals, and the
  change report accepts exactly those.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS attn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL attn_part-eco: 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
     fail pending/eco_cell_share_pct: nothing fails under the pending row attn_part-eco:record:eco_cell_share_pct: remove the row
   SIGNOFF FAIL attn_engine-eco: 30 passed; failed: levels; not applicable: antenna, faults, record
     fail attn_part: build/signoff/attn_part-eco_full/report.json says FAIL
   SIGNOFF PASS attn_part-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (run again without the row)
   attn_engine-eco    levels alone, after that: PASS (1 of 1)
   attn_engine-metal  slack, electrical, frozen, routing: PASS  setup +27.5 ps, hold +12.7 ps
   check-flat:        PASS (first engine and ECO'd engine, 4 runs each)
   scan flush, reset: PASS at both levels
   spare checks:      top 9 passed; partition 8 passed, 1 failed (reach 33.9 um); metal 10 passed
   final-netlist proofs: EQUIVALENT at every level, each bad case NOT-EQUIVALENT
   metal changes, metal report, metal check cases, metal-unit, eco-unit: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run base13_01
     - This run
   * - Setup at SS, sign-off: partition, top, ECO'd partition, ECO'd top
     - +39.9, +39.8, +23.2, +31.5 ps
     - +40.5, +31.4, +45.0, +33.0 ps
   * - Hold at FF, sign-off: same order
     - +11.5, +16.6, +8.2, +15.1 ps
     - +10.6, +16.5, +6.7, +12.8 ps
   * - Flat setup SS, hold FF: first engine, ECO'd engine
     - +18.0 and +7.9, +15.1 and +8.4 ps
     - +19.3 and +10.9, +19.1 and +8.5 ps
   * - Flat skew SS and FF: first engine, ECO'd engine
     - 62.7 and 57.3, 77.0 and 65.8 ps
     - 51.9 and 51.7, 82.9 and 71.3 ps
   * - Top cells, cell area (sign-off's ``cell_area_um2``)
     - 48,673, 7,512.2 um2
     - 48,616, 7,510.6 um2
   * - Top buffers besides the clock tree and spares, hold cells among them
     - 9,883, 1,800
     - 9,894, 2,145
   * - Re-assembled top: buffers, hold cells
     - 10,325, 2,214
     - 10,091, 2,338
   * - Power at the workload, engine and partition (sign-off)
     - 492.05, 60.48 mW
     - 493.85, 60.71 mW
   * - SLVT share, partition and top
     - 4.29%, 6.81%
     - 4.26%, 7.72%
   * - Throughput, ``pass_cycles * lanes / 8``
     - 16,562
     - 16,570
   * - Partition spares: reach over logic, islands under 100 logic cells
     - 23.8 um, 6
     - 33.9 um (one port buffer), 5, all between memories
   * - ECO: new or resized cells
     - 605, 2.25%
     - 443 new of 27,071, 1.64%
   * - Metal change: cells, islands, routed layers
     - not made
     - 40 spares in 19 islands, 110 nets on M2 to M4

Not met and not run
-------------------

* The ECO'd partition's first whole sign-off failed ``record`` alone, on
  its pending row for the ECO's cell share, which this recording run
  renewed (1.59% now). With the row removed it passed whole
  (SIGNOFF PASS).
* The re-assembled top passed every check of its whole sign-off but
  ``levels``, which read the ECO'd partition's first report (setup +33.0,
  hold +12.8 ps, 494.54 mW, cell area 7,538.9 um2); ``--only levels`` passed
  on the second. Its whole run was not repeated, so it has no single
  SIGNOFF PASS.
* The whole sign-off of ``attn_engine-metal`` and its recording run, the
  release run from a clean checkout and the hand-off were not run.
* The partition's spares miss their reach by one port buffer (above).
* Flat skew of the ECO'd engine, 82.9 ps at SS, and the top's 2,145 hold
  cells (2,338 re-assembled) miss the release's aims of 60 ps and 2,000
  cells; both are within the specification's limits. The engine's power
  at the workload (493.85 mW) is 0.95 mW above release 1.2's, which the
  release aimed not to exceed.
* The project's IR sum passes for both engines; for the metal engine it
  needs the whole sign-off report, which this run did not make, so
  ``make metal-check-own`` fails there (signoff/pending).
