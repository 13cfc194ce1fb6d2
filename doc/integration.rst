===============================
Chabahar-CGM integration notes
===============================

The chip carries four copies of ``cgm``, one per DDR5 channel. Each copy sits between its channel's decompressors, which abut its west edge, and its channel's encoders, which sit across a routing channel east of it. The block is hardened flat. The Makefile builds the hand-off set (GDS, routed database and DEF, LEF, Liberty, netlist, SPEF, the SDC of each mode, the pin order, the IR maps at 1.25 times the virus power and the power reports) with ``make handoff``; see Hand-off views below. Timing and power of the macro paths rest on a typical-only macro model and are estimates.


Pins
====

Pins are grouped by interface and placed on the edge that faces the neighbour they serve.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Interface
     - Edge
     - Order
   * - Cell slots 0 to 3 (``cin_tdata`` and ``cin_tkeep`` of slot f, ``cin_credit_valid[f]``, ``cin_credit_run[3f+2:3f]``)
     - West
     - Slot 0 northmost, each slot beside its lane's band
   * - Cell control (``cin_tvalid``, ``cin_tready``, ``cin_tdest``) and the row-index input with its credits
     - West
     - Centre, between slots 1 and 2, beside the row-index macros
   * - Family outputs ``fam0`` to ``fam3``
     - East
     - Family 0 northmost, each family in its band
   * - ``clk_core``, ``rst_core_n``, ``ring_clk``, ``ring_rst_n``
     - South
     - ``clk_core`` at the centre, where the clock trunk starts
   * - Control ring, TAP, scan, ``test_mode``
     - South
     - Beside the ring node and TAP

West and east pins are on horizontal layers and south pins on vertical layers, all within M1 to M7. M8 and M9 carry the block's power mesh and hold no pin. The decompressors abut the west edge, so their pins should follow the same order.

The machine-readable pin order, with each pin's edge, layer and position, is generated with the floorplan and delivered as a hand-off file beside the LEF. Port budgets and loads are given in Chabahar-CGM interface, Ports.


Bumps
=====

VDD and VSS bumps alternate on a 50 um checkerboard over the block, with the first VDD bump at (25, 25) um from the block's origin. Each bump lands on a 16 um square of M9 that ties only to its own rail. The chip must place each copy with its origin on its bump grid so that a VDD bump falls at (25, 25) um. Every copy is placed unrotated and unmirrored, because a rotated or mirrored copy would no longer have each landing under a bump of its own rail.

On the frozen outline of 154.278 x 230.310 um (Chabahar-CGM specification, Area and outline) there are 15 bumps in three columns and five rows, 8 for VDD and 7 for VSS. The top row at y = 225 um stands 5.3 um inside the north edge, so its landings are cut at the core's edge (y = 229.23 um) and measure 16 x 12.2 um. The chip routes nothing over the block on M8 and M9, and must keep metal of the other rail from under the part of each top-row bump that lies north of the block.


Clocks and resets
=================

``clk_core`` is the channel's 1:4 controller clock, shared with the decompressors and encoders of that channel. The port budgets assume that the neighbours' flops and the block's port flops see the same edge. The block's clock insertion delay is given in the hand-off Liberty view, and the chip balances its tree to it. ``ring_clk`` (100 MHz) and ``tck`` (50 MHz) are asynchronous to ``clk_core`` and need no phase relation to it.

``rst_core_n`` is the reset of the channel's whole ``clk_core`` domain. It may be asserted at any time and released at any time, since the block synchronizes the release. The neighbours must reset with it:

* The decompressors restart with 16 credits for every cell queue and every row-index queue. A sender that kept its old counts would wait for credits that the block will never return, because a core reset empties the queues.
* The encoders drop any open row. The block starts after reset with no row open, and a row left open would never see its ``famN_tlast``.
* The ring master writes ``START`` 0 before it asserts ``rst_core_n``, because the ring keeps its configuration through a core reset and a ``START`` still at 1 would start a new job at once.

A core reset is also the only recovery from a job error, so the same reset must reach the channel's decompressors and encoders for that case too.

``ring_rst_n`` is the reset of the chip's ring domain, shared by every node on the ring. A frame in flight during a ring reset is dropped by every node alike: ``ring_out_valid`` and ``ring_out_data`` fall as ``ring_rst_n`` falls, without a ``ring_clk`` edge. A ring reset does not clear STATUS, so the first read after it shows the core's state. ``trst_n`` comes from the chip's test controller and must be asserted at power-up. It resets the TAP even with ``tck`` stopped, so MBIST cannot start by itself. ``test_mode`` and ``scan_en`` are 0 in functional use.

Each copy has its own TAP pins and answers with the same IDCODE. How the chip chains or selects the four TAPs is the chip's choice.


Control ring with four copies
=============================

The ring runs from the ring master through the four copies in series and back to the master. Each copy's ``ring_out`` drives the next copy's ``ring_in``. Counting from the master, copy k (0 to 3) is addressed with HOP = k, because every node it passes lowers HOP by one.

* Each node delays every word by exactly one ``ring_clk`` cycle, so a frame comes back to the master four cycles after it left, plus any registers the chip adds between nodes.
* A frame that comes back with DONE 0 was sent with HOP of 4 or more, and returns with HOP 4 lower.
* HOP counts nodes, not registers. A register stage added between two copies adds one cycle and changes no address.
* If the chip puts other nodes with the same frame format on the ring, HOP counts them as well. HOP is 4 bits wide, so one ring holds at most 16 nodes.
* The two words of a frame must stay in consecutive cycles all the way round, so any stage between nodes must be a plain register.

Each copy uses at most half the ``ring_clk`` period on each side of its ring ports. Its own paths are much shorter, and the wire and skew between copies must fit in the slack shown by the hand-off timing views. A path between copies that does not close gets a register stage.


IR budget share
===============

The limit is a static drop of 3% per rail at 1.25 times the virus power, which is 2.4% (16.8 mV at 0.7 V) at the virus power itself. The block is flat and has no levels of its own, so its single level takes the whole limit, from the M9 landings under the bumps to every instance pin. The chip adds no on-die grid between its bumps and the block, so the chip's share inside the block is zero. The drop in the package and bumps belongs to the chip's own supply budget, because the block's check is fed at the M9 landings. The per-rail IR maps at 1.25 times the virus power are part of the hand-off.

A bump whose centre lies over the block feeds the block, also when its landing crosses the die edge. The chip places its bumps on the 50 um grid whatever the block does, so the three bumps at y = 225 um stand over the block and reach down to whatever M9 lies under them. Under each of them the block cuts the other rail's M9 out, as under every landing, so that each ties only to its own rail, and each is a pin of the block. If the block left them out, they would come down on the interleaved VDD and VSS mesh, and the chip would have to drop them. The release runs R1 and R2 counted only bumps whose whole landing lay inside the die, 12 in all, and so fed the north-west corner from VDD bumps 75 um away.


Grades
======

One layout serves both grades of the chip. A copy on a DDR5-7200 channel runs ``clk_core`` at 900 MHz and is timed with ``cgm_func.sdc``, ``cgm_shift.sdc`` and ``cgm_mbist.sdc``. A copy on a DDR5-8000 channel runs it at 1,000 MHz and is timed with ``cgm_1000_func.sdc``, ``cgm_1000_shift.sdc`` and ``cgm_1000_mbist.sdc``, whose port budgets are 40% and 50% of the shorter period (Chabahar-CGM specification, The 1,000 MHz grade). Shift runs at 100 MHz in both. The GDS, LEF, netlist, SPEF and timing views are the same for every copy, and the chip picks the constraints by channel. In a set from a 1,000 MHz layout the power reports, the virus IR result and the maps are taken at 1,000 MHz with 2.0 mW per macro, the worse of the two grades.

The set of release 1.1 serves both grades. It comes from the layout closed at 1,000 MHz, the default build, and ``make signoff`` writes it with the power and IR results at 1,000 MHz. Against the hand-off of release 1.0 it adds the three 1,000 MHz constraint files, and its cells, routing, GDS, netlist, SPEF, Liberty and LEF are new, on the same outline, pins, bumps and macros. The Liberty views are written with the 1,000 MHz functional constraints. Their arcs do not depend on the period, so they serve both grades. In release run R10 they read hold +21.1 ps in the SS view and +5.7 ps in the FF view without the inputs' driving cell, against +21.5 ps and +7.0 ps in release 1.0. A set made with ``FLOW_GRADE=900`` is the 900 MHz layout of release 1.0.1 and serves the 900 MHz grade only.


Release 1.2
===========

Release 1.2 changes one rule of the resolver, in minor compactions only. A delete marker that the row's state already covers is dropped, as a put that it covers would be (Chabahar-CGM specification, Resolver, rule 5). The output of a minor compaction therefore loses these covered markers and nothing else. A covered marker that ends a row leaves an end-of-row beat without a cell in its place, as any dropped last entry does. Every put in an older file that a dropped marker would have masked is still masked by a kept marker of the same row and family, so no masked put can come back when the output is merged with older files later. Against release 1.1, CELLS_OUT_f reads lower by the number of dropped markers and never higher (Chabahar-CGM interface, Counters). Major compactions, throughput, latency, the registers and the ports are those of release 1.1.

The change was made as an ECO on the routed database of release 1.1, and spare cells were added in the same pass. The new keep term drives the input of the resolver's stage-2 keep register, which is a leaf of the state loop, so the loop's paths are not touched. The cells that the ECO added, the spare cells and the timing of the patched layout are given below.

The ECO added 22 cells for the new term, five in each family and two inverters in family 1, where two covers were found only in their true form. Nothing was removed, resized or moved, and the clock tree and every clock net's wiring are those of release 1.1. The spare cells stand in 146 clusters on a 14 um grid, each of a NAND2, a NOR2, an AOI21, an AO22, an INVx2 and a BUFx2 with their inputs on a TIELO of their own, so that every cell has a cluster within 9.9 um. The AO22 and the inverter build a mux, which the library lacks. The spares have ``dont_touch`` set and names of the form ``spare_X_Y_KIND``, and ``cgm_spare_cells.csv`` lists each with its kind, cell and place. There is no spare flip-flop, because a register added later would need a new leaf of the clock tree. A metal fix that uses a spare must lift its inputs off the cluster's tie net.

Every path class, hold at FF (+4.77 ps) and the worst setup of each grade are those of release 1.1. The worst path through the new cells has +262 ps at 1,000 MHz. The spares add leakage only, and the idle ratio reads 2.41% at 900 MHz and 2.34% at 1,000 MHz, as before. The ECO record is ``runs/eco.rst``.

The hand-off views read hold +21.1 ps in the SS view and +5.2 ps in the FF view, without the inputs' driving cell, against +21.1 and +5.7 ps in release 1.1. The FF figure is the path from ``scan_in[5]`` to the first flop of chain 5, which is unchanged. Its input budget counts from the register nearest the mean ``clk_core`` arrival, and the ECO's new wires beside some clock nets moved that mean by 0.002 ps, enough for another register, 1.3 ps earlier, to become the reference (``runs/eco.rst``, Before and after). A top that times ``scan_in`` against its own clock sees the path as in release 1.1.

Release 1.2 is commit ``3a507fc``, signed off as ``cgm_eco`` and ``cgm_eco_1000`` by release run R12 and the release checks on its build (``runs/signoff.rst``, Release 1.2).


Release 1.3
===========

Release 1.3 changes one more rule of the resolver, again in minor compactions only, and maps one register. A delete marker of any type, the row-delete marker included, is dropped when its family's threshold is not zero and its timestamp is below it (Chabahar-CGM specification, Resolver, rule 5). A marker at the threshold is kept. Every put that such a marker masks has expired, so the output of a minor compaction masks the same (column, timestamp) pairs at or above each family's threshold as in release 1.2. As before, a dropped marker that ends a row leaves an end-of-row beat without a cell, and CELLS_OUT_f reads lower by the number of dropped markers. Major compactions, the covered-marker rule, throughput, latency and the ports are those of release 1.2.

The rule relies on the software never lowering a family's threshold while files written under a higher one remain. Three things lower it: a compaction time that goes back, a TTL that is raised, and a TTL that is set to 0, which sets the threshold to 0. After any of them, a put in an older file that only a dropped marker masked comes back, in the same way as an expired put that was not yet compacted comes back (design review M-03).

``REVISION`` at ring address 0x07 reads 0x0103, the major revision in [15:8] and the minor in [7:0] (Chabahar-CGM interface, Register map). It is read-only, and a write to it changes nothing. Address 0x07 is unmapped in releases 1.0 to 1.2 and reads 0 there, so software that reads 0 has a block without the expired-marker rule, and software that reads 0x0103 has release 1.3.

The change is a metal-only ECO on release 1.2's layout. Every cell, its place and the fill are those of release 1.2, and the logic comes from 18 of its spare gates: a NAND2 and an inverter in families 0 to 2, an inverter and a NOR2 in family 3, and three NOR2, three NAND2, an inverter and three AO22 for the register. The wiring of 47 nets changed and no clock net's. The GDS differs from release 1.2's in 12 layers, M2 to M7 and V1 to V6, which are the masks that the fix needs. No base layer differs, and M1 does not differ. ``cgm_masks.csv`` in the hand-off gives the comparison for every layer. ``cgm_spare_cells.csv`` now marks each spare as used, with its function, or free, and ``cgm_spare_units.csv`` counts the free spares of each kind near each unit. 858 spare gates remain free, and every unit keeps at least three of each kind within 14 um of its cells (``runs/metal.rst``, Spare cells).

Every path class but the resolver's, hold at FF and the worst setup of each grade are those of release 1.2. The resolver's worst path now ends at a keep-delete register through the new term, with +93.4 ps at 1,000 MHz against +106.3 ps before. The ring's new paths run at 100 MHz. The hot spots of the grid are those of release 1.2 (``runs/ir_hotspots.rst``, Release 1.3 layout). The ECO record is ``runs/metal.rst``.

Release 1.3 is commit ``3384923``, signed off as ``cgm_metal`` and ``cgm_metal_1000`` with the release bars by release run R14 (``runs/signoff.rst``, Release 1.3).


Release 1.4
===========

Release 1.4 mends five faults at the ports of release 1.3 (Chabahar-CGM design review, R-01 to R-05). What the chip and its software see:

* During a ring reset the node takes no frame and passes none from the moment ``ring_rst_n`` falls, and START and SNAP_REQ fall at the first ``ring_clk`` edge. STATUS keeps showing the core's state through a ring reset.
* The core raises ACK four ``clk_core`` cycles later than before, and starts a job only if START is still high then. A START that a ring reset drops while it waits starts no job or the job with its own configuration.
* A START written during a job starts the next job only once the ring has seen the running job's DONE, so DONE stays in STATUS for at least two ``ring_clk`` cycles. The next job clears the counters, so a driver that needs a job's final counts takes a snapshot before it writes the next START.
* The MBIST result holds after START is shifted to 0, until the next start or a core reset.
* ``REVISION`` reads 0x0104.

Throughput, latency, the ports, the registers' layout and the resolver rules are those of release 1.3. The RTL change adds six flip-flops and a crossing, so release 1.4 is a new layout run of the whole block on the outline, pins, bumps and macros of release 1.0, and every hand-off view is new. The run places release 1.2's spare clusters again (876 gates and 146 ties on the 14 um grid), all of them free. There is no mask relation to release 1.3. The layout record is ``runs/release_1_4.rst``. Recording run R15 signed it off as ``cgm`` and ``cgm_1000`` (``runs/signoff.rst``, Release 1.4). Its hand-off set, written at commit ``9243b6e`` in a tree that held the run's own record and maps, gives ``cgm.gds`` 184,714,928 bytes with SHA-256 ``26aae1067a63bee4fdb7c6255d97c6e0f51756bf0a863d83a38e9ac0c3e182e3``, ``cgm.odb`` ``bf0606f643687c262c3abd076a85accbf4e922d682e76c3b9addb8780280850d`` and ``cgm_spare_cells.csv`` ``16cafe4edc9079fe45af754c13b2c9280d28ee98ac19b111805e318d81aeaba1``; release 1.4's set for the chip comes from its release run.

Hand-off views
==============

``make handoff`` writes the hand-off set from the final database into ``build/cgm/handoff``. It copies the power reports and IR results that ``make power-ratio`` and ``make ir-maps`` left, so those two run first, as they do in ``make signoff``. The target stops on a missing input and on a power or IR result older than the final database, and it never starts a layout or power run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - File
     - Contents
     - Target
     - Script
   * - ``cgm.odb``, ``cgm.def``
     - Routed database and its DEF, as the final stage wrote them (the metal ECO's in release 1.3, the ECO's in release 1.2, ``7_eco`` in release 1.1)
     - ``metal``
     - ``9_metal.tcl``
   * - ``cgm.v``
     - Routed netlist without taps and fill
     - ``metal``
     - ``9_metal.tcl``
   * - ``cgm.gds``
     - Merged GDS, with the register file as an empty cell
     - ``metal``
     - ``merge_gds.py``
   * - ``cgm_spare_cells.csv``
     - Every spare gate with its kind, name, cell and place in um, and in release 1.3 its state (used or free) and function (release 1.2 on)
     - ``metal``
     - ``9_metal.tcl``
   * - ``cgm_spare_units.csv``
     - Free spare gates of each kind within 14 um of each unit's cells (release 1.3)
     - ``metal``
     - ``9_metal.tcl``
   * - ``cgm_masks.csv``
     - Every GDS layer compared with release 1.2's GDS: shapes before and after, XOR area and whether it changed, which lists the masks of the fix (release 1.3)
     - ``masks``
     - ``gds_layers.py``
   * - ``cgm.lef``
     - Abstract
     - ``handoff``
     - ``handoff.tcl``
   * - ``cgm_ss.lib``, ``cgm_ff.lib``
     - Timing views at SS and FF, each written in a session with only its own corner loaded
     - ``handoff``
     - ``handoff.tcl``
   * - ``cgm_ss.spef``, ``cgm_ff.spef``
     - Parasitics, the same extraction for both, because the kit has one set of extraction rules
     - ``handoff``
     - ``handoff.tcl``
   * - ``cgm_func.sdc``, ``cgm_shift.sdc``, ``cgm_mbist.sdc``
     - Each mode's constraints at 900 MHz as the timer resolved them after the clock tree, read back without error in a new session
     - ``handoff``
     - ``handoff_sdc.tcl``
   * - ``cgm_1000_func.sdc``, ``cgm_1000_shift.sdc``, ``cgm_1000_mbist.sdc``
     - The same at 1,000 MHz
     - ``handoff``
     - ``handoff_sdc.tcl``
   * - ``cgm_pin_order.csv``
     - Pin order with each pin's edge, layer and position
     - ``pin-order``
     - ``pin_order.py``
   * - ``cgm_idle_power.rpt``, ``cgm_workload_power.rpt``
     - Power at TT on the extracted layout, idle and under the sustained workload
     - ``power-ratio``
     - ``power.tcl``
   * - ``cgm_virus_power.rpt``
     - Power at TT under the power virus at 1.0 times, from the power run of the grid analysis
     - ``ir-maps``
     - ``power.tcl``
   * - ``cgm_ir_vdd.png``, ``cgm_ir_vss.png``
     - Static drop map per rail at 1.25 times the virus power
     - ``ir-maps``
     - ``ir_map.py``
   * - ``cgm_ir_vdd.csv``, ``cgm_ir_vss.csv``
     - Voltage at every instance's supply pin in the same analysis
     - ``ir-maps``
     - ``ir_drop.tcl``
   * - ``cgm_ir_result.txt``
     - Worst drop per rail against the 3% limit
     - ``ir-maps``
     - ``ir_map.py``
   * - ``cgm_manifest.txt``
     - Size, SHA-256, target and script of every other file
     - ``handoff``
     - ``handoff.mk``

The manifest begins with the commit of the tree that ran ``make handoff``, whether that tree was clean, and the path of the database. It records the commit of the hand-off run and not of the layout, so a set for the chip must be made from a clean tree at the commit that built the layout, as ``make signoff`` does. After writing the manifest, ``make handoff`` checks every file against it, and the chip can repeat that check with ``sha256sum``. The set of release 1.0 was written by release run R5 from a clean clone at commit ``265c235``; its manifest gives ``cgm.gds`` 181,149,812 bytes with SHA-256 ``435d25230af73e9af10e779f16374b5b8f57a9464aa9f58a03ccd982dc3f5285`` and ``cgm.odb`` ``b3024e28e120fbe0e7d7fd3b498dc8e512d2a235455b7dc6b5ee61a49816c1a2``. The set of release 1.1 was written by release run R10 from a clean clone at commit ``354f90c``. Its manifest gives ``cgm.gds`` 181,417,586 bytes with SHA-256 ``001e527e9796832a0c335aa2648da4bfe1087681fb009d121fe0d28bfab5c9f0`` and ``cgm.odb`` ``fb87df6be0dfa5c78d37261e3dd93bf4b650d7bde69626636032d5283026dc42``, the database byte-equal to that of R8. The set of release 1.2 was written by release run R12 from a clean clone at commit ``3a507fc``. Its manifest gives ``cgm.gds`` 181,651,868 bytes with SHA-256 ``5e7bfa256908b75722a6aa18e052cf4077f4c3642094a4c97106b50c2b2cb027``, ``cgm.odb`` ``c869da5250b6b1b7e03f56935e642da7e996e6f2a9bf0e01eb373974293d9633`` and ``cgm_spare_cells.csv`` ``2bdcd6ea3118fcc6a47bbfcd84e53457cb9a3227988956795faaa8e9367083da``; every file but the GDS is byte-equal to that of recording run R11. The set of release 1.3 was written by release run R14 from a clean clone at commit ``3384923``. Its manifest gives ``cgm.gds`` 181,679,088 bytes with SHA-256 ``d468df0a8baef6b397ef6c38f88463e40762b86c7b0bf57644352ddb49cdd33e``, ``cgm.odb`` ``7c613b42f12a7883528ce98d8ddfd802d0ee1ed84687f74234d3d6ca8a684041`` and ``cgm_spare_cells.csv`` ``dc4795515537a5059130182afbe0df5bd206d0df6f6697f17b70c2f79c45db59``. The build folder is not kept in the repository: ``make signoff`` at that commit writes the set again. The same ECO stage, run on a copy of R4's build before R5, gave a database, DEF and netlist byte-equal to R5's, while its GDS differed only in the time stamps that the stream writer puts in its header and cell records, so a rebuilt GDS has another checksum.

Each power report holds the timer's table by group (sequential, combinational, clock, macro, pad) and the 25 instances with the most power, and ends with three lines: the standard cells with their sequential, combinational and clock parts, the macros, and the share of nets with activity. The table's macro row comes from the register file's Liberty, whose energies are placeholders. The macro line therefore gives the ten macros at the specified figure of the grade, 2.0 mW each at 1,000 MHz and 1.8 mW at 900 MHz (Chabahar-CGM specification, Power grid and IR), beside their Liberty figure, and the chip should budget the former. The specification gives no idle figure for the macros.

We ran ``make power-ratio``, ``make ir-maps``, ``make handoff`` and ``make handoff-bad`` on a copy of the build of release run R2 (commit ``cb97c1f``). The standard-cell totals and both maps came out the same as in R2, and ``make handoff-bad`` rejected each of its cases: an empty fast view, a port renamed in the functional constraints, an empty database, a missing map, a voltage file in place of a map, a virus report without its macro line and a manifest with a wrong checksum. The split of that run is given below in mW.

===========  ==============  ==========  =============  =====  ===============  =================
Run (TT)     Standard cells  Sequential  Combinational  Clock  Macros, Liberty  Macros, specified
===========  ==============  ==========  =============  =====  ===============  =================
Idle         0.560           0.149       0.073          0.338  1.289            18.0
Workload     25.727          10.889      8.600          6.238  50.569           18.0
Virus        46.260          16.750      22.398         7.112  52.444           18.0
===========  ==============  ==========  =============  =====  ===============  =================

The timing views are made from the functional constraints without the inputs' driving cell, because the model would otherwise count that cell into every arc from the clock port. The ECO stage times the routed block with the same constraints and gives each hold end under 5 ps a buffer ahead of its pin (``runs/eco_hold.rst``). In release runs R3 and R4 the views read -10.6 ps at SS and -4.0 ps at FF without the driving cell, on the path from ``scan_in[9]`` into the first flop of scan chain 9. Since that ECO, the views of release run R5 read +21.5 ps at SS and +7.0 ps at FF, the latter on a path inside the block, and sign-off meets hold with the specification's driving cell at +6.6 ps at FF and +26.6 ps at SS. So the block needs no delay from the chip's scan source. The hold arcs of the ``scan_in`` pins in the written views were not read back and compared with this path.
