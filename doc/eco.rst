.. ===========================================================================
.. eco.rst   Timing and functional ECOs on the routed databases
.. ===========================================================================

==================================
Visby-SFR engineering changes
==================================

1. Starting point
=================

The RTL and the layout scripts of Visby-SFR are frozen, and make rebuilds
the routed database of each level from them. The current base is release
2.0, whose sources contain metal revision 1 of release 1.2 (section 6), so a
later revision of 2.0 starts from the 2.0 base layouts. An engineering
change (ECO) never edits the frozen sources. It is a script that starts from
the routed database of a level (``build/LEVEL/6_final.odb``), changes cells
or wires, routes what changed incrementally and writes a final stage. The
GDS, and for the partition its views for the top, are then made from the new
database. An RTL or testbench change that goes with the ECO is kept as a
patch in ``eco/NAME/``, which make applies to a copy of the sources.

The ECO targets are listed below. A timing round copies its start database
to ``6_final_before_eco.odb`` in the level's folder and writes the final
stage there. A functional round leaves the frozen level as it is and writes
its own final stage under ``build/eco/NAME/LEVEL``, so that the release it
starts from still builds and the sign-off compares the two (section 4).

===================================  =========================  ==============================================
Target                               Script                     Change
===================================  =========================  ==============================================
``make eco LEVEL=sfr_pipe``          ``flow/eco_pipe.tcl``      repair of the ends that miss on the partition
``make eco LEVEL=sfr_top``           ``flow/eco_top.tcl``       sizing and buffer edits, then repair of the
                                                                ends that miss on the top
``make eco-spare ECO=NAME LEVEL=L``  ``flow/eco_spare.tcl``     rewiring of placed spare cells, with no cell
                                                                placed, moved or resized, into
                                                                ``build/eco/NAME/L``
``make eco-paths ECO=NAME LEVEL=L``  ``flow/eco_paths.tcl``     worst setup and hold path through each net of
                                                                the edit list, in every mode
``make eco-tree ECO=NAME``           make only                  copy of ``rtl``, ``model``, ``tb`` and
                                                                ``designs`` with ``eco/NAME/*.patch`` applied,
                                                                in ``build/eco/NAME/src``
``make eco-synth ECO=NAME LEVEL=L``  synthesis                  netlist of the patched copy, in
                                                                ``build/eco/NAME/L/1_synth.v``, and the
                                                                registers whose next state changed
``make test-eco``                    make only                  the edit check on a good and a bad case
``make eco-fold ECO=NAME``           synthesis, equivalence     proof that the sources equal a released
                                                                revision's patched RTL with the ``ID`` set
                                                                aside, in ``build/fold/NAME`` (section 6)
===================================  =========================  ==============================================

The settings of the rounds are given on make's command line, as listed
below.

=======================  ===============================================  ======================================
Setting                  Meaning                                          Default
=======================  ===============================================  ======================================
``ECO_SIGNOFF``          output folder of the sign-off run whose          ``build/signoff/LEVEL``
                         ``parasitics/SS.spef`` and ``FF.spef`` a timing
                         round reads
``ECO_CHANGES``          Tcl file of sizing and buffer commands that the  none
                         top's round runs before its repair
``ECO_SETUP_MARGIN_PS``  setup slack that the top's repair aims for       half the level's ``setup_margin_ps``
``ECO_HOLD_MARGIN_PS``   hold slack that the top's repair aims for        half the level's ``hold_margin_ps``
``ECO``                  folder ``eco/NAME`` of an ECO's patches, edit    none, required by ``eco-spare``
                         lists and expectations
=======================  ===============================================  ======================================

The sign-off parasitics describe the start database only. A second round on
the result of a first must wait for a new sign-off run, or its start figures
lack the parasitics of the nets that the first round made.

2. Timing ECO
=============

2.1 Round
---------

A timing round removes the fillers, applies the commands of
``ECO_CHANGES`` and repairs slew, capacitance and the ends that miss the
margins. Repair only resizes cells and adds buffers. It swaps no pins,
copies no gates and rebuilds no logic, so that the round can be taken back.
Cells that kept their size are locked while the new and resized cells are
legalized. Every net whose pins changed, or that reaches a new, resized or
moved cell, loses its wires, and the router lays them again after an
incremental global route. Fill, the router's check and the antenna check
follow, and the round fails on any violation.

``ECO_CHANGES`` holds plain router commands, for example:

.. code-block:: tcl

    replace_cell _28015_ AO32x1_ASAP7_75t_SL
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins {_26975_/A2 _27146_/C1} \
        -buffer_name eco_buf -net_name eco_net1686

A threshold swap can gain more than a stronger drive on short nets. On the
top's worst path, ``AO221x2`` and ``AO32x2`` were slower than their x1 gates
at loads under 1 fF (run record of the ECO trials, section 2).

2.2 Records and undo
--------------------

The log ``build/LEVEL/logs/6_eco.log`` gives, on its ``eco:`` lines, the
slack at the start on the flow's extraction and on the sign-off parasitics,
the cells added, removed, resized and moved, the nets that were routed again
and those that the router moved aside to make room, the layers and vias
whose shapes changed, the router's violations and the slack at the end on
the flow's extraction. The top's round also writes
``reports/6_eco_undo.tcl``, which removes the added buffers and gives each
resized cell its old master. A later round with ``ECO_CHANGES`` set to that
file takes the change back. A round that removed a cell writes no undo file.

The partition's round has no ``ECO_CHANGES``. It repairs on the sign-off
parasitics alone, and on a layout that signs off it changes nothing.

3. Functional ECO on spare cells
================================

3.1 Spare cells
---------------

Both levels carry spare inverters, NAND and NOR gates and flip-flops from
the approved cell list, placed after global placement. The 2.0 layouts hold
364 of them at each level, ties aside, all unused (integration notes,
section 8). Their instances are named ``spare_*``, their inputs are tied low
through tie cells of their own, and the logic gates are ``dont_touch``. The
flip-flops are left free, because the clock tree builder stops on a
``dont_touch`` flip-flop. A tie net must not share its tie cell's name,
because sign-off can't read the netlist that it writes from such a DEF, and
the checks that read it can't run.

3.2 Procedure
-------------

A functional change on spare cells keeps every cell, filler and tap where it
is, so only the metal and via masks change. It is made in the following
steps.

#. The RTL or testbench change is written as one or more patches for
   ``patch -p1`` against the frozen sources, in ``eco/NAME/``, with the
   change's reason in the patch header. The new tests go into the patch too.
#. ``make eco-tree ECO=NAME`` copies the sources and applies the patches in
   name order. The copy's design descriptions name the copy's files, so that
   sign-off and synthesis read the changed RTL. A patch that does not apply
   fails the target.
#. ``make eco-synth ECO=NAME LEVEL=L`` synthesizes the copy. Its netlist is
   the reference of the equivalence check. The registers whose next state
   differs from the frozen synthesis, from random states with small values
   favoured, are listed in ``1_synth_diff.txt`` beside it.
#. The change is mapped by hand onto spare cells near the registers it
   touches, and written as an edit list, ``eco/NAME/L.edits``. No tool
   computes the patch. ``scripts/eco/netlist_probe.py`` helps: ``cone``
   prints a pin's fan-in with places, ``match`` finds existing nets equal to
   a decode or a count at zero (or their complement), and ``spares`` lists
   the spare cells nearest a point.
#. The value of each changed net is written as an expectation,
   ``eco/NAME/L.expect``: a line ``NET = EXPRESSION`` over ``reg('BUS')``
   (a register's stored value or an input port), ``net('NAME')`` after the
   edits and ``old('NAME')`` before them.
#. ``make eco-spare ECO=NAME LEVEL=L`` simulates the edit list on the frozen
   final netlist against the expectations and stops on a mismatch. It then
   rewires a copy of the frozen database, unroutes only the nets whose pins
   changed, routes them with an incremental global route and the detailed
   router, checks the route and writes the final stage, its GDS and, for the
   partition, its views under ``build/eco/NAME/L``. Its log,
   ``logs/6_eco_spare.log``, has ``eco:`` lines as in section 2.2. At the
   top, the round uses the partition's round where the ECO has one, so the
   partition is done first.
#. ``make eco-paths ECO=NAME LEVEL=L`` lists the worst setup and hold path
   through each net of the edit list, in every mode, on the round's own
   extraction.
#. The ECO is signed off with its own configuration (section 4).

An edit list holds one edit a line, in the forms given below. Names are
given as the netlist prints them or with the database's escaped brackets.

======================================  ================================================
Edit                                    Meaning
======================================  ================================================
``connect INSTANCE PIN NET``            the pin leaves its net for ``NET``, which is made
                                        if it does not exist
``disconnect INSTANCE PIN``             the pin is left open
======================================  ================================================

A ``dont_touch`` mark is lifted for the edit and set again after it. An
output is refused on a net that another cell already drives, and a supply
net is refused. The round writes ``reports/6_eco_spare_undo.txt``, an edit
list that takes the change back. A net that an edit leaves without pins is
removed.

3.3 Routing
-----------

The router lays only the unrouted nets. It keeps the other wires but may
move them aside to make room, and the log names every net whose wires
changed. Pin access adds short wires on M1 at each rewired pin, so M1 can't
be held unchanged. A long net that gains a pin is laid again as a whole, on
any routing layer.

4. Sign-off of an ECO
=====================

Every ECO has a configuration of its own for each sign-off configuration of
the base, ``signoff/eco_NAME_CONFIG.toml``, which ``make signoff`` runs in
place of the base's when ``RELEASE_ECO`` names the revision. Each includes
the locked limits file of its level and grade, so that the limits are the
same as the base's, keeps the level's name, names the patched copy's design
description and netlist, and adds a ``[frozen]`` table that compares the
ECO's layout with its start, the DEF of the base's final database. The top's
configurations take the partition's views and GDS from the partition's
round, and the top's 1 GHz configuration takes the report of the partition's
1 GHz run, as ``sfr_top_1ghz.toml`` does. The other entries (modes, ports,
macros, scan, crossings, power, faults) are taken over unchanged from the
base's file of the same grade, whose shared entries stand in
``signoff/LEVEL.common.toml``. The faults of the project's own checks are in
the 850 MHz files only. They are planted in the frozen databases, which the
project's checks read when no revision is named.

Since release 2.0 the base is judged at both speed grades. Release 2.0 was
signed off at 850 MHz only, because the testbench failed two runs at 1.0 ns
by faults of its own. Release 2.0.1, the same layouts with the testbench
mended, is signed off at both grades (verification plan, section 3.1). A
revision of 2.0.1 therefore needs the four configurations below. None of
them exists yet.

=================================  =================================  ===============================================
Configuration                      Limits                             Design description
=================================  =================================  ===============================================
``eco_NAME_sfr_pipe.toml``         ``sfr_pipe.limits.toml``           the patched copy's ``sfr_pipe.json``
``eco_NAME_sfr_pipe_1ghz.toml``    ``sfr_pipe_1ghz.limits.toml``      the patched ``sfr_pipe.json`` at 1.0 ns
``eco_NAME_sfr_top.toml``          ``sfr_top.limits.toml``            the patched copy's ``sfr_top.json``
``eco_NAME_sfr_top_1ghz.toml``     ``sfr_top_1ghz.limits.toml``       the patched ``sfr_top.json`` at 1.0 ns
=================================  =================================  ===============================================

``make grade-designs`` grades only the descriptions in ``designs/``, so a
revision's 1 GHz configurations also need a graded copy of the patched
description (``scripts/designs/grade_design.py``), which no make target
writes yet.

Metal revision 1 was signed off at 850 MHz alone, with
``eco_rev01_sfr_pipe.toml`` and ``eco_rev01_sfr_top.toml``. These files, and
the revision's ``.mutants.toml`` and ``.before.toml`` files, were removed
from the repository when the revision was folded into the sources, and they
stay in git history at commit 824803d. The partition's configuration read as
follows, in part.

.. code-block:: toml

    include = "signoff/sfr_pipe.limits.toml"
    name    = "sfr_pipe"
    design  = "build/eco/rev01/src/designs/sfr_pipe.json"

    [files]
    synth = "build/eco/rev01/sfr_pipe/1_synth.v"
    def   = "build/eco/rev01/sfr_pipe/6_final.def"
    gds   = "build/eco/rev01/sfr_pipe/6_final.gds"

    # modes, ports, macros and scan as in signoff/sfr_pipe.toml

    [frozen]
    start  = "build/sfr_pipe/6_final.def"
    keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
    layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
    reason = "metal revision 1 rewires spare cells of the release 1.1 layout"

The ``keep`` list above suits a functional ECO, which changes the netlist
and its function but no cell. A timing ECO adds and resizes cells, so it
keeps ``logic`` and ``placement`` in place of ``base_layers``. The round
locks every cell that keeps its size, so no start cell moves and no
``except`` entry is needed. ``layers`` names only layers that the log of the round
shows untouched.

The release's revision is named by ``RELEASE_ECO``. It was ``rev01`` for
release 1.2 and is empty for release 2.0, a base layout, so ``make signoff``
and ``make handoff`` work on ``build/LEVEL``. When it names a revision,
``make signoff`` builds the base layouts of both levels, runs ``eco-synth``
and ``eco-spare`` for each, signs off each configuration with the
revision's file and runs the project's own scripts (scan shift, four-state
simulation, flat timing, clock offsets, cell list, IR split) on the
revision's databases and patched design descriptions. Run alone, the
scripts read a revision named by ``SIGNOFF_ECO``. ``make handoff`` then
packages the revision and names its patches in the manifest.

5. Trials and metal revision 1
==============================

Both kinds of round were first tried on copies of the databases, each with a
change that a second round took back (run record of the ECO trials). Metal
revision 1 (release 1.2) was the first real round, on the release 1.1
layouts (run record of metal revision 1). It taught the following.

* The sign-off parasitics a round starts from belong to one sign-off run,
  which a clean build does not have. The functional round times its start
  on the flow's own extraction and writes its result beside the frozen
  level, so that make can rebuild both.
* A signal that arrives at an input port and is sampled at once by a spare
  flip-flop beside the port misses hold: ``exp_ready`` to the stall sample
  missed by 39 ps at FF. Spare inverters, and NOR gates with one input left
  on the cluster's tie cell, serve as delay. Eight inversions gave 70 ps.
* A long new net takes repeaters from the clusters along its way. Four
  spare inverters carried the stall sample about 430 um with 221 ps of
  setup slack.
* The read data of a register block is an AND-OR tree whose terms are
  gated by the read qualifier. A new read bit is added most cheaply at the
  input that carries the existing terms of that bit, where the qualifier
  already gates it: two or three gates a bit.
* The router laid the new nets on any layer up to the level's top signal
  layer. At the top every signal layer and via changed (M1 to M7), in the
  partition M1 to M6. Only M8 and M9 were held at both levels.
* A cell whose output an edit takes away keeps its input and drives a net
  with no load (``_34875_`` in the partition). Sign-off's structure check
  passes it.

5.1 Rounds on the 2.0 databases
-------------------------------

Both rounds of the partition and the timing round of the top were run once
on a scratch copy of the 2.0 build (runs pipe-016 and top-015), to show
that the stages serve a later revision of 2.0. No result is kept, and none
was judged by sign-off.

The functional round took the trial edit list
``tests/cases/eco/pipe_spare_inverter_2_0.edits``, which stores address bit
0 of the register port inverted through the nearest spare inverter
(``spare_2_inv_0``, about 14 um from its flip-flop). Its expectation held on
2,048 random states of the final netlist, and the round ended as below::

    eco: 1 spare cells wired
    eco: 0 cells added
    eco: 0 cells removed
    eco: 0 cells resized
    eco: 0 cells moved
    eco: 3 nets new or changed, 2 of them unrouted
    eco: 0 router violations, 0 antenna nets
    eco: net eco_address_0_n from spare_2_inv_0/Y, setup slack 491.9 ps, hold slack 25.2 ps

The timing round (``make eco LEVEL=sfr_pipe``) started from the parasitics
of the 1 GHz sign-off of the release 2.0 record run. The flow's timing gave
+11.1 ps of setup at SS, against +1.4 ps at sign-off for the same
descriptor input, which is above the round's repair margin of 10 ps, so the
round changed no cell and routed no net. The two timings differ in the
clock arrival that the port delays are referred to, 256.3 ps in the flow and
266.0 ps at sign-off, and agree on the path itself. A round that must reach
the sign-off figure at a port needs a margin about 10 ps higher.

The top's timing round (``make eco LEVEL=sfr_top``) started from the
parasitics of the top's 1 GHz sign-off in the same record run, where hold at
FF was +2.4 ps, below the round's margin of 5 ps. It added five hold
buffers and routed them with no violation::

    eco: start, sign-off parasitics: fast worst setup slack 232.2 ps, worst hold slack 2.4 ps, setup TNS 0.0 ps
    eco: setup margin 5.0 ps, hold margin 5.0 ps
    eco: 5 cells added
    eco: 12 nets with new wires, 2 of them moved aside by the router, 0 removed
    eco: 0 router violations, 0 antenna nets
    eco: end, flow extraction: fast worst setup slack 231.9 ps, worst hold slack 7.5 ps, setup TNS 0.0 ps

The released top keeps its +2.4 ps, because a changed layout would need the
whole sign-off again.

6. Folding a revision into the sources
======================================

A new base layout takes the last revision's function into its sources. The
revision's RTL, model and testbench patches are applied to ``rtl``,
``model``, ``tb`` and ``designs``, and ``ID`` gets a new identification in
bits 31:8 with the metal revision 0x00 in bits 7:0. ``eco/NAME`` stays as
the record of the release that shipped the revision, and the base's layouts
are then built from the new sources.

``make eco-fold ECO=NAME`` proves the fold. It takes ``rtl``, ``model``,
``tb``, ``designs`` and ``eco/NAME`` from the commit of that release
(``FOLD_RELEASE``) by ``git archive``, applies the patches in name order as
``eco-tree`` did there, and sets the copy's ``SFR_ID`` to that of
``rtl/common/sfr_pkg.sv`` (``FOLD_ID``), because the new base changes only
that constant. It then synthesizes each level of the sources and proves the
netlist equal both to the sources' RTL and to the release's patched RTL,
which makes the two RTL trees equal with the ``ID`` set aside. Each proof
gives an ``EQ_FOLD`` line in ``build/fold/NAME/summary.txt``, and the target
fails on any ``EQ_FOLD FAIL``.

Release 2.0 folds metal revision 1 of release 1.2 (commit 824803d, the
default of ``FOLD_RELEASE``). ``make eco-fold ECO=rev01`` passes 4 of 4
proofs. With the ``ID`` not set aside (``FOLD_ID=5F52_0101``, the ID of
release 1.2), the top's proof against the release fails, as it must. The
partition has no ``ID``, so its proofs pass either way. The revision's
sign-off configurations left the repository with the fold (section 4),
while ``make test-eco`` keeps the edit check on its own cases.
