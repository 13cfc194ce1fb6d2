# Chabahar-CGM

Chabahar-CGM (block `cgm`) is the column-group compaction merger of a database offload chip. It merges up to six sorted runs of 128-bit cell descriptors row by row and, in each of four column families, column by column. It applies row, family, column and cell deletes, TTL expiry and per-family version limits, and streams the surviving cells of each family to that family's encoder at one cell per family per cycle. One layout in the ASAP7 kit serves two grades of the chip: `clk_core` at 900 MHz on DDR5-7200 channels and at 1,000 MHz on DDR5-8000 channels. A register ring runs on `ring_clk` and a TAP with MBIST on `tck`. The block holds ten `fakeregfile_128x64` two-port macros (two per family lane for the cell queues, two for the row-index queues) and is hardened flat as one level.

The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip-level notes in `doc/integration.rst` and the review table in `doc/design_review.rst`.

![Layout of release 1.4, run N3 (byte-equal to R15's), 154 x 230 um: placement density from blue (empty) to red (full), the macro column on the west, spare clusters as cyan dots, pins by bus](doc/layout_1_4.png)

## Release 1.4, in progress

Release 1.4 mends five faults that release 1.3 shows at its ports, and the placement stage's check of unconstrained endpoints (Chabahar-CGM design review, R-01 to R-06):

- A ring reset now stops the node from the first `ring_clk` edge: `START` and `SNAP_REQ` reset from the synchronized reset itself, and `ring_out_valid` and `ring_out_data` fall with `ring_rst_n`.
- STATUS is not cleared by a ring reset, so the first handled read after one shows the core's state.
- The MBIST result holds after START is shifted to 0, until the next start or a core reset.
- A START queued behind a running job waits until the ring has seen that job's DONE, which comes back to the core through its own synchronizer, so DONE stays in STATUS for at least two `ring_clk` cycles.
- The core commits a job four cycles after it copies the configuration, and only if `START` is still high, and the ring resets the configuration one edge after `START`. A ring reset therefore never starts a job with a configuration that is being reset.
- The placement stage stops on a single unconstrained endpoint as on several, and CI holds a bad case with one.

`REVISION` reads 0x0104 (Chabahar-CGM interface, Register map). The RTL change adds six flip-flops and a crossing, so release 1.4 is a new layout run from `rtl/`, which now holds release 1.3's RTL with the patches of releases 1.2 and 1.3 folded in. `tb/` stays the locked bench, and the bench changes of releases 1.2, 1.3 and 1.4 are patches in `eco/` that make applies to copies under `build/bench/src`. The flow runs from synthesis to the hold ECO and a new stage, `flow/scripts/8_spares.tcl`, that places release 1.2's spare clusters into the routed database. The ECO stages of releases 1.2 and 1.3 (`scripts/eco.mk`, `scripts/metal.mk` and their stages, benches and checks) stay in the tree outside the build and CI, and run at commit `3384923`. Release 1.4 is signed off as `cgm` (900 MHz limits) and `cgm_1000` (1,000 MHz limits) on one GDS.

The figures come from these runs:

- **R15**: `make signoff SIGNOFF_FLAGS=--record` at `9243b6e`, from a clean clone with an empty HOME (`runs/signoff.rst`, Release 1.4): `SIGNOFF PASS cgm` and `SIGNOFF PASS cgm_1000` (27 checks passed in each; lock, frozen, antenna, rebuilt, levels, faults and record not applicable, the record being written), then every own check passed with its bad case rejected and the hand-off set held 25 files (04:09 to 06:32 UTC on 2026-12-25, 143 minutes). It wrote the `cgm` and `cgm_1000` rows of `runs/signoff.csv`.
- **N1** to **N3**, **X1**: the new layout runs and a partial sign-off of crossings, structure and RTL equivalence on N1 (`runs/release_1_4.rst`). N3 passed every floorplan, netlist, port, bench and proof check, and R15's layout is byte-equal to it.
- **B6**: the bench cases of the five faults on release 1.3's RTL and on the mended RTL, their bad cases, coverage and the default mutant draw (`runs/bench.rst`, Release 1.4 bench).
- **C22**: `.ci/run` from a clean clone with an empty HOME at `9243b6e`, beside release run R14: passed in 1,106 s.
- **C23**: `.ci/run` from a clean clone with an empty HOME at `fe6a6b6`, alone on the machine: passed in 777 s.
- **B7**: the shared-row job's start-up over twelve draws of its rows and three senders, at `FANIN` 6 and 8, with a probe copy of the bench outside the repository at `a317cce` (`runs/bench.rst`, Start-up with empty queues). The commits after `a317cce` change documents only.
- **B8**: the shared-row job over 1,000 draws of its rows with four senders at `FANIN` 6, draws 0 to 199 also at `FANIN` 8, with B7's probe copy of the bench and one more sender, at `8506070` (`runs/bench.rst`, Start-up bounds over draws). It sets the bounds in the Chabahar-CGM specification, Lane select loop.
- **C24**: `.ci/run` from a clean clone with an empty HOME at `ea8f30c`, alone on the machine: passed in 781 s.
- **C25**: `.ci/run` from a clean clone with an empty HOME at `f009713`, alone on the machine: passed in 995 s. The commit after it changes this file only.

| Figure | Limit or goal | Release 1.4: `cgm_1000` at 1,000 MHz, `cgm` at 900 MHz | Release 1.3 | Run |
|---|---|---|---|---|
| `clk_core` setup at SS, sign-off | 0 | +36.8 ps (1,000 MHz), +96.0 ps (900 MHz) | +44.5 ps, +118.6 ps | R15 |
| Hold at FF, sign-off | 0 | +6.95 ps in both | +4.77 ps | R15 |
| Hold in the hand-off views, without the driving cell | 0 | +22.6 ps (SS view), +6.2 ps (FF view) | +21.1 ps, +5.7 ps | R15 |
| Power at the virus workload, TT | | 74.68 mW (1,000 MHz), 67.27 mW (900 MHz) | 74.75 mW, 67.33 mW | R15 |
| Static IR drop at the virus power, sign-off | 2.4% | 1.08% (1,000 MHz), 0.97% (900 MHz) | 1.18%, 1.06% | R15 |
| Own static drop at 1.25 times the virus power, 1,000 MHz | 3% | 1.28% VDD, 1.46% VSS | 1.62%, 1.50% | R15 |
| Idle ratio, own | 15% | 2.17% (1,000 MHz), 2.22% (900 MHz) | 2.34%, 2.41% | R15 |
| Worst setup, layout tool, SS, 1,000 MHz | 0 | +29.6 ps | +35.5 ps | N3 |
| Hold at FF, layout tool | 5 ps kept | +7.0 ps | +5.7 ps | N3 |
| Synthesis cells and flops | | 92,882 and 23,610 | 91,798 and 23,604 (release 1.1's run) | N3 |
| Spare gates | about 1% | 876 and 146 ties, all free | 876, 18 used | N3 |
| Workload, shared rows steady and start-up, virus, latency | 3,990, 3,990, 3,990, 11 | 3,994 (3,995 at 1.0 ns), 3,999 and 3,985, 4,000, 8 | 3,991 (3,994), 3,999 and 3,985, 4,000, 8 | B6 |
| Mutants, default draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 in both (survivors 18 and 27) | the same | R15, B6, C22 |
| Mutants, seeds 2, 3 and 4 | 26 of 30, 14 of 20 | 27 and 18, 25 and 19, 28 and 19 | 27 and 18, 26 and 18, 28 and 19 | B6 |
| Coverage | 90% lines and branches | 100% lines, 96.0% branches | 100%, 95.9% | R15, B6 |
| CI | 20 minutes | 781 s and 995 s alone, 1,106 s beside a sign-off | 1,050 s alone (C21) | C24, C25, C22 |

The workload's rate moved from 3,991 to 3,994 because ACK and the job start come three to four cycles later, which shifts the phase of its window; a copy of the RTL with the old start timing gave 3,991 again (`runs/bench.rst`, Release 1.4 bench).

Open in release 1.4:

- Release 1.4 is not declared: R15 wrote the record, and a clean-clone `make signoff` against it with the release bars has not run.
- A START queued behind a job is held until the ring has seen DONE, so DONE shows in STATUS for at least two `ring_clk` cycles. A driver that reads STATUS less often can miss it and must take the next job's ACK as the end of the job before; the finished job's counts need a snapshot before the next START (Chabahar-CGM interface, Job control).
- The bench catches the ring-reset start fault only with both of its guards removed, the configuration's later reset and the commit check, because a zero-delay simulation cannot produce the skew of the reset's assertion that the commit check covers (`runs/bench.rst`). The ring reset cases place the reset by `ring_clk` and search the window on the assumption that the outcome changes once.
- `START`, `SNAP_REQ` and the ring's output gates take the reset's asynchronous assertion without timing, as the core's port gates do; a reset that falls in `START`'s setup window can leave it metastable, with about 9 ns to settle.
- The ring's status synchronizers have no reset, so in a four-state simulation STATUS is unknown until two `ring_clk` edges after the core's levels are defined. The own four-state check passes, as it checks the control outputs and STATUS is data.
- Every march passes, so the held MBIST fail bits are checked only at 0.
- Seed 3 of the mutant draw catches 25 of 30, one under the bar of 26 that the sign-off command holds for the default draw. Its new survivor moves the clear of the macros' fail bits within the MBIST sequence, which only a failing macro could show, and the macro model never fails (`runs/bench.rst`, Release 1.4 bench). Seeds 2 and 4 give release 1.3's counts.
- The bench's start-up guard of 3,980 on the shared-row job holds for the bench's own draw; 8 of 1,000 draws with the same sender give 3,978 or 3,979 (B8, `runs/bench.rst`, Start-up bounds over draws).
- The shared-row job's steady window meets its goal of 3,990 on each of 1,000 draws with each sender, one draw with no margin (3,990), and the bound that the specification gives with margin under every draw, 3,985, lies under the goal (Chabahar-CGM specification, Lane select loop; B8).
- The open items of release 1.1 and 1.0 below that concern the layout and its figures still stand: hold at FF near 5 ps with no flat chip timing run, DRC sampled on 77 of 384 windows, time stamps in the GDS, the shared-row start-up rate under its goal unless every queue is full at START, and estimates for the macros.

## Release 1.3: targets and results

Release 1.3 drops, in a minor compaction, every delete marker whose timestamp is below its family's non-zero TTL threshold, and maps `REVISION` (0x0103) at ring address 0x07, so that software can tell it from release 1.2, where 0x07 reads 0 (Chabahar-CGM specification, Resolver, rule 5; Chabahar-CGM interface, Register map). Release 1.2 was taped out, so the change is a metal-only ECO on its layout. The RTL, model and bench changes are a second set of patches in `eco/`, applied after release 1.2's to copies under `build/`. The stage `flow/scripts/9_metal.tcl` runs on release 1.2's routed database, which make first checks against `eco/release_1.2.sha256`, and connects 18 of release 1.2's spare gates. No cell is added, removed, resized or moved, the fill stays, and every clock net keeps its wiring (`runs/metal.rst`). It is signed off as `cgm_metal` (900 MHz limits) and `cgm_metal_1000` (1,000 MHz limits) on one GDS.

Release 1.3 is commit `3384923`, signed off by release run R14 with the release bars. The commits after it belong to release 1.4, and `make signoff` at `3384923` rebuilds release 1.3. The figures come from these runs:

- **R14**: `make signoff SIGNOFF_FLAGS=--release` at `3384923`, from a clean clone with an empty HOME (`runs/signoff.rst`, Release 1.3): `SIGNOFF PASS cgm_metal` and `SIGNOFF PASS cgm_metal_1000` with the release bars (29 checks passed in each, frozen among them; the record compared 26 of 26 figures in each with R13's and R13b's rows; `"release": true` in both reports; lock, antenna, rebuilt, levels and faults not applicable), then every own check passed with its bad case rejected and the hand-off set held 27 files (01:44 to 04:23 UTC on 2026-12-25). Release 1.1's and 1.2's databases matched their checksums again.
- **R13**: `make signoff SIGNOFF_FLAGS=--record` at `bfd730f`, from a clean clone with an empty HOME (`runs/signoff.rst`, Release 1.3): `SIGNOFF PASS cgm_metal_1000` (28 checks passed, frozen among them; lock, antenna, rebuilt, levels, faults and record not applicable), and every own check passed with its bad case rejected. The `cgm_metal` run was killed for memory and gave no verdict, so make failed on it alone. Its release 1.2 database matched `eco/release_1.2.sha256`, and its `9_metal` database, DEF, netlist and spare list are byte-equal to E2's.
- **R13b**: `signoff run signoff/cgm_metal.toml --record` on R13's build, alone on the machine: `SIGNOFF PASS cgm_metal` (28 checks passed; the same not applicable). R13 and R13b wrote the `cgm_metal_1000` and `cgm_metal` rows of `runs/signoff.csv`.
- **E2**, **F2**, **P2**, **K2**, **G1**, **Q3**, **L1**, **L2**: the net search, the metal stage, its frozen check, a partial sign-off, the path classes, the mask comparison and probes (`runs/metal.rst`).
- **B5**: the release 1.3 bench's runs, bad cases, coverage and mutants with the default draw and seeds 2 to 4 (`runs/bench.rst`, Release 1.3 bench patch).
- **H2**: the IR hot spots on release 1.3's layout at 1.25 times the virus power at 1,000 MHz (`runs/ir_hotspots.rst`, Release 1.3 layout).
- **C20**: `.ci/run` from a clean clone with an empty HOME at `bfd730f`, beside R13: passed in 1,297 s.
- **C21**: `.ci/run` from a clean clone with an empty HOME at `a14c49e`, alone on the machine: passed in 1,050 s. The commits after it change documents only.

| Figure | Limit or goal | `cgm_metal_1000` at 1,000 MHz, `cgm_metal` at 900 MHz | Release 1.2 | Run |
|---|---|---|---|---|
| Frozen against release 1.2 | base layers, ports, pins, pin order, outline, clock tree; V7, M8, V8, M9 | 0 changes; 0 cells added, removed, resized or moved; 47 nets rerouted | | F2 |
| Spare gates used | | 18 of 876 (858 free, at least 3 of each kind near every unit) | | E2 |
| Masks that differ from release 1.2's GDS | | 12: M2 to M7 and V1 to V6; no base layer, not M1 | | G1 |
| Clock nets rewired | | 0 of 1,767 | 0 | E2 |
| `clk_core` setup at SS, sign-off | 0 | +44.5 ps (1,000 MHz), +118.6 ps (900 MHz) | +44.6 ps, +117.3 ps | R14 (R13, R13b) |
| Hold at FF, sign-off | 0 | +4.77 ps in both | +4.77 ps | R14 (R13, R13b) |
| Hold in the hand-off views, without the driving cell | 0 | +21.1 ps (SS view), +5.7 ps (FF view) | +21.1 ps, +5.2 ps | R14, R13 |
| Power at the virus workload, TT | | 74.75 mW (1,000 MHz), 67.33 mW (900 MHz) | 74.75 mW, 67.33 mW | R14 (R13, R13b) |
| Static IR drop at the virus power, sign-off | 2.4% | 1.18% (1,000 MHz), 1.06% (900 MHz) | 1.18%, 1.06% | R14 (R13, R13b) |
| Idle ratio, own | 15% | 2.34% (1,000 MHz), 2.41% (900 MHz) | the same | R14, R13 |
| Worst setup, layout tool, SS | 0 | +35.5 ps (1,000 MHz), +116.4 ps (900 MHz) | the same | K2 |
| Resolver class | | +93.4 ps (1,000 MHz), +204.4 ps (900 MHz), through the new term | +106.3 ps, +217.3 ps | K2 |
| Worst path through the used spares | | +93.4 ps (1,000 MHz), +204.4 ps (900 MHz) | | K2 |
| Hold at FF, layout tool, hand-off constraints | 5 ps kept | +5.7 ps | +5.7 ps | E2 |
| Workload, shared rows steady and start-up, virus, latency | 3,990, 3,990, 3,990, 11 | 3,994 and 3,991, 3,999 and 3,985, 4,000, 8 | the same | B5 |
| Mutants, default draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 in both | the same | R14, R13, R13b, B5, C20 |
| Mutants, seeds 2, 3 and 4 | 26 of 30, 14 of 20 | 27 and 18, 26 and 18, 28 and 19 (28 and 18 at 1,000 MHz) | | B5 |
| Coverage | 90% lines and branches | 100% lines, 95.9% branches | the same | B5 |
| Own static drop at 1.25 times the virus power, 1,000 MHz | 3% | 1.62% VDD, 1.50% VSS, at the hot spots of release 1.0 | the same | R14, R13, H2 |
| CI, alone on the machine | 20 minutes | 1,050 s (17.5 minutes) | 1,459 s (C19) | C21 |

Open in release 1.3:

- The detailed router leaves the changed nets' guides (M1 to M3) and reaches up to M7, so the fix changes 12 masks. A lower top layer stopped the router or made it route the block again (`runs/metal.rst`, Layers).
- Seed 3 of the mutant draw sits at the bar (26 of 30) in both grades, with two mutants whose proofs hit the command's time limit under load and count as survivors (`runs/bench.rst`).
- The state update of a dropped expired marker cannot be seen at the ports, and the threshold condition (design review M-03) spans jobs, which the bench does not model.
- The repair after the metal route had nothing to mend; only probe Q3 showed it acting.
- The open items of release 1.2 and 1.1 below still stand, among them the chip's flat timing, which has not been run.

## Release 1.2: targets and results

Release 1.2 drops, in a minor compaction, every delete marker that the row's state already covers (Chabahar-CGM specification, Resolver, rule 5). The change is a patch in `eco/` to the resolver, the reference model and the bench, applied to copies under `build/`, and an ECO stage (`flow/scripts/8_patch.tcl`) on release 1.1's routed database, whose database, DEF and netlist are first checked against release 1.1's checksums. The stage adds 22 cells on the three cover nets that already feed each resolver's `s2_kept` and 1,022 spare cells in 146 tied clusters at a 14 um pitch. No cell moved or was removed, every clock net keeps its wiring, and every path class, hold at FF and the worst setup of each grade are those of release 1.1 (`runs/eco.rst`). It is signed off as `cgm_eco` (900 MHz limits) and `cgm_eco_1000` (1,000 MHz limits) on one GDS.

The figures come from these runs (`runs/signoff.rst`, Release 1.2):

- **R12**: `make signoff` at commit `3a507fc`, from a clean clone with an empty HOME: `SIGNOFF PASS cgm_eco` and `SIGNOFF PASS cgm_eco_1000` (29 checks passed in each, frozen among them; the record compared 26 of 26 figures with R11's rows; lock, antenna, rebuilt, levels and faults not applicable), then every own check passed with its bad case rejected (03:58 to 06:15 UTC on 2026-12-24, 137 minutes). Its ECO database, DEF, netlist and hand-off files are byte-equal to R11's, and its GDS differs only in time stamps.
- **R12 release**: `signoff run signoff/cgm_eco.toml --release` and `signoff run signoff/cgm_eco_1000.toml --release` on the build of R12, one after the other: `SIGNOFF PASS cgm_eco` and `SIGNOFF PASS cgm_eco_1000` with the release bars (29 checks passed in each; `"release": true` in both reports; 63.3 and 58.5 minutes, 06:15 to 08:17 UTC).
- **R11**: `make signoff SIGNOFF_FLAGS=--record` at `7be9342`, from a clean clone with an empty HOME, which wrote the `cgm_eco` and `cgm_eco_1000` rows of `runs/signoff.csv`, with the same verdicts.
- **E1**, **F1**, **P1**, **K1**, **O2**, **Q2**: the ECO stage and its checks on a rebuild of release 1.1 (`runs/eco.rst`).
- **B4**: the patched bench's design, bench, coverage and mutant checks (`runs/bench.rst`, Release 1.2 bench patch).
- **C17**: `.ci/run` from a clean clone with an empty HOME at `01165bb`, alone on the machine: passed in 1,427 s, over the 20 minutes aimed at, most of the rise in the early sign-off of the two new configurations.
- **C18**: `.ci/run` from a clean clone with an empty HOME at `dc28329`, whose only change after `3a507fc` is a document, beside the release check of `cgm_eco`: passed in 1,671 s. The commits after it change documents only.

| Figure | Limit or goal | `cgm_eco` at 900 MHz | `cgm_eco_1000` at 1,000 MHz | Release 1.1 (R10) | Run |
|---|---|---|---|---|---|
| `clk_core` setup at SS | 0 | +117.3 ps | +44.6 ps | +115.8 ps, +44.6 ps | R12 |
| Hold at FF | 0 | +4.77 ps | +4.77 ps | +4.77 ps | R12 |
| Hold in the hand-off views, without the driving cell | 0 | | +21.1 ps (SS view), +5.2 ps (FF view) | +21.1 ps, +5.7 ps | R12 (`make handoff`) |
| Frozen against release 1.1 | ports, pins, pin order, outline, clock tree, placement | 0 changes; 1,044 cells added, 0 removed, resized or moved, 212 nets rerouted | the same | | R12 |
| Clock nets rewired | | 0 of 1,767 | the same | | E1 (`make clock-wiring`) |
| New cells of the change | a few tens | 22 | the same | | E1 |
| Spare cells | about 1% | 876 gates and 146 ties, 0.93% of 110,476 placed cells | the same | | E1 |
| Worst path through the new cells | | +373.1 ps | +262.1 ps | | K1 |
| Power at the virus workload, TT | | 67.33 mW | 74.75 mW | 67.32 mW, 74.74 mW | R12 |
| Static IR drop at the virus power | 2.4% | 1.06% VDD, 0.99% VSS | 1.18% VDD, 1.10% VSS | 1.06%, 1.18% | R12 |
| Static IR drop at 1.25 times, own | 3% | | 1.62% VDD, 1.50% VSS | 1.62%, 1.50% | R12 (`make ir-maps`) |
| Idle ratio, own | 15% | 2.41% | 2.34% | 2.41%, 2.34% | R12 (`make power-ratio`) |
| Workload, shared rows steady and start-up, virus, latency | 3,990, 3,990, 3,990, 11 | 3,991, 3,999 and 3,985, 4,000, 8 | 3,994, 3,999 and 3,985, 4,000, 8 | the same | R12 |
| Mutants, default draw | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (mutant 107 caught by `resets` at 1.0 ns) | 28 and 19, 28 and 18 | R12 |
| Coverage | 90% lines and branches | 100% lines, 95.9% branches | the same | the same | R12 |

## Release 1.2

Release 1.2 is commit `3a507fc`, signed off by R12 and by the release checks of `cgm_eco` and `cgm_eco_1000` on R12's build. The commits after it change documents only. `make signoff` at that commit rebuilds release 1.1's layout from its committed RTL, constraints and scripts, checks it against `eco/release_1.1.sha256`, and applies the ECO; `make signoff-1.1` still signs off release 1.1's own database. The hand-off set of both grades, with the spare-cell list, is in `doc/integration.rst` (Release 1.2, Hand-off views).

Closed in release 1.2: the patch and its bench, with the masked-set check seen to fail on the row-delete term (`make eco-bench-bad`); the ECO stage with its cover search and clock-wiring checks and their bad cases; the record of both configurations (R11) and the clean-clone sign-off against it (R12) with the release bars; the hand-off set with the spare-cell list (25 files); review findings E-01 to E-06 (`doc/design_review.rst`); the trace of mutant 107 and a better test for it in the patched bench; the trace of the FF hand-off view's hold change (Q2).

Open in release 1.2:

- The FF hand-off view's worst hold fell from +5.7 to +5.2 ps, at the first flop of scan chain 5 behind `scan_in[5]`. Probe Q2 traced it to the port budget's reference and not the path: the path's cells, wires and capture clock are unchanged to 0.01 ps, but the mean `clk_core` arrival moved by 0.002 ps as 168 clock nets gained capacitance from new wires beside them, another register became the nearest to it, and the input's budget now counts from an arrival 1.3 ps earlier (`runs/eco.rst`, Before and after). The figure stays above the ECO's 5 ps; the view is handed off as it is.
- Seed 4's mutant 27 is proved equivalent only when the mutant check has the machine to itself (29 of 30 alone, 28 of 30 beside a sign-off).
- The repairs after the ECO route had nothing to mend in E1; a probe with raised margins showed them acting (`runs/eco.rst`).
- CI took about 24 minutes alone on the machine (C17), over the 20 minutes aimed at; release 1.3 brought it to 17.5 minutes (C21) by keeping only the current release's configurations.
- Everything listed open for release 1.1 below still stands.

## Release 1.1: targets and results

Release 1.1 is signed off in two configurations on one GDS: `cgm` with the 900 MHz limits and `cgm_1000` with the 1,000 MHz limits. The figures come from these runs, each from a clean clone with an empty HOME (`runs/signoff.rst`, `runs/grade_1000.rst`):

- **R10**: `make signoff` at commit `354f90c`: `SIGNOFF PASS cgm` and `SIGNOFF PASS cgm_1000` (28 checks passed in each; the record compared with `runs/signoff.csv`; lock, frozen, antenna, rebuilt, levels and faults not applicable), then every own check passed with its bad case rejected (125 minutes).
- **R10 release**: `signoff run signoff/cgm.toml --release` and `signoff run signoff/cgm_1000.toml --release` on the build of R10, one after the other: `SIGNOFF PASS cgm` and `SIGNOFF PASS cgm_1000` with the release bars (28 checks passed in each; `"release": true` in both reports; 65.6 and 63.0 minutes).
- **R9**: `signoff run signoff/cgm.toml --record` on the build of R8, which wrote the `cgm` rows of `runs/signoff.csv`.
- **R8**: `make signoff FLOW_GRADE=1000 SIGNOFF_CONFIGS=cgm_1000 SIGNOFF_FLAGS=--record` at `c43083d`, which wrote the `cgm_1000` rows. R10's synthesized netlist, final DEF, netlist and database are byte-equal to R8's.
- **B3**: the sign-off command's mutant check with `--seed 2`, `3` and `4` on the bench of release 1.0, which has not changed since `99bd1c7` (`runs/bench.rst`).
- **C14**: `.ci/run` from a clean clone with an empty HOME at `133e12a`, which adds the extra bench: passed in 724 s beside R10's constraint audits (C13 at `8d944e1`, the first commit with the 1,000 MHz default: 681 s). The commits after it change documents only.

| Target | Limit or goal | `cgm` at 900 MHz | `cgm_1000` at 1,000 MHz | Run |
|---|---|---|---|---|
| `clk_core` setup, worst of func, shift, mbist | 0 at SS | +115.8 ps (SS), +239.3 ps (TT), +305.6 ps (FF) | +44.6 ps (SS), +183.3 ps (TT), +249.6 ps (FF) | R10 |
| Hold, worst of all modes | 0 | +4.8 ps (FF), +10.9 ps (TT), +20.6 ps (SS) | the same | R10 |
| Hold in the hand-off views, without the driving cell (this project's) | 0 | one set of views for both grades, written with the 1,000 MHz constraints | +21.1 ps (SS view), +5.7 ps (FF view) | R10 (`make handoff`) |
| Clock skew, port skew, clock slew | port skew 55.6 ps (900), 50.0 ps (1,000); slew 60 ps | 28.7 ps, 14.9 ps, 28.0 ps | the same | R10 |
| Sustained workload, `cells_per_kcycle` | goal 3,990 | 3,991 | 3,994 | R10 |
| Rows shared by two or three runs, steady window | goal 3,990 (this project's) | 3,999; start-up window 3,985 (bench's sender) | the same | R10 |
| Power virus, `virus_cells_per_kcycle` | goal 3,990 | 4,000 | 4,000 | R10 |
| Latency, `latency_cycles` | at most 11 | 8 | 8 | R10 |
| Die area | 35,531 to 35,532 um2 | 35,531.8 um2 | the same | R10 |
| Synthesized cells (FANIN 6) | at most 150,000 | 91,798 (23,658 registers) | the same | R10 |
| Placed cells, utilization | about 50,000 in the requirements, corrected to about 108,000 (specification, Cell count at FANIN 6) | 109,432, 58.4% | the same | R10 |
| Static IR drop at the virus power (sign-off) | 2.4% | 1.06% VDD, 0.99% VSS | 1.18% VDD, 1.10% VSS | R10 |
| Static IR drop at 1.25 times the virus power, 2.0 mW a macro (own grid analysis) | 3% | not run (1,000 MHz binds) | 1.62% VDD, 1.50% VSS | R10 (`make ir-maps`) |
| Power at the virus workload, TT | | 67.3 mW, 20.7 mW of it in the macros (1.8 mW each) and the nets they drive | 74.7 mW, 23.0 mW of it in the macros (2.0 mW each) and the nets they drive | R10 |
| Idle against workload standard-cell power, TT, extracted | at most 15% | 2.41% | 2.34% | R10 (`make power-ratio`) |
| SLVT share of cells | at most 28% | 6.3% | the same | R10 (`make slvt-share`) |
| Port buffers | every port | 0 ports without | the same | R10 |
| Router DRC and sign-off DRC | 0 | 0 and 0 | the same | R10 |
| LVS | clean | pass (metal traced to cell pins; no ASAP7 device deck) | the same | R10 |
| Equivalence of the final netlist to synthesis and RTL | proved | pass | the same | R10 |
| Clock-domain crossings | all listed | 638 crossings, 11 of 11 items pass | the same | R10 |
| Scan | 16 chains | 23,604 flops shift through all 16 chains (1.0 ns bench clock) | the same | R10 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | R10 |
| Coverage | 90% lines and branches | 100% lines, 95.9% branches | the same | R10 |

IR maps per rail at 1.25 times the virus power at 1,000 MHz on release 1.4's layout (R15, made by `scripts/ir_map.py` through `make ir-maps`; release 1.3's maps, from R13, are in these files at commit `3384923`, release 1.2's, from R11, at `3a507fc`, and release 1.1's, from R10, at `0e889df`):

![VDD drop](doc/ir_vdd.png) ![VSS drop](doc/ir_vss.png)

## Release 1.1

Release 1.1 is commit `354f90c`, signed off by R10 and by the release checks of both configurations on R10's build. The commits after it add the extra bench of the row merge's flush to CI, and documents. It is the RTL, bench, outline, pins, bumps and macros of release 1.0, synthesized and laid out against the 1,000 MHz constraints, so that one GDS serves both grades (Chabahar-CGM specification, The 1,000 MHz grade). On the layout of release 1.0 the lane loop, the row merge loop, the threshold subtract and the macro reads missed at 1,000 MHz by 34 to 68 ps. Cell choice closed every class, without an RTL change, a new stage or an exception, for 2.0% more cells and an SLVT share of 6.3% (`runs/grade_1000.rst`). The default build is this layout (`FLOW_GRADE ?= 1000`), and `make signoff` signs it off as `cgm` and `cgm_1000` one after the other, then runs every own check at the grade that binds it. The hand-off set carries the SDC of each mode for each grade (`doc/integration.rst`, Grades). Against release 1.0, power at the virus workload rises from 66.2 to 67.3 mW at 900 MHz and is 74.7 mW at 1,000 MHz, and hold at FF falls from +6.6 to +4.8 ps.

Open in release 1.1:

- Hold at FF is +4.8 ps, on scan links inside the row merge (QN to the next flop's SI), with the 8 ps of hold uncertainty inside it. A chip's flat timing can read hold inside a block a few picoseconds worse than the block alone, and it has not been run here.
- Mutant 107 of the default draw (the reset and flush term of the row merge's `out_valid` held at 0) survives the bench at the 1.0 ns clock of `cgm_1000` and is caught at 1.111 ns. An extra bench, `tests/row_merge_flush_tb.sv` run by `make extra-bench` in CI, catches it at 1.0 ns and fails on that mutant (`runs/bench.rst`, Mutant 107 at 1.0 ns); the sign-off command does not run it.
- The IR hot spots were analysed by kind of cell on the layout of release 1.0 (`runs/ir_hotspots.rst`) and not again on this one.
- The own IR maps at 1.25 times ran at 1,000 MHz only, the grade with the higher power.
- Still open from release 1.0 (listed there): `lock` is N/A in a clean clone; the shared-row job's start-up window meets its goal when every queue is full at START and misses it from empty cell queues, and the bench's draw with the bench's sender measures 3,985 (Chabahar-CGM specification, Lane select loop, gives the bounds); seed 3 of the mutant draw sits at the bar; the chip must place the top bump row; sign-off's DRC samples 77 of 384 windows; the GDS carries time stamps. The macro timing, power and IR figures are estimates, as there.

## Release 1.0.1

Release 1.0.1 is commit `ee2899a`, signed off by R7 and its release check. It is the design of release 1.0 with one file changed, `signoff/cgm.toml`, which now sets `patience = 4`. A run of `make signoff` at release 1.0 on another machine of this kind had failed when the command stopped its constraint audits at their 60-minute time-out. Each audit traces every one of the 760 inputs alone, before and after the exceptions, and each such search times the whole block again (1.3 s here), so the audits' time follows the block and not the constraints, which were left as they were. Here the audits took 35.5 to 39.3 minutes in R6, 37.8 to 40.6 minutes in R7 and 34.2 to 36.9 minutes in its release check, and four hours leave an audit of up to two hours twice its time. A whole sign-off takes 53 to 56 minutes here, 35 of them in the audits after every other check has ended; `runs/signoff.rst` (Release 1.0.1) gives the time by check group. R7's layout, netlist and database are byte-equal to R6's and to the default build of commit `c43083d`, and no later commit changes an input of the layout.

## Release 1.0

Release 1.0 is commit `265c235`, signed off by R5 and its release check. The commits after it change documents only. The hand-off set of `make handoff` (GDS, routed database and DEF, netlist, abstract LEF, Liberty at SS and FF, SPEF, each mode's SDC, pin order, IR maps and voltage files at 1.25 times the virus power, idle, workload and virus power reports, manifest) was written by R5 from a clean tree at that commit (`doc/integration.rst`, Hand-off views).

The figures of releases 1.0 and 1.0.1 come from these runs, each from a clean clone with an empty HOME (`runs/signoff.rst`). R7, the run of release 1.0.1, gave every figure of R5 to the last digit, so the table's R5 figures stand for both:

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
| Rows shared by two or three runs, steady window | goal 3,990 (this project's) | 3,999; start-up window 3,985 (bench's sender) | R5 |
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

The IR maps of release 1.0 at 1.25 times the virus power (R5, byte for byte those of R3 and R4) are `doc/ir_vdd.png` and `doc/ir_vss.png` at commit `265c235`; those files now hold R11's maps of the ECO's layout.

Signed off: every check of the sign-off command that applies to a flat ASAP7 block, in the three modes `func`, `shift` and `mbist` at the slow, typical and fast corners with extracted parasitics and 5% OCV, with the release bars, and every own check with its bad case.

Estimates, not signed-off figures:

- Macro timing and power rest on a typical-only register-file model with a 10% derate and on the specification's 1.8 mW per macro, so macro paths, power (18.0 of 66.2 mW) and IR drop are estimates.
- Both SPEF files come from the kit's one set of extraction rules.
- The macros' idle power is not specified and is not in the idle figure.

Open, with figures:

- `lock` is N/A in a clean clone, which has no lock folder beside it. In the working repository beside the lock folder, `signoff run signoff/cgm.toml --only lock` passed (2 of 2 items) at commit `14c63a0`, and for both configurations (3 of 3 items each) at `133e12a`.
- The shared-row job's start-up window (200 to 4,200 cycles after the first output beat) runs at 3,985 cells per 1,000 cycles for the bench's draw while the sender's lead over the lanes builds (steady window 3,999). The bench's sender queues the data and writes START at once, so its queues are still filling when the job starts. The figure depends on the draw of the job's rows and on how full the queues are at START, and the specification gives bounds for each case (Chabahar-CGM specification, Lane select loop). The start-up goal of 3,990 is met when every queue is full at START and missed from empty cell queues. A third cell per run would hold it higher and does not fit the frozen outline (`runs/lane_throughput.rst`). The workload is at 3,991, one cell in 1,000 cycles above its goal, and its window also starts early in its job.
- The mutant draw with seed 3 sits exactly at the bar (26 of 30); survivors and their reasons are listed in `runs/bench.rst`.
- Hold at FF is +6.6 ps at sign-off and +7.0 ps in the FF view, on scan paths inside the block. The ECO keeps 5 ps at every end because flat timing of a chip can read hold inside a block a few picoseconds worse than the block alone; the chip's flat timing has not been run here (`runs/eco_hold.rst`).
- The bump row at y = 225 um feeds the block through landings cut at the core's edge. The chip must place those three bumps and keep the other rail's metal from under their landings (`doc/integration.rst`, IR budget share).
- Hold buffers on the ingest slots' input paths still draw the most current at the worst IR points (VSS 9.11 mV at 1.25 times, `runs/ir_hotspots.rst`).
- Sign-off's DRC deck ran on 77 of the die's 384 windows, as the command samples them; other windows were not run.
- `runs/signoff.csv` holds R3's figures, which R5 meets within 2%; it was not written again for R5.
- The GDS carries the stream writer's time stamps, so a rebuild gives another checksum for it; the database, DEF and netlist repeat byte for byte.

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

It runs the sign-off command's lock, design, bench, coverage and mutants checks of `cgm` and lock, design and bench of `cgm_1000` on the bench copies of `build/bench/src`, synthesis and the flow through placement with the floorplan, frozen-outline, port and unconstrained-endpoint checks and their bad cases, the equivalence proof of the placed netlist, the early sign-off of `cgm` and `cgm_1000` on the placed DEF, the netlist checks, the extra bench of the row merge's flush (`make extra-bench`) and the bench bad cases of release 1.4 (`make fault-bench-bad`).

`make signoff` builds the layout from `rtl/`, closed at 1,000 MHz, through the spare stage, signs it off as `cgm` and `cgm_1000` one after the other, and then runs every own check on the final netlist and database. `make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. A whole `make signoff` takes about two hours, and two sign-off runs must not run side by side on a 47 GB machine. `make handoff`, `make power-ratio`, `make ir-maps` and `make layout-picture` (`LAYOUT_VIEW=eco` marks the spare clusters) run alone on a built layout, and `make sim` runs the bench in the simulator. Releases 1.2 and 1.3 are rebuilt and signed off by `make signoff` at commit `3384923`.

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. The tools of synthesis, layout, simulation and equivalence, their versions and the steps they run are listed in `tools/README.rst`; everything that names them lives in `tools/`. OpenROAD draws the pictures and KLayout merges the GDS. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` (`/opt/orfs/flow` by default). `build/` holds every result and is never committed.
