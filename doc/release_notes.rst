.. ===========================================================================
.. release_notes.rst   Release 1.0 of Visby-SFR
.. ===========================================================================

=========================
Visby-SFR release 1.0
=========================

1. Release
==========

Release 1.0 is commit ac7a85a. It holds the frozen RTL of commit 4d9baa6,
both levels laid out on ASAP7 with the approved cell list (runs pipe-013 and
top-012, built by commit 38062b5 and unchanged since), the sign-off record of
those layouts and the hand-off package that ``make handoff`` builds from
them. ``make signoff SIGNOFF_FLAGS=--release``, run in a fresh clone that
had built the layouts from 38062b5 and was then brought to ac7a85a, gave
``SIGNOFF PASS sfr_pipe`` (30 checks), ``SIGNOFF PASS sfr_top`` (31 checks)
and ``SIGNOFF_SUMMARY PASS`` 15 of 15, with nothing pending. The runs are
recorded in the run record of the release sign-off (``runs/sfr_release.rst``).

2. Changes since the first signed-off layouts
=============================================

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

3. Targets
==========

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

4. Open items
=============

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
