Route-6: M7 over the tiles, and the result assembly
=====================================================

Route-6 starts from route-5c (synth-3, the route-5b floorplan and the clock
stage of the clock record) and takes up its two open causes of global-route
overflow: M7 over the tile rows and the band's east-west traffic beside bank
0. Every run used 8 threads.

M7 over the tiles (grt-1)
-------------------------

Route-5c's 10,801 overflow on M7 lay over the tile rows, in gcells of
capacity 0, although only a few hundred nets cross a row there. The global
router's capacities, read back from the routed database, showed every M7 gcell
over a tile fully taken before any net was routed, in columns with and
without crossing nets::

  M7 y=40   0000714999999999991099999994999999999999999898808989999999...
  M7 y=137  00007011133118126235759797544338412133458010000008000131108...

(usage including blockage, one digit per 6 um from the west edge; y = 40 um
lies in the south row, y = 137 um in the band). The tile's abstract has no
M7 obstruction, so the blockage came from the router itself: it extends a
macro's obstruction on the layer just below its top routing layer to the top
layer, since no via could reach a pin there. With M7 as the top's top layer,
the tiles' M6 obstruction closed M7 over all eight tiles.

The global router now gets M8 as its top layer with no capacity (layer
adjustment 1.0), so M7 is no longer its top layer. The stage fails if any
guide lies above M7, and sets the range back to M2 to M7 before the database
is written, so the detailed router and every later stage keep to M7. The ECO
stage's global routing does the same. A trial on route-5c's tree database:

=========  ======  ======  ======  ======  ======  ======  =======
run        M2      M3      M4      M5      M6      M7      total
=========  ======  ======  ======  ======  ======  ======  =======
route-5c   1,076   564     1,708   1,274   6,328   10,801  21,751
grt-1      459     28      1,724   33      5,947   28      8,219
=========  ======  ======  ======  ======  ======  ======  =======

The routing resources on M7 rose from 2,070,460 to 2,760,959, with no demand
on M8. Setup with the global routes' parasitics moved from -155.2 to -139.5
ps, since the return and result bits no longer detour around the rows. The
trial's M3 and M5 overflow fell as well, because the crossings left those
layers in the channels.

What was left lay on the band's horizontal layers at bank 0 (x = 137 to 230
um). The cells there were led by the result assembly (545 um2 of registers
of 2,272 um2), whose 8:1 multiplexer gathers 2,048 assembly bits into the
output register, beside bank 0's operand registers and the query rows' write
and broadcast paths.

Route-6a: the result assembly in the west column
------------------------------------------------

The floorplan gives the result path a region in the west column beside the
north row, which held under 2% cells in route-5c, with the result pins on
the north edge above it (the first 100 um). The group holds the assembly
registers, the output register and the multiplexer cone between them (5,548
cells, 1,174 um2 in 2,665 um2 of rows). A first pass held only the cells
named after the result unit, and the detailed placer found no place for an
output register outside the region (DPL-0036 on ``res_data[79]_reg``), since
it keeps every other cell out of a region.

=====================  ======================================================
stage                  result
=====================  ======================================================
placement              -94.2 ps (9 endpoints, ``cfg_n`` to the address of
                       ``u_vbuf_2`` and ``u_kbuf_2``)
after the tree         -154.7 ps (94 endpoints); registers at 545.2 ps (495.3
                       to 637.4), tile pins 347.6 to 348.9 ps; 66,467 cells
global route           overflow 5,275 (M2 216, M3 1,005, M4 443, M5 557, M6
                       2,504, M7 550); setup -272.5 ps (770 endpoints)
=====================  ======================================================

The band's overflow at bank 0 fell, but about 2,600 moved to the edges of
the result region, where the beats enter it (map below). The configuration
register ``cfg_n`` also feeds the result's last-query compare, so the placer
pulled it west, and its path to the east banks' addresses lost 86 ps at
placement. The SRAM clocks stood 60 to 80 ps ahead of the registers' mean,
which costs the same paths at the SRAM's setup.

.. image:: vsa_top_route6a_congestion.png

Route-6b to route-6d
--------------------

Route-6b splits the result path by output word: words 0 to 3 with the
control beside the north row, words 4 to 7 beside the south row, so only the
256 beat bits and the upper half's 128 result bits run along the west column.
Route-6c gives M6 its whole capacity, since over the SRAMs it is the only
east-west layer and carries only through-traffic (the GRT stage alone was
run again). Route-6d adds setup repair on the global routes with incremental
rerouting and twenty extra router iterations in place of five.

=========  ==========  ==========  ========  ========================================
run        placement   tree        overflow  global route
=========  ==========  ==========  ========  ========================================
route-5c   -8.1        -64.8       21,751    -155.2 ps
route-6a   -94.2       -154.7      5,275     -272.5 ps
route-6b   -12.0       -77.2       1,707     -192.7 ps (M4 390, M6 1,156)
route-6c   (6b)        (6b)        361       -284.8 ps (M4 94, M6 214)
route-6d   (6b)        (6b)        181       -387.9 ps before repair (M6 142)
=========  ==========  ==========  ========  ========================================

Setup in ps at SS. After route-6b's tree the registers stood at 533.6 to
606.4 ps (mean 554.2 ps) and the tile pins at 347.3 to 348.6 ps; 67,189
cells. The worst paths at global route start at the configuration register
``cfg_n`` (to the diagonal collector's ``write_keep`` and the east banks'
addresses), with 90 to 100 ps of clock skew against them and long unrepaired
wires (up to 150 ps a stage). A trial of the setup repair on route-6c's
database took it from -284.8 to -100.9 ps in 1.5 minutes (677 cells resized,
79 buffers).

Route-6d's twenty iterations took 40 minutes (5 in route-6c) and cleared
half of the overflow, but the detours lengthened the wires (1,934,495 um)
and setup before repair fell to -387.9 ps on 1,928 endpoints. Its repair was
still running when this record was written; it stopped at the closing
incremental route on GRT-0232, without figures after repair (see *Route-7*).

Not done
--------

* No run reached zero overflow, so detailed routing was not started on the
  re-planned top, and routing, DRC, LVS, IR drop, port-register spread and
  clock slew still have route-4's figures only.
* The remaining overflow lies on M6 at bank 0's north strip and over
  ``u_kbuf_1``, where the landing registers of all four banks meet the query
  rows' write port and the query broadcast leaves it. The column order
  (design review F6) and the query row write path were not changed.
* ``cfg_n`` feeds logic across the whole die from one register; no
  duplicate was made.
* The twenty router iterations cost 35 minutes for 180 overflow; whether
  five with the repair serve better was not run.
