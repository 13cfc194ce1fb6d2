====================================
Testbench runs, mutants and coverage
====================================

The top-level testbench (``tb/cgm_tb.sv``) drives ``cgm`` through its ports only. Its cell and row-index senders keep 16 credits per queue and restart with the core reset, as the decompressors do. Its four receivers check every family beat against the reference model (``tb/cgm_ref_model.sv``), which merges the runs in merge order and applies the resolver rules of Chabahar-CGM specification, Resolver. The control ring and the TAP are driven at their own clocks. Each run is chosen by ``+test=NAME``, starts from a fixed seed, has its own watchdog, and ends with ``BENCH PASS`` only when no check failed. The twelve runs take about 6 s together in Verilator and pass in the simulator as well (``make sim``, see ``tools/README.rst``).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What it checks
   * - ``workload``
     - 2,500 rows from six runs, a quarter of them shared by two runs, 1 to 4 cells per family. Throughput over 4,000 cycles, every beat, the counters and the row order across lanes.
   * - ``virus``
     - 7,000 single-cell rows in rotation with alternating bit patterns. Rate and the power window.
   * - ``idle``
     - 3,000 cycles of clock with no traffic: no valid, credit, ring word or TDO.
   * - ``latency``
     - Accept-to-valid cycles of a first-in-order cell in five cases, including a kept cell followed by twelve cells dropped by TTL and by the version limit. Bound 11.
   * - ``barrier``
     - Unequal rows with a 40-cell row, a 24-cell family 0 row sent first in slot-0 beats, rates of one-cell rows, short rows, shared rows and 20-cell rows, the two-heads-change case and all row FIFOs filled behind a family held by ``tready`` low.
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

From ``signoff run signoff/cgm.toml --only lock,design,bench,coverage,mutants`` on the tree of commit be3ef3f (RTL of 7c0d489). The figures were the same at 1bb9ce4. Every rate is in cells per 1,000 cycles over 4,000 cycles, except the 20-cell rows, which are measured over their 480 cycles.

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

We also drew with ``--seed 2``, ``3`` and ``4`` to look for weak spots outside the default draw. Those draws first gave 26, 24 and 22 of 30 over all modules. Four survivors led to tests: a TAP path from Capture-IR through Pause-IR (seed 2, mutant 13), a lone cell to every run of every lane (seed 3, 30), wide row deletes in the duplicate jobs (seed 4, 6) and a job queued across the TAP reset (seed 4, 12). Most of the rest fall in three groups:

* The lane's read choice (for example seed 3 mutants 0 and 33, seed 4 mutants 16, 22, 25 and 29). These change only which queue is read first. The workload moves by 0 to 6 cells per 1,000 cycles, under any bound the bench can hold without failing on ordinary RTL changes.
* Clock-gate enables forced on (seed 2 mutants 12 and 22, seed 3 mutant 5). They cost idle power and change no port.
* Logic that legal input cannot reach: a count bit that never matters for the full-queue compare, the column-delete compare (cells of a column arrive in descending timestamp, so it always covers), a head loaded while it is invalid, the fail bit's reset (the march clears it first), a read enable stuck on, and a report mux default that no slot selects.

Seed 4 mutant 93 leaves ``fam3_tuser`` unreset while ``fam3_tvalid`` is low. The interface does not define ``tuser`` without ``tvalid``, so the bench does not check it.

Coverage
========

All twelve runs reach 100% of the 1,048 counted lines and 95.9% of branches (424 of 442). Two items are excluded in ``signoff/cgm.toml``: the MBIST state register's recovery arm, and a wrapper's fail compare, which needs a faulty macro. The 18 branches left are the hold arms of register groups behind their own clock gate. The gate opens only for the load or the reset, so the hold arm is reached only with ``scan_en`` high. We leave them in the report rather than exclude them, because each exclusion would also remove the covered arm of its line.

Misses and weaknesses
=====================

* The fan-in probe in ``jobs`` and ``errors`` left its loop with ``break``, and the compiled bench lost the result. It reported ``FANIN`` 8, so the TDEST error cases were skipped without a failure. The probe now loops without ``break``.
* The first test of review case R2-1 never met the cycle it names. With one compare set the lane still passed every run but one, and that one failed in another test. The new test depends on the lane's read timing: it sweeps the send time of run 0's cell over eight cycles and hit the case four times in the run above. A change of the read choice can move the hit, so the one-compare-set check should be repeated after such a change.
* The specification says rows shared by several runs keep up with the lanes when every run has a cell per family in the row. The RTL reaches 3,977 for rows of two or three runs with two cells each, and in trials 3,951 to 3,984 for other shared patterns. The bench holds these rows to 3,960, a guard on the read choice rather than the specification's figure.
* The workload is exactly at its goal of 3,990. Any loss there fails the goal and not the bench.
* With the new tests seed 2 gives 27 of 30 over all modules, but seeds 3 and 4 give 25 and 24, under the bar of 26, mainly on the read choice above. Sign-off holds the default draw only.
* The bench does not model the read order of the specification's read choice, only its rates and the credits returned before a job starts, so a read taken out of order that costs no throughput passes.
* An error while no job runs leaves DONE as the last job left it. The bench expected DONE low after every error until the interface said so.
* Not covered by these runs: scan shift, gate-level runs from random starts and the four-state reset simulation of the netlist, which the sign-off gate-level check and the project's own scripts run. A snapshot in the cycle a job starts, and STATUS read while a cause bit and ERROR cross on different cycles, are not aimed at.
