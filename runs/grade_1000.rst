=====================
The 1,000 MHz grade
=====================

The faster bin of the chip runs ``clk_core`` at 1,000 MHz on the same footprint as release 1.0: outline, pins, bumps and macros stay, and only the cells, their drive and Vt, and their places may change. Sign-off then runs configuration ``cgm`` at 900 MHz and ``cgm_1000`` at 1,000 MHz on one GDS. These notes record where the 1,000 MHz paths stood on the released layout, what closed them and what each class of path gives after the change.

Constraints
===========

``flow/sdc/cgm.sdc`` takes the grade from the mode's file (``set grade 900`` in ``cgm_func.sdc``, ``set grade 1000`` in ``cgm_1000_func.sdc``, and so on), or, read alone by synthesis and the layout flow, from ``FLOW_GRADE``. At 1,000 MHz the period is 1,000 ps in ``func`` and ``mbist``, the cell and row-index inputs have 400 ps, their ready and credit outputs and the family outputs 500 ps, ``famN_tready`` 500 ps, and the crossing bounds are 1,000 ps. ``shift`` stays at 100 MHz, and the uncertainty (33 ps setup, 8 ps hold) and the 5% derates stay.

Classes of path
===============

``flow/scripts/path_classes.tcl`` times a stage's database at SS in the layout tool, with the wire estimate at placement and the tool's own extraction after routing, and reports the worst end of each class:

* lane loop: from a lane's registers and cell-queue macros back to them;
* row merge loop: the same over the row merge and the row-index macros;
* threshold: into ``u_row_seq.threshold_q``, the subtract of the job start;
* macro read: from any macro's read data;
* input ports other than ``famN_tready``, output ports, and ``famN_tready``;
* all: the worst end of the block.

Before any change
-----------------

The released layout (the ``7_eco`` database of release run R6, which equals R5's) against the constraints of each grade, mode ``func``:

=================  ==========  ===========  ==========  ===========
Class              Placed 900  Placed 1000  Final 900   Final 1000
=================  ==========  ===========  ==========  ===========
Lane loop          +61.7       -49.3        +45.8       -65.2
Row merge loop     +76.0       -35.0        +43.5       -67.5
Threshold          +64.5       -46.5        +43.5       -67.5
Macro read         +62.4       -48.6        +77.4       -33.6
Input ports        +177.3      +121.8       +173.3      +107.3
Output ports       +100.7      +44.7        +95.9       +39.9
``famN_tready``    +154.6      +98.6        +55.8       -0.2
All                +51.7       -59.3        +43.5       -67.5
=================  ==========  ===========  ==========  ===========

Slacks are in ps. At placement the block's worst end at 1,000 MHz was a 32-bit job counter (``u_row_seq.g_counter[3].counter_q``), at -59.3 ps. On the final layout it was the threshold subtract (``copy_ctime[0]`` to ``threshold_q[0][16]``), then the row merge loop into the row-index read address and the lane loop into the matrix (``nonzero_q`` to ``order``). The released flow had repaired these paths only to the 900 MHz target, so every class with under 111 ps at 900 MHz missed at 1,000 MHz by about as much as its slack fell short, as the plan's budget said.

Cell choice
===========

Each missing path was a chain of cells sized and given a Vt for 1,111 ps. No path needed a new stage or another structure at placement: the released netlist, placed and routed by the unchanged flow against the 1,000 MHz constraints, already met every class. Synthesis against the 1,000 MHz constraints then mapped the same RTL with faster cells on these paths, and the flow's repair kept the margin through routing:

=================  ===================  =============  ===================  =============
Class              Released netlist,    Final          Synthesis and        Final
                   placed at 1000                      layout at 1000
=================  ===================  =============  ===================  =============
Lane loop          +54.8                +27.3          +52.8                +43.8
Row merge loop     +61.9                +42.2          +67.5                +52.2
Threshold          +54.8                +22.5          +72.8                +35.5
Macro read         +56.9                +63.0          +52.8                +69.4
Input ports        +152.3               +106.8         +141.8               +95.0
Output ports       +84.1                +90.6          +47.4                +80.1
``famN_tready``    +100.8               +27.4          +102.8               +60.4
All                +54.8                +22.5          +47.4                +35.5
=================  ===================  =============  ===================  =============

The same final layouts at 900 MHz give +83.4 ps (released netlist) and +116.4 ps (synthesis at 1,000 MHz) as their worst end, both on ``famN_tready``. The layout with synthesis at 1,000 MHz holds 109,432 cells against 107,251 (+2.0%), starts its floorplan at 53.3% utilization against 53.1%, and has 6.3% SLVT cells against 3.4% (limit 28%). Hold at FF stays at +5.7 ps in the flow's report, after the ECO stage's margin of 5 ps. The RTL, the read choice, the matrix update and the row order are unchanged, and no stage or exception was added.

Sign-off trials of the 1,000 MHz layout
========================================

Trial T2 is the layout of synthesis and the flow at 1,000 MHz (the second layout above), built from the working tree before commit ``183efcb`` with ``FLOW_GRADE=1000``. ``make eco FLOW_GRADE=1000`` at ``c43083d``, in a clean clone, gave a synthesized netlist, final DEF and final netlist byte-equal to T2's. On it we ran parts of the sign-off command's configuration ``cgm_1000`` and the own checks at their grades. No whole sign-off of either configuration has run on it.

===============================================  ====================================  ==========================
Check                                            Result on T2                          Release 1.0 (R7, 900 MHz)
===============================================  ====================================  ==========================
``cgm_1000`` setup, worst mode, SS               +44.6 ps at 1,000 ps                  +53.2 ps at 1,111 ps
``cgm_1000`` hold, worst mode, FF                +4.8 ps                               +6.6 ps
``cgm_1000`` electrical                          pass, 19 of 19                        pass
``cgm_1000`` power, virus at TT                  74.74 mW (22.0 mW of it macros)       66.22 mW
``cgm_1000`` IR drop at the virus power          1.18% VDD, 1.10% VSS (limit 2.4%)     0.98%, 0.96%
IR at 1.25 times, 2.0 mW a macro (own)           1.62% VDD, 1.50% VSS (limit 3%)       1.45%, 1.30% at 1.8 mW
Idle ratio at 1,000 MHz and at 900 MHz (own)     2.34% and 2.41% (limit 15%)           2.02% at 900 MHz
SLVT share (own)                                 6.3% (limit 28%)                      3.4%
Scan shift, four-state reset, MBIST at 1.0 ns    pass                                  pass at 1.111 ns
Hand-off at 1,000 MHz, and its bad cases         24 files, every bad case rejected     21 files
===============================================  ====================================  ==========================

T2's layout picture was replaced by that of R10 (Layout, below), which is the same layout.

The setup, hold and electrical figures come from ``signoff run signoff/cgm_1000.toml --only slack,electrical``, and the power and IR figures from ``--only power,ir``, both on T2's build. The own figures come from ``make power-ratio``, ``make ir-maps``, ``make netlist-checks``, ``make handoff`` and ``make handoff-bad`` with ``CHECK_GRADE`` set, on the same build. The power rose 12.9% against the 11% the plan expected, and the drop at the virus power is as the plan expected.

Run R8
======

``make signoff FLOW_GRADE=1000 SIGNOFF_CONFIGS=cgm_1000 SIGNOFF_FLAGS=--record`` at ``c43083d``, from a clean clone with an empty HOME, 12:24 to 13:44 UTC on 2026-12-23 (the layout first, then 61.0 minutes of sign-off and own checks from 12:43, beside two CI runs). Its synthesized netlist, final DEF and final netlist are byte-equal to T2's. Verdict line::

   SIGNOFF PASS cgm_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote the 24 rows of ``cgm_1000`` in ``runs/signoff.csv`` (the record is not judged in a recording run): setup +44.6 ps, hold +4.77 ps, 74.74 mW, 91,798 synthesized cells, the workload at 3,994 cells per 1,000 cycles, the shared rows at 3,999 (3,985 in the first 4,000 cycles), latency 8. Its constraint audits took 40.0 (func), 36.7 (shift) and 40.9 (mbist) minutes.

Every own check passed but ``netlist-checks-bad`` at 1,000 MHz. Its scan case bypasses one flop of a chain by editing the netlist, and on this layout that flop reaches the next one's SI through a hold buffer, so the edit found no flop to change and the check stopped before its simulation. The edit now follows one buffer (``scripts/edit_netlist.py``, commit after ``7019226``). Run again on R8's build, ``make netlist-checks-bad CHECK_GRADE=1000`` rejected all its cases (one of 16 chains broken, an unknown ``fam0_tvalid``, a stuck macro bit, an SLVT-heavy netlist, bad pins); on R7's 900 MHz netlist the edited copy is byte-equal to before. The idle ratio passed at both clocks, the IR maps at 1.25 times at 1,000 MHz, and the hand-off of 24 files with its bad cases.

Run R9
======

``signoff run signoff/cgm.toml --record`` on the build of R8, in its clean clone with an empty HOME, 14:12 to 15:07 UTC on 2026-12-23 (55 minutes, alone on the machine). This is configuration ``cgm``, the 900 MHz limits and ``design.json``, on the layout closed at 1,000 MHz. Verdict line::

   SIGNOFF PASS cgm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote the 24 rows of ``cgm`` in ``runs/signoff.csv`` again (commit ``354f90c``), in place of release 1.0's: setup +115.8 ps at SS, hold +4.77 ps at FF, 67.32 mW, IR 1.06% on VDD and 0.99% on VSS, 91,798 synthesized cells, the workload at 3,991 cells per 1,000 cycles. Its build is byte-equal to what the tree builds at ``FLOW_GRADE=1000`` (Sign-off trials above), and the commits from ``c43083d`` to ``354f90c`` change no input of the layout: the Makefile's default grade, one own check's netlist edit, the record and documents.

Run R10 and release 1.1
=======================

``make signoff`` at ``354f90c``, from a clean clone with an empty HOME, 15:16 to 17:21 UTC on 2026-12-23 (125 minutes). It built the layout in 4 minutes, byte-equal to R8's, signed it off as ``cgm`` and then as ``cgm_1000``, and ran every own check at the grade that binds it::

   SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgm_1000: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: all passed

Each record compared 26 of 26 figures, and every figure but the RTL simulation time equals R9's (``cgm``) and R8's (``cgm_1000``). The run record, with the time of each check group, is in ``signoff.rst`` (Release 1.1). The release checks of both configurations followed on R10's build, one after the other, and both passed with the release bars (``cgm`` in 65.6 minutes, ``cgm_1000`` in 63.0). Release 1.1 is declared on them.

Both grades, before and after
=============================

Worst end of each class on the final layout, mode ``func`` at SS in the layout tool (``flow/scripts/path_classes.tcl`` with each grade's ``func`` constraints; for release 1.1 run on R8's database after R9). Release 1.0 is the ``7_eco`` database of R6 (equal to R5's); release 1.1 is that of R8, which R10 rebuilt byte for byte:

=================  ===========  ===========  ===========  ===========
Class              1.0 at 900   1.0 at 1000  1.1 at 900   1.1 at 1000
=================  ===========  ===========  ===========  ===========
Lane loop          +45.8        -65.2        +154.8       +43.8
Row merge loop     +43.5        -67.5        +163.2       +52.2
Threshold          +43.5        -67.5        +146.5       +35.5
Macro read         +77.4        -33.6        +180.4       +69.4
Input ports        +173.3       +107.3       +161.0       +95.0
Output ports       +95.9        +39.9        +136.1       +80.1
``famN_tready``    +55.8        -0.2         +116.4       +60.4
All                +43.5        -67.5        +116.4       +35.5
=================  ===========  ===========  ===========  ===========

Slacks are in ps. From 1,000 to 900 MHz on one layout, the classes between registers and macros gain the 111 ps between the periods. The port classes gain 66 ps (inputs) and 56 ps (outputs and ``famN_tready``), since their external budgets, 40% and 50% of the period, grow by 45 and 55 ps as well. The sign-off command, with its own extraction and the 5% derates, gives the worst end of each configuration as +115.8 ps (``cgm``, R9) and +44.6 ps (``cgm_1000``, R8).

Power and drop at the virus workload, TT, with extracted parasitics:

======================================  ================  =================  ==================
Figure                                  1.0 at 900 (R7)   1.1 at 900 (R9)    1.1 at 1000 (R8)
======================================  ================  =================  ==================
Power, sign-off                         66.22 mW          67.32 mW           74.74 mW
of it, macros and their read-data nets  20.60 mW          20.68 mW           22.98 mW
Static drop, sign-off (limit 2.4%)      0.98% / 0.96%     1.06% / 0.99%      1.18% / 1.10%
Drop at 1.25 times (own, limit 3%)      1.45% / 1.30%     not run            1.62% / 1.50%
Idle ratio (own, limit 15%)             2.02%             2.41%              2.34%
======================================  ================  =================  ==================

Drops are VDD / VSS. The own drop at 1.25 times is taken at the grade that binds it, 1,000 MHz with 2.0 mW per macro, and not at 900 MHz on the 1.1 layout. The idle ratio of the 1.1 layout is measured at both clocks (``make power-ratio CHECK_GRADE=900`` and ``1000``, R8); it is higher at 900 MHz, where leakage weighs more.

Worst paths
===========

Setup at SS, ``cgm_1000``, mode ``func`` (``build/signoff/cgm_1000/timing/func/SS/setup.rpt`` of R10, equal to R8's), the worst end. It is the threshold subtract of the job start, a carry chain of full adders in LVT cells between SLVT and LVT logic:

::

   Startpoint: u_row_seq.copy_ctime[5]$_SDFFE_PP0P_
   Endpoint: u_row_seq.threshold_q[3][37]$_SDFFE_PP0P_
      Fanout       Cap      Slew     Delay      Time   Description
                         0.0330    0.0024    0.3387 ^ u_row_seq.copy_ctime[5]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_SL)
        7    9.4543    0.0656    0.0805    0.4192 ^ u_row_seq.copy_ctime[5]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
        8    8.6471    0.0793    0.0481    0.4673 v _095521_/Y (INVx1_ASAP7_75t_SL)
      ...
        1    1.8174    0.0674    0.0295    0.7870 v _130870_/CON (FAx1_ASAP7_75t_L)
        1    1.8315    0.0874    0.0480    0.8350 ^ _130871_/CON (FAx1_ASAP7_75t_L)
      ...
        1    1.1213    0.0162    0.0429    1.1819 ^ _130884_/Y (XNOR2x2_ASAP7_75t_L)
        1    0.5321    0.0169    0.0222    1.2041 ^ _147338_/Y (AO32x1_ASAP7_75t_SL)
                                           1.2042   data arrival time
      ...
                                 -0.0330    1.2563   clock uncertainty
                                 -0.0346    1.2488   library setup time
                                            0.0446   slack (MET)

Hold at FF, the worst end of every mode in both configurations (``timing/func/FF/hold.rpt`` of R10), is a scan link inside the row merge from one flop's QN to the next flop's SI:

::

   Startpoint: u_row_merge.g_run[1].prefetch_q[0]$_SDFFE_PP0P_
   Endpoint: u_row_merge.counts_q[109]$_SDFFE_PP0P_
                       0.0155    0.0025    0.1695 ^ u_row_merge.g_run[1].prefetch_q[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.3309    0.0167    0.0374    0.2069 v u_row_merge.g_run[1].prefetch_q[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0167    0.0001    0.2070 v u_row_merge.counts_q[109]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
      ...
                       0.0155    0.0019    0.2036 ^ u_row_merge.counts_q[109]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2116   clock uncertainty
                                 -0.0158    0.1959   clock reconvergence pessimism
                                  0.0063    0.2022   library hold time
                                            0.0048   slack (MET)

The hold uncertainty of 8 ps is inside that slack. The ECO stage keeps every hold end at 5 ps or more in the layout tool's own timing (+5.7 ps on this layout), and the sign-off command reads it 1 ps lower.

Layout
======

.. image:: ../doc/layout_1000.png
   :alt: Release 1.1 layout: the macro column, placement density from blue (empty) to red (full), pins by bus

``doc/layout_1000.png`` was drawn again from R10's final DEF with ``make layout-picture``, and came out byte-equal to the picture of T2 committed before. It keeps the macro column, the lane bands and the pins of release 1.0.

Still open
==========

* Hold at FF is +4.8 ps on scan links inside the block, against +6.6 ps on the layout of release 1.0. A chip's flat timing can read hold inside a block a few picoseconds worse than the block alone; it has not been run here.
* The placement of the lane matrices against their macros and the tree's skew between a loop's flops were not changed, since cell choice closed every class.
* The IR hot spots were analysed by kind of cell on the layout of release 1.0 (``ir_hotspots.rst``), and not again on this layout.
