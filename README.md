# Chabahar-CGM

Chabahar-CGM (block `cgm`) is the column-group compaction merger of a database offload chip. It merges up to six sorted runs of 128-bit cell descriptors row by row and, in each of four column families, column by column. It applies row, family, column and cell deletes, TTL expiry and per-family version limits, and streams the surviving cells of each family to that family's encoder at one cell per family per cycle. The block runs at 900 MHz on `clk_core` in the ASAP7 kit, with a register ring on `ring_clk` and a TAP with MBIST on `tck`. It holds ten `fakeregfile_128x64` two-port macros (two per family lane for the cell queues, two for the row-index queues) and is hardened flat as one level.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip-level notes in `doc/integration.rst` and the review table in `doc/design_review.rst`.

![Routed layout, 154 x 230 um (release run R1)](doc/layout.png)

## Status

RTL freeze is declared, with the frozen outline, in the specification (`doc/spec.rst`, Area and outline): die 154.278 x 230.310 um (35,531.8 um2), core 152.118 x 228.150 um (34,705.7 um2).

Release run **R2**, `make signoff` from a clean clone with an empty HOME at commit `cb97c1f`, ended in **SIGNOFF PASS** (28 checks passed, the record against `runs/signoff.csv` included; lock, frozen, antenna, rebuilt, levels and faults not applicable), and every own check passed with its bad case rejected (79 minutes). Its figures equal those of release run R1 (`make signoff SIGNOFF_FLAGS=--record` at `dd8ba02`, which wrote the record), the RTL simulation time aside. `signoff/pending` is empty. The design is signed off at `cb97c1f`; the commits after it change only documents.

Figures below come from these runs:

- **R1**: `make signoff SIGNOFF_FLAGS=--record` at commit `dd8ba02` (`runs/signoff.rst`), including the own checks: `make power-ratio`, `make ir-maps`, `make handoff`, the netlist checks and the port check.
- **R2**: `make signoff` at commit `cb97c1f`, with the bench's read-choice checks, the same own checks and the record compared; of the 140 figures of the sign-off report, all but the RTL simulation time (3.03 s and 2.91 s) are equal in R1 and R2, and the power ratio and IR results of the own checks are identical files (`runs/signoff.rst`).
- **B2**: the bench with the read-choice checks, `signoff run signoff/cgm.toml --only mutants` at the default draw and with `--seed 2`, `3` and `4`, at commit `b580629` (`runs/bench.rst`).
- **C3**: `.ci/run` from a clean clone with an empty HOME at commit `cb97c1f`: passed in 706 s (C2 at `b580629`: 542 s).
- **S1**: the first whole run, at commit `b118766` (`runs/first_pass.rst`), for the figures before the fixes.

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| `clk_core` setup, worst of func, shift, mbist | 0 at SS | +50.0 ps (SS), +234.2 ps (TT), +301.4 ps (FF) | R1, R2 |
| Hold, worst of all modes | 0 | +7.2 ps (FF), +24.2 ps (SS) | R1, R2 |
| Clock skew, port skew, clock slew | port skew 55.6 ps, slew 60 ps | 30.8 ps, 12.3 ps, 29.6 ps | R1, R2 |
| Sustained workload, `cells_per_kcycle` | goal 3,990 | 3,990 | R1, R2 |
| Power virus, `virus_cells_per_kcycle` | goal 3,990 | 4,000 | R1, R2 |
| Latency, `latency_cycles` | at most 11 | 8 | R1, R2 |
| Synthesized cells (FANIN 6) | 100,000 planned | 89,888 (23,658 registers) | R1, R2 |
| Placed cells, utilization | | 107,597, 58.3% | R1, R2 |
| Static IR drop at the virus power (sign-off) | 2.4% | 1.59% VDD, 1.57% VSS (S1: 3.27%, 2.78%) | R1, R2 |
| Static IR drop at 1.25 times the virus power (own grid analysis) | 3% | 2.01% VDD, 2.08% VSS | R1 (`make ir-maps`) |
| Power at the virus workload, TT | | 66.3 mW, of which 20.6 mW macros (1.8 mW each by the specification) | R1, R2 |
| Idle against workload standard-cell power, TT, extracted | at most 15% | 2.18% (0.560 mW against 25.727 mW) | R1 (`make power-ratio`) |
| SLVT share of cells | at most 28% | 3.8% | R1 (`make slvt-share`) |
| Port buffers | every port | 0 ports without | R1, R2 |
| Router DRC and sign-off DRC | 0 | 0 and 0 | R1, R2 |
| LVS | clean | pass (metal traced to cell pins; no ASAP7 device deck) | R1, R2 |
| Equivalence of the final netlist to synthesis and RTL | proved | pass | R1, R2 |
| Clock-domain crossings | all listed | 638 crossings, 11 of 11 items pass | R1, R2 |
| Scan | 16 chains | 23,604 flops shift through all 16 chains | R1, R2 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (default draw); seeds 2, 3, 4: 27, 26, 28 of 30 | R1, B2 |
| Coverage | 90% lines and branches | 100% lines, 95.9% branches | R1, R2 |

IR maps per rail at 1.25 times the virus power (R1, made by `scripts/ir_map.py` through `make ir-maps`):

![VDD drop](doc/ir_vdd.png) ![VSS drop](doc/ir_vss.png)

## Closed and open

Closed:

- The full RTL with its testbench: twelve runs pass in Verilator and in the simulator, with the reference model as scoreboard, every review case covered, and the read choice of each lane checked from the ports (`runs/bench.rst`).
- The flow from synthesis to GDS: floorplan, power grid with a dense band over the macro column and the ingest channel, scan swap and 16 stitched chains, placement with port buffers, clock tree, routing on M2 to M7, fill, an ECO stage and the GDS merge (`runs/first_pass.rst`, `runs/index.rst`).
- Sign-off: R1 and R2 passed every applicable check of the sign-off command, with the macro power at the specification's 1.8 mW (DR-12) through a run-time Liberty copy without the placeholder power tables.
- Own checks, each seen to fail on its bad input, all run by `make signoff`: port buffers, floorplan and scan targets, scan shift through every chain, a four-state reset simulation, MBIST and TAP on the final netlist, SLVT share, the pin order, the idle power ratio, the IR maps at 1.25 times the virus power and the hand-off views (`runs/netlist_checks.rst`, `runs/power.rst`).
- Hand-off views: `make handoff` writes the GDS, netlist, abstract LEF, Liberty at SS and FF, SPEF, each mode's SDC and the pin order (`doc/integration.rst`, Hand-off views).
- Coverage runs in CI.

Open:

- `lock` is N/A in a clean clone, which has no lock folder beside it. Run in the working repository beside the lock folder, `signoff run signoff/cgm.toml --only lock` passes (2 of 2 items) at commit `30e30f6`.
- Rows shared by two or three runs run at 3,977 cells per 1,000 cycles in the bench (`bench_shared_rows_cells_per_kcycle`, R1), below the 4,000 that the specification's row merge section leads one to expect. The workload sits exactly at its goal of 3,990, so a loss of one cell in 1,000 fails the goal.
- The mutant draw with seed 3 sits exactly at the bar (26 of 30); survivors and their reasons are listed in `runs/bench.rst`.
- Without the driving cell, the hand-off timing views read a hold of -15.0 ps at SS on the `scan_in` ports: the chip's scan source must bring that delay (`doc/integration.rst`).
- Sign-off's DRC deck ran on 77 of the die's 384 windows, as the command samples them; other windows were not run.
- Macro timing and power rest on a typical-only register-file model and the specification's 1.8 mW, so macro paths, power and IR drop are estimates. Both SPEF files come from the kit's one set of extraction rules.

## Using the repository

The test command, which `.ci/run` runs in CI:

```
make -k ci
```

It runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesis and the flow through placement with the floorplan and port checks, the equivalence proof of the placed netlist, the early sign-off on the placed DEF and the netlist checks. `make signoff` builds the block to GDS, runs the whole sign-off and then every own check on the final netlist and database; `make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. `make handoff`, `make power-ratio` and `make ir-maps` run alone on a built layout. `make sim` runs the bench in the simulator.

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. The tools of synthesis, layout, simulation and equivalence, their versions and the steps they run are listed in `tools/README.rst`; everything that names them lives in `tools/`. OpenROAD draws the pictures and KLayout merges the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow` by default). `build/` holds every result and is never committed.
