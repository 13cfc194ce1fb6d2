# Chabahar-CGM

Chabahar-CGM (block `cgm`) is the column-group compaction merger of a database offload chip. It merges up to six sorted runs of 128-bit cell descriptors row by row and, in each of four column families, column by column. It applies row, family, column and cell deletes, TTL expiry and per-family version limits, and streams the surviving cells of each family to that family's encoder at one cell per family per cycle. The block runs at 900 MHz on `clk_core` in the ASAP7 kit, with a register ring on `ring_clk` and a TAP with MBIST on `tck`. It holds ten `fakeregfile_128x64` two-port macros (two per family lane for the cell queues, two for the row-index queues) and is hardened flat as one level.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip-level notes in `doc/integration.rst` and the review table in `doc/design_review.rst`.

![Routed layout, 154 x 230 um](doc/layout.png)

## Status

The design is **not signed off**. The first whole sign-off run ended in SIGNOFF FAIL with three checks failing, all listed in `signoff/pending`: the static IR drop on both rails, port buffers on 79 ports, and the missing record row. Every other check passed, timing in all three modes at SS, TT and FF included. RTL freeze has not been declared.

Figures below come from these runs:

- **Sign-off run S1**: `signoff run signoff/cgm.toml`, whole, on the layout built by `make eco` from commit `b118766` (RTL unchanged since `7c0d489`). Report excerpts are in `runs/first_pass.rst` and the run table in `runs/index.rst`.
- **Bench run B1**: `signoff run signoff/cgm.toml --only lock,design,bench,coverage,mutants` at commit `be3ef3f` (`runs/bench.rst`).
- **CI run C1**: `.ci/run` from a clean clone with an empty HOME at commit `f23f2af`, 10 min 45 s.

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| `clk_core` setup, worst of func, shift, mbist | 0 at SS | +55.0 ps (SS), +205.0 ps (TT) | S1 |
| Hold, worst of all modes | 0 | +6.1 ps (FF) | S1 |
| Placed setup, WNS within 5% of the period | -55 ps | +56.0 ps (func, mbist), +810 ps (shift) | `make place`, `runs/placement.rst` |
| Sustained workload, `cells_per_kcycle` | goal 3,990 | 3,990 | B1, S1 |
| Power virus, `virus_cells_per_kcycle` | goal 3,990 | 4,000 | B1 |
| Latency, `latency_cycles` | at most 11 | 8 | B1 |
| Synthesized cells (`cells` of the limits, FANIN 6) | 100,000 planned | 89,888 (23,658 registers) | S1 |
| Placed cells after fill-free repair | | 107,719 | S1 |
| Die and core | | 154.28 x 230.31 um die, 152.12 x 228.15 um core, 58.2% utilization | S1 |
| Static IR drop at the virus power | 2.4% | **3.27% VDD, 2.78% VSS (open)** | S1 |
| Power at the virus workload | | 115.8 mW, of which 70.4 mW macro power from the register file's Liberty (estimate) | S1 |
| SLVT share of cells | at most 28% | 3.7% | `make slvt-share` on the final netlist, `runs/netlist_checks.rst` |
| Router DRC and sign-off DRC | 0 | 0 and 0 | S1 |
| LVS | clean | pass (metal traced to cell pins; no ASAP7 device deck) | S1 |
| Equivalence of the final netlist to synthesis and RTL | proved | pass | S1 |
| Clock-domain crossings | all listed | 638 crossings, 11 of 11 items pass | S1 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (default draw) | B1 |
| Coverage | 90% lines and branches | 99.3% lines, 92.4% branches | S1 |
| Idle against workload standard-cell power | at most 15% | not measured yet (open) | |

## Closed and open

Closed:

- The full RTL with its testbench: twelve runs pass in Verilator and in the simulator, with the reference model as scoreboard, every review case DR-01 to DR-10 and the six cases of the second review covered (`runs/bench.rst`).
- The flow from synthesis to GDS: floorplan, power grid, scan swap and 16 stitched chains, placement, clock tree, routing on M2 to M7, fill, an ECO stage and the GDS merge (`runs/first_pass.rst`).
- Own checks, each seen to fail on its bad input: floorplan and scan targets (`make check-floorplan`), scan shift through every chain, a four-state reset simulation, MBIST and TAP on the layout netlist, SLVT share and the pin order (`runs/netlist_checks.rst`).

Open:

- Static IR drop on both rails (`signoff/pending`). The register file's Liberty carries power tables that add 70.4 mW to the 1.8 mW per macro of the limits, which the review expected (DR-12). The drop peaks in the west strip beside the macro column.
- Port buffers on 79 input and output ports (`signoff/pending`).
- The sign-off record row (`runs/signoff.csv`) is written by the next whole run with `--record`.
- Idle against workload power and the IR maps at 1.25 times the virus power have no result yet.
- Rows shared by two or three runs run at 3,977 cells per 1,000 cycles in the bench, below the 4,000 that the specification's row merge section leads one to expect. The workload sits exactly at its goal of 3,990, so a loss of one cell in 1,000 fails the goal.
- Three further mutant draws (seeds 2 to 4) give 27, 25 and 24 of 30, so two draws are under the bar of 26.
- The hand-off views (LEF, Liberty, SPEF, SDC) are not built by the Makefile yet.
- Macro timing and power rest on a typical-only register-file model and are estimates.

## Using the repository

The test command, which `.ci/run` runs in CI:

```
make -k ci
```

It runs the sign-off command's lock, design, bench and mutants checks, synthesis and the flow through placement with the floorplan checks, the equivalence proof of the placed netlist, the early sign-off on the placed DEF and the netlist checks. `make signoff` builds the block to GDS and runs the whole sign-off. `make sim` runs the bench in the simulator.

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. The tools of synthesis, layout, simulation and equivalence, their versions and the steps they run are listed in `tools/README.rst`; everything that names them lives in `tools/`. OpenROAD draws the pictures and KLayout merges the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow` by default). `build/` holds every result and is never committed.
