Route-20: a clean build of both levels with the views-2 tile
============================================================

Route-20 is ``make -j5 -k THREADS=8 SIGNOFF_JOBS=6 signoff`` in a fresh
clone of commit c55475f with an empty build folder, started at 01:41 UTC on
2026-12-27 on the 15-core machine of this project. It is the first top
built from synthesis with the tile views of views-2, and the first since
release-1 whose every stage comes from one commit up to the ECO stage's
repair. The run was stopped at 07:07 during the ECO stage's route pass;
its build folder was kept, and the top was finished later that day from the
stage's repaired database (see *Route pass*) in a clone of commit 6a40f0a,
whose flow differs from c55475f's only in ``flow/eco_route_top.tcl``.

Tile
----

The tile's stages ran from 01:41 to 02:17 and its views to 02:25. Its
sign-off passed (``SIGNOFF PASS vsa_tile: 29 passed``, setup 11.5 ps at SS,
hold 5.1 ps at FF). The views are the views-2 files byte for byte
(SHA-256 of ``vsa_tile_ss.lib`` 7bb8b442..., ``vsa_tile_tt.lib``
f4e040bd..., ``vsa_tile_ff.lib`` 85df07d7...), the LEF is release-1's
(86bd96c4...), and ``scripts/gds_digest.py`` gives the GDS the digest of
release-1's (e8a2c367...).

Top
---

The top's floorplan and grid ran from 02:25 to 02:27, placement to 02:43,
the clock stage to 03:00, the global-route stage to 04:28 and detailed
routing to 06:19, and the ECO stage had its repair by 06:37.

========================  ==========  ==========  ==========
stage (SS, placement or   setup WNS   failing     hold
global-route estimates)                endpoints
========================  ==========  ==========  ==========
placement                 +3.1 ps     0
clock tree                -39.2 ps    7           -49.9 ps (464)
global route              -57.7 ps    46          -4.4 ps (8)
========================  ==========  ==========  ==========

The clock stage's hold repair stopped on its cap of 5% (3,662 buffers, as
in every run since route-10). The global-route stage read hold on the final
routes before its repair much as route-15's did, and it moved 315 new cells
beside their chain's pins::

   hold before repair on the final routes: -50.7 ps, 737 endpoints (scan_en free)
   hold repair: 315 new cells moved beside the pins of their chain
   hold after repair on the final routes: -4.4 ps, 8 endpoints; setup -57.7 ps, 46 endpoints; 2171 cells added
   clock leaf slew on the final routes: worst 62.1 ps at SS, 5 leaf nets over 55.0 ps; 1349 port registers, mean 572.4 ps, farthest 45.2 ps from it at res_data[94]_reg/CLK

That repair took 69 minutes (route-15: about 27), almost all of it in the
live global router's overflow check after each new buffer (a stack of the
process: ``RepairHold::makeHoldDelay`` under ``updateDirtyRoutes`` and
``FastRouteCore::check2DEdgesUsage``). The final global route's overflow
was 548 (route-18: 439), most of it on M6 (359), at tile 7's north-west
corner and north of the band between tiles 0 and 1
(``vsa_top_route20_congestion.png``).

Port registers on the first pass's routes
-----------------------------------------

A probe on the global-route stage's first pass (``5_1_grt.first.odb``,
global-route parasitics, 3 threads) read the 1,349 port registers at a mean
of 556.6 ps with 43 of them more than 47.05 ps after it (latest
``res_data[94]_reg`` at 612.9 ps). All 43 are result output registers
behind five output gate copies in the north-west corner, whose leaf buffers
(BUFx8, 8 to 14 loads) take their clock from the level-6 buffers
``clkbuf_6_20__f`` and ``clkbuf_6_21__f`` (BUFx16f at about (67, 190) um),
64 to 122 um away. The leaf buffers' inputs arrive 52 to 57 ps after those
drivers' inputs, and the gate copies add about 35 ps:

===========================================  ========  ========  ==========
trial on the first pass's routes             mean      latest    over 47.05
===========================================  ========  ========  ==========
as built                                     556.6 ps  612.9 ps  43
five gate copies on the level-6 nets         555.6 ps  615.7 ps  19
five gate copies as ICGx5                    555.1 ps  610.4 ps  43
===========================================  ========  ========  ==========

Neither was kept. The spread (526 to 613 ps) is less than twice the limit,
so the miss comes from the corner's path to the tree, not from the width of
the spread.

Detailed routing
----------------

Detailed routing took 101 minutes (route-18: 67) and ended its 20
iterations at 76 markers (route-18: 57)::

   iteration  0      1     2     3     4    5    ...  15   16   17   18   19
   markers    35485  6754  5932  1382  527  456  ...  77   74   80   76   76

69 of them lie at tile 7's west edge (x below 46 um, y below 90 um), all
but four of them shorts: on the return-data port nets ``rret_data[774]``,
``[884]``, ``[838]``, ``[915]``, ``[908]``, ``[914]``, ``[1005]``,
``[230]`` and ``[874]``, on ``net19797``, and on VDD and VSS. This is the
same class of miss as in route-15 to route-19, on more nets. The other
seven are four end-of-line keep-outs, two metal spacings and one
end-of-line spacing, spread over the die.

ECO stage
---------

The ECO stage started at 06:19 on the extracted routes. Its swaps and its
buffering round, on estimated new nets, printed::

   eco: before setup -72.3 ps (450 endpoints), hold -29.7 ps (512 endpoints), slew 269 pins, capacitance 0 pins
   eco: repaired setup -33.4 ps (37 endpoints), hold -29.7 ps (455 endpoints), slew 266 pins, capacitance 0 pins
   eco: buffer_slew setup -33.4 ps (37 endpoints), hold -29.7 ps (459 endpoints), slew 59 pins, capacitance 0 pins
   eco: buffer_setup setup -5.2 ps (1 endpoints), hold -29.7 ps (460 endpoints), slew 59 pins, capacitance 0 pins
   eco: buffer_hold setup -30.6 ps (3 endpoints), hold 5.0 ps (0 endpoints), slew 59 pins, capacitance 0 pins
   eco: buffer_sizing setup -5.2 ps (1 endpoints), hold -1.9 ps (1 endpoints), slew 59 pins, capacitance 0 pins
   eco: 1721 cells added, 27 resized, 92 moves off a macro

Route-18's stage had read -20.7 ps and 306 slew pins after its swaps and
+0.9 ps, -1.8 ps and 44 pins ahead of its route pass.

Route pass
~~~~~~~~~~

Each attempt is a session of its own from the repaired database
(``6_1_eco.repaired.odb``). The first, under ``make``, stopped on
``DRT-1231`` after 29 minutes::

   eco: route attempt 1 stopped on DRT-1231 at u_colsum.u_macro/rd_out[100]

The second attempt had just started when the run was stopped at 07:07.
From 07:47 on, with the build folder kept, the route pass was resumed by
hand (``flow/eco_route_top.tcl`` with
``ECO_ROUTE_PINS`` set, 8 threads, then the stage's extraction and report
in a session of their own) rather than by ``make``, which would have run the
whole stage again. With the pin's own net taken out, the attempts walked up
the SRAM's output bank, each stopping on the next pin::

   eco: route attempt 2 stopped on DRT-1231 at u_colsum.u_macro/rd_out[101]
   eco: route attempt 3 stopped on DRT-1231 at u_colsum.u_macro/rd_out[102]

The route script now takes out every signal net of a macro on which an
attempt stopped (commit eb9a7c7), and the attempts were run again from the
repaired database with that script::

   eco: DRT-1231 at u_colsum.u_macro/rd_out[100], 518 signal nets of u_colsum.u_macro are routed again
   eco: route attempt 2 stopped on DRT-1231 at u_probe_reduce.u_window.ring\[0\]\[1637\]_reg/SI
   eco: DRT-1231 at u_probe_reduce.u_window.ring\[0\]\[1637\]_reg/SI, net net32046 is routed again
   eco: route pass ended with 62 markers in attempt 3 (resumed by hand)
   eco: after setup -42.0 ps (33 endpoints), hold -7.6 ps (5 endpoints), slew 98 pins, capacitance 0 pins

The second of these stopped after 44 minutes in the router's second
iteration, and the third took 45 minutes for its 20 iterations::

   iteration  0      1     2    3    4    5    ...  15   16   17   18   19
   markers    17786  1321  876  254  138  122  ...  88   88   111  62   62

61 of the 62 markers lie at tile 7's west edge (60 shorts and one
end-of-line keep-out, on ``rret_data[1005]``, ``[838]``, ``[884]``,
``[915]``, ``[914]``, ``[908]``, ``[774]``, ``[874]``, ``[907]``, on
``net19797`` and ``chain_sum[395]``, and on VDD and VSS); the other is the
M4 spacing at ``u_sel``'s pin ``kp_rdata[0]`` that route-18 also had.

The final stage and the views then ran under ``make THREADS=8 top-views``
from 10:41 to 10:53, with the released SDCs read back alone
(``make check-release-sdc``, every file passed)::

   views: clk arrival mean 582.3 ps, at rows_landed[11]_reg/CLK 542.4 early and 622.2 late (ss)
   views: clk arrival mean 467.4 ps, at u_band.unit_key_q[0][9]_reg/CLK 436.5 early and 498.3 late (tt)
   views: clk arrival mean 406.7 ps, at u_band.g_stream[1].first_stage[85]_reg/CLK 379.2 early and 434.2 late (ff)

The routed top is ``vsa_top_route20.png``.

Return-data nets at tile 7's west edge
--------------------------------------

A probe of the final database shows why these nets cross the tile's edge.
Their ports lie on the south edge under tile 7 (x = 41.1 to 153.8 um,
y = 6.5 to 79.9 um), and each port's only load is a repeater north of the
tile, in the band:

===================  =========  =====================================
net                  port (um)  its load (um)
===================  =========  =====================================
``rret_data[774]``   (80.3, 0)  ``wire33588`` BUFx6f at (60.7, 85.3)
``rret_data[838]``   (67.5, 0)  ``wire29025`` BUFx12f at (55.1, 84.5)
``rret_data[884]``   (52.8, 0)  ``input28285`` BUFx2 at (52.4, 84.5)
``rret_data[915]``   (42.9, 0)  ``wire28965`` BUFx12f at (43.4, 85.9)
``rret_data[1005]``  (75.2, 0)  ``wire33634`` BUFx6f at (63.3, 85.3)
===================  =========  =====================================

Each net must cross the tile's 85 um on M7, the only layer that the tile
leaves to the top, or run round its west edge on M2 to M6. The markers
show that some of them take the west edge. The global-route stage's guide
of ``rret_data[774]`` (``5_1_grt.guide``) runs on M6 west from the port
through the strip under the tile (y 1.1 to 1.7 um) to x = 40.5 um, up M7
in the one gcell column left of the tile's edge (x 40.47 to 41.04 um) to
y = 70.7 um, then east on M6 into the tile's outline to x = 45.6 um, up M7
to y = 82 um and west on M6 to its repeater. The congestion report of that
stage lists 130 overflowing gcells at x below 60 um and y below 95 um, most
of them horizontal gcells at x 41 to 46 um and y 63 to 78 um with a
capacity of 0 and a usage of 1 or 2, most on return-data nets. The top's
M6 supply straps stop at x = 40.3 to 40.5 um there, and its M7 supply pair
over the tile's west end stands at x = 47.1 to 48.3 um. The same nets lead
setup: ``rret_data[774]`` has 40.2 fF on its port and arrives with 328 ps
of slew. Their port registers stand in the band, not by their pins:
``kbuf_wdata[774]_reg`` at (148.4, 128.2) um for a pin at x = 80.3 um,
``kbuf_wdata[915]_reg`` at (48.8, 156.1) for 42.9, and
``kbuf_wdata[546]_reg``, the second worst path, at (238.6, 133.9) for a pin
at x = 523.2 um. Each drives its bank's K and V buffer write pins and one
gate near the middle of the band (``_67388_`` at (229.4, 138.5) um for
``[546]``, whose SRAMs stand at x = 461 and 515 um; ``_67568_`` at
(226.0, 132.3) for ``[774]``, whose SRAMs stand at x = 11 and 64 um), and
the placer put it between the two. Over the tile the router has no horizontal layer (M2 to M6 are taken out
of the tiles' outlines, and M8 has no capacity), so a return net whose
repeater does not stand above its port must jog in the strip under the
tile row, in the channel above it or in the west column. In the same
stage's guides, M7 carries at most 3 of the about 9 tracks of a gcell
column across the middle of tile 7, and the congestion report shows no
overflow in the strip under the tiles, but 51 vertical gcells over their
capacity in the west column, 37 of them with return nets. Why the global
router takes the tile's west edge and not M7 over the tile, which would be
about 40 um shorter for this net, was not found.

Sign-off
--------

``signoff run signoff/vsa_top.toml -j 8`` with every check but ``drc``
(``--out build/signoff/vsa_top``), 10:53 to 11:49, in the clone of commit
6a40f0a that holds this build folder::

   SIGNOFF PARTIAL vsa_top (not signed off): 22 passed; open: routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

DRC was left out, since it is most of a top's sign-off run and the routing
check already fails. The open items::

   fail setup/func/SS: -0.050701 ns (at least 0), rret_data[774] to kbuf_wdata[774]_reg/D; 42 of 37081 endpoints miss
   fail hold/func/FF: -0.007116 ns (at least 0), kbuf_wdata[939]_reg/QN to u_vbuf_3.u_macro/wd_in[171]; 2 of 37077 endpoints miss
   fail slew/func/SS: 94 pins over; worst wire35881/A 0.6551 ns (at most 0.32)
   fail slew/func/TT: 40 pins over; worst wire35881/A 0.6216 ns (at most 0.32)
   fail slew/func/FF: 39 pins over; worst wire35881/A 0.6068 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.078714 ns (at most 0.04705), res_data[94]_reg/CLK at 0.661, mean 0.5823; 62 of 1347 port registers over
   fail port_skew/func/TT/clk: 0.069916 ns (at most 0.04705), res_data[94]_reg/CLK at 0.5373, mean 0.4674; 47 of 1347 port registers over
   fail port_skew/func/FF/clk: 0.065082 ns (at most 0.04705), res_data[94]_reg/CLK at 0.4718, mean 0.4067; 38 of 1347 port registers over
   fail shorts: 12 shorts: VDD to net19797 on M6 at 42.156 50.896 um, VSS to rret_data[915] on M6 at 42.156 62.096 um, ...
   fail rules/Short/M6: 32, rules/Short/M2 to M5: 7 each, rules/Lef58EolKeepOut/M6: 1, rules/Metal_Spacing/M4: 1 (u_sel.u_macro, kp_rdata[0])
   fail shorts (lvs): 1 shorts: VDD to VSS to chain_sum[395] to net19797
   fail drop/VDD: 2.3109 % (at most 1.5), 16.2 mV at u_rowstat_1.u_macro (335.362, 158.208)
   fail drop/VSS: 2.2631 % (at most 1.5), 15.8 mV at u_rowstat_1.u_macro (335.362, 157.824)
   fail setup_slack_ns, hold_slack_ns, cell_area_um2 against release-1's record

The worst setup paths at SS are the two return ports of the west edge and
the reset's enable of four softmax line gates:

========  =======================================================
slack     path
========  =======================================================
-50.7 ps  ``rret_data[774]`` to ``kbuf_wdata[774]_reg``
-37.5 ps  ``rret_data[546]`` to ``kbuf_wdata[546]_reg``
-31.4 ps  ``core_rst_n_reg`` to ``u_softmax.u_buffer.u_line_gate.u_icg_leaf64``
-30.2 ps  ``core_rst_n_reg`` to ``u_icg_leaf65`` (the same gate's copies)
-29.8 ps  ``core_rst_n_reg`` to ``u_icg_leaf63``
========  =======================================================

Hold misses only at FF, on two SRAM write-data pins behind one register:
``kbuf_wdata[939]_reg`` to ``u_vbuf_3.u_macro/wd_in[171]`` (-7.1 ps) and to
``u_kbuf_3.u_macro/wd_in[171]`` (-3.2 ps). The port
registers' spread is that of route-18 (res_data[94]_reg, the north-west
corner), now 78.7 ps at SS. The figures: 253.74 mW, cell area
10,774 um2, 90,513 timed endpoints.

Project checks of the final top
-------------------------------

Run in the same clone on the final databases:

* ``make check-floorplan``: ``check_floorplan vsa_top: 19 targets met, 0
  missed, 0 left to the placed design`` (utilization 74.1%) and the tile's
  13.
* ``make check-scan-top``: ``scan_shift: vsa_top PASS in 265 s``.
* ``make -k check-own``: 37 lines pass and 5 fail. Utilization (tile
  62.5%), channels, keep-out, the tile's clocks, SLVT (tile 2.8%, top 6.3%,
  4,549 of 72,160 cells), the K read latency (17 cycles), landing, requests
  and configuration copies pass. The top's clocks fail as in flat timing
  below (check_clocks ss 2 failed, ff 1 failed), and the IR drop through
  the hierarchy fails at 2.6% (VDD: 2.31% top, 0.294% tile) and 2.52% (VSS)
  against 2.0%. The bench-based checks ran the testbench of commit 6a40f0a.
* ``make check-flat`` (views-2 against route-20's top, the first flat timing
  of a top built with views-2):

  ==========================  ===============  ===============  ===============
  item                        SS               TT               FF
  ==========================  ===============  ===============  ===============
  clk insertion (595 ps)      682.5 ps, fail   553.8 ps         485.9 ps
  clk skew (100 ps)           155.4 ps, fail   130.4 ps, fail   119.8 ps, fail
  view setup, pins over 10    0 (+9.3 ps)      5 (+11.8 ps)     10 (+12.1 ps)
  view hold, pins over 10     0 (-9.5 ps)      1 (-10.2 ps)     3 (-10.5 ps)
  ==========================  ===============  ===============  ===============

  The latest sink is ``u_result.g_tile[7].g_slice[3].u_slice.q[8]_reg`` in
  the west column, the earliest ``u_rowstat_0.u_macro/rclk`` at 527.2 ps
  (SS). Every pin over the limit is a tile output (``out_data``), as in
  route-16.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` (commit 48451cf, the script that
``make check-floorplan`` and CI run) held route-20's placed top and its
final tile to their targets::

   check_floorplan vsa_top: 19 targets met, 0 missed, 0 left to the placed design
   check_floorplan vsa_tile: 13 targets met, 0 missed, 0 left to the placed design

The final top was checked later, see *Project checks of the final top*.

What did not run
----------------

DRC of the top, and ``signoff run --release``. A ``--only drc`` run was
started at 11:53 and stopped at 12:08, after about 20 of its 314 windows,
because at that rate it would not have ended before this record; the
command judged nothing. ``make signoff`` as a whole
did not run in one piece: the ECO stage's route pass was resumed by hand,
so route-20 is not a release and its figures are not written to
``runs/signoff.csv``.
