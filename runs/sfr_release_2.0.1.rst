.. ===========================================================================
.. sfr_release_2.0.1.rst   Release 2.0.1: both speed grades signed off
.. ===========================================================================

==============================================================
Run record: release 2.0.1, both speed grades signed off
==============================================================

1. What changed
===============

Release 2.0.1 is release 2.0's layouts (runs pipe-016 and top-015) with
the testbench's two 1.0 ns faults mended in the locked testbench
(verification plan, section 3.1). Commit d6b4ec8 syncs ``tb/`` to the
locked files and empties ``tb/pending``; ``tb/sfr_bench_pkg.sv`` is release
2.0's with both patches of ``tests/cases/tb_mended`` applied in order, and
``signoff lock`` passes. Commits a4ca8c8 to c6e531a add ``make
bench-fault``, ``make bench-probe`` and ``make compare-layouts``; c6e531a
is the release commit. No RTL, constraint, flow setting, netlist,
placement or wiring changed, so the layouts were rebuilt from the same
inputs as release 2.0.

====================  =========  ===============================================================
Run                   Commit     What it is
====================  =========  ===============================================================
record run            c6e531a    ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` in a
                                 fresh clone with an empty build folder and home; it built both
                                 layouts again and signed off all four configurations
release run           c6e531a    the same clone, ``make signoff SIGNOFF_FLAGS=--release
                                 SIGNOFF_JOBS=12``
hand-off              c6e531a    ``make handoff`` in the same clone, on the record run's build
layout comparison     c6e531a    ``make compare-layouts`` of an earlier build of d6b4ec8 against
                                 release 2.0's record build, on a machine since replaced
``make bench-fault``  c6e531a    release 2.0's testbench and ``tb/`` on the two 1.0 ns runs
``make bench-probe``  c6e531a    ``tb/`` on the RTL over wide seed ranges at both periods, in
                                 Verilator and in the project's simulator
====================  =========  ===============================================================

2. Layouts
==========

The record run built both levels from a clean checkout. Its final
databases, DEFs and parasitics of both levels have the SHA-256 that release
2.0's hand-off manifest gives for them, so they equal release 2.0's byte
for byte. The package that ``make handoff`` wrote from this build is
compared file by file with release 2.0's in section 4.

An earlier build of d6b4ec8 from the same inputs, on a machine since
replaced, was compared with release 2.0's record build by ``make
compare-layouts`` at commit c6e531a::

    same  sfr_pipe 6_final.def: equal byte for byte
    same  sfr_pipe 6_final.v: equal byte for byte
    same  sfr_pipe 6_final.spef: equal byte for byte
    same  sfr_pipe 6_final.gds: equal with the dates of its 228 header records blanked
    same  sfr_top 6_final.def: equal byte for byte
    same  sfr_top 6_final.v: equal byte for byte
    same  sfr_top 6_final.spef: equal byte for byte
    same  sfr_top 6_final.gds: equal with the dates of its 267 header records blanked
    LAYOUT_COMPARE PASS

Neither of those builds is on the present machine, so that comparison
could not be run on the record run's build; the hashes above stand in for
it.

Release 2.0's GDS carry the time of their merge in the library and
structure headers. Since the commits after release 2.0 the merge writes
zero times there: in the record run's GDS, read record by record, all 228
date records of the partition and all 267 of the top are zero. The 2.0.1
GDS therefore differ from 2.0's in those bytes, and the comparison above
found no other difference. Release 2.0's GDS compared above were those of its
hand-off manifest (same SHA-256).

3. Record run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran with ten jobs, alone on the
machine; it started at 15:00 and ended at 16:13 by the machine's
clock::

    SIGNOFF PASS sfr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS sfr_pipe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS sfr_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF_SUMMARY PASS 19 of 19 items pass

The function checks at 1 GHz, which release 2.0 left open, gave:

==============  ==============================  ==============================
Check           ``sfr_pipe_1ghz``               ``sfr_top_1ghz``
==============  ==============================  ==============================
bench           15 of 15                        16 of 16
gatesim         24 of 24 (12 runs on the        24 of 24
                synthesized and final
                netlists, four starts each)
coverage        lines 321 of 321, branches      lines 911 of 911, branches
                172 of 172                      456 of 456
mutants         all 29 of 30, control 19 of 20  all 28 of 30, control 19 of 20
levels          not applicable                  1 of 1 (the partition's 1 GHz
                                                run passes)
==============  ==============================  ==============================

The survivors are those of the verification plan's section 6 in the
command's default draw, the same at both grades. The run wrote
``runs/signoff.csv`` with every figure equal to the committed one, release
2.0's, so the file did not change and c6e531a is the recording commit.
That includes the 850 MHz top's power, 162.22 mW, which release 2.0 had to
record again after its record run took the 1 GHz partition run; its
configuration names the 850 MHz partition run since then.

4. Release run and hand-off
===========================

``make signoff SIGNOFF_FLAGS=--release`` ran with twelve jobs in the same
clone on the record run's build, alone on the machine; it started at 16:13
and ended at 17:13 by the machine's clock::

    SIGNOFF PASS sfr_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sfr_pipe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sfr_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF_SUMMARY PASS 19 of 19 items pass

Every project figure of the release run equals the record run's. After
both runs the clone had no change to a tracked file, no ``signoff/pending``
and an empty ``tb/pending``.

``make handoff`` then packaged both levels in the same clone, with
``HANDOFF_RUN`` naming release 2.0.1, and wrote 38 files (931.8 MB). Its
manifest is kept as ``doc/handoff_manifest.txt``. Compared line by line
with release 2.0's manifest (commit 73541ed), 36 of the 38 files have the
same size and SHA-256: among them the databases, DEFs, netlists, physical
netlists, parasitics, LEF, timing views, constraints, scan chain tables
and cell lists of both levels. The two GDS files have the same sizes and
other hashes; they are the files whose header times section 2 explains.

5. Testbench runs beyond the run list
=====================================

``make bench-fault`` passed: release 2.0's testbench, rebuilt by reversing
the mend and checked against the hash of its file at commit 73541ed,
failed ``threshold`` seed 6 (``CAND_SENT`` one above the model at cycle
30413) and ``set_full`` seed 8 (``OVERFLOW_USED`` one above the model at
cycle 45333) at 1.0 ns, and ``tb/`` passed both.

``make bench-probe`` passed in Verilator except for three listed misses,
and in the project's simulator except for four, each stopped by the
testbench's own set-up limits with the RTL and the model agreeing. The
counts by test, seed range and period, and the causes, are in the
verification plan, section 6. The sign-off run list's own seeds meet no
such stop.

6. Figures
==========

The figure table of the speed-grade record (section 9) gives release 2.0's
figures from its record run, with the 850 MHz top's power and IR drop from
its release run. Every figure of that table's two 2.0 columns was checked
against the 2.0.1 runs: the sign-off figures of ``runs/signoff.csv`` are
unchanged, and the project's checks gave the same values (flat setup
+29.03 ps and hold +5.27 ps at 1 GHz, insertion 575.0 ps, skew 84.1 ps and
51.4 ps over flip-flops, offsets 3.9, 9.8 and 5.1 ps, utilization 55.77%
placed and 59.18% routed, IR drop 0.126 / 1.639 / 1.765% at 1 GHz and
0.107 / 1.482 / 1.589% at 850 MHz, SLVT 13.26% and 5.53%, no cell off the
approved list, 8 and 9 scan chains shifting, no unknown control output in
51,275 samples at each of RTL, synthesis and final). The hold buffers
(1,307 and 648) are counted in final DEFs equal to 2.0's. No figure moved.

7. Open
=======

- Seven runs of ``make bench-probe`` stop on the testbench's own set-up
  limits (verification plan, section 6). The testbench is locked.
- The mend books pipe 0's flow first where both flows of a ``threshold``
  trial are inserted, and its order probe changes later stimulus
  (verification plan, section 6).
- The partition's worst path at 1 GHz is +1.4 ps at its descriptor input
  ports (speed-grade record, section 6).
- A late gated branch of the top's tree can set the tree's latency target
  on its own; only the insertion cap guards it (flat insertion 575.0 ps of
  600).
- The hold-buffer aim of release 1.1 (at most 700 per level) is missed:
  1,307 in the partition, 648 at the top.
- Release 1.2's lock check fails against today's locked files, on the
  files locked since 1.2 (README).
