Round trip at the memory port (trip-1 and trip-2)
=================================================

The integration notes promised a block period within 17,200 cycles whenever
the memory returns one row a cycle with a round trip of at most ``LEAD``
cycles. The gather counts a request as returned one cycle after its return
is transferred, and the return is registered at the port, so the real bound
could lie a few cycles below ``LEAD``. No bench run had a round trip of
exactly ``LEAD``. Run trip-1 measured it on the RTL of f0815f6 (synth-3)
with the bench of 76b7ca2.

Round trip
----------

*Interface and behaviour* gave no definition, and the integration notes
counted "from a request to the transfer of its return at the port". We now
count it from the clock edge at which the memory takes the request
(``greq_valid`` and ``greq_ready`` high) to the edge at which its return is
transferred (``rret_valid`` and ``rret_ready`` high), in the interface, the
integration notes and the bench.

The bench's memory model takes a request at edge ``c`` and raises
``rret_valid`` for it at the first edge at or after ``c + latency``, so the
row can be transferred at ``c + latency + 1``. A ``+latency=L`` run therefore
has a round trip of ``L + 1`` while ``rret_ready`` is high, and longer for a
row that waits on it. The bench now prints the shortest and longest round
trip of the job, and the shortest is the memory's own. The sustained run
(latency 120) printed::

   round trip 121 to 376 cycles
   FIGURE block_cycles 16909

So the existing run is at ``LEAD`` - 7, not ``LEAD`` - 8. The longest round
trips are query rows that wait for their landing place.

Block period against the round trip
-----------------------------------

Each point is the ``workload`` run (case ``workload``, N = 384, ``LEAD`` =
128, no stalls) with ``+latency`` set to the round trip less one. The period
is taken between the first beats of blocks 4 and 5, which hold full lists,
so the job must run through the probe of 384 keys first. A job takes
141,055 to 141,234 cycles and about 1.5 s, and no shorter run gives a
period at steady state. Every run ended with ``BENCH PASS``, so every result
beat matched the reference model.

==========  =============  ==========  ============  ============
round trip  from ``LEAD``  latency     block period  probe cycles
==========  =============  ==========  ============  ============
64                                63   16,909        51,447
120         -8                   119   16,909        51,503
121         -7                   120   16,909        51,504
122         -6                   121   16,909        51,505
123         -5                   122   16,910        51,506
124         -4                   123   16,911        51,507
125         -3                   124   16,912        51,508
126         -2                   125   16,914        51,509
127         -1                   126   16,916        51,510
128         0                    127   16,918        51,511
130         +2                   129   16,922        51,513
136         +8                   135   16,940        51,519
==========  =============  ==========  ============  ============

The period is flat up to ``LEAD`` - 6 and then grows by one to three cycles
for each cycle of round trip, 9 cycles at ``LEAD`` and 31 at ``LEAD`` + 8.
It stays 282 cycles inside the limit at ``LEAD`` and 260 at ``LEAD`` + 8.
A request holds its place in the gather's window from its push until a cycle
after its return, so near ``LEAD`` the window paces the next block's key and
value requests. We did not trace which requests wait, cycle by cycle, so the
exact knee at ``LEAD`` - 6 is measured, not derived. The probe grows by one
cycle for each cycle of round trip throughout, as its first rows wait for
the memory.

Regression
----------

The bench has twelve runs, the most that sign-off accepts, so the new job
ends the ``gaps`` run rather than standing alone. It loads case
``workload``, sets the memory to a latency of ``LEAD`` - 1 with no stalls,
and fails when the shortest round trip of the job is not ``LEAD`` or the
block period exceeds 17,200 cycles (33,600 with ``+lanes=8``), both limits
of the requirements. ``+test=round_trip`` runs the job alone. The
``workload`` run, whose figure sign-off reads, is unchanged.

``signoff run signoff/vsa_top.toml --only lock,design,bench``::

   PASS  bench        16 of 16 items passed, 49 s
   figures: bench_probe_cycles=51504 bench_block_cycles=16909

and in its ``gaps`` log::

   round trip 128 to 382 cycles
   block period 16918 cycles at a round trip of LEAD = 128, limit 17200
   BENCH PASS

``make sim-lanes8`` passed 12 of 12 runs, the ``gaps`` log reading::

   block period 33301 cycles at a round trip of LEAD = 128, limit 33600

``make check-round-trip-fault`` builds the bench on a copy of the RTL in
which the request window is half of ``LEAD``
(``tests/cases/checks/round_trip_half_window.patch``). The data still
matches, and the job fails on its period alone::

   round trip 128 to 374 cycles
   BENCH FAIL block period 17376 cycles at a round trip of LEAD = 128, limit 17200 (135113837)
   fault round_trip_half_window: caught

The fault took 3 minutes, nearly all of it the Verilator build.

Small ``LEAD``
--------------

*Interface and behaviour* allows ``LEAD`` from 1 to 255 and makes the same
promise for each. We ran ``+test=round_trip`` on copies of case ``workload``
with only ``LEAD`` changed in ``cfg.hex``, made in the build folder and not
kept (the expected data does not depend on ``LEAD``):

========  ==========  ============  =======
``LEAD``  round trip  block period  verdict
========  ==========  ============  =======
1         2           18,952        fail
2         2           17,674        fail
4         4           17,290        fail
8         8           17,098        pass
16        16          17,002        pass
32        32          16,954        pass
64        64          16,930        pass
========  ==========  ============  =======

At ``LEAD`` 4 and below the promise is missed. At ``LEAD`` = 1 the round trip
cannot be 1, because ``rret_ready`` rises two cycles after a request that
finds none outstanding, as the interface states, and the job also failed
on the round-trip check. The integration notes now ask for ``LEAD`` of 8 or
more, and the README lists the miss.

What was not run
----------------

* No round trip other than ``LEAD`` with ``LEAD`` below 128, and no
  ``LEAD`` between 4 and 8.
* No run with gaps in the returns or ``greq_ready`` stalls near ``LEAD``.
* The sign-off's coverage, mutant and gate-level runs, and the tile's bench
  (which runs the same twelve runs), were not repeated with the new job.
* Nothing was synthesized, placed or timed. The RTL is unchanged.

Trip-2: small ``LEAD`` on both builds, and the port's waits
-----------------------------------------------------------

Trip-2 ran the bench of commit c55475f on its RTL. It fills the gaps of
trip-1 (``LEAD`` 5 to 7, and ``LANES`` = 8), checks the interface's bound on block 0's first key request in the three
cases where it was in doubt, and measures how long a returned row waits on
``rret_ready``.

The 16-lane bench was built with the Verilator command of ``make
sim-lanes8`` on ``rtl/``, and the 8-lane bench with ``make
build/lanes8/obj/Vvsa_tb``. Each ``LEAD`` ran ``+test=round_trip`` on a copy
of case ``workload`` (N = 384, NV = NS = 128) with only ``LEAD`` changed in
``cfg.hex``, made in the build folder and not kept::

   Vvsa_tb +test=round_trip +cases=build/trip2/lead5 +period_ns=0.941
   round trip 5 to 257 cycles
   BENCH FAIL block period 17219 cycles at a round trip of LEAD = 5, limit 17200 (134223837)

   Vvsa_tb +test=round_trip +lanes=8 +cases=build/trip2/lead6 +period_ns=0.941
   round trip 6 to 512 cycles
   block period 33547 cycles at a round trip of LEAD = 6, limit 33600

========  ==========  ===============  ===============
``LEAD``  round trip  16 lanes         8 lanes
========  ==========  ===============  ===============
1         2           18,952 (fail)    35,335 (fail)
2         2           17,674 (fail)    34,057 (fail)
4         4           17,290 (fail)    33,673 (fail)
5         5           17,219 (fail)    33,602 (fail)
6         6           17,164           33,547
7         7           17,128           33,511
8         8           17,098           33,481
128       128         16,918           33,301
========  ==========  ===============  ===============

The 16-lane figures at 1, 2, 4, 8 and 128 repeat trip-1's. The limit is
missed at ``LEAD`` of 5 or less on both builds and met from 6 up, with 36
cycles to spare at 6 and 102 at 8 (53 and 119 at 8 lanes). At ``LEAD`` = 1
both jobs also fail the round-trip check, as in trip-1. Every job's data
matched the reference model.

Block 0's first key request
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's check of this bound still counts two cycles after the freeing
return, four cycles for each of at most 64 verticals, and no term for
block 0's last query row. We wrote three small jobs with the builder and
the model of ``model/gen_cases.py`` into the build folder (as folder
``workload``, not kept) and ran ``+test=workload +cases=DIR +latency=L``,
which gives a fixed round trip of ``L + 1`` with no stalls:

* A: N = 16, NV = 2, NS = 1, ``LEAD`` = 1, latency 47.
* B: the same job with ``LEAD`` = 3, latency 150.
* C: N = 130, NV = 128, NS = 1, ``LEAD`` = 255, latency 1, once with keys
  0 to 63 all among the verticals (seed 215) and once with 63 of them
  (seed 202).

======  ========  ====================================  ====================================
case    lanes     printed                               against the interface's bound
======  ========  ====================================  ====================================
A       16        offered 373 cycles after the probe,   the window term, three cycles after
                  due by 372                            the return
B       16        offered 249, due by 247               six cycles after block 0's last
                                                        query row was offered
C, 64   16 and 8  offered 725, due by 723               ``T_merge`` with 65 verticals read
C, 63   16 and 8  721, due by 723                       within the bound
A, B    8         174, due by 181                       the probe term binds
======  ========  ====================================  ====================================

Each job ran to its end with every beat matching the model. The runs end in
``BENCH FAIL`` also because the ``workload`` run needs six blocks. The bench
prints its cycles from the end of the probe term, so the runs confirm the
differences and not the absolute edges. The interface now gives the bound
with all four terms.

Waits on ``rret_ready``
~~~~~~~~~~~~~~~~~~~~~~~

The bench fails a return that waits 2,000 cycles and prints nothing shorter.
A copy of ``vsa_tb_memory`` in the build folder, not kept, also printed the
longest run of cycles with ``rret_valid`` high and ``rret_ready`` low and the
row that ended it. It ran the twelve bench runs on both builds, the table
above, and the runs ``workload``, ``gaps``, ``select``, ``short``,
``masked``, ``rst_apb``, ``res_stall`` and ``lead_small`` at 16 lanes with
seeds 1 to 3 and latencies of 1, 5, 60, 200 and the run's own (120 more
runs, all passed)::

   +test=round_trip, LEAD = 1, 16 lanes
   WAIT longest 256 cycles, request 2432, memory row 384 (chunk 384), cycle 112328
   +test=round_trip, LEAD = 1, 8 lanes
   WAIT longest 511 cycles, request 2432, memory row 384 (chunk 384), cycle 193468

The longest wait of every run was a block's first key row (request 2432 is
block 4's). The ``round_trip`` job at ``LEAD`` = 1 sets the memory's latency
to 0, so the row is offered in the cycle after its request is taken, which is
a round trip of 1 for that row. Its shortest round trip prints as 2 only
because ``rret_ready`` rises two cycles after a request that finds none
outstanding. The interface first gave 255 ``STEPS`` + 2 cycles, counting the
row as offered when its request was.

Waits under stalls, other lists and every ``LEAD``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound was then derived again from the landing rules (*Interface and
behaviour*, gather port) and tested against runs meant to stretch it: stalls
on ``res_ready`` and ``greq_ready``, gaps in the returns, long and varied
round trips, ``LEAD`` from 1 to 255, and lists from 1 to 256 keys. The copy
of ``vsa_tb_memory`` printed every wait of 200 cycles or more with its row,
the cycle at which its request was taken and the start of the last key
stream (``u_band.start``), and the longest wait by row kind. A copy of
``vsa_tb`` took ``+lead``, ``+mem_ready``, ``+gap`` and ``+res_ready`` to
override the case's ``LEAD``, the percentage of cycles with ``greq_ready``
high, the percentage of gaps in the returns and the percentage of cycles
with ``res_ready`` high. Both copies and the
benches built from them stayed in the build folder. The jobs were the
bench's cases and six more written with ``model/gen_cases.py`` (``N`` = 65,
129, 512, 640, 1,024 and 4,096, ``NV`` 0 or 128, ``NS`` 1 or 128)::

   Vvsa_tb +test=round_trip +cases=DIR +lead=L +period_ns=0.941 +wait_print=200
   Vvsa_tb +test=workload +cases=DIR +lead=L +latency=T +res_ready=R +mem_ready=M +gap=G +seed=S ...

   +test=round_trip, LEAD = 1, 16 lanes
   WAIT 256 cycles, request 2432, K row 0, taken 112071, offered 112072, ended 112328, started 256 at begin,
     256 at end, ..., return block 4, last stream start 112062 len 256
   +test=workload, N = 1024, LEAD = 128, latency 1, res_ready 30%, greq_ready 70%, gaps 20%, 16 lanes
   WAIT 255 cycles, request 8838, K row 0, taken 342502, offered 342504, ended 342759, started 832 at begin, ...
   +test=workload, latency 128, 8 lanes
   WAIT 383 cycles, request 2432, K row 0, taken 187885, offered 188014, ended 188397, started 256 at begin, ...

======================================  ========  ========  ========  ========
runs                                    runs at   runs at   longest   longest
                                        16 lanes  8 lanes   at 16     at 8
======================================  ========  ========  ========  ========
the twelve bench runs, seeds 1 and 2    24        24        203       429
``round_trip``, ``LEAD`` 1 to 16, 32    31        31        256       511
to 240 by 16, and 255
``workload``, cases, stalls, ``LEAD``   250       70        255       510
and latency drawn at random
``round_trip`` repeated, ``N`` = 4,096  2         7         256       511
and latency 128 at 8 lanes
======================================  ========  ========  ========  ========

In all 439 runs every wait of 200 cycles or more (229 at 16 lanes, 425 at 8)
was a block's first key row, and it ended exactly ``(m - 1) STEPS + 10``
cycles after the previous block's last query read its first key, with ``m``
that query's list length. The request was never taken earlier than eight
cycles after that read. So the query's key reads were never slowed by
``res_ready``, by the queries held in the tiles or by the other queries, and
the wait is at most ``(m - 1) STEPS + 2`` less the round trip. With ``LEAD`` = 128 it
is 129 cycles at 16 lanes and 384 at 8 lanes, and 383 at 8 lanes with a
round trip of 129. No run waited longer than 256 cycles at 16 lanes or 511
at 8 lanes, the bound that the interface now gives. The other rows waited at
most 4 cycles (query rows) and 32 (value rows, at 8 lanes in ``short``).

The runs that did not end in ``BENCH PASS`` failed only the bench's own
limits, and every beat they returned matched the model:

* ``workload`` on a case with fewer than six blocks, or without full lists
  in blocks 4 and 5, cannot print the block period;
* ``round_trip`` misses the block period at ``LEAD`` of 5 or less, as above;
* 65 jobs with ``res_ready`` high 1% of the time, or a round trip of 37 or
  more times ``LEAD``, ran past the bench's job limit;
* 11 jobs failed the bench's check of block 0's first key request by one or
  two cycles, which the interface's bound allows (*Top-level testbench*).

What was not run
~~~~~~~~~~~~~~~~

* The block period was not measured at ``LEAD`` 9 to 127 other than in the
  wait runs above, which did not check it against its limit.
* The bound on block 0's first key request was checked in the five jobs
  above and in the bench's own cases only.
* The wait runs drew ``LEAD``, latencies, stalls and cases at random from
  small sets, and 31 of the 255 values of ``LEAD`` ran with a round trip of
  exactly ``LEAD``. No ``clk`` stop, no reset within a wait, and no jobs
  stopped by ``rst_n`` other than the bench's own were run. The bound rests
  on the landing rules as read from the RTL and on these runs, not on a
  proof.
* The reset and ``STATUS`` timing in *Interface and behaviour* is derived
  from the RTL. The bench checks the core ports from the fourth ``clk`` edge
  of a reset, and nothing was measured beyond that.
* Nothing was synthesized, placed or timed. The RTL and the bench are
  unchanged.
