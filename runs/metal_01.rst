metal_01: the metal-only change on the main build
=================================================

The first build of the metal engine ``attn_engine-metal`` of release 1.2 on
the main build folder, on the routed top of ``attn_engine-eco`` of release
1.1: the patched top's synthesis, the comparison that finds the changed
logic, the spare edit, its proof, the route with every other net held, the
splice, the final database and GDS, then the sign-off command with
``--record`` (whole) and the project's own scripts. The metal engine's layout
inputs are those of commit ``210eb55``; later commits change only a picture
target, documents and a rewrite of the edit stage that gives the same DEF
byte for byte. The four configurations of
release 1.1 were not built again (their final DEF and GDS digests equal
those of run release_02, ``make metal-digests``).

.. image:: metal_01.png

The metal engine's top (``make metal-picture``): spare islands in red, the
41 used spares in green, the 111 changed nets in yellow. The long yellow
line on the lower half of the spine is the bit's chain from the register
block (right of the middle) to the command register (west end).

What failed on the way
----------------------

* The first table gated the 16 length bits on their own branch into the
  command data select, as the design review proposed. Those branch nets run
  on M5 and M6, and every net that the change joins is routed again with all
  its wires, so the change touched M5 to M7. The table now taps only nets on
  M1 to M4: the length gates stand in front of the command register's D
  pins, with the header term of the command decode, and address 0x00 is
  decoded anew because the top's own decode of it runs on M5.
* The first header term was wrong: ``_2209_``'s output is r_op[0] itself,
  not its complement, and the edit's proof found ``u_part0.cmd_data[15]``
  unequal before anything was routed. The term now takes the QN of r_op[0].
* The bit's read-back at address 0x00 first ignored writes, which return
  zero: the proof found ``reg_rdata[1]`` unequal. The gate now takes
  ``!write_port`` too.
* A flop that stored the bit's complement, and a second flop that copied
  the first, left the proof undecided: it pairs registers by name and
  polarity. The one flop now stores the bit itself.
* With the header decode between the chain and the length gates, the path
  from the flop missed setup by 105.5 ps in the flow's timing, since the
  flop's clock comes 81 ps after the command register's. The decode now meets
  the bit in the last gate before the buffer: +77.2 ps.
* One island's BUFx4 (``spare_50_bufx4_0``) left three end-of-line
  violations against its island's high tie after 20 rounds of the router;
  the choice now skips it and the route is clean.
* The spare choice cycled between two states; the cheapest state of a cycle
  now stands.
* In sign-off, ``frozen`` first failed on every layer that the change routes
  on: its ``layers`` key names the layers held as they were. It lists V4 to
  Pad now. ``power`` and ``ir`` stopped at the workload run, which needs
  ``+engine=metal`` to expect the new ID.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: attn_engine-metal (block, asap7)
   PASS  frozen       18 of 18 items passed, 570 s
         base_layers 0 changes, clock_tree 0 changes, layer/V4 ... layer/Pad 0 changes
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  rtl          7 of 7 items passed, 633 s
   PASS  slack        36 of 36 items passed, 1413 s
   PASS  routing      6 of 6 items passed, 3152 s
   PASS  drc          0 violations (609 of 3045 windows)
   PASS  mutants      all 27 of 30, control 18 of 20
   PASS  coverage     lines 100%, branches 99.8%
   PASS  ir           VDD 1.4039%, VSS 1.512% (at most 2)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS attn_engine-metal: 31 passed; not applicable: antenna, faults, record

Own scripts (``make metal-spares-final metal-check-own metal-check-cases
metal-report metal-digests metal-changes-case metal-equivalence-final
metal-equivalence-final-case``):

.. code-block:: text

   pass: used-spare faults 0 (41 spares in the used list, 76 of their inputs off the ties and 19 on them)
   scan flush: PASS (4 chains, 13139 cycles)
   slow   func        12.3      0.0      22.2       0.0      12.3     22.2    57612+144   483.4   575.8    92.4  PASS
   fast   func       353.5      0.0       7.5       0.0     538.8      7.5    57612+144   316.5   408.3    91.8  PASS
   ir sum: PASS (2 rails)
   checks: 7 passed, 0 failed
   metal check cases: PASS
   nets outside the changed list: 66317 of 66317 identical (1469178 lines), in the same order: yes
   metal report: PASS
   layout digests: PASS (8 files as in runs/release_02.digests)
   metal changes: PASS (18 changed endpoints and 1 new registers, each in the table)
   attn_engine metal final equivalence: EQUIVALENT (exit 0)

Hand-off: ``make handoff-eco handoff-metal`` packed the metal engine's folder
(63 files, with ``change.txt``, the change report), and ``make
handoff-timing`` on its four mode and corner runs, with the ECO'd
partition's folder, gave ``handoff timing: PASS (24 checks within 1 ps)``,
the metal engine's 16 within 0.043 ps of sign-off; its two TT runs gave 8
checks within 0.011 ps.

Against the variable-length engine
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``attn_engine-eco`` (release_02)
     - ``attn_engine-metal`` (metal_01)
   * - Setup, sign-off (func SS; shift SS)
     - +18.8 ps; +462.7 ps
     - +18.8 ps; +391.2 ps
   * - Hold, sign-off (FF)
     - +6.8 ps
     - +6.9 ps
   * - The change's worst path, flow (SS)
     -
     - +77.2 ps, from the CONTROL flop to ``cmd_data_arb_n[11]``
   * - Flat timing, setup SS and hold FF
     - +12.3 ps, +7.5 ps
     - +12.3 ps, +7.5 ps
   * - Flat insertion at SS and FF
     - 483.3 to 575.7 ps, 316.5 to 408.3 ps
     - 483.4 to 575.8 ps, 316.5 to 408.3 ps
   * - Flat skew at SS and FF
     - 92.4 ps, 91.8 ps
     - 92.4 ps, 91.8 ps
   * - Top's clock skew and port skew, sign-off
     - 50.9 ps, 26.0 ps
     - 50.9 ps, 26.0 ps
   * - Power at the workload, sign-off
     - 493.93 mW
     - 493.93 mW
   * - Static IR, top, VDD and VSS; sums with the partition
     - 1.404%, 1.512%; 1.855%, 1.938%
     - 1.404%, 1.512%; 1.855%, 1.938%
   * - Spares used and left (top)
     - 0 of 1,344
     - 41 used, 1,303 left, in 19 islands
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     - (re-assembly against the frozen top)
     - 0, 0, 0, 0; 108 nets rerouted

The variable-length engine's figures are those of run release_02, and those
that its record does not give (shift-mode setup, the top's clock and port
skew, power, flat insertion at FF) come from the main-build run spares_01
with the same layouts. Nothing of the partition changed.

The metal chain built again from empty folders (``make metal-changes
metal-final``, 1 min 44 s) gave the same final DEF, netlist and list of used
spares byte for byte.

Not run or not checked
----------------------

* The release run of 1.2 from a clean checkout (made afterwards as run
  release_03).
* DRC windows beyond sign-off's sample of 609 of 3,045; whether the sample
  holds the changed wiring was not looked at. The router left no violation
  and sign-off's routing check covers every net.
* The 1.1 folders' hand-off timing again (their folders were packed again on
  the main build for the ECO'd partition's Liberty, not compared).
