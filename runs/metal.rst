========================================
Release 1.3: the metal ECO with spares
========================================

Release 1.3 drops, in a minor compaction, every delete marker below its family's TTL threshold, and maps ``REVISION`` at ring address 0x07 (Chabahar-CGM specification, Resolver, rule 5; Chabahar-CGM interface, Register map). Release 1.2 was taped out, so the change is made in metal only on release 1.2's routed database. Every cell, its place and the fill stay as released, and the logic comes from the spare cells that release 1.2 placed. This record covers the net search, the ECO stage, its checks and its figures before and after.

Runs
====

* **E2**: ``make metal`` on a build whose ``8_patch`` database, DEF and netlist match ``eco/release_1.2.sha256`` (release run R12's files), with the scripts of commit ``92a6dd2``.
* **F2** and **P2**: on E2's layout, ``signoff run signoff/cgm_metal_1000.toml --only frozen`` and ``--only frozen,equiv,rtl,structure,size,slack,clocks,electrical,placement,routing``, with the patched synthesis of ``make metal-synth``.
* **R13**: the recording run, ``make signoff SIGNOFF_FLAGS=--record`` at ``bfd730f`` from a clean clone with an empty HOME (``runs/signoff.rst``). Its ``9_metal`` database, DEF, netlist and spare list are byte-equal to E2's.
* **K2**: ``make path-classes CLASS_STAGES="8_patch 9_metal"`` on E2's build, at both grades.
* **G1**: ``make masks`` and ``make masks-bad`` on E2's GDS against release 1.2's.
* **Q3**: the stage run once more from a copy of the scripts outside the repository, with the hold margin raised from 5 to 6 ps, into a folder of its own.
* **L1** and **L2**: two stage runs with the detailed router's top layer lowered, from the same scripts with one setting changed (below).

The nets of the change
======================

``scripts/metal_nets.py`` reads release 1.2's netlist with the Liberty functions of its cells, as the cover search of release 1.2 does. For each resolver it simulates the fan-in cone of the put-live register on 6,000 vectors, with the entry's timestamp equal to, one step off in one byte from, or unrelated to the threshold, and a threshold of 0 in a tenth of them. A net counts as the expiry compare when it equals ``threshold != 0 && ts < threshold`` or its complement on every vector and depends only on the 96 timestamp and threshold bits. For the ring it simulates the cones of every ring register and takes the address bits' QN outputs by name. The search fails when a compare or a term is missing, and it fails on release 1.2's netlist with family 2's compare broken (``make metal-nets-bad``, the AO32 that ends it given another input).

======  ===============================  ============================  =====================================
Family  Expiry compare                   Keep-delete input (old D)     New term
======  ===============================  ============================  =====================================
0       ``!expired``, AO21 ``_141190_``  ``_079332_``                  NAND2 and inverter
1       ``!expired``, AO21 ``_131758_``  ``_083990_``                  NAND2 and inverter
2       ``!expired``, AO32 ``remap10542`` ``_081228_``                 NAND2 and inverter
3       ``expired``, OA331 ``_131764_``  ``_077023_``                  inverter on the old D, then NOR2
======  ===============================  ============================  =====================================

Family 3 carries only the true polarity, as design review M-02 found. Its term is the NOR2 of ``expired`` with the inverted old input, which is ``old && !expired`` as in the other families.

In the ring the search found ``!(A0 && A1)`` (``_028378_``), ``!A6 && !A7`` (``_032347_``) and the read strobe with the local reset, ``rst_local_n && access_read`` (``_073126_``). The decode of 0x07 takes these and the QN outputs of address bits 2 to 5 through three NOR2, three NAND2 and an inverter. Its result is ORed into read data bits 0, 1 and 8 by an AO22 each, both inputs of each AND pair tied together, at the D inputs of ``ring_out_data[0]``, ``[1]`` and ``[8]``. In every other cycle the term is 0 and the register takes its old input. At address 0x07 with a read strobe the old input is 0, because the address was unmapped.

The ECO stage
=============

``flow/scripts/9_metal.tcl`` reads ``8_patch.odb`` after make has checked its database, DEF and netlist against release 1.2's checksums. It takes, for each gate of the change, the nearest free spare of its kind to the centre of the cells on the nets it joins. A spare is free while its inputs sit on its cluster's tie net and its output drives nothing. The stage lifts the spare's ``dont_touch`` for the edit, moves the inputs that it uses from the tie net to their signals, leaves the others tied, gives the output a new net and moves the register's D pin to it. It then routes again only the nets whose pins changed, extracts, and checks hold at every end at SS and FF against the hand-off constraints. An end under 5 ps would take the nearest free spare buffer ahead of its pin. The stage creates, removes, resizes and moves no cell and leaves the fill in place.

From E2's log::

    metal: 876 spare cells in the start database
    metal: before, setup worst 35.5 ps, total negative 0.0 ps at ss, hold worst 5.7 ps at ff, 21.1 ps at ss
    metal: 18 spare cells in use
    metal: first, 45 nets to route: ...
    metal: routed, setup worst 35.5 ps, total negative 0.0 ps at ss, hold worst 5.7 ps at ff, 21.1 ps at ss
    metal: no hold end under 5.0 ps after routing
    metal: after, setup worst 35.5 ps, total negative 0.0 ps at ss, hold worst 5.7 ps at ff, 21.1 ps at ss
    metal: worst setup through the used spares 93.4 ps at ss, to g_family[0].u_resolver.s1_keep_delete$_DFF_P_/D
    metal: worst hold through the used spares 63.4 ps at ff, to g_family[3].u_resolver.s1_keep_delete$_DFF_P_/D
    metal: 18 spares used, 858 free

The stage's slacks are at 1,000 MHz. Each resolver's two spares stand 3.2 to 7.2 um from their target, in the clusters of column 7 beside the resolvers. The ring's ten stand 1.9 to 19.4 um from theirs, in five clusters, since each cluster has one spare of each kind. The 45 nets are the 18 nets that gained or lost a pin, the 18 new output nets and the 9 tie nets of the clusters used. The detailed router ended with 0 violations after its third pass, and the stage takes about five minutes on eight threads.

The repair had nothing to mend. In Q3, with the margin at 6 ps, it put the spare buffers ``spare_00_10_buf`` and ``spare_05_05_buf`` ahead of the two ends under it (``u_row_merge.counts_q[109]`` at 5.7 ps and ``g_family[2].u_lane.sel_valid_q`` at 5.8 ps), routed six nets again, and hold ended at 6.0 ps with setup unchanged.

Layers
======

The global router drew the changed nets' guides on M1 to M3 (``set_routing_layers -signal M2-M3``), below the clock layers M4 to M7. The detailed router left them where M2 and M3 are crowded: in the DEF, the wiring of 46, 46, 45, 30, 23, 12 and 4 nets differs from release 1.2's on M1 to M7, among them the old nets that lost a pin, which the router draws again from scratch, and the output nets of six spares, which reach M6, one of them M7. No clock net is among them. We tried to hold the router lower twice:

* **L1**: the detailed router's top layer at M3. It stopped at once with DRT-0073, because the macros' pins are on M4 and it finds no access to them without that layer.
* **L2**: the top layer at M4. The router then counted every older wire above M4 as a violation and began routing the block again (20,431 violations after nine passes). We stopped it.

The detailed router therefore keeps the whole signal stack, M2 to M7, as release 1.2's ECO did. The masks that change are those of G1 below.

Before and after
================

=========================  ===========  ===========  ===========  ===========
Class, worst setup at SS   900 MHz      900 MHz      1,000 MHz    1,000 MHz
                           before       after        before       after
=========================  ===========  ===========  ===========  ===========
Lane loop                  +154.8       +154.8       +43.8        +43.8
Row merge loop             +163.2       +163.2       +52.2        +52.2
Threshold                  +146.5       +146.5       +35.5        +35.5
Resolver                   +217.3       +204.4       +106.3       +93.4
Macro reads                +180.4       +180.4       +69.4        +69.4
Input ports                +161.0       +161.0       +95.0        +95.0
Output ports               +136.1       +136.1       +80.1        +80.1
``famN_tready``            +116.4       +116.4       +60.4        +60.4
Covered-delete cells       +373.1       +373.1       +262.1       +262.1
Used spares                             +204.4                    +93.4
All                        +116.4       +116.4       +35.5        +35.5
=========================  ===========  ===========  ===========  ===========

K2 times mode func with the layout tool's own extraction of each database. The resolver class now ends at a keep-delete register through the new term, 12.9 ps under the put-live path it had before, and it still passes through the expiry compare. From ``build/cgm/reports/9_metal_classes_1000.rpt``::

    Fanout    Cap   Slew  Delay   Time   Description
         2    6.2   59.1   47.9 1106.0 v _141190_/Y (AO21x1_ASAP7_75t_L)
         1    1.3   37.0   37.0 1143.0 ^ spare_07_11_nand2/Y (NAND2x1_ASAP7_75t_R)
         1    2.9   23.7   22.7 1165.7 v spare_07_11_inv/Y (INVx2_ASAP7_75t_R)
                    23.8    1.0 1166.7 v g_family[0].u_resolver.s1_keep_delete$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              93.4   slack (MET)

The ring's paths through its spares run on ``ring_clk`` at 100 MHz, and the worst of them, from ``ring_in_valid`` to ``ring_out_data[8]``, is the class's second path in the report. Hold at FF is +5.7 ps before and after in the stage's session, and every clock net keeps its wiring (``make clock-wiring``: 0 of 1,767 rewired).

The frozen check (F2) passes against release 1.2's DEF: ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` with 0 changes, and V7, M8, V8 and M9 under ``layers`` with 0 changes, with no excepted name. It counts 0 cells added, removed, resized or moved and 47 nets rerouted: the stage's 45 and two neighbours whose pins did not change (``_073728_`` and ``_037024_``). P2 passed every check that ended: frozen, equivalence of the final netlist with the patched synthesis and with the patched RTL (with ``scan_en`` at 0), structure, size, placement, slack, electrical and routing. Its clocks check was killed by the kernel for want of memory while CI and the recording run R13 ran beside it, and P2 wrote no report; R13 runs every check on the same layout.

Masks
=====

``scripts/gds_layers.py`` compares release 1.2's GDS with E2's layer by layer, as the XOR of each layer's flattened geometry in 20 um tiles, with the layer names of the kit's layer table. It fails when a base layer (anything other than a metal or a via) differs. In G1, 12 layers differ: M2 to M7 and V1 to V6. No base layer differs, and M1 does not differ. So the fix needs 12 masks, and M1 is not one of them, although the frozen check files every new VIA12 under M1 (design review M-01). The hand-off carries the comparison as ``cgm_masks.csv``. The bad case, release 1.2's GDS with one logic cell moved by one site, fails with 16 layers named, and release 1.2's GDS compared with itself, or with a copy whose time stamps were rewritten, gives 0 layers. Each comparison takes about three minutes and 1.7 GB.

Spare cells
===========

``build/cgm/metal/spare_cells.csv`` (in the hand-off as ``cgm_spare_cells.csv``) lists each of the 876 spare gates with its kind, cell, place, state and, for the 18 used, its function. ``build/cgm/metal/spare_units.csv`` (``cgm_spare_units.csv``) counts the free spares of each kind within 14 um of each unit's registers. A unit's box is that of the cells named under it, its registers and clock gates, so neighbouring units share spares. In E2:

============  =====  =====  =====  =====  =====  =====
Unit          NAND2  NOR2   AOI21  AO22   INV    BUF
============  =====  =====  =====  =====  =====  =====
Ingest        17     17     17     17     17     17
Row merge     52     52     52     50     52     52
Row sequence  95     97     101    98     96     101
Lane 0        70     72     72     72     70     72
Lane 1        61     63     63     63     60     62
Lane 2        72     73     76     72     74     78
Lane 3        45     44     45     45     44     45
Resolver 0    46     48     48     48     46     48
Resolver 1    44     46     48     47     45     48
Resolver 2    52     52     56     53     53     56
Resolver 3    40     41     44     42     43     44
Output 0      16     17     18     19     17     17
Output 1      22     24     24     24     22     24
Output 2      36     36     40     37     37     40
Output 3      16     15     16     16     15     16
Ring          52     52     56     53     53     56
TAP           8      8      8      8      8      8
MBIST         3      3      3      3      3      3
============  =====  =====  =====  =====  =====  =====

The layout picture marks the used spares in magenta beside release 1.2's clusters (cyan) and covered-delete cells (red):

.. image:: ../doc/layout_metal.png

Open
====

* The detailed router leaves the changed nets' guides and reaches M7, so the fix changes 12 masks, M2 to M7 and V1 to V6, and not the fewest that its nets need. Holding the router lower stopped it (L1) or rerouted the block (L2). Splicing the new nets' wiring from a session in which every other net is held as special wiring was not tried.
* The repair after the route had nothing to mend in E2; only probe Q3 showed it acting.
