.. ===========================================================================
.. sfr_hold_recovery.rst   Hold-buffer recovery at its causes, release 1.1
.. ===========================================================================

==========================================
Run record: hold-buffer recovery (1.1)
==========================================

1. Runs
=======

==================  =========  ===============================================================
Run                 Commit     What it is
==================  =========  ===============================================================
pipe-013, top-012   38062b5    release 1.0 layouts, rebuilt on this machine by a clone
                               of 68fb64f, whose layout inputs are 38062b5's (their
                               hold-buffer class tables equal those of the 1.0
                               record); measured with this release's scripts:
                               ``make signoff-timing``, ``make sram-paths`` and
                               ``signoff run --only timing,power``
intermediate        none       layouts between the two, built in a working copy while the
                               causes were read; they are named below by letter and
                               were not kept
pipe-014, top-013   06e2f50    release 1.1 layouts, built by ``make signoff
                               SIGNOFF_FLAGS=--record`` in a fresh clone of 06e2f50
                               with an empty build folder and home; the release run
                               timed them again on a1bde83 (section 6)
==================  =========  ===============================================================

2. Causes
=========

2.1 Partition port budgets
--------------------------

Flat timing of the 1.0 layouts (``scripts/signoff/clock_offsets.py``, SS and
FF, both modes; the two modes clock alike) put the partitions' mean clock
arrival before the top's:

========  ======================  ======================  =======================
Corner    Partition against its   Partition against the   Top against the mean
          strip (ps)              top's registers (ps)    over every register
========  ======================  ======================  =======================
SS        -18.5 to -0.7           -23.5 to -8.0           +11.4
FF        -18.5 to -7.0           -23.7 to -13.9          +13.8
========  ======================  ======================  =======================

No partition clocked later than its strip or the top, so the inputs' offset
was at most -0.7 ps, and the top's registers clocked up to 23.7 ps after a
partition (the outputs' case). The budgets allowed 50 ps both ways. The
cause of the offset was the top's estimate of a partition's registers: the
midpoint of the earliest and latest clock tree path of the partition's view
plus 14 ps, which lay 13 ps after the flat mean at SS and 19 ps at FF.

Flat hold slack through each port group of the partitions, 1.0 layouts, FF
(``FLAT.ports.tsv`` of ``make signoff-timing``), and the offset terms that
the rule of the specification (timing budgets, section 10.1) gives:

=============================  =========  ===========  ==========  ==========
Ports                          Flat hold  Offset term  New term    Minimum
                               1.0 (ps)   1.0 (ps)     (ps)        1.0 / 1.1
=============================  =========  ===========  ==========  ==========
``desc_valid``, ``data``       26.5       50           50          -35 / -35
``desc_ready``                 126.2      50           25          -35 / -10
strip inputs                   74.0       50           25          -25 / 0
``cand_valid``, ``data``       20.4       50           30          -50 / -30
``cfg_rvalid``, ``rdata``      15.9       50           35          -50 / -35
``scan_in`` (shift / func)     63.0       50           25          -50 / -25,
                                                                   -25 / 0
``scan_out``                   40.8       50           25          -50 / -25
=============================  =========  ===========  ==========  ==========

The case that this guards against is a layout whose partition clocks more
than 12 ps from its strip or the top: the clock-offset check of ``make
signoff`` fails it. It fails the 1.0 layouts themselves (output offset 23.7
ps, top reference 13.8 ps) and the case ``tests/cases/signoff/offsets_wide``.

2.2 Balance of the partitions against the top
---------------------------------------------

The partition's view session now writes its flip-flops' mean latency beside
each view, and the top counts a partition at its clock pin plus that mean
plus 10 ps (SS) or 2 ps (FF), the difference that flat timing found on an
intermediate layout (E). The last two delay buffers in front of each
partition take the pair of sizes and flavours that brings it nearest the top
registers' mean at SS and FF alike.

With SLVT delay buffers (intermediate J) the partitions sat 2.5 to 9.1 ps
after the top at SS but 5.3 to 14.3 ps before it at FF, since the
partitions' LVT trees speed up more between the corners than SLVT buffers
do. The delay buffers are now LVT (BUFx4, about 26 ps at SS), which brought
the same layout within 11.7 ps at both corners (intermediate K).

2.3 SRAM clock lead
-------------------

The paths into and out of the SRAMs have setup slack to spare on the 1.0
layouts (``make sram-paths``, worst over both modes, SS):

============  ==============  ==============  ==============
Level         Into the SRAMs  Out of them     All paths
============  ==============  ==============  ==============
sfr_pipe      +384.7 ps       +799.8 ps       +18.4 ps
sfr_top       +195.7 ps       +184.2 ps       +32.4 ps
============  ==============  ==============  ==============

The lead is therefore bounded by the skew cap, which counts the SRAMs. On
the 1.0 layouts the partition's SRAMs took their clock at 206 to 219 ps
against flip-flops from 215 ps (flow's final report, SS), so the 10 ps lead
was mostly not there, and the hold of the writes into them cost 839
buffers. Trials:

- A lead of 30 ps with up to six levels took two SRAM clocks from the
  clock port's net: the long wires from the port moved every flip-flop 65 ps
  later. The branch now stops below the port's net and at four levels.
- A lead of 40 ps from up to four levels (intermediate B) gave 55 SRAM
  buffers but loaded the upper tree: partition skew 43 ps, flat skew 135 ps.
- A buffer beside the driver of the tree net instead of beside the SRAM
  (intermediates D and E) kept the load off the tree, but the placement estimate
  put the SRAMs 12 to 52 ps later than the routed layout did, so they came
  6 to 58 ps before the earliest flip-flop where 30 was meant. Not kept.
- At the top, the earliest register is set by one early branch, 16 to 28
  ps before the mean in these runs, so the SRAMs' mark is now the mean of the top's
  registers, with a lead of up to 40 ps. A second level up the branch (a
  60 ps lead, intermediate M) gave 220
  SRAM buffers at the top, but the long wire loaded the branch, the heap's
  registers came 17 ps later, flat skew reached 91.4 ps and a partition's
  offset 14.6 ps: not kept.

2.4 Top port reference
----------------------

Flat timing counts the top's port budgets from the register nearest the
mean over every register; the top's own constraints from the register
nearest the mean over the top's. With the partitions balanced against the
top (2.2) the two means lie 1.2 ps (SS) and 5.8 ps (FF) apart on the
release layouts, where 1.0 had 11.4 and 13.8 ps, and the
clock-offset check fails a layout where they lie more than 8 ps apart. The
top's hold margin returns to the partition's 10 ps.

2.5 What the class tables show next
-----------------------------------

After these changes the partition's tree-stage table shows the descriptor
inputs (132 ends, -72.0 ps at worst, 567 buffers) and the candidate outputs
(122 buffers, ends within 3.5 ps of 0 that the 10 ps margin pads). Both
rest on the flat slack that their budgets must keep (section 2.1): the
descriptor inputs' flat hold at FF is 29.1 ps on the release layouts, the
candidate outputs' 12.4 ps, so neither term can fall further without a flat
hold miss. The register class rose from 20 to 93 buffers, since the SRAM
clock buffers on the upper tree levels widen the partition's skew from 25
to 41 ps (final report, SS); it costs less than the 607 SRAM buffers that
the lead saves. At the top the SRAM class stays the largest (539), and it fell
from 635 mostly with the margin (15 to 10 ps), not with the lead: the SRAM
clocks come 3 to 9 ps after the top registers' mean in flat timing at SS (4
to 11 ps at FF). The choice estimates each level before it moves the SRAM's
buffer, and put the second level up the branch more than 40 ps before the
mean, so every SRAM stayed one level up; after the move the long wire adds
its delay. Taken two levels up (intermediate M), they came 8 to 26 ps before
the mean at the tree stage and the class fell to 220 buffers, but the wire
loaded the branch (section 2.3).

3. Class tables
===============

Hold misses at the tree stage, before repair, over both modes at SS and FF,
and hold buffers after routing, by class (``flow/hold_classes.tcl``; the
margin is the repair's: 10 ps in the partition, 15 ps at the top in 1.0 and
10 ps in 1.1). Release 1.0 is the rebuild of pipe-013 and top-012 on this
machine; release 1.1 is pipe-014 and top-013. The chip counts four
partitions and the top.

========  ==========  ==================  ==================  ===========  ===========
Level     Class       Under margin,       Under 0 ps (sum),   Buffers 1.0  Buffers 1.1
                      1.0 / 1.1           1.0 / 1.1
========  ==========  ==================  ==================  ===========  ===========
sfr_pipe  port        445 / 395           438 (-12,867 ps) /  1,260        872
                                          268 (-8,875 ps)
sfr_pipe  to SRAM     473 / 166           260 (-731 ps) /     839          232
                                          36 (-67 ps)
sfr_pipe  register    14 / 80             0 / 0               20           93
sfr_pipe  scan hop    10 / 13             1 (-0.5 ps) /       8            18
                                          5 (-14.3 ps)
sfr_pipe  other       -                   -                   13           18
sfr_pipe  all                                                 2,140        1,233
sfr_top   to SRAM     242 / 186           175 (-1,228 ps) /   635          539
                                          125 (-1,519 ps)
sfr_top   register    271 / 68            12 (-14 ps) / 0     292          74
sfr_top   scan hop    188 / 69            15 (-52 ps) /       203          87
                                          22 (-104 ps)
sfr_top   port        51 / 52             48 (-359 ps) /      96           78
                                          35 (-543 ps)
sfr_top   other       -                   -                   35           83
sfr_top   all                                                 1,261        861
chip      all         -                   -                   9,821        5,793
========  ==========  ==================  ==================  ===========  ===========

The partition's port class by port, release 1.1 (tree stage and routing):

=================  ============  ==========  ============  =======
Port               Under margin  Worst (ps)  Sum under 0   Buffers
=================  ============  ==========  ============  =======
``desc_data``      132           -72.0       -7,473.7 ps   567
``cand_data``      153           -3.5        -36.0 ps      122
``cfg_wdata``      32            -15.4       -437.0 ps     57
``thresh_rank``    24            -23.4       -344.2 ps     36
``scan_in``        8             -64.6       -391.5 ps     35
``cfg_rdata``      32            -8.1        -68.6 ps      34
``cfg_addr``       8             -13.3       -101.1 ps     16
others             6             -12.7       -22.4 ps      5
=================  ============  ==========  ============  =======

In release 1.0 the port class had 445 ends under the margin, 195 of them on
``cand_data``, 132 on the descriptor inputs and 72 on the strip inputs
(``4_cts_hold.endpoints``); the buffers were not broken down by port then.


4. Figures
==========

Release 1.0 figures come from its record (the record of the release
sign-off) and, where that gave none, from this machine's rebuild of the same
layouts; release 1.1 figures from the record run of 06e2f50, whose layouts
the release run of a1bde83 timed again with the same results (section 6).
Slack is the worst of the sign-off command's items at SS, TT and FF, flat
slack the project's flat timing (``scripts/signoff/mode_slack.py``).

============================================  ======================  ======================
Figure                                        1.0 (pipe-013,          1.1 (pipe-014,
                                              top-012)                top-013)
============================================  ======================  ======================
Hold buffers, sfr_pipe / sfr_top / chip       2,140 / 1,261 / 9,821   1,233 / 861 / 5,793
Cells after layout without fill and taps,     37,184 / 37,597 /       36,066 / 37,391 /
sfr_pipe / sfr_top / chip                     186,333                 181,655
Cell area (sign-off), sfr_pipe / sfr_top      5,809.0 / 6,263.5 um2   5,733.5 / 6,253.3 um2
Setup, ``func``: sfr_pipe / sfr_top / flat    +28.4 / +43.9 / +18.5   +25.2 / +87.6 / +15.1
                                              ps                      ps
Setup, ``shift``: sfr_pipe / sfr_top / flat   +5,290.6 / +795.5 /     +5,344.0 / +824.0 /
                                              +788.1 ps               +816.6 ps
Hold, ``func``: sfr_pipe / sfr_top / flat     +6.6 / +6.7 / +7.7 ps   +6.5 / +2.6 / +5.2 ps
Hold, ``shift``: sfr_pipe / sfr_top / flat    +6.4 / +6.7 / +7.7 ps   +6.5 / +2.6 / +5.2 ps
Flat insertion and skew at SS                 573.4 ps, 66.7 ps       571.5 ps, 76.7 ps
(skew over flip-flops alone)                  (56.9 ps)               (50.7 ps)
Flat insertion and skew at FF                 386.4 ps, 54.4 ps       374.3 ps, 58.3 ps
                                              (50.2 ps)               (45.9 ps)
Partition offset against strip or top, worst  23.7 ps                 11.7 ps
Top's mean against the mean over all          13.8 ps                 5.8 ps
Power at the workload, sfr_pipe / sfr_top     33.51 / 161.01 mW       33.53 / 160.91 mW
Power over the chip                           161.01 mW               160.91 mW
(sfr_top's run, its blocks and SRAMs          (blocks and SRAMs       (blocks and SRAMs
counted)                                      not split)              151.85 mW)
Partition utilization, placed / routed        54.71% / 59.00%         54.70% / 58.24%
SLVT share, final netlists                    7.34% / 8.53%           9.49% / 4.07%
IR drop, partition / top / sum                0.10 / 1.47 / 1.56%     0.11 / 1.47 / 1.58%
Setup into / out of the SRAMs, SS, sfr_pipe   +384.7 / +799.8 ps      +410.4 / +806.0 ps
Setup into / out of the SRAMs, SS, sfr_top    +195.7 / +184.2 ps      +126.8 / +127.9 ps
Hold into the SRAMs, FF, sfr_pipe / sfr_top   +11.1 / +15.0 ps        +9.6 / +6.4 ps
============================================  ======================  ======================

The skew keeps 23.3 ps of headroom to the 100 ps cap at SS and 41.7 ps at
FF; it grew by 10.0 ps at SS because the partitions' SRAMs now lead their
flip-flops, while the flip-flops alone came 6.2 ps closer.

Slack that fell by more than 5 ps against release 1.0 is the SRAM paths'
setup at the top: into the SRAMs from +195.7 ps (``u_export.slot[7]`` to
the record table's ``ce_in``) to +126.8 ps (``u_heap.hole[1]`` to the heap
SRAM's ``wd_in[48]``), and out of them from +184.2 ps to +127.9 ps (the heap
SRAM's ``rd_out[8]`` to ``u_heap.hole[6]``). The worst paths moved to the
heap, whose SRAM now clocks 14 ps before the heap's ``hole`` registers (8 ps
in 1.0, flat, SS), and the top was synthesized again against the new
partition view (24,773 cells, 24,866 in 1.0), so its paths through the heap
differ as well. The level's worst setup slack rose from +43.9 to +87.6 ps,
so the trade costs nothing that binds. No other level or flat slack fell by 5 ps or more: the top's hold
fell 4.1 ps, to +2.6 ps, with its margin (15 to 10 ps), and flat hold 2.5 ps.

5. What stays
=============

- Hold buffers stay above the aim of 700 in the partition (1,233) and at
  the top (861). In the partition the descriptor inputs (567 buffers, worst
  ``desc_data[100]`` to ``u_desc_in.descriptor_q[100]``, -72.0 ps before
  repair) are limited by flat timing: the top counts its 0 ps minimum from a
  reference register whose clock path flat timing derates with no credit for
  the shared trunk, and the release layouts keep 29.1 ps of flat hold there.
  The candidate outputs (122 buffers) keep 12.4 ps of flat hold at FF. The
  SRAM class (232, worst ``g_row[1].u_row.sum_q[59]`` to its SRAM's
  ``wd_in[59]``, -5.1 ps) is limited by the skew cap and by the estimate of
  the SRAM clock before routing. At the top the SRAM class (539, worst
  ``u_engine.insert_word[0]`` to ``u_engine.u_index.u_ram/wd_in[0]``, -27.4
  ps) stays because the SRAMs are clocked at the registers' mean
  (section 2.5).
- The partition's register class rose from 20 to 93 buffers with the
  SRAM clock buffers on the upper tree (section 2.5).
- The top's SRAM choice judges a level before it moves the SRAM's buffer.
  Judging it after the move, or driving the long wire from a buffer of its
  own beside the branch's driver at the top, was not finished here.
- The derivation of the offset terms rests on flat slack measured at FF;
  the descriptor inputs, the candidate outputs and the register outputs
  keep 29.1, 12.4 and 17.8 ps of flat hold on the release layouts.

6. Release runs
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 06e2f50
with an empty build folder and an empty home, eight sign-off jobs and eight
layout threads, in about 70 minutes: it built both layouts and gave
``SIGNOFF PASS sfr_pipe`` (29 checks), ``SIGNOFF PASS sfr_top`` (30 checks)
and ``SIGNOFF_SUMMARY PASS`` 16 of 16, and wrote ``runs/signoff.csv``.
Commit a1bde83 adds that file, the verification plan's row for the
clock-offset script and one figure of the specification. The same clone,
brought to a1bde83, redid no stage of the layout, and ``make signoff
SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS sfr_pipe`` (30 checks),
``SIGNOFF PASS sfr_top`` (31 checks, with ``levels`` and ``record``) and
``SIGNOFF_SUMMARY PASS`` 16 of 16, with nothing pending and ``signoff lock``
passing. ``make signoff-paths`` wrote the worst path of each level, mode and
flat run of the release run to ``runs/sfr_release_1.1_paths.txt``; the top's
setup entries now show the +87.6 ps path behind the level's figure.

After the release run the same clone ran ``make handoff-manifest``, ``make
cell-list-result``, ``make integration-figures`` and ``make final-picture``
at both levels, which wrote the hand-off manifest, the cell-list result, the
integration tables and the pictures again from the 1.1 layouts. The ECO
rounds and ``make prove-mutants`` were not run again; the ECO guide names no
figure that the new layouts change.
