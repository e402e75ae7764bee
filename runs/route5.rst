Top route-5: the band re-planned
================================

Route-4 placed the top's own logic (about 64,000 cells, 10,100 um2) at 79% in
the pin regions between the band's SRAM columns, left the west column and the
edge strips nearly empty, and its global routing overflowed by 142,610. This
record covers the re-planned floorplan (*Plan*, sections Floorplan, Channels,
Outline and Tracks), the trials that judged it at placement and global route,
and the passes of the top that followed. The tile is the route-2 tile with the
views of views-1, which ``make tile-views`` rebuilt with unchanged Liberty and
LEF (checksums compared).

Floorplan
---------

* The die grows from 541.73 x 261.36 um to 550.37 x 274.32 um (150,977 um2,
  within the requirements' 152,000 um2).
* The band gets a 10.80 um strip of rows along each tile row, and the tile
  rows stand 4.32 um from it. The west column widens from 32.4 to 41.0 um.
* Rows are cut out of every channel: between tiles, between the tile rows
  and the band, between stacked macros, and (route-5b) in the edge strips
  along the tile rows. ``make check-channels`` measures channels only, and
  a second fault case moves the north row 6.48 um away (caught at 10.83 um).
* M5 straps over the SRAMs every 2.16 um instead of 5.4 um, for the register
  files' drop in route-4.
* Pins stand five tracks apart instead of two.
* The global router takes the tiles out of M2 to M6 (see Trials).

The RTL registers the read return at its port (synth-2), and the constraints
start the clock-crossing bounds at the launching registers, so that scan_en
is no crossing in shift mode.

Trials
------

The route-4 netlist was placed on the new floorplan (place-8, 4 threads) and
routed globally without a clock tree. Placement put no 10.8 um bin of rows
over 70% (route-4: 16 bins), but setup read -120.3 ps on the return path
that synth-2 then registered. Global routing overflowed by 29,126, most of it
on M3 (20,773) in cells over the tile rows::

   violation type: Vertical congestion
        srcs: net:net25839 net:rret_data[663] net:net17334 net:net17384
        comment: capacity:0 usage:4 overflow:4
        bbox = (427.5000, 43.3200) - (428.0700, 43.8900) on Layer -

Across the middle of the south row the router had put 571 guides on M3 and
361 on M5, which the tiles block, and only 129 on M7. With the tiles' outlines
taken out of M2 to M6 by region adjustments (place-8b), M3 fell to 987 and the
wires moved to M7, where the router then reported 22,487 of overflow although
only 53 nets crossed a 27.5 um span of the row. Why the router counts so
little M7 over the tiles is not found. The congestion map of place-8b:

============  ========  ========  ========  ========  ========  ========  ========
trial         M2        M3        M4        M5        M6        M7        total
============  ========  ========  ========  ========  ========  ========  ========
place-8       683       21,741    906       3,607     2,167     22        29,126
place-8b      759       987       1,024     2,501     3,373     22,487    31,131
============  ========  ========  ========  ========  ========  ========  ========

A trial with the other global router of this OpenROAD build
(``global_route -use_cugr``) on the route-5 clock-tree database overflowed
by 271,396 and was not taken.

Route-5
-------

Route-5 ran the synth-2 netlist to global routing (8 threads). The return
port registers stood in the south edge strip above their pins, and the M7
straps every 5.4 um.

=====================  ======================================================
stage                  result
=====================  ======================================================
placement              -23.4 ps (4 endpoints, ``greq_ready`` to the gather)
clock tree             registers 251 to 740 ps (leaf mean 501.3 ps), tile
                       pins at 356.9 ps against a target of 321.2 ps
after the tree         -159.3 ps, 147 endpoints (``greq_ready`` to
                       ``u_gather.skid_addr``); hold -302.6 ps on 8,315
                       endpoints, mostly scan inputs of the band's stream
                       registers; 3,767 buffers reached the 5% cap (RSZ-0060)
                       and left -273.4 ps
global route           overflow 155,821 (M2 30,828, M3 11,344, M4 36,220,
                       M5 12,813, M6 24,213, M7 40,403)
=====================  ======================================================

The map shows the cause. The return port registers in the 4.32 um south
strip took the return's east-west wiring (to the query-row multiplexer and
the banks) into the strip, which overflowed by up to 5,286 in a 27.5 um bin,
and the M7 straps at 5.4 um left the crossing wires less room over the tiles.
The run was stopped after global routing, and no detailed routing was
started.

.. image:: vsa_top_route5_congestion.png

Route-5b
--------

Route-5b leaves the return port registers to the placer, cuts the rows of
the edge strips along the tile rows (place-7 in the route-3 record had no M7
overflow over the tiles once the strips were blocked), and puts the M7
straps back at 10.8 um (8 threads, the synth-2 netlist).

=====================  ======================================================
stage                  result
=====================  ======================================================
placement              -38.7 ps (5 endpoints), 59,243 cells, 73.0% of the
                       core with the macros
clock tree             leaf mean 478.4 ps, registers at 504.0 ps, tile pins
                       at 357.1 ps against a target of 298.8 ps
after the tree         -128.9 ps, 204 endpoints (``greq_ready`` to
                       ``u_gather.outstanding``); hold -248.7 ps on 8,827
                       endpoints before repair, -223.2 ps after 3,681
                       buffers (cap reached, RSZ-0060); 69,451 cells
global route           overflow 24,247 (M2 1,263, M3 461, M4 2,678, M5 869,
                       M6 6,900, M7 12,076)
=====================  ======================================================

``make check-channels`` passes on the placement (tiles 8.64 um apart, tile
rows 4.35 to 4.57 um from the band, back-to-back SRAMs 2.12 to 2.17 um,
stacked register files 8.40 um), and ``make check-floorplan-top`` meets all
19 targets. The overflow has three places on the map below. Over the north
tiles 1 and 2 the result bits run to their pins, and over the south tiles the
return bits run from their pins to the band, both on M7; in the band the
east-west traffic at bank 0's pin region and the Q buffer overflows M6 and
M4, as the review found (F6: bank 3's region is 100 to 230 um from tile 6).

.. image:: vsa_top_route5b_congestion.png

With 24,247 of overflow, detailed routing was not started. The repair on
the global routes that followed in the same stage (``repair_design``,
setup and capped hold repair with incremental rerouting) had not finished
its first ``repair_design`` pass after 18 minutes and was stopped, as in
route-2. The stage no longer repairs, and the figures above are those
before it.

=============  ========  ========  ==========  ==========  ==========
run            setup     hold      cells       overflow    routed
=============  ========  ========  ==========  ==========  ==========
route-4        -199.1    open      64,316      142,610     144,270
route-5        -159.3    -273.4    69,748      155,821     no
route-5b       -128.9    -223.2    69,451      24,247      no
route-5c       -64.8     -50.0     66,340      21,751      no
=============  ========  ========  ==========  ==========  ==========

Setup and hold in ps at SS and FF after the tree (placement parasitics),
route-4's from its flow report after the tree. Cells are counted after
routing for route-4 and after the tree otherwise. The last column is
route-4's router markers.

A trial (place-9) spread the pins evenly: the two banks' return bits of
each half interleaved over that half of the south edge and the result bits
over the whole north edge. On the synth-2 netlist without a clock tree, its
global routing overflowed M7 by 21,717 (35,841 in all) and setup read
-146.4 ps at placement, against -38.7 ps for route-5b's placement, so the
pins stay grouped by bank.

Route-5c
--------

Route-5c runs the synth-3 netlist (the request port registered) with the
clock stage of the clock record (clock-4), on route-5b's floorplan (8
threads).

=====================  ======================================================
stage                  result
=====================  ======================================================
placement              -8.1 ps (2 endpoints, ``rret_data`` to its port
                       registers)
clock tree             140 gates, 762 copies; registers 541.6 to 600.9 ps
                       (mean 558.4 ps), tile pins 347.3 to 349.2 ps against
                       a target of 366.0 ps
after the tree         -64.8 ps, 35 endpoints (``rret_data`` to
                       ``kbuf_wdata``); hold -94.9 ps on 4,010 endpoints
                       before repair, -50.0 ps after 3,590 buffers (cap
                       reached, RSZ-0060); 66,340 cells
global route           overflow 21,751 (M2 1,076, M3 564, M4 1,708, M5
                       1,274, M6 6,328, M7 10,801); setup -155.2 ps with the
                       global routes' parasitics (523 endpoints, the return
                       pins' long wires to their registers in the band)
=====================  ======================================================

The clock stage took the register spread at the tree from about 300 ps to
59 ps, and with the tile pins at 348 ps and the view's 205.2 ps inside the
tile, the tiles' flops arrive at about 553 ps, within the registers' span.
The overflow keeps the places of route-5b (map below). Detailed routing was
not started.

.. image:: vsa_top_route5c_congestion.png

Not done
--------

* The track count in the plan did not foresee the overflow over the tile
  rows; its method is listed in the design review (F1).
* Why the global router sees so little M7 over the tiles is not found, and
  no detailed routing ran on the re-planned band, so routing, DRC, LVS, IR
  drop, port-register spread and clock slew have no figures on it.
* The band's east-west overflow at bank 0 (M6 6,328 in route-5c) waits for
  the column reorder of review finding F6.
* Hold after the capped repair (-50.0 ps in route-5c) and setup on the
  return pins' long wires (-155.2 ps at global route) are left to the ECO
  stage, which has not run on the re-planned top.
