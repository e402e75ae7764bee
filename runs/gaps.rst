Gaps at short edges, the rail via pads, and the return ports' loads
====================================================================

This record covers gaps-1, pads-1, place-10 and route-21 to route-24, all run on the
15-core machine of this project on 2026-12-27 from 21:47 UTC on. Each
stage ran at 8 threads unless a thread count is given.

What sign-off's DRC does not judge
----------------------------------

``signoff run`` judges DRC with the flow's KLayout deck, on 36 windows of
10 um or a fifth of the die, whichever is more (the top: 314 of 1,568).
The deck's M1 to M3 spacing rules filter their markers by the length of the
edges that the marker touches:

* M2.S.1 (18 nm, both edges longer than 36 nm) drops each marker that
  touches an edge of at most 36 nm, such as the end of either wire;
* M2.S.2 (25 nm, one edge of at most 36 nm, the other longer) drops each
  marker that touches an edge longer than 36 nm, which every marker of that
  rule does;
* M2.S.3 to M2.S.5 keep only markers between edges of their own classes.

A gap between an edge of at most 36 nm and a longer one is therefore judged
by none of them. ``scripts/check_gaps.py`` sorts the edges of the merged M2
and M3 shapes of the whole GDS by length and holds each pair of facing edges
to the rule of its two lengths in the design rule manual's M1-M3 table
(S.1 to S.5, projection metrics), and corner pairs to S.6 (20 nm). Its
fault case (``make check-gaps-fault``) breaks each of the six rules on M2
and M3 by one grid step: the check fails all twelve and passes the same
shapes at the rules' spacings. The deck, run on the bad case by hand
(``klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc``), flags
M2.S.3, M2.S.6, M3.S.3 and M3.S.6 only.

gaps-1: the tile of commit 024bd38's flow
-----------------------------------------

The tile was built from synthesis with commit 024bd38 (the flow of
route-20; its views equal views-2 byte for byte, by SHA-256). On its
``6_final.gds``, ``make check-gaps`` read::

   vsa_tile M2: 155120 polygons, ... PASS for S.1 to S.6
   FAIL  vsa_tile M3.S.2 (25 nm): 1015 gaps, (1.325, 1.893) um 21.0 nm between edges of 880 and 34 nm; ...

All 1,015 are one pattern: a vertical M3 signal wire 21 nm beside the
34 nm west or east edge of an M3 pad of the grid's M2-to-M5 via stacks,
which pdngen lays as wide as the M5 strap (120 nm) and 34 nm tall on every
rail the strap crosses. The technology LEF gives the router 18 nm there
(its end-of-line rule counts only edges under 25 nm). The tile's sign-off
passes its DRC, since the deck does not judge these gaps.

pads-1: the stretched pads
--------------------------

``flow/pdn_pads.tcl`` (commit f6fe8e0), sourced after pdngen at both
levels, lays an M3 rectangle 38 nm tall over each such pad, so that its
west and east edges are longer than 36 nm and the 18 nm of M3.S.1 apply.
The tile was rebuilt with it from the grid stage on, at 5 threads, in a
worktree of its own: 11,130 pads stretched, detailed routing ended at 0
markers, ``scripts/check_gaps.py`` passes all twelve rules on its GDS, and
its sign-off reads ``SIGNOFF PASS vsa_tile: 29 passed`` (setup +11.5 ps at
SS, hold +5.4 ps at FF). The tile of route-21 below is the same flow at
8 threads.

place-10: the return ports' loads
---------------------------------

In the top's placement of commit 024bd38's flow (rebuilt here on the tile
of gaps-1), 59 of the 345 return ports under tile 7 had their load (the
input buffer of ``buffer_ports`` or a repeater of the timing-driven
placement) west of the tile, ``rret_data[145]`` 75 um from its pin at
(39.1, 4.0) um: the tile's edge strip has no rows, and the legalizer took
the nearest free row, the west column's south-west corner. Their nets then
run west under the tile and up beside its west edge, the place of every
router short of route-15 to route-20.

The placement stage (commit 6951743) now moves each load of an input port
whose pin lies under a south-row tile into the band's south strip straight
above its pin before legalization, and leaves those nets to no repair of
the stage. A first trial without the second part left 23 loads more than
10 um from their pin: ``repair_design`` had buffered those nets again at
the pin, and the legalizer took the repeaters back to the corner. A global
route of each placed database with the global-route stage's layer and tile
settings (a probe script, 4 threads, not the flow's stage, so without the
tree and the hold buffers):

===========================================  ============  ============
on 024bd38's global placement                as placed     loads moved
===========================================  ============  ============
return loads under south tiles, > 10 um off  (73 of 345    0 of 813
                                             under tile 7
                                             > 15 um off)
overflow                                     167           102
wire length                                  1,695,812 um  1,661,097 um
guides on M2 to M6 over 0.6 um inside a      58 (7 nets    23 (1 net at
tile's outline                               at tile 7)    tile 7)
setup at placement (flow's report)           +3.1 ps       +4.3 ps
===========================================  ============  ============

The guides left inside the tiles lie at tile corners and pin entries (one
gcell), mostly at tile 5's north-east corner. Neither global route had
overflow at tile 7's west end: route-20's overflow there came with the
tree and the global-route stage's hold buffers, so the change is judged on
route-21's own stages below.

route-21
--------

``make -k THREADS=8 top-final`` from 23:29, on the tile rebuilt with the
flow of commit f6fe8e0 (the tile's stages ran at 8 threads, 22:57 to
23:28), with the top's flow of commit 6951743.

Tile
~~~~

``signoff run signoff/vsa_tile.toml -j 4`` on the tile (23:29 to 00:00)::

   SIGNOFF PASS vsa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

with setup +11.5 ps at SS, hold +5.4 ps at FF, cell area 4,892.8 um2 and
11.23 mW, the figures of pads-1. Its DRC ran on 36 of the tile's 96
windows. ``make check-gaps`` passes all twelve rules on its GDS. The tile's
LEF is release-1's (SHA-256 86bd96c4...); its Liberty views differ from
views-2's.

Top
~~~

The placement stage moved 813 loads; after legalization all stand within
10 um of their pin in x (6 beside their tile, at pins near a tile's edge).
Setup read -76.2 ps after placement on one endpoint (``rret_data[577]`` to
its port register, whose register stands near the middle of the band) and
-94.9 ps on 6 after the tree (route-20: +3.1 ps and -39.2 ps on 7); the
tree's hold repair stopped on its cap as in route-20 (-49.9 ps on 429
endpoints left).

The global-route stage's first pass (23:59) overflowed by 356 (M6 220).
22 gcells overflowed at tile 7's west end (x below 60 um, y below 95 um),
20 of them inside the tile's outline at x 41.0 to 43.9 um and y 67.8 to
79.2 um, with a capacity of 0 and a usage of 1 or 2, on tile 7's chain
nets (``chain_sum[392]``, ``[395]`` and others, whose pins lie on the
tile's west edge near its north-west corner), on return nets and on
``net19228``, a repeater's net from the west column's south-west corner up
to a port register in the band. The guides of the first pass show why
the return nets still cross the corner: ``rret_data[865]``, whose pin at
x = 58.9 um lies under an M7 supply pair (57.888 to 59.104 um) and whose
load stands straight above it, runs west under the tile, up the west
column to y = 68 um, into the tile's outline on M6 and up M7 to its load;
``rret_data[857]`` (pin at 61.5 um, not under a strap) takes the same
way. 117 of the 1,024 return pins lie under an M7 supply pair, 40 of
them under tile 7. A probe of the first-pass guides counted 230 nets that
cross the west column upward at y = 72 um between x = 34 um and the tile,
52 of them return nets.

On the final routes, hold before the stage's repair read -68.4 ps on
3,817 endpoints (scan enable free; route-20: -50.7 ps on 737). A probe of
the first pass's routes (global-route parasitics, scan enable free) read
-67.4 ps on 1,936 endpoints, 837 of them paths from return ports to their
port registers. With every load straight above its pin, the return paths
are short and fast, and the port registers, whose clocks come up to about
60 ps after the mean at which the inputs' minimum delay of 0 is set, miss
hold. The stage's hold repair, which reroutes with the live router after
each buffer, had not printed its first progress line 70 minutes after it
started, and the run was stopped at 01:15.

route-22: no return pin in the west column
------------------------------------------

A trial of a pin plan in which each bank's return pins take a span of
their own, as wide as they need at five M7 tracks and centred under the
bank's K and V buffers, moved east so that none stands west of the south
tile row (bank 3 then spans x 41.56 to 124.48 um and bank 0 124.48 to
207.40 um), on route-21's tile and flow (commit b3722c3, floorplan to
tree at 6 threads, the global-route stage at 8):

==================================================  ============  ============
first global-route pass                             route-21      route-22
==================================================  ============  ============
overflow                                            356           424
gcells overflowing at tile 7's west end             22            1
gcells overflowing inside tile 7's / tile 0's       20 / 12       2 / 2
outline
gcells overflowing inside tile 1's outline (its     65            82
south-west corner)
setup after the tree                                -94.9 ps (6)  -69.0 ps (4)
hold on the final routes before repair              -68.4 ps      -119.2 ps
                                                    (3,817)       (3,098)
==================================================  ============  ============

Its hold repair stalled as route-21's did, and the run was stopped at
01:15. The pin plan was taken back (commit 64b74f7) until the loads' hold
was settled, and restored with route-24's placement (commit 53a8238).

route-23: only the loads beside their tile
------------------------------------------

The placement stage now moves only the loads that the first legalization
put beside their tile (commit b4aaa5e), and leaves
the rest where the legalizer put them, most of them in the band's strip
above the tile at the x of their registers, with the longer wires that
route-20's return paths had. On route-21's global placement (``make -k
THREADS=8 top-grt`` from 01:17): 291 of the 813 loads stood beside their
tile after the first legalization and were moved; after legalization 3
stand beside their tile and 65 more than 10 um from their pin in x. Setup
read -90.6 ps on 5 endpoints after the tree, and the tree's hold repair
left -60.7 ps on 507. The first global-route pass (01:46) overflowed by
363, with 26 gcells at tile 7's west end, 24 of them inside the tile's
outline, on return nets (39 of the gcells' net entries) and tile 7's chain
nets (25): the moved loads alone do not clear the corner. Hold on the final
routes before the stage's repair read -70.6 ps on 1,278 endpoints. The run
was stopped at 02:28 during that repair.

route-24: both
--------------

Route-22's pin plan with route-23's placement (commit 53a8238), on
route-22's floorplan, grid and global placement (6 threads) from the
placement stage on (``make -k THREADS=6 top-grt``, 01:53): 305 loads that
stood beside their tile were moved (after legalization 4 beside their
tile, 92 more than 10 um from their pin in x); setup -70.4 ps on 4
endpoints after the tree, whose hold repair left -45.5 ps on 339.

==============================================  =========  =========  =========
first global-route pass                         route-21   route-23   route-24
==============================================  =========  =========  =========
overflow                                        356        363        437
gcells overflowing at tile 7's west end         22         26         1
gcells overflowing inside tile 7 / 0 / 1 / 4    20 / 12 /  24 / 11 /  4 / 6 /
                                                65 / 3     34 / 13    50 / 13
hold on the final routes before repair          -68.4 ps   -70.6 ps   -48.5 ps
                                                (3,817)    (1,278)    (1,505)
==============================================  =========  =========  =========

Route-20's final global route had 130 overflowing gcells at tile 7's west
end; its first pass was not recorded. ``vsa_top_route24_congestion.png``
maps route-24's first pass and ``vsa_top_route24_place.png`` its
placement: tile 7's north-west corner is clear, and the hottest bins are
north of the band between tiles 0 and 1, as in route-20, and at tile 4's
north-west corner (the gap between tiles 5 and 4, under which bank 1's
span now begins). The stage's hold repair was still running when this
record was written; route-24 did not reach detailed routing, so whether
the detailed router now leaves tile 7's west edge clean, and how long the
hold repair takes on 1,505 endpoints (route-20: 69 minutes on 737), is not
known. No top GDS of this flow exists, so ``make check-gaps`` and the DRC
deck have not been run on a top with the stretched pads.

A probe: the flow's detailed routing script (``flow/detail_route_top.tcl``,
8 threads, 02:32 to 04:07) run on route-24's first global-route pass
(``5_1_grt.first.odb``, so without the stage's setup repair, tile balance
buffers after it and hold buffers). It ended its 20 iterations at 50
markers (route-20's detailed routing, on its final global routes: 76)::

   iteration  0      1     2     3    4    5    ...  16   17   18   19
   markers    33202  6296  5029  862  326  265  ...  55   63   55   50

One of them lies at tile 7's west edge, a short on M6 of
``chain_sum[391]`` against the tile at (41.064, 73.664) um (route-20: 69).
The others are shorts on M2 to M6 against the tiles at the gaps between
tiles 7 and 6 (x 150 to 160 um, y 70 to 80 um: 5), tiles 0 and 1 (x 150
to 160 um, y 200 to 220 um: 15) and tiles 5 and 4 (x 400 to 410 um, y 70
um: 8), 14 shorts and spacing faults on M1 among cells (west column and
band), five M2 faults near the north-west corner (20, 270 um; a short and
end-of-line rules), one M4 spacing at (360, 140) um and one M6 short at
(410, 110) um. So the same class of
fault, wires of the top pressed into a tile's outline, now lies at the
gaps between tiles instead of at tile 7's west edge.
