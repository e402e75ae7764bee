Route-16 and route-17: buffering in the ECO stage, and IR-2's band at global route
===================================================================================

The top's ECO stage now repairs in two rounds. The first swaps threshold
voltages as before and keeps every wire. The second buffers and sizes on
the extracted parasitics (``repair_design``, sizing-only setup repair, and
hold repair at SS and FF with ``scan_en`` free and a 5% buffer cap),
legalizes the new and resized cells with every other cell locked, takes
the wires out of every changed net and closes the incremental global
route. A second session (``flow/eco_route_top.tcl``) routes in detail, with
up to 20 iterations, and the stage extracts the result. We made it work on
route-15's routed database in a series of trials (eco-5), then ran it with
``make`` from the ECO stage on over route-15's routes (route-16, 10
threads).

Where eco-4's long reroutes came from
-------------------------------------

Eco-4 put its ten-times-longer reroutes down to wires destroyed ahead of
the incremental global route. That was wrong. The resizer placed some new
buffers inside a tile's or an SRAM's outline (hold buffers for the south
tile row's inputs, for example, at y = 43 um, the tiles' mid-height). The
legalizer then slid each such buffer along its row to the first free site,
which over a tile row is at the row's end, up to 100 um away. In eco-4 the repeater ``wire33721`` stood at x = 407.9 um
for a driver at 357.4 um, and the gate after it took 1,675 ps. The first
eco-5 trial showed it directly::

   eco: new cells displaced by legalization (um): 0-1 1118 1-5 926 5-10 124 25+ 251 10-25 90
   hold35905 BUFx2_ASAP7_75t_R 100.0 from 137.3 42.9 to 38.4 44.0

Each new cell that lies over a macro is now moved first to just outside
the macro pin that it connects to, or else to the centre of its other
pins, in three passes so that a chain of new cells follows its first
member. Over 25 um of legalization then fell from 251 cells to 60.

The global-route stage's own hold repair may meet the same slide.
Route-15's legalization of its 2,127 hold buffers moved a cell 86 um, and
105 hold buffers stand in the west column beside tile 7's west edge (x 20
to 40 um, y 40 to 60 um), where route-15's routing misses are. Where they
came from was not checked, and that stage was not changed, since only a
full run can judge it.

Detailed routing of the repair
------------------------------

=====================================  ==========================  ===================================================
trial                                  router                      cause and fix
=====================================  ==========================  ===================================================
eco-5a, new cells slide to row ends    stopped by hand, iter. 0         cells over macros moved out first
eco-5b                                 DRT-1231 in iteration 2     ``write_keep[7]_reg/D``, abutted by a new hold
                                                                   buffer; new cells keep a free site on each side
eco-5c (stage, first make)             DRT-1231 twice, then 20     an SE pin and the same D pin; each restart costs
                                       iterations, 2,322 markers   about 20 minutes; the rest below
eco-5d (stage, route-16)               see below                   port nets left alone, neighbours' nets rerouted
=====================================  ==========================  ===================================================

The detailed router stops with ``DRT-1231`` (a pin without an access
point) when it rips up a net that kept its wire and one of whose pins lost
its access point to a new neighbour. Each time, the stage takes that net's
wire out and starts the router again, which costs the pin access and the
first iterations again, about 20 minutes. In eco-5c it stopped twice, at
``u_band.g_value[3].u_value.q[76]_reg/SE`` and at
``u_probe_reduce.u_diag_collect.write_keep[7]_reg/D`` (the same pin as in
eco-5b, despite the free sites), and the third start ran its 20 iterations
but stalled::

   iteration  0      1     2     3     4     5     ...  19
   markers    21548  3515  3187  2464  2406  2383  ...  2337

Of the 2,322 markers in its report, 1,169 were shorts. The nets with the
most markers were the supplies and the return data's nets (``rret_data``),
and the markers gathered at y = 50 to 100 um, along the south tile row's
north edge and the band's south strip, and at tile 7's west edge, where
the first ones read ``rret_data[1017]`` against ``u_tile_7`` on M3 to M5.
The repair had buffered those input nets, and their new routes from the
south pins to the buffers in the band had to cross the tile row again.
Extracted, that database read setup -1,862.7 ps on 380 endpoints, hold
-13.9 ps on 8 and slew on 287 pins, so it was not used.

The stage now leaves every port net as it is (``set_dont_touch`` during
the repair), and takes out the wires of all signal nets of the cells
within two sites of a new cell (3,387 nets of 1,856 cells in route-16), so
that the router computes their access points again before it needs them.

Route-16
--------

Route-16 is ``make`` from the ECO stage on (commit 3104cf2's stage over
route-15's routes, 10 threads), then the final stage, the views and the
top's sign-off with route-15's tile sign-off. The stage took 42 minutes,
its route pass 29.5 minutes with no restart::

   eco: 1437 port nets left as they are
   eco: buffer_slew setup -27.4 ps (9 endpoints), hold -23.1 ps (682 endpoints), slew 162 pins
   eco: buffer_setup setup -12.4 ps (3 endpoints), hold -23.1 ps (682 endpoints), slew 162 pins
   eco: buffer_hold setup -30.6 ps (10 endpoints), hold -0.5 ps (2 endpoints), slew 162 pins
   eco: 2348 cells added, 27 resized, 350 moves off a macro
   eco: 2348 new nets, 2189 nets to route again, and 3387 nets of 1856 cells beside new ones
   eco: route pass ended with 72 markers
   eco: after setup -97.0 ps (36 endpoints), hold -14.2 ps (5 endpoints), slew 136 pins

The router's markers went 20,773, 1,378, 841, 190, 152 and down to 72 after
its 20 iterations.

Sign-off of the top (route-15's tile sign-off), and the project's own
checks:

============================  ==============================  ==============================
figure                        route-15                        route-16
============================  ==============================  ==============================
verdict                       SIGNOFF FAIL, 22 checks passed  SIGNOFF OPEN, 23 checks passed
setup, SS                     -27.4 ps (23 endpoints)         -97.0 ps (58)
hold, SS / TT / FF            -7.9 (4) / -7.2 (7) /           met / -5.8 ps (1) /
                              -16.8 ps (574)                  -14.2 ps (5)
slew pins, SS / TT / FF       335 / 109 / 138, worst 0.461    108 / 37 / 59, worst 0.700 ns
router markers                95                              72
routing items passed          4 of 15                         4 of 14
LVS                           1 short                         1 short (the same)
DRC                           clean on its windows            clean on its 314 windows
port registers' spread, SS    74.4 ps                         74.3 ps
static IR drop, VDD / VSS     2.32% / 2.27%                   2.32% / 2.27%
clock through the hierarchy   688.2 / 152.8 ps at SS          687.9 / 152.5 ps at SS
tile views against flat hold  1,009 / 607 / 16 pins           1,007 / 625 / 16 pins
scan shift, 16 chains         pass                            pass
cell area                     10,635 um2                      10,808 um2
============================  ==============================  ==============================

All of the routing misses and the LVS short still lie at tile 7's west edge
(x 41.6 to 44.1 um), now with some of the stage's new nets among them.

Hold is nearly closed and the slew misses fell to a third, but setup got
worse. The worst path runs through ``wire35746``, a BUFx2 that
``repair_design`` put on a long net at (322.7, 93.2) um: it drives 150 um to
``_55007_`` at (421.5, 136.9) um, whose input edge then takes 276 ps. The
repair read the new net without parasitics, so it judged a small buffer
enough. The worst slews (``_54990_/B``, 0.70 ns) are of the same kind. The
next step is to size the stage's new repeaters on the routed database, or
to give the slew repair estimated parasitics for the nets it creates.

Port registers' clock
---------------------

Sizing up the 29 leaf clock gates and buffers of the latest port
registers (the result assembly's output registers) to ICGx5 and BUFx16f
moved the latest from 73.5 to 68.2 ps after the mean on route-15's
extraction (SS, a short script outside the flow, not in the repository),
against the 47 ps allowed. Sizing alone does not close the port
registers' spread. It needs those registers' branch of the tree rebuilt.

Route-17: IR-2's band at global route
-------------------------------------

Route-17 took IR-2's order v2 (each row statistics file in a column of its
own, the 256x32 pair beside the diagonal sums) with the wide M5 straps and
six more M7 pairs over the two files, the plan that read 10.25 / 10.27 mV
at placement, through the flow from the floorplan to the global route
(route-15's synthesis and tile, 4 threads). Its first attempt stopped in
the global-route stage's tile clock balance: the registers came more than
8 ps after the tiles' flops, so the stage delayed the tiles' root, whose
input net the clock port drives, and the buffer code found no driving cell
(``invalid command name "NULL"`` in ``balance_buffer``). That branch had
never run before. A buffer on a port's net now stands at the pin's own
cell (commit ee83f86, with which route-17 ran). Route-17's floorplan and
grid changes are not committed.

==============================  ======================  ======================
figure                          route-15                route-17
==============================  ======================  ======================
setup after placement           +2.6 ps (route-12)      -9.6 ps (1)
setup after the clock tree      -43.2 ps (hb-off)       -65.5 ps (23)
first-pass overflow (M6)        480                     1,263 (859)
final overflow, before hold     439                     1,317
hold before / after repair      -58.6 / -3.2 ps         -77.1 / -1.2 ps
cells added by hold repair      2,127                   2,610
setup after the stage, SS       -59.8 ps (65)           -71.2 ps (79)
cell area                       10,635 um2              10,599 um2
==============================  ======================  ======================

The overflow gathers around bank 0 and the softmax logic between the two
row statistics files (x 120 to 200 um) and at bank 1's west edge
(``vsa_top_route17_congestion.png``, 1,390 in 156 bins of 5.4 um). With
three times route-15's overflow the run was not taken to detailed routing,
and the drop was not measured on it, since sign-off's drop analysis needs
the routed design. Most of the added overflow comes from the band order
itself, not the grid (IR-2's estimates before the tree: 155 for the
current order, 560 for v2 on the stock grid, 656 with the wider grid), so
the next plan must give the band's east-west traffic on M6 back the
capacity that the two new pin regions take.
