Clock trees, routing and GDS (route-1)
======================================

The tile was taken from placement through the clock tree, global and
detailed routing, the ECO stage and GDS with the committed flow
(``make tile-views``, 8 threads), and its hand-off views were written from
its routed database, one corner per session. The top was built against
them from its floorplan on, and reached its clock tree and global routing. Timing figures are the flow's own, at SS for
setup and FF for hold, with the derates and uncertainty of sign-off.

Tile
----

The first clock tree put the ungated register tree 20 to 40 ps ahead of the
gated branches, so the ``chain_out_sum`` registers, which capture the chain
adder, sat 35 ps before the mean clock arrival that the port budgets count
from::

   Startpoint: chain_in_sum[0] (input port clocked by clk)
   Endpoint: chain_out_sum[30]_reg
   slack -40.1

The clock-tree stage now balances leaf nets after the tree is built. Each
leaf whose flops arrive more than 6 ps before the mean gets a buffer between
its driver and its flops, and the buffer's size is chosen by timing every
candidate (BUFx2 to BUFx12f, SLVT, LVT and RVT). A first version that always
used BUFx2 put 71 flops 60 to 70 ps past the mean, because a BUFx2 with
30 loads is slow.
The sized version left the flops between 275 and 330 ps (placement
estimate) with 63 and then 33 leaves delayed.

The chain hop was also given a new split. The tile constraints had kept
200 ps for the channel and the clock offset between tiles. The plan puts
the tiles' clock pins within 20 ps of each other, and each tile's budget
already carries the 5% derate on its own tree, so the channel now gets
150 ps and the adder 600 ps.

The tile then routed with no overflow and no router markers:

=========================  =========  ==========  ==========  ========
figure                     tree       global      detailed    final
=========================  =========  ==========  ==========  ========
setup WNS (ps)             -40.3      -29.4       -24.3       -24.3
setup TNS (ps)             -899.7     -300.3                  -291.8
hold buffers               3,064      53
cells                      37,396     37,465                  37,465
utilization                69.3%      69.3%                   69.3%
overflow                              0
router markers                                    0
=========================  =========  ==========  ==========  ========

The routed and final figures come from the extracted SPEF, the others from
placement or global-route estimates. Detailed routing took 28 minutes and
left 174,000 um of wire (M2 39,722, M3 55,835, M4 55,824, M5 10,494, M6
12,024 um) and 337,440 vias. The ECO stage only extracts and reports (see
below), so the final figures equal the routed ones.

The worst routed paths are:

* ``out_ready`` into the enable of ``u_out.u_beats_gate`` (-25.6 ps). The
  port has the 650 ps budget of a registered port, but it reaches the clock
  gate directly, whose clock arrives 130 ps early and whose setup time is
  69 ps. The port needs a budget of its own (about 550 ps).
* The ``chain_out_sum`` and ``chain_out_valid`` outputs (-21 ps). Their
  registers sit 10 ps past the mean for the chain adder, and the path
  through the QN inverter and the port buffer takes 165 ps against 161.

The whole sign-off run of the routed tile (``signoff run
signoff/vsa_tile.toml``, 63 minutes at 3 jobs) passed placement, grid,
routing, antennas, clocks (port registers within 20.1 ps of their mean
against 47 ps), power (11.4 mW over the workload), IR drop (0.44% on VDD,
0.30% on VSS, against 0.5%), DRC, LVS, equivalence, gate-level simulation,
crossings and coverage. It left three items open::

   fail output_setup/func/SS: -0.026582 ns, chain_out_sum[11]_reg/QN to chain_out_sum[11]; 26 of 86 endpoints miss
   fail setup/func/SS: -0.012055 ns, out_ready to u_out.u_beats_gate.u_icg/ENA; 10 of 8506 endpoints miss
   fail slew/func/FF: 22 pins over; worst _31749_/A 0.3407 ns (at most 0.32)

and the record of a signed-off run. The slew pins are the loads of one
BUFx10 with 76 loads, whose extracted wire is slower than the global-route
estimate that repair used.

The project's own checks on the routed tile (``make check-clocks
check-slvt check-util LEVEL=vsa_tile``):

========================  ============  ============
figure                    measured      limit
========================  ============  ============
clk insertion, SS         223.0 ps      350 ps
clk skew, SS              53.4 ps       80 ps
clk insertion, FF         142.9 ps      350 ps
clk skew, FF              38.7 ps       80 ps
SLVT share                2.9%          35%
core utilization          69.3%         60% (55 to 65)
scan shift, 8 chains      531 flops     pass
========================  ============  ============

The utilization misses. Placement left 63.3%, and 3,064 hold buffers
(mostly on scan inputs between leaf nets) and the clock tree added six
points.

ECO stage
---------

A repair round on the routed database did not run in this OpenROAD build.
With ``global_route -start_incremental`` repair stopped on RSZ-0074
(``found route to 1 pins, expected 2``) at the first rebuffered net. Without
it, setup repair crashed with signal 11 in ``grt::GlobalRouter::addDirtyNet``
at the first resize, and in a third attempt in
``GlobalRouter::getPinGridPositions`` from rebuffering. The stage therefore
extracts in a session of its own and writes the routed database unchanged.
The tile's misses above need constraint changes, not sizing, so nothing was
lost this time, but the stage has to be made to repair before the last
violations can be fixed by ECO.

Top
---

The top was floorplanned and placed against the routed tile's views and
met placement within 4 ps (WNS -4.0 ps, 77.4% of the core outside the
macros). The clock tree is where it breaks down.

The tree builder puts the tiles and the 141 clock gates on one macro tree
with three or four levels, and builds the ungated register tree with eight
or nine, because its 3,551 sinks spread over the 536 um die. The gated
branches are then padded to match. After the leaf balance the clock's
registers arrive between 344 and 860 ps (placement estimate at SS), with the
mean at 671 ps and the tiles' clock pins at 359 to 415 ps. ``make
check-clocks LEVEL=vsa_top`` gives::

   FAIL  clk insertion through the hierarchy at ss: 818.8 ps at u_band.g_stream[0].swap_high_reg/CLK, 14373 sinks (limit 595 ps)
   FAIL  clk skew through the hierarchy at ss: 287.0 ps, earliest 531.9 ps at u_tile_7/clk (limit 100 ps)
   PASS  clk insertion through the hierarchy at ff: 581.0 ps at u_band.g_stream[0].swap_high_reg/CLK, 14373 sinks (limit 595 ps)
   FAIL  clk skew through the hierarchy at ff: 218.5 ps, earliest 362.5 ps at u_tile_0/clk (limit 100 ps)

The clock gates sit near the root, and the worst setup path is a
port that feeds one directly::

   Startpoint: rret_valid (input port clocked by clk)
   Endpoint: u_gather.u_land_gate.u_icg (clock gating check)
   clock network delay 682.1 (launch reference), 281.6 (gate)
   slack -194.9

Hold could not be repaired on this tree. The SRAM clock pins, hung on the
nearest leaf of the register tree, arrive about 100 ps after the registers
that write them (at FF, 406 ps at ``reduce_col_wdata`` against 524 ps at
``u_colsum``), and scan chains cross branches that differ by up to 150 ps.
In a trial run of the same database, hold repair inserted 18,421 buffers,
still ended at -107 ps, and took setup to -514 ps through chains of hold
buffers with 18 fF loads. The top's clock-tree and global-route scripts
therefore leave hold unrepaired, and the misses stay listed.

Global routing of the top overflowed with the tile's layer adjustments
(0.45, 0.35, 0.15) and with lower ones (0.3, 0.25, 0.1). Most of the band's
51,000 cells sit in the centre of the band around the three small macros
and in the 7 to 10 um channels, and each of the router's extra iterations
took about a minute.
With ``-allow_congestion`` the router goes on past the overflow, but after
an hour it was still in its second round of extra iterations, so route-1
of the top ends at the clock tree in this record and the top has no routed
database, GDS or sign-off run yet.

The top needs, in this order: a clock structure of its own (a trunk along
the band to the tiles and the SRAM columns, clock gates moved down to their
leaves, SRAM clock pins on the leaf of their data registers), registered
``rret_valid`` at the gather unit's clock gate, and more room for the band
logic, whose 51,000 cells are three times the estimate.

=========================  =========  ==========
figure (top)               place      tree
=========================  =========  ==========
setup WNS (ps)             -4.0       -194.9
setup TNS (ps)             -6.7       -321.9
clk registers (ps)                    344 to 860
hold buffers                          0
utilization                77.4%      78.1%
=========================  =========  ==========
