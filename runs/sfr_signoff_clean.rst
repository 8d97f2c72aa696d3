.. ===========================================================================
.. sfr_signoff_clean.rst   Whole sign-off from a clean checkout
.. ===========================================================================

===============================================
Run record: sign-off from a clean checkout
===============================================

1. Run
======

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of commit ec2f878 with
an empty build folder and an empty home directory. It built both levels to
GDS (runs pipe-012 and top-011 of the run table), ran ``signoff run`` on the
partition and then on the top, each with eight cores, and then the project's
own checks. It took 79 minutes: 9 for both layouts, 20 for the partition's
sign-off, 47 for the top's, whose deck (DRC) took the longest at 2,818 s,
and 3 for the project's checks.

Both levels were signed off, and every check of the project passed. The
summary ends as follows::

    signoff sfr_pipe  PASS     build/signoff/sfr_pipe/report.json
    signoff sfr_top   PASS     build/signoff/sfr_top/report.json
    flow              PASS     sfr_pipe built to build/sfr_pipe/6_final.gds
    flow              PASS     sfr_top built to build/sfr_top/6_final.gds
    scan              PASS     sfr_pipe: 8 of 8 chains shift a pattern of 1165 bits with their length and inversion
    scan              PASS     sfr_top: 9 of 9 chains shift a pattern of 5036 bits with their length and inversion
    xcheck            PASS     6_final: no unknown control output in 51275 samples after reset
    timing            PASS     setup and hold met in 4 mode and corner runs
    clock             PASS     insertion within 600 ps and skew within 100 ps
    floorplan         PASS     utilization 54.29% within 2 points of 54%, channels at most 10.038 um
    ir                PASS     every rail drops 1.563% or less over both levels, within 3%
    SIGNOFF_SUMMARY PASS 15 of 15 items pass

The last lines of the two sign-off logs were::

    SIGNOFF PASS sfr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. Faults found on the way
==========================

A first attempt on commit 3c3f704 was stopped after the layouts. The top's
synthesis takes the partition's slow timing view where it exists, and in a
clean build the partition's views were written only after the top had been
synthesized. That netlist had 206,635 lines against 166,324 in the working
tree, and every later stage of the top differed. The top's synthesis now
names the view as an input, which the partition's make writes first (commit
ec2f878). The landing checks synthesize the top without it, since they do
not lay out the partition.

Two faults of incremental builds had been found just before. The top's final
DEF, netlist and parasitics came from a rule without a recipe, so the GDS
was not merged again after the final stage had run. The partition's views,
other than its LEF and scan chain table, had no rule at the top and were
used however old they were. Both are fixed in commit 75872b2. With all three
fixes, the clean build gave the same synthesized netlist, final DEF and
final netlist of both levels as the working tree, byte for byte.

3. Results
==========

The figures of the run are compared below with the last whole runs before
it (pipe-011, and top-010 on the layout of commit c4c1826).

==============================  ==================  ==================
Figure                          Before              This run
==============================  ==================  ==================
sfr_pipe verdict                FAIL (2 checks)     PASS
sfr_pipe setup, hold at SS/FF   +35.8, +9.0 ps      +35.8, +9.0 ps
sfr_pipe IR drop                0.11%               0.11%
sfr_top verdict                 FAIL (5 checks)     PASS
sfr_top setup, hold             +98.6, +9.9 ps      +98.6, +9.9 ps
sfr_top IR drop (VSS)           1.46%               1.46%
Flat setup, hold                +35.2, +3.9 ps      +27.9, +9.7 ps
Flat insertion, skew at SS      555.6, 115.0 ps     568.9, 68.3 ps
Partition utilization           59.7% (routed)      54.29% placed, 59.72% routed
==============================  ==================  ==================

The flat figures before this run are those of pipe-010 with top-007. The
partition's utilization is now judged after placement, where the
specification measures it; the routed figure is printed and not judged.

4. Not run
==========

No ECO round was needed, so the flow's ECO stage did not run. Mutants ran on
the command's default draw only. The SRAMs have typical views only, so every
figure through an SRAM is an estimate.

5. Second run
=============

``make signoff SIGNOFF_JOBS=8`` ran again on a fresh clone of commit
9836078, which adds the partition's own testbench to the partition's
configuration and changes nothing of the design or the flow. It took 88
minutes, gave the same synthesized netlists and final DEFs byte for byte,
and ended as the first::

    SIGNOFF PASS sfr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF_SUMMARY PASS 15 of 15 items pass

Every figure of section 3 was the same. The partition's mutant figures stayed
at 29 of 30 and 19 of 20, and the top's at 28 of 30 and 19 of 20.

Commits 2b380fd to 9fc7573 then changed the top's testbench alone, to catch
four survivors of the second mutant draw. On those, ``signoff run --only
gatesim`` passed 24 of 24 runs at each level on the same layouts, and the
landing checks ran bench, coverage and mutants at both levels. The whole
sign-off was not run again on them.

A further draw of the top's DRC windows (``--only drc --seed 2``, another 215
of the die's 1,072 windows) passed on the same layout.
