.. ===========================================================================
.. sfr_eco_rev01.rst   Metal revision 1 on the release 1.1 layouts, release 1.2
.. ===========================================================================

==================================================
Run record: metal revision 1 (release 1.2)
==================================================

1. Runs
=======

Metal revision 1 adds ``STATUS`` bit 4 (``EXPORT_STALLED``) of the top,
``STATUS`` bit 2 (``NO_CREDIT``) of the partition and the revision 0x01 in
``ID`` bits 7:0, on the spare cells of the release 1.1 layouts. The runs are
listed below.

==================  =========  ===============================================================
Run                 Commit     What it is
==================  =========  ===============================================================
pipe-014, top-013   06e2f50    release 1.1 layouts, the revision's start, rebuilt by the
                               record run below with DEFs equal to those of the 1.1
                               release run's build
pipe-015, top-014   4684034    metal revision 1 of pipe-014 and top-013, built by ``make
                               signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
                               4684034 with an empty build folder and home (record run)
release run         824803d  the same clone brought to 824803d, ``make signoff
                               SIGNOFF_FLAGS=--release``; no stage of either layout or
                               round was redone
``make eco-before`` e181a04    the new tests on the release 1.1 RTL and netlists
                    (fixed in
                    fa9d6b4)
mutant runs         8bdeb62    ``signoff run signoff/eco_rev01_LEVEL.mutants.toml --only
                               mutants``, draw held to the changed modules
==================  =========  ===============================================================

2. Change and mapping
=====================

``make eco-synth`` lists the registers whose next state differs from the
frozen synthesis::

    sfr_pipe: next state differs: u_regs.cfg_rdata[2]
              7266 registers in both, 1 with a different next state, 0 in one only
    sfr_top:  only in build/eco/rev01/sfr_top/1_synth.v: u_export.stalled
              next state differs: u_csr.resp_data[0]
              next state differs: u_csr.resp_data[4]
              9235 registers in both, 2 with a different next state, 1 in one only

The read data of both register blocks is an AND-OR tree whose terms are
gated by the read qualifier. ``netlist_probe.py match`` found the existing
decodes: ``_09130_`` is ``address_q != STATUS`` in the partition,
``_16171_``/``_16172_`` decode address 4 and ``_16257_`` is ``request_addr !=
0`` at the top, and ``net10996`` carries the top's read qualifier (a
partition answer or a write). No net held the credit count at zero, so it is
built from the count's three flip-flops. Each new bit enters the tree at the
input that carries that bit's existing terms: the partition's NAND2 replaces
the inverter ahead of ``cfg_rdata[2]``'s D, and at the top ``C2`` of the
OA222 of bits 4 and 0 takes the old terms ANDed with the new one.

The stall is sampled by the spare flip-flop of cluster 42 beside the export
port, storing ``exp_valid && !exp_ready`` (its QN gives the inverse), and
four spare inverters carry it about 430 um to the register block. A first
round sampled ``exp_ready`` straight from its port buffer and missed hold by
39 ps at FF (flow extraction); eight inversions of spare inverters and NOR
gates, the NORs with their B input left on the cluster's tie, gave 70 ps and
+31.5 ps of hold. The edit lists are ``eco/rev01/LEVEL.edits``, and
``make eco-spare`` simulated each against ``eco/rev01/LEVEL.expect`` on the
frozen netlist before the round (2,048 random states, no difference).

The spare cells used are listed below with the register that each feeds
(``netlist_probe.py used`` on the revision's databases).

==========  ========  =======================================  ==================================  ==============
Level       Cluster   Cells                                    Feeds                               Distance (um)
==========  ========  =======================================  ==================================  ==============
sfr_pipe    3         inv_0, nor2_0, nand2_0, nand2_1          ``u_regs.cfg_rdata[2]``             9.7 to 10.5
sfr_pipe    5         inv_0, nand2_0, nor2_0                   ``u_regs.cfg_rdata[2]``             26.4 to 27.6
sfr_top     42        inv_0, nor2_0, dffhqn_0                  ``spare_42_dffhqn_0`` (the stall    1.0 to 1.3
                                                               sample); the sample feeds
                                                               ``u_csr.resp_data[4]``              465.9
sfr_top     43, 47    inv_0, inv_1, nor2_0, nor2_1 each        ``spare_42_dffhqn_0`` (hold delay)  20.7 to 43.1
sfr_top     32, 24,   inv_0 each                               ``u_csr.resp_data[4]``              401.8, 322.6,
            19, 14    (repeaters)                                                                  214.1, 108.1
sfr_top     35        inv_0, inv_1, nor2_0, nor2_1, nand2_0    ``u_csr.resp_data[4]``, ``[0]``     77.2 to 87.8
==========  ========  =======================================  ==================================  ==============

The partition used 7 of its 364 spare cells (357 left, in 50 untouched
clusters) and the top 20 of 364 (344 left, in 44 untouched clusters). The
partition's change is carried by all four copies.

3. Tests
========

The new tests, their checks and the reason they join the
``export_backpressure`` run are described in the verification plan
(section 2). ``make eco-before ECO=rev01`` (commit fa9d6b4's form, run on
the release 1.1 build) applied the model and testbench patches alone to the
frozen sources and ran each new test as a run of its own in the bench and
gatesim checks of the 1.1 RTL, synthesis and final netlists. Every run
failed at both levels, each test by a check of its own besides the ID at
start-up. From the top's run::

    sfr_top bench run/test=export_stall,seed=13: fails (6 failures of its own, such as:
        STATUS 00010004 under back-pressure, EXPORT_STALLED expected 1)
    sfr_top gatesim final/test=export_stall,seed=13: fails (48 failures of its own, ...)
    sfr_top gatesim final/test=no_credit,seed=14: fails (24 failures of its own, such as:
        register pipe 0 STATUS after candidate round 4 (1001) reads 00000000, expected 00000004)
    sfr_top gatesim final/test=revision_id,seed=15: fails (8 failures of its own, such as:
        ID reads 5f520100)
    EXPECT_FAILURES PASS sfr_top: export_stall=EXPORT_STALLED, no_credit=STATUS.after.candidate.round,
        revision_id=ID.reads

The partition's run gave the same verdict on its own final netlist. On the
revision, the record run's bench passed 15 of 15 items at ``sfr_pipe`` (the
partition's own bench among them) and 16 of 16 at ``sfr_top``, and gatesim
passed 24 of 24 items at each level on the revision's synthesis and final
netlists. ``make ci`` runs the patched design's bench at the top.

The whole configurations' mutant draws placed no mutant in the new logic.
The mutant configurations held to the changed modules did (runs of commit
8bdeb62)::

    sfr_top:  48 caught, 3 equivalent, 2 survived; mutant 26, 'exp_valid && !exp_ready'
              inverted in u_export.stalled: caught by test=reset_reg
    sfr_pipe: 48 caught, 2 equivalent, 2 survived; mutant 23, credits_q[0] stuck at 1 in
              'credits_q == '0': caught by the export_backpressure+... run

Both passed the bars (29 of 30 and 19 of 20 at each level). The four
survivors lie in release 1.1 logic and stay listed: ``held[52]`` stuck at 0
in ``held_above`` (a held flow in slot 52 at the end of an export walk that
no run reaches), ``answer_pipe`` stuck at 1 in the read data enable (the
register takes values after the answer that the bridge no longer reads),
``hash15[13]`` stuck at 1, and ``desc_count_q[29]`` stuck at 0 (2^29
descriptors). Hand-made mutants of the new logic run by the testbench are
listed in the verification plan; one, a stall read in the serving cycle
instead of the cycle before, survives.

4. Layout
=========

``make eco-spare`` ran each level on its 1.1 database. The round's log
reads, for the top::

    eco: 46 edits from eco/rev01/sfr_top.edits
    eco: 20 spare cells wired
    eco: 0 cells added
    eco: 0 cells removed
    eco: 0 cells resized
    eco: 0 cells moved
    eco: 24 nets new or changed, 12 of them unrouted
    eco: 34 nets with new wires, 0 of them moved aside by the router, 0 removed
    eco: layers and vias touched: M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
    eco: 0 router violations, 0 antenna nets

The figures of both levels are listed below. Sign-off's ``frozen`` check
compared each revision with its 1.1 DEF and found no change to the base
layers, placement, ports, pins, pin order, outline or clock tree, and none
on the layers listed as untouched.

==============================  ==================================  ==================================
Figure                          ``sfr_pipe``                        ``sfr_top``
==============================  ==================================  ==================================
Spare cells used, left          7, 357                              20, 344
Cells added, removed, resized,  0, 0, 0, 0                          0, 0, 0, 0
moved (sign-off)
Nets rerouted (sign-off)        16                                  34
Nets moved aside by the router  0                                   0
Layers changed                  M1 to M6, V1 to V5 (VIA12 to        M1 to M7, V1 to V6 (VIA12 to
                                VIA56)                              VIA67)
Layers unchanged (sign-off)     M7, M8, M9, V6, V7, V8              M8, M9, V7, V8
Router violations               0                                   0
==============================  ==================================  ==================================

Every signal layer changed at both levels, so the revision remakes 11 masks
in the partition and 13 at the top. M1 changes at every rewired pin, which
pin access reaches on M1. The other layers change for two reasons. An
existing net that gains or loses a load is laid again whole, and several
lay on M5 to M7 before: in the partition the credit count's bits
(``_02171_``, ``_02172_``), ``_09215_`` and the old D net ``_09216_``, whose
M5 and M6 wires went with its load; at the top ``_16223_`` and ``net11030``
lost M6 and M7 wires. And the new long nets took the upper layers: the
stall repeaters' nets (100 um and more) run on M4 to M7. A trial that held
the new nets below M4 in the global route still changed M5 and M6 in the
partition, through the existing nets, and one that also lowered the
detailed router's top layer made it lay 10,850 nets again. Neither was
kept.

5. Timing
=========

The worst setup (SS) and hold (FF) slack of each level and of flat timing
over both levels is listed below, 1.1 from the 1.1 record run and 1.2 from
this record run (``runs/sfr_release_1.2_paths.txt`` gives the paths).

==========  ======  ==================  ==================  ==================  ==================
Level       Mode    Setup 1.1 (ps)      Setup 1.2 (ps)      Hold 1.1 (ps)       Hold 1.2 (ps)
==========  ======  ==================  ==================  ==================  ==================
sfr_pipe    func    +25.2               +25.2               +6.5                +6.2
sfr_pipe    shift   +5,344.0            +5,344.0            +6.5                +6.2
sfr_top     func    +87.6               +87.0               +2.6                +2.6
sfr_top     shift   +824.0              +824.0              +2.6                +2.6
flat        func    +15.0               +15.0               +5.2                +5.3
flat        shift   +816.6              +816.6              +5.2                +5.3
==========  ======  ==================  ==================  ==================  ==================

No slack went negative, and no level's worst slack fell by more than 0.6 ps.
Clock insertion (571.5 ps at SS), skew (76.7 ps), the partitions' clock
offsets (11.7 ps) and the top's reference offset (5.8 ps) are those of 1.1.

``make eco-paths`` gives the worst path through each net of the edit lists
on the round's own extraction, in both modes. The functional mode is listed
below; the shift mode gives the same hold and more setup slack. 1.1 is the
same script on the 1.1 database, for the nets that exist there.

==========================  ========  ========  ========  ========  ==============================================================
Net                         Setup     Setup     Hold      Hold      Worst setup path (1.2)
                            1.1 (ps)  1.2 (ps)  1.1 (ps)  1.2 (ps)
==========================  ========  ========  ========  ========  ==============================================================
``sfr_pipe``
``_02170_`` (credit bit 0)  649.5     628.0     33.2      40.6      ``credits_q[0]`` to ``credits_q[2]``
``_02171_`` (credit bit 1)  629.8     620.3     42.7      44.4      ``credits_q[1]`` to ``credits_q[2]``
``_02172_`` (credit bit 2)  659.4     645.8     41.8      46.4      ``credits_q[2]`` to ``credits_q[2]``
``_02174_`` (write_q)       402.3     383.3     39.3      46.8      ``write_q`` to ``cfg_rdata[19]``
``_09130_`` (STATUS         574.6     532.8     126.9     95.3      ``address_q[0]`` to ``cfg_rdata[1]``
decode)
``_09215_`` (bit 2 terms)   322.0     306.7     72.9      74.0      ``address_q[1]`` to ``cfg_rdata[2]``
new nets (7)                -         306.7     -         66.0      ``address_q[1]`` to ``cfg_rdata[2]``
                                      to 839.6            to 87.7
``sfr_top``
``exp_ready_port``          220.0     211.4     16.7      20.3      ``exp_ready`` to ``clockgate$_25/ENA``
``net10042`` (exp_valid)    215.9     205.8     128.5     100.4     ``export_reset_n`` to ``exp_valid``
``_16172_`` (address 4)     141.0     117.9     249.5     216.0     ``request_addr[2]`` to ``resp_data[11]``
``_16223_`` (bit 4 terms)   203.3     166.1     124.3     137.3     ``request_addr[8]`` to ``resp_data[4]``
``_16257_`` (address 0)     268.9     249.6     226.9     213.7     ``request_addr[8]`` to ``resp_data[8]``
``net11030`` (bit 0 terms)  181.2     119.3     130.1     139.2     ``request_addr[2]`` to ``resp_data[0]``
hold delay (8 nets)         -         314.8     -         31.5      ``exp_ready`` to ``spare_42_dffhqn_0/D``
stall sample and            -         221.2     -         216.0     ``spare_42_dffhqn_0`` to ``resp_data[4]``
repeaters (6 nets)                                        to 317.1
read mux (4 nets)           -         119.3     -         137.3     ``request_addr[2]`` to ``resp_data[0]``
                                      to 166.1            to 139.2
==========================  ========  ========  ========  ========  ==============================================================

Several existing nets lost more than 5 ps of setup slack, each through the
load and wire of the spare gate that now taps it, and the read-data nets
through two more gates ahead of the register: ``net11030`` by 61.9 ps (the
NAND2 and inverter of cluster 35, 18 um from the OA222), ``_09130_`` by
41.8 ps, ``_16223_`` by 37.2 ps, ``_16172_`` by 23.1 ps, ``_02170_`` by
21.5 ps, ``_16257_`` by 19.3 ps, ``_02174_`` by 19.0 ps, ``_09215_`` by
15.3 ps, ``_02172_`` by 13.6 ps, ``net10042`` by 10.1 ps, ``_02171_`` by
9.5 ps and ``exp_ready_port`` by 8.6 ps. The least of them keeps 117.9 ps.
Hold fell on ``_09130_`` (31.6 ps), ``_16172_`` (33.5 ps), ``net10042``
(28.1 ps) and ``_16257_`` (13.2 ps) through the same new loads, with at
least 95 ps left; the hold of the stall sample's own path is 31.5 ps.

6. Cells, area and power
========================

The figures below come from the sign-off runs: 1.1 from the release run of
a1bde83 on the 1.1 databases, 1.2 from this record run.

==============================  ==================  ==================  ==================  ==================
Figure                          ``sfr_pipe`` 1.1    ``sfr_pipe`` 1.2    ``sfr_top`` 1.1     ``sfr_top`` 1.2
==============================  ==================  ==================  ==================  ==================
Cell area (um2)                 5,733.5             5,733.5             6,253.3             6,253.3
Placed cells (sign-off)         36,062              36,062              37,383              37,383
Power (mW)                      33.535              33.536              160.912             160.915
Wire length (um)                232,992             233,067             464,828             465,384
Synthesized cells               31,620              31,766              24,773              24,769
IR drop (%)                     0.108               0.108               1.468               1.468
==============================  ==================  ==================  ==================  ==================

The placed cells and cell area are unchanged, as the ``frozen`` check
requires. The synthesized cells are those of the patched RTL's new
synthesis, which the equivalence check compares with the final netlist.

7. Sign-off
===========

The record run of commit 4684034 gave::

    SIGNOFF PASS sfr_pipe: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS sfr_top: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF_SUMMARY PASS 18 of 18 items pass

Equivalence of each final netlist with the patched RTL's synthesis
(``equiv``, 6 of 6 items at each level) and with the patched RTL (``rtl``)
passed, and the levels check found the partition's run on the same GDS and
RTL. The project's checks ran on the revision's databases and patched
design descriptions and passed: flat timing in four runs, clock insertion
and skew, clock offsets, scan shift (8 and 9 chains), four-state simulation
on the RTL, synthesis and final netlists (51,275 samples each), floorplan,
IR split (1.576% over both levels) and the cell list (no instance off the
list; the used spares are approved cells).

The release run of 824803d in the same clone redid no stage of either
layout, round or synthesis, and gave::

    SIGNOFF PASS sfr_pipe: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sfr_top: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF_SUMMARY PASS 18 of 18 items pass

Its ``record`` check found the figures within 2% of the record run's
(17 of 17 items in the partition, 18 of 18 at the top). ``signoff/pending``
is empty and ``signoff lock`` passes.

8. Not run and open
===================

* The timing ECO round was not run on the revision; nothing missed.
* ``make prove-mutants`` was not run again; the partition's bench changed
  only by additions.
* Release 1.0's and 1.1's open items stand: the hold-buffer aim of 700 per
  level, the mutant survivors listed in the verification plan, and the
  checks that no run makes (crosstalk, electromigration, SDF simulation,
  scan capture and fault coverage).
* The cycle in which the stall is sampled is not seen by any test
  (verification plan, section 6).
