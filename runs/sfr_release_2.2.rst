.. ===========================================================================
.. sfr_release_2.2.rst   Release 2.2: collector fill order, new ID, top laid out again
.. ===========================================================================

=====================================================================
Run record: release 2.2, a lone busy pipe 1 or 2 and the ID of 2.1
=====================================================================

1. What changed
===============

Two faults of release 2.1 were mended in the top's RTL, the specification
and the interface (design specification, sections 3.1, 6 and 12; interface,
section 6 and 9; integration notes, section 8).

==========================  =========  ================================================================
Fault                       Commit     Mend
==========================  =========  ================================================================
Pipe 1 or pipe 2 busy       19380a9    A stage fills an open slot whenever its receiver holds a
alone lost candidates for              candidate, claimed or not and whatever the owner. A claimant
credit with the                        that holds no candidate when its claimed slot passes lets the
partition's own timing                 claim lapse, and the slot goes on open to the pipes east of it.
                                       Claims on the way west are unchanged.
``ID`` read 0x5F520200, as  345ab61    ``ID`` reads 0x5F520300: identification 0x5F5203 for the new
in release 2.0                         base layout of the top, metal revision 0x00. The reference
                                       model reads the same value.
==========================  =========  ================================================================

Cause of the first fault, cycle by cycle, on the release 2.1 collector
(``rtl/top/sfr_collector_stage.sv``): an open slot could be filled only by
its owner or a pipe east of it, and only with a candidate that no slot had
claimed, while a claim kept its candidate in the four-entry receiver for the
slot's whole round trip. The partition spends a returned credit two cycles
after its pulse (design specification, section 2.8), so its receiver seldom
held a third candidate. Pipe 1 could not fill owner-2 and owner-3 slots that
came back unclaimed, and pipe 2 had both candidates claimed when the
unclaimed owner-1 slot passed it. One slot in six (pipe 1) or one in four
(pipe 2) reached the flow engine empty.

The partition's RTL did not change. Its layout is release 2.0's (run
pipe-016), rebuilt byte for byte: the final database, DEF and GDS have the
SHA-256 of release 2.1's hand-off manifest.

2. Tests
========

``sfr_lone_pipe_tb`` now also builds with the partition's RTL
(``top_lone_partition``), whose candidate leaves in cycle 17 and which
spends a returned credit two cycles after its pulse. Each pipe takes a
descriptor every two cycles for 8,000 cycles alone, from 40 flows whose
folded set and tag differ, and the bench fails on ``CAND_DROP_CREDIT``
above zero. Its other checks: candidates sent and dropped add up to the
descriptors taken, ``CAND_RECEIVED`` equals the candidates sent, no slot
leaves the busy pipe's stage empty while its receiver held a candidate, and
in two shared phases (all four pipes, and pipes 0 and 3) each busy pipe fills
at least a quarter of the slots, less four (verification plan, section 2.1).

On the RTL before the mend (commit bdef6ea) the partition build gave::

    pipe 0 alone: 4000 descriptors, CAND_SENT +4000, CAND_DROP_CREDIT +0, CAND_RECEIVED +4000, 0 slots passed a held candidate
    pipe 1 alone: 4000 descriptors, CAND_SENT +3334, CAND_DROP_CREDIT +666, CAND_RECEIVED +3334, 667 slots passed a held candidate
    pipe 2 alone: 4000 descriptors, CAND_SENT +3001, CAND_DROP_CREDIT +999, CAND_RECEIVED +3001, 1001 slots passed a held candidate
    pipe 3 alone: 4000 descriptors, CAND_SENT +4000, CAND_DROP_CREDIT +0, CAND_RECEIVED +4000, 0 slots passed a held candidate

and on the mended RTL every pipe alone sent 4,000 with no drop, and the
shared phases gave::

    pipes 1111 busy: CAND_SENT +1004 +1003 +1004 +1003, CAND_RECEIVED +4014
    pipes 1001 busy: CAND_SENT +3003 +0 +0 +1003, CAND_RECEIVED +4006

Two patches of the collector stage show the checks failing:
``collector_owner_east_only.patch`` restores the release 2.1 stage exactly
(pipe 1 loses 666 and pipe 2 999 candidates), and ``collector_no_claim.patch``
removes the claims (pipe 3 fills 6 of 4,006 slots beside pipe 0). The
stand-in build (``top_lone_pipe``) fails the new empty-slot check on the
release 2.1 stage at pipes 1, 2 and 3 (1, 1 and 4 slots) and passes on the
mended one. All 26 cases of ``tests/unit/run_tests.sh`` passed at commit
cf9ca81.

The locked testbench passed on the new RTL at both grades (sign-off's bench
check, section 4), and none of its checks encodes the release 2.1 fill order
or ``ID``: it compares ``ID`` with the reference model's value. ``tb/pending``
stays empty. ``make bench-probe`` passed every run but the listed misses
(verification plan, section 6); ``threshold`` seed 74 at 1.0 ns in the
project's simulator stops on the testbench's rank search again, as on
release 2.0.1, and is listed again (commit 8de47e8).

3. Top layouts
==============

All three layouts below use the partition of run pipe-016.

========  ============================  ==============  ==========  =========  =========  ===============
Run       Commit                        Latest branch   Partitions  Setup,     Hold,      Change
                                        at the tree     at SS, max  1 GHz      FF
========  ============================  ==============  ==========  =========  =========  ===============
top-020   cf9ca81 (flow of 2.1)         540.6 ps        605.2 ps    +27.6 ps   +6.1 ps    new RTL
top-021   de43066 without its buffer    529.8 ps        602.1 ps    +26.4 ps   +6.1 ps    gates moved
          list
top-022   de43066                       479.8 ps        543.2 ps    +36.3 ps   +5.3 ps    no BUFx8
========  ============================  ==============  ==========  =========  =========  ===============

The figures are the flow's own final report (setup and hold of the routed,
extracted top; the latest branch before the tree's delay buffers and the
latest partition register at SS). Top-020 routed clean, but its partitions'
registers reached 605.2 ps, past the 600 ps insertion cap. The tree's
latency target is its latest branch, and every other branch and the
partitions are delayed to meet it. The latest was the gated branch of
``clockgate$_97``, 28 flip-flops of the flow engine's decide register
(``d_cand``, ``d_slot``, ``d_word``) spread from x 373 to 645 um, with its
gate placed at 612 um beside the logic of its enable. Its tree ran from the
gate through a root buffer and three fanout-one BUFx8 levels of about 30 ps
each to its leaves.

Commit de43066 moves each clock gate that lies more than 20 um from the
middle of its registers' bounding box to that middle in the trunk stage,
before it joins a tap (77 gates), which took the branch to 529.8 ps
(top-021, from the same commit without its last setting). It also takes
BUFx8 out of the tree builder's buffers, so that the long hops of wide
gated trees get BUFx12f or larger: the latest branch came to 479.8 ps, and
the whole tree 50 ps earlier (top-022). The placement of the new RTL starts
with -118.7 ps at the trial global route (the record table's SRAM read to
``insert_go``, through ten wire buffers), which the repair after the tree
closes.

The project's flat timing of top-022 (development build of de43066) gave
setup +29.0 ps and hold +5.3 ps, insertion 546.3 ps, skew 84.6 ps and clock
offsets within 7.9 ps; sign-off's timing group of ``sfr_top_1ghz`` passed.
The record run's build gave the same top DEF and database, byte for byte.

4. Record run
=============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran in a fresh
clone of 256a111 with an empty build folder and home. Beside it ran ``make
bench-probe`` with three jobs in both simulators on the development build.
It started at 04:43 and ended at 05:42 by the machine's clock::

    SIGNOFF PASS sfr_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS sfr_pipe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS sfr_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF_SUMMARY PASS 19 of 19 items pass

The partition's final database, DEF and GDS have the SHA-256 of release
2.1's hand-off manifest, and the top's DEF and database equal those of the
development build of top-022. The run rewrote the top's rows of
``runs/signoff.csv``, committed as ef6b810. The figures that moved are listed
below; the partition's did not move.

========================  =======================  =======================
Top figure                release 2.1 (top-019)    release 2.2 (top-022)
========================  =======================  =======================
Setup, 1 GHz (ps)         +32.9                    +44.0
Setup, 850 MHz (ps)       +208.9                   +220.0
Hold, both grades (ps)    +4.7                     +3.3
Cells at synthesis        25,171                   24,413
Cell area (um2)           6,283.5                  6,239.6
Power, 1 GHz (mW)         179.81                   180.24
Power, 850 MHz (mW)       162.34                   162.71
Clock power, 1 GHz (mW)   4.46                     4.70
Timed endpoints           40,383                   40,343
Wire length (um)          459,047                  461,240
Flat setup, 1 GHz (ps)    +22.8                    +29.0
Flat setup, 850 MHz (ps)  +198.8                   +205.0
Flat hold (ps)            +5.4                     +5.3
Flat insertion, SS (ps)   587.2                    546.3
Flat insertion, FF (ps)   386.5                    370.5
Flat skew, SS (ps)        86.0 (53.3 flip-flops)   84.6 (52.5 flip-flops)
Clock offsets (ps)        9.5, top's mean 4.7      7.9, top's mean 4.0
SLVT share, top           4.72%                    5.41%
Hold buffers, top         702                      720
IR drop, top, 1 GHz       1.639%                   1.641%
========================  =======================  =======================

The flat worst setup path at 1 GHz now lies inside a partition's hash
stage (+29.0 ps); the heap SRAM path of release 2.1 no longer binds. The
top's tree is 40 ps earlier at SS and takes 0.24 mW more at 1 GHz, from
its larger buffers. Utilization (55.77% placed), channels (10.038 um), scan
(8 and 9 chains), the four-state run (no unknown control output in 51,275
samples at RTL, synthesis and final) and the approved-cell check gave
release 2.1's values; the partition's IR drop is unchanged. The top's 52
spare clusters (364 cells) stand as before.

5. Release run and hand-off
===========================

Commit ef6b810 adds the record run's figures to 256a111, and is the release
commit. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran in the
same clone, brought to ef6b810, on the record run's build, and redid no
layout stage. It started at 05:51 and ended at 06:38 by the machine's
clock::

    SIGNOFF PASS sfr_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sfr_pipe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sfr_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF_SUMMARY PASS 19 of 19 items pass

Every project figure of the release run equals the record run's. After the
run the clone had no change to a tracked file, no ``signoff/pending`` and an
empty ``tb/pending``.

``make handoff-manifest HANDOFF_RUN="release 2.2"`` then packaged both
levels in the same clone: 38 files, 936.0 MB. Against release 2.1's
manifest, the 19 files of the partition and 5 of the top (its LEF and its
cell lists) have the same SHA-256. The top's database, DEF, GDS, netlists,
parasitics, timing views, constraints and scan chain tables, 14 files,
differ. ``make integration-figures`` and ``make cell-list-result``
regenerated the integration notes' tables and the cell-list result from the
same build.

6. Open items
=============

- Hold buffers: 720 at the top and 1,307 in the partition, against the aim
  of at most 700 per level of release 1.1 (not a target).
- Seven runs of ``make bench-probe`` stop on the locked testbench's own
  set-up limits, with the RTL and the model in agreement (verification plan,
  section 6): three in Verilator with the command's options and four in the
  project's simulator, ``threshold`` seed 74 at 1.0 ns among them again.
- The partition's worst path at 1 GHz is +1.4 ps at its descriptor input
  ports, as in release 2.0.
- The lone-pipe bench judges one busy pipe at a time and two mixes of busy
  pipes, all at the full rate. Other rates, and a claim that lapses while
  another pipe waits, are not judged, and its quarter-share check allows
  four slots for the ends of a phase.
- Found by reasoning on the RTL and left unchanged, as no change to them was
  asked: specification 3.7's "a write takes effect at the edge after
  ``cfg_valid``" is one edge early, and ``STATUS`` bit 2 rises two cycles
  after the epoch end rather than at it (specification 6).
- ``make eco-fold ECO=rev01`` applies at commit 979c479 and earlier, back to
  73541ed.
