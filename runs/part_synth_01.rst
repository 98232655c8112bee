part_synth_01: lane count of the partition
==========================================

The plan sets ``LANES`` at the first synthesis to come nearest the planned
26,000 cells of a partition. We synthesized ``attn_part`` at both accepted
lane counts with the functional constraints at the slow corner.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 24,006
     - 5,777
     - 15,815
   * - 8
     - 35,389
     - 7,535
     - 17,425

The eight merge lanes alone are about 16,000 cells at eight lanes. Four lanes
come within 8% of the plan and eight lanes 36% over it, so ``LANES`` defaults
to 4. A pair then takes 16 cycles, and the throughput goal, which scales the
pass to eight lanes, still holds: the workload run of the testbench gives
``pass_cycles`` 33,124 and ``lanes`` 4, that is 16,562 against 16,800.
