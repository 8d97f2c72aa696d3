.. ===========================================================================
.. sfr_pipe_sram_clock.rst   Where the sketch SRAMs take their clock
.. ===========================================================================

==========================================
Run record: SRAM clock of sfr_pipe
==========================================

1. Cause
========

After the first routed runs the partition carried about 4,200 hold buffers,
and its routed cell area was 12% over that of placement. Hold misses before
repair (at FF, after the tree of run pipe-008) were summed by kind::

    reg->sram              516  worst -33.6  sum -11507
    port:desc_data         130  worst -54.2  sum -6283
    reg->reg               198  worst -21.3  sum -2923
    port:cfg_wdata          32  worst -43.2  sum -1227

Most of the padding went to the SRAM inputs. Each SRAM asks 50 ps of hold
time, and the SRAMs hung on tree leaves were clocked 11 to 16 ps after the
flip-flops' mean at FF. Their address and data paths have 450 to 580 ps of
setup slack at SS, and the read data 750 ps, so an earlier SRAM clock costs
nothing there.

2. Trials
=========

Each trial below took the placement of runs pipe-009 to pipe-011 (RTL commit
51e5bfd) through the clock tree stage alone, so that only the SRAM clock
differed. Latencies are at SS, midway between early and late arrival. The
pipe-008 column of the second table gives the SRAM figure of pipe-007, which
hung the SRAMs on the leaves alike.

===============================  ============  ===========  ===========  ==========================
SRAM clock                       Hold buffers  Movable      Flip-flop    SRAMs against the
                                 (tree stage)  area (um2)   skew (ps)    earliest flip-flop (ps)
===============================  ============  ===========  ===========  ==========================
leaf, own buffer                 4,767         5,964.6      25.9         +59 to +68
2 levels up, own buffer          2,750         5,835.8      25.3         -13 to -3
3 levels up, own buffer          2,283         5,772.3      29.4         -32 to -24
chosen, at most 10 ps early      2,907         5,806.3      29.3         -9 to +5
===============================  ============  ===========  ===========  ==========================

Run pipe-009 hung the SRAMs straight on the net two levels above their
leaves, without a buffer of their own. The 25 fF clock pin and its wire on
that upper net delayed every flip-flop below it: flip-flop skew rose from
28.8 to 62.6 ps and the latest flip-flop came at 270 ps, over the 250 ps
budget of the partition. A buffer of its own beside each pin keeps the load
off the tree.

Run pipe-010 took three levels up with a BUFx8 (2,283 hold buffers at the
tree stage, 3,469 in all). Its whole sign-off run passed every layout
check, with setup +42.1 ps and hold +8.2 ps. The flat clock skew of both
levels, measured by the project's own script, was then 115 ps against the
100 ps cap, because the four sketch SRAMs came 36 ps before the earliest
flip-flop.

3. Decision
===========

Each SRAM now tries every level up to three above its leaf with a BUFx8, a
BUFx4 and a BUFx2, and keeps the earliest clock that comes no more than 10
ps before the partition's earliest flip-flop at SS. In run pipe-011 three
SRAMs take a BUFx4 three levels up and one a BUFx4 two levels up. Its whole
sign-off run (``signoff run signoff/sfr_pipe.toml -j 4 --record``) passed
every layout and timing check; the two failures left, gatesim and structure,
do not come from the layout (section 4).

==================================  ============  ============  ============
Figure                              pipe-008      pipe-010      pipe-011
==================================  ============  ============  ============
Hold buffers                        4,194         3,469         3,726
Standard-cell area with taps (um2)  6,049.1       5,924.1       5,939.1
Utilization outside the SRAMs       60.8%         59.6%         59.7%
SRAMs against earliest flip-flop    +24 to +32    -31 to -23    -8 to +6
Flip-flop skew, SS (ps)             28.8          28.8          27.5
Setup WNS, sign-off SS (ps)         +53.7         +42.1         +35.8
Hold WNS, sign-off (ps)             +9.3          +8.2          +9.0
==================================  ============  ============  ============

4. Open and not checked
=======================

In pipe-011 gatesim failed 22 of 24 runs from the all-ones start, on the
synthesized netlist and the routed one alike, in cycle 1 of the bench
(``record 0 beyond the 0 expected``). The structure check asked for the
reserved descriptor bits 159:132 to be listed as unread inputs, which the
configuration now does.

The flat skew of run pipe-011 over both levels rests on the top's own
layout and was not measured here. The trials used one placement draw, and
run pipe-009 was judged by the flow's own timing alone.
