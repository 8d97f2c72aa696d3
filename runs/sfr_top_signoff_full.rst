.. ===========================================================================
.. sfr_top_signoff_full.rst   Whole sign-off runs of the top
.. ===========================================================================

===========================================
Run record: whole sign-off runs of the top
===========================================

1. Runs
=======

Two whole runs judged the routed top (``signoff run signoff/sfr_top.toml
-j 4``), each once the partition's own whole run existed. Run top-009 judged
the layout of commit f3c94f9 (run top-008 of the routed-run record) and took
108 minutes. Run top-010 judged the layout of commit c4c1826, which holds
the fixes below, and was made with ``--record``.

2. Misses of top-009
====================

The failing checks of top-009 are listed below::

    FAIL  structure    fail drivers: 105 nets with drivers that can fight ...: csr_ack, desc0_ready, ...
    FAIL  equiv        fail outputs: 97 of 230 outputs differ from the synthesised netlist: csr_ack, desc0_ready, ...
    FAIL  rtl          fail outputs: 97 of 230 outputs differ from the RTL: csr_ack, desc0_ready, ...
    ERROR gatesim      error final/build: ... Wire inputs its own output, creating circular logic (wire x=x)
    FAIL  ir           fail drop/VSS: 2.1624 % (at most 2), 15.1 mV at u_pipe0 (72.141, 93.123)
    FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (625.83, 69.25)
    FAIL  levels       fail sfr_pipe: .../signoff_pipe_full/report.json says FAIL
    ERROR record       error run: runs/signoff.csv has no row for sfr_top

The first four have one cause. The north-strip buffers of the ready outputs
and the port buffers of the other outputs were put in by moving the port to
a new net, which left the old net, still named after the port, on the
driver's side. The database and the flow's netlist kept them apart, but the
DEF keeps that name, and the netlist that sign-off writes from the DEF joined
the driver's net to the port through the buffer: 97 outputs (``csr_ack``,
the four ``descN_ready`` and 92 export bits) became loops. Every buffered
output now keeps the net of its name, and the driver and any internal loads
move to the new net.

The drop rose from the 1.66% of top-008 because the partition's whole run
now existed and each partition counted with its own 33.39 mW; the worst
point moved from the east column to partition 0. The router's estimate put
the drop at partition 0 from 8.8 to 5.0 mV with the M8 and M9 straps at
5.4 um in place of 10.8 um, which were changed again.

The deck's one marker beyond the stock rules lay where the router had
widened an M1 wire beside a cell's V0, as in the partition's first route.
Signals are now routed from M2 up, so M1 carries only the cells' pins.

The partition's own run failed its structure and gatesim checks, so the
check ``levels`` fails at the top until the partition passes. The check
``record`` needs a row of the top's figures in ``runs/signoff.csv``, which
``--record`` writes.

3. Results
==========

The two runs are compared below.

==========================  =====================  =====================
Check or figure             top-009                top-010
==========================  =====================  =====================
Setup slack                 +136.7 ps              +98.6 ps
Hold slack                  +9.3 ps                +9.9 ps
Static drop (worst rail)    2.16% (VSS)            1.46% (VSS)
DRC markers beyond stock    1                      0
Failing checks              8                      5
==========================  =====================  =====================

4. Misses of top-010
====================

Top-010 took about 106 minutes, most of it in the deck (DRC, 6,339 s) and
the mutants (5,493 s), which ran side by side. Of its five failing checks,
four (structure, equiv, rtl, ir) failed only because the pending rows of
top-009's misses had nothing left under them, and one item failed anew::

    FAIL  structure    fail drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...
    OPEN  levels       fail sfr_pipe: .../signoff_pipe_full/report.json says FAIL

The scan stitch moves each chain's end to a new net, which left the old net,
tied low and still named after the port, in the DEF; the netlist written
from the DEF joined the two. The port stage now gives each port's net its
port's name first and renames the displaced net (commit 75308ba). A run of
structure and equiv alone on that layout passed both, apart from the stale
pending rows, which were then removed.

The top's worst setup path in top-010 (+98.6 ps, against +136.7 ps in
top-009) runs from an export slot register into the export clock gate's
enable.
