.. ===========================================================================
.. sfr_pipe_first_route.rst   First routed partition and its sign-off misses
.. ===========================================================================

==========================================
Run record: first routed sfr_pipe
==========================================

1. Run
======

Run pipe-007 took the partition of RTL commit 773fc54 (clock gates inferred
by synthesis, 31,620 cells, 201 clock gates) from placement to GDS with the
flow of commit 63b5273: clock tree with the SRAMs hung on tree leaves, repair
at the slow and fast corners in the functional mode, global route, detailed
route with the router's lowest layer set to M1, repair on extracted wires,
fill and the KLayout merge. The whole flow ran in 3.5 minutes on 6 threads.
A whole sign-off run followed (``signoff run signoff/sfr_pipe.toml -j 4``,
30 minutes).

Run pipe-008 repeated the layout with the three fixes below (commit 94edf6d)
and was judged by ``--only slack,electrical,drc,routing,lvs,placement``.

2. Sign-off misses of pipe-007
==============================

Of the failing checks, three belong to the layout::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: desc_valid, epoch_start
    FAIL  slack        fail hold/shift/FF: -0.015255 ns (at least 0), scan_in[0] to u_admission.state_q[11]$_SDFFE_PP1P_/SI
    FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (109.81, 71.14)

The flow repaired hold in the functional mode alone. In scan shift the scan
inputs arrive up to 50 ps before the mean clock, against 25 ps in the
functional mode, so six chain heads missed hold at FF. Placement had left
two input ports driving logic directly, and the later repairs kept them so.
The deck marker sat where the router had widened an M1 wire of net
``_14066_`` with a patch beside a cell's V0 inside an ``OAI21x1``. The router
had been allowed to route on M1 (2,153 um of M1 wire).

The other failures (``structure``, ``mutants``, ``gatesim`` and ``record``)
do not come from the layout and are listed as open.

3. Fix
======

The repair stages now time the shift mode beside the functional one, each at
both corners (four scenes in one session). Every port gets a buffer before
the tree, and later repairs keep them. Signals are routed from M2 up, so M1
carries only the cells' own pins.

4. Results
==========

Timing figures are sign-off's, on its own extraction. The flow's own figures
were within 8 ps of them (setup +19.1 against +27.0 ps in pipe-007, hold at
FF +9.8 against +9.3 ps in pipe-008).

======================================  ============  ============
Figure                                  pipe-007      pipe-008
======================================  ============  ============
Setup WNS, func SS (ps)                 +27.0         +53.7
Hold WNS, worst mode and corner (ps)    -15.3         +9.3
Ports without a buffer                  2             0
Router violations                       0             0
Deck markers outside stock rules        1             0
M1 signal wire (um)                     2,153         0
Standard-cell area with taps (um2)      6,015.1       6,049.1
Hold buffers added                      4,552         4,194
======================================  ============  ============

5. Not checked
==============

The deck ran on 36 of the die's 180 windows of 10 um, as sign-off draws
them, so a marker in the other windows would not have been seen. Run
pipe-008 was not given a whole sign-off run; the next layout was.
