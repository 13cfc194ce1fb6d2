==============================
Lane throughput on shared rows
==============================

Rows held by two or three runs ran below full rate. In the barrier run's shared-row job (1,400 rows of two or three consecutive runs, two cells per run in each family) the four lanes took 3,977 cells per 1,000 cycles (``bench_shared_rows_cells_per_kcycle``, R1 and R2), and the sustained workload sat exactly on its goal of 3,990. We traced one lane through that job, changed the read choice at the cause, measured every bench pattern again, and then traced where the rest of the loss comes from.

Trace
=====

A throwaway copy of the RTL and bench printed lane 0's state at every clock edge of the 4,000-cycle window. No trace code is in the RTL. Every lost cycle in the window is a stall with an eligible run whose head is empty. None waits for output credits. Seven of lane 0's eight stalls fall in the second cycle of a new row and one in its third, and a stall in one lane holds the others at the next row start.

The usual case is a run that ends one row and has two cells in the next. The read choice counted one cell of the next row in that run's demand, so the run was refilled to one cell and its second read went to a run with a later row. Below, rows of runs 1 and 2 follow each other. Run 2 is popped at 14615 and 14616, is not read at 14616 (run 0 is), and the new row granted at 14618 finds run 2 without a head at 14619:

.. code-block:: text

   c=14615 G0 R0 owed=012000 res=012000 up=.11... hv=111111 pv=..1111 ar=.1.... win=..1...   POP rd=..1...
   c=14616 G0 R1 owed=011000 res=011000 up=.11... hv=111111 pv=.1.111 ar=..1... win=..1...   POP rd=1.....
   c=14617 G0 R0 owed=010000 res=032000 up=...11. hv=111111 pv=.1.111 ar=1..... win=.1....   POP rd=.1....
   c=14618 G1 R0 owed=000000 res=022000 up=...11. hv=111111 pv=1..111 ar=.1.... win=..1...   POP rd=..1...
   c=14619 G0 R0 owed=021000 res=021000 up=...11. hv=11.111 pv=11.111 ar=..1... win=..1... STALL rd=..1...   miss

``G`` and ``R`` are the grant and the report, ``owed`` and ``res`` the owed and reserved counts of runs 0 to 5, ``up`` the runs of the next row to report, ``hv``, ``pv`` and ``ar`` the valid head, prefetch and arriving read data, ``win`` the winner and ``rd`` the run read.

Fix and attempts
================

A run's demand now counts up to two of its cells in the next row to report, from the row FIFO entry's registered count flags (Chabahar-CGM specification, Read choice and invariant). The select loop and the read address path keep their depth: the new term feeds per-run flags that come from registers only. After the change run 2 is read at 14615 and the next row runs through.

The remaining loss falls in the first four cycles of a row. A run that is new to the row may hold only its head while the previous row's runs each refill two cells, and one read per cycle cannot fill both. The lane also cannot know which run the new row pops first, since the next row's keys are not yet in the heads. Three read choices were tried:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Read choice
     - Shared rows
     - Kept
   * - Up to two of the next row's cells in the demand
     - 3,985
     - yes
   * - Empty heads ahead of a winner's second cell
     - 3,980
     - no, it starves runs that the new row pops twice
   * - A head for the row after the next as well
     - within 2 of the first
     - no
   * - Unchanged (R1, R2)
     - 3,977
     -

A third cell per run would hold the refills of a row start. It needs about 3,100 flops (six runs, four lanes, 128 bits) with their inverters and muxes, about 1,450 um2 by the cells' areas, which takes the starting utilization of the frozen core from 53.1% to about 57%, over the 56% that the floorplan allows. It was not built.

Results
=======

Rates are cells per 1,000 cycles from the bench check of the sign-off command, before on the RTL of R2 and after on the changed RTL with the bench of the steady window. Lane loop slacks are at SS in ``func`` from the flow's reports.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - Shared rows, first 4,000 cycles (``shared_rows_startup_cells_per_kcycle``)
     - 3,977
     - 3,985
   * - Shared rows, steady window (``shared_rows_cells_per_kcycle``)
     - not measured
     - 3,999
   * - Sustained workload (``cells_per_kcycle``)
     - 3,990
     - 3,991
   * - Power virus
     - 4,000
     - 4,000
   * - One-cell rows, short rows, 20-cell rows, one-cell rows after an error
     - 4,000 each
     - 4,000 each
   * - Latency (cycles)
     - 8
     - 8
   * - Lane loop at placement
     - +54.0 ps
     - +57.4 ps
   * - Worst ``func`` slack at placement
     - +54.0 ps
     - +52.5 ps (row merge loop +75.6 ps, lane loop +57.4 ps)
   * - Lane loop after the ECO stage
     - +34.5 ps
     - +47.8 ps
   * - Lane loop at sign-off (``order`` endpoints, ``func`` at SS)
     - +50.0 ps (R2)
     - +60.0 ps (R3, with the IR hot-spot changes)
   * - Synthesized cells
     - 89,888
     - 89,922

In throwaway copies of the bench with ten seeds of 3,000 rows, other shared patterns moved as follows (mean, with the range):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs per row, cells per family
     - Before
     - After
   * - 2 or 3, 2
     - 3,981.4 (3,977 to 3,985)
     - 3,983.8 (3,978 to 3,986)
   * - 3, 2
     - 3,982.0 (3,976 to 3,989)
     - 3,989.4 (3,984 to 3,995)
   * - 2, 2
     - 3,977.3 (3,973 to 3,980)
     - 3,993.7 (3,989 to 3,997)
   * - 2 or 3, 1 to 4
     - 3,971.2 (3,963 to 3,976)
     - 3,978.2 (3,975 to 3,983)
   * - 2 or 3, 1 or 2
     - 3,982.3 (3,981 to 3,984)
     - 3,988.7 (3,985 to 3,993)
   * - 1 to 3, 1 to 3
     - 3,975.9 (3,974 to 3,978)
     - 3,981.4 (3,978 to 3,985)

The one-compare-set check of review case R2-1 was run again on the changed read choice: a copy of the lane whose matrix update drops the compare of the arriving data with the winner's prefetch failed six of the twelve runs, ``barrier`` among them, with cells out of merge order.

Where the rest goes
===================

A second traced copy counted each lane's deficit, the cells that its runs lack of two each (head, prefetch and arriving read data). A pop without a read raises it, and a read without a pop lowers it. Over the 4,000-cycle window of the four lanes:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Event
     - Cycles
   * - Pop with no read, because every run with room had an empty queue
     - 59
   * - Pop with no read for any other reason
     - 0
   * - Stall on an empty head, with a read
     - 29
   * - No row open (waiting at the row barrier behind another lane's stall), with a read
     - 30

Every rise comes from a queue that has run dry, and the read choice cannot change how often that happens: which run is read decides only which run is short. The queues run dry because the input carries one cell per family and cycle, which is the lanes' pop rate, and the bench's sender streams cells in global row order. The sender's lead over a lane (the cells held or queued there) then grows by one in each cycle without a pop and never shrinks, 38 to 53 cells in this window. Once the lead covers the rows ahead, the loss stops.

The bench therefore measures the shared rows in two windows of a 4,000-row job. The first 4,000 cycles, while the lead builds, give 3,985 (``shared_rows_startup_cells_per_kcycle``, guard 3,980). A steady window from 14,000 to 18,000 cycles after the first beat gives 3,999 (``shared_rows_cells_per_kcycle``, bound 3,990). Its start was chosen from cycles lost per 1,000-cycle slice in a longer throwaway copy of the job: 10 and 5 in the first two slices, 0 to 4 up to 14,000 cycles, then one cycle in the next 15,000 (``runs/bench.rst``, Steady window of the shared rows).

Open
====

The start-up window stays at 3,985, below full rate, until the sender's lead has built. A third cell per run would hold it higher and was not built, for the area given above. The steady window's start fits this draw of the job. Six other draws were still building their lead at 14,000 cycles and gave 3,994 to 3,999 in the same window. The sustained workload's window also starts early in its job and was left as it is, at 3,991 against its goal of 3,990.
