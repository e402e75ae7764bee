Route-24 to GDS: the router's shorts at the tiles' edges
=========================================================

This record covers route-24's last stages, grt-10 and route-25, run on the
15-core machine of this project on 2026-12-28 from 04:51 UTC on, and the
checks of route-24's GDS. Each stage ran at 8 threads unless a thread count
is given.

Route-24 from its global routes to GDS
--------------------------------------

Route-24 is the flow of commit 53a8238 (no return pin in the west column;
the loads that the first legalization put beside their tile moved above
their pins), on route-21's tile. Its global-route stage, started before
this record in a scratch build folder at 6 threads, had ended at 03:47
(about 98 minutes, most of it the hold repair on the final routes): hold
before that repair -48.5 ps on 1,505 endpoints (scan_en free), after it
-13.0 ps on 17 with 3,716 cells added, setup -68.9 ps on 55, and the final
route's overflow 377 (the router's total line). ``make BUILD=<that folder>
THREADS=8 top-final`` then ran detailed routing, the ECO stage and the
final stage from 04:51 to 06:58.

Detailed routing took 64 minutes and ended its 20 iterations at 58
markers::

   iteration  0      1     2     3     4    5    6    7    8    9    10   11   ...  19
   markers    34692  7540  6104  1218  506  367  218  182  172  160  107  90   ...  58

The ECO stage read setup -84.5 ps on 194 endpoints and hold -27.5 ps on
750 on its extraction; its threshold-voltage swaps and buffering round
left setup -24.6 ps on 1 endpoint and hold +2.0 ps, with 1,889 cells
added, and its route pass (36 minutes, one attempt) ended at 50 markers.
On the extraction after that pass the stage read setup -289.1 ps on 70
endpoints, hold -0.9 ps on 1, 160 slew pins and 1 capacitance pin. The
setup loss lies on ``net37361``, a net that the buffering round made: its
driver ``wire37378`` (BUFx6f at 362.50, 90.45 um) and its three loads
(x 405.0 to 407.2 um, y 90 um) stand 43 um apart in the strip between
tile 5's and tile 4's north edges and the band, and the routed net loads
the buffer with 85.1 fF, so ``_48067_/A`` sees 159.6 ps of slew and the
NOR2 takes 486.9 ps. In the final DEF the net has 529 um of wire (M7
179, M5 155, M6 101, M2 52, M3 30, M4 13 um), spanning x 308.8 to 407.4 um
and y 6.7 to 179.3 um: the ECO stage's route pass took it across tile 5
and up to the band's north edge for a 43 um connection. Why its global
route went that way was not traced. The
final stage wrote the GDS (73,734 cells, 10,841.4 um2, 74.2%).
``vsa_top_route24.png`` is the routed top.

Where the markers lie (``srcs`` and boxes of ``5_2_route.drc.rpt`` and
``6_1_eco.drc.rpt``, sorted by the nearest macro outline within 2 um):

================================================  ==============  =========
place                                             detailed route  ECO route
================================================  ==============  =========
tile 7's west edge (the place of issue 34's       4               4
M2/M6 faults in route-15 to route-20: 42 to 69)
tile 0's west edge                                8               8
tile 1's west edge and inside tile 1              23              23
tile 6's west edge                                9               9
tile 7's east edge                                4               4
tile 5's east edge                                1               1
u_kbuf_1's south-east corner and east edge        8               0
u_keypos / u_sel (M4 spacing at kp_rdata[0])      1               1
all                                               58              50
================================================  ==============  =========

At tile 7's west edge: a short of ``chain_sum[395]`` against the tile on
M4, M5 and M6 at (41.30, 71.57) um, and a short of ``rret_data[901]`` on
M6 at (41.06, 46.59) um. All 49 markers at the tiles name ten nets first
(with chain sums and the supply as the second party): ``net23163``,
``net21021``, ``net26924``, ``net23343``, ``net25194``, ``chain_sum[395]``,
``rret_data[901]``, ``rret_data[168]``, ``rret_data[408]`` and tile 6's
result bit ``d[16]``. Each of them has a global-route guide on M2 to M6 in
a gcell inside a tile's outline, where the tile's abstract obstructs those
layers and the router's capacity is 0; seven of them are among the 49 nets
that the final global route's congestion report lists in such gcells (157
of the report's 433 overflow lie inside tile outlines, 148 of them at
capacity 0). For
example, ``net23163`` joins a buffer at (156.28, 185.22) um, in the gap
between tiles 0 and 1, to tile 1's pin ``opnd_held_data[38]``, and its
global route runs 18 um east on M6 inside tile 1 at y = 217.2 um, where
the detailed router shorts it against the tile. Those gcells are taken
when the strips between the band and the tile rows are full (``vsa_top_route24_final_congestion.png``: the hottest
bins stand where the gap between tiles 0 and 1 meets the band above
u_vbuf_0, and where the gap between tiles 5 and 4 meets it beside
u_kbuf_1); most of the final route's other overflow lies within 2 um of the band's SRAMs (u_vbuf_0 86,
u_kbuf_1 49, u_colsum 15, u_qrow 13, u_kbuf_0 11) and 42 in open rows.

Checks of route-24's GDS
------------------------

``make check-gaps CHECK_LEVELS=vsa_top`` on the top's ``6_final.gds``
(3 minutes 14 seconds, 4.3 GB)::

   FAIL  vsa_top M2.S.4 (31 nm): 1 gaps, (163.506, 217.657) um 13.0 nm between edges of 18 and 18 nm
   FAIL  vsa_top M3.S.2 (25 nm): 2 gaps, (99.660, 185.791) um 24.0 nm between edges of 90 and 18 nm;
         (385.860, 92.911) um 24.0 nm between edges of 90 and 18 nm

and PASS for the other ten rules. The M2.S.4 gap is ``net23163``'s M2
wire ending 13 nm from tile 1's M2 inside the tile's outline, at one of
the router's shorts. Each M3.S.2 gap is the 18 nm end of a single V3's M3
enclosure 24 nm from the 90 nm north edge of an M3 pad of the grid's rail
via stacks (``VIA23_1_3_36_36`` under ``VIA34_1_2_58_52``, already 38 nm
tall after ``flow/pdn_pads.tcl``); the technology LEF lets the router put
it there, the design rule manual's M3.S.2 wants 25 nm. They are the only
two in the die.

``signoff run signoff/vsa_top.toml --only drc --seed 25 -j 6`` (3,012 s)::

   PASS  drc          3 of 3 items passed, 3012 s
         note: the deck ran on 314 of the die's 1568 windows; --seed draws others
         note: 175379 markers lie in 16 rules that stock blocks break too, and are not judged

The windows it read were found again from the cut GDS files that it left
(the median of each file's small shapes, on the grid of 56 x 28 windows of
9.83 x 9.80 um): the window of issue 34's first place (41.271, 67.017) um
(x 39.31 to 49.14, y 58.78 to 68.58 um) was read and passes; the windows
of the second and third places, (42.141, 56.442) and (42.144, 50.880) um,
were not read; none of the router's marker places at the tiles was read;
the window of the M3.S.2 gap at (385.860, 92.911) um was read and passes,
the deck's blind spot (see *Gaps at short edges, the rail via pads, and the
return ports' loads*).

The flow's KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``,
unchanged) was run by hand on four flat clips of the GDS, counting only
markers more than 1 um inside each clip and leaving out the 16 rules that
sign-off does not judge (those of its ``violations.txt``):

=======================================  ============================================
clip (um)                                markers of judged rules
=======================================  ============================================
A: x 34 to 50, y 38 to 82                M4.W.5: 8
(tile 7's west edge)
B: x 148 to 172, y 188 to 226            M4.W.5: 8, M6.AUX.3: 2 at (163.512, 217.66)
(gap of tiles 0 and 1)                   (``net23163``), V6.S.1-2-3: 1 at (167.60,
                                         201.55) (``net21021``)
C: x 148 to 170, y 62 to 84              M4.W.5: 8
(gap of tiles 7 and 6)
D: x 390 to 412, y 68 to 84              M4.W.5: 8
(gap of tiles 5 and 4)
=======================================  ============================================

The deck flags none of the router's shorts as a short (it has no
connectivity), only the M6 bend and the V6 spacing that two of them make.
Each clip holds eight M4.W.5 markers (minimum horizontal width of M4, 44
nm) at the same place of a tile: a V3's M4 enclosure 40 nm long, standing
alone next to a chain pin on the tile's east edge (tile frame x 112.50 um,
y 2.5 to 6.1 um), drawn by the tile's own router. The tile's sign-off
passes because its draw of 36 of 96 windows does not hold that corner
(window x 103.36 to 112.75, y 0 to 9.18 um, not among the cut files of its
run). The same deck over the route-21 tile's whole GDS, cut into 12 flat
clips with 1.5 um of overlap and counting each marker in one clip only
(four clips at a time, up to 13.4 minutes and 3.0 GB each), finds these
eight M4.W.5 markers and no other of a judged rule. So every tile instance
carries eight M4.W.5 faults, and the tile has no other fault of the deck's
judged rules.

A whole-die run of that deck is out of reach on this machine: on the
tile's GDS alone it ran single-threaded (the deck's ``deep`` mode) for 93
minutes and was stopped by the kernel at 28 GB.

Sign-off of route-24 without DRC
--------------------------------

``signoff run signoff/vsa_top.toml --only placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical -j 6``
(PARTIAL, 45 minutes) on route-24's final database, beside the
``--only drc`` run above. The function checks and the project's own
checks were not run on it.

=============================  ==============================================
check                          route-24
=============================  ==============================================
placement, grid, parasitics,   pass
corners, power, macros
routing                        4 of 15 items; 10 router rules (shorts on M2
                               to M6: 4 / 5 / 11 / 7 / 17, spacing on M2, M4,
                               M6, M4 end-of-line keep-out 3, V6 cut spacing
                               2) and 6 shorts, all at the tiles' edges but
                               the M4 spacing at u_sel's ``kp_rdata[0]``
lvs                            6 of 7 items; 4 shorts: ``chain_sum[333]`` to
                               ``rret_data[168]``, VDD to ``chain_sum[71]``
                               to ``chain_sum[73]`` to ``net21021``, VSS to
                               ``net148`` to ``net26924``, ``chain_sum[348]``
                               to tile 6's result ``d[16]``
setup, SS / TT / FF            -289.1 ps (75 of 37,063 endpoints, through
                               ``net37361``) / -101.2 ps (1, ``rret_data[577]``)
                               / -48.0 ps (1, the same)
hold                           met at every corner (+1.3 ps)
slew over 0.32 ns, SS / TT /   132 / 71 / 89 pins, worst 1.153 ns at
FF                             ``_48118_/A1`` (a load of ``net37361``)
capacitance                    1 pin at each corner:
                               ``u_band.g_value[2].u_value.q[227]_reg/QN``,
                               54.5 fF against 46.08 fF
port-register spread, SS /     88.2 / 79.5 / 75.3 ps against 47.05 ps, on
TT / FF                        37 / 18 / 15 of 1,347 (``res_data[71]_reg``)
IR drop, VDD / VSS             2.32% / 2.28% against 1.5%, at
                               ``u_rowstat_1.u_macro``
=============================  ==============================================

grt-10: thirty extra iterations
-------------------------------

The first global-route pass of route-24's stage, run again on its tree
(``4_cts.odb``) with the stage's layers and adjustments and 30 extra
iterations in place of 5 (6 threads, beside detailed routing at 8),
took 6,583 s. Its congestion report against the 5-iteration first pass
on the same tree:

=====================================  ==========  ===========
first pass                             5 extra     30 extra
=====================================  ==========  ===========
overflow (the router's total line)     437         37
  of it on M6                          309         36
wirelength                             1,778,396   2,192,938
                                       um          um
usage of M7                            15.85%      24.76%
overflow (sum over the report)         374         14
overflowing gcells                     319         14
  inside a tile's outline              104         13
  of those at capacity 0               95          13
=====================================  ==========  ===========

The 13 left (``vsa_top_grt10_congestion.png``) are single gcells just inside a tile's edge (tiles 0, 2, 4,
5, 6 and 7, on ``rret_data[107]``, ``[140]``, ``[337]``, ``[1006]`` and nine
other nets). The price is wire: 23% more of it (the demand summed over the
layers rose by 585,887, of which M7, the layer that crosses the tile
rows, took 246,236), so the extra iterations clear the tiles' edges with
detours whose timing this pass does not show. The iterations grew
slower as they went, from about 1.5 to over 5 minutes each.

route-25: route-24's final global route with thirty iterations
--------------------------------------------------------------

A probe, not the flow: route-24's global-route stage database
(``5_1_grt.odb``, with the stage's repairs and hold buffers) had every
guide cleared and was routed again with the stage's layers, adjustments
and tile regions and 30 extra iterations (6 threads, 8,015 s, beside
route-24's ECO stage and sign-off). On global-route parasitics:

===================================  ===================  ====================
final global route                   route-24 (5 extra)   route-25 (30 extra)
===================================  ===================  ====================
overflow (the router's total line)   377                  17
inside tile outlines (report)        157 (148 at          13 (13 at
                                     capacity 0)          capacity 0)
wirelength                           1,778,418 um         2,226,872 um
setup, SS                            -68.9 ps (55)        -1,035.0 ps (3,884)
hold                                 -13.0 ps (17)        -400.6 ps (5,555)
===================================  ===================  ====================

The extra iterations clear the tiles' outlines by detours that the
timing cannot carry: 25% more wire, and a hold miss of that size suggests
that the clock nets, routed again with the rest, lost the balance that
the stage had made on their earlier routes (the paths were not read). The
flow keeps five iterations.
