====================================
Testbench runs, mutants and coverage
====================================

The top-level testbench (``tb/cgm_tb.sv``) drives ``cgm`` through its ports only. Its cell and row-index senders keep 16 credits per queue and restart with the core reset, as the decompressors do. Its four receivers check every family beat against the reference model (``tb/cgm_ref_model.sv``), which merges the runs in merge order and applies the resolver rules of Chabahar-CGM specification, Resolver. The control ring and the TAP are driven at their own clocks. Each run is chosen by ``+test=NAME``, starts from a fixed seed, has its own watchdog, and ends with ``BENCH PASS`` only when no check failed. The twelve runs take about 3 s together in Verilator and pass in the simulator as well (``make sim``, see ``tools/README.rst``).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What it checks
   * - ``workload``
     - 2,500 rows from six runs, a quarter of them shared by two runs, 1 to 4 cells per family. Throughput over 4,000 cycles, every beat, the counters, the row order across lanes and the read choice of every lane at the ports.
   * - ``virus``
     - 7,000 single-cell rows in rotation with alternating bit patterns. Rate and the power window.
   * - ``idle``
     - 3,000 cycles of clock with no traffic: no valid, credit, ring word or TDO.
   * - ``latency``
     - Accept-to-valid cycles of a first-in-order cell in five cases, including a kept cell followed by twelve cells dropped by TTL and by the version limit. Bound 11.
   * - ``barrier``
     - Unequal rows with a 40-cell row, a 24-cell family 0 row sent first in slot-0 beats, rates of one-cell rows, short rows, shared rows and 20-cell rows, the two-heads-change case and all row FIFOs filled behind a family held by ``tready`` low. Eight jobs of rows of one to six runs queued before the start, and 30 jobs of long queued rows with late cells of other runs, must leave with no empty cycle. The read choice is checked in the shared rows, in these jobs and in rows from a sender that idles in most cycles.
   * - ``resolve``
     - Every delete kind, TTL, versions 1 and 3, duplicates across runs, row-delete markers against delete-family cells, empty families, minor and major, and three jobs of one cell copied into several of six runs.
   * - ``jobs``
     - The START and ACK handshake step by step, jobs of 1, 5 and ``FANIN`` runs, an end marker, an ignored entry, a run with no rows, writes while START is 1, a START raised mid-job, a ring reset mid-job and the credits returned before a job starts.
   * - ``errors``
     - Each cause (mixed TKEEP, full cell queue, TDEST equal to ``FANIN`` on either input, full row-index queue, a row after the last). The halt, no credit, no beat, no start, discarded later beats, DONE and BUSY, recovery by core reset and a full-rate job after it.
   * - ``resets``
     - Core reset alone with a full queue and an open output row, ring reset alone mid-job, TAP reset alone mid-job, the ring during a core reset and the ports at the first edge of each reset.
   * - ``ring``
     - Register map, unmapped addresses, hop counts, answered frames, back-to-back frames, write lock and two snapshots while the counters count.
   * - ``mbist``
     - TAP instructions, pause states, MBIST on all ten macros, MBIST ignored with ``test_mode`` low, stopped by ``test_mode`` and by a core reset, ``trst_n`` with ``tck`` stopped in mbist mode with a job queued across it.
   * - ``random``
     - Four random jobs of 2 to 6 runs with random deletes, TTL, versions, backpressure and sender gaps.

The fan-in is found by the ``jobs`` and ``errors`` runs from which TDEST values raise an error, so the bench follows the ``FANIN`` of the RTL (6 today).

Read choice at the ports
------------------------

The read choice decides which queue each lane reads in every cycle, so most of its faults change timing and not data. We check it from the ports in jobs whose cells are all kept puts with ``tready`` high: the workload, and in ``barrier`` the shared rows, the queued rows, the queued rows with late cells and the rows from a starved sender. In these jobs a family beat marks the pop of its run five edges earlier, a credit marks a read two edges earlier, and a cell counts in its queue two edges after the edge that takes it (Chabahar-CGM specification, Latency and Queues). From these events the bench knows, for every lane, run and cycle, the queue count and the cells held in the head, the prefetch and the read data. It then holds each lane to the read choice of Chabahar-CGM specification, Lane select loop:

* A run is read only when it has queued cells and holds fewer than two cells after its pop.
* Some run is read in every cycle in which a run has room and queued cells.
* A popped winner with queued cells is read when its prefetch and arriving cells number fewer than min(2, demand - 1).
* A run that no nearby row holds is read only when no run with room owes more cells than it holds, and no lower-index run of the same class has room.

The bench does not see the reports, so it takes as demand the cells the run still owes in the row. It adds one from two cycles before the first select of the next row when that row holds the run, because the report comes at least two cycles before its grant. A row is nearby when it lies within the row FIFO's reach of the lane's current row. We shifted each of the three offsets by one edge either way, and each of the six changes failed the first queued-row job.

Review cases
============

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Case
     - Run
     - Check
   * - DR-01
     - ``workload``, ``barrier``
     - Throughput figures below; row order across lanes; a 40-cell row from one run in unequal rows
   * - DR-02
     - ``latency``
     - A kept cell ahead of 12 cells dropped by TTL and by versions leaves within 11 cycles (8 measured)
   * - DR-03
     - ``jobs``
     - Jobs of 1, 5 and 6 runs, an enabled run ended by its end marker alone, a mask wider than the block
   * - DR-04
     - ``resolve``
     - Copies across runs with versions 1 and 3, minor and major. Only the newest run's copy may leave
   * - DR-05
     - ``resolve``
     - Row delete below, equal to and above a family's own delete family, minor compaction
   * - DR-06
     - ``errors``
     - Full cell queue, mixed TKEEP and a TDEST of 6 on either input (7 as well on cells, in the fan-in probe): cause bit, halt, no credit
   * - DR-07
     - ``resets``
     - Core reset with a full queue and an open row, then a job from 16 credits
   * - DR-08
     - ``jobs``, ``resets``
     - Ring reset and START written mid-job; the running job's output is unchanged
   * - DR-09
     - ``resets``
     - Ready, valid and credit outputs low at once and at each edge of a core reset, ready at the third or fourth edge after it, the ring and TDO at their resets
   * - DR-10
     - ``resolve``
     - A row holding only a row delete, and a row delete with family 3 empty, minor compaction
   * - R2-1
     - ``barrier``
     - Run 0's cell fills its empty head while run 1 pops its last cell of a row from the prefetch. A lane built with one compare set fails it
   * - R2-2
     - ``barrier``
     - 24 cells of family 0 in slot-0 beats ahead of one family 1 cell, one run: the job ends
   * - R2-3
     - ``mbist``
     - A start left in the TAP is cleared by ``trst_n`` with ``tck`` stopped, so a job queued before it runs intact; no march runs with ``test_mode`` low
   * - R2-4
     - ``errors``
     - After each error no credit, later beats discarded, no start until the core reset, then a full job at full rate
   * - R2-5
     - ``barrier``
     - 24 rows of 20 cells per family from one run each, at 4,000 cells per 1,000 cycles
   * - R2-6
     - ``resolve``
     - Versions 1, a delete cell at 10, puts at 10, 9 and 8: the put at 9 is kept

Figures
=======

From ``signoff run signoff/cgm.toml --only lock,design,bench,coverage,mutants`` on the tree of commit be3ef3f (RTL of 7c0d489). The figures were the same at 1bb9ce4, and again with the read-choice checks on the working tree after 8b9a222 (``--only bench,coverage``), with the RTL unchanged. Every rate is in cells per 1,000 cycles over 4,000 cycles, except the 20-cell rows, which are measured over their 480 cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Figure
     - Value
     - Bound
   * - ``bench_cells_per_kcycle`` (workload)
     - 3,990
     - Goal 3,990
   * - ``bench_virus_cells_per_kcycle``
     - 4,000
     - Goal 3,990
   * - ``bench_latency_cycles``
     - 8
     - At most 11
   * - ``bench_one_cell_rows_cells_per_kcycle``
     - 4,000
     - At least 3,990 in the run
   * - ``bench_short_rows_cells_per_kcycle``
     - 4,000
     - At least 3,990 in the run
   * - ``bench_long_row_cells_per_kcycle``
     - 4,000
     - At least 3,990 in the run
   * - ``bench_recovered_one_cell_rows_cells_per_kcycle``
     - 4,000
     - At least 3,990 in the run
   * - ``bench_shared_rows_cells_per_kcycle``
     - 3,977
     - At least 3,960 in the run

Run times
---------

Sign-off's bench check ran the twelve runs in 3.2 s of Verilator time after 8b9a222 (``rtl_simulation_s``). The new jobs of ``barrier`` raised its simulated time from 29 us to 46 us, and its watchdog went from 60 us to 80 us. The workload simulates as long as before, and its read-choice check adds under 0.1 s. Gate-level runs of every run on the synthesized and the final netlist passed as well (``--only gatesim``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Simulated time (us)
     - Wall time (s)
   * - ``workload``
     - 7
     - 0.28
   * - ``virus``
     - 8
     - 0.27
   * - ``idle``
     - 3
     - 0.04
   * - ``latency``
     - 2
     - 0.03
   * - ``barrier``
     - 46
     - 0.93
   * - ``resolve``
     - 14
     - 0.23
   * - ``jobs``
     - 11
     - 0.21
   * - ``errors``
     - 13
     - 0.28
   * - ``resets``
     - 6
     - 0.15
   * - ``ring``
     - 16
     - 0.17
   * - ``mbist``
     - 31
     - 0.51
   * - ``random``
     - 7
     - 0.08

Mutants
=======

The default draw first caught 25 of 30 over all modules and 17 of 20 in control logic. We answered each survivor with a test, and the same draw now gives 28 of 30 and 19 of 20 (bars 85% and 70%), with three mutants proved equivalent and two set aside by rule.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Answer
   * - 16, 31
     - Lane read choice: a popped winner's spare read lost, or taken ahead of a lower run
     - Shared-row rate bound (3,886 and 3,914 against 3,978 in a trial)
   * - 17
     - One bit of the lane's prefetch equality compare
     - Jobs of cells copied into several runs with wide columns
   * - 100
     - Lane busy term inverted (lane 0's gate closes with a cell queued)
     - A lone cell in each idle lane must return its credit
   * - 110
     - Lane 1's row credit never reset
     - One-cell rows at full rate after an in-job error and a core reset
   * - 18
     - Row merge picks one of two equal row deletes
     - None: both picks give the same value, so no input shows it
   * - 25
     - MBIST write enable stuck on
     - None: the extra writes repeat the data already in the macro, so a fault-free macro shows nothing
   * - 95
     - Resolver treats a timestamp of 0 as set
     - None within the specification: only a delete with the reserved timestamp 0 shows it

We also drew with ``--seed 2``, ``3`` and ``4`` to look for weak spots outside the default draw. Those draws first gave 26, 24 and 22 of 30 over all modules. Four survivors led to tests: a TAP path from Capture-IR through Pause-IR (seed 2, mutant 13), a lone cell to every run of every lane (seed 3, 30), wide row deletes in the duplicate jobs (seed 4, 6) and a job queued across the TAP reset (seed 4, 12). Seeds 3 and 4 then still gave 25 and 24 of 30, under the bar of 26.

Most of those survivors sat in the lane's read choice. They change only which queue is read first, and the workload rate moves by 0 to 6 cells per 1,000 cycles, so no rate bound could hold them. We now check the read choice itself at the ports (see Read choice at the ports), and the queued-row tests of ``barrier`` must run without an empty cycle.

.. list-table:: Mutants caught before and after the read-choice checks
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - default
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 3``
     - 25 of 30
     - 26 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 4``
     - 24 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 2``
     - 27 of 30
     - 27 of 30
     - not recorded
     - 17 of 20

The figures come from ``signoff run signoff/cgm.toml --only mutants`` with no seed and with ``--seed 2``, ``3`` and ``4``, on the working tree after commit 8b9a222 with the RTL unchanged. The new checks catch seed 3 mutant 33, which makes lane 1 treat run 4 as needy whenever it has room. In seed 4 they catch mutant 16, which ranks lane 2's popped winner wrongly so that a cycle passes with no read, and mutants 22, 25 and 29, in which a popped winner loses its own read to another run. The workload catches all five, and the queued-row tests of ``barrier`` catch 16 and 29 on their own.

These survivors are left:

.. list-table::
   :header-rows: 1
   :widths: 10 8 36 46

   * - Draw
     - Mutant
     - Change
     - Why it stays
   * - default
     - 18
     - Row merge picks one of two equal row deletes
     - Both picks give the same value
   * - default
     - 25
     - MBIST write enable stuck on
     - The extra writes repeat the data already in the macro
   * - default
     - 95
     - Resolver treats a timestamp of 0 as set (control)
     - Only a delete with the reserved timestamp 0 shows it
   * - seed 2
     - 10
     - A lane macro's read enable stuck on
     - The extra reads come back with no arrival flag, so no head or prefetch takes them
   * - seed 2
     - 12, 22
     - A lane's root clock-gate enable, or its busy term, forced on
     - They cost idle power and change no port
   * - seed 2
     - 94
     - A popped head with nothing to refill it loads the read data (control)
     - As seed 3 mutant 91 below
   * - seed 2
     - 99
     - One byte-equal term of the column-delete compare stuck at 0 (control)
     - Cells of a column arrive in descending timestamp, so the delete column's timestamp is never below a later cell's, and the fault can only hide such a case
   * - seed 2
     - 110
     - Lane 2 takes every run of the next row to report as needy (control)
     - It changes the order only among runs with nearby rows, which the read-choice check does not rank
   * - seed 3
     - 0
     - Lane 1 no longer reads run 3 as a winner whose demand is two
     - The needy read then takes run 3 anyway, unless a lower run is needy in the same cycle. A local build with probes inside the lane found three such cycles in all twelve runs, none in a job that the read-choice check can follow, and a job with a starved sender did not reach one.
   * - seed 3
     - 5
     - A lane's root clock-gate enable forced on
     - It costs idle power and changes no port
   * - seed 3
     - 12
     - A row-index macro's fail bit loses its core reset
     - Every march clears the bit before its first compare, and the bit is read only after a march
   * - seed 3
     - 29
     - Bit 2 of a queue count stuck at 0 in the full compare
     - The count never exceeds 16, where bit 2 is 0
   * - seed 3
     - 91
     - A popped head with nothing to refill it loads the read data (control)
     - The head is invalid then and is not used until its fill, which also rewrites its matrix row and column
   * - seed 4
     - 18
     - The clip to 3 lost in a lane's count of remaining entries
     - A run that owes four or more cells has more than two reserved, so the report waits anyway
   * - seed 4
     - 26
     - Default of the report-slot mux
     - The slot pointer stays within 0 to 5, so no slot selects the default
   * - seed 4
     - 93
     - ``fam3_tuser`` loads during a core reset while ``fam3_tvalid`` is low (control)
     - The interface does not define ``tuser`` without ``tvalid``, so the bench does not check it

Coverage
========

All twelve runs reach 100% of the 1,048 counted lines and 95.9% of branches (424 of 442), the same with the read-choice checks as before them. Two items are excluded in ``signoff/cgm.toml``: the MBIST state register's recovery arm, and a wrapper's fail compare, which needs a faulty macro. The 18 branches left are the hold arms of register groups behind their own clock gate. The gate opens only for the load or the reset, so the hold arm is reached only with ``scan_en`` high. We leave them in the report rather than exclude them, because each exclusion would also remove the covered arm of its line.

Misses and weaknesses
=====================

* The fan-in probe in ``jobs`` and ``errors`` left its loop with ``break``, and the compiled bench lost the result. It reported ``FANIN`` 8, so the TDEST error cases were skipped without a failure. The probe now loops without ``break``.
* The first test of review case R2-1 never met the cycle it names. With one compare set the lane still passed every run but one, and that one failed in another test. The new test depends on the lane's read timing: it sweeps the send time of run 0's cell over eight cycles and hit the case four times in the run above. A change of the read choice can move the hit, so the one-compare-set check should be repeated after such a change.
* The specification says rows shared by several runs keep up with the lanes when every run has a cell per family in the row. The RTL reaches 3,977 for rows of two or three runs with two cells each, and in trials 3,951 to 3,984 for other shared patterns. The bench holds these rows to 3,960, a guard on the read choice rather than the specification's figure.
* The workload is exactly at its goal of 3,990. Any loss there fails the goal and not the bench.
* Seed 3 meets the bar of 26 exactly, so one more escape there would drop it below. Sign-off holds the default draw only.
* The read choice is checked only in jobs of kept puts with ``tready`` high, and against a lower bound on each run's demand, because reports do not reach the ports. The class order is checked only for runs that no nearby row holds, so a read given to the wrong one of two runs with nearby rows passes unless one of them surely needs it.
* The lanes are held to no empty cycle only in rows whose cells were all queued before the job started. Elsewhere the bench still bounds only the rates.
* An error while no job runs leaves DONE as the last job left it. The bench expected DONE low after every error until the interface said so.
* Not covered by these runs: scan shift, gate-level runs from random starts and the four-state reset simulation of the netlist, which the sign-off gate-level check and the project's own scripts run. A snapshot in the cycle a job starts, and STATUS read while a cause bit and ERROR cross on different cycles, are not aimed at.
