Route-9 and route-10: the resistance-aware final global route, and the clock leaves
===================================================================================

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

* slew-3, after route-10, kept every cell that existed before
  repair_design ``LOCKED`` during a legalization with the clock stage's
  reach, so that only the 437 new cells moved, and set them ``PLACED``
  again (on clock-11's tree, ``make top-grt THREADS=4``; its first pass was
  clock-11's to the line). Legalization passed, the setup repair ended at
  -183.6 ps on the first pass's routes (clock-11: -162.8 ps; the new nets
  had no routes, ``EST-0026``), and the final pass read::

     clock leaf slew on the final routes: worst 60.0 ps at SS, 1 leaf nets over 55.0 ps; 1349 port registers, mean 547.8 ps, farthest 42.4 ps from it at kbuf_wdata[887]_reg/CLK
     tile clock balance on the final routes: tile pins 370.5 to 381.8 ps, registers 505.5 to 597.2 ps (SS); setup -99.0 ps (323 endpoints), hold -47.6 ps (2100 endpoints)

  with 149 slew misses in the stage's report (clock-11: 496, worst 464 ps),
  overflow 469 (325) and 10,562 um2 of cells (10,475). slew-3 was then
  taken through detailed routing and the ECO stage (``make
  build/vsa_top/6_1_eco.odb THREADS=12`` in its clone). The router ended
  its 20 iterations after 52 minutes with 64 markers (route-10: 43)::

     markers     32631  6208  5299  719  330  253  218  182  163  161  98  92  92  74  68  68  65  73  66  65  64

  and the ECO stage's own lines::

     eco: before setup -104.1 ps (900 endpoints), hold -66.6 ps (2418 endpoints), slew 245 pins, capacitance 0 pins
     eco: after setup -104.1 ps (114 endpoints), hold -66.6 ps (2259 endpoints), slew 245 pins, capacitance 0 pins

  against route-10's -101.4 ps (99), -69.0 ps (1,742) and 800 slew pins,
  all in the flow's own extraction. Slew fell to under a third at the same
  setup and hold, for a third more router markers. slew-3 had no final
  stage and no sign-off run; it is the candidate for the slew class, not
  yet part of the stage.


Hold repair on clock-11's global routes (hold-1)
------------------------------------------------

A session of its own on clock-11's ``5_1_grt.odb`` (``estimate_parasitics
-global_routing``, scan_en free, ``repair_timing -hold -hold_margin 5
-max_buffer_percent 5 -verbose``, two threads) showed where the hold repair
on the global routes goes: it found 3,089 endpoints, inserted 472 buffers in
210 iterations while the worst endpoint stayed at -31.3 ps
(``u_softmax.u_rowstat.stat_sum[21]_reg/SI``), and then stopped on
``[ERROR GRT-0232] Routing congestion too high`` in the global router's
incremental update. With ``-verbose`` it printed a row every ten
iterations; grt-3 and grt-4 ran without it and printed one row, and grt-4
changed two endpoints in all, so whether they stopped for the same reason
was not traced. Hold repair at this point needs the incremental router to
accept congestion, or the two-session scheme of the setup repair.

Route-10: the clock leaves routed and signed off
------------------------------------------------

Route-10 is clock-11 taken on: commit befc87d's flow (the clock stage's
gate groups of 16 within 28 um, the leaf sizing and the resistance-aware
final pass) from the clock stage on, over release-1's placement, with
``make top-views THREADS=12`` in clock-11's clone (the global-route stage
had run there at 4 threads; the detailed-route, ECO, final and views stages
ran at 12). The committed scripts are the ones the run used.

The detailed router ran its 20 iterations in 54 minutes::

   iteration   0      1     2     3    4    5    6    7    8    9    10  11  12  13  14  15  16  17  18  19
   markers     34179  5984  4957  864  382  171  158  147  147  145  91  66  64  64  48  47  47  48  43  43

and ended with 43 markers (grt-6: 31). The ECO stage's own lines::

   eco: before setup -134.1 ps (881 endpoints), hold -68.9 ps (1895 endpoints), slew 824 pins, capacitance 0 pins
   eco: after setup -101.4 ps (99 endpoints), hold -69.0 ps (1742 endpoints), slew 800 pins, capacitance 0 pins

(2,178 cells swapped, 562 of them slower for hold; SLVT share 8.5%).

``signoff run signoff/vsa_top.toml -j 10`` (signoff 1.6d) in the same clone,
with release-1's tile sign-off run copied in, ended::

   figures: ... cell_area_um2=10475 wire_length_um=1.6551e+06 power_mw=254.82 period_ns=0.941 setup_slack_ns=-0.10142 hold_slack_ns=-0.068954 ...
   SIGNOFF FAIL vsa_top (not signed off): 23 passed; failed: clocks; open: routing, ir, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The clocks check failed only on its pending rule: all 16 clock items
passed, and ``nothing fails under the pending row vsa_top:clocks: remove
the row``. The row is removed from ``signoff/pending``, and ``signoff run
signoff/vsa_top.toml --only clocks -j 8`` (a folder of its own) on the same
database with the new pending file gave ``PASS  clocks  16 of 16 items
passed`` (a partial run, no sign-off). The items against route-9:

==============================  ==========================================  ===========================================
item                            route-9                                     route-10
==============================  ==========================================  ===========================================
port registers from their mean  62.6 / 56.8 / 54.4 ps at SS / TT / FF       46.0 / 34.4 / 28.6 ps (pass;
                                (fail)                                      ``res_data[120]_reg``)
clock slew, TT                  91.2 ps on 108 pins (fail)                  43.7 ps, 0 pins over (pass)
setup, SS                       -99.4 ps, 125 endpoints                     -101.4 ps, 96 of 36,998, 2.95 ns in all
                                                                            (``cfg_n[11]_reg`` to ``u_vbuf_2``'s
                                                                            ``addr_in[7]``)
setup, TT                       met                                         met
hold, SS / TT                   -33.8 ps (103) / -41.6 ps (303)             -32.6 ps (88) / -55.4 ps (393)
hold, FF                        -48.3 ps, 2,002, 16.5 ns in all             -69.0 ps, 1,852, 19.4 ns in all
                                                                            (``u_softmax.u_rowstat.exponent_sum[1]``
                                                                            to ``stat_sum[21]``'s scan input)
slew, SS / TT / FF              703 / 212 / 189 pins, worst 0.525 ns        796 / 285 / 279 pins, worst 0.575 ns
                                                                            (``place24740/A``)
router markers                  31; routing check: 6 shorts between nets    43; sign-off's list 46, 10 shorts
LVS                             3 shorts                                    10 shorts
IR drop                         2.33% / 2.28%                               2.34% / 2.30% (the same place)
power                           252.76 mW                                   254.82 mW
==============================  ==========================================  ===========================================

The markers again lie at the tiles' edges: tile 7's west edge (x = 41.3 to
42.3 um, ``chain_sum[393]`` and ``[395]``), tile 1's west edge (x = 163.0
um, ``net25436``, shorting to VDD), tiles 5 and 6, and M4 spacing at
``u_kbuf_1`` and ``u_sel``. In route-9's database the return bit
``rret_data[851]`` shows how they arise: from its port on M7 at (63.4, 0)
um, under tile 7, the route runs west on M4 to M6 along the strip below the
tile to x = 40.1 um, north on M5 and M3 beside the tile, east on M2 into
the tile's outline to x = 42.1 um, and up a via stack to M7 there, through
the tile's obstructions on M2 to M6 (read with ``odb::dbWireDecoder`` in a
session of its own).

Own checks on route-10's database (``make -k check-flat`` and ``make -k
check-own check-scan-top THREADS=4`` in the same clone):

========================  ==========================================================
check                     result (route-9 in brackets)
========================  ==========================================================
``make check-flat``       clk insertion / skew through the hierarchy 626.4 / 111.8 ps
                          at SS (670.1 / 132.6), 502.6 / 91.9 at TT (530.4 /
                          108.0; both now pass), 443.9 / 93.2 at FF (456.1 / 96.8);
                          the latest sink at SS
                          ``u_result.g_tile[2].g_slice[1].u_slice.q[13]_reg``, the
                          earliest ``u_probe_reduce.u_window.ring[0][1269]_reg``
                          (514.6 ps; the SRAM clocks are no longer the earliest);
                          tile views against flat: setup within 10 ps at SS (worst
                          +9.3 ps), over on 7 / 11 of 4,459 pins at TT / FF (worst
                          +13.8 ps at ``u_tile_6/out_data[1]``; 10 / 6 / 16), hold
                          on 1,001 / 416 / 20 (worst +20.1 ps at
                          ``u_tile_7/scan_out[5]``; 1,043 / 556 / 23)
``make check-clocks``     626.4 / 111.8 ps at SS (fail), 443.9 / 93.2 ps at FF (pass)
``make check-scan-top``   pass: 16 chains, 14,510 flops (138 s)
``make check-keepout``    pass
``make check-slvt``       pass: 8.5% (5,809 of 67,959 cells)
``make check-channels``   pass
``make check-util``       pass
``make check-ir``         2.64% (VDD) and 2.55% (VSS) through the hierarchy (2.62% and
                          2.54%)
``make check-latency``    pass: 17 cycles from a K read to the score buffer
``make check-landing``,   pass
``check-requests``
========================  ==========================================================

.. image:: vsa_top_route10.png

Route-10's routed top (``scripts/layout_image.py`` on ``6_final.def``, drawn
by the final stage).

.. image:: vsa_top_route10_congestion.png

Route-10's final global-route overflow by bins of 5.4 um (295 in 71 bins in
the congestion report, 325 in the router's own total), drawn by
``scripts/congestion_image.py`` over the tree's DEF.

Causes and next steps
---------------------

* Clocks: smaller gate groups and the leaf sizing on the global routes
  closed the clock slew and the port registers' spread at every corner,
  and the clock through the hierarchy now passes at TT and FF; at SS it
  reads 626.4 / 111.8 ps against 595 / 100 ps.
* Setup: the worst paths are still the address paths from ``cfg_n``
  through the address adder to the K and V buffers, whose SRAM clocks come
  about 100 ps before the configuration registers'; the path has no
  register between the configuration and the SRAM pin.
* Hold: 1,852 endpoints at FF, worse at the worst than route-9 (-69.0 ps
  against -48.3 ps) with fewer endpoints; no repair adds buffers after the
  clock stage.
* Slew: 796 pins at SS, on nets that the global routes made long; a
  repair on the global routes with only its repeaters legalized (slew-3)
  took the flow's count after the ECO stage from 800 to 245 pins, for 64
  router markers against 43; it needs a sign-off run before it joins the
  stage.
* Routing: 43 markers, at the tiles' edges, where nets go around a tile and
  climb to M7 inside its outline; LVS 10 shorts. The router's count moves by
  a third between runs of near-equal input (route-9 31, route-10 43).
