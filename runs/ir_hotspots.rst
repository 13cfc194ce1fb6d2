=============
IR hot spots
=============

The release runs R1 and R2 met the static drop limits, but the maps showed two hot spots. The worst VDD point was the clock buffer ``clkbuf_0__024402_`` at (5.0, 204.4) um, in the north-west corner above the last bump row, and the worst VSS point the port buffer ``port_buffer11036`` at (1.3, 23.2) um, at the west edge of the ingest channel. These notes record how we found what draws the current there, what we changed in the clock tree, the grid and the bump model, and the drop per rail before and after.

Every layout run below is ``make eco`` from synthesis in a work tree of its own, with the layout tool on four threads (``PNR_RUN`` given on make's command line). The first run, on the scripts of R2, gave a ``7_eco.def`` and ``7_eco.v`` byte for byte equal to R2's, so four threads repeat the eight of the release runs here, and R2 stands as the run before. These runs took the RTL of R2, before the lane change of ce00c88. The whole run that follows them, on the changed RTL, is recorded in ``runs/signoff.rst``.

Where the current is drawn
==========================

We binned the sign-off power of the virus run of R2 (``power/instances.tsv`` of the sign-off power check, TT, extracted wires, each macro at 1.8 mW on top of its pin switching) by instance centre in 10 um squares, with ``scripts/power_regions.py``. Each instance falls into one group: tree buffers and clock gates, port buffers, hold buffers, the lanes' compare logic (the lanes' registers and the gates of their fan-in cones), the ingest registers, the macros, and all other cells.

=================  ===========  ========  ================  ================
Group              Whole die    Share     NW box (VDD)      SW box (VSS)
=================  ===========  ========  ================  ================
Clock              7.00 mW      10.6%     0.076 mW          0.027 mW
Port buffers       0.43 mW      0.7%      0.083 mW          0.077 mW
Hold buffers       3.33 mW      5.0%      0.287 mW          0.180 mW
Compare logic      15.28 mW     23.0%     0.018 mW          0.002 mW
Ingest registers   1.62 mW      2.4%      0.237 mW          0.163 mW
Macros             20.63 mW     31.1%     0                 0
Other              18.01 mW     27.2%     0.033 mW          0.008 mW
Total              66.30 mW               0.733 mW          0.456 mW
=================  ===========  ========  ================  ================

The boxes are 10 x 10 um, centred on the two worst points. The standard cells draw 0.127 mW in a mean 10 um square, so the north-west box draws 5.8 times the mean. The five densest squares of the die are all in the first 10 um of the ingest channel, one beside each ingest slot (y = 10 to 30, 60, 150 and 200 um), at 0.59 to 0.72 mW. In each of them the hold buffers on the input paths into the slots' registers draw the most (0.26 to 0.30 mW), then the slots' registers, then the port buffers and the slot's own tree (a BUFx24 root and five or six BUFx12f or BUFx16f leaves, 11 to 24 uW each). The compare logic and the macros, east of the macro column, spread their current over the dense strap band and make no hot spot of their own.

To rank the causes we solved the grid of R2 again in a scratch session, with sign-off's layer resistances and power, once for each change below. That solver put the worst drops at 11.48 mV (VDD) and 11.46 mV (VSS), against sign-off's 11.14 and 10.96 mV.

====================================================  ==================  ==================
Change to R2, 1.0 times the virus power               Worst VDD (mV)      Worst VSS (mV)
====================================================  ==================  ==================
None                                                  11.48               11.46
Tree buffers of the NW box (SW box) left out          10.51               9.06
Hold buffers of the NW box (SW box) left out          10.22               9.60
Ingest registers of the NW box left out               10.43
Port buffers of the NW box (SW box) left out          11.21               10.49
Tree buffers moved 6 um clear of the west edge        11.11               9.48
Top bump row at y = 225 um fed (own rail's straps)    5.54                11.46
====================================================  ==================  ==================

The two hot spots have different causes:

- VDD is a regional drop. The nearest VDD bumps to the north-west corner are (75, 175) and (25, 125) um, 75 um away, and no cell of the box moves it by more than 1.3 mV. The drop falls smoothly from 11 mV at the corner to 7 mV across the top of the die.
- VSS is local. Within 1 um of the port buffers the drop falls by 2.4 mV. The rows of the ingest channel end at the pins, and the grid's nearest VSS straps stand 3.4 um (M5) and 6.8 um (M7) inside the core, against 0.7 and 1.4 um for VDD. The port buffers and the slot's BUFx16f leaf at the row ends feed through that stub of M1 and M2 rail.

Changes
=======

Step 2, tree buffers
--------------------

After the tree was built, ``4_cts.tcl`` moved every tree buffer that stood within 6 um of the core's west or east edge to 6 um, and gave each tree buffer four sites of placement padding on both sides for the legalizer (114 of 1,590 buffers moved). The worst VSS point left the edge, and the stage slacks stayed positive. The moved buffers gathered at the 6 um line, however, a new cluster of their own, and the ingest slots' registers got their clock later, so skew rose (below). The final run keeps the padding and drops the move. We changed neither the cluster size nor the buffer distance, because the leaves follow their registers, which fill the same squares.

Step 3, straps, vias and the bump row
-------------------------------------

- VSS gets an M5 and an M7 strap at both ends of the ingest channel's rows: 0.135 um (M5) and 0.30 um (M7) inside the core's west edge, and 0.5 um west of the macros' halo. The first try put only the M7 strap beside the halo. The map then showed the channel's east row ends as the new VSS peak (12.5 mV at 1.25 times at (14.7, 24.8) um), because the rows end at the halo and the VSS M5 straps inside the halo reach none of them, so the M5 strap was added there too.
- The bump model counts a bump whose centre lies over the core, and cuts its landing at the core's edge. The three bumps of the row at y = 225 um (VDD, VSS, VDD) now have landings of 16 x 12.2 um, which gives 15 bumps, 8 for VDD and 7 for VSS, as in the specification's count for its estimated outline. Chabahar-CGM integration notes, IR budget share, gives the reason. The strip north of the old last bump row then lies between two bump rows, so it got no extra straps.
- The other rail's V8 vias under a landing are now removed where their M9 cover reaches into the 0.2 um gap, not only where their centre lies in it. The new row's VDD landings start at y = 217 um, where the VSS V8 vias just south of the cut left 29 nm to the landing: 28 M9 spacing markers in detailed routing until this was fixed.
- In the final run, setup repair in the tree stage rebuffered 972 nets and took the port buffers of ``ring_rst_n`` and ``trst_n`` away, which the ECO stage's port check caught. The buffers and inverters at the ports are now held with ``set_dont_touch`` through the tree stage's repair, and the stage checks the ports after it.

The final run's grid and tree stage (``2_power.log``, ``4_cts.log``)::

   power: 224 feed points on VDD
   power: 196 feed points on VSS
   power: VDD bump at (25.0, 225.0) um, 28 straps under its landing
   cts: 1636 tree buffers, 4 sites of padding on each side
   ports: 0 signal ports without a buffer or inverter

Results
=======

Sign-off is ``signoff run signoff/cgm.toml --only ir,slack`` on each run's final DEF, at the virus power (limit 2.4%). The 1.25 times figures are ``make ir-maps`` (limit 3%). Skew and mean latency are those of ``clk_core`` at SS over its 22,955 sinks, taken from the sign-off timing run's arrival table in the way that gives R2's sign-off figure of 30.8 ps. Stage slacks are the ECO stage's reports, the worst of the three modes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - R2 (before)
     - Step 2, tree buffers moved and padded
     - Step 3, final run
   * - VDD, sign-off, 1.0 times
     - 11.14 mV (1.59%), ``clkbuf_0__024402_`` (5.0, 204.4)
     - 10.74 mV (1.53%), ``u_ingest.g_slot[0].data[81]`` (10.3, 204.4)
     - 5.61 mV (0.80%), ``clkbuf_leaf_1__024429_`` (5.1, 68.9)
   * - VSS, sign-off, 1.0 times
     - 10.96 mV (1.57%), ``port_buffer11036`` (1.3, 23.2)
     - 8.49 mV (1.21%), ``hold15323`` (1.3, 18.4)
     - 6.72 mV (0.96%), ``hold12946`` (7.6, 18.4)
   * - VDD, own, 1.25 times
     - 14.10 mV (2.01%), ``clkbuf_0__024402_`` (5.0, 204.4)
     - 13.40 mV (1.91%), ``clkbuf_leaf_4__024402_`` (9.6, 206.0)
     - 7.64 mV (1.09%), ``u_ingest.g_slot[2].data[66]`` (5.4, 68.8)
   * - VSS, own, 1.25 times
     - 14.56 mV (2.08%), ``clkbuf_leaf_1__024375_`` (2.3, 23.2)
     - 12.65 mV (1.81%), ``clkbuf_leaf_14__024385_`` (14.2, 221.4)
     - 9.13 mV (1.30%), ``hold12946`` (7.6, 18.4)
   * - Setup, SS (stage / sign-off)
     - +34.5 / +49.96 ps
     - +43.5 / +49.08 ps
     - +40.8 / +51.05 ps
   * - Hold, FF (stage / sign-off)
     - +7.4 / +7.25 ps
     - +6.8 / +4.63 ps
     - +5.3 / +3.40 ps
   * - Shift setup, SS (stage)
     - +803.4 ps
     - +751.4 ps
     - +729.8 ps
   * - Skew and mean latency, ``clk_core``
     - 30.8 ps, 319.4 ps
     - 38.1 ps, 319.9 ps
     - 31.1 ps, 311.0 ps

All three modes close at SS setup and FF hold in every column. The latest register of ``clk_core`` in the final run is ``u_ingest.g_slot[2].data[62]``, 19.4 ps after the mean (R2: 12.3 ps, limit 55.6 ps). The router's own count after detailed routing is 0, with overflow on 10 gcell edges.

The two rails gained for different reasons. With the top row's landings taken out of the sources, the final layout solves in the scratch session to 11.47 mV on VDD (R2: 11.48 mV), so the whole VDD gain is the bump row's. The VSS gain is the straps' (11.46 to 7.27 mV in the same session), and the padding's share of it was not measured apart.

The worst points now lie in the densest squares of the ingest channel beside slots 2 and 3:

=================  ============================  ============================
Group              VDD box at (5.4, 68.8) um     VSS box at (7.6, 18.4) um
=================  ============================  ============================
Clock              0.059 mW                      0.048 mW
Port buffers       0.071 mW                      0.021 mW
Hold buffers       0.325 mW                      0.354 mW
Compare logic      0                             0.020 mW
Ingest registers   0.242 mW                      0.201 mW
Other              0.042 mW                      0.189 mW
Total              0.740 mW                      0.832 mW
=================  ============================  ============================

Intermediate trials of step 3, by ``make ir-maps`` at 1.25 times:

- M7 strap beside the halo only: VDD 8.24 mV at ``clkbuf_leaf_20__024385_`` (36.7, 221.1), VSS 12.48 mV at ``_122101_`` (14.7, 24.8), 28 M9 spacing markers.
- M5 strap added beside the halo: VDD 7.74 mV, VSS 9.38 mV, 28 markers. With the via cut fixed the same layout routed clean, and sign-off read 5.50 mV (0.79%) on VDD and 6.86 mV (0.98%) on VSS; setup +34.2 ps at SS, hold +6.4 ps at FF, skew 47.8 ps.

The maps ``doc/ir_vdd.png`` and ``doc/ir_vss.png`` are those of release run R3, at 1.25 times the virus power (below).

On the changed RTL
==================

Release run R3 (commit ``76b7772``, ``signoff.rst``) took these changes together with the lane change of ce00c88 through a whole sign-off run:

=================================  ===============================================  ===============================================
Figure                             R2 (before)                                      R3
=================================  ===============================================  ===============================================
VDD, sign-off, 1.0 times           11.14 mV (1.59%), ``clkbuf_0__024402_``          6.85 mV (0.98%), ``clkbuf_leaf_25__024334_``
                                   (5.0, 204.4)                                     (36.7, 84.5)
VSS, sign-off, 1.0 times           10.96 mV (1.57%), ``port_buffer11036``           6.71 mV (0.96%), ``clkbuf_leaf_1__024376_``
                                   (1.3, 23.2)                                      (3.1, 23.2)
VDD, own, 1.25 times               14.10 mV (2.01%), ``clkbuf_0__024402_``          10.13 mV (1.45%), ``clkbuf_leaf_19__024308_``
                                                                                    (36.7, 175.2)
VSS, own, 1.25 times               14.56 mV (2.08%), ``clkbuf_leaf_1__024375_``     9.11 mV (1.30%), ``clkbuf_leaf_1__024376_``
                                                                                    (3.1, 23.2)
Setup at SS, sign-off              +49.96 ps                                        +53.23 ps
Hold at FF, sign-off               +7.25 ps                                         +4.74 ps (``scan_in[9]``)
clk_core skew, sign-off            30.8 ps                                          29.1 ps
=================================  ===============================================  ===============================================

The whole run passed every check of the sign-off command, DRC, LVS, routing, electrical and clocks included, and every own check with the hand-off set. On the changed RTL the worst VDD point at 1.25 times moved from the ingest channel's edge to leaf buffers of the lane trees 36.7 um from the west edge, and the VSS point stays at the south-west port corner.

What made things worse
======================

- Moving the tree buffers out of the edge strip (step 2) raised the skew from 30.8 to 38.1 ps, and with the placement of the step 3 trials to 47.8 ps. The latest registers were the ingest slots' port registers, up to 35.2 ps after the mean against the port skew limit of 55.6 ps. The move was dropped, and the final run is back at 31.1 ps.
- Sign-off hold at FF fell from +7.25 ps (R2) to +4.63 ps (step 2) and +3.40 ps (final run, ``scan_in[9]`` into ``u_row_merge.g_run[3].head_q[61]``). It still passes, but with less margin than R2 left for the chip.
- The first try of step 3 left the channel's east row ends as the worst VSS point (12.48 mV at 1.25 times), and its bump row left 28 M9 spacing markers. Both are fixed in the final run.
- Setup at SS in the stage reports came out at +26.4 and +24.1 ps in the step 3 trials and at +40.8 ps in the final run, against +34.5 ps in R2. The straps change the placement, so each trial is a new placement, and the slacks move with it by that much.

Not checked
===========

The points below were open after the runs on the RTL of R2. Release run R3 then ran the whole sign-off, the hand-off with its LEF, the netlist checks and the power ratio on the changed RTL, so the first, second and fourth stand answered there. The chip must still agree to the bump rule.

- Only the ``ir`` and ``slack`` checks of the sign-off command ran on the new layouts. The ``clocks`` check (slew and port skew) was started on step 2 and stopped after 30 minutes, so the skew above is our own reading of the sign-off timing run's arrivals. DRC, LVS, routing, electrical and the rest of a whole sign-off run were not run, and ``runs/signoff.csv`` still holds R2's figures, so a ``make signoff`` that compares the record will differ until a new release run writes it.
- The hand-off LEF was not written again. With the top row its VDD and VSS pins grow from 12 to 15 landings, and the chip must agree to the bump rule before the next hand-off.
- The hold buffers on the input paths of the ingest slots still draw the most current in each hot square (0.33 and 0.35 mW of 0.74 and 0.83 mW at the two worst points). We did not change them. Leaving those of one box out lowered R2's worst points by 1.3 mV (VDD) and 1.9 mV (VSS), so fewer or weaker hold cells there are the next lever.
- ``make handoff``, the netlist checks and the power ratio were not run on the new layout.

Release 1.3 layout
==================

Release 1.3's layout is a metal-only ECO on release 1.2's, and the hot spots above were analysed on the layout of release 1.0 only. We mapped them again on release 1.3's final database at 1.25 times the virus power at 1,000 MHz, and compare them with release 1.0's worst points. Every figure of this section comes from run H2 unless it names another.

Run H2
------

H2 is ``make ir-maps`` on ``build/cgm/9_metal``, the layout of ECO run E2 (``runs/metal.rst``), run on 2026-12-24 with four threads from a working tree whose scripts were committed unchanged as ``92a6dd2`` and ``fcde34f``. It wrote into folders of its own, so ``doc/`` and the other results in ``build/`` were left as they were::

   make ir-maps FINAL=build/cgm/9_metal CHECK_NETLIST=build/cgm/9_metal.v PORT_ODB=build/cgm/9_metal.odb \
     CHECK_GRADE=1000 BENCH_FILES="build/cgm_metal/src/cgm_ref_model.sv build/cgm_metal/src/cgm_tb.sv" \
     IR_DIR=build/cgm/ir/hotspots_metal POWER_SIM_DIR=build/nsim-power/hotspots_metal \
     IR_MAP_DIR=build/cgm/ir/hotspots_metal/maps

The inputs were ``9_metal.odb`` (SHA-256 ``7c613b42f12a``), ``9_metal.v`` (``7aff29811597``), ``9_metal.def`` (``3b8e0d139ea0``) and ``bumps.txt`` (``5b546a20d3b5``), and the simulator ran the patched bench of release 1.3. The target took 61 s. From its output::

   power: virus activity over 4000.0 ns, 111371 of 111371 nets read (100.00%), 13665 nets unknown all through, 0 names not found
   power: virus standard cells 52.415 mW at tt, macros 58.184 mW by their Liberty (left out)
   ir: cells 65.52 mW, 10 macros at 2.50 mW, total 90.52 mW (1.25 times the virus power)
   PASS VDD worst static drop 11.34 mV (1.62%) at clkbuf_leaf_12__024308_, limit 21.00 mV (3%), 584081 instances
   PASS VSS worst static drop 10.49 mV (1.50%) at clkbuf_leaf_5__024376_, limit 21.00 mV (3%), 584081 instances

The target writes only the 25 largest instances of its power report. For the groups we sourced ``scripts/power.tcl`` once more in a session of the layout tool, with H2's activity file and environment, and wrote the power of every instance that it hands to the grid to ``build/cgm/ir/hotspots_metal/instances/instances.tsv``. Its standard cells add up to H2's 52.415 mW. We then ran ``scripts/power_regions.py`` unchanged on that file, the DEF and the netlist of ``9_metal``, with the same groups and 10 um squares as above and each macro at the grade's 2.0 mW. These figures are at 1.0 times the virus power, as in the tables above.

Worst points
------------

=================================  ===============================================  ===============================================
Figure, 1.25 times the virus       Release 1.0 (R5, whose maps are R3's)            Release 1.3 (H2)
=================================  ===============================================  ===============================================
Grade and macro power on the grid  900 MHz, 2.25 mW each                            1,000 MHz, 2.50 mW each
VDD                                10.13 mV (1.45%), ``clkbuf_leaf_19__024308_``    11.34 mV (1.62%), ``clkbuf_leaf_12__024308_``
                                   (36.7, 175.2)                                    (36.7, 175.8)
VSS                                9.11 mV (1.30%), ``clkbuf_leaf_1__024376_``      10.49 mV (1.50%), ``clkbuf_leaf_5__024376_``
                                   (3.1, 23.2)                                      (6.9, 18.9)
=================================  ===============================================  ===============================================

Both worst points stay where release 1.0 had them. The VDD point is at the same row start east of the family 1 macros, 0.5 um higher, and the VSS point is in the same south-west corner of the ingest channel beside slot 3, 5.7 um from R3's point and 0.9 um from the centre of the final run's VSS box above. Each rail is 1.2 to 1.4 mV worse than in release 1.0. The grade adds 11% to the clock rate and 0.25 mW to each macro, and release 1.1 laid the block out again, and we did not separate the two shares.

The metal ECO itself moves nothing. ``build/cgm/ir/virus_1000`` holds the output of an earlier ``make ir-maps`` on release 1.2's database (``8_patch.odb``) at the same grade, from a run that these notes do not record. Its worst points are H2's to the last digit, and its voltages differ from H2's by at most 0.007 mV on either rail over all 584,081 instances.

Where the current is drawn
--------------------------

==================  ===========  ========  ===========  ========
Group               R2, above    Share     H2           Share
==================  ===========  ========  ===========  ========
Clock               7.00 mW      10.6%     8.02 mW      11.1%
Port buffers        0.43 mW      0.7%      0.40 mW      0.6%
Hold buffers        3.33 mW      5.0%      3.96 mW      5.5%
Compare logic       15.28 mW     23.0%     17.79 mW     24.6%
Ingest registers    1.62 mW      2.4%      1.81 mW      2.5%
Macros              20.63 mW     31.1%     20.00 mW     27.6%
Other               18.01 mW     27.2%     20.43 mW     28.2%
Total               66.30 mW               72.42 mW
==================  ===========  ========  ===========  ========

R2's figures are the sign-off power at 900 MHz with each macro at 1.8 mW on top of its pin switching, and H2's are at 1,000 MHz with each macro at 2.0 mW alone. The standard cells draw 0.146 mW in a mean 10 um square (R2: 0.127 mW).

==================  =================  =================  =====================  ==========================
Group               H2, VDD box        H2, VSS box        H2, box at R3's VSS    Final run above, VSS box
                    (36.7, 175.8) um   (6.9, 18.9) um     point (3.1, 23.2) um   (7.6, 18.4) um
==================  =================  =================  =====================  ==========================
Clock               0.058 mW           0.098 mW           0.091 mW               0.048 mW
Port buffers        0                  0.036 mW           0.076 mW               0.021 mW
Hold buffers        0                  0.382 mW           0.279 mW               0.354 mW
Compare logic       0.071 mW           0.011 mW           0.003 mW               0.020 mW
Ingest registers    0                  0.275 mW           0.207 mW               0.201 mW
Other               0.002 mW           0.050 mW           0.018 mW               0.189 mW
Total               0.132 mW           0.853 mW           0.674 mW               0.832 mW
==================  =================  =================  =====================  ==========================

The two hot spots have different causes, as in release 1.0, but the rails have traded them.

- VSS is regional. Its box draws 0.853 mW, 5.8 times the mean square, and the drop stays between 7.8 and 10.5 mV across the whole box. The nearest VSS M5 strap stands 1.1 um from the worst point, so no stub of rail feeds it, and the nearest VSS bumps, (25, 75) and (75, 25) um, are 59 and 68 um away. The hold buffers on the input paths of slot 3 draw the most (0.382 mW), then the slot's registers (0.275 mW) and the slot's own tree (the BUFx24 root ``clkbuf_0__024376_`` at 20 uW and five BUFx12f leaves at 12 uW each). This is the load that the final run above found beside slots 2 and 3.
- VDD is local. The worst point lies on the shared VDD rail of two rows where they start east of the family 1 macros' halo (x = 35.9 um), near the macros' top corner. Two BUFx12f leaves of lane 1's gated clock, ``clkbuf_leaf_12__024308_`` and ``clkbuf_leaf_13__024308_`` (18.2 uW each), stand there one above the other. The first VDD M5 strap with vias down to the rails is at x = 39.6 um, 3.7 um into the rows, while VSS has one at 36.9 um, 1.0 um in. Along that rail the drop falls from 11.34 mV at the leaves to 5.56 mV at the strap, and the rails around it in the box read 3.8 to 5.8 mV. The box draws 0.132 mW, less than the mean square, so the stub and not the region makes this hot spot.

The same row start at the other four macro pairs reads 6.5 to 9.6 mV on VDD, each time at a leaf buffer of a lane tree or the row merge's tree at x = 36.7 um, near the pair's top corner. It is the VSS stub that step 3 closed on the ingest channel's side of the macros, here on VDD and on the east side, where step 3 added no strap. The record above named R3's VDD point at this place but did not trace its cause.

The five densest squares of the die are again those of the ingest channel's first 10 um beside the four slots (the squares from y = 20, 60, 150 and 200 um) and the square east of slot 0's, at 0.60 to 0.79 mW. In each of them the hold buffers draw the most (0.26 to 0.33 mW).

Spare cells of the metal ECO
----------------------------

The metal ECO uses 18 spare cells. They stand between x = 92 and 120 um and y = 50 and 163 um, 70 um or more from the VDD point and 103 um or more from the VSS point, so none lies in a hot square. None of their outputs toggles in H2's virus window, and together they draw 1.6 nW of leakage. Their own drops are 2.0 to 5.0 mV on VDD and 2.2 to 5.9 mV on VSS. ``scripts/power_regions.py`` counts every spare cell under Other.

Not run and not compared
------------------------

- The sign-off command's ``ir`` check at 1.0 times the virus power was not run by us on release 1.3's layout, so the sign-off columns of the tables above have no release 1.3 figure.
- We solved no trial grids, so the VDD stub is found from the map and the strap positions, not from a run with a strap added beside the halo.
- The record above splits the current by group for R2 and its final run only, not for R3 or R5. Release 1.0's own worst points were therefore compared by place and drop, and their groups only through H2's boxes at the same places.
- The rise in drop from release 1.0 to release 1.3 was not split between the grade and release 1.1's new layout.
- As before, every figure is static, at TT, without bump or package resistance, and with the specification's macro power.
