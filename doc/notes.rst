Sign-off notes and open items
=============================

Release 1.2 of Snohomish-ATTN is commit ``c38ac4a``. The first release, the
engine with the variable-length change and the metal engine
``attn_engine-metal`` are signed off at every level with the release bars
(run release_03). Release 1.1 is commit ``2576194`` (run release_02) and
release 1.0 is commit ``dbf8e23`` (run release_01).

Release run of 1.2
------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
``c38ac4a`` with an empty build folder rebuilt both levels to GDS, made the
ECO on the routed partition, re-assembled the top on it and made the
metal-only change on that top. It gave SIGNOFF PASS for all five
configurations: ``attn_part`` (29 checks), ``attn_engine`` (31),
``attn_part-eco`` (30), ``attn_engine-eco`` (32) and ``attn_engine-metal``
(32). Flat timing of the three engines at SS and FF in both modes, the
project's own scripts and their bad cases, the spare checks on the final
layouts, the proofs of the final netlists, the change report and the
digests of the 1.1 layouts passed, and ``make handoff handoff-eco
handoff-metal`` and ``make handoff-timing`` followed. The checkout stayed
on the one commit while it ran. Every final DEF equals that of the main
build's runs byte for byte, and no recorded figure moved.

Release run of 1.1
------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout with an empty
build folder rebuilt both levels to GDS, made the ECO on the routed
partition and re-assembled the top on it, and gave SIGNOFF PASS for all
four configurations: the partition ``attn_part`` (29 checks), the top
``attn_engine`` (31), the ECO'd partition ``attn_part-eco`` (30) and the
ECO'd top ``attn_engine-eco`` (32). Flat timing across both levels at SS
and FF in both modes, the project's own scripts and their bad cases, the
spare check on the final layouts and the proofs of the final netlists
passed for both engines (run release_02), and ``make handoff handoff-eco``
and ``make handoff-timing`` followed. The checkout started at ``af910a9``
and was moved to ``2576194`` while it ran. The commits between add the
tops' recorded figures to runs/signoff.csv, which their release runs
compare against, and documents, and change no build input. Later commits,
up to the work on release 1.2, change documents and run records only.

Release 1.1 against 1.0
-----------------------

What changed from 1.0: release 1.1 adds islands of spare cells to both
levels for later metal-only changes, 48 in the partition and 84 in the
top, 1.9% to 2.3% of each level's placed cells, every cell within 19 um and
29 um of one against the plan's 25 um and 40 um (Partition implementation
notes and Engine top floorplan, Spare cells). The variable-length ECO is
made again on the routed 1.1 partition without using, moving or removing a
spare. The hand-off folders now hold sign-off's timing, clock and drop
reports, the partitions' port budgets, constraints that stand alone and the
flat timing report.


The variable-length change is a patch in ``eco/`` and a scripted ECO on the
routed partition: 2.57% new cells in 1.1 (2.00% in 1.0), the outline, ports,
pins and the place of every kept cell (the macros and spares among them)
unchanged, and the 86 new registers in the partition's scan chains
(Partition implementation notes, Variable-length ECO).

Targets of release 1.1 in full
------------------------------

Figures come from run release_02, the release run of ``make signoff`` on a clean
checkout of commit ``2576194`` (runs/signoff.csv holds the recorded
figures that it compared against), unless a row names another run. Its
layouts are byte for byte those of run spares_01 on the main build, whose
record gives release 1.0's figures beside them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Clock at SS, 0.63 V, 100 C
     - 1.25 ns
     - partition setup +35.1 ps, hold +10.0 ps (FF); top setup +24.8 ps,
       hold +0.9 ps (FF), partitions by their views (sign-off)
     - release_02
   * - Flat timing across both levels, extracted
     - no negative slack
     - setup +16.0 ps at SS, hold +26.2 ps at SS and +9.3 ps at FF, in both
       modes; every path class and every partition pin within its budget
     - release_02 (``make check-flat``)
   * - Insertion delay to every sink (flat)
     - under 600 ps
     - 489.6 to 538.0 ps at SS, 316.4 to 370.4 ps at FF
     - release_02
   * - Skew engine-wide (flat)
     - under 100 ps
     - 48.4 ps at SS, 54.0 ps at FF
     - release_02
   * - Clock port to partition pins (plan's budget)
     - 320 ps
     - 324.7 to 331.4 ps at SS (missed by up to 11 ps: the port's own wire to
       the spine takes 50 ps); the partition's tree takes 131.4 to 182.0 ps
       against its 230 ps
     - top_route_03, part_route_03 (release 1.0)
   * - Partition port budgets
     - from the routed top of release 1.0, margin at least 25 ps there
     - every pin of every copy within its budget, 15.9 ps or more to spare
       (``link_credit``; the 1.1 top takes 9.1 ps of the 25 ps)
     - release_02 (``make check-flat``)
   * - Throughput, ``pass_cycles * lanes / 8``
     - at most 16,800 cycles
     - 33,124 * 4 / 8 = 16,562
     - testbench ``+test=workload``
   * - KV fill latency, port to SRAM write
     - at most 5 cycles
     - 5 cycles, asserted in the RTL
     - testbench, every run
   * - Static IR drop per rail
     - 1.0% partition, 2.0% top, 3% in all
     - partition 0.451% VDD, 0.427% VSS; top 1.401% VDD, 1.509% VSS; sum
       1.852% and 1.935%
     - release_02 (``make check-ir``)
   * - Outline
     - partition at most 30,717 um2, engine at most 296,910 um2
     - 30,716.4 um2 (214.65 x 143.10 um), 296,908.3 um2 (867.24 x 342.36 um)
     - release_02
   * - Partition utilization at the floorplan
     - 54%
     - 53.91% (the spares come after the floorplan)
     - release_02 (``make check-targets``)
   * - Channels between partitions
     - under 12 um
     - 2.118 to 2.166 um
     - release_02 (``make check-targets``)
   * - SLVT share of cells
     - under 28%
     - partition 7.14%, top 10.16% (final netlists)
     - release_02 (``make check-targets``)
   * - Partition size
     - planned 26,000 cells
     - 23,934 after synthesis at 4 lanes, 28,098 placed with 864 spare
       instances
     - release_02
   * - Top size
     - planned 15,000 cells
     - 35,705 after synthesis (see below), 65,848 placed with 1,512 spare
       instances
     - release_02
   * - Spare cells (release 1.1)
     - at least 1.5% of the placed standard cells; every cell within 25 um
       of an island in the partition, 40 um in the top
     - partition 48 islands, 2.30% (768 of 33,434), 18.9 um at most; top 84
       islands, 1.93% (1,344 of 69,606), 28.6 um at most; mix, keep-outs,
       ties and open outputs without fault (final layouts)
     - release_02 (``make part-spares-final top-spares-final``)
   * - Mutants (all modules, control)
     - 26 of 30, 14 of 20
     - partition 26 and 14 (engine bench alone, as at a release), engine
       27 and 18
     - release_02
   * - Coverage (lines, branches)
     - 90%, 90%
     - partition 100% and 99.6%, engine 100% and 99.8%
     - release_02

.. list-table:: The engine with the variable-length change (run release_02)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - New or resized cells of the ECO
     - under 3% of the partition's instances
     - 699 of 27,247 (2.57%), none resized, 87 removed, no spare used,
       moved or removed (``make eco-cells``; sign-off's goal counts 2.49%)
   * - Kept outline, ports, pins and placement
     - no change
     - 0 changes to ports, pins, pin order and outline at both levels; 0 to
       the place of any partition cell but the 87 removed (sign-off
       ``frozen``)
   * - Clock at SS, 0.63 V, 100 C
     - 1.25 ns
     - partition setup +35.1 ps, hold +8.3 ps (FF); top setup +18.8 ps,
       hold +6.8 ps (FF), partitions by their views (sign-off)
   * - Flat timing, insertion and skew
     - no negative slack, under 600 ps, under 100 ps
     - setup +12.3 ps at SS, hold +7.5 ps at FF, in both modes, every
       partition pin within its budget (33.8 ps or more to spare); 483.3 to
       575.7 ps at SS; 92.4 ps at SS, 91.8 ps at FF (``make check-flat``)
   * - Static IR drop per rail
     - 1.0% partition, 2.0% top, 3% in all
     - partition 0.451% VDD, 0.427% VSS; top 1.404% VDD, 1.512% VSS; sum
       1.855% and 1.938% (``make check-ir``)
   * - Throughput with lengths
     - as the first release
     - 33,124 cycles a pass, equal to the workload without lengths
   * - Mutants (all modules, control)
     - 26 of 30, 14 of 20
     - partition 26 and 14, engine 27 and 18
   * - Coverage (lines, branches)
     - 90%, 90%
     - partition 100% and 99.6%, engine 100% and 99.8%

The top's cell count is 2.4 times the plan. Its 14 FP32 adders (two trees of
seven, so that a drain runs at one word a cycle) take 13,525 cells and the
merge with its 4,096 link FIFO bits 9,529 (synthesis of run top_place_01).
The count is within sign-off's size limit (1.5 times 30,000). The layout
more than doubles it, mostly with repeaters on the broadcast buses and hold
cells on the scan links (Engine top floorplan, Buffers and hold cells).

What sign-off left out
----------------------

Every check of a sign-off report lists what it left out or estimated. The
notes below are those of the four runs of release_02 (``attn_part``,
``attn_engine``, ``attn_part-eco``, ``attn_engine-eco``). A note that
several levels share is given once, and each says what covers the gap or
why it does not matter.

* The RTL check rests 452 of the partition's 19,219 compare points on 20,000
  random cycles instead of a proof (453 of 19,477 after the ECO). They are
  registers of the FP32 scale multipliers of the block merge
  (``u_merge.g_lane[*].u_scale``). At the top it rests a few points of
  32,637 on random cycles (``u_qconv.g_element[*].u_cvt.code[0]``). The
  project's own equivalence proof covers these points: ``make signoff``
  proves the final netlist of each of the four configurations equal to its
  RTL at every output and memory pin, and each proof's bad case, a changed
  cell in the logic of such a register, is found unequal (run release_02; Own
  sign-off checks, Proofs of the final netlists).
* The equivalence and RTL checks compare with ``scan_en`` at 0 and leave the
  ``scan_out`` ports out, at both levels, and so do the project's proofs.
  The shift mode is covered by the scan flush, which shifts a pattern
  through every chain of the final netlists and checks each chain's length
  and polarity at its ``scan_out`` (Own sign-off checks, Netlist
  simulation).
* The crossing check did not search the shift mode, which only shifts the
  chains. No chain mixes the two clocks (Engine top floorplan, Scan), and
  the scan flush shifts both clocks together.
* The crossing check takes an input that the constraints time against a
  clock as synchronous unless a crossing entry names it. The interface
  specification gives every engine port its clock (Engine ports), and every
  partition pin is registered on the partition's one clock (Partition
  ports). The raw resets and the register handshake are named as crossings,
  and flat timing holds every partition pin of every copy to its budget.
* At the top the crossing check looks at structure only, and leaves Gray
  coding, pulse widths and the stability of held data to the bench. The
  design has no Gray-coded bus. The bench lets ``reg_clk`` slide through
  every phase of ``clk``, checks the handshake and the held read data in
  every run, and drives both resets at their minimum lengths (Engine
  testbench, Checks in every run and Runs).
* The raw resets ``rst_n`` and ``reg_rst_n`` are timed by a maximum delay of
  one ``clk`` period alone, with no port budget, because each reaches only
  its synchronizers. The four-state reset check and the bench's
  ``reset_min`` run cover their lengths.
* The top's timing takes the partitions from their timing views. Flat timing
  across both levels covers the paths through them (``make check-flat``).
* Paths into and out of the memories are estimates, because the memories
  have a typical view only. The constraints derate those paths by 10%.
* One set of RC rules serves the slow and the fast corner, because the kit
  has only one. Wire delay therefore does not vary with the corner, and
  nothing covers that.
* Neither Liberty nor the constraints limit fanout. Slew and capacitance are
  held to their limits, and no fanout limit is checked.
* Power takes its activity from a run without cell delays, so glitch power
  is left out. This is not covered. The worst static drop leaves at least
  0.54 points of the partition's 1.0% and 0.48 points of the top's 2.0%.
* The drop is static, with ideal supplies at the partition's M6 pin shapes
  and at the top's bump points. Dynamic drop and the package are not
  covered. At the top each partition loads the grid with the power of its
  own run (60.58 mW, and 60.71 mW after the ECO), as the Design review (item
  D3) planned, and the project's IR sum holds the two levels to 3% per rail
  together.
* The memories have no layout. They are black boxes in DRC and LVS, taken as
  their LEF pins, and their power is what Liberty and the configuration
  state, so power and IR drop are estimates. At the top the memories are not
  placed, so their views are compared in the partition's run alone.
* The DRC deck ran on a sample of windows, 609 of the die's 3,045 at the top
  and 66 of 330 in the partition, and the report gives ``--seed`` as the way
  to draw others. For release 1.0 four more draws of the partition's windows
  and two more of the top's found no marker either (run release_01, not
  sign-off runs); for 1.1 and 1.2 no other draw was made. The rest of each
  die was not checked by the deck, and which of the metal engine's changed
  nets have wiring inside a sampled window was not counted by any script of
  the project. Markers of the rules
  that stock blocks break too are not judged (622,203 in 16 rules at the top and 38,040 in 12 in the
  partition, 619,863 and 38,661 after the ECO; release 1.0 had
  618,507 in 15 rules at the top).
* The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device. The cells' insides are the kit's own
  layouts, which nothing here checks. At the top each partition is traced to
  its pins only, and the partition's own run checks it inside.
* Nets with a non-default rule were held to the LEF's spacing, not to the
  rule's. These are clock nets: 4 in the partition under the tree builder's
  rule of twice the minimum spacing, and 184 at the top under the trunk
  rules (0.16 um width and spacing, and 0.096 um spacing for the port net,
  on M6 and M7). Every rule is wider than the LEF's spacing (0.032 um on M6,
  0.072 um for wide wires), so the spacing that was checked is the weaker
  one. The router was given the rules, and its own violation report is empty
  at both levels. No check after routing holds the wires to the rules'
  spacing.
* Antenna is not applicable at either level, because the kit has no antenna
  rules.
* The partition is tested through the engine bench, which reaches all eight
  copies. The partition's own bench runs in the unit tests, and at a release
  only the engine bench counts.
* The mutants that survive are listed with their reasons in the bench notes
  (Engine testbench and Unit tests, Mutants that the bench cannot see). At
  the top 18 drawn mutants were set aside by rule, without proof, and
  replaced by new draws. Each changes only a memory's idle pins, unused
  reads or order of words, or the scan mode. The scan flush covers the scan
  mode, and the others are not covered.
* Coverage does not count 4 points (7 after the ECO) in constant functions
  or in code that constants switch off. These are not covered, since no run
  of the built configuration reaches them.
* The structure check accepts unread inputs that the configuration lists
  with a reason: ``part_id`` in the partition, which only the ECO reads, and
  ``reg_wdata[31:16]`` at the top, because SCALE holds 16 bits.
* The size check counts the partition against the planned 52,000 cells,
  which is a ceiling (Design review, item R11). At the top it leaves the
  partitions' cells out, which their own run counts.
* The checks for frozen views, rebuilt views, lower levels and listed faults
  had nothing to judge in the first release. The ECO'd partition's frozen
  check allows the 87 removed cells, and none of them is a spare.

Closed
------

Closed: the specification, the interface specification, the design review
table, the reference model and its vectors, the RTL of both levels (frozen),
the testbench and the unit tests (mutant bars met at both levels, also with
the engine bench alone), the constraints of both levels in both modes, the
partition's port budgets from the routed top, one set of stage scripts for
both levels with rebuilds by content, flat timing across both levels, the
project's own scripts, CI with coverage, and the variable-length change:
its specification, model and vectors, the design review of its plan, the
RTL patch in ``eco/``, the benches that run its cases (they pass on the
patched RTL and fail on the frozen one), the scripted layout ECO with its
cell count, the top re-assembled on it, and its sign-off configurations.
Release 1.0 is signed off and handed off. For release 1.1: the spare
islands of both levels with their check in CI and on the final layouts, the
ECO made again around them, the hand-off's reports and stand-alone
constraints with a timer comparison, the packaging and the own checks'
programs moved out of make into scripts, one netlist reader for the ECO and
scan scripts, proofs of the final netlists of all four configurations, and
notes on the flat timing gap and on the top's buffers. Both engines of
release 1.1 are signed off with the release bars from a clean checkout and
handed off (run release_02). Release 1.2 adds the metal engine, made with
the top's spare cells and metal alone, with its own sign-off
configuration, checks and hand-off folder, and the three engines are signed
off and handed off from a clean checkout (run release_03).

Noticed and not done
--------------------

signoff/pending is empty. These points were noticed and not done:

* The top's hold at FF is +0.9 ps in sign-off (``kv_data[118]`` into its
  port register), where the flow's own final timing reads +22.6 ps on that
  path: 3.6 ps from the port budgets' reference register, which the fill
  stage chooses before extraction, and 17.9 ps from the two extractors
  (Engine top floorplan, Hold at the KV fill ports). The flow's +10.2 ps was
  its worst endpoint, a shift link. The fixes are planned for the next
  base-layer release.
* In the ECO'd engine the flat skew is 92.4 ps at SS against the 100 ps
  limit (48.4 ps in the 1.1 original engine), because the router of the
  re-assembled top started the west clock arm on 95 um of M4 at the hub
  (33.7 ps of the 44.0 ps), with 8.9 ps from the ECO's new leaf buffers in
  the partition and 6.3 ps from the top's register tree (Engine top
  floorplan, Clock arms of the re-assembled top). The metal engine keeps the
  same clock wiring and so the same skew.
* The partition's spare islands serve its logic unevenly: 16 of its 48
  islands have fewer than 100 logic cells within 25 um and 5 have none
  (Partition implementation notes, Spare cells). Planned for the next
  base-layer release.
* Flat timing reads 6.5 ps less than sign-off on the top's own paths in
  release 1.0, from the two extractors, and sign-off's extractor gives the
  clock trunk's wide wires the resistance of a minimum-width wire
  (Snohomish-ATTN integration notes, Flat timing against the top's
  sign-off).
* The flow's bound on the paths from the top's scan ports to the partition
  scan inputs reads the partition's mean clock latency from its view's
  latency report when the constraints are read, since the ports' input delay
  counts from a register's clock arrival; a first 1.1 top without it missed
  ``u_part7/scan_in[3]`` by 22.8 ps, and the released one keeps 48.3 ps
  (run spares_01). It went in with the link credit change of commit
  ``2f48ee1``, whose message names only that change.
* In the route stage's global routes the clock trunk is estimated on M4
  rather than M6 and M7, so the hold repair there pads paths that need
  nothing once routed; about 800 of the top's some 10,000 hold cells would
  do on the final tree (Engine top floorplan, Buffers and hold cells).
* The top reaches the partition clock pins 5 to 11 ps after the plan's
  320 ps. About 50 ps go on the port's wire from the south-west corner to
  the spine, which no buffer can shorten, because ``u_part4`` covers the
  whole way; the engine's own limits hold with 62 ps of insertion margin.
* The merge and normalize units are not at the spine's west end as planned;
  placed there, the top did not route (Engine top floorplan, Spine guidance).
* Mutants that no port test sees in a run of practical length: five of the
  engine and six of the partition, and four more of the partition when the
  engine bench alone counts, as at a release, each with its reason in the
  bench notes (Engine testbench and Unit tests, Mutants that the bench
  cannot see).
* Three faults in the ECO's new logic would change nothing at the pins (a
  wrong reset value of a slot's limit, a lost force of ``p``'s fraction, a
  wrong ``alpha`` at a masked row 0), so no bench can see them.
* A spare flop that a fix takes into use has no scan test until a later
  change stitches it into a chain, and the spare check cannot see the
  spares' supply pins in the DEF (sign-off's grid and LVS checks do).
* The three SPEF files of a level are equal, since the kit has one set of
  extraction rules; the manifests give them one digest. In shift mode a
  plain timer needs the same one-line change to the kit's clock-gate
  Liberty that sign-off makes (Snohomish-ATTN integration notes, Hand-off
  views).
* The ECO's setup repair, which runs only where the patch leaves a path
  short of its margin, did not run for this patch.
* The flop that holds CONTROL is a spare off the scan chains, so it has no
  scan test; the chains keep their lengths (Engine top floorplan, Metal-only
  change).
* The metal configuration's ``[frozen]`` names under ``layers`` the layers
  that stay as they were (V4 to Pad), since sign-off holds the layers that
  the key names. The change routes on the others, M1 (via landings) and V1
  to M4, which the change report and the hand-off note list.
* The comparison that finds the changed logic runs on random words; it left
  26 endpoints equal on too few samples, among them the partitions' tie-offs.
  The proofs of the edited and the final netlists against the patched RTL
  settle every endpoint.
* One BUFx4 (``spare_50_bufx4_0``) is kept out of the spare choice by name,
  after the router could not reach its output in a trial run; the reason
  for that island alone was not looked into.
* The list of used spares is written by the edit stage and committed with
  the configuration. A change of the table or the choice needs the list
  renewed, which sign-off's ``rebuilt`` check enforces.
