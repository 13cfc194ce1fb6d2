=============================
Floorplan and power grid runs
=============================

These notes record the floorplan of ``cgm`` built from the synthesized netlist at FANIN 6 (89,898 cells, synthesis at high effort), with its power grid, bump landings and the static IR estimate on the placed design. The stages are ``make floorplan`` (``1_floorplan`` and ``2_power``) and ``make ir-estimate``. The layout tool ran every stage on eight threads.

Outline
=======

We size the core from the netlist itself. The cell area counts every flop on ``clk_core`` and ``ring_clk`` at the area of the scan flop that replaces it after the floorplan, so the 53% holds with scan in.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Plan
     - Measured
   * - Cells
     - 91,000
     - 89,888
   * - Flops taking scan
     - 29,000
     - 23,604
   * - Cell area with scan flops (um2)
     - 16,700
     - 15,593
   * - Macro area (um2)
     - 2,809
     - 2,809
   * - Core at 53% (um)
     - 157 x 235
     - 152.12 x 228.15
   * - Core area (um2)
     - 36,800
     - 34,706
   * - Die, with a 1.08 um margin (um)
     -
     - 154.28 x 230.31
   * - Die area (um2)
     -
     - 35,532
   * - Utilization at the floorplan, taps included
     - 53%
     - 53.4%

The core width is rounded to the 0.054 um site and the height to the 0.27 um row, so the aspect is 1.50. The margin of four rows keeps the pins clear of the core. The cell count leaves out the ten macros. The floorplan log gives:

.. code-block:: text

   outline: 23604 flops to take scan
   outline: 89888 cells, cell area 15592.8 um2, macro area 2809.0 um2
   outline: core 152.118 x 228.150 um (34705.7 um2), die 154.278 x 230.310 um (35531.8 um2)
   floorplan: utilization 53.4% (cells, taps and macros over the core)

Macros
======

The core is taller than the 176 um that five pairs need, so the pairs stand in one west column, spread evenly over the height with 12.03 um between pairs. Each pair is centred in its fifth of the core, which lines it up with its lane's band and its cin slot. A 16 um strip west of the column holds the input and slot registers, and is wide enough that its rows get taps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pair
     - Macro A (x, y um)
     - Orientation
     - Macro B (x, y um)
     - Orientation
   * - Lane 0
     - 17.064, 189.552
     - R0
     - 25.478, 189.552
     - MY
   * - Lane 1
     - 17.064, 143.952
     - R0
     - 25.478, 143.952
     - MY
   * - Row index
     - 17.064, 98.304
     - R0
     - 25.478, 98.304
     - MY
   * - Lane 2
     - 17.064, 52.656
     - R0
     - 25.478, 52.656
     - MY
   * - Lane 3
     - 17.064, 7.056
     - R0
     - 25.478, 7.056
     - MY

Macro A keeps its pins on its west edge (R0) and macro B turns them east (MY), so the pairs stand back to back, with B one site (0.054 um) east of A. Abutted, B's pins lay 16 nm beside an M5 track. The router landed its access vias on that track, and their M4 patches reached the macro's own supply bars, which end 24 nm inside the pins: 668 violations were left after detailed routing, all but 26 on the east edges of the B macros (``runs/first_pass.rst``). One site east, B's pins lie between two tracks like A's, and the route closed. Halos are 2 um. The channels between the column ends and the core edge are under 10 um (6.08 um and 5.98 um), so they carry soft blockages. If a later netlist gives a core under 176 um, the floorplan script moves the row-index pair east of the column onto the centre line and flips lane 1 north-south, so that the read data of lanes 1 and 2 faces away from it. We tried that layout once, on the earlier FANIN 8 netlist with a 0.7 aspect, and the floorplan check passed it.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Edge
     - Place
   * - ``cin_tdata`` and ``cin_tkeep`` of slot f
     - West
     - Beside lane f's pair, in bit order
   * - ``cin_tvalid``, ``cin_tready``, ``cin_tdest``, ``cin_credit_*``
     - West
     - 6 um around the lower edge of lane 1's pair
   * - ``rin_*``
     - West
     - Beside the row-index pair, at the centre
   * - ``famN_*``
     - East
     - Quarter N of the edge from the north
   * - ``ring_*``
     - South
     - 5% to 30% of the width
   * - ``scan_in``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_out``
     - South
     - 31% to 69% of the width
   * - ``clk_core``
     - South
     - At the centre, x = 77.15 um
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - South
     - 72% to 92% of the width

West and east pins use M4 and M6, and south pins M5. The pin positions are written to ``build/cgm/pin_order.tcl`` with the floorplan.

Taps sit every 25 um in each row with TAPCELL_ASAP7_75t_R as end caps. The farthest placed cell lies 12.5 um from a tap, against the 30 um rule.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - Rails along every row
     - 0.018
     - 0.54
   * - M5
     - Straps
     - 0.12
     - 5.4, and 2.7 over the dense bands
   * - M5
     - Straps over each macro, to its M4 bars
     - 0.12
     - 1.08
   * - M6
     - Straps
     - 0.288
     - 5.4
   * - M7
     - Straps
     - 0.288
     - 10.8, and 5.4 over the dense bands
   * - M8, M9
     - Interleaved meshes over the whole core
     - 0.48
     - 1.12 (0.08 um gaps), 42.9% of the layer per rail

The dense bands are the macro column with 40 um east of it, where the heads and select matrices sit, and 10.8 um at the middle for the clock trunk. Vias join every crossing of like straps. The cut pitches are 0.08 um on V6 and V7 and 0.114 um on V8, within the deck's cut spacing. The M8 and M9 straps stay under 0.5 um wide, so the technology's spacing table lets them stand 0.08 um apart. At 1 um or more they would need 1 um gaps, which holds a rail to 33% of the layer.

Bumps alternate VDD and VSS on the 50 um checkerboard from (25, 25) um. The 154.3 x 230.3 um die takes 12 landings, 6 for VDD and 6 for VSS, in rows at y = 25 to 175 um. Under each landing the other rail's M9 straps and their V8 vias are cut out 0.2 um beyond the 16 um square, and pieces of the landing's own rail fill their tracks, with V8 vias to the own rail's M8 straps. Each landing is also a pin of its rail. The feed points are the centres of the own rail's M9 straps at the bump's y, 28 a landing (168 on each rail). They are in ``build/cgm/bumps.txt`` as ``net layer x y`` and in ``build/cgm/bumps.toml`` as the ``sources.VDD`` and ``sources.VSS`` lines of the sign-off configuration's ``[power]`` table.

IR estimate
===========

The estimate runs on the placed design (``3_place.odb``) at the typical corner, 0.70 V, with M8 and M9 at 8.4e-3 and 8.9e-3 ohm per um and the sources at the feed points above. The power is set per instance:

* The cells' share follows the tool's own estimate at an activity of 0.5, which comes to 94.1 mW. It is scaled to 1.25 times the plan's 75 mW (Chabahar-CGM specification, Power grid and IR), which is 93.8 mW.
* Before the clock tree is built each clock gate drives thousands of flops, and the whole clock net's power lands on the gate. We move the power of every net with over 64 loads from its driver to its loads, where the tree's buffers will stand. Left on the gates, that power put the worst points on the lane gates, at 1.81% on VDD and 2.58% on VSS.
* Each macro takes 1.25 x 1.8 mW, in place of its Liberty's placeholder energies.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - 1.25 x plan: cells 93.8 mW, macros 22.5 mW
     - 15.39
     - 2.20
     - 12.28
     - 1.75
   * - 1.25 x the tool's own estimate: cells 117.6 mW, macros 22.5 mW
     - 18.73
     - 2.68
     - 14.89
     - 2.13

.. code-block:: text

   ir: cells 93.8 mW (estimate 94.1 mW scaled by 0.996), 10 macros at 2.25 mW, total 116.2 mW
   ir: VDD worst static drop 15.39 mV, 2.20% of 0.70 V at 1.25 times the planned power (limit 3%)
   ir: VSS worst static drop 12.28 mV, 1.75% of 0.70 V at 1.25 times the planned power (limit 3%)

The worst VDD point lies at (37.7, 222.8) um, on ``g_family[0].u_lane.g_entry[5].u_entry_gate.u_icg``, and the worst VSS point at (1.8, 49.1) um, on ``g_family[3].u_lane.g_entry[0].u_entry_gate.u_icg``. Both are clock gates of lane entries, near the die's edge. The last row of bumps is at y = 175 um, 55 um below the top edge, where on the earlier 250 um die it was 25 um below, and the die has three landings fewer. That roughly doubled the drop against the FANIN 8 floorplan (1.02% and 1.56%).

The limit is 3% per rail at 1.25 times the virus power, which is 2.4% at the virus power itself. Before the grid was built for the macros, their own M4 bars reached only the core's M5 straps at 5.4 um, and the worst VDD point sat on a macro. The grid was shaped on the earlier FANIN 8 netlist. The table shows that grid before and after the macro straps, the dense bands and the narrow mesh straps, on the same placement method and power:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Grid
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - Core straps only; M8 and M9 at 2.0 um with 1 um gaps (33% a rail)
     - 11.24
     - 1.61
     - 12.76
     - 1.82
   * - With the macro M5 straps and the dense bands
     - 8.19
     - 1.17
     - 12.71
     - 1.82
   * - With M8 and M9 at 0.48 um with 0.08 um gaps (42.9% a rail), final
     - 7.15
     - 1.02
     - 10.92
     - 1.56

On that netlist the worst VSS point lay at (24, 144) um and the worst VDD point at (150, 177) um.

Open and unchecked
==================

* The power is the plan's figure, spread by a vectorless estimate. The virus run's own activity replaces it at sign-off, and the cell count is about the plan's, but the tool's own estimate is already 2.61% on VDD at 1.25 times, within the 3% limit with little to spare. The north strip above the last bump row is where straps would be added first.
* The grid's spacing on M8 and M9 and its via arrays are checked by the deck only at sign-off, from the GDS. The narrow M8 and M9 straps rest on the technology LEF's spacing table, and the deck's own M8 and M9 spacing rules are among those that stock blocks break.
* The outline follows the netlist until RTL freeze, and the bump count follows the outline.
