Snohomish-ATTN integration notes
================================

The engine ``attn_engine`` is one hardened block of the cluster, placed once
in each of the 16 clusters. It is delivered as its layout and views
(``make handoff``), with the hardened partition ``attn_part`` inside it as
eight copies. These notes give what an integrator needs at the engine's
boundary. The ports, message formats, registers and resets are defined in
the Snohomish-ATTN interface specification, and the arithmetic in the
Snohomish-ATTN specification.

Instantiation
-------------

* The block is 867.24 x 342.36 um, with its pins on the die edge: query and
  result on the west edge, KV fill at the middle of the north edge, the
  register port and the scan pins on the south edge, and ``clk`` and
  ``rst_n`` at the south-west corner. The engine uses every layer: signals
  on M2 to M7 and its power mesh on M8 and M9, so no cluster wire crosses
  it.
* The RTL instance has no parameters to set (``LANES`` is 4 inside the
  partitions and is not a port). The partitions' ``part_id`` inputs are tied
  off inside the engine.
* The streams are valid/ready, one beat a ``clk`` cycle. The cluster DMA
  fills the keys and values by token, the matrix engine sends queries and
  takes results, and the host reaches the registers through the request and
  acknowledge port on ``reg_clk``.

Port budgets
------------

The engine's own port budgets are the specification's and stand in its
constraints. Every input is taken as driven by BUFx4_ASAP7_75t_R and every
output as loading 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the engine (func)
     - Outside the engine (shift)
   * - Query in
     - ``q_valid``, ``q_data``, ``q_ready``
     - ``clk``
     - inputs 500 ps, ``q_ready`` 550 ps
     - as func
   * - Result out
     - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - outputs 550 ps, ``res_ready`` 500 ps
     - as func
   * - KV fill in
     - ``kv_valid``, ``kv_data``, ``kv_ready``
     - ``clk``
     - 625 ps both ways
     - as func
   * - Register port
     - ``reg_*``
     - ``reg_clk``
     - 4 ns both ways
     - 4 ns
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``clk``, ``reg_clk``
     - 500 ps in, 550 ps out (``clk`` chains); 4 ns (``reg_clk`` chain)
     - 4 ns both ways

The budgets count from the mean clock arrival at the engine's registers,
so the engine's insertion delay cancels at the boundary. The minimum delay
outside is 0 on every port.

Inside the engine each partition has budgets of its own, derived from the
routed top (Partition implementation notes, Port budgets). They are given
here because a partition's views are delivered too:

.. list-table::
   :header-rows: 1

   * - Partition pins
     - func (ps), least to most
     - shift (ps), least to most
   * - ``cmd_*`` (in)
     - 50 to 950
     - 50 to 4,000
   * - ``fill_*`` (in)
     - 50 to 975
     - 50 to 4,000
   * - ``link_credit`` (in)
     - 50 to 475
     - 50 to 4,000
   * - ``rst_n``, ``part_id`` (in)
     - 50 to 700
     - 50 to 4,000
   * - ``scan_in`` (in)
     - 50 to 1,050
     - 50 to 4,550
   * - ``scan_en`` (in)
     - 50 to 475
     - 50 to 4,000
   * - ``link_valid``, ``link_data`` (out)
     - -100 to 575
     - -100 to 4,000
   * - ``scan_out`` (out)
     - -25 to 900
     - -25 to 4,350

Clocks and resets
-----------------

* ``clk`` runs at 800 MHz (1.25 ns). It enters at the south-west corner from
  the cluster's tap and must be driven at least as strongly as BUFx4. The
  engine's insertion delay is under 600 ps to every sink and its skew under
  100 ps engine-wide, measured flat across both levels.
* ``reg_clk`` runs at 100 MHz and is asynchronous to ``clk``. It feeds only
  the register port logic; the crossing is a request and acknowledge
  handshake with two-stage synchronizers.
* In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` high.
  The engine has 68 chains (8 in each partition, three on ``clk`` and one on
  ``reg_clk`` in the top). ``scan_en`` is a static input: it changes only
  between modes, with the clocks stopped.
* ``rst_n`` and ``reg_rst_n`` are active low and may be asserted and
  released at any time; each is synchronized inside in its own domain. Their
  minimum lengths are 16 ``clk`` cycles and 4 ``reg_clk`` cycles, with the
  clocks running. No port accepts a transfer while the logic behind it is
  in reset.

Supplies and IR drop
--------------------

The engine has one supply, VDD and VSS at 0.63 V at the slow corner, on its
M9 straps (1.5 um wide at 5.0 um pitch). The cluster's bump array is taken
to feed a VDD and a VSS point every 40 um in each direction, each bump as
several feed points along the M9 straps under its 16 um pad; the sign-off's
feed points are in ``signoff/attn_engine.sources.toml``. Static drop is held
to 3% per rail in total, shared as 1.0% inside a partition and 2.0% in the
top. The memories are taken at 3.5 mW for each 256x128 SRAM and 2.0 mW for
each 64x64 register file.

Timing and drop at sign-off
---------------------------

Both levels of the three engines, the first release, the one with the
variable-length change and the metal engine, were signed off whole with the
release bars from a clean checkout (run release_03, release 1.2; the first
two also in run release_02, release 1.1): the partition by itself with
its port budgets, the engine with the partitions by their views, and both
levels together by the project's flat timing script. Excerpts of the first
release:

.. code-block:: text

   attn_part    PASS  slack   setup/func/SS +35.1 ps, hold/func/FF +10.0 ps, hold/shift/FF +10.0 ps
   attn_part    PASS  ir      drop/VDD 0.45114 % (at most 1), drop/VSS 0.42686 % (at most 1)
   attn_engine  PASS  slack   setup/func/SS +24.8 ps, hold/func/FF +0.9 ps (kv_data[118] into its port register)
   attn_engine  PASS  clocks  port registers 0.030951 ns from the mean (at most 0.0625); slew 52.515 ps at TT (at most 60)
   attn_engine  PASS  ir      drop/VDD 1.4009 % at u_part6, drop/VSS 1.5089 % at u_part5 (at most 2)

   flat         corner mode  setup   hold   insertion       skew
                slow   func  +16.0  +26.2   489.6-538.0 ps  48.4 ps
                fast   func +340.8   +9.3   316.4-370.4 ps  54.0 ps

   IR sum       VDD 0.451% + 1.401% = 1.852%, VSS 0.427% + 1.509% = 1.935% (at most 3%)

With the variable-length change:

.. code-block:: text

   attn_part-eco    PASS  slack   setup/func/SS +35.1 ps, hold/func/FF +8.3 ps
   attn_part-eco    PASS  ir      drop/VDD 0.451 % (at most 1), drop/VSS 0.42686 % (at most 1)
   attn_part-eco    PASS  frozen  ports, pins, pin_order, outline, placement: 0 changes (87 removed cells listed)
   attn_engine-eco  PASS  slack   setup/func/SS +18.8 ps, hold/func/FF +6.8 ps (kv_data[85] into its port register)
   attn_engine-eco  PASS  clocks  port registers 0.026005 ns from the mean (at most 0.0625); slew 52.911 ps at TT (at most 60)
   attn_engine-eco  PASS  ir      drop/VDD 1.4039 % at u_part6, drop/VSS 1.512 % at u_part5 (at most 2)

   flat             corner mode  setup   hold   insertion       skew
                    slow   func  +12.3  +22.2   483.3-575.7 ps  92.4 ps
                    fast   func +353.5   +7.5   316.5-408.3 ps  91.8 ps

   IR sum           VDD 0.451% + 1.404% = 1.855%, VSS 0.427% + 1.512% = 1.938% (at most 3%)

The ECO'd partition keeps the outline, pins and port budgets of the first
release, so the engine's ports, pins and budgets are the same for both.

The memories have no layout and a typical timing view only: paths into and
out of them carry a 10% derate, and their power is what Liberty and the
sign-off configuration state, so the drop figures are estimates.

Flat timing against the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the top's sign-off gave its own register paths +27.9 ps of
setup slack at SS, while the flat run gave the class ``top_internal``
+9.9 ps. Both figures start at ``u_norm.divisor[10]$_DFFE_PP_`` and end in
the first lane of the divider. The flat worst ends at
``u_norm.u_div.g_lane[1].remainder_n[0][22]$_DFF_P_`` (+28.2 ps in
sign-off), and the sign-off worst at the neighbouring bit 23 (+10.3 ps
flat). We timed the path to bit 22 again on both sides from the release_01
layouts and changed one input at a time.

.. list-table:: Setup path to bit 22 at SS, functional mode (ps)
   :header-rows: 1

   * - Stage
     - Sign-off
     - Flat
     - Effect on flat slack
   * - Launch clock at the start register
     - 557.8
     - 508.5
     - +49.3
   * - Data path from the start register's clock pin
     - 1104.5
     - 1127.7
     - -23.2
   * - Capture clock at the end register, after the edge
     - 481.2
     - 444.5
     - -36.7
   * - Clock reconvergence pessimism
     - 36.5
     - 28.4
     - -8.1
   * - Library setup time
     - 37.3
     - 36.8
     - +0.5
   * - Slack
     - 28.2
     - 9.9
     - -18.2

Uncertainty (40 ps), the 5% early and late derates and the SS Liberty are
the same on both sides, and the rows above are rounded to 0.1 ps. The
partition views against the partition netlists,
sign-off's own copy of the sequential Liberty and the order of the
libraries moved this path by less than 0.1 ps, because the path and its
clock branch cross no partition. On the same inputs the two timers differ
by 0.2 ps. Sign-off finds every loaded net annotated, and the 438 drivers
that the flat run leaves without parasitics are full-adder carry outputs
with no load.

Two causes make up the gap:

* The layout tool's timer, which runs the flat check, takes inputs of a gate
  that are driven by one net as switching together and adds delay for it.
  Two gates of the path are wired that way. ``u_norm.u_div._5369_``
  (OA331x1, A1 and B1 on one net) gains 3.8 ps and ``u_norm.u_div._5372_``
  (AO332x1, A1, B1 and C1 on one net) gains 7.5 ps. Sign-off's timer reads
  each arc of the Liberty tables alone. This costs the flat figure 11.5 ps.
* The flat run reads the flow's final SPEF, which comes from the layout
  tool's extractor, while sign-off extracts the same DEF afresh with
  OpenROAD's extractor and the same rules. The layout tool's extractor run
  on the released DEF gives the flow's SPEF exactly, so the parasitics are
  neither stale nor of another corner, and the difference lies between the
  two engines. This costs the flat figure 6.5 ps net.

The parasitic part has two halves of opposite sign. On the data nets the
layout tool finds a median of 16% more capacitance (197.0 pF against
182.5 pF over the whole top), which costs the flat figure 11.1 ps. The
clock trunk runs on M6 and M7 at 0.16 um under the ``clock_wide`` rule, and
sign-off's extractor gives it the resistance of a 0.032 um wire (11.9 ohm/um
on M6, the only width that the rules file holds), about five times that of
the real wire, and too little area capacitance. Sign-off therefore clocks
the start register 49 ps later. Most of that delay is common to launch and
capture, and the flat figure gains 4.6 ps from its own trunk.

.. list-table:: Path classes at SS, functional mode, release 1.0 layouts (ps)
   :header-rows: 1

   * - Timing
     - ``top_internal``
     - ``part_internal``
   * - Flat, as released
     - 9.9
     - 34.9
   * - Flat, inputs timed one at a time
     - 21.4
     - 35.1
   * - Flat, inputs one at a time, sign-off's extraction of both levels
     - 27.7
     - 40.2
   * - Flat, inputs together, sign-off's extraction of both levels
     - 16.3
     - 40.0
   * - Sign-off of each level by itself
     - 27.9
     - 40.3

Sign-off's +27.9 ps is the figure to use. We simulated the two gates at
transistor level on the kit's extracted cell netlists, with the SS models
at 0.63 V and 100 C and the path's load and input slew. OA331x1 takes
45.6 ps from A1 alone (Liberty 45.5 ps) and 48.0 ps with B1 switching
with it, 2.4 ps more where the layout tool adds 3.6 ps before derate.
AO332x1 takes 38.8 ps from C1 alone in its slowest state (Liberty 38.6 ps)
but only 26.4 to 29.4 ps with A1 and B1 switching with it. The joint-input
delay is therefore not borne out on this path, and the one-at-a-time tables
are the nearer and somewhat pessimistic model. The trunk's share of the
parasitic gap is an error of sign-off's extraction, and it goes in the flat
figure's favour. Which engine is nearer on the data nets we could not
settle, because no field solver was run.

The flat script now runs the tool layer's hook ``flat_timing`` before it
reads the parasitics, and the hook has the timer take the inputs of a gate
one at a time, as sign-off does. On the release 1.0 layouts this gives
``top_internal`` +21.4 ps and ``part_internal`` +35.1 ps at SS, and
``top_internal`` +524.2 ps at FF (from +517.5 ps). Hold, insertion, skew,
the port budgets and the classes across the partition pins are unchanged in
all four flat runs. The remaining 6.5 ps against the top's sign-off
(5.2 ps against the partition's) is the difference between the extractors. We keep the flow's
extraction for the flat check. With sign-off's extraction the two classes
agree with both sign-off runs to 0.2 ps, but the trunk's excess resistance
lifts the latest flat insertion to 604.0 ps, over the 600 ps limit, where
the flow's extraction gives 527.1 ps. The bad cases ``flat_period_short``
and ``flat_budget_short`` still fail, for their own reasons.

Hand-off views
--------------

``make handoff`` packages the partition and the engine of the first release,
and ``make handoff-eco`` the two with the variable-length change, into a
folder each under build/handoff/ (``attn_part``, ``attn_engine``,
``attn_part-eco`` and ``attn_engine-eco``). Each folder has a manifest of
every file's size, digest, origin and commit, and the hand-off has one
manifest that joins them. The views keep the table of release 1.0 in the
manifest, and the stand-alone constraints, the budgets and the reports
follow in a second table.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``DESIGN.gds``, ``.odb``, ``.def``, ``.v``, ``.lef``
     - layout, final database (OpenDB and DEF), final netlist, abstract
   * - ``DESIGN_ROLE.lib``, ``DESIGN_ROLE.spef``
     - timing model and parasitics at the slow (SS), typical (TT) and fast
       (FF) corners
   * - ``DESIGN_MODE.sdc``
     - the project's constraints of the func and shift modes, which source
       the sign-off command's helper
   * - ``DESIGN_MODE_ROLE.sdc``
     - stand-alone constraints of each mode and corner
   * - ``attn_part_budgets_MODE_ROLE.sdc``
     - the partition's port budgets pin by pin (partition folders only)
   * - ``reports/signoff_report.json``
     - sign-off's report of the handed-off DEF
   * - ``reports/timing.txt``
     - worst setup, output setup, hold and output hold slack by mode and
       corner, with the path of each
   * - ``reports/setup_MODE_ROLE.rpt``, ``reports/hold_MODE_ROLE.rpt``
     - sign-off's five worst paths of each mode and corner
   * - ``reports/clocks.txt``
     - mean clock arrival, skew, spread of the port registers and clock slew
   * - ``reports/ir.txt``, ``reports/ir_VDD.rpt``, ``reports/ir_VSS.rpt``
     - static drop per rail, and in an engine folder the sum of both levels
       from the project's own check
   * - ``reports/flat.txt``, ``reports/flat_KIND_MODE_ROLE.*``
     - in engine folders only, the flat timing of both levels as the
       project's check judges it, and each run's summary, worst setup and
       hold paths, clock skew, insertion delay of every sink and the top's
       side of every partition pin
   * - ``change.txt``
     - in the metal engine's folder only, the note of the metal-only change

The SPEF is the sign-off run's where that run judged the same layout. The
reports must come from that run too, so the packaging stops when the run
judged another DEF, and it stops on every view or report that is missing or
empty. The three SPEF files of a level are equal, because the kit has one set
of extraction rules.

``make handoff-metal`` packages the engine of the metal-only change of
release 1.2 into ``attn_engine-metal``. Its top is the routed top of
``attn_engine-eco`` with spare cells taken into use, and its partition is the
ECO'd one, whose folder ``make handoff-eco`` writes. The folder holds the
files of an engine folder, with the reports of the metal top's own sign-off
run and flat timing, and a note of the change (``change.txt``). The note
is the change report of ``make metal-report``, which the target makes again
from the final DEF first. It gives the spares that the change takes into
use, the wiring of the changed nets on each layer with the masks to be cut
again (M1 for the via landings, V1, M2, V2, M3, V3 and M4), and every
changed net, new or routed again. The manifest gives the report's verdict.
Like ``make handoff-eco``, the target stops while a file of the metal build
or of its sign-off run is missing. In runs metal_01 and release_03 the
folder holds 63 files.

We packaged the build of release 1.0 (commit dbf8e23, run release_01) again
into a folder of its own. Against the hand-off of release 1.0, every manifest
differs only in its date, in the new lines that name the reports and the
verdicts of the engine's own checks, and in the second table. The partition
folders hold 43 files and the engine folders 62.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's SDC counts the port delays from the mean clock arrival at the
registers through the sign-off command's helper, which a timer elsewhere
does not have. A stand-alone SDC holds that arrival as numbers. For each
mode and corner a timer session on the handed-off netlist and SPEF reads the
project's SDC up to the helper's call and takes the rising-edge registers of
each clock, without memories and hardened blocks. It averages their
midpoints between early and late arrival and picks the register nearest that
mean. Every ``-max`` port delay then counts from that register's late
arrival and every ``-min`` delay from its early one, which is how the timer
applies the helper's reference pin. Every other line of the project's SDC is
kept, and ``set_propagated_clock`` is added. The packaging fails when the
mean differs from sign-off's own figure by more than 0.05 ps. On release 1.0
the means agreed to 0.0001 ps, and in all 24 sessions the register of each
clock was the one that sign-off had picked.

The partition's budget files restate those port delays pin by pin from the
budgets of its sign-off configuration, against the same arrivals. They are
read after the clocks, for example after the stand-alone SDC of the same
mode and corner, whose slack they then leave as it is (``attn_part``, func,
SS).

The kit's clock gates give ``GCLK`` a falling arc under the condition
``(ENA) + (!ENA * SE)``, which the shift mode makes always true with
``scan_en`` at 1.
OpenSTA then disables the gate's unconditioned arc, and no rising edge of
``clk`` reaches the registers behind a gate. We therefore time every mode
with a copy of the kit's sequential Liberty without that one condition,
made at run time, as sign-off does, and a receiver must do the same to time
the shift mode. In the func mode the partition gave the same slack at SS and
FF with the kit's own file.

Timing of the hand-off alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-timing`` times each folder alone in a plain OpenSTA session
(``sta``), with the kit's Liberty and the folder's netlist, SPEF and
stand-alone SDC. An engine takes its partition's Liberty from the partition's
folder, and the metal engine takes that of ``attn_part-eco``. The worst
setup, output setup, hold and output hold slack must be within 1 ps of
sign-off's report in the folder, in the func and shift modes at SS and FF.
The tolerance covers sign-off's rounding of the output slack to five digits
and the arrivals written to 0.1 fs. ``make handoff-timing-cases`` moves the
late ``clk`` arrival of the partition's func SDC at FF by 20 ps, and the
comparison fails on it by 20.0 ps.

On the hand-off of release 1.2 (run release_03) all 80 comparisons of the
five folders passed, setup and hold to 0.001 ps and the output checks to
0.049 ps at most, as the 64 of release 1.1 had (run release_02). On a
scratch hand-off of release 1.0 they had passed as well, to 0.035 ps.

.. list-table:: Worst slack in the func mode, sign-off / plain timer (ps, run release_03, whose first four rows equal run release_02)
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Largest difference
   * - ``attn_part``
     - 35.142 / 35.142
     - 26.337 / 26.337
     - 98.992 / 98.992
     - 9.956 / 9.956
     - 0.014
   * - ``attn_engine``
     - 24.783 / 24.783
     - 28.369 / 28.369
     - 335.430 / 335.430
     - 0.895 / 0.895
     - 0.049
   * - ``attn_part-eco``
     - 35.101 / 35.101
     - 23.072 / 23.072
     - 99.227 / 99.227
     - 8.251 / 8.251
     - 0.015
   * - ``attn_engine-eco``
     - 18.768 / 18.768
     - 27.624 / 27.624
     - 349.675 / 349.675
     - 6.805 / 6.806
     - 0.029
   * - ``attn_engine-metal``
     - 18.768 / 18.768
     - 28.344 / 28.344
     - 349.749 / 349.749
     - 6.902 / 6.902
     - 0.043

The largest difference is over all 16 comparisons of a configuration, both
modes and the output checks included. The TT corner is packaged but not
compared.

Open
----

* ``clk`` reaches the partition pins up to 11 ps after the plan's 320 ps,
  because of the port's 147 um wire to the spine, which no buffer can
  shorten. The engine's own insertion and skew limits hold with 62.0 ps and
  46 ps to spare in release 1.1, and with 24.3 ps and 7.6 ps in the ECO'd
  engine (run release_02).
