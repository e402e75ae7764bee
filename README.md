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

*The routed top of release 1.0 (run release-1, commit f23fcb4): eight tiles
around the SRAM band, with the result assembly in the west column.*

## Status

Release 1.0 is commit f23fcb4 (record *Release 1.0* in `runs/`). The design
is **not signed off**.

The current tile is route-26's, built with the grid's M3 via pads
stretched to 38 nm and with every pin shape of its GDS drawn as metal. It
passes its sign-off (SIGNOFF PASS, 29 passed), `make check-gaps`, and `make
check-deck`, the flow's deck over the tile's whole GDS (record *Route-26*
in `runs/`).

The last top taken to GDS is route-24's, the flow of commit 53a8238 on
route-21's tile (record *Route-24 to GDS*). Its sign-off without DRC ends
PARTIAL.
Hold is met at every corner, while setup, routing, LVS, slew, the port
registers' spread and the static IR drop stay open. The router leaves
shorts against the tiles wherever a global route runs on M2 to M6 inside a
tile's outline. `signoff run --only drc --seed 25` passes on its GDS but
reads none of those places. The function checks and the project's own
checks were not run on this top. Its routed layout is
`runs/vsa_top_route24.png`. Route-26 builds the same top flow against
route-26's tile to GDS, and every figure of its top equals route-24's, from
the clock stage to the sign-off without DRC. In its GDS the deck no longer
finds the tiles' M4.W.5 markers.

Function, bench, coverage, mutants, equivalence, gate-level simulation,
crossings, placement, macros, grid, power, constraints and exceptions, die
area, channels, keep-out, scan shift and the four-state reset are closed.
The run table and one record per deciding run are in `runs/` (*Runs*).

## Targets and results

Each figure names its run, and each run the commit its flow came from:
release-1 f23fcb4 (clean `make signoff`, both levels), route-13 8de7f2f
(top, from the clock stage on, over route-12's synthesis and placement of
a238606's RTL), route-20 c55475f (clean `make signoff`, both levels, to the
top's ECO stage) and 6a40f0a (the top's ECO route pass, resumed from its
repaired database, the final stage, views and sign-off without DRC),
route-21 f6fe8e0 (tile, the grid's M3 via pads stretched), route-26 12bdba0
(both levels from RTL, the tile's pin shapes drawn as metal), route-24 53a8238
(top, from the placement stage to GDS over route-22's floorplan and global
placement, on route-21's tile, sign-off without DRC and a separate DRC
run), trip-1 76b7ca2 (bench) on the RTL of f0815f6, lanes-8 (synthesis at
eight lanes) and lanes-8b 9aa172e (bench at eight lanes).

| target | limit | measured | source |
|---|---|---|---|
| tile setup slack, routed, SS | 0 ps | +11.5 ps | `signoff run`, vsa_tile, route-26 (SIGNOFF PASS) |
| tile hold slack, routed, FF | 0 ps | +5.4 ps | `signoff run`, vsa_tile, route-26 |
| tile slew | 0.32 ns | 0.311 ns (SS) | `signoff run`, vsa_tile, route-26 |
| tile clock insertion / skew, SS | 350 ps / 80 ps | 263.9 ps / 38.1 ps | `make check-clocks`, release-1 |
| tile port registers from their mean | 47 ps | 10.3 ps at SS | `signoff run`, vsa_tile, route-26 |
| tile utilization | 60% | 62.5% | `make check-util`, route-26 |
| tile static IR drop | 0.5% | 0.294% | `signoff run`, vsa_tile, route-26 |
| tile DRC, LVS, antennas, routing | clean | clean: sign-off's DRC on the 36 of 96 windows it reads, LVS and routing pass (antennas not applicable), and the flow's deck over the whole GDS in 24 clips finds no marker of a judged rule | `signoff run`, vsa_tile, and `make check-deck`, route-26 |
| metal gaps at short edges, M2 and M3 (design rule manual, S.1 to S.6) | none | tile none (route-26). Top 1 M2.S.4 gap of 13 nm at a router short inside tile 1, and 2 M3.S.2 gaps of 24 nm between a via's M3 end and a grid via pad's 90 nm edge (route-24) | `make check-gaps`, route-26 (both levels) and route-24 |
| tile power, workload | reported | 11.23 mW | `signoff run`, vsa_tile, route-26 |
| top power, workload | reported | 253.74 mW | `signoff run`, vsa_top, route-20 |
| tile die area | 8,600 um2 | 8,280 um2 (112.75 x 73.44 um) | `signoff run` goals, release-1 |
| top die area | 152,000 um2 | 150,977 um2 (550.37 x 274.32 um) | `signoff run` goals, release-1 |
| top setup slack, SS | 0 ps | -289.1 ps on 75 endpoints, worst path through `net37361`, a net of the ECO stage's buffering round (-101.2 ps at TT, -48.0 ps at FF) | `signoff run`, vsa_top, route-24 and route-26 |
| top hold slack | 0 ps | met at SS, TT and FF (+1.3 ps) | `signoff run`, vsa_top, route-24 and route-26 |
| clock insertion / skew through the hierarchy, SS | 595 ps / 100 ps | 682.5 ps / 155.4 ps (553.8 / 130.4 ps at TT, 485.9 / 119.8 ps at FF) | `make check-flat`, route-20 |
| top port registers from their mean | 47 ps | 88.2 ps at SS, 79.5 at TT, 75.3 at FF, on 37 / 18 / 15 of 1,347 (`res_data[71]_reg`) | `signoff run`, vsa_top, route-24 and route-26 |
| top clock slew, TT | 60 ps | 56.2 ps | `signoff run`, vsa_top, route-13 |
| top slew | 0.32 ns | 1.153 ns at `_48118_/A1`, 132 pins over at SS, 71 at TT, 89 at FF, and 1 pin over its capacitance at each corner (54.5 fF against 46.08 fF) | `signoff run`, vsa_top, route-24 and route-26 |
| top channels (tiles, band, stacked SRAMs) | 10 um | tiles 8.64 um, tile rows to the band 4.35 to 4.57 um, back-to-back SRAMs 2.12 to 2.17 um, stacked 8.40 um | `make check-channels`, release-1 |
| keep-out, cells and wiring below M6 | none | none | `make check-keepout`, release-1 (routed) |
| top global-route overflow | 0 | 377 on the final routes, 157 of the congestion report's 433 inside tile outlines | global-route stage, route-24 and route-26 |
| top routing and DRC | clean | 58 router markers after detailed routing and 50 after the ECO stage's route pass, 49 of them at the tiles' edges. Sign-off's routing check passes 4 of 15 items, LVS finds 4 shorts. DRC passes on the 314 windows of `--seed 25`, which hold none of the marker places, and the flow's deck by hand on four clips at the tiles' edges finds M6.AUX.3 twice and V6.S.1-2-3 once at tile 1's west edge. Route-24's tile GDS also left 8 M4.W.5 markers at each tile's east chain pins, which route-26's does not. | `signoff run`, vsa_top, and the deck on clips, route-24 and route-26 |
| top static IR drop | 1.5% | 2.32% (VDD), 2.28% (VSS) at `u_rowstat_1` | `signoff run`, vsa_top, route-24 and route-26 |
| tile views against flat timing | 10 ps | views-2 in route-20's top, setup over on 0 / 5 / 10 of 4,459 tile pins at SS / TT / FF (worst +12.1 ps) and hold over on 0 / 1 / 3 (worst -10.5 ps), all tile outputs | `make check-flat`, route-20 |
| SLVT share | 35% at most | tile 2.8%, top 6.3% (4,549 of 72,160 cells) | `make check-slvt`, route-20 |
| block period, full 256-key lists | 17,200 cycles | 16,909 cycles | bench `+test=workload`, `signoff run` bench of release-1 |
| block period at a round trip of exactly `LEAD` (128) | 17,200 cycles | 16,918 cycles | bench `+test=gaps`, run trip-1 |
| block period at `LANES` = 8 | 33,600 cycles | 33,292 cycles (12 of 12 bench runs pass) | `make sim-lanes8`, run lanes-8b |
| probe, selection and first merge, N = 384 | reported | 51,504 cycles | bench `+test=workload`, `signoff run` bench of release-1 |
| K read to score buffer | 20 cycles | 17 cycles | `make check-latency`, route-20 |
| coverage, lines / branches | 90% | 100% / 100% (both levels), the tile's own bench alone 100% / 98.9% at `--release` | `signoff run`, release-1 |
| mutants caught, all / control | 85% / 70% | tile 100% / 95%, top 100% / 95% (the control survivor is equivalent, `make check-probe-go`) | `signoff run`, release-1 |
| tile cells (LANES = 16) | about 28,000 | 31,385 synthesized, 37,553 placed | `signoff run`, release-1 |
| tile cells (LANES = 8) | about 28,000 | 20,797 synthesized (top with eight tiles 218,711) | run lanes-8 |
| top cells of its own | about 16,000 (ceiling 96,000) | 51,148 synthesized, 48,247 without buffers and ties | flow synthesis and `signoff run` size, release-1 |
| top and eight tiles, placed | about 240,000 | 367,685 (67,261 at the top and 8 x 37,553 in the tiles) | `signoff run`, release-1 |
| scan shift, every chain | pass | tile 8 chains of 531 flops, top 16 chains of 14,510 flops, both routed | `make check-scan-tile`, `make check-scan-top`, release-1 (the top again on route-20) |

The tile rows that name release-1 or route-20 hold figures of the tile
before its grid's M3 via pads were stretched. Route-26's tile has the same
LEF as release-1, and its Liberty views have not been held against flat
timing.

`LANES` is 16. The tile synthesizes to 31,385 cells at 16 lanes and 20,797
at 8 (run lanes-8), so 16 lanes come nearest the estimate of 28,000.

The block period at a round trip of exactly `LEAD` meets its limit at
every `LEAD` measured from 6 up and misses it at 5 or less (17,219 cycles
at `LEAD` = 5 in run trip-2, on the RTL of c55475f, record *Round trip at
the memory port*). The interface and the integration notes ask for `LEAD`
of 8 or more.

## RTL freeze

The RTL is frozen as of run route-1. Any later change to `rtl/` needs a
reason from a report, a finding in *Design review* or a failing test, given
in its commit and in the run record that follows it. Coverage is judged in
CI.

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
rules judge no gap between a metal edge of at most 36 nm and a longer one.
On the fault case of `make check-gaps-fault` the deck flags 2 of the 6 rules
that the case breaks on each layer. The sign-off also reads only a fifth of
the top's windows. That item stays open in `signoff/pending` (rows
`vsa_tile:drc` and `vsa_top:drc`, reason `tool:`), and `make check-gaps`
(`scripts/check_gaps.py`) stands in for the gap rules. It holds every pair
of facing M2 and M3 edges of a level's whole GDS to the design rule
manual's M1-M3 spacing table (record *Gaps at short edges* in `runs/`).
`make check-deck` (`scripts/deck_clips.py`) runs the flow's deck over flat
clips that together cover a level's whole GDS, counting only drawn shapes
as metal, and fails on any marker of a rule that the sign-off judges. The
rules that the sign-off counts as broken by stock blocks too are counted
and listed, as `signoff help decks` gives them for ASAP7. On the tile it
takes about 12 minutes at four clips at a time.

The sign-off's record check (signoff 1.6d) reads every value of
`runs/signoff.csv` as a number. `scripts/signoff_csv.py` therefore writes
there only the main figures, those that the command prints on its
`figures:` line, and puts the verdicts, statuses, commit and other figures
in `runs/signoff_status.csv`.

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
    make check-deck           # the flow's deck over clips that cover each level's whole final GDS (DECK_BOX for a part)
    make sim-lanes8           # the top's bench at LANES = 8 (synth-lanes8 synthesizes both levels)

Each own check has a target ending in `-fault` that runs it on a bad input
from `tests/cases/` and passes only when the check fails there.

`make ci` runs `signoff run --only lock,design,bench` on each level, the
mutants once the bench passes, coverage, `signoff run --early` on each
level, the tile's flow through placement, and the top's floorplan and grid
scripts against the abstract of the placed tile. The floorplan check runs
on both databases (pin sides, routing layers, supply pins, keep-out, tile
rows and orientation, the band and the scan enable), together with its
faults (a shifted chain pin, a south-row tile turned to R0). CI then runs
the model's tests, the reset simulation, `make check-probe-go` and the unit
benches, each with its fault (for the softmax benches, an RTL copy whose
exponent table has one threshold moved by one code), the gap check's
fault, and the deck check's fault (a lone M4 stub of 40 nm). It ends with
a line `N passed, N failed, N skipped`. Placement,
utilization and the chains are left to `make check-floorplan`, a step of
`make signoff`, which reads the final databases. `make check-landing`,
`make check-requests`, `make check-config` and their faults stay out of CI,
because they build the bench with a bound monitor in Verilator and take
longer than the two minutes that we allow a CI step. They run in `make
check-own` and `make signoff`, and their faults in `make check-own-faults`.

At the top, `make check-reset-x` simulates the design as Yosys elaborates
it, since Icarus 13 rejects some structure syntax of `vsa_band`. This is
stricter than an RTL simulation, never weaker. The tile runs on its RTL.

## Open items

Every check that is not met has a row in `signoff/pending` with its
figure. The open items are these:

- **Routing and LVS at the tiles' edges.** Route-24's ECO route pass left
  50 router markers, 49 at the tiles' edges (4 at tile 7's west edge and 45
  at the edges that face the gaps between tiles 0 and 1, 7 and 6, and 5 and
  4), and LVS finds 4 shorts there. Every net they name has a global route
  on M2 to M6 inside a tile's outline, where the router has no capacity,
  taken when the strips between the band and the tile rows are full.
  Thirty global-route iterations in place of five leave 13 overflowing
  gcells inside tile outlines instead of 104 on the first pass, for 23%
  more wire (grt-10), but on the final route they give setup -1,035.0 ps
  and hold -400.6 ps on global-route parasitics (route-25), so the flow
  keeps five (record *Route-24 to GDS*). The congestion lies over the band
  SRAMs that stand under the gaps between tiles 0 and 1 (`u_vbuf_0`) and
  tiles 5 and 4 (`u_kbuf_1`), which only M6 crosses from east to west
  (record *Route-26*).
- **Setup and slew.** Route-24's worst setup path (-289.1 ps at SS) runs
  through `net37361`, a net of the ECO stage's buffering round whose driver
  and loads stand 43 um apart, but which the route pass left at 529 um of
  wire and 85.1 fF. The same net holds the worst slew pin (1.153 ns).
  Before the ECO stage split it, its net (`_07389_`) already had a global
  route inside tile 5's north edge, so this miss belongs to the same fault
  as the routing item (records *Route-24 to GDS* and *Route-26*).
- **Clocks.** The port registers stand up to 88.2 ps at SS from their mean
  against 47 ps (route-24), and the clock through the hierarchy reads 682.5
  / 155.4 ps at SS against 595 / 100 ps (route-20). On route-20's first
  global-route pass every port register over the limit was a result output
  register behind five output gate copies in the north-west corner, whose
  leaf buffers take their clock 64 to 122 um from the level-6 buffers
  (record *Route-20*).
- **Static IR drop.** The top reads 2.32% (VDD) against 1.5% (route-24),
  and the hierarchy 2.60% against 2% (route-20). Of the top's 16.2 mV, 13
  build up on the M7 straps over the column of four register files (ir-1).
  IR-2's band order with a wider grid meets the drop at placement, but it
  overflowed the global route by 1,317 (route-17), so the band needs M6
  capacity found elsewhere first (records *IR-1* and *IR-2*).
- **DRC (`tool:`).** Besides the deck's blind spot (see Tools), the
  sign-off reads 36 of the tile's 96 windows and 314 of the top's 1,568.
  `make check-deck` reads the rest. On route-26's tile it finds no marker
  of a judged rule. On route-26's top a run that had not ended had read
  150 of 392 clips (x 0 to 196.6 um) and found M6.AUX.3, V6.S.1-2-3 and
  M5.W.5 markers. On four clips
  at the tiles' edges of route-26's top it finds M6.AUX.3 twice and
  V6.S.1-2-3 once at tile 1's west edge, at the router's shorts (record
  *Route-26*).
- **Tile views against flat timing.** With views-2 in route-20's top, 10
  tile pins at FF read setup more than 10 ps apart from flat timing (worst
  +12.1 ps) and 3 read hold so (worst -10.5 ps), all on tile outputs, where
  the view's table sees the top's net as a lumped load (record *Early
  clock-to-output in the tile views*).
- **Record.** No sign-off of the top has passed. Release-1 is recorded in
  `runs/signoff.csv` with verdict OPEN, and the later sign-offs of the top
  ran without DRC and are not recorded.
