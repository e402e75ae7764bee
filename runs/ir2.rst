IR-2: the register files spread over the band
==============================================

IR-1 traced the top's static drop (16.2 mV on ``VDD``, 15.9 mV on ``VSS``,
against 10.5 mV) to one column of the band where ``u_rowstat_0``,
``u_rowstat_1``, ``u_sel`` and ``u_keypos`` draw 25.7 mW between two rows of
feed points. In IR-2 we re-planned the band order and judged each order at
placement. Each order was run through the flow's floorplan, power grid and
placement stages (``make build/vsa_top/3_place.odb``, 4 threads) from
route-15's synthesis and tile, and OpenROAD's ``analyze_power_grid`` was run
on each placed database with the 361 feed points of each net that sign-off
uses. The current order went through the same scripts.

Orders
------

Bank ``b`` stays under tiles ``2b`` and ``2b+1`` in every order, so only the
middle of the band changes. A pair of columns faces a shared pin region,
and a single column faces a region on its west.

======  ====================================================================  ==========
order   band, west to east (``[ ]`` is a pair of facing columns)              pin region
======  ====================================================================  ==========
base    [V3 K3] [K0 V0] [Q COL] [DIAG RS0/RS1] [. SEL/KP] [K1 V1] [K2 V2]     20.28 um
v1      [V3 K3] [K0 V0] [RS0/RS1 Q] [COL DIAG] [. SEL/KP] [K1 V1] [K2 V2]     20.28 um
v2      [V3 K3] [K0 V0] [RS0 RS1] [Q COL] [DIAG SEL/KP] [K1 V1] [K2 V2]       19.09 um
v3      [V3 K3] [K0 V0] [Q COL] [RS0 RS1] [DIAG SEL/KP] [K1 V1] [K2 V2]       19.09 um
======  ====================================================================  ==========

* v1 keeps the row statistics stacked and moves them 170 um west of the
  256x32 pair, facing the query rows. The softmax then sits toward tile 7,
  whose chain output it takes, and the probe reduction between the two sum
  RAMs that it writes.
* v2 gives each row statistics file its own column, centred on the band, and
  faces the two across the softmax logic, west of the query rows. The
  diagonal sums face the 256x32 pair across the selection and merge logic.
* v3 is v2 with the row statistics pair between the column sums and the
  diagonal sums, beside the probe reduction that takes the softmax's
  contributions.

The orders were chosen from a screen on the floorplan and grid databases
with only the macros' power (worst drop, ``VDD`` / ``VSS``): base 14.8 /
14.6 mV, v1 14.1 / 14.2, v2 10.5 / 10.3, v3 10.8 / 10.5, the 256x32 pair
moved east of bank 1 14.2 / 14.0, and all four files in columns of their
own (15.4 um pin regions) 11.8 / 11.5 mV. A row statistics file draws
7.8 mW on 281 um2, nine times the density of a 256x256 RAM, so most of its
drop is its own, and moving the 256x32 pair away gains under 1 mV.

Power and calibration
---------------------

Every instance gets the power of route-15's sign-off table (the workload's
activity), each SRAM its Liberty power plus the requirements' share and
each tile 11.23 mW. That is exactly sign-off's drop analysis: 70,466
instances, 253.87 mW. The placed database holds no clock tree, hold buffers
or clock-gate copies, and its repair buffers have other names.

========  ==================  ======================
order     instances matched   sign-off power absent
========  ==================  ======================
base      59,984 of 69,045    10,482 names, 19.19 mW
v1        57,347 of 69,015    13,119 names, 19.53 mW
v2        57,514 of 68,857    12,952 names, 19.45 mW
v3        58,226 of 69,017    12,240 names, 19.38 mW
========  ==================  ======================

All 23 macros (15 SRAMs and 8 tiles) match in every order.

We give two figures. "Matched" leaves the absent power out. "Calibrated"
spreads it equally over the 14,569 flops (1.32 to 1.34 uW each), near which
the clock tree's leaves will stand. On the current order the calibrated
figures are within 0.2 mV of the routed ones:

=====================  ==============  ==============  ======================
grid, current order    matched         calibrated      routed
=====================  ==============  ==============  ======================
stock                  15.32 / 15.01   16.04 / 15.71   16.2 / 15.9 (sign-off)
IR-1's best            10.16 / 10.09   10.68 / 10.59   10.79 / 10.70 (IR-1)
=====================  ==============  ==============  ======================

Spreading the absent power in proportion to each cell's own power
(x 2.13) read about the same at the macros but 13.7 mV on ``VSS`` at a
cluster of softmax gates between the two files of v2 (``_66912_``, 210.7,
150.7 um) on the stock grid, against 9.0 mV matched. That cluster must be
checked again once the tree is built.

Results
-------

Worst drop in mV, ``VDD`` / ``VSS``. "Best grid" is IR-1's best variant
(M5 straps 0.408 um, M6 0.544 um, six more M7 pairs), with the added M7
pairs over the row statistics files of each order. In v3 the pair at
x = 279.6 um moved the short straps in the gap between tiles 1 and 2 off
their feed points (``PSM-0069`` on ``VDD``, as in IR-1), so there one pair
stands at 268.8 um and five from 290.4 um.

=====  ==========  ==============  ==============  =================================
order  grid        matched         calibrated      worst at
=====  ==========  ==============  ==============  =================================
base   stock       15.32 / 15.01   16.04 / 15.71   ``u_rowstat_1`` (335.4, 158.2)
base   best        10.16 / 10.09   10.68 / 10.59   ``u_rowstat_1`` (335.4, 158.2)
v1     stock       14.71 / 14.87   14.98 / 15.15   ``u_rowstat_1`` (192.9, 158.2)
v1     best        10.23 / 10.28   10.50 / 10.53   ``u_rowstat_1`` (192.9, 158.2)
v2     stock       10.92 / 10.81   11.25 / 11.25   ``u_rowstat_1`` (217.9, 137.2),
                                                   ``u_rowstat_0`` (190.5, 136.8)
v2     best         8.61 /  8.30    8.92 /  8.65   the same
v2     M6 only      9.41 /  9.14    9.75 /  9.90   ``u_rowstat_1``, ``_66912_``
v2     M5 and M7    9.94 /  9.88   10.25 / 10.27   ``u_rowstat_1``, ``u_rowstat_0``
v3     stock       11.10 / 10.83   11.39 / 11.15   ``u_rowstat_0`` (278.2, 137.2)
v3     best         8.95 /  8.56    9.22 /  8.84   ``u_rowstat_0`` (278.2, 137.2)
=====  ==========  ==============  ==============  =================================

No band order brings the stock grid under 10.5 mV: the best, v2, reads
11.25 mV calibrated on both nets. Read by layer at ``u_rowstat_1``
(calibrated, ``VDD``), 8.8 of its 11.25 mV still build up on the M7 strap
that crosses the file (base: 12.8 of 16.0 mV), because one M7 pair crosses
an 8.4 um file. v2 and v3 pass with IR-1's best grid, with 1.6 and 1.3 mV
to spare. v2 with only the wide M5 and the added M7 pairs passes by 0.2 mV.

Placement and routing cost
--------------------------

``make check-channels`` passed on every order (0 failed), and
``check-floorplan-top`` met all 19 items. ``make check-keepout`` passed for
cells, supply wires and pins, and failed on signal wires only because the
placed database has none. Global routing ran with the stage's layer
settings on the placed database, before the clock tree, so clock nets are
routed unbuffered and the overflow is an estimate.

=========================  ==========  ==========  ==========  ==========
figure                     base        v1          v2          v3
=========================  ==========  ==========  ==========  ==========
placer's final overflow    0.0998      0.0997      0.0995      0.0993
target density             0.6245      0.6249      0.6254      0.6259
setup WNS at placement     +2.6 ps     -35.0 ps    +2.3 ps     +2.8 ps
cells                      60,002      59,910      59,675      59,835
global-route overflow      155         389         560         373
of it on M6                78          263         339         148
with the best grid         962         not run     2,218       not run
floorplan to placement     690 s       886 s       849 s       787 s
=========================  ==========  ==========  ==========  ==========

v2 with the wide M5 and M7 pairs but the stock M6 overflowed by 656 (M6
399), and with only the wide M6 by 2,012. The wide M6 straps take the M6
tracks that cross the band east to west, and v2's overflow gathers around
bank 0 and the softmax (x 120 to 200 um) and around bank 1 (x 360 to
440 um). v1's miss is ``rret_data[589]`` into ``kbuf_wdata[589]_reg``, a
return port of bank 2, with ideal clocks.

What follows
------------

v2 (or v3) with IR-1's best grid is the first plan that meets 10.5 mV, but
it quadruples the estimated overflow, so it must be routed before it goes
into the flow. v2 with the wide M5 and the M7 pairs costs far less routing
and passes by only 0.2 mV. Neither the clock tree, detailed routing, DRC
nor sign-off's own drop analysis was run on any order, the figures rest on
sign-off's assumed feed points, and the M7 tracks that the added pairs take
over the tile rows were not counted again.
