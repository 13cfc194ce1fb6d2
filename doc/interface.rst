======================
Chabahar-CGM interface
======================

The block takes cell beats and row-index entries from the decompressors on its west edge and sends one resolved stream per column family to the encoders on its east edge. It is configured and read through a daisy-chained register ring, and tested through a TAP and scan chains on its south edge. Descriptor and row-index formats, merge order and the resolver rules are given in Chabahar-CGM specification, Data formats, Merge order and Resolver.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 22 30

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget (func, mbist)
   * - ``clk_core``
     - 1
     - in
     -
     - South, centre
     - 900 MHz or 1,000 MHz, 100 MHz in shift
   * - ``rst_core_n``
     - 1
     - in
     - async
     - South
     - Asserted asynchronously, released through a synchronizer
   * - ``ring_clk``
     - 1
     - in
     -
     - South
     - 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - South
     - As ``rst_core_n``
   * - ``cin_tvalid``
     - 1
     - in
     - ``clk_core``
     - West, centre
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``cin_tready``
     - 1
     - out
     - ``clk_core``
     - West, centre
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``cin_tdata``
     - 512
     - in
     - ``clk_core``
     - West, slot f beside lane f
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``cin_tkeep``
     - 64
     - in
     - ``clk_core``
     - West, slot f beside lane f
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``cin_tdest``
     - 3
     - in
     - ``clk_core``
     - West, centre
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``cin_credit_valid``
     - 4
     - out
     - ``clk_core``
     - West, bit f beside lane f
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``cin_credit_run``
     - 12
     - out
     - ``clk_core``
     - West, [3f+2:3f] beside lane f
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``rin_tvalid``
     - 1
     - in
     - ``clk_core``
     - West, centre
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``rin_tready``
     - 1
     - out
     - ``clk_core``
     - West, centre
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``rin_tdata``
     - 128
     - in
     - ``clk_core``
     - West, centre
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``rin_tdest``
     - 3
     - in
     - ``clk_core``
     - West, centre
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``rin_tlast``
     - 1
     - in
     - ``clk_core``
     - West, centre
     - Input delay 445 ps (400 ps at 1,000 MHz)
   * - ``rin_credit_valid``
     - 1
     - out
     - ``clk_core``
     - West, centre
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``rin_credit_run``
     - 3
     - out
     - ``clk_core``
     - West, centre
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``famN_tvalid``
     - 1
     - out
     - ``clk_core``
     - East, band N
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``famN_tready``
     - 1
     - in
     - ``clk_core``
     - East, band N
     - Input delay 555 ps (500 ps at 1,000 MHz)
   * - ``famN_tdata``
     - 128
     - out
     - ``clk_core``
     - East, band N
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``famN_tkeep``
     - 16
     - out
     - ``clk_core``
     - East, band N
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``famN_tlast``
     - 1
     - out
     - ``clk_core``
     - East, band N
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``famN_tuser``
     - 48
     - out
     - ``clk_core``
     - East, band N
     - Output delay 555 ps (500 ps at 1,000 MHz)
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - South
     - Input delay 5 ns
   * - ``ring_in_data``
     - 16
     - in
     - ``ring_clk``
     - South
     - Input delay 5 ns
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - South
     - Output delay 5 ns
   * - ``ring_out_data``
     - 16
     - out
     - ``ring_clk``
     - South
     - Output delay 5 ns
   * - ``tck``
     - 1
     - in
     -
     - South
     - 50 MHz
   * - ``trst_n``
     - 1
     - in
     - async
     - South
     - Asserted asynchronously
   * - ``tms``, ``tdi``
     - 1
     - in
     - ``tck`` rising
     - South
     - Input delay 10 ns
   * - ``tdo``
     - 1
     - out
     - ``tck`` falling
     - South
     - Output delay 10 ns from the falling edge
   * - ``test_mode``
     - 1
     - in
     - static
     - South
     - Fixed in each mode
   * - ``scan_en``
     - 1
     - in
     - ``clk_core``
     - South
     - Half the ``clk_core`` period
   * - ``scan_in``
     - 16
     - in
     - ``clk_core``
     - South
     - 5 ns in shift
   * - ``scan_out``
     - 16
     - out
     - ``clk_core``
     - South
     - 5 ns in shift

N runs from 0 to 3, and family 0 is northmost on the east edge. Slot 0 is northmost on the west edge, and the row-index and cell control pins sit at the centre between slots 1 and 2. The block has 1,592 signal pins: 735 on the west edge, 780 on the east and 77 on the south.

The minimum input delay is 20 ps on the ``cin``, ``rin`` and ``fam`` inputs, and the minimum output delay is 0. In shift mode the ``cin`` and ``rin`` inputs have 40% of the 10 ns period and every other port has half of it. Every input is driven by a BUFx2. Outputs see 4 fF on the west edge and 10 fF elsewhere.


Cell input
==========

A beat transfers at a rising ``clk_core`` edge at which ``cin_tvalid`` and ``cin_tready`` are both high. ``cin_tdest`` names the run. Slot f is ``cin_tdata[128f+127:128f]``, the descriptor for family f, and ``cin_tkeep[16f+15:16f]`` marks it all ones (a cell) or all zeros (empty). Each filled slot writes one entry into the queue of (run, family f). A beat with every slot empty is legal and does nothing.

``cin_tready`` is high whenever the core is out of reset, also after a job error, when beats are discarded. The block never uses it for flow control, which is done by credits.

Each (run, family) queue holds 16 entries, and the sender starts with 16 credits per queue after a core reset. The sender spends one credit per filled slot. Lane f returns a credit when it reads an entry of the queue out of its macros, by raising ``cin_credit_valid[f]`` for one cycle with the run on ``cin_credit_run[3f+2:3f]``. Each lane returns at most one credit per cycle, so up to four cell credits come in one cycle. A credit may be spent from the cycle in which it is seen.

A cell written to a queue that holds 16 unread entries is a job error. Entries already moved into a lane's head and prefetch registers are read and do not count.


Row-index input
===============

A beat transfers when ``rin_tvalid`` and ``rin_tready`` are both high. ``rin_tdata`` is one row-index entry, ``rin_tdest`` the run, and ``rin_tlast`` marks the run's last row of the job. ``rin_tready`` behaves as ``cin_tready``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Entry
     - Effect
   * - Any count or the row delete not zero
     - Stored in the run's queue, takes a credit, ends the run if ``rin_tlast`` is high
   * - All counts and the row delete zero, ``rin_tlast`` high
     - End marker, ends the run with no further row, not stored, takes no credit
   * - All counts and the row delete zero, ``rin_tlast`` low
     - Ignored, takes no credit

The key of an end marker or an ignored entry is free.

Each run's row-index queue holds 16 entries, and the sender starts with 16 credits per run. The row merge returns a credit when it reads an entry from its macros, by raising ``rin_credit_valid`` for one cycle with the run on ``rin_credit_run``, at most once per cycle. Writing to a full row-index queue is a job error, and so is a row-index beat for a run that has already had ``rin_tlast`` in the running job.


Sender rules
============

The decompressors must keep these rules:

#. A beat is sent only with a credit for each entry it stores. A run that waits for credit must not hold back the beats of other runs.
#. A beat may carry a cell of row k of a run only after every cell of that run's earlier rows, in every family, has been sent, in an earlier beat or in the same one.
#. Within a family, the cells of a row come in merge order, and their number equals the row's count for that family.
#. A run's row keys are strictly ascending.
#. Row-index beats never wait for cell credits, because a row's cells are consumed only after the row has been released from its entry.
#. A job's cells and row-index entries may be sent before the job starts, once the previous job is done. After ``rin_tlast`` for a run, nothing more is sent for that run until the job is done.
#. Nothing is sent for a run outside ``RUN_ENABLE``. Such beats would be stored and taken by a later job.

The throughput figures assume whole beats: a run's beat waits until it has a credit in every family that it carries. The input carries at most one cell per family and cycle, which is the rate at which the lanes take them, so a beat sent with a slot left empty for want of credit costs an input cycle that is never made up.

Credit overruns, a second ``rin_tlast`` and the format faults are job errors. The other rules are not checked, and breaking them corrupts the job's output.


Family outputs
==============

Each family stream is AXI4-Stream with valid and ready. A beat transfers at an edge where ``famN_tvalid`` and ``famN_tready`` are both high. Once ``famN_tvalid`` is high, the beat is held unchanged until it transfers, except in a core reset, when ``famN_tvalid`` falls asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Content
   * - ``famN_tdata``
     - The surviving descriptor, or 0 in an end-of-row beat without a cell
   * - ``famN_tkeep``
     - 16'hFFFF for a cell, 16'h0000 for an end-of-row beat without a cell
   * - ``famN_tlast``
     - Last beat of the row in this family
   * - ``famN_tuser``
     - Row key

Rows leave in ascending key order and cells within a row in merge order. A family with no surviving cell in a row sends nothing for that row. The four streams are independent, except that rows advance together in all lanes. A family held by ``famN_tready`` low therefore stops the other families at the next row boundary once its output FIFO is full.


Resets at the ports
===================

A reset of any one domain does not disturb the ports of the others. The core and ring ports keep to these rules:

* While ``rst_core_n`` is low, ``cin_tready``, ``rin_tready``, every credit valid and every ``famN_tvalid`` are low, and ``famN_tready`` and every input beat are ignored. They fall asynchronously when ``rst_core_n`` falls.
* After ``rst_core_n`` rises, ``cin_tready`` and ``rin_tready`` rise at the third or fourth ``clk_core`` edge, depending on the synchronizer. The first beat offered while they are high is accepted, and the sender holds 16 credits per queue.
* While ``ring_rst_n`` is low, the ring node takes no frame and passes none. ``ring_out_valid`` and ``ring_out_data`` fall asynchronously when ``ring_rst_n`` falls and stay 0 until the node handles frames again. START and SNAP_REQ fall at the first ``ring_clk`` edge in reset, and the rest of the configuration returns to its defaults at the second. Every frame whose header arrives at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, or later, is handled.
* A ring reset does not clear STATUS. The first handled read after it shows the core's levels.
* The ring stays usable during a core reset. It reads the core's status bits as 0 once they have passed the synchronizers.
* While ``trst_n`` is low, the TAP is held in Test-Logic-Reset and ``tdo`` is 0. ``tms`` must stay high for the first three ``tck`` edges after ``trst_n`` rises.

What each reset does inside the block is given in Chabahar-CGM specification, Resets.


Control ring
============

Frames
------

The ring runs on ``ring_clk``. A frame is two words with ``ring_in_valid`` high in consecutive cycles, a header and then a data word. Words are paired in order. The first valid word after reset or after a word with ``ring_in_valid`` low is a header, and the next is its data word. Frames may follow each other without a gap.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [15]
     - DONE
     - Set by the node that performed the access
   * - [14:11]
     - HOP
     - Nodes still to pass before the target
   * - [10]
     - WRITE
     - 1 write, 0 read
   * - [9:8]
     -
     - 0
   * - [7:0]
     - ADDR
     - Register address

Each node treats a frame by its header:

* DONE 0 and HOP 0, the frame is for this node. It performs the access and sets DONE. A read replaces the data word with the register's value, and a write leaves it as it was.
* DONE 0 and HOP not 0, the frame leaves with HOP one lower.
* DONE 1, the frame passes unchanged.

Every word leaves on ``ring_out_valid`` and ``ring_out_data`` exactly one ``ring_clk`` cycle after it enters. Words with ``ring_in_valid`` low leave with valid low and data 0. A write to a read-only or unmapped address changes nothing, and the frame still comes back with DONE set. Unmapped addresses and unused bits read 0.

Register map
------------

Registers are 16 bits wide. f is the family, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x4347
     - Block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0xFF00
     - [0] START, [1] MAJOR (1 major, 0 minor), [15:8] RUN_ENABLE
   * - 0x02
     - STATUS
     - RO
     - 0x0000
     - [0] ACK, [1] BUSY, [2] DONE, [3] ERROR, [7:4] CAUSE, [8] SNAP_ACK
   * - 0x03
     - SNAPSHOT
     - RW
     - 0x0000
     - [0] SNAP_REQ
   * - 0x04 to 0x06
     - CTIME
     - RW
     - 0x0000
     - Compaction time [15:0], [31:16], [47:32]
   * - 0x07
     - REVISION
     - RO
     - 0x0104
     - Release of the block, major in [15:8] and minor in [7:0] (release 1.4; 0x0103 in release 1.3, and 0x07 is unmapped and reads 0 in releases 1.0 to 1.2)
   * - 0x08+4f to 0x0A+4f
     - TTL_f
     - RW
     - 0x0000
     - TTL of family f, same layout, 0 for no TTL
   * - 0x0B+4f
     - MAX_VERSIONS_f
     - RW
     - 0x0000
     - Version limit of family f, 0 for no limit
   * - 0x20, 0x21
     - ROWS
     - RO
     - 0x0000
     - Rows granted in the job [15:0], [31:16]
   * - 0x22+4f, 0x23+4f
     - CELLS_IN_f
     - RO
     - 0x0000
     - Cells selected by lane f [15:0], [31:16]
   * - 0x24+4f, 0x25+4f
     - CELLS_OUT_f
     - RO
     - 0x0000
     - Cell beats produced for family f [15:0], [31:16]

The ring ignores writes to CTIME, TTL_f and MAX_VERSIONS_f while START is 1. A write to CONTROL while START is 1 changes only START. A write to CONTROL while START is 0 changes every field, so one write can set MAJOR, RUN_ENABLE and START together. RUN_ENABLE bits at and above ``FANIN`` are stored and read back as written, and no job uses them.

STATUS bits are core levels that reach the ring through two-flop synchronizers, so they follow the core two to three ``ring_clk`` cycles late. Each bit has its own synchronizer, so a read in the cycles in which an error is raised may show ERROR without its cause bit or the reverse. Both are sticky, and the next read agrees.

Job control
-----------

A job runs with this handshake:

#. With START at 0, write CTIME, TTL_f and MAX_VERSIONS_f.
#. Write CONTROL with START 1, MAJOR and RUN_ENABLE.
#. Wait for ACK. The core has then loaded its copies of the configuration, cleared the counters and DONE, and set BUSY. The core raises ACK four ``clk_core`` cycles after it copies the configuration, and only if the synchronized START is still high then. A START that falls in those cycles, for example in a ring reset, starts no job and must be written again.
#. Write START 0. ACK falls, and the next job's configuration may now be written.
#. Wait for DONE or ERROR. DONE rises and BUSY falls when every enabled run has ended and every beat of the job has left the family ports.

START must stay high until ACK has been read as 1. If it is lowered earlier, the job may or may not start. ACK stays high while START is high, even after the job ends, so each job needs START to fall and rise again. The core takes START only when no job is running. A START raised during a job starts the next job once the ring has seen the running job's DONE, with the configuration present then. DONE therefore shows in STATUS for at least two ``ring_clk`` cycles before the next job clears it, and a driver that reads STATUS at least every second ``ring_clk`` cycle sees it. A driver that reads less often must take the next job's ACK as the end of the job before. The next job clears the counters as it starts, so a job's final counts can be read only through a snapshot taken before the next START is written. A job with no enabled run ends at once.

Counters
--------

The counters are 32 bits wide, wrap, and clear when a job starts. ROWS counts rows granted. CELLS_IN_f counts cells selected by lane f, kept or dropped, without row-delete markers. CELLS_OUT_f counts cell beats of family f as they leave the resolver, row-delete markers included and end-of-row beats without a cell excluded, so some may still wait in the output FIFO.

A delete marker that a minor compaction drops because the row's state already covers it (Chabahar-CGM specification, Resolver, rule 5) produces no cell beat and is not counted in CELLS_OUT_f. This rule came with release 1.2. Software that compares CELLS_OUT_f with release 1.1 will see fewer beats in minor compactions whose rows hold covered markers, one fewer for each such marker, and never more. When a covered marker is a row's last entry, the family sends an end-of-row beat without a cell in its place, which is not counted either. Major compactions and the other counters count as in release 1.1.

Counters are read through snapshots:

#. Write SNAP_REQ 1. The core copies every counter in one cycle, holds the copies and raises its acknowledge. The ring loads its shadow registers when the synchronized acknowledge rises, and then shows SNAP_ACK 1.
#. Read 0x20 to 0x31, which return the shadows.
#. Write SNAP_REQ 0. SNAP_ACK falls, and the next snapshot may be requested once it has.

Both halves of a counter come from the same snapshot. The shadows read 0 before the first snapshot and after a ring reset.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - CAUSE bit
     - Cause
   * - [0]
     - A cell written to a full queue
   * - [1]
     - A cell slot with mixed TKEEP bits (the whole beat is dropped)
   * - [2]
     - TDEST at or above ``FANIN`` on either input, on any beat, an empty cell beat and an ignored row-index entry included (the beat is dropped)
   * - [3]
     - A row-index entry written to a full queue, or a row-index beat for a run after its last row

A dropped beat writes no entry, so a filled slot for a full queue in a beat that is dropped for mixed TKEEP or for its TDEST sets no CAUSE[0].

An error sets ERROR and its cause bit, and the block halts. It releases no further row, empties its queues and discards every later input beat while ``cin_tready`` and ``rin_tready`` stay high. It returns no credit and takes no job start. Beats already past the lanes still leave on the family ports, but the job's output is void. DONE does not rise for the halted job, and BUSY falls once the entries already past the lanes have drained. An error while no job runs leaves DONE as the last job left it. Several cause bits are set when causes meet in one beat, and beats accepted in the few cycles before the halt takes effect may add theirs. Later beats are discarded unchecked.

Only a core reset clears an error. To recover, software writes START 0 and asserts ``rst_core_n``. The decompressors and encoders reset with it and restart at 16 credits per queue with no open row. The ring keeps the configuration, so the job can be started again at once.


Test access port
================

The TAP follows the IEEE 1149.1 state machine on ``tck``. ``tms`` and ``tdi`` are sampled on the rising edge. ``tdo`` changes on the falling edge and is driven 0 outside Shift-IR and Shift-DR, as the block has no tri-state output. Registers shift LSB first. The instruction register is 4 bits wide, and Capture-IR loads 4'b0001.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - Captures 32'h1C6A_0001
   * - 4'b1000
     - MBIST_CTRL
     - 1
     - [0] START, held in an update register. Capture loads the current START
   * - 4'b1001
     - MBIST_STATUS
     - 12
     - Capture loads [0] DONE, [1] FAIL (any macro), [11:2] fail bit of each macro. With DONE 0, FAIL and the fail bits read 0
   * - 4'b1111
     - BYPASS
     - 1
     - Captures 0
   * - Others
     - BYPASS
     - 1
     - Captures 0

Test-Logic-Reset, reached by ``trst_n`` low or by five ``tck`` edges with ``tms`` high, selects IDCODE and clears START. ``trst_n`` resets every TAP flop asynchronously, so it works with ``tck`` stopped.

MBIST
-----

MBIST needs mbist mode (``test_mode`` 1, ``scan_en`` 0), ``clk_core`` at 900 MHz or 1,000 MHz and ``rst_core_n`` high. The sequence is:

#. Load MBIST_CTRL, shift in 1 and pass Update-DR. START is now 1.
#. The engine runs March C- on all ten macros in parallel once it sees START through its synchronizer.
#. Load MBIST_STATUS and capture it until DONE is 1. FAIL and the per-macro bits then hold the result.
#. Shift START to 0, which returns the engine to idle. DONE and the fail bits hold until the next start or a core reset, also after ``test_mode`` falls.
#. Set ``test_mode`` to 0 and reset the core before functional use.

.. list-table:: Macro order
   :header-rows: 1
   :widths: 20 20 60

   * - Fail bit
     - MBIST_STATUS bit
     - Macro
   * - 2f
     - 2f+2
     - Lane f, descriptor bits [63:0]
   * - 2f+1
     - 2f+3
     - Lane f, descriptor bits [127:64]
   * - 8
     - 10
     - Row index, entry bits [63:0]
   * - 9
     - 11
     - Row index, entry bits [127:64]

Lowering ``test_mode`` during the march stops it and voids the result, and MBIST_STATUS then reads DONE 0. If START is still 1 when ``test_mode`` is raised again, a new march starts from the first element and runs to DONE. A core reset during the march aborts it, and the engine starts again from the first element if START and ``test_mode`` are still 1 when the reset ends.


Scan
====

In shift mode (``test_mode`` 1, ``scan_en`` 1) ``clk_core`` and ``ring_clk`` run at 100 MHz and each of the 16 chains runs from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds flops of one clock domain only. The chains are stitched by location after global placement, and their membership and lengths are listed with the layout. The TAP flops and the reset synchronizers are not on chains. The reset pins may be in either state during shift, because the functional flops' resets act only through their data inputs. Outside shift, ``scan_out`` carries no function.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write and read of one queue entry
     - Never in one cycle. An entry counts from its write edge and a read needs a counted entry, so the read comes at least one cycle after the write. A write and a read of different entries in one cycle is normal.
   * - Credits against a full queue
     - A credit is returned when its entry is read from the macro, so a credit spent at once always finds a free entry. A cell or row-index entry written to a queue that holds 16 unread entries is a job error (CAUSE[0] or CAUSE[3]).
   * - Credits of several queues
     - Up to four cell credits, one per family, and one row-index credit in one cycle.
   * - Ring read of a counter while it counts
     - The read returns the shadow loaded by the last snapshot, which is the counter's value at the core cycle that took the request. Counting goes on meanwhile. A snapshot in the cycle a job starts holds the counts from before the clear.
   * - Job start during a job
     - Taken only when no job is running, with the four-phase START and ACK handshake. A START raised during a job starts the next job once the ring has seen DONE.
   * - Configuration writes while START is 1
     - Ignored. A write to CONTROL changes only START.
   * - Two frames for one register
     - Handled in arrival order, one ``ring_clk`` cycle apart at each node.
   * - Snapshot request during a core reset
     - The core's acknowledge stays 0, so SNAP_ACK reads 0 during the reset, and the request is taken once the reset ends. A request that was taken before the reset and still stands is taken again after it, but the ring reloads its shadows only once it has seen the acknowledge fall. A reset shorter than about one ``ring_clk`` cycle therefore leaves the shadows of the snapshot from before the reset, and a longer one loads a snapshot taken after it. Software may see either.
   * - Ring reset during a job
     - Configuration returns to its defaults and START to 0. The job runs to its end on its own copies. A START that waits behind the job, or that the core has not yet taken, starts no job, or starts the job with the configuration written for it, never with the defaults.
   * - Core reset during a job
     - The job is aborted and the ring keeps its configuration. A START still at 1 starts a new job as soon as the reset ends.
   * - MBIST against functional traffic
     - While MBIST runs, the macros ignore the functional ports. Beats accepted meanwhile are lost and the queue state is void, so a core reset is needed after MBIST. The functional inputs are idle in mbist mode.
   * - Scan against clock gates
     - ``scan_en`` is the test enable of every clock gate, so every gate is open in shift, whatever its functional enable.
   * - Cell beats against row-index beats
     - The order between the two inputs is free, within the sender rules.
   * - Error causes in one beat
     - Every cause found in the beat sets its bit.
