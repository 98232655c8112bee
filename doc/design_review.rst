Design review
=============

The plan was reviewed by reading only, before any design work, by reviewers
who had no part in it, working concrete cases through it. A second reading of
the plan added the cases D1 to D4. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. A test named here as not yet run is listed as
open in the Sign-off notes and open items.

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

Variable-length change
----------------------

We reviewed the plan of the variable-length change in the same way, by
reading only, working its cases through the first release's documents and
the partition RTL. The fixes are in the change's patch in ``eco/`` unless a
row says otherwise.

With V1 and V2 a partition that masks every pair of a slot holds l = +0 and
A = +0 at the drain, and the drain multiplies only these by g. Its 33 drain
words are therefore +0 whatever g is, and the patch adds no force of g = 0 for
D5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The partition has no minus infinity: the S0 conversion reads
       0xFF800000 as -1.0. A masked pair whose score is forced to minus
       infinity and left to the compare wins against every running maximum
       below -1.0. With ``length = 300`` and every score -4.0, ``u_part1``
       (limit 44) takes m = minus infinity at row 44 while l = 44, the top
       puts that partial lowest, and tokens 256 to 299 drop out of ``L`` and
       ``Y``.
     - high
     - The mask acts on the write enable of ``max_q`` and not on the score.
       A masked pair writes m only at row 0 (``s1_write`` gains the factor
       ``first || !masked``). The factor comes from the S1 registers, so the
       compare loop keeps its length.
     - The length cases ``length_negative`` (engine) and
       ``unit_part_length_negative_p1``, ``_p5``, ``_p6`` and ``_p7``
       (partition), run by ``make eco-unit``: every score lies below -2 and,
       at each of their 13 cuts (lengths 257 to 2,047), the first masked
       token scores highest, so that a masked pair left to the compare would
       write m. They pass on the patch and fail on the patch without the
       new factor (204, 68, 68 and 68 link-word errors) and on the frozen
       RTL. The other length cases pass on the patch without the factor.
       In the patch the compare still sees a masked pair's real score, so
       the fault needs that score above the running maximum, not merely all
       scores below -1.
   * - V2
     - At a masked row 0 (limit 0, in ``u_part1`` to ``u_part7`` for lengths
       1 to 255) the plan leaves m at minus infinity, but ``max_q`` has no
       reset or clear and only the row-0 write sets it. Without that write
       the partition sends the m of an earlier pass. Slot 2 at length 0
       leaves m = 200.0 in ``u_part5``, and the next pass at length 100 gets
       M = 200, g = 0 in ``u_part0`` and an all-zero result with status bit
       [19]. From a random start a NaN m becomes M.
     - high
     - A masked row 0 keeps the first-token write, with its data forced to
       0xFF800000 on the ``operand_q`` input (see V3). l is written as +0,
       because the first token reads l as zero and p is +0, and the
       accumulators as +0 without a read.
     - Length cases in which a slot goes from a finite m to fully masked
       between passes (``length_bounds_p7``, slots 5 to 7) or is masked
       throughout (``length_masked_p6``). They pass on the RTL in both
       simulators and on the synthesized netlist of the patched partition
       from unknown, all-ones and random start states (run once, outside
       ``make``). RTL without the row-0 write fails four of the five
       partition length cases. Gate simulation of the ECO'd netlist is not
       yet run.
   * - V3
     - Forcing minus infinity in the dot product's score register adds a
       select to the partition's worst path (``u_dot.normal_q`` to
       ``u_dot.score``, 28 gates, +32.6 ps at placement), and the ECO could
       only repair it by resizing cells within its 3%.
     - medium
     - ``u_dot`` and the S0 shifter are unchanged. The force sits on the
       ``operand_q`` input alone, the enable is gated as in V1, and p = +0
       and alpha = 1.0 are selected at the S4 registers by the mask bit that
       travels with the pair.
     - Slack of the ECO'd partition at SS, with path reports into
       ``u_dot.score``, from the S1 compare to ``max_q`` and into S4, then
       flat timing after re-assembly (not yet run). Synthesis of the patched
       RTL moves the estimate of the unchanged score path from +66.1 ps to
       -22.9 ps, so a re-synthesized partition says nothing about the ECO's
       timing.
   * - V4
     - Limit registers beside ``max_q`` and ``sum_q`` would run on
       ``pipe_clk``, which stops in IDLE and in every stall cycle. The
       headers of the first pass after reset reach an idle partition, so the
       limits would stay at 256 and nothing would be masked.
     - medium
     - The eight 9-bit limits sit in ``attn_sched`` on ``clk`` beside
       ``next_mask_q`` and load from the pin-registered header command. The
       mask is formed at D-1 from ``token_q`` and the slot's limit, and it
       travels with the pair through D0 to D2 and in ``score_t``,
       ``pair_t`` and ``scale_t`` to S4.
     - Every length case sends the headers of its first pass to an idle
       partition, and ``length_bounds`` gives length 1 to slots 0 and 3. A
       header that meets a fill stall is left to the burst runs of
       ``length_workload_p5`` and ``length_masked_p4``, and no case gives
       length 1 to every slot.
   * - V5
     - The frozen flow swaps in scan flops after the power grid and
       stitches the chains after global placement, and neither step runs on
       a routed database. The 86 new flops would be plain flops off the
       eight chains, and the scan flush would read a chain list that no
       longer fits the netlist.
     - medium
     - None in the RTL patch. The ECO script must place the new registers
       as scan flops, link each into the chain of its strip beside a
       neighbour, write a new chain list and repair hold on the new shift
       paths, and those cells count in the 3%. The patched synthesis names
       them: ``part_id_q``, the 72 bits of ``u_sched.limit_q``,
       ``u_sched.d_masked_q`` and the mask bit of ``c1_q`` to ``c3_q``,
       ``s_q`` and ``s4_q``.
     - Scan flush through every chain of the ECO'd netlist, which must fail
       with the frozen chain list (not yet run).
   * - V6
     - ``part_id`` now feeds the limits without a pin register, against the
       interface rule that every partition input is registered at the pin.
       Its 750 ps input budget keeps it timed.
     - low
     - Three pin flops (``part_id_q``) beside the command pin registers. The
       ``unread_input`` allowance for ``part_id`` must leave the change's
       sign-off configuration (R5).
     - Sign-off structure check of the ECO'd partition (not yet run). Every
       partition length case but ``length_bounds_p0`` fails when the limits
       ignore ``part_id``.

Metal-only change
-----------------

We reviewed the plan of the metal-only change (release 1.2) by reading only
the requirements and the plan, and worked its cases through cycle by cycle at
the register port, in the resets and on the spine. Rows M1 to M5 come from a
first reading, which also had the interface and the specification. Rows M6 to
M11 come from a second reading of the requirements and the plan alone, which
found none of M1 to M5 again. No layout, netlist or run was read for M6 to
M11. Their capacitance and slew figures are hand estimates from the ASAP7
platform's layer resistance and capacitance values and its RVT Liberty at SS
(0.63 V, 100 C), with the spine distances of the floorplan.

The ordering rule of M2 holds with room to spare. CONTROL changes on the
``clk`` edge that sets the acknowledge flop, and ``reg_ack`` rises only after
the second synchronizer stage, at least one ``reg_clk`` period (8 ``clk``
cycles) later. A header beat accepted after that leaves as a header command
one or more cycles later again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A bit 16 of SCALE had no safe path into ``clk``. The handshake holds
       only ``reg_wdata[15:0]``, every spare flop is on ``clk``, and moving a
       spare onto ``reg_clk`` changes the sinks of both trees. Taken straight
       from ``reg_wdata[16]``, the bit starts from the 4,000 ps input delay
       against a 1,250 ps bound into ``clk``, about -2.8 ns.
     - high
     - The bit is bit [0] of a new register CONTROL at 0x07, written from
       the held ``wdata_port[0]`` and the held address when the request is
       served, as SCALE is.
     - Sign-off ``slack`` and ``crossings`` of ``attn_engine-metal`` (run
       signoff_04). Bench runs ``control`` and ``control_reset``.
   * - M2
     - A rule keyed to the first data beat after the acknowledge cannot
       hold. A header with length 300 accepted at edge 100 leaves as a header
       command at about edge 102, the write is acknowledged at edge 130 and
       the first data beat arrives at edge 140. The partitions already hold
       the limit from length 300, so that query cannot see the whole set.
     - medium
     - The bit acts when the header command is sent. A write affects every
       query whose header beat is accepted after its acknowledge rises, and
       for an earlier header beat either value may apply. The stored length
       is not changed, so status bit [18] still reports the field as
       received.
     - Bench run ``control``: a write between a header beat and its first
       data beat (either result, named), and headers after the
       acknowledge (the new value).
   * - M3
     - The route stage of the variable-length change buffers a newly
       connected port net and repairs hold to its margin, so on the metal
       change it would add cells.
     - medium
     - The metal change is routed by a stage of its own with timing repair
       and port buffering off.
     - Sign-off ``frozen`` of ``attn_engine-metal`` with its base layers
       (same cells in the same places), run signoff_04.
   * - M4
     - With the bit taken from the live ``reg_wdata[16]`` and the other bits
       from the held copy, a write abandoned by ``reg_rst_n`` could set bits
       [15:0] and leave bit 16.
     - low
     - None beyond M1. CONTROL takes its data from the held copy, as every
       other register does.
     - Bench run ``control_reset`` (``reg_rst_n`` alone keeps the bit).
   * - M5
     - The spare check and the scan flush both require the inputs of every
       spare on its island's ties, and a used spare is off them.
     - low
     - The configuration lists the spares taken into use, and both scripts
       read the list.
     - ``make metal-spares-final`` and the top's scan flush in ``make
       metal-check-own``, with the bad cases ``metal_spare_unlisted`` and
       ``metal_scan_unlisted`` (``make metal-check-cases``).
   * - M6
     - The CONTROL bit must travel from the register block (x of about
       560 um) to the command register (x of 40 to 90 um), at least 470 um
       along the spine. On M6, the best horizontal layer, that is 83 to
       92 fF of wire and about 7 fF of pins for the 16 length gates. The
       output of an x1 spare flop (``DFFHQNx1``) allows 46.08 fF and
       reaches the 320 ps slew limit at about 22 fF, about 120 um of M6.
       The wire alone has an RC of 0.46 to 0.57 ns, so its far-end slew
       exceeds 320 ps whatever drives it. The net also spans more than
       half the die width (434 um) between registers, against the
       floorplan rule. The plan puts nothing on it, and the change's route
       stage cannot buffer it (M3).
     - high
     - Repeaters from spare inverters or buffers in islands along the spine,
       at most about 120 um apart for x1 drive (about 80 um for xp5 gates),
       so four to six stages, with the islands named in the specification.
       If the chain cannot meet one cycle, a multicycle path from the
       CONTROL flop to the length gates, whose written reason is the
       8-cycle margin above. Built: six BUFx4 repeaters in four spine
       islands 65 to 100 um apart, one cycle, no exception.
     - Sign-off ``electrical`` and ``slack`` of ``attn_engine-metal`` (run
       signoff_04). Bench run ``control`` (headers after the acknowledge).
   * - M7
     - The plan gives no count of free spares per island and no allocation,
       yet the change needs about 17 two-input gates within reach of the
       command register (one for each of the 16 length bits and one to form
       their control) and about 15 at the register block. These are the
       decode of 0x07 with the write and the serve strobe (about 5), the
       hold select of a flop without enable (2 or 3, one more if it has only
       an inverted output), the clear (1), the read path into bit [0] (2)
       and the ID. The ID's constant bits were folded into the read logic by
       synthesis, so each changed bit needs a gate and a decode of address
       0x00 (about 3). With the three to five repeaters of M6 that is 35 to
       37 gates and one flop. If the west islands hold fewer than 17 free
       gates, the change cannot be made in metal.
     - medium
     - The change's table in ``eco/`` gives every cell a spare kind, and
       the edit stage chooses its island by distance and lists the spares
       used. 40 cells were needed, and the west end had room for all.
     - ``make metal-changes`` (the table against the changed logic) and
       ``make metal-report`` (spares by kind and island, 1,304 left).
   * - M8
     - The plan does not say where the 16 length gates sit, and two of the
       obvious places fail. On row commands the same ``cmd_data`` bits carry
       two FP8 elements of every query row, so a gate on the output of the
       command data select without the header term clears those elements
       while the bit is 1. With the header term it adds a gate and its
       island detour to the conversion's multiply and rounding path into the
       command register, with timing repair off. A gate ahead of the point
       where status bit [18] is taken makes the status report the sent zero
       and not the field as received.
     - medium
     - Gate the length field on its own branch into the command data
       select, after the status bit [18] tap. Built otherwise: that branch
       runs on M5 and M6 for every bit, and routing it again would change
       those layers, so each gate stands in front of the command register's
       D pin with a decode of any query-path command other than a row. The
       conversion's paths through it keep their slack (run signoff_04).
     - Bench runs with ``+case=NAME_ignored`` (query rows and status bit
       [18] with the bit at 1). Sign-off ``slack``, ``equiv`` and ``rtl`` of
       ``attn_engine-metal``.
   * - M9
     - The core reset is pipelined, and the plan only says that the bit is
       cleared from the synchronized core reset. If the clear taps a later
       stage than the one that holds off accesses (the nearest reset net in
       another island, for example), a CONTROL write held off by ``rst_n``
       is served in the first cycle after the hold-off ends while the clear
       is still asserted. The write is lost, the acknowledge still rises and
       CONTROL reads 0.
     - medium
     - The clear is taken from the same reset net that resets the registers
       at 0x01 to 0x06 and holds off accesses in the register block. Built
       from a branch of that net's buffer tree (``rebuffer8554``).
     - Bench run ``control_reset`` (an access in the first cycle after each
       reset, resets at their minimum lengths). Sign-off ``equiv`` and
       ``rtl``.
   * - M10
     - The plan makes every flop but a synchronizer's first stage a scan
       flop. The used spare is a functional flop on no chain, and neither
       sign-off's scan check nor the project's scan scripts are given an
       exception for it.
     - medium
     - The configuration lists the CONTROL flop among the used spares with
       the register that it holds, and the scan flush lets it leave the
       chains, whose lengths stay. Sign-off does not trace chains.
     - The scan flush and the four-state reset simulation of the metal
       netlist in ``make metal-check-own`` (M5).
   * - M11
     - The equivalence checker must pair the RTL's CONTROL register with a
       spare instance whose name is unrelated and whose only output may be
       inverted (``DFFHQNx1``). Unpaired, the proof is undecided and fails.
       Renaming the instance would change what ``frozen`` compares.
     - low
     - The flop holds the bit itself, not its complement. Sign-off's
       equivalence pairs it unaided; the project's proof names it after the
       register in a copy of the netlist, from the list of used spares.
     - Sign-off ``equiv`` and ``rtl`` of ``attn_engine-metal`` and ``make
       metal-edit-equivalence metal-equivalence-final``.
