Sparse prefill attention engine: plan
=====================================

The engine computes vertical-slash sparse attention for the prefill of one
head at a time, over chunks of up to 4,096 tokens. One engine sits in each of
the accelerator's 16 compute clusters. The 128 head dimensions are split over
eight identical tiles of 16 dimensions. The tile, ``vsa_tile``, is hardened
once and placed eight times in the top level, ``vsa_top``, which holds the 15
SRAMs and all control. We build it in ASAP7 for 1.0625 GHz (941 ps) at SS,
0.63 V, 100 C.

What is seen at the ports, the number formats and the register map are in
*Interface and behaviour*. This note covers how the engine is built: the
units, the schedule, the floorplan, the clocks, power and test.

Data flow
---------

Score chain
~~~~~~~~~~~

A score is the sum of 128 exact FP8 products. Each tile multiplies its 16
dimensions of a held operand and a streamed operand, sums them to a 41-bit
local sum and adds the partial score arriving from the previous tile. The
44-bit chain is exact for 128 terms, so the order of addition does not matter
and the tiles can be chained in any direction. Tile ``t`` sees a key one cycle
after tile ``t - 1``, which is the skew the band applies to its bank reads.
Each hop is one add and one channel crossing in one cycle, with the result in
the ``chain_out`` register.

Gathered attention
~~~~~~~~~~~~~~~~~~

Attention is query-major. The tiles hold one query (loaded into a shadow
register while the previous query runs and swapped in at the boundary) and
stream the block's keys from the K buffers, one a cycle. Scores leave tile 7,
are rounded to FP32 and enter the softmax unit's score buffer in groups of 16.
At the end of a group the running maximum is updated to the group maximum
rounded up to an integer, so that the accumulators rescale by a right shift.
The probabilities of the group then leave one a cycle, each broadcast with its
value row from the V buffers, and every tile accumulates P·V exactly for its
dimensions. At the end of the query the tile divides by the running sum with a
serial divider while the next query accumulates.

Probe, selection and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The probe is key-major. The chunk's last 64 queries sit in V buffer entries
0 to 63. Each key is loaded into the tiles as the held operand and scored
against the 64 queries streamed from the V buffers, 64 cycles a key. Pass 1
keeps each probe row's maximum and sum in the row-statistics RAMs by
read-modify-write, the same row returning 64 cycles later. Pass 2 scores the
keys again and adds each row's normalized probability into the column sum of
the key and the diagonal sum of the offset. All contributions to a column
arrive during its key's 64 cycles, so the column sum is accumulated in a
register and written once. The diagonals touched by one key form a window of
64 offsets that slides by one per key, so a window of 64 accumulators holds
them and each offset is written once, when it leaves the window. Both sums are
exact in 28 bits and stored as a 16-bit code that sorts as an integer.

Selection finds the top ``NV`` columns and ``NS - 1`` diagonals with a
threshold search over the codes: 16 counting passes fix the threshold one bit
at a time from the top, each reading the sum RAM at one word (16 codes) a
cycle, and a last pass writes the winners in index order. A search takes about
``21 ceil(N / 16) + 80`` cycles, 1,445 at ``N`` = 1,040, which is small beside
the probe's ``128 N``. The merge unit
builds each block's key list as a 4,096-bit bitmap in the key-positions RAM,
which removes duplicates for free, and the gather unit reads it in ascending
key order. The bitmap is double-buffered, so block ``b + 1`` is built while
block ``b`` computes.

Because the offset-0 band always fits in the list, the block's own rows are
always the last slots of the list. The causal mask of a query therefore needs
only the slot index, the list length and the query's index in the block.

Memories
--------

All 15 SRAMs are at the top, behind wrappers.

====================  =====================  =====  =======================================================
RAM                   macro                  count  contents
====================  =====================  =====  =======================================================
K buffer bank b       fakeram7_256x256       4      key slot j of tiles 2b and 2b+1; probe: staged keys
V buffer bank b       fakeram7_256x256       4      value row of key slot j; probe: the 64 probe queries
query rows            fakeram7_256x256       1      row r in entries 4r to 4r+3
column sums           fakeram7_256x256       1      4,096 codes of 16 bits
diagonal sums         fakeram7_256x256       1      4,096 codes of 16 bits
row statistics        fakeregfile_128x64     2      maximum and sum of probe rows; finished queries
selections            fakeram7_256x32        1      verticals in 0-127, slashes in 128-255
key positions         fakeram7_256x32        1      two 4,096-bit key bitmaps
====================  =====================  =====  =======================================================

The kit's SRAM Liberty is typical only, so SRAM paths carry a 10% derate, and
figures that rest on them are estimates. The kit's register-file model has the
wrong ports, so the project keeps its own model with the LEF's pins.

Throughput and latency
----------------------

A block of 64 queries with a full list takes 64 x 256 = 16,384 compute
cycles. The K and V buffers are single-port and hold exactly one list, so the
next block's 256 key rows land after the last query's key reads and its 256
value rows after the last query's value reads. With the pipeline this gives
about 16,384 + 512 + 54 = 16,950 cycles between block starts, against the
limit of 17,200. Memory latency is hidden as long as the round trip stays
within ``LEAD`` cycles: the next block's key requests go out when its last
query starts, 256 cycles before their landing places are free. A request
holds its place in the window from its push until a cycle after its return,
longer than its round trip, so near ``LEAD`` the period grows a little (run
trip-1: no change up to ``LEAD`` - 6, 9 cycles more at ``LEAD``).

The read return is registered at the port, and the gather acts on a row one
cycle after taking it. ``rret_ready`` therefore drops a cycle longer at each
segment end and after each query row, which adds about two cycles a block
(16,909 cycles in the workload run of synth-2).

With ``LANES`` = 8 the same block takes 64 x 512 + 512 + 54 = 33,334 cycles
against 33,600.

The probe takes 2 x 64 x N cycles (524,288 at N = 4,096) and is reported on
its own, as is the selection.

From a K buffer read to the score buffer:

==========================  ======
step                        cycles
==========================  ======
bank read                   1
band register               1
tile input register         1
products and adder tree     3
score chain, 8 tiles        8
top input register          1
FP32 conversion             2
**total**                   **17**
==========================  ======

The limit is 20 cycles.

Sizes
-----

The requirements estimate 28,000 cells for a tile and 16,000 for the top's own
logic, about 240,000 placed cells in all. The tile count is set by ``LANES``
(16 planned, 8 accepted). The measured counts of the first synthesis and the
choice of ``LANES`` are recorded in *Runs*.

The top's own logic is planned at 48,000 cells, corrected from its first
synthesis (synth-1: 48,106 cells without buffers and ties) with its function
unchanged, and the locked size limit allows twice that. Synthesis flattens
the top, so only its registers keep their units' names. They divide as
follows in synth-3 (48,270 cells without buffers and ties, 14,510
registers):

==========================  =========  =============================================
unit                        registers  main contents
==========================  =========  =============================================
``vsa_band``                4,048      operand registers and skew stages of 8 tiles
``vsa_probe_reduce``        2,712      column sums and the diagonal window
``vsa_softmax``             2,281      FP32 scores, score buffer, maxima, sums
``vsa_result``              2,111      result collection and the stream FIFO
port and stream registers   1,929      return port (1,024 bits), request and result
``vsa_merge``               821        key bitmap and list iterator
``vsa_select``              214        histogram threshold search
``vsa_gather``              178        request order and landing places
``vsa_apb``                 143        registers and the crossing
``vsa_sequencer``           73         job phases and credits
==========================  =========  =============================================

A tile of 28,000 ASAP7 cells is about 4,600 um2 of cell area. At 60%
utilization its core is about 7,700 um2, for example 115 x 67 um. The tile's
long side faces the band, so the 128-bit operand buses and the P·V inputs
enter along 115 um.

After the first synthesis the flow sized the tile from its measured area
for 60%. Scan, the clock tree and hold repair then took the routed tile to
69.3% (route-1 in *Runs*), so the flow now sizes the core for 54% of the
cell area after scan replacement (4,240 um2), which gives a die of 112.8 x
73.4 um, 57% at placement and 62% routed (route-2). The top's die follows
from two rows of four tiles, the band and the channels.

Floorplan
---------

.. code-block:: text

   N    res_* pins across the north edge                              [keep-out 30 x 30]
        tile0 R0 -> tile1 R0 -> tile2 R0 -> tile3 R0 ---+
        ---- gap 4.32 um ----                           |  turn hop
        band strip: operand registers of the north row  |
   W    V3 K3 | K0 V0 | Q COL | DIAG RS0/RS1 | SEL/KP | K1 V1 | K2 V2
        band strip: operand registers of the south row  |
        ---- gap 4.32 um ----                           |
        tile7 R180 <- tile6 R180 <- tile5 R180 <- tile4 R180 <-+
   S    rret_* and greq_* pins across the south edge, grouped by bank

* Two rows of four tiles sit around the central band. The north row runs
  west to east in R0. The south row runs east to west in R180, so the chain
  turns back at the east end and every tile's band-facing edge carries its
  operand and chain pins.
* The band holds the 15 SRAMs and the top's logic. SRAMs stand in columns.
  A mirrored column and an unmirrored one face each other across a pin
  region of about 20 um, which holds the logic at their pins: bank ``b``'s
  K and V buffers share one region with its write data and read registers.
  Back-to-back columns are 2.16 um apart. A strip of rows along the north
  and south edges of the band holds the operand registers, along the tile
  pins they drive.
* Bank ``b`` feeds tiles ``2b`` and ``2b+1``. Banks 0 and 3 are in the west
  half of the band, banks 1 and 2 in the east half, so every bank is next
  to both of its tiles. Return bits ``[256b+255:256b]`` enter the south
  edge below bank ``b``'s columns, and their port registers stand in the
  band. Results leave across the north edge, above the result assembly,
  which stands in the west column split by output word beside the two tile
  rows (route-6b), so that its 2,048-bit multiplexer stays out of the band. The edge strips along the tile
  rows hold no rows, only the pins' wiring (route-5 placed the return port
  registers there and overflowed the strip). APB, resets, clocks and scan
  enter on the west edge beside the band, and the west column (41 um) holds
  their logic.
* The turn from tile 3 to tile 4 crosses the band in the east column, which
  also keeps the tile rows out of the 30 x 30 um keep-out at the northeast
  corner. The keep-out carries a placement blockage and routing blockages on
  M1 to M5.
* Tiles route on M1 to M6 and leave M7 to the top. The top routes on M1 to
  M7 and leaves M8 and M9 to the cluster.

Channels
~~~~~~~~

A channel is a gap that holds only wiring. The score chain's hop and the
operands cross the channels between tiles and between the tile rows and the
band, and each is at most 10 um. Inside the band a gap between two macros
that holds only wiring is a channel too. A placement region that SRAM pin
edges face is not a channel. The floorplan cuts the standard-cell rows out
of every channel, so ``make check-channels`` can tell the two apart: it
measures each tile-to-tile gap, each tile's gap to the nearest SRAM or row
of the band across its width, each gap between SRAM columns that no pin
edge faces or that has no rows, and each gap between stacked macros.

==================================  ========  ======================
gap                                 width     kind
==================================  ========  ======================
tile to tile                        8.64 um   channel
tile row to band                    4.32 um   channel
back-to-back SRAM columns           2.16 um   channel
stacked register files              8.40 um   channel
facing SRAM columns                 20.3 um   placement region
==================================  ========  ======================

Outline
~~~~~~~

The height is two tile rows (73.44 um each), the SRAM columns (84 um), two
band strips of 10.80 um, two gaps of 4.32 um, two edge strips of 4.32 um
and the core margin, 274.32 um in all. The width is the west column, four
tiles with three gaps and the keep-out column, 550.37 um. The die is
150,977 um2 against the 152,000 um2 of the requirements, and 2.0 to 1.

In route-4 the top's logic (9,491 um2 of cells after placement) shared
15,112 um2 of band rows with no strips, sat at 79% in the pin regions, and
left the west column and the edge strips nearly empty. The band now has
20,817 um2 of rows, so all of the top's logic placed there would fill it to
45%, and the placer's target density is 0.60.

Tracks
~~~~~~

We counted the tracks that each cut needs against those it has, with
``scripts/track_budget.tcl``. Demand is the number of signal nets with pins
on both sides of the cut, taken from the route-4 placement, since the new
floorplan places no logic yet. Supply is the number of tracks of each
layer along the cut, less those that macros and supply straps block, on the
route-5 floorplan after the power grid.

=============================  ======  ================================================
cut                            nets    free tracks
=============================  ======  ================================================
across the south tile row      1,421   M7 7,587, M5 1,936, M3 2,756 (gaps and columns)
across the north tile row      516     the same
through a K or V column        2,173   M6 1,741 over the SRAM, M4 902 and M2 1,039
                               (most)  in the strips, gaps and edge strips
through the west pin region    157     M6 3,736, M4 3,964, M2 4,257
=============================  ======  ================================================

* Across the tile rows only M7 is free over the tiles. The south row
  carries the 1,024 return bits and the request, the north row the 256
  result bits. Both fit several times over.
* The operands cross the 4.32 um gaps vertically on M5 and M7 along each
  tile's 112.75 um edge, which has 2,349 M5 and 1,761 M7 tracks before the
  supply straps. A tile has 460 pins on that edge, 384 of them operand
  bits (the held and streamed operands and the P·V value row), so 3,072
  operand bits in all.
* The count is an estimate. The supply includes tracks in the edge strips
  and margins that the band cannot reach, and the demand comes from another
  placement. Global-route overflow on the real placement is the test.
* East-west traffic through the band is the tight cut. Over an SRAM only M6
  is free, and the 1,024-bit query rows, the query broadcast to the tiles
  and the probe's sums cross it. Route-4 needed up to 2,173 nets where it had
  2,927 tracks in all (M6 1,561, M4 632, M2 734). The two band strips
  and the taller die bring the supply to 3,682.
* Each SRAM's pins (up to 525 on one edge of 84 um) enter a pin region on
  M4, which has 1,750 tracks along that edge.

Clocks
------

* ``clk`` enters on the west edge and runs as a balanced trunk along the
  band to the tiles' clock pins (centre of the south edge), the SRAMs and the
  band registers.
* Tile: insertion at most 350 ps and skew at most 80 ps. Through the
  hierarchy: 595 ps and 100 ps. A tile's clock pin therefore gets the clock
  within about 245 ps of the port, and the eight tiles within 20 ps of each
  other.
* The top's registers and SRAM clock pins are balanced to the tiles' flops.
  Port budgets count from the mean clock arrival at the port registers, which
  sit on one branch within 30 ps of their mean. The integration notes give
  their insertion delay.
* SRAM clock pins hang on the register tree, not on a separate macro tree.
* At the top, clock gates sit at the leaves of the register tree. The clock
  stage copies each synthesized gate for every group of at most 16 of its
  flops within 28 um (half the perimeter of the group's box), and a copy
  drives its group directly, so a gated flop is no deeper in the tree than a
  free one. Larger groups (21 to 23 flops, route-8) gave their flops more
  clock slew than the 60 ps limit at TT. The tile's gates are left to the
  tree builder.
* A chain hop is one cycle. The tile constraints give 191 ps from the
  ``chain_out`` register to the tile pin, 120 ps to the channel and the clock
  offset between neighbouring tiles, and 600 ps from the ``chain_in`` pin
  through the adder to the next ``chain_out`` register, with 30 ps of
  uncertainty on top. Each tile's budget also carries the 5% derate on its
  own tree, which flat timing of the hop counts only once.
* ``pclk`` clocks only the APB registers and its half of the crossing.

Resets and the crossing
-----------------------

Configuration crosses from ``pclk`` to ``clk`` as held data qualified by a
synchronized four-phase handshake, and the state crosses back as a 2-bit
value that changes one bit at a time. Each reset is synchronized in its own
domain and also into the other one, so both halves of every crossing go idle
while either reset is active, and a start in flight is dropped. Every flop is
a scan flop, so there are no asynchronous resets. A clock gate whose flops
have a reset carries the reset in its enable, so the synchronous reset
reaches them. The tile's gated flops have no reset, and its gates leave it
out.

Power
-----

* The static IR-drop limit of 2% per rail is shared as 1.5% for the top,
  measured to the tile pins, and 0.5% inside the tile.
* The tile's grid runs rails on M1 and M2 and straps up to M6, and its supply
  pins are the M6 straps. The top's M7 straps join the tiles' M6 pins and are
  the top's own supply pins.
* The top is fed at the crossings of the cluster's M8 straps with its M7
  straps, at the pitch given in the integration notes. Feeding every strap
  would overstate the grid.
* Macro power for the drop analysis: 6 mW per 256x256 SRAM and 2 mW for each
  other. Each tile instance carries its own run's power.

Test
----

* Full scan: every flop is a scan flop. The tile has 8 chains, west to east,
  with ``scan_in`` on the west edge and ``scan_out`` on the east edge at
  matched offsets.
* At the top, ``scan_in[7:0]`` thread the eight tiles along the score chain,
  ``scan_in[14:8]`` cover the top's ``clk`` flops and ``scan_in[15]`` its
  ``pclk`` flops. No chain ends on a synchronizer's first stage.
* Clock gates are ICG cells with their test enable on ``scan_en``.
* Mode ``shift`` times scan shift at 10 ns on both clocks. ``scan_en`` is
  left free in that mode, so both of its values are timed.

Units
-----

==================  =========================================================
unit                function
==================  =========================================================
vsa_tile            QK lanes and adder tree, chain adder, P·V lanes and
                    accumulators, serial divider, BF16 rounding, out beats
vsa_apb             APB registers, configuration and status crossing
vsa_sequencer       job phases, query starts, credits
vsa_gather          request order, ``LEAD``, landing places, return routing
vsa_band            bank reads with the chain skew, operands, P·V delivery
vsa_softmax         FP32 scores, score buffer, maxima, exp2, mask, sums
vsa_probe_reduce    column sums and the diagonal window
vsa_select          histogram threshold search
vsa_merge           key bitmap and list iterator
vsa_result          result collection and the stream FIFO
==================  =========================================================
