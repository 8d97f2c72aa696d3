.. ===========================================================================
.. eco_trial.rst   Trial ECO rounds at both levels, each taken back
.. ===========================================================================

==============================================
Run record: timing and functional ECO trials
==============================================

1. Runs
=======

Each ECO script was run once on a copy of a routed database with a small
change, and a second round took the change back. Nothing was run on the
release databases. The timing round ran on a copy of the top of run top-011
(``make eco LEVEL=sfr_top``), with the parasitics of that layout's clean
sign-off run. The functional round ran on a copy of a partition build that
already carried spare cells, made before the spare-cell stage was committed
(``make eco-spare LEVEL=sfr_pipe``). That database had no sign-off run, so
its own extraction stood in for the sign-off parasitics at both corners.
Every round used four threads, the partition's undo round two. The edits are
kept in ``tests/cases/eco``.

2. Timing ECO on the top
========================

The edit (``top_resize.tcl``) gave five LVT gates on the worst setup path,
into ``clockgate$_25``, their SLVT flavour, and moved four loads of
``net1686`` with over 500 ps of setup slack behind a new buffer. The undo
round ran the round's own ``reports/6_eco_undo.tcl``. The round's log
reads::

    eco: 1 cells added
    eco: 5 cells resized
    eco: 24 nets new or changed, 22 of them unrouted
    eco: 57 nets with new wires, 37 of them moved aside by the router, 0 removed
    eco: 0 router violations, 0 antenna nets
    eco: end, flow extraction: slow worst setup slack 113.8 ps, worst hold slack 33.3 ps, setup TNS 0.0 ps

The results are listed below. Slack is the flow's extraction, read back from
its SPEF, at the slow corner for setup and the fast one for hold, in the
functional mode.

=========================  ========  ========  ===========  ==========  ===========  ==========  ============
Round                      Setup     Hold      Cells        Nets with   Router       Antenna     Time with
                           (ps)      (ps)      changed      new wires   violations   nets        GDS merge
=========================  ========  ========  ===========  ==========  ===========  ==========  ============
start (top-011)            +87.3     +6.4      -            -           -            -           -
edit                       +113.8    +6.4      1 added,     57          0            0           5 min 39 s
                                               5 resized
undo                       +87.3     +6.4      1 removed,   12          0            0           4 min 55 s
                                               5 resized
=========================  ========  ========  ===========  ==========  ===========  ==========  ============

After the undo the netlist equals the start's line for line, and every cell,
tap and filler of the DEF stands where it stood. The wires of 56 nets differ
from the start's, on M1 to M7. Setup on the sign-off parasitics was +93.2 ps
at the start. The undo round's start figures on those parasitics are not
meaningful, because the new buffer's nets had none.

The first incremental route re-laid 37 nets that no edit touched: 24
repeater nets of the threshold route and 13 others. Their long runs stayed
on M6 and M7. The undo round moved no net aside. Every layer from M1 to M7
and every via from VIA12 to VIA67 changed, so a timing ECO at the top can't
be held to a subset of the metal layers.

Two earlier rounds are not in the table. In the first, an early form of the
script's repair, which also padded ends that met the hold margin, was run
with a setup margin of 110 ps. It added 462 hold buffers and resized 107
cells. The same margin with the committed repair, which buffers only ends
that miss hold and changes a few cells at a time by size, resized two cells
and took setup from +87.3 to +104.3 ps (a round without GDS merge, 49 s). In
the second, three of the gates (``_28008_``, ``_28015_``, ``_28038_``) were
given their x2 drive in place of the SLVT flavour, with the same buffer.
The path then lost 19.6 ps (+67.7 ps), because ``AO221x2`` and ``AO32x2``
were 5 to 8 ps slower than their x1 gates at these loads of 0.5 to 0.8 fF.

The edit round was run once more with the committed scripts, straight from
the stage command and without the GDS merge. Its figures equal those in the
table.

3. Functional ECO on the partition
==================================

The partition held 52 groups of spare cells (``spare_N_*``), each with a
tie cell, two ``INVx2``, two ``NAND2x1``, two ``NOR2x1`` and a
``DFFHQNx1``. The edit (``pipe_spare_inverter.txt``) stored address bit 0
of the register port inverted: ``spare_3_inv_1``, about 9 um from
``u_regs.address_q[0]``, took the flip-flop's D net, and D moved to the
inverter's output. The undo round ran the round's own
``reports/6_eco_spare_undo.txt``. The round's log reads::

    eco: 1 spare cells wired
    eco: 0 cells added
    eco: 0 cells moved
    eco: 3 nets new or changed, 2 of them unrouted
    eco: 3 nets with new wires, 0 of them moved aside by the router, 0 removed
    eco: layers and vias touched: M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
    eco: net eco_address_0_n from spare_3_inv_1/Y, setup slack 621.3 ps, hold slack 21.2 ps

The results are listed below, with slack as in section 2.

=========================  ========  ========  ===========  ==========  ===========  ==========  ============
Round                      Setup     Hold      Cells        Nets with   Router       Antenna     Time with
                           (ps)      (ps)      changed      new wires   violations   nets        GDS, views
=========================  ========  ========  ===========  ==========  ===========  ==========  ============
start (spare build)        +20.2     +11.1     -            -           -            -           -
edit                       +20.2     +11.1     none         3           0            0           2 min 19 s
undo                       +20.2     +11.1     none         3, one      0            0           2 min 47 s
                                                            removed
=========================  ========  ========  ===========  ==========  ===========  ==========  ============

A third round, the edit again with the committed scripts, gave the same
figures. Two bad edit lists, one that drives ``net5707`` from a second
output and one with a missing net, each stopped the round before any change
(``eco: net5707 is already driven by hold6374``, ``eco: malformed edit``).

The edited netlist differs from the start's only in the inverter's two pins
and the flip-flop's D. After the undo the netlist equals the start's, and in
both rounds every cell, tap and filler of the DEF stands where it stood. The
wires of two nets (``net5707`` and ``spare_3_tie``) differ from the start's
after the undo, on M1 to M4. M6 was untouched in both rounds. The setup
slack of +20.2 ps is that of the spare build itself, not of the edit.

4. Sign-off of the trial rounds
===============================

Scratch configurations outside the repository, copies of each level's with
the edited DEF and a ``[frozen]`` table, ran ``signoff run --only`` on the
two edit rounds. Their results are listed below.

==========================  =================================================  ===================================
Round, checks               ``[frozen]`` keep and layers                       Result
==========================  =================================================  ===================================
partition edit, routing     -                                                  PASS, 6 of 6 items (607 s)
partition edit, frozen      base_layers, placement, ports, pins, pin_order,    could not run, see below
                            outline, clock_tree, layer M6
partition edit with tie     as above                                           PASS, 8 of 8 items, 3 nets
nets renamed, frozen                                                           rerouted (152 s)
top edit, frozen            logic, placement, ports, pins, pin_order,          PASS, 7 of 7 items, 1 cell added,
                            outline, clock_tree                                5 resized, 0 moved, 57 nets
                                                                               rerouted (254 s)
==========================  =================================================  ===================================

The frozen check on the partition's edit stopped at reading the start::

    ERROR frozen       0 of 1 items passed, 121 s
        error run: yosys exited with 1: .../frozen/start.v:280178: ERROR: Cannot add cell
        `\spare_0_tie' because a signal with the same name was already created at .../frozen/start.v:39163.7-39163.18!

The spare build names each tie cell and its net alike (``spare_0_tie``), and
the netlist that sign-off writes from the DEF can't then be read. No other
check that reads that netlist was run on the spare build. With the 52 tie nets
renamed by a scratch script in copies of both DEFs, the check passed. The
spare-cell stage must name its tie nets apart from its tie cells. The
sign-off figures agree with the rounds' own counts of cells and rerouted
nets.

5. Sources of a functional change
=================================

``make eco-tree`` and ``make eco-synth`` were run with a scratch patch that
stores address bit 0 inverted in ``sfr_pipe_regs``, the RTL form of the
partition's edit. The patch applied to the copy, the copy's design
descriptions named its own files, and synthesis read them at both levels
(22 s each). The partition's netlist had 31,958 cells against 31,624 in the
frozen synthesis. That difference was not examined. A patch with a stale
line failed ``eco-tree`` as it should. The scratch patch is not kept.

6. Not run
==========

The partition's own timing round (``make eco LEVEL=sfr_pipe``) was not run
again. The top has no spare cells yet, so ``eco-spare`` was not run there.
No ECO configuration of the project exists yet, no whole sign-off was run on
an ECO, and no ECO is part of ``make signoff``. The equivalence of the
partition's edited netlist with the patched RTL was not checked.
