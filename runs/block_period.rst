Block period of the sustained workload
======================================

The first complete top level passed every bench run but missed the block
period. The workload run (``+test=workload``, case ``workload``, 120-cycle
round trip) printed::

   FIGURE block_cycles 18271

against the limit of 17,200. Changing the memory round trip from 1 to 200
cycles moved it by less than 250 cycles, so memory latency was not the
cause. A block of 64 queries with 256 keys took about 285 cycles a query
instead of 256.

Diagnosis
---------

A query may start only while fewer than two started queries have not yet
left the tiles, because a tile holds at most two finished queries. The result
collection took the tiles one at a time, eight 32-bit beats each, so a query
left the tiles 64 cycles after its first beat. From its start, a query then
needed about 548 cycles to leave (256 keys, 30 cycles to the last P·V update,
185 cycles of division and 72 of collection), which with two credits gives
274 cycles a query. Raising the credit to three corrupted results, because
in blocks with short lists a third query finished while two were still held.

Fix
---

``vsa_result`` now gives every tile its own 256-bit assembly register, so all
eight tiles hand over a query in eight cycles. The stream still leaves in tile
order through one output register. A query counts as taken when every tile
has handed it over, which a tile can do at most one query ahead of the
slowest tile.

========================  =======  =======
figure                    before   after
========================  =======  =======
``bench_block_cycles``    18,271   16,907
result collection cells   1,121    about 3,400 (estimate from the flop count)
========================  =======  =======

The change costs 1,792 flops at the top, which is part of why the top's own
logic is over its size estimate (see *Runs*). All twelve bench runs pass after
it, and the unit bench of ``vsa_result`` passes on three seeds.

Return port registered
----------------------

Route-4 missed setup by 258 ps at SS on the path from ``rret_valid`` (500 ps
of input delay, south edge) through the return handshake to the enable of
the gather's landing clock gate, which the clock stage had cloned across the
band. ``vsa_gather`` now registers the handshake and takes ``land_data`` on a
gate enabled by the registered ``rret_ready``, and its own logic acts on a
row one cycle after the port takes it. K and V rows still reach the buffers
in the same cycle as before. ``rret_ready`` reacts a cycle later, so it now
drops for two cycles at the end of a segment (one before) and for four after
a query row (three before).

We measured the figures again in the bench of ``signoff run --only
lock,design,bench`` (16 of 16 items passed) and with ``make check-latency``.

==========================  =======  =======
figure                      route-4  after
==========================  =======  =======
``bench_block_cycles``      16,907   16,909
``bench_probe_cycles``      51,502   51,504
K read to score buffer      17       17
==========================  =======  =======

The two extra cycles come from the longer drop of ``rret_ready`` at segment
ends.

The top was synthesized again with ``make top-synth`` (run synth-2), and the
parent RTL with the same script for comparison. ``kbuf_we``, ``vbuf_we`` and
``land_addr`` are now decoded instead of registered, so the flops go down by
nine.

=================================  ========  ========
``vsa_top`` synthesis              before    synth-2
=================================  ========  ========
cells (Yosys ``stat``)             51,032    51,077
without buffers and ties           48,106    48,205
flops                              14,518    14,509
=================================  ========  ========

The changed path has not been placed or routed yet, so its slack is not
known. ``make check-landing`` holds every returned row to a single write
with the data the port took (five bench runs), and fails on the patch
``tests/cases/checks/landing_query_overwrite.patch``, which leaves
``rret_ready`` high after a query row.

Request port registered
-----------------------

After the clock stage of route-5 the ten worst setup paths of the top
(-159.3 ps at SS) started at ``greq_ready`` (420 ps of input delay, south
edge) and ended at ``u_gather.skid_addr[*]`` and ``u_gather.outstanding[*]``.
The request handshake fed the skid entry's write enable and the 9-bit count
of outstanding requests, and through that count the next ``rret_ready``.

``greq_ready`` now reaches only the port registers (``greq_valid`` and the
``greq_addr`` load), the skid's valid bit and a registered handshake
(``taken``), each through a gate or two. The skid address is written on every
push, because a push always finds the skid empty. The outstanding count, which
only decides whether ``rret_ready`` may rise, takes a request one cycle after
it left the port. The request window (``LEAD``) already counted pushed
requests, including the two that the port and the skid can hold, so it needs
no extra margin for that cycle. At the request pins nothing changes, and
``rret_ready`` can rise one cycle later after a request that found none
outstanding, which only a memory that offers the row in the cycle after the
request can see. The bench's memory offers a row at least four cycles after its
request.

We measured the figures again with ``signoff run --only lock,design,bench``
(16 of 16 items passed) and ``make check-latency``, and synthesized the top
with ``make top-synth`` (run synth-3). The parent RTL, synthesized again with
the same script, gave synth-2's 51,077 cells exactly.

==========================  =======  =======
figure                      synth-2  synth-3
==========================  =======  =======
``bench_block_cycles``      16,909   16,909
``bench_probe_cycles``      51,504   51,504
K read to score buffer      17       17
cells (Yosys ``stat``)      51,077   51,148
without buffers and ties    48,205   48,270
flops                       14,509   14,510
==========================  =======  =======

The new flop is ``taken``. The changed paths have not been placed or routed,
so their routed slack is not known yet. We read both synthesized netlists into
OpenSTA with the top's SDC in ``func`` mode (ideal clocks, no wires) and
reported every path from ``greq_ready``. Before the change it reached 62
flops, the worst at ``u_gather.outstanding[7]`` with 11.6 ps of slack. Now it
reaches 28 (25 ``greq_addr`` bits, ``greq_valid``, ``skid_valid`` and
``taken``), the worst through a NOR2, two buffers, an inverter and an OAI21::

   greq_addr[10]_reg/D (DFFHQNx1_ASAP7_75t_L)  902.99  635.64  267.35 (MET)

``make check-requests`` binds a monitor into ``vsa_gather`` that compares
every request taken at the port with the walk's pushes in order, so a lost,
duplicated or reordered request fails. It also holds the port to the valid/ready rules, at most
``LEAD`` requests outstanding at the pins, and the skid entry to the cycle
after a refused request. It passed on five bench runs (gaps, short,
lead_small, rst_core, res_stall) and fails on
``tests/cases/checks/requests_skid_late_clear.patch``, where the skid entry is
cleared from the registered handshake and its request leaves the port twice.

``signoff run --only mutants`` on the top (synth-3 netlist, two cores,
1,023 s) caught 30 of 30 mutants of the whole draw and 19 of 20 of the
control draw. The survivor is ``u_sequencer.probe_go`` inverted, which
``make check-probe-go`` proves equivalent, as before.

``make sim-lanes8`` passed 12 of 12 bench runs at ``LANES`` = 8 with a block
period of 33,292 cycles, as in lanes-8b.
