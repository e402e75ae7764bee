IR-1: where the top's drop builds up
====================================

Route-14's sign-off reads a static drop of 16.2 mV (2.31%) on ``VDD`` and
15.9 mV (2.27%) on ``VSS`` at ``u_rowstat_1.u_macro``, against the top's
share of 10.5 mV (1.5%). IR-1 is a study on route-14's routed database, not
a run of the flow: the signal wires were taken out of a copy, the grid was
rebuilt on it with changed copies of ``flow/pdn_vsa_top.tcl``, and
OpenROAD's ``analyze_power_grid`` was run on each copy (3 threads). Every
run fed each net only at the 361 points of the integration notes, and gave
every instance the power of route-14's sign-off run (the workload's
activity, 11.23 mW per tile, each SRAM at its Liberty power plus the
requirements' share). The study's scripts read that power from the
sign-off run's own folder and are not in the repository.

Baseline
--------

The unchanged grid, rebuilt on the copy, gave the sign-off figures::

   Worstcase IR drop: 1.62e-02 V   Percentage drop  : 2.31 %   (VDD)
   Worstcase IR drop: 1.59e-02 V   Percentage drop  : 2.27 %   (VSS)

with the band's standard cells at 12.7 mV (``VDD``) and 11.9 mV (``VSS``)
and the tile pins at 8.6 mV at most.

Cause
-----

Read from the solver's node voltages layer by layer, within 6 um of
``u_rowstat_1``:

=======  ======  ======  ======  =======
net      M7      M6      M5      M4 pins
=======  ======  ======  ======  =======
VDD      13.06   14.94   15.97   16.20
VSS      13.22   14.70   15.69   15.87
=======  ======  ======  ======  =======

So 13 of the 16.2 mV build up along the M7 straps between two feed points.
The strap at x = 339.6 um reads 1.4 mV beside the feed point at y = 140 um
and 13.1 mV halfway to the next one. Only the straps from x = 318 to 383 um
are hot (5 to 13 mV halfway), every other strap stays at 2 to 4 mV. That
40 um column holds ``u_rowstat_0``, ``u_rowstat_1``, ``u_sel`` and
``u_keypos`` with about 25.7 mW, so each of its feed points carries about
twice the average current. The M7 straps are already at the widest width
that the kit's width table allows (0.544 um), which is why the denser M5
straps over the SRAMs (route-7) changed nothing there. A second spot, on
``VDD`` only, is a row end beside ``u_colsum`` (10.9 mV at
``clkbuf_6_26``), 5.2 mV of it in the M2 rail from the last via stack.

Variants
--------

Worst drop in mV; the tracks are those that a supply shape takes from
signal routing (a 32 nm wire within 72 nm of it).

=====================================  =======  =======  ===================  ==============
grid                                   VDD      VSS      M7 tracks lost,      M6 tracks lost
                                                         band / tile row      across band
=====================================  =======  =======  ===================  ==============
route-14                               16.20    15.87    1,109 / 1,131        199
M6 straps 0.544 um                     13.24    13.06    same                 338
M5 straps 0.408 um                     15.06    14.80    same                 same
6 M7 pairs added over the hot column   13.65    13.47    1,239 / 1,261        same
all three                              10.79    10.70    1,239 / 1,261        338
=====================================  =======  =======  ===================  ==============

An added M7 pair in every pitch failed on ``VDD`` (``PSM-0069``, it moved
the short straps at x = 279.2 um off four feed points) and read 13.41 mV on
``VSS``. A strap built right beside an existing one was dropped by pdngen
without a message, so a doubled strap was not tried.

What follows
------------

No grid change brought the drop under 10.5 mV. The best one (all three,
10.79 mV) misses by 0.3 mV and takes 130 more M7 tracks over each tile row,
where the return and result bits cross, and 139 more M6 tracks across the
band, where route-14 overflowed, so it was not put into the flow. The cause
is the floorplan: four register files with a quarter of the band's power
stand in one column between two rows of feed points. Spreading them over
the band's columns is the fix that the study points to; it changes the
floorplan and was not tried. Neither DRC nor routing was checked on any
variant.
