signoff_04: whole sign-off of every engine with the port repairs
================================================================

The layouts of run base13_02, unchanged (the digests of
``base13_02.digests``), signed off again whole at the three levels that
base13_02 left without a single SIGNOFF PASS of their own: the ECO'd
partition, the re-assembled top and the metal engine. Each ran with
``--record`` on the main build, one at a time, in that order, so the tops'
``levels`` checks read the ECO'd partition's new report. The first release's
``attn_part`` and ``attn_engine`` keep their whole runs of base13_02, whose
configurations and bench lists did not change since.

.. image:: base13_02_metal.png

The metal engine as signed off here, the picture of run base13_02 (used
spares in green, the changed nets in yellow).

Before these runs the bench lists of the three configurations took the two
runs of the port repairs, ``drain_wait`` and ``fill_split +seed=5``, which
until then ran on the ECO'd and metal RTL only in the project's unit
targets. Sign-off takes twelve runs of a bench, so two runs made room in
each top's list and one in the partition's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs taken out
     - Where their vectors still run at sign-off
   * - ``attn_engine-eco``
     - ``one_slot +case=length_bounds``, ``one_slot +case=length_masked``
     - ``mixed +case=length_bounds``, ``backpressure +case=length_masked``
   * - ``attn_engine-metal``
     - ``one_slot +case=length_masked``,
       ``backpressure +case=length_masked_ignored``
     - none (``make metal-unit`` runs both)
   * - ``attn_part-eco``
     - ``backpressure +case=length_masked``
     - ``one_slot +case=length_masked``

None of the runs taken out was the first to catch a mutant in base13_02's
reports of the ECO'd engine and partition. The function checks of both tops
with the new lists were run first on their own: both passed with the same
verdict for every mutant as before (27 of 30 and 18 of 20, by the same runs).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS attn_part-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_engine-metal: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS attn_engine-eco: 31 passed; not applicable: antenna, faults, record

From the reports:

.. code-block:: text

   attn_part-eco      slack  setup 0.045023 ns, hold 0.006664 ns; power 60.819 mW; eco_cell_share_pct 1.5866
   attn_engine-metal  slack  setup/func/SS 0.027546 ns, u_lsemerge.u_add_high.sum[1] to u_norm.u_div.g_lane[1].remainder_n[0][23]
                      frozen base_layers, clock_tree, ports, pins, pin_order, outline, V4 to Pad: 0 changes
                      ir     drop/VDD 1.4064 % (at most 2), drop/VSS 1.5147 % (at most 2)
                      power  494.5 mW on the run +test=workload +case=length_workload +engine=metal
                      mutants all 27 of 30, control 18 of 20; coverage lines 100 %, branches 99.807 %
                      drc    620421 markers lie in 16 rules that stock blocks break too, and are not judged
   attn_engine-eco    slack  setup/func/SS 0.033032 ns, the same path; hold 0.012808 ns at FF
                      levels attn_part: build/signoff/attn_part-eco_full/report.json says PASS
                      ir     drop/VDD 1.4064 %, drop/VSS 1.5147 %; power 494.54 mW
                      electrical slew/func/SS 0 pins over; worst repeater_kv_fill_39/A 0.3117 ns (at most 0.32)

The project's own scripts:

.. code-block:: text

   make metal-check-own   checks: 7 passed, 0 failed
     scan flush: PASS (partition 8 chains, 3315 cycles; top 4 chains, 13351 cycles, spare_09_sdfhx1_1 in use)
     reset check: PASS at both levels
     targets: PASS (9 checked; SLVT 4.26% partition, 8.29% metal top)
     flat timing: slow func setup +18.7 ps, fast func hold +8.5 ps, skew 82.8 and 71.2 ps: PASS
     ir sum: VDD 0.451% + 1.406% = 1.857%, VSS 0.426% + 1.514% = 1.941%: PASS
   make metal-digests     layout digests: PASS (8 files as in runs/base13_02.digests)
   make part-fill-swap-case   swap list: no INVx1_ASAP7_75t_R named _27809_ in the routed database; case PASS (new)

Results
-------

The recorded figures of the ECO'd partition equal base13_02's. The metal
engine's row of runs/signoff.csv, last written by run metal_01 on the
layouts of release 1.2, now holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run base13_02
     - This run
   * - Setup at SS, sign-off: ECO'd partition, ECO'd top, metal engine
     - +45.0, +33.0, +27.5 ps (metal: slack check alone)
     - +45.0, +33.0, +27.5 ps
   * - Hold at FF, sign-off: same order
     - +6.7, +12.8, +12.7 ps
     - +6.7, +12.8, +12.7 ps
   * - Power at the workload: ECO'd partition, ECO'd top, metal engine
     - 60.82, 494.54 mW, not run
     - 60.82, 494.54, 494.54 mW
   * - Static drop of the top, VDD and VSS; project's sum with the partition
     - not run at the metal engine
     - metal: 1.41% and 1.51%; 1.857% and 1.941%
   * - Top cell area, ECO'd and metal (sign-off's ``cell_area_um2``)
     - 7,538.9 um2, not run
     - 7,538.9, 7,538.9 um2

Not met and not run
-------------------

* The partition's spares still miss their reach by one port buffer
  (signoff/pending, run base13_02).
* No release run from a clean checkout and no hand-off were made.

A bench check after the whole runs
----------------------------------

The partition's mutants report of run base13_02 noted 83.3% over all
modules by the engine bench alone, the count that binds at a release,
against 26 of 30. Its mutant 2 holds the partition's registered command
valid at 1. The command bus keeps the last command while none is sent, so
partition 0 then takes that command again in every cycle. Repeated rows and
headers write the same contents, and a repeated start can only meet an
idle merge, so no run of the bench showed a difference at the ports. A core
reset between a header beat and its first data beat does: the header
command is still on the bus after the reset, and partition 0 puts that slot
back into its next pass, whose results then differ.

Commit ``07840cc`` adds that sequence to ``reset_core``: a header for slot 2,
a pause before its first data beat, ``rst_n`` alone 20 cycles later, then
STATUS must read zero and the next pass must return slot 5 alone, bit for
bit. It fails with the mutant (``result 0 beat 1 differs``) in both
simulators, on the first release's and the ECO'd RTL, and passes without.
The function checks (design, bench, gatesim, coverage, mutants) of all five
configurations then ran again with this bench on the same layouts:

.. code-block:: text

   attn_part          5 passed; mutants 29 of 30, 15 of 20; all: 86.7% by the design's own bench alone
   attn_part-eco      5 passed; mutants 29 of 30, 15 of 20; all: 86.7% by the design's own bench alone
   attn_engine        5 passed; mutants 27 of 30, 18 of 20; coverage 100 %, 99.804 %
   attn_engine-eco    5 passed; mutants 27 of 30, 18 of 20; coverage 100 %, 99.806 %
   attn_engine-metal  5 passed; mutants 27 of 30, 18 of 20; coverage 100 %, 99.807 %

Both partitions and the first engine's top then passed whole again with
this bench, one at a time, with ``--record`` (figures unchanged):

.. code-block:: text

   SIGNOFF PASS attn_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_part-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     all: 86.7% by the design's own bench alone, which is what binds at a release (both)
   SIGNOFF PASS attn_engine: 30 passed; not applicable: frozen, antenna, faults, record
     setup 0.031377 ns, hold 0.016484 ns, power 493.85 mW, cell area 7510.6 um2

The whole runs of the ECO'd and the metal engine's tops were not repeated
with this bench; their function checks above were.
