.. ===========================================================================
.. sfr_top_route_signoff.rst   Routed top and its sign-off groups
.. ===========================================================================

===================================================
Run record: routed top, timing and layout sign-off
===================================================

1. Runs
=======

The top netlist with inferred clock gates (24,807 cells) was taken to a
routed, filled GDS three times, each with the routed partition's views, and
each result was judged by sign-off's timing and layout groups. Routing uses
M1 to M7 with a quarter of each layer kept back in global routing; M8 and M9
carry only the grid. The GDS holds the partitions as instances of their own
GDS and the kit's cells as instances.

2. Results
==========

The runs are listed below. Slack is sign-off's, from extracted parasitics,
over both modes and both corners.

=========  ==========  ==========  ===========  ===========  ========================================
Run        Setup (ps)  Hold (ps)   Router       IR drop      Sign-off groups timing and layout
                                   violations   (VDD)
=========  ==========  ==========  ===========  ===========  ========================================
top-006    +146.7      +3.7        0            not run      electrical, clocks fail
top-007    +142.4      +4.5        0            2.94%        ir fails
top-008    +121.0 [1]  +6.3 [1]    0            1.66%        layout passes; timing not run again
=========  ==========  ==========  ===========  ===========  ========================================

[1] The flow's own final report; sign-off's timing group was not run on
top-008.

Run top-006 used route and final scripts that were committed afterwards,
together with its fixes, in 436fd33; top-007 is commit 7b92855 and top-008
commit f3c94f9.

3. Causes and fixes
===================

In top-006 two checks failed::

    fail slew/func/SS: 32 pins over; worst u_engine.g_overflow[1].set_q[0]$_DFFE_PP_/SE 0.3482 ns (at most 0.32)
    fail slew/func/TT: 74.585 ps (at most 60), u_heap.hole[0]$_SDFFE_PP1P_/CLK; 11 of 9235 pins over

The scan enable net in the engine met its slew limit on global routes and
missed it on extracted wires, so repair on global routes now keeps 10% of
each slew limit in hand. The late clock pins were the heap's registers,
whose leaf also carried the heap SRAM's clock pin. Each SRAM now gets a copy
of its nearest leaf buffer, and the tree builder aims at 80 ps at the sinks
at the slow corner, which keeps the typical corner under 60 ps. Both checks
passed in top-007.

In top-007 the static drop failed on both rails::

    fail drop/VDD: 2.9404 % (at most 2), 20.6 mV at u_engine.u_index.u_ram (656.294, 22.272)

The east column holds the four top SRAMs (8 mW by the specification) and the
densest logic in one corner of the die, and VDD reaches it only from the
bumps at x = 570.68 and 635.48 um. The index, 8.36 um wide, met only one or two
of the core's M5 straps. An estimate of the drop in the router, with the
grid built again on top-007's database, compared settings:

=====================================================  ==================
Grid change (from top-007)                             Drop at the index
=====================================================  ==================
none                                                   11.9 mV
M8 and M9 straps at 10.8 um in place of 21.6 um        9.0 mV
M5 straps at 2.7 um in place of 5.4 um                 10.1 mV
M7 straps at 5.4 um in place of 10.8 um                10.1 mV
M7, M8 and M9 doubled                                  8.1 mV
M7, M8 and M9 doubled, SRAMs' own M5 straps at 1.62    5.9 mV
=====================================================  ==================

The router's estimate reads lower than sign-off (its activity and layer
resistances differ), so only the ratios were used. The last setting was
kept: M8 and M9 carry no signals, M7 carries 3% of its capacity, and the
SRAMs' own straps stop at their edges, clear of the partitions' pins. The
offsets keep every strap of the earlier grid, so the feed points of the
sign-off configuration still lie on their straps. Sign-off then read 1.66%
(11.7 mV) in top-008.

4. Routing
==========

Every run routed with no violation of the router's rules. Global routing in
top-008 reported 65 tracks over the adjusted capacity before repair, all with
free tracks, at the corner of partition 3 and the west SRAM stack; the
detailed route was clean. The clock trunk routes on M6 and M7; sign-off
noted that it held nets with a non-default rule to the LEF's spacing only.

5. Open
=======

The timing group was not run on top-008, whose grid changed M7; the flow's
own extracted timing there is +121.0 ps setup and +6.3 ps hold. DRC, LVS and
the functional and logic checks are judged in the whole run.
