.. ===========================================================================
.. sfr_top_sram_column.rst   Order of the top's SRAMs in the east column
.. ===========================================================================

==============================================
Run record: the SRAM column of the top
==============================================

1. Run
======

The top netlist of RTL commit 00adbba (24,186 cells, 9,235 flip-flops,
4,152.8 um2 of cells) was placed three times with the partition's
abstract and slow timing view from its own placement (run pipe-006). Only
the east column changed between the runs. Slack is at the slow corner with
ideal clocks, after placement and after a trial global route.

2. Results
==========

The three arrangements and their figures are listed below.

========  ====================================================  ==========  ==========  ========
Run       Column                                                WNS place   WNS route   Overflow
                                                                (ps)        (ps)        (tracks)
========  ====================================================  ==========  ==========  ========
top-001   record table, counters, heap from the north end;      -3.9        -2.8        113
          index at the northeast corner; export pins south
top-002   the same stack; index at the south end facing it      +5.8        -16.2       170
          across a 20 um channel; export pins north
top-003   record table, counters, heap from the south end;      +56.4       +25.7       90
          index at the south end facing it; export pins north
========  ====================================================  ==========  ==========  ========

In top-001 every worst path started at the index's read data
(``u_engine.u_index.u_ram/rd_out[22]`` to ``u_engine.c_slot[7]``), because
the index stood 110 um from the engine, which the placer drew to the south
end where the collector delivers candidates. Moving the index there alone
(top-002) pulled the engine further from the record table, and the full-key
compare of the confirm stage (``u_engine.u_confirm_stage.q[66]`` to
``u_engine.c_slot[7]``) then missed by 16 ps on routed wires, with 10 to
16 fF wires and slew buffers along it. With the record table at the south
end as well (top-003), both reads that a candidate makes lie beside the
engine, and the worst path is the heap's read into the root register at
+56.4 ps.

3. Decision
===========

The column holds, from its south end, the record table, the record
counters and the heap, mirrored to face east, and the index 20 um east of
them facing west. The export pins run down the east edge from its north
end.

4. Threshold distribution
=========================

Run top-004 repeated top-003 with the outline built from explicit die and
core boxes, the same geometry. Its placement took a different course
(33,184 cells against 32,900) and the trial route showed the heap's root
register driving the threshold registers under partition 0, about 600 um
away, through fourteen weak buffers::

    Startpoint: u_heap.root_rank[1]$_SDFFE_PP1P_
    Endpoint: u_strip0.u_regs.thresh_rank[1]$_SDFF_PP1_
    ...  load_slew5865/Y (BUFx2_ASAP7_75t_R)   17.7 fF   122.5 ps
    -62.2   slack (VIOLATED)

Setup repair on the global routes of the same database (not part of the
placement stage) sized that chain to BUFx12f and BUFx16f repeaters and
closed every endpoint: the path then arrives at 683.8 ps. The one-cycle hop
from the root to the farthest strip register is therefore feasible, but it
holds about 450 ps of wire, and it will bind again if the heap moves north
or east.

5. Open
=======

The trial route of top-003 leaves 90 tracks of overflow on 88 gcell edges,
mostly on M2 and M4, the tightest at (505.0, 33.1) um, the top of the
south strip under partition 3. Clock tree, routing and DRC were not run.
