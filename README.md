# Vertical-slash sparse prefill attention engine

The engine computes sparse prefill attention for one head at a time over a
chunk of up to 4,096 tokens. A probe pass scores the chunk's last 64 queries
against every key, selects the strongest key columns (verticals) and
diagonals (slashes), builds a list of at most 256 keys for every block of 64
queries, and then runs gathered attention with online softmax over those
lists. Inputs are FP8 E4M3, results BF16, and every result is bit-exact
against the reference model. The 128 head dimensions are split over eight
copies of a hardened tile, `vsa_tile`, placed in the top level `vsa_top`
with 15 SRAMs, in ASAP7 at 1.0625 GHz.

![routed top, release-1](runs/vsa_top_route.png)

*The routed top of release 1.0 (run release-1, commit f23fcb4; the same
picture as route-7's): eight tiles around the SRAM band, the result assembly
in the west column.*

Release 1.0 is commit f23fcb4 (record *Release 1.0* in `runs/`). The design
is **not signed off**. A clean `make signoff` of that commit (run release-1)
builds both levels from RTL to GDS and their hand-off views. The tile passes
its whole sign-off (SIGNOFF PASS, also under `signoff run --release`). Its
views did not change until commit f6fe8e0, which stretches the grid's M3
via pads to 38 nm, since the router ran M3 wires 21 nm beside their 34 nm
edges where the design rule manual asks 25 nm (1,015 gaps, which the
sign-off's DRC deck does not judge); the tile rebuilt with it passes its
sign-off again (route-21: SIGNOFF PASS, 29 passed, setup +11.5 ps at SS,
hold +5.4 ps at FF) and `make check-gaps`. Its sign-off's DRC reads 36 of
the tile's 96 windows: the flow's deck, run by hand on clips of route-24's
top GDS, finds 8 M4.W.5 faults (M4 under 44 nm) beside the chain pins at the
tile's east edge, in a window that the sign-off does not draw (record
*Route-24 to GDS*). The top does not pass (release-1:
SIGNOFF OPEN, and SIGNOFF FAIL under `--release`).

Since the release, each run took the flow of its commit from one stage on
over an earlier run's database, so none of them is a release. The latest,
route-18, ran the flow of commit ea90c9e from the global-route stage on over
route-15's placement and tree: new hold buffers and repeaters that the
resizer put inside a macro, or far off the pins of a chain from an input
port, now go beside their chain's pins, and the ECO stage's buffering round
repairs on placement estimates for the nets it changes. Its sign-off, run
without DRC, meets hold at every corner and reads setup -47.9 ps at SS on
40 endpoints (route-16: -97.0 ps on 58), but the ECO stage's route pass,
restarted in the same session after a `DRT-1231` stop, stalled at 741
router markers, and routing, LVS (one short), slew (125 pins), the port
registers' spread (73.9 ps against 47 ps) and the static IR drop (2.32%
against 1.5%) stay open (record *Route-18* in `runs/`). The route pass now
starts every attempt from the repaired database (commit 2f0aca8). The
tile's views now carry an early copy of each clock-to-output arc (views-2,
record *Early clock-to-output in the tile views*). Route-20 built both
levels from RTL with views-2 (commit c55475f) and finished the top from its
ECO stage's repaired database later that day (commit 6a40f0a). Its
sign-off, run without DRC, reads setup -50.7 ps at SS on 42 endpoints and
hold -7.1 ps at FF on 2, and leaves routing, LVS (one short), slew (94
pins), the port registers' spread (78.7 ps) and the IR drop (2.31%) open
(record *Route-20*). Route-20's router shorts lie at tile 7's west edge,
and so do M2 spacing and M6 bend faults that the flow's DRC deck finds in
a GDS of commit 024bd38 built elsewhere, in the windows of `signoff run
--only drc --seed 25` (not rerun here). Two flow changes address them (record *Gaps at short edges* in
`runs/`): no return pin stands in the west column, and a return port's
load that the legalizer puts beside its tile is moved above its pin
(commit 53a8238). Route-24 took the top of that flow to GDS (record
*Route-24 to GDS* in `runs/`): the detailed router left 58 markers and
the ECO stage's route pass 50, of which 4 lie at tile 7's west edge
(route-20: 61 of 62) and 45 more at the other tiles' edges facing the gaps
between tiles; every net they name has a global route on M2 to M6 inside
a tile's outline, where the router has no capacity. `signoff run --only
drc --seed 25` passes on that GDS and reads the window of the first place
named at tile 7's west edge, but none of the router's marker places;
`make check-gaps` finds 1 M2.S.4 gap at such a short and 2 M3.S.2 gaps
(24 nm against 25 nm) beside grid via pads. Its sign-off without DRC reads
setup -289.1 ps at SS on 75 endpoints, caused by one net of the ECO
stage's buffering round (85.1 fF), hold met at every corner, 4 LVS shorts
and 11 routing misses. Thirty global-route iterations in place of five
(grt-10) take the overflow inside tile outlines from 104 to 13 for 23%
more wire; they are not in the flow. The run table and one record per
deciding run are in `runs/` (`runs/README.rst`).

Closed: function, bench, coverage, mutants, equivalence, gate-level
simulation, crossings, placement, macros, grid, power, constraints and
exceptions, die area, channels, keep-out, scan shift and the four-state
reset; DRC on the windows judged (route-14 failed it at tile 7's west
edge, route-15 and route-16 pass, route-18 did not run it). The top's
clocks passed in route-10 and route-11 and fail in route-13 to route-18.
The open items are listed below and in `signoff/pending`.

## Targets and results

Each figure names its run, and each run the commit its flow came from:
route-20 c55475f (clean `make signoff` from RTL, both levels, to the top's
ECO stage) and 6a40f0a (the top's ECO route pass, resumed from its repaired
database, the final stage, views and sign-off without DRC),
release-1 f23fcb4 (clean `make signoff`, both levels; its tile equals
route-2's and its top route-7's routes with the ECO stage's swaps),
route-18 ea90c9e (top, from the global-route stage on, over route-15's
placement and tree; sign-off without DRC), route-16 3104cf2 (top, from the
ECO stage on, over route-15's routes),
route-17 ee83f86 with IR-2's band order and grid (top, floorplan to global
route, from route-15's synthesis),
route-15 8e55a55 (top, from the global-route stage on, over the hb-off
tree of b52a181 on route-13's placement), route-14 f93a9ce (top, from the
clock stage on, over route-13's placement; tile sign-off again at 614e14c), route-13 8de7f2f (top, from the clock stage on, over route-12's synthesis
and placement of a238606's RTL), route-11 43f49a3's global-route stage over
route-10's tree, route-10 befc87d (top, from the clock stage on, over
release-1's placement), route-9 1bfa926 (top, from the global-route stage on, over
release-1's tree), route-8 005716d (the same), route-2 (tile) c561175, route-4 (top, previous floorplan) 7426c3e,
views-1 9faa6fa, route-5b (top, re-planned band, to global routing)
022216a with the synth-2 netlist (RTL of 581be20), route-5c 6169d7f with
the synth-3 netlist (RTL of f0815f6), route-7 3a1fe83 to detailed routing
and e4a584e for its final stage and sign-off run (route-6b's placement and
tree), lanes-8b 9aa172e, trip-1 76b7ca2 (bench) on the RTL of f0815f6.

| target | limit | measured | source |
|---|---|---|---|
| tile setup slack, routed, SS | 0 ps | +11.5 ps | `signoff run`, vsa_tile, release-1 (SIGNOFF PASS; route-2 the same) |
| tile hold slack, routed, FF | 0 ps | +5.1 ps | `signoff run`, vsa_tile, release-1 |
| tile slew | 0.32 ns | 0.311 ns (SS) | `signoff run`, vsa_tile, release-1 |
| tile clock insertion / skew, SS | 350 ps / 80 ps | 263.9 ps / 38.1 ps | `make check-clocks`, release-1 |
| tile port registers from their mean | 47 ps | 12.9 ps (10.0 ps at SS) | `signoff run`, vsa_tile, release-1 |
| tile utilization | 60% | 62.5% (57.1% placed) | `make check-util`, release-1 (route-2 for the placed share) |
| tile static IR drop | 0.5% | 0.29% (VDD), 0.26% (VSS) | `signoff run`, vsa_tile, release-1 |
| tile DRC, LVS, antennas, routing | clean | clean | `signoff run`, vsa_tile, release-1 |
| metal gaps at short edges, M2 and M3 (design rule manual, S.1 to S.6) | none | tile: none (route-21, the grid's M3 via pads stretched to 38 nm); 1,015 M3.S.2 gaps, signal wires 21 nm beside the 34 nm edges of those pads, while sign-off's DRC passed (gaps-1, the tile of 024bd38's flow); top: 1 M2.S.4 gap of 13 nm at a router short inside tile 1, and 2 M3.S.2 gaps of 24 nm between a via's M3 end and a grid via pad's 90 nm edge (route-24) | `make check-gaps`, route-24, route-21 and gaps-1 |
| tile power, workload | reported | 11.2 mW | `signoff run`, vsa_tile, release-1 |
| top power, workload | reported | 252.6 mW (sign-off's figure for the top with its tiles; 198.9 mW with the SRAMs at the requirements' figures only, see *Release 1.0*) | `signoff run`, vsa_top, release-1 |
| tile die area | 8,600 um2 | 8,280 um2 (112.75 x 73.44 um) | `signoff run` goals, release-1 |
| top die area | 152,000 um2 | 150,977 um2 (550.37 x 274.32 um) | `signoff run` goals, release-1 |
| top setup slack, SS | 0 ps | -50.7 ps on 42 endpoints (route-20, `rret_data[774]` to its port register, a return net that crosses tile 7's west edge); -47.9 ps on 40 endpoints (route-18, the same path as route-16's); -97.0 ps on 58 endpoints (route-16, through a slew repeater of the ECO stage's buffering round); -27.4 ps on 23 endpoints, outputs met (route-15, `u_tile_3/out_valid` to a result slice's gate enable); -22.0 ps on 2 endpoints (route-14, `rret_data[177]` to its port register), output setup -3.1 ps on 2; -45.3 ps on 33 endpoints (route-13, `core_rst_n` to a band clock gate's enable), met at TT; -104.1 ps on 110 (route-11); -101.4 ps on 96 endpoints (route-10, `cfg_n` through the address adder to the V buffers' addresses), met at TT; -99.4 ps on 125 (route-9); -121.5 ps on 126 (route-8); release-1 -131.6 ps on 228 (`u_tile_3/out_valid` to the result assembly in the west column), -30.6 ps at TT; -258.4 ps (route-4) | `signoff run`, route-20, route-18, route-16, route-15, route-14, route-13, route-11, route-10, route-9, route-8, release-1 and route-4 |
| top hold slack | 0 ps | -7.1 ps at FF on 2 endpoints, SRAM write data (route-20); met at SS, TT and FF (route-18); -14.2 ps at FF on 5 endpoints, -5.8 ps at TT on 1, met at SS (route-16, hold repaired again in the ECO stage); -16.8 ps at FF on 574 endpoints, -7.9 ps at SS on 4, -7.2 ps at TT on 7 (route-15, hold repaired on the final global routes); -60.2 ps at FF on 2,234 endpoints, -60.7 ps at SS on 79 (route-14, a band register to a tile's held operand input); -71.2 ps at FF on 1,016 endpoints (route-13, `scan_in[8]` to a result slice's scan input); -66.6 ps on 2,461 (route-11); -69.0 ps at FF on 1,852 endpoints (route-10); -48.3 ps on 2,002 (route-9); -57.2 ps on 2,218 (route-8); -73.5 ps on 3,797 (release-1; the clock stage's repair stops on its buffer budget); -234.1 ps (route-4, not repaired) | `signoff run`, route-20, route-18, route-16, route-15, route-14, route-13, route-11, route-10, route-9, route-8, release-1 and route-4 |
| clock insertion / skew through the hierarchy, SS | 595 ps / 100 ps | 682.5 ps / 155.4 ps (553.8 / 130.4 ps at TT, 485.9 / 119.8 ps at FF; route-20); 687.9 ps / 152.5 ps (554.7 / 131.0 ps at TT, 484.7 / 120.8 ps at FF; route-16); 688.2 ps / 152.8 ps (555.1 / 131.4 ps at TT, 484.8 / 121.0 ps at FF; route-15); 655.6 ps / 161.3 ps (531.6 / 139.0 ps at TT, 468.9 / 130.4 ps at FF; route-14); 726.2 ps / 192.7 ps (593.6 / 163.8 ps at TT, 526.4 / 153.8 ps at FF; route-13); 626.4 ps / 111.8 ps (502.6 / 91.9 ps at TT and 443.9 / 93.2 ps at FF pass; route-10); 670.1 / 132.6 ps (route-9); 691.5 / 155.1 ps (route-8); 654.0 ps / 171.5 ps (release-1); 986.0 ps / 455.2 ps (route-4) | `make check-flat`, `make check-clocks`, route-20, route-16, route-15, route-14, route-13, route-10, route-9, route-8 and release-1 |
| top port registers from their mean | 47 ps | 78.7 ps at SS, 69.9 at TT, 65.1 at FF (`res_data[94]_reg`, 62 / 47 / 38 of 1,347 over; route-20, fail); 73.9 ps at SS, 68.4 at TT, 65.9 at FF (route-18, fail); 74.3 ps at SS, 68.7 at TT, 66.1 at FF (92 of 1,347 over at SS, all result output registers; route-16, fail); 74.4 ps at SS, 68.8 at TT, 66.2 at FF (`res_data[58]_reg`, 92 of 1,347 over at SS; route-15, fail); 77.3 ps at SS, 71.7 at TT, 69.4 at FF (`res_data[86]_reg`, 135 of 1,347 over at SS; route-14, fail); 98.2 ps at SS, 91.3 at TT, 90.0 at FF (`res_data[103]_reg`, 50 of 1,347 over at SS; route-13, fail); 49.9 ps (route-11, pass); 46.0 ps at SS, 34.4 at TT, 28.6 at FF (`clk`, `res_data[120]_reg`, 0 of 1,347 over), 2.2 ps (`pclk`) (route-10, pass); 62.6 ps (route-9); 76.9 ps (route-8); 44.2 ps (release-1) | `signoff run`, vsa_top, route-20, route-18, route-16, route-15, route-14, route-13, route-11, route-10, route-9, route-8 and release-1 |
| top clock slew, TT | 60 ps | 56.2 ps (route-13, pass); 46.9 ps (route-11); 43.7 ps, 0 of 14,510 clock pins over (route-10, pass); 91.2 ps on 108 (route-9); 102.4 ps on 180 (route-8); 116.9 ps on 203 (release-1) | `signoff run`, vsa_top, route-13, route-11, route-10, route-9, route-8 and release-1 |
| top slew | 0.32 ns | 0.655 ns at `wire35881/A`, 94 pins over at SS, 40 at TT, 39 at FF, no capacitance pin (route-20); 0.694 ns, 125 pins over at SS, 52 at TT, 59 at FF (route-18); 0.700 ns, 108 pins over at SS, 37 at TT, 59 at FF, no capacitance pin (route-16); 0.461 ns, 335 pins over at SS, 109 at TT, 138 at FF, no capacitance pin (route-15); 0.480 ns, 366 pins over at SS, 167 at TT, 180 at FF, no capacitance pin (route-14); 0.499 ns, 316 pins over at SS, 76 at TT, 70 at FF (route-13); 0.452 ns, 231 pins (route-11); 0.575 ns, 796 pins over at SS (route-10); 0.525 ns, 703 pins (route-9); 0.519 ns, 695 pins (route-8); 0.535 ns, 849 pins (release-1) | `signoff run`, vsa_top, route-20, route-18, route-16, route-15, route-14, route-13, route-11, route-10, route-9, route-8 and release-1 |
| top channels (tiles, band, stacked SRAMs) | 10 um | tiles 8.64 um, tile rows to the band 4.35 to 4.57 um, back-to-back SRAMs 2.12 to 2.17 um, stacked 8.40 um | `make check-channels`, release-1 |
| keep-out, cells and wiring below M6 | none | none | `make check-keepout`, release-1 (routed) |
| top global-route overflow | 0 | 377 on the final routes, 157 of the congestion report's 433 inside tile outlines (route-24, no return pin in the west column); 37 on a first pass with thirty iterations, 13 inside tile outlines, for 23% more wire (grt-10, not in the flow); 437 on the stage's first pass, 1 gcell at tile 7's west end (route-24); 363 on the first pass, 26 gcells at tile 7's west end (route-23); 356 on the first pass, 22 gcells at tile 7's west end (route-21); 548 (route-20, a clean build); 439 before the hold repair, the same as route-15's (route-18); 1,317 before the hold repair, 1,263 on the first pass (route-17, IR-2's band order and grid); 439 before the hold repair, 480 on the first pass (route-15); 2,135 (route-14, the return data's nets beside tile 7); 447 (route-13); 469 (route-11); 3,119 (route-12, hold buffers at the result assembly); 325 (route-10); 369 (route-9 and route-8); 402 (route-7 and release-1, five router iterations); 209 with twenty (grt-2, setup -331.7 ps); route-4 142,610 | runs route-24, grt-10, route-23, route-21, route-20, route-18, route-17, route-15, route-14, route-13, route-12, route-11, route-10, route-9, route-8, route-7, grt-2 |
| top routing and DRC | clean | 58 router markers after detailed routing and 50 after the ECO stage's route pass, 49 of them at the tiles' edges (4 at tile 7's west edge); sign-off's routing check 4 of 15 items, 4 LVS shorts; DRC clean on the 314 windows of `--seed 25`, which hold none of the marker places, and the flow's deck by hand on four clips at the tiles' edges finds M6.AUX.3 twice and V6.S.1-2-3 once at tile 1's west edge, and the tile's own M4.W.5 faults (route-24); 76 router markers after detailed routing and 62 after the ECO stage's route pass, 61 of them at tile 7's west edge; sign-off's routing check 4 of 12 items with 12 supply shorts, and 1 LVS short; DRC not run (route-20); 57 router markers after detailed routing, 741 after the ECO stage's restarted route pass; sign-off's routing check 34 misses and 1 LVS short at tile 7's and tile 0's west edges; DRC not run (route-18); 72 router markers after the ECO stage's 20 route iterations; sign-off's routing misses (shorts on M2 to M6, 12 supply shorts) and 1 LVS short, all at tile 7's west edge; DRC clean on the 314 windows judged (route-16); 95 router markers after 21 iterations; sign-off's routing misses (14 shorts and cut-spacing misses) and 1 LVS short, all at tile 7's west edge; DRC clean on the windows judged (route-15); 270 router markers after 20 iterations, 246 in the west column beside tile 7; 1 LVS short; 9 DRC markers (M2.S.6, M6.AUX.3) at tile 7's west edge (route-14); 55 router markers after 20 iterations, 41 against a tile's obstruction at its pins; 1 LVS short (route-13); 64 markers, 8 LVS shorts (route-11); 43 router markers after 20 iterations, at the tiles' edges; 10 LVS shorts (route-10); 31 markers, 3 LVS shorts (route-9); 34 markers, 4 LVS shorts (route-8); 87 markers, 9 LVS shorts (release-1); DRC clean on the windows judged in all (route-4: 144,270 markers, 519 shorts, 9,860 DRC markers) | `signoff run`, route-24, route-20, route-18, route-16, route-15, route-14, route-13, route-11, route-10, route-9, route-8 and release-1 |
| top static IR drop | 1.5% | 2.31% (VDD), 2.26% (VSS) at `u_rowstat_1` (route-20), 2.60% and 2.52% through the hierarchy; 2.32% (VDD), 2.27% (VSS) at `u_rowstat_1` (route-18 and route-16), 2.61% and 2.53% through the hierarchy; 10.25 / 10.27 mV (1.46%) at placement with the row statistics files in columns of their own, wide M5 and six more M7 pairs (ir-2, not routed); 2.32% (VDD), 2.27% (VSS) at `u_rowstat_1` (route-15), 2.61% and 2.52% through the hierarchy; 13 of its 16.2 mV on the M7 straps over a column of four register files (ir-1); 2.31% (VDD), 2.27% (VSS) at `u_rowstat_1` (route-14), 2.61% and 2.52% through the hierarchy; 2.31% (VDD), 2.27% (VSS) at `u_rowstat_1` (route-13), 2.61% and 2.52% through the hierarchy against 2%; 2.34% (VDD), 2.30% (VSS) at `u_rowstat_1` (7.84 mW), each tile drawing 11.23 mW; 2.64% and 2.55% through the hierarchy against 2% (route-10); 2.33% and 2.28% (release-1, route-8, route-9) | `signoff run`, `make check-ir`, route-20, route-18, route-16, route-15, route-14, route-13, route-10 and release-1 |
| tile views against flat timing | 10 ps | views-2 in route-20's top: setup over on 0 / 5 / 10 of 4,459 tile pins at SS / TT / FF (worst +12.1 ps), hold over on 0 / 1 / 3 (worst -10.5 ps), all tile outputs; views-2: setup over on 5 / 7 / 9, hold over on 1 / 2 / 2 (worst 11.0 ps, view pessimistic) in route-16's top; views-1: setup over on 5 / 7 / 9, hold over on 1,007 / 625 / 16 (worst 21.6 ps) in route-16's top; setup over on 5 / 8 / 8, hold over on 1,009 / 607 / 16 (worst 21.7 ps) in route-15's top; setup over on 6 / 6 / 16, hold over on 1,043 / 675 / 20 (worst 22.7 ps) in route-14's top; setup over on 1 / 4 / 9 of 4,459 tile pins at SS / TT / FF (worst 13.2 ps), hold over on 1,050 / 521 / 14 (worst 21.0 ps) in route-13's top; setup within 10 ps at SS (worst 9.3 ps), over on 7 / 11 of 4,459 tile pins at TT / FF (worst 13.8 ps), hold over on 1,001 / 416 / 20 at SS / TT / FF (worst 20.1 ps, outputs) in route-10's top; route-9: setup 10 / 6 / 16, hold 1,043 / 556 / 23; release-1: 0 / 7 / 10 and 1,011 / 473 / 3 | `make check-flat`, views-2 on route-20, views-2 and views-1 on route-16, route-15, route-14, route-13, route-10, route-9 and release-1 (views-1) |
| SLVT share | 35% at most | 6.3% (top, 4,549 of 72,160 cells, route-20); 6.1% (top, route-16); 6.3% (top, route-15); 7.2% (top, route-14); 2.8% (tile), 6.6% (top, routed, after the ECO's swaps; route-13), 8.5% (route-10), 7.5% (route-9), 7.9% (release-1) | `make check-slvt`, route-20, route-16, route-15, route-14, route-13, route-10, route-9 and release-1 |
| block period, full 256-key lists | 17,200 cycles | 16,909 cycles | bench `+test=workload`, `signoff run` bench of release-1 |
| block period at a round trip of exactly `LEAD` (128) | 17,200 cycles | 16,918 cycles; 16,909 up to `LEAD` - 6, 16,940 at `LEAD` + 8 | bench `+test=gaps`, run trip-1 |
| block period at `LANES` = 8 | 33,600 cycles | 33,292 cycles (12 of 12 bench runs pass) | `make sim-lanes8`, run lanes-8b |
| probe, selection and first merge, N = 384 | reported | 51,504 cycles | bench `+test=workload`, `signoff run` bench of release-1 |
| K read to score buffer | 20 cycles | 17 cycles | `make check-latency`, release-1 |
| coverage, lines / branches | 90% | 100% / 100% (both levels); the tile's own bench alone 100% / 98.9% at `--release` | `signoff run`, release-1 |
| mutants caught, all / control | 85% / 70% | tile 100% / 95%, top 100% / 95% (the control survivor is equivalent, `make check-probe-go`) | `signoff run`, release-1 |
| tile cells (LANES = 16) | about 28,000 | 31,385 synthesized, 37,553 placed | `signoff run`, release-1 |
| tile cells (LANES = 8) | about 28,000 | 20,797 synthesized (top with eight tiles 218,711) | run lanes-8 |
| top cells of its own | about 16,000 (ceiling 96,000) | 51,148 synthesized, 48,247 without buffers and ties | flow synthesis and `signoff run` size, release-1 |
| top and eight tiles, placed | about 240,000 | 367,685 (67,261 at the top and 8 x 37,553 in the tiles) | `signoff run`, release-1 |
| scan shift, every chain | pass | tile 8 chains of 531 flops; top 16 chains, 14,510 flops (both routed) | `make check-scan-tile`, `make check-scan-top`, release-1 |

`LANES` is 16: the tile synthesizes to 31,385 cells at 16 lanes and 20,797 at
8 (run lanes-8), so 16 lanes come nearest the estimate of 28,000.

## RTL freeze

The RTL is frozen as of run route-1. Any later change to `rtl/` needs a
reason from a report, a review finding or a failing test, given in its
commit and in the run record that follows it. Coverage is judged in CI from
now on.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the models of the SRAM macros and the clock gate |
| `model/` | bit-exact reference model, test-case generator and its tests |
| `tests/` | generated cases, unit benches of the tile, softmax and top units |
| `constraints/` | SDC by level, with modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks, the GDS writer and the layout picture |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`),
Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The sign-off's `drc` runs the flow's KLayout deck, whose M1 to M3 spacing
rules judge no gap between a metal edge of at most 36 nm and a longer one
(on the fault case of `make check-gaps-fault` it flags 2 of the 6 rules that
the case breaks on each layer), and at the top it reads a fifth of the die's
windows. That item stays open in `signoff/pending` (rows `vsa_tile:drc` and
`vsa_top:drc`, reason `tool:`), and `make check-gaps`
(`scripts/check_gaps.py`) stands in for the gap rules: it holds every pair
of facing M2 and M3 edges of a level's whole GDS to the design rule
manual's M1-M3 spacing table (record *Gaps at short edges* in `runs/`).

## Use

    make tile-final           # the tile from synthesis to GDS (tile-place, tile-cts, tile-route stop earlier)
    make tile-views           # the tile's LEF, GDS, netlist, SPEF, SDC and Liberty at SS, TT and FF
    make top-final            # the top to GDS, after the tile's views
    make top-views            # the top's LEF, GDS, netlist, SPEF, Liberty at SS, TT and FF, SDC by mode and corner
    make check-release-sdc    # each released SDC of the top read alone in sta
    make -j4 signoff          # both levels to GDS, signoff run on each, then the project's checks; writes runs/signoff.csv and runs/signoff_status.csv
    make -j5 -k signoff release-bars   # the same with `signoff run --release` on each level beside it
    make ci                   # the test command that CI runs
    make -k check-own         # utilization, channels, keep-out, clocks, SLVT, IR split, K-read latency, landing, requests, config copies (-k runs every one)
    make check-landing        # every returned row written once and unchanged (bench with a bound monitor)
    make check-requests       # every request leaves the port once, in order, at most LEAD outstanding (same way)
    make check-config         # each registered copy of a cfg_n term equals the term whenever it is used (same way)
    make check-flat           # flat timing of the hierarchy against the tile's views
    make check-floorplan      # pin sides, layers, keep-out, tiles and band, scan chains of both levels' newest placed database
    make check-scan-tile      # scan shift through every chain (also check-scan-top)
    make check-reset-x        # four-state reset simulation of both levels
    make check-probe-go       # the top's surviving mutant proved equivalent (Yosys, SymbiYosys)
    make check-units          # unit benches of the top's units and of the softmax and probe units (Verilator)
    make check-gaps           # M2 and M3 gaps at short edges on each level's whole final GDS (also in check-own)
    make sim-lanes8           # the top's bench at LANES = 8 (synth-lanes8 synthesizes both levels)

Each own check has a target ending in `-fault` that runs it on a bad input
from `tests/cases/` and passes only when the check fails there.
`make ci` runs `signoff run --only lock,design,bench` on each level, mutants
once the bench passes, coverage, `signoff run --early` on each level, the
tile's flow through placement, the floorplan check (and that check failing on
a shifted chain pin), the top's floorplan and grid scripts run against the
abstract of the placed tile with the same check on their database (and that
check failing on a south-row tile turned to R0), the model's tests, the
reset simulation with its fault, `make check-probe-go` with its fault, and
the unit benches (`make check-units`) with theirs, the softmax benches on an
RTL copy whose exponent table has one threshold moved by one code, and the
gap check's fault (`make check-gaps-fault`, a GDS that breaks each of its
rules on M2 and M3 by one grid step, and one that meets them). It ends
with a line `N passed, N failed, N skipped`. The reset fault took 6 s, the
probe_go proof 8 s and its fault 1 s; the unit benches took 195 s and
their fault 17 s, beside a layout run. The top's floorplan step took 3.4 minutes at four threads.
It checks pin sides, routing layers, supply pins, keep-out, tile rows and
orientation, the band and the scan enable. Placement, utilization and the
chains are left to `make check-floorplan`, a step of `make signoff`, which
reads the final databases. `make check-landing`, `make check-requests`, `make check-config`
and their faults stay out of CI because they build the bench with a bound monitor in
Verilator, and we keep every CI step under about two minutes. The landing
check took 179 s (two threads) and its fault 198 s (one thread, two builds),
the request check 191 s and its fault 191 s (one thread each), the config
check 198 s over its five bench runs and the bad half of its fault 192 s
(three threads each). The checks
run in `make check-own` and `make signoff`, their faults in
`make check-own-faults`. Among these, `make check-round-trip-fault` builds
the bench on a copy of the RTL with half the request window, where the
`gaps` run's job at a round trip of `LEAD` must fail on its block period
(178 s, two threads).

## Open items

Every check that is not met has a row in `signoff/pending` with its figure.
The main ones:

- Route-20 (record *Route-20* in `runs/`), a clean build of c55475f with
  the views-2 tile, signed off the tile again (PASS; LEF and GDS as
  release-1's, Liberty views as views-2's, byte for byte). Its top's ECO
  stage was finished from the stage's repaired database later that day
  with the route script of commit eb9a7c7, which takes out every signal
  net of a macro on which an attempt stopped with `DRT-1231`. The top's
  sign-off without DRC ends PARTIAL on routing, ir, lvs, slack, clocks,
  electrical and record: setup -50.7 ps at SS on 42 endpoints (the worst two
  are return ports, `rret_data[774]` and `[546]`), hold -7.1 ps at FF on
  two SRAM write-data pins, 94 slew pins at SS, the port registers' spread
  78.7 ps at SS, 2.31% of IR drop, 61 of the route pass's 62 markers and
  the one LVS short at tile 7's west edge. `make check-floorplan` (19
  targets met), `make check-scan-top` and the tile's views against flat
  timing at SS pass on its final top; flat timing reads 682.5 / 155.4 ps of
  clock insertion and skew at SS.
- Route-18 (record *Route-18* in `runs/`) ends PARTIAL
  (sign-off without DRC) on routing, ir, lvs, slack, clocks and
  electrical. Hold is met at every corner. Setup misses by 47.9 ps at SS
  on 40 endpoints, on the path of route-16's worst miss, where a repeater
  stands at the driver's end of a 150 um net and the capture clock comes
  99.6 ps before the launch clock. The ECO stage's route pass was
  restarted in the same session after `DRT-1231` and stalled at 741
  markers. It now starts each attempt from the repaired database. In
  route-19, the same ECO stage with that route pass over route-18's
  routes, the second attempt ended at 73 markers with the same timing,
  but LVS reads 5 shorts (route-18: 1).
- Routing, LVS and DRC at tile 7's west edge: sign-off's routing misses,
  the LVS short and the deck's M2 spacing and M6 bend faults lie at tile
  7's west edge and tile 0's, on return-data nets and tile 7's chain nets
  whose global routes run through the tile's outline, where M2 to M6 have
  no capacity. Two causes were found (record *Gaps at short edges*): the
  legalizer put the loads of return ports under tile 7 in the west
  column's south-west corner, so their nets ran west under the tile and
  up beside its edge, and 79 return pins of bank 3 stood in the west
  column, whose nets climbed it and turned east across tile 7's
  north-west corner, beside tile 7's chain pins. Commit 53a8238 moves the
  loads that stand beside their tile above their pins and keeps every
  return pin under the south row; on route-24's first global-route pass
  one gcell overflows at tile 7's west end (route-21: 22). The return
  port registers then miss hold on the final global routes on 1,505
  endpoints (route-20: 737), which the global-route stage's hold repair
  has to work through; moving every load (route-21) made it 3,817, and the
  repair made no visible progress in 70 minutes. Route-24, routed to
  GDS with the global-route stage's hold repair done (98 minutes for the
  stage), leaves 4 router markers at tile 7's west edge (`chain_sum[395]`
  and `rret_data[901]`) and 45 at the other tiles' edges that face the
  gaps between tiles 0 and 1, 7 and 6, and 5 and 4: the class of fault
  has moved, not gone. Each of those nets has a global route on M2 to M6
  in a gcell inside a tile's outline (157 of the final route's 433
  overflow lie there), taken when the strips between the band and the
  tile rows are full. Thirty extra global-route iterations (grt-10) leave
  13 such gcells, for 23% more wire (record *Route-24 to GDS*).
  The hold buffers that stood beside tile 7 are gone (route-18).
  In route-20 the detailed router left 69 of its 76 markers at that edge,
  on nine return-data nets and the supply, and the ECO stage's route pass
  61 of its 62. Those nets' ports lie on the south edge under tile 7, and
  each port's only load is a repeater north of the tile, so each net must
  cross the tile's 85 um on M7 or run round its west edge. The return
  ports' registers stand in the band, not by their pins (`rret_data[546]`'s
  285 um west of its pin), and the two worst setup paths are such ports.
- Clocks: the port registers' spread (73.9 ps at SS against 47 ps) comes
  only from the result assembly's output registers, two of whose leaf
  buffers hang 122 um from their driver in the north-west corner (106 ps
  where a level takes 26 to 45 ps). The clock through the hierarchy is
  687.9 / 152.5 ps at SS against 595 / 100 ps (route-16), latest in the
  same west column. A separate west tree from the port (cts-w1) made both
  worse at the clock stage and was not kept. On route-20's first
  global-route pass the 43 port registers over the limit sat behind five
  output gate copies in that corner, whose leaf buffers take their clock 64
  to 122 um from the level-6 buffers. The gates moved onto the level-6
  nets left 19 over, and as ICGx5 all 43 (trials, not kept).
- The static IR drop needs a new band plan (2.32% against 1.5% at
  `u_rowstat_1`, 2.61% through the hierarchy against 2%). IR-2's order,
  with the row statistics files in columns of their own and a wider grid,
  meets the drop at placement but tripled the global-route overflow
  (route-17), so the band needs M6 capacity found elsewhere first.
- The sign-off command's record check (signoff 1.6d) reads every value of
  `runs/signoff.csv` as a number, and on a value such as `PASS` or a commit
  hash it stops with `runs/signoff.csv must have the columns name, figure
  and value`; in a whole run it also fails on every recorded figure that it
  does not count as measured (72 of the tile's 86 in route-14's tile run).
  Release-1's file held the verdicts, the checks' statuses, the commit and
  all of each level's figures, which is why the tile's record item (and the
  top's since route-10) erred. `scripts/signoff_csv.py` now writes to
  `runs/signoff.csv` only the main figures, those that the command prints
  on its `figures:` line, and the rest to `runs/signoff_status.csv`;
  release-1's record was split so, with every row unchanged.
- The tile's Liberty views (views-2) read setup up to 12.8 ps better and
  hold up to 11.0 ps worse than flat timing on a few outputs (`make
  check-flat` on route-16: 5 / 7 / 9 pins over in setup and 1 / 2 / 2 in
  hold at SS / TT / FF), because the view's table sees the top's net as a
  lumped load behind the tile pin. Views-1 carried only the late
  clock-to-output delay and read hold up to 21.6 ps better on every
  output-launched path. In route-20's top, the first built with views-2, flat
  timing reads 0 / 5 / 10 pins over in setup (worst +12.1 ps at FF) and
  0 / 1 / 3 in hold (worst -10.5 ps), all tile outputs.
- With a round trip of exactly `LEAD`, the block period misses its limit at
  `LEAD` of 5 or less: 17,219 cycles at `LEAD` = 5, 17,290 at 4, 17,674 at 2
  and 18,952 at 1 (round trip 2), and at `LANES` = 8 33,602, 33,673, 34,057
  and 35,335 against 33,600 (runs trip-1 and trip-2, *Round trip at the
  memory port*). It is met at the reset value and at every `LEAD` measured
  from 6 up (6, 7, 8 and 128: 17,164, 17,128, 17,098 and 16,918 cycles, and
  33,547, 33,511, 33,481 and 33,301 at `LANES` = 8). The interface and the
  integration notes ask for `LEAD` of 8 or more.
- The sign-off's mutants check counts a survivor at the top that is
  equivalent at the ports: `probe_go` inverted as the load condition of
  `unit_final` in `vsa_sequencer` (rtl/vsa_sequencer.sv:104). `make
  check-probe-go` proves the equivalence with Yosys and SymbiYosys under
  three stated facts of the neighbouring units; the sign-off's own proof
  leaves it undecided.
- At the top, the four-state reset simulation (`make check-reset-x`) runs
  Icarus on the design as Yosys elaborates it (`read_slang`, `proc`,
  `flatten`, `opt_clean`), not on the RTL text. Icarus 13 rejects the
  keyed assignment patterns in `vsa_band` (`'{valid: ...}`) and aborts on
  member selects of an unpacked structure array (`bank_read[b].valid`).
  The elaborated form has the same flops, reset values and SRAM and clock
  gate models, but every `always` block becomes flip-flops and
  multiplexers, and the hierarchy is flattened. An unknown `if` or `case`
  select then gives an unknown output where the RTL would take one branch,
  so the check is stricter than an RTL simulation, never weaker. The tile
  runs on its RTL. `make check-reset-x-fault` runs both levels on a copy
  whose result and tile output valids lose their resets
  (`tests/cases/reset/drop_valid_reset.patch`) and passes only when both fail.
- `make check-clocks` once read the routed top's clock without its
  extracted parasitics (388.1 ps at SS in route-4); it now reads them back
  through a SPEF and gives flat timing's figures (986.0 / 455.2 ps at SS on
  route-4).
