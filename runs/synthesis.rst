First synthesis and the choice of FANIN
=======================================

The merger was synthesized flat at the SS corner from the files of ``design.json``, against the
flow's constraints (``flow/sdc/cgm.sdc``: functional timing at 1,111 ps with ``scan_en`` and
``test_mode`` free). Registers keep their RTL names and polarity, and every flop maps to a plain
``DFFHQN`` or ``DFFLQN`` cell so that the layout can swap it for its scan twin. The tool settings
are described in ``tools/README.rst``. The runs used the RTL once all fifteen files had landed.
Units were still being edited, so the figures will move by a few percent.

Cell count and FANIN
--------------------

We synthesized at the RTL default of 8 and then at 7 and 6 (``make synth FANIN=n``). Logic cells
are all cells but buffers and ties. Areas are cell areas in um2; the ten register files add
2,752 um2 to the total.

=====  =======  ===========  =========  ===============  ==========  ======  ==================
FANIN  Cells    Logic cells  Registers  Std-cell area    Total area  SLVT    Placed (estimate)
=====  =======  ===========  =========  ===============  ==========  ======  ==================
8      114,904  114,591      27,209     16,649           19,400      5.1%    129,000
7      105,922  105,620      25,431     15,324           18,076      4.7%    119,000
6      95,776   95,473       23,657     14,030           16,782      4.5%    107,000
=====  =======  ===========  =========  ===============  ==========  ======  ==================

The placed count adds what the layout is expected to insert at FANIN 6:

* about 1,600 port buffers, one for each of the 1,592 port bits;
* about 1,200 clock buffers, at 20 registers a leaf;
* about 2,400 buffers on high-fanout nets (2.5%), such as the row start select of each lane and
  ``scan_en``;
* about 6,600 hold buffers, taking 0.28 a flop as seen on scan chains in this kit at the fast
  corner.

That is a factor of 1.12 on the synthesized count. Tap and filler cells are not counted.

**We recommend FANIN 6.** It comes nearest the planned 50,000 placed cells but still misses it by
a factor of about two. The plan assumed 13,700 flops; the RTL has 23,657 at FANIN 6, of which
each family holds about 1,440 in its output FIFO, 710 in its resolver and 1,100 in lane control
beside the 1,536 of its heads and prefetch registers. Because the library's flops have only an
inverted output, each register also carries an inverter, which is about a quarter of all cells.

The floorplan has to follow. The plan allowed 9,000 um2 of standard cells. At FANIN 6 synthesis
gives 14,030 um2, the scan swap adds about 1,720 um2 (0.073 um2 a flop), and repair and the tree
add some 10% more, about 17,300 um2 in all. At 53% utilization with the 2,809 um2 of macros
that is a core of about 35,500 um2, or about 154 um by 231 um at 3:2, against the planned
122 um by 183 um.

Threshold voltage
-----------------

The first runs offered RVT and LVT cells only, and the lanes missed the clock by the layout
estimate of synthesis. The misses sit in the lane loop, from the row start select and the SRAM
read data through the precedence matrix update. We then offered SLVT as well. Synthesis prices
its leakage and used it on about 5% of the cells, well under the limit of 28%.

=====  ====================  ====================
FANIN  RVT and LVT           RVT, LVT and SLVT
=====  ====================  ====================
8      113,830 cells, -291   114,904 cells, +1
6      96,262 cells, -285    95,776 cells, +4
=====  ====================  ====================

Slack is in ps at 1,111 ps, by the layout estimate of synthesis (buffered wires, estimated clock
tree, no derates).

Worst paths at synthesis
------------------------

These slacks are timed with ideal clocks and wire loads by fanout, before any buffering, so the
high-fanout selects of the lanes read worse here than in the estimate above. Crossings are
bounded at 1,111 ps without clock latency.

==========================  ====================================================  ========  ========
Clock or group              Worst path                                            FANIN 8   FANIN 6
==========================  ====================================================  ========  ========
``clk_core``                lane ``row_start_select`` to ``order`` (matrix)       -295      -127
``clk_core``, macro read    lane SRAM read data to ``order``                      n/a       -42
``clk_core``, macro inputs  lane ``row_start_select`` to SRAM ``ren_in``          -121      n/a
``ring_clk``                ``frame_address`` to ``cfg_ttl``                      +9,036    +9,059
``tck``                     TAP ``state`` to ``tdo`` (falling edge)               +9,315    +9,364
``ring_clk`` to core        ``cfg_start`` to its synchronizer                     +809      +759
core to ``ring_clk``        ``error_q`` to its synchronizer                       +853      +861
``tck`` to core             ``mbist_start`` to its synchronizer                   +924      +917
core to ``tck``             MBIST ``fail`` to the status DR                       +766      +773
Reset ports                 ``rst_core_n`` to its synchronizer                    +1,115    +1,115
Inputs                      ``famN_tready`` and ``scan_en`` fanout                -191      -73
Outputs                     ``cin_tready``, ``famN_tkeep``                        +317      +335
==========================  ====================================================  ========  ========

The lane loop is the one that layout must close. Its start select fans out to 79 loads in one
net, and its buffering decides the slack.

Checks
------

* The synthesized netlists at FANIN 8 and 6 were proved equivalent to the RTL (``make equiv``) in
  32 s and 24 s. The proof starts from all three resets asserted, holds ``scan_en`` at 0 and does
  not compare ``scan_out``, which the RTL ties low.
* The proof takes an unknown value of the RTL as a free choice. ``cgm_out`` reads its seven-entry
  FIFO with a three-bit pointer, so index 7 reads past the end and is unknown in simulation, while
  the netlist takes some value there. We have not checked that the head is never used at that
  pointer. An array of eight entries or a guarded index would remove the unknown.
* The first equivalence jobs failed to give an answer. One demanded that the netlist agree for
  every value of that unknown and found no relation between the registers, one ran 30 minutes
  without a result, and one that paired registers by name found no partners. The settings that
  passed are described in ``tools/README.rst``.
* The early sign-off run on the FANIN 8 netlist passed its constraint checks in every mode
  (lock, sdc, constrained, exceptions).
* Not yet checked: the netlist at FANIN 7 was not proved equivalent, and no layout was run, so
  every slack above is an estimate. The macros rest on a typical-only view, which the constraints
  derate by 10%.
