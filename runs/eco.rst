=====================================
Release 1.2: the covered-delete ECO
=====================================

Release 1.2 drops covered delete markers in minor compactions (Chabahar-CGM specification, Resolver, rule 5). The change was made on the routed database of release 1.1, so that its placement, clock tree and timing stay as released, and spare cells were added in the same pass. This record covers the ECO stage, its checks and its figures before and after.

Runs
====

* **E1**: ``make patch`` in a rebuild of release 1.1 whose ``7_eco`` database, DEF and netlist are byte-equal to release run R10's (``eco/release_1.1.sha256``), with the scripts of commit ``0243b7a``.
* **F1** and **P1**: on E1's layout, ``signoff run signoff/cgm_eco_1000.toml --only frozen`` and ``--only equiv,rtl,structure,size,slack,clocks,electrical,placement,routing``.
* **K1**: ``make path-classes`` on E1's build, the ``7_eco`` and ``8_patch`` databases at both grades.
* **O1** and **O2**: the own checks of ``make signoff`` on E1's layout at 1,000 MHz, the idle ratio at both clocks, with the patched bench. O2 repeated the power, IR and hand-off checks of O1 after the fix below, at commit ``7be9342``.
* **Q2**: a timing session of the layout tool on E1's ``7_eco`` and ``8_patch`` databases, each with its extracted wires and the hand-off view's functional constraints at FF, that reported the hold path from ``scan_in[5]`` with capacitance and slew, the mean ``clk_core`` arrival and the reference register of the port budgets. Its scripts stayed outside the repository.

The cover nets
==============

The patch reuses what the resolver already computes. ``put_kept`` ANDs the put's liveness with the inverted family, column and cell covers and the version limit, so each cover, or its complement, is a net in the fan-in of ``s2_kept``. ``scripts/eco_covers.py`` finds them. It simulates every gate of that cone with its Liberty function on 6,000 biased random register values, with each state timestamp equal to, one step off in one byte from, or unrelated to the entry's timestamp, and matches each net against the RTL's expression of each cover. The search fails if a cover or a register is missing, and it fails on release 1.1's netlist with family 0's cell-cover OR turned into an AND (``make eco-covers-bad``). Equivalence of the final netlist with the patched RTL and its synthesis proves the result (P1).

In E1 the search found:

======  ==============================  ==============================  ==============================
Family  Family cover                    Column cover                    Cell cover
======  ==============================  ==============================  ==============================
0       inverted, OA21 ``remap12913``   inverted, OR4 ``_141627_``      inverted, OR2 ``remap10426``
1       true, OA21 ``remap12608``       true, OAI21 ``remap12923``      inverted, OR5 ``_141854_``
2       inverted, OR4 ``_145998_``      inverted, AO21 ``remap12911``   inverted, OR5 ``_136104_``
3       inverted, OR2 ``remap12578``    inverted, OR2 ``remap10506``    inverted, OR5 ``_147429_``
======  ==============================  ==============================  ==============================

Each ``s2_kept`` takes the keep-delete register through pin A of one NAND2, whose other input is the inverted ``put_kept``. That pin now takes the NAND of the kept delete and the uncovered term. The uncovered term is one OA222 of the inverted covers with the type decode of the registered loads (``s1_family_load``, ``s1_column_load`` and ``s1_cell_load``, all QN outputs). That is five cells a family, and an inverter for each cover found only true, which were two in family 1: 22 cells in all, against about 1,500 for a copy of the patched synthesis's cone. The patched synthesis itself has 97,401 cells against release 1.1's 91,808, a spread that a one-gate change of the RTL gives after technology mapping, so it serves as the reference of the equivalence proof and is not laid out.

The ECO stage
=============

``flow/scripts/8_patch.tcl`` reads ``7_eco.odb`` after make has checked the database, DEF and netlist against release 1.1's checksums. It takes out the fill, adds the 22 cells at their NAND2, adds the spare clusters, and runs the legalizer with every other cell locked. It then routes the nets whose pins changed, extracts again, runs the released hold repair (5 ps at every end, against the hand-off constraints without the inputs' driving cell) and a setup repair that may only resize the new cells, and fills again.

Spare cells: a cluster every 14 um over the core, outside the macros and a 3 um margin round them, so no cell is more than 9.9 um from a cluster. Each cluster has a NAND2, a NOR2, an AOI21, an AO22, an INVx2 and a BUFx2, all inputs on a TIELO beside them, and ``dont_touch``. ASAP7 has no mux cell, so the AO22 with the cluster's inverter builds one. The mix has no flip-flop, because a spare register would need a clock leaf and a leaf added later changes the tree that the hold margin rests on. E1 placed 146 clusters: 876 spare gates and 146 tie cells, 0.93% of the block's 109,432 cells, in 87.3 um2. The new term takes 2.0 um2. The list with kind, name, cell and place is ``build/cgm/eco/spare_cells.csv`` and goes into the hand-off as ``cgm_spare_cells.csv``.

From E1's log::

    patch: before, setup worst 35.5 ps, total negative 0.0 ps at ss, hold worst 5.7 ps at ss and ff
    patch: 22 cells of the covered-delete term
    patch: 146 spare clusters, 876 spare cells and 146 tie cells at a pitch of 14.0 um
    patch: first, 196 nets to route again
    patch: routed, setup worst 35.5 ps, total negative 0.0 ps at ss, hold worst 5.7 ps at ss and ff
    patch: no repair after routing
    patch: after, setup worst 35.5 ps, total negative 0.0 ps at ss, hold worst 5.7 ps at ss and ff

The incremental global route reported 9 congested edges, the same count as release 1.1's repaired route and none over the full capacity, and the detailed router finished with 0 violations after its second pass. Beside the 196 nets whose pins changed, it rewired 16 neighbouring nets with unchanged pins, none of them a clock net. Neither repair had an end to mend. To see them act after the ECO route, we ran the stage once from a copy of the scripts outside the repository with the hold margin raised to 6 ps and the new cells' setup margin to 300 ps (probe Q1). The hold repair put a buffer ahead of the two ends under 6 ps (``u_row_merge.counts_q[109]`` at 5.7 ps and the first flop of chain 5 at 5.8 ps), the setup repair tried the larger sizes of the five new cells under 300 ps and kept one (``eco_delete_1_column_cover_n``, INVx1 to INVx2, 262.1 to 264.1 ps), six nets were routed again, and hold ended at 6.0 ps with setup unchanged. The stage runs in about a minute.

Before and after
================

Frozen figures against release 1.1's DEF (F1): ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``placement`` pass with no change and no excepted name. The check counts 1,044 cells added (22, 876 and 146), 0 removed, 0 resized, 0 moved and 212 nets rerouted. ``make clock-wiring`` compares the wiring of every net marked as clock in the two DEFs: all 1,767 kept their wiring, so the router touched no clock trunk. Its bad case, the same DEF with one point of one clock net moved by one M2 pitch, fails.

Worst end of each class, mode ``func`` at SS in the layout tool (K1), in ps. The resolver class takes every path into a resolver register, and the ECO class every path through the new cells:

=================  ==========  ==========  ===========  ===========
Class              1.1 at 900  1.2 at 900  1.1 at 1000  1.2 at 1000
=================  ==========  ==========  ===========  ===========
Lane loop          +154.8      +154.8      +43.8        +43.8
Row merge loop     +163.2      +163.2      +52.2        +52.2
Threshold          +146.5      +146.5      +35.5        +35.5
Resolver           +217.3      +217.3      +106.3       +106.3
ECO cells                      +373.1                   +262.1
Macro read         +180.4      +180.4      +69.4        +69.4
Input ports        +161.0      +161.0      +95.0        +95.0
Output ports       +136.1      +136.1      +80.1        +80.1
``famN_tready``    +116.4      +116.4      +60.4        +60.4
All                +116.4      +116.4      +35.5        +35.5
=================  ==========  ==========  ===========  ===========

The worst path through the new cells runs from family 1's entry timestamp through the column compare (K1, 1,000 MHz)::

     4    4.4   50.0   33.9  875.3 v remap12923/Y (OAI21x1_ASAP7_75t_R)
     1    0.6   23.7   22.3  897.6 ^ eco_delete_1_column_cover_n/Y (INVx1_ASAP7_75t_R)
     1    1.1   22.4   53.7  951.4 ^ eco_delete_1_uncovered/Y (OA222x2_ASAP7_75t_R)
     1    0.9   16.3   16.1  967.5 v eco_delete_1_kept_n/Y (NAND2x1_ASAP7_75t_R)
     1    0.7   22.8   19.9  987.4 ^ _152952_/Y (NAND2x1_ASAP7_75t_R)
                             987.5   data arrival time
                             262.1   slack (MET)

Sign-off on E1's layout at 1,000 MHz (P1) gives setup +44.6 ps at SS and hold +4.77 ps at FF (``u_row_merge.g_run[1].prefetch_q[0]`` to a scan input of ``counts_q``), both equal to release 1.1's ``cgm_1000`` in R10. Equivalence with the patched synthesis, the RTL check against the patched RTL, structure, size, placement, routing, electrical and clocks passed.

The hand-off views of O2, written without the inputs' driving cell, read hold +21.1 ps in the SS view and +5.2 ps in the FF view. Release 1.1's FF view read +5.7 ps (R10), and the same script on both databases here gives +5.65 ps at ``u_row_merge.counts_q[109]`` before and +5.15 ps after, now at the first flop of scan chain 5 behind ``scan_in[5]``. Probe Q2 traced it. In both databases the path is the same two inverters, with the same capacitance, slew and delay on every pin to 0.01 ps, and the capture clock arrives at 187.03 ps. Only the start moved: the input's budget counts from the register nearest the mean clock arrival, whose early arrival was 168.77 ps on release 1.1 and is 167.47 ps on the ECO's layout. The mean itself moved by 0.002 ps (182.101 to 182.103 ps), because 168 of the 1,583 nets whose names mark them as clock nets (``clk`` or ``cts`` in the name) gained extracted capacitance from new wires routed beside them (their own wiring is unchanged), and that was enough for another register to be the nearest. So the 0.5 ps is the port budget's reference and not the path, and a top that times the port against its own clock sees the path as before:

::

   release 1.1   168.77  clock network delay (propagated)   ... 208.30 data arrival   6.46 slack (MET)
   release 1.2   167.47  clock network delay (propagated)   ... 207.00 data arrival   5.15 slack (MET)
   mean clk_core arrival 182.1011 and 182.1029 ps; reference register changed

The worst FF-view hold, +5.15 ps, stays above the 5 ps that the ECO keeps, and sign-off, with the driving cell, reads +4.77 ps at FF inside the block as before.

Power and drop (O2): the idle ratio is 2.41% at 900 MHz and 2.34% at 1,000 MHz, with idle standard-cell power of 0.631 mW and 0.682 mW, and the static drop at 1.25 times the virus power is 1.62% on VDD and 1.50% on VSS, all as in release 1.1 (R10). The same power run on release 1.1's database gave 0.631 mW idle and 26.233 mW under the workload at 900 MHz, against 0.631 mW and 26.234 mW here, so the spares' leakage is below the report's last digit. Every own check of ``make signoff`` passed on E1's layout with its bad case rejected, the scan shift through all 16 chains (23,604 flops) included.

One report was wrong at first. In O1 the power run printed ``111185 of 111185 nets read`` and ``168 names not found``, with ``not in the layout: eco_delete_0_keep_out`` among them: the activity came from the ECO's netlist, but the power, IR and hand-off scripts read ``7_eco.odb`` by name, so they measured release 1.1's layout and would have handed off its views. They now read the database that make names (``FINAL_ODB``). In O2 all 111,353 nets were read and no name was missing.

Open
====

* The record of both configurations was written by R11, and R12, ``make signoff`` from a clean clone at ``3a507fc``, compared 26 of 26 figures of each with it and gave the ECO's database, DEF and netlist byte-equal to R11's; the release checks of both configurations ran on R12's build (``signoff.rst``, Release 1.2). Nothing of the ECO's sign-off is open.
* The repairs after the ECO route had nothing to mend; only probe Q1, with raised margins, showed them acting.
* Seed 4's mutant 27 is proved equivalent only when the mutant check has the machine to itself (``bench.rst``, Release 1.2 bench patch).
