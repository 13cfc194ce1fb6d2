==========================================
First full pass: clock tree, route and GDS
==========================================

These notes record the first runs of ``cgm`` from placement to GDS: the clock tree (``make cts``), routing (``make route``), fill (``make finish``), the repair on extracted wires and the GDS (``make eco``). ``make signoff`` runs the whole flow and then ``signoff run signoff/cgm.toml``, whose report is in ``signoff.rst``. The layout tool ran every stage on eight threads. From the floorplan to the GDS the flow took 3 min 23 s.

Flow
====

Each stage saves its database and DEF in ``build/cgm`` and reruns only when its inputs change.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Script and settings
     - Work
   * - ``4_cts``
     - ``4_cts.tcl``, ``cts_settings.tcl``
     - Root gates onto the trunk, tree, constraints read again, repair of slew, setup and hold
   * - ``5_route``
     - ``5_route.tcl``, ``route_settings.tcl``
     - Global route on M2 to M7, timing and repair there, detailed route
   * - ``6_final``
     - ``6_finish.tcl``, ``finish_settings.tcl``
     - Fillers in every row, supply checks, DEF and netlist
   * - ``7_eco``
     - ``7_eco.tcl``, ``eco_settings.tcl``
     - Timing on extracted wires and, where it misses, repair and an incremental route
   * - GDS
     - ``scripts/merge_gds.py``
     - KLayout streams ``7_eco.def`` with the library cells' own layouts

Clock tree
----------

The clock enters at the south centre (x = 77.15 um). Before the tree is built, the four lane gates, the row merge gate and the ingest gate move onto a vertical line above the clock pin, each at the height of its band's macro pair, so that every gated branch starts near the root. The tree builder then works from the clock pin with LVT buffers, a BUFx24 root, at most 35 ps of skew and 60 ps of slew at the registers (SS). The macros' clock pins are sinks of their lane's tree, like its flops.

.. code-block:: text

   cts: root gate g_lane_gate[0].u_gate.u_icg      at (77.15, 206.35) um
   cts: root gate g_lane_gate[3].u_gate.u_icg      at (77.15, 23.86) um
   cts: root gate u_row_merge_gate.u_icg           at (77.15, 115.10) um
   [INFO CTS-0901]  Latency 314.3 - 339.9 ps, skew 25.6 ps, largest slew at a register 38.0 ps, wire 67269 um
   [WARNING CTS-0928] By the timer the registers of clk_core lie 78.5 ps apart, over all ways and edges, derates included.

``clk_core`` has 22,975 sinks under 1,591 buffers, 7 to 9 levels deep. ``ring_clk`` (653 sinks) has 2.7 ps of skew and ``tck`` (50 sinks) 0.8 ps. The tree builder counts the gates, which it reaches 236 ps before the last register, as skew within the bound.

The constraints are read again once the tree is built, so that the port delays count from the tree's mean arrival. Repair then fixes slew, setup with 10 ps of margin and hold at FF with 5 ps. Hold took 6,919 buffers. Cell area rose from 19,135 to 20,076 um2 (58% of the core).

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with 25% of every layer held back in global routing. M8 and M9 carry the power mesh alone. Global routing may not end with congestion, and the stage stops before detailed routing when setup misses by over 55 ps there. On the final run:

.. code-block:: text

   route: global route, setup worst 19.3 ps, total negative 0.0 ps at ss, hold worst -11.0 ps at ff
   route: repaired, setup worst 21.9 ps, total negative 0.0 ps at ss, hold worst 5.9 ps at ff
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (30.8, 25.1) (33.1, 27.4) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

Usage is 27.6% over all layers, and 37% on M4, the busiest. The eight edges over the reserve are on M6 over the macro pairs, where M6 is the only horizontal signal layer above the macros' obstructions. Detailed routing came to no violation in 11 iterations and 22 s (10,193 violations after the first, 605 after the fifth). The signal wire is 724 mm, of which 215 mm is on M3.

Runs
====

Four runs led to the present settings.

First tree
----------

The first tree was built on the netlist of synthesis at default effort (96,998 cells), with the functional port budgets in the flow. In ``func`` the lane loop missed by 16.8 ps, the launch register's clock arriving 59 ps after the capture register's. In ``shift`` hold failed at 2,343 ps in total, worst at the cell inputs:

.. code-block:: text

   Startpoint: cin_tdata[456] (input port clocked by clk_core)
   Endpoint: u_ingest.g_slot[3].data[72]$_DFF_P_
                             220.6   data arrival time
                              -8.2   slack (VIOLATED)

Shift gives its inputs a minimum delay of 0 ps and the functional modes 20 ps, and the flow had taken the functional figure. The flow's own repair had also stopped at -50 ps on paths from ``scan_en``, which every sign-off mode holds constant. ``flow/sdc/cgm.sdc`` now gives the flow the shift mode's 0 ps and sets the setup of ``scan_en`` false for the flow alone. Synthesis at high effort came in at the same time. On the next tree setup met by 36.0 ps and hold in shift by 7.1 ps.

First route
-----------

The first route left 668 violations, 642 of them on the east edges of the B macros, the side where their pins face the lane logic:

.. code-block:: text

   [WARNING DRT-9910] 668 violations are left after 5 rounds; this layout does not close.
   Violations left: 268 Metal Spacing on M4, 191 Lef58SpacingEndOfLine on M4, 110 Short on M4, 64 Lef58EolKeepOut on M4, ...
     18 at ( 33.68 110.89 ) - ( 33.74 112.29 ): pins or wires hemmed in by obstructions or supply wires

The shorts were to VDD and VSS. A B macro stands mirrored (MY), so its pins sit at its east edge and its M4 supply bars end 24 nm inside them. Abutted to its A macro, an M5 track ran 16 nm west of the centre of each B pin. The router landed an M4 to M5 via on that track and drew the via's M4 patch west, into the bars. The A macros' pins lie halfway between two M5 tracks, and the router reaches them on M4 alone. Moving each B macro one site (0.054 um) east puts its pins 22 nm from one track and 26 nm from the next, much like A's. The next route had no violation. The floorplan check accepts up to two sites between the halves of a pair.

Second route
------------

The second route met setup by 19.4 ps and hold in ``shift`` and ``mbist``, but in ``func`` one path missed hold at FF, from the MBIST write enable into a row-index macro:

.. code-block:: text

   Startpoint: u_mbist.mem_wen$_SDFF_PP0_
   Endpoint: g_row_sram[0].u_sram.u_macro
                             247.1   data arrival time
                              -4.2   slack (VIOLATED)

The same path read +9.5 ps with the flow's constraints. The flow leaves ``test_mode`` free, and ``func`` holds it at 0, which steers the MBIST muxes ahead of the macro and makes the NOR and AO21 in the path 14 ps faster at FF. Every macro clock pin now gets 23 ps of hold uncertainty in the flow (the SDC's 8 ps and 15 more) from the tree on, which covers that difference. The macros' own hold time is 50 ps, so their inputs carried hold buffers already.

First full pass
---------------

With both changes the whole flow ran from synthesis to GDS. ``7_eco`` found nothing to repair on the extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Figure
     - First tree
     - First route
     - Second route
     - Full pass
     - Target
   * - Setup, worst (ps)
     - -16.8
     - +20.5 (global route)
     - +19.4
     - +39.2
     - 0
   * - Hold at FF, worst (ps)
     - -8.2
     - +7.2 (global route)
     - -4.2
     - +6.6
     - 0
   * - Router violations
     -
     - 668
     - 0
     - 0
     - 0

The stage reports of the full pass, with extracted parasitics:

.. code-block:: text

   timing: 7_eco func at ss: worst slack 39.2 ps, total negative 0.0 ps, lane loop 39.2 ps, row merge loop 46.7 ps
   timing: 7_eco func hold: worst slack 6.6 ps at ff, 22.1 ps at ss, total negative 0.0 ps at ff
   timing: 7_eco shift at ss: worst slack 803.4 ps, total negative 0.0 ps, lane loop 8928.2 ps, row merge loop 8935.7 ps
   timing: 7_eco shift hold: worst slack 6.6 ps at ff, 22.1 ps at ss, total negative 0.0 ps at ff
   timing: 7_eco mbist at ss: worst slack 39.2 ps, total negative 0.0 ps, lane loop 39.2 ps, row merge loop 46.7 ps

GDS
===

``make lvs`` of the stock flow fails as installed, and the flow's GDS step belongs to that flow, so ``scripts/merge_gds.py`` streams the DEF with KLayout's LEF and DEF reader and the platform's layer map, at the kit's unit of 0.00025 um. Every standard cell takes its layout from the kit's GDS of its flavour. The register file has no layout and stays an empty cell, which sign-off takes as a black box. The reader puts the port shapes on datatype 251 alone, and the script copies them to the drawn datatype 0, so that the deck sees metal under every pin. On sky130 the same copy goes from datatype 16 to 20.

.. code-block:: text

   gds: 236 cell layouts merged, 1 left empty, 1928 pin shapes drawn, unit 0.00025 um, written to build/cgm/7_eco.gds

Fill
====

The fill is plain FILLER and FILLERxp5 cells in all three flavours, 474,743 of them. Decaps are left out, since placed after routing their M1 can break spacing to the router's patches. The fill brings the design to 587,434 instances.

Open and unchecked
==================

* The ECO stage found nothing to repair, so its repair and incremental route have not run yet.
* The tree's skew by the timer is 78.5 ps over all registers of ``clk_core``, against the tree builder's 25.6 ps, because derates and the gates' early arrival count there.
* Crosstalk is not repaired or judged, since no limit asks for it.
* No decap cells are placed. The IR drop is judged on the sign-off run in ``signoff.rst``.
* Global routing ends 8 gcell edges over its reserve on M6 over the macro pairs, though none over the full capacity.
