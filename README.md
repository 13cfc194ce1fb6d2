# Chabahar-CGM

Chabahar-CGM (block `cgm`) is the column-group compaction merger of a database offload chip. It merges up to six sorted runs of 128-bit cell descriptors row by row and, in each of four column families, column by column. It applies row, family, column and cell deletes, TTL expiry and per-family version limits, and streams the surviving cells of each family to that family's encoder at one cell per family per cycle. The block runs at 900 MHz on `clk_core` in the ASAP7 kit, with a register ring on `ring_clk` and a TAP with MBIST on `tck`. It holds ten `fakeregfile_128x64` two-port macros (two per family lane for the cell queues, two for the row-index queues) and is hardened flat as one level.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip-level notes in `doc/integration.rst` and the review table in `doc/design_review.rst`.

![Final layout of release run R5, 154 x 230 um: the macro column, placement density from blue (empty) to red (full), pins by bus](doc/layout.png)

## Targets and results

The figures come from these runs, each from a clean clone with an empty HOME (`runs/signoff.rst`). R7, the run of release 1.0.1, gave every figure of R5 to the last digit, so the table's R5 figures stand for both:

- **R7**: `make signoff` at commit `ee2899a`, release 1.0.1: SIGNOFF PASS (28 checks passed; the record 26 of 26; the same six not applicable) and every own check passed with its bad case rejected (62.3 minutes).
- **R7 release**: `signoff run signoff/cgm.toml --release` on the build of R7: SIGNOFF PASS with the release bars (28 checks passed; `"release": true` in its report; 51.1 minutes).
- **R6**: `make signoff` at `b224fed`, alone on this machine: SIGNOFF PASS and every own check passed (59.1 minutes).
- **R5**: `make signoff` at commit `265c235`, the release 1.0 commit: SIGNOFF PASS (28 checks passed, the record compared with `runs/signoff.csv`: 26 of 26 items; lock, frozen, antenna, rebuilt, levels and faults not applicable) and every own check passed with its bad case rejected (69.7 minutes).
- **R5 release**: `signoff run signoff/cgm.toml --release` on the build of R5: SIGNOFF PASS with the release bars (28 checks passed; the same six not applicable; 58.3 minutes).
- **R3**: `make signoff SIGNOFF_FLAGS=--record` at `76b7772`, which wrote `runs/signoff.csv`; R5 meets those figures within the command's 2%.
- **B3**: the sign-off command's mutant check with `--seed 2`, `3` and `4` on the bench of release 1.0, which has not changed since `99bd1c7` (`runs/bench.rst`).
- **C12**: `.ci/run` from a clean clone with an empty HOME at `385efb6`: passed in 663 s (C11 at `7019226`: 700 s, and C10 at `7ad0aab`: 908 s, each beside a sign-off run). The commits after it change documents only.
- **R4**: the release run at `d72f85d` before the ECO change, for the figures marked "before".

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| `clk_core` setup, worst of func, shift, mbist | 0 at SS | +53.2 ps (SS), +208.2 ps (TT), +286.3 ps (FF); lane loop +60.0 ps | R5 |
| Hold, worst of all modes | 0 | +6.6 ps (FF), +15.9 ps (TT), +26.6 ps (SS) (R4: +4.7 ps at FF on `scan_in[9]`) | R5 |
| Hold in the hand-off views, without the driving cell (this project's) | 0 | +21.5 ps (SS view), +7.0 ps (FF view) (R4: -10.6 ps, -4.0 ps) | R5 (`make handoff`) |
| Clock skew, port skew, clock slew | port skew 55.6 ps, slew 60 ps | 29.1 ps, 10.9 ps, 28.4 ps | R5 |
| Sustained workload, `cells_per_kcycle` | goal 3,990 | 3,991 | R5 |
| Rows shared by two or three runs, steady window | goal 3,990 (this project's) | 3,999; first 4,000 cycles of the job 3,985 | R5 |
| Power virus, `virus_cells_per_kcycle` | goal 3,990 | 4,000 | R5 |
| Latency, `latency_cycles` | at most 11 | 8 | R5 |
| Die area | 35,531 to 35,532 um2 | 35,531.8 um2 | R5 |
| Synthesized cells (FANIN 6) | at most 150,000 (1.5 times the size setting) | 89,922 (23,658 registers) | R5 |
| Placed cells, utilization | about 50,000 in the requirements, corrected to about 108,000 (specification, Cell count at FANIN 6) | 107,251, 58.2% | R5 |
| Static IR drop at the virus power (sign-off) | 2.4% | 0.98% VDD, 0.96% VSS | R5 |
| Static IR drop at 1.25 times the virus power (own grid analysis) | 3% | 1.45% VDD, 1.30% VSS | R5 (`make ir-maps`) |
| Power at the virus workload, TT | | 66.2 mW: 18.0 mW in the ten macros (1.8 mW each by the specification), 2.6 mW switching the nets that the macros' read-data outputs drive, 45.6 mW in the other cells and nets | R5 |
| Idle against workload standard-cell power, TT, extracted | at most 15% | 2.02% (0.520 mW against 25.772 mW) | R5 (`make power-ratio`) |
| SLVT share of cells | at most 28% | 3.4% | R5 (`make slvt-share`) |
| Port buffers | every port | 0 ports without | R5 |
| Router DRC and sign-off DRC | 0 | 0 and 0 | R5 |
| LVS | clean | pass (metal traced to cell pins; no ASAP7 device deck) | R5 |
| Equivalence of the final netlist to synthesis and RTL | proved | pass | R5 |
| Clock-domain crossings | all listed | 638 crossings, 11 of 11 items pass | R5 |
| Scan | 16 chains | 23,604 flops shift through all 16 chains | R5 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (default draw); seeds 2, 3, 4: 27, 26, 29 of 30 | R5, B3 |
| Coverage | 90% lines and branches | 100% lines, 95.9% branches | R5 |

IR maps per rail at 1.25 times the virus power (R5, made by `scripts/ir_map.py` through `make ir-maps`; byte for byte those of R3 and R4):

![VDD drop](doc/ir_vdd.png) ![VSS drop](doc/ir_vss.png)

## Release 1.0.1

Release 1.0.1 is commit `ee2899a`, signed off by R7 and its release check. It is the design of release 1.0 with one file changed, `signoff/cgm.toml`, which now sets `patience = 4`. A run of `make signoff` at release 1.0 on another machine of this kind had failed when the command stopped its constraint audits at their 60-minute time-out. Each audit traces every one of the 760 inputs alone, before and after the exceptions, and each such search times the whole block again (1.3 s here), so the audits' time follows the block and not the constraints, which were left as they were. Here the audits took 35.5 to 39.3 minutes in R6, 37.8 to 40.6 minutes in R7 and 34.2 to 36.9 minutes in its release check, and four hours leave an audit of up to two hours twice its time. A whole sign-off takes 53 to 56 minutes here, 35 of them in the audits after every other check has ended; `runs/signoff.rst` (Release 1.0.1) gives the time by check group. R7's layout, netlist and database are byte-equal to R6's and to the default build of commit `c43083d`, and no later commit changes an input of the layout.

## Release 1.0

Release 1.0 is commit `265c235`, signed off by R5 and its release check. The commits after it change documents only. The hand-off set of `make handoff` (GDS, routed database and DEF, netlist, abstract LEF, Liberty at SS and FF, SPEF, each mode's SDC, pin order, IR maps and voltage files at 1.25 times the virus power, idle, workload and virus power reports, manifest) was written by R5 from a clean tree at that commit (`doc/integration.rst`, Hand-off views).

Signed off: every check of the sign-off command that applies to a flat ASAP7 block, in the three modes `func`, `shift` and `mbist` at the slow, typical and fast corners with extracted parasitics and 5% OCV, with the release bars, and every own check with its bad case.

Estimates, not signed-off figures:

- Macro timing and power rest on a typical-only register-file model with a 10% derate and on the specification's 1.8 mW per macro, so macro paths, power (18.0 of 66.2 mW) and IR drop are estimates.
- Both SPEF files come from the kit's one set of extraction rules.
- The macros' idle power is not specified and is not in the idle figure.

Open, with figures:

- `lock` is N/A in a clean clone, which has no lock folder beside it. In the working repository beside the lock folder, `signoff run signoff/cgm.toml --only lock` passes (2 of 2 items) at commit `14c63a0`.
- The first 4,000 cycles of the shared-row job run at 3,985 cells per 1,000 cycles while the sender's lead over the lanes builds (steady window 3,999). A third cell per run would hold it higher and does not fit the frozen outline (`runs/lane_throughput.rst`). The workload is at 3,991, one cell in 1,000 cycles above its goal, and its window also starts early in its job.
- The mutant draw with seed 3 sits exactly at the bar (26 of 30); survivors and their reasons are listed in `runs/bench.rst`.
- Hold at FF is +6.6 ps at sign-off and +7.0 ps in the FF view, on scan paths inside the block. The ECO keeps 5 ps at every end because flat timing of a chip can read hold inside a block a few picoseconds worse than the block alone; the chip's flat timing has not been run here (`runs/eco_hold.rst`).
- The bump row at y = 225 um feeds the block through landings cut at the core's edge. The chip must place those three bumps and keep the other rail's metal from under their landings (`doc/integration.rst`, IR budget share).
- Hold buffers on the ingest slots' input paths still draw the most current at the worst IR points (VSS 9.11 mV at 1.25 times, `runs/ir_hotspots.rst`).
- Sign-off's DRC deck ran on 77 of the die's 384 windows, as the command samples them; other windows were not run.
- `runs/signoff.csv` holds R3's figures, which R5 meets within 2%; it was not written again for R5.
- The GDS carries the stream writer's time stamps, so a rebuild gives another checksum for it; the database, DEF and netlist repeat byte for byte.

## The 1,000 MHz grade (in progress)

One layout is to serve both grades of the chip, 900 MHz on DDR5-7200 channels and 1,000 MHz on DDR5-8000, on the outline, pins, bumps and macros of release 1.0 (Chabahar-CGM specification, The 1,000 MHz grade). The 1,000 MHz constraints of each mode, configuration `cgm_1000` with its own design file, the own checks by grade (`CHECK_GRADE`) and the hand-off constraints of both grades are in place. On the released layout the lane loop, the row merge loop, the threshold subtract and the macro reads missed at 1,000 MHz by 34 to 68 ps. Synthesis and layout against the 1,000 MHz constraints (`make signoff FLOW_GRADE=1000`) closed every class by cell choice, with the RTL unchanged (`runs/grade_1000.rst`). Run R8, `make signoff FLOW_GRADE=1000 SIGNOFF_CONFIGS=cgm_1000 SIGNOFF_FLAGS=--record` at `c43083d`, gave `SIGNOFF PASS cgm_1000` (27 checks passed; the record not judged in a recording run): setup +44.6 ps, hold +4.8 ps, 74.7 mW and 1.18% / 1.10% of static drop. The own IR maps at 1.25 times with 2.0 mW a macro give 1.62% / 1.50%, and the idle ratio 2.34% at 1,000 MHz and 2.41% at 900 MHz. Its scan bad case could not edit the new netlist; the edit was mended after it and passed on R8's build.

From the commit after `c864286` on, the default build is the 1,000 MHz layout (`FLOW_GRADE ?= 1000`); `make signoff FLOW_GRADE=900` closes it at 900 MHz, as release 1.0.1 did. Open: configuration `cgm` has not yet been recorded on the 1,000 MHz layout, and no run without `--record` or with `--release` has run on it, so release 1.1 is not declared. Hold at FF on that layout is +4.8 ps.

## Closed

- The full RTL with its testbench: twelve runs pass in Verilator and in the simulator, with the reference model as scoreboard, every review case covered, and the read choice of each lane checked from the ports (`runs/bench.rst`).
- The review after the first whole sign-off (`doc/design_review.rst`, C-1 to C-7): the shared-row cause traced and fixed in the read choice, the frozen outline in the floorplan settings and the limits, the reset constraints, the specification's size statement, the macro power wording, the README picture.
- The flow from synthesis to GDS: floorplan on the frozen outline, power grid with a dense band over the macro column and the ingest channel and VSS straps at the channel's row ends, scan swap and 16 stitched chains, placement with port buffers, clock tree with padded tree buffers, routing on M2 to M7, fill, an ECO stage that mends hold end by end against the hand-off constraints, and the GDS merge (`runs/index.rst`).
- IR hot spots: the current around each hot spot was binned by kind of cell, and the tree buffers' padding, the VSS straps and the bump row at y = 225 um took the drop from 1.59% and 1.57% to 0.98% and 0.96% at the virus power (`runs/ir_hotspots.rst`).
- Hold at the hand-off: the path from `scan_in[9]` that read -10.6 ps in the SS view without the driving cell got one buffer in the ECO and reads +21.5 ps (`runs/eco_hold.rst`).
- Own checks, each seen to fail on its bad input, all run by `make signoff`: the frozen outline, the ECO's constraints, port buffers, floorplan and scan targets, scan shift through every chain, a four-state reset simulation, MBIST and TAP on the final netlist, SLVT share, the pin order, the idle power ratio, the IR maps at 1.25 times the virus power and the hand-off set (`runs/netlist_checks.rst`, `runs/power.rst`).

## Using the repository

The test command, which `.ci/run` runs in CI:

```
make -k ci
```

It runs the sign-off command's lock, design, bench, coverage and mutants checks (lock and design for `cgm_1000` too), synthesis and the flow through placement with the floorplan, frozen-outline and port checks, the equivalence proof of the placed netlist, the early sign-off of both configurations on the placed DEF and the netlist checks. `make signoff` builds the block to GDS, runs the whole sign-off and then every own check on the final netlist and database; `make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. `make signoff FLOW_GRADE=1000` closes the layout at 1,000 MHz and signs it off in both configurations, `cgm` and `cgm_1000`, one after the other. `make handoff`, `make power-ratio`, `make ir-maps` and `make layout-picture` run alone on a built layout. `make sim` runs the bench in the simulator.

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. The tools of synthesis, layout, simulation and equivalence, their versions and the steps they run are listed in `tools/README.rst`; everything that names them lives in `tools/`. OpenROAD draws the pictures and KLayout merges the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow` by default). `build/` holds every result and is never committed.
