Route-11 to route-13: the slew repair, registered configuration terms, and the clock stage's hold cap
======================================================================================================

Route-11 is slew-3 (see *Route-9 and route-10*, section Slew repair on the
global routes) taken through the final and views stages and signed off.
Route-12 is a run of the whole top flow from synthesis with three changes
judged on route-10 and route-11: registered copies of the configuration
terms in the RTL, the clock stage's hold repair capped at 10% of the cells,
and slew-3's repair in the global-route stage. Route-13 is route-12's
placement taken on with the cap at 5% again, and signed off.

Route-11: slew-3 signed off
---------------------------

In slew-3's clone (its flow is commit 43f49a3's global-route stage over
route-10's clock stage), ``make top-views THREADS=12`` ran the final and
views stages on its ECO database, and ``signoff run signoff/vsa_top.toml -j
10`` read the tile's sign-off from release-1. The run ended::

   SIGNOFF OPEN vsa_top (not signed off): 24 passed; open: routing, ir, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

the same open items as route-10, with clocks passing (the sign-off's
figures: clock slew 46.9 ps, port-register spread 49.9 ps). Against
route-10:

==============================  ==========================================  ===========================================
item                            route-10                                    route-11
==============================  ==========================================  ===========================================
setup, SS                       -101.4 ps, 96 endpoints                     -104.1 ps, 110 (by 4.61 ns in all); the
                                                                            same path, ``cfg_n[11]_reg`` to
                                                                            ``u_vbuf_2``'s ``addr_in``
output setup, SS                met                                         -11.0 ps, 1 (``greq_addr[21]``)
hold, SS / TT / FF              -32.6 (88) / -55.4 (393) / -69.0 (1,852)    -34.2 (102) / -52.2 (349) / -66.6 (2,461)
slew over 0.32 ns, SS/TT/FF     796 / 285 / 279 pins, worst 0.575 ns        231 / 62 / 72 pins, worst 0.452 ns
router markers                  43                                          64 (sign-off's routing list: 4 of 14 rules
                                                                            pass, 48 of the router's markers at a
                                                                            tile's obstruction)
LVS shorts                      10                                          8
IR drop, VDD / VSS              2.34% / 2.30%                               2.34% / 2.30%
top power                       254.82 mW                                   254.84 mW
==============================  ==========================================  ===========================================

Slew fell to under a third at every corner, setup and hold stayed where they
were, and the routing class kept its cause: of the router's 64 markers, 48
are shorts or spacing against a tile's obstruction, at via stacks that
reach a tile pin through the abstract's M1 to M6 obstruction (for example
``u_result.g_tile[4].g_slice[0].u_slice.d[8]`` at 406.1, 73.4 um, M3 to M6).
The tile's abstract covers its whole outline on M1 to M6
(``write_abstract_lef -bloat_occupied_layers``) and its pins lie 0.084 um
deep at the edge, so a stack at the pin meets the obstruction; this was read
in the router's report and the abstract, not tried. The slew repair was
committed to the global-route stage (43f49a3). The project's own checks did
not run on route-11.

Hold repair in the global-route stage's second session (hold-2)
---------------------------------------------------------------

Route-12's global routes (below) read hold -58.5 ps on 2,771 endpoints,
although its clock stage had repaired hold to +5.0 ps on the placement
estimate. hold-2 added to the stage's second session, after the setup
repair, ``repair_timing -hold -hold_margin 5 -setup_margin 20
-max_buffer_percent 5`` with scan_en free, then legalized only its new cells
with the others locked, as the slew repair does (route-12's first pass read
from its database, four threads, a clone of its own; not committed). The
repair started at -63.8 ps on 2,192 endpoints, added 2,881 cells, and
stopped on ``DPL-0036`` inside the resizer (89 cells not placed in its
incremental legalization, and ``GRT-0304`` on nets whose guides it could
not restore), at -44.6 ps on 1,007 endpoints; the stage's own legalization
then placed every cell. The final pass read::

   tile clock balance on the final routes: tile pins 387.9 to 403.1 ps, registers 509.5 to 631.3 ps (SS); setup -231.3 ps (18 endpoints), hold -16.2 ps (410 endpoints)

against route-12's -120.0 ps (133) and -58.5 ps (2,771), with overflow
4,129 (3,119). The worst setup path, ``u_result.tile[0]_reg`` to
``res_data[85]_reg``, had gained four hold buffers in a chain, each on about
12 fF of wire (90 to 120 ps each at SS), where the clock stage's estimate
had read +25.1 ps of hold at FF from ``u_result.g_tile[1].g_slice[2]``'s
register (launched at 350 ps) to the output slice's register (captured at
431 ps). hold-2 is not kept: it moves hold onto setup paths through
buffers placed away from them.

Route-12: registered configuration terms, and hold repair to 10% of the cells
-----------------------------------------------------------------------------

In route-10's sign-off, 86 of the 99 setup misses at SS (found with
``find_timing_paths`` on its final database and SPEF) started at ``cfg_n``:
the registers of the configuration clock gate, whose clock comes about
110 ps after the SRAMs', feed the probe-row minimum, the address adders and
the segment-end compares of the gather unit, its two walks and the probe
reduction. Commit a238606 registers those terms from ``cfg_n`` every cycle
(``cfg_n`` changes only at the edge that raises ``job_start``, which clears
every user of them; ``make check-config`` checks each copy against its term
in every cycle of use). The top's bench passed 16 of 16 with release 1.0's
probe and block cycle figures (51,504 and 16,909), mutants and coverage
passed (``signoff run --only mutants`` and ``--only coverage``), and CI
passed 18 of 18 on commit 43f49a3 (fresh clone, empty HOME, three cores,
21.6 minutes).

Route-12 ran the top from synthesis with commits a238606 (the copies),
9ef7864 (the clock stage's hold repair capped at 10% of the cells instead of
5%) and 43f49a3 (slew-3's repair in the global-route stage), with ``make
top-views THREADS=8`` in a clone of its own over the tile of release-1.
Placement met setup with ideal clocks (+2.6 ps, 60,002 cells, 73.2%). The
clock stage's hold repair started at -102.2 ps on 2,640 endpoints and ended
at +5.0 ps with 6,002 buffers (route-10: 3,664, stopped on its cap). The
global routes then read::

   clock leaf slew on the final routes: worst 65.0 ps at SS, 4 leaf nets over 55.0 ps; 1349 port registers, mean 542.3 ps, farthest 72.2 ps from it at res_data[85]_reg/CLK
   tile clock balance on the final routes: tile pins 399.9 to 436.2 ps, registers 501.7 to 622.8 ps (SS); setup -120.0 ps (133 endpoints), hold -58.5 ps (2771 endpoints)

with overflow 3,119 (route-10: 325) and 10,691.7 um2 of cells (74.1%). Of
the 133 setup misses, 8 start at ``cfg_n`` (worst -46.1 ps, at
``u_merge.u_build.row_last``, and the gather unit's ``keys_loaded``
compare, which keep their terms of ``cfg_n``); 71 start at a tile's clock
(tile outputs into the result assembly), 18 at ``res_ready``, 13 at
``rret_data``. The worst, ``res_data[108]``, carries three of the clock
stage's hold buffers. The router's overflow sat in the 50 um square at the
result assembly's south end (1,406 of 1,866 congested edges in the report,
route-10: 6 of 255), which held 541 hold buffers against route-10's 209.
The detailed router was stopped after iteration 6::

   iteration   0      1     2     3     4     5     6
   violations  37611  9844  8210  2712  2025  1735  1604

(route-10: 34,179 at iteration 0 and 158 at iteration 6). The cap went back
to 5% (commit 8de7f2f): hold repaired on the clock stage's placement
estimate did not hold on the global routes (-58.5 ps), so the larger cap
mostly added buffers in the result assembly.

Route-13: route-12's placement with the hold cap at 5%
------------------------------------------------------

Route-13 is commit 8de7f2f's flow from the clock stage on, over route-12's
synthesis, floorplan and placement (the same scripts and RTL), with ``make
top-views THREADS=12`` in a clone of its own (the clock to views stages took
92 minutes), then ``signoff run signoff/vsa_top.toml -j 9`` with the tile's
sign-off of release-1 and the project's checks (``make check-flat``, the
own checks but ``check-ir`` at two threads, ``make check-scan-top``). The
clock stage's hold repair started at -102.2 ps on 2,640 endpoints, inserted
3,659 buffers and stopped on its cap (RSZ-0060) at -62.6 ps on 591. The
global-route stage read::

   clock leaf slew on the final routes: worst 72.4 ps at SS, 4 leaf nets over 55.0 ps; 1349 port registers, mean 601.3 ps, farthest 77.1 ps from it at res_data[85]_reg/CLK
   tile clock balance on the final routes: tile pins 352.2 to 388.6 ps, registers 565.2 to 689.5 ps (SS); setup -60.9 ps (49 endpoints), hold -53.4 ps (449 endpoints)

with overflow 447 and 10,475.6 um2 of cells (73.9%). The detailed router
ran its 20 iterations in 55 minutes::

   iteration   0      1     2     3    4    5    6    7    8    9    10   11   12   13   14  15  16  17  18  19
   markers     34057  6745  5091  981  514  445  387  346  331  317  204  188  162  141  79  75  75  65  65  55

and ended with 55 markers (51 shorts, 41 of them against a tile's
obstruction). The ECO stage's own lines::

   eco: before setup -196.9 ps (247 endpoints), hold -55.8 ps (868 endpoints), slew 319 pins, capacitance 1 pins
   eco: after setup -45.3 ps (39 endpoints), hold -53.8 ps (808 endpoints), slew 319 pins, capacitance 1 pins

(786 cells swapped, 173 of them slower for hold; SLVT 6.6%). The sign-off
run ended::

   SIGNOFF FAIL vsa_top (not signed off): 22 passed; failed: clocks, levels; open: routing, ir, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

``levels`` failed because the tile's sign-off report of release-1 predates
the three changed RTL files (``build/signoff/vsa_tile/report.json says
PASS, but changed since: rtl/vsa_gather.sv, rtl/vsa_gather_walk.sv,
rtl/vsa_probe_reduce.sv``, files the tile does not use); the tile's
sign-off was then run again on release-1's tile in route-13's clone
(``signoff run signoff/vsa_tile.toml -j 11``)::

   SIGNOFF FAIL vsa_tile (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels

with record erring on ``runs/signoff.csv must have the columns name, figure
and value``, the line the top's record item has printed since route-10,
although the file that release-1's ``make signoff`` wrote has the header
``name,figure,value``. The tile's figures are release-1's (setup +11.5 ps,
hold +5.1 ps, 11.227 mW). With that report the top's levels item reads
``build/signoff/vsa_tile/report.json says FAIL``; it stays open in
``signoff/pending`` beside a row for the tile's record. Against route-10:

==============================  ==========================================  ===========================================
item                            route-10                                    route-13
==============================  ==========================================  ===========================================
setup, SS                       -101.4 ps, 96 endpoints (``cfg_n`` to the   -45.3 ps, 33 (by 1.02 ns in all);
                                V buffers' addresses)                       ``core_rst_n_reg`` to the enable of a
                                                                            value clock gate in the band; TT +76.9 ps
hold, SS / TT / FF              -32.6 (88) / -55.4 (393) / -69.0 (1,852)    -66.3 (134) / -69.8 (324) / -71.2 (1,016);
                                                                            ``scan_in[8]`` to a result slice's scan
                                                                            input
slew over 0.32 ns, SS/TT/FF     796 / 285 / 279 pins, worst 0.575 ns        316 / 76 / 70 pins, worst 0.499 ns; one
                                                                            pin over its capacitance (24.05 fF
                                                                            against 23.04)
port registers from the mean    46.0 ps at SS (pass)                        98.2 / 91.3 / 90.0 ps at SS / TT / FF
                                                                            against 47.05 ps, 50 / 84 / 84 of 1,347
                                                                            over (``res_data[103]_reg`` at 697 ps,
                                                                            mean 599 ps at SS): clocks fails
clock slew (sign-off figure)    43.7 ps                                     56.2 ps (within its limit)
router markers                  43                                          55
LVS shorts                      10                                          1 (VDD, VSS, ``chain_sum[395]`` and
                                                                            ``net19897`` in one group, at tile 7's
                                                                            west edge)
IR drop, VDD / VSS              2.34% / 2.30%                               2.31% / 2.27%
top power                       254.82 mW                                   253.85 mW
==============================  ==========================================  ===========================================

In the flow's own extraction (``find_timing_paths`` on the final database
and SPEF), 32 of the 39 setup misses run from ``core_rst_n_reg`` to the
enables of ``u_band.g_value[2]``'s clock-gate copies, 4 from ``res_ready``
and 3 from ``rret_data``; none starts at ``cfg_n``.

The project's own checks on route-13: clock insertion / skew through the
hierarchy 726.2 / 192.7 ps at SS (route-10 626.4 / 111.8), 593.6 / 163.8 ps
at TT and 526.4 / 153.8 ps at FF, so the skew now fails at every corner; the
latest sink is a result slice's register
(``u_result.g_tile[1].g_slice[3].u_slice.q[19]_reg``) and the earliest a
tile's. The tile views against flat timing: setup over 10 ps on 1 / 4 / 9 of
4,459 pins at SS / TT / FF (worst +13.2 ps), hold on 1,050 / 521 / 14 (worst
+21.0 ps at ``u_tile_3/scan_out[5]``). Utilization, channels, keep-out, the
tile's own clock, SLVT (6.6% at the top), the K-read latency (17 cycles),
landing, requests, config and the top's scan shift (16 chains) passed.

Route-13 closes most of the setup class (the ``cfg_n`` paths are gone) and
two thirds of the slew misses, hold fails on about half as many endpoints
at FF, and the LVS shorts fell from 10 to 1. It moved the top's register
clocks 40 to 70 ps later than route-10's (registers 565.2 to 689.5 ps at
SS on the global routes, against 523.8 to 616.3 ps), and the output
registers of the result assembly latest of all, so the port registers'
spread and the clock through the hierarchy fail again. From the clock
stage on, route-13's scripts are route-11's, so its netlist and placement
are the inputs that differ. One path was traced on the final database and
SPEF: ``res_data[103]_reg``'s clock (644.6 ps after the edge at SS in the
flow's extraction; 697 ps in the sign-off's, the latest port register)
passes two clock nets with about 59 ps of wire delay each and
about 197 ps of slew at their loads. One is the trunk from the clock port
to the tree's root (``wire29586`` to ``clkbuf_0_clock_port_net``, 46.8 fF),
which every register shares. The other is
``clknet_6_20__leaf_clock_port_net`` (57.4 fF), whose 15 loads, the result
assembly's clock gates and leaf buffers, spread over 77 um of the west
column (y = 192 to 269 um), so the output registers under its
``clkbuf_leaf_97`` come late. The other late registers were not traced.
