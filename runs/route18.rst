Route-18: new cells beside their chain's pins, and the ECO repair on estimated nets
===================================================================================

Route-16 left every routing miss and its LVS short at tile 7's west edge,
and lost setup in the ECO stage's buffering round. Route-18 takes fixes for
both through the flow from the global-route stage on, over route-15's
placement and tree, whose stage keys the new commit leaves as they were
(commit ea90c9e, 8 threads, the tile views of views-1).

Tile 7's west edge
------------------

In route-16 the router's shorts at the edge (x 41.1 to 42.2 um, y 51 to
68 um) ran on M2 to M6 into the tile's obstruction, on the nets of four
return-data bits and of hold buffers. The return-data pins of those bits
lie under tile 7 (``rret_data[832]`` at x = 69.4 um), and their registers
stand in the band. After route-15's clock stage no hold buffer stood in the
west column beside tile 7. After its global-route stage 152 did, 72 of them
on a chain from an input port and 61 of those from a pin under tile 7::

   hold cells beside tile 7 (x<41, y 6.5-80): 152, on a port's path: 72, port pin east of 41 um: 61

The resizer places a hold buffer on its net's route, here under or inside
the tile, and legalization then takes the nearest free row, which for the
south tile row is the west column. The nets then run from the pins under
the tile west to the column and back east to the band, along the tile's
west edge.

A procedure shared by the global-route and ECO stages
(``flow/new_cells.tcl``) now moves a new buffer that lies inside a macro to
the macro's edge on the side of its chain's sinks, and a buffer on a chain
from an input port that stands more than 20 um outside the box of the
chain's pins to the centre of its sinks, ahead of legalization. The ECO
stage's earlier rule (outside the connected macro pin) is replaced by it.

=============================================  ==========  ==========
after the global-route stage                   route-15    route-18
=============================================  ==========  ==========
hold cells in the west column beside tile 7    152         96
of them on a chain from an input port          72          16
of them from a pin under tile 7                61          6
congested gcells at tile 7's north-west edge   218 of 467  105 of 354
=============================================  ==========  ==========

The same moves in the placement stage, for the return ports' repeaters,
did not work and were taken out again (commit ea90c9e). In two trials the
repeaters stayed in the west column at tile 7's north-west corner (59 and
58 against route-15's 48), since the 4.5 um strip between the tile row and
the band has no room left at placement, and setup at placement read -34.0
and -28.4 ps against route-15's +2.6 ps. The first trial also sent a
repeater of ``rret_data[881]`` to the die's west edge, beside an SRAM pin
among its chain's sinks.

The ECO stage's repair on estimated nets
----------------------------------------

Route-16's repair read its new nets without parasitics. The stage now sets
the parasitics source to placement estimates before the buffering round
(``est::set_parasitics_src placement``), so that the nets which the repair
makes or changes are estimated and every other net keeps its extracted
parasitics. Trials on route-15's routed database (eco-6, extracted,
without the threshold-voltage round, 4 threads):

============================================  =================  ================  ==========
step                                          setup, SS          hold              slew pins
============================================  =================  ================  ==========
extracted                                     -112.7 ps (186)    -23.1 ps (771)    371
global-route parasitics on every net          -59.8 ps (64)      -15.3 ps (9)      246
repair_design, placement source               -112.6 ps (180)    -23.1 ps (774)    115
sizing                                        -17.2 ps (1)       -23.1 ps (774)    113
hold repair                                   -53.5 ps (25)      +0.1 ps           113
sizing again                                  -17.2 ps (1)       -5.5 ps (4)       113
hold again (setup margin 0 or 30 ps)          -40.6 ps (20)      +0.1 ps           113
============================================  =================  ================  ==========

Global-route parasitics on every net read half the extracted setup miss,
so they were not used. With the placement source ``repair_design`` made 86
new nets where route-16's made most of its 2,348 new cells. The hold
buffers cost setup on the result paths from ``res_ready`` (a buffer ahead
of its input buffer's fanout), whatever the setup margin, and sizing gave
it back, so the round now ends on sizing after one hold pass.

Route-18
--------

Route-18 is ``make`` from the global-route stage on (commit ea90c9e over
route-15's placement and tree, 8 threads), then the final stage. The
global-route stage read the same hold before its repair as route-15's and
moved 309 of its new cells::

   hold before repair on the final routes: -58.6 ps, 659 endpoints (scan_en free)
   hold repair: 309 new cells moved beside the pins of their chain
   hold after repair on the final routes: -3.2 ps, 3 endpoints; setup -59.8 ps, 55 endpoints; 2127 cells added

Detailed routing took 67 minutes and ended its 20 iterations with 57
markers, 42 of them at tile 7's west edge (route-15: 95 and 92). The ECO
stage's buffering round then met setup before its route pass::

   eco: repaired setup -20.7 ps (4 endpoints), hold -20.4 ps (725 endpoints), slew 306 pins, capacitance 0 pins
   eco: buffer_slew setup -20.3 ps (4 endpoints), hold -20.4 ps (728 endpoints), slew 44 pins, capacitance 0 pins
   eco: buffer_setup setup 0.9 ps (0 endpoints), hold -20.4 ps (728 endpoints), slew 44 pins, capacitance 0 pins
   eco: buffer_hold setup -21.4 ps (6 endpoints), hold 0.2 ps (0 endpoints), slew 44 pins, capacitance 0 pins
   eco: buffer_sizing setup 0.9 ps (0 endpoints), hold -1.8 ps (1 endpoints), slew 44 pins, capacitance 0 pins
   eco: 2258 cells added, 19 resized, 92 moves off a macro

Its route pass stopped on ``DRT-1231`` in the third iteration, at
``u_gather.outstanding[8]_reg/SE``. The stage took that net's wire out and
called ``detailed_route`` again in the same session, over the first
attempt's wires, and that attempt stalled::

   iteration  0      1     2    3    4    ...  19
   markers    20323  1887  1402  885  835  ...  742

   eco: route pass ended with 741 markers
   eco: after setup -47.9 ps (33 endpoints), hold -2.2 ps (3 endpoints), slew 141 pins, capacitance 0 pins

Route-16's single attempt had ended at 72. Every attempt is now a session
of its own from the repaired database (commit 2f0aca8), and route-19 runs
that route pass over route-18's routes.

What is left at tile 7's west edge
----------------------------------

The 42 markers of route-18's detailed route at the edge lie on four
return-data nets (``rret_data[832]``, ``[904]``, ``[915]``, ``[1017]``) and
two others, as via stacks from M2 to M6 at x = 42.1 um, 1 um inside the
tile's outline. These are port nets, which no stage buffers again. The
global route of ``rret_data[1017]`` shows why. From its pin at (96.0, 0) um
it runs west on M4 in the 6.5 um strip below the tile, north on M3 up the
west column, and then east into the tile's outline at y = 62 um, where it
climbs to M7 and goes on to its buffer at the band's edge (62.6, 85.1) um::

   39900 2280 96330 2850 M4
   39900 2280 40470 62700 M3
   39900 62130 43890 62700 M4
   43320 62130 43890 68400 M7
   45030 73530 45600 82650 M7

The guides on M4 to M6 inside the outline have no capacity, so they count
as overflow, and the detailed router cannot route them. The straight way
north on M7 over the tile, which most return bits take, was not chosen for
these nets, and why was not found: the tile's abstract has no M7 shape,
and the top's M7 straps take about a tenth of the layer.

Sign-off of route-18
--------------------

The top's sign-off ran on route-18's final database with every physical
and timing check but DRC (``--only``, so the verdict is PARTIAL), beside
route-19's ECO stage. The function checks, DRC and the project's own checks
were not run on it.

============================  ==============================  ==============================
figure                        route-16                        route-18
============================  ==============================  ==============================
verdict                       SIGNOFF OPEN, 23 checks passed  PARTIAL, 10 of 16 run passed
setup, SS                     -97.0 ps (58 endpoints)         -47.9 ps (40)
hold, SS / TT / FF            met / -5.8 ps (1) /             met / met / met
                              -14.2 ps (5)
slew pins, SS / TT / FF       108 / 37 / 59, worst 0.700 ns   125 / 52 / 59, worst 0.694 ns
router markers                72                              741
sign-off routing              4 of 14 items, 72 misses        4 of 13 items, 34 misses
LVS                           1 short                         1 short
DRC                           clean on its 314 windows        not run
port registers' spread, SS    74.3 ps                         73.9 ps (68.4 TT, 65.9 FF)
static IR drop, VDD / VSS     2.32% / 2.27%                   2.32% / 2.27%
cell area                     10,808 um2                      10,813 um2
============================  ==============================  ==============================

Hold is met at every corner for the first time, by the ECO stage's
single hold pass between two sizing passes. Sign-off's routing check reads
34 misses where the router left 741 markers: shorts on M2 to M6 against
tile 7's west edge and against tile 0's at y = 207 um, seven supply shorts
on M6 there, and one each of cut spacing (``tile_scan[39]``), end-of-line
keep-out and M4 spacing at ``u_sel``'s pin ``kp_rdata[0]``. The LVS short
(``VDD`` to ``VSS`` to ``net23296`` to ``net33477``) lies among them.

The worst setup path is the same as route-16's, from
``u_band.pend_gathered_reg`` to ``u_band.g_held[1].held_q[228]_reg``. Its
repeater is now a BUFx16f, but it stands at the driver's end of the
150 um net, and the gate at the far end still takes 239 ps. The capture
clock also comes 99.6 ps before the launch clock::

        52.2   21.8   84.9 1176.3 ^ wire35747/Y (BUFx16f_ASAP7_75t_R)
         0.7   26.9  239.0 1415.3 ^ _55007_/Y (AO21x1_ASAP7_75t_R)

The worst slews (``place24395/A``, ``wire35801/A``) were not traced.

The project's own checks on route-18's final database (``make -k``):
scan shift through all 16 chains passes (141 s), and so do the SLVT share
(6.1%), utilization, channels and keep-out. Flat timing reads the clock
through the hierarchy at 688.4 / 153.1 ps at SS (555.0 / 131.5 ps at TT,
484.6 / 121.0 ps at FF), latest in a result slice of the west column, and
the views of views-1 against flat timing as before (hold over 10 ps on
1,009 / 627 / 18 pins at SS / TT / FF).

Clock of the result output registers
------------------------------------

Sign-off's port-register item asks every port register's clock within
47.05 ps of their mean. In route-16's extraction (SS) the mean is 640.1 ps
over 1,349 port registers. The return data's 1,022 capture registers
(``kbuf_wdata``) lie from 44.4 ps before the mean to 35.6 ps after it, and
the result's 256 output registers (``res_data``) from 4.7 ps before to
73.6 ps after. The latest, ``res_data[58]_reg``, reads its clock so::

   clkbuf_5_10_0_clock_port_net BUFx12f_ASAP7_75t_SL (77,189) fanout 2 arr 537.6
   clkbuf_6_21__f_clock_port_net BUFx16f_ASAP7_75t_SL (67,190) fanout 7 arr 563.3
   clkbuf_leaf_95_clock_port_net BUFx8_ASAP7_75t_SL (23,268) fanout 5 arr 669.0
   u_result.g_output[1].u_slice.u_gate.u_icg ICGx5_ASAP7_75t_SL ? fanout 15 arr 710.9

Every level of the tree above takes 30 to 45 ps, but the leaf buffer in the
north-west corner hangs 122 um from its driver and takes 106 ps, and
``clkbuf_leaf_96`` beside it the same. The result output registers have
14 ps of setup to spare as launch points and 83 ps as capture points, so
they may come earlier, and a repeater on those two leaf nets, or a driver
taken one level higher, is the next thing to try. It was found after
route-18 had passed its clock stage.

A trial on the clock stage alone (cts-w1, route-15's placement, 3 threads,
not committed) gave the registers west of the tile rows a tree of their
own from the clock port, with a chain of SLVT delay buffers beside the
port, and changed the leaf balance and the spread of leaf buffers. It
brought the west column to the band's arrival at SS but moved the worst
port register to the return data's capture registers:

=========================================  ======================  ======================
at the clock stage (placement estimates)   route-15's stage        cts-w1
=========================================  ======================  ======================
port registers, farthest from the mean     38.2 ps                 62.3 ps
west column north / south, mean            568.6 / 576.8 ps        543.7 / 540.6 ps
through the hierarchy, insertion / skew    568.9 / 99.8 ps         579.8 / 112.0 ps
west column against the band at FF         +28 / +32 ps            -43 / -45 ps
setup after the stage                      -43.2 ps (6)            -134.4 ps (11)
hold after its repair                      -58.3 ps (398)          -71.5 ps (440), cap reached
=========================================  ======================  ======================

The delay chain is all cell delay while the main tree carries long wires,
so the west column came 43 ps early at FF, and hold repair ran out of its
buffer cap. The trial was not taken further.

Route-19
--------

Route-19 takes route-18's routes through the ECO stage again with the
route pass of commit 2f0aca8 (ea90c9e's flow with that commit's two ECO
files, 6 threads). The repair was the same as route-18's. Its first
attempt stopped on ``DRT-1231`` at the same pin, and the second, a session
of its own from the repaired database, converged::

   iteration  0      1     2    3    4    ...  19
   markers    19617  1178  704  161  126  ...  73

   eco: route attempt 1 stopped on DRT-1231 at u_gather.outstanding\[8\]_reg/SE
   eco: route pass ended with 73 markers in attempt 2
   eco: after setup -47.9 ps (33 endpoints), hold -2.2 ps (3 endpoints), slew 143 pins, capacitance 0 pins

Of the 73 markers, 71 are shorts, 46 of them at tile 7's west edge. The
sign-off without DRC gave the same timing as route-18's: setup -47.9 ps at
SS on 40 endpoints, hold met at every corner, slew over on 127 / 52 / 59
pins. LVS reads 5 shorts where route-18 read one: ``VDD`` to ``VSS`` to
``chain_sum[371]`` to ``chain_sum[395]``, ``u_band.g_value[1].u_value.d[76]``
to ``u_kbuf_1.rdata[38]``, and three chain sums to new nets of the ECO
stage.
The static IR drop (2.32% / 2.27%) and the port registers' spread
(73.9 ps at SS) are unchanged. Sign-off's routing check passes 4 of 12
items with 73 misses (route-18: 34), the router's markers. Its verdict,
without DRC, is PARTIAL with 10 checks passed and routing, ir, lvs,
slack, clocks and electrical open.

Not run
-------

* Route-18's DRC, its function checks and the IR split of the project's
  own checks were not run, and its record was not written to
  ``runs/signoff.csv``.
* Route-18 is not a clean ``make`` run: it takes route-15's placement and
  tree, whose keys match, and route-2's tile, as route-15 did.
* Route-19's DRC, function and own checks were not run.
* The tile views of views-2 went in after route-18 had started, so
  route-18 and route-19 read views-1. With views-2 every top stage is
  built again.
