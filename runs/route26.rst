Route-26: both levels again, with the tile's pin shapes drawn as metal
======================================================================

Route-26 is ``make THREADS=8 tile-views`` and then ``make THREADS=8
top-grt`` and the later top stages, run from an empty build folder on the
15-core machine of this project from 23:41 UTC on 2026-12-28. The tile's
flow is that of commit 12bdba0, whose GDS writer draws every pin shape on
its layer's drawing purpose. The top's flow has not changed since commit
53a8238 (route-24).

Tile
----

The tile's stages ran from 23:41 to 00:09, views included. Its LEF is
release-1's byte for byte (SHA-256 86bd96c4...), and its Liberty views are
``vsa_tile_ss.lib`` c7db3029..., ``vsa_tile_tt.lib`` fdc1bf8a... and
``vsa_tile_ff.lib`` 45232113.... The GDS writer drew 106 M4, 460 M5 and 28
M6 pin shapes as metal.

``signoff run signoff/vsa_tile.toml -j 3`` (2,254 s)::

   PASS  drc          3 of 3 items passed, 1884 s
         note: the deck ran on 36 of the die's 96 windows; --seed draws others
   figures: ... cell_area_um2=4892.8 ... power_mw=11.227 period_ns=0.941 setup_slack_ns=0.011473 hold_slack_ns=0.005448 ...
   SIGNOFF PASS vsa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Slew is 0.3105 ns at worst (SS), the port registers stand at most
10.3 ps from their mean (SS), the static IR drop is 0.294%, and lines and
branches are covered 100% / 100%, mutants 100% / 95%.

The flow's deck over the whole tile
-----------------------------------

``make check-deck`` (``scripts/deck_clips.py``) runs the flow's deck,
unchanged but for its deep-mode and tiling lines, over 24 flat clips of
18.79 x 18.36 um that together cover the tile's die. Each clip takes every
shape within 1 um of it whole, and only drawn shapes count as metal (pin
shapes do not). A marker is counted in the clip that holds its lower left
corner. Four clips ran at a time, about 12 minutes in all::

   deck clips: 24 of 24 clips of 18.79 x 18.36 um read over (0.00, 0.00, 112.75, 73.44), 0 markers of judged rules

The 13 rules that it counts without judging, those that sign-off counts
as broken by stock blocks too, hold 30,211 markers (the grid's via arrays
V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, and the cells' LIG.S.4-5, M1.S.2,
M1.S.6, V1.S.4 and others).

To see the fault once, the same DEF was streamed with the GDS writer of
the commit before 12bdba0, which leaves pin shapes on datatype 251 only,
and the same deck was run on the clip x 103.36 to 112.75, y 0 to 9.18 um
of both GDS files:

===========================  =================================
tile GDS                     markers of judged rules in the clip
===========================  =================================
pins on datatype 251 only    8 M4.W.5, at x 112.489 and 112.529 um,
                             y 2.448, 5.616, 6.048 and 6.480 um
pins drawn (route-26)        none
===========================  =================================

The 8 markers are the two ends of four V3 M4 enclosures, 40 nm long, at
four ``chain_out`` pins on the east edge, which the router reached with a
via and no wire. With the pin shape drawn, each enclosure is part of its
pin's 240 nm of metal. Sign-off's own drc copies pin shapes to metal
before it runs the deck, so it would not have flagged them even in a
window that held that corner.

``make check-gaps`` on the tile's GDS passes every M2 and M3 rule (S.1 to
S.6).

Top
---

The top's synthesis gave 51,335 cells. The floorplan and grid, placement
and the clock stage ran from 00:09 to 00:33, the global-route stage to
02:06, detailed routing to 03:09, and the ECO stage and the final stage to
03:56. Every figure of the top's flow equals route-24's (record *Route-24
to GDS*):

========================================  ==========================================
stage                                     route-26 (the same in route-24)
========================================  ==========================================
clock stage                               setup -70.4 ps, 4 endpoints
first global-route pass                   overflow 437, 1,778,396 um
global-route stage                        setup -68.9 ps (55), hold -13.0 ps
                                          (17), overflow 377
detailed routing (54 minutes)             58 markers after 20 iterations, by the
                                          same sequence (34,692, 7,540, 6,104, ...)
ECO stage                                 1,889 cells added; its route pass 50
                                          markers in one attempt; setup -289.1 ps
                                          on 70 endpoints, hold -0.9 ps, 160 slew
                                          pins and 1 capacitance pin on its
                                          extraction
final                                     cell area 10,841.4 um2 (74.2%)
========================================  ==========================================

The layout pictures of both levels (placed top, routed top, routed tile)
are those of route-24 and route-21 byte for byte, so none is added. The
top's GDS differs from route-24's in the pin metal that the GDS writer now
draws, at the top's ports and inside each tile.

The top's GDS
-------------

``make check-gaps`` on the top's GDS finds what it found on route-24's:
M2.S.4 once (13 nm at (163.506, 217.657) um, at a router short inside tile
1) and M3.S.2 twice (24 nm between a via's 18 nm M3 end and a rail via
pad's 90 nm edge, at (99.660, 185.791) and (385.860, 92.911) um).

``scripts/deck_clips.py`` on the four clips of route-24's record, each
cut into clips of at most 12 um:

=======================================  ==================================  =======================
clip (um)                                route-24 (pins on datatype 251)     route-26
=======================================  ==================================  =======================
A: x 34 to 50, y 38 to 82                M4.W.5: 8                           none
(tile 7's west edge)
B: x 148 to 172, y 188 to 226            M4.W.5: 8, M6.AUX.3: 2, V6.S.1-2-3  M6.AUX.3: 2 at
(gap of tiles 0 and 1)                   1                                   (163.511, 217.663),
                                                                             V6.S.1-2-3: 1 at
                                                                             (167.584, 201.536)
C: x 148 to 170, y 62 to 84              M4.W.5: 8                           none
(gap of tiles 7 and 6)
D: x 390 to 412, y 68 to 84              M4.W.5: 8                           none
(gap of tiles 5 and 4)
=======================================  ==================================  =======================

So the tiles' M4.W.5 markers are gone at the top too, and the router's
shorts at tile 1's west edge remain, as the routing does. A first run of
clips A and C counted markers that lay in the margin beyond the area,
where shapes are cut off (GCUT.AUX.1, M2.A.1 and a lone M4 via enclosure
at x 51.0 and 171.0 um); the script now counts only markers inside the
area, and A and C were run again.

``make check-deck`` over the whole top (392 clips of 19.66 x 19.59 um,
7 at a time, started at 04:07) had not ended when this record was
written. At 05:10 it had read 150 clips, every clip of x 0 to 196.6 um and
10 more. Read from the reports of those clips, the markers of judged rules
are:

=============  ======  =====================================================
rule           count   places (um)
=============  ======  =====================================================
M6.AUX.3       4       (42.119, 201.087) and (42.119, 201.119) at tile 0's
                       west edge, (163.511, 217.663) and (163.511, 217.695)
                       at tile 1's west edge
V6.S.1-2-3     2       (167.584, 201.536) and (179.552, 201.536), on
                       ``net21021``, where sign-off's routing check reads
                       two V6 cut spacings
M5.W.5         2       (138.144, 253.696) and (138.144, 253.728), inside
                       tile 0's outline, not traced
=============  ======  =====================================================

The other 242 clips were not read, so the top's DRC stays open.

Sign-off of the top without DRC
-------------------------------

``signoff run signoff/vsa_top.toml --only placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical -j 6``
(PARTIAL, 2,314 s) on the final database, beside the top's views
(``make THREADS=2 top-views``, whose ``check-release-sdc`` passed) and
the deck runs. Every figure equals route-24's: setup -289.1 ps at SS on
75 of 37,063 endpoints (through ``net37361``), -101.2 ps at TT and
-48.0 ps at FF; hold met; slew over on 132 / 71 / 89 pins (worst 1.153 ns
at ``_48118_/A1``); 1 capacitance pin at each corner; the port registers
88.2 / 79.5 / 75.3 ps from their mean; IR drop 2.32% / 2.28%; routing 4 of
15 items; LVS 4 shorts (``chain_sum[333]`` to ``rret_data[168]``, VDD to
``chain_sum[71]``, ``chain_sum[73]`` and ``net21021``, VSS to ``net148``
and ``net26924``, ``chain_sum[348]`` to tile 6's ``d[16]``). The function
checks and the project's own checks other than ``check-gaps`` were not
run on this top.

Where the global routes enter the tiles
---------------------------------------

On the first pass's guides, 37 signal nets (94 guides) have a guide on M2
to M6 that reaches more than 0.6 um, one gcell (0.57 um) past the tiles'
pins, inside a tile's outline, where the tile obstructs those layers. On
the stage's final routes there are 43 (119 guides, 97 of them on M6), at
tiles 4 and 5 (41 guides on M6) and tiles 0, 1 and 7 (33). A count at
0.3 um also takes in the gcells of the tiles' pins and reads 579 and 591.
Among the 43 is ``_07389_``, the net from
``u_softmax.u_buffer.done_max[17]_reg`` (x 344 um, y 90 um) to
``_48067_`` and ``_48118_`` (x 405 um), whose global route runs inside
tile 5's north edge. It is the net that route-24's ECO buffering round
split into ``net37361``, the worst setup path of route-24's sign-off. The
congestion report of the first pass puts the overflow here (summed over
the report's gcells by row; the tile rows' horizontal overflow lies in
gcells of capacity 0, inside the tiles):

=============================================  ==========  ============
gcell rows (y)                                 horizontal  vertical
=============================================  ==========  ============
south tile row, y 6.5 to 79.9 um               48          16
channel, band's south strip (79.9 to 95.1 um)  30
band's SRAM rows (95.0 to 179.3 um)            138         2
band's north strip, channel (179.0 to 194.2)   72
north tile row, y 194.4 to 267.8 um            68
=============================================  ==========  ============

``vsa_top_route26_first_congestion.png`` shows two hot spots, both over a
band SRAM that stands under a gap between tiles. One lies over
``u_vbuf_0`` (x 153 to 187 um), from its upper third through the north
strip to the gap between tiles 0 and 1 and along tile 1's south edge. The
other lies over ``u_kbuf_1`` (x 373 to 406 um) and the gap between tiles 5
and 4. An SRAM obstructs M1 to M4, so only M6 crosses it from east to
west, and the nets that the strips cannot hold spill into the tiles' edge
rows, where the region adjustments give M2 to M6 no capacity but the
router may still overflow. For example, ``_02641_`` joins two registers and
a gate of the band at y 173 to 175 um, yet its guide runs 8 um east on M4
at y 196.7 um, 2.5 um inside tile 1 (first pass).

Probes, none of them kept (4 threads, with the stage's layers and
adjustments unless stated; nets counted at 0.6 um inside a tile):

==========================================  ==============  ==========  ===========  ============  =========
probe                                       nets (guides)   overflow    wire (um)    setup, SS     hold
                                            inside a tile                            (estimate)    (estimate)
==========================================  ==============  ==========  ===========  ============  =========
first pass as in the flow, on the tree      37 (94)         437         1,778,396    -94.9 ps      -60.4 ps
CUGR (``global_route -use_cugr``), tree     150 (609)       97,450      2,285,665    -1,290.9 ps   -109.2 ps
                                                            (its own
                                                            measure)
M2 and M4 reserves only outside the         71 (242)        7,244       1,780,210    -109.5 ps     -67.7 ps
channels, tree
no M2 to M5 reserve in the channels and     53 (138)        728         1,775,127    -144.6 ps     (not read)
the gaps between tiles, tree
the stage's final routes                    43 (119)        377         1,778,418    -68.9 ps      -13.0 ps
signal guides cleared on the stage's        65 (179)        17          2,226,872    -1,035.0 ps   -400.6 ps
database, 30 extra iterations (sig-30)
==========================================  ==============  ==========  ===========  ============  =========

Sig-30 kept the guides of the 3,506 clock and other non-signal nets, to
test whether route-25's loss came from the clock nets' new routes. It
reproduced route-25 in every figure, and those nets' guides went from
130,185 to 133,501, so the router routed them again all the same. Its 17
overflow leave 65 nets inside the tiles, which the overflow count does
not show. The count at 0.6 um has not been held against the detailed
router's markers.

The region adjustments of the channel probes did not act as planned: the
first raised the routing resource from 9,978,568 to 17,554,913, which
means that its regions replaced the tiles' own, and the second lowered it
to 9,851,535. How ``set_global_routing_region_adjustment`` combines with
the layer adjustments and with other regions was not found. A reroute of
the 579 nets counted at 0.3 um alone (``global_route -start_incremental``, each net's
driver pin disconnected and connected again, ``-end_incremental``) routed
no net again, so it gave no result.
