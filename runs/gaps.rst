Gaps at short edges, the rail via pads, and the return ports' loads
====================================================================

This record covers gaps-1, pads-1, place-10 and route-21, all run on the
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
