Route-15: hold repaired on the final global routes
==================================================

Route-15 is commit 8e55a55's flow from the global-route stage on, over
route-13's synthesis, floorplan and placement and the clock stage of
commit b52a181 (run hb-off: enable trees and gate reach, the kit's hold
buffers barred), in a clone of its own with ``THREADS=12`` (global route,
final stage, views) and ``THREADS=10`` (detailed route). The clock stage
had been run by the hb-off trial from a checkout whose clock script differs
from b52a181's in comments only, and the global-route stage's final
session was run outside make from the committed script with its first
pass taken from the run before (the same first-pass code); make's keys
were brought up to date by hand for both.

The global-route stage
----------------------

Route-14's global routes read hold -61.7 ps on 2,447 endpoints although
the clock stage had repaired hold on the placement estimate. Three trials
on hb-off's tree (same clone, 12 threads) led to the stage's new hold
repair:

* grt-7 gave the first pass resistance-aware layer assignment, as the final
  pass already had. In route-14 the first pass had read the registers'
  clock at 580 to 708 ps and the final routes at 513 to 621 ps, so the tile
  balance had been made on arrivals about 70 ps late and the tiles' flops
  came about 50 ps after the registers, which is the hold that the tiles'
  operand inputs lacked. With it the first pass read 506 to 599 ps, the
  balance added two buffers at the registers' root, and the final routes
  read setup -10.4 ps on 5 endpoints and hold -54.6 ps on 1,257 (overflow
  796). Its hold repair, the first attempt of hold-3, stopped after 13
  buffers.
* hold-3 repaired hold in the second session on the first pass's routes.
  The resizer routed each new buffer's nets with the live global router
  (a stack of the process: ``RepairHold::makeHoldDelay`` under
  ``GlobalRouter::updateDirtyRoutes``); it was stopped after 37 minutes and
  about 5,300 buffers. Its first attempt (in grt-7) had stopped at once on
  ``DPL-0036``, two buffers at the result slices' scan inputs finding no
  site inside a result region, so the regions are now dropped first.
* hold-4 made the same repair on placement estimates: 1,821 buffers and
  +5.0 ps there, but the final routes read hold -34.1 ps on 748 endpoints
  and setup -45.7 ps on 41, because the final routes move the tree's
  arrivals as well.

The stage now repairs hold after the final route, on its parasitics, at
SS and FF with ``scan_en`` free, and legalizes and reroutes the new buffers
with every other cell locked::

   hold before repair on the final routes: -58.6 ps, 659 endpoints (scan_en free)
   [INFO RSZ-0046] Found 1816 endpoints with hold violations.
   hold after repair on the final routes: -3.2 ps, 2 endpoints; setup -59.8 ps, 65 endpoints; 2127 cells added
   clock leaf slew on the final routes: worst 55.4 ps at SS, 2 leaf nets over 55.0 ps; 1349 port registers, mean 597.4 ps, farthest 48.1 ps from it at res_data[107]_reg/CLK
   tile clock balance on the final routes: tile pins 375.4 to 387.2 ps, registers 563.2 to 651.0 ps (SS); setup -59.8 ps (65 endpoints), hold -3.2 ps (2 endpoints)

The repair took about 27 minutes. The overflow was 480 on the first pass
(hb-off: 487) and 439 on the final route before the repair (route-14:
1,962 and 2,135). The setup misses on these routes are the return data
into its port registers (-53.1 ps, 16 endpoints), tile 3's outputs into the
result assembly's gate enables (-58.3 ps) and ``cfg_n`` into the band's
unit limit (-50.4 ps).

Detailed routing and ECO
------------------------

The detailed router ran its 21 iterations in 79 minutes at 10 threads::

   iteration   0      1     2     3     4    5    6    7    8    9    10   11   12   13   14   15   16   17   18   19   20
   markers     35499  7535  6506  1505  740  645  587  519  508  442  305  263  227  208  197  183  183  209  120  107  95

The ECO stage read setup -112.7 ps on 186 endpoints and hold -23.1 ps on
771 on the extracted routes (both corners in one session), swapped 886
cells' threshold voltage (SLVT 6.3%) and ended at setup -27.4 ps on 9
endpoints and hold -23.1 ps on 669, slew 367 pins.

Sign-off
--------

The tile's sign-off report of route-14's clone (commit 614e14c, release-1's
tile, whose inputs have not changed) was copied into route-15's build
folder. Then ``signoff run signoff/vsa_top.toml -j 8`` ended::

   SIGNOFF FAIL vsa_top (not signed off): 22 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``drc`` failed only because its pending row had nothing left under it (the
deck's 314 windows are clean), and the row was removed after the run. The
record item fails where route-15 differs from release-1 by more than 2%
(cell area 10,635 against 10,318 um2, setup -27.4 against -131.6 ps, hold
-16.8 against -73.5 ps). Against route-14:

==============================  ===========================================  ===========================================
item                            route-14                                     route-15
==============================  ===========================================  ===========================================
setup, SS                       -22.0 ps, 2 endpoints; output setup -3.1     -27.4 ps, 23 (``u_tile_3/out_valid`` to a
                                ps on 2                                      result slice's gate enable); outputs met
hold, SS / TT / FF              -60.7 (79) / -53.3 (712) / -60.2 (2,234)     -7.9 (4) / -7.2 (7) / -16.8 (574)
slew over 0.32 ns, SS/TT/FF     366 / 167 / 180 pins                         335 / 109 / 138 pins
port registers from the mean    77.3 / 71.7 / 69.4 ps (limit 47.05)          74.4 / 68.8 / 66.2 ps (92 / 92 / 90 over)
router markers                  270 (routing: 4 of 19 pass)                  95 (routing: 4 of 15 pass)
drc                             9 markers at tile 7's west edge              pass
LVS shorts                      1                                            1 (``chain_sum[395]``, tile 7's west edge)
IR drop, VDD / VSS              2.31% / 2.27%                                2.32% / 2.27%
top power                       253.82 mW                                    253.87 mW
==============================  ===========================================  ===========================================

The hold misses left at FF are short scan and operand paths (the worst a
softmax line register into a band value register's scan input) that the
repair on the global routes read as met. All of sign-off's routing misses
(14 shorts and cut-spacing misses) lie at tile 7's west edge, x = 41.6 to
44.1 um and y = 61.6 to 67.7 um, on return-data and chain nets against the
tile's obstruction and the straps, where the final global route still
overflowed (the picture below), and the LVS short is there too.

The project's own checks: clock insertion / skew through the hierarchy
688.2 / 152.8 ps at SS (route-14 655.6 / 161.3), 555.1 / 131.4 ps at TT and
484.8 / 121.0 ps at FF (``make check-flat`` and ``make check-clocks``). The
tile views against flat timing: setup over 10 ps on 5 / 8 / 8 of 4,459
pins, hold on 1,009 / 607 / 16 (worst +21.7 ps at ``u_tile_2/scan_out[5]``).
``make check-ir``: 2.61% and 2.52%. Utilization, channels, keep-out, the
tile's own clock, SLVT (6.3% at the top) and ``make check-scan-top`` (16
chains, 14,569 flops) passed. The RTL checks were not run again (the RTL
is route-13's).

.. image:: vsa_top_route15.png

Route-15's routed top (``scripts/layout_image.py`` on ``6_final.def``, drawn
by the final stage).

.. image:: vsa_top_route15_congestion.png

Route-15's final global-route overflow by bins of 5.4 um (533 in 83 bins in
the congestion report, which the stage writes before its hold repair),
drawn by ``scripts/congestion_image.py`` over the tree's DEF.

ECO with buffers on route-14 (eco-4)
------------------------------------

Buffering on the routed database was tried again on route-14's routed
database, outside the flow (scripts not in the
repository, 4 threads). One session read the extracted parasitics, took
out the fillers, opened incremental global routing, ran ``repair_design``,
sizing-only setup repair and hold repair (5% buffer cap), legalized the
new cells with every other cell locked, destroyed the wires of each changed
net and closed the incremental route. A second session ran the detailed
router, which routed only the 8,009 nets without wires. A first attempt
was stopped after iteration 0 (16 minutes, 21,894 markers) to bound its
iterations; the second stopped near the end of iteration 2 on
``DRT-1231`` at a scan enable pin of a net that the ECO had not touched.
With that net's wire destroyed too, the third ran to its end (iterations 0
to 5, 49 minutes)::

   iteration   0      1     2     3    4    5
   markers     21898  2663  2218  942  646  540

The repair inserted 99 slew buffers and 3,877 hold buffers (``RSZ-0060``,
cap reached). Extracted in fresh sessions, one corner each:

======================  ====================  ======================
figure                  route-14, swaps only  eco-4
======================  ====================  ======================
setup, SS               -29.0 ps, 2           -1,471.7 ps, 157
hold, FF                -60.2 ps, 2,072       -41.5 ps, 830
hold, SS                -51.0 ps, 60          -14.1 ps, 26
slew, SS                366 pins              388 pins
capacitance             0 pins                26 pins
router markers          270                   540
======================  ====================  ======================

The rerouted nets came back about ten times their former capacitance (net
``_12701_`` from 0.01 to 0.12 pF), and one stage after a new repeater took
1,675 ps. The likely cause, not checked, is that the wires were destroyed
before the incremental global route, so the global router still counted
them as used and detoured the new routes. The stage therefore still only
swaps threshold voltages. The same work showed that a session with both
corners loaded read setup -77.3 ps on 25 endpoints where SS alone read
-29.0 ps on 2.

Correlation of the global-route parasitics (corr-1)
---------------------------------------------------

Route-14's routed netlist, extracted (``5_2_route.spef``), against the same
netlist on its global routes, read by a short script outside the flow (not
in the repository) with the kit's layer values scaled on M2 to
M7 (every twentieth data pin and every tenth clock pin, SS):

=========  ======================  =====================  =================
scale      clock pins, extracted   data pins, extracted   setup WNS / TNS
           minus estimate          minus estimate
=========  ======================  =====================  =================
1.00       +43.1 ps (sd 11.1)      +48.1 ps (sd 25.6)     -63.4 / -1,334
1.10       +14.1 ps (sd 7.6)       +4.0 ps (sd 20.1)      -105.9 / -15,891
1.15       -0.6 ps (sd 6.0)        -18.5 ps (sd 21.2)     -129.8 / -34,086
1.20       -15.7 ps (sd 4.8)       -41.6 ps (sd 24.8)     -156.5 / -64,010
extracted                                                 -155.7 / -12,765
=========  ======================  =====================  =================

The kit's values thus read this design's clock about 8% early. On route-14's
extracted netlist the port registers spread from 551.1 to 678.5 ps around
a mean of 604.5 ps, against 518.1 to 607.8 ps around 556.4 ps on its global
routes: the balance made on the global routes sees about two thirds of the
lateness that sign-off reads at the north-west corner.

Correlated parasitics and the port registers (grt-8, grt-9)
------------------------------------------------------------

grt-8 ran the global-route stage of route-15 with M2 to M7 scaled by 1.15
(a clone of its own, 4 threads). Its first pass read the registers at 546
to 682 ps and balanced the tiles with no root buffer; its port registers
went from 559.9 to 677.1 ps (mean 600.7) to 577.4 to 699.6 ps (mean
615.5): all 40 trial buffers for the late drivers were taken out, and 105
delay buffers went to early ones. The setup repair ended at -49.2 ps on
187 endpoints (route-15: +0.8 ps), and hold on the final routes read
-105.9 ps on 2,349 endpoints (route-15: -58.6 ps on 659). Its hold repair
had run for 95 minutes when it was stopped. grt-9 repeated its
first pass with delay buffers ahead of any trial buffer whose registers
came too early, instead of taking it out; no trial buffer qualified, since
none brought its registers earlier. The lateness at the north-west corner
is that of the tree's topology: the root stands at the die's centre
(``clkbuf_0`` at 275, 181 um) and the clock pin on the west edge (2, 137
um), so the west column's registers are reached through about 270 um of
trunk and back. Neither change was committed.

Read by a short script outside the flow on route-15's final global routes
with the scaled values, the latest
port registers arrive at about 700 ps against a mean of 590.8 ps: the
result assembly's output registers at the north edge (x = 23 to 37 um,
y = 268 um). Their clock leaves the level-6 buffer
``clkbuf_6_20__f_clock_port_net`` at (45, 190) um, which also drives leaves
at the band's edge, and takes 65 ps along 78 um to BUFx8 leaf buffers at
the north edge, 56 ps through those (up to 13 gate copies each) and 44 ps
through ICGx3 copies (up to 9 flops each). The south-west output registers
(y = 80 um) come about 85 ps after the mean the same way.

Causes and next steps
---------------------

Hold is nearly closed at SS and TT and down from 2,234 to 574 endpoints
at FF, and the routing and DRC misses have shrunk to one corner of tile 7.
Setup, slew, the port registers and the clock through the hierarchy moved
little. Three causes stand out:

* The global-route stage works on parasitics that read the clock about 8%
  early (corr-1), so its tile balance, port-register balance and hold
  repair all aim at arrivals that sign-off does not see. Scaling the
  estimate (grt-8) makes the hold repair too slow to run with the live
  router, so the repair needs a faster way on correlated parasitics.
* The west column's output registers hang on level-6 buffers that sit
  78 um from them, behind small leaf buffers and gate copies. Splitting
  them onto buffers of their own at the north and south edges, fed from
  level 5, and sizing their leaves and gates up would bring them in (port
  registers, flat skew). Not tried.
* Tile 7's north-west corner collects the chain hop from tile 3, the
  return bits and the result bits, and the final global route overflows
  there in every run since route-13.
