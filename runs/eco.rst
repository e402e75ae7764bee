ECO stage on the routed top (eco-1)
===================================

The top's ECO stage (``flow/eco_top.tcl``, make's ``6_1_eco`` after
``5_2_route``; the signed-off tile keeps the extract-and-report stage of
``flow/eco.tcl``) repairs the routed database with sizing and buffering, legalises the changed
cells, reroutes the nets whose pins changed and routes them in detail. It
was run on a copy of the route-4 top database with
``make build/vsa_top/6_1_eco.odb`` (``5_2_route.odb`` and the tile views held
with ``make -o``, 4 threads). Timing is the flow's own: SS setup and FF hold
with both corners loaded, on the stage's extraction (``flow/extract.tcl``).

Old attempts
------------

Both failures of route-1 were reproduced on route-4 with ``read_db``, the
sign-off SPEF of each corner and one pass of ``repair_timing -setup``. With
``global_route -start_incremental`` ahead of the repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place23090/Y'
   and net 'net23079' at grid (270465, 74385): found route to 1 pins, expected 2

Without it::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

Cause
-----

The resizer reroutes each net that it changes with the global router, so it
needs global routes in the session that reach every pin. A session that
starts from the routed database has none. The router's callback then meets
a net that it does not know at the first pin swap (the crash), and
incremental routing opened on the database's stored guides gives routes that
miss pins (RSZ-0074).

A fresh ``global_route`` in the session did not help. It took 16 s, against
6 minutes in the global-route stage, so it evidently rebuilds its routes
from the stored guides as well, and ``estimate_parasitics -global_routing``
then warned about over a thousand pins (``EST-0026 Missing route to pin
kbuf_wdata[377]_reg/SE in net scan_enable_buf_1_860_out``) before
``repair_design`` stopped on RSZ-0074. The detailed router had stored an
access point on each of the 210,234 pins. With those cleared before
``global_route``, 8 EST-0026 warnings remained (the tiles' clock pins), and
``repair_design`` ran through.

Routes rebuilt from guides are not in the router's own net structures.
Removing a buffer merges two nets, and setup repair with buffer removal
stopped on::

   [ERROR GRT-0013] Net net23116 is not present in FastRouteCore structures
   when trying to merge with net net23115

so setup repair runs with ``-skip_buffer_removal``.

=====================================================  ==============================================
attempt                                                result
=====================================================  ==============================================
``-start_incremental``, repair                         RSZ-0074 at the first rebuffer
repair alone                                           signal 11 in ``addDirtyNet`` at the first swap
``read_guides``, ``-start_incremental``, repair        GRT-0008, then the same RSZ-0074
``global_route``, ``-start_incremental``, repair       EST-0027 (wire load models for changed nets),
                                                       RSZ-0075 on every rebuffer; hold stopped at
                                                       RSZ-0060
``global_route``, ``estimate_parasitics``, SPEF        RSZ-0074 (``_39182_/Y``) in ``repair_design``
access points cleared, ``global_route``, repair        ``repair_design`` and setup repair run; buffer
                                                       removal stops on GRT-0013
=====================================================  ==============================================

Recipe
------

* ``read_db``, clear the pins' access points, ``remove_fillers``,
  ``global_route`` with the stage's adjustments, ``estimate_parasitics
  -global_routing``, then the extraction's SPEF for each corner, so that
  unchanged nets keep their extracted parasitics.
* ``repair_design``; ``repair_timing -setup -skip_buffer_removal`` on 30% of
  the violating endpoints; ``repair_timing -hold`` with the level's margin
  and a budget of 1% of the instances (it ends with RSZ-0060 when the budget
  is spent, and keeps its buffers).
* Cells that kept their master are locked, ``detailed_placement`` runs
  between ``global_route -start_incremental`` and ``-end_incremental``, and
  the cells are unlocked.
* ``odb::dbWire_destroy`` on every net whose pins, or whose pins' cells,
  changed or moved (by a snapshot of each net's pins before and after).
* ``detailed_route`` (iteration 0 only), ``check_antennas``,
  ``filler_placement``, ``global_connect``, ``write_db``, then extraction in
  a session of its own and the report.

Results
-------

The stage's own lines from the first run of the final script::

   eco: before setup -257.3 ps (975 endpoints), hold -376.3 ps (8571 endpoints), slew 1750 pins, capacitance 0 pins
   [INFO RSZ-0034] Found 941 slew violations.
   [INFO RSZ-0038] Inserted 964 buffers in 801 nets.
   [INFO RSZ-0099] Repairing 297 out of 993 (30.00%) violating endpoints...
       final |       0 |    1724 |      159 |     11 |   178 |    +0.0% | -249.831 |   -11334.4 |   -37167.9 |    630 | greq_addr\[27\]_reg/D
   [INFO RSZ-0045] Inserted 159 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 1724 instances: 524 up, 0 up match, 0 down, 1200 VT

``repair_design`` counts 941 slew pins on the extracted routes where the
report counts 1,750 (the report also lists the clock gates' SE pins, whose
nets repair does not buffer). Its buffers moved the worst setup path to a
tile input (``u_tile_3/pv_p[6]``, -359.4 ps), which setup repair then took
back to -249.8 ps. The figures after setup repair count the changed nets
with their global routes, not yet extracted.

==========================  ==================  ==================
figure                      route-4 (before)    after setup repair
==========================  ==================  ==================
setup WNS, SS               -257.3 ps           -249.8 ps
setup TNS, SS               -76.5 ns            -37.2 ns
setup endpoints over        975                 630
hold WNS, FF                -376.3 ps           (hold repair running)
hold endpoints over         8,571               (hold repair running)
slew pins over              1,750               (not reported yet)
router markers              144,270             (not routed yet)
==========================  ==================  ==================

The hold misses are almost all at scan inputs (``SI``) of the band's
operand registers (``u_band.g_stream[2].first_stage[186]_reg/SI``,
-376.3 ps), so they come from the chains' order against the clock skew,
not from single paths that an ECO can pad.

Not done
--------

* Setup repair ended 19 minutes after the start (the extraction before it
  took about 3). Hold repair was still running 48 minutes in, with no
  progress row, and the run was stopped there. With wire-load estimates on
  the changed nets (the fourth attempt) it had placed 773 buffers in a few
  minutes, so the time most likely goes into routing each new net
  incrementally (not profiled). Legalisation, the wire destroy, incremental
  global routing, the detailed route and the extraction after it were not
  reached in this pass. The hold, slew and marker figures after the ECO
  are therefore open, and so is whether the detailed router meets DRT-1231
  here.
* Setup repair covers 30% of the violating endpoints and hold repair 1% of
  the instances in buffers. Both limits keep a round short and are for the
  first run; a full round has not been tried.
* Detailed routing runs iteration 0 only, to keep the round short; the
  route stage runs iterations 0 and 1.
* The tile's routed database was not tried.
* ``repair_design`` worsened setup by 102 ps before setup repair; whether
  extraction confirms it is open.
