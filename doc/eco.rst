.. ===========================================================================
.. eco.rst   Timing and functional ECOs on the routed databases
.. ===========================================================================

==================================
Visby-SFR engineering changes
==================================

1. Starting point
=================

The RTL and the layout scripts of Visby-SFR are frozen, and make rebuilds the
routed database of each level from them. An engineering change (ECO) never
edits the frozen sources. It is a script that starts from the routed
database of a level (``build/LEVEL/6_final.odb``), reads the parasitics of
the sign-off run that judged that database, changes cells or wires, routes
what changed incrementally and writes the final stage again. The GDS, and
for the partition its views for the top, are then made again from the new
database. An RTL or testbench change that goes with the ECO is kept as a
patch in ``eco/``, which make applies to a copy of the sources.

The ECO targets are listed below. Each round copies its start database to
``6_final_before_eco.odb`` (timing) or ``6_final_before_spare.odb``
(functional) in the level's folder before it writes the final stage. The
functional round and the top's timing round also keep the start's DEF beside
it, which the ECO's sign-off compares with the result (section 4).

===================================  =========================  ==============================================
Target                               Script                     Change
===================================  =========================  ==============================================
``make eco LEVEL=sfr_pipe``          ``flow/eco_pipe.tcl``      repair of the ends that miss on the partition
``make eco LEVEL=sfr_top``           ``flow/eco_top.tcl``       sizing and buffer edits, then repair of the
                                                                ends that miss on the top
``make eco-spare LEVEL=L``           ``flow/eco_spare.tcl``     rewiring of placed spare cells, with no cell
                                                                placed, moved or resized
``make eco-tree ECO=NAME``           make only                  copy of ``rtl``, ``model``, ``tb`` and
                                                                ``designs`` with ``eco/NAME/*.patch`` applied,
                                                                in ``build/eco/NAME/src``
``make eco-synth ECO=NAME LEVEL=L``  synthesis                  netlist of the patched copy, in
                                                                ``build/eco/NAME/L/1_synth.v``
===================================  =========================  ==============================================

The settings of the rounds are given on make's command line, as listed
below.

=======================  ===============================================  ======================================
Setting                  Meaning                                          Default
=======================  ===============================================  ======================================
``ECO_SIGNOFF``          output folder of the sign-off run whose          ``build/signoff/LEVEL``
                         ``parasitics/SS.spef`` and ``FF.spef`` are read
``ECO_CHANGES``          Tcl file of sizing and buffer commands that the  none
                         top's round runs before its repair
``ECO_SETUP_MARGIN_PS``  setup slack that the top's repair aims for       half the level's ``setup_margin_ps``
``ECO_HOLD_MARGIN_PS``   hold slack that the top's repair aims for        half the level's ``hold_margin_ps``
``ECO_EDITS``            edit list of a functional round                  none, required by ``eco-spare``
``ECO``                  folder ``eco/NAME`` of an ECO's patches          none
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
the approved cell list, placed after global placement. Their instances are
named ``spare_*``, their inputs are tied low through tie cells of their own,
and the logic gates are ``dont_touch``. The flip-flops are left free,
because the clock tree builder stops on a ``dont_touch`` flip-flop. A tie
net must not share its tie cell's name, because sign-off can't read the
netlist that it writes from such a DEF, and the checks that read it can't
run.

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
   the reference of the equivalence check, and its difference from the
   frozen netlist shows the registers whose fan-in changed.
#. The change is mapped by hand onto spare cells near the registers it
   touches, and written as an edit list, ``eco/NAME/L.edits``. No tool
   computes the patch.
#. ``make eco-spare LEVEL=L ECO_EDITS=eco/NAME/L.edits`` rewires the
   database, unroutes only the nets whose pins changed, routes them with an
   incremental global route and the detailed router, checks the route and
   writes the final stage, its GDS and, for the partition, its views. Its
   log, ``logs/6_eco_spare.log``, has ``eco:`` lines as in section 2.2.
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

Every ECO has a configuration of its own, ``signoff/eco_NAME.toml``. It
includes the level's locked limits file, so that the limits are the same as
the frozen design's, names the patched copy's design description and
netlist, and adds a ``[frozen]`` table that compares the ECO's layout with
its start. The start is the DEF of the frozen database, which each round
keeps as ``6_final_before_spare.def`` or ``6_final_before_eco.def`` beside
the database. The other entries of the level's configuration (modes, ports,
macros, scan, crossings, power) are copied from it unchanged. A minimal
example for a functional ECO on the partition is given below.

.. code-block:: toml

    include = "signoff/sfr_pipe.limits.toml"
    name    = "sfr_pipe-eco-NAME"
    design  = "build/eco/NAME/src/designs/sfr_pipe.json"

    [files]
    synth = "build/eco/NAME/sfr_pipe/1_synth.v"
    def   = "build/sfr_pipe/6_final.def"
    gds   = "build/sfr_pipe/6_final.gds"

    # modes, ports, macros and scan as in signoff/sfr_pipe.toml

    [frozen]
    start  = "build/sfr_pipe/6_final_before_spare.def"
    keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
    layers = ["M6"]
    reason = "metal-only change on spare cells, with cells, fill, pins and the clock tree in place"

The ``keep`` list above suits a functional ECO, which changes the netlist
and its function but no cell. A timing ECO adds and resizes cells, so it
keeps ``logic`` and ``placement`` in place of ``base_layers``. The round
locks every cell that keeps its size, so no start cell moves and no
``except`` entry is needed. ``layers`` names only layers that the log of the round
shows untouched. The run goes to its own output folder:

.. code-block:: sh

    signoff run signoff/eco_NAME.toml -j 4 --out build/signoff/eco_NAME

The project's own scripts (scan shift, four-state simulation, flat timing,
cell list) are run on the ECO's database as well, as the verification
document describes for the frozen design.

5. Trials
=========

Both kinds of round were tried on copies of the databases, each with a
change that a second round took back. The figures and what was not run are
in the run record of the ECO trials.
