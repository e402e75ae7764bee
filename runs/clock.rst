Top clock tree from the data flow (clock-1 to clock-7)
======================================================

The top's tree now has one register tree for free flops and clock gates
alike. Each synthesized gate is copied once per group of at most 24 flops
within 40 um, and every copy drives its flops directly. During the tree
builder's run each copy is replaced by a stand-in flop at its place, so the
builder balances gates and flops as leaves of one H-tree. Afterwards every
gate takes the net of its stand-in, or the net one level up where its leaf
buffer also drives flops, because the gate's own delay then replaces that
of the leaf buffer. The leaf balance, the SRAM hook-up and the tiles' own
tree are kept from route-5. The register tree's root is then delayed until
the middle of the registers' earliest and latest arrival meets the tile pins
plus the view's mean clock-tree path (205.2 ps).

All runs start from route-5's placed top (``3_place.odb``) and run
``flow/cts_top.tcl`` or a variant of it with the level's environment at
1 or 2 threads. Arrivals below are per-sink ``arrival_max_rise``
at SS with placement parasitics, taken when the tree is complete and before
timing repair, over the 14,341 scan flops on ``clk``. Hold is at FF with
``scan_en`` free, as the stage repairs it.

Diagnosis (clock-1)
-------------------

Clock-1 is route-5's stage again up to the finished tree, with a per-sink
report added after each step. The builder treats clock gates as macros, so
the 274 gates (140 from synthesis, 134 copies made over 60 um bins) got a
tree of their own, clustered like macros::

   [INFO CTS-0011]  Clock net "clock_port_net" for macros has 274 sinks.
   [INFO CTS-0011]  Clock net "clock_port_net_regs" for registers has 3542 sinks.
   [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 226.
   [INFO CTS-0101]  Average sink wire length 570.07 um
   [INFO CTS-0036]  inserted 270 delay buffers

* Straight from the builder the registers spread only from 568.7 to 686.8 ps
  (mean 618.1), but at the price of 270 delay buffers: the gates' clock pins
  sat 10 to 23 buffers deep.
* Once the stage takes those chains out, the free flops arrive at 344 to
  433 ps and the gated ones at 429 to 638 ps. A gate's clock pin comes at
  345 to 484 ps, the gate adds 47 ps on average (145 ps at most, all ICGx1),
  and the builder's tree behind it another 55 ps (119 at most).
* The leaf balance can only delay. It pads early leaves up to a mean that
  the late gated branches set, and the mean rises to 526.4 ps while the late
  side stays. The finished tree spans 431.5 to 739.6 ps. By position the
  west end (x < 100 um, means of 593 and 604 ps) and the strip south of the
  south tiles (600 ps) are latest.
* The SRAMs' clock pins span 427.2 to 609.7 ps and the tile pins come at
  356.9 ps, 35.7 ps after their target.
* Hold before repair is -302.6 ps on 6,224 endpoints (scan inputs behind
  late gates). Route-5's repair found 8,315 and stopped at the cap with
  -273.4 ps left.
* Route-5's summary line "251 to 740 ps (skew 488)" comes from
  ``report_clock_latency`` with both corners loaded, whose minimum column is
  the fast corner. The stage's final report now prints one corner at a time.

Changes tried
-------------

* clock-2: gates split into groups of at most 24 (halved at the median of
  the longer side) and sized ICGx3 or ICGx5 (SLVT), stand-ins during the
  tree, every gate moved one level up, and the register root delayed to the
  tile flops' mean. The builder made one tree of 9 to 10 levels and
  inserted no delay buffer, but moving every gate up put, among others, 64
  gates of the return landing on parent nets along the 476 um south strip,
  whose gates came 100 ps late.
* clock-3: gates move up only where their leaf buffer drove at most four
  stand-ins. This took the late side from 640 to 555 ps before the root
  delay. The worst hold was then one group of the first value register
  whose 16 flops lay in two columns 56 um apart (80 x 89 um, 50 ps from
  gate to last flop).
* clock-4: groups split at the widest gap in x or y within their middle
  half, and at most 40 um across; the root delay centres the registers'
  middle instead of their mean on the tile flops. This is the committed
  version.
* clock-5: clock-4 with the leaf balance aimed at the latest flop less
  50 ps, in three rounds. Each round's overshoot moved the latest flop on
  (560, 570, 586 ps) and the spread grew to 491 to 634 ps. Hold before
  repair read -106.1 ps on 4,317 endpoints and -70.7 ps after the capped
  repair, setup -115.6 ps. Not kept.
* clock-6: clock-4 with the strip south of the south tiles (1,242 flops,
  82 gates and leaf buffers) kept from the builder and given its own trunk
  down the gap between tiles 5 and 6 and a binary tree along the strip.
  The rest of the tree got faster (free flops at 348 to 497 ps), but the
  strip came at 493 to 611 ps, 113 ps after the mean, so the run was
  stopped after the tree. The strip's own spread was not explained.
* clock-7: clock-4's script once more, with the per-corner final report.
  It gave clock-4's figures again to the tenth of a picosecond (registers
  507.5 to 627.4 ps, hold -110.4 ps on 3,165 endpoints, setup -115.0 ps),
  and its final report reads, at SS::

     436.84         network latency u_band.g_value[0].u_value.q[239]_reg/CLK
             627.40 network latency u_band.g_value[0].u_value.q[49]_reg/CLK
     436.84  627.40 latency
             190.56 skew

  The minimum column is the early (derated) path. ``report_clock_skew``
  counts the tile pins without the view's internal latency, so its 353.5 ps
  of setup skew is no measure of the hierarchy.
* clock-8: clock-4 with the strip kept from the builder again, now under an
  H-tree of four levels that halves the span at each level (30 buffers).
  The strip's flops then spread over 44 ps (432.4 to 476.2 ps) and its
  worst register reached 579.6 ps after the root delay, against 620.9 in
  clock-4. Without the strip the builder's tree had a late branch in the
  middle of the band instead (free flops up to 570 ps, gates' clock pins
  128 ps after the free flops' mean on one parent net), and hold got worse:
  -120.3 ps on 4,960 endpoints before repair, -104.8 ps after, on the
  result slices' scan inputs. Setup improved to -95.9 ps.
* clock-9: clock-8 with at most eight gates moved onto one parent net. The
  registers spread least of all runs (508.1 to 619.6 ps, 111.5 ps) and setup
  read -94.8 ps, but hold before repair was -104.1 ps on 4,313 endpoints,
  and -88.6 ps on 3,911 were left after the capped repair, against -70.3 ps
  on 2,516 for clock-4. The strip tree is therefore not committed. Its late
  branch in the band has to be found first.

Clock-4 is committed, since it leaves the least hold after the capped repair
and is better than route-5 on every figure in the table. Clock-9's strip
tree is the better start for the return's input hold at FF, once the
builder's tree without the strip has no late branch.

Results
-------

==================================  ================  ================  ================  ================
after the tree, SS (ps)             route-5           clock-2           clock-3           clock-4
==================================  ================  ================  ================  ================
registers, earliest to latest       431.5 - 739.6     528.6 - 733.5     539.1 - 666.9     507.5 - 627.4
registers, spread / mean            308.1 / 526.4     204.9 / 562.6     127.8 / 567.9     119.9 / 552.3
free / gated flops, mean            452.7 / 550.6     548.1 / 567.4     555.7 / 571.9     542.3 / 555.5
SRAM clock pins                     427.2 - 609.7     523.3 - 639.1     526.7 - 598.7     512.6 - 565.8
tile pins                           355.9 - 357.5     347.4 - 348.9     347.2 - 348.7     347.2 - 348.9
hold before repair (FF)             -302.6 / 6,224    -200.0 / 4,977    -115.1 / 3,264    -110.4 / 3,165
hold endpoints found by repair      8,315             7,110             4,354             4,414
hold after capped repair            -273.4            -186.9            -88.2             -63.4
hold buffers (cap reached)          3,767             3,667             3,660             3,692
hold left after repair (ps / n)     n/a               n/a               n/a               -70.3 / 2,516
setup WNS / TNS after the stage     -159.3 / -7,389   -124.9 / -3,748   -104.9 / -2,805   -115.0 / -3,833
cell area (um2, utilization)        10,486 (73.9%)    10,093 (73.7%)    10,075 (73.6%)    10,171 (73.7%)
==================================  ================  ================  ================  ================

Route-5's column is clock-1 for the tree figures and route-5's own log for
the repair. The hold left after repair was read again on the stage's
database with ``scan_en`` free (route-5's database was not at hand, and
clock-2 and clock-3 were not read). Hold figures give the worst slack and the number of endpoints.

Clock-4's own lines::

   clock gates: 140 gates, 703 copies added
   [INFO CTS-0010]  Clock net "clock_port_net" has 4385 sinks.
   [INFO CTS-0102]  Path depth 9 - 10
   delay buffers: 0 removed
   clock gates: 843 gates on the register tree, 224 one level up, 0 leaf buffers removed
   leaf balance: mean 457.4 ps, 14341 flops, 638 early leaves
   leaf balance: mean 473.1 ps, 14341 flops, 862 early leaves
   tile clock tree: registers at 552.3 ps (507.5 to 627.4), tile view latency 205.2 ps, tile pins at 348.2 ps (347.2 to 348.9, target 362.2), 0 delay buffers at the tiles, 2 at the registers
   hold before repair: -110.4 ps, 3165 endpoints
   [INFO RSZ-0046] Found 4414 endpoints with hold violations.
       final |       0 |    3692 |            0 |    +0.2% | -63.382 | -49937.992 | kbuf_wdata[882]_reg/D
   [ERROR RSZ-0060] Max buffer count reached.

Against the targets, with the tile's flops at its pin plus 188.3 to
222.1 ps (the view's clock-tree paths, rise), clock-4 estimates 535.5 to
571.0 ps for the tiles' flops and 507.5 to 627.4 ps for the top's registers:
insertion 627 ps against 595 and skew 120 ps against 100, both still
missed, against 740 and 308 in route-5. The tile pins lie within 1.7 ps of
each other (target 20).

Open items
----------

* What is left after repair sits on the read return's inputs
  (``rret_data`` into ``kbuf_wdata``): the landing registers are port
  registers in the south strip, and at FF their clock came 82 ps after the
  reference register that the port budgets use (408.5 against 326.0 ps),
  while at SS the strip is only 24 ps after the mean. The strip's leaf wires
  cross the south tiles for up to 150 um, and wires weigh more at FF.
  Clock-8 and clock-9 gave the strip its own H-tree, which moved the worst
  hold to the result slices instead (see above).
* The late tail (latest register 75 ps after the mean) also sets the
  insertion, since the centring puts the middle of the spread on the tile
  flops.
* Port register spread (47 ps target) and clock slew at TT were not
  measured here. The TT corner is not loaded in the stage, and both are
  sign-off checks.
* The gate copies load the enables: 843 gates on 140 enables, buffered by
  ``repair_design``. Setup stayed better than route-5's (the first repair
  iteration read -377.5 ps at a copy's enable, and repair took it to
  -98.7 ps).
* Only the clock stage was run. Global routing, detailed routing and
  sign-off were not run on any of these trees.
