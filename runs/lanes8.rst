The design at eight lanes (lanes-8)
===================================

``LANES`` = 8 is the accepted half-rate size of the tile: each tile takes a
key every two cycles, and the plan gives the block period as
64 x 512 + 512 + 54 = 33,334 cycles against 33,600. We built the design at
that size once to see that it still works and what it costs, without changing
the default build, which stays at 16 lanes.

``make sim-lanes8`` writes a copy of the package with only ``LANES`` changed
to ``build/lanes8/vsa_pkg.sv``, builds the top-level testbench with it
(Verilator, the same sources as the default bench) and runs every test that
the design description lists for the bench, at 941 ps. ``make synth-lanes8``
synthesizes the tile and the top from the same copy with ``flow/synth.tcl``
and the Makefile's settings, into ``build/lanes8/``. No layout was made at
8 lanes, and the tile's own unit bench was not run at 8 lanes.

Bench
-----

The first run (lanes-8) passed ten of the twelve runs. The block period met
its limit, and ``select`` and ``rst_apb`` stopped on a wait of the testbench::

   select       BENCH FAIL 1 errors
   rst_apb      BENCH FAIL 1 errors
   FAIL  select: BENCH FAIL case fine_diag stopped at request 2208, waiting for 2504 (909333795)
   FAIL  rst_apb: BENCH FAIL case basic stopped at request 384, waiting for 392 (19107999)
   lanes8: 10 of 12 bench runs passed, 2 failed

The bench gave up when a request that it waited for had not come within a
fixed 20,000 cycles (``wait_requests``, and ``follow_requests`` counted from
the last request). In ``rst_apb`` the wait covers both probe passes of case
``basic`` (N = 128), and in ``select`` (case ``fine_diag``) the longest gap
between requests is the end of pass 2 with the selection and the first merge.
Both spans scale with the key rate. With the limit raised in a copy of the
bench they measured:

===================================  ===========  ==========
span                                 16 lanes     8 lanes
===================================  ===========  ==========
``rst_apb``, start to request 392    17,186       33,573
``fine_diag``, gap after request     17,941       34,452
2,208
===================================  ===========  ==========

Fix
~~~

The waits are watchdogs of the testbench, so we now derive them from the
interface document for each case. A probe key takes ``64 STEPS`` cycles
(``STEPS = 16 / LANES``), and after the probe block 0's first key request
follows within 42 cycles plus ``T_sel`` and ``T_merge``. A wait for a request
therefore allows

    ``64 STEPS x keys + 42 + T_sel + T_merge + round trip + 1,000``

cycles. ``wait_requests`` counts every probe key (``2N``), because it may
start with the job. ``follow_requests`` counts from the last request, behind
which the K buffers stage at most 256 keys, so it takes ``min(2N, 256)``
keys. The last 1,000 cycles cover the start's crossing, the pipeline and the
port stalls. The job limit of ``finish_job`` scales its probe term by
``STEPS`` in the same way. The bench takes ``LANES`` from ``+lanes`` (16 when
absent, a run with any other value than 8 or 16 fails), and ``make
sim-lanes8`` passes ``+lanes=8``. The checks of results are unchanged.

The rerun also met the interface's bound on block 0's first key request,
which counted 64 cycles for every probe key. Every full job then failed at
8 lanes (``basic``: "offered 17067 cycles after the probe, due by 751"). The
bound now counts ``64 STEPS`` cycles a key in the interface document and in
the bench, which changes nothing at 16 lanes.

Spans as measured in lanes-8, against the new waits:

==================================  ===========  ==========  ==========  ==========
span                                16 lanes     wait        8 lanes     wait
==================================  ===========  ==========  ==========  ==========
``rst_apb``, start to request 392   17,186       18,159      33,573      34,543
``fine_diag``, gap after 2,208      17,941       18,938      34,452      35,322
==================================  ===========  ==========  ==========  ==========

The old wait was 20,000 cycles at both sizes. A design that stops issuing
requests is still caught about 1,000 cycles after the bound. Run without
``+lanes=8``, the half-rate build fails ``rst_apb`` on the 16-lane wait and
on the first-request bound, and ``+lanes=4`` fails at once::

   BENCH FAIL case basic stopped at request 384, waiting for 392 (17373777)
   BENCH FAIL case basic: block 0's first key request offered 17067 cycles after the probe, due by 751 (59498837)
   BENCH FAIL +lanes=4, the tile has 16 or 8 lanes (0)

Block 0's first key request keeps the same margin at both sizes (683 cycles after the probe
against 751 in case ``basic``, 169 against 176 in ``short_1``).

Rerun (lanes-8b)
~~~~~~~~~~~~~~~~

``make sim-lanes8`` now passes every run, and the block period meets its
limit::

   select       BENCH PASS
   rst_apb      BENCH PASS
   long         BENCH PASS
   FIGURE probe_cycles 100656
   FIGURE block_cycles 33292
   PASS  block period 33292 cycles, limit 33600
   lanes8: 12 of 12 bench runs passed, 0 failed

The 16-lane bench in sign-off (``signoff run signoff/vsa_top.toml --only
lock,design,bench``) passes on the same sources::

   PASS  bench        16 of 16 items passed, 53 s
   figures: bench_probe_cycles=51504 bench_block_cycles=16909

========================  ===========  ==========  ===============
figure                    16 lanes     8 lanes     limit
========================  ===========  ==========  ===============
``bench_block_cycles``    16,909       33,292      17,200 / 33,600
``probe_cycles``, N 384   51,504       100,656     reported
workload job length                    254,922
========================  ===========  ==========  ===============

At 8 lanes the period is 42 cycles under the plan's 33,334 and 308 cycles
under its limit. The probe doubles, as the plan expects (2 x 128 x N cycles).
The sources of lanes-8b hold the selection-time check, which lanes-8 did not
yet have, and its figures are 2 cycles longer than those of lanes-8
(33,290 and 100,654).

Note that the bench's idle watchdog (no transfer on any port for 50,000
cycles) stays fixed. The longest quiet span that the interface allows is the
probe's last 256 keys with the selection and merge, which at 8 lanes and the
largest configuration (N = 4,096, NV = NS = 128) is about 45,000 cycles.
No run reaches that configuration.

Synthesis
---------

Counts are Yosys's ``stat`` totals, buffers included. The top's count holds
its 15 SRAMs and the eight tile instances as one cell each. The 16-lane
counts were synthesized again on the same sources and repeat synth-1
exactly::

   vsa_tile:
       20797 2.74E+03 cells
      Chip area for module '\vsa_tile': 2736.184860
   vsa_top:
       52343  7.4E+03 cells
      Chip area for module '\vsa_top': 7403.607360

====================================  ===========  ==========  ================
level                                 16 lanes     8 lanes     estimate
====================================  ===========  ==========  ================
``vsa_tile``                          31,385       20,797      28,000
``vsa_tile`` flops and clock gates    4,259        3,592
``vsa_tile`` cell area (um2)          3,931        2,736
``vsa_top``, own logic                51,032       52,343      16,000
``vsa_top`` flops and clock gates     14,658       15,286
top with eight tiles                  302,104      218,711     about 240,000
====================================  ===========  ==========  ================

The total counts the top without its eight tile instances plus eight tiles.
The tile loses a third of its cells, the QK and P·V lanes being half as many.
The top gains 1,311 cells at 8 lanes, mostly the score buffer's delay line,
which is 15 x ``STEPS`` + 3 stages of 40 bits (33 stages instead of 18,
600 flops). Synth-1 recorded 20,340 cells for the tile at 8 lanes from a
build that was not kept. This run gives 20,797 from the current sources.

What was not run
----------------

* No floorplan, placement or timing at 8 lanes. The synthesized netlists were
  not timed.
* The tile's unit bench, the coverage and mutant runs of sign-off, and the
  reset and scan checks were run at 16 lanes only.
* After the change of the waits, the 16-lane bench was run in sign-off
  (lock, design and bench only). Its mutants, coverage and gate-level runs
  were not repeated, and the spans of ``rst_apb`` and ``fine_diag`` were not
  measured again.
