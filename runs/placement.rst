==============
Placement runs
==============

These notes record the placement of ``cgm`` at FANIN 6 (89,898 synthesized cells): the scan swap, global placement, the scan chains, placement repair and the placed timing in each mode at the slow corner (SS, 0.63 V, 100 C). The stage is ``make place``, which writes ``build/cgm/3_place.odb``, ``build/cgm/3_place.def``, the placed netlist ``build/cgm/3_place.v`` and one timing report per mode in ``build/cgm/reports``. The layout tool ran it on eight threads.

Scan
====

After the floorplan every ``DFFHQN`` flop clocked by ``clk_core`` or ``ring_clk`` (23,604 flops) becomes the ``SDFH`` flop of the same drive and Vt, as a new instance of the same name on the same nets. SE joins ``scan_en``, and SI loops to the flop's own QN until the chains are stitched. The reset synchronizers' ``DFFASRHQNx1`` flops and the TAP's flops on ``tck`` keep their plain cells and stay off the chains.

After global placement the chains are stitched by location. Each domain's flops are ordered along a serpentine over 5.4 um strips, and the order is cut into chains of equal length:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 14
     - ``clk_core``
     - 1,530 to 1,531
     - ``scan_in[0]`` to ``[14]``
   * - 15
     - ``ring_clk``
     - 651
     - ``scan_in[15]``, ``scan_out[15]``

The ring's chain takes port 15 because the flow constraints time ``scan_in[15]`` and ``scan_out[15]`` on ``ring_clk``. A chain never ends on a synchronizer's first stage: such a flop trades places with the one before it. The netlist drives ``scan_out`` from constants, so the stitch removes those drivers and puts a buffer beside each chain's last flop to drive its port. Placement repair builds the buffer tree of ``scan_en`` (1,397 buffers and inverters in 18 levels to 23,786 pins, at most 46 loads a net).

Placement
=========

Global placement is timing driven at a target density of 0.62, with one site of padding each side of every cell. After the stitch, ``repair_design`` fixes slew and load with a 10% margin, and ``repair_timing`` repairs setup with both the SS and FF corners loaded. Detailed placement and ``improve_placement`` follow. The stage stops on a constraint that matches nothing, an illegal macro, an unconnected supply pin, a broken supply net or an unconstrained endpoint.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Instances after placement, with taps and macros
     - 102,433
   * - Instance area after repair, macros and taps included (um2)
     - 19,135
   * - Utilization after repair
     - 55%
   * - Wire length after improve_placement, half perimeter (um)
     - 575,001

Timing
======

Timing is taken with the flow constraints of each mode (scan flops, clock gates, 5% derates and 33 ps of setup uncertainty in), ideal clocks and wire estimates from the placement. The target is a worst slack no worse than -55 ps, 5% of the 1,111 ps period.

.. list-table::
   :header-rows: 1
   :widths: 12 17 17 27 27

   * - Mode
     - Worst slack (ps)
     - Negative total (ps)
     - Lane select loop (ps)
     - Row merge loop (ps)
   * - ``func``
     - 56.0
     - 0.0
     - 56.0
     - 82.8
   * - ``shift``
     - 810.4
     - 0.0
     - 8945.0
     - 8971.8
   * - ``mbist``
     - 56.0
     - 0.0
     - 56.0
     - 82.8

The worst path in ``func`` and ``mbist`` is the lane's select loop (Chabahar-CGM design review, DR-11), in the precedence update of lane 1:

.. code-block:: text

   timing: 3_place func at ss: worst slack 56.0 ps, total negative 0.0 ps, lane loop 56.0 ps, row merge loop 82.8 ps

   Startpoint: g_family[1].u_lane.g_entry[5].nonzero_q[1]$_SDFFE_PP0P_
   Endpoint: g_family[1].u_lane.order[12]$_SDFFE_PP0P_
                                980.0   data arrival time
                                 56.0   slack (MET)

The row merge loop's worst path runs from ``u_row_merge.g_run[5].head_q[35]$_SDFFE_PP0P_`` to ``u_row_merge.rowdel_q[30]$_SDFFE_PP0P_``, with 82.8 ps of slack. In ``shift`` the core clock runs at 10 ns and the worst path is the MBIST status crossing from ``u_mbist.fail[4]$_SDFFE_PP0P_`` to ``u_tap.dr_shift[1]$_DFFE_PN0P_``, bounded at 1,111 ps, with 810.4 ps of slack.

The flow reads ``flow/sdc/cgm.sdc`` without a mode. It then times the functional period with ``scan_en`` and ``test_mode`` free, and takes the hold budgets of the ports from the shift mode (0 ps at every input), the tightest of the three, so that hold repair after the tree covers every mode. ``scan_en`` stays free so that shift paths are repaired too, but its setup at 1,111 ps is no path of any mode, so the flow alone sets it false.

Checks
======

``make check-floorplan`` holds the placed DEF and the flow settings to the floorplan and scan targets. On this placement every item passed:

.. code-block:: text

   PASS cell views             102433 components, all with LEF views
   PASS utilization            53.4% at the floorplan, band 50% to 56% (core 152.12 x 228.15 um)
   PASS macro count            10 macros, pairs lane0 lane1 lane2 lane3 row
   PASS macro orientation      A halves face west and B halves east, all on a vertical edge
   PASS macro pairs            5 pairs back to back
   PASS column order           one column, north to south lane0 lane1 row lane2 lane3
   PASS macro halos            0 cells inside a 2 um halo, 0 macros outside the core
   PASS narrow channels        every channel under 10 um is blocked
   PASS pins placed            0 of 1592 unplaced
   PASS pin sides              cell and row-index inputs west, family outputs east, clock, reset, ring, TAP and scan south
   PASS family order           east pin centres north to south: fam0 190.8, fam1 154.6, fam2 75.5, fam3 40.3
   PASS cell slots             each cin slot lies beside its lane's macros
   PASS clock pin              clk_core at x 77.15, south centre 77.14
   PASS pin layers             every signal pin on M7 or below
   PASS routing layers         pin_layers_horizontal M4 M6; pin_layers_vertical M5; signal_layers M2-M7; clock_layers M4-M7
   PASS scan chains            16 chains: 15 on clk_core of 1530 to 1531 flops, 1 on ring_clk of 651 to 651 flops
   floorplan check: 0 failed

``make check-floorplan-bad`` runs the same check on ``tests/cases/bad_floorplan.def``, a small DEF with ``fam0_tdata[0]`` on the west edge and a macro turned to R90, with settings that let signals reach M9. The check must fail there, and it does:

.. code-block:: text

   PASS cell views             4 components, all with LEF views
   FAIL utilization            13.4% at the floorplan, band 50% to 56% (core 54.00 x 77.84 um)
   FAIL macro count            2 macros, pairs lane0
   FAIL macro orientation      lane0 half 0 in R90
   FAIL macro pairs            not back to back: lane0
   FAIL column order           pairs missing
   PASS macro halos            0 cells inside a 2 um halo, 0 macros outside the core
   FAIL narrow channels        5.32 um north of the macro at (28.36, 40.00)
   PASS pins placed            0 of 3 unplaced
   FAIL pin sides              fam0_tdata[0] on the west edge
   FAIL family order           east pin centres north to south: fam0 50.0, fam1 none, fam2 none, fam3 none
   FAIL cell slots             slot 1 has no lane or no pins; slot 2 has no lane or no pins; slot 3 has no lane or no pins
   PASS clock pin              clk_core at x 30.00, south centre 30.00
   PASS pin layers             every signal pin on M7 or below
   FAIL routing layers         above M7: signal_layers in bad_settings.tcl
   FAIL scan chains            chain 0 has no end; chain 1 has no end; chain 2 has no end; chain 3 has no end; chain 4 has no end; chain 5 has no end
   floorplan check: 11 failed

Equivalence and early sign-off
==============================

``make equiv-place`` proves the placed netlist ``build/cgm/3_place.v``, with its scan chains, equal to the RTL. It runs the same job as ``make equiv`` with ``scan_en`` held at 0 and ``scan_out`` taken off both designs, in ``build/cgm/equiv-place``. The taps have no logic view and are left out of the netlist. On this placement the equivalence check exited 0 after 15 s and reported the designs equivalent, with ``scan_en`` held at 0 and the ten macros compared at their pins alone.

``make early`` runs ``signoff run signoff/cgm.toml --early build/cgm/3_place.def --out build/signoff-early`` and fails when the run fails. On this DEF it ended in SIGNOFF PARTIAL, as an early run always does, with every check that it runs passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  constrained  26 of 26 items passed, 201 s
   PASS  sdc          34 of 34 items passed, 203 s

Given a bad DEF (``make early EARLY_DEF=tests/cases/bad_floorplan.def``), the target stops with the run's SIGNOFF FAIL (placement, sdc, constrained and exceptions failed) and make exits with 2.

Run times
=========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Wall time
   * - ``make floorplan``
     - 6 s
   * - ``make place``
     - 42 s
   * - ``make equiv-place``
     - 18 s
   * - ``make early``
     - 3 min 25 s
   * - ``make check-floorplan``
     - 6 s
   * - ``make check-floorplan-bad``
     - under 1 s
   * - ``make ir-estimate``
     - 6 s
   * - ``make picture``
     - 5 s

Open and unchecked
==================

* Hold is not repaired here. It is repaired after the clock tree (``runs/first_pass.rst``).
* The timing uses ideal clocks and placement wire estimates.
* The chains are traced by the floorplan check, but no shift simulation has run on this netlist.
* The equivalence proof starts from reset with ``scan_en`` at 0, so it does not cover the chains themselves.
