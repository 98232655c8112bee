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

Both levels of both engines, the first release and the one with the
variable-length change, were signed off whole with the release bars from a
clean checkout (run release_01): the partition by itself with its port
budgets, the engine with the partitions by their views, and both levels
together by the project's flat timing script. Excerpts of the first
release:

.. code-block:: text

   attn_part    PASS  slack   setup/func/SS +40.3 ps, hold/func/FF +9.9 ps, hold/shift/FF +9.9 ps
   attn_part    PASS  ir      drop/VDD 0.57443 % (at most 1), drop/VSS 0.52571 % (at most 1)
   attn_engine  PASS  slack   setup/func/SS +27.9 ps, hold/func/FF +12.6 ps
   attn_engine  PASS  clocks  port registers 0.020142 ns from the mean (at most 0.0625); slew 52.496 ps at TT (at most 60)
   attn_engine  PASS  ir      drop/VDD 1.3939 % at u_part6, drop/VSS 1.5011 % at u_part5 (at most 2)

   flat         corner mode  setup   hold   insertion       skew
                slow   func   +9.9  +14.0   469.1-527.1 ps  58.0 ps
                fast   func +332.4   +9.7   321.7-368.3 ps  46.6 ps

   IR sum       VDD 0.574% + 1.394% = 1.968%, VSS 0.526% + 1.501% = 2.027% (at most 3%)

With the variable-length change:

.. code-block:: text

   attn_part-eco    PASS  slack   setup/func/SS +28.5 ps, hold/func/FF +10.9 ps
   attn_part-eco    PASS  ir      drop/VDD 0.58143 % (at most 1), drop/VSS 0.53186 % (at most 1)
   attn_part-eco    PASS  frozen  ports, pins, pin_order, outline, placement: 0 changes (86 removed cells listed)
   attn_engine-eco  PASS  slack   setup/func/SS +29.3 ps, hold/func/FF +8.4 ps
   attn_engine-eco  PASS  clocks  port registers 0.020748 ns from the mean (at most 0.0625); slew 53.818 ps at TT (at most 60)
   attn_engine-eco  PASS  ir      drop/VDD 1.3967 % at u_part6, drop/VSS 1.5043 % at u_part5 (at most 2)

   flat             corner mode  setup   hold   insertion       skew
                    slow   func  +13.7  +24.3   478.8-533.4 ps  54.6 ps
                    fast   func +331.1  +10.1   320.7-367.9 ps  47.2 ps

   IR sum           VDD 0.581% + 1.397% = 1.978%, VSS 0.532% + 1.504% = 2.036% (at most 3%)

The ECO'd partition keeps the outline, pins and port budgets of the first
release, so the engine's ports, pins and budgets are the same for both.

The memories have no layout and a typical timing view only: paths into and
out of them carry a 10% derate, and their power is what Liberty and the
sign-off configuration state, so the drop figures are estimates.

Hand-off views
--------------

``make handoff`` copies, for each level, and ``make handoff-eco`` for each
level with the variable-length change, the GDS, the abstract LEF, Liberty
at SS, TT and FF, the final netlist, SPEF at each corner, the SDC of each
mode and the final database into build/handoff/, with a manifest of every
file's size, digest, build and commit. The SPEF is the sign-off run's where
that run judged the same layout, and the flow's own extraction otherwise,
which the manifest states. The SDC files source the sign-off command's
helper for the mean clock arrival; a receiver without it sets the port
delays from the tables above.

The hand-off of release 1.0 holds four folders (``attn_part``,
``attn_engine``, ``attn_part-eco`` and ``attn_engine-eco``) of 13 files
each, and every manifest gives the sign-off verdict of its DEF, PASS for all
four (run release_01). The three SPEF files of a level are equal, because
the kit has one set of extraction rules.

Open
----

* ``clk`` reaches the partition pins up to 11 ps after the plan's 320 ps,
  because of the port's 147 um wire to the spine, which no buffer can
  shorten. The engine's own insertion and skew limits hold with 72.9 ps and
  42 ps to spare.
