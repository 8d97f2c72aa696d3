.. ===========================================================================
.. sfr_handoff_package.rst   First hand-off package of both levels
.. ===========================================================================

===============================================
Run record: first hand-off package
===============================================

1. Run
======

``make handoff`` ran with two threads on a copy of the build folder that
holds the final layouts of runs pipe-012 and top-011. Their DEFs, databases
and parasitics are byte for byte those of the clean-checkout sign-off of
commit 9836078. The flow and constraints were those of commit dff0722, which
made those layouts, with the hand-off files of commit 52adc02 added. The
package holds 36 files and 936.7 MB, listed in ``doc/handoff_manifest.txt``.
A second package run after the tests of section 3, with the top's views
written again, gave the same 36 files byte for byte. The GDS of each level
is the one that the sign-off run judged, with the SHA-256 that its report
records. A GDS merged again differs in its bytes, because the merge writes
the date into the library header, so the test runs that merged the top's
GDS again were followed by a copy of the signed-off layout.

The top had no timing views before this run. ``flow/views_top.tcl`` writes
them one corner a session from the top's functional constraints without
``set_driving_cell``, with the partition's views of the same corner, and the
abstract in the slow session. Each session took about 13 s. The views were
read back in OpenROAD, apart from the tools that wrote them, as shown below.

==========================  ==================================================
View                        Read back
==========================  ==================================================
``sfr_top_slow.lib``,       one cell ``sfr_top``, 959 pins with buses;
``_typical.lib``,           ``clk`` to ``exp_valid`` at the smallest load
``_fast.lib``               823.9, 615.4 and 497.0 ps
``sfr_top.lef``             661.554 x 154.71 um, 951 pins with ``VDD`` and
                            ``VSS``
==========================  ==================================================

The views leave out path exceptions with ``-to`` or ``-through``. The top's
are the bounds between ``clk`` and ``reg_clk`` registers, which start and
end inside the block, so no port arc changes.

2. Fault found on the way
=========================

The first attempt kept the cell-list generator in ``scripts/cells``.
Synthesis counts every Python file of that folder among its inputs, so the
new file changed the synthesis stamp of both levels, and ``make handoff``
synthesized and laid out both levels again (18.5 minutes). The new layouts
were byte for byte the old ones, since the flow is repeatable, but a document
generator must not reach the layout. It now stands in ``scripts/handoff`` and
imports the cell readers from ``scripts/cells``.

The runs of section 3 showed that the top's abstract, which the slow
session writes without a recipe of its own, was not copied again in the run
that rewrote it. The package's abstract of each level now depends on the
slow view as well.

3. Stale and missing views
==========================

The package rule of the top was run after each change below, in this order.
A database rewritten by the final stage was mimicked by touching its files.

==========================================  ============================================  ====
Change                                      Outcome                                       Exit
==========================================  ============================================  ====
database touched alone                      views, abstract, netlists and SDCs            2
                                            written again, then the SPEF refused
fast view deleted                           fast view written again, the SPEF             2
                                            still refused
the final stage's four files touched        GDS merged again, every view written          0
                                            again, package passes
the same, and the fast view held back       slow and typical views written again,         2
with ``make -o``                            the fast view refused as older
fast view deleted and held back             the fast view refused as missing              2
plain run                                   fast view written again, package passes       0
one word changed in the package's copy      the copy refused                              2
of the typical view
copy restored                               package passes                                0
==========================================  ============================================  ====

The refusals read as follows::

    HANDOFF FAIL build/sfr_top/6_final.spef is older than build/sfr_top/6_final.odb
    HANDOFF FAIL build/sfr_top/views/sfr_top_fast.lib is older than build/sfr_top/6_final.odb
    HANDOFF FAIL build/sfr_top/views/sfr_top_fast.lib is missing
    HANDOFF FAIL build/handoff/sfr_top/sfr_top_typical.lib differs from build/sfr_top/views/sfr_top_typical.lib
    HANDOFF PASS sfr_top: 18 files in build/handoff/sfr_top

A view older than its database is rebuilt by make. The package rule fails
where make was told to keep a view, where a file that make does not rebuild
(the SPEF) is older than its database, and where a copy in the package is
not the build's file.

4. Documents
============

``make cell-list-result`` ran ``check-cells`` at both levels and
``test-cells`` on the same layouts and wrote the Visby-SFR cell-list result.
No instance is off the list in any of the 50 files, and the SLVT share is at
most 13.66% in the partition (``4_1_tree``) and 7.61% at the top
(``4_4_tree``). The generator
was given a copy of the check output in which the top's final netlist was
replaced by the planted netlist of ``tests/cases/cells``. It listed 6
instances off the list and ended ``CELL_LIST_RESULT FAIL`` with exit 1.

``make integration-figures`` took the sign-off reports and project checks of
the 9836078 run. Given the landing checks' reports (``--only`` runs, verdict
``PARTIAL``), it stopped with exit 2, since those hold no power, IR drop or
clock figures. It also refuses a report whose DEF is not the one in the
build folder.

5. Not run
==========

The package was built from the copied layouts of the last signed-off run,
not from a clean checkout, and ``make signoff`` was not run again. The later
flow changes of the main line (spare cells, scan order by clock leaf) lay out
both levels again before ``make handoff`` packages them, so the release run
must regenerate the manifest and the generated documents. The views were
read back but not used to time the top in a chip. No run checks the
partition's or the top's abstract against the GDS.
