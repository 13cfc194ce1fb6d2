==========================
Chabahar-CGM specification
==========================

Chabahar-CGM (block ``cgm``) is the column-group compaction merger of the database offload chip. It takes up to ``FANIN`` sorted runs of cells (six in this build) from the decompressors, merges them row by row and, within each column family, column by column. It applies row, family, column and cell deletes, TTL expiry and the per-family version limit, and streams the surviving cells of each family to that family's encoder. The chip carries four copies, one per DDR5-7200 channel. Each copy runs on the channel's 1:4 controller clock ``clk_core`` at 900 MHz, where one 512-bit beat per cycle matches the channel's 57.6 GB/s.

We build the block in ASAP7 and harden it flat as one level. At ``FANIN`` = 6 it holds 23,658 flops, about 108,000 placed standard cells and ten ``fakeregfile_128x64`` two-port macros. Values stay in DRAM, so the block only moves 128-bit descriptors.

At full rate each of the four family lanes resolves one cell per cycle, so the block resolves four cells per cycle. The lanes advance row by row together.

The port-level behaviour (ports, the register ring, the TAP, credits and every case where requests meet) is specified in Chabahar-CGM interface. Chip-level placement, bumps and neighbours are in Chabahar-CGM integration notes.


Data formats
============

A cell descriptor is 128 bits. Fields are given LSB first.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Notes
   * - Value handle
     - [45:0]
     - Points to the value in DRAM, passed through unchanged
   * - Type
     - [47:46]
     - 0 put, 1 delete cell, 2 delete column, 3 delete family
   * - Timestamp
     - [95:48]
     - 0 is reserved (means none in the resolver's state)
   * - Column ID
     - [127:96]
     - Normalized, column 0 is reserved for delete-family cells

A row-index entry is 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Notes
   * - Cell count of family f
     - [8f+7:8f]
     - Cells of this run in this row and family, 0 to 255
   * - Row-delete timestamp
     - [79:32]
     - 0 means no row delete
   * - Row key
     - [127:80]
     - Normalized, strictly ascending within a run

Because column 0 holds only delete-family cells, they sort first in a family's row. Every cell carries a non-zero timestamp, because 0 stands for "none" in the resolver.

Run index is age order, and run 0 is the newest run.


Merge order
===========

Within a family and row, cells are taken in this order:

#. column ascending,
#. timestamp descending,
#. type descending (delete family, delete column, delete cell, put),
#. lower run index first.

The first three keys form an 82-bit order key ``{column, ~timestamp, ~type}`` (``cgm_pkg::order_key``), which is compared unsigned. A cell whose column, timestamp and type equal those of the previous cell in the same row and family is an older copy. It is dropped before versions are counted, so the copy from the newest run survives.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``cgm_ingest``
     - Input registers at the west edge, slot split (slot f of a beat goes to lane f), protocol checks, credit port registers
   * - ``cgm_row_merge``
     - Row-index queues in two macros, FANIN-way minimum of the runs' head row keys, run mask, newest row delete, per-run counts
   * - ``cgm_row_seq``
     - Broadcasts rows to the lanes, joins their reports into grants (the row barrier), job control, configuration copies, errors, counters
   * - ``cgm_lane`` (x4)
     - Cell queues of one family in two macros, per-run head and prefetch registers, precedence matrix and winner select, read choice
   * - ``cgm_resolver`` (x4)
     - Deletes, TTL, versions and the tombstone policy of one family, in three stages
   * - ``cgm_out`` (x4)
     - Eight-entry output FIFO and the valid/ready port registers of one family
   * - ``cgm_ring``
     - Register ring node on ``ring_clk``, configuration and counter shadows
   * - ``cgm_tap``, ``cgm_mbist``
     - 1149.1 TAP on ``tck``, March C- engine on ``clk_core`` for all ten macros
   * - ``cgm_sram_2p``, ``cgm_clock_gate``, ``cgm_sync``, ``cgm_reset_sync``
     - Wrappers, the only modules that instantiate macros or kit cells

A cell beat is registered at the west edge, split into its four slots and written into the queue of (run, family) in lane f. Each lane keeps a head and a prefetch register per run. Every cycle it selects the head that comes first in merge order among the runs that still owe cells to the current row, and passes it to its resolver. Kept cells go through the output FIFO to the family port.

Row-index entries go into per-run queues in the row merge, which releases rows in key order. The sequencer hands every row to all four lanes and starts it in all of them in the same cycle.

Each (run, family) queue holds 16 cells and each run's row-index queue holds 16 entries. Every queue store is a pair of macros used as one 128 x 128-bit memory with address ``{run, pointer}``. The low half of each entry is in the first macro and the high half in the second. Both ports of every macro run on ``clk_core``, and the write mask is tied to all ones.


Row merge
=========

Each run has a head and a prefetch register for its row-index entries. The row merge releases a row when every enabled run that has not ended has a valid head. It compares all heads pairwise every cycle (15 less-than and equal compares of 48 bits at FANIN 6). The row mask holds every valid, not ended run with no smaller head key. All masked heads pop together, the row's row-delete timestamp is the largest over the masked runs, and the counts of unmasked runs are zero.

A job names its runs in ``RUN_ENABLE``. A run outside it counts as ended from the start. A run inside it ends after its entry marked with ``rin_tlast`` has been consumed. An end marker (all counts 0, row delete 0, ``rin_tlast`` high) ends a run without a row and is not stored.

Refills come from the prefetch register or straight from the macro read data, with one read per cycle. A row held in k runs therefore needs k reads, so rows in k runs are released at most one per k cycles on average. This keeps up with the lanes whenever every masked run has at least one cell per family in the row. Rows that come from single runs in rotation are released at one per cycle, which the power virus relies on.


Row barrier
===========

No lane may select a cell of row n+1 before every lane has selected its last cell of row n. We build this barrier from per-row reports and grants, with no signal that waits for the end of a row.

* The sequencer accepts a row from the row merge when every lane has a free row FIFO entry. It registers the row and broadcasts it to all four lanes with each lane's own counts (one 8-bit count per run) and a marker bit. The marker bit is set for a minor compaction when the row has a row delete.
* Each lane writes the row into its row FIFO of six entries. An entry is freed, and a row credit returned to the sequencer, when its row starts.
* Each lane sends one report per row, in row order. The sequencer counts outstanding reports per lane. When every lane has at least one, it pulses ``grant`` with the row's key and row delete, in the same cycle to all four lanes.
* Reports and grants each cross the block through exactly one register.
* A lane starts the oldest granted row in the cycle the grant arrives. The report rule guarantees that the previous row has ended by then, and the lane asserts it.

A lane passes one entry per cycle to its resolver, either a popped cell or a row-delete marker. It reports row k, the oldest unreported row in its FIFO, when all of the following hold:

#. Every reported row that has not started has at most one entry in this family (its cells plus its marker).
#. The remaining entries before row k number at most two. These are the cells still to be selected in the current row, its marker if pending, and the cells and markers of the reported rows that have not started.
#. Those remaining entries cannot stall. Every run with cells reserved has a valid head, and its head, prefetch and arriving read data cover its reserved cells. The lane's free output credits are at least the remaining count.

On reporting row k, the lane adds the row's count for each run to that run's reserved count. Rows are synchronized only at their boundaries. A row's own cells need not be present when it is reported, so a row may stall inside itself while a lane waits for a cell or for output credit, and the other lanes then wait at the row's end. There is no separate mode for long rows. A row of any length is reported with at most two entries left before it.

A report made with two entries left crosses the report register and the grant register in two cycles, while the lane selects those two entries. The grant therefore arrives in the cycle the row is needed, and rows of one cell per family run at one row per cycle. A bubble appears only when a lane cannot report the next row before the current one ends, which takes a missing cell or a full output FIFO. A row with no cell and no marker in a family selects nothing in that lane and ends there in the cycle its grant arrives.


Lane select loop
================

Each lane keeps, for every run r below FANIN:

* ``head[r]`` and ``pf[r]`` (prefetch), 128 bits and a valid bit each,
* write and read pointers of 4 bits and ``qcount[r]``, the written entries not yet read (0 to 16),
* ``reserved[r]``, cells of run r promised to the current row and to reported rows that have not started (11 bits),
* ``owed[r]``, cells of run r still to be selected in the current row.

A run is eligible when ``owed[r]`` is not zero.

Precedence matrix
-----------------

A tournament tree of 82-bit compares does not fit a single cycle at the slow corner, so the lane keeps a registered precedence matrix of its heads. ``P[i][j]`` is set when head i comes before head j. For i < j it holds ``key_i <= key_j``, and for i > j it holds ``key_i < key_j``, so equal keys go to the lower run. The winner is found with one AND per run:

.. code-block:: text

   w[i] = eligible[i] & AND over j != i of (P[i][j] | !eligible[j])

Popping the winner moves its prefetch into its head, or else the arriving read data (the SRAM bypass), or else leaves the head empty. The prefetch register takes arriving data when the head took the prefetch and the data is for the winner. Arriving data for another run fills that run's head if it is empty and its prefetch otherwise.

One pop and one fill can change two heads in one cycle, so the matrix is updated from two compare sets:

* Set A compares the winner's new head (its prefetch or the arriving data) with every other head.
* Set B compares the arriving data with ``X[j]``, which is the winner's new head for j equal to the winner and ``head[j]`` for every other run. It is used when the data fills an empty head.

The row and column of each changed run are rewritten from these results. No more than two heads change per cycle, because the lane reads at most once per cycle.

Read choice and invariant
-------------------------

The lane starts at most one read per cycle, and its data arrives in the next cycle. Each read advances the read pointer, lowers ``qcount`` and returns a credit for that queue.

A run's demand is its reserved count plus its cells in the next row to be reported, with the latter clipped to two. The read goes by these rules:

#. The winner w is read when ``pf_v[w] + arriving[w] < min(2, demand[w] - 1)`` and ``qcount[w] > 0``. This condition is computed per run from registered state, and the select only picks it up through the onehot.
#. Otherwise the lowest-index run r with ``head_v + pf_v + arriving - pop < 2`` and ``qcount > 0`` is read, in three classes of priority. Runs whose demand exceeds ``head_v + pf_v + arriving`` come first. Then come runs with cells in any unreported row of the row FIFO, and last all others.

The next row's cells are counted early because a report is followed by its grant after two cycles, and a read started only after the report would fill an empty head one cycle late. Two of them count because the new row may pop the same run in its first two cycles, and that needs its head and its prefetch at the grant. When only one was counted, a run that ended one row and had two cells in the next was refilled to one cell, its second read went to a run with a later row, and the lane stalled in the new row's second cycle. In the start-up window of the barrier run's rows shared by two or three runs with two cells each (below), the lanes took 3,977 cells per 1,000 cycles then and take 3,985 now (the bench check of the sign-off command). With the runs ordered by index alone, the sustained workload lost 25 of 4,000 cycles in lane 0 to empty heads, and with these classes it loses 7.

For every run whose cells are in its queue, this keeps ``head_v + pf_v + arriving >= min(2, reserved)``, and a reserved count of one or more implies a valid head. A run can thus be popped in consecutive cycles without a stall.

A read never addresses an entry in the cycle it is written, because ``qcount`` counts an entry only from its write edge.

The rest of the loss in the shared rows is set by the input and not by the read choice. The input port carries one cell per family and cycle, which is the rate at which a lane pops, and the testbench's sender streams cells in global row order. The sender's lead over a lane (the cells held or queued there) therefore grows by one in each cycle without a pop, and in these rows it never shrinks. A run whose next row lies beyond that lead has an empty queue. When such a run is popped while every run with queued cells holds two cells, nothing can be read, and the lane's storage stays one cell short in total until a cycle without a pop lets a read catch up. The read choice decides only which run is short. The lane holds at most 12 cells (two for each of six runs), so over a long job it loses about one cycle for each of these pops, whatever it reads. In the barrier run's 4,000-cycle window there were 59 of them over the four lanes, matched by 29 stalls and 30 cycles of waiting at the row barrier behind another lane's stall. Every lane lost 15 cycles and its lead grew from 38 to 53 cells. These counts come from a traced copy of the RTL and testbench, not from the sign-off command. In the same copy, a job of the same kind with 6,000 rows lost 20 cycles in the first 6,000 cycles of a 20,000-cycle window and 4 in the last 10,000, while the lead grew from 39 to 67 cells. Doing better while the lead builds would take a third cell of storage per run, which was not built. Once the lead has built, the lanes keep full rate: in a steady window from 14,000 to 18,000 cycles after the first beat of a 4,000-row job of these rows, the bench measures 3,999 cells per 1,000 cycles (``shared_rows_cells_per_kcycle``).

The start-up figure depends on how full the queues are when the job starts, on the draw of the job's rows and on the sender. The bench's job has 4,000 rows, each in two or three consecutive runs of the six with two puts per family from each. The bench's sender queues the job's row indices and cells and writes START at once, so it is still filling the queues when the job starts; it sends in row order, skipping a run that has no credit. For this job the lanes take at least the following, in cells per 1,000 cycles, where the start-up window runs from 200 to 4,200 cycles after the first output beat and the steady window from 14,000 to 18,000:

* with the bench's sender: 3,970 in the start-up window, where the bench's draw measures 3,985 (``shared_rows_startup_cells_per_kcycle``);
* with the cell queues empty at START, whether or not the row indices were sent ahead: 3,950 in the start-up window and 3,925 over the first 4,000 cycles from the first output beat;
* with every queue filled to its credits before START: 3,990 in the start-up window and over the first 4,000 cycles;
* with any of these senders: 3,985 in the steady window.

These are bounds, not measurements. Each lies 5 to 10 cells per 1,000 cycles under the lowest of 1,000 draws of the job measured with the project's generator, and none is proven for every draw (``runs/bench.rst``, Start-up bounds over draws). The start-up goal of 3,990 is met when every queue is full at START and missed from empty cell queues: every measured draw from empty cell queues stays under it over the first 4,000 cycles, and in the start-up window all but five of 2,000 do (the five had every queue empty). The steady goal of 3,990 is not held by the bound: every measured draw meets it, and the lowest measured draw meets it with no margin.

Loop timing
-----------

The loop runs from the matrix flops through the winner AND, the new-head mux, the 82-bit compares of both sets and back into the matrix. A second path runs from the winner through the read-run choice and the address mux to the macro's read address. The macro's read data leaves 218 ps after the clock and its address needs 50 ps of setup. Macro paths carry a 10% derate because the macro has a typical view only. Both paths must fit 1,078 ps (1,111 ps less 33 ps of setup uncertainty) at SS, 0.63 V, 100 C, with scan, clock gates and 5% OCV in, and 967 ps in the 1,000 MHz grade. The onehot selects are flat AND-OR trees, with no priority encoder in the loop.

Select output
-------------

While its row is started and not stalled, a lane selects one entry per cycle into its select register. A lane stalls when some run with cells owed has no valid head, or when it has no free output credit.

* A pending marker is selected first and pops nothing. It is a delete-family descriptor (column 0, timestamp equal to the row delete, type 3, handle 0). It is flagged redundant when some run is eligible and the winner's head is a delete family with a timestamp at or above the row delete.
* Otherwise the winner is popped, and its ``owed`` and ``reserved`` counts drop by one.
* The first and last entry of the row are flagged, and the row's key and row delete come from its grant.

Each entry takes one output credit. A lane holds eight after reset. The resolver returns one for an entry that produces no beat, and the output returns one when a beat leaves the port.


Resolver
========

The resolver applies these rules to one family's entries in merge order. Its state is cleared at the first entry of each row (``df_ts``) and at each new column (``dc_ts``, ``dcell_ts``, ``versions``), and a value of 0 means none.

#. An entry whose column, timestamp and type equal the previous entry's in the row is a duplicate. It is dropped and changes no state.
#. A delete family sets ``df_ts`` to the larger of ``df_ts`` and its timestamp. A delete column does the same with ``dc_ts``. A delete cell sets ``dcell_ts`` to its timestamp.
#. A put is dropped when any of these holds:

   * the row has a row delete and the put's timestamp is at or below it,
   * its timestamp is at or below ``df_ts`` or ``dc_ts``,
   * its timestamp equals ``dcell_ts``,
   * the threshold is not zero and the timestamp is below it,
   * ``MAX_VERSIONS`` is not zero and ``versions`` has reached it.

   Otherwise the put is kept and ``versions`` counts it. The version count therefore advances only for puts that survive duplicate removal, every delete and TTL.

   The limit applies in minor compactions too, and such a compaction counts versions among the puts that it sees. A newer put that a delete marker in an older file, outside this compaction, will mask later still counts, so an older put beyond the limit is dropped. A later major compaction of the output with the older files can then keep fewer versions than one major compaction of all the files would. For example, with a limit of 1, newer runs holding puts (column 1, timestamp 10) and (1, 3) and older runs holding delete cells (1, 10) and (1, 15): one major compaction of all of them keeps put (1, 3), while a minor compaction of the newer runs followed by a major compaction of its output and the older runs keeps nothing. Version pruning in LSM stores behaves this way. Software that needs the two to agree sets ``MAX_VERSIONS`` to 0 in minor compactions.
#. The family's threshold is the compaction time less the family's TTL when the TTL is not zero and not above the compaction time. Otherwise it is 0 and nothing expires.
#. A major compaction drops every delete marker after applying it. A minor compaction drops a delete marker that the row's state already covers and keeps every other delete marker that is not a duplicate. A marker is covered when it is:

   * a delete family with its timestamp at or below ``df_ts``,
   * a delete column with its timestamp at or below ``df_ts`` or ``dc_ts``,
   * a delete cell with its timestamp at or below ``df_ts`` or ``dc_ts``, or equal to ``dcell_ts``.

   A covered marker still updates ``df_ts``, ``dc_ts`` and ``dcell_ts`` by rule 2, so later entries see the same state as in release 1.1. Every put in an older file that it would mask is masked by the marker that set the covering value, which is kept or is covered in turn by a kept one. The kept markers of a row and family therefore mask the same (column, timestamp) pairs as when every marker was kept. There is no row-delete term, because ``df_ts`` is at or above the row delete after the first entry, and such a term would also drop a delete family equal to the row delete, which made the marker redundant and is then all that masks the row. A delete column is not dropped for equalling ``dcell_ts``, because it masks more than the delete cell did. The row-delete marker is decided by rule 6 and by the threshold below. The covered-marker rule is new in release 1.2. Release 1.1 kept every delete marker that was not a duplicate.

   A minor compaction also drops a delete marker of any type, the row-delete marker included, when the family's threshold is not zero and the marker's timestamp is below it. This is the compare that expires a put in rule 3, so a marker at the threshold is kept. The dropped marker still updates ``df_ts``, ``dc_ts`` and ``dcell_ts`` by rule 2. Every put that such a marker masks is at or below its timestamp and has therefore expired. A marker at or above the threshold is never covered by one below it, so the kept markers of a row and family mask the same (column, timestamp) pairs at or above the threshold as in release 1.1. This holds only while a family's threshold never falls while older files remain. The compaction time going back, a raised TTL and a TTL set to 0 (which sets the threshold to 0) each make it fall, and a put in an older file that only a dropped marker masked then comes back, as an expired put that was not yet compacted does. This rule is new in release 1.3.
#. In a minor compaction, a row with a row delete gets a row-delete marker first in every family, families with no cell in the row included. A marker flagged redundant is dropped and changes no state, not even the previous entry that rule 1 compares with, so the delete family that made it redundant is still kept. A marker that is not redundant sets ``df_ts`` to the row delete, and is kept unless it is below the family's threshold (rule 5).

A kept cell is sent at once, so the end-of-row flag cannot wait for later cells. ``famN_tlast`` is set on a kept cell only when it is the row's last entry in that family. When the last entry is dropped after some beat of the row was sent, the family sends an end-of-row beat without a cell in its place. A family with no surviving beat in a row sends nothing for that row.

The three stages are the compares that need no state (duplicate, row delete, threshold, column change), then the single-cycle state loop, then the decision and the end-of-row beat.


Job control and errors
======================

A job is started by a level request (``CONTROL.START``) from the ring domain, which the core acknowledges. The core takes it only when no job is running and its acknowledge is low, and after a job has ended only once the ring has seen that job's DONE. The DONE that the ring shows comes back to the core through its own synchronizer, so DONE reaches the ring's STATUS at any ratio of the clocks before the next job clears it. On the take the core loads its own copies of ``MAJOR``, ``RUN_ENABLE``, the four thresholds and the four version limits. It commits the job four cycles later, and only if the synchronized ``START`` is still high: it then raises the acknowledge, sets BUSY, clears DONE and the counters and starts the sequencer. Otherwise it drops the copies and stays idle.

The configuration cannot change while ``START`` is 1, because the ring ignores configuration writes then, and a ring reset returns the configuration to its defaults one ``ring_clk`` edge after ``START`` has fallen. A synchronized ``START`` that is still high four cycles after the copy was sampled by the synchronizer two cycles after it, so ``START`` was still high at the ring a cycle after the copy, less the crossing's bound of one core period. A copy made as ``START`` falls in a ring reset is therefore never committed. A ring reset or a start written during a job never changes a running job.

The job ends when every enabled run has ended and every released row has left the lanes, resolvers and output ports. The handshake as seen at the registers is given in Chabahar-CGM interface, Job control.

These faults are job errors and not counted drops, because a lost cell would shift every later row of its run:

* a cell written to a full queue,
* a cell slot whose 16 TKEEP bits are mixed,
* a TDEST at or above ``FANIN`` on either input,
* a row-index entry written to a full queue, or sent for a run after its last row.

An error sets a sticky cause bit and halts the block until a core reset. The sequencer releases no further row and the lanes stop selecting. All queues, heads and row FIFOs are emptied as in a core reset. Every later input beat is discarded while ``cin_tready`` and ``rin_tready`` stay high, no credit is returned and no job start is taken. Entries already in the resolvers and output FIFOs drain normally, but the job's output is void. Only ``rst_core_n`` clears the error. The senders and encoders reset with the core and restart at 16 credits per queue.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 1.111 ns at 900 MHz or 1.0 ns at 1,000 MHz (func, mbist), 10 ns (shift)
     - Port, south centre
     - Every lane, queue, macro, the row merge, sequencer and MBIST engine
   * - ``ring_clk``
     - 10 ns
     - Port, south
     - Ring node, configuration and counter shadows
   * - ``tck``
     - 20 ns
     - Port, south
     - TAP only

The three clocks are asynchronous to each other. Uncertainty is 33 ps for setup and 8 ps for hold, with 5% OCV on cells and nets. Every crossing goes through ``cgm_sync`` (two flops) and is one of these kinds:

* Configuration from the ring to the core. It is quasi-static, and the core loads it only after taking the synchronized ``START``. We constrain these paths to a maximum delay of one core period, so they settle before the synchronizer passes ``START``. A copy made while ``START`` falls is dropped by the commit check above.
* Status from the core to the ring (acknowledge, busy, done, error and each cause bit), each a level through its own synchronizer. These synchronizers have no reset, so STATUS follows the core through a ring reset.
* The ring's synchronized done back to the core, a level through its own synchronizer, which holds a queued job until the ring has seen DONE.
* Counter snapshots, as a level request with a level acknowledge. The core's snapshot registers hold still while the acknowledge is high, and the ring loads its shadows when the synchronized acknowledge rises.
* MBIST start from ``tck`` to ``clk_core``, and MBIST done back to ``tck``. The fail bits are stable once done is high and are captured only when the synchronized done is 1.


Resets
======

``rst_core_n``, ``ring_rst_n`` and ``trst_n`` are asserted asynchronously and released through ``cgm_reset_sync`` in their own domain, on the second clock edge. ASAP7 has no scan flop with a reset pin, so every functional flop uses a synchronous reset. The reset synchronizers (DFFASRHQNx1) and the TAP flops are the only asynchronously reset flops, and neither is on a scan chain. Each unit re-times its reset through one local flop before fanning it out. The exceptions use the synchronized reset directly: the ingest's ready and write-valid registers, and the ring's ``START`` and ``SNAP_REQ`` registers, so that no write raises them at the first ``ring_clk`` edge in reset.

Every clock gate's enable is forced open during its domain's reset, so gated registers see the edges they need to reset. ``cin_tready``, ``rin_tready``, the credit valids and every ``famN_tvalid`` are ANDed with the asynchronously asserted core reset, and ``ring_out_valid`` and ``ring_out_data`` with the ring reset. They fall with their reset, no port takes a transfer while its logic is in reset, and no credit is returned during reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Empties every queue, head and row FIFO, aborts the job and any MBIST run, clears the core's status bits, counters and error. The ring keeps its configuration, so a ``START`` still at 1 starts a new job as soon as the reset ends. Software clears ``START`` before resetting the core. The decompressors and encoders share this reset.
   * - ``ring_rst_n``
     - Drops ``START`` and ``SNAP_REQ`` to 0 at the first ``ring_clk`` edge, returns the configuration to its defaults at the second and clears the counter shadows. STATUS is not cleared. A running job keeps its copies and runs to its end. A queued ``START`` starts no job, or starts it with the configuration written for it if the core committed it before the reset reached it.
   * - ``trst_n``
     - Resets every TAP flop at once, even with ``tck`` stopped. The TAP enters Test-Logic-Reset with IDCODE selected and MBIST start at 0, so the engine returns to idle.


Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - Normal operation, ``clk_core`` at 900 MHz
   * - shift
     - 1
     - 1
     - Scan shift, ``clk_core`` and ``ring_clk`` at 100 MHz
   * - mbist
     - 1
     - 0
     - MBIST at 900 MHz, started and read through the TAP

Every functional flop on ``clk_core`` and ``ring_clk`` is a scan flop. The 16 chains are stitched by location after global placement, and each chain holds flops of one clock domain only. The TAP flops and the reset synchronizers stay off the chains, and the TAP is tested by its own simulation.

The MBIST engine runs March C- on all ten macros in parallel, with solid data over 128 addresses: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). It runs only while the synchronized TAP start is 1 and ``test_mode`` is 1. Each macro's wrapper compares its own read data and holds a sticky fail bit. DONE and the fail bits hold from the end of the march until the next start or a core reset, whatever START and ``test_mode`` do meanwhile. While MBIST runs, the wrappers ignore their functional ports and the lane and row-merge clock gates are held open. Queue state is meaningless afterwards, so the core must be reset before functional use.


Clock gating
============

The idle-power target (standard-cell power at idle at most 15% of that under the sustained workload) pushes gating toward the clock root. Six root gates sit near the root of the ``clk_core`` tree:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Enable
   * - Ingest
     - Ingest busy, ``cin_tvalid``, ``rin_tvalid``, any credit to return, core reset
   * - Row merge (and its two macros)
     - Row merge busy, a row-index write, job start, done or flush, core reset, MBIST
   * - Lane f (lane, resolver, output and the lane's two macros)
     - Any of them busy, a cell write for lane f, a row broadcast, a grant, job start or flush, core reset, MBIST

Below the root gates, every wide register group (about 16 bits or more) that is idle most of the time has its own ``cgm_clock_gate``. Its enable is the group's load condition or the local reset. The sequencer, the MBIST engine, the ring node and the TAP are not root-gated. At idle the clocked load is the trunk, the sequencer's ungated control flops, the MBIST engine's control and the ring node, plus leakage. SLVT cells add most of the leakage, so we use them only on the select and row-merge loops and stay under the 28% cap.

Every gate is an ICG cell with its test enable on ``scan_en``, so every gate is open in shift. In capture and in the functional modes a gate follows its enable.

The ingest gate's enable comes from ``cin_tvalid`` and ``rin_tvalid`` within the cycle, after 445 ps of input delay, and the gate's clock arrives earlier than its flops' clock. We therefore place that gate at the west edge, next to those pins.


Sizes and margins
=================

Fan-in
------

``FANIN`` sets the number of runs per lane and in the row merge. Its range is 6 to 8, and it is set to 6. The first synthesis ran at 8, 7 and 6, and 6 came nearest the customer's estimate of about 50,000 placed cells (Chabahar-CGM requirements), although it still misses that estimate by about a factor of two (Cell count at FANIN 6 below). Lane throughput does not depend on it, but a job with more runs than ``FANIN`` needs more passes. The macros stay at 128 entries, so at 6 a quarter of the entries are unused.

The flop and area estimates below were made at ``FANIN`` = 8 before synthesis and are kept as such. The measured counts at 6 come from release run R2 (commit ``cb97c1f``).

Flops
-----

.. list-table:: Flop estimate at FANIN 8, before synthesis
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Registers
     - Flops
   * - Lanes (4)
     - Heads and prefetch 16 x 129, pointers, counts, reserved and owed 8 x 32, matrix 56, row FIFO 6 x 65, select register 229, credits and control 40
     - 4 x 3,035 = 12,140
   * - Resolvers (4)
     - Three stages of about 230, row and column state 242
     - 4 x 932 = 3,728
   * - Outputs (4)
     - FIFO 8 x 178, port register 178, pointers 8
     - 4 x 1,610 = 6,440
   * - Row merge
     - Heads and prefetch 16 x 129, pointers, counts and end flags 8 x 18, output row 353
     - 2,561
   * - Sequencer
     - Broadcast 258, row context 6 x 96, grant 97, job copies 265, counters and snapshots 576, control 60
     - 1,832
   * - Ingest
     - Input registers 713, beat valid and ready 4, credit port registers 20
     - 737
   * - Ring node
     - Configuration 315, counter shadows 288, frame and synchronizers 60
     - 663
   * - MBIST, TAP, reset synchronizers
     -
     - about 100
   * - Total
     -
     - about 28,200

At ``FANIN`` = 6 the final netlist of release run R2 holds 23,658 flops: 9,672 in the lanes, 2,852 in the resolvers, 5,748 in the outputs and 5,386 in the row merge, sequencer, ingest, ring node, MBIST, TAP and synchronizers. The output FIFOs make up nearly a quarter of the flops in both counts. An earlier estimate of 13,700 flops (Chabahar-CGM design review, DR-15) left out the output FIFOs, the resolver stages and the row context.

Area and outline
----------------

The flops as scan flops (SDFHx1, 0.36 um2) take about 10,300 um2. The compares (64 of 82 bits in the lanes, 28 of 48 bits in the row merge), the head and select muxes, the counters, the synchronous-reset gating and about 15% of buffers add about 62,000 cells at an average of 0.10 um2, or 6,200 um2. That gives about 90,000 cells and 16,500 um2 of standard cells. The ten macros add 2,809 um2 (8.36 x 33.6 um each).

At the starting utilization of 53%, the core is (16,500 + 2,809) / 0.53, about 36,400 um2. At 3:2 with the long side north to south, that is about 156 um wide and 234 um tall. These figures are the estimate at ``FANIN`` = 8 from before synthesis. The measured counts at 6 follow.

Cell count at FANIN 6
~~~~~~~~~~~~~~~~~~~~~

Placement, the clock tree, routing and the ECO stage take the 89,888 standard cells of synthesis (RTL freeze below) to 107,597 placed standard cells at 58.3% utilization, in release runs R1 and R2 alike. Tap and fill cells are not counted. We counted the cells of the final netlist of R2 (``7_eco.v``) by cell type and instance name:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Kind
     - Cells
     - Share
   * - Flops, every one with only an inverted output (23,604 ``SDFH`` scan flops, 52 ``DFFASRHQN``, 2 ``DFFHQN``)
     - 23,658
     - 22.0%
   * - of which output FIFOs and output port registers
     - 5,748
     - 5.3%
   * - of which resolver stages and state
     - 2,852
     - 2.7%
   * - of which lanes
     - 9,672
     - 9.0%
   * - of which row merge, sequencer, ingest, ring node and test
     - 5,386
     - 5.0%
   * - Inverters on flop outputs (QN)
     - 15,404
     - 14.3%
   * - Other logic gates of synthesis
     - 45,645
     - 42.4%
   * - Other inverters and buffers of synthesis
     - 3,925
     - 3.6%
   * - Buffers, inverters and remapped gates of timing and slew repair
     - 8,014
     - 7.4%
   * - Hold buffers
     - 7,779
     - 7.2%
   * - Clock tree buffers
     - 1,590
     - 1.5%
   * - Clock gates
     - 182
     - 0.2%
   * - Port buffers
     - 732
     - 0.7%
   * - Scan-out buffers
     - 16
     - 0.0%
   * - Tie cells (639 of them on macro inputs)
     - 652
     - 0.6%
   * - Total
     - 107,597
     - 100%

We therefore correct the requirements' estimate of about 50,000 placed cells to about 108,000. The difference comes from these sources:

* The block has 23,658 flops, not the 13,700 of the early estimate. The output FIFOs (5,748) and the resolver stages (2,852) alone add more than 8,000.
* Every ASAP7 flop has only an inverted output, and the scan flop ``SDFH`` has only QN, so synthesis puts an inverter after most flops (15,404).
* Hold repair at the fast corner adds 7,779 buffers, about one for every three flops.
* Timing and slew repair adds 8,014 cells, and the clock tree with its gates, the port and scan-out buffers and the ties add another 3,172.

RTL freeze and the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared at the RTL of commit ``7c0d489``, the RTL of every layout and sign-off run since. The first whole sign-off run and the runs after it asked for no RTL change: their misses were the macro power, the port buffers and the record, all outside the RTL. From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. One change has followed: the lane's read choice of commit ``ce00c88``, for the rate of rows shared by several runs (Chabahar-CGM design review, C-1). Synthesis then gave 89,922 cells, and release run R3 placed 107,250 at 58.2% in the same outline. The resolver rules of releases 1.2 and 1.3 followed as ECOs, and release 1.4's mends of review findings R-01 to R-05 as a new layout run on the same outline.

Synthesis at ``FANIN`` = 6 gave 89,888 standard cells, 23,658 of them registers, and the ten macros. The outline was sized from that cell area and the macros at a starting utilization of 53%, with a height of 1.5 times the width, rounded to whole rows and sites. Since the freeze the floorplan settings hold it as fixed numbers. The floorplan prints the starting utilization that a netlist gives in it and stops when the cells and macros fill more than 56% of the core, the top of the floorplan check's band. The frozen outline is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Size
     - Area
   * - Die
     - 154.278 x 230.310 um
     - 35,531.8 um2
   * - Core
     - 152.118 x 228.150 um, 1.080 um inside the die on each side
     - 34,705.7 um2

The outline joins the block's limits from here on; a change to it goes back through the floorplan and the IR estimate.

Release 1.0
~~~~~~~~~~~

Release 1.0 is declared at commit ``265c235``. Release run R5, ``make signoff`` from a clean clone with an empty HOME at that commit, gave SIGNOFF PASS with every own check passed and its bad case rejected, and ``signoff run signoff/cgm.toml --release`` on R5's build passed as well (``runs/signoff.rst``). The release holds the RTL of the freeze with the lane's read choice of ``ce00c88``, the frozen outline above, and the ECO stage's hold repair against the hand-off constraints (``runs/eco_hold.rst``), which added one buffer to the layout of R3 and R4. A checkout of ``265c235`` rebuilds release 1.0 with ``make signoff``, since the build reads only committed files and the installed tools. A later change to the design is released under a new number, on a whole run of its own.

Release 1.0.1 is commit ``ee2899a``, the design of release 1.0 with the sign-off command's time-outs set to four times their own, because its constraint audits ran past the hour on a slower machine (``runs/signoff.rst``, Release 1.0.1). Release run R7 and its release check signed it off.

Release 1.1 is commit ``354f90c``, the RTL of release 1.0 laid out at 1,000 MHz on the same outline, pins, bumps and macros (The 1,000 MHz grade, below). Release run R10, ``make signoff`` from a clean clone with an empty HOME at that commit, signed off configurations ``cgm`` and ``cgm_1000`` on its one GDS with every own check passed, and ``signoff run ... --release`` of both configurations on R10's build passed (``runs/grade_1000.rst``).

Release 1.2 is commit ``3a507fc``: release 1.1's routed database with the covered-delete rule of the resolver (Resolver, rule 5) added by an ECO stage, with spare cells, and no cell of release 1.1 moved, removed or resized. Release run R12, ``make signoff`` from a clean clone with an empty HOME at that commit, signed off configurations ``cgm_eco`` and ``cgm_eco_1000`` on its one GDS, with the frozen check against release 1.1's DEF and every own check passed, and ``signoff run ... --release`` of both configurations on R12's build passed (``runs/signoff.rst``, Release 1.2; ``runs/eco.rst``).

Release 1.3 is commit ``3384923``: release 1.2's routed database with the expired-marker rule of the resolver (Resolver, rule 5) and the ``REVISION`` register, wired from release 1.2's spare gates by a metal-only ECO, with no cell added, removed, resized or moved. Release run R14, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone with an empty HOME at that commit, signed off configurations ``cgm_metal`` and ``cgm_metal_1000`` on its one GDS with the release bars, the frozen check against release 1.2's DEF and the record of R13, and every own check passed (``runs/signoff.rst``, Release 1.3; ``runs/metal.rst``).

The 1,000 MHz grade
~~~~~~~~~~~~~~~~~~~

The chip's faster bin uses DDR5-8000 channels, whose 1:4 controller clock is 1,000 MHz, so one 512-bit beat per cycle matches the channel's 64 GB/s. One layout serves both grades, with the outline, pins, bumps and macros of release 1.0, and its GDS is signed off twice: configuration ``cgm`` with the 900 MHz limits and ``cgm_1000`` with the 1,000 MHz limits. The function, the modes, ``ring_clk``, ``tck`` and shift at 100 MHz are the same in both, and so are the uncertainty and the derates. The goals in cycles stay: at least 3,990 cells per 1,000 cycles, a latency of at most 11 cycles and a virus of at most 20,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - 900 MHz
     - 1,000 MHz
   * - ``clk_core`` period (func, mbist)
     - 1,111 ps
     - 1,000 ps
   * - Cell and row-index inputs, maximum
     - 445 ps
     - 400 ps
   * - Their ready and credit outputs, family outputs, ``famN_tready``
     - 555 ps
     - 500 ps
   * - Crossing bounds
     - 1,111 ps
     - 1,000 ps
   * - Macro power, each
     - 1.8 mW
     - 2.0 mW

Synthesis and the layout flow close the block at 1,000 MHz, the tighter grade, which is the default build (``FLOW_GRADE`` 1000); ``FLOW_GRADE`` 900 closes it at 900 MHz as release 1.0.1 did. Power and IR drop are worst there, because the virus reads and writes every macro each cycle, so the sign-off IR and the own IR maps are taken at 1,000 MHz. The idle ratio is measured at both clocks, since leakage weighs most at the slower one. The RTL is that of release 1.0. The paths that missed at 1,000 MHz on the released layout closed by cell choice alone (``runs/grade_1000.rst``).

Latency
-------

A descriptor accepted at edge 0 must reach ``famN_tvalid`` by edge 11. This applies when its row has been released by the row merge, the row's other cells are queued, the descriptor is first in merge order and ``famN_tready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - Beat accepted into the input register
   * - 1
     - Queue write into the lane's macro pair (slot split and checks work on the input register), the entry counts in ``qcount``
   * - 2
     - Read address into the macros (the run's head is empty)
   * - 3
     - Read data into the head, matrix updated through set B
   * - 4
     - Selected, lane select register
   * - 5 to 7
     - Resolver stages
   * - 8
     - Output port register, ``famN_tvalid`` high
   * - 9 to 11
     - Margin for registers that distance calls for

The testbench measures the worst case and asserts the bound.

Output FIFO
-----------

A lane takes an output credit for each entry it selects (edge 4 above). The credit comes back when the beat leaves the port at edge 9 with ``famN_tready`` high, and it can be used for the entry registered at edge 10. Six entries are therefore in flight at full rate. The report rule also needs free credits to cover up to two remaining entries. The output FIFO therefore has 8 entries (6 + 2), and the lane holds 8 credits. Each entry produces at most one beat, so the FIFO cannot overflow.

Row FIFO
--------

With rows of one cell per family at full rate, a lane holds these rows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rows
     - Entries
   * - Current row
     - 1
   * - Reported, not started (two rows ahead, one per register of the report and grant path)
     - 2
   * - Next row to report, present when the report is due
     - 1
   * - Row credit return and the next broadcast (credit register, broadcast register)
     - 2
   * - Total
     - 6

Queues
------

Sixteen cells per (run, family) queue take 96 of the 128 entries of a macro pair at ``FANIN`` = 6, and all 128 at 8. A run popped in every cycle needs its queue to cover the credit loop, which is about four cycles plus the sender's own delay (read and credit register, credit port register, input register, write). Sixteen entries cover it with room for a run to lead the others by about ten cells.


Floorplan
=========

The core is about 3:2 with its long side north to south. The four family lanes stack as horizontal bands, and data flows west to east.

.. code-block:: text

        west (inputs)                                      east (outputs)
   +----------------------------------------------------------------+
   | cin slot 0 |[A0|B0]| lane 0 heads, select | resolver 0 | out 0 | fam0
   | cin slot 1 |[A1|B1]| lane 1                                   | fam1
   | rin, cin   |[RA|RB]| row merge, sequencer, MBIST              |
   | cin slot 2 |[A2|B2]| lane 2                                   | fam2
   | cin slot 3 |[A3|B3]| lane 3 heads, select | resolver 3 | out 3 | fam3
   +----------------------------------------------------------------+
     south: clk_core, resets, ring, TAP, scan, test_mode

* The five macro pairs stand in one column near the west edge, north to south lane 0, lane 1, row index, lane 2, lane 3. The column is 5 x 33.6 um plus four 2 um halos, or 176 um, which fits the estimated 234 um height. A strip west of the column holds the input registers.
* If the core comes out shorter than the column, the row-index pair moves east of the column at the centre line. The lane 1 and lane 2 pairs are then mirrored so that their pins face away from it.
* Each pair stands back to back. The first macro's pins face west to the ingest and the second's face east to the heads. The macro pins are M4 stubs on one long edge, so any orientation that keeps them on a vertical edge is allowed (R0, MY, MX, R180). Read data of the first macro and write data of the second cross the pair on M6, the lowest horizontal signal layer above the macros' M1 to M4 obstructions.
* The row merge and sequencer sit east of the row-index pair, so the row broadcast, the reports and the grants reach all four lanes in under 70 um.
* Each lane's resolver and output sit east of its select logic, beside the family's east pins, with family 0 northmost.
* The ring node, TAP, MBIST control and reset synchronizers sit by the south pins.
* Macros have 2 um halos, and channels under 10 um get soft blockages.


Clock distribution
==================

``clk_core`` enters at the south centre, and a trunk rises through the centre of the core. The lane gates sit at the trunk's taps in their bands, the row-merge gate at the centre, and the ingest gate at the west edge. The register-group gates sit below them, close to their registers. The sequencer and the MBIST engine are ungated and sit at the centre. ``ring_clk`` and ``tck`` drive small trees by the south pins.

The power virus concentrates comparators, macros and clock buffers in the lane bands. The clock buffers of each band are spread along the band rather than clustered at its tap, to keep them out of the hot spot.


Power grid and IR
=================

Signals use M1 to M7. M8 and M9 carry power only. VDD and VSS bumps alternate on a 50 um checkerboard, with the first VDD bump at (25, 25) um from the die origin. Each bump lands on a 16 um square of M9, which ties only to straps of its own rail. On the frozen 154.278 x 230.310 um outline there are 15 bumps, 8 for VDD and 7 for VSS. The top row at y = 225 um lands partly beyond the north edge, and its landings are cut at the core's edge (Chabahar-CGM integration notes, IR budget share).

The target is a static drop of at most 3% per rail at 1.25 times the virus power, on every instance. Static drop scales with current, so this is 2.4% at the virus power itself, or 16.8 mV at 0.7 V at the typical corner. We check the 2.4% figure on the virus run's own power.

We estimate about 75 mW of standard-cell power under the virus, scaled from the cell estimate, plus 18 mW for the ten macros at the specification's 1.8 mW each. That is about 93 mW, or 2.6 W/mm2. At 1.25 times it gives about 21 mA per VDD bump and 24 mA per VSS bump. A grid of stock density misses this by several times, so we build the grid for it from the first floorplan:

* M8 and M9 are interleaved VDD and VSS meshes over the whole core, and each rail takes at least 40% of each layer.
* M5, M6 and M7 straps are denser over the comparator matrices, the macros and the clock trunk, with via arrays at every crossing within the deck's cut spacing.
* M5 straps cross each macro to reach its M4 power stripes.
* M1 followpins join M5 through stacked vias at a pitch short enough that the rail drop stays a small share of the budget.
* The drop is first estimated at the floorplan, with the real outline and bumps, before placement work goes on. We record the worst drop per rail before and after the hot-spot fixes: tree buffers padded at the clock-tree stage and VSS straps at both ends of the ingest channel's rows.

The macro Liberty is a typical view with placeholder clock-pin energies. Power and IR use the 1.8 mW per macro instead, and every figure that rests on the macro model is an estimate. MBIST reads and writes every macro in every cycle with the lanes idle, so it stays below the virus.


Verification runs
=================

The self-checking testbench selects its run with a plusarg. Throughput counts the cells taken by the four select stages, kept or dropped, per 1,000 cycles over a steady window of at least 4,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``+test=workload``
     - Sustained workload, throughput figure and activity for power
   * - ``+test=virus``
     - Power virus, at most 20,000 cycles, every macro read and written each cycle, the sign-off power workload
   * - ``+test=idle``
     - Clock running, no traffic, for idle power
   * - ``+test=latency``
     - Worst accept-to-valid latency, with trailing dropped cells
   * - ``+test=barrier``
     - Short, unequal and long rows, lockstep check
   * - ``+test=resolve``
     - Deletes, TTL, versions, duplicates and markers, minor and major
   * - ``+test=jobs``
     - Job sizes, run-enable masks, starts during a job
   * - ``+test=errors``
     - Each error cause, the halt and the recovery by core reset
   * - ``+test=resets``
     - Each reset alone in mid-traffic, and an access in the first cycle after it
   * - ``+test=ring``
     - Register map, hop addressing, snapshots
   * - ``+test=mbist``
     - TAP instructions and MBIST on all ten macros
   * - ``+test=random``
     - Random traffic against the reference model
