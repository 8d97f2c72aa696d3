.. ===========================================================================
.. verification.rst   Checks of Visby-SFR and how they are run
.. ===========================================================================

==================================
Visby-SFR verification
==================================

1. Approach
===========

Visby-SFR is verified against its specification at each level. The reference
model and the self-checking testbench judge function on the RTL, and the
same testbench runs on the synthesized and final netlists. The installed
``signoff`` command judges each level, ``sfr_pipe`` first and then
``sfr_top``, on its final layout. From release 2.0 one layout of each level
is judged at both speed grades of the specification (section 1.2), under
``sfr_pipe`` and ``sfr_top`` at 850 MHz (1.176 ns) and under
``sfr_pipe_1ghz`` and ``sfr_top_1ghz`` at 1 GHz (1.000 ns). Where the
command does not measure a target, or measures a level alone where the
target spans both, a script of the project measures it. Every script prints
its figures on ``FIGURE`` lines and ends with a verdict line, and it fails
on a miss and on any input that it cannot read. Each script is seen to fail
on a bad input kept in ``tests/cases/signoff``.

A mutant of the command's draws that survives the testbenches gets a better
test. Where it changes no output, it is proved equivalent by ``make
prove-mutants`` or listed with its reason in section 6.

Open items stand in ``tb/pending``, the project's one list of them. A miss
of one of the project's scripts is listed there under a key without a
colon, with its figure and cause, until a run meets it. A miss of a check
of the command stands under the configuration and the check, as the
testbench's misses at 1.0 ns did in release 2.0 (section 3.1). The list is
empty since release 2.0.1. Runs beyond the sign-off's run list that fail
with a cause found stand in ``tests/cases/bench_probe/misses.txt``
(section 6).

2. Runs
=======

The checks run at the points listed below.

=====================================  =========================================  ==========================
Run                                    Contents                                   When
=====================================  =========================================  ==========================
``make ci``                            approved cell list and its bad inputs,     every landing
                                       equivalence job on a bad netlist, view
                                       corner-order check on its bad views,
                                       layout comparison on its bad builds,
                                       model and unit tests, ``signoff --only
                                       lock,design,bench,coverage,mutants``
                                       of ``sfr_pipe`` and ``sfr_top``, ``make
                                       grade-designs`` and ``signoff --only
                                       lock,design,bench`` of ``sfr_pipe_1ghz``
                                       and ``sfr_top_1ghz``, the edit check on
                                       its bad case, flow of ``sfr_pipe``
                                       through placement at 1 GHz with its
                                       floorplan check, cell checks,
                                       equivalence of the placed partition,
                                       synthesis of the top, ``signoff
                                       --early`` of each level at both grades
``make signoff``                       both levels rebuilt to GDS, the design     outside CI, before a
                                       descriptions of the 1 GHz grade, a         release
                                       whole ``signoff run`` of each of the
                                       four configurations, every script of
                                       section 4 at both periods, and a
                                       summary
``make test-signoff-scripts``          every script of section 4 on its bad       after a change to the
                                       input                                      scripts
``make eco-before ECO=NAME``           the revision's new tests, each a run of    after a change to a
                                       its own, on the frozen RTL, synthesis and  revision's tests
                                       final netlists: bench and gatesim must
                                       fail every run, each test by a check of
                                       its own
``make eco-fold ECO=rev01``            release 1.2's patched RTL rebuilt from     outside CI, when a
                                       commit 824803d with the ID of the          revision is folded into
                                       sources, and the synthesis of each level   the sources
                                       of the sources proved equal to the
                                       sources' RTL and to that patched RTL
``make prove-mutants``                 proofs of the mutants that section 6       outside CI, after a
                                       lists as equivalent, and the refusal of    change to the partition's
                                       a change that is not                       testbench or draw
``make bench-fault``                   release 2.0's testbench (``tb/`` with the  outside CI, after a
                                       mend of section 3.1 reversed), which must  change to the testbench,
                                       fail ``threshold`` seed 6 and              the RTL or the model
                                       ``set_full`` seed 8 at 1.0 ns, and
                                       ``tb/``, which must pass both
``make bench-probe``                   ``tb/`` on the RTL at both periods over    outside CI, after a
                                       wide seed ranges (section 6), in           change to the testbench,
                                       Verilator or the project's simulator       the RTL or the model
``make test-compare-layouts``          the layout comparison on good and bad      every landing
                                       builds
``make compare-layouts OTHER=D``       final DEF, netlist and parasitics of both  at a release whose
                                       levels equal to build D's, and the GDS     layouts repeat an
                                       but for header dates                       earlier build's
=====================================  =========================================  ==========================

The landing checks run the function checks of the 850 MHz configurations
beside the flow. ``make grade-designs`` then writes the design descriptions
of the 1 GHz grade (section 3), and the bench of ``sfr_pipe_1ghz`` and
``sfr_top_1ghz`` runs at 1.0 ns. A sign-off step of CI passes on ``SIGNOFF
PASS``, ``OPEN`` or ``PARTIAL``, so an open row of ``tb/pending`` would
not stop a landing; the list is empty since release 2.0.1. Coverage and
mutants run at 1.176 ns only in CI, and at both periods in ``make
signoff``. The early check
(``make early``) judges each level against both grades' configurations,
the partition on its placed database and the top on its synthesized
netlist. Metal revision 1 is part of the sources since release 2.0, so CI
no longer builds its patched tree. The edit check on its own cases stays,
so that the ECO stages are ready for a revision of the 2.0 layouts.

``make signoff`` calls the flow's ``final`` target of each level, then
``make grade-designs``, then ``signoff run signoff/CONFIG.toml -j 4 --out
build/signoff/CONFIG`` for each configuration of ``SIGNOFF_CONFIGS`` in the
order ``sfr_pipe``, ``sfr_pipe_1ghz``, ``sfr_top``, ``sfr_top_1ghz``, so
that each top runs after the partition's run at its grade. It then runs
``make signoff-scripts`` on the final databases. The project's checks cover
both periods. Flat timing runs in ``func_1ghz``, ``func`` and ``shift`` at
the slow and fast corners (``FLAT_RUNS``), the clock tree check reads the
``func_1ghz`` runs (``CLOCK_MODE``), the clock offsets are judged on every
run, and the IR split adds the drops of each grade's pair of runs
(``IR_PAIRS``). A release that carries a metal revision names it in
``RELEASE_ECO``, and the run then builds and judges the revision's
databases under the revision's own configurations. Release 2.0 is a base
layout, so ``RELEASE_ECO`` is empty and the ``eco_rev01`` configurations
are removed. The run goes on past a failure, so that one run lists every
miss, and ends with the line ``SIGNOFF_SUMMARY PASS`` only when all four
sign-off runs say ``SIGNOFF PASS`` and every script passes. A run that ends
in ``SIGNOFF OPEN`` does not count as a pass. The logs and the summary are
kept in ``build/checks/logs``. The design is signed off when one such run
passes. The figures of release 2.0 are those of the release 2.0 record run
(run record of the 1 GHz speed grade, ``runs/sfr_speed_grade_1ghz.rst``).
Release 2.0.1's record run rebuilt the same layouts and gave the same
figures, and its release run signed off all four configurations
(``runs/sfr_release_2.0.1.rst``).

``make eco-fold ECO=rev01`` applies the patches of ``eco/rev01`` to release
1.2's sources from commit 824803d and sets their ``ID`` to that of the
sources, because the fold-in changes only that constant. On commit f4cb65d
all four proofs passed (``EQ_FOLD PASS``). The synthesis of each level of
the sources is proved equal both to the sources' RTL and to release 1.2's
patched RTL. With the ``ID`` not set aside (``FOLD_ID=5F52_0101``) the top's
proof against release 1.2 fails, as it must. The partition holds no ``ID``.

A release run (``signoff run --release``) runs every check and refuses
``--only``. For the function checks its bars are those of any other run,
except that an extra testbench does not count. Between releases these bars
are therefore judged by ``--only lock,design,bench,coverage,mutants`` on a
copy of each configuration without its ``[[extra_bench]]`` entries, and with
no open items. The runs of commit dff0722 in the default draw gave the
figures below, with ``sfr_top_tb`` as the only testbench counted at both
levels.

==========  ========  ========  ===============  ===============  =========================================
Level       Lines     Branches  Mutants, all     Mutants,         Survivors
                                                 control
==========  ========  ========  ===============  ===============  =========================================
sfr_pipe    100%      100%      29 of 30         19 of 20         ``hash_q[20]``, ``key_cycle``
sfr_top     100%      100%      28 of 30         19 of 20         ``EXPORTED`` and ``HELD_UPDATES`` high
                                                                  bits, ``parity_q``
==========  ========  ========  ===============  ===============  =========================================

Both levels meet the bars. The lines and branches are 321 and 172 in the
partition and 909 and 456 at the top, where two branch points of the flow
engine are excluded in the configuration, because way 0 is always the first
match tried.

On the 2.0 sources the function checks of ``sfr_pipe`` and ``sfr_top``
passed at 1.176 ns with coverage and mutants. The partition's mutants check
passed both its items, and its survivors are ``hash_q[20]`` inverted and
``key_cycle``, as listed in section 6. Under the 1 GHz configurations
coverage and mutants are open (section 3.1), because they need every run to
pass. The proofs of section 5 are run again for release 2.0, and ``make
prove-mutants`` passed on the 2.0 sources (commit f4cb65d and later).

The partition's own testbench (``tb/sfr_pipe_tb.sv``) was also tried as
the partition's named testbench, with its two runs, in the runs of commit
d0ee9ac. It met the bars with 27 of 30 and 16 of 20 mutants and 99.4% of
lines and 98.8% of branches, and missed four profile-register mutants and
bit 29 of a row's lane sum, which the top's testbench catches. The top's
testbench therefore stays the named testbench of the partition, and the
partition's own stays an extra testbench for its checks of hash bits 31:16.

2.1 Unit benches
----------------

The unit benches in ``tests/unit`` run on the RTL with Verilator, outside
sign-off, and ``tests/unit/run_tests.sh`` builds and runs them all in the
landing checks. Each deliberate fault is a case that must fail with a named
message, and a case that passes then counts as a failure of the script. A
mutant's patch in ``tests/cases/top`` is applied to a copy of its RTL file,
which replaces the file in the bench's list. The tests below were added for
surviving mutants.

=======================  ===========================================================================
Test                     Checks
=======================  ===========================================================================
top bench, ``STATUS``    ``STATUS`` reads during an export of 48 held flows. A read is served in
reads in an export       the cycle in which the register block's ``answer_top`` is high, and bit 4
                         must equal the stall of the cycle before. ``exp_ready`` is low except
                         around each read, where it gives in turn a stall that ends in the serving
                         cycle and a transfer in the cycle before. The run judges 40 reads, 19 of
                         the first kind and 20 of the second, and fails with fewer than 36 reads or
                         fewer than 12 of either kind.
``sfr_counter_tb``       ``count`` of one ``sfr_counter`` against a reference in every cycle: from
                         reset to 0x00010010 with ``step`` low one cycle in four at random, through
                         the carry into each of bits 16 to 31 with the bits above clear and with
                         them set, the wrap from 0xFFFFFFFF, ``step`` held low with the lower half
                         full, and ``clear`` and reset with the lower half full. Both halves and
                         the full flag are written just below each carry, because the upper bits
                         lie up to 2^32 steps from reset. It judges 88,238 cycles in 0.6 s.
=======================  ===========================================================================

The benches below test the function faults that releases 2.1 and 2.2 mend
in the top. Each fails on the RTL before its mend and passes on the mended
RTL.

=========================  =========================================================================
Bench                      Checks
=========================  =========================================================================
``sfr_lone_pipe_tb``       The whole top, built with the partition's RTL (``top_lone_partition``,
                           40 flows a pipe) or with the partition stand-in (``top_lone_pipe``,
                           150 flows). One pipe at a time takes a descriptor every two cycles for
                           8,000 cycles, the others idle, and every descriptor is a candidate. Its
                           ``CAND_DROP_CREDIT`` must stay 0, ``CAND_SENT`` and ``CAND_DROP_CREDIT``
                           must add up to the descriptors taken, ``CAND_RECEIVED`` must equal the
                           candidates sent, and no slot may leave the busy pipe's stage empty
                           while its receiver held a candidate in the cycle before. Then all four
                           pipes, and pipes 0 and 3, are busy together, and each busy pipe must
                           fill at least a quarter of the slots, less four. The fill rule of
                           release 2.1 lost 666 of 4,000 candidates for credit at pipe 1 and 999
                           at pipe 2 with the partition's RTL; release 2.0.1 lost 2,996 at pipe 0
                           with the stand-in.
``sfr_held_update_tb``     A flow's second candidate 2 to 26 cycles (even) after its first must be
                           a held update whose estimate and time the export carries, or
                           ``DROP_BUSY`` below 16 cycles and below every held spacing. With set S
                           and the overflow table full, a new flow of S must be ``DROP_FULL``,
                           and the root flow's candidate 4 to 10 cycles behind it must be a held
                           update with the later estimate and time. Release 2.0.1 counted
                           ``HELD_DISCARDED`` in both cases.
``sfr_bridge_reset_tb``    ``sfr_reset_ctrl`` and ``sfr_reg_bridge`` with a register block that
                           answers 0xFFFF0000 before a core reset and 0x0000FFFF after it, at
                           1.176 ns and 100 MHz. A read meets a core reset of 4 to 16 cycles that
                           starts 0 to 2 cycles after the core's acknowledge, over ``reg_clk``
                           phases of 0 to 9.9 ns in 100 ps steps (3,900 cases). ``csr_rdata`` may
                           not be loaded within one core period of a change of ``hold_q``, and the
                           read must return one of the two words. A second sweep resets the core
                           after ``req_valid`` and before the answer: the read must then be served
                           once after the reset and return the later word. Release 2.0.1 loaded
                           ``csr_rdata`` within 48 ps of a change in 300 of the 3,900 cases.
=========================  =========================================================================

The bad inputs of these benches are listed below.

======================================  ===================================================  ================================
Case                                    Bad input                                            Message
======================================  ===================================================  ================================
``top_lone_pipe_sends_twice``           ``stub_sends_twice.patch``: the stand-in sends some  ``candidates sent and
                                        candidates twice                                     CAND_RECEIVED differ``
``top_lone_partition_owner_east_only``  ``collector_owner_east_only.patch``: release 2.1's   ``lone pipe 2 loses candidates
                                        fill rule (open slots only to the owner and pipes    for credit``
                                        east of it, only with unclaimed candidates, no
                                        lapse)
``top_lone_partition_no_claim``         ``collector_no_claim.patch``: no pipe claims, so     ``pipes 1001 busy: pipe 3
                                        the westmost pipe with a candidate fills every slot  filled``
``top_held_update_short_fill``          ``+other_sets=204``: the heap is one flow short of   ``heap filled with 256 flows,
                                        full                                                 set S and the overflow table
                                                                                             full``
``bridge_reset_silent``                 ``+answer_after_reset=silent``: the register block   ``read across a core reset
                                        does not answer after the reset                      never acknowledged``
``bridge_reset_torn``                   ``+answer_after_reset=torn``: it answers a mixed     ``read returned neither the old
                                        word                                                 nor the new value``
``bridge_reset_torn_late``              the same                                             ``read reset before its answer
                                                                                             does not return the value after
                                                                                             the reset``
``bridge_reset_few_early``              ``+last_offset=1``: resets only up to half a cycle   ``too few reads reset between
                                        after the request                                    req_valid and the answer``
``bridge_serves_again``                 ``bridge_serves_again.patch``: the bridge serves a   ``read reset before its answer
                                        request again while its acknowledge is high          not served exactly once after
                                                                                             the reset``
``top_no_credit``                       the stand-in ignores its credits                     ``every candidate sent is
                                                                                             received``
``top_collector_two_pending``           ``collector_two_pending.patch``: slots are offered   ``flow engine takes one
                                        only while fewer than two are pending                candidate every two cycles``
======================================  ===================================================  ================================

All 26 cases of the script passed on commit cf9ca81, in about a minute
with eight jobs. On the release 2.0.1 RTL (commit c6e531a) with the benches
of release 2.1, ``top_lone_pipe``, ``top_held_update`` and ``bridge_reset``
failed with the messages above, and the top bench did not build, because the
receiver's valid bit became a count. On the release 2.1 RTL the lone-pipe
bench fails as ``top_lone_partition_owner_east_only`` does, since that patch
restores release 2.1's collector stage.

The mutant cases and the message with which each must fail are listed below.
The counter patches change the module, so all nine counters of the register
block, and stand for the draw's mutants of one instance each.

===========================  =================================================  ===============================
Case                         Patch and mutant                                   Message
===========================  =================================================  ===============================
``top_stall_serving_cycle``  ``export_stall_serving_cycle.patch``, hand-made:   ``EXPORT_STALLED is the stall
                             the stall of the serving cycle                     of the cycle before the serving
                                                                                cycle``
``top_stall_ignores_ready``  ``export_stall_ignores_ready.patch``, hand-made:   the same
                             every offered record counts as a stall
``counter_high_bit11``       ``counter_high_next_bit11.patch``, bit 11 of the   ``expected 08000000, carry into
                             next value of ``high`` stuck at 0, drawn in        bit 27``
                             ``g_counter[8]`` (``EXPORTED``)
``counter_high_bit14``       ``counter_high_q_bit14.patch``, ``high[14]``       ``expected 40000000, carry into
                             stuck at 0 at the register's output, drawn in      bit 30``
                             ``g_counter[2]`` (``HELD_UPDATES``)
===========================  =================================================  ===============================

3. Sign-off command
===================

The checks of the ``signoff`` command are listed below by group. Their limits
are the specification's and stand in ``signoff/LEVEL.limits.toml`` for
850 MHz and ``signoff/LEVEL_1ghz.limits.toml`` for 1 GHz. The two differ
only in the core clock period and the throughput.

===========  =================================================  ==================================================
Group        Checks and what they measure                       Limits
===========  =================================================  ==================================================
project      ``lock`` (limits equal to the locked copies),      planned sizes 26,000 and 14,000 cells, with
             ``levels`` (the partition passed its own run on    ceilings of 52,000 and 28,000; throughput 1.7 G/s
             this GDS), ``goals``, ``faults``, ``rebuilt``,     in all and 0.425 G/s per pipe at 850 MHz, 2.0 G/s
             ``record``                                         and 0.5 G/s at 1 GHz
function     ``design``, ``bench`` (every testbench run on      every run passes, coverage 90% of lines and
             the RTL), ``gatesim`` (the same runs on the        branches, 26 of 30 and 14 of 20 mutants caught
             synthesized and final netlists), ``coverage``,
             ``mutants``
logic        ``size``, ``structure``, ``crossings``,            no latch, loop or unlisted crossing; every
             ``equiv``, ``rtl``                                 register proved or matched
timing       ``corners``, ``parasitics``, ``slack``,            1.176 ns on ``clk`` at 850 MHz and 1.000 ns at
             ``clocks``, ``electrical``, ``sdc``,               1 GHz, 10 ns on ``reg_clk`` and in ``shift``; 35 ps
             ``constrained``, ``exceptions``                    setup and 8 ps hold uncertainty; 5% OCV, 10% on the
                                                                SRAMs; the port budgets of specification section 10
layout       ``placement``, ``macros``, ``grid``, ``routing``,  signals to M6 in the partition and M7 at the top,
             ``antenna``, ``power``, ``ir``                     M8 and M9 for power; IR drop 1% in the partition
                                                                and 2% at the top
decks        ``drc``, ``lvs``                                   no marker of the kit's decks
===========  =================================================  ==================================================

The top's testbench (``tb/sfr_top_tb.sv``, twelve runs) judges both levels, the
partition as instance ``u_pipe0`` of the top. The partition also has a
testbench of its own (``tb/sfr_pipe_tb.sv``, two runs), listed as an extra
testbench of the partition's configuration for coverage and mutants. It
compares every field of every candidate with the reference model at the
partition's port, hash bits 31:16 among them, which the top never reads.
The command does not count an extra testbench under its release bars.

The 1 GHz configurations judge the same databases as the 850 MHz ones, with
the 1 GHz functional constraints (``LEVEL_func_1ghz.sdc``) and limits. Every
other setting of both grades stands once in ``signoff/LEVEL.common.toml``.
The fault entries of the project's checks stand in the 850 MHz files only
(section 4.1), and the top's 1 GHz configuration takes the partition's
1 GHz run for its ``levels`` check. The command passes the clock period of
the design description to every testbench run as ``+period_ns``, and
``designs/LEVEL.json`` gives 1.176 ns. ``make grade-designs`` therefore
writes ``build/designs/LEVEL_1ghz.json``, a copy of each design description
with the core clock period of the grade's locked limits (1.000 ns), and the
1 GHz configurations read that copy, so that the testbench runs at 1.0 ns
there. ``make signoff`` and the landing checks make it before they run
those configurations.

The command times each level alone, the top with the partition's Liberty
view, and counts clock skew and latency over a level's own registers only.
It does not trace scan chains. Those gaps are covered by the scripts below.

The tests that metal revision 1 added are part of the testbench since
release 2.0. They are listed below, and they join the
``export_backpressure`` run, because sign-off allows at most twelve runs
(``+test=export_backpressure+export_stall+no_credit+revision_id``). Each
also runs alone by its own ``+test`` name.

==================  ==========================================================================
Test                Checks
==================  ==========================================================================
``export_stall``    ``STATUS`` bit 4 at reset, while idle with ``exp_ready`` high and low,
                    under back-pressure, while records stream, with the last record held and
                    after it, and across a core reset in a stall. A read is judged only where
                    the stall held one value through the whole access, because the register
                    port's crossing hides the cycle that serves it. The top's unit bench
                    judges that cycle (section 2.1).
``no_credit``       Each partition's ``STATUS`` after staggered rounds of candidates on pipes
                    0, 2 and 3 while an export holds the engine (credits 4 down to 0, and a
                    drop for lack of credit), pipe 1 idle, and all zero once credits return.
``revision_id``     ``ID`` reads 0x5F520300 after start-up, after writes and after each reset.
partition bench     Credits withheld to zero and returned one at a time; a credit returned in
                    the cycle that serves the read does not count yet.
==================  ==========================================================================

3.1 Testbench at 1.0 ns
-----------------------

Release 2.0's testbench, locked at its release 1.2 form, failed two runs at
1.0 ns by faults of its own, and passed every run at 1.176 ns. Traces of
both runs showed the RTL and the reference model agreeing with the
specification. Since release 2.0.1 the locked testbench carries the mend of
both faults: its ``tb/sfr_bench_pkg.sv`` is release 2.0's with the two
patches of ``tests/cases/tb_mended`` applied in order, and no other file of
``tb/`` changed. ``tb/pending`` is empty. The faults, as they stood in
release 2.0, are listed below.

=====================  =========================  ==============================================================
Run                    First failing check        Cause
=====================  =========================  ==============================================================
``threshold``, seed 6  ``CAND_SENT`` of pipe 1    A trial sends a flow on pipe 0 and a second flow on pipe 1
                       one above the model        after a delay, two cycles in the first trial. The collector
                                                  lets pipe 0 fill only the slots that it owns, one in four, so
                                                  pipe 1's candidate can reach the flow engine first, as
                                                  specification section 3.1 allows. The engine then inserts the
                                                  second flow and drops the first as busy. ``DROP_BUSY`` and
                                                  ``INSERTS`` rise by one either way, and the testbench booked
                                                  the insert and the drop the wrong way round, so the model's
                                                  root later differed by one unit.
``set_full``, seed 8   ``OVERFLOW_USED`` after a  A fill flow of the testbench happens to share the set and tag
                       flow took the overflow     of the twelve twins (two ways and ten overflow entries), so
                       entry of its own set       its insert takes 13 frames, one confirm frame for each
                                                  possible match (specification, section 3.3). The testbench
                                                  paced new flows a fixed 48 cycles apart, so the next one
                                                  reached the engine inside the insert window, where the engine
                                                  drops it as busy, as specified. The testbench told the model
                                                  that no insert was in progress, the model inserted the flow,
                                                  and the heap contents parted from then on.
=====================  =========================  ==============================================================

Both faults depend on the period because the register port runs on its own
10 ns clock. An access lasts a different number of core cycles at each
period, and the testbench draws random numbers in every core cycle (the
data of each idle pipe), so the random sequence and the cycle phase of later
stimulus change with the period. The cycle behaviour of the RTL does not.

The mend reads only the top's ports and the reference model (section 6).
The ``set_full`` patch waits two cycles more for each possible match of a
fill flow beyond the first. A ``threshold`` trial holds both flows back
from the model until ``DROP_BUSY``, ``INSERTS`` and ``DROP_FULL`` are read,
and keeps the arrival order that fits them.

``make bench-fault`` keeps the faults runnable. It reverses both patches on
a copy of ``tb/`` under ``build/``, checks that the result equals release
2.0's testbench (``tests/cases/tb_mended/release_2.0.sha256``, the SHA-256
of that file at commit 73541ed), and builds it and ``tb/`` in Verilator
with the command's options. It passes only when release 2.0's testbench
fails ``threshold`` seed 6 and ``set_full`` seed 8 at 1.0 ns and ``tb/``
passes both. It builds in Verilator because the sign-off runs the testbench
there, and the project's simulator draws other trials for the same seed
(``tools/README.rst``). ``tests/cases/tb_mended`` stays as the record of
the mend and as the input of this target.

With the mend locked, the release 2.0.1 record run (commit c6e531a, a fresh
clone with an empty build folder and home) passed every check of the
command at 1.0 ns, among them bench (15 of 15 in the partition, 16 of 16 at
the top), gatesim (24 of 24 at each level: every listed run on the
synthesized and final netlists from three random starts and all ones),
coverage (all lines and branches at both levels) and mutants (the
survivors of section 6 and no others), and the top's level check.
The release run of the same commit in the same clone
gave SIGNOFF PASS at ``sfr_pipe``, ``sfr_pipe_1ghz``, ``sfr_top`` and
``sfr_top_1ghz`` with ``--release`` (30, 29, 31 and 30 checks passed) and
SIGNOFF_SUMMARY PASS 19 of 19. The record is ``runs/sfr_release_2.0.1.rst``.

4. Project scripts
==================

The project's own checks are listed below. Each runs with its make target,
and ``make signoff-scripts`` runs them all. ``SIGNOFF_STAGE`` names the
database of each level that they read, ``6_final`` unless set. Each check
fails on a case of ``tests/cases`` in ``make test-signoff-scripts`` or
``make test-cells``, and on a fault entry of the sign-off configuration
(section 4.1).

=======================  ===============================================  =======================  ====================================
Target and script        Measure                                          Limit                    Bad input
=======================  ===============================================  =======================  ====================================
``signoff-scan``,        A pattern longer than each chain is shifted      every chain's length     ``scan_broken.v``: chain 1 skips a
``scan_shift.py``        through every chain of the final netlist, with   and inversion as the     flip-flop and shows 3 stages where
                         ``scan_en`` and ``test_mode`` at 1: 8 chains in  flow's chain table;      its table claims 4. Fault entry
                         the partition, and 8 core chains through the     no unknown output        ``scan_chain_skips_flop``
                         four partitions and the top plus chain 8 on
                         ``reg_clk`` at the top.
``signoff-xcheck``,      Four-state run of the top for 3,000 core         no unknown sample;       ``sfr_pipe_unreset.sv``: a
``xcheck.py``            cycles from an unknown start, on the RTL, the    traffic, register        partition whose answer pipeline
                         synthesized netlists and the final netlists.     accesses and an export   has no reset leaves
                         ``descN_ready``, ``exp_valid``, ``csr_ack``      must have happened       ``cfg_rvalid`` unknown. Fault entry
                         and each partition's ``desc_ready``,                                      ``unreset_answer_pipeline``
                         ``cand_valid`` and ``cfg_rvalid`` are sampled
                         every cycle after reset has acted.
``signoff-timing``,      Both levels' final netlists linked flat, each    setup and hold slack     ``flat_case.v``: a slow path and a
``flat_sta.tcl``,        partition copy's SPEF read at its path, the      not negative             register clocked through thirty
``flat_timing.py``       top's SPEF, the top's SDC of each mode                                    buffers, at a 150 ps period. Fault
                         (``func_1ghz``, ``func`` and ``shift``), at the                           entry ``slow_partition_path``
                         slow and fast corners: WNS, TNS and the worst
                         path of each kind.
``signoff-timing``,      Clock arrival from the ``clk`` pin at every      insertion 600 ps,        ``flat_case.v`` (as above). Fault
``clock_tree.py``        flip-flop and SRAM of the four partitions and    skew 100 ps              entry ``slow_partition_clock``
                         the top, in ``func_1ghz`` at both corners.
``signoff-timing``,      Mean clock arrival of each partition copy, its   12 ps between a          ``offsets_wide.clock.tsv``: a
``clock_offsets.py``     strip's registers, the top's registers and all   partition and its strip  partition 40 ps before its strip.
                         registers, from the arrival tables of every      or the top; 8 ps         No fault entry; the release 1.0
                         flat run; flat slack through each partition      between the top's mean   layouts fail it too (23.7 and
                         port group is written beside it.                 and the mean over all    13.8 ps)
``signoff-floorplan``,   Partition utilization of the placed partition    54% within 2 points;     ``floorplan_*.tsv``: 39.8% and a
``layout_figures.tcl``,  (the routed figure is printed beside it), the    channels 12 um           15 um channel. Fault entry
``floorplan.py``         plain channels between the routed partitions.                             ``wide_partition_channel``
``signoff-ir``,          The partition's and the top's IR drop from       3% per rail in all       ``ir_*_report.json``: 1.4% and
``ir_split.py``          their sign-off reports, added by rail, for                                1.8% on VDD. Fault entry
                         each grade's pair of runs: ``sfr_pipe_1ghz``                              ``partition_ir_drop``
                         with ``sfr_top_1ghz`` and ``sfr_pipe`` with
                         ``sfr_top``.
``signoff-cells``        ``make check-cells`` at each level: approved     no cell off the list,    ``make test-cells``. Fault entries
                         cells and SLVT share at every checkpoint and     SLVT 25%                 ``slvt_flop_in_final_netlist`` and
                         in the final netlist.                                                     ``slvt_logic_at_clock_tree``
=======================  ===============================================  =======================  ====================================

The utilization is the area of standard cells, taps and buffers (fill and
decap excluded) over the core area less the SRAMs, measured after placement
with the scan flip-flops and spare cells in, as the specification defines it. The routed
partition's figure, which adds the clock tree and the hold buffers, is
printed beside it and not judged. The report shows the command's
``utilisation_pct`` of the routed partition as well, which counts the SRAMs.

4.1 Fault entries
-----------------

The fault entries stand at the end of the 850 MHz sign-off configurations.
The command's ``faults`` check plants each one in a copy of the project and
its build, and the entry is caught when its command passes on the clean copy
and fails on the planted one with the line that the entry names. The cell
checks judge the partition, so their entries are in
``signoff/sfr_pipe.toml``. The other checks read both levels, and their
entries are in ``signoff/sfr_top.toml``. The planting scripts are kept in
``tests/cases/faults``. The entries are listed below.

==============================  ==========================  ==================================================
Entry                           Command                     Planted fault
==============================  ==========================  ==================================================
``slvt_flop_in_final_netlist``  ``make check-cells``        one ``SDFHx1`` scan flip-flop of the partition's
                                ``LEVEL=sfr_pipe``          final netlist in its SLVT flavour, which the
                                                            approved list excludes
``slvt_logic_at_clock_tree``    ``make check-cells``        every logic cell of the partition's ``4_cts.def``
                                ``LEVEL=sfr_pipe``          in its approved SLVT flavour, so that the SLVT
                                                            share fails alone
``scan_chain_skips_flop``       ``make signoff-scan``       chain 1 of the partition's final database
                                                            bypasses its flip-flop at position 401
``unreset_answer_pipeline``     ``make signoff-xcheck``     ``sfr_pipe_unreset.sv`` in place of the
                                                            partition's RTL
``slow_partition_path``         ``make signoff-timing``,    the net into the D pin of ``c6_q[17]`` of row 1's
                                ``func_1ghz`` runs          hash, the end of the flat worst setup path at
                                                            1 GHz (runs pipe-016 and top-015), with 50 times
                                                            its resistance and capacitance in the partition's
                                                            SPEF
``slow_partition_clock``        ``make signoff-timing``,    the clock net into ``u_pipe3`` with 50 times its
                                ``func_1ghz`` runs          resistance and capacitance in the top's SPEF
``wide_partition_channel``      ``make signoff-floorplan``  ``u_pipe2`` moved 5 um east in the top's final
                                                            database, which widens the channel to its west
                                                            to 15 um
``partition_ir_drop``           ``ir_split.py``             the partition's sign-off report raised to 1.4%
                                                            on VDD
==============================  ==========================  ==================================================

The floorplan and IR entries read the partition's sign-off report, so they
are judged at the top after a whole run of the partition, in the order that
``make signoff`` keeps. Without that report their clean runs fail. The top's
own report is written only when its run ends, so the IR entry adds the top's
drops of ``ir_top_report.json`` (1.8% on VDD) to the partition's, in place of
the top's own. The timing entries make only the two flat runs at 1 GHz,
which the clock tree check reads, on one thread. On the release 1.x layouts
the two functional runs took 81 s, against 129 s for the four runs of that
time (``make signoff-timing SIGNOFF_THREADS=1`` with and without
``FLAT_RUNS='func:slow func:fast'``). The copies of a build over 3 GB hold
only the large files that an entry names under ``needs``.

The faults check passed with every entry caught, in 82 s at the partition
and 184 s at the top with ``-j 3`` (``signoff run signoff/LEVEL.toml --only
faults`` on the configurations of commit 3f7f4b3 and the final layouts
then in the build folder). The floorplan and IR entries read the partition's
whole sign-off report of an earlier layout in that run, because none had
been made of the new one. A whole ``make signoff`` with these entries has
not been run.

For release 2.0 the flat path entry moved to the flat worst endpoint at
1 GHz, because the partition's own worst paths end at its descriptor ports,
where flat slack is far larger. The faults check of the 2.0 configurations
runs in the release 2.0 record run.

5. Method
=========

The gate-level runs use the kit's cell models, read at run time from the
platform and copied under each flavour's suffix, because the kit models the
RVT cells only. Flip-flop and latch outputs get 10 ps of delay in that copy,
so that a register never takes its neighbour's new value through a clock
tree of zero-delay buffers. Specify blocks are off. The SRAMs are the
project's models in ``rtl/macros``. The simulator's command lines are the
make variables ``SIM_RUN`` and ``SIM_GATE_FLAGS`` of ``tools/tools.mk``, and
a run without them fails.

The flat timing takes each level's netlist as written from its final
database, without fill, decap and tap cells, and the SPEF that the flow
extracted from the same database. A SPEF older than its database is refused,
since its net names may belong to an earlier layout. The kit has one set of
extraction rules, so both corners read the same parasitics. The SRAMs have a
typical view only, timed with a 10% derate, so every flat figure through an
SRAM is an estimate. Each port of the top keeps the net of its own name in
the layout, so the netlist and the SPEF name the same nets, and the runs of
commit 3c3f704 read every SPEF without a warning.

Clock arrivals are measured without the OCV derates, which the slack figures
carry, so that the skew shows the tree itself. Insertion is the latest
arrival at a clock pin and skew the spread of arrivals over all clock pins,
flip-flops and SRAMs together. The spread over the flip-flops alone is
printed beside it.

The IR drops of the two levels are added rail by rail where the reports give
a drop for each rail. Where they do not, the worst rail of each level is
added, which can only overstate the sum.

Each mutant proof of ``make prove-mutants`` applies the mutant's patch from
``tests/cases/mutants`` to a copy of the one module that it changes, renames
the copy and sets it beside the unchanged module in a harness of the same
folder. The harness holds the real input register (``sfr_desc_in``), both
modules, and the reset register and stage enables written as in
``sfr_pipe``. It asserts that the two modules agree in the cycles in which
``sfr_pipe`` reads them, as listed below.

================  =================================================================
Module            Outputs compared
================  =================================================================
sfr_key_select    epoch parity in every cycle, key in cycle 2, parity, length and
                  key in cycle 3
sfr_hash          bits 9:0 in every cycle, all 32 bits in cycle 9
================  =================================================================

The descriptor port, the profiles and the hash's key and base are free
inputs, and the reset is held for the first three cycles. Every register
starts at zero, as in the command's own proofs, and logic that is the same
in both modules is merged before a k-induction proof of depth 16 with Yices.
The three proofs and the refused change take about 6 s together.

6. Limits of the checks
=======================

The following are not checked by any run.

* Scan capture and fault coverage. The scan check proves only that every
  chain shifts.
* Delays in gate-level simulation. The netlist runs use no SDF, and timing
  rests on the timing checks alone.
* Crosstalk and electromigration. Neither the command nor the scripts judge
  coupling or current density.
* The four-state run covers one epoch with its export after each reset. It
  does not apply a reset in mid-traffic, which the testbench does.
* The flat timing and clock figures rest on the flow's extraction, not on
  the command's, and on typical-only SRAM views.
* The cycle in which ``EXPORT_STALLED`` is sampled, on the netlists. The
  register port's crossing hides from the testbench which cycle serves a
  read, so a hand-made mutant that reads the stall in the serving cycle
  instead of the cycle before survives it. A stall that ignores
  ``exp_ready`` is caught there only by the reads that happen to fall
  while records stream (four of about twelve in the run's seed), and the
  test fails when fewer than three can be judged. The testbench is locked,
  so the top's unit bench judges the cycle of every read on the RTL and
  catches both mutants (section 2.1). The unit bench does not run on the
  netlists. The sign-off command's rtl check proves the top's final
  netlist equal to the RTL in all 9,236 registers and 230 outputs with
  ``scan_en`` low (release run of 73541ed, both grades), so the register
  that samples the stall has the same next state there, but no simulation
  of a netlist judges the cycle.
* ``NO_CREDIT`` with exactly one credit returned is checked in the
  partition's own testbench only. The top's testbench shows one credit left
  and all credits returned.
* The order of two inserted flows in a ``threshold`` trial. The locked
  testbench carries the mend of section 3.1 since release 2.0.1. A trial
  holds both flows back from the model until ``DROP_BUSY``, ``INSERTS`` and
  ``DROP_FULL`` are read, and plays each arrival order on a copy of the top
  model. Where both orders fit the counters and only one holds pipe 0's
  flow, one more descriptor of that flow, chosen to be a candidate, is a
  held update in one order and a new flow in the other, so ``HELD_UPDATES``
  and ``INSERTS`` settle the order. Where both orders hold both flows, the
  test books pipe 0's flow first on a timing argument (the two inserts came
  an insert window apart, which the collector cannot reorder) and does not
  observe the order; the export then judges the slots. A trial that fits no
  order fails.
* The order probe of a ``threshold`` trial is a further descriptor, so it
  changes the test's later stimulus: a seed's later trials are not those of
  the same seed in release 2.0's testbench.
* The testbench's own set-up searches can stop a run before it is judged.
  ``threshold`` looks for a descriptor that gives a rank a few units below
  the heap's root within 3,000 descriptors (``RANK_SKIPS``), and
  ``sketch_words`` wants each sketch row to decide at least 8 probes alone
  (``CROWD_ALONE``). A run that misses either stops with a message of the
  testbench (``bench:`` or ``model:``), and in every such run below the RTL
  and the model had agreed on every register and record compared before.
  With the limits raised on a scratch copy of the testbench (``RANK_SKIPS``
  30,000, ``CROWD_ALONE`` 7; not committed, as the testbench is locked) each
  of these runs passes. The longest rank searches there took 3,981, 3,180 and
  3,039 descriptors (``threshold`` seeds 97, 147 and 191 at 1.0 ns in
  Verilator); those runs differ from the failing ones from the first search
  that returns another descriptor under the larger limit. The
  runs stand as listed misses in ``tests/cases/bench_probe/misses.txt``.
  Release 2.0's testbench stops on the same ``sketch_words`` run and on the
  same rank search in its runs of these seeds that get that far. The runs
  of the sign-off's run list do not reach either limit.

* The collector's slot order and the discard of late held updates are not
  in the reference model, which applies every held update in arrival order.
  The testbench's exact tests pace their traffic so that neither arises, and
  the unit benches of section 2.1 judge both at the ports.
* The lone-pipe bench's partition stand-in spends a returned credit one
  cycle sooner than a partition and sends its candidate in the cycle after
  acceptance, so its drop counts are a lower bound on a partition's; the
  bench's partition build has neither difference. The bench runs one pipe at
  a time and two mixes of busy pipes at the full rate. It does not judge
  pipes busy at other rates, nor a claim that lapses while another pipe
  waits, and its quarter-share check allows four slots for the phase's ends.
* The bridge bench's ``reg_clk`` phase does not decide whether the first
  acknowledge crosses. The fault shows through the reset's start and length
  (on release 2.0.1, where they add up to 10 or 11 core cycles). The
  held-update bench runs on pipe 3 only, and it accepts ``DROP_BUSY`` only
  below a spacing of 16 cycles, a bound of its own.

``make bench-probe`` runs the locked testbench on the RTL beyond the run
list. Its runs on the release 2.2 RTL are listed below (the RTL of commit
256a111, in Verilator with the command's options, ``signoff``, and in the
project's simulator's own build, ``project``, whose random streams differ,
so that its seeds are other trials; ``tools/README.rst``). ``make
bench-fault`` gave the first four rows, on the release 2.0.1 RTL, and the
sign-off command's gatesim check of the 2.0.1 record run the netlist rows,
from its three random starts and all ones, on the synthesized and final
netlists of both levels at 1.0 ns. The project's simulator stops
``threshold`` seed 74 at 1.0 ns on the rank search with the collectors of
releases 2.0.1 and 2.2, and passed it with that of release 2.1, whose slot
order gave the run other descriptors.

===========  =========  ===========  ==========  =======  ========  ====  ====  ==========================
Testbench    Simulator  Design       Test        Seeds    Period    Pass  Fail  Failing seeds
===========  =========  ===========  ==========  =======  ========  ====  ====  ==========================
release 2.0  signoff    RTL          threshold   6        1.0 ns    0     1     6
release 2.0  signoff    RTL          set_full    8        1.0 ns    0     1     8
locked       signoff    RTL          threshold   6        1.0 ns    1     0
locked       signoff    RTL          set_full    8        1.0 ns    1     0
locked       signoff    RTL          threshold   1-200    1.0 ns    197   3     97, 147, 191 (rank search)
locked       signoff    RTL          threshold   1-200    1.176 ns  200   0
locked       signoff    RTL          set_full    1-300    1.0 ns    300   0
locked       signoff    RTL          set_full    1-300    1.176 ns  300   0
locked       signoff    RTL          other ten   1-20     1.0 ns    200   0
locked       signoff    RTL          other ten   1-20     1.176 ns  200   0
locked       project    RTL          threshold   1-200    1.0 ns    198   2     74, 189 (rank search)
locked       project    RTL          threshold   1-200    1.176 ns  199   1     183 (rank search)
locked       project    RTL          set_full    1-300    1.0 ns    300   0
locked       project    RTL          set_full    1-300    1.176 ns  300   0
locked       project    RTL          other ten   1-20     1.0 ns    199   1     ``sketch_words`` 19 (crowd)
locked       project    RTL          other ten   1-20     1.176 ns  200   0
locked       signoff    synthesized  threshold   6        1.0 ns    8     0     (both 1 GHz configurations,
locked       signoff    synthesized  set_full    8        1.0 ns    8     0     four starts each)
locked       signoff    final        threshold   6        1.0 ns    8     0
locked       signoff    final        set_full    8        1.0 ns    8     0
===========  =========  ===========  ==========  =======  ========  ====  ====  ==========================

"Other ten" are the ten further runs of the run list, each at seeds 1 to
20. ``make bench-probe`` passes when every run passes and each listed miss
fails. It failed as it must with ``tests/cases/bench_probe/misses_bad.txt``
(a listed run that passes, and a listed run that is not on the run list),
and ``make bench-fault`` failed as it must with a run that release 2.0's
testbench passes (``FAULT_RUNS`` with ``workload`` seed 1) and with a wrong
hash. Only the two runs of ``make bench-fault`` ran on the netlists, and
only as the command's gatesim check runs them.

The mutants below survive the testbenches in the command's default draw
(runs of commit dff0722) or in ``--seed 2`` (runs of commit 9fc7573). Each
stays listed with its reason, and the design and the draw are left as they
are.

==========  ===============================================  ===============================================
Level       Mutant                                           Reason
==========  ===============================================  ===============================================
sfr_top     ``EXPORTED`` counter, high bit 11 stuck at 0     needs 2^27 exported records, beyond any run of
                                                             the testbench. Caught by the counter's unit
                                                             bench (``counter_high_bit11``)
sfr_top     ``HELD_UPDATES`` counter, high bit 14 stuck at   needs 2^30 held updates, beyond any run of the
            0                                                testbench. Caught by the counter's unit bench
                                                             (``counter_high_bit14``)
sfr_top     ``parity_q`` of key select inverted              proved equivalent: the register holds by its
                                                             inverted output and is read only after two
                                                             inversions, since no descriptor is taken on two
                                                             edges in a row
sfr_top     ``held_above`` in the export (second draw)       equivalent: the changed value is used only from
                                                             slot 66 up, where it is already 0
sfr_top     bridge ``hold_q`` loaded every cycle (second     equivalent: the response data changes only when
            draw)                                            the register block answers a request, and the
                                                             register side reads ``hold_q`` only after an
                                                             answer that loads it in both designs
sfr_pipe    ``key_cycle`` inverted for ``length_q``          proved equivalent: the length loads one cycle
                                                             later from an input register that has not
                                                             changed
sfr_pipe    row-0 ``hash_q[20]`` inverted                    proved equivalent: the register holds by its
                                                             inverted output, so the bit is wrong in the
                                                             cycle after each load, when the row reads bits
                                                             9:0 alone, and right in the next, when the
                                                             row-0 hash line samples it
sfr_pipe    row-1 ``c7[5]`` inverted (second draw)           equivalent: the same swap of row 1's words at
                                                             every access leaves counts and collisions alike
sfr_pipe    ``dropped_count_q[19]`` (second draw)            needs 2^19 dropped descriptors
==========  ===============================================  ===============================================

The command also sets aside one mutant at each level in the default draw,
an SRAM's enable stuck at 1 (``write_cycle`` of a sketch row in the
partition, the record counters' enable at the top), and does not judge it.

The two counter mutants and the hand-made stall mutant above fail
the unit benches (section 2.1). The command's mutants check runs the locked
testbench only, so it still counts the two counter mutants as survivors, and
they stay in the table.

Four other survivors of the top's second draw are caught since commit
9fc7573: the way-1 tag compare (``set_full``), a drain that ignores the
heap (``epochs``), the zero-u flag's stage enable and a receiver's rank bit
(both ``threshold``). Each has a deliberate test bug in
``tests/cases/bench`` that fails its run. The receiver test drives pipe 1
and rank bit 3 only.

The equivalences of ``parity_q``, ``key_cycle`` and ``hash_q[20]`` are proved
by ``make prove-mutants`` (section 5), which passed on commit 6b399b9 and
again on the 2.0 sources (section 2). The
same target fails on ``hash_q20_load_inverted.patch``, a change that inverts
the hash bit where it is loaded and so reaches the candidate port. It is
refused by a counterexample from reset at step 13. The proofs hold under the
following limits.

* Only the outputs of the changed module are compared, and only in the
  cycles in which ``sfr_pipe`` reads them. The proof rests on the harness's
  copy of the stage enables matching ``sfr_pipe``.
* The ``hash_q`` patch inverts bit 20 in all four rows, where the draw
  changed row 0 alone. Rows 1 to 3 read bits 9:0 of their hash only.
* Both modules start from zeros, as in the command's own proofs. A start
  from other values is not covered.

A proof that takes an internal signal as a free input, as the earlier and
unkept proof of the hash bit did with the hash's output, shows that the
logic after the cut gives the same outputs for every sequence of values at
the cut, and so for the values that the real logic gives. It shows nothing
about the logic before the cut. It also holds only under what the harness
assumes or drives at its other inputs, such as stage enables two cycles
apart. The present proofs cut nothing inside a module: the hash logic that
both copies share is merged, and its key and base are free inputs of the
harness.

The project's equivalence job was tried first, on a synthesized copy of the
partition with the ``key_cycle`` change against the RTL. It gave no answer
(exit 2) after 500 s, again after 300 s with the reset named, and after
240 s with unreset registers chosen after the reset, so it proves none of
the three.

The ``c7[5]``, ``held_above`` and ``hold_q`` cases rest on reasoning
alone.
