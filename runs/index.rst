====
Runs
====

Every layout run of ``cgm`` that decided something is listed here, with a record of its own. Slacks are in ps at SS for setup and at FF for hold, in the worst of the three modes, from the stage's timing reports (``build/cgm/reports``). Placement and tree stages use placement wire estimates, and routed stages use extracted parasitics. Overflow is the global router's count of gcell edges over the capacity it leaves after its 25% reserve. DRC is the router's own count after detailed routing. Area is the instance area with macros and taps, before fill.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 9 12 14 8 9 15

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Synthesis at FANIN 8, 7 and 6
     - synthesis
     - +1 to +4 (estimate)
     -
     -
     -
     -
     - 16,782 at FANIN 6
     - ``synthesis.rst``
   * - Placement, FANIN 6 at high effort
     - placement
     - +56.0
     - 0
     - not timed
     -
     -
     - 19,135
     - ``placement.rst``, ``floorplan.rst``
   * - First tree, netlist of default effort
     - clock tree
     - -16.8
     - -79.5
     - -8.2 (shift, total -2,343)
     -
     -
     - 20,105
     - ``first_pass.rst``
   * - First route, pairs abutted
     - detailed route
     - +20.5 (global route)
     - 0
     - +7.2 (global route)
     - 1 edge
     - 668
     - not kept
     - ``first_pass.rst``
   * - Second route, B macros one site east
     - detailed route
     - +19.4
     - 0
     - -4.2 (func, row-index macro)
     - not kept
     - 0
     - not kept
     - ``first_pass.rst``
   * - First full pass, with macro hold margin
     - GDS and sign-off
     - +39.2
     - 0
     - +6.6
     - 8 edges, none over the full capacity
     - 0
     - 20,203
     - ``first_pass.rst``, ``signoff.rst``
   * - Port buffers by the tool's own port buffering, on all 1,513 ports before repair
     - detailed route
     - +21.1 (global route)
     - 0
     - +6.2 (global route)
     - not kept
     - 24, extraction stopped on 3 shorts
     - not kept
     - ``signoff.rst``
   * - Port buffers where no buffer or inverter was on the net, after repair
     - GDS
     - +21.9
     - 0
     - +6.6
     - not kept
     - 0
     - not kept
     - ``signoff.rst``
   * - Port buffers, final rule (only buffers or inverters at each port)
     - GDS
     - +46.9
     - 0
     - +5.1
     - 6 edges, none over the full capacity
     - 0
     - 20,220
     - ``signoff.rst``
   * - Dense band over the ingest channel (release run R1)
     - GDS and sign-off
     - +34.5
     - 0
     - +7.4
     - 13 edges, none over the full capacity
     - 0
     - 20,221
     - ``signoff.rst``, ``power.rst``
   * - IR hot spots, final run on the RTL of R2: tree buffer padding, VSS straps at the channel's row ends, the bump row at y = 225 um
     - GDS and sign-off (ir, slack)
     - +40.8
     - 0
     - +5.3
     - 10 edges, none over the full capacity
     - 0
     - 20,137
     - ``ir_hotspots.rst``
   * - Release runs R3 and R4: lane read choice, frozen outline, IR hot-spot changes
     - GDS and sign-off
     - +43.5 (sign-off +53.2)
     - 0
     - +7.0 (sign-off +4.7)
     - 23 edges, none over the full capacity
     - 0
     - 20,183
     - ``signoff.rst``, ``lane_throughput.rst``
   * - Release run R5: one ECO hold buffer against the hand-off constraints
     - GDS and sign-off
     - +43.5 (sign-off +53.2)
     - 0
     - +7.0 (sign-off +6.6)
     - 23 edges, none over the full capacity
     - 0
     - 20,183
     - ``eco_hold.rst``, ``signoff.rst``
   * - Trial T1: release netlist placed and routed against the 1,000 MHz constraints
     - GDS (ECO)
     - +22.5 at 1,000 MHz
     - 0
     - +6.7
     - 24 edges, none over the full capacity
     - 0
     - 20,277
     - ``grade_1000.rst``
   * - Trial T2: synthesis and layout at 1,000 MHz
     - GDS (ECO)
     - +35.5 at 1,000 MHz (sign-off +44.6)
     - 0
     - +5.7 (sign-off +4.8)
     - 19 edges, none over the full capacity
     - 0
     - 20,280
     - ``grade_1000.rst``
   * - Run E1: the covered-delete ECO and 1,022 spare cells on release 1.1's routed database
     - GDS (ECO)
     - +35.5 at 1,000 MHz (sign-off +44.6)
     - 0
     - +5.7 (sign-off +4.8)
     - 9 edges at the ECO's global route, as in release 1.1's, none over the full capacity
     - 0
     - 20,369 (20,280, 2.0 for the new term, 87.3 for the spares and their ties)
     - ``eco.rst``
   * - Run E2: the metal ECO of release 1.3, 18 spare gates connected on release 1.2's routed database
     - GDS (metal ECO)
     - +35.5 at 1,000 MHz
     - 0
     - +5.7
     - as release 1.2's; the 45 changed nets only were routed
     - 0
     - 20,369, as release 1.2's
     - ``metal.rst``
   * - Run N1: release 1.4, a new run from the mended RTL with the spare stage
     - GDS (spares)
     - +31.0 at 1,000 MHz
     - 0
     - +6.3
     - not kept
     - 0
     - 
     - ``release_1_4.rst``
   * - Run N3: release 1.4 with REVISION 0x0104 and the stitch mended (N2 ended a chain on a synchronizer)
     - GDS (spares)
     - +29.6 at 1,000 MHz
     - 0
     - +7.0
     - 7 edges, none over the full capacity
     - 0
     - 20,378 before the spares
     - ``release_1_4.rst``
