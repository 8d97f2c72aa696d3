.. ===========================================================================
.. sfr_pipe_channel_fences.rst   Region fences for the sketch rows, refused
.. ===========================================================================

===============================================
Run record: sketch rows fenced into channels
===============================================

1. Run
======

The floorplan gives each channel the hash and update logic of the two rows
that face it. Placement does not hold to that by itself. In run pipe-001,
190 of the 482 named cells of row 2's hash unit sat in the west channel,
which faces rows 0 and 1, and row 3's hash unit sat in the south band.
Run pipe-005 tried to keep
each row's cells in its channel. It put every instance named under
``g_row[r]`` into an inclusive region spanning the channel of row ``r``
from the south to the north edge, and started timing-driven global
placement from the stitched database of pipe-001.

2. Result
=========

Global placement stopped before its first step::

    fence: 2118 instances in channel 01
    fence: 2082 instances in channel 23
    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
    [ERROR GPL-0301] Utilization 220.705 % exceeds 100% in region top-level.

3. Cause
========

The synthesized netlist is flat, so only the rows' registers and a few
named cells keep the ``g_row`` prefix. The placer closes a region to every
cell outside its group, which left the unnamed logic of all four rows with
the north and south bands alone, 1,653 um2 for 3,649 um2 of cells.

4. Decision
===========

Fences are not used in the partition. Run pipe-001 met timing at placement
without them, and its worst paths lie inside one hash unit, where a fence
would not shorten any wire.
