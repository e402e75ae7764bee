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

Ten of the twelve runs pass and the block period meets its limit::

   workload     BENCH PASS
   select       BENCH FAIL 1 errors
   rst_apb      BENCH FAIL 1 errors
   FAIL  select: BENCH FAIL case fine_diag stopped at request 2208, waiting for 2504 (909333795)
   FAIL  rst_apb: BENCH FAIL case basic stopped at request 384, waiting for 392 (19107999)
   FIGURE probe_cycles 100654
   FIGURE block_cycles 33290
   PASS  block period 33290 cycles, limit 33600
   lanes8: 10 of 12 bench runs passed, 2 failed

========================  ===========  ==========  ========
figure                    16 lanes     8 lanes     limit
========================  ===========  ==========  ========
``bench_block_cycles``    16,907       33,290      17,200 / 33,600
``probe_cycles``, N 384   51,502       100,654     reported
workload job length       141,046      254,909
========================  ===========  ==========  ========

The 16-lane figures come from the default bench on the same sources. At
8 lanes the period is 44 cycles under the plan's 33,334 and 310 cycles under
its limit. The probe doubles, as the plan expects (2 x 128 x N cycles).

Both failures are waits of the testbench, not wrong results. The bench gives
up when a request it waits for has not come within 20,000 cycles
(``wait_requests``, and ``follow_requests`` counted from the last request).
In ``rst_apb`` the wait covers both probe passes of case ``basic``
(N = 128), and in ``select`` (case ``fine_diag``) the longest gap between
requests is the end of pass 2 with the selection and the first merge. Both
spans scale with the key rate. We reran the two tests from a copy of the
bench in the build folder with the limit at 200,000 cycles and a print of
the span, at both sizes:

===================================  ===========  ==========  ===========
span                                 16 lanes     8 lanes     bench limit
===================================  ===========  ==========  ===========
``rst_apb``, start to request 392    17,186       33,573      20,000
``fine_diag``, gap after request     17,941       34,452      20,000
2,208
===================================  ===========  ==========  ===========

With the limit raised, both runs end in ``BENCH PASS`` at 8 lanes, so every
result beat and request that they check matches the reference model. The
committed bench keeps its 20,000-cycle waits, and the two runs stand as
misses in ``signoff/pending`` under ``sim_lanes8``. A fix belongs in the
bench (a wait that scales with the cycles per key). Note that at 16 lanes
these spans leave only about 2,000 cycles of the limit.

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
