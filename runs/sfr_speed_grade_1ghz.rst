.. ===========================================================================
.. sfr_speed_grade_1ghz.rst   The 1 GHz speed grade, release 2.0
.. ===========================================================================

==================================================
Run record: the 1 GHz speed grade (release 2.0)
==================================================

1. Runs
=======

Release 2.0 lays both levels out again at 1 GHz (1.000 ns) on the outlines
of release 1.x, with the function of metal revision 1 in the sources, and
signs the same databases off at 1 GHz and at 850 MHz. The runs are listed
below.

====================  =========  ===============================================================
Run                   Commit     What it is
====================  =========  ===============================================================
``make eco-fold``     f4cb65d    the folded sources proved equal to release 1.2's patched RTL
                                 with the ``ID`` set aside
synthesis trials      baac3c0    the partition synthesized at 1.000 ns at the default, high
                                 and highest effort, the first and last placed
pipe-016, top-015     598c553    the 2.0 layouts, built by ``make signoff
                                 SIGNOFF_FLAGS=--record`` in a fresh clone of 598c553 with an
                                 empty build folder and home (record run)
pipe-017, top-016     598c553    trial with the lower port offset terms of section 6, routed,
                      and edits  not kept
top-017               598c553    trial with the export registers held in the east column,
                      and edits  stopped after the clock tree, not kept
pipe-018              baac3c0    the partition at the default synthesis effort, placed
pipe-019              a1e390e    the partition at the highest effort with a setup margin of
                                 10 ps, routed
1.2 at 1.000 ns       598c553    the release 1.2 databases (pipe-015, top-014) timed with the
                                 1 GHz constraints, per level and flat
re-record             73541ed    ``signoff run signoff/sfr_top.toml --record --only
                                 power,ir,levels`` in the record run's clone (section 8)
release run           73541ed    the same clone brought to 73541ed, ``make signoff
                                 SIGNOFF_FLAGS=--release``
====================  =========  ===============================================================

The trial rows of the run table give the router's own figures at the end
of their last stage, but for pipe-017, whose setup and hold are the 1 GHz
sign-off's (``--only slack,clocks``).

2. Fold-in
==========

The RTL, model and testbench patches of ``eco/rev01`` were applied to the
sources, and ``ID`` became 0x5F520200. Before any timing change, ``make
eco-fold ECO=rev01`` rebuilt release 1.2's patched RTL from commit 824803d,
set its ``ID`` to that of the sources, synthesized each level of the sources
and proved the netlist equal to both trees::

    EQ_FOLD PASS sfr_pipe synthesis of the sources against the sources RTL
    EQ_FOLD PASS sfr_pipe synthesis of the sources against the release RTL
    EQ_FOLD PASS sfr_top synthesis of the sources against the sources RTL
    EQ_FOLD PASS sfr_top synthesis of the sources against the release RTL

With the release's own ``ID`` left in place (``FOLD_ID=5F52_0101``), the
top's proof against the release fails, as it must; the partition holds no
``ID``. The locked testbench of release 1.2 passes every run on the folded
sources at 1.176 ns (15 of 15 at the partition, 16 of 16 at the top).

3. Area at 1 GHz
================

The floorplan check allows the partition 54% +- 2 points of its free area
after placement, and release 1.2 placed at 54.70%. The folded RTL was
synthesized at 1.000 ns and placed before any other change, with the
results below (trial folders, commit baac3c0 with the effort set by hand).

======================  ========  =============  ==========  ============  ===================
Synthesis effort        Cells     Cell area um2  Slack est.  Placed        Placed WNS, after
                                                 (ps)                      trial route (ps)
======================  ========  =============  ==========  ============  ===================
release 1.2, 1.176 ns   31,620    4,699.1        +16.4       54.70%        -
default, 1.000 ns       33,259    4,911.2        -9.1        57.2% (fail)  -4.4, -5.7
high, 1.000 ns          31,389    4,766.2        -6.0        not placed    -
highest, 1.000 ns       31,042    4,749.0        -5.8        55.8%         -37.3, -69.2
======================  ========  =============  ==========  ============  ===================

The default effort bought its placed slack with 212 um2 of cells, mostly
faster adders in the hash (full adders +297, OA22 +528 cells), and failed
the check. The highest effort keeps the area within 50 um2 of release 1.2
and leaves 37 ps of the hash paths to the repair after the clock tree, which
closes them without counting against utilization, since utilization is
measured at placement. Synthesis now runs at the highest effort.

4. Path classes
===============

The classes below are the worst path of each group of the 1.2 paths, timed
per level with the 1 GHz constraints on the 1.2 databases and on the 2.0
databases (router extraction, slow corner, 5% OCV, 35 ps uncertainty).
Port paths are left out here, because the port budgets judge them, and flat
timing judges the paths between the levels (section 5).

============================================  ============  ============  ====================================
Class                                         1.2 at 1 GHz  2.0 (ps)      Worst path in 2.0
                                              (ps)
============================================  ============  ============  ====================================
admission multiply, ``*_q13`` to              -160.9        +32.3         ``reciprocal_q13[4]`` to
``product_q14``                                                           ``product_q14[28]``
hash cycle 4, ``a3_q``, ``b2_q`` to           -155.7        +38.4         ``b2_q[0]`` to ``c4_q[31]``
``b4_q``, ``c4_q``
hash, cycles 3, 5 to 7                        -154.9        +29.0         ``b4_held_q[7]`` to ``c6_q[17]``
hash cycle 2, ``base_q``, ``key_q`` to        -135.9        +33.2         ``key_q[0]`` to ``b1_q[30]``
``a2_q``, ``b1_q``, ``c1_q``
sketch rows and row minimum                   -83.3         +68.7         ``lane_q[2]`` to ``estimate_q[4]``
other partition logic                         -42.4         +110.7        epoch marker to ``epoch_count_q``
heap ``root_rank`` to a clock-gate enable     -89.5         +43.6         ``root_rank[1]`` to a gate's ``ENA``
top SRAM reads and writes                     -49.2         +104.6        record table read to ``c_slot[7]``
other top logic                               -75.7         +96.4         event counter to a gate's ``ENA``
============================================  ============  ============  ====================================

Every class moved by synthesis at the shorter period and by the repair
after the clock tree. The 1.2 netlists were built for 1.176 ns, and at 1.000
ns synthesis chose faster adder and multiplier structures for the hash and
the admission multiply. No RTL change, multicycle path or exception was
needed, and no report asked for one, so the RTL stays as folded in. The
partition's setup repair now aims 20 ps past the clock, because flat timing
took about 10 ps from the partition's worst path in 1.2; the flat worst path
of 2.0 lies in the hash, not in the admission multiply.

5. Flat timing
==============

Flat timing over both levels with the 1 GHz constraints is given below, for
the 1.2 databases and the 2.0 layouts (project check ``signoff-timing``).

==============================  =========================  =========================
Figure                          1.2 at 1 GHz (pipe-015,    2.0 (pipe-016, top-015)
                                top-014)
==============================  =========================  =========================
Setup WNS, SS                   -161.0 ps                  +29.0 ps
Setup TNS, SS                   -192,868 ps                0
Hold WNS, SS and FF             +5.25 ps                   +5.3 ps
Worst setup path                ``u_pipe3`` admission      ``u_pipe2`` hash,
                                multiply                   ``b4_held_q`` to ``c6_q``
Least setup over a partition    +38.8 ps (``desc_valid``)  +35.1 ps (``desc_data``)
port group
Insertion, skew at SS           571.5 ps, 76.7 ps          575.0 ps, 84.1 ps
Partition offsets, inputs /     7.6 / 11.7 ps; top 5.8 ps  3.9 / 9.8 ps; top 5.1 ps
outputs; top's reference
==============================  =========================  =========================

The paths between the partitions and the top had slack at 1 GHz already in
1.2, at least +38.8 ps (``desc_valid``), and keep it in 2.0, at least +35.1
ps (``desc_data``).

6. Port budgets
===============

The partition's port budgets are kept in absolute time, so only their
offset terms could move. The offsets measured flat at 1 GHz on pipe-016
and top-015 are inside the check's bounds (section 5). The rule of the
design specification (section 10.1) applied to the flat hold slack at FF
gives lower terms for three groups: the descriptor inputs from 50 to 40 ps,
``cand_*`` from 30 to 25 ps and the register read port from 35 to 25 ps.

Trial pipe-017 and top-016 took those terms. The partition's sign-off setup
at 1 GHz, set by its descriptor inputs, rose from +1.4 to +3.3 ps, and its
hold fell from +7.9 to +4.3 ps. The top, synthesized and placed against the
new partition views, put ten of the export's record registers about 200 um
west of the east column, towards the epoch counter. Their clock gate's branch
(32 registers over 270 um) came out at 591 ps at SS, 52 ps later than any
other branch, and since the tree brings every branch to the latest, flat
insertion rose to 666.5 ps (cap 600) and one partition's input offset to
13.9 ps (bound 12)::

    CLOCK_TREE FAIL insertion 666.5 ps at slow (caps 600 and 100 ps)
    CLOCK_OFFSETS FAIL u_pipe3 input offset 13.9 ps in func_1ghz at slow exceeds 12.0 ps

Trial top-017 held the export registers in a placement region over the east
column. The placer then crowded the column and pushed the heap's logic out
of it: placed WNS fell to -183.4 ps and, after the tree's repair, to -338.7
ps on the heap SRAM to ``root_rank``. It was stopped there.

Neither trial was kept. The lower terms bought 1.9 ps at the partition's
worst port and cost hold, and the late branch is a risk of the top's
placement that no limit of the partition can remove. Release 2.0 keeps the
terms of 1.1, which the offsets measured at 1 GHz support, and the
specification (section 10.1) lists the measured hold slack and the terms
that the rule gives.

7. Testbench at 1.0 ns
======================

The 1 GHz configurations run the locked testbench with ``+period_ns=1.0``.
Two runs fail, both by faults of the testbench: ``threshold`` seed 6 books
two flows that reach the flow engine in the other order than they were sent,
and ``set_full`` seed 8 paces a new flow into the insert window of a flow
with twelve possible matches. Cycle traces show the RTL and the model
acting as the specification states in both. The failing runs stand as open
rows in ``tb/pending`` for the bench, gatesim, coverage and mutant checks of
``sfr_pipe_1ghz`` and ``sfr_top_1ghz`` and for the top's level check, and
the verification plan (section 3.1) gives the traces' findings and the
seeds that fail at either period.

Patches of the testbench in ``tests/cases/tb_mended`` mend both faults on a
copy and read only the top's ports and the reference model. The
``threshold`` trial plays both arrival orders on copies of the top model and
settles the order by the counters or, where they fit both, by one more
descriptor of pipe 0's flow, which is a held update in one order and a new
flow in the other. The ``set_full`` pacing waits two cycles more for each
possible match beyond the first. ``make bench-mended`` at commit 78efea1
passed ``threshold`` seeds 1 to 30 and ``set_full`` seeds 1 to 60 at 1.0
and 1.176 ns and every other listed run at both periods on the RTL, and
``threshold`` seed 6 and ``set_full`` seed 8 at 1.0 ns on the synthesized
and final netlists from four starts each. The locked testbench failed 27
``threshold`` seeds and ``set_full`` seed 8 of the same sets at 1.0 ns. The
copy keeps the command's design rules for a testbench, and the command's
bench check of both 1 GHz configurations passed all twelve runs with it on
a scratch copy of the sources. The verification plan (section 6) gives the
table. The testbench itself stayed locked, so the rows stood in release
2.0. (``make bench-mended`` was replaced by ``make bench-fault`` and ``make
bench-probe`` in release 2.0.1.)

Release 2.0.1 carries the mend in the locked testbench and signs the same
layouts off at both grades; its record is ``runs/sfr_release_2.0.1.rst``.

8. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 598c553
with an empty build folder and home, ten jobs, in 70 minutes. It built both
layouts and gave::

    SIGNOFF PASS sfr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN sfr_pipe_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN sfr_top (not signed off): 29 passed; open: levels
    SIGNOFF OPEN sfr_top_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels
    SIGNOFF_SUMMARY FAIL 16 of 19 items pass

Every project check passed at both periods (flat timing in six runs, clock,
offsets, floorplan, IR at both grades, cells, scan, X-check). The 1 GHz runs
are open only for the testbench's rows (section 7). The 850 MHz top was open
because its configuration named no partition run, and the level check took
the latest run on the same GDS, the open 1 GHz one; its power also counted
each partition with the 1 GHz run's 37.41 mW::

    levels  sfr_pipe  build/signoff/sfr_pipe_1ghz/report.json says OPEN

Commit 7830321 names ``build/signoff/sfr_pipe/report.json`` in
``sfr_top.toml``. In the record run's clone, with the 850 MHz partition
run's report in place, ``signoff run signoff/sfr_top.toml --record --only
power,ir,levels`` passed all three checks and re-recorded the top's power
as 162.216 mW (176.511 before), with IR at 1.48%. Commit 73541ed holds that
record.

The same clone, brought to 73541ed, redid no stage of either layout, and
``make signoff SIGNOFF_FLAGS=--release`` with twelve jobs took 60 minutes::

    SIGNOFF PASS sfr_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL sfr_pipe_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF PASS sfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL sfr_top_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels
    IR_SPLIT PASS every rail drops 1.589% or less over both levels, within 3%
    SIGNOFF_SUMMARY FAIL 17 of 19 items pass

A release run counts no open row, so the 1 GHz runs fail on the rows of
section 7 and on nothing else. Every project check passed at both periods.
The 850 MHz grade is signed off; the 1 GHz grade is not.

9. Figures
==========

The figures of release 1.2 (850 MHz) and of release 2.0 at both grades are
listed below, from the record runs and the flat timing of section 5, with
the 850 MHz top's power and IR drop from the 2.0 release run.

=====================================  =====================  =====================  =====================
Figure                                 1.2 at 1.176 ns        2.0 at 1.176 ns        2.0 at 1.000 ns
                                       (pipe-015, top-014)    (pipe-016, top-015)    (pipe-016, top-015)
=====================================  =====================  =====================  =====================
Setup WNS, sfr_pipe / sfr_top (ps)     +25.2 / +87.0          +177.4 / +210.9        +1.4 / +34.9
Setup TNS, both levels                 0                      0                      0
Setup WNS, flat (ps)                   +15.0                  +205.0                 +29.0
Hold WNS, sfr_pipe / sfr_top / flat    +6.2 / +2.6 / +5.3     +7.9 / +2.4 / +5.3     +7.9 / +2.4 / +5.3
(ps)
Flat insertion, skew at SS (ps)        571.5, 76.7            575.0, 84.1            575.0, 84.1
SLVT share, sfr_pipe / sfr_top         9.49% / 4.07%          13.26% / 5.53%         13.26% / 5.53%
Synthesized cells, sfr_pipe / sfr_top  31,766 / 24,769        31,042 / 24,147        31,042 / 24,147
Placed cells, sfr_pipe / sfr_top       36,062 / 37,383        36,074 / 36,000        36,074 / 36,000
Cell area, sfr_pipe / sfr_top (um2)    5,733.5 / 6,253.3      5,826.8 / 6,161.6      5,826.8 / 6,161.6
Hold buffers, sfr_pipe / sfr_top /     1,233 / 861 / 5,793    1,307 / 648 / 5,876    1,307 / 648 / 5,876
chip
Partition utilization, placed /        54.70% / 58.24%        55.77% / 59.18%        55.77% / 59.18%
routed
Power, sfr_pipe / sfr_top with its     33.54 / 160.92         33.84 / 162.22         37.41 / 179.67
partitions (mW)
IR drop, partition / top / sum         0.108 / 1.468 / 1.576  0.107 / 1.482 / 1.589  0.126 / 1.639 / 1.765
(%, worst rail)
=====================================  =====================  =====================  =====================

The hold buffers are counted in the final DEFs (instances named ``hold*``).
The 2.0 columns at the two grades share one layout, so only timing, power
and IR differ between them.

10. Not run and open
====================

- Release 2.0's 1 GHz grade is not signed off, as the locked testbench
  failed its two runs at 1.0 ns (section 7). Release 2.0.1 signs the same
  layouts off at both grades (``runs/sfr_release_2.0.1.rst``).
- The partition's worst path at 1 GHz is a descriptor input port at +1.4 ps
  at sign-off, thin against any change of the top's strip. The lower offset
  terms were tried and not kept (section 6).
- A gated branch of the top's tree whose registers the placer spreads can
  set the whole tree's latency target (section 6); only the insertion cap
  catches it.
- Release 1.2's layouts and revision were rebuilt from 824803d in a fresh
  clone with an empty build folder and home, with final DEFs equal byte for
  byte to those of its release build; its sign-off was not run again. Both
  ECO rounds of the partition and the timing round of the top were run on
  a scratch copy of the 2.0 build, outside sign-off, and not kept (ECO
  guide, section 5.1). The top's functional round was not run on the 2.0
  databases.
