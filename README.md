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

![placed top level](runs/vsa_top_place.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the hand-off views are the next work, and every open item is
listed in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 941 ps at SS, 0.63 V, 100 C | placed, see below | |
| tile setup slack after placement (SS, 5% derates, 30 ps uncertainty) | no worse than -47 ps | TILE_WNS | runs: tile placement |
| top setup slack after placement | no worse than -47 ps | TOP_WNS | runs: top placement |
| block period, full 256-key lists | 17,200 cycles | 16,907 cycles | bench `+test=workload` |
| probe, selection and first merge, N = 384 | reported | 51,502 cycles | bench `+test=workload` |
| K read to score buffer | 20 cycles | 17 cycles | design schedule (band 15, FP32 2) |
| tile cells (LANES = 16) | about 28,000 | 31,385 synthesized, TILE_CELLS placed | runs: synthesis |
| top cells of its own | about 16,000 | 51,009 synthesized | runs: synthesis |
| tile utilization | 60% | TILE_UTIL | runs: tile placement |
| SLVT share | 35% at most | TILE_SLVT (tile), TOP_SLVT (top) | placement summaries |
| mutants (tile, top) | 85% / 70% | pass at both levels | `signoff run --only mutants` |
| clock insertion and skew, IR drop, DRC, LVS, hand-off views | see *Plan* | not run yet | |

`LANES` is 16: the tile synthesizes to 31,385 cells at 16 lanes and 20,340 at
8, so 16 lanes come nearest the estimate of 28,000.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the models of the SRAM macros and the clock gate |
| `model/` | bit-exact reference model, test-case generator and its tests |
| `tests/` | generated cases, unit benches of the tile, softmax and top units |
| `constraints/` | SDC by level, with modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan targets) and the layout picture |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

    make tile-place           # synthesis, floorplan, grid and placement of the tile
    make top-place            # the same for the top, after the tile's views
    make ci                   # the test command that CI runs

`make ci` runs `signoff run --only lock,design,bench` on each level, mutants
once the bench passes, `signoff run --early` on each level, the tile's flow
through placement, the floorplan check (and that check failing on a shifted
chain pin), and the model's tests. It ends with a line
`N passed, N failed, N skipped`.
