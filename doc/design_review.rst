.. ===========================================================================
.. design_review.rst   Review findings on the plan and their cover
.. ===========================================================================

==================================
Visby-SFR design review
==================================

1. Results
==========

The plan was reviewed twice by readers who had no part in it and worked
concrete cases through it, and its speed grade of release 2.0 once more
(section 6). Each finding below gives the failing case, its
severity, the change made or the reason for none, and the testbench run or
flow run that covers it. Testbench runs are named by their ``+test`` value.

2. First review
===============

The findings of the first review are listed below.

=====  ========  ==============================================  ==============================================  ===========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===========================
R1     serious   A direct-mapped index of 256 entries fills      Two-way set-associative index with the pipe     ``+test=many_flows``
                 after about 1,570 new flows, and every later    number folded into set and tag, 512 way-valid
                 new flow is dropped whatever its rank.          flip-flops, own drop counter for a full set.
R2     serious   An insert into an empty node whose slot still   Slot-held flags cleared with the index. An      ``+test=epochs``
                 holds last epoch's record clears a live index   insert clears an index way only for a held
                 entry, and a flow is exported twice.            slot, and export walks held slots only.
R3     serious   An integer rank u / estimate is zero for every  24-bit floating-point rank that orders as       model unit test,
                 estimate of 2^24 bytes or more, so the heap     unsigned. All ones is the empty node and the    ``+test=big_estimates``
                 fills with rank zero and stops.                 rank of an estimate of zero.
R4     serious   ``desc_ready`` stays high for two cycles after  Handshake outputs gated by the clocked reset    ``+test=reset_core``,
                 the core reset, and a descriptor taken then is  register of their own domain (see S3).          ``+test=reset_reg``
                 lost without a count.
R5     serious   A seed or profile written mid-epoch moves a     Shadow registers copied at the epoch change.    ``+test=config_midepoch``
                 held flow to another set, so it is inserted     The epoch ends when the timer reaches or
                 twice. A length below the count is missed.      passes the length, at least 1,024 cycles.
R6     serious   The partition's cell area was too small for     Area derived again from approved cells with     first synthesis and
                 6,800 scan flip-flops and the hash logic.       scan flip-flops. Outline fixed from the first   placement of ``sfr_pipe``
                                                                 full-size synthesis.
R7     serious   Top descriptor ports need a buffer of their     North strip of standard-cell rows above the     top floorplan, top
                 own, and the partitions fill the north edge.    partitions with one buffer per port.            electrical check
R8     minor     An insert needs an extra record-table read      Confirm reads in phase 0, the insert's read     ``+test=many_flows``
                 beside the next confirm read.                   and write in phase 1 of two frames.
R9     minor     Sketches cleared at export start cover more     Epoch pulse sent after the export and the       ``+test=export_backpressure``
                 time than the timer under back-pressure.        heap reset, when the timer restarts.
R10    minor     With the root in the SRAM the heap needs 129    Root in flip-flops only.                        ``+test=many_flows``
                 words.
R11    minor     Identical partitions with equal seeds put one   Pipe number folded into set and tag, 64-bit     ``+test=same_tuple``
                 5-tuple on two pipes into one index entry.      xorshift forced nonzero, admission disabled
                                                                 until enabled.
R12    minor     Consecutive values of a 32-bit LFSR stepped     64-bit xorshift generator.                      model unit test
                 once per descriptor are dependent.
R13    minor     Four east-west candidate buses need about 750   One collector bus chained along the strip.      top global route
                 tracks in the strip.
R14    minor     The throughput goal is within 0.04% of the      Rate measured from the first to the last        ``+test=workload``
                 design's rate, so a loose window fails it.      acceptance of one continuous run.
R15    minor     A core reset could clear read data while its    Read-data holding register not reset.           ``+test=reset_core``
                 acknowledge crosses to the bridge.
R16    minor     A one-bit epoch parity aliases when an epoch    Minimum epoch length of 1,024 cycles.           ``+test=epochs``
                 is shorter than the receivers' drain.
R17    minor     The heap SRAM was not initialised after a       Heap initialisation after every core reset      four-state simulation,
                 core reset, so slots could repeat.              and at every epoch start.                       ``+test=reset_core``
R18    minor     Only the partitions had a clock latency         Every group of top sinks gets the partition's   flat insertion and skew
                 target, so short top trees exceeded the skew    measured insertion as its target.               script at SS and FF
                 cap.
R19    minor     The plan's utilization and sign-off's           The specification states its definition and     floorplan check in CI
                 ``utilisation_pct`` differ.                     reports show both.
=====  ========  ==============================================  ==============================================  ===========================

One finding did not change the limits. It held that ``cells = 52000`` and
``cells = 28000`` let synthesis reach three times the planned size. The
limits keep a ceiling of twice each level's estimate, because the counts in
the requirements are estimates and synthesis settings alone move a count by
half. The planned sizes of 26,000 and 14,000 cells stay the targets, and the
README tracks them against the measured counts.

3. Second review
================

The cases of the second review are listed below.

=====  ========  ==============================================  ==============================================  ===========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===========================
S1     serious   Seeds and profiles were copied when the epoch   An epoch marker enters at key select and        ``+test=config_midepoch``
                 changed at the read stage, but used from        switches profiles, seeds, the valid arrays and
                 cycles 1 and 2, so a descriptor in flight was   the generator as it reaches each stage.
                 hashed with old seeds and counted in the new
                 epoch, and its flow was inserted twice.
S2     serious   The root was written with the new rank before   The root register is written once per insert    ``+test=threshold``
                 the sift-down, so the partitions compared       with the larger of the new node and the root's
                 with a far too low threshold for a few cycles   larger child.
                 at every insert.
S3     serious   An asynchronously asserted reset gated          Two-flop synchronizers for assertion and        ``+test=reset_core``,
                 ``desc_ready``, ``exp_valid`` and ``csr_ack``   release, strip registers driven through their   ``+test=reset_reg``
                 between clock edges, inside the setup window    data inputs, handshake outputs gated only by
                 of the running neighbours.                      clocked reset registers, minimum reset pulse
                                                                 of four cycles.
S5     serious   With 256 flows over 256 two-way sets about a    Overflow table of 48 entries searched beside    ``+test=set_full``
                 quarter of sets are full, and a heavy flow in   the index and used when a set is full.
                 a full set is refused for the whole epoch.
=====  ========  ==============================================  ==============================================  ===========================

One case did not hold. It read the port budgets as counted from the clock
pin, so that ``descN_ready`` kept only 61 ps and every descriptor input needed
about 550 ps of hold delay. The budgets count from the mean clock arrival at
the registers, which includes the insertion delay, so neither shortfall
arises. The ready registers sit beside the north pins all the same, and the
top's port timing at the slow and fast corners covers the case.

4. Timing budgets against flat timing
=====================================

The rows below come from flat timing of the release 1.0 layouts (runs
pipe-013 and top-012) and from the class tables of their hold repair.

=====  ========  ==============================================  ==============================================  ===========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===========================
T1     minor     Every partition port allowed 50 ps of clock     Offset terms from the measured offsets and      clock-offset check of
                 offset, while the partitions clocked 0.7 to     flat hold slack per port (specification,        ``make signoff``; flat
                 23.7 ps before the top; the partition then      10.1). Guards the case of a partition that      timing at SS and FF
                 paid 1,260 hold buffers for it. A budget cut    clocks more than 12 ps from its strip or the
                 below what flat timing leaves misses hold on    top: the check fails, as it does on
                 the strip paths at FF.                          ``tests/cases/signoff/offsets_wide``.
T2     minor     The top estimated each partition's registers    The top counts a partition at its clock pin     clock-offset check;
                 13 ps later than flat timing found them, so     plus the mean latency that the partition's      flat clock skew
                 the partitions clocked before the top's         view session writes, and tunes the last delay
                 registers and flat timing counted the top's     buffer of each partition. The top's hold
                 port budgets from a mean about 11 ps earlier    margin returns to 10 ps.
                 than the top's own constraints.
T3     minor     The SRAMs' 50 ps hold time cost 839 and 635     SRAM clocks up to 30 ps before the earliest     ``make sram-paths``; flat
                 hold buffers; a lead taken from the clock       flip-flop in the partition, from at most four   clock skew
                 port's net loaded the whole partition tree      levels and never from the port's net, and up
                 and moved every flip-flop 65 ps later.          to 40 ps before the top registers' mean.
=====  ========  ==============================================  ==============================================  ===========================

5. Metal revision 1
===================

The rows below are the risks of metal revision 1 (release 1.2), the
functional change on the spare cells of the release 1.1 layouts. Each names
the run or check that covers it. The figures are those of the revision's
run record.

=====  ========  ==============================================  ==============================================  ===========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===========================
M1     serious   ``exp_ready`` enters on the east edge about     A spare flip-flop beside the port samples the   ``+test=export_stall``;
                 400 um from the register block. Read            stall in the cycle before the read is served,   ``make eco-paths``;
                 combinationally, the path could miss setup,     and four spare inverters carry it to the read   sign-off slack at both
                 and sampled beside the port it missed hold by   mux. Eight inversions of spare inverters and    levels; flat timing
                 39 ps at FF.                                    NOR gates delay ``exp_ready`` into the sample.
M2     minor     A spare input left on its tie or floating       Every input of a used spare gate is wired,      sign-off structure and
                 gives a constant or an unknown value, and a     but the B inputs of the four NOR gates on the   equiv; ``make eco-spare``
                 floating gate draws current.                    hold delay, which stay on their cluster's tie   expectations
                                                                 so that the gate inverts. No input is left
                                                                 open.
M3     minor     The spare flip-flops have no reset, so the      ``exp_valid`` is low in a core reset, so the    ``+test=export_stall`` at
                 stall sample is unknown at power-up.            first core clock in reset clears the sample.    reset; four-state check;
                                                                 The bit is read only through the registered     gatesim from random
                                                                 read data, after reset.                         starts
M4     minor     The partition layout is placed four times, so   One edit list serves all four copies, and the   ``+test=no_credit`` on
                 a fault in its round shows in every pipe, and   test spends and returns credits on more than    more than one pipe;
                 a test on one pipe can miss a wrong copy or a   one pipe. The top's sign-off reads the          sign-off levels; flat
                 wrong pipe address.                             partition's new views and GDS.                  timing over the four copies
M5     minor     The router lays rerouted nets again and may     Only the nets of the edit lists were unrouted.  ``make eco-paths``;
                 move neighbours aside, which can cost slack     No other net was moved aside. The worst path    sign-off slack, routing
                 elsewhere.                                      through every rerouted net is listed.           and frozen; flat timing
M6     minor     A gate whose output an edit takes away drives   ``_34875_`` of the partition keeps its place    sign-off structure
                 a net with no load.                             and input, as every base-layer cell must, and
                                                                 drives a net with no load.
=====  ========  ==============================================  ==============================================  ===========================

6. Release 2.0 plan
===================

The plan of the 1 GHz speed grade (release 2.0) was reviewed by a reader who
had the requirements, the plan, the new limits and the project as released
in 1.2. Its findings are listed below.

=====  ========  ==============================================  ==============================================  ===========================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ===========================
G1     serious   A two-cycle exception on registers that load    No multicycle path is added at 1 GHz, and the   sign-off ``exceptions`` and
                 in alternate cycles would also take in          specification's timing budgets (section 10)     ``slack`` at 1.000 ns in
                 ``a3_q`` to ``c4_q`` of the hash, which load    are unchanged on this point. No path at 1 GHz   the release 2.0 record run
                 in consecutive cycles for one descriptor, and   needed an RTL change.
                 so hide a real one-cycle miss. It would also
                 take in the sketch row loop, and the
                 specification allows no multicycle path.
G2     serious   With metal revision 1 folded into the sources,  ``RELEASE_ECO`` is empty, the ``eco_rev01``     the release 2.0 record run
                 ``RELEASE_ECO = rev01`` in ``make signoff``     configurations are removed, and CI no longer    of ``make signoff`` in a
                 and the revision's patched tree in CI would     builds the revision's patched tree.             clean clone
                 apply patches that are already in the sources.  ``eco/rev01`` stays as the record of release
                 ``make signoff`` also ran one configuration a   1.2. ``make signoff`` runs all four
                 level, so the 1 GHz configurations would never  configurations (``SIGNOFF_CONFIGS``) and the
                 run.                                            project's checks at both periods.
G3     serious   The partition placed at 54.70% on a locked      The sources were synthesized and placed at      floorplan check at every
                 outline, and the floorplan check fails above    1.000 ns before any RTL change. At the default  placement (``ci-place`` in
                 56%. That leaves about 2.4% of cell area for a  synthesis effort the partition placed at 57.2%  CI) and in ``make signoff``
                 clock 15% faster, which synthesis at the        and failed the check, and at the highest
                 shorter period and upsizing in repair can use   effort at 55.8% and passed (run pipe-016).
                 up.                                             Synthesis runs at the highest effort, and the
                                                                 outline does not grow.
G4     serious   The flat worst path of release 1.2 lay inside   The admission multiply is a named class. At     flat timing at 1.000 ns in
                 the partition (``reciprocal_q13`` to            1 GHz its worst path has +32.3 ps in the        ``make signoff`` and the
                 ``product_q14``, +15.0 ps flat against          partition, and the flat worst path is a hash    release 2.0 record run
                 +25.2 ps in the partition's own sign-off), and  path (``b4_held_q`` to ``c6_q``) at +29.0 ps
                 the plan's path classes left it out. A          (runs pipe-016 and top-015). The partition's
                 partition closed at zero slack would then fail  setup repair aims 20 ps past the clock
                 flat timing by about 10 ps.                     (``setup_margin_ps`` in
                                                                 ``flow/settings/sfr_pipe.tcl``).
G5     serious   At 1.0 ns the locked testbench of release 2.0   Since release 2.0.1 the locked testbench        ``make bench-fault`` (release
                 failed ``threshold`` seed 6, booking two flows  carries the mend of ``tests/cases/tb_mended``:  2.0's testbench fails both
                 in the order sent where pipe 1's reached the    a ``threshold`` trial keeps the arrival order   runs, ``tb/`` passes them);
                 flow engine first, and ``set_full`` seed 8,     that fits ``DROP_BUSY``, ``INSERTS`` and        ``make bench-probe``; sign-off
                 whose fixed pacing sent a new flow into the     ``DROP_FULL``, probing with one more            bench, gatesim, coverage and
                 13-frame insert window of a fill flow with      descriptor where two orders fit, and            mutants of ``sfr_pipe_1ghz``
                 twelve possible matches. The 1 GHz grade could  ``set_full`` waits two cycles more for each     and ``sfr_top_1ghz`` in the
                 not be signed off.                              possible match beyond the first. Neither reads  release 2.0.1 record and
                                                                 inside the design. ``tb/pending`` is empty.     release runs
=====  ========  ==============================================  ==============================================  ===========================

Row G5 was not a finding of the plan's review: the release 2.0 sign-off
runs found it (verification plan, section 3.1).
