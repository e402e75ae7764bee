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
| tile setup slack after placement (SS, 5% derates, 30 ps uncertainty) | no worse than -47 ps | -0.3 ps | runs, place-3 |
| top setup slack after placement | no worse than -47 ps | +1.4 ps | runs, place-4 |
| block period, full 256-key lists | 17,200 cycles | 16,907 cycles | bench `+test=workload` |
| probe, selection and first merge, N = 384 | reported | 51,502 cycles | bench `+test=workload` |
| K read to score buffer | 20 cycles | 17 cycles | band schedule (15) and FP32 conversion (2), counted in simulation |
| tile cells (LANES = 16) | about 28,000 | 31,385 synthesized, 33,229 placed | runs, synth-1 and place-3 |
| top cells of its own | about 16,000 | 51,032 synthesized (open: over the size bar) | runs, synth-1 |
| tile utilization | 60% | 63.3% (placed) | runs, place-3 |
| SLVT share | 35% at most | 0.1% (tile), 0.2% (top), placed | placement summaries |
| mutants caught, all / control | 85% / 70% | tile 93% / 85%, top 29 of 30 / 19 of 20 | `signoff run --only mutants` |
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
    make check-scan-tile      # scan shift through every chain (also check-scan-top)
    make check-reset-x        # four-state reset simulation of both levels

`make ci` runs `signoff run --only lock,design,bench` on each level, mutants
once the bench passes, `signoff run --early` on each level, the tile's flow
through placement, the floorplan check (and that check failing on a shifted
chain pin), and the model's tests. It ends with a line
`N passed, N failed, N skipped`.

## Open items

Every check that is not met yet has a row in `signoff/pending` with its
reason. The main ones:

- Clock trees, routing, GDS, the tile's released views from a routed tile,
  and the checks that need them (timing with parasitics, clocks, power, IR
  drop, DRC, LVS) are not built yet.
- The top's own logic is 48,106 cells by the size check's count, over the
  48,000 that the locked limit allows and about three times the
  requirements' estimate.
- The locked limits plan 56,000 cells for the tile and 32,000 for the top,
  twice the requirements' estimates. This is recorded as a project row in
  `signoff/pending`; the limits are kept as locked.
- Two mutants survive at the top: one changes only the selection's run time
  at NS = 1, which the interface does not bound, and one is equivalent (its
  register is read only when its input has not changed).
- Of the project's own checks, the scan shift simulation (every tile chain,
  the top's chains 8 to 15 and the chain order through the tiles) and the
  four-state reset simulation are written and pass on the placed netlists.
  At the top, the reset simulation runs on the design as Yosys elaborates
  it, because Icarus 13 stops on the band's structure literals. Flat timing
  across the hierarchy, clock insertion and skew, IR split, channel and
  keep-out checks after routing, and Liberty against flat timing are not
  written yet.
- Coverage runs from RTL freeze on; the RTL is not frozen.
