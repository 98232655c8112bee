signoff_03: make signoff from a clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``d77a567`` with an empty build folder: both levels from synthesis to GDS,
the whole sign-off of each (partition first), the project's own scripts and
their bad cases. It took 73 minutes on the machine, with other jobs beside
it. The layouts are those of part_route_03 and top_route_03.

.. image:: top_route_03.png

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS attn_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_engine: 29 passed; not applicable: lock, frozen, antenna, faults, record
   checks: 7 passed, 0 failed
   check cases: PASS

The first clean run, on commit ``eb9724d``, failed the partition's slack
check and with it the top's levels check:

.. code-block:: text

   FAIL  slack   output_hold/shift/FF: -0.038603 ns (at least 0), f1_data_q[60]$_DFF_P_/QN to scan_out[0];
                 8 of 73 endpoints miss
   SIGNOFF FAIL attn_part (not signed off): 26 passed; failed: slack
   SIGNOFF FAIL attn_engine (not signed off): 28 passed; failed: levels

The shift budget gave every partition output -100 ps, which only the link
words need. The scan outputs now keep -25 ps (commit ``f5e31aa``), the
top's side being 13.8 ps or more; nothing of either layout changed, since
the flow times the functional mode.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attn_part``
     - ``attn_engine``
   * - Setup, SS, func
     - +40.3 ps
     - +27.9 ps
   * - Hold, FF
     - +9.9 ps
     - +12.6 ps
   * - Clock latency (mean) and skew
     - 178.8 ps, 25.9 ps
     - 515.4 ps, 42.2 ps
   * - Port registers about the mean, SS
     - 17.0 ps
     - 20.1 ps
   * - Clock slew at TT
     - 41.1 ps
     - 52.5 ps
   * - Static drop VDD / VSS
     - 0.574% / 0.526% (limit 1%)
     - 1.394% / 1.501% (limit 2%)
   * - DRC
     - 0 (66 of 330 windows)
     - 0 (609 of 3,045 windows)
   * - Mutants, all / control
     - 29 of 30 / 15 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.8%
   * - Cells, synthesized / placed
     - 23,934 / 27,211
     - 35,685 / 66,294

Own scripts
-----------

.. code-block:: text

   scan flush: PASS (8 chains, 3023 cycles)            partition
   scan flush: PASS (4 chains, 13139 cycles)           top
   reset check: PASS (4 outputs known for 64 cycles after the reset)
   targets: PASS (9 checked)   utilization 53.91%, channels 2.118-2.166 um, SLVT 6.38% / 10.24%
   rail    partition      top      sum  verdict
   VDD        0.574%   1.394%   1.968%  PASS
   VSS        0.526%   1.501%   2.027%  PASS

   corner mode   setup WNS  hold WNS   sinks        min ps  max ps skew ps  verdict
   slow   func         9.9      14.0   55988+144    469.1   527.1    58.0   PASS
   fast   func       332.4       9.7   55988+144    321.7   368.3    46.6   PASS
   slow   shift      524.8      14.0   55988+144    469.1   527.1    58.0   PASS
   fast   shift      873.1       9.7   55988+144    321.7   368.3    46.6   PASS

   worst setup / hold (ps)   top_internal  part_internal  into_partitions  out_of_partitions
   slow   func                 9.9 / 27.9    34.9 / 14.0     84.0 / 199.3      242.2 / 151.4
   fast   func               517.5 / 12.7   553.2 /  9.7    398.0 /  87.4      421.7 /  84.5
   flat timing: PASS (4 runs), every partition pin within its budget (least margin 25.7 ps)

Every bad case of the own scripts failed for its own reason (a cut scan
chain, an unknown ``link_valid``, a channel of 17 um, a 700 ps clock, a
500 ps command budget, a partition drop of 1.2%).

Path classes agree with the levels' own figures: the partitions' internal
worst setup, +34.9 ps flat, is the partition's own fill-stage figure, and the
worst paths across the pins keep 84.0 ps (into the partitions) and 242.2 ps
(out of them) at SS.

Not checked here
----------------

The DRC deck ran on sampled windows only (609 of 3,045 at the top, 66 of 330
in the partition). Antenna is not applicable (the kit has no antenna rules).
The memories are black boxes in DRC and LVS, and their power comes from
Liberty and the configuration, so power and IR drop are estimates. The
variable-length change is not part of this run.
