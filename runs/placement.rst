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

In place-3 the request side of the gather unit had been pinned with the
return side, and its worst path (``u_gather.request_count`` to
``request_key_index``, about 25 logic levels) then missed by 23 ps. For
place-4 only the return side is pinned, and the request side is left to the
placer next to the merge unit that feeds it.

====================  ========  ========  ========
figure                place-2   place-3   place-4
====================  ========  ========  ========
WNS (ps)              -57.8     -23.3     +1.4
TNS (ps)              -631.3    -184.1    0.0
failing endpoints     not kept  24        0
====================  ========  ========  ========

Other fixes found on the way to place-4:

* Chains 8 to 14 ended at the east edge while their pins are on the west,
  which cost 85 ps on ``scan_out`` in the functional mode. Chains whose pins
  share an edge now run out and back.
* ``scan_en`` reached over 14,000 scan-enable pins unbuffered, because
  repair skips nets held by case analysis. The case analysis is lifted while
  that net is repaired.
* One tie cell drove 161 loads across the die (the sign bit of ``pv_p`` to
  all eight tiles). Each load now gets its own tie cell.
* Rows inside the northeast keep-out could not get supply rails, so the rows
  are cut short at the keep-out.

The next-deepest paths are the request walk (above) and the softmax's
``u_rowstat.exponent_raise`` to ``prob_scaled`` (+1.9 ps). The cleaner fix
for the return path is in the RTL: registering ``rret_valid`` at the port and
letting the ``LEAD`` credit absorb the extra cycle.

Early sign-off
--------------

``signoff run --early`` passes on both placed databases (lock, taps, sdc,
constrained, exceptions). On the top it read::

   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=72702 exceptions=7 excepted_endpoints=480

Not checked at this stage
-------------------------

* 16 slew violations remain at the top (up to 349 ps against 320 ps). The
  slew and capacitance checks are not judged before the clock tree.
* The SRAM band's pin channels are 7.18 um wide, each shared by two facing
  walls of 523 pins. Global routing has not been tried, and this is the main
  routing risk.
* The tile's views are written from the placed tile with ideal clocks, good
  enough to place the top and not for sign-off.
* Hold is reported with ideal clocks only.
* The top's utilization of 77% counts the macros; no routing was tried.
