.. ===========================================================================
.. integration.rst   Notes for integrating Visby-SFR in the switch
.. ===========================================================================

==================================
Visby-SFR integration notes
==================================

1. Delivery
===========

Visby-SFR is delivered as the hardened top ``sfr_top`` with four placed
copies of the hardened partition ``sfr_pipe`` inside it. The chip connects
the four descriptor buses, the export bus, the register port, two clocks,
two resets and the scan ports, and places and times the top as one block.

``make handoff`` writes one folder for each level under ``build/handoff``
from that level's final database. Release 2.0 is a base layout, so the
package is taken from ``build/LEVEL`` and holds no metal revision
(``RELEASE_ECO`` is empty). A release that names a metal revision is
packaged from the revision's database under ``build/eco/NAME/LEVEL``
instead, as release 1.2 was (section 8). Each folder contains the files
below.

==============================  ==================================================
File                            Contents
==============================  ==================================================
``LEVEL.odb``, ``LEVEL.def``    final database and its DEF
``LEVEL.gds``                   merged GDS (the top's holds the partition's)
``LEVEL.v``                     final netlist without fill, tap and decap cells
``LEVEL_physical.v``            final netlist with every cell and supply pin
``LEVEL.spef``                  parasitics, one file for every corner
``LEVEL_func_1ghz.sdc``,        constraints of each mode (functional at 1 GHz,
``LEVEL_func.sdc``,             functional at 850 MHz, scan shift), written back
``LEVEL_shift.sdc``             from the routed database with every port delay
                                resolved
``LEVEL.lef``                   abstract, with every used layer closed
``LEVEL_slow.lib``,             timing views at SS, TT and FF
``LEVEL_typical.lib``,
``LEVEL_fast.lib``
``scan_chains.txt``, ``.tsv``   chain lengths and inversion, and every chain's
                                flip-flops in order
``cells/``                      the approved cell list, the fill, tap and decap
                                cells, and the record of each removed cell with
                                its rule
==============================  ==================================================

``build/handoff/manifest.txt`` lists every file with its size and SHA-256,
and the patches of a packaged metal revision with theirs. The 2.2 package
names no patch.
The manifest of the last package run is kept in ``doc/handoff_manifest.txt``
(``make handoff-manifest``). The kept manifest is release 2.2's, written
in the clone of its record and release runs, from the databases and GDS
that sign-off judged. From commit 68890b8 the GDS merge writes zero times
in the library and structure headers, so a rebuild of the same layouts
gives the same GDS bytes. Release 2.2's partition files equal those of
releases 2.0.1 and 2.1, and its top files are those of the new top layout. The count of cells off the approved list at
every checkpoint is given in the Visby-SFR cell-list result, which ``make
cell-list-result`` writes.

.. include:: integration/source.rst

The tables are written again by ``make integration-figures`` from the final
layouts in ``build`` and a whole sign-off run (``SIGNOFF_RUN_DIR`` and
``CHECKS_RUN_DIR``, by default ``build/signoff`` and ``build/checks``). The
script refuses a sign-off report that was not taken on the DEF in ``build``.

2. Pins
=======

The block is 661.554 um wide and 154.71 um high. Pin sides follow the switch
floorplan: the descriptor buses on the north edge in pipe order from west to
east, each above its partition, the export bus on the east edge, and the
clocks, resets, register port and scan ports at the southwest corner, where
the chip's clock spine ends. The pin groups of the final DEF are listed
below, with positions along their edge from the die's lower left corner.

.. csv-table::
   :file: integration/pin_groups.csv
   :header-rows: 1

The position, layer and size of every pin is in
``doc/integration/sfr_top_pins.csv``. Signals route on M1 to M7 inside the
block. M8 and M9 carry the supply straps only, and ``VDD`` and ``VSS`` are
pins on every M9 strap, which the chip's bumps feed from above.

3. Clocks and resets
====================

``clk`` runs at up to 1 GHz and ``reg_clk`` at up to 100 MHz, with no phase
relation between them. ``reg_clk`` may stop between register requests, once
``csr_ack`` has fallen, and the core runs on while it is stopped. At
power-up, ``reg_clk`` must run for the register reset before ``rst_n`` is
released, because the bridge's request flag is reset only on ``reg_clk`` and
the core would serve a flag that powers up set. One layout
is signed off at two speed grades of
``clk``, 1 GHz and 850 MHz (design specification, section 1.2). Each reset
is active low and may be asserted and released at any time, because the
block synchronizes both edges. A reset must stay low for at least four
cycles of its own clock while that clock runs. The two resets are
independent (design specification, section 5). No port accepts a transfer
while the logic behind it is in reset: ``descN_ready`` and ``exp_valid``
stay low during a core reset, and register requests are acknowledged only
once both domains are out of reset, except a request that the core
acknowledged before a core reset, whose acknowledge may come during it,
with the read data from before the reset.

3.1 Clock insertion
-------------------

The clock trees of both levels were measured flat from the ``clk`` pin to
every flip-flop and SRAM of the four partitions and the top, without the OCV
derates. The arrivals are given below, with the mean arrival at the top's own
registers that the sign-off command reports for each clock.

.. csv-table::
   :file: integration/clock.csv
   :header-rows: 1

The chip's clock spine should treat each clock pin as one sink with the mean
insertion above at its corner, and budget the spread as the block's own
skew. The port budgets of section 5 count from the mean arrival at the top's
registers, so a port is timed against the clock at the pin delayed by that
mean. The Liberty views hold the arcs from the clock pins with the insertion
in them, so a chip timed with the views needs no latency of its own for the
block.

4. Start-up
===========

After both resets, the host programs the partitions and then enables them.
The usual sequence is given below.

#. Wait until ``STATUS`` bit 1 (heap initialising) reads 0.
#. Write ``EPOCH_LENGTH``.
#. For each pipe, write ``HASH_SEED[r]``, the ``KEY_PROFILE`` entries in use
   and ``GEN_SEED_LO`` and ``GEN_SEED_HI``. These take effect at the next
   epoch change, so the first epoch uses the reset values.
#. Write ``CONTROL.ADMIT`` = 1 in each partition.

Each epoch then ends with an export of up to 256 records. The receiver of the
export bus may apply back-pressure for any time. The next epoch starts only
after the last record has been taken.

5. Timing at the ports
======================

The port budgets below count from the mean arrival of the clock at the
block's registers, which is how the block's constraints state them.

=================================  ====================================================
Ports                              Budget
=================================  ====================================================
``descN_valid``, ``descN_data``    arrive at most 530 ps after the clock
``descN_ready``                    leaves the block at most 530 ps before the next edge
``exp_*``                          470 ps each way
``csr_*``                          5.0 ns each way, on ``reg_clk``
``scan_in``, ``scan_out``          4.0 ns each way, in scan shift at 100 MHz
=================================  ====================================================

The budgets are absolute times and hold unchanged at both speed grades,
because the logic outside the block does not get faster at 1 GHz. The
partitions' own port budgets (design specification, section 10) are
unchanged too. Only the time left inside the block behind a ``clk`` port's
budget, which for the descriptor ports lies in the partitions, is 176 ps
shorter at 1 GHz, and the block is closed for it. The register and scan
ports run at 100 MHz in both grades.

The block is closed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
4 fF load on each output. The timing views of each level are written from
its 1 GHz constraints without that driving cell, one corner in a session of
its own, so that the chip's own drivers and loads set the port delays. A
session with several corners loaded writes the slow delays into the fast
view, which hides hold misses at the level above, so ``make views`` and
``make handoff`` stop unless every delay arc of a level's views is faster at
FF than at TT, and at TT than at SS. On the release 2.0 views (run pipe-016)
the partition's 964 arcs pass with FF between 0.54 and 0.67 of SS, and its
first clock-to-output arc, at zero slew and the least load, is 206 ps at FF
against 370 ps at SS. The
same views serve both grades, because the arcs of a Liberty view do not
depend on the clock period. The constraints between ``clk`` and
``reg_clk`` are bounds between registers inside the block, so the views,
which leave out exceptions with ``-to`` or ``-through``, lose none of them at
a port.

6. Power
========

The power of each level at the workload of the testbench, one descriptor per
two cycles on every pipe, is given below for the 850 MHz grade. It is the
sign-off command's figure at the typical corner with the activity of that
run, so glitch power is left out. At the top, each partition counts with the
power of its own run, and the SRAMs and partitions stand under macros.

.. csv-table::
   :file: integration/power.csv
   :header-rows: 1

The power of the 1 GHz grade, from the workload run at 1.0 ns, is given
below.

.. csv-table::
   :file: integration/power_1ghz.csv
   :header-rows: 1

The block's static IR drop is budgeted at 3% of the supply for each rail,
1% in each partition and 2% in the top, because the drops of the two levels
add. The measured drops of the 850 MHz grade are given below, and those of
the 1 GHz grade after them. Each level is held to its budget by its
sign-off and the sum by the project's check.

.. csv-table::
   :file: integration/ir.csv
   :header-rows: 1

.. csv-table::
   :file: integration/ir_1ghz.csv
   :header-rows: 1

The top's drop was analysed with feed points on the M9 straps under the bump
pattern below, bumps of each rail 50 um apart and the VSS rows offset by half
a pitch. A chip whose bumps lie further apart, or off these straps, must run
the analysis again on its own pattern.

.. csv-table::
   :file: integration/bumps.csv
   :header-rows: 1

7. Scan
=======

``scan_en``, ``test_mode`` and the ``scan_in`` inputs are held at 0 in
functional operation. In scan shift both ``scan_en`` and ``test_mode`` are
held at 1 and both clocks run at 100 MHz. Chains 0 to 7 are on ``clk`` and
pass through the four partitions and the top's own flip-flops. Chain 8 holds
the register-clock flip-flops only. Chains never cross a clock domain, and a
chain of the approved scan flip-flop, which has an inverted output only,
inverts wherever it passes an odd number of flip-flops. The chains are
listed below.

.. csv-table::
   :file: integration/scan.csv
   :header-rows: 1

The order of each chain's flip-flops is in ``scan_chains.tsv`` of the
package.

8. Spare cells
==============

Both levels carry clusters of spare cells from the approved list for
functional ECOs. They are placed after global placement on a square grid
over the free core, 3 um clear of every macro and partition, and legalized
with the logic. The settings ask for 48 clusters, which sets the grid's
pitch, and every site of that grid clear of the macros gets a cluster. Each
cluster holds the cells below. All gate and flip-flop data inputs of a
cluster are tied low by its own TIELO cell, and the flip-flop is clocked by
``clk`` through the clock tree, so that an ECO finds a clocked register
nearby. The gates and ties are fixed against repair. The flip-flops are not,
because the tree builder stops on a fixed sink.

==============================  =========  ==========================
Cell                            In a       Instance names
                                cluster
==============================  =========  ==========================
``INVx2_ASAP7_75t_R``           2          ``spare_K_inv_0``, ``_1``
``NAND2x1_ASAP7_75t_R``         2          ``spare_K_nand2_0``, ``_1``
``NOR2x1_ASAP7_75t_R``          2          ``spare_K_nor2_0``, ``_1``
``DFFHQNx1_ASAP7_75t_R``        1          ``spare_K_dffhqn_0``
``TIELOx1_ASAP7_75t_R``         1          ``spare_K_tie`` (net ``spare_K_low``)
==============================  =========  ==========================

The clusters of each level are given below. They are about 1% of each
level's cells and count in the partition's utilization after placement.

==============  ========  =========  ===============
Level           Clusters  Pitch      Spare cells
                                     (ties aside)
==============  ========  =========  ===============
``sfr_pipe``    52        13.4 um    364
``sfr_top``     52        21.5 um    364
==============  ========  =========  ===============

The spare flip-flops have no reset and no scan, and the outputs of unused
ones are left open. The sign-off command's structure and equivalence checks
pass with them in place, and the cell checks count them as approved cells.
The ECO document describes how a change is wired onto them.

The release 2.2 layouts, like those of 2.0 and 2.1, have the function of metal
revision 1 in their logic, and all 364 spare cells of each level are free. Metal revision 1 used
the spare cells below on the release 1.1 layouts, so these figures belong to
the layouts of release 1.2. Each partition copy carried the same change.

==============  ===========================================  =============  ===========
Level           Clusters used                                Cells used     Cells left
==============  ===========================================  =============  ===========
``sfr_pipe``    3 and 5, beside the read data register and   7              357
                the credit counter
``sfr_top``     42, 43 and 47 (export port), 32, 24, 19 and  20             344
                14 (repeaters), 35 (register block)
==============  ===========================================  =============  ===========

Release 1.2 changed no pin, port timing or view other than the registers:
``ID`` read 0x5F520101, ``STATUS`` bit 4 of the top became
``EXPORT_STALLED`` and bit 2 of each partition's ``STATUS`` became
``NO_CREDIT`` (design specification, section 6). Release 2.0 keeps both
status bits, and its ``ID`` reads 0x5F520200. Software tells the releases
apart by ``ID``: bits 31:8 change with a new base layout (0x5F5201 up to
release 1.2, 0x5F5202 for 2.0 and 2.1, 0x5F5203 from 2.2) and bits 7:0 with
a metal revision. Release 2.1 laid out the top again but kept 0x5F520200,
so ``ID`` does not tell it from 2.0. Release 2.2 reads 0x5F520300.

9. Estimates
============

The SRAM macros have a typical timing view only. It is used at every corner
with a 10% derate, so the following figures rest on it and are estimates:

* every setup and hold slack through an SRAM, at either level and in the
  flat timing;
* the arrivals at SRAM clock pins in section 3.1, and so the latest clk
  arrival and the spread at SS;
* the arcs of the timing views that pass through an SRAM;
* the power of the SRAMs, which is the specification's 3.0 mW per 256x128
  macro, 2.0 mW per 256x64 and 1.5 mW per 128x64 or 256x32, and so every
  power figure and IR drop above.

10. Not checked
===============

No run of the project checks the following.

* Crosstalk. Neither the sign-off command nor the project's scripts judge
  coupling, and no timing includes it.
* Electromigration. The kit gives no current limits, and current density is
  not judged.
* SDF-annotated simulation. Every gate-level run uses the cells' functions
  without delays, and timing rests on the timing checks alone.
* Scan capture and fault coverage. The scan check proves only that every
  chain shifts with its length and inversion.
* Antenna rules at the block's edge. The abstracts carry no antenna values,
  so the chip's router cannot account for the block's side of a net.
