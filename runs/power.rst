Idle power, IR maps and hand-off views
======================================

The requirements set two targets that the sign-off command does not measure in our terms: standard-cell
idle power at most 15% of the standard-cell power under the sustained workload, and a static drop of at
most 3% of 0.7 V per rail at 1.25 times the virus power, with each macro at 1.8 mW. We measure both with
our own targets, and the same make include builds the hand-off views.

===================  ==========================================================  ===========================
Target               What it does                                                Bad input
===================  ==========================================================  ===========================
``power-ratio``      Activity of ``+test=idle`` and ``+test=workload`` on the    the workload's figures
                     routed netlist, standard-cell power of each at TT on the    given as the idle run's,
                     extracted layout, ratio against 15%                         and an activity file with
                                                                                 half the nets taken out
``ir-maps``          Activity of ``+test=virus``, every cell at 1.25 times its   a VDD file with one
                     own power and each macro at 2.25 mW, static drop per rail   instance at 0.670 V, and
                     from the bump landings, voltage file and map per rail       one with a cut line
``handoff``          GDS, netlist, abstract LEF, Liberty at SS and FF, SPEF per  an empty fast view, and
                     corner, pin order and the SDC of each mode; since the       the functional SDC with
                     hand-off set was completed also the database and its DEF,   one port renamed; later
                     the IR maps and voltage files, the idle, workload and       also an empty database,
                     virus power reports and a manifest with checksums           a missing map, a voltage
                                                                                 file as a map, a report
                                                                                 without its macro line
                                                                                 and a wrong checksum
===================  ==========================================================  ===========================

Run
---

The run used the frozen copy of the first whole routed run in ``build/snap1`` (``7_eco.v`` SHA-256
``df6aba0dc6a4``, the same netlist as the final one of ``netlist_checks.rst``, ``7_eco.odb``
``983633b75f95``, ``bumps.txt`` ``2f9ec89e0224``), at commit 8b9a222 with these scripts in the
working tree. The make file that ran them included the Makefile, ``tools/power.mk``,
``scripts/power.mk`` and ``scripts/handoff.mk``::

   make power-ratio power-ratio-bad ir-maps ir-maps-bad handoff handoff-bad \
     BUILD=build/snap1 CHECK_DIR=build/nsim-power

The targets took 46 s, 13 s, 44 s, 4 s, 79 s and 3 s. Results are in ``build/snap1/power``,
``build/snap1/ir/virus`` and ``build/snap1/handoff``, and the simulator's runs in
``build/nsim-power/snap1``.

Method
------

- The testbench runs on ``7_eco.v`` in four states with the kit's cell models and the register file
  model, beside ``tests/power_window.sv``. A first run finds the start of the window, and a second run
  writes the SAIF activity of ``cgm_tb.dut`` from there until the window ends.
- The windows are 2,000 cycles from 500 cycles after the reset release (idle), 4,000 cycles from 300
  cycles after the first output (workload, the bench's own measuring window) and 4,000 cycles from 40
  cycles after the first output (virus, inside the bench's virus window, at 4 cells a cycle).
- The layout tool reads ``7_eco.odb`` with the TT libraries and the functional constraints, extracts
  the wires, and puts each net's toggle rate and duty onto the pin that drives it. A run fails when
  fewer than 95% of the block's 109,653 signal and clock nets get activity.
- Standard-cell power is the sum over every instance but the ten macros, whose Liberty energies are
  placeholders. The macros' Liberty power is printed and left out.
- For the drop, each landing feeds its rail through the 28 M9 straps under it (one source 0.4 um
  square a strap). M8 and M9 get ``set_layer_rc`` values of 8.4e-3 and 8.9e-3, which the tool holds as
  0.336 and 0.356 ohm a square. The drop is read from every instance's supply pin.

Results
-------

==========================================  ===============  ==========  ========
Figure                                      Measured         Limit       Verdict
==========================================  ===============  ==========  ========
Standard-cell power, idle (TT)              0.555 mW
Standard-cell power, workload (TT)          25.776 mW
Idle against workload                       2.15%            15%         pass
Standard-cell power, virus (TT)             46.03 mW
Power on the grid at 1.25 times the virus   80.04 mW
Static drop, VDD                            16.09 mV, 2.30%  21.0 mV     pass
Static drop, VSS                            17.77 mV, 2.54%  21.0 mV     pass
==========================================  ===============  ==========  ========

Every net of the block received activity in all three runs. From the grid's report::

   ir: cells 57.54 mW, 10 macros at 2.25 mW, total 80.04 mW (1.25 times the virus power)
   PASS VDD worst static drop 16.09 mV (2.30%) at clkbuf_leaf_4__024402_, limit 21.00 mV (3%), 587434 instances
   PASS VSS worst static drop 17.77 mV (2.54%) at _122099_, limit 21.00 mV (3%), 587434 instances

The worst VDD drop sits at (9.5, 204.4) um and the worst VSS drop at (14.7, 23.2) um, both in the strip
west of the macro column, as in the sign-off run. The maps are ``doc/ir_vdd.png`` and
``doc/ir_vss.png``, drawn by ``scripts/ir_map.py``.

Idle power is mostly the clock root and leakage. In the idle window 78 clock nets toggle, against 1,370
in the workload, because the clock gates hold every unit's tree off without traffic.

Bad cases
---------

=====================================================  ====================================================
Bad input                                              Result
=====================================================  ====================================================
Workload figures given as idle                         ``FAIL idle power is 100.00% of the workload's``
Workload activity with every other net taken out       the power run stops at 50.00% of the nets
VDD voltages with one instance at 0.670 V              ``FAIL VDD worst static drop 30.00 mV (4.29%)``
VDD voltages with line 3 cut short                     ``FAIL ... cut.csv:3: unparsed line``
Hand-off with an empty ``cgm_ff.lib``                  ``FAIL  hand-off file cgm_ff.lib missing or empty``
Functional SDC with ``fam0_tready`` renamed            read-back stops, 3 constraints match nothing
=====================================================  ====================================================

The bad cases added with the database, the maps, the power reports and the manifest are listed in
Chabahar-CGM integration notes, Hand-off views, and ran in the whole runs of ``signoff.rst`` from R3 on.

Hand-off views
--------------

Each corner's Liberty view is written in a session of its own from the functional constraints without
the ``set_driving_cell`` lines. The clock-to-output of ``fam0_tvalid`` is 435 ps at SS and 248 ps at FF
for the smallest load and slew. The SDC of each mode is written after the wires and constraints are read
with the tree built, then read back in a new session, which must time the layout the same way.

=========  ================  ===============  ========
Mode       Setup at SS (ps)  Hold at FF (ps)  Clocks
=========  ================  ===============  ========
func       39.2              5.7              3
shift      803.4             5.7              3
mbist      39.2              5.7              3
=========  ================  ===============  ========

The stage report of the routed run gives 6.6 ps of hold in func, because it reads the constraints
before the wires and so picks another reference pin for the port delays.

Open points
-----------

- Unknown nets: 22,872 nets (idle), 12,314 (workload) and 12,712 (virus) stay unknown through the
  window. They belong to registers without a reset that are not written in the run, such as unused
  output FIFO entries of a family. They count as read and carry no toggles.
- Every figure is at TT only, and the macro power of 1.8 mW is the specification's estimate, so the
  drop is an estimate too.
- The drop has no bump or package resistance, and dynamic drop was not analyzed.
- In the Liberty sessions, without the driving cell, the worst hold reads -20.4 ps at SS and -11.5 ps at
  FF. At FF it is ``scan_in[4]`` into a scan flop's SI through one hold buffer, with the input's ideal
  edge in place of the driver's. These are not sign-off figures, but the views' hold arcs on the scan
  inputs ask for that much delay from the parent.
- The SPEF of both corners is the same extraction, because the kit has one set of extraction rules.

Release run R1
--------------

The same targets ran inside ``make signoff`` in release run R1 (``signoff.rst``), at commit ``dd8ba02``,
on the layout with port buffers and the dense strap band over the ingest channel. All passed, and every
bad case was rejected.

==========================================  ===============  ==========  ========
Figure                                      Measured         Limit       Verdict
==========================================  ===============  ==========  ========
Standard-cell power, idle (TT)              0.560 mW
Standard-cell power, workload (TT)          25.727 mW
Idle against workload                       2.18%            15%         pass
Static drop, VDD, 1.25 times the virus      14.10 mV, 2.01%  21.0 mV     pass
Static drop, VSS, 1.25 times the virus      14.56 mV, 2.08%  21.0 mV     pass
Hand-off SS view, worst hold (no driver)    -15.0 ps
Hand-off FF view, worst hold (no driver)    -1.9 ps
==========================================  ===============  ==========  ========

The maps in ``doc/ir_vdd.png`` and ``doc/ir_vss.png`` were those of R1 until the IR hot-spot run
replaced them (``ir_hotspots.rst``). In R1 the worst VDD point is ``clkbuf_0__024402_`` in the
north-west corner, above the last bump row, and the worst VSS point ``clkbuf_leaf_1__024375_``; the hot
spots beside each macro in the ingest channel, seen on the first routed run, are gone. The written mode
SDCs read back with the same setup and hold (func 34.5 ps and 7.4 ps). The worst hold of the SS view is
on ``scan_in[8]`` into the first flop of its chain; with the specification's driving cell the same path
has +35.4 ps at SS.
