Route-20: a clean build of both levels with the views-2 tile
============================================================

Route-20 is ``make -j5 -k THREADS=8 SIGNOFF_JOBS=6 signoff`` in a fresh
clone of commit c55475f with an empty build folder, started at 01:41 UTC on
2026-12-27 on the 15-core machine of this project. It is the first top
built from synthesis with the tile views of views-2, and the first since
release-1 whose every stage comes from one commit.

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
+0.9 ps, -1.8 ps and 44 pins ahead of its route pass. Route-20's first route attempt, a session of its own from
the repaired database, stopped on ``DRT-1231`` after 29 minutes::

   eco: route attempt 1 stopped on DRT-1231 at u_colsum.u_macro/rd_out[100]

The second attempt, from the repaired database again with that pin's net
taken out, started at 06:58 and had not finished at 07:01, when this record
was written. The pin is an SRAM output, not one of the ECO stage's new
cells (route-18 stopped on ``u_gather.outstanding[8]_reg/SE``).

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` (commit 48451cf, the script that
``make check-floorplan`` and CI run) held route-20's placed top and its
final tile to their targets::

   check_floorplan vsa_top: 19 targets met, 0 missed, 0 left to the placed design
   check_floorplan vsa_tile: 13 targets met, 0 missed, 0 left to the placed design

The top's final database was not checked, because the run did not reach
it.

What did not run
----------------

The ECO stage's route pass, the final stage, the top's views and the top's
sign-off had not finished when this record was written, so route-20 has no sign-off verdict for the
top, no routed picture, and no flat timing or own checks of the top. Its
pictures are the placement (``vsa_top_route20_place.png``) and the final
global route's overflow (``vsa_top_route20_congestion.png``).
