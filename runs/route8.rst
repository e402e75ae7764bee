Route-8: the tiles' clock balanced on the global routes, and hold swaps in the ECO stage
========================================================================================

Route-8 starts from release-1's clock-tree database (route-6b's floorplan
and placement, the clock stage of release-1, commit f23fcb4) and changes the
global-route stage (commit 005716d) and the ECO stage (commit 251f484). The
global-route, detailed-route, ECO, final and views stages ran with
``make top-views THREADS=8`` in a clone whose build folder held a copy of
release-1's build; the stages before global routing were not rerun, since
their keys did not change. The committed global-route script differs from the
one the run used in two comment lines only.

Where the tiles' clock went late
--------------------------------

The tiles' clock pins and the top's clock pins at SS on release-1's
databases, read in sessions of their own (``arrival_max_rise``; after the
tree with placement estimates, on the global routes with
``estimate_parasitics -global_routing``, routed with the extraction):

=============================  ================  =================  ======================
database                       tile pins (ps)    top's clock pins,  ``tile_clock_buf_5`` to
                                                 median (ps)        ``_6`` (ps)
=============================  ================  =================  ======================
after the tree (4_cts)         347.3 to 348.6    544.8              53.5
final pass's global routes     378.3 to 419.0    568.1              97.8
routed (5_2_route, extracted)  405.8 to 454.2    574.7              89.1
=============================  ================  =================  ======================

On the first pass's global routes (``5_1_grt.first.odb``, which the setup
repair reads) the tile pins came at 413.2 to 447.7 ps and the registers at
559.2 to 654.8 ps.

The tile view's clock-tree paths add 205.2 ps (their mean), so the tiles'
flops sat 40 to 85 ps after the top's registers once routed. The tree's
trunk runs from the west clock port along the band (``tile_clock_buf_1``
to ``_5`` at y = 137.2 um, in the gaps between the SRAMs) to x = 313 um and
then into the two channels beside the band, where its stages read up to
twice their estimate. Tiles 0 to 3 (north) came 30 to 40 ps after tiles 4
to 7 on every routed or globally routed database.

The hold misses of release-1's routed database at FF (3,937 endpoints, from
a session of its own on ``6_final`` with its SPEF) by kind:

===============================================  ==========
startpoint to endpoint                           endpoints
===============================================  ==========
register to tile pin (``opnd_stream_data``)      861
register to tile pin (``pv_v``)                  815
register to tile pin (``opnd_held_data``)        793
register to scan input (``SI``)                  534
input port to register (``D``)                   448
register to register (``D``)                     70
register to SRAM inputs                          400
===============================================  ==========

and the setup misses at SS (217): register to register 126, tile output to
a clock gate's enable 31, tile output to a register 19, register to an SRAM
address 23, others 18. So 2,469 of the hold misses and 50 of the setup
misses lie between the top's registers and the tiles, where only the
balance of the two clock trees matters.

Balance on the global routes
----------------------------

The global-route stage now measures the two trees again on the first pass's
routes, in the first session, where the live router can route the new nets
(``global_route -start_incremental`` and ``-end_incremental`` around the
edits). Each tile pin more than 5 ps before the latest gets buffers after its
leaf buffer, and the registers' root gets buffers until the registers'
middle (half-way between the earliest and the latest ``SDF`` clock pin of
``clk``) meets the tiles' mean plus 205.2 ps; the constraints are then read
again, since the port budgets count from the registers' mean. Its line in
route-8::

   tile clock balance: tile pins 413.2 to 447.7 ps before, 447.4 to 453.9 ps after (6 buffers); registers 559.2 to 654.8 ps before, 609.2 to 704.8 ps after (2 buffers at their root, 0 at the tiles' root); tile view latency 205.2 ps

A first version made the edits in the second session, on the routes read
from the database. The new nets had no routes there, and the setup repair
stopped at once::

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route_top.tcl, 226 EST-0104

Two trials in sessions of their own on release-1's first-pass database, one
that read the constraints and estimated the parasitics again after the edits
and one that did not, stopped on the same line, so the cause is the edits
without routes and not the second reading of the constraints.

The stage's line after the final pass (global-route parasitics, SS for the
arrivals, setup at SS and hold at FF with both corners loaded)::

   tile clock balance on the final routes: tile pins 411.8 to 430.0 ps, registers 591.8 to 709.6 ps (SS); setup -119.3 ps (466 endpoints), hold -76.1 ps (2741 endpoints)

The final pass again reads the tree's nets shorter than the first (the tile
pins at 411.8 to 430.0 ps against 447.4 to 453.9 ps), so on the final routes
the registers' middle (650.7 ps) stands 20 to 40 ps after the tiles' flops
(617.0 to 635.2 ps).

=======================================  =====================  =====================
figure, final global routes              release-1              route-8
=======================================  =====================  =====================
setup, SS                                -147.0 ps, 558         -119.3 ps, 466
setup misses from tile outputs           53                     0
hold, FF                                 -49.9 ps, 2,798        -76.1 ps, 2,741
hold misses at tile pins, FF             1,613                  1,254
hold misses from input ports, FF         426 (``D``)            615 (``D``)
overflow                                 402                    369
wire length                              1,811,708 um           1,806,851 um
=======================================  =====================  =====================

(The setup and hold counts by kind come from sessions of their own on each
``5_1_grt.odb`` with global-route parasitics.) The tiles' outputs left the
failing setup endpoints, and a quarter of the hold misses at the tile pins
went. Hold at the input ports grew: the registers now stand 50 ps later
against the ports, and the worst hold path runs from ``scan_in[14]`` to
``u_result.g_tile[2].g_slice[3].u_slice.q[28]_reg/SI`` (-76.1 ps at FF),
whose clock arrives 118 ps after the register that the input budget
references (``at_mean_arrival``).

Hold repair on the global routes (grt-4)
----------------------------------------

A trial added ``repair_timing -hold`` (scan_en free, margin 5 ps, no room
from setup, at most 5% buffers) after the setup repair of the final session,
with the route-8 stage otherwise, at 6 threads. The repair's own lines::

   hold before repair on the global routes: -60.0 ps, 3820 endpoints
   [INFO RSZ-0046] Found 5240 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -60.015 | -56950.797 | u_result.g_tile[2].g_slice[3].u_slice.q[28]_reg/SI
   hold after repair on the global routes: -64.6 ps, 3818 endpoints; setup -100.9 ps, 316 endpoints

It stopped after its first row, as in grt-3, and the legalization after it
failed on one of its buffers (``DPL-0036``, ``hold33635``), which the wider
reach then placed. The final pass gave setup -184.6 ps (733 endpoints, from
``cfg_n[9]_reg`` to ``u_vbuf_2``'s address) and hold -46.4 ps (1,504
endpoints). Since the repair changed almost nothing, the difference from
route-8 is mostly the router's result at another thread count. The trial
was not routed further and the stage keeps no hold repair.

Detailed routing
----------------

The detailed router ran its 20 iterations in 91 minutes (CI and grt-4 ran
beside it for part of the time)::

   iteration   0      1      2      3    4    5    6    7    8    9    10   11   12   13   14  15  16  17  18  19
   markers     29366  4739   3615   655  337  296  258  246  241  240  197  181  142  121  54  50  50  44  34  34

and ended with 34 markers (28 shorts, 3 metal spacing, 2 end-of-line
keep-out, 1 end-of-line spacing; release-1 87), no antenna violations. 28
of them lie at tile 7: 24 at its west edge (x = 41.6 to 43.9 um), stacks
of vias from M2 to M6 up to 3 um inside its outline on ``rret_data[851]``,
``rret_data[860]``, ``_03581_`` and ``chain_sum[395]`` with their shorts to
the supply straps there, and 4 at its east edge (x = 153.3 to 153.8 um,
``rret_data[145]``). Three are spacing and end-of-line markers against
tile 4's east edge (x = 518.0 um, ``tile_scan[37]`` and ``tile_scan[38]``),
two M6 shorts at bank 0's north strip (153.6, 153.3 um) and one a spacing
marker at ``u_sel``'s pins: the places of release-1's markers, fewer of them.

ECO stage
---------

The stage's own lines::

   eco: before setup -121.6 ps (901 endpoints), hold -79.8 ps (2621 endpoints), slew 726 pins, capacitance 0 pins
   eco: pass 1, 1685 cells on 3104 failing paths' cells moved, setup -121.6 to -121.4 ps
   eco: pass 2, 85 cells on 733 failing paths' cells moved, setup -121.4 to -121.5 ps
   eco: pass 3, 18 cells on 629 failing paths' cells moved, setup -121.5 to -121.5 ps
   eco: pass 4, 1 cells on 601 failing paths' cells moved, setup -121.5 to -121.5 ps
   eco: pass 5, 0 cells on 590 failing paths' cells moved, setup -121.5 to -121.5 ps
   eco: hold pass 1, 657 cells on 6774 failing paths' cells moved, hold -79.8 to -76.7 ps (2621 to 2532 endpoints)
   eco: hold pass 2, 4 cells on 6590 failing paths' cells moved, hold -76.7 to -76.7 ps (2532 to 2529 endpoints)
   eco: hold pass 3, 0 cells on 6579 failing paths' cells moved, hold -76.7 to -76.7 ps (2529 to 2529 endpoints)
   eco: 661 cells moved one threshold voltage slower for hold
   eco: SLVT share after the repair 7.6% of 67265 cells
   eco: 2380 cells swapped to another threshold voltage, none moved, added or removed
   eco: after setup -121.5 ps (104 endpoints), hold -76.7 ps (2529 endpoints), slew 695 pins, capacitance 0 pins

The setup swaps cut the failing endpoints from 901 to 104 but left the
worst path, now from ``cfg_n[10]_reg`` to ``u_kbuf_1``'s address (the K and
V buffers' clocks stand before the configuration registers, see route-7);
the paths from the tiles' outputs that led release-1 no longer fail.

Sign-off run of route-8
-----------------------

``signoff run signoff/vsa_top.toml -j 10`` (signoff 1.6d) in the run's
clone, whose build folder held route-8's top, the released tile views and a
copy of release-1's tile sign-off run. It ended::

   figures: ... cell_area_um2=10318 wire_length_um=1.6593e+06 power_mw=252.68 period_ns=0.941 setup_slack_ns=-0.12151 hold_slack_ns=-0.057206 ...
   SIGNOFF OPEN vsa_top (not signed off): 23 passed; open: routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The same checks pass and stay open as in release-1. The open items against
release-1's sign-off:

==============================  ===========================================  ===========================================
item                            release-1                                    route-8
==============================  ===========================================  ===========================================
setup, SS                       -131.6 ps, 228 of 36,638 endpoints,          -121.5 ps, 126, ``cfg_n[10]_reg`` to
                                ``u_tile_3/out_valid`` to a result clock     ``u_kbuf_1``'s address
                                gate's enable
setup, TT                       -30.6 ps, 1 (``rret_data[526]``)             -5.3 ps, 1 (``rret_data[567]``)
hold, SS                        -40.9 ps, 128                                -39.1 ps, 120 (``scan_in[8]`` to a result
                                                                             slice's scan input)
hold, TT                        -43.0 ps, 1,097                              -49.9 ps, 377
hold, FF                        -73.5 ps, 3,797, 79.1 ns in all              -57.2 ps, 2,218, 21.2 ns in all
                                (operand register to ``u_tile_1/pv_v[96]``)  (``u_softmax`` to a scan input in
                                                                             ``u_probe_reduce``)
port registers from their mean  44.2 ps (pass)                               76.9 ps at SS, 71.6 at TT, 69.9 at FF, on
                                                                             80 of 1,347 (``res_data[122]_reg``)
clock slew, TT                  116.9 ps on 203 pins                         102.4 ps on 180 pins
slew, SS / TT / FF              849 / 329 / 289 pins, worst 0.535 ns         695 / 154 / 158 pins, worst 0.519 ns
                                                                             (the SE pins of a band clock gate)
router markers                  89 in sign-off's list, 17 shorts between     34, 8 shorts between nets
                                nets
LVS                             9 shorts                                     4 shorts
IR drop                         2.33% / 2.28%                                2.33% / 2.28% (the same place)
==============================  ===========================================  ===========================================

The sign-off's hold in shift mode gives the same figures as in the
functional mode at each corner, as in release-1.

The hold misses of route-8's final database at FF by kind, from a session of
its own with the final SPEF as for release-1 above (2,530 endpoints there):

==================================================  =========  ==========
startpoint to endpoint                              release-1  route-8
==================================================  =========  ==========
register to tile pin (operand and value buses)      2,469      835
register to scan input (``SI``)                     534        590
input port to register (``D``)                      448        577
register to SRAM inputs                             400        413
register to register (``D``)                        70         99
others                                              16         16
==================================================  =========  ==========

The misses at the tile pins fell by two thirds; those at the scan inputs and
the input ports grew with the registers' later clock.

The port registers' spread is the one item that route-8 lost. The sign-off
puts ``res_data[122]_reg`` at 674.5 ps against the port registers' mean of
597.6 ps at SS. In sessions of their own with the flow's extraction at SS,
the result registers (``res_data[*]_reg``) spanned 562.0 to 629.3 ps in
release-1 and 633.8 to 726.0 ps in route-8, while the mean of all ``clk``
registers moved from 581.4 to 641.3 ps and the root buffer from 123.5 to
173.1 ps: the two delay buffers at the root moved every register by about
50 ps, and the result registers' late side by another 35 to 45 ps, which
comes from the clocks of the result slices in the west column after this
run's routes (not traced further).

Own checks on route-8's database (``make check-flat check-clocks
check-scan-top check-keepout check-slvt check-channels check-util
check-ir`` in the same clone):

========================  ==========================================================
check                     result (release-1 in brackets)
========================  ==========================================================
``make check-flat``       clk insertion / skew through the hierarchy 691.5 / 155.1 ps
                          at SS (654.0 / 171.5), 554.7 / 131.5 at TT (538.8 /
                          154.9), 482.4 / 121.1 at FF (480.5 / 149.8); the latest
                          sink ``res_data[122]_reg``, the earliest ``u_kbuf_1``'s
                          clock; tile views against flat: setup over 10 ps on 14 /
                          6 / 17 of 4,459 pins at SS / TT / FF (worst +15.1 ps at
                          ``u_tile_6/out_data[0]``; 0 / 7 / 10), hold on 1,043 /
                          553 / 18 (worst +23.4 ps at ``u_tile_3/scan_out[5]``;
                          1,011 / 473 / 3)
``make check-clocks``     691.5 / 155.1 ps at SS, 482.4 / 121.1 ps at FF (fail)
``make check-scan-top``   pass: 16 chains, 14,510 flops (165 s)
``make check-keepout``    pass
``make check-slvt``       pass: 7.6% (5,111 of 67,265 cells)
``make check-channels``   pass
``make check-util``       pass
``make check-ir``         2.62% (VDD) and 2.54% (VSS) through the hierarchy (the same)
========================  ==========================================================

.. image:: vsa_top_route8.png

Route-8's routed top (``scripts/layout_image.py`` on ``6_final.def``, drawn
by the final stage).

.. image:: vsa_top_route8_congestion.png

Route-8's final global-route overflow by bins of 5.4 um (257 in 66 bins in
the congestion report, 369 in the router's own total), drawn by
``scripts/congestion_image.py`` over the tree's DEF.

SRAM clocks after their writers (clock-10)
------------------------------------------

With route-8's worst setup paths ending at the K and V buffers' addresses,
a trial moved the SRAM clocks' aim in the clock stage from 20 ps before the
flops that write each SRAM to 20 ps after them, and ran the clock and
global-route stages of route-8's flow on release-1's placement
(``make top-grt THREADS=8`` in a clone of its own; the change was not
committed). The clock stage put the SRAM clocks at 466.7 to 477.8 ps
(release-1: 424.7 to 476.7 ps) and ended at setup -63.5 ps on 34 endpoints
(release-1 -77.2 ps on 65), with hold -75.8 ps on 3,295 endpoints before its
repair (-72.2 ps on 2,541). The global-route stage's lines::

   tile clock balance: tile pins 371.0 to 391.5 ps before, 391.2 to 400.3 ps after (7 buffers); registers 534.9 to 632.7 ps before, 550.2 to 648.1 ps after (1 buffers at their root, 0 at the tiles' root); tile view latency 205.2 ps
       final |       9 |     986 |       76 |      2 |    80 |    +0.0% | -106.420 |    -2053.6 |    -2209.2 |    138 | u_vbuf_2.u_macro/addr_in[5]
   tile clock balance on the final routes: tile pins 415.8 to 446.1 ps, registers 574.2 to 668.6 ps (SS); setup -218.7 ps (361 endpoints), hold -68.9 ps (4650 endpoints)

The final pass read the address paths from ``cfg_n[11]_reg`` to
``u_kbuf_2`` 112 ps worse than the repair had left them (-218.7 ps), and the
hold misses grew to 4,650. The trial was not routed. It also shows the
balance's weak point: with a tiles' tree built by the same code (the clock
stage changed only at the SRAMs, and its repairs then went their own way),
the first pass
read the tile pins 42 to 56 ps earlier than route-8's first pass, and the
final pass read them 25 to 46 ps later than its own first pass, so the
global router's result, more than the tree, sets where the tiles' clock
lands.

Options of the final global-route pass (grt-5, grt-6)
---------------------------------------------------

Two trials changed only the final pass's ``global_route`` call of route-8's
stage, at 8 threads on release-1's tree, so that their first passes were
route-8's to the line (the same balance line as above); each ran
``make top-grt`` in a clone of its own, and neither change was committed.

=================================  =====================  =====================  =====================
final global routes                route-8                grt-5                  grt-6
=================================  =====================  =====================  =====================
option                             (none)                 ``-critical_nets_``    ``-resistance_aware``
                                                          ``percentage 10``
setup, SS                          -119.3 ps, 466         -119.3 ps, 466         -108.7 ps, 370
hold, FF                           -76.1 ps, 2,741        -76.1 ps, 2,741        -45.5 ps, 1,721
hold misses at tile pins, FF       1,254                  (the same)             867
tile pins, SS                      411.8 to 430.0 ps      (the same)             391.7 to 404.5 ps
registers, SS                      591.8 to 709.6 ps      (the same)             576.4 to 658.3 ps
overflow (M4 / M6)                 369 (149 / 175)        369 (the same)         369 (45 / 279)
wire length                        1,806,851 um           (the same)             1,807,231 um
=================================  =====================  =====================  =====================

With ``-critical_nets_percentage 10`` the router gave route-8's result to the
last figure, so the option did nothing in this session. With
``-resistance_aware`` the same overflow moved from M4 to M6, the registers'
clock pins spanned 36 ps less and the tile pins 13 ps apart, and setup and hold
both improved at global routing (its worst setup path runs from ``cfg_n[0]``
to ``u_probe_reduce``'s ``write_keep`` registers; the counts by kind come
from a session of its own on its ``5_1_grt.odb``). Its congestion report is
route-8's byte for byte and its total overflow and wire length nearly so:
the option changes which layers the routes take, not where they run, and
puts them on the layers of lower resistance, so more of the overflow sits
on M6 (279 against 175). grt-6 was taken on into detailed routing (14
threads) and the ECO stage, with ``make build/vsa_top/6_1_eco.odb``. The
router's markers by iteration::

   iteration   0      1      2      3    4    5    6    7    8    9    10   11   12   13   14  15  16  17  18  19
   markers     33890  5933   5111   814  422  341  319  285  284  280  218  186  130  119  54  43  43  35  35  31

and it ended with 31 markers (28 shorts, 3 metal spacing), against
route-8's 34. The ECO stage's own lines::

   eco: before setup -109.4 ps (823 endpoints), hold -62.6 ps (2307 endpoints), slew 734 pins, capacitance 0 pins
   eco: after setup -99.4 ps (118 endpoints), hold -58.5 ps (2210 endpoints), slew 703 pins, capacitance 0 pins

against route-8's -121.5 ps (104), -76.7 ps (2,529) and 695 pins, all in
the flow's own extraction. grt-6 had no final stage and no sign-off run, so
its sign-off figures are not known; the option is the next candidate for
the stage, not yet part of it.

Causes and next steps
---------------------

* The balance on the first pass's routes moved the registers 50 ps later
  and the tile pins to within 7 ps of each other there, and took the
  tiles' outputs out of the setup misses. The final pass and the detailed
  router again read the tiles' tree differently (411.8 to 430.0 ps on the
  final global routes), so the balance is only as good as the first
  pass's reading of the tree's wires. A tree whose nets are routed first,
  on fixed layers, is still the candidate that would make the reading hold.
* Setup: the worst paths are now the address paths from ``cfg_n`` to the K
  buffers (-121.5 ps), whose SRAM clocks stand before the configuration
  registers' (route-7).
* Hold: 2,218 endpoints at FF, the worst at scan inputs (``SI``) between
  registers whose clocks differ, and at input ports (``scan_in`` and the
  return's ``D`` inputs) against the registers' later clocks. The ECO
  stage's swaps took 657 cells slower and gained 3 ps; hold repair on the
  global routes (grt-4) did not run past its first row.
* Clock through the hierarchy: the skew fell at every corner (155.1 ps at
  SS), and the insertion at SS grew to 691.5 ps with the registers' delay.
  The port registers' spread now fails through the result registers.
* Routing: 34 markers, 28 at tile 7's west and east edges, where the
  return bits leave the west column for M7 over the tile.
* The final global-route pass with ``-resistance_aware`` (grt-6) routed to
  31 markers and read setup -99.4 ps and hold -58.5 ps after the ECO stage
  in the flow's extraction; it needs a sign-off run before it joins the
  stage.
