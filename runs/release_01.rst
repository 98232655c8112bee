release_01: release 1.0 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff
handoff-eco`` in a fresh clone of the project with an empty build folder:
both levels from synthesis to GDS, the ECO on the routed partition, the top
re-assembled on it, the whole sign-off of all four configurations with the
release bars, the project's own scripts and their bad cases for both
engines, and the hand-off views. The clone started at ``9ca5196`` and was
moved to ``dbf8e23`` before the ECO'd top's sign-off. That commit adds only
the ECO'd top's rows to runs/signoff.csv, and no build input differs. The
run took 8,397 s for ``make signoff`` and 44 s for the hand-off, on 10 of
the 15 cores.

.. image:: top_route_03.png

The layouts are byte for byte those of signoff_03 (the first release, shown
above) and eco_01 (the ECO'd partition): the final DEFs of all four have
the digests of the main build.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS attn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_engine: 31 passed; not applicable: frozen, antenna, faults
   checks: 7 passed, 0 failed
   check cases: PASS
   SIGNOFF PASS attn_part-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_engine-eco: 32 passed; not applicable: antenna, faults
   checks: 7 passed, 0 failed
   case eco_cells_over_share: PASS
   make signoff rc=0 8397 s
   handoff attn_part, attn_engine, attn_part-eco, attn_engine-eco: 13 files each
   make handoff rc=0

Every run is a release run: ``lock`` compared the locked limits, ``record``
compared the figures with runs/signoff.csv, and the partition bench did not
count for mutants and coverage. ``levels`` of each top read its own
partition's run of the same build (``build/signoff/attn_part_full`` and
``build/signoff/attn_part-eco_full`` say PASS).

Two attempts came first. A run with ``--release --record`` stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the ECO'd top's rows were written by a run of
its figure checks alone with ``--record`` on the main build, whose layout is
the same. A clone outside the project's parent folder found no locked
limits to compare (``N/A lock``), so the release run was made from a clone
beside the project instead.

Mutants at a release
--------------------

Run with the partition bench left out, as a release counts them, the
partition's draw first gave 25 of 30 for both the frozen and the ECO'd RTL,
under the bar of 26: no engine run reached a score whose winner depends on
bit 29 of the dot product's magnitude (mutant 5). The ``large`` case,
added to the engine bench for this, catches it (commit ``7b88905``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - All, before the large case
     - All and control, release_01
   * - ``attn_part``
     - 25 of 30
     - 26 of 30, 14 of 20
   * - ``attn_part-eco``
     - 25 of 30
     - 26 of 30, 14 of 20
   * - ``attn_engine``
     - 27 of 30
     - 27 of 30, 18 of 20
   * - ``attn_engine-eco``
     - 27 of 30
     - 27 of 30, 18 of 20

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attn_part``
     - ``attn_engine``
     - ``attn_part-eco``
     - ``attn_engine-eco``
   * - Setup, SS, func
     - +40.3 ps
     - +27.9 ps
     - +28.5 ps
     - +29.3 ps
   * - Hold, FF
     - +9.9 ps
     - +12.6 ps
     - +10.9 ps
     - +8.4 ps
   * - Clock latency (mean) and skew
     - 178.8 ps, 25.9 ps
     - 515.4 ps, 42.2 ps
     - 180.7 ps, 36.9 ps
     - 521.2 ps, 44.1 ps
   * - Port registers about the mean, SS
     - 17.0 ps
     - 20.1 ps
     - 21.4 ps
     - 20.7 ps
   * - Clock slew at TT
     - 41.1 ps
     - 52.5 ps
     - 41.4 ps
     - 53.8 ps
   * - Static drop, worst rail
     - 0.574% (limit 1%)
     - 1.501% (limit 2%)
     - 0.581% (limit 1%)
     - 1.504% (limit 2%)
   * - DRC (sampled windows)
     - 0 (66 of 330)
     - 0 (609 of 3,045)
     - 0 (66 of 330)
     - 0 (609 of 3,045)
   * - Coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.8%
     - 100% / 99.6%
     - 100% / 99.8%
   * - Cells, synthesized / placed
     - 23,934 / 27,211
     - 35,685 / 66,294
     - 24,435 / 27,665
     - 35,685 / 64,746

The ECO'd partition's ``frozen`` check kept ports, pins, pin order, outline
and placement (0 changes, the 86 removed cells listed), with 540 cells
added and 5 resized; its goal ``eco_cell_share_pct`` is 2.0029 (at most 3).

Own scripts
-----------

.. code-block:: text

                                      first release              with the ECO
   scan flush, partition              PASS (8 chains, 3023)      PASS (8 chains, 3203 cycles)
   scan flush, top                    PASS (4 chains, 13139)     PASS (4 chains, 13139 cycles)
   reset check                        PASS                       PASS
   targets                            PASS (9)                   PASS (9), SLVT 6.32% / 9.27%
   IR sum VDD / VSS                   1.968% / 2.027%            1.978% / 2.036%

   flat, ECO'd engine
   corner mode   setup WNS  hold WNS   sinks        min ps  max ps skew ps  verdict
   slow   func        13.7      24.3   56676+144    478.8   533.4    54.6   PASS
   fast   func       331.1      10.1   56676+144    320.7   367.9    47.2   PASS
   slow   shift      516.2      24.3   56676+144    478.8   533.4    54.6   PASS
   fast   shift      885.2      10.1   56676+144    320.7   367.9    47.2   PASS
   flat timing: PASS (4 runs)

The first release's flat timing is that of signoff_03 to the tenth of a
picosecond (setup +9.9 ps, hold +9.7 ps at FF, 469.1 to 527.1 ps, skew
58.0 ps). On the ECO'd engine the least budget margin of a partition pin
is 18.7 ps (``link_valid``, -100 to 575 ps). Every bad case failed for its
own reason, the ECO's cell count among them (5.42% after 931 cells were
given another flavor).

Other DRC windows
-----------------

The deck samples windows, so four more draws of the partition (``--seed``
1 to 4, 66 windows each) and two of the top (``--seed`` 1 and 2, 609
windows each) were run on the same layouts in the main build, with
``--only drc``: 0 markers in each, beside the stock rules' markers (624,057
and 617,505 at the top). These runs
are not sign-off runs, and the windows of different draws may overlap.

Not checked here
----------------

The DRC deck ran on sampled windows only. Antenna is not applicable (the
kit has no antenna rules). The memories are black boxes in DRC and LVS, and
their power comes from Liberty and the configuration, so power and IR drop
are estimates.
