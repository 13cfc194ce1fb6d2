==========================
Chabahar-CGM design review
==========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. A second review covered the later changes to the row barrier, the lane loop, the TAP reset and the error handling. Each row gives the failing case, its severity, the fix now in Chabahar-CGM specification and the testbench run or flow step that covers it. Results are reported in the README.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A row held in one run could be reported only with two cells left, and the report and release crossed four registers, so a k-cell row cost k+3 cycles (57% of full rate at four cells per row). A report without a remaining count also let a short lane start while a long lane was still in the row.
     - high
     - Rows are broadcast ahead into a six-entry row FIFO per lane. Each lane reports a row when at most two entries remain before it and they cannot stall. Reports and grants cross one register each way, and all lanes start a row in the same cycle.
     - ``+test=workload``, ``+test=barrier``
   * - DR-02
     - With the end-of-row flag on the last surviving cell, a kept cell followed by 12 expired cells of the same row could leave only at edge 17, against 11.
     - high
     - Kept cells leave as soon as they are resolved. An end-of-row beat without a cell closes a row whose last cells were dropped.
     - ``+test=latency``
   * - DR-03
     - A job with fewer runs than ``FANIN``, or an enabled run with no rows, never released a row, because an absent run looked like a slow one.
     - high
     - Each job has a run-enable mask, and runs outside it count as ended. An end marker ends a run with no rows.
     - ``+test=jobs``
   * - DR-04
     - Equal column and timestamp in two runs gave two output cells and used two versions. With a version limit of 1 the survivor depended on an undefined run order.
     - medium
     - Run index is age order, run 0 the newest and first. A cell equal in column, timestamp and type to the previous one is dropped before versions are counted.
     - ``+test=resolve``
   * - DR-05
     - The minor-compaction row-delete marker written first in a family broke timestamp order in column 0, or duplicated an existing delete family.
     - medium
     - The marker goes first unless the family's first cell is a delete family at or above its timestamp, in which case it is dropped.
     - ``+test=resolve``
   * - DR-06
     - A dropped or malformed cell (write to a full queue, mixed TKEEP, TDEST at or above ``FANIN``) shifted every later row of its run and finally hung the block.
     - high
     - These are job errors. A sticky cause bit is set, no further row is released, the queues are emptied and the job's output is void.
     - ``+test=errors``
   * - DR-07
     - A core reset alone left the senders' credit counts at 0 and the encoders inside an open row, so the first row after reset hung.
     - high
     - ``rst_core_n`` resets the whole ``clk_core`` domain. The decompressors and encoders restart at 16 credits and drop the open row, and so do the testbench's models.
     - ``+test=resets``
   * - DR-08
     - A ring reset, or a start written during a job, reloaded the running job's configuration, since a toggle returning to 0 looked like a start.
     - high
     - START is a level request with an acknowledge and a reset value of 0, taken only between jobs. Configuration writes are ignored while START is 1.
     - ``+test=jobs``
   * - DR-09
     - Gated registers were never reset. Reset is synchronous because ASAP7 scan flops have no reset pin, but a root gate closed during reset passed no edge (X in four-state simulation, garbage from a random start). ``cin_tready`` stayed high at the first edge of reset.
     - high
     - Every clock gate enable is forced open by reset and by MBIST. Ready, valid and credit outputs are ANDed with the asynchronously asserted reset.
     - ``+test=resets``, the sign-off gate-level runs from random starts, and the four-state reset simulation of the netlist (project script)
   * - DR-10
     - In a minor compaction a row delete was lost for every family with no cells in the row, so an older put outside the compaction reappeared.
     - high
     - Every row goes to every lane, and in a minor compaction each lane selects the marker, empty families included.
     - ``+test=resolve``
   * - DR-11
     - A tournament tree of three 85-bit compare-and-mux levels in the single-cycle select loop needed about 1.4 ns at SS in LVT and 1.16 ns in SLVT, against 1.078 ns. The row merge's tree had the same problem.
     - high
     - Each lane keeps a registered precedence matrix, updated from compares of the changed heads only. The row merge recomputes a pairwise matrix over its registered heads.
     - Placed timing at SS of the lane select loop and the row merge loop (placement run record in ``runs/``). Routed: the ECO stage's timing report of every layout run gives both loops at SS with extracted wires (``runs/index.rst``); in release run R1 the lane loop has +34.5 ps and the row merge loop +40.6 ps, and sign-off's setup at SS is +50.0 ps, on a lane path (``runs/signoff.rst``)
   * - DR-12
     - With three bumps per rail and a grid of stock density, a sheet estimate gave about 23% drop against 3%. M9 straps under the bumps would cross the other rail's landings on a checkerboard, and the macro Liberty's power would be added to the 1.8 mW.
     - high
     - Interleaved VDD and VSS meshes on M8 and M9, each rail taking at least 40% of each layer. Landings tie only to their own rail. The drop is estimated at the floorplan, and macro power is the 1.8 mW alone.
     - IR estimate at the floorplan (floorplan run record in ``runs/``: 2.20% and 1.75% at 1.25 times the planned power). Sign-off IR in run S1, 3.27% and 2.78% with the macro Liberty's energies, and in release run R1 with the Liberty copy without them, 1.59% and 1.57% against 2.4%; ``make ir-maps`` in R1, 2.01% and 2.08% at 1.25 times the virus power against 3% (``runs/signoff.rst``, ``runs/power.rst``)
   * - DR-13
     - Four registers in the barrier's round trip idled the lanes on every short row (one-cell rows at 25%).
     - high
     - One register each way, as in DR-01. The output FIFO covers the credit round trip plus the two entries a report may commit.
     - As DR-01
   * - DR-14
     - The row-index macro pair did not fit east of the lane macros without covering the lane 1 and lane 2 read-data pins (about 138 facing pins per 11 um gap).
     - medium
     - One west column of five pairs when the core is tall enough. Otherwise the row-index pair moves east and the lane 1 and lane 2 pairs are mirrored. All four orientations with pins on a vertical edge are allowed.
     - Floorplan script, and ``make check-floorplan`` in every CI run (ci-flow): macro count, orientation (A halves west, B halves east, pins on a vertical edge), back-to-back pairs, the column order lane0, lane1, row, lane2, lane3 and the halos, with ``make check-floorplan-bad`` rejecting a turned macro. Sign-off's macros check passes in release run R1
   * - DR-15
     - An average of 0.12 um2 per cell could not hold the plan's own 13,700 scan flops (5,000 um2 of the 6,000 planned).
     - medium
     - Area is planned from a flop count by unit at 0.36 um2 per scan flop, now about 28,200 flops. The first synthesis replaces the estimate.
     - Cell and area count of the first synthesis (synthesis run record in ``runs/``)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Two heads change in one cycle. Run 0 wins and takes its prefetch while read data for run 3 fills run 3's empty head. With one compare set, run 3's order against run 0's new head is never computed, and a later cell of run 0 can be taken ahead of an earlier cell of run 3.
     - high
     - Two compare sets per cycle. Set A compares the winner's new head with every head. Set B compares the arriving data with every head, with the winner's new head in the winner's place.
     - ``+test=barrier``
   * - R2-2
     - Long-row deadlock. A long row started only when all four lanes held its first cells. Run 2 sends the 40 family-0 cells of a row first, its queue fills at 16, and the sender never reaches the row's first family-1 cell, so the row never starts.
     - high
     - Rows are synchronized only at their boundaries. A row is reported without its own cells and may stall inside itself. There is no separate long-row mode.
     - ``+test=barrier``
   * - R2-3
     - The TAP reset was synchronous to ``tck``. With ``tck`` stopped after power-up, the MBIST start register could keep a random 1, and MBIST would overwrite the queues in functional use.
     - high
     - Every TAP flop is reset asynchronously by ``trst_n``. MBIST runs only while ``test_mode`` is 1.
     - ``+test=mbist``
   * - R2-4
     - Credits were lost after a job error. The flush emptied a queue holding 10 cells without returning their credits, so the sender stayed 10 credits short in the next job and stalled.
     - high
     - A job error halts the block until a core reset. Input is discarded, no credit is returned and no job start is taken. The senders reset with the core and restart at 16 credits.
     - ``+test=errors``
   * - R2-5
     - Long rows ran below full rate. A long row's end had to be reported before the next row could start, which cost about three cycles per long row (20-cell rows at 87%).
     - medium
     - As R2-2. Every row, long or short, is reported with at most two entries left before it.
     - ``+test=barrier``
   * - R2-6
     - It was open whether a deleted put uses up a version. With a version limit of 1, a put at timestamp 10 removed by a delete cell at 10 would, if counted, drop the surviving put at 9.
     - high
     - The version count advances only for puts that survive duplicate removal, every delete and TTL.
     - ``+test=resolve``


Found later
===========

These faults were found by the top-level testbench on the first integrated RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The units copy the core reset into local flops behind the root clock gates. The gates closed as the reset ended, so a lane's copy held the reset until the next transfer opened its gate, and the first cell of a job sent straight after reset was dropped. Every run with traffic failed.
     - high
     - The root gates stay open for one cycle after the core reset ends.
     - ``+test=resets`` and every run with traffic
   * - L-2
     - The report rule counted the row whose grant arrives in the same cycle as a reported row that has not started, so a row of two entries could not be followed without a one-cycle bubble. The sustained workload ran at 3,673 cells per 1,000 cycles.
     - high
     - A row whose grant arrives in the cycle may hold two entries.
     - ``+test=workload`` (FIGURE ``cells_per_kcycle``)
   * - L-3
     - An emptied head was refilled in run order after the other runs, so a row granted two cycles after its report could find its run's head still empty. The workload ran at 3,979 cells per 1,000 cycles, against the goal of 3,990.
     - medium
     - The next row's cells count in a run's demand, and spare reads go first to runs needed by rows in the FIFO (Chabahar-CGM specification, Read choice and invariant).
     - ``+test=workload`` (FIGURE ``cells_per_kcycle``)


Findings after the first whole sign-off
=======================================

The block passed a whole sign-off in release runs R1 and R2. A review of that result against the requirements found the points below. Figures name the run that made them (``runs/index.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - Rows shared by two or three runs, two cells each per family, ran at 3,977 cells per 1,000 cycles, and the sustained workload sat exactly on its goal of 3,990. A run that ended one row and had two cells in the next was refilled to one cell, and the lane stalled in the new row's second cycle.
     - medium
     - A run's demand counts up to two of its cells in the next row to report (Chabahar-CGM specification, Read choice and invariant), which took the job's first 4,000 cycles to 3,985 and the workload to 3,991. The rest of that loss comes from the input: it carries one cell per family and cycle, the lanes' pop rate, so the sender's lead builds only by the cycles the lanes lose, and a run whose next row lies beyond the lead has an empty queue. Once the lead has built, the same rows run at 3,999 over a steady window. The bench holds the steady window to 3,990 and the start-up window to 3,980, and sign-off holds the steady figure to 3,990 as a goal.
     - ``+test=barrier`` (FIGURE ``shared_rows_cells_per_kcycle`` and ``shared_rows_startup_cells_per_kcycle``), the sign-off goal on the steady figure
   * - C-2
     - The floorplan derived the core from the netlist's cell area, so any netlist change after freeze moved the frozen outline.
     - low
     - The floorplan settings hold the frozen core and die as fixed numbers. The floorplan prints the starting utilization and stops above 56%.
     - ``make outline-bad``, the sign-off goal ``die_area_um2``
   * - C-3
     - The constraints give ``trst_n`` the reason that its release is retimed by a synchronizer, while ``trst_n`` was taken to clear the TAP flops directly.
     - none
     - No change to the RTL. In the final netlist of R2, ``trst_n`` reaches only the two flops of ``u_tap_rst`` through its port buffer. The synchronizer asserts at once, so the TAP still resets with ``tck`` stopped, and its output clears the TAP flops. Sign-off times that output's recovery (+9.78 ns at SS) and removal (+106 ps at FF) at the TAP flops in every mode. The constraints now name each reset's synchronizer.
     - ``+test=mbist`` (R2-3), sign-off ``slack``
   * - C-4
     - The specification still planned ``FANIN`` at 8 and about 28,000 flops, and the README called 100,000 cells the planned count.
     - low
     - The specification states ``FANIN`` = 6, the measured counts and why the requirements' estimate of about 50,000 placed cells is corrected to about 108,000 (Chabahar-CGM specification, Cell count at FANIN 6).
     - R2 final netlist, counted by kind
   * - C-5
     - The power line gave 20.6 mW for ten macros at 1.8 mW each, which is 18.0 mW.
     - low
     - The other 2.6 mW is the switching power of the nets that the macros' read-data outputs drive, which the sign-off power report charges to the macros. The macros' own power is the specification's 18.0 mW, and the README now says so.
     - sign-off ``power``
   * - C-6
     - The placement record named a tool outside the tools folder.
     - low
     - The record names the step, the equivalence check.
     -
   * - C-7
     - The README picture showed mostly routing, so the macro column, the lane bands and the pin sides could not be read.
     - low
     - ``make layout-picture`` draws the macro column, the placement density and the pins, with routing hidden and M8 and M9 off.
     -


The 1,000 MHz grade
===================

The plan for a second grade on the released footprint was reviewed in the same way, against the released layout and its sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-01
     - The lane loop is not the only path that misses at 1,000 MHz. The worst end at 900 MHz is the job start's copy of the compaction time into the TTL thresholds (+53.2 ps, about -58 ps at 1,000 MHz), and the row merge loop has +44 ps. A stage in the row merge loop halves the rate of one-cell rows, and the thresholds feed a job that starts on the next cycle, so a multicycle path would be false.
     - high
     - Every end with under 111 ps of slack at 900 MHz is closed by cell choice: synthesis and the layout flow take the 1,000 MHz constraints. The row merge loop and the threshold subtract are reported beside the lane loop. No stage and no exception was added.
     - ``flow/scripts/path_classes.tcl`` at placement and on the final layout, before and after, at both grades (``runs/grade_1000.rst``); sign-off ``slack`` of ``cgm`` and ``cgm_1000`` in release run R10
   * - G-02
     - One design file holds one period. Sign-off runs the bench at the design file's first clock and judges power only at the signed-off period, so ``cgm_1000`` read from ``design.json`` runs the virus 11% slow and fails its power check, while 1.0 ns in ``design.json`` breaks ``cgm``. The own IR maps used 1.8 mW per macro.
     - medium
     - ``design_1000.json`` gives ``clk_core`` 1.0 ns for ``cgm_1000``. The own power and IR runs take the grade's period, functional constraints and macro power from its design file and limits (``CHECK_GRADE``).
     - Both configurations' ``power`` check and ``make ir-maps CHECK_GRADE=1000``, in release run R10
   * - G-03
     - The idle ratio is worst at the lower clock, where leakage weighs most, and SLVT added for the grade raises leakage. Measured only at 1,000 MHz it would be judged at the kinder clock.
     - low
     - ``make signoff`` measures the idle ratio at both clocks.
     - ``make power-ratio CHECK_GRADE=900`` and ``CHECK_GRADE=1000``, both in ``make signoff`` (release run R10)
   * - G-04
     - The plan's text had ``famN_tready`` lose 111 ps inside the block at 1,000 MHz. With its budget at half the period it keeps 467 ps (1,000 ps less 500 ps and 33 ps of uncertainty) against 523 ps at 900 MHz.
     - low
     - Plan text corrected.
     - As G-01

Covered delete markers as an ECO
================================

The plan for release 1.2, which drops covered delete markers in minor compactions by an ECO on release 1.1's routed database, was reviewed against the released RTL, bench and layout. The runs named below are listed in ``runs/eco.rst`` and ``runs/signoff.rst`` (Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-01
     - A row-delete term drops a kept delete family. With row delete 100 and a delete family at 100 in family 1, rule 6 drops the redundant row-delete marker, and a term "at or below the row delete" then drops the delete family too, so nothing masks an older file's put at 90. A model written from the same rule would agree with the RTL.
     - high
     - No row-delete term: after a row's first entry ``df_ts`` is at or above the row delete. The bench compares, from the port beats alone, the (column, timestamp) pairs that the kept markers of every row and family mask with those of release 1.1.
     - ``+test=resolve`` rows with a row delete below, equal to and above a delete family; the masked-set check in every run; ``make eco-bench-bad``, which fails on the row-delete term (B4)
   * - E-02
     - A copy of the patched synthesis's fan-in cone of ``s2_kept`` rebuilds the 48-bit compares beside the old ones (about 1,500 cells) and loads the state loop's start points. The resolver had no path class of its own.
     - medium
     - The patch reuses the three cover nets, found by simulating the cone against the RTL's covers, and adds an OA222, a NAND2 and the type decode: 22 cells. A resolver class and a class of the ECO's cells join the path classes.
     - E1 (22 cells), K1 (resolver +217.3 and +106.3 ps at 900 and 1,000 MHz before and after), P1 (equivalence)
   * - E-03
     - A spare scan flip-flop is on no chain, so the own scan check fails it, and the frozen clock tree counts it as a new sink.
     - medium
     - The mix has no flip-flop. A spare register would need a clock leaf, and a leaf added later changes the tree that the hold margin rests on.
     - The own scan check on the ECO's netlist with its bad case (O1), the frozen check with no excepted name (F1)
   * - E-04
     - The ECO routes the new cones and the tie nets of about 1,000 spares, and the router may move neighbouring wires and clock trunks while hold at FF is +4.8 ps.
     - medium
     - Extraction after the ECO route, the released hold repair with its 5 ps, a setup repair on the new cells only, a tie cell in each cluster, and a comparison of every clock net's wiring before and after (``make clock-wiring``, with a bad case).
     - E1 (no clock net rewired of 1,767), P1 (hold +4.77 ps at FF, as in R10), K1
   * - E-05
     - ``runs/signoff.csv`` has no rows for the new configurations, so a first clean-clone run fails its record check, and four configurations one after another take about four hours.
     - low
     - A recording run of both new configurations first, with the rows committed; ``patience = 4`` in both; ``make signoff`` signs off the two ECO configurations and ``make signoff-1.1`` the released ones.
     - R11 (recording), R12 (``make signoff`` from a clean clone: the record of each configuration compared 26 of 26 with R11's rows, 137 minutes for both) and the release checks on R12's build
   * - E-06
     - A thirteenth bench run fails the design check, which allows twelve.
     - low
     - The new cases go inside the existing ``+test=resolve`` run.
     - The design and bench checks of ``cgm_eco`` and ``cgm_eco_1000`` (B4, CI)
   * - M-01
     - Freezing M1 under ``layers`` fails the frozen check. Release 1.2's spares have no wire on their outputs, and each used spare's output and each cut tie input is reached through a VIA12, which the check files under M1, V1 and M2 as a new or removed shape, although the M1 mask may not change at all.
     - high
     - ``layers`` names V7, M8, V8 and M9, which no signal reaches. The first ECO run changed the wiring of M1 to M7, so no other layer is named. Whether M1 is a changed mask is decided by the layer comparison of the GDS with release 1.2's, which the hand-off carries.
     - F2 (frozen passes with V7 to M9 held and no excepted name), G1 (12 masks differ, M2 to M7 and V1 to V6; M1 does not), ``cgm_masks.csv`` in the hand-off
   * - M-02
     - The expiry result is not ``!expired`` in every family. In release 1.1's netlist families 0 to 2 carry ``!expired`` into the put-live gate and family 3 carries ``expired``. An AND of that net with the keep-delete input would keep only expired markers.
     - low
     - The net search accepts either polarity, and family 3's term is a NOR2 of ``expired`` with the inverted old input.
     - E2's net search (``!expired`` in families 0 to 2, ``expired`` in family 3), P2 (equivalence with the patched RTL and its synthesis), the bench's masked-set check with a non-zero threshold in every family in ``+test=resolve``, ``jobs`` and ``random`` (B5), ``make metal-nets-bad``
   * - M-03
     - The stated condition missed TTL 0. A job at compaction time 1,000 and TTL 100 drops a delete column at 850; when the TTL is then set to 0, the next job's threshold is 0, and an older put at 850 comes back.
     - low
     - The condition is that a family's threshold never falls while older files remain, with its three causes named: the compaction time going back, a raised TTL and a TTL set to 0.
     - Chabahar-CGM specification, Resolver, rule 5, and the integration notes, Release 1.3


Ring resets, status crossings and the queued start
==================================================

These faults were found at the ports of release 1.3 and are mended in release 1.4, a new layout run. The bench cases are listed in ``runs/bench.rst`` (Release 1.4 bench) and the layout run in ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-01
     - ``ring_rst_n`` falls between two ``ring_clk`` edges while a read header (0x0007) is on ``ring_in``. At the first edge in reset the node takes the frame and sends 0x8007 with valid high. A CONTROL data word (0x0201) at that edge starts a job after the release, while CONTROL reads 0xFF00.
     - medium
     - ``START`` and ``SNAP_REQ`` reset from the synchronizer's asynchronously asserted output, and ``ring_out_valid`` and ``ring_out_data`` are ANDed with it. The configuration keeps the re-timed reset and returns to its defaults one edge after ``START``.
     - ``+test=ring`` (16 reset placements), ``make fault-bench-bad``
   * - R-02
     - A STATUS read whose header arrives at the fourth ``ring_clk`` edge after a ring reset, the first handled one, returns 0x0000 while the core holds 0x002C. Software that checks ERROR or DONE once after a ring reset is told that the core is idle.
     - medium
     - The status synchronizers have no reset. The snapshot acknowledge keeps its reset, so no shadow loads after a ring reset.
     - ``+test=resets`` (1 to 4 edges of reset, reads at the fourth and fifth edge), ``make fault-bench-bad``
   * - R-03
     - After a march to DONE, MBIST_CTRL is shifted to 0, and a capture 50 cycles later reads 0x000 instead of 0x001.
     - low
     - DONE and the fail bits clear only at the next start and on the core reset.
     - ``+test=mbist``, ``make fault-bench-bad``
   * - R-04
     - With a START queued behind a running job, the take clears DONE one ``clk_core`` cycle after it rose, and in 6 to 8 of 8 jobs no STATUS read shows it. A driver that waits for DONE before sending the next job's data hangs.
     - high
     - The ring's synchronized DONE returns to the core through its own synchronizer, and a queued START is taken only once it is high, so DONE shows for at least two ``ring_clk`` cycles.
     - ``+test=jobs`` (nine chained jobs, STATUS read every second cycle), ``make fault-bench-bad``, the crossings check (R15)
   * - R-05
     - A ring reset pulsed while a START waits behind a job starts, at 9 of 120 offsets, a job with CTIME 0, RUN_ENABLE 0x3F and MAJOR 0, the reset values, because the core copies a configuration that is being reset in the cycles before it sees ``START`` fall.
     - high
     - The configuration is reset one edge after ``START``, and the core commits a job only if its synchronized ``START`` is still high four cycles after the copy.
     - ``+test=jobs`` (queued, and held in a core reset), ``make fault-bench-bad``, which needs both guards removed
   * - R-06
     - The placement stage matched only the plural message of the timer, so a design with one unconstrained endpoint ("There is 1 unconstrained endpoint.") passed.
     - medium
     - The check reads both forms and stops on any other wording of the report.
     - ``make unconstrained-bad`` in CI (one output left without delays)
