.. ===========================================================================
.. sfr_hold_classes.rst   Hold misses and hold buffers by class
.. ===========================================================================

==========================================
Run record: hold repair at its causes
==========================================

1. Cause
========

The layouts of runs pipe-012 and top-011 (commit 9836078) carried 3,726 hold
buffers in the partition and 10,655 at the top, where the hold repair's cap
had been raised to 40% of the cells to let it finish. The flow now reports,
at the tree stage and before any repair, every end that misses the hold
margin, by class of path (``flow/hold_classes.tcl``), and after each repair
the hold buffers by the class of the missed ends that they serve. A buffer
that serves none of them counts as "other". The tables below come from that
script, run on the databases of 9836078 and on the new layouts.

Hold misses at the tree stage, before repair, over every mode at SS and FF.
The margin is the repair's (10 ps in the partition, 5 ps at the top in
9836078, 15 ps at the top now).

========  ========  =====================  =========================  =================  =====================
Level     Class     9836078, under margin  9836078, under 0 ps (sum)  now, under margin  now, under 0 ps (sum)
========  ========  =====================  =========================  =================  =====================
sfr_pipe  scan hop  434                    48 (-119 ps)               10                 1 (-0.5 ps)
sfr_pipe  register  58                     0                          14                 0
sfr_pipe  to SRAM   439                    251 (-1,173 ps)            473                260 (-731 ps)
sfr_pipe  port      444                    405 (-14,204 ps)           445                438 (-12,867 ps)
sfr_top   scan hop  1,888                  694 (-3,906 ps)            188                15 (-52 ps)
sfr_top   register  28                     14 (-48 ps)                271                12 (-14 ps)
sfr_top   to SRAM   247                    235 (-4,194 ps)            242                175 (-1,228 ps)
sfr_top   port      49                     49 (-333 ps)               51                 48 (-359 ps)
========  ========  =====================  =========================  =================  =====================

Hold buffers after routing, by class:

==========  ==========  =========  ======
Level       Class       9836078    Now
==========  ==========  =========  ======
sfr_pipe    port        1,759      1,260
sfr_pipe    to SRAM     791        839
sfr_pipe    scan hop    510        8
sfr_pipe    register    58         20
sfr_pipe    other       608        13
sfr_pipe    all         3,726      2,140
sfr_top     scan hop    4,195      203
sfr_top     to SRAM     1,224      635
sfr_top     register    31         292
sfr_top     port        73         96
sfr_top     other       5,132      35
sfr_top     all         10,655     1,261
==========  ==========  =========  ======

2. Fixes
========

Scan hops. The chains were stitched by location after the first placement,
before any tree stood, so three hops in four joined flip-flops on different
leaves and paid hold for the clock path that their ends do not share, with
5% derates both ways. ``flow/scan_order.tcl`` now runs after the tree at
both levels. It keeps each chain's members, ends and length, so every chain
stays in its clock domain and the chains stay balanced, and orders the
flip-flops leaf by leaf, leaves of one parent together, in the order of the
stitch. Hops between leaves fell from 299 to 588 per partition chain to 76
to 136, and from 550 to 822 per top chain to 52 to 157. Repeaters that fed
only scan inputs (17 and 8) are removed.

Padding. The router's hold repair also pads ends that already meet the
margin, unless told to repair misses alone. Before repair the top had 203
ends under its margin, and the repair added 2,423 buffers, about 1,800 of
them on ends that met it. The flow now repairs to the margin alone, after
the tree, on global routes and on extracted wires. The "other" class fell
from 608 to 13 in the partition and from 5,132 to 35 at the top.

SRAM clocks at the top. The top's SRAMs took their clock at the level of
the registers of their branch, so each write into an SRAM had to hold its
50 ps past a clock as late as the launching register's. Each top SRAM's
clock buffer now moves up its branch, through tree and delay buffers, while
its clock comes no more than 10 ps before the earliest top register, as the
partition's SRAMs do. Each moved one level, from 527 to 535 ps to 503 to 515
ps at SS, against the earliest top register at 502 ps. Its misses under 0 ps
fell from 235 to 175, and their sum from -4,194 to -1,228 ps. The skew cap
counts the SRAMs too, so they can come no earlier.

Buffer cap. With these three changes the top's repair stays under the
router's default buffer cap (20% of the cells), and the 40% setting is gone.
The repair after the tree left 1,216 hold buffers among the top's 37,201
instances (3.3%) and 2,125 among the partition's 39,194 (5.4%).

Top margin. Flat timing of an intermediate layout with a 5 ps top margin
missed hold by 5.3 ps on ``exp_ready`` into ``u_export.state[0]`` (the top's
own timing gave +5.7 ps) and by 17.1 ps on ``scan_in[8]`` in shift, which the
top's repair did not time. Flat timing counts the port budgets from the mean
clock arrival over every register, the partitions' included, about 11 ps
earlier at FF than over the top's alone. The top's repair now times shift
as the partition's does, and its margin is 15 ps. This is most of the
register class at the top (292 buffers).

3. What stays
=============

The partition's port class (1,260 buffers) rests on the minimum delays of
its port budgets (specification, section 10): -35 ps on the descriptor
ports, -25 ps on the strip inputs and -50 ps on the scan input in shift.
Each allows 50 ps of offset between the partition's mean clock arrival and
the top's, while the top's latency targets now hold every partition within
11 ps of them. The worst ends are::

    scan_in[3] -> u_regs.dropped_count_q[29]/SI       -86.2 ps (shift, SS)
    desc_data  -> u_desc_in.descriptor_q[98]/D        -77.9 ps (func, SS)

Narrowing the offset would move this hold to the top's strips, where flat
timing would judge it, and changes the budget table, which needs a review of
its own. It is not done here.

The SRAM class that remains (839 buffers in the partition, 635 at the top)
comes from the SRAM's 50 ps hold time, beyond the 10 ps of clock lead that
the skew cap leaves. The worst end at the top is::

    u_engine.insert_cand[7]/QN -> u_engine.u_record_table.u_ram/wd_in[7]

The top's latency that matches the partitions is built by delay buffers
after each branch root, a tap or a clock gate (1,479 buffers of BUFx4). A hop
between two branches does not share them. With the chains in leaf order
only 188 scan hops at the top are under its margin at the tree stage, so the
delay chains were not moved up to the taps.

4. Figures after the change
===========================

The clean-checkout ``make signoff`` of commit 38062b5 (runs pipe-013 and
top-012) measured the figures below. The release run of the same layouts
is recorded in ``runs/sfr_release.rst``.

============================================  =====================  =====================
Figure                                        9836078                38062b5
============================================  =====================  =====================
Hold slack, sfr_pipe / sfr_top / flat         +9.0 / +9.9 / +9.7 ps  +6.4 / +6.7 / +7.7 ps
Partition utilization, placed / routed        54.29% / 59.72%        54.71% / 59.00%
Power at the workload, sfr_pipe / sfr_top     33.39 / 160.62 mW      33.51 / 161.01 mW
Flat insertion and skew at SS                 568.9 / 68.3 ps        573.4 / 66.7 ps
Flat insertion and skew at FF                 384.2 / 55.3 ps        386.4 / 54.4 ps
============================================  =====================  =====================

The partition's placed figure includes its 364 spare cells. Its routed
figure fell although the spares were added, because hold repair took 1,586
fewer buffers. Power hardly moves, since the SRAMs draw most of it.
