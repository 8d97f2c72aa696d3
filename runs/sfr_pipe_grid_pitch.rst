.. ===========================================================================
.. sfr_pipe_grid_pitch.rst   Strap pitch of the partition grid
.. ===========================================================================

==========================================
Run record: partition grid and its drop
==========================================

1. Run
======

The partition's static drop budget is 1% of the supply. The placed
partition of run pipe-001 was fed at all its M6 supply pins, with the
typical corner's views, an input activity of 0.2 and the estimated wires
of placement (78.5 mW in all, 9.7 mW of it in the four SRAMs). The grid was
torn up and rebuilt at several strap pitches on the same placement, and the
chosen one was then run through the whole flow as run pipe-006. The
activity is an assumption until the workload of the testbench gives one,
so the figures are estimates.

2. Results
==========

The worst static drop of each grid is given below.

=================  ================  ==========  ==========
M5 pitch (um)      M6 pitch (um)     VDD drop    VSS drop
=================  ================  ==========  ==========
5.4 (stock)        5.4               3.65 %      4.29 %
2.7                5.4               1.63 %      1.58 %
2.16               5.4               1.40 %      1.39 %
2.16               2.7               1.13 %      1.31 %
1.62               2.7               0.87 %      1.03 %
1.62               1.62              0.86 %      1.00 %
1.08               2.7               0.68 %      0.76 %
=================  ================  ==========  ==========

The drop sits in the M1 and M2 rails between two M5 straps, so the M5 pitch
sets it and the M6 pitch hardly does. With the stock pitch the worst cells
stood at the east edge of the south band, 4.6 um past the last M5 strap.

3. Decision
===========

M5 straps every 1.62 um and M6 straps every 2.7 um. Placed with this grid
from the start (run pipe-006), the partition drops 0.94% on VDD and 0.89%
on VSS. The trial global route then has 13% fewer resources (1,307,061
against 1,504,974) and uses 29% of them, with 2 edges short of tracks.
Setup slack was unchanged within the spread of the seed draws (+9.3 ps at
placement, -1.9 ps on the trial route).

4. Not checked
==============

The drop of the sign-off tool, with extracted wires and the workload's
activity, has not been run. Via resistance and the M5 width were not
varied.
