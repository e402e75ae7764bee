Integration notes
=================

``vsa_top`` is a hard macro of 550.368 x 274.320 um that the cluster places
once. It holds eight ``vsa_tile`` macros, the 15 SRAMs and all control, and
routes signals and supply on M1 to M7. M8 and M9 belong to the cluster. The
behaviour at the ports and the register map are specified in *Interface and
behaviour*. These notes cover what the cluster must provide around the
macro: pins, clocks, resets, supply, the memory port and test.

The floorplan was re-planned after route-4 (*Plan*, sections Floorplan,
Channels, Outline and Tracks). The outline, pins, supply pins, feed points,
keep-out and scan chains below describe the current flow and were read from
the global placement of run route-5b. The clock insertion, power, drop and
size figures come from release 1.0 (run release-1, commit f23fcb4: a clean
``make signoff`` of both levels, record *Release 1.0* in ``runs/``), whose
sign-off runs are ``signoff run signoff/vsa_top.toml`` and
``signoff/vsa_tile.toml``. The top is not signed off, and the open items at
the end apply to every figure taken from it. SRAM power and timing rest on
the kit's typical-only SRAM models and are estimates.

Views
-----

``make top-views`` writes the hand-off views from the routed database into
``build/vsa_top/views``:

===========================  ==========================================================
file                         contents
===========================  ==========================================================
``vsa_top.gds``              layout, with the tiles' layout merged in
``vsa_top.lef``              abstract: pins, M7 supply pins, obstructions on every used
                             layer, open below M6 in the keep-out
``vsa_top_ss.lib``           timing model at SS (0.63 V, 100 C), also ``_tt`` and ``_ff``
``vsa_top.v``                netlist without filler, tap and decap cells
``vsa_top.spef``             parasitics of the routed top
``vsa_top_MODE_CORNER.sdc``  constraints of mode ``func`` or ``shift`` at one corner
===========================  ==========================================================

Each timing model is written in its own session with one corner loaded. The
models read their constraints without a driving cell on the clock ports, so
their arcs do not carry the delay of a driver that the cluster's tree
replaces.

The released SDC files are generated from the top's own constraints by
``flow/release_sdc.tcl`` and read no other file. Where the top's SDC counts a
port budget from the mean clock arrival at the registers, the timer takes the
arrival at the register nearest that mean, late for a maximum delay and early
for a minimum one. The released file adds those two arrivals of its corner to
input delays and subtracts them from output delays, and states them in
comments, so there is one file per corner. On route-4 at SS, with the
parasitics read, the released ``func`` file gave the same slack as the top's
own SDC on every port path compared (within 0.1 ps). ``make
check-release-sdc`` reads each released file alone in ``sta`` with the netlist
and the corner's Liberty. It requires plain commands only, that every object
matches, and that ``check_setup`` reports nothing beyond the reset
synchronizers' first stages, which the SDC bounds by ``set_max_delay``.

Pins
----

Pin positions come from ``flow/pins_vsa_top.tcl`` and were read from the
released LEF of release-1 (``vsa_top.lef``, first rectangle of each pin)
with a short Python query. Positions
are in um along the edge, from the southwest corner, at the pin centre.
Signal pins on M7 are 0.032 x 0.069 um, pins on M4 are 0.084 x 0.024 um
(``clk`` 0.240 x 0.024 um). Pins stand at least five tracks apart, 0.32 um
on M7 and 0.24 um on M4.

=====  =====  =======================================  =====  =====================
edge   layer  pins                                     count  position (um)
=====  =====  =======================================  =====  =====================
north  M7     ``res_data[255:0]``                      256    0.976 to 83.536
north  M7     ``res_valid``, ``res_ready``,            3      37.776 to 45.456
              ``res_last``
south  M7     ``rret_data[255:0]`` (bank 0)            256    99.856 to 181.456
south  M7     ``rret_data[511:256]`` (bank 1)          256    372.496 to 454.096
south  M7     ``rret_data[767:512]`` (bank 2)          256    461.456 to 543.056
south  M7     ``rret_data[1023:768]`` (bank 3)         256    15.696 to 97.296
south  M7     ``rret_valid``, ``rret_ready``,          36     265.296 to 293.776
              ``greq_valid``, ``greq_ready``,
              ``greq_addr[31:0]``
west   M4     ``clk``                                  1      137.052
west   M4     APB (``apb_*``), ``pclk``, ``presetn``,  84     155.052 to 178.812
              ``rst_n``
west   M4     ``scan_in[15:0]``, ``scan_out[15:0]``,   33     95.052 to 178.092
              ``scan_en``
east   \-     none                                     0
=====  =====  =======================================  =====  =====================

From route-6a on, the result pins are held to the first 100 um of the north
edge, above the result assembly in the west column; the handshakes lie among
the data pins. The APB and scan groups interleave on the west edge.

The return bits of bank b enter below that bank's K and V buffers, so the
four groups are not in bit order along the edge. The request and return
handshakes enter within 10 um of the gap between the two south-row tiles
nearest the middle of the band (275.2 to 283.8 um). The west pins lie beside
the band (95.0 to 179.0 um), with ``clk`` at its middle. The result pins stay
west of the keep-out.

Clocks
------

``clk`` (941 ps) and ``pclk`` (5 ns) are asynchronous to each other. Port
budgets count from the mean clock arrival at the top's registers, so the
cluster's tree must deliver ``clk`` and ``pclk`` to the macro's pins early by
that insertion delay, to clock the macro's port registers together with its
own flops. The insertion delays below are those of release 1.0 (run
release-1).

========  =========  =========  =========
clock     SS         TT         FF
========  =========  =========  =========
``clk``   541.2 ps   429.2 ps   369.8 ps
``pclk``  126.6 ps   89.8 ps    70.5 ps
========  =========  =========  =========

These are the ``clock_arrival`` figures of release-1's sign-off (the mean
over the top's registers), and its ``make top-views`` measured the same
values. With the 5% derates the register that the budgets refer to is
reached 501.6 ps early and 580.8 ps late at SS for ``clk`` (398.3 and
460.1 ps at TT, 344.1 and 395.5 ps at FF), and 116.9 and 136.3 ps for
``pclk`` at SS. Each released SDC states its corner's two arrivals as
numbers. The arrival of ``clk`` at the tiles' flops, through their own
trees, reaches 654.0 ps at SS, more than the hierarchy's 595 ps (an open
item). With its tree balanced to these
figures, the cluster gets the outside share of each budget and the engine
keeps the rest of the cycle, less the setup uncertainty:

====================  =========  ======================  ======================
interface             clock      outside the macro       inside the macro
====================  =========  ======================  ======================
read return           ``clk``    500 ps                  411 ps
gather request        ``clk``    420 ps                  491 ps
result stream         ``clk``    380 ps                  531 ps
APB                   ``pclk``   2.0 ns                  2.9 ns
scan, ``func`` mode   ``clk``    470 ps                  441 ps
scan, ``shift`` mode  both       4.0 ns                  5.9 to 6.0 ns
====================  =========  ======================  ======================

Minimum delays are 0 ps against the same arrival, with 8 ps of hold
uncertainty. In release-1 the ``clk`` port registers lie within 44.2 ps of
their mean at SS (the limit is 47 ps) and the ``pclk`` ones within 2.0 ps,
so single ports see up to that much less than the table.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released at
any time, in any order and without reference to either clock. Each enters a
two-flop synchronizer in the ``clk`` domain and another in the ``pclk``
domain (``vsa_reset_sync``), and every flop behind them is reset
synchronously, because scan flops have no asynchronous reset. Both clocks
must therefore run while either reset is asserted. ``pclk`` must also run
from a ``START`` write until ``STATUS`` no longer shows the start pending,
because the pending bit clears only when the ``pclk`` half sees the core
busy. If it stops in that time and the job ends before it runs again,
``STATUS`` reads 0x7 and every configuration and ``CTRL`` write is refused
until a reset. At other times either clock may stop.

Each reset must be held low for at least 8 cycles of the slower of the two
clocks, 40 ns with ``pclk`` at 200 MHz. What each reset does alone is
specified in *Interface and behaviour*, section *Resets*.

``rst_n`` must also reset the cluster's side of the memory port: requests
outstanding when ``rst_n`` asserts, and those taken at the first three
``clk`` edges at which ``rst_n`` is low, are dropped, and no return may
follow.
Returns carry no tag, so a stale return would be taken as the next job's
data.

Memory port
-----------

The engine's throughput of one key a cycle (a block of 64 queries with a full
list in 16,909 cycles in the bench of synth-2 and synth-3, against 17,200)
assumes the memory side below.

We count the round trip of a request from the clock edge at which the memory
takes it (``greq_valid`` and ``greq_ready`` high) to the edge at which its
return is transferred (``rret_valid`` and ``rret_ready`` high). A return that
waits on ``rret_ready`` is the engine's delay, not the memory's, so the
memory's round trip is the one it gives while ``rret_ready`` is high.

===============================  =================================================
figure                           value
===============================  =================================================
request rate                     the memory takes one request a cycle
return rate                      one 1,024-bit row a cycle, in request order
requests outstanding             at most ``LEAD`` (128 after reset, 1 to 255)
return buffering needed          ``LEAD`` rows
round trip within 17,200 cycles  at most ``LEAD`` cycles with ``LEAD`` of 8 or
                                 more (16,918 cycles at exactly 128 with
                                 ``LEAD`` = 128, 17,098 at 8 with ``LEAD`` = 8);
                                 ``LEAD`` of 5 or less misses (17,219 cycles at
                                 5 with ``LEAD`` = 5), runs trip-1 and trip-2
round trip with no slowdown      at most ``LEAD`` - 6 cycles (16,909 cycles up
                                 to 122 with ``LEAD`` = 128, run trip-1)
``rret_ready`` after a transfer  reacts one cycle late, because the return is
                                 registered at the port (synth-2). It is low for
                                 two cycles after the last row of a segment and
                                 four after a block's query row, and for one
                                 cycle when it was high ahead of such a row and
                                 no row was transferred
===============================  =================================================

The block period against the round trip, with ``LEAD`` = 128, case
``workload`` and no stalls, from run trip-1 on the RTL of synth-3:

==========================  ======  ======  ======  ======  ======  ======  ======
round trip (cycles)         120     122     124     126     128     130     136
==========================  ======  ======  ======  ======  ======  ======  ======
block period (cycles)       16,909  16,909  16,911  16,914  16,918  16,922  16,940
==========================  ======  ======  ======  ======  ======  ======  ======

Above ``LEAD`` - 6 the block grows by one to three cycles for each cycle of
round trip. The gather holds a place in its request window from a request's
push, before the request reaches the port, until a cycle after its return is
transferred, so near ``LEAD`` the window rather than the memory paces the next
block's key and value requests. The data matched the reference model at every
round trip measured.

* A longer round trip is allowed and only slows the engine. ``LEAD`` is set
  over APB and can be raised to 255.
* The next block's key and value requests are issued when the current
  block's last query starts, up to ``LEAD`` ahead of the slots they land in.
  The bench's sustained run (``+test=workload``) uses a round trip of 121
  cycles with ``LEAD`` = 128, and its ``gaps`` run ends with a job at a round
  trip of exactly ``LEAD``, whose block period must stay within 17,200
  cycles.
* A return can wait on ``rret_ready`` while its landing slot is still being
  read, for at most the time that *Interface and behaviour* gives (gather
  port, 256 cycles at ``LANES`` = 16 and 511 at 8), but never on
  ``res_ready``. The result stream can be stalled for any time without
  blocking returns, so the memory may share a path with the result writer.

Register map
------------

The APB registers (``ID``, ``CTRL``, ``STATUS``, ``CHUNK_LEN``, ``NUM_VERT``,
``NUM_SLASH``, ``LEAD``, ``Q_BASE``, ``K_BASE``, ``V_BASE``), their reset
values and the error responses are specified in *Interface and behaviour*,
section *APB (pclk)*. The APB port decodes 12 address bits.

Test
----

``scan_en`` selects shift and must be 0 in functional operation. Shift is
timed at 10 ns on both clocks (mode ``shift``). The constraints leave
``scan_en`` free in that mode, so both of its values are timed, the clock
gates' test enables included.

=============  ========  ==========================================  =====
chains         clock     route                                       flops
=============  ========  ==========================================  =====
0 to 7         ``clk``   chain k of tiles 0 to 7, along the score      4,248
                         chain (8 x 531)
8, 11          ``clk``   the top's ``clk`` flops                     2,048
9, 10, 12-14   ``clk``   the top's ``clk`` flops                     2,049
15             ``pclk``  the top's ``pclk`` flops                      168
=============  ========  ==========================================  =====

Flop counts are per chain, traced from each ``scan_in`` pin to its
``scan_out`` pin in the route-5b global placement, where the chains are
stitched. The top holds 14,509 scan flops of its own (synth-2), nine fewer
than route-4. The tile chains are those of the released tile. The longest
chain sets 4,248 shift cycles. ``make check-scan-top`` shifts a pattern
through every chain of the routed netlist and passed in release-1 (160 s;
the tile's 30 s).

Power
-----

The supply pins are the top's M7 straps, ``VDD`` and ``VSS`` in pairs,
0.544 um wide and 0.128 um apart, every 10.8 um and running from 2.151 to
272.169 um, the full height of the core (``flow/pdn_vsa_top.tcl``). On the
route-5b floorplan that gives 51 full-height straps of each net, the first
pair at x 4.160 (``VSS``) and 4.832 um (``VDD``), and two short ones of each
net over the tile rows at x 279.184 (``VDD``) and 279.888 um (``VSS``). Inside
the macro the grid adds M5 and M6 straps every 5.4 um over the logic and M5
straps every 2.16 um over the SRAMs.

We assume that the cluster's M8 straps cross the M7 straps every 40 um, the
first 20 um above the macro's south edge, and feed the macro only at those
crossings: 361 ``VDD`` and 361 ``VSS`` points, seven on each full-height
strap and two on each short one, listed in sign-off's ``[power]`` table and
generated by ``scripts/power_sources.tcl`` from the route-5b grid. All drop
figures rest on that pitch. Three straps of each net cross the keep-out and
are fed at y = 260 um.

The static IR-drop limit of 2% per rail is shared as 1.5% for the top,
measured to the tile pins, and 0.5% inside the tiles. In release-1 the
top's analysis gives each tile instance the 11.23 mW of the tile's own
sign-off run (``macro_mw`` in ``[power]``), fed at the 361 points of each
net above:

=======  ========  ==========  ============  ===========
rail     limit     top         tile          sum
=======  ========  ==========  ============  ===========
VDD      2%        2.33%       0.29%         2.62%
VSS      2%        2.28%       0.26%         2.54%
=======  ========  ==========  ============  ===========

The top's worst point is the row-statistics SRAM ``u_rowstat_1`` (335.4,
158.2 um), which draws 7.84 mW through its M4 supply pins. The sums are
those of ``make check-ir``, which adds the two levels' worst drops.

Power of the sustained workload (bench ``+test=workload``, 133.2 us), at TT
and 0.7 V, from release-1's sign-off runs of both levels:

==============================  =========  ===================
part                            power      current per supply
==============================  =========  ===================
top, clock network              18.0 mW    25.8 mA
top, sequential cells           11.3 mW    16.1 mA
top, combinational cells        5.7 mW     8.2 mA
SRAMs, from their Liberty       53.7 mW    76.8 mA
SRAMs, the requirements' share  74.0 mW    105.7 mA
one tile                        11.2 mW    16.0 mA
eight tiles                     89.8 mW    128.3 mA
**sign-off's total**            252.6 mW   360.9 mA
==============================  =========  ===================

The same current enters at ``VDD`` and leaves at ``VSS``. For the drop
analysis the requirements give each 256x256 SRAM 6 mW and every other SRAM
2 mW, 74.0 mW in all, and sign-off's total (252.6 mW) adds that share to the
SRAMs' Liberty power. With the requirements' share alone for the SRAMs, the
engine draws 198.9 mW, or 284 mA per supply, about 0.8 mA per feed point,
and this is the figure for sizing the cluster's grid. Leakage at TT is
2.1 mW at the top, SRAMs included, and 0.07 mW per tile.

Keep-out
--------

The 30 x 30 um at the northeast corner (x 520.368 to 550.368 um, y 244.320
to 274.320 um in route-5b) is left to the cluster's droop monitor. It holds
no cell and no wire or via below M6, with a placement blockage and routing
blockages on M1 to M5. The route-5b global placement has no cell there.
``make check-keepout`` passed on the routed top of release-1. The LEF leaves
it open on M1 to M5 and on the device layers. M6 and M7 are still obstructed
there, and three ``VDD`` and three ``VSS`` straps cross it on M7.

Size
----

The requirements estimate about 240,000 placed cells for the engine (28,000
a tile and 16,000 for the top's own logic). The sign-off counts of
release-1, after routing, are:

==================  ===========  =============  ===========
level               logic cells  placed cells   estimate
==================  ===========  =============  ===========
tile, each          30,128       37,553         28,000
eight tiles         241,024      300,424        224,000
top, own            48,247       67,261         16,000
**engine**          289,271      367,685        240,000
==================  ===========  =============  ===========

Logic cells are sign-off's count without buffers and ties. The engine is
53% over the estimate in placed cells. The top's own logic is three times
its estimate, and the plan gives the reasons.

Open items
----------

Every sign-off miss stands in ``signoff/pending`` with its figure. The items
that concern the cluster are below, from release 1.0 (run release-1: a
clean ``make signoff`` of commit f23fcb4, with ``signoff run`` on both
levels and the project's own checks; record *Release 1.0* in ``runs/``).
The tile is signed off (SIGNOFF PASS); the top is not (SIGNOFF OPEN, FAIL
under ``signoff run --release``). Route-4's figures are in brackets.

====================================  ===============================================
item                                  figure (limit)
====================================  ===============================================
top routing                           87 router markers after 20 iterations
                                      (global-route overflow 402), 89 in sign-off's
                                      routing check [144,270]
top DRC and LVS                       DRC clean on the windows judged; 9 shorts
                                      between nets [9,860 and 519]
top setup, SS                         -131.6 ps on 228 endpoints (``func``), -30.6 ps
                                      at TT on one; ``shift`` no setup miss
                                      [-258.4 ps, -4.4 ns]
top hold, FF                          -73.5 ps on 3,797 endpoints [-234.1 ps]
clock through the hierarchy, SS       654.0 ps insertion, 171.5 ps skew (595 and
                                      100) [986.0, 455.2]
port registers from their mean, SS    44.2 ps (47 ps) [231 ps]
clock slew, TT                        116.9 ps on 203 pins (60) [291 ps]
slew, SS                              0.535 ns, 849 pins over (0.32 ns) [2.52 ns]
static IR drop, top                   2.33% VDD, 2.28% VSS (1.5%), each tile
                                      drawing 11.23 mW [tiles unloaded]
static IR drop through the hierarchy  2.62% VDD, 2.54% VSS (2%) [2.63%, 2.58%]
tile views against flat timing        setup over 10 ps on 0 / 7 / 10 of 4,459
                                      tile pins at SS / TT / FF, hold on 1,011 /
                                      473 / 3 (10 ps)
``pclk`` scan chain                   sign-off's crossing check passes [ended on
                                      a synchronizer's first stage]
signed-off run                        none
====================================  ===============================================
