=================
Sign-off runs
=================

Each whole run is ``make signoff`` from a clean clone of the repository, with an empty HOME, in a folder of its own outside the working tree. It builds the block from synthesis to GDS, runs ``signoff run signoff/cgm.toml`` (and, from R10 on, ``signoff/cgm_1000.toml`` after it) and then every own check of the Makefile's ``OWN_CHECKS`` on the final netlist and database, each with its bad case, and writes ``build/signoff-summary.txt``. The ASAP7 kit has no sign-off LVS deck and no antenna rules; the sign-off command says what it did instead in its notes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 60

   * - Run
     - Commit
     - Verdict
     - What it was
   * - S1
     - ``b118766``
     - FAIL
     - First whole run, on the first full pass (``first_pass.rst``). Static drop 3.27% on VDD and 2.78% on VSS against 2.4%, because the macro Liberty's placeholder energies added 70.4 mW; 79 ports met logic with no buffer; no record row.
   * - R1
     - ``dd8ba02``
     - PASS, own checks all pass
     - ``make signoff SIGNOFF_FLAGS=--record``: the macro Liberty copy without power tables, port buffers, the dense strap band over the ingest channel, and the idle power, IR map and hand-off targets. Wrote ``runs/signoff.csv`` (23 figures). The record check is N/A in a recording run.
   * - R2
     - ``cb97c1f``
     - PASS, own checks all pass
     - ``make signoff``: the same layout inputs as R1, the bench with its read-choice checks, and the record compared with ``runs/signoff.csv``.
   * - R3
     - ``76b7772``
     - PASS, own checks all pass
     - ``make signoff SIGNOFF_FLAGS=--record`` after the review findings of ``doc/design_review.rst`` (C-1 to C-7): the lane's read choice with two next-row cells, the bench's steady shared-row window and its goal, the frozen outline in the floorplan settings, the IR hot-spot changes (``ir_hotspots.rst``) and the completed hand-off set. Wrote ``runs/signoff.csv`` (25 figures).
   * - R4
     - ``d72f85d``
     - PASS, own checks all pass
     - ``make signoff``: R3's inputs with the record, the IR maps and the layout picture committed, and the record compared with ``runs/signoff.csv``.
   * - R4, release bars
     - ``d72f85d``
     - PASS
     - ``signoff run signoff/cgm.toml --release`` on the build of R4, in its clean clone with an empty HOME.
   * - R5
     - ``265c235``
     - PASS, own checks all pass
     - ``make signoff``: the ECO stage's hold repair against the hand-off constraints (``eco_hold.rst``) and its bad case ``eco-sdc-bad``; the record compared with R3's ``runs/signoff.csv``.
   * - R5, release bars
     - ``265c235``
     - PASS
     - ``signoff run signoff/cgm.toml --release`` on the build of R5, in its clean clone with an empty HOME. Release 1.0 is commit ``265c235`` on R5 and this run.

   * - R6
     - ``b224fed``
     - PASS, own checks all pass
     - ``make signoff`` at release 1.0 with documents, to time the constraint audits on this machine (``Release 1.0.1`` below).
   * - R7
     - ``ee2899a``
     - PASS, own checks all pass
     - ``make signoff`` with ``patience = 4``: release 1.0.1.
   * - R7, release bars
     - ``ee2899a``
     - PASS
     - ``signoff run signoff/cgm.toml --release`` on the build of R7, in its clean clone with an empty HOME.
   * - R8
     - ``c43083d``
     - ``cgm_1000`` PASS; own checks all pass but one bad case, mended after
     - ``make signoff FLOW_GRADE=1000 SIGNOFF_CONFIGS=cgm_1000 SIGNOFF_FLAGS=--record``: the layout closed at 1,000 MHz (``grade_1000.rst``). Wrote the ``cgm_1000`` rows of ``runs/signoff.csv``.
   * - R9
     - ``c43083d``
     - ``cgm`` PASS
     - ``signoff run signoff/cgm.toml --record`` on the build of R8: the 900 MHz configuration on the layout closed at 1,000 MHz. Wrote the ``cgm`` rows of ``runs/signoff.csv`` (commit ``354f90c``).
   * - R10
     - ``354f90c``
     - ``cgm`` PASS, ``cgm_1000`` PASS, own checks all pass
     - ``make signoff`` with the 1,000 MHz layout as the default build: both configurations on one GDS, the record of both compared with ``runs/signoff.csv``. Release 1.1.
   * - R10, release bars
     - ``354f90c``
     - ``cgm`` PASS, ``cgm_1000`` PASS
     - ``signoff run signoff/cgm.toml --release`` and ``signoff run signoff/cgm_1000.toml --release`` on the build of R10, one after the other, in its clean clone with an empty HOME.
   * - R11
     - ``7be9342``
     - ``cgm_eco`` PASS, ``cgm_eco_1000`` PASS, own checks all pass
     - ``make signoff SIGNOFF_FLAGS=--record``: release 1.1's layout rebuilt, the covered-delete ECO with its spare cells, and both ECO configurations. Wrote the ``cgm_eco`` and ``cgm_eco_1000`` rows of ``runs/signoff.csv`` (commit ``01165bb``).
   * - R12
     - ``3a507fc``
     - ``cgm_eco`` PASS, ``cgm_eco_1000`` PASS, own checks all pass
     - ``make signoff``: the record of both ECO configurations compared with R11's rows. Release 1.2.
   * - R12, release bars
     - ``3a507fc``
     - ``cgm_eco`` PASS, ``cgm_eco_1000`` PASS
     - ``signoff run signoff/cgm_eco.toml --release`` and ``signoff run signoff/cgm_eco_1000.toml --release`` on the build of R12, one after the other, in its clean clone with an empty HOME.
   * - R13
     - ``bfd730f``
     - ``cgm_metal_1000`` PASS, ``cgm_metal`` killed for memory, own checks all pass
     - ``make signoff SIGNOFF_FLAGS=--record``: release 1.1's layout and release 1.2's ECO rebuilt to their checksums, and the metal ECO of release 1.3. Wrote the ``cgm_metal_1000`` rows of ``runs/signoff.csv``.
   * - R13b
     - ``bfd730f``
     - ``cgm_metal`` PASS
     - ``signoff run signoff/cgm_metal.toml --record`` on R13's build. Wrote the ``cgm_metal`` rows.
   * - R14
     - ``3384923``
     - ``cgm_metal`` PASS, ``cgm_metal_1000`` PASS, both with the release bars, own checks all pass
     - ``make signoff SIGNOFF_FLAGS=--release``: the record of both metal configurations compared with R13's and R13b's rows, and the release bars in the same runs. Release 1.3.
   * - R15
     - ``9243b6e``
     - ``cgm`` PASS, ``cgm_1000`` PASS, own checks all pass
     - ``make signoff SIGNOFF_FLAGS=--record``: release 1.4's new layout from ``rtl/`` with the spare stage, signed off as ``cgm`` and ``cgm_1000``. Wrote the ``cgm`` and ``cgm_1000`` rows of ``runs/signoff.csv``.

The layout trials between S1 and R1 are in ``index.rst``.

Release 1.4
===========

R15 is ``make signoff SIGNOFF_FLAGS=--record`` at ``9243b6e``, from a clean clone with an empty HOME, 04:09 to 06:32 UTC on 2026-12-25 (143 minutes). It built release 1.4's layout from ``rtl/`` through ``8_spares``, whose database, DEF, netlist and spare list are byte-equal to those of run N3 (``release_1_4.rst``), and signed it off as ``cgm`` and ``cgm_1000`` one after the other. Mutant seeds 2 to 4 ran beside its first configuration's constraint audits, and nothing else heavy. Verdict lines::

   SIGNOFF PASS cgm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgm_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Each run wrote its 24 recorded figures to ``runs/signoff.csv``, in place of release 1.1's rows of the same configurations:

================================  ==============  ==============  ==========================
Figure                            ``cgm``         ``cgm_1000``    Release 1.3 (R14)
================================  ==============  ==============  ==========================
Setup at SS                       +96.0 ps        +36.8 ps        +118.6 ps, +44.5 ps
Hold at FF                        +6.95 ps        +6.95 ps        +4.77 ps
Power at the virus workload, TT   67.27 mW        74.68 mW        67.33 mW, 74.75 mW
Static IR drop at the virus       0.97%           1.08%           1.06%, 1.18%
Synthesis cells                   92,882          92,882          91,798
Workload, cells per 1,000 cycles  3,994           3,995           3,991, 3,994
================================  ==============  ==============  ==========================

The crossings check passed with the DONE echo's entry, equivalence was proved against the RTL, and the default mutant draw caught 28 of 30 and 20 of 20 in both, with survivors 18 and 27. The constraint audits ended 3,936 s and 3,954 s after each run's start. Every own check then passed and rejected its bad case: the unconstrained endpoint among them, scan shift through 16 chains, four-state reset, MBIST and TAP on the final netlist, idle ratio 2.22% at 900 MHz and 2.17% at 1,000 MHz, drop at 1.25 times 1.28% on VDD and 1.46% on VSS, and the hand-off set of 25 files with the spare list, whose views read hold +22.6 ps (SS) and +6.2 ps (FF) without the inputs' driving cell. Setup at 1,000 MHz is 7.7 ps under release 1.3's, in the lane loop, where the new run's placement and repair landed differently; hold at FF rose by 2.2 ps. A clean-clone ``make signoff`` against this record with the release bars has not run, so release 1.4 is not declared.

Release 1.3
===========

R13 is ``make signoff SIGNOFF_FLAGS=--record`` at ``bfd730f``, from a clean clone with an empty HOME, started at 16:27 UTC on 2026-12-24. It built release 1.1's layout and release 1.2's ECO, whose database, DEF and netlist matched ``eco/release_1.1.sha256`` and ``eco/release_1.2.sha256``, applied the metal ECO, and signed the result off as ``cgm_metal`` and ``cgm_metal_1000`` one after the other. Its ``9_metal`` database, DEF, netlist and spare list are byte-equal to those of E2 (``metal.rst``).

The ``cgm_metal`` run was killed by the kernel for want of memory 12 minutes after it started, while CI run C20 and the partial sign-off P2 ran beside R13, and it wrote no report. ``cgm_metal_1000`` then ran and wrote its 24 recorded figures to ``runs/signoff.csv``, and every own check ran, so that make failed with ``failed: signoff:cgm_metal`` alone (18:09 UTC):

::

   SIGNOFF PASS cgm_metal_1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check passed against release 1.2's DEF, with ``base_layers``, ports, pins, pin order, outline and clock tree unchanged, V7 to M9 unchanged, 0 cells added, removed, resized or moved, and 47 nets rerouted. Equivalence was proved against the synthesis of release 1.3's RTL, and the RTL check ran against that RTL. ``cgm_metal_1000`` gives setup +44.5 ps (release 1.2: +44.6 ps), hold +4.77 ps, 74.75 mW and a static drop of 1.18%. The default mutant draw caught 28 of 30 and 20 of 20, with survivors 18 and 27 as in release 1.2. Its constraint audits ended 4,541 s after its start, later than R12's 3,591 s, because CI and P2 ran beside its first 20 minutes.

Every own check passed and rejected its bad case: scan shift through 16 chains on the final netlist, four-state reset on the synthesized and final netlists, MBIST and TAP, SLVT 6.2%, idle ratio 2.41% at 900 MHz and 2.34% at 1,000 MHz, drop at 1.25 times 1.62% on VDD and 1.50% on VSS, the cover search and the expiry search, every clock net's wiring against release 1.2's DEF (0 of 1,767 rewired), the mask comparison (12 layers differ, M2 to M7 and V1 to V6) with its moved cell, and the hand-off set of 27 files, with the spare list, the free spares near each unit and the mask comparison, whose views read hold +21.1 ps (SS) and +5.7 ps (FF) without the inputs' driving cell. The FF view's +5.7 ps is release 1.1's figure, against +5.2 ps in release 1.2, which probe Q2 traced to the reference register of the port budgets (``eco.rst``). We did not trace the change back.

R13b is ``signoff run signoff/cgm_metal.toml --record`` on R13's build, from the same clone with the same empty HOME, alone on the machine, 18:10 to 19:18 UTC (68 minutes). It wrote the 24 recorded figures of ``cgm_metal`` to ``runs/signoff.csv``:

::

   SIGNOFF PASS cgm_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check gives the counts of ``cgm_metal_1000``. ``cgm_metal`` gives setup +118.6 ps (release 1.2: +117.3 ps), hold +4.77 ps, 67.33 mW and a static drop of 1.06%, with the default mutant draw at 28 of 30 and 20 of 20 (survivors 18 and 27). Its constraint audits ended 4,085 s after its start. R13 and R13b together are the record of release 1.3.

R14 is ``make signoff SIGNOFF_FLAGS=--release`` at ``3384923``, from a clean clone with an empty HOME, 01:44 to 04:23 UTC on 2026-12-25 (159 minutes). Release 1.4's bench runs and simulations ran beside it from its start, and its layout runs, partial sign-offs and CI run C22 from its 50th minute, none of them beside another sign-off's first 20 minutes. The release flag adds the release bars to the same runs, so the record comparison and the release checks of each configuration ran once instead of twice. Release 1.1's and release 1.2's databases, DEFs and netlists matched ``eco/release_1.1.sha256`` and ``eco/release_1.2.sha256`` again, and the metal ECO was applied to them. Verdict lines::

   SIGNOFF PASS cgm_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgm_metal_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both reports give ``"release": true``, and the record compared 26 of 26 figures in each with R13's and R13b's rows. ``cgm_metal`` gives setup +118.6 ps, hold +4.77 ps, 67.33 mW and a static drop of 1.06%, and ``cgm_metal_1000`` +44.5 ps, +4.77 ps, 74.75 mW and 1.18%, the figures of R13b and R13. The default mutant draw caught 28 of 30 and 20 of 20 in both. The constraint audits ended 3,967 s and 4,253 s after each run's start. Every own check then passed and rejected its bad case, and the hand-off set held 27 files: idle ratio 2.41% at 900 MHz and 2.34% at 1,000 MHz, drop at 1.25 times 1.62% on VDD and 1.50% on VSS, views with hold +21.1 ps (SS) and +5.7 ps (FF) without the inputs' driving cell, and the mask comparison with its moved cell, as in R13. Release 1.3 is commit ``3384923`` on R14.

Release 1.2
===========

R11 is ``make signoff SIGNOFF_FLAGS=--record`` at ``7be9342``, from a clean clone with an empty HOME, 00:55 to 03:06 UTC on 2026-12-24 (131 minutes). It built release 1.1's layout, whose database, DEF and netlist matched ``eco/release_1.1.sha256``, applied the ECO, and signed the result off as ``cgm_eco`` and ``cgm_eco_1000`` one after the other. Each run wrote its 24 recorded figures to ``runs/signoff.csv``:

::

   SIGNOFF PASS cgm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgm_eco_1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check applies now and passed in both: ports, pins, pin order, outline, clock tree and placement unchanged against release 1.1's DEF, with 1,044 cells added, none removed, resized or moved, and 212 nets rerouted. Equivalence was proved against the patched synthesis and the RTL check ran against the patched RTL. ``cgm_eco`` gives setup +117.3 ps, hold +4.77 ps, 67.33 mW and a static drop of 1.06%; ``cgm_eco_1000`` setup +44.6 ps, hold +4.77 ps, 74.75 mW and 1.18%. The default mutant draw caught 28 of 30 and 20 of 20 in both, mutant 107 by ``resets`` at both periods. Every own check then passed and rejected its bad case, the cover search's and the clock wiring's included, and the hand-off set held 25 files. R11's ECO DEF and netlist are byte-equal to those of E1 (``eco.rst``).

A first start of R11 at the same commit was stopped at 33 minutes, when both sign-off runs were killed for memory while a second sign-off, started by mistake in the working repository, ran beside them. It gave no figures and is not counted.

Time from the start of each configuration's run at which each group ended (``report.json``):

===========  ==========================  ==========================
Group        ``cgm_eco``                 ``cgm_eco_1000``
===========  ==========================  ==========================
function     659 s (gatesim)             521 s (gatesim)
logic        1,010 s (crossings)         806 s (crossings)
decks        943 s (drc)                 740 s (drc)
layout       1,855 s (routing)           1,298 s (routing)
timing       1,068 s (slack)             1,057 s (slack)
audits       3,647 s (sdc)               3,834 s (sdc)
===========  ==========================  ==========================

R12 is ``make signoff`` at ``3a507fc``, from a clean clone with an empty HOME, alone on the machine but for two short timing sessions of probe Q2 in its first 25 minutes (``eco.rst``), 03:58 to 06:15 UTC on 2026-12-24 (137 minutes). Release 1.1's database, DEF and netlist matched ``eco/release_1.1.sha256`` again, and the ECO's database, DEF and netlist are byte-equal to R11's. Its GDS differs from R11's only in the time stamps of the library and of its 266 structures (a record-by-record comparison of the 19,890,181 records):

::

   SIGNOFF PASS cgm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgm_eco_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record of each compared 26 of 26 figures with R11's rows and passed. Of the 148 figures in each report, only the RTL simulation time differs from R11's: setup +117.3 ps and +44.6 ps, hold +4.77 ps in both, 67.33 mW and 74.75 mW, static drop 1.06% and 1.18% at the worst rail, the frozen counts (1,044 cells added, none removed, resized or moved, 212 nets rerouted), the bench figures, and the default mutant draw (28 of 30 and 20 of 20 in both; survivors 18 and 27; mutant 107 caught by ``resets``) are R11's to the last digit. The constraint audits ended at 4,006 s and 3,591 s after each configuration's start, and routing at 1,927 s and 1,776 s. Every own check then passed and rejected its bad case: scan shift through 16 chains (23,604 flops), four-state reset, MBIST and TAP, SLVT 6.2%, idle ratio 2.41% and 2.34%, drop at 1.25 times 1.62% on VDD and 1.50% on VSS, the cover search, every clock net's wiring, and the hand-off set of 25 files, each byte-equal to R11's but for the GDS.

The release checks, ``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` on R12's build, ran one after the other once R12 had ended, from 06:15 to 08:17 UTC; CI run C18 ran beside the first for 28 minutes. Both gave SIGNOFF PASS with 29 checks passed and ``"release": true``, with the same not-applicable checks and the same default mutant draw (28 of 30 and 20 of 20): ``cgm_eco`` in 63.3 minutes, its audits ending at 3,782 s, and ``cgm_eco_1000`` in 58.5 minutes, its audits ending at 3,491 s. Release 1.2 is commit ``3a507fc`` on R12 and these two checks.

Release 1.1
===========

R10 is ``make signoff`` at ``354f90c``, from a clean clone with an empty HOME, alone on the machine but for one CI run, 15:16 to 17:21 UTC on 2026-12-23 (125 minutes). Synthesis and the layout took 4 minutes, and the synthesized netlist, final DEF, netlist and database are byte-equal to R8's. The two configurations then ran one after the other on the one GDS, and the own checks after them:

::

   SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgm_1000: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record of each compared 26 of 26 figures with ``runs/signoff.csv`` (R9's rows for ``cgm``, R8's for ``cgm_1000``). R10's figures equal R9's and R8's to the last digit, but for the RTL simulation time: setup +115.8 ps and +44.6 ps, hold +4.77 ps in both, 67.32 mW and 74.74 mW, static drop 1.06% and 1.18% at its worst rail. Every own check passed and rejected its bad case, in the last 4 minutes of the run. The idle ratio was 2.41% at 900 MHz and 2.34% at 1,000 MHz, the own drop at 1.25 times 1.62% on VDD and 1.50% on VSS, and the SLVT share 6.3%.

Time from the start of each configuration's run at which each group ended (``report.json``):

===========  ==========================  ==========================
Group        ``cgm``                     ``cgm_1000``
===========  ==========================  ==========================
function     609 s (mutants)             514 s (gatesim)
logic        379 s (rtl)                 449 s (rtl)
decks        640 s (drc)                 672 s (drc)
layout       1,479 s (routing)           1,434 s (routing)
timing       863 s (slack)               888 s (corners)
audits       3,514 s (sdc)               3,428 s (sdc)
===========  ==========================  ==========================

The release checks, ``signoff run signoff/NAME.toml --release --out build/signoff-release/NAME`` on R10's build, ran one after the other once R10 had ended, from 17:21 to 19:30 UTC. Both gave SIGNOFF PASS with 28 checks passed and ``"release": true``: ``cgm`` in 65.6 minutes, its audits ending at 3,920 s, and ``cgm_1000`` in 63.0 minutes. Release 1.1 is commit ``354f90c`` on R10 and these two checks.

Release 1.0.1
=============

A run of ``make signoff`` at ``b224fed`` on another machine of the same kind (15 cores, 48 GB) ended ``SIGNOFF FAIL`` after 109.6 minutes. The constraint audits of the three modes at SS, one thread each, had not finished when the command's time-out of 60 minutes stopped them, so ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` could not run and ``record`` missed the four figures they give. Every other check gave R5's figures there.

Where the audit's time goes
---------------------------

The audit of a mode reads the constraints with the path exceptions held back, counts what is timed, puts the exceptions in and counts again. Each count traces every input port alone with a path search from that port. In a whole run the command groups no bits of a bus (it does so only in an early run), so the 760 inputs give 1,520 searches an audit, whatever the constraints name. We timed such searches on R6's final database in a session of our own at SS, with the functional constraints:

==================================================  ================
Search                                              Time, each
==================================================  ================
From one input, 11 inputs of every kind             1.27 to 1.47 s
From one input without its reference pin            1.43 to 1.62 s
To one output, 20 outputs                           0.5 ms
Every endpoint at once, 49,699 paths                6.1 s
==================================================  ================

A search from ``scan_en`` or ``test_mode``, which case analysis holds constant and which reach no timed path, took as long as one from ``cin_tdata[5]``, and taking the reference pin off a port's delay made it no faster. Each search from an input times the whole block again, so its cost follows the block's size and not the constraints, and the SDC's port lists (bus patterns, or the scan inputs named bit by bit) do not change how often it runs. We changed no constraint. 1,520 searches at 1.3 s are about 33 minutes, most of each audit below.

``patience = 4`` in ``signoff/cgm.toml`` (commit ``ee2899a``) makes every time-out of the command four times its own, so the constraint audits may take four hours. The slowest audit seen on this machine took 40.6 minutes. On the other machine they took more than 60, and four hours leave an audit of up to two hours twice its time. No bar and no file of the design changed: ``signoff/cgm.toml`` is the only file that differs from release 1.0 (``265c235``) outside the documents.

Runs
----

R6 is ``make signoff`` at ``b224fed`` (the commit that failed elsewhere), from a clean clone with an empty HOME, alone on this machine, 08:28 to 09:28 UTC on 2026-12-23 (59.1 minutes): ``SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, the record 26 of 26, and every own check passed with its bad case rejected.

R7 is ``make signoff`` at ``ee2899a``, from a clean clone with an empty HOME, 09:25 to 10:28 UTC (62.3 minutes; a CI run ran beside its minutes 13 to 27): the same verdict, the record 26 of 26, every own check passed. Its figures line equals R5's to the last digit (setup 53.23 ps, hold 6.632 ps, power 66.22 mW, 89,922 synthesized cells, bench 3,991 / 4,000 / 3,999 / 3,985, latency 8). Its database, DEF, netlist and synthesized netlist are byte-equal to R6's.

``signoff run signoff/cgm.toml --release`` on R7's build, in its clean clone with an empty HOME, 11:50 to 12:41 UTC (51.1 minutes, alone but for a layout flow and a power and IR check of the 1,000 MHz trial): ``SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, the record 26 of 26, the goals 6 of 6, and ``"release": true`` in ``report.json`` with R7's figures. R7 and this run sign release 1.0.1 at ``ee2899a``.

Constraint audits, from the start and end of each audit's log (``build/signoff/cgm/timing/MODE/SS/audit.log``):

=======  ===============  ===============  ===============
Mode     R6               R7               R7, release
=======  ===============  ===============  ===============
func     39.3 min         40.6 min         36.5 min
shift    35.5 min         37.8 min         34.2 min
mbist    39.2 min         40.6 min         36.9 min
=======  ===============  ===============  ===============

Time by check group
-------------------

The checks of a run start together, and ``report.json`` gives for each the time from the start of the run at which it ended. A group ends with its last check:

===========  ====================  =========  =========
Group        Last check            R6         R7
===========  ====================  =========  =========
project      lock, goals, record   0 s        0 s
function     gatesim               484 s      542 s
logic        rtl, crossings        403 s      535 s
decks        drc                   593 s      681 s
layout       routing               1,314 s    1,762 s
timing       slack                 774 s      888 s
timing       sdc (the audits)      3,147 s    3,338 s
===========  ====================  =========  =========

So a whole sign-off of this block takes about 53 to 56 minutes here, and the audits take 35 of them after the others end; without the audits the run would end with ``routing`` at 22 to 30 minutes. Synthesis and the layout flow take about 4 minutes before it and the own checks about 3 minutes after it. A job that signs off two configurations on one layout needs two such runs one after the other: a second run beside the first ran this machine out of memory before (R4 below), and the machine held up to about 25 GB in use during R6.

Run R5 and release 1.0
======================

``make signoff`` at commit ``265c235``, in a clean clone with an empty HOME, started 03:36 and ended 04:46 UTC on 2026-12-23 (69.7 minutes; its first 17 minutes ran beside the release check of R4 below). Verdict lines::

   SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed
   PASS  goals        6 of 6 items passed

``build/signoff-summary.txt``: ``commit 265c235``, ``sign-off verdict: PASS``, ``own checks: all passed``. Against R4, 41 of the 143 figures changed: the RTL simulation time (2.9 s against 3.2 s) and 40 from the one hold buffer of the ECO (``eco_hold.rst``), namely hold and, in their last digits, the cell, wire, via, clock arrival and power figures. The others, the IR drop and the bench among them, are equal. The record check compares with R3's ``runs/signoff.csv``, whose figures R5 meets within the command's 2%. Excerpts of ``build/signoff/cgm/report.json`` that differ from R3's:

.. code-block:: text

   slack: hold/func/FF    +6.6 ps, g_family[1].u_lane.g_run[3].head_q[10] to g_family[1].u_lane.g_run[2].prefetch_q[10]/SI
          hold/func/SS    +26.6 ps, g_family[2].u_lane.row_start_select[1] to g_family[2].u_lane.g_entry[2].nonzero_q[5]/SI
          hold/func/TT    +15.9 ps; the same in shift and mbist
   placement: 107,251 cells, utilization 58.2%
   power: 66.2 mW on test=virus at TT, as in R3

Setup (+53.2 ps at SS), the clocks, electrical, IR (0.98% VDD, 0.96% VSS), routing, DRC, LVS, equivalence, crossings, goals, coverage, mutants and gatesim give R3's figures, listed under R3 below.

Own checks in R5, where they differ from R3's:

.. code-block:: text

   eco: constraints without a driving cell rejected as expected         (new: eco-sdc-bad)
   SLVT share 3.4% of 107,251 cells, limit 28%
   handoff: 21 files match cgm_manifest.txt; SS view hold +21.5 ps and FF view +7.0 ps without the driving cell
            (seven bad cases rejected)

The power ratio (2.02%), the IR maps at 1.25 times the virus power (VDD 1.45%, VSS 1.30%, the map files byte for byte R3's), the scan, X-propagation and MBIST simulations and the pin order give R3's results. ``doc/layout.png`` was drawn again from R5's final DEF by ``make layout-picture``.

Release check on R5
===================

``signoff run signoff/cgm.toml --release`` on the build of R5 (commit ``265c235``), from its clean clone with an empty HOME, started 04:46 and ended 05:45 UTC on 2026-12-23 (58.3 minutes). A CI run of ``265c235`` ran beside it from its 18th to its 28th minute, and nothing else heavy. Verdict lines::

   PASS  goals        6 of 6 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``report.json`` of the run gives ``"release": true`` and the verdict ``PASS``; its figures line equals R5's (setup 53.23 ps, hold 6.632 ps, power 66.22 mW). With R5 this run signs release 1.0 at ``265c235``.

Release check on R4
===================

``signoff run signoff/cgm.toml --release`` on the build of R4 (commit ``d72f85d``), from its clean clone with an empty HOME, started 02:51 and ended 03:52 UTC on 2026-12-23 (61.3 minutes): ``SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, the record 26 of 26 and the goals 6 of 6. It showed that the release bars add no failure to the figures of R3 and R4. R5 followed it with the ECO change, so release 1.0 stands on R5.

Run R4
======

``make signoff`` at commit ``d72f85d``, in a clean clone with an empty HOME, started 00:57 and ended 01:57 UTC on 2026-12-23 (59.8 minutes). A first start at 00:38 was stopped 17 minutes in, when the kernel ended its sign-off process for lack of memory beside a second sign-off run on the same machine; that start gave no verdict and is not counted. Verdict lines::

   SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       26 of 26 items passed

``build/signoff-summary.txt``: ``sign-off verdict: PASS``, ``own checks: all passed``. Of the 143 figures of the report, all but the RTL simulation time are equal to R3's, and the power ratio and IR results of the own checks are byte for byte R3's. The R3 excerpts below stand for R4 as well.

Run R3
======

``make signoff SIGNOFF_FLAGS=--record`` at commit ``76b7772``, in a clean clone with an empty HOME, started 23:34 UTC on 2026-12-22 and ended 00:35 UTC on 2026-12-23 (61.5 minutes: 4 of flow, 54 of sign-off, 3 of own checks). Verdict lines::

   SIGNOFF PASS cgm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   PASS  goals        6 of 6 items passed

``build/signoff-summary.txt``: ``sign-off verdict: PASS``, ``own checks: all passed``. Excerpts of ``build/signoff/cgm/report.json``:

.. code-block:: text

   slack: setup/func/SS   +53.2 ps, u_row_seq.copy_ctime[4] to u_row_seq.threshold_q[3][33]; lane loop (order) +60.0 ps
          hold/func/FF    +4.7 ps, scan_in[9] to g_family[1].u_lane.g_run[3].head_q[62]/SI; +7.2 ps at SS
          setup/TT  +208.2 ps; setup/FF  +286.3 ps; shift setup/SS +789.2 ps
   clocks: clk_core latency 318.9 ps at SS, skew 29.1 ps, port skew 10.9 ps (limit 55.6), clock slew 28.4 ps at TT (limit 60)
   electrical: 19 of 19 items, port_buffers included; worst slew 208.4 ps at SS (limit 320)
   power: 66.2 mW on test=virus at TT: 18.0 mW in the ten macros at 1.8 mW each, 2.6 mW switching the nets
          that the macros' read-data outputs drive, clock 7.1 mW, leakage 0.07 mW; 100% of 468,130 pins annotated
   ir: drop/VDD 0.979% (6.85 mV) at clkbuf_leaf_25__024334_ (36.67, 84.51);
       drop/VSS 0.958% (6.71 mV) at clkbuf_leaf_1__024376_ (3.08, 23.22); limit 2.4%
   routing: 0 violations, 0 opens, 0 shorts, 719.5 mm of signal wire on M2 to M7, none above M7
   drc: 0 violations; the deck ran on 77 of the die's 384 windows; 78,479 markers in 17 rules that stock blocks break too are not judged
   lvs: 0 shorts, 0 of 109,073 nets open, metal traced to the cells' pins (no ASAP7 device deck)
   equiv: 816 of 816 outputs and 23,663 of 23,663 register next states proved equal to the synthesized netlist, with scan_en = 0
   crossings: 638 crossings, 11 of 11 items
   placement: 107,250 cells, utilization 58.2%, die 154.278 x 230.310 um, core 152.118 x 228.150 um
   goals: workload 3,991, virus 4,000, latency 8, die area 35,532 um2, shared rows (steady) 3,999
   coverage: 100% of lines, 95.9% of branches; mutants 28 of 30 and 19 of 20; gatesim 24 of 24

Own checks in R3:

.. code-block:: text

   outline: starting utilization 53.1%; with the limit set to 50% the floorplan stops, as it must
   ports: 0 signal ports without a buffer or inverter          (bad case: 767 on the power-grid database, rejected)
   scan: 16 chains, 23,604 of 23,604 scan flops, 256 bits out as shifted in on each    (bad: chain broken, rejected)
   xprop_tb passes on the synthesized and the final netlist    (bad: rejected)
   mbist_tb: done 1, fail 0 on all ten macros                  (bad: one macro failing, rejected)
   SLVT share 3.4% of 107,250 cells, limit 28%                 (bad: 42.9% of 7 cells, rejected)
   pin order: 1,592 pins written                               (bad: three faults, rejected)
   power: idle standard cells 0.520 mW, workload 25.772 mW at TT, ratio 2.02%, limit 15%   (bad cases rejected)
   ir: VDD 10.13 mV (1.45%) at clkbuf_leaf_19__024308_ (36.67, 175.23),
       VSS 9.11 mV (1.30%) at clkbuf_leaf_1__024376_ (3.08, 23.22), at 1.25 times the virus power, limit 21.0 mV (3%)
   handoff: 21 files match cgm_manifest.txt; SS view hold -10.6 ps and FF view -4.0 ps without the driving cell
            (seven bad cases rejected)

Against R2, setup gained 3.3 ps and hold lost 2.5 ps at FF, on the same ``scan_in`` path into the first flop of chain 9. The tree buffers' padding and the straps moved the placement; the hold margin on the scan inputs stays thin, and the hand-off views without the driving cell read -10.6 ps at SS on those ports (see the integration notes). The drop fell from 1.59% to 0.98% on VDD and from 1.57% to 0.96% on VSS at the virus power, and from 2.01% to 1.45% and from 2.08% to 1.30% at 1.25 times it.

Run R2
======

``make signoff`` at commit ``cb97c1f``, in a clean clone with an empty HOME, started 18:47 and ended 20:01 UTC on 2026-12-22. Verdict line::

   SIGNOFF PASS cgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed

``build/signoff-summary.txt``: ``sign-off verdict: PASS``, ``own checks: all passed``. The layout inputs did not change from R1, and the flow repeats at its fixed thread count: of the 140 figures of the report, all but the RTL simulation time (3.03 s in R1, 2.91 s in R2) are equal, the bench with its read-choice checks included (coverage 100% and 95.9%, mutants 28 of 30 and 19 of 20). The power ratio and IR results of the own checks are byte for byte those of R1, as are the IR maps. The R1 excerpts below therefore stand for R2 as well.

Run R1
======

``make signoff SIGNOFF_FLAGS=--record`` at commit ``dd8ba02``, in a clean clone, started 17:03 and ended 18:22 UTC on 2026-12-22: 5 minutes of flow from synthesis to GDS, 64 minutes of sign-off (the three SS timing runs of the sign-off command take most of it, on one thread each) and 10 minutes of own checks. The bench then was that of commit ``dd8ba02``; the read-choice checks of ``bench.rst`` came after.

Verdict line::

   SIGNOFF PASS cgm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A because a clean clone has no lock folder beside it; the limits file in ``signoff/`` is the locked one. ``record`` is N/A because the run wrote the record. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in a flat block with no ECO and no fault list. ``antenna``: the kit has no antenna rules.

Excerpts of ``build/signoff/cgm/report.json``:

.. code-block:: text

   slack: setup/func/SS   +49.96 ps, g_family[0].u_lane.g_entry[3].nonzero_q[3] to g_family[0].u_lane.order[5]
          hold, worst mode and corner  +7.25 ps at FF (func, shift, mbist alike); +24.25 ps at SS
          setup/TT  +234.2 ps; setup/FF  +301.4 ps; shift setup/SS +806.8 ps
   clocks: clk_core latency 319.4 ps at SS, skew 30.8 ps, port skew 12.3 ps (limit 55.6), clock slew 29.6 ps at TT (limit 60)
   electrical: 19 of 19 items, port_buffers included; worst slew 263.5 ps at SS (limit 320)
   power: 66.3 mW on test=virus at TT, of which macros 20.6 mW (18.0 mW at 1.8 mW each and 2.6 mW switching the nets of their read-data outputs), clock 7.0 mW, leakage 0.07 mW; 100% of 468,012 pins annotated
   ir: drop/VDD 1.591% (11.1 mV) at clkbuf_0__024402_ (4.97, 204.39); drop/VSS 1.566% (11.0 mV) at port_buffer11036 (1.32, 23.22); limit 2.4%
   routing: 0 violations, 0 opens, 0 shorts, 723.4 mm of signal wire on M2 to M7, none above M7
   drc: 0 violations; the deck ran on 77 of the die's 384 windows; 76,821 markers in 20 rules that stock blocks break too are not judged
   lvs: 0 shorts, 0 of 109,533 nets open, metal traced to the cells' pins (no ASAP7 device deck)
   equiv: 816 of 816 outputs and 23,663 of 23,663 register next states proved equal to the synthesized netlist, with scan_en = 0
   crossings: 638 crossings, 11 of 11 items
   placement: 107,597 cells, utilization 58.3%, die 154.278 x 230.310 um, core 152.118 x 228.150 um
   coverage: 100% of lines, 95.9% of branches; mutants 28 of 30 and 19 of 20; gatesim 24 of 24

The IR drop before and after its fixes, each at the virus power (sign-off) and at 1.25 times it (``make ir-maps``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout and power
     - Sign-off VDD
     - Sign-off VSS
     - 1.25x VDD
     - 1.25x VSS
   * - S1, macro Liberty energies counted
     - 3.27%
     - 2.78%
     - not run
     - not run
   * - S1 layout, macro Liberty copy without power tables
     - 1.82%
     - 1.86%
     - 2.30%
     - 2.54%
   * - Port buffers, the same grid
     - not run
     - not run
     - 2.33%
     - 2.53%
   * - R1, dense band over the ingest channel
     - 1.59%
     - 1.57%
     - 2.01%
     - 2.08%

The limits are 2.4% at the virus power and 3% at 1.25 times it. The 1.25x figures come from the project's own grid analysis (``power.rst``), which reads the drop at every instance from the bump landings; the sign-off command feeds the rails over their M9 pin shapes, so the two do not scale into each other exactly.

Own checks in R1 (``build/signoff-summary.txt``: ``own checks: all passed``):

.. code-block:: text

   ports: 0 signal ports without a buffer or inverter          (bad case: 767 on the power-grid database, rejected)
   scan: 16 chains, 23,604 of 23,604 scan flops, 256 bits out as shifted in on each    (bad: chain 8 broken, rejected)
   xprop_tb passes on the synthesized and the final netlist    (bad: fam0_tvalid is x, rejected)
   mbist_tb: done 1, fail 0 on all ten macros                  (bad: one macro failing, rejected)
   SLVT share 3.8% of 107,597 cells, limit 28%                 (bad: 42.9% of 7 cells, rejected)
   pin order: 1,592 pins written                               (bad: three faults, rejected)
   power: idle standard cells 0.560 mW, workload 25.727 mW at TT, ratio 2.18%, limit 15%   (bad cases rejected)
   ir: VDD 14.10 mV (2.01%), VSS 14.56 mV (2.08%) at 1.25 times the virus power, limit 21.0 mV (3%)  (bad cases rejected)
   handoff: 11 files; SS view hold -15.0 ps and FF view -1.9 ps without the driving cell (see the integration notes, Hand-off views)

``runs/signoff.csv`` is written by the sign-off command in a run with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``) and is committed as it wrote it.
