Snohomish-ATTN interface specification
======================================

This document gives what is seen at the ports of ``attn_engine`` and
``attn_part``: signals, message formats, registers, ordering rules and
resets. The arithmetic is defined in the Snohomish-ATTN specification.

Three engines share this interface: the first release, the engine with the
variable-length change of release 1.1, and the metal engine of release 1.2.
The metal engine is the variable-length engine with a metal-only change to
its top, which adds the register CONTROL. Where the engines differ, the text
names them.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south-west corner
     - core reset, active low
   * - ``q_valid``, ``q_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - query handshake
   * - ``q_data``
     - in
     - 256
     - ``clk``
     - west
     - query beat
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - west
     - result handshake
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - west
     - result beat
   * - ``kv_valid``, ``kv_ready``
     - in, out
     - 1, 1
     - ``clk``
     - north
     - KV fill handshake
   * - ``kv_data``
     - in
     - 256
     - ``clk``
     - north
     - KV fill beat
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - south
     - register port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``reg_clk``
     - south
     - request and acknowledge
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - ``reg_clk``
     - south
     - access kind (1 is a write), word address, write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in the ``func`` mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68, 68
     - ``clk``, ``reg_clk``
     - south
     - scan chains; 8p to 8p+7 are those of ``u_part<p>``, 64 to 66 the
       top's ``clk`` chains and 67 its ``reg_clk`` chain

The three streams use valid/ready: a beat moves at a rising edge of ``clk``
where both are high. A source holds valid and data until the beat moves.

Query stream
------------

A query is five beats: a header and four data beats.

.. list-table:: Query header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - slot, 0 to 7
   * - [3]
     - last: the query calls for a pass over every loaded slot
   * - [7:4]
     - reserved, ignored
   * - [15:8]
     - tag, returned with the result
   * - [31:16]
     - length. In the first release it is reserved: it must be zero, it is
       forwarded to the partitions in the header command and otherwise
       ignored. In the engine with the variable-length change it is the
       context length (unsigned): the query attends to tokens 0 to
       ``length - 1``, and zero or any value of 2,048 or more keeps the
       whole set. The metal engine does the same while CONTROL bit [0] is
       clear
   * - [255:32]
     - reserved, ignored

Data beat ``b`` (1 to 4) carries BF16 elements ``16(b-1)`` to ``16(b-1)+15``,
element ``16(b-1)+k`` at bits ``[16k+15:16k]``.

Slot states at the top:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - A new query header for the slot
   * - free
     - at reset, and when all eight partitions have sent the slot's
       ``(m, l)``
     - accepted
   * - loaded
     - when the query's last data beat is accepted. A slot of a pass that
       waits for the drain of the previous pass stays loaded until that pass
       starts
     - accepted; the new query replaces the loaded one, also the one of a
       waiting pass, and the slot returns one result
   * - running
     - when the pass that includes the slot starts
     - held (``q_ready`` low at the header) until the slot is free

A pass starts once every drain of the previous pass has finished, that is
once the top has taken the last drain word of that pass from every
partition, and no query is partly received. Its start covers every slot
loaded at that moment. A pass called for by a query with the last flag waits
until then, and a further query with the last flag that arrives while it
waits joins it.

A header with the last flag is further held while a pass is running, that is
while any slot of the previous pass is still running. Outside the hold rules
and resets, the port takes a beat within 16 cycles of its offer.

A slot may be loaded again while its previous result is still being drained.
The top keeps each pass's tags and status with the pass, so every result
carries the tag of the query that it answers. Queries for different slots may
arrive in any order.

Result stream
-------------

A result is five beats: a header and four data beats. The results of a pass
leave in increasing slot order, and all results of a pass leave before any of
the next.

.. list-table:: Result header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - slot
   * - [7:3]
     - zero
   * - [15:8]
     - tag of the query
   * - [16]
     - status: a query element or the scale was NaN, or an infinity met a
       zero (the element was read as zero)
   * - [17]
     - status: a query element saturated to 448
   * - [18]
     - status: the length field was not zero. Every engine sets the bit
       whenever the received field is not zero, also where a length of 2,048
       or more masks nothing and where CONTROL bit [0] is set. With the
       variable-length change it reads "a length was given"
   * - [19]
     - status: ``L`` was zero and every element is +0
   * - [255:20]
     - zero

Data beat ``b`` carries BF16 elements ``16(b-1)`` to ``16(b-1)+15`` as in the
query. While ``res_ready`` is low the drain stops and the partitions wait for
credits. Nothing is lost.

KV fill stream
--------------

A burst is a header beat and four beats for each token. ``kv_ready`` is low
only while the core is in reset.

.. list-table:: KV fill header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - first token
   * - [27:16]
     - token count, 0 to 2048; zero is a header alone
   * - others
     - reserved, ignored

Token ``i`` of the burst is ``(first + i) mod 2048``. Its beats are key
elements 0 to 31, key elements 32 to 63, value elements 0 to 31 and value
elements 32 to 63, element ``k`` of a beat at bits ``[8k+7:8k]`` (E4M3).
Token bits [10:8] select the partition and bits [7:0] the row. A beat
accepted at edge ``E`` is written into its SRAMs at edge ``E+5`` (three
register stages in the top, two in the partition). The RTL asserts this
latency.

A fill always wins its SRAM. A pass reads the new contents of every token
whose last beat is accepted before the header beat of the query with the
last flag that calls for the pass. A pass that reads a token while the token is
rewritten uses, for the key and for the value separately, either the whole
old or the whole new contents, and which one is free. A pass that reaches a
token whose key or value has only its first beat written waits for the
second beat, so a source that pauses between those two beats stalls the pass
for the pause. Results match the reference model only when no token is
rewritten with other data during a pass. With the variable-length change
this holds for each slot only of the tokens that it does not mask (see
Variable-length contexts). Fill never changes the timing of results except
through these stalls.

Registers
---------

The registers are 32 bits wide and live in the ``clk`` domain. An access is a
four-phase handshake on ``reg_clk``: the host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them; the engine
raises ``reg_ack``, with the read data on ``reg_rdata``; the host lowers
``reg_req``; the engine lowers ``reg_ack``. The next request may rise once
``reg_ack`` is low. A write returns zero on ``reg_rdata``. At the rated
clocks ``reg_ack`` rises within five ``reg_clk`` cycles of ``reg_req``
rising, or of ``rst_n`` rising where the request meets a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - read
     - see below
     - [31:16] 0x4154, [15:8] ``LANES`` (4), [7:0] release
   * - 0x01
     - SCALE
     - read, write
     - 0x00003F80
     - [15:0] BF16 query scale; [31:16] read as zero
   * - 0x02
     - STATUS
     - read
     - 0
     - [0] a pass is running, [1] a result is being drained,
       [15:8] loaded slots, [23:16] running slots
   * - 0x03
     - PASSES
     - read, write clears
     - 0
     - passes started
   * - 0x04
     - RESULTS
     - read, write clears
     - 0
     - results sent (header beats)
   * - 0x05
     - TOKENS
     - read, write clears
     - 0
     - KV tokens received (fourth beats accepted)
   * - 0x06
     - BUSY
     - read, write clears
     - 0
     - cycles in which a pass is running
   * - 0x07
     - CONTROL
     - read, write
     - 0
     - [0] ignore length; [31:1] read as zero. Metal engine only

.. list-table:: Registers by engine
   :header-rows: 1

   * - Engine
     - ID
     - Address 0x07
   * - first release
     - 0x41540401
     - reads zero, ignores writes
   * - variable-length change (release 1.1)
     - 0x41540401
     - reads zero, ignores writes
   * - metal engine (release 1.2)
     - 0x41540402
     - CONTROL

Other addresses read zero and ignore writes, as do writes to ID and STATUS.
Counters wrap at 2^32.

Each query is converted with one value of SCALE. A write affects the queries
whose first data beat is accepted after the write's acknowledge rises. For a
query whose first data beat was accepted before that, the old or the new
value applies, and which one is free. A write of CONTROL affects every query
whose header beat is accepted after the write's acknowledge rises. For a
query whose header beat was accepted before that, either the old or the new
value of bit [0] applies, and which one is free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - every ``clk`` register of the top and the partitions, the registers
       at address 0x01 to 0x06 (0x01 to 0x07 in the metal engine), all
       slots, passes, link credits and FIFOs
     - SRAM contents; the register handshake, which runs on ``reg_rst_n``
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles
     - the handshake registers on both sides of the crossing
     - all ``clk`` logic and the registers, CONTROL included
   * - both
     - the longer of the two
     - all but SRAM contents
     -

The lengths cover the synchronizer, the reset pipeline to the partitions, the
clock gate latency and, for ``reg_rst_n``, its synchronizer into ``clk``.
Reset is sampled on ``clk`` edges (or ``reg_clk`` edges), so the clock must
run during it.

No port accepts a transfer while the logic behind it is in reset. The raw
resets reach only their synchronizers, so a port closes a few edges after its
reset is asserted and one cycle before the logic behind it enters reset:
``q_ready`` and ``kv_ready`` are low and ``res_valid`` is low from the fifth
``clk`` edge that samples ``rst_n`` low until the sixth ``clk`` edge that
samples ``rst_n`` high, at which ``kv_ready`` rises. ``reg_ack`` is low from
the third ``reg_clk`` edge that samples ``reg_rst_n`` low until that reset
ends. A beat accepted before the first ``clk`` edge that samples ``rst_n`` low
is written. One accepted from that edge until the port closes may be lost. A
transfer offered in the first cycle after a reset ends is accepted once the
ready rises.

A register access met by a reset:

* ``rst_n`` alone: a request that reaches the ``clk`` side while the core is
  in reset waits and is served after the reset, with post-reset contents. An
  access served before the reset completes its handshake with the data read
  then; a write may then be cleared by the reset.
* ``reg_rst_n``: the access is abandoned and no acknowledge follows. Whether
  its write took effect is free. The host starts again after the reset.

Variable-length contexts
------------------------

This section holds for the engine with the variable-length change and for
the metal engine. The masking of tokens beyond a query's length, and the
arithmetic of a masked pair, are defined in the section Variable-length
contexts of the Snohomish-ATTN specification. In release 1.1 the top is
unchanged, so every port of ``attn_engine`` keeps its timing and format, ID
reads 0x41540401 as in the first release, and the host cannot tell these two
engines apart through the registers. The metal engine reads 0x41540402 and
adds CONTROL, and its ports otherwise keep the timing and format of release
1.1.

* A query's length applies to the pass that its slot joins. A query that
  replaces a loaded one also replaces its length, so the latest query before
  the start counts, as it does for the tag.
* A slot may take a different length in each pass. The top sends the header
  of the next query only once every partition has sent the slot's ``(m, l)``
  word, which follows its last pair. The slot's drain may still be running
  then, but it depends on ``m`` alone, so a new length never changes a
  result of an earlier pass.
* A token masked for a slot never reaches that slot's result. It may be
  rewritten with other data during the pass, or never written since
  power-up, and the slot's result is unchanged. Masked pairs still read
  their rows, so fill stalls and result timing are as in the first release.
* ``rst_n`` during a pass abandons the pass and frees every slot, as in the
  first release (see Resets), and it returns every partition's limits to 256
  (no mask). The reset value never reaches a pass, because a slot needs a
  new query, with its own length, before it joins one. ``reg_rst_n`` alone
  does not touch the lengths.
* A partition that masks every pair of a slot sends the ``(m, l)`` word
  0x00000000FF800000 for it, and 33 drain words of zero.
* In the metal engine, while CONTROL bit [0] is set, the top sends a zero
  length in every header command, so the query's slot attends to the whole
  set and its result equals the first release's. The top keeps the length
  as received, so status bit [18] is unchanged. The bit is read as the header
  command leaves. Which queries a write of CONTROL reaches, and the case
  where either value may apply, are given in Registers.

Partition ports
---------------

Every partition pin sits on the edge that faces the spine. Every input is
registered at the pin and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock; the pin sits at the middle of the spine edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``part_id``
     - in
     - 3
     - partition index ``p``, tied off to ``p`` for ``u_part<p>`` in the
       top. Read by nothing in the first release. With the variable-length
       change it is read at each header command, so it must hold its value
       from reset on
   * - ``cmd_valid``, ``cmd_op``, ``cmd_slot``, ``cmd_row``, ``cmd_data``
     - in
     - 1, 2, 3, 3, 64
     - command broadcast, one command a cycle
   * - ``fill_valid``, ``fill_beat``, ``fill_addr``, ``fill_data``
     - in
     - 1, 2, 8, 256
     - KV fill beat; no ready, because fill always wins the SRAM
   * - ``link_valid``, ``link_data``
     - out
     - 1, 64
     - link word to the top, one a cycle while credits remain
   * - ``link_credit``
     - in
     - 1
     - one credit returned a cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - eight scan chains

.. list-table:: Commands
   :header-rows: 1

   * - ``cmd_op``
     - Name
     - Fields
   * - 0
     - row
     - query row ``cmd_row`` of slot ``cmd_slot``: ``cmd_data`` holds E4M3
       elements ``8 * cmd_row`` to ``8 * cmd_row + 7``, element
       ``8 * cmd_row + k`` at bits ``[8k+7:8k]``
   * - 1
     - header
     - slot ``cmd_slot`` joins the next pass; ``cmd_data[15:0]`` is the
       query's length field (zero in the metal engine while CONTROL bit [0]
       is set) and ``cmd_data[63:16]`` is zero. With the
       variable-length change the partition stores the slot's limit, formed
       from ``cmd_data[15:0]`` and ``part_id``
   * - 2
     - start
     - the next pass starts when the command arrives
   * - 3
     - drain
     - global maximum ``M`` of slot ``cmd_slot`` in ``cmd_data[31:0]``
       (FP32); ``cmd_data[63:32]`` is zero

The top sends a slot's header and rows only while the slot is free, that is
after all eight partitions have sent the slot's ``(m, l)`` for the previous
pass, so a lagging partition never scores a token with the next query. It
sends the start command of a pass only once every drain of the previous pass
has finished (see Query stream).

.. list-table:: Link words of one pass
   :header-rows: 1

   * - Word
     - [31:0]
     - [63:32]
   * - ``(m, l)``, one a slot in slot order
     - ``m``
     - ``l``
   * - drain word 0, after the drain command
     - ``mul(l, g)``
     - zero
   * - drain word ``w``, ``w = 1..32``
     - ``mul(A[2w-2], g)``
     - ``mul(A[2w-1], g)``

Each partition starts with eight credits after reset and spends one for each
word. The top returns a credit when it takes a word from the link's FIFO.
