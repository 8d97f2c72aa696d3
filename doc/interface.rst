.. ===========================================================================
.. interface.rst   Visby-SFR ports, registers and ordering rules
.. ===========================================================================

==================================
Visby-SFR interface
==================================

1. Scope
========

This document states what is seen at the ports and registers of ``sfr_top``
and of each ``sfr_pipe`` partition, fully enough to verify the design from.
Field layouts, register addresses and reset values are given once, in the
design specification (sections 2.1, 2.3, 2.8, 3.6 and 6). Every rule below
refers to rising edges of the named clock. A transfer on a valid and ready
pair completes at an edge at which both are high.

2. Descriptor ports
===================

The descriptor ports of the top (``descN_valid``, ``descN_data``,
``descN_ready``) connect directly to partition N. The rules are listed below.

========  ====================================================================
Rule      Statement
========  ====================================================================
D1        ``descN_ready`` is a register output. It is high in the first cycle
          in which partition N is out of reset and then in every second cycle,
          so it is never high in two consecutive cycles.
D2        ``descN_ready`` is low in every cycle in which partition N is in
          reset (design specification, section 5).
D3        ``descN_ready`` does not depend on ``descN_valid``. The sender may
          raise, hold or withdraw ``descN_valid`` in any cycle. A descriptor
          is accepted only at an edge at which both are high.
D4        A sender that keeps ``descN_valid`` high is served at one
          descriptor every two cycles without a gap, whatever the candidate
          link, the register port or the export are doing.
D5        Bits 159:132 of the descriptor are ignored.
========  ====================================================================

3. Export port
==============

The export rules are listed below.

========  ====================================================================
Rule      Statement
========  ====================================================================
E1        ``exp_valid`` is a register output gated only by the top's clocked
          reset register. Once high it stays high, with ``exp_data`` stable,
          until a transfer completes, unless the core enters reset, which
          removes the record.
E2        ``exp_ready`` may change in any cycle and may stay low for any time.
          Back-pressure pauses the export. No record is lost or repeated, and
          the next epoch starts only after the last record has transferred.
E3        The records of one epoch are those of the held slots, in increasing
          slot order, and each held flow appears exactly once.
E4        ``exp_valid`` is low in every cycle in which the top is in reset.
E5        ``STATUS`` bit 4 (``EXPORT_STALLED``) reads the value of
          ``exp_valid`` high with ``exp_ready`` low in the core cycle before
          the cycle that serves the read, not in that cycle. It reads zero
          after the first core clock of a core reset.
========  ====================================================================

4. Register port
================

The register port rules are listed below. All are on ``reg_clk``.

========  ====================================================================
Rule      Statement
========  ====================================================================
C1        The host raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
          ``csr_wdata`` and holds all four stable until ``csr_ack`` is high.
C2        ``csr_ack`` rises once the core has served the request.
          ``csr_rdata`` is valid while ``csr_ack`` is high (zero for a write).
C3        The host lowers ``csr_req`` after it sees ``csr_ack`` high, and
          ``csr_ack`` falls after that. The host raises the next request only
          after ``csr_ack`` has fallen.
C4        ``csr_ack`` is low in every cycle in which the register domain is in
          reset.
C5        While the core is in reset a request waits. It is served once the
          core is out of reset. A request that the core acknowledged before
          the reset is not served again, and its acknowledge and read data
          stand.
C6        A register reset alone discards a pending acknowledge. A write that
          the core has taken completes. The next request is served normally.
========  ====================================================================

A request takes about three ``reg_clk`` cycles to cross to the core, a few
core cycles to be served, and about three ``reg_clk`` cycles to return. No
rule depends on the exact number.

5. Partition ports
==================

These ports are internal to ``sfr_top``. They are listed for the
partition's own verification and its integration in the top.

========  ====================================================================
Rule      Statement
========  ====================================================================
P1        ``cand_valid`` is high for one cycle per candidate. The partition
          sends only while it holds a credit. It holds four after reset, one
          is spent per candidate and one returns per ``cand_credit`` pulse.
P2        ``thresh_rank`` is registered at the partition input. A value
          present at the pin in cycle c is used by the admission compare in
          cycle c+1.
P3        ``epoch_start`` is a one-cycle pulse. It is acted on at the next
          frame boundary (design specification, section 2.6).
P4        Each ``cfg_valid`` pulse is answered by exactly one ``cfg_rvalid``
          pulse two cycles later. ``cfg_rdata`` is the read value for a read
          and zero for a write. The top sends no ``cfg_valid`` before the
          answer to the previous one.
P5        ``rst_n`` is synchronous to ``clk``. The partition registers it once
          more before its logic and its ``desc_ready`` gate use it.
P6        The partition's ``STATUS`` bit 2 (``NO_CREDIT``) is high when the
          partition holds no credit in the cycle that serves the read, the
          cycle before ``cfg_rvalid``. A credit returned by a
          ``cand_credit`` pulse counts from the second cycle after the pulse.
========  ====================================================================

6. Requests that meet
=====================

The outcome is stated below wherever two requests can meet on one address or
resource.

==============================  ==============================================
Case                            Outcome
==============================  ==============================================
Two descriptors of one pipe,    The second reads the word that the first is
two cycles apart, on one        writing (forwarded). Both lengths count. The
sketch word, same lane          second's lane value is the first's plus its
                                own length, saturated at 2^32 - 1.
The same, other lane            Both lanes keep their updates. Neither is
                                written back stale.
The same, one or more frames    No forwarding is needed. The result is as if
further apart                   the descriptors were processed one at a time.
Descriptors of one flow on two  Two flows (the pipe number is part of the
pipes                           flow key), counted in separate sketches.
Candidates of several pipes     The slot's owner in rotation claims it first
waiting in one frame            if it holds a candidate beyond its claims, then
                                the pipes west of it from the nearest. The
                                claimant fills it; a claimant that holds no
                                candidate by then lets the claim lapse. A slot
                                that nobody claimed is filled by the first
                                pipe from pipe 0 eastward that holds any
                                candidate, and a slot whose claim lapsed is
                                filled by the first such pipe east of its
                                claimant (design specification, section 3.1).
                                A pipe busy alone fills every slot while it
                                holds a candidate and loses no candidate for
                                credit.
                                The flow engine takes candidates in the order
                                in which the collector delivers them.
One flow twice in flight at     The second candidate is held if its index
the top during its insert       read follows the insert's index write, and is
                                otherwise dropped in ``DROP_BUSY``.
Two held updates of one flow    Applied in arrival order. The counters keep
                                the later estimate and time.
A held update of the flow that  Discarded and counted in ``HELD_DISCARDED`` if
the insert in progress evicts   it is decided after the insert has written the
                                slot's record, which then holds the new flow.
                                Applied if it is decided before that write,
                                which then replaces it, or if the insert is
                                abandoned (``DROP_FULL``).
Two new flows within 32 cycles  The first is inserted (if its rank and set
                                allow). The second is dropped in
                                ``DROP_BUSY``.
Epoch change with descriptors   A descriptor keyed before the partition's
in flight                       epoch marker counts in the old epoch and its
                                candidate is discarded at the top
                                (``CAND_STALE``). One keyed after it counts in
                                the new epoch.
Epoch end during an insert      The insert completes before the export
                                starts, and its flow is exported.
A shadow register (seed,        Read back at once. Takes effect at the next
profile, generator seed)        epoch change, in one step, for every
written in mid-epoch            descriptor keyed after the marker.
``CONTROL.ADMIT`` or            ``ADMIT`` applies to the descriptors that
``EPOCH_LENGTH`` written in     design specification section 2.7 gives. An
mid-epoch                       ``EPOCH_LENGTH`` below the current timer ends
                                the epoch in the next cycle.
A counter read while it         Returns its value in the core cycle in which
changes                         the request is served.
``STATUS`` read while the       Bit 4 gives the export port one cycle before
export stalls or the credits    the cycle that serves the read, the
change                          partition's bit 2 the credits in that cycle.
A write to a read-only or       Ignored and acknowledged.
unlisted address
A register access during a      Waits (core reset) or is discarded by the
reset                           bridge (register reset, section 4). An access
                                in the first cycle after either reset ends is
                                served.
Candidates arriving during the  Wait in the receivers. When full, the
export or heap initialisation   partitions drop new candidates for lack of
                                credit (``CAND_DROP_CREDIT``).
==============================  ==============================================

7. Changes at release 1.2
=========================

Release 1.2 adds ``STATUS`` bit 4 of the top (rule E5), bit 2 of the
partition's ``STATUS`` (rule P6) and the metal revision 0x01 in ``ID`` bits
7:0, which reads 0x5F520101 (design specification, sections 6 and 12). No
port, pin, timing view or other rule changes.

8. Changes at release 2.0
=========================

Release 2.0 is a new base layout. Its RTL contains the function that release
1.2 added by a metal revision, so rules E5 and P6 hold as stated. The block
is specified at two speed grades, with the core clock at 1 GHz or at
850 MHz (design specification, section 1.2), and the cycle behaviour at
every port is the same in both. At 1 GHz the core side of a register access
is shorter, so ``csr_ack`` rises no later than at 850 MHz. ``ID`` reads
0x5F520200, the identification 0x5F5202 with metal revision 0x00. No other
port, pin or rule changes.

9. Changes at release 2.2
=========================

Release 2.2 lays the top out again for the collector's fill order, as the
row "Candidates of several pipes waiting in one frame" states, so that a
pipe busy alone loses no candidate for credit. ``ID`` reads 0x5F520300, the
identification 0x5F5203 with metal revision 0x00. No port, pin, timing view
or other rule changes.
