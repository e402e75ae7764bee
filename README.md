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

![routed top, route-4](runs/vsa_top_route.png)

*The routed top of run route-4 (commit 7426c3e), the last floorplan that
went to GDS: eight tiles around the SRAM band.*

The design is **not signed off**, and release 1.0 has not been made. The
tile runs from RTL to GDS and passes its whole sign-off run (SIGNOFF PASS,
route-2). The top went to GDS and through its whole sign-off run in
route-4, which failed on routing, DRC, LVS, timing, clocks and IR drop. Its
band has since been re-planned (route-5 to route-6d), and the re-planned top
was judged at global routing: the overflow fell from 142,610 (route-4) to
21,751 (route-5c) and 181 (route-6d), which is not yet zero, so detailed
routing has not been started on it.
The open items are listed below and in `signoff/pending`.

## Targets and results

Each figure names its run, and each run the commit its flow came from:
route-2 (tile) c561175, route-4 (top, previous floorplan) 7426c3e,
views-1 9faa6fa, route-5b (top, re-planned band, to global routing)
022216a with the synth-2 netlist (RTL of 581be20), route-5c 6169d7f with
the synth-3 netlist (RTL of f0815f6), lanes-8b 9aa172e, trip-1 76b7ca2
(bench) on the RTL of f0815f6.

| target | limit | measured | source |
|---|---|---|---|
| tile setup slack, routed, SS | 0 ps | +11.5 ps | `signoff run`, vsa_tile, route-2 (SIGNOFF PASS) |
| tile hold slack, routed, FF | 0 ps | +5.1 ps | `signoff run`, vsa_tile, route-2 |
| tile slew | 0.32 ns | 0.311 ns (SS) | `signoff run`, vsa_tile, route-2 |
| tile clock insertion / skew, SS | 350 ps / 80 ps | 263.9 ps / 38.1 ps | `make check-clocks`, tile of route-4 |
| tile port registers from their mean | 47 ps | 12.9 ps | `signoff run`, vsa_tile, route-2 |
| tile utilization | 60% | 62.5% (57.1% placed) | `make check-util`, route-2 |
| tile static IR drop | 0.5% | 0.29% (VDD), 0.26% (VSS) | `signoff run`, vsa_tile, route-2 |
| tile DRC, LVS, antennas, routing | clean | clean | `signoff run`, vsa_tile, route-2 |
| tile power, workload | reported | 11.2 mW | `signoff run`, vsa_tile, route-2 |
| tile die area | 8,600 um2 | 8,280 um2 (112.75 x 73.44 um) | tile LEF, route-2 |
| top die area | 152,000 um2 | 150,977 um2 (550.37 x 274.32 um) | floorplan, route-5b |
| top setup slack, SS | 0 ps | -258.4 ps routed (route-4); -64.8 ps after the tree, -155.2 ps at global route (route-5c, return pins to their registers) | `signoff run`, route-4; flow reports, route-5c |
| top hold slack | 0 ps | -234.1 ps at FF routed (route-4, not repaired); -50.0 ps at FF after capped repair (route-5c) | `signoff run`, route-4; flow report, route-5c |
| clock insertion / skew through the hierarchy, SS | 595 ps / 100 ps | 986.0 ps / 455.2 ps (routed, route-4); registers 541.6 to 600.9 ps and tile flops about 553 ps after the tree (route-5c, estimate) | `make check-flat`, `make check-clocks`; flow report, route-5c |
| top channels (tiles, band, stacked SRAMs) | 10 um | tiles 8.64 um, tile rows to the band 4.35 to 4.57 um, back-to-back SRAMs 2.12 to 2.17 um, stacked 8.40 um | `make check-channels`, route-5b and route-5c (placed) |
| keep-out, cells and wiring below M6 | none | none | `make check-keepout`, route-4 (routed); `check-floorplan-top`, route-5b |
| top global-route overflow | 0 | 181 (M6 142; route-6d); 361 (route-6c); 21,751 (route-5c); route-4 142,610 | runs route-6c, route-6d |
| top routing and DRC | clean | 144,270 router markers after two iterations | run route-4 |
| top static IR drop | 1.5% | 2.33% (VDD), 2.32% (VSS), tiles drawing no power | `signoff run`, vsa_top, route-4 |
| tile views against flat timing | 10 ps | setup over on 5 of 4,459 tile pins at SS (worst 12.7 ps), hold on 1,005 (worst 19.7 ps, outputs) | `make check-flat`, views-1 on route-4 |
| SLVT share | 35% at most | 2.8% (tile), 6.9% (top, routed) | `make check-slvt`, route-4 |
| block period, full 256-key lists | 17,200 cycles | 16,909 cycles | bench `+test=workload`, synth-2 and synth-3 |
| block period at a round trip of exactly `LEAD` (128) | 17,200 cycles | 16,918 cycles; 16,909 up to `LEAD` - 6, 16,940 at `LEAD` + 8 | bench `+test=gaps`, run trip-1 |
| block period at `LANES` = 8 | 33,600 cycles | 33,292 cycles (12 of 12 bench runs pass) | `make sim-lanes8`, run lanes-8b |
| probe, selection and first merge, N = 384 | reported | 51,504 cycles | bench `+test=workload`, synth-2 and synth-3 |
| K read to score buffer | 20 cycles | 17 cycles | `make check-latency`, synth-3 |
| coverage, lines / branches | 90% | 100% / 100% (both levels) | `signoff run --only coverage` |
| mutants caught, all / control | 85% / 70% | tile 100% / 95%, top 30 of 30 / 19 of 20 (the control survivor is equivalent, `make check-probe-go`) | `signoff run --only mutants`, synth-3 |
| tile cells (LANES = 16) | about 28,000 | 31,385 synthesized, 37,465 routed | runs synth-1, route-1 |
| tile cells (LANES = 8) | about 28,000 | 20,797 synthesized (top with eight tiles 218,711) | run lanes-8 |
| top cells of its own | about 16,000 (ceiling 96,000) | 51,148 synthesized, 48,270 without buffers and ties | run synth-3 |
| top and eight tiles, placed | about 240,000 | 364,740 (route-4) | *Integration notes* |
| scan shift, every chain | pass | tile 8 chains of 531 flops; top 16 chains, 14,518 flops (both routed) | `make check-scan-tile`, `make check-scan-top`, route-4 |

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

## Use

    make tile-final           # the tile from synthesis to GDS (tile-place, tile-cts, tile-route stop earlier)
    make tile-views           # the tile's LEF, GDS, netlist, SPEF, SDC and Liberty at SS, TT and FF
    make top-final            # the top to GDS, after the tile's views
    make top-views            # the top's LEF, GDS, netlist, SPEF, Liberty at SS, TT and FF, SDC by mode and corner
    make check-release-sdc    # each released SDC of the top read alone in sta
    make signoff              # both levels to GDS, signoff run on each, then the project's checks
    make ci                   # the test command that CI runs
    make check-own            # utilization, channels, keep-out, clocks, SLVT, IR split, K-read latency, landing, requests
    make check-landing        # every returned row written once and unchanged (bench with a bound monitor)
    make check-requests       # every request leaves the port once, in order, at most LEAD outstanding (same way)
    make check-flat           # flat timing of the hierarchy against the tile's views
    make check-scan-tile      # scan shift through every chain (also check-scan-top)
    make check-reset-x        # four-state reset simulation of both levels
    make check-probe-go       # the top's surviving mutant proved equivalent (Yosys, SymbiYosys)
    make sim-lanes8           # the top's bench at LANES = 8 (synth-lanes8 synthesizes both levels)

Each own check has a target ending in `-fault` that runs it on a bad input
from `tests/cases/` and passes only when the check fails there.
`make ci` runs `signoff run --only lock,design,bench` on each level, mutants
once the bench passes, coverage, `signoff run --early` on each level, the
tile's flow through placement, the floorplan check (and that check failing on
a shifted chain pin), the model's tests, the reset simulation with its fault
and `make check-probe-go` with its fault. It ends with a line `N passed,
N failed, N skipped`. The reset fault took 6 s, the probe_go proof 8 s and
its fault 1 s. `make check-landing`, `make check-requests` and their faults
stay out of CI because they build the bench with a bound monitor in
Verilator, and we keep every CI step under about two minutes. The landing
check took 179 s (two threads) and its fault 198 s (one thread, two builds),
the request check 191 s and its fault 191 s (one thread each). The checks
run in `make check-own` and `make signoff`, their faults in
`make check-own-faults`. Among these, `make check-round-trip-fault` builds
the bench on a copy of the RTL with half the request window, where the
`gaps` run's job at a round trip of `LEAD` must fail on its block period
(178 s, two threads).

## Open items

Every check that is not met has a row in `signoff/pending` with its figure.
The main ones:

- Global routing of the re-planned top overflows by 181 (route-6d), on M6
  at bank 0's north strip and over `u_kbuf_1`, where the four banks' landing
  registers meet the query rows' write port. The global router had blocked
  M7 over every tile (its top layer over a macro obstructed below); it now
  gets M8 with no capacity, and the result assembly stands in the west
  column (`runs/route6.rst`). Setup at global route is -387.9 ps before
  repair in route-6d, led by the configuration register `cfg_n`.
  No detailed routing has been run on the re-planned band, so routing, DRC,
  LVS, IR drop, the port registers' spread and the clock slew stand at
  their route-4 figures.
- The clock stage now builds the clock gates into the register tree
  (`runs/clock.rst`): in route-5c the top's registers span 541.6 to
  600.9 ps at SS after the tree and the tile pins 347.3 to 349.2 ps, so the
  tiles' flops (205.2 ps inside the tile) arrive at about 553 ps. Hold is
  -94.9 ps before repair and -50.0 ps after the capped repair. These are
  the clock stage's estimates; the clock through the hierarchy read
  986.0 ps with 455.2 ps of skew on route-4 (flat, SS, routed).
- Setup misses by 64.8 ps after the tree and by 155.2 ps at global route
  (route-5c) on the return pins' wires to their port registers in the band.
- The shift-mode SDC no longer bounds scan_en into the pclk flops by the
  clock crossing's 941 ps, and the clock stage now buffers the scan enable
  of the clock-gate copies; neither fix has reached a sign-off run.
- The top's static IR drop was 2.33% against the 1.5% of the split in
  route-4, with the tiles drawing no power in the drop analysis. Each tile
  now draws its own run's 11.23 mW, and the grid over the SRAMs is denser;
  no drop analysis of the re-planned top has run.
- The tile's Liberty views (views-1, from the route-4 tile) read hold on
  paths launched inside the tile up to 20 ps better than flat timing at SS,
  because one Liberty arc carries only the late clock-to-output delay, and
  setup on a few outputs up to 17 ps better (`make check-flat`).
- The top's ECO stage (`flow/eco_top.tcl`) repairs on the routed database
  (it clears the detailed router's access points before the session's
  global route), but its first run on route-4 has only been seen through
  setup repair (-257.3 to -249.8 ps with global-route estimates on the
  changed nets); its routed and extracted result is open.
- The interface promises the block period for any `LEAD` (1 to 255) with a
  round trip of at most `LEAD` cycles. At `LEAD` = 128 it holds (16,918
  cycles at exactly 128), but at `LEAD` of 4 or less it is missed: 17,290
  cycles at `LEAD` = 4, 17,674 at 2 and 18,952 at 1, where the round trip
  cannot be 1 (run trip-1, *Round trip at the memory port*). `LEAD` of 8 gives
  17,098. The integration notes ask for `LEAD` of 8 or more.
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
