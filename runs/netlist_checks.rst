Netlist checks of the placed and final layout
=============================================

The sign-off command does not shift the scan chains, simulate the reset in four states, run MBIST
through the TAP, count SLVT cells or write the pin order. We cover these with five short checks
of our own in ``scripts/checks.mk``. Each one also has a ``-bad`` target that runs the same check
on a broken input from ``tests/cases`` and passes only when the check rejects it. The testbenches
(``tests/scan_tb.sv``, ``tests/xprop_tb.sv``, ``tests/mbist_tb.sv``) drive and read the ports of
``cgm`` and nothing else.

==================  ==============================================================  =========================
Target              Check                                                           Bad input
==================  ==============================================================  =========================
``scan-sim``        256 bits through each of the 16 chains in shift mode, against   one flop cut out of a
                    the length and polarity traced in the DEF beside the netlist    chain
``xprop-sim``       Four-state reset, no control output unknown, on the             family 0's local reset
                    synthesized and the layout netlist                              tied off
``mbist-sim``       IDCODE, BYPASS and MBIST of all ten macros through the TAP in   a macro model with one
                    mbist mode                                                      read bit stuck at 0
``slvt-share``      SLVT cells against the limit of 28% of cells                    a small netlist at 43%
``pin-order``       Pin, edge, layer and position along each edge, written to       pins on one spot, off
                    ``build/cgm/cgm_pin_order.csv``                                 the edges, unplaced
==================  ==============================================================  =========================

``CHECK_NETLIST`` names the layout netlist (``build/cgm/3_place.v`` by default) and
``CHECK_DEF`` the DEF beside it. ``make netlist-checks CHECK_NETLIST=build/cgm/6_final.v`` runs
all five on the final layout, and ``netlist-checks-bad`` runs the five bad cases.

Inputs
------

The netlists were copied from ``build/cgm`` before the runs, because the layout was being rerun
beside them. They come from the RTL at commit a80e183, with layout scripts that were not yet
committed at the time. The checks ran at commit 9be97a7.

==================  ===========  ============  ===========  =====================================
Netlist             Stage        SHA-256       Std cells    Notes
==================  ===========  ============  ===========  =====================================
``cgm_synth.v``     synthesis    8cc78f991132  89,887       no scan chains
``3_place.v``       placement    132d2919e56c  97,461       DEF 5ba4852bb74e
``6_final.v``       final        df6aba0dc6a4  107,719      DEF f1593af0fd31
==================  ===========  ============  ===========  =====================================

The ECO stage found nothing to repair, and ``7_eco.v`` and its DEF were identical to the final
ones, so they were not run separately.

Results
-------

Every check passed on both layout netlists, and every bad case was rejected.

==================  ===============================  ===============================  ===============================
Target              Placed                           Final                            Bad case
==================  ===============================  ===============================  ===============================
``scan-sim``        pass, 16 chains                  pass, 16 chains                  chain 8 gives the pattern after
                                                                                      1,529 shifts instead of 1,530
``xprop-sim``       pass (synthesized: pass)         pass (synthesized: pass)         ``fam0_tvalid`` and
                                                                                      ``fam0_tlast`` unknown
``mbist-sim``       pass, DONE at 3.8 us, no FAIL    pass, DONE at 3.8 us, no FAIL    FAIL and fail bit 5 (lane 2,
                                                                                      bits 127:64) alone
``slvt-share``      4.0% of 97,461                   3.7% of 107,719                  42.9% of 7
``pin-order``       1,592 pins                       1,592 pins                       three faults found, no file
==================  ===============================  ===============================  ===============================

Scan
~~~~

The chains traced in both DEFs have the same lengths. Chains 0 to 14 on ``clk_core`` hold 1,530 or 1,531
flops and chain 15 on ``ring_clk`` holds 651, so all 23,604 scan flops are on a chain. The scan
flops have an inverting output only, so the three chains of 1,531 flops and chain 15 give the
pattern back inverted. Both clocks shift at 10 ns with every flop and clock-gate latch starting
unknown, and 23,588 of the 23,604 samples of ``scan_out`` before the pattern arrives are unknown.
Each run took about 4 s.

::

   chain  4  1531 flops  256 bits out as shifted in
   chain 15   651 flops  256 bits out as shifted in
   SCAN PASS

In the bad case the flop ``g_family[0].g_sram[0].u_sram.mbist_fail`` is taken out of chain 8
while the DEF still holds it::

   ERROR: chain  8  1530 flops  119 of 256 bits wrong, pattern out after 1529 shifts
   SCAN FAIL: 1 of 16 chains

Reset in four states
~~~~~~~~~~~~~~~~~~~~

All three resets are held low for 200 ns from time 0 with the clocks at their functional
periods, then released apart from each other and from the clock edges. The 17 control outputs
are ``cin_tready``, ``rin_tready``, the four ``cin_credit_valid`` bits, ``rin_credit_valid``,
``famN_tvalid``, ``famN_tlast``, ``ring_out_valid`` and ``tdo``. The block has no tri-state
output, so ``tdo`` has no enable to check. Five of them are unknown before the first clock edge.
All are known at every falling edge of the three clocks from 40 ns into reset to 400 core cycles
after it (642 samples), on the synthesized netlist and on both layout netlists.

With the D input of ``g_family[0].u_out.rst_local_n`` tied high, family 0's output unit is never
reset::

   ERROR: fam0_tlast is x at 41.0 ns (clk_core falling edge)
   ERROR: fam0_tvalid is x at 202.0 ns (clk_core falling edge)
   XPROP FAIL: 1115 unknown samples on 2 outputs

MBIST and TAP
~~~~~~~~~~~~~

With ``test_mode`` high, ``scan_en`` low and ``clk_core`` at 1.111 ns, the TAP reads IDCODE
32'h1C6A0001 after Test-Logic-Reset and again after loading it, and BYPASS passes one bit.
MBIST_CTRL (4'b1000) starts the march and reads back START 0 before and 1 after. MBIST_STATUS
(4'b1001) shows DONE at the third poll, with FAIL and all ten fail bits at 0. No fail bit was
seen before DONE. In the bad case the high macro of lane 2 has read bit 17 stuck at 0::

   MBIST_STATUS at 3830.0 ns, poll 3: done 1, fail 1, macros 0000100000 (macro 9 first)
   MBIST FAIL: 2 errors

Not run
-------

* The runs have no timing. Cell delays, the models' timing checks and SDF are off, so shift and
  MBIST timing rest on the sign-off timing of the shift and mbist modes.
* The scan check shifts only. No capture cycle and no ATPG pattern was run.
* The reset check keeps every functional input idle after reset. Traffic after reset is left to
  the sign-off gate-level runs of the bench.
* MBIST ran on the behavioural register file model. The macro's own read timing is not modelled.
* ``7_eco.v`` was not run, being the same file as ``6_final.v``.
* None of these targets is part of CI yet.
