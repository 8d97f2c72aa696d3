.. ===========================================================================
.. sfr_pipe_first_placement.rst   First full-size placement of the partition
.. ===========================================================================

=========================================
Run record: first placement of sfr_pipe
=========================================

1. Run
======

The partition RTL of commit 053ccc6 was synthesized by the project's
synthesis script at the slow corner and taken through the flow of commit
b57a0eb to a legal placement: floorplan, grid, scan swap, a first global
placement, chain stitching, timing-driven global placement, design repair
and detailed placement, then a trial global route that is not saved. Runs
pipe-002 to pipe-004 repeat the last two steps from the same stitched
database with placement seeds 2, 3 and 4, to see how far one draw can be
trusted. The synthesized netlist held 31,355 cells, 7,266 flip-flops and
4,645.1 um2 of standard cells by their layout outlines.

2. Outline
==========

The outline follows from the synthesized area at 54% utilization of the
area outside the SRAMs. The figures are listed below, as the partition's
settings file derives them.

==================================================  ============
Figure                                              Value
==================================================  ============
Standard cells after synthesis                      4,645.1 um2
Growth from the scan swap (7,266 x 0.0729 um2)      529.7 um2
Growth in placement (repair and buffers)            2.4 %
Taps and end caps (2,025)                           59.0 um2
Expected cell area after placement                  5,358.0 um2
Free area at 54%                                    9,922.2 um2
SRAM area (4 x 16.72 x 84.0)                        5,617.9 um2
Core area needed                                    15,540.1 um2
Core width (4 SRAMs and two 36.5 um channels)       139.914 um
Core height (412 rows)                              111.24 um
Die, with 1.08 um margin                            142.074 x 113.4 um
==================================================  ============

The measured utilization was 53.9% outside the SRAMs (70.5% with them), and
the floorplan check passed every item.

3. Results
==========

The figures of the four draws are given below, at the slow corner with
ideal clocks, 5% derates, 10% on the SRAMs and 35 ps setup uncertainty.

=========  ==========  ==========  ===============  =============  ========
Run        Seed        Setup WNS   WNS at trial     Hold WNS       Overflow
                       (ps)        route (ps)       (ps)           (tracks)
=========  ==========  ==========  ===============  =============  ========
pipe-001   1           +10.4       +1.0             -33.1          0
pipe-002   2           +9.2        +0.1             -33.2          2
pipe-003   3           +9.5        -1.9             -33.3          0
pipe-004   4           +6.3        -3.5             -33.3          0
=========  ==========  ==========  ===============  =============  ========

The draws agree within 4 ps at placement and 5 ps on routed wires, so one
draw is a fair measure of this netlist. The trial route used 25% of the
routing resources with a quarter of each layer kept back::

    Total          1504974        375545           24.95%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (45.6, 68.4) (47.9, 70.7) um: 104% of what detailed routing can fill

4. What limits timing
=====================

Every one of the worst paths lies inside a hash unit, from one mix stage
register to the next, for example from ``g_row[2].u_hash.u_stage2.q[32]``
to ``g_row[2].u_hash.u_stage3.q[31]``. The path is almost all logic: 30
full adders and majority gates in a chain (about 960 ps), with short wires.
The dependent 32-bit additions of one mix step are mapped as ripple chains.
Splitting the mix steps over more stages, or a faster adder form, would
gain the most. Of the worst 200 endpoints, 155 are hash stage to hash
stage, 20 are the seed registers (``u_regs``) into the first mix stage, 11
are inside the admission unit, and 12 are the key register into the first
mix stage, from +36 ps on. The key register drives all four hash units and
is the path most exposed to placement: it limited an earlier state of the
RTL by up to 37 ps.

Hold misses by 33 ps with ideal clocks. It is repaired after the clock
tree, and is not judged here.

5. Not run
==========

Clock tree, routing and DRC were not run, so the DRC column is empty. The
seeds of runs pipe-002 to pipe-004 were set in a scratch copy of the
global placement script.
