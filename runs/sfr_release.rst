.. ===========================================================================
.. sfr_release.rst   Sign-off runs of release 1.0
.. ===========================================================================

==========================================
Run record: release 1.0 sign-off
==========================================

1. Runs
=======

The runs below ran in one fresh clone of commit 38062b5, with an empty home
and eight sign-off jobs. Its first ``make signoff``, with an empty build
folder, built both layouts, and the sign-off command then refused
``--release`` and ``--record`` in one run. The record run followed on those
layouts, and the release run on ac7a85a in the same clone, where no stage of
the layout was redone. The layouts are runs pipe-013 and top-012
(``runs/runs.csv``). They carry the scan chains in
leaf order, the hold repair to the margin alone, the top's SRAM clocks up
their branches and the spare cells (``runs/sfr_hold_classes.rst``).

==================================  ==============  ==========================================
Run                                 Commit          Verdict
==================================  ==============  ==========================================
``make signoff``                    38062b5         ``SIGNOFF PASS sfr_pipe`` (29 checks);
``SIGNOFF_FLAGS=--record``                          ``sfr_top`` passed 29 checks and failed
(81 min)                                            ``faults``; 14 of 15 summary items
``signoff run --only faults``       ac7a85a         ``faults`` 6 of 6 at ``sfr_top``
``make signoff``                    ac7a85a         ``SIGNOFF PASS sfr_pipe`` (30 checks),
``SIGNOFF_FLAGS=--release``                         ``SIGNOFF PASS sfr_top`` (31 checks),
(84 min)                                            15 of 15 summary items
==================================  ==============  ==========================================

The record run wrote ``runs/signoff.csv``. A release compares the run with
that record and can't write it, so the record run came first. Its one miss
was the fault entry ``slow_partition_path`` of the top: it slowed the last
net of the partition's worst setup path fifty times, and on the new layout
that path ends on a short net, so flat timing still passed::

    fail slow_partition_path: the command exited with 0 and did not print
    'FLAT_TIMING FAIL setup in func at slow'

Commit ac7a85a slows every data net of that path five times, which takes
flat setup to -283.7 ps. The faults check alone then passed 6 of 6 on the
same clone, and the release run followed on ac7a85a. Commits after 38062b5
change documents, the fault entry, sign-off scripts and the record only, so
the release run found every stage of the layout up to date.

2. Figures
==========

Figures of the record run on commit 38062b5 (runs pipe-013 and top-012).
The release run times the same databases.

=============================================  ===================  ===================
Figure                                         9836078 (pipe-012,   38062b5 (pipe-013,
                                               top-011)             top-012)
=============================================  ===================  ===================
Setup slack, sfr_pipe / sfr_top / flat         +35.8 / +98.6 /      +28.4 / +43.9 /
                                               +27.9 ps             +18.5 ps
Hold slack, sfr_pipe / sfr_top / flat          +9.0 / +9.9 /        +6.4 / +6.7 /
                                               +9.7 ps              +7.7 ps
Flat insertion and skew at SS                  568.9, 68.3 ps       573.4, 66.7 ps
Flat insertion and skew at FF                  384.2, 55.3 ps       386.4, 54.4 ps
Hold buffers, sfr_pipe / sfr_top               3,726 / 10,655       2,140 / 1,261
Cell area, sfr_pipe / sfr_top (sign-off)       5,880.4 / 6,969.3    5,809.0 / 6,263.5
                                               um2                  um2
Partition utilization, placed / routed         54.29% / 59.72%      54.71% / 59.00%
Power at the workload, sfr_pipe / sfr_top      33.39 / 160.62 mW    33.51 / 161.01 mW
IR drop, partition / top / sum (worst rail)    0.11 / 1.46 /        0.10 / 1.47 /
                                               1.56%                1.56%
SLVT share at the final netlist                9.5% / 6.24%         7.34% / 8.53%
Spare cells, sfr_pipe / sfr_top                none                 364 / 364
=============================================  ===================  ===================

The largest SLVT share at any checkpoint is 13.44% in the partition (after
the scan reorder, before repair) and 8.53% at the top. No cell is off the
approved list at any of the 54 checkpoint files. Channels are 9.99 to 10.04 um.
All 8 partition chains and all 9 top chains shift, and no control output is
unknown in 51,275 samples on the RTL, the synthesized and the final
netlists. DRC, LVS, the router's checks and the wiring are clean at both
levels. Throughput is 1.7007 G/s over all pipes and 0.42517 G/s per pipe.

The worst setup and hold path of each level and mode is in
``runs/sfr_release_paths.txt``, generated by ``make signoff-paths`` from the
release run.

3. Not run or open
==================

- The whole run of ``make signoff`` was not repeated on commits after
  ac7a85a, which change documents and records only.
- ``make prove-mutants``, ``make handoff`` and the ECO rounds run outside
  ``make signoff``. The hand-off package of these layouts was built after the
  release run (``doc/handoff_manifest.txt``).
- Crosstalk, electromigration, SDF-annotated simulation, scan capture and
  fault coverage are not checked by any run (integration notes, section 10).
