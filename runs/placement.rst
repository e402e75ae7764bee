Placement of both levels
========================

Both levels were synthesized at full size and placed on the planned
floorplan at 941 ps, with scan flops swapped in and stitched, the RTL's
clock gates, and the derates and uncertainty of sign-off. The target for
this stage was a worst setup slack no worse than -47 ps (5% of the period).

Tile
----

The tile's core is sized from the synthesized area for 60% utilization
(7,082 um2). The chain pins sit on the west and east edges at matched offsets
near the south edge, the scan pins on the west and east edges at matched
offsets, and every other pin on the south edge. After placement and repair
the report gives::

   setup wns (ps)           -0.3
   cells                    33229
   utilization (%)          63.3

The three failing endpoints are within 0.3 ps, so the tile meets the target
with room for the clock tree. The remaining hold miss (-0.1 ps, an input port
to the shadow register) is left to the hold repair after the clock tree.

Top
---

The first placements missed by 85 and then 58 ps. The worst paths of the
second all started at the ``rret_valid`` port::

   Startpoint: rret_valid (input port clocked by clk)
   Endpoint: u_gather.outstanding[6]_reg
   slack -57.8

``rret_valid`` arrives 500 ps into the cycle and steps the return counters
and the return walk in the same cycle. The placer had put the gather unit in
the band centre, about 150 um from the return pins on the south edge, so the
wire alone took most of the 411 ps left. The floorplan now places the
return side's flops (outstanding and in-flight counts, the return walk and
the landed counts, ``rret_ready``) in rows in the gap between the southern
tiles just above the return pins, and lets global placement pull their
logic after them. The request side stays free, because the merge unit in
the band feeds it.

====================  ========  ========
figure                place-2   place-3
====================  ========  ========
WNS (ps)              -57.8     -23.3
TNS (ps)              -631.3    -184.1
failing endpoints     not kept  24
====================  ========  ========

The worst paths of place-3 run inside the gather unit's request side
(``u_gather.request_count`` to ``request_key_index``, -23.3 ps), which
timing repair after the clock tree is expected to close.

Early sign-off
--------------

``signoff run --early`` passes on both placed databases (lock, taps, sdc,
constrained, exceptions). On the top it read::

   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=72702 exceptions=7 excepted_endpoints=480

Not checked at this stage
-------------------------

* ``scan_en`` is left unbuffered until the clock-tree stage, so the placement
  report shows its slew far over the limit on every scan flop. The slew and
  capacitance checks are not judged before the clock tree.
* Hold is reported with ideal clocks only.
* The top's utilization of 77% counts the macros; no routing was tried.
