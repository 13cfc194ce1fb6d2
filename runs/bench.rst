====================================
Testbench runs, mutants and coverage
====================================

The top-level testbench (``tb/cgm_tb.sv``) drives ``cgm`` through its ports only. Its cell and row-index senders keep 16 credits per queue and restart with the core reset, as the decompressors do. Its four receivers check every family beat against the reference model (``tb/cgm_ref_model.sv``), which merges the runs in merge order and applies the resolver rules of Chabahar-CGM specification, Resolver. The control ring and the TAP are driven at their own clocks. Each run is chosen by ``+test=NAME``, starts from a fixed seed, has its own watchdog, and ends with ``BENCH PASS`` only when no check failed. The twelve runs take under 4 s together in Verilator. They pass in the simulator as well (``make sim``, see ``tools/README.rst``): twelve of twelve at commit ``d72f85d``, with the lane change and this bench.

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
     - Unequal rows with a 40-cell row, a 24-cell family 0 row sent first in slot-0 beats, rates of one-cell rows, short rows and 20-cell rows, 4,000 shared rows measured in a start-up and a steady window, the two-heads-change case and all row FIFOs filled behind a family held by ``tready`` low. Eight jobs of rows of one to six runs queued before the start, and 30 jobs of long queued rows with late cells of other runs, must leave with no empty cycle. The read choice is checked in the shared rows, in these jobs and in rows from a sender that idles in most cycles.
   * - ``resolve``
     - Every delete kind, TTL, versions 1 and 3, duplicates across runs, row-delete markers against delete-family cells, empty families, minor and major, and three jobs of one cell copied into several of six runs. A last job pairs every two of the six runs in 45 rows, in every family. The higher run's cell is sent first and waits in its head, and then the lower run's cell fills an empty head. The two timestamps are equal, or differ in bit 9 only with either run the newer, so the equal-key order decides which duplicate is kept and which cell leaves first.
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
* A read that the popped winner cannot have claimed goes to the lowest-index run with room whose demand exceeds its cells, whenever some run with room has such a demand.
* A run that no nearby row holds is read only when no lower-index run of the same class has room.

The queue counts and the cells in each head, prefetch and read data are exact, so the first two rules are checked exactly. The demand is a run's reserved count plus its cells in the next row to report, clipped to two, and neither reaches the ports. The bench therefore holds each run's demand between two bounds, which hold whatever the report timing:

* The lower bound is the cells the run still owes in the row, plus its cells in the next row clipped to two, from two cycles before that row's first select. A row is reported at least two cycles before its grant, so from then on it is either reserved or the next row to report. Rule 3, and the runs that rule 4 says must be read first, use this bound.
* The upper bound is the run's cells in every row that may have been reported, plus its cells in the row after them clipped to two. A row may have been reported only when at most two entries are left ahead of it. Rule 4 uses this bound to fail a read given to a run that cannot need it while another run does, and to tell when the popped winner cannot have claimed the read.

A row is nearby when it lies within the row FIFO's reach of the lane's current row.

We shifted each of the three port offsets by one edge either way with the new bounds in place. Each of the six changes failed both the workload and the shared rows, the first job of ``barrier`` with the check. The two-cycle lead of the next row's term is a bound rather than a latency, so that probe does not carry over. A lead of one cycle only removes cycles from the check. Leads of 3, 4, 6 and 10 cycles passed as well, because the lane counts the next row from the time it becomes the next row to report, which in these jobs is most of the row before. The second cycle of the lead still decides a catch: with a lead of one, mutant 26 of the default draw passes ``barrier``, and with a lead of two it fails twice in the shared rows. These probes used a copy of the bench outside the repository.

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

From the bench check of the sign-off command (``signoff run signoff/cgm.toml --only bench,coverage``) at e879cdb plus this bench change, which adds a steady window to the shared rows. The RTL is that of the lane change of ce00c88, which counts up to two of a run's cells in the next row in its demand. All twelve runs passed. Every figure other than the steady one is the same as in the earlier run of this record at b2cc319. Every rate is in cells per 1,000 cycles over 4,000 cycles, except the 20-cell rows, which are measured over their 480 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Figure
     - Before the lane change
     - Value
     - Bound
   * - ``bench_cells_per_kcycle`` (workload)
     - 3,990
     - 3,991
     - Goal 3,990
   * - ``bench_virus_cells_per_kcycle``
     - 4,000
     - 4,000
     - Goal 3,990
   * - ``bench_virus_start_ns``
     - not listed
     - 239
     - Start of the power window
   * - ``bench_virus_end_ns``
     - not listed
     - 7,911
     - End of the power window
   * - ``bench_latency_cycles``
     - 8
     - 8
     - At most 11
   * - ``bench_one_cell_rows_cells_per_kcycle``
     - 4,000
     - 4,000
     - At least 3,990 in the run
   * - ``bench_short_rows_cells_per_kcycle``
     - 4,000
     - 4,000
     - At least 3,990 in the run
   * - ``bench_long_row_cells_per_kcycle``
     - 4,000
     - 4,000
     - At least 3,990 in the run
   * - ``bench_recovered_one_cell_rows_cells_per_kcycle``
     - 4,000
     - 4,000
     - At least 3,990 in the run
   * - ``bench_shared_rows_startup_cells_per_kcycle``
     - 3,977
     - 3,985
     - At least 3,980 in the run (3,960 before)
   * - ``bench_shared_rows_cells_per_kcycle``
     - not measured
     - 3,999
     - At least 3,990 in the run

The earlier column is this record's previous one, from ``--only lock,design,bench,coverage,mutants`` on the tree of commit be3ef3f (RTL of 7c0d489, unchanged up to 01fe32e). It did not list the power window. Until this change the shared rows had only the start-up window, under the name that the steady window now takes, so its earlier values (3,977 and 3,985) are listed as the start-up figure.

The start-up window runs from 200 to 4,200 cycles after the first beat, while the sender's lead over each lane builds. We raised its bound to 3,980 with the lane change. It is half a percent under full rate and stays a guard on the read choice. The steady window runs from 14,000 to 18,000 cycles after the first beat and is held to 3,990, the specification's figure with the sustained workload's allowance. A sign-off goal on ``bench_shared_rows_cells_per_kcycle`` now reads the steady figure. The goals check was not run.

Steady window of the shared rows
--------------------------------

The input port carries one cell per family and cycle, which is the rate at which a lane pops, and the bench's sender streams cells in row order. The sender's lead over a lane therefore grows only in a cycle in which the lane loses a pop. A run whose next row lies beyond that lead has an empty queue, and the lane stalls when that run is popped. The loss falls as the lead builds, so the window has to start once the lead has stopped growing.

We chose the start from a copy of the bench outside the repository. It ran the same job with 6,000 rows, whose first 4,000 are the bench's rows, and counted the cells of every 1,000-cycle slice from the first beat. The cycles a lane loses in a slice are a quarter of the cells by which the slice falls short of 4,000. The copy also counted the family 0 cells taken at the input and not yet out, as a measure of the lead.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Cycles after the first beat
     - Cycles lost in each 1,000-cycle slice
     - Family 0 cells in flight at the start
   * - 0 to 2,000
     - 10, 5
     - 0
   * - 2,000 to 6,000
     - 2, 1.5, 0.5, 1
     - 14
   * - 6,000 to 10,000
     - 2, 4, 1, 1
     - 19
   * - 10,000 to 14,000
     - 0, 2, 4, 1
     - 27
   * - 14,000 to 18,000
     - 0, 0, 0, 1
     - 34
   * - 18,000 to 29,000
     - 0 in each
     - 35

The 6,000-row job's last slice, as it drained, lost 2 cycles and is left out.

The loss drops to a few cycles per slice after 2,000 cycles, but the lead keeps growing by one cell for each lost cycle until about 14,000 cycles. From there it stays at 34 or 35, and the lane loses one cycle in the next 15,000. A window from 6,000 cycles would give 3,992 and one from 10,000 would give 3,993, both still inside the build-up. We start the window at 14,000 cycles. The job now has 4,000 rows, about 20,000 cycles, so it ends some 2,000 cycles after the window.

The copy also ran six other draws of the job, with the random state changed before the rows are drawn. They lost 15 to 22 cycles in the first 4,000 cycles, 4 to 11 from 6,000 to 10,000 (one of them 3,989), 2 to 5 from 10,000 to 14,000 and 1 to 6 from 14,000 to 18,000 (3,994 to 3,999). Their leads were still growing at 14,000 cycles and mostly stopped between about 16,000 and 23,000 cycles. The start therefore suits the bench's draw, and a different draw would need a later one.

Run times
---------

In the run above, sign-off's bench check ran the twelve runs in 3.8 s of Verilator time (``rtl_simulation_s``), against 3.6 s in the run at b2cc319 and 3.2 s after 8b9a222. It ran beside the default mutant draw, and wall times move by a few tenths of a second between runs. The longer shared-row job raised ``barrier`` from 46 us to 60 us of simulated time, so its watchdog went from 80 us to 100 us. Other simulated times did not change. The equal-key job had earlier raised ``resolve`` from 14 us to 17 us, within its 40 us watchdog. Gate-level runs of every run on the synthesized and the final netlist passed in release run R3 (``gatesim``, 24 of 24).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Simulated time (us)
     - Wall time (s)
   * - ``workload``
     - 7
     - 0.46
   * - ``virus``
     - 8
     - 0.31
   * - ``idle``
     - 3
     - 0.05
   * - ``latency``
     - 2
     - 0.06
   * - ``barrier``
     - 60
     - 1.42
   * - ``resolve``
     - 17
     - 0.17
   * - ``jobs``
     - 11
     - 0.21
   * - ``errors``
     - 13
     - 0.31
   * - ``resets``
     - 6
     - 0.26
   * - ``ring``
     - 16
     - 0.40
   * - ``mbist``
     - 31
     - 0.53
   * - ``random``
     - 7
     - 0.15

Mutants
=======

The lane change moved the draw, so the mutant numbers below belong to the draws on the new RTL. With the bench as it stood before the change of this note, the default draw gave 26 of 30 over all modules and 19 of 20 in control logic (bars 26 and 14). Two of its survivors sat in the new logic of the read choice, and the reworked read-choice checks catch both:

* Mutant 22 inverts the first term of ``needy`` in lane 0, so a run that holds at least its reserved count counts as needy, and one that owes more than it holds does not unless the next row holds it. Rule 4 of the read choice catches it in the workload (10 cycles) and in the shared rows of ``barrier`` (6 cycles), where lane 0 read run 1, which needed nothing more, while another run with room owed more than it held.
* Mutant 26 holds the ``upcoming_two`` term of ``demand_three`` at 0 in lane 3, so a winner popping its last reserved cell is not read for its second cell in the next row. Rule 3, with the next row's cells clipped to two, caught it in two cycles of the shared rows, and catches it in five since the job was lengthened.

Seed 4 mutant 13 inverts bit 9 of run 5's head timestamp in lane 3's equality compare of the arriving cell with each head. That compare sets the matrix entry when the arriving cell fills an empty head of a lower run, and equal keys must then put the lower run first. The other jobs send a lower run's copy of a cell ahead of a higher run's, so the compare never met an equal key in run 5's head, and the mutant survived. The equal-key job of ``resolve`` sends the lower run's copy after run 5's. It catches the mutant in family 3 in both ways. With equal keys, run 5's copy left first and the lower run's copy was dropped as its duplicate, so the kept handle differs in the five rows that pair run 5 with a lower run. Where the lower run's copy is older by bit 9 alone, it left ahead of run 5's copy.

.. list-table:: Mutants caught on the new RTL
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - All modules, old bench
     - All modules, new bench
     - Control logic, old bench
     - Control logic, new bench
   * - default
     - 26 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 2``
     - not run
     - 27 of 30
     - not run
     - 18 of 20
   * - ``--seed 3``
     - not run
     - 26 of 30
     - not run
     - 19 of 20
   * - ``--seed 4``
     - not run
     - 29 of 30
     - not run
     - 19 of 20

The new-bench figures come from ``signoff run signoff/cgm.toml --only mutants`` with no seed and with ``--seed 2``, ``3`` and ``4``, on the working tree at commit b2cc319 with this note's bench, the equal-key job of ``resolve`` included. Sign-off proved 3, 2, 3 and 3 mutants of these draws equivalent (among them seed 4 mutant 100, which drops the ``have < 2`` term of ``needy``, a term that only runs with room ever use), and set aside 2, 2, 4 and 1 by rule. The default draw and seeds 2 and 3 give the same counts and survivors as in the previous run of this record, made before the job. Seed 4 gave 27 of 30 there. Run again without the job, it gave 28 of 30, because sign-off then proved mutant 27 equivalent, and 13, 18 and 93 survived. These survivors are left:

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
     - 27
     - MBIST ``write_pending`` stuck at 1
     - It acts as mutant 25 of the earlier draw (MBIST write enable stuck on), whose extra writes were found to repeat the data already in the macro. We did not repeat that analysis for this mutant.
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
   * - seed 3
     - 0
     - Lane 1 no longer reads a winner whose demand is two
     - The needy read then takes the run anyway, unless a lower run is needy in the same cycle. Before the lane change a local build with probes inside the lane found three such cycles in all twelve runs, none in a job that the read-choice check can follow.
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
     - 93
     - The output stage's ``tuser`` of family 3 keeps its value through a core reset (control)
     - The interface does not define ``tuser`` without ``tvalid``, so the bench does not check it

Seed 3 is exactly at the bar of 26 and seed 4 three above it. Sign-off holds the default draw only.

After the steady window was added to the shared rows, we ran the default draw and ``--seed 3`` again with the same command at e879cdb plus this bench change. Both gave the same verdicts, equivalents, set-aside mutants and survivors as above. Seeds 2 and 4 were run again at commit ``76b7772``, whose bench is this one: 27 of 30 and 18 of 20 (survivors 10, 12, 22; control 94, 99) and 29 of 30 and 19 of 20 (survivor 18; control 93), the same as before the steady window.

.. list-table:: Mutants caught with the steady window
   :header-rows: 1
   :widths: 20 25 25 30

   * - Draw
     - All modules (bar 26)
     - Control logic (bar 14)
     - Survivors
   * - default
     - 28 of 30
     - 19 of 20
     - 18, 27, 95
   * - ``--seed 3``
     - 26 of 30
     - 19 of 20
     - 0, 5, 12, 29, 91

The longer job makes the read-choice checks of the shared rows see more of mutant 26. Run again from sign-off's mutant build of the default draw, ``barrier`` fails it in five cycles of the shared rows, against two before, and fails mutant 22 in six, as before.

Earlier draws
-------------

On the RTL before the lane change, the default draw first caught 25 of 30 and 17 of 20. These tests answered its survivors and still stand in the bench:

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

Seeds 2, 3 and 4 then led to four more tests: a TAP path from Capture-IR through Pause-IR, a lone cell to every run of every lane, wide row deletes in the duplicate jobs and a job queued across the TAP reset. The read-choice checks at the ports came next, because most survivors sat in the read choice, where the workload rate moves by 0 to 6 cells per 1,000 cycles and no rate bound could hold them.

Coverage
========

All twelve runs reach 100% of the 1,053 counted lines and 95.9% of branches (426 of 444) in the run above. The lane change added five lines and two branches, and both branches are reached. Two items are excluded in ``signoff/cgm.toml``: the MBIST state register's recovery arm, and a wrapper's fail compare, which needs a faulty macro. The 18 branches left are the hold arms of register groups behind their own clock gate. The gate opens only for the load or the reset, so the hold arm is reached only with ``scan_en`` high. We leave them in the report rather than exclude them, because each exclusion would also remove the covered arm of its line.

Misses and weaknesses
=====================

* The fan-in probe in ``jobs`` and ``errors`` left its loop with ``break``, and the compiled bench lost the result. It reported ``FANIN`` 8, so the TDEST error cases were skipped without a failure. The probe now loops without ``break``.
* The first test of review case R2-1 never met the cycle it names. With one compare set the lane still passed every run but one, and that one failed in another test. The new test depends on the lane's read timing: it sweeps the send time of run 0's cell over eight cycles and hit the case four times in the runs recorded before the lane change. A change of the read choice can move the hit, so the one-compare-set check was repeated after the lane change of ce00c88: a copy of that lane whose matrix update drops the compare of the arriving data with the winner's prefetch failed six of the twelve runs of the bench at ce00c88, ``barrier`` among them, with cells out of merge order (``runs/lane_throughput.rst``).
* The shared rows' start-up window runs at 3,985, under the specification's 3,990. The loss comes from the input and not from the read choice. The port carries one cell per family and cycle, which is the pop rate, and the sender streams cells in row order, so its lead over a lane grows only in a cycle the lane loses. While the lead is short, a run whose next row lies beyond it has an empty queue and stalls the lane when it is popped. The bench keeps this window with its guard of 3,980 on the read choice. Other shared patterns were measured at 3,951 to 3,984 in trials before the lane change and have not been measured since.
* The shared rows' steady window runs at 3,999 against 3,990. Its start at 14,000 cycles was set from the bench's own draw, in which the lead stops growing there. In six other draws the lead was still growing at that point, and the same window gave 3,994 to 3,999. A window from 6,000 cycles would have given 3,992 in the bench's draw and 3,989 in one of the others. The job draws 2,600 more rows than before, so every later job of ``barrier`` now draws different cells, and all of them pass.
* The workload's window also starts early, 300 cycles after the first beat, and was left as it is. Whether its loss falls later in the job was not measured. It runs at 3,991, one over its goal of 3,990, so a loss of two cells per 1,000 cycles fails the goal and not the bench.
* Seed 3 meets the bar of 26 exactly, with and without the steady window, so one more escape there would drop it below. Sign-off holds the default draw only.
* The equal-key job relies on the lane's read timing. The higher run's cell is given 8 cycles after its acceptance to reach its head, and the lower run's cell 16 cycles to leave before the next row. The catch of seed 4 mutant 13 shows that lane 3 meets the case. The other lanes see the same beats, but nothing at the ports shows that they meet it. The job fills empty heads only, so the same compare used for a winner that pops straight from the read data is not aimed at.
* The read choice is checked only in jobs of kept puts with ``tready`` high, and against bounds on each run's demand, because reports do not reach the ports. A read that falls between the bounds passes. The lower bound takes in the next row only from two cycles before its first select, while the lane counts it from the time the row is the next to report, often a whole row earlier. Mutant 26 of the default draw is therefore caught in only five cycles of the shared rows (two before the job was lengthened).
* The spare classes are checked only for runs that no nearby row holds, so a spare read given to the wrong one of two runs with nearby rows passes.
* The lanes are held to no empty cycle only in rows whose cells were all queued before the job started. Elsewhere the bench still bounds only the rates.
* An error while no job runs leaves DONE as the last job left it. The bench expected DONE low after every error until the interface said so.
* Not covered by these runs: scan shift, gate-level runs from random starts and the four-state reset simulation of the netlist, which the sign-off gate-level check and the project's own scripts run. A snapshot in the cycle a job starts, and STATUS read while a cause bit and ERROR cross on different cycles, are not aimed at.

Mutant 107 at 1.0 ns
====================

Configuration ``cgm_1000`` runs the same bench with ``clk_core`` at 1.0 ns (``design_1000.json``). Its default draw of control mutants then catches 18 of 20 where ``cgm`` at 1.111 ns catches 19 (R8, R9 and R10). The one more survivor is mutant 107, which holds the clear of the row merge's ``out_valid`` at 0 (``rtl/cgm_row_merge.sv``, ``!rst_local_n || flush``). At 1.111 ns the ``resets`` run catches it, and at 1.0 ns no run does. The bench is locked and the RTL is unchanged, so the better test stands as an extra bench.

We traced both periods in two-state Verilator, which is how the sign-off command runs the bench, and the trace reproduced its verdicts: the mutant fails ``resets`` at 1.111 ns (ROWS 101, expected 100) and passes all twelve runs at 1.0 ns, and the RTL passes all twelve at both. The first step of ``resets`` resets the core while the row merge holds row 107 with ``row_ready`` low. The sequencer takes that row at a fixed core cycle, when the lanes start row 101 (family 1's beat 36 of row 100). The bench, though, places the reset by the ring clock, at about 226 ns whatever the core period.

* At 1.111 ns the reset falls at beat 31 while the row is held. The RTL clears ``out_valid`` at the next edge and the mutant keeps it, now with the reset's key 0 and zero counts. START was kept across the reset, so after the release the job restarts and the stale row is granted in it: ROWS reads 101.
* At 1.0 ns the reset falls at beat 36, in the very cycle the sequencer takes the row, so the mutant's ``out_valid`` is cleared by the handshake and the two designs never differ.

A sweep of the period in the same copy caught the mutant at 1.02 ns and above and missed it at 1.01 ns and below. The 1.0 and 1.111 ns split is thus an alignment of a ring-timed reset with the row merge's handshake. The trace also showed a hole at both periods. ``errors`` reaches the same state, a flush while a row is held, and after the recovery reset the mutant's stale row is granted with no job running, so ROWS reads 1 until the next start clears it, but no run reads the counters there. A core reset that catches a row in the row merge, with START cleared first as the specification asks of software, was never checked. The bench patch of release 1.2 adds that step to ``resets`` (below), where it waits for the row-index sender to run out of credits rather than for a time, so the reset finds a held row at any period.

``tests/row_merge_flush_tb.sv`` drives ``cgm_row_merge`` alone, with the row-index macro pair as ``cgm.sv`` connects it and ``row_ready`` held low. A row is issued and held, and then:

* a flush must clear ``row_valid`` at the next edge, and only the key written after it may be offered;
* a reset must clear it within two edges (the local reset is one register behind), keep it low through 12 idle cycles, and again offer only the new key.

``make extra-bench`` runs the bench in the simulator on the RTL, which must end in ``ROWMERGE PASS``, and on a copy of the RTL with that one condition replaced by ``1'b0``, which must fail both checks. The target stops if the edit changes anything but that line. It runs in CI and takes about 2 s. In the simulator's four states the mutant's ``out_valid`` is never cleared and stays unknown, so both checks see X and not 0. Run outside the target in two states, with the flops starting at 0, at 1 and at random (seeds 1 and 7), the mutant failed the same two checks with ``row_valid`` at 1 and the stale key offered, and the RTL passed.

The sign-off command's mutant check does not run this bench, so its count for ``cgm_1000`` stays 18 of 20 (bar 14).

Release 1.2 bench patch
=======================

Release 1.2 drops covered delete markers in minor compactions. ``tb/`` stays the locked bench of release 1.1, and the change is the patch pair ``eco/cgm_ref_model.patch`` and ``eco/cgm_tb.patch``, which make applies to copies under ``build/cgm_eco/src`` for ``cgm_eco`` and ``cgm_eco_1000``. The bench keeps its twelve runs.

* The model marks a delete marker covered by the state before it, as rule 5 gives it, drops it in a minor compaction and still updates the state.
* ``resolve`` gains one job, run in a minor and a major compaction, whose rows hold a second and third delete family, delete columns and cells under a newer delete family, delete cells under their own column's delete column and not under another's, a row delete of 100 over a delete family above, equal to (E-01) and below it, a covered marker as the row's last entry after a sent beat in every family, next rows whose markers the last row's state would cover, twelve covered markers in a row, each returning its credit, and deletes with the reserved timestamp 0. The run now ends at 18.9 us against 16.5 us, inside its 40 us watchdog.
* Every run checks, from the port beats alone, that the (column, timestamp) pairs which the kept markers of each row and family mask equal those of release 1.1's rule, computed from the job's input. The sets are compared once the job has ended, so that a design still sending cannot pass early. Mismatches print ``MASKED SET``, and each run ends with its count of rows compared (705 in ``resolve`` and 295 in ``random`` in the simulator).
* ``resets`` gains the held-row reset described under Mutant 107 at 1.0 ns.

Runs (B4 unless named): ``signoff run signoff/cgm_eco.toml --only design,bench`` and ``cgm_eco_1000.toml`` with the final patch pair passed 14 of 14 and 17 of 17 items each. The figures equal release 1.1's: 3,991 (``cgm_eco``) and 3,994 (``cgm_eco_1000``) cells per 1,000 cycles in the workload, 4,000 in the virus, 3,999 and 3,985 in the shared rows' steady and start-up windows, latency 8. Coverage is 100% of lines and 95.9% of branches, as before. ``make eco-bench`` passed twelve of twelve in the simulator. ``make eco-bench-bad`` applies the E-01 term to the patched resolver, and its ``resolve`` run fails with masked-set mismatches in family 1 at rows 0x103 (the existing row delete against a delete family) and 0xA03 (the new one). The patched bench on release 1.1's resolver fails ``resolve`` with 3,022 scoreboard mismatches, and the masked-set check agrees with it on all 705 rows, as it must, since release 1.1 keeps every marker.

Mutants of the patched RTL (``--only mutants``, bars 26 of 30 and 14 of 20):

==========  ==================  ==================  ==========================================
Draw        ``cgm_eco``         ``cgm_eco_1000``    Survivors
==========  ==================  ==================  ==========================================
default     28 and 20           28 and 20            18, 27; none in control
seed 2      27 and 18           27 and 18           10, 12, 22; control 94, 99
seed 3      27 and 19           27 and 19           0, 5, 29; control 91
seed 4      28 and 18           28 and 18           18, 27; control 93, 100
==========  ==================  ==================  ==========================================

Two resolver mutants came up. Mutant 95 of the default draw, ``sel_ts != '0`` held at 1, survived the first version of the patch: a delete of timestamp 0 must set no state, and no row sent one. The specification rules such cells out at the input, but the resolver gives 0 the meaning "none" and handles it, so the job's last rows send deletes of timestamp 0 and catch it. Seed 2's control mutant 99 holds one byte-equal term of the column-cover compare at 0. It can only turn "``dc_ts`` below this entry" into "not below", and in merge order a column's later entries never carry a higher timestamp, so no legal input shows it, as in release 1.1. Seed 4's mutant 27 was proved equivalent by the sign-off command in a run with the machine to itself (B4, 29 of 30) and left as a survivor in both runs beside a sign-off (28 of 30), so its proof depends on the load. The table gives the latter. The patched RTL's default draw holds the same mutant 107. ``resets`` catches it at 1.111 ns in ``cgm_eco`` (B4) and at 1.0 ns in ``cgm_eco_1000`` (R11), in the held-row reset. The held-row reset catches the mutant that holds the row merge's ``out_valid`` clear at 0 at every period from 0.90 to 1.25 ns in a two-state copy of the bench.
