Interface and behaviour
=======================

The engine computes sparse prefill attention for one head over a chunk of
``N`` tokens (1 to 4,096). A job is configured over APB, started with a write
to ``CTRL``, fetches its query, key and value rows through the gather port and
returns one BF16 result row of 128 dimensions per query on the result stream.
This document states what is seen at the ports and registers, fully enough to
build a testbench from. The reference model (``model/vsa_model.py``) follows
it bit for bit.

A job runs in four steps:

#. Probe. The last 64 queries of the chunk are scored against every key, twice.
   The first pass finds each probe row's maximum and sum, the second adds each
   row's normalized probabilities into column sums and diagonal sums.
#. Selection. The ``NV`` keys with the largest column sums (verticals) and the
   ``NS`` diagonal offsets with the largest diagonal sums (slashes, offset 0
   always among them) are chosen.
#. Merge. For every block of 64 queries, a sorted list of at most 256 keys is
   built from the verticals and the slash bands.
#. Gathered attention. Each query of a block is scored against the keys of its
   block's list with online softmax, and the weighted sum of value rows is
   divided by the running sum and rounded to BF16.

Number formats
--------------

FP8 E4M3
~~~~~~~~

Query, key, value and probability elements are FP8 E4M3: bit 7 is the sign,
bits 6:3 the exponent ``e`` and bits 2:0 the mantissa ``m``.

============  ==============================
exponent      value
============  ==============================
``e`` = 0     (-1)^s x m x 2^-9
``e`` > 0     (-1)^s x (8 + m) x 2^(e - 10)
============  ==============================

Every code is decoded by this table. The codes 0x7F and 0xFF, which the E4M3
convention reserves for NaN, decode as +480 and -480, and the host must not
send them. Both zero codes decode as 0.

Products and sums
~~~~~~~~~~~~~~~~~

The product of two E4M3 values is exact as a signed integer in units of
2^-18 (magnitude below 2^36). The score of a query and a key is the exact sum
of the 128 products, a 44-bit two's complement integer ``C`` in units of
2^-18. It is converted to an FP32 score ``s`` by rounding ``C x 2^-18`` to
the nearest FP32 value, ties to even. ``C`` = 0 gives +0.

The host scales queries by log2(e)/sqrt(128) before converting them to E4M3,
so scores are base-2 logarithms.

Probability (exp2)
~~~~~~~~~~~~~~~~~~

Softmax keeps an integer maximum ``M`` for each row. For a score ``s`` with
``s <= M``, the probability ``P`` is an E4M3 value obtained as follows.

#. ``q = floor(256 x (s - M))``, computed exactly. ``q <= 0``.
#. ``k = floor(q / 256)`` (so ``k <= 0``) and ``f = q - 256 k`` (0 to 255).
#. ``P`` is the E4M3 value nearest to ``2^(q/256)``, ties to even.

Ties occur only where ``2^(q/256)`` is rational, so the rounding reduces to
comparing ``f`` with fixed thresholds:

========================  ==========================================================
``k``                     ``P``
========================  ==========================================================
0                         1.0 (only ``f`` = 0 occurs)
-1 to -6                  2^k x (1 + i/8), where ``i`` counts the thresholds 23, 64,
                          101, 135, 165, 194, 220, 245 that are at or below ``f``;
                          ``i`` = 8 gives 2^(k+1)
-7                        (4 + i) x 2^-9, ``i`` counting 44, 118, 180, 233;
                          ``i`` = 4 gives 2^-6
-8                        (2 + i) x 2^-9, ``i`` counting 83, 207
-9                        (1 + i) x 2^-9, ``i`` = 1 when ``f >= 150``
-10                       2^-9 when ``f > 0``, else 0 (the tie rounds to even)
-11 and below             0
========================  ==========================================================

``P`` is never above 1.0, and is a multiple of 2^-9. Sums of probabilities are
kept as integers in units of 2^-9 (``512 x P``).

Block maximum
~~~~~~~~~~~~~

``ceil(s)`` is the smallest integer at or above the FP32 score. Masked keys
score minus infinity: they take part in no maximum and have ``P`` = 0.

BF16 result
~~~~~~~~~~~

A result element is the exact quotient ``A / S x 2^-9`` (accumulator ``A`` in
units of 2^-18 and running sum ``S`` in units of 2^-9), rounded to the nearest
BF16 value, ties to even. ``A`` = 0 gives +0. The quotient always lies in the
normal BF16 range, because ``S`` is at least 256 (see below).

Sum codes
~~~~~~~~~

Column and diagonal sums are accumulated exactly as 28-bit unsigned integers
``v`` in units of 2^-21, and stored as a 16-bit code that orders as an
unsigned integer:

* ``v < 2^11``: the code is ``v``.
* otherwise, with ``h`` the index of the leading one (11 to 27), the code is
  ``(h - 10) x 2^11 + (floor(v / 2^(h - 11)) mod 2^11)``.

The fraction is truncated, so two sums can tie in code while differing in
``v``. Ties are then broken by index as below.

Probe
-----

The probe rows are the chunk's last 64 query positions ``p = N - 64 + r``
(``r`` = 0 to 63). Rows with ``p < 0`` (when ``N < 64``) are left out of
everything that follows. Key ``j`` is masked for a probe row when ``j > p``.

**Pass 1.** Keys are taken in ascending order ``j`` = 0 to ``N - 1``. Each
probe row starts with ``M`` = minus infinity and ``L`` = 0 (22 bits, units of
2^-9) and, for each unmasked key:

#. ``M' = max(M, ceil(s))``
#. ``L = floor(L / 2^min(M' - M, 63)) + 512 x P(s, M')`` (no shift while ``M``
   is minus infinity)
#. ``M = M'``

``L`` is at least 256 at the end of the pass, because the key that set the
final ``M`` has ``P`` of at least 0.5.

**Pass 2.** With each row's final ``M`` and ``L``, and ``l = floor(log2 L)``
(8 to 21), every unmasked pair contributes ``c = 512 x P(s, M) x 2^(21 - l)``,
an exact integer in units of 2^-21 of at most 2^22, to

* the column sum of key ``j``, and
* the diagonal sum of offset ``o = p - j`` (0 to ``N - 1``).

Each sum is accumulated exactly and saturates at 2^28 - 1, and is stored as
its sum code.

Selection
---------

* Verticals: the ``min(NV, N)`` keys among 0 to ``N - 1`` with the largest
  column-sum codes. Among equal codes the lower key index wins.
* Slashes: offset 0, and the ``min(NS - 1, N - 1)`` offsets among 1 to
  ``N - 1`` with the largest diagonal-sum codes, ties to the lower offset.

The choice is exact, whatever the distribution of the sums.

With ``W = ceil(N / 16)`` words of sum codes, ``NV' = min(NV, N)`` and
``NS' = min(NS, N)``, the selection takes at most

    ``T_sel = 6 + S(NV') + S(NS' - 1)`` cycles, with ``S(0) = 0`` and
    ``S(m) = 21 W + 80 + m``.

Each search fixes its 16-bit threshold one bit at a time from the top, in 16
counting passes that read the ``W`` words at one a cycle and need 5 more cycles
to drain the comparators and decide, and a last pass that takes 5 cycles a
word and one more per winner. A search with nothing to choose (``NV`` = 0, or
``NS`` = 1 for the slashes) is skipped. In the bench's ``select`` run the
selection took exactly ``T_sel`` cycles in every case (6 at ``NV`` = 0 and
``NS`` = 1, 1,093 at ``N`` = 256 with 128 verticals and 128 slashes).

Merge and the key list
----------------------

Block ``b`` holds the query rows ``64b`` to ``t = min(64b + 63, N - 1)``. Its
key list is built by adding keys one at a time, each key only once, in this
order, until the list holds 256 keys or the candidates run out:

#. the verticals at or below ``t``, in ascending order;
#. for each slash offset ``o`` in ascending order (offset 0 first), the keys
   ``64b - o`` to ``t - o`` that are 0 or above, in ascending order.

The list is then used in ascending key order. Slot ``i`` of the list is its
``i``-th smallest key. Offset 0 always fits (at most 128 verticals come
before it), so the keys ``64b`` to ``t`` are always the last ``t - 64b + 1``
slots, and every query sees itself.

**Causal mask.** For query row ``x``, a listed key ``j`` is masked when
``j > x``. Only keys of the block's own rows can be masked.

Gathered attention
------------------

For each query row ``x`` of block ``b``, with list length ``K``, the slots are
taken in ascending order in groups of 16 (the last group may be shorter). The
row starts with ``M`` = minus infinity, ``S`` = 0 (18 bits, units of 2^-9) and
accumulators ``A[d]`` = 0 (36-bit signed, units of 2^-18) for the 128
dimensions. For each group:

#. ``G`` = the largest ``ceil(s)`` over the group's unmasked keys. A fully
   masked group changes nothing and contributes nothing.
#. ``M' = max(M, G)``, ``h = min(M' - M, 63)`` (``h`` = 0 while ``M`` is minus
   infinity).
#. ``S = floor(S / 2^h)`` and ``A[d] = floor(A[d] / 2^h)`` (an arithmetic shift).
#. For each key of the group in slot order: ``P = P(s, M')``,
   ``S = S + 512 x P`` and ``A[d] = A[d] + P x V[j][d]``, exact.
#. ``M = M'``

The result element ``d`` is the BF16 rounding of ``A[d] / S x 2^-9``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =====  ======================================================
port           dir    description
=============  =====  ======================================================
``clk``        in     core clock, 1.0625 GHz (941 ps)
``rst_n``      in     core reset, active low, synchronous after its synchronizer
``pclk``       in     APB clock, 200 MHz, asynchronous to ``clk``
``presetn``    in     APB reset, active low
=============  =====  ======================================================

Gather request and read return (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ================================================
port                   dir    description
=====================  =====  ================================================
``greq_valid``         out    a row request is offered
``greq_ready``         in     the memory takes it
``greq_addr[31:0]``    out    byte address of a 128-byte row
``rret_valid``         in     a returned row is offered
``rret_ready``         out    the engine takes it
``rret_data[1023:0]``  in     the row; element ``i`` in bits ``8i+7:8i``
=====================  =====  ================================================

Both are valid/ready interfaces: a transfer happens in a cycle where valid and
ready are both high, and a sender holds valid and its data until then. The
memory returns rows in request order, one return for each request.

Row ``r`` of the query, key or value matrix is at ``Q_BASE``, ``K_BASE`` or
``V_BASE`` plus ``128 x r``. The engine issues its requests in exactly this
order:

#. probe rows: query rows ``max(0, N - 64)`` to ``N - 1``;
#. pass 1: key rows 0 to ``N - 1``;
#. pass 2: key rows 0 to ``N - 1``;
#. for each block ``b`` in turn: its query rows ``64b`` to ``t``, then the key
   rows of its list in ascending order, then the value rows of its list in the
   same order.

At most ``LEAD`` requests are outstanding (issued and not yet returned) at any
time. A request is issued only when the place where its row will land is sure
to be free without waiting for the result stream: a query row only once the
row it replaces has been taken, and the next block's key and value rows only
once the current block's last query has started, with room for its result
reserved. So a returned row can wait on ``rret_ready`` while its landing place
is still read, but never on ``res_ready``. ``rret_ready`` is low whenever no
request is outstanding.

The longest wait is that of a block's first key row. Its request leaves only
once the previous block's last query has started, and its landing place frees
only when that query has read its ``m`` keys (at most 256) from all four
banks. With ``STEPS = 16 / LANES`` (see the tile ports), the query's bank 0
reads take one key every ``STEPS`` cycles from its first read on and never
stall once the query has started. Counting the bank skew and the landing
registers, ``rret_ready`` rises ``(m - 1) STEPS + 9`` cycles after the
query's first bank read. The list iterator offers the request seven cycles
after that read at the earliest, and it is taken a cycle later, so with a
round trip of one cycle the row is offered from the eighth cycle. A returned
row therefore waits at most ``(m - 1) STEPS + 1`` cycles with ``rret_valid``
high and ``rret_ready`` low, which is ``255 STEPS + 1`` for a full list (256
cycles at ``LANES`` = 16, 511 at ``LANES`` = 8). A longer round trip, a late
``greq_ready`` or a shorter list only shortens the wait. Stalls on
``res_ready`` and the queries held in the tiles can delay the last query's
start, but its request waits for that start as well, so they do not lengthen
the wait. The bench reaches the bound exactly and never exceeds it (run
trip-2, *Round trip at the memory port*). The other landing places free
within a few cycles (probe keys, and a block's query rows behind a four-cycle
access of the query-row RAM) or with the last query's value reads, which
trail its key reads by the softmax pipeline (value rows).

The return is registered at the port, so ``rret_ready`` reacts to a transfer
one cycle late and is set without knowing whether the current cycle transfers
a row. It is low in the two cycles after the last row of a segment (the probe
rows, the key rows of both passes, which form one segment, and each block's
query, key and value rows) and in the four cycles after a block's query row.
When it was high while such a row was the next to return and no row was
transferred, it is low for one cycle.
A request counts as outstanding for ``rret_ready`` from the cycle after it is
taken, so after a request that finds none outstanding ``rret_ready`` rises two
cycles after the transfer at the earliest.

The throughput of one key a cycle, and with it the block period of 17,200
cycles (33,600 at ``LANES`` = 8), holds when ``LEAD`` is 8 or more and the
memory returns one row a cycle with a round trip of at most ``LEAD`` cycles.
The round trip of a request runs from the edge at which the request is
transferred to the edge at which its return is transferred.

Block 0's first key request is offered (``greq_valid`` high) no later than the
latest of

* ``P + 42 + T_sel + T_merge``;
* three cycles after the return that brings the requests offered and not yet
  returned below ``LEAD``;
* six cycles after block 0's last query row is first offered;
* one cycle after the request before it was taken.

Here ``P`` is the largest ``R_k + 64 STEPS (2N - k)`` over the probe's key
rows, where ``k`` (0 to ``2N - 1``) counts the key requests of both passes in
order and ``R_k`` is the cycle in which row ``k`` returned. It is when the probe would end if every
key took its ``64 STEPS`` cycles as soon as it had landed.
``T_merge = 8 + 4 min(NV', 65) + 14 NS'`` bounds the build of block 0's list.
The merge spends four cycles on each vertical it reads, and it reads the first
vertical above ``t`` to stop, so it reads 65 when keys 0 to 63 are all
verticals. 42 cycles cover the pipeline from the last probe score to the sum
RAMs and from the finished list to the request. The gather counts a request
in its window from a cycle before it is offered until the cycle after its
return is accepted, so a freed place reaches the port three cycles after the
return. The key list is read only once the request order has passed block
0's last query row, and its first key is offered six cycles after that row.

Result stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ================================================
port                   dir    description
=====================  =====  ================================================
``res_valid``          out    a beat is offered
``res_ready``          in     the receiver takes it
``res_data[255:0]``    out    16 BF16 values; value ``k`` in bits ``16k+15:16k``
``res_last``           out    the job's last beat
=====================  =====  ================================================

Results leave in query order, ``N`` queries, eight beats each. Beat ``t`` of a
query carries dimensions ``16t`` to ``16t + 15``. ``res_last`` is high on beat
7 of query ``N - 1`` and low otherwise. ``res_valid`` and the beat are held
until taken. ``res_ready`` may be low for any time; the engine then stops
starting queries and nothing is lost.

APB (``pclk``)
~~~~~~~~~~~~~~

APB3 with ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and
``apb_pslverr``. Registers are 32 bits at word addresses. ``apb_pready`` is
high in the access phase except as stated under resets.

==========  ==============  ======  ==========  ==========================================
address     name            access  reset       fields
==========  ==============  ======  ==========  ==========================================
0x000       ``ID``          RO      0x56534101  identification
0x004       ``CTRL``        WO      0           bit 0 ``START``: write 1 to start a job
0x008       ``STATUS``      RO      0           bits 1:0 state: 0 idle, 1 busy, 3 done;
                                                bit 2 start pending
0x010       ``CHUNK_LEN``   RW      4096        bits 12:0 ``N``, 1 to 4,096
0x014       ``NUM_VERT``    RW      64          bits 7:0 ``NV``, 0 to 128
0x018       ``NUM_SLASH``   RW      64          bits 7:0 ``NS``, 1 to 128
0x01C       ``LEAD``        RW      128         bits 7:0, 1 to 255
0x020       ``Q_BASE``      RW      0           bits 31:7; bits 6:0 read 0
0x024       ``K_BASE``      RW      0           bits 31:7; bits 6:0 read 0
0x028       ``V_BASE``      RW      0           bits 31:7; bits 6:0 read 0
==========  ==============  ======  ==========  ==========================================

Unused field bits read 0. Bits 6:0 of a base register are ignored on a
write. An access completes with ``apb_pslverr`` high and
changes nothing when it

* reads or writes an address not in the table, or writes ``ID`` or ``STATUS``;
* writes a value outside its field's range (bits above the field must be 0);
* writes ``CTRL`` or a configuration register while the state is busy or a
  start is pending.

A write of ``CTRL`` with bit 0 low is accepted and does nothing. A read of
``CTRL`` returns 0 with ``apb_pslverr`` low.

**Status.** Writing ``START`` sets the start-pending bit. The core takes the
configuration as it stands and the state becomes busy, and the pending bit
clears when the ``pclk`` half sees the busy state. The state becomes done after the job's last beat has been
taken on the result stream, and stays done until the next start. The state
passes a register in the ``clk`` domain, a two-flop synchronizer and the
read's own setup phase, so a status read sees it at most five ``pclk`` cycles
and three ``clk`` cycles late, counted to the end of the read, and writes are
refused on the same view. The three state values change one bit at a time,
so a read never sees a value that was not held.

Resets
------

Each reset is synchronized in its own domain and into the other one. While
either reset is active, both halves of the configuration and status crossing
are idle. Each reset must be held low for at least 8 cycles of the slower
clock that it reaches (40 ns at the nominal ``pclk``).

``rst_n`` alone

* aborts the job. ``rst_n`` passes a two-flop synchronizer, so
  ``greq_valid``, ``rret_ready`` and ``res_valid`` can still be high, and
  transfer, at the two ``clk`` edges after the first edge at which the
  ``rst_n`` pin is low. From the next edge on they are low, also at power-up,
  through the reset and until the next job issues them. Beats not yet taken
  are dropped.
* The memory side of the gather port is reset with ``rst_n`` as well: no return
  is outstanding afterwards.
* The APB registers keep their values. ``STATUS`` reads idle, with no start
  pending, from five ``pclk`` cycles after ``rst_n`` falls, counted to the end
  of the read.
* A start that the core has not taken when ``rst_n`` falls is dropped.
* A write of ``CTRL`` while the ``pclk`` half still sees the core in reset
  (until about three ``pclk`` cycles after ``rst_n`` rises) is held with
  ``apb_pready`` low until that half has left the reset, and is then taken
  normally. A start written in the first cycle after the core leaves reset is
  therefore never lost.

``presetn`` alone

* returns the APB registers to their reset values, and clears a pending start
  that the core has not taken.
* ``apb_pready`` is low while the APB logic is in reset, up to three ``pclk``
  cycles after ``presetn`` rises, so an access in the first cycle after the
  reset waits.
* A running job carries on with the configuration it took. ``STATUS`` keeps
  showing the core's state, done included, because ``presetn`` does not reach
  the core or the state's synchronizer.

Both together return everything to its reset state.

No port accepts a transfer while the logic behind it is in reset: returns,
beats and APB accesses that meet a reset are refused as above.

Order and shared resources
--------------------------

* Requests, returns and results keep the orders given above in every case.
* A start write that meets a reset is either dropped or runs to completion;
  nothing in between is seen at the ports.
* A configuration write that meets a start is refused (pslverr) if the start
  is pending or busy when the write's access phase begins.

Test and scan
-------------

=====================  =====  ================================================
port                   dir    description
=====================  =====  ================================================
``scan_en``            in     shift enable
``scan_in[15:0]``      in     chain inputs
``scan_out[15:0]``     out    chain outputs
=====================  =====  ================================================

Chains 0 to 7 run through the eight tiles in chain order, chains 8 to 14 over
the top's ``clk`` flops and chain 15 over its ``pclk`` flops. ``scan_en`` is 0
in functional operation.

Tile ports
----------

``vsa_tile`` holds 16 of the 128 dimensions and is placed eight times. Tile
``t`` holds dimensions ``16t`` to ``16t + 15``, and in every 128-bit operand
element ``i`` (bits ``8i+7:8i``) is dimension ``16t + i``. It has ``LANES``
lanes (16, or 8 at half rate). With ``STEPS = 16 / LANES``, a tile takes a new
stream operand or value row at most once every ``STEPS`` cycles, and the top
holds each operand for ``STEPS`` cycles.

==============================  =====  ===========================================
port                            dir    description
==============================  =====  ===========================================
``clk``                         in     clock
``rst_n``                       in     synchronous reset, registered once inside
``chain_in_valid``              in     score chain from the previous tile
``chain_in_sum[43:0]``          in
``chain_out_valid``             out    score chain to the next tile (registered)
``chain_out_sum[43:0]``         out
``opnd_held_load``              in     load ``opnd_held_data`` into the shadow register
``opnd_held_swap``              in     move the shadow register into the held operand
``opnd_held_data[127:0]``       in
``opnd_stream_valid``           in     a stream operand to score against the held one
``opnd_stream_data[127:0]``     in
``pv_valid``                    in     a probability and value row to accumulate
``pv_first``                    in     first update of a query
``pv_last``                     in     last update of a query
``pv_shift[5:0]``               in     right shift of the accumulators before this update
``pv_p[7:0]``                   in     probability, E4M3
``pv_v[127:0]``                 in     value row, E4M3
``norm_valid``                  in     running sum of the oldest finished query
``norm_sum[17:0]``              in
``out_valid``                   out    a result beat is offered
``out_ready``                   in     the top takes it
``out_data[31:0]``              out    two BF16 values
``scan_en``                     in     shift enable
``scan_in[7:0]``                in     chain inputs (west edge)
``scan_out[7:0]``               out    chain outputs (east edge)
==============================  =====  ===========================================

Every functional input but ``chain_in_*`` is registered at the tile edge.

**Score chain.** When ``opnd_stream_valid`` is high at the port in cycle
``c``, the tile's 16 products of stream and held elements are summed exactly
(41-bit local sum, units of 2^-18). ``chain_in_sum`` must carry the partial
score for the same operand in cycle ``c + D - 1``, where ``D = 4 + STEPS``.
The tile adds the two and ``chain_out_sum`` carries the total in cycle
``c + D``. ``chain_out_valid`` in cycle ``c + D`` is ``chain_in_valid`` of
cycle ``c + D - 1`` and the stream operand's valid together. So tile ``t+1``
takes its operand one cycle after tile ``t``, and the score of an operand
given to tile 0 in cycle ``c`` leaves tile 7 in cycle ``c + 7 + D``.

**Held operand.** ``opnd_held_load`` writes the shadow register.
``opnd_held_swap`` copies it into the held operand, which the stream operand
at the port in the same cycle and all later ones are scored against.

**Accumulation.** An update at the port in cycle ``c`` with ``pv_valid`` does
``A[d] = floor(A[d] / 2^pv_shift) + P x V[d]`` for the 16 dimensions, or
``A[d] = P x V[d]`` with ``pv_first``. With ``pv_last`` the accumulators of
that query are finished and are moved to the divider. ``norm_valid`` gives the
running sum ``S`` of the oldest finished query that has none yet. It may come
in the cycle of ``pv_last`` or later.

**Results.** The divider produces the 16 BF16 values of a finished query in
dimension order and offers them as eight beats on ``out_*``, valid/ready;
beat ``k`` carries dimension ``2k`` in bits 15:0 and ``2k + 1`` in bits
31:16. The tile holds at most two finished queries, one in the divider and
one in the output buffer. The top must not give a third ``pv_last`` until
the first of them has left on ``out_*``. The first beat is offered at most
``DIV_CYCLES`` = 240 cycles after both ``pv_last`` and ``norm_valid`` of a
query have been given and the output buffer is free.

**Reset.** ``rst_n`` is registered once inside the tile, so
``chain_out_valid`` and ``out_valid`` are low from the second cycle in which
``rst_n`` is low, and the tile then holds no finished query. Inputs are taken
again from the second cycle in which ``rst_n`` is high.

**Half rate.** With ``LANES`` = 8, ``opnd_stream_valid`` and ``pv_valid`` are
high in the first of the two cycles of an operand only, and
``opnd_held_swap`` is never given in the second.
