.. ===========================================================================
.. sfr_top_clock_tree.rst   Threshold route, clock trunk and top clock trees
.. ===========================================================================

===================================================
Run record: threshold route and clock of the top
===================================================

1. Runs
=======

The top was taken from placement through the port buffers, the threshold
route, the clock trunk and the trees below it (``4_cts``). The first trials
used the top netlist with the RTL's explicit clock gates (106 gates) and the
partition's views from its placement; the kept design uses the netlist with
inferred clock gates (24,807 cells, 252 gates) and the routed partition's
views. Latencies are mid-way between early and late arrival at the slow
corner unless stated.

2. Threshold route
==================

After placement the heap root reached the strip registers under partition 0
through an INVx1 and six BUFx2 and BUFx3 repeaters that repair had chosen,
arriving at 861.5 ps on placement estimates. The stage after placement now
removes the placement buffers on the root's way to every strip register and
lays one repeater chain for each root bit: a BUFx12f (LVT) beside each
strip's reset gate, nearest partition first, with further repeaters where two
stops lie more than 160 um apart. The chains and their repeaters are kept
from later repair and are routed on M6 and M7. The result is listed below.

================================  ===================  ===================
Figure                            Repair's buffers     Repeater chains
================================  ===================  ===================
Repeaters                         6 per bit, x2 to x3  121 x BUFx12f
Arrival at partition 0's strip    861.5 ps             553.9 ps
Slack (ideal clocks, placement)   228.5 ps             517.8 ps
================================  ===================  ===================

Of the new arrival, 205 ps pass before the first repeater (the root
register, its inverter and a load buffer beside the heap), 243 ps in the
chain, and 106 ps in the strip's reset gate and its wire to the register.

3. Clock trunk and trees
========================

The trunk starts with a BUFx24 (LVT) at the southwest clock pin and runs
east along the strip at 12.15 um, with a repeater at half way, to a node
midway between partitions 1 and 2. Two nodes under it drive the partitions'
clock pins straight, and beside each partition a tap for the top's registers
and a tap for its clock gates; the east node also feeds the pair of east
column taps through one repeater. The trunk nets carry a rule of double
width and spacing on M6 and M7. The trees below the taps, below every clock
gate and on the register clock are built by the tree builder on those nets.

The first trial built one tap per group, with LVT buffers, timed on
placement estimates::

    branch clock_tap_1          n=485  regs 415.6..420.2    (ungated)
    branch u_engine.u_confirm_stage.u_gate.u_icg  n=216  mean 674.2
    cts: slow top registers 415.1 to 654.9 ps (mean 535.3), spread 239.8 ps

Three causes were found. The tree builder does not balance the trees behind
clock gates against the rest when it is given the tap nets, so every gated
register came 100 to 230 ps after the ungated ones. Placement estimates
price the trunk's wide M6 and M7 wires as narrow ones: the partitions' clock
pins read 321.6 ps there and 226 to 235 ps on global routes. And each gated
branch ran through the tap, a tree to the gate, the gate and a tree of three
or four levels.

The kept design splits each tap into one for registers and one for clock
gates, so that the gates see the clock early, builds the trees from SLVT
buffers (the trunk stays LVT), and measures on global routes. Every branch
(a tap's registers, or the registers behind one gate) and every partition is
then brought to the latest of them by SLVT delay buffers at its root, in
rounds on incremental global routes: one buffer first, then whole steps of
22 ps, then a last round to the nearest step. A partition's buffers stand in
front of its clock pin, and each partition's registers are taken from its
Liberty view's clock tree paths, 14 ps past their midpoint, because the
earliest path there is that of its SRAMs. Each SRAM of the top gets a copy of
the leaf buffer nearest it, fed from the same net, so that its clock pin
adds no load to a register leaf.

The two states are compared below (slow corner; the kept design flat over
both levels, from both netlists and their extracted parasitics).

=================================  ===================  ===================
Figure                             First trial          Kept (top-008)
=================================  ===================  ===================
Top registers                      415 to 655 ps        513 to 553 ps
Partition clock pins               321 ps (estimate)    315 to 334 ps
All registers, flat                not measured         483 to 553 ps
Skew, flat                         not measured         70.2 ps (55.3 fast)
Latest late arrival, flat          not measured         588.7 ps
Delay buffers                      none                 1,431
=================================  ===================  ===================

The two latest branches, the engine's candidate registers behind two gates,
spread over 130 um of the strip and set the target 31 ps above the next
branch. The partitions' clock pins then sit 15 to 34 ps past the plan's
300 ps share of the budget, within the 600 ps and 100 ps caps.

4. Hold
=======

Hold repair after the tree needed 8,206 buffers at a margin of 5 ps, and
1,447 more on global routes, almost all on scan paths between neighbouring
flip-flops (QN to SI) at the fast corner. In the first attempt the repair
stopped at its default cap (20% of the cells) after 6,850 buffers, and 49
register-port inputs still missed hold by up to 35 ps, because each port
drove its capture register straight. Every signal port now gets a buffer of
its own after placement (152 of them), which sign-off's electrical check
also asks for, and the cap is 40% for the top.

5. Open
=======

Only the slow corner sets the latency target; the fast corner comes out
within 55 ps flat. The partitions' clock pins miss the plan's 300 ps share.
No trial varied the placement seed.
