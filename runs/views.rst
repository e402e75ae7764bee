Tile views against flat timing (views-1)
========================================

``make check-flat`` on route-4 compares the tile's Liberty views with flat
timing of the routed hierarchy, pin by pin. The views read setup better than
flat timing on nearly every tile input (SS, func)::

   FAIL  vsa_tile view against flat setup at ss in func: 4187 of 4475 pins over 10 ps, u_tile_0/VDD has a path in one view only (limit 10 ps)
   FAIL  vsa_tile view against flat hold at ss in func: 2294 of 4475 pins over 10 ps, u_tile_0/VDD has a path in one view only (limit 10 ps)

We regenerated the views from the route-4 tile database (one session a
corner) and reran the comparison against the route-4 top, both read from the
route-4 build. The top was not rebuilt.

Cause
-----

We traced pins with ``report_checks -through`` in a flat and an abstract
session at SS. Three faults in the views and one in the comparison account
for the differences.

* ``write_timing_model`` sets the SDC's derates aside while it measures, so
  the 5% OCV of the views SDC never reached the arcs, although its comment
  said so. The top's cell derates do reach the clock-to-output arcs, which
  are cell delays, but never a setup or hold arc. An input's margin lacked
  the late derate on its data path and the early one on the tile's clock
  tree: 16 ps at ``u_tile_1/opnd_held_data[41]`` (-74.4 against -58.4 ps).
* Every input was measured with an ideal edge, and the checks were scalars.
  The route-4 top delivers up to 1,250 ps of slew at a tile pin
  (``place21465`` drives 411 ps of wire to ``u_tile_1/opnd_held_data[41]``),
  and the tile's first hold buffer then takes 196 ps. The flat slack there
  was -108.3 ps and the view's +91.5 ps. The top's wiring is at fault, but
  the view must still follow it.
* The clock port had an ideal edge too, where the top's tree leaves 17 to
  25 ps. That moved every input by about 3 ps.
* In the flat session, a pin's slack took its required time from the path
  with the most reconvergence credit, which may be one launched inside the
  tile. The flat reference read ``u_tile_2/out_ready`` at 321.8 ps of hold
  slack while its worst path had 236.0 ps. This made the gate inputs
  (``out_ready``, ``pv_valid``, ``norm_valid``) look 75 ps off.

The views SDC had no driving cell, so the clock port's driving cell was not a
cause. The check's summary line named ``u_tile_0/VDD`` instead of the worst
pin, because the view's supply pins are absent from the netlist.

Fix
---

* ``flow/views.tcl`` keeps ``write_timing_model`` for the pins, capacitances
  and clock-to-output arcs. It then sets an input delay of 0 on every input,
  keeps the derates on, and reads each input's setup and hold slack at eight
  transitions from 5 to 1,280 ps. The margins replace the scalar checks as
  tables on the constrained pin's transition (1,916 constraints at each
  corner).
* ``constraints/vsa_tile_views.sdc`` gives the clock port a 20 ps transition
  and says where the derates go.
* ``scripts/flat_timing.tcl`` reads the pin slacks of both views with
  reconvergence pessimism removal off. On a boundary path the credit lies in
  the top's tree, which both views share. A pin without a path in either view
  no longer fails.

Results
-------

Pins over 10 ps, median difference (view minus flat) and worst, in func mode
over 4,459 signal pins. The route-4 lines counted the 16 supply pins too.
Shift mode gives the same figures within one pin.

======  =====  ===========================  ===========================
corner  check  route-4                      views-1
======  =====  ===========================  ===========================
SS      setup  4,171, +36.6 ps, +199.8 ps   5, +1.2 ps, +12.7 ps
SS      hold   2,277, +0.7 ps, -176.2 ps    1,005, +0.6 ps, +19.7 ps
TT      setup  4,171, +25.2 ps, +152.0 ps   10, +1.4 ps, +16.2 ps
TT      hold   1,290, +0.8 ps, -138.6 ps    384, -0.3 ps, +13.6 ps
FF      setup  4,175, +18.2 ps, +122.0 ps   19, +1.3 ps, +16.8 ps
FF      hold   961, +1.9 ps, -96.3 ps       6, -0.5 ps, +10.4 ps
======  =====  ===========================  ===========================

::

   FAIL  vsa_tile view against flat setup at ss in func: 5 of 4459 pins over 10 ps, worst +12.7 ps at u_tile_0/out_data[0] (limit 10 ps)
   FAIL  vsa_tile view against flat hold at ss in func: 1005 of 4459 pins over 10 ps, worst +19.7 ps at u_tile_1/scan_out[5] (limit 10 ps)
   FAIL  vsa_tile view against flat setup at tt in func: 10 of 4459 pins over 10 ps, worst +16.2 ps at u_tile_1/out_data[27] (limit 10 ps)
   FAIL  vsa_tile view against flat hold at tt in func: 384 of 4459 pins over 10 ps, worst +13.6 ps at u_tile_7/scan_out[5] (limit 10 ps)
   FAIL  vsa_tile view against flat setup at ff in func: 19 of 4459 pins over 10 ps, worst +16.8 ps at u_tile_5/out_data[27] (limit 10 ps)
   FAIL  vsa_tile view against flat hold at ff in func: 6 of 4459 pins over 10 ps, worst +10.4 ps at u_tile_1/out_valid (limit 10 ps)

With the views fix alone and the old comparison, SS read 47 pins over in
setup and 910 in hold. Every input that the top drives from its own
registers is now within 3.2 ps in setup and hold at SS. The pins still over
are the tile's outputs and the inputs that another tile's output drives
(``chain_in``, ``scan_in``).

Still open
----------

* Hold on paths launched inside the tile: the ``chain_out``, ``out_data``,
  ``out_valid`` and ``scan_out`` pins read hold up to 20 ps better in the
  view at SS, 14 ps at TT and 10 ps at FF. A Liberty arc holds one clock-to-output delay
  for each edge, and ``write_timing_model`` writes the late one. Flat timing
  takes the early path, whose underated delay is about 5% shorter because
  the timer uses the smaller pin capacitances and slews there. The error is
  optimistic for hold at the top. Separate early and late views for each
  corner (``read_liberty -min`` and ``-max``) would carry both, but the flow
  and the sign-off configuration read one file a corner. Writing the early
  delay instead would move the same error into setup.
* Setup on a few outputs (``out_data``, ``chain_out_sum[1]``) stays up to
  16 ps optimistic. The tile's output buffer drives its own wire and the
  top's net in flat timing, while the view's table sees only the top's load
  behind a lumped pin (14.7 against 9.9 ps of wire at
  ``u_tile_3/out_data[3]``).
* ``make check-flat-fault`` still fails the SS view with one arc slowed by
  20 ps: "the slowed view fails setup on out_data[3] of all 8 tiles, the
  view as written on none".
* No sign-off run of the top was made with the new views.

Released views
--------------

``make tile-views`` rebuilt the released views from the route-2 tile with
this generation (8 threads). Routes 5b and 5c of the top read these files.
Two rebuilds gave the same LEF and Liberty (checksums compared); the GDS
copy differs between builds.

============================  ==================================================================
file                          SHA-256
============================  ==================================================================
``vsa_tile.lef``              86bd96c4d4bd6a70cdc68e53c295f2b8b52b215aa8e85fe063bdcb7cffce113c
``vsa_tile_ss.lib``           dcbded1fa396cfe46ddbffdaa0bcad1fb2c23d11fe4428bcbc00fd97508cfd53
``vsa_tile_tt.lib``           9d67af76b669edde713eb187f57302f94033a7c363b7172e862d0a90602df52f
``vsa_tile_ff.lib``           aa01573c8fc765e6d3badec8b54cf9955ad146cca241b123008acd78ff1802ff
============================  ==================================================================
