.. ===========================================================================
.. sfr_release_2.1.rst   Release 2.1: three top faults mended, top laid out again
.. ===========================================================================

==================================================================
Run record: release 2.1, three function faults of the top mended
==================================================================

1. What changed
===============

Simulation of the release 2.0.1 RTL against the specification found three
function faults, all in the top. Each was mended at its cause, in the RTL,
the specification and the interface, and each has a unit bench that fails
on release 2.0.1 and passes now (verification plan, section 2.1).

========================  =========  ==================================================================
Fault                     Commit     Mend
========================  =========  ==================================================================
A lone busy pipe got a    69ee684    Offers carry a claim on their way west. The owner claims its
quarter of the slots or                slot, then the pipes west of it, nearest first; a slot that
less (pipe 0 lost 2,996                nobody claimed is filled on its way east by the owner or a pipe
of 4,000 candidates for                east of it. Each stage counts its claims against the receiver's
credit)                                count.
Held updates discarded    6cb560a    Only an update of the evicted flow, decided after the insert has
on a slot that the                     written the slot's record, is discarded. The new flow's own
insert does not replace                updates and updates behind an abandoned insert are applied.
A register read across a  50510fc    The bridge's request synchronizer and acknowledge stay out of
core reset could load a                the core reset, and the acknowledge falls only after the
changing ``hold_q``                    synchronized request. A core reset after the acknowledge leaves
                                       ``hold_q`` alone.
========================  =========  ==================================================================

The reference model has neither the collector order nor the discard, and
needed no change (verification plan, section 6). The locked testbench
passed on the mended RTL at both grades, and none of its checks encodes the
old collector or discard rule, so ``tb/pending`` stays empty. The
partition's RTL did not change, so its layout is release 2.0's (run
pipe-016), rebuilt byte for byte. The top was laid out again from the new
RTL. ``ID`` stays 0x5F520200.

2. Top layouts
==============

The first layout of the mended RTL, top-018 (commit e9b98dc, flow of
release 2.0), routed with +41.9 ps of setup at 1 GHz and +6.1 ps of hold in
the flow's own report, and signed off at 850 MHz except for the faults
check, whose clean run of the project's timing script failed::

    func_1ghz  fast        234.4          0.0       -0.8         -0.8
    worst hold path, func_1ghz at fast: exp_ready to u_export.valid_q$_SDFFE_PP0P_, slack -0.8 ps
    func_1ghz	slow	u_pipe1	7318	555.9	542.5	549.3	551.4	13.4	6.7	4.5
    CLOCK_OFFSETS FAIL u_pipe1 input offset 13.4 ps in func_1ghz at slow exceeds 12.0 ps

Partition 1's registers came 13.4 ps after those of its own strip, past the
12 ps that its port budgets allow. The strip's registers sat 6.8 ps before
the mean of the top's registers, and the tree's fine step had chosen the
partition's last two delay buffers against the top's mean alone. Commit
ed62a4d makes the fine step choose them against the strip's mean as well,
at both corners. Partition 1 then took BUFx4 L and R in place of BUFx2 R
and BUFx4 L, 7.7 ps earlier at the slow corner after the tree. The layout
of that flow, top-019, is release 2.1's.

===============================  ================  ================
Figure                           top-018           top-019
===============================  ================  ================
Input offset, worst (ps)         13.4 (u_pipe1)    5.3 (u_pipe0)
Output offset, worst (ps)        8.9 (u_pipe0)     9.5 (u_pipe1)
Flat setup at 1 GHz (ps)         +29.0             +22.8
Flat hold at 1 GHz (ps)          -0.8              +5.4
Flat insertion at SS (ps)        590.8             587.2
Flat skew at SS (ps)             83.2              86.0
===============================  ================  ================

The flat worst setup path of top-019 runs from the heap's SRAM to its state
register (+22.8 ps at 1 GHz); it rests on the SRAM's typical-only view and
is an estimate. Sign-off's own worst setup at the top is +32.9 ps at 1 GHz.

3. Record run
=============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran in a fresh
clone of 4323da0 with an empty build folder and home. Beside it ran the
project's scripts on the development build of the same layouts for about
ten minutes and ``make bench-probe`` with three jobs. It started at 01:20
and ended at 02:28 by the machine's clock::

    FLOW PASS sfr_pipe built to build/sfr_pipe/6_final.gds
    FLOW PASS sfr_top built to build/sfr_top/6_final.gds
    SIGNOFF PASS sfr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS sfr_pipe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS sfr_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF_SUMMARY PASS 19 of 19 items pass

The partition's final database and DEF have the SHA-256 of release 2.0's
hand-off manifest. The run rewrote the top's rows of ``runs/signoff.csv``,
committed as e1af067. The figures that moved are listed below; the
partition's did not move.

========================  =======================  =======================
Top figure                release 2.0.1 (top-015)  release 2.1 (top-019)
========================  =======================  =======================
Setup, 1 GHz (ps)         +34.9                    +32.9
Setup, 850 MHz (ps)       +210.9                   +208.9
Hold, both grades (ps)    +2.4                     +4.7
Cells at synthesis        24,147                   25,171
Cell area (um2)           6,161.6                  6,283.5
Power, 1 GHz (mW)         179.67                   179.81
Power, 850 MHz (mW)       162.22                   162.34
Timed endpoints           40,241                   40,383
Wire length (um)          454,194                  459,047
Flat setup, 1 GHz (ps)    +29.0                    +22.8
Flat hold (ps)            +5.3                     +5.4
Flat insertion, SS (ps)   575.0                    587.2
Flat skew, SS (ps)        84.1 (51.4 flip-flops)   86.0 (53.3 flip-flops)
Clock offsets (ps)        9.8, top's mean 5.1      9.5, top's mean 4.7
SLVT share, top           5.53%                    4.72%
Hold buffers, top         648                      702
========================  =======================  =======================

IR drop (0.126 / 1.639 / 1.765% at 1 GHz, 0.107 / 1.482 / 1.589% at 850
MHz), utilization (55.77% placed), channels (10.038 um), scan (8 and 9
chains), the four-state run (no unknown control output in 51,275 samples at
RTL, synthesis and final) and the approved-cell check gave release 2.0.1's
values. The top's 52 spare clusters (364 cells) stand as before.

4. Release run and hand-off
===========================

Commit e1af067 adds the record run's figures and the top's planned size to
4323da0, and is the release commit. ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` ran in the same clone, brought to e1af067, on the record
run's build, and redid no layout stage. It started at 02:39 and ended at
03:31 by the machine's clock::

    SIGNOFF PASS sfr_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sfr_pipe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sfr_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF_SUMMARY PASS 19 of 19 items pass

Every project figure of the release run equals the record run's. After the
run the clone had no change to a tracked file, no ``signoff/pending`` and an
empty ``tb/pending``.

``make handoff-manifest HANDOFF_RUN="release 2.1"`` then packaged both
levels in the same clone: 38 files, 934.3 MB. Against release 2.0.1's
manifest, the 19 files of the partition and 5 of the top (its LEF and its
cell lists) have the same SHA-256. The top's database, DEF, GDS, netlists,
parasitics, timing views, constraints and scan chain tables, 14 files,
differ. ``make
integration-figures`` and ``make cell-list-result`` regenerated the
integration notes' tables and the cell-list result from the same build.

5. Tests beyond the sign-off
============================

The unit benches (``tests/unit/run_tests.sh``) passed 23 of 23 cases at
commit 7af9989. On the release 2.0.1 RTL the new benches failed::

    FAIL lone pipe 0 loses candidates for credit: CAND_SENT +1004, CAND_DROP_CREDIT +2996 of 4000
    FAIL lone pipe 0: 2999 slots reached the flow engine empty while it held a spare candidate
    FAIL second candidate 8 cycles after a new flow's first: INSERTS +1, HELD_UPDATES +0, HELD_DISCARDED +1, DROP_BUSY +0, DROP_FULL +0
    FAIL csr_rdata loaded within a core period of a hold_q change (0.048 ns after it, phase 0.0 ns, reset 0 cycles after the acknowledge for 11 cycles)
    reset after the acknowledge: 300 of 3900 cases load csr_rdata within a core period of a hold_q change

``make bench-probe`` on the release 2.1 RTL passed in Verilator with the
three listed misses of 2.0.1, and in the project's simulator with three of
its four: ``threshold`` seed 74 at 1.0 ns now passes, and was taken off the
list (commit acd032e). The counts are in the verification plan, section 6.
``make bench-fault`` and ``make compare-layouts`` were not run for this
release, since the testbench did not change and the top's layout is new.

6. Open
=======

- The hold-buffer aim of release 1.1 (at most 700 per level) is missed at
  both levels now: 1,307 in the partition and 702 at the top (648 in 2.0).
- Six runs of ``make bench-probe`` stop on the testbench's own set-up
  limits (verification plan, section 6).
- The partition's worst path at 1 GHz is +1.4 ps at its descriptor input
  ports.
- The late gated branch of the top's tree: flat insertion 587.2 ps of the
  600 ps cap.
- ``ID`` does not tell release 2.1 from 2.0, because no change of it was
  asked for.
- ``make eco-fold ECO=rev01`` applies to the sources up to commit 979c479,
  since the top's RTL has changed since.
