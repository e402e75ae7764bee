Early clock-to-output in the tile views (views-2)
=================================================

The tile's Liberty views carry one clock-to-output arc for each registered
output. ``make check-flat`` compares every tile pin's worst setup and hold
slack in the top timed with these views against flat timing of route-16's
top (the tile's netlist and SPEF linked into all eight instances), with a
tolerance of 10 ps. With the views of views-1 it failed on hold at every
corner (func mode; shift mode gives the same counts)::

   FAIL  vsa_tile view against flat hold at ss in func: 1007 of 4459 pins over 10 ps, worst +21.6 ps at u_tile_2/scan_out[5] (limit 10 ps)
   FAIL  vsa_tile view against flat hold at tt in func: 625 of 4459 pins over 10 ps, worst +14.2 ps at u_tile_2/scan_out[5] (limit 10 ps)
   FAIL  vsa_tile view against flat hold at ff in func: 16 of 4459 pins over 10 ps, worst +10.6 ps at u_tile_7/out_valid (limit 10 ps)

Every pin over was on a path launched inside the tile: the ``out_*``,
``chain_out_*`` and ``scan_out`` pins, and the ``chain_in_*`` and
``scan_in`` pins that another tile's outputs drive.

Cause
-----

We timed route-16's top in both views at each corner and read the arrival
at the first top load of every tile output, counted from the tile's clock
pin, once with the SDC's derates and once without. Medians over the
outputs that reach the top's own cells (``chain_out`` only from
``u_tile_7``), in ps:

======  ==================  ==========  ==========  =====  ============================
corner  group               flat early  flat late   ratio  view minus flat, early (on)
======  ==================  ==========  ==========  =====  ============================
SS      ``out_data``        378.0       405.4       0.933  +16.6
SS      ``scan_out``        348.2       363.8       0.949  +16.0
SS      ``chain_out_sum``   346.9       363.8       0.955  +13.5
TT      ``out_data``        282.9       297.8       0.950  +11.1
TT      ``scan_out``        262.7       273.3       0.954  +11.2
FF      ``out_data``        229.3       239.7       0.957  +8.1
FF      ``scan_out``        216.7       224.8       0.958  +8.7
======  ==================  ==========  ==========  =====  ============================

The flat early and late columns are underated. The view's late delay
matches the flat one (group medians within 3.4 ps), so setup agrees apart
from a few outputs that are discussed below. Its early delay is the late
one derated by 0.95, while flat timing derates a delay that is already 4 to
7% shorter at SS. The early path is shorter without any derate because the
kit's Liberty gives every input pin a capacitance range
(``BUFx16f_ASAP7_75t_SL/A``: 1.74 to 2.34 fF at SS), and the timer takes
its low end on early paths. Every stage of the tile's clock tree and output
path is then faster. In a flat report the launch side of a hold path reads
2.6 fF on the ``clk`` port's net where the capture side reads 3.4 fF.
``write_timing_model`` writes only the late delay.

Fix
---

Sign-off reads one Liberty file for each corner, so the early delay has to
fit in that file or in the top's SDC. We tried four ways on a two-pin test
cell in ``sta`` 3.1.0 and OpenROAD 26Q2:

* An ``ocv_derate`` group in the library (as the default and named by the
  cell) is read and not applied: the early arrival stayed at the table's
  value.
* Two identical ``timing()`` groups on the same pins are merged, and the
  second group's tables are lost.
* Two groups that differ only in ``sdf_cond`` are both kept. The timer takes
  the later for late paths and the earlier for early paths.
* ``set_timing_derate -early -cell_delay`` on the tile's lib cell is
  applied. It would change ``constraints/vsa_top.sdc``, which the released
  SDC's recorder would then have to follow, and one factor a corner cannot
  follow a lead that ranges from 2.2 to 5.8% of the delay over the pins and
  loads.

``flow/views.tcl`` now writes each rising-edge arc twice in the tile's
views. The first copy is ``write_timing_model``'s. The second carries
``sdf_cond : "early"`` and tables lowered by the early lead, which is
measured in the tile's own session with the derates off: an output delay of
0 and each load of the table on every output, the late arrival from the
setup slack and the early one from the hold slack, and the transitions from
the ports' minimum and maximum slews. Each corner's log reads::

   views: ss clock-to-output, 86 arcs with an early copy, 0 without; early lead 2.2% to 5.8% of the late delay
   views: tt clock-to-output, 86 arcs with an early copy, 0 without; early lead 2.2% to 5.3% of the late delay
   views: ff clock-to-output, 86 arcs with an early copy, 0 without; early lead 2.1% to 4.9% of the late delay

The first copy, the input checks and the LEF are byte for byte those of
views-1. The top's SDC is unchanged.

Results
-------

``make tile-views`` (one session a corner, 4 threads) from the route-2 tile
database, then ``make check-flat`` with ``FLAT_THREADS=4`` against
route-16's top. The flat references were taken as current and not rerun.
Tile pins over 10 ps of 4,459 in func mode, and the worst difference (view
minus flat):

======  =====  ==============================  ==============================
corner  check  views-1                         views-2
======  =====  ==============================  ==============================
SS      setup  5, +11.1 ps                     5, +11.1 ps
SS      hold   1,007, +21.6 ps                 1, -10.8 ps
TT      setup  7, +12.5 ps                     7, +12.5 ps
TT      hold   625, +14.2 ps                   2, -10.7 ps
FF      setup  9, +12.8 ps                     9, +12.8 ps
FF      hold   16, +10.6 ps                    2, -11.0 ps
======  =====  ==============================  ==============================

::

   FAIL  vsa_tile view against flat hold at ss in func: 1 of 4459 pins over 10 ps, worst -10.8 ps at u_tile_6/out_data[3] (limit 10 ps)
   FAIL  vsa_tile view against flat hold at tt in func: 2 of 4459 pins over 10 ps, worst -10.7 ps at u_tile_6/out_data[3] (limit 10 ps)
   FAIL  vsa_tile view against flat hold at ff in func: 2 of 4459 pins over 10 ps, worst -11.0 ps at u_tile_6/out_data[0] (limit 10 ps)

The median hold difference over the tile's outputs and the ``chain_in``
and ``scan_in`` pins moved from +14.8 to +0.8 ps at SS, +10.1 to +0.2 ps
at TT and +7.4 to -0.1 ps at FF.
No pin's setup slack moved by more than 0.3 ps.

At FF the top's hold through three outputs of ``u_tile_7``
(``out_data[14]``, ``[18]`` and ``[24]``) now reads -0.7 to -2.4 ps, where
views-1 read +6.7 to +8.1 ps and flat timing reads -0.4 to -1.8 ps (pin
slacks with reconvergence pessimism removal off, func and shift alike).
These are real hold misses at the top that views-1 hid.

The hold pins still over are the outputs whose setup is over too
(``u_tile_6/out_data[0]`` and ``[3]``, and ``u_tile_0/out_data[27]`` at FF).
Flat timing reads both their early and late paths 10 to 13 ps slower than
the view, because the tile's output buffer drives its own wire and the
top's net as one network, while the view's table sees the top's net behind
a lumped pin. In views-1 the early lead hid that error on hold. With
views-2 the view errs on the safe side for hold on these pins, and the
setup error is as before.

Sign-off with views-2
---------------------

``signoff run signoff/vsa_top.toml --only timing`` on route-16's top read
the new views as given (4 cores). The worst slacks are those of route-16's
own run (setup -97.0 ps at SS, hold -5.8 ps at TT and -14.2 ps at FF), but
at FF five more endpoints miss hold, all in the result assembly behind
``u_tile_7``::

   fail hold/func/FF: -0.014184 ns (at least 0), u_probe_reduce.u_window.ring[0][1131]_reg/QN to u_probe_reduce.u_window.ring[0][1102]_reg/D; 10 of 37084 endpoints miss, by 0.03868 ns in all

===================================================  ================  =========
endpoint                                             from              hold (ps)
===================================================  ================  =========
``u_result.g_tile[7].g_slice[6].u_slice.q[18]_reg``  ``out_data[18]``  -2.4
``u_result.g_tile[7].g_slice[6].u_slice.q[14]_reg``  ``out_data[14]``  -1.8
``u_result.g_tile[7].g_slice[4].u_slice.q[18]_reg``  ``out_data[18]``  -1.7
``u_result.g_tile[7].g_slice[4].u_slice.q[14]_reg``  ``out_data[14]``  -1.4
``u_result.g_tile[7].g_slice[7].u_slice.q[24]_reg``  ``out_data[24]``  -0.7
===================================================  ================  =========

Route-16's run had 5 misses at FF, 30.8 ps in all. Shift mode gives the
same figures, and SS and TT are unchanged. The other timing checks read
as in route-16's run (``sdc``, ``constrained``, ``exceptions`` and
``corners`` pass; ``clocks`` and ``electrical`` stay open on their pending
rows)::

   SIGNOFF PARTIAL vsa_top (not signed off): 5 passed; open: slack, clocks, electrical; not run: lock, design, bench, ...

Fault test
----------

``make check-flat-fault`` slowed ``out_data[3]`` by 20 ps and required the
view as written to pass that pin on all eight tiles. On route-16 it failed
with either view, because ``u_tile_6/out_data[3]`` misses setup by 10.7 ps
with the view as written::

   check-flat-fault: setup on out_data[3] failed on 1 of 8 tiles with the view as written, on 8 slowed

The test now slows ``out_valid``, which lies within 2.5 ps in setup and
hold on every tile. Both arcs of the pin are raised::

   slow_arc: 4 delay tables of out_valid raised by 20 ps in build/flat/fault/vsa_tile_ss.lib
   check-flat-fault: the slowed view fails setup on out_valid of all 8 tiles, the view as written on none
   check-flat-fault: the slowed view fails hold on out_valid of all 8 tiles, the view as written on none

The last line is from a run with ``FLAT_FAULT_CHECK=hold``.

Not checked
-----------

* The top was not rebuilt, and sign-off ran only its timing group. The
  top's floorplan key hashes the tile's LEF and its SS and FF Liberty, so
  ``make`` will rebuild every top stage from the floorplan on.
* Only OpenSTA (``sta`` and OpenROAD) was tried. A Liberty reader that
  merges or rejects parallel arcs would lose the early copy.
* The top's own views (``vsa_top_*.lib``) are written by the same
  ``write_timing_model`` and carry only the late clock-to-output delay.
* The lumped-load error on the few outputs above is not addressed.

New files, from the same tile database as views-1:

============================  ==================================================================
file                          SHA-256
============================  ==================================================================
``vsa_tile_ss.lib``           7bb8b442934bfb08018cd0d2f9f8e222a263175d81ef47a3050982c6a29d48c3
``vsa_tile_tt.lib``           f4e040bd98535bdd6e2c8e44fe1b5d694bc0cfbdd19e4b5960a56e434b36c91f
``vsa_tile_ff.lib``           85df07d7461edc089a54abeb28ffd15b78da6fd216c74acb78edc75f8fba2c57
============================  ==================================================================
