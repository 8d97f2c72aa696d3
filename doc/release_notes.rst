.. ===========================================================================
.. release_notes.rst   Releases of Visby-SFR
.. ===========================================================================

=========================
Visby-SFR release notes
=========================

1. Release 2.2
==============

1.1 Release
-----------

Release 2.2 is commit ef6b810. It mends two faults of release 2.1 in the
top and lays the top out again (run top-022) beside the partition layout of
release 2.0 (run pipe-016, rebuilt byte for byte). In a fresh clone of
256a111 with an empty build folder and home, the record run gave SIGNOFF
PASS at ``sfr_pipe`` (29 checks passed), ``sfr_pipe_1ghz`` (28), ``sfr_top``
(30) and ``sfr_top_1ghz`` (29) and SIGNOFF_SUMMARY PASS 19 of 19.
The release run of ef6b810 in
the same clone gave SIGNOFF PASS at all four with ``--release`` (30, 29, 31
and 30) and SIGNOFF_SUMMARY PASS 19 of 19, and ``make handoff`` packaged that
build (``doc/handoff_manifest.txt``). The record is
``runs/sfr_release_2.2.rst``.

1.2 Changes since release 2.1
-----------------------------

- The collector fills a slot that nobody claimed, or whose claim has
  lapsed, from the first pipe, from pipe 0 eastward, whose receiver holds a
  candidate, claimed or not and whatever the owner. A claimant that holds no
  candidate when its claimed slot passes lets the claim lapse. Claims on the
  way west are unchanged, so the owner claims its slot first. A pipe busy
  alone loses no candidate for credit (design specification, section 3.1).
- ``ID`` reads 0x5F520300: identification 0x5F5203 for the new base layout
  of the top, metal revision 0x00 (sections 6 and 12).
- The top's trunk stage moves each clock gate that lies more than 20 um
  from the middle of its registers to that middle, and the top's trees use
  no BUFx8 (section 9), because the first layout of the new RTL clocked the
  partitions' registers up to 605.2 ps, past the 600 ps cap.
- The lone-pipe unit bench also runs with the partition's RTL and has two
  shared phases for the owner's quarter, with two bad inputs of the
  collector (verification plan, section 2.1).
- The integration notes say that a request the core acknowledged before a
  core reset may be acknowledged during it (section 3), and give the
  identifications by release (section 8).

1.3 Figures
-----------

The partition's figures are release 2.0's. The top's are listed below
against release 2.1's, from the record runs of both releases.

========================  =============  =============
Top figure                2.1            2.2
========================  =============  =============
Setup, 1 GHz (ps)         +32.9          +44.0
Setup, 850 MHz (ps)       +208.9         +220.0
Hold (ps)                 +4.7           +3.3
Flat setup, 1 GHz (ps)    +22.8          +29.0
Flat insertion, SS (ps)   587.2          546.3
Flat skew, SS (ps)        86.0           84.6
Cells at synthesis        25,171         24,413
Power, 1 GHz (mW)         179.81         180.24
Hold buffers              702            720
========================  =============  =============

1.4 Open items
--------------

- The hold-buffer aim of release 1.1 (at most 700 per level) is missed at
  both levels: 1,307 in the partition and 720 at the top.
- Seven runs of ``make bench-probe`` stop on the testbench's own set-up
  limits, with the RTL and the model in agreement (verification plan,
  section 6).
- The partition's worst path at 1 GHz is +1.4 ps at its descriptor input
  ports.
- The lone-pipe bench judges one pipe at a time and two mixes of busy pipes
  at the full rate, not other rates or a claim that lapses while another
  pipe waits (verification plan, section 6).
- Found by reasoning and left unchanged: specification 3.7's "a write takes
  effect at the edge after ``cfg_valid``" is one edge early, and ``STATUS``
  bit 2 rises two cycles after the epoch end rather than at it.
- ``make eco-fold ECO=rev01`` applies up to commit 979c479.
- The other open items of releases 1.0 to 2.1 stand, except three that
  release 2.2 settles: the lone busy pipes 1 and 2, the ``ID`` of 2.1 and
  the insertion of 587.2 ps.

2. Release 2.1
==============

2.1 Release
-----------

Release 2.1 is commit e1af067. It mends three function faults of the
top, found by simulation of the release 2.0.1 RTL, and lays the top out
again (run top-019) beside the partition layout of release 2.0 (run
pipe-016, rebuilt byte for byte). In a fresh clone of 4323da0 with an empty
build folder and home, the record run gave SIGNOFF PASS at ``sfr_pipe`` (29
checks passed), ``sfr_pipe_1ghz`` (28), ``sfr_top`` (30) and
``sfr_top_1ghz`` (29) and SIGNOFF_SUMMARY PASS 19 of 19. The release run of e1af067 in the same
clone gave SIGNOFF PASS at all four with ``--release`` (30, 29, 31 and 30)
and SIGNOFF_SUMMARY PASS 19 of 19, and ``make handoff`` packaged that build
(``doc/handoff_manifest.txt`` as kept at commit eb56da1).
The record is ``runs/sfr_release_2.1.rst``.

2.2 Changes since release 2.0.1
-------------------------------

- The collector's offers carry claims. The owner claims its slot as the
  offer passes, then the pipes west of it, nearest first, and a slot that
  nobody claimed is filled on its way east by the owner or the first pipe
  east of it with an unclaimed candidate. Pipe 0 or pipe 3 busy alone loses
  no candidate for credit; pipe 1 or pipe 2 busy alone still does (open
  items below).
- A held update is discarded only when it is of the flow that the insert in
  progress evicts and is decided after the insert has written the slot's
  record (section 3.3). The new flow's own updates within 32 cycles of its
  insert, and the updates behind an abandoned insert, are applied.
- The register bridge's request synchronizer and acknowledge are outside the
  core reset, and the acknowledge falls only after the synchronized request.
  A request acknowledged before a core reset is not served again, and
  ``hold_q`` stays unchanged while the register side may load it (section
  5). The crossing entry of ``hold_q`` states the new reason.
- The tree's fine step chooses each partition's last two delay buffers
  against its strip's mean as well as the top's (section 9), because the
  first layout of the new RTL left partition 1 13.4 ps after its strip.
- New unit benches for the three faults, with bad inputs for each check
  (verification plan, section 2.1). The top's unit bench counts the
  candidates sent against ``CAND_RECEIVED``.
- The specification and integration notes state the cycle of ten port
  behaviours: cycle 0, ``CONTROL.ADMIT``, the epoch copy of a shadow
  register, the counter events, ``EPOCH_COUNT``, the register-domain reset,
  an epoch with no held slot, what the export waits for, a partition's
  outputs in its first reset cycle and a stopped ``reg_clk``.
- ``ID`` reads 0x5F520200, as in release 2.0.

2.3 Figures
-----------

The partition's figures are release 2.0's. The top's are listed below
against release 2.0.1's, from the record runs of both releases.

========================  =============  =============
Top figure                2.0.1          2.1
========================  =============  =============
Setup, 1 GHz (ps)         +34.9          +32.9
Setup, 850 MHz (ps)       +210.9         +208.9
Hold (ps)                 +2.4           +4.7
Flat setup, 1 GHz (ps)    +29.0          +22.8
Flat insertion, SS (ps)   575.0          587.2
Flat skew, SS (ps)        84.1           86.0
Cells at synthesis        24,147         25,171
Power, 1 GHz (mW)         179.67         179.81
Hold buffers              648            702
========================  =============  =============

2.4 Open items
--------------

- The hold-buffer aim of release 1.1 (at most 700 per level) is missed at
  both levels: 1,307 in the partition and 702 at the top.
- Six runs of ``make bench-probe`` stop on the testbench's own set-up
  limits, with the RTL and the model in agreement (verification plan,
  section 6).
- The flat insertion stands at 587.2 ps of the 600 ps cap, set by a late
  gated branch of the top's tree.
- The partition's worst path at 1 GHz is +1.4 ps at its descriptor input
  ports.
- Pipe 1 or pipe 2 busy alone, with the partition's candidate and credit
  timing, loses about one candidate in six (pipe 1) or one in four (pipe 2)
  for credit.
- ``ID`` does not tell release 2.1 from release 2.0.
- ``make eco-fold ECO=rev01`` applies up to commit 979c479.
- The other open items of releases 1.0 to 2.0.1 stand.

3. Release 2.0.1
================

3.1 Release
-----------

Release 2.0.1 is commit c6e531a. It signs release 2.0's layouts (runs
pipe-016 and top-015) off at both speed grades, with the testbench's two
1.0 ns faults mended in the locked testbench. In a fresh clone with an
empty build folder and home, the record run rebuilt both layouts and gave
SIGNOFF PASS at ``sfr_pipe`` (29 checks passed), ``sfr_pipe_1ghz`` (28),
``sfr_top`` (30) and ``sfr_top_1ghz`` (29); the release run of the same
commit in the same clone gave SIGNOFF PASS at all four with ``--release``
(30, 29, 31 and 30) and SIGNOFF_SUMMARY PASS 19 of 19. ``make handoff``
rebuilt the package from that build, and its manifest names release 2.0.1
(``doc/handoff_manifest.txt`` as kept at commit 979c479). The record is
``runs/sfr_release_2.0.1.rst``.

Release 2.0 (73541ed) stays as it was signed off: at 850 MHz, and not at 1
GHz.

3.2 Changes since release 2.0
-----------------------------

- The locked testbench carries the mend of its two 1.0 ns faults
  (verification plan, section 3.1): a ``threshold`` trial keeps the arrival
  order of its two flows that fits the counters read at the ports, and
  ``set_full`` paces fill flows by their possible matches. ``tb/pending``
  is empty. No RTL, netlist, placement or wiring changed.
- ``make bench-fault`` replaces ``make bench-mended``. It rebuilds release
  2.0's testbench by reversing the mend, checks it against that file's
  hash, and passes only when it fails ``threshold`` seed 6 and ``set_full``
  seed 8 at 1.0 ns and ``tb/`` passes both.
- ``make bench-probe`` runs the locked testbench on the RTL at both periods
  over ``threshold`` seeds 1-200, ``set_full`` seeds 1-300 and the other
  listed tests at seeds 1-20, in Verilator or in the project's simulator.
  The runs that stop on the testbench's own set-up limits are listed misses
  (verification plan, section 6).
- ``make compare-layouts`` compares a build's final layouts with another
  build's, and the landing checks run it on good and bad cases.

3.3 Figures
-----------

The layouts are release 2.0's, rebuilt with final databases, DEFs,
netlists and parasitics equal byte for byte (36 of the 38 files of the
hand-off package have release 2.0's SHA-256; the two GDS files differ in
their header times), and every figure of the record and release
runs equals the 2.0 columns of section 4.3 at both grades (run record of
release 2.0.1, section 6). No figure moved.

3.4 Open items
--------------

- The testbench's own set-up limits stop seven runs beyond the run list at
  either period (``threshold``: the rank search within 3,000 descriptors;
  ``sketch_words``: 8 probes a row). The RTL and model agree in each, and
  the testbench is locked (verification plan, section 6).
- The mend still books pipe 0's flow first where both flows of a
  ``threshold`` trial are inserted, on a timing argument, and its order
  probe changes the test's later stimulus (verification plan, section 6).
- The partition's worst path at 1 GHz is at its descriptor input ports,
  +1.4 ps at sign-off.
- A late gated branch of the top's tree can set the tree's latency target
  on its own; only the insertion cap guards against it (flat insertion
  575.0 ps of 600).
- The hold-buffer aim of release 1.1 (at most 700 per level) is not met:
  1,307 in the partition and 648 at the top.
- Release 1.2's lock check fails against today's locked files (README).
- The other open items of releases 1.0 to 2.0 stand.

4. Release 2.0
==============

4.1 Release
-----------

Release 2.0 is a new base layout of both levels on the outlines of release
1.x, closed at 1 GHz (1.000 ns) and judged by sign-off from the same databases
at 1 GHz and at 850 MHz (design specification, section 1.2). Commit 598c553
built both layouts (runs pipe-016 and top-015) in a fresh clone with an
empty build folder and home, by ``make signoff SIGNOFF_FLAGS=--record``,
and every project check passed at both periods. Commit 7830321 names the
partition run that the 850 MHz top takes, and commit 73541ed re-records the
top's power from the same clone. The clone, brought to 73541ed, redid no
stage, and its ``make signoff SIGNOFF_FLAGS=--release`` gave ``SIGNOFF PASS
sfr_pipe`` (30 checks) and ``SIGNOFF PASS sfr_top`` (31 checks), and
``SIGNOFF FAIL`` at ``sfr_pipe_1ghz`` and ``sfr_top_1ghz`` (25 checks pass
at each) on the locked testbench's two misses at 1.0 ns alone. Every
project check passed, 17 of 19 summary items with the two 1 GHz runs. The
850 MHz grade is signed off and the 1 GHz grade is not. The runs are
recorded in the run record of the speed grade
(``runs/sfr_speed_grade_1ghz.rst``).

4.2 Changes since release 1.2
-----------------------------

- The RTL, model and testbench hold the function of metal revision 1:
  ``STATUS`` bit 4 (``EXPORT_STALLED``) of the top and ``STATUS`` bit 2
  (``NO_CREDIT``) of each partition. ``ID`` reads 0x5F520200 (identification
  0x5F5202, metal revision 0x00). ``make eco-fold ECO=rev01`` proves the
  sources equal to release 1.2's patched RTL with the ``ID`` set aside.
- Each level's functional constraints have a body shared by both grades and
  a file a grade that sets the core period. The port budgets are unchanged
  in absolute time. The layouts are built with the 1 GHz constraints.
- Sign-off has four configurations, ``sfr_pipe`` and ``sfr_top`` at 850 MHz
  and ``sfr_pipe_1ghz`` and ``sfr_top_1ghz`` at 1 GHz, and ``make signoff``
  runs all four and the project's checks at both periods. The 1 GHz
  configurations run the testbench at 1.0 ns from the design descriptions
  that ``make grade-designs`` writes.
- Synthesis runs at the highest effort, which keeps the partition within
  the floorplan check at 1 GHz (55.8% after placement, against 57.2% at the
  default effort). The partition's setup repair aims 20 ps past the clock.
- Metal revision 1 leaves the build: ``RELEASE_ECO`` is empty and its
  sign-off configurations are gone. ``eco/rev01`` stays as the record of
  release 1.2, and the ECO stages stay ready for a revision of 2.0.
- The landing checks add the lock, design and testbench checks of both
  1 GHz configurations, place the partition at 1 GHz and run the early
  check at both grades.
- The partition's unit bench models ``STATUS.NO_CREDIT``.

4.3 Before and after
--------------------

The figures below are those of the record runs, with the 850 MHz top's
power and IR drop from the 2.0 release run.

=============================================  ======================  ======================  ======================
Figure                                         1.2 at 1.176 ns         2.0 at 1.176 ns         2.0 at 1.000 ns
                                               (pipe-015, top-014)     (pipe-016, top-015)     (pipe-016, top-015)
=============================================  ======================  ======================  ======================
Setup, sfr_pipe / sfr_top / flat (ps)          +25.2 / +87.0 / +15.0   +177.4 / +210.9 /       +1.4 / +34.9 / +29.0
                                                                       +205.0
Hold, sfr_pipe / sfr_top / flat (ps)           +6.2 / +2.6 / +5.3      +7.9 / +2.4 / +5.3      +7.9 / +2.4 / +5.3
Flat insertion, skew at SS (ps)                571.5, 76.7             575.0, 84.1             575.0, 84.1
Synthesized cells, sfr_pipe / sfr_top          31,766 / 24,769         31,042 / 24,147         31,042 / 24,147
Cell area, sfr_pipe / sfr_top (um2)            5,733.5 / 6,253.3       5,826.8 / 6,161.6       5,826.8 / 6,161.6
Partition utilization, placed                  54.70%                  55.77%                  55.77%
Hold buffers, sfr_pipe / sfr_top               1,233 / 861             1,307 / 648             1,307 / 648
SLVT share, sfr_pipe / sfr_top                 9.49% / 4.07%           13.26% / 5.53%          13.26% / 5.53%
Power, sfr_pipe / sfr_top (mW)                 33.54 / 160.92          33.84 / 162.22          37.41 / 179.67
IR drop over both levels, worst rail           1.576%                  1.589%                  1.765%
=============================================  ======================  ======================  ======================

4.4 Open items
--------------

- The locked testbench fails ``threshold`` seed 6 and ``set_full`` seed 8 at
  1.0 ns by faults of its own (verification plan, section 3.1). They stand
  as open rows in ``tb/pending``, with the gatesim, coverage and mutant
  checks and the top's level check of the 1 GHz configurations, so the 1 GHz
  grade is not signed off. A probe found other seeds of the same two tests
  failing at 1.176 ns as well.
- The partition's worst path at 1 GHz is at its descriptor inputs, +1.4 ps
  at sign-off. The lower offset terms that the rule gives were tried and not
  kept (run record, section 6).
- A gated branch of the top's tree whose registers the placer spreads can
  set the tree's latency target on its own, as in the trial of section 6 of
  the run record; no check other than the insertion cap guards against it.
- The surviving mutant of release 1.2 (``EXPORT_STALLED`` sampled in the
  serving cycle) still survives the locked testbench. The top's unit bench
  catches it on the RTL (section 4.5).
- Release 1.2's sign-off was not run again. Its layouts and revision rebuilt
  from its commit with final DEFs equal to those of its release build, and
  its lock check now fails on the files locked since (README).
- The open items of releases 1.0 and 1.1 stand, the missed hold-buffer aim
  among them.

4.5 Changes after the release run
---------------------------------

The commits after 73541ed change no netlist, placement or wiring. The GDS
merge writes zero header times since then, and the GDS geometry is
unchanged, so the release 2.0 databases and their sign-off stand.

- ``make views`` and ``make handoff`` check that every delay arc of a
  level's timing views is faster at FF than at TT and at TT than at SS, so
  that a view written with several corners loaded cannot reach the top.
  The 2.0 views pass (integration notes, section 5).
- The top's unit bench judges ``STATUS.EXPORT_STALLED`` against the stall
  of the cycle before each serving cycle, and a unit bench of the counter
  carries into every upper bit. The hand-made stall mutants and the two
  counter mutants that survive the command's draw fail them (verification
  plan, section 2.1).
- The kept hand-off manifest was written in the clone of the record and
  release runs, from the GDS that sign-off judged. The GDS merge now writes
  zero times into the GDS headers, so that a rebuild gives the same bytes.
  Both levels merged so from the 2.0 DEFs equal the signed-off GDS record
  by record, but for the library and structure headers.
- Both ECO rounds of the partition and the timing round of the top were
  run on a copy of the 2.0 build and not kept (ECO guide, section 5.1).
- Patches in ``tests/cases/tb_mended`` mend the testbench's two faults at
  1.0 ns on a copy that reads only the top's ports, and ``make
  bench-mended`` runs it. The copy passed every run of the verification
  plan's table (section 6) on the RTL at both periods and the two failing
  runs on both netlists. The locked testbench is unchanged, so the 1 GHz
  grade stays not signed off.
- The verification plan states that sign-off's rtl check proves the top's
  final netlist equal to the RTL, the register that samples
  ``EXPORT_STALLED`` among them.

5. Release 1.2
==============

5.1 Release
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

5.2 Changes since release 1.1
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

5.3 Before and after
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

5.4 Open items
--------------

- No test sees the cycle in which ``EXPORT_STALLED`` is sampled; a mutant
  that reads it in the serving cycle instead survives the testbench.
- The revision's mutant runs left four survivors, all in release 1.1 logic
  (run record, section 3).
- Every signal layer is a new mask at both levels (run record, section 4).
- The open items of releases 1.0 and 1.1 stand, the missed hold-buffer aim
  among them.

6. Release 1.1
==============

6.1 Release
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

6.2 Changes since release 1.0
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

6.3 Before and after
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

6.4 Targets
-----------

Every target of the specification stays met, with the same outlines
(16,111 and 102,349 um2). The README's table gives each figure with its
run. SLVT shares are 9.49% and 4.07% in the final netlists, no cell is off
the approved list, channels are at most 10.04 um, IR drop sums to 1.58%,
throughput is 1.7007 G/s (0.42517 per pipe), every chain shifts and no
control output is unknown after reset.

6.5 Open items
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
  (``doc/handoff_manifest.txt`` as kept at commit 58d4f93); the ECO rounds
  were not repeated on them.


7. Release 1.0
==============

7.1 Release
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

7.2 Changes since the first signed-off layouts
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

7.3 Targets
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

7.4 Open items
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
