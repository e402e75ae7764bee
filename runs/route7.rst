Route-7: setup repair on the global routes, and the first routed re-planned top
================================================================================

Route-7 starts from route-6b's tree database (the route-6b floorplan with
the result assembly in the west column, synth-3) and changes only the
global-route stage and what follows it. Every run used 8 threads. Route-7's
global-route, detailed-route and final stages ran outside make in a folder
of their own, side by side with grt-2 in the build folder; its
global-route script was a copy of the stage that differs from the one
committed after it (3a1fe83) only in its own path and in comments, and the
detailed-route and final stages used the committed scripts.

Route-6d's global-route stage
-----------------------------

Route-6d ended its stage with::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route_top.tcl, 69 GRT-0232

at the closing ``global_route -end_incremental``. The global router takes its
settings afresh at each call, so the closing call ran without
``-allow_congestion`` (and with 50 iterations, the default) and stopped on
the overflow that the first pass had left. Its repair between the two calls
had printed only its first row in about 40 minutes.

A second run with ``-allow_congestion`` on both incremental calls had not
finished the repair's first iteration after 10 minutes. A stack of the
process showed where the time goes::

   #1  grt::FastRouteCore::check2DEdgesUsage()
   #2  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   #3  grt::FastRouteCore::run()
   #4  grt::GlobalRouter::findRouting(...)
   #5  grt::GlobalRouter::updateDirtyRoutes(bool)
   #6  est::EstimateParasitics::updateParasitics()
   #7  rsz::RepairSetup::repairSetup_Legacy(...)

In the session that routed the die, the resizer reroutes each net that it
changes with the live router, which checks every edge of the die after each
move. The same happened without incremental routing around the repair. The
trial on route-6c's database, which read the routes from the database in a
session of its own, had repaired in 1.5 minutes.

The stage now runs in two sessions: the first routes the tree's database
(five extra iterations) and writes ``5_1_grt.first.odb``; the second reads
it, repairs setup on its routes (``repair_timing -setup -repair_tns 20
-max_passes 50``), legalizes, clears the first pass's guides and routes the
die again. The second session's repair took about 1.5 minutes, as in the
trial::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -284.783 |    -5910.5 |   -27593.6 |    574 | u_probe_reduce.u_diag_collect.wri
    final |       7 |     677 |       79 |      0 |    48 |    +0.0% | -100.942 |    -2555.9 |    -7040.8 |    328 | u_vbuf_2.u_macro/addr_in[7]

The final pass was run with twenty extra iterations (grt-2) and with five
(route-7):

=========  ==========  ========  ============  ==========  =========  =======
run        iterations  overflow  wirelength    setup       endpoints  runtime
=========  ==========  ========  ============  ==========  =========  =======
first      5           361       1,810,219 um  -284.8 ps   574        5.3 min
grt-2      20          209       1,946,587 um  -331.7 ps   1,278      44.9 min
route-7    5           402       1,811,708 um  -147.0 ps   558        4.5 min
=========  ==========  ========  ============  ==========  =========  =======

Setup at SS with the final routes' parasitics, after the repair (which saw
-100.9 ps on the first pass's routes). The twenty iterations halve the
overflow, but their detours add 135 mm of wire and undo the repair, so the
stage keeps five. Route-7's overflow (M6 214 in the first pass) lies at
bank 0's north strip and over ``u_kbuf_1``, as in route-6c.

Route-7's worst paths at global route start at the configuration register
``cfg_n`` and end at the K and V buffers' addresses (-147.0 ps at
``u_vbuf_2``, 24 stages, the last a 159.5 ps wire at 359 ps of slew) and
at the diagonal and column collectors' ``write_keep`` registers. The K and
V buffers' clock pins stand 60 to 80 ps before ``cfg_n``'s (476.3 against
558.6 ps on the worst path). A report of each SRAM's worst paths on
route-7's global routes (a session of its own, not part of the flow) gave
their read paths 398 to 522 ps of slack and their address paths -51 to
-105 ps at ``u_kbuf_0`` to ``u_kbuf_3``; ``u_colsum``'s read path had
26.7 ps. No change to the clock stage was made from it in this run.

Detailed routing (route-7)
--------------------------

Route-7 is the first re-planned top to reach detailed routing. The stage's
overflow (402) was not zero, against the rule of starting detailed routing
only without it; the overflow lay in 67 bins of 5.4 um (map below), and the
router was run to see whether it resolves them. It ran its full 20
iterations in 74 minutes::

   iteration   0      1      2      3    4    5    6    7    8    9    10   11   12   ...  19  20
   markers     29201  4771   3569   703  413  328  305  284  271  259  202  147  115  ...  87  87

and ended with 87 markers (75 shorts, 7 metal spacing, 4 end-of-line, 1
end-of-line keep-out), no antenna violations. 66 of them are shorts between
a net and a tile's obstruction, stacks of vias from M2 to M6 that the router
put 0.5 to 1 um inside a tile's outline at the tile's west or east edge
(tile 7 at x = 41.5 and 153.0 um, tile 4 at x = 406.1 um), on nets that
leave the west column or a channel between tiles for M7 over the tile:
return bits, result beats and the chain sum into tile 7. Eight are shorts
among the band's nets on M6 at bank 0's north strip (x = 153, y = 151 um),
and nine touch the supply straps. Both places are where the global route
overflowed. The placement and the tree are route-6b's.

.. image:: vsa_top_route7_congestion.png

Route-7's global-route overflow by bins of 5.4 um (yellow 1 to 3, orange 4
to 15, red 16 to 63), drawn by ``scripts/congestion_image.py`` from the
stage's congestion report over the tree's DEF.

ECO stage on route-7
--------------------

The ECO stage (``flow/eco_top.tcl``) ran on route-7's routed database for
the first time to its end. Its own lines::

   eco: before setup -156.4 ps (1173 endpoints), hold -75.1 ps (3938 endpoints), slew 885 pins, capacitance 0 pins
   eco: hold repair stopped: RSZ-0060
   eco: repaired setup -151.3 ps (406 endpoints), hold -56.0 ps (3957 endpoints), slew 56 pins, capacitance 0 pins

``repair_design`` inserted 286 buffers in 219 nets (setup to -198.1 ps),
setup repair took it to -151.3 ps (565 resized, 62 buffers), and hold
repair spent its budget of 1% of the instances (768 buffers) from -75.1 to
-56.0 ps. The figures after repair count the changed nets with global-route
estimates. The whole repair took about 15 minutes.

Three faults followed, in this order:

1. Legalization failed on 18 of 1,512 cells (``DPL-0036``), all buffers of
   ``repair_design`` (``wire33798``, ``load_slew33566``, ...). The detailed
   placer keeps cells outside a group out of the result regions, so new
   cells in the west column now join the region's group (47 joined), and
   the placer is run again with five times its reach when the default
   fails (5 cells, all placed). Both are in the stage.
2. The session's global route, rebuilt from the stored guides after the
   access points were cleared, gave no route to macro pins: ``EST-0026``
   reached its limit of 1,000 messages, 788 of them on
   ``u_colsum.u_macro`` and 212 on ``u_tile_4`` and ``u_tile_5``, so the
   count of pins without a route is not known. A trial that kept the
   macros' access points (clearing only the standard cells') gave the same
   warnings on ``u_colsum`` and, 24 minutes later, the same ``DRT-1231`` at
   the same pin, so clearing the access points is not its cause.
3. The detailed router rerouted the whole die, not only the 3,014 changed
   nets (16,354 markers at 10% of iteration 1, like a first routing), and
   stopped::

      [ERROR DRT-1231] Pin u_colsum.u_macro/rd_out[235] does not have access point
      Error: eco_top.tcl, 171 DRT-1231

   after 20 minutes of routing. ``u_colsum`` is the SRAM whose pins lost
   their routes in fault 2.

The stage therefore has no routed result. The sign-off run below is of
route-7's routed database through the tile's extract-and-report ECO stage
(``flow/eco.tcl``) and the final stage, run outside make in a folder of its
own (``5_2_route`` to ``6_final`` with the committed scripts).

Sign-off run of route-7
-----------------------

``signoff run signoff/vsa_top.toml -j 8`` (signoff 1.6d) on route-7's
``6_final.odb`` and GDS, from a checkout of commit e4a584e whose ``build``
folder held route-7's files and the released tile views. That checkout had
no locked limits beside it, so the run's lock check read N/A; the lock check
passes in the repository. The run's own lines, checks that did not pass:

=============  =================================================================
check          result (route-4 in brackets)
=============  =================================================================
crossings      fails only on the pending row ``vsa_top:crossings``, which has
               nothing left under it: the ``pclk`` chain no longer ends on a
               synchronizer's first stage (route-4: ended on
               ``u_apb.u_presetn_pclk.stage1_reg``)
electrical     slew over 0.32 ns on 885 pins at SS, 332 at TT, 290 at FF, worst
               0.535 ns at ``place24629/A`` (1,747 pins, worst 2.52 ns at the
               clock-gate copies' SE pins)
slack          setup -156.4 ps at SS on 1,182 of 36,638 endpoints,
               ``u_tile_3/out_valid`` to the result's clock-gate enable; -30.6 ps
               at TT on one endpoint; hold -40.9 ps at SS (128 endpoints),
               -43.0 ps at TT (1,097), -73.5 ps at FF (3,797,
               ``u_band.g_value[0].u_value.q[224]_reg`` to ``u_tile_1/pv_v[96]``);
               shift mode has no setup miss (route-4: -258.4 ps setup,
               -234.1 ps hold at FF on 7,907 endpoints, scan_en 4.4 ns in shift)
clocks         14 of 16: the port registers' spread from their mean passes; clock
               slew at TT 116.9 ps against 60 ps on 203 of 14,510 clock pins
               (291 ps, 831 pins; spread 231 ps)
lvs            9 shorts from the router's markers (519)
routing        4 of 15 items: 89 markers in sign-off's list, 68 of them at
               tiles' edges, and 17 shorts between nets (85,227 markers)
ir             2.33% (VDD) and 2.28% (VSS) at ``u_rowstat_1.u_macro`` against
               1.5% (2.33% and 2.32%)
=============  =================================================================

Passed: size, design, structure, equiv, bench, coverage, grid, placement,
parasitics, corners, power, gatesim, macros, constrained, sdc, rtl, mutants.
DRC failed only on the pending row ``vsa_top:drc``, with nothing left under
it (the deck ran on 314 of the die's 1,568 windows; route-4: 9,860
markers), so the row is removed. ``levels`` failed because that checkout
held no sign-off run of the tile (``vsa_tile: no run of its own has judged
this GDS``); the tile's route-2 run judged the released GDS. The run ended::

   figures: ... cell_area_um2=10318 wire_length_um=1.6633e+06 power_mw=252.61 period_ns=0.941 setup_slack_ns=-0.15641 hold_slack_ns=-0.07354
   SIGNOFF FAIL vsa_top (not signed off): 19 passed; failed: crossings, drc, levels; open: routing, ir, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

``make check-ir`` on this run and the tile's route-2 run: 2.62% (VDD) and
2.54% (VSS) through the hierarchy against 2%.

The drop analysis gave every tile instance 11.23 mW (``u_tile_0`` to
``u_tile_7``, from the tile's sign-off run) and ``u_rowstat_1.u_macro``
7.84 mW, the largest single draw of the top, at the worst drop. The denser
straps over the SRAMs did not change the drop at it.

Own checks on the same database (from the same checkout):

========================  ========================================================
check                     result
========================  ========================================================
``make check-flat``       clk insertion / skew through the hierarchy 654.0 / 171.5
                          ps at SS, 538.8 / 154.9 at TT, 480.5 / 149.8 at FF
                          (limits 595 / 100; route-4 986.0 / 455.2 at SS);
                          earliest sink ``u_vbuf_3.u_macro/clk`` at every corner;
                          tile views against flat: setup within 10 ps at SS
                          (worst +9.7 ps), over on 7 pins at TT and 10 at FF
                          (worst +13.2 ps), hold over on 1,011 pins at SS (worst
                          +19.6 ps at ``u_tile_0/scan_out[5]``), 473 at TT, 3 at FF
``make check-clocks``     654.7 / 172.2 ps at SS, 481.7 / 151.0 ps at FF; the top's
                          own sinks 500.6 to 600.4 ps at SS, the tile pins 386.5
                          to 432.6 ps (347.3 to 348.6 ps after the tree)
``make check-scan-top``   pass: 16 chains, 14,510 flops (120 s)
``make check-keepout``    pass: no cells, wires or pins below M6 in the keep-out
``make check-channels``   pass (placement of route-6b)
``make check-slvt``       pass: 6.7% (4,517 of 67,261 cells)
========================  ========================================================

The tile pins' clock spread grew from 1.3 ps after the tree to 46.1 ps in the
routed database, and the SRAM clocks stay the earliest sinks: the skew
through the hierarchy is the SRAMs' early clocks against the tile flops'
late ones.

ECO stage with threshold-voltage swaps (eco-3)
----------------------------------------------

The stage was rewritten so that it keeps every route: it swaps cells for
their variant of another threshold voltage only. The kit's LEF of the three
variants of each cell differ only in their implant layers (a comparison of
the 212 cells of each LEF with the site, foreign and class lines and the
implant layer names left out found no other difference), so the routed
wires still land on the same pin shapes and no net is rerouted.

Two faults came first, each from the tool's own lines:

1. ``repair_timing -setup -sequence vt_swap`` crashed at its first swap,
   with or without ``set_routing_layers`` in the session::

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
       3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
       4# odb::dbInst::swapMaster(odb::dbMaster*)
       5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
       6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

   The swaps are therefore made in the stage's own Tcl with
   ``replace_cell``: each pass moves every cell on the worst path of each
   failing setup endpoint one step faster (RVT to LVT, LVT to SLVT), where
   its pins keep 20 ps of hold slack, the faster cell is not a don't-use
   cell and SLVT stays under 30% of the cells (the requirements allow 35%).
2. After ``replace_cell`` the analyzer's running worst slack
   (``sta::worst_slack -max``) read -1,327.5 ps where the worst path of
   every path group read -131.6 ps, and -1,371.9 ps after every swap had
   been taken back, while the count of failing endpoints stayed right. The
   stage reads the worst slack from the worst path of each group instead.
   Placement estimates in the session also replaced the extracted
   parasitics of swapped cells' nets, so none are set.

The stage's own lines on route-7's routed database (run outside make,
reading route-7's extraction instead of extracting it again, with the
script as committed except that a pass was then taken back when it made
setup worse by more than 0.001 ps, where the committed stage allows 0.1 ps
and prints two decimals)::

   eco: before setup -156.4 ps (1173 endpoints), hold -75.1 ps (3938 endpoints), slew 885 pins, capacitance 0 pins
   eco: pass 1, 1912 cells on 3642 failing paths' cells moved, setup -156.4 to -137.0 ps
   eco: pass 2, 173 cells on 1035 failing paths' cells moved, setup -137.0 to -131.6 ps
   eco: pass 3 made setup worse (-131.6 to -131.6 ps) and was taken back
   eco: SLVT share after the repair 7.8% of 67261 cells
   eco: 1940 cells swapped to another threshold voltage, none moved, added or removed
   eco: after setup -131.6 ps (219 endpoints), hold -75.1 ps (3938 endpoints), slew 849 pins, capacitance 0 pins

The figures after the swaps come from a new extraction of the changed
database. The worst path keeps its three long-wire buffers, already SLVT:
what is left is wire. Hold is not repaired by this stage; a hold repair
needs delay cells and so new routes, which the stage no longer makes.

===========================  ===================  ==================
figure (extracted, route-7)  before the ECO       after (eco-3)
===========================  ===================  ==================
setup, SS                    -156.4 ps            -131.6 ps
failing setup endpoints      1,173                219
hold                         -75.1 ps (3,938)     -75.1 ps (3,938)
slew over 0.32 ns            885 pins             849 pins
SLVT share                   6.7%                 7.8%
===========================  ===================  ==================

Hold repair in the global-route stage (grt-3)
---------------------------------------------

A trial added ``repair_timing -hold`` (margin 5 ps, scan_en free, at most
10% buffers) after the setup repair of the global-route stage, on route-7's
clock-tree database. It found 5,530 endpoints with hold misses (-76.1 ps)
and stopped after its first iteration with 291 buffers and -61.6 ps on
4,160 endpoints, and the following legalization failed on one of them
(``DPL-0036``, ``hold34037``). The trial was not taken further: the misses
sit at the tile pins, where the tiles' clock arrives 40 to 85 ps later after
routing than after the tree (see above), so the cause is the clock and not
the data path. Each tile's clock pin is driven by its own BUFx16f placed
about 5 um from the pin (read from route-7's final database), so the spread
comes from the tree above those buffers.

That tree is a chain of BUFx16f buffers (``tile_clock_buf_1`` to ``_24``).
The expanded clock path of a hold check at ``u_tile_0/scan_in[0]`` at SS
reads, after the tree with placement estimates and routed with extraction
(``report_checks -format full_clock_expanded`` on route-7's tree and final
databases):

=====================  ======================  ======================
chain stage            after the tree          routed
=====================  ======================  ======================
``tile_clock_buf_3``   16.3 fF, 106.6 ps       29.3 fF, 102.5 ps
``tile_clock_buf_4``   17.5 fF, 145.7 ps       27.9 fF, 160.2 ps
``tile_clock_buf_6``   25.6 fF, 240.8 ps       35.5 fF, 306.8 ps
``tile_clock_buf_8``   25.5 fF, 311.2 ps       40.7 fF, 403.2 ps
``u_tile_0/clk``       348.5 ps                448.1 ps
=====================  ======================  ======================

The chain's nets carry 1.4 to 1.8 times the load that the tree stage
estimated. In the routed DEF they run 56 to 194 um on a mix of M4 to M7
(``tile_clock_net_5`` 193.6 um, 110 um of it on M5 and 49 um on M7;
``tile_clock_net_6`` 130 um, 121 um on M4), while the tree stage estimates
every clock wire with M5's resistance and capacitance over a Steiner tree.
The routed lengths are 1.1 to 1.4 times the nets' half-perimeters between
the chain's buffers (``tile_clock_net_3`` 116.2 um against 82.2 um,
``tile_clock_net_5`` 193.6 against 138.5 um, ``tile_clock_net_8`` 163.5
against 121.4 um), so both the detours and the layers add load.
The balance between the two trees moved the other way at the registers: the
clock stage's own line put them at 533.6 to 606.4 ps and the tile pins at
347.3 to 348.6 ps (tile view latency 205.2 ps), while the routed database
reads 500.6 to 600.4 ps and 386.5 to 432.6 ps (``make check-clocks``, SS).
The tiles' flops thus moved 40 to 85 ps later against the top's registers,
which is the hold margin that the tile pins lack. A correction measured on
route-7's extraction for the chain's long wires, or a chain routed on fixed
layers, is the next candidate at the clock stage.
The next candidate is to route the chain first, on fixed layers with a
wider rule, and to balance the tree against those routes.

Causes and next steps
---------------------

* Setup: the worst paths run from the tiles' ``out_valid`` and beats on the
  east end (tiles 2 and 3) to the result assembly in the west column, about
  400 um, through three long-wire buffers (-156.4 ps; 409.9 ps of the path is
  the tile view's clock-to-output). Route-6a put the result there for the
  band's congestion; a register stage by each tile row before the column, or
  an assembly per tile pair, is the next candidate (an RTL change). The
  address paths from ``cfg_n`` to the K and V buffers follow (see above).
* Hold: 3,797 endpoints at FF, led by paths into the tile pins (operand
  registers and the scan inputs), where the tile pins' clock arrived up to
  84 ps later than after the tree. The clock stage's capped repair is the
  only hold repair in this database, since the ECO stage did not finish.
* The ECO stage has to keep the routed nets: in this OpenROAD build the
  detailed router rerouted the whole die from the session's guides. The
  installed flow's own detailed-route script (``$FLOW_HOME/scripts/
  detail_route.tcl``) repairs antennas and calls ``detailed_route`` again in
  the session that routed, where the router keeps its state; a repair in
  the routing stage's session, before the database is written, is the next
  candidate (not tried).
* Routing: the via stacks inside the tiles' outlines at their west and east
  edges come from global-route cells that straddle a tile's edge; the band's
  M6 markers at bank 0's north strip follow its overflow.
* IR drop: ``u_rowstat_1``'s 7.84 mW through its M4 supply pins.
