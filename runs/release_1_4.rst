=========================
Release 1.4 layout runs
=========================

Release 1.4 mends five faults at the ports of release 1.3 in the RTL (Chabahar-CGM design review, R-01 to R-05) and the placement stage's check of unconstrained endpoints (R-06). The RTL change adds registers and a crossing, so it is a new layout run from ``rtl/`` and not an ECO. ``rtl/`` first took release 1.3's RTL, with both patch sets of ``eco/`` folded in (``f310b97``). ``tb/`` stays the locked bench, and its changes of releases 1.2 to 1.4 are applied as patches to copies under ``build/bench/src``. The flow is release 1.1's, from synthesis to the hold ECO (``7_eco``), and a new stage ``8_spares`` places release 1.2's spare clusters into the routed database, routes their tie nets and repeats the released hold repair. The ECO stages of releases 1.2 and 1.3 stay in the tree and run at ``3384923``.

All runs are ``make place cts route eco spares`` at 1,000 MHz in ``build/cgm`` with eight threads. Slacks are the layout tool's, at SS for setup and FF for hold, in mode func.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Run
     - Tree
     - Result
   * - N1
     - ``33181be``, REVISION still 0x0103
     - Every stage passed: setup +31.0 ps and hold +6.3 ps at ``8_spares``, 146 spare clusters routed with no router violation. The sign-off command's ``--only crossings,structure,rtl`` on this layout (X1) passed, the crossings with 12 of 12 items, among them the new DONE echo.
   * - N2
     - ``d6e6dd6``, REVISION 0x0104
     - The layout passed, but ``make check-floorplan`` failed: chain 15 ended on ``u_ring.g_cause_sync[2].u_sync.stage1``, a synchronizer's first stage.
   * - N3
     - ``a6c4e17``, the stitch mended
     - Every stage and ``make check-floorplan`` passed. This is the layout of the recording run.

Chain end on a synchronizer
===========================

The stitch cuts each clock domain's serpentine order into chains and, when a chain would end on a synchronizer's first stage, moved that flop one place up and tried again. The ring's status synchronizers lost their reset in release 1.4, so their first stages now sit side by side in the ring's chain. With two first stages at the end, the second swap undid the first, and the chain ended on one of them (N2). The stitch now moves the last flop that is not a first stage to the end. N3's chain 15 runs from ``u_ring.ring_out_data_q[8]`` to ``u_ring.cfg_max_versions[45]``, 651 flops.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (release 1.1's run, rebuilt by R14)
     - Release 1.4 (N3)
   * - Synthesis cells and flops
     - 91,798 and 23,604
     - 92,882 and 23,610
   * - Cell area after synthesis
     - 15,702.3 um2
     - 15,731.2 um2
   * - Setup at placement, tree, global route, route
     - +47.4, +16.5, -9.2, +35.5 ps
     - +44.0, +9.4, -36.3, +29.6 ps
   * - Setup at the final stage
     - +35.5 ps
     - +29.6 ps
   * - Hold at FF at the final stage
     - +5.7 ps
     - +7.0 ps
   * - Tree buffers
     - 1,581
     - 1,587
   * - Global route overflow
     - 19 edges, none over the full capacity
     - 7 edges, none over the full capacity
   * - Router violations after detailed routing
     - 0
     - 0
   * - Hold buffers of the ECO stage
     - 0
     - 11
   * - Spare cells
     - 876 gates and 146 ties (release 1.2's ECO), 18 gates used by release 1.3
     - 876 gates and 146 ties, none used

The worst path at 1,000 MHz is in the lane loop, as in release 1.1. The six new flops (the commit check's four stages and the DONE echo's two) and the ring's changes run at 100 MHz or off the loops. The global route of N3 missed setup by 36.3 ps before its repair, against 9.2 ps in release 1.1's run. The repair on global routes recovered it, and the route stage ends at +29.6 ps. Release 1.3's resolver class (+93.4 ps through the metal ECO's term) does not apply, because the expiry term is now synthesized with the rest of the resolver.

Checks on N3
============

On N3's build we ran ``make check-floorplan check-floorplan-bad outline-bad eco-sdc-bad port-buffers port-buffers-bad unconstrained-bad`` and ``make netlist-checks netlist-checks-bad extra-bench fault-bench-bad equiv-place``. All passed, and every bad case was rejected: the scan shift through 16 chains, the four-state reset check on the synthesized and placed netlists, MBIST through the TAP on the placed netlist, the SLVT share (7.3%), the pin order, the row-merge flush bench, the five bench bad cases and the proof of the placed netlist against the RTL.

Before the recording run we also ran the power ratio, the IR maps and the hand-off on N3's build, which passed. Recording run R15 then rebuilt the same layout byte for byte and ran every check of the sign-off command and every own check on it (``signoff.rst``, Release 1.4).
