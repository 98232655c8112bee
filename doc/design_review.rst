Design review
=============

The plan was reviewed by reading only, before any design work, by reviewers
who had no part in it, working concrete cases through it. A second reading of
the plan added the cases D1 to D4. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. A test named here as not yet run is listed in the
README as open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One SRAM read loading both hold registers: with eight slots at
       ``LANES = 8`` the value merge of pair (t, 7) runs after the key of
       t+1 is needed, so slots 6 and 7 get the next token's values or the
       pass stalls 9 to 16 cycles a token (18,700 cycles a pass or more).
     - high
     - Separate key and value reads of one row, the value read at the
       dot-to-merge latency, each into its own 512-bit hold register.
     - Bench runs ``one_slot`` and ``workload`` checked bit for bit against
       the model; the workload's ``pass_cycles``.
   * - R2
     - A fill burst into one partition (1,024 beats) blocked a joint read of
       all eight SRAMs for about 1,000 cycles, so the engine waited about
       17,500 cycles a pass.
     - medium
     - With separate reads and the beat order key, key, value, value a burst
       delays a compute read by at most two cycles. The interface
       specification states what a pass sees of a token filled during it.
     - Bench run ``fill_during_pass`` (same data rewritten into one
       partition during a pass), with its ``pass_cycles_fill``.
   * - R3
     - The top assumed that the eight partials arrive together. After the
       stall of R2 one partition's words arrive hundreds of cycles late.
     - medium
     - The top matches words by link and sums element j once all eight
       links have delivered it; credits cover each link's round trip.
     - Bench run ``fill_during_pass``, with a burst during the drain.
   * - R4
     - After the variable-length change a fully masked partition would drain
       NaN if masked pairs were skipped: no first-token write, so stale bank
       words (and unfilled NaN keys or values) enter the result.
     - high
     - Masking by selection (score minus infinity, ``p = 0``,
       ``alpha = 1``, the ``p * v`` term zero). The top's maximum, sum and
       divide take ``m = -inf`` and ``l = 0`` from the first release.
     - The merge unit test with an empty partial; the change's bench with
       short lengths from all ones in gate simulation (with the change).
   * - R5
     - The plan listed the wrong partition input as unread: query rows use
       all 64 bits of ``cmd_data``, and ``part_id`` is what nothing reads.
     - high
     - ``part_id`` is the allowed unread input of the first release; the
       change's configuration drops the entry.
     - Sign-off structure check of ``attn_part``, original and changed.
   * - R6
     - A core reset alone could cut the register acknowledge short: a
       1.25 ns pulse against a 10 ns ``reg_clk`` is missed or caught by
       phase, and the host may take data from a block in reset.
     - medium
     - The handshake registers on both sides are reset by ``reg_rst_n``;
       ``rst_n`` only holds off new accesses; the interface specification
       gives the outcome of an access met by either reset.
     - Bench runs ``reset_core``, ``reset_reg`` and ``reset_min``.
   * - R7
     - Clock gates stopped the synchronous reset: with enables low or
       unknown in reset the registers behind them never reset.
     - medium
     - Every gate enable is forced on while its domain is in reset; the
       minimum reset length covers the reset pipeline and the gate.
     - Four-state simulation after reset on the netlist; gate simulation
       from random starts; bench run ``reset_min``.
   * - R8
     - A trunk tapping the partitions one after another along the spine puts
       u_part0 and u_part3 220 to 310 ps apart, against 100 ps of skew.
     - high
     - The clock runs to the middle of the spine and splits into arms of
       equal delay to each partition's clock pin at the middle of its spine
       edge; the top balances its own registers against the partitions'
       latency.
     - The flat insertion and skew script at the first clock tree of each
       level; sign-off's clocks check.
   * - R9
     - Insertion delay had no budget: about 900 um of stock clock wiring and
       a partition tree of 215 to 250 ps miss 600 ps.
     - medium
     - 320 ps to each partition clock pin, 230 ps inside, 50 ps for derates;
       low-threshold clock buffers at both levels. The kit's table of M6 and
       M7 widths has no double width, so the trunk keeps the default width.
     - The flat insertion script (510.8 to 585.7 ps at SS, run
       top_route_02), with the partition's own figure checked at its clock
       tree (119 to 189 ps, run part_route_02).
   * - R10
     - IR counted the SRAM power twice: Liberty already gives about 2.3 mW
       (256x128) and 4.4 mW (64x64 with both clocks), so adding the full
       stated figures gives 627 mW of macros instead of 304.
     - medium
     - ``power.macro_mw`` is only the top-up to the stated figure at the
       workload's activity, none where Liberty exceeds it; each bump is
       several feed points along the M9 straps; the M8 and M9 straps are
       sized for the top's 2.0%.
     - Sign-off ``ir`` at both levels and the project's script that adds
       the two levels' drops per rail.
   * - R11
     - The locked cell figures (52,000 and 30,000) are twice the estimates,
       so synthesis could reach 78,000 and 45,000 cells before the size
       check fails.
     - medium
     - No change: the figure is a ceiling. The planned size is held by
       choosing ``LANES`` at the first synthesis, by the utilization script
       (54% at the start) and by the die-area goal at RTL freeze.
     - Cell count of the first synthesis in runs/; the utilization check in
       CI.
   * - D1
     - Port registers balanced to 550 ps of latency leave 35 ps for
       ``kv_ready`` if the port budgets counted from the clock port, and
       inputs with a minimum delay of 0 would need about 550 ps of hold
       delay each.
     - none
     - No change: the budgets count from the mean clock arrival at the port
       registers (the SDC uses the sign-off helper for it), so the insertion
       delay cancels in both setup and hold.
     - The early sign-off of the placed top (port budgets as written, both
       modes, passes); the top's timing after its clock tree, not yet run.
   * - D2
     - The command bus has no ready, so a new query could overwrite a slot
       that a partition slowed by fill still reads.
     - high
     - The top sends a slot's header and rows only once all eight partitions
       have sent the slot's ``(m, l)`` of the current pass.
     - Bench run ``fill_during_pass`` with back-to-back passes (passes).
   * - D3
     - The top's IR run had no stated load for the eight partitions, whose
       timing views carry no power.
     - high
     - Sign-off loads each hardened block with its own run's power by
       default; the partition's run includes the SRAM top-up, so the top's
       grid carries the partitions' cells, clock tree and SRAMs.
     - Sign-off ``ir`` at the top, with the partition's power in its record
       (not yet run).
   * - D4
     - Forwarding of the reserved length field is never exercised before the
       top is frozen: a swapped or dropped byte passes every first-release
       test.
     - medium
     - The field's place is fixed (query header bits [31:16] to
       ``cmd_data[15:0]`` of the header command).
     - The unit test ``unit-length``, which drives distinct nonzero lengths
       per slot and checks them at all eight partitions' header commands
       (passes; a copy of the top that forwards the previous query's length
       fails it).
   * - D5
     - The partition's drain takes ``g = E(M - m)`` with a finite ``m``. A
       partial with ``m`` minus infinity, which only the variable-length
       change produces, would get a wrong ``g`` and drain non-zero words.
     - medium
     - None in the first release, where every partition scores all its
       tokens. The change's patch must give ``g = 0`` for ``m`` minus
       infinity (rule 1 of the power of two).
     - The change's bench with fully masked partitions.
   * - D6
     - Placing the merge and normalize at the spine's west end beside the
       result pins crowds the eight link FIFOs and two adder trees into one
       end: global routing overflowed in every trial (5% to 16% of the die).
     - low
     - The merge and normalize are left free and settle near the middle of
       the spine, where the links meet; the result bus runs west instead.
     - Run top_place_01 (trial global route, no overflow).
   * - D7
     - The top's two adder trees (14 FP32 adders) and 4,096 link FIFO bits
       give 35,163 cells against a planned 15,000.
     - low
     - No change: both are needed for a drain at one word a cycle and a
       credit round trip of eight words. The count is within sign-off's
       size limit.
     - The size check at sign-off; run top_place_01.
   * - D8
     - The port handshake flops (``q_ready``, ``kv_ready``, ``res_valid`` and
       ``reg_ack``) sample the raw ``rst_n`` or ``reg_rst_n`` to close the
       ports on the first edge of a reset, so an asynchronous input reaches
       flops that are no synchronizer and can go metastable as the reset
       asserts.
     - medium
     - The ports close on the synchronized reset, one cycle ahead of the
       logic behind them (the fifth ``clk`` edge, the third ``reg_clk``
       edge), and the interface specification's reset rule says so. The
       testbench holds the ports to exactly those edges (one edge fewer
       fails it).
     - Bench runs ``reset_core``, ``reset_reg``, ``reset_min``; sign-off
       crossings at the top on the next layout.
