==========================
ECO: hold at the hand-off
==========================

Release runs R3 and R4 met hold in every mode with the specification's driving cell on the inputs, at +4.7 ps at FF on the path from ``scan_in[9]`` into the first flop of scan chain 9 (``g_family[1].u_lane.g_run[3].head_q[62]``, pin SI). The hand-off views are written without that driving cell, because the timing model would otherwise count it into every arc from the clock port. With the input's transition ideal, that same path read -10.6 ps at SS and -4.0 ps at FF in the views of R3 and R4, so a chip whose scan source sat close to the port would have had to add delay there. Flat timing of a chip also reads hold inside a block a few picoseconds worse than the block alone. These notes record the change to the ECO stage that mends this on the routed database, and its figures before and after.

Cause
=====

We timed the final database of R4 (``7_eco.odb``, extracted wires) in the layout tool, one corner a session, with the functional constraints with and without the driving cell, as the hand-off views are written:

==========================  ===============  ===============
Worst hold, ``func``        With the driver  Without it
==========================  ===============  ===============
SS                          +7.0 ps          -10.6 ps
FF                          +4.7 ps          -4.0 ps
==========================  ===============  ===============

Without the driver only this one end missed, at both corners. The next ends were +7.0 ps at FF (scan inputs of ``head_q[15]`` in lane 0 and ``prefetch_q[10]`` in lane 1, fed by flops inside the block) and +27.5 ps at SS, and no other port path came within 5 ps. The path runs from the port through one BUFx12f into SI (41 ps at SS without the driver), while the flop's clock, behind the lane gate and the head gate of run 3, arrives 39 ps after the register that the port delays count from (the tree's mean arrival). The driving cell's own delay and slope were therefore most of the path's hold margin.

Change
======

The ECO stage (``flow/scripts/7_eco.tcl``, commit ``265c235``):

* reads the flow's constraints without the inputs' driving cell (``build/cgm/eco/cgm_ideal_inputs.sdc``, written by make from ``flow/sdc/cgm.sdc``; the rule stops when there is no driving cell to leave out, and ``make eco-sdc-bad`` shows that stop);
* reads them after the first extraction, as the hand-off views do, since the port delays follow the tree's mean arrival with the wires in;
* judges hold at SS and FF, where it judged FF alone;
* gives each end under the hold margin, now 5 ps, a ``BUFx2_ASAP7_75t_R`` ahead of its pin, placed at the end's cell, round by round until the estimate meets the margin, and stops when 20 or more ends miss or four rounds do not suffice;
* routes again only the nets whose pins changed.

Two attempts came first, on a copy of the R4 build, and were not kept:

* The layout tool's hold repair with a margin of 5 ps added 1,628 hold buffers and resized 80 cells to mend this one end. It also pads ends that meet the margin, with the global router's wire estimate. With a margin of 2 ps it added 1,523. Either would have moved the power, the IR maps and the routing of the whole block for one path.
* With the constraints read before the extraction, as the other stages read them, the reference register of the port delays was chosen on unrouted clock nets, and the end read -2.9 ps instead of -11.1 ps.

Result
======

On the copy of the R4 build the stage added one buffer, ``eco_hold21064`` at (47.95, 141.48) um, one row above the flop, and routed two nets again; the router ended with no violation. Release run R5 (``runs/signoff.rst``) rebuilt the block from a clean clone at ``265c235`` and gave the same stage log:

::

   eco: before, setup worst 43.5 ps, total negative 0.0 ps at ss, hold worst -11.1 ps, total negative -11.1 ps at ss and ff
   eco: hold round 1, -11.1 ps at g_family[1].u_lane.g_run[3].head_q[62]$_SDFFE_PP0P_/SI, buffer eco_hold21064
   eco: 2 nets to route again
   eco: after, setup worst 43.5 ps, total negative 0.0 ps at ss, hold worst 6.1 ps, total negative 0.0 ps at ss and ff

==================================================  ===============  ===============
Figure                                              R4               After
==================================================  ===============  ===============
Sign-off hold at FF, worst of the modes             +4.7 ps          +6.6 ps
Sign-off hold at SS, worst of the modes             +7.2 ps          +26.6 ps
Sign-off setup at SS                                +53.2 ps         +53.2 ps
Hand-off view hold at SS, without the driver        -10.6 ps         +21.5 ps
Hand-off view hold at FF, without the driver        -4.0 ps          +7.0 ps
==================================================  ===============  ===============

The sign-off figures of the "After" column come from ``signoff run signoff/cgm.toml --only timing`` on the copy of the R4 build, and the view figures from the hand-off script on that copy, one corner a session. R5 repeats them (``runs/signoff.rst``). The worst hold at FF is now on the scan input of ``prefetch_q[10]`` in lane 1, fed by ``head_q[10]`` of run 3, a path inside the block.
