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
and the clock stage ran from 00:09 to 00:33, and the clock stage ended at
setup -70.4 ps on 4 endpoints (TNS -156.0 ps), as route-24's did. The
global-route stage's first pass reproduced route-24's exactly (overflow
437, 1,778,396 um of wire).

Where the global routes enter the tiles
---------------------------------------

On the first pass's guides, 579 signal nets have a guide on M2 to M6 that
reaches more than 0.3 um (past the depth of the tiles' pins) inside a
tile's outline, where the tile obstructs those layers. Most run along the
tiles' edges that face the band, on M4 (tiles 6, 0 and 7 hold 113, 111 and
108 such guides) and M6 (tile 4 holds 92). The congestion report puts the
overflow here (summed over the report's gcells, by row; the tile rows'
horizontal overflow lies in gcells of capacity 0, inside the tiles):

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
at y 196.7 um, 2.5 um inside tile 1.

Probes, none of them kept (each from route-26's tree, 4 threads, with the
first pass's layers and adjustments unless stated):

=========================================  =====================  ==========  ===========  ============
probe                                      nets with guides        overflow    wire (um)    setup, SS
                                           inside a tile                                    (estimate)
=========================================  =====================  ==========  ===========  ============
the first pass as in the flow              579                    437         1,778,396    -94.9 ps
CUGR (``global_route -use_cugr``)          732                    97,450      2,285,665    -1,290.9 ps
                                                                  (its own
                                                                  measure)
M2 and M4 reserves only outside the        611                    7,244       1,780,210    -109.5 ps
channels
no M2 to M5 reserve in the channels and    589                    728         1,775,127    -144.6 ps
the gaps between tiles
=========================================  =====================  ==========  ===========  ============

The region adjustments of the last two probes did not act as planned: the
third raised the routing resource from 9,978,568 to 17,554,913, which
means that its regions replaced the tiles' own, and the fourth lowered it
to 9,851,535. How ``set_global_routing_region_adjustment`` combines with
the layer adjustments and with other regions was not found. A reroute of
the 579 nets alone (``global_route -start_incremental``, each net's
driver pin disconnected and connected again, ``-end_incremental``) routed
no net again, so it gave no result.
