.. ===========================================================================
.. release_notes.rst   Releases of Visby-SFR
.. ===========================================================================

=========================
Visby-SFR release notes
=========================

1. Release 1.2
==============

1.1 Release
-----------

Release 1.2 is commit 824803d. It is metal revision 1 of the release 1.1
layouts, made on their spare cells, so that only metal and via masks change.
The frozen RTL, model and testbench change only through the patches in
``eco/rev01``. Commit 4684034 built both 1.1 layouts in a fresh clone with an
empty build folder and home, applied the revision (runs pipe-015 and
top-014) and signed off the result by ``make signoff
SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS sfr_pipe`` (30 checks), ``SIGNOFF
PASS sfr_top`` (31 checks) and ``SIGNOFF_SUMMARY PASS`` 18 of 18. Commit
824803d adds only that run's record (``runs/signoff.csv``); the same clone,
brought to it, redid no stage, and its ``make signoff
SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS sfr_pipe`` (31 checks), ``SIGNOFF PASS sfr_top`` (32 checks) and ``SIGNOFF_SUMMARY PASS`` 18 of 18, with nothing pending. The runs are recorded in the run
record of metal revision 1 (``runs/sfr_eco_rev01.rst``).

1.2 Changes since release 1.1
-----------------------------

- ``ID`` bits 7:0 give the metal revision, 0x01; ``ID`` reads 0x5F520101.
- ``STATUS`` bit 4 of the top (``EXPORT_STALLED``) is high when a record
  was offered at the export port and not taken in the core cycle before the
  cycle that serves the read, sampled by a spare flip-flop beside the port.
- ``STATUS`` bit 2 of each partition (``NO_CREDIT``) is high while the
  partition holds no candidate credit, in the cycle that serves the read.
- The partition uses 7 spare cells (357 left), the top 20 (344 left). No
  cell, filler, tap, pin or clock tree cell moved, and M8 and M9 are
  unchanged at both levels; M1 to M6 changed in the partition and M1 to M7
  at the top.
- ``make signoff`` builds the release 1.1 layouts, applies the revision and
  signs off the result with the revision's configurations
  (``signoff/eco_rev01_LEVEL.toml``) and the project's checks.
  ``make eco-before`` shows each new test failing on the 1.1 RTL and final
  netlists, and ``make handoff`` packages the revision and names its
  patches.

1.3 Before and after
--------------------

=============================================  ======================  ======================
Figure                                         1.1 (pipe-014,          1.2 (pipe-015,
                                               top-013)                top-014)
=============================================  ======================  ======================
Setup, sfr_pipe / sfr_top / flat (ps)          +25.2 / +87.6 / +15.0   +25.2 / +87.0 / +15.0
Hold, sfr_pipe / sfr_top / flat (ps)           +6.5 / +2.6 / +5.2      +6.2 / +2.6 / +5.3
Cell area, sfr_pipe / sfr_top (um2)            5,733.5 / 6,253.3       5,733.5 / 6,253.3
Power, sfr_pipe / sfr_top (mW)                 33.535 / 160.912        33.536 / 160.915
Spare cells used, sfr_pipe / sfr_top           0 / 0                   7 / 20
Nets rerouted, sfr_pipe / sfr_top              -                       16 / 34
=============================================  ======================  ======================

1.4 Open items
--------------

- No test sees the cycle in which ``EXPORT_STALLED`` is sampled; a mutant
  that reads it in the serving cycle instead survives the testbench.
- The revision's mutant runs left four survivors, all in release 1.1 logic
  (run record, section 3).
- Every signal layer is a new mask at both levels (run record, section 4).
- The open items of releases 1.0 and 1.1 stand, the missed hold-buffer aim
  among them.

2. Release 1.1
==============

2.1 Release
-----------

Release 1.1 is commit a1bde83. It keeps the frozen RTL of commit 4d9baa6,
the outlines, the limits and the testbench, and lays both levels out again
(runs pipe-014 and top-013) to remove hold buffers at their causes. Commit
06e2f50 built the layouts in a fresh clone with an empty build folder and
home, by ``make signoff SIGNOFF_FLAGS=--record``, which gave ``SIGNOFF PASS``
at both levels and ``SIGNOFF_SUMMARY PASS`` 16 of 16. Commit a1bde83 adds
only that run's record (``runs/signoff.csv``) and two document changes; the
same clone, brought to it, redid no stage of the layout, and its
``make signoff SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS sfr_pipe`` (30
checks), ``SIGNOFF PASS sfr_top`` (31 checks) and ``SIGNOFF_SUMMARY PASS``
16 of 16, with nothing pending. The runs are
recorded in the run record of the hold-buffer recovery
(``runs/sfr_hold_recovery.rst``).

2.2 Changes since release 1.0
-----------------------------

- The partition's minimum port delays take offset terms derived from flat
  timing of the 1.0 layouts instead of the 50 ps clock margin: 25 ps for the
  strip inputs, ``desc_ready`` and the scan ports, 30 ps for ``cand_*``, 35
  ps for ``cfg_rvalid`` and ``cfg_rdata``; the descriptor inputs keep 50 ps
  (specification, section 10.1).
- The top balances each partition by the mean latency that the partition's
  view session writes, with LVT delay buffers and a fine step of the last
  two buffers at SS and FF. The partitions now sit within 11.7 ps of their
  strips and the top (23.7 ps in 1.0), and the top's hold margin is the
  partition's 10 ps (15 ps in 1.0).
- The partition's SRAMs take their clock up to 30 ps before its earliest
  flip-flop, never from the clock port's net; the top's up to 40 ps before
  its registers' mean.
- A new project check measures each partition's clock offset flat and fails
  past 12 ps (or 8 ps for the top's reference); flat timing reports the
  slack at every partition port group; ``make sram-paths`` reports the SRAM
  paths; the worst-path excerpts take the worst path over all path groups
  and add flat timing.

2.3 Before and after
--------------------

=============================================  ======================  ======================
Figure                                         1.0 (pipe-013,          1.1 (pipe-014,
                                               top-012)                top-013)
=============================================  ======================  ======================
Hold buffers, sfr_pipe                         2,140                   1,233
Hold buffers, sfr_top                          1,261                   861
Hold buffers, chip (four partitions, top)      9,821                   5,793
Cells without fill and taps, sfr_pipe / top    37,184 / 37,597         36,066 / 37,391
Cells without fill and taps, chip              186,333                 181,655
Power at the workload, sfr_pipe / sfr_top      33.51 / 161.01 mW       33.53 / 160.91 mW
Power over the chip (sfr_top's run)            161.01 mW               160.91 mW
Setup, sfr_pipe / sfr_top / flat               +28.4 / +43.9 / +18.5   +25.2 / +87.6 / +15.1
                                               ps                      ps
Hold, sfr_pipe / sfr_top / flat                +6.4 / +6.7 / +7.7 ps   +6.5 / +2.6 / +5.2 ps
Flat insertion and skew at SS                  573.4 ps, 66.7 ps       571.5 ps, 76.7 ps
Flat insertion and skew at FF                  386.4 ps, 54.4 ps       374.3 ps, 58.3 ps
Partition utilization, routed                  59.00%                  58.24%
=============================================  ======================  ======================

Hold buffers by class, partition / top: port 1,260 / 96 to 872 / 78, SRAM
writes 839 / 635 to 232 / 539, register 20 / 292 to 93 / 74, scan hops
8 / 203 to 18 / 87, other 13 / 35 to 18 / 83. Both levels stay above the
aim of 700 hold buffers; the run record lists the classes, their worst paths
and what limits them.

2.4 Targets
-----------

Every target of the specification stays met, with the same outlines
(16,111 and 102,349 um2). The README's table gives each figure with its
run. SLVT shares are 9.49% and 4.07% in the final netlists, no cell is off
the approved list, channels are at most 10.04 um, IR drop sums to 1.58%,
throughput is 1.7007 G/s (0.42517 per pipe), every chain shifts and no
control output is unknown after reset.

2.5 Open items
--------------

Nothing is pending in ``signoff/pending``. Known and stated:

- Hold buffers above the aim of 700 at both levels: the partition's
  descriptor inputs (567) and candidate outputs (122) are held by the flat
  hold slack that their budgets must keep, its SRAM class (232) by the skew
  cap, and the top's SRAM class (539) by the SRAM clock choice, which leaves
  the top's SRAMs at its registers' mean (run record, section 5).
- The items of release 1.0 below stand: survivors of the mutant runs, the
  runs outside CI, and the checks that no run makes.
- The hand-off package was built again from the 1.1 layouts
  (``doc/handoff_manifest.txt``); the ECO rounds were not repeated on them.


3. Release 1.0
==============

3.1 Release
-----------

Release 1.0 is commit ac7a85a. It holds the frozen RTL of commit 4d9baa6,
both levels laid out on ASAP7 with the approved cell list (runs pipe-013 and
top-012, built by commit 38062b5 and unchanged since), the sign-off record of
those layouts and the hand-off package that ``make handoff`` builds from
them. ``make signoff SIGNOFF_FLAGS=--release``, run in a fresh clone that
had built the layouts from 38062b5 and was then brought to ac7a85a, gave
``SIGNOFF PASS sfr_pipe`` (30 checks), ``SIGNOFF PASS sfr_top`` (31 checks)
and ``SIGNOFF_SUMMARY PASS`` 15 of 15, with nothing pending. The runs are
recorded in the run record of the release sign-off (``runs/sfr_release.rst``).

3.2 Changes since the first signed-off layouts
----------------------------------------------

The layouts signed off at commit 9836078 are replaced by these, with the
same RTL, outlines, constraints and limits:

- Scan chains are ordered leaf by leaf after the clock tree, so neighbours in
  a chain share their clock path. Hold buffers fell from 3,726 to 2,140 in
  the partition and from 10,655 to 1,261 at the top, and the top's hold
  repair runs under the router's default buffer cap.
- Hold is repaired to the margin alone, and the top's repair also times scan
  shift, with a 15 ps margin for the earlier port reference of flat timing.
- The top's SRAMs take their clock up to 10 ps before the earliest top
  register, as the partition's do.
- Both levels carry 52 clusters of spare cells (364 cells each), described
  in the integration notes, section 8.
- The top has timing views at SS, TT and FF and an abstract, and
  ``make handoff`` packages both levels with a manifest.
- Timing and functional ECO rounds are scripted at both levels (ECO guide).
- The project's own checks each have a fault entry that the sign-off
  command plants and judges.
- Three surviving mutants are proved equivalent by ``make prove-mutants``.

3.3 Targets
-----------

Each target of the specification is given below with its figure and the
run that measured it. "Record run" is the clean-checkout ``make signoff``
with ``--record`` of commit 38062b5, whose databases the release run timed
again.

=====================================  ======================  ======================================
Target                                 Limit                   Measured (record run)
=====================================  ======================  ======================================
Setup at SS with OCV                   WNS >= 0                +28.4 ps partition, +43.9 ps top,
                                                               +18.5 ps flat
Hold at SS and FF                      WNS >= 0                +6.4 ps partition, +6.7 ps top,
                                                               +7.7 ps flat
Clock insertion from the pin, flat     <= 600 ps               573.4 ps at SS, 386.4 ps at FF
Clock skew over both levels, flat      <= 100 ps               66.7 ps at SS, 54.4 ps at FF
SLVT share of instances                <= 25%                  7.34% partition, 8.53% top (final),
                                                               13.44% at most at any checkpoint
Cells off the approved list            none                    none at any of 54 checkpoint files
Partition utilization after placement  54%                     54.71%
Channels between partitions            <= 12 um                10.04 um at most
Outline                                16,112 and 102,350 um2  16,111 and 102,349 um2
Throughput                             1.7 G/s, 0.425 per      1.7007 and 0.42517 G/s
                                       pipe
Static IR drop                         1%, 2%, 3% in all       0.10%, 1.47%, 1.56%
DRC, LVS, router checks                none                    none at either level
Scan                                   every chain shifts      8 of 8 and 9 of 9
Unknown control outputs after reset    none                    none in 51,275 samples
=====================================  ======================  ======================================

3.4 Open items
--------------

Nothing is pending in ``signoff/pending``. The following are known and
stated where they belong:

- The partition's port class of hold buffers (1,260) rests on the 50 ps
  offset that its port budgets allow (specification, section 10). Narrowing
  it needs a review of the budget table and is not part of this release.
- Surviving mutants: two counter bits that no run of the testbench can reach
  (``EXPORTED`` bit 11 and ``HELD_UPDATES`` bit 14) and three mutants judged
  equivalent by reasoning alone (verification plan, section 6).
- ``make prove-mutants``, the hand-off package and the ECO rounds run
  outside CI. The ECO rounds were proved once on copies of earlier
  databases, not on the release layouts (ECO trial record).
- No run checks crosstalk, electromigration, SDF-annotated simulation, scan
  capture or fault coverage (integration notes, section 10). Figures through
  an SRAM rest on its typical-only views and are estimates.
