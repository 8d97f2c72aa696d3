.. ===========================================================================
.. sfr_pipe_gatesim.rst   Gate-level runs of the partition from random starts
.. ===========================================================================

=============================================
Run record: gate-level runs of the partition
=============================================

1. Runs
=======

The whole sign-off run of pipe-011 (commit 586efae) failed its gate-level
check, which runs every testbench run on the synthesized and the final
netlist from three random start states and from all ones. The check was run
again alone (``signoff run signoff/sfr_pipe.toml --only gatesim``) at commit
150d003 after two fixes.

2. Failures
===========

Two faults showed, one after the other. In the first run every run failed
from random starts, on an assertion in the top's RTL, which the partition's
runs simulate around the netlist::

    fails from seed1, seed3, ones: %Error: sfr_cand_receiver.sv:81: Assertion failed
    in sfr_top_tb.dut.u_strip0.u_receiver: candidate received with no free entry

In pipe-011, 22 of 24 runs failed from the all-ones start, in cycle 1::

    fails from ones: BENCH FAIL reset_core seed 2 cycle 1: record of a flow not
    seen in this epoch: slot 0 key 0000000000000000000000000000 estimate 0 time 0 epoch 0

3. Causes and fixes
===================

Both checks judged state from before the reset had acted. The RTL's
assertions were guarded by the internal reset registers, which hold a random
value until the reset reaches them, so a random start could meet their
condition. They were internal consistency checks that the testbench also
covers at the ports, and they were removed (commit 4d9baa6). The unit bench's
deliberate fault, a partition that ignores its credits, is now caught by the
unit bench's rate check instead.

The testbench took an export record whenever ``exp_valid`` was high, and an
all-ones start makes the top's export register valid before the reset. The
testbench now takes records only once the first core reset has reached the
top's registers (cycle 3 of the reset table), as it already did for its port
rules (commit 150d003).

4. Results
==========

The results before and after are listed below.

===================  =========================  ==========================
Run                  Synthesized netlist        Final netlist
===================  =========================  ==========================
pipe-011, 586efae    2 of 12 runs pass          2 of 12 runs pass
gatesim, 150d003     12 of 12 runs pass         12 of 12 runs pass
===================  =========================  ==========================

The whole run has not been repeated on the partition since, so its verdict
still stands at pipe-011's.
