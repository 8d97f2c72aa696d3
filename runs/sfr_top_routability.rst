.. ===========================================================================
.. sfr_top_routability.rst   Trial-route overflow of the top's south strip
.. ===========================================================================

===========================================
Run record: routability of the south strip
===========================================

1. Run
======

The top netlist of 24,206 cells and 9,235 flip-flops was placed with the
partition's abstract and slow view from the partition's placement. Each
trial below changed one floorplan or placement setting and was placed from
the synthesized netlist to ``3_place``. The congestion figure is that of the
placement stage's trial global route, with a quarter of each layer kept back.
The baseline is run top-004 of the SRAM column record.

2. Cause
========

The overflow of top-004 lay on horizontal edges (M4 and M6) in two places::

    [INFO GRT-9010] 52 gcell edges exceed the adjusted capacity by 54 tracks
    M4   19   M6   27
    x 590 to 620 um, y 25 to 40 um:   33 tracks
    x 440 to 540 um, y 25 to 36 um:   15 tracks

The first place is the west side of the record table. The SRAM stack stood
on the south edge of the column, flush with partition 3, and the SRAMs close
M1 to M4. The engine does not fit the column's two channels of 16 and 12 um,
so the placer spread its overflow table, way-valid bits and the collector
queue over the strip under partition 3. Every net between those cells and
the engine's stages in the column then crossed the record table on M6. A
lower placement density alone (0.45) pushed more of the engine into the
strip and made that crossing worse (81 tracks, of which 77 at x 590 to
620 um).

The second place is the top of the strip under each partition. Each
partition drops 318 pins on M5 at a pitch of 0.192 um into a band 62 um
wide, and the placer packed the receivers and strip registers right up to
the 0.54 um halo, so the pins' wires had to turn into M4 among the cells'
own wiring and the collector bus.

3. Fix
======

The changes, each tried on top of the one before, are listed below.

==========  ===========================================================  ==========  ===========
Trial       Floorplan and placement                                      Overflow    WNS route
                                                                         (tracks)    (ps)
==========  ===========================================================  ==========  ===========
top-004     SRAM stack on the column's south edge, density 0.62          54          -62.2
density     the same at density 0.45                                     81          +8.8
column      record table and heap above the strip, index and counters    95          +75.4
            flush with the east edge, density 0.62
top-005     column, a soft blockage 3.24 um high under each partition,   1           +105.0
            density 0.45
==========  ===========================================================  ==========  ===========

Two further trials separate the last two settings. The column with the
3.24 um band at density 0.62 left 4 tracks (+65.0 ps), and the column at
density 0.45 with a 2.16 um band left 9 tracks (+116.4 ps).

The SRAMs now stand so that the strip runs on into the column below them.
The record table and the heap stand above the strip against partition 3,
mirrored to face east, and the index and the record counters stand flush
with the east edge from its south end, facing west. The export pins run
down the east edge from its north end at a pitch of 0.288 um, above the
record counters. The engine now lies in one region, the strip's east end and
the column's channel, with no SRAM between its parts. That alone moved the
overflow from the record table to the top of the strip, and took the slack
on routed estimates from -62.2 to +75.4 ps, because the threshold and the
engine's paths no longer cross the stack.

A soft blockage 3.24 um high (twelve rows) under each partition keeps the
placer out of the band into which the partition pins drop, and leaves it to
repair buffers. A placement density of 0.45 in place of 0.62 spreads the
strip logic, which fills only 16% of the area outside the macros.

4. Result
=========

Run top-005 left one track of overflow::

    M4      909272   238277   26.21%   1 / 0 / 1
    [INFO GRT-9011] Tightest area (597.4, 33.1) (599.6, 35.3) um: 95% of what detailed routing can fill

Its slack at the slow corner with ideal clocks is +157.1 ps after placement
and +105.0 ps on the trial route, and hold is +2.1 ps. The floorplan check
passes. The threshold path to the strip registers under partition 0 arrives
at 861.5 ps on placement estimates through an INVx1 and six BUFx2 and BUFx3
repeaters that repair chose.

5. Open
=======

Each figure is from one placement. Placement seeds were not varied. The
partition views are those of the partition's placement, with an unbuffered
clock pin. No detailed route was run here.
