Snohomish-ATTN specification
============================

Snohomish-ATTN is the shared-KV attention engine of one cluster of the
inference accelerator. It holds 2,048 tokens of keys and values for one KV
head and runs up to eight query contexts (slots) against them in one pass.
The engine ``attn_engine`` is built from eight identical hardened partitions
``attn_part`` (instances ``u_part0`` to ``u_part7``), each holding 256 tokens,
around a spine of top logic. The process is ASAP7 and the core clock runs at
800 MHz at the slow corner (SS, 0.63 V, 100 C).

Ports, message formats, registers, ordering rules and resets are given in the
interface specification. This document gives the
arithmetic, the units and their pipelines, the throughput, the floorplan and
the clocks. The reference model in ``model/`` follows this document bit for
bit.

Operation
---------

A query is loaded into a slot, converted from BF16 to scaled FP8 by the top,
and broadcast to all partitions, which store it in their query memory. A query
with the last flag set calls for a pass over every loaded slot. In each
partition the pass visits every token of the partition's 256 in row order, and
within a token every active slot in increasing slot order. For each
token-context pair the partition computes the score, updates the slot's
running maximum and sum, and merges the weighted value into the slot's FP32
accumulators.

When a slot has seen its last token, every partition sends the slot's running
maximum ``m`` and sum ``l`` to the top. The top takes the global maximum ``M``
and broadcasts it. Each partition scales its sum and accumulators by
``2^(m - M)`` and streams them to the top, which sums the eight partials,
divides by the summed ``l`` and returns the result as BF16.

The top converts the queries with a scale that includes ``log2(e)``, so the
engine uses powers of two throughout.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Format
     - Where
     - Rules
   * - BF16
     - query elements, result elements, scale register
     - sign, 8-bit exponent (bias 127), 7-bit fraction. Exponent 0 reads as
       zero (subnormals are flushed). Exponent 255 is infinity (fraction 0) or
       NaN.
   * - FP8 E4M3 (OCP)
     - stored queries, keys, values
     - sign, 4-bit exponent (bias 7), 3-bit fraction, subnormals at exponent
       0, no infinity. 0x7F and 0xFF are NaN and read as zero by the dot
       product and the value merge. The largest value is 448 (0x7E).
   * - FP32
     - scores, running maximum and sum, accumulators, link words
     - IEEE binary32. Every result whose magnitude, rounded to the format's
       precision as though the exponent range were unbounded, is below
       2^-126 is +0, and every zero result is +0. No input is ever
       subnormal. Rounding is to nearest, ties to even (RNE).

An E4M3 value is an integer multiple of 2^-9. We write it as ``X * 2^-9`` with

* ``X = m`` for exponent ``e = 0``,
* ``X = (8 + m) << (e - 1)`` for ``e >= 1``,

signed by the sign bit, so that ``|X| <= 229,376``.

Query conversion
----------------

Each query element ``q`` (BF16) is multiplied by the scale ``c`` (BF16, the
SCALE register) and rounded to E4M3.

* If ``q`` or ``c`` is NaN, or one is infinite and the other zero, the element
  is 0x00 and the query's NaN status bit is set.
* Else, if ``q`` or ``c`` is infinite, the element is 448 with the product's
  sign, and the saturation status bit is set.
* Else the product ``P = q * c`` is exact (a 16-bit significand). If
  ``|P| > 448`` the element is 448 with the sign of ``P`` and the saturation
  status bit is set. Otherwise ``P`` is rounded RNE to the nearest E4M3 value,
  subnormal spacing (2^-9) included. A result of zero is encoded 0x00.

Dot product
-----------

The score of a pair is

``S = sum over j = 0..63 of Xq[j] * Xk[j]``  (exact integer, ``|S| < 2^42``)

``s = RNE_fp32(S * 2^-18)``

so the sum is exact and rounded once. A score is a multiple of 2^-18 with a
magnitude below 2^24. Zero gives +0.

Power of two
------------

The engine evaluates ``2^-D`` only for ``D = a - b >= 0``, where ``a`` and
``b`` are scores, running maxima or the global maximum. All of these are
multiples of 2^-18, so ``D`` is computed exactly in fixed point. The function
``E(D)`` is defined as follows.

1. If ``b`` is minus infinity, ``E = +0``.
2. ``N = floor(D * 2^16)``. If ``N >= 126 * 2^16``, ``E = +0``.
3. ``i = N >> 16`` and ``f = N mod 2^16``.
4. If ``f = 0``, ``E = 2^-i`` (FP32 exponent field ``127 - i``, fraction 0).
5. Else ``u = 2^16 - f``, ``j = u >> 10`` and ``r = u mod 2^10``, and

   ``y = T[j] + (((T[j+1] - T[j]) * r) >> 10)``

   ``E = y * 2^(-i - 17)``: FP32 exponent field ``126 - i`` and fraction
   ``(y - 65536) << 7``.

``T[j] = round(65536 * 2^(j/64))`` for ``j = 0..64``:

.. code-block:: text

   65536  66250  66971  67700  68438  69183  69936  70698
   71468  72246  73032  73828  74632  75444  76266  77096
   77936  78785  79642  80510  81386  82273  83169  84074
   84990  85915  86851  87796  88752  89719  90696  91684
   92682  93691  94711  95743  96785  97839  98905  99982
   101070 102171 103283 104408 105545 106694 107856 109031
   110218 111418 112631 113858 115098 116351 117618 118899
   120194 121502 122825 124163 125515 126882 128263 129660
   131072

The result has at most 17 significant bits, so the low 7 fraction bits of
every ``E`` are zero. Its relative error against ``2^-D`` is below 2^-15.

Online softmax
--------------

Each slot keeps ``m`` (FP32, minus infinity at the start of a pass) and ``l``
(FP32, +0 at the start). For a pair with score ``s``:

* ``m' = max(m, s)``
* ``alpha = E(m' - m)`` (zero while ``m`` is minus infinity)
* ``p = E(m' - s)``
* ``l' = add(mul(l, alpha), p)``

``mul`` and ``add`` are FP32 operations rounded RNE, with the zero rules
above. In the engine with the variable-length change a masked pair takes the
values given in Variable-length contexts instead. The new maximum must be
known before the next pair of the same slot compares, which makes the compare
and select a loop. The scheduler issues the
pairs of one slot at least 16 cycles apart (see Slot scheduler), so the loop
may take up to 16 cycles.

Value merge
-----------

Each slot has 64 FP32 accumulators ``A[0..63]`` in the accumulator banks. For
a pair with ``p``, ``alpha`` and the token's value elements ``v[j]`` (E4M3,
NaN read as zero):

* on the first token of the pass (row 0): ``A[j] = mulv(p, v[j])``, written
  without reading the bank (+0 where the variable-length change masks the
  pair),
* on every other token: ``A[j] = add(mul(A[j], alpha), mulv(p, v[j]))``.

``mulv`` is the FP32 product rounded RNE. Because ``p`` has 17 significant
bits and ``v`` at most 4, it is exact unless it underflows. Stale bank
contents never enter the arithmetic, because the first token writes without
reading. No accumulator can overflow: ``|A| <= 256 * 448``.

Drain and merge at the top
--------------------------

After the slot's last token each partition sends ``(m, l)``. The top forms
``M = max(m_0 .. m_7)`` (minus infinity counts as the least value) and sends
it to all partitions. Each partition computes ``g = E(M - m)`` and sends
``mul(l, g)`` and ``mul(A[j], g)`` for ``j = 0..63``.

The top sums each quantity over the eight partitions in a fixed tree,

``sum(x) = add(add(add(x0, x1), add(x2, x3)), add(add(x4, x5), add(x6, x7)))``

giving ``L = sum(mul(l_p, g_p))`` and ``Y[j] = sum(mul(A_p[j], g_p))``. The
result element is ``Y[j] / L``, rounded RNE to BF16 from the exact quotient.
Every result whose magnitude, rounded to the format's precision as though the
exponent range were unbounded, is below 2^-126 is +0. ``L`` is at least 1
while any token is scored. If ``L`` is zero every element is +0 and status
bit [19] of the result header is set.

A partial with ``m`` minus infinity and ``l`` zero has ``g = 0`` and adds
zero. It first occurs with the variable-length change (see Drain of a masked
partition), but the top's maximum, sum and divide handle it from the first
release, and the block-merge unit test (``tests/``) drives it.

Variable-length contexts
------------------------

In the engine with the variable-length change each slot has a context length
``length``, taken from the length field of its query header (see the
interface specification). The slot attends to tokens 0 to ``length - 1`` and
ignores the rest. A length of zero keeps the first release's meaning, the
whole set, and so does any length of 2,048 or more. Traffic whose length
fields are all zero gives exactly the first release's results. Note that
``length`` has nothing to do with ``L``, the summed ``l`` at the top.

The top of release 1.1 is the same in both engines. It already forwards the
field to every partition in the header command, and its merge, normalization
and status bits are unchanged. The change is made as a partition ECO. In the
partition the command decode keeps a limit for each slot, the scheduler
issues a mask bit with each pair, the softmax and the value accumulate force
the values below, and the drain handles a partition that scored nothing.

The reference model computes every engine. By default it is the first
release, in which a nonzero length field only sets status bit [18]. Its
variable-length switch gives the engine with the change, and the
ignore-length switch on top of it gives the metal engine of release 1.2 (see
Ignore length).

Limits
~~~~~~

Partition ``p`` reads its index on ``part_id``, which the top ties off to
``p`` for ``u_part<p>``. Its local row ``t`` holds the global token
``256 * p + t``. At each header command the partition stores, for that slot,
the number of its rows below the length:

* ``limit = 256`` for ``length = 0``,
* ``limit = min(256, max(0, length - 256 * p))`` otherwise.

The pair of row ``t`` and a slot is masked when ``t >= limit``. With
``length = 300``, for example, ``u_part0`` keeps all 256 rows, ``u_part1``
keeps rows 0 to 43 and ``u_part2`` to ``u_part7`` keep none.

A pass uses the limit stored by the slot's latest header command before the
start command. The mask of a pair is fixed when the pair is issued and goes
with it down the pipeline, so a header that arrives later cannot change a
pair already issued. ``rst_n`` sets every limit to 256. A slot joins a pass
only through a header command, so the reset value never reaches a pass.

Masked pairs
~~~~~~~~~~~~

A masked pair is issued and applied like any other, never skipped, but its
score, ``alpha``, ``p`` and ``p * v`` term are selected constants. Nothing
of its key or value reaches the arithmetic, so a masked token may hold any
bit pattern, NaN included, or a row never written since power-up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Unmasked pair
     - Masked pair
   * - score
     - ``s``, as in Dot product
     - minus infinity (0xFF800000)
   * - running maximum
     - ``m' = max(m, s)``
     - ``m' = m``
   * - ``alpha``
     - ``E(m' - m)``
     - 1.0 (0x3F800000)
   * - ``p``
     - ``E(m' - s)``
     - +0
   * - running sum
     - ``l' = add(mul(l, alpha), p)``
     - ``l' = add(mul(l, 1.0), +0) = l``
   * - ``p * v`` term
     - ``mulv(p, v[j])``
     - +0, whatever the bit pattern and sign of ``v[j]``
   * - accumulator at row 0
     - ``A[j]`` = the ``p * v`` term
     - ``A[j] = +0``, written without reading the bank
   * - accumulator at other rows
     - ``A[j] = add(mul(A[j], alpha), term)``
     - ``A[j] = add(mul(A[j], 1.0), +0) = A[j]``

Because multiplying by 1.0 is exact and no operand is ever -0 or subnormal,
a masked pair leaves ``m``, ``l`` and ``A`` bit for bit as they were. The
exception is row 0, where the first-token write stores +0 in all 64
accumulators.

The masked rows of a partition are always its last rows, so the first pair
that it scores for a slot, if any, is row 0. A partition with a limit ``n``
between 1 and 255 ends the pass in the state that the first release reaches
after rows 0 to ``n - 1``. A partition with a limit of 0 masks every pair of
the slot. Its ``m`` stays minus infinity and its ``l`` stays +0, and the
write at row 0 leaves +0 in every accumulator, so stale bank contents never
enter. While ``m`` is minus infinity the value of ``alpha`` cannot show,
because ``l`` and ``A`` are zero.

Drain of a masked partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain depends on ``m`` alone, not on the limit. A partition whose ``m``
is still minus infinity at the drain takes ``g = +0`` by rule 1 of the power
of two. It sends the ``(m, l)`` word 0x00000000FF800000 and 33 drain words of
zero, including the upper half of word 0. The first release's drain could
assume a finite ``m``, so the partition must now hold to rule 1 there.

At the top nothing changes. ``u_part0`` always scores token 0, so ``M`` is
finite, the partition that holds it drains with ``g = 1`` and ``l >= 1``, and
``L`` is at least 1. Status bit [19] therefore stays clear in the engine with
the change too. A slot with ``length = 1`` returns the values of token 0,
which BF16 holds without rounding, with NaN elements as +0.

Throughput and schedule
~~~~~~~~~~~~~~~~~~~~~~~

A masked pair keeps its place in the schedule. It reads its key and value
rows, takes ``64 / LANES`` cycles on each unit and waits for a fill write as
an unmasked pair does. The schedule, the pass time and the throughput of
Throughput are unchanged and do not depend on the lengths, so a short
context takes as long as the whole set.

Ignore length
~~~~~~~~~~~~~

The metal engine of release 1.2 is the engine with the variable-length change
and a metal-only change to its top, made with the top's spare cells and metal
alone. It adds the register CONTROL (interface specification, Registers).
While bit [0] of CONTROL is set, the top sends a length field of zero in
every header command, whatever the query carried. The partitions are
unchanged. A zero length gives the limit 256 in every partition, so no pair
is masked, and the result of every query whose header command carried zero
equals the first release's bit for bit. The top keeps the length as received,
so status bit [18] still reports a nonzero field.

The top reads the bit as it sends the header command, so a slot's limits
for a pass follow the bit's value at its latest header command before the
start. The rule that the host sees, by header beat and with the case where
either value applies, is given in the interface specification (Registers).
The write data and address of CONTROL come from the handshake's held copies,
as those of SCALE do, so no new signal crosses between the clocks.

The bit is held in a spare flip-flop that has no reset pin. The core's
synchronized reset clears it synchronously, and because that reset lasts at
least 16 ``clk`` cycles with the clock running, the minimum reset lengths of
the interface specification still hold. The flip-flop is on no scan chain,
so scan does not test it.

The reference model's switch ``ignore_length`` of ``run_engine`` is the bit.
With the variable-length switch set it zeroes the lengths that the
partitions see, while the status still takes the length as received. It
takes one value for a run, one for each pass, or one for each query of a
pass in arrival order.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``attn_part``
     - partition top: command decode, fill registers, unit instances
   * - ``attn_sched``
     - pass sequencing, SRAM read scheduling, stalls, drain and bank
       arbitration
   * - ``attn_dot``
     - ``LANES`` products a cycle, exact sum, one rounding to the FP32 score
   * - ``attn_softmax``
     - per-slot ``m`` and ``l`` registers, ``E`` for ``alpha`` and ``p``,
       the ``l`` update
   * - ``attn_vacc``
     - ``LANES`` products ``mulv(p, v[j])`` a cycle
   * - ``attn_merge``
     - reads ``LANES`` accumulators, ``add(mul(A, alpha), pv)``, writes them
       back; in the drain it forms ``mul(A, g)``
   * - ``attn_link``
     - credit counter and link word register
   * - ``attn_kvmem``
     - four key and four value ``fakeram_256x128``, fill and read ports
   * - ``attn_qmem``
     - one ``fakeregfile_64x64``; slot ``s`` at rows ``8s`` to ``8s+7``, eight
       elements a row
   * - ``attn_accmem``
     - four ``fakeregfile_64x64``; row ``8s+k`` of bank ``b`` holds
       accumulators ``8k+2b`` and ``8k+2b+1`` of slot ``s``

``LANES`` is a parameter of ``attn_part`` (4 or 8, the divisors of 64 in the
accepted range), chosen at the first synthesis. Each pair takes
``64 / LANES`` cycles on each unit.

Memories
~~~~~~~~

Key SRAM ``b`` (``b = 0..3``) holds elements ``16b`` to ``16b+15`` of token
``t`` at row ``t``, element ``16b+k`` at bits ``[8k+7:8k]``, and value SRAM
``b`` likewise. A fill beat writes two SRAMs of one kind (see the interface
specification). A key read loads all four key SRAMs at one row into the
512-bit key hold register, which serves every slot of the token. The value
SRAMs are read separately, at the row of the pair in the value merge, into
the 512-bit value hold register. The two reads are separate because the last
slots of a token still need its values while the first slot of the next token
already needs the next key, and because the macro drives its output unknown in
any cycle without a read.

The register files are 1R1W. A merge read and a write-back can share a bank in
one cycle, but two reads cannot, so the drain and the value merge never read
the banks together.

Slot scheduler
~~~~~~~~~~~~~~

* A pass starts once a start command has arrived and every drain of the
  previous pass has finished. The top sends the start command only after
  those drains have finished, so the partition starts the pass when the
  command arrives. Its slots are those whose header commands arrived before
  the start command.
* Pairs are issued token by token and, within a token, slot by slot. The
  pairs of one slot are issued at least 16 cycles apart, so with fewer than
  ``16 / (64 / LANES)`` active slots the scheduler leaves gaps.
* A fill write always wins its SRAM. A compute read that meets a fill write
  waits, and the compute pipeline stalls with it. Because the beats of a token
  go key, key, value, value, a fill burst whose beats follow each other delays
  a compute read by at most two cycles. A read of a row whose key has only its
  first beat written waits until the second key beat is written, and likewise
  for the value, so a source that pauses between those two beats stalls the
  pipeline for the pause.
* When a slot's last pair has been merged, the partition sends its ``(m, l)``
  word. A partition sends the ``(m, l)`` words of every active slot in slot
  order before any drain word of the pass.
* The top sends the drain commands of a pass in increasing slot order.
  Drains start after the last merge of the pass, one slot at a time in the
  order of the drain commands, and send one word a cycle while credits
  remain.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``attn_engine``
     - engine top: port registers, reset synchronizers and pipelines,
       partition instances with ``part_id`` tied off
   * - ``attn_qconv``
     - BF16 to E4M3 conversion, 16 elements a beat; header, row and start
       commands
   * - ``attn_kvsteer``
     - KV fill steering by token: bits [10:8] select the partition and bits
       [7:0] the row
   * - ``attn_lsemerge``
     - link FIFOs, global maximum, drain commands, the eight-way sums
   * - ``attn_norm``
     - division by ``L``, rounding to BF16, result beats
   * - ``attn_regs``
     - registers in the ``clk`` domain behind the request/acknowledge
       crossing from ``reg_clk``

The top matches link words by link: element ``j`` is summed once all eight
links have delivered it. Fill stalls shift the partitions against each other
by hundreds of cycles, so the link FIFOs and credits cover each link's round
trip rather than any alignment between links. The top sums two elements a
cycle (two adder trees and two dividers), so that a drain of 33 words a slot
runs at the link's rate.

Throughput
----------

Each pair takes ``64 / LANES`` cycles in a partition. We build ``LANES = 4``,
the accepted value whose first synthesis came nearest the planned 26,000 cells
(24,006 cells, against 35,389 at eight lanes). A partition then retires one
pair every 16 cycles and the engine half a pair a cycle, so a pass of eight
slots is ``256 * 8 * 16 = 32,768`` cycles of pairs in each partition. The
overhead is the pipeline latency, the ``(m, l)`` exchange and the drain of
``8 * 33 = 264`` words up to the last word at the top, which the next start
command follows. It is about 300 cycles and does not grow with the pair
time. The next queries load while the drain runs, because a slot is free for
a new query once all eight partitions have sent its ``(m, l)``.

The goal scales the pass to eight lanes: ``pass_cycles * lanes / 8`` must be
at most 16,800 cycles. We expect about ``(32,768 + 300) * 4 / 8 = 16,534``.
The workload run of the testbench measures it as ``FIGURE pass_cycles N``
(the mean over three back-to-back passes of eight slots over 2,048 tokens)
and ``FIGURE lanes N``.

Clocks and resets
-----------------

* ``clk`` (800 MHz) clocks all logic but the register port. ``reg_clk``
  (100 MHz, asynchronous) clocks only the register port's side of the
  request/acknowledge crossing in the top.
* Resets are synchronous inside, because no ASAP7 scan flip-flop has an
  asynchronous reset. Each raw reset passes a two-stage synchronizer in its
  own domain. The core reset is then pipelined to each partition's ``rst_n``.
* Clock gates (ICG cells behind the wrapper ``attn_clkgate``, test enable on
  ``scan_en``) stop the partition datapath and the top merge when idle. Every
  gate enable is forced on while its domain is in reset, so the synchronous
  reset reaches the registers behind it.
* In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` high.
  Chains never mix clock domains and never end on a synchronizer's first
  stage. The CONTROL bit of the metal engine is on no chain (see Ignore
  length).

The clock tree, floorplan, power grid and their budgets are derived in the
Implementation notes.

RTL freeze
----------

The RTL is frozen at commit ``08cd420``, the last change to ``rtl/``. Both
levels were laid out from it and signed off whole (runs part_route_02 and
top_route_02). From there on an RTL change needs a reason from a sign-off
report, the design review or a failing test, and the variable-length change
is made as a patch in ``eco/`` that the build applies to a copy. The
metal-only change of release 1.2 is a second patch, applied after it.
