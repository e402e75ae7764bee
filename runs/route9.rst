Route-9: the resistance-aware final global route, and the clock leaves
=======================================================================

Route-9 is grt-6 (see *Route-8: the tiles' clock balanced on the global
routes, and hold swaps in the ECO stage*, section *Options of the final
global-route pass*) taken through the final and views stages and signed
off. Its global-route stage is route-8's with ``-resistance_aware`` in the
final pass's ``global_route`` call, which commit 1bfa926 made part of the
stage (the committed script differs from the one the run used in comment
lines only). The run started from release-1's clock-tree database; global
routing, detailed routing (14 threads) and the ECO stage ran in the
previous session of this work, and ``make top-views THREADS=8`` in the
same clone then ran only the final and views stages, since the other keys
did not change.

Sign-off run of route-9
-----------------------

``signoff run signoff/vsa_top.toml -j 10`` (signoff 1.6d) in the run's
clone, whose build folder held route-9's top, the released tile views and a
copy of release-1's tile sign-off run. It ended::

   figures: ... cell_area_um2=10318 wire_length_um=1.6632e+06 power_mw=252.76 period_ns=0.941 setup_slack_ns=-0.099371 hold_slack_ns=-0.048326 ...
   SIGNOFF OPEN vsa_top (not signed off): 23 passed; open: routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The same checks pass and stay open as in route-8. The open items:

==============================  ==========================================  ===========================================
item                            route-8                                     route-9
==============================  ==========================================  ===========================================
setup, SS                       -121.5 ps, 126 of 36,638 endpoints          -99.4 ps, 125, 4.28 ns in all
                                (``cfg_n[10]_reg`` to ``u_kbuf_1``'s        (``cfg_n[6]_reg`` to ``u_kbuf_1``'s
                                address)                                    ``addr_in[7]``)
setup, TT                       -5.3 ps, 1 (``rret_data[567]``)             met
hold, SS                        -39.1 ps, 120                               -33.8 ps, 103 (``rret_data[67]`` to
                                                                            ``kbuf_wdata[67]_reg``)
hold, TT                        -49.9 ps, 377                               -41.6 ps, 303
hold, FF                        -57.2 ps, 2,218, 21.2 ns in all             -48.3 ps, 2,002, 16.5 ns in all
                                                                            (``u_softmax`` to a scan input in
                                                                            ``u_probe_reduce``)
port registers from their mean  76.9 ps at SS, 71.6 at TT, 69.9 at FF,      62.6 ps at SS, 56.8 at TT, 54.4 at FF,
                                on 80 of 1,347 (``res_data[122]_reg``)      on 69 / 58 / 30 of 1,347
                                                                            (``res_data[122]_reg``)
clock slew, TT                  102.4 ps on 180 pins                        91.2 ps on 108 pins (the same pin,
                                                                            ``u_result.g_tile[6].g_slice[3]``)
slew, SS / TT / FF              695 / 154 / 158 pins, worst 0.519 ns        703 / 212 / 189 pins, worst 0.525 ns
                                                                            (the SE pins of the same band clock gate)
router markers                  34; routing check: 8 shorts between nets    31; routing check: 6 shorts between nets
LVS                             4 shorts                                    3 shorts
IR drop                         2.33% / 2.28%                               2.33% / 2.28% (the same place)
==============================  ==========================================  ===========================================

The hold figures in shift mode equal those of the functional mode at each
corner. The router's markers lie where route-8's did: 24 of the 31 at tile
7's west edge (x = 41.6 to 43.9 um, the return bits ``rret_data[851]`` and
``[865]`` and the net ``_03581_`` going down inside the tile's outline and
shorting to its obstructions and the supply straps), the rest at tile 4's
and tile 5's edges, at ``u_vbuf_0`` and at ``u_sel``.

Own checks on route-9's database (``make -k check-flat`` and ``make -k
check-own check-scan-top THREADS=3`` in the same clone):

========================  ==========================================================
check                     result (route-8 in brackets)
========================  ==========================================================
``make check-flat``       clk insertion / skew through the hierarchy 670.1 / 132.6 ps
                          at SS (691.5 / 155.1), 530.4 / 108.0 at TT (554.7 /
                          131.5), 456.1 / 96.8 at FF (482.4 / 121.1; the skew now
                          passes at FF); the latest sink ``res_data[122]_reg``,
                          the earliest ``u_kbuf_1``'s clock; tile views against
                          flat: setup over 10 ps on 10 / 6 / 16 of 4,459 pins at
                          SS / TT / FF (worst +14.7 ps at ``u_tile_6/out_data[0]``;
                          14 / 6 / 17), hold on 1,043 / 556 / 23 (worst +23.1 ps
                          at ``u_tile_5/scan_out[5]``; 1,043 / 553 / 18)
``make check-clocks``     670.1 / 132.6 ps at SS (fail), 456.1 / 96.8 ps at FF (pass)
``make check-scan-top``   pass: 16 chains (135 s)
``make check-keepout``    pass
``make check-slvt``       pass: 7.5% (5,063 of 67,265 cells)
``make check-channels``   pass
``make check-util``       pass
``make check-ir``         2.62% (VDD) and 2.54% (VSS) through the hierarchy (the same)
========================  ==========================================================

The routed picture of route-9 (``6_final.png``, cells and macros) is
route-8's byte for byte, since the ECO stage swaps cells in place; it is
``vsa_top_route8.png``. The global router's congestion report of the final
pass is route-8's byte for byte too (grt-6), so ``vsa_top_route8_congestion.png``
maps route-9's overflow as well.

Clock leaves on the global routes (leaf-1)
------------------------------------------

Route-8's clock slew misses at TT (180 pins) all lay on leaf nets in the
west column: 152 at the result slices' clock-gate copies, 23 at the result
registers and 5 in the band. A session of its own on route-8's database
with the sign-off's TT parasitics listed the worst leaf nets: a BUFx2 leaf
delay buffer (``leaf_delay_577``) driving 9 flops over 42 um at 102.4 ps,
and ICGx5 copies driving 20 to 23 flops over up to 19 x 19 um at 60 to
87 ps. The clock stage sizes both on placement estimates, which read these
nets short.

The global-route stage now sizes up, on the first pass's routes and ahead
of the tiles' balance, each driver of scan flops whose flops see more than
55 ps at SS (the sign-off's slew at SS read 1.2 times that at TT on those
pins), one size a round, gates up to ICGx8DC and buffers up to BUFx16f.
A first trial (leaf-1, ``make top-grt THREADS=4`` on release-1's tree,
without the resistance-aware pass) printed::

   clock leaf slew before: worst 162.0 ps at SS over 1223 leaf nets
   clock leaf slew: 154 resizes, worst 112.4 ps at SS, 30 leaf nets over 55.0 ps, at the largest size: ...
   clock leaf slew on the final routes: worst 91.7 ps at SS, 37 leaf nets over 55.0 ps; 1349 port registers, mean 665.4 ps, farthest 79.1 ps from it at res_data[21]_reg/CLK
   tile clock balance on the final routes: tile pins 428.2 to 438.4 ps, registers 621.9 to 744.4 ps (SS); setup -156.0 ps (414 endpoints), hold -63.8 ps (1807 endpoints)

(the run stopped its rounds at four, since raised to eight). Most of the
nets left over were result-slice gates already at ICGx8DC: the wire, not
the driver, sets their slew. The port registers' spread (the stage's own
measure: the ``clk`` registers that an input port reaches or that reach an
output port, 1,349 here against the sign-off's 1,347, which read 79.8 ps on
route-8's final database where the sign-off read 76.9 ps) did not move.
Setup read worse than route-8's -119.3 ps, at the same address paths from
``cfg_n`` to ``u_vbuf_2``.

Smaller gate groups (clock-11)
------------------------------

The clock stage therefore splits a gate's flops into groups of at most 16
within 28 um (half the perimeter of the group's box; it was 24 within
40 um), so that each copy drives a shorter net (commit befc87d). Two
trials ran the clock and global-route stages on release-1's placement
(``make top-grt THREADS=4``, clones of their own): clock-11a with route-8's
final pass, clock-11 with the resistance-aware one. The clock stage made
998 gate copies (638) and ended at setup -86.7 ps on 209 endpoints (-77.2
ps on 65), and both trials' first passes printed::

   clock leaf slew before: worst 93.6 ps at SS over 1602 leaf nets
   clock leaf slew: 110 resizes, worst 70.3 ps at SS, 4 leaf nets over 55.0 ps, at the largest size: ...
   tile clock balance: tile pins 381.0 to 396.1 ps before, 392.8 to 402.8 ps after (6 buffers); registers 551.5 to 652.6 ps before, 552.6 to 652.6 ps after (0 buffers at their root, 0 at the tiles' root); tile view latency 205.2 ps

On the final global routes (SS, global-route parasitics):

=================================  ===================  ===================  ===================  ===================
final global routes                route-8              grt-6 (route-9)      clock-11a            clock-11
=================================  ===================  ===================  ===================  ===================
gate groups                        24 within 40 um      24 within 40 um      16 within 28 um      16 within 28 um
resistance-aware final pass        no                   yes                  no                   yes
worst leaf slew, SS                (not measured)       (not measured)       65.0 ps, 11 over 55  60.3 ps, 1 over 55
port registers' spread             (not measured)       (not measured)       44.5 ps              38.0 ps
tile pins                          411.8 to 430.0 ps    391.7 to 404.5 ps    387.5 to 396.3 ps    366.6 to 381.2 ps
registers                          591.8 to 709.6 ps    576.4 to 658.3 ps    553.9 to 666.2 ps    523.8 to 616.3 ps
setup                              -119.3 ps, 466       -108.7 ps, 370       -208.7 ps, 357       -107.8 ps, 293
hold, FF                           -76.1 ps, 2,741      -45.5 ps, 1,721      -102.4 ps, 2,091     -53.9 ps, 1,516
=================================  ===================  ===================  ===================  ===================

clock-11a's worst setup path shows what the resistance-aware pass mends:
from ``cfg_n[10]_reg`` (clock at 610.8 ps) through the address adder to
``u_vbuf_2``'s ``addr_in[7]`` (clock at 505.3 ps), whose last wire from a
BUFx16f (50.3 fF) reached the SRAM pin with 423.8 ps of slew and 188.1 ps
of wire delay. clock-11 was taken on into detailed routing as route-10.

Slew repair on the global routes (slew-1, slew-2)
-------------------------------------------------

Route-9's sign-off counted 703 pins over 0.32 ns of slew at SS, mostly at
the inputs of placement buffers on nets that the global routes made long,
and at the scan enable pins of the band's clock-gate copies; the global-route
stage repairs setup there but not slew. Two trials added ``repair_design
-slew_margin 15`` (with the case analysis on ``scan_en`` lifted, as in the
clock stage) ahead of the setup repair in the stage's second session, on
clock-11's tree (``make top-grt THREADS=3``, clones of their own; not
committed):

* A first version stopped in the setup repair's own legalization:
  ``[ERROR DPL-0036] Detailed placement failed`` on 38 cells, all of them
  repair_design's repeaters (``wire*``, ``load_slew*``), which it had put
  along routes over the tiles and SRAMs.
* slew-1 legalized them at once with the clock stage's reach
  (``detailed_placement -max_displacement {1000 200}``) before the setup
  repair. repair_design found 276 slew misses and inserted 437 buffers in
  272 nets; the setup repair then read routes missing for moved cells
  (``EST-0026``, over 1,000 lines) and ended at -183.6 ps, and the final
  pass read::

     clock leaf slew on the final routes: worst 61.0 ps at SS, 1 leaf nets over 55.0 ps; 1349 port registers, mean 572.2 ps, farthest 45.1 ps from it at res_data[100]_reg/CLK
     tile clock balance on the final routes: tile pins 373.7 to 399.5 ps, registers 522.5 to 637.5 ps (SS); setup -117.1 ps (393 endpoints), hold -60.3 ps (2317 endpoints)

  with 90 slew misses in the stage's report (clock-11: 496, worst 426 ps
  against 612 ps), overflow 340 and 10,562 um2 of cells. Slew fell to a
  fifth; setup and hold read worse than clock-11's, with the setup repair
  working on stale parasitics.
* slew-2 moved only the new cells that stood inside a macro's outline (28
  of 437) to just outside its nearest edge and kept the stage's default
  legalization: it stopped with ``DPL-0036`` on 37 cells, in the 2 um
  gaps between the band's SRAMs and at the tile rows.

A slew repair that places its repeaters off the macros (or one in the first
session, with the live router, as the tile's stage does) is the candidate
for the slew class; none was taken into detailed routing.
