.. ===========================================================================
.. specification.rst   Visby-SFR design specification
.. ===========================================================================

==================================
Visby-SFR design specification
==================================

1. Design
=========

Visby-SFR is the sampled flow reporter of a four-pipe 1.6 Tb/s switch. Each
ingress pipe feeds one partition, ``sfr_pipe``, which keeps a count-min sketch
of byte counts and offers flows to the shared top, ``sfr_top``. The top keeps
the 256 flows with the lowest rank seen in the current epoch and exports them
at the end of the epoch. The partition is hardened once and placed four times
(``u_pipe0`` to ``u_pipe3``). The design is implemented in ASAP7 with the
approved cell list and is closed at the slow corner (SS, 0.63 V, 100 C) in
two speed grades from one layout (section 1.2).

The planned size is given below. The first estimate was 26,000 cells for a
partition and 14,000 for the top's own logic, 118,000 in all. The first
full-size synthesis counted more, and the planned size below is corrected to
it (section 1.1). The top's count follows its synthesis, 24,413 cells for
the release 2.2 RTL. The counts are estimates until the layout is final, and
the README keeps the measured figures.

=================  ==========  ============  ==========================================
Level              Instances   Cells (each)  SRAM macros (each)
=================  ==========  ============  ==========================================
``sfr_pipe``       4           31,400        4 x ``fakeram_256x128``
``sfr_top`` logic  1           24,400        ``fakeram_256x128``, ``fakeram_256x64``,
                                             ``fakeram7_128x64``, ``fakeram7_256x32``
Total                          150,000       20
=================  ==========  ============  ==========================================

1.1 Number of sketch rows
-------------------------

The parameter ``ROWS`` of ``sfr_pipe`` sets the number of sketch rows. It may
be set from 3 to 5. Each row adds a hash unit, an update pipeline and one
256x128 SRAM. The first synthesis at the slow corner with the approved cells
gave the counts below (``make count-rows``).

======  ======  ===========  ===============  ================  =================
ROWS    Cells   Flip-flops   Cell area um2    Macro area um2    Total area um2
======  ======  ===========  ===============  ================  =================
3       25,777  6,170        3,843            4,213             8,056
4       31,351  7,266        4,645            5,618             10,263
5       37,451  8,362        5,498            7,022             12,520
======  ======  ===========  ===============  ================  =================

Cells and macros are added by area, the only measure that they share. The
planned partition, 5,100 um2 of cells and four macros of 5,617 um2, comes to
10,717 um2, and ``ROWS`` = 4 is nearest to it (4% under). ``ROWS`` is
therefore kept at 4, which also keeps the sixteen sketch SRAMs and twenty
macros in all that the requirements name. The cell count is then corrected
from 26,000 to 31,400. About 5,700 of the partition's cells and 7,600 of the
top's are inverters behind flip-flops, because the approved flip-flops with a
scan twin have an inverted output only and synthesis keeps every register's
polarity, so that the equivalence check can pair registers.

1.2 Speed grades
----------------

From release 2.0 one layout of each level is judged by sign-off at two core
clock periods, as listed below. The function and the cycle timing are the same in
both grades, and only the period and the throughput that follows from it
differ. The port budgets are kept in absolute time (section 10), because the
logic outside the ports does not get faster. Each grade has its own
functional constraints and sign-off configurations, and the layouts are
built with the 1 GHz constraints.

=========  ==========  ====================  ==============================  ==================================
Grade      Period      Throughput            Constraints                     Sign-off configurations
=========  ==========  ====================  ==============================  ==================================
1 GHz      1.000 ns    0.5 G/s a pipe,       ``LEVEL_func_1ghz.sdc``         ``sfr_pipe_1ghz``, ``sfr_top_1ghz``
                       2.0 G/s in all
850 MHz    1.176 ns    0.425 G/s a pipe,     ``LEVEL_func.sdc``              ``sfr_pipe``, ``sfr_top``
                       1.7 G/s in all
=========  ==========  ====================  ==============================  ==================================

Both grades share ``LEVEL_common_func.sdc``, which takes the period from the
grade's file, and scan shift runs at 100 MHz in both.

2. Partition function
=====================

2.1 Descriptor
--------------

A descriptor is accepted when ``desc_valid`` and ``desc_ready`` are both high
at a rising edge of ``clk``. The partition runs a two-cycle frame from reset.
``desc_ready`` is a register output and is high only in phase 0 of the frame,
so at most one descriptor is accepted every two cycles. The fields are listed
below.

=========  ====================================
Bits       Field
=========  ====================================
31:0       source IPv4 address
63:32      destination IPv4 address
79:64      source port
95:80      destination port
103:96     protocol
111:104    TCP flags
127:112    length in bytes
131:128    key profile
159:132    reserved, ignored
=========  ====================================

2.2 Pipeline
------------

The partition pipeline is listed below by cycle after acceptance. Cycle 0 is
the cycle in which ``desc_valid`` and ``desc_ready`` are both high, and the
input register loads at the edge that closes it. The pipeline never stalls.
Every stage moves on every cycle. The cycle timing is the same in both speed
grades.

=========  ======================  ==================================================
Cycle      Unit                    Work
=========  ======================  ==================================================
0          ``sfr_desc_in``         input register, frame phase
1          ``sfr_key_select``      profile lookup, flag match, masked key
2 to 7     ``sfr_hash`` (x ROWS)   lookup3 word hash with the row's seed, row address
8 (R)      ``sfr_sketch_row``      SRAM read of word ``hash[9:2]``, word-valid bit
9                                  read data registered, forward compare registered
10                                 word forwarding, lane select ``hash[1:0]``,
                                   saturating add of the length
11                                 SRAM write of the whole 128-bit word
11         ``sfr_row_min``         minimum of the updated lane values (the estimate)
12         ``sfr_admission``       generator step, estimate normalised
13                                 ``u`` normalised, reciprocal looked up
14                                 19 x 19 multiply
15                                 rank formed and compared with the threshold
16         ``sfr_cand_out``        candidate register, credit check
=========  ======================  ==================================================

The read is issued in phase 0 and the write in phase 1, three cycles later.
A candidate is on ``cand_valid`` in cycle 17. The key, length, parity, row-0
hash and estimate travel in registers that are loaded every second cycle.

2.3 Key select
--------------

The key profile (descriptor bits 131:128) selects one of 16 profile registers.
The flags of the descriptor are compared with the profile's flag mask and
value, and the result selects one of two field masks. The key is the
descriptor's bits 103:0 with the unselected fields cleared, and the profile
number above them, 108 bits in all.

=========  ======================================================
Key bits   Contents
=========  ======================================================
103:0      masked 5-tuple (descriptor bits 103:0, unselected fields zero)
107:104    key profile
=========  ======================================================

A profile register holds the fields below. The flag test passes when
``(flags & FLAG_MASK) == FLAG_VALUE``.

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
7:0        FLAG_MASK       flag bits that are tested
15:8       FLAG_VALUE      their required value
20:16      FIELDS_MATCH    fields kept when the flag test passes
25:21      FIELDS_OTHER    fields kept when it fails
31:26      reserved        read as zero
=========  ==============  ===============================================

Field mask bit 0 keeps the source address, bit 1 the destination address,
bit 2 the source port, bit 3 the destination port and bit 4 the protocol. The
reset value of every profile is ``0x03FF0000``, which keeps the whole 5-tuple.

2.4 Hash
--------

Each row hashes the key with Bob Jenkins' lookup3 ``hashword`` over four
32-bit words, with the row's seed as the initial value, as in the reference
document "Real-Time Feature Extraction for High Speed Networks" (section 5.1,
"Jenkins Hash with different seed values"). The words are ``k0 = key[31:0]``,
``k1 = key[63:32]``, ``k2 = key[95:64]`` and ``k3 = {20'b0, key[107:96]}``.
The three state words start at ``0xDEADBEEF + 16 + seed``. Words ``k0`` to
``k2`` are added to ``a``, ``b`` and ``c`` and mixed by ``mix``, then ``k3`` is
added to ``a`` and the state is mixed by ``final``. The hash is ``c``. The
rotations of ``mix`` are 4, 6, 8, 16, 19, 4 and those of ``final`` are 14, 11,
25, 16, 4, 14, 24, exactly as in lookup3.

The row address is ``hash[9:2]`` (the 128-bit word) and ``hash[1:0]`` selects
the 32-bit lane. The hash of row 0 is carried to the candidate.

2.5 Sketch row update
---------------------

Each row holds 1,024 saturating 32-bit byte counters, four to a 128-bit SRAM
word. The SRAM has no write mask, so every write carries the whole word. A
descriptor reads its word in cycle R and writes it back in cycle R+3. The next
descriptor can read the same word in cycle R+2, before that write is done. If
its word equals the word being written, its read data is replaced by the
written word. Forwarding is by word and never by lane, because a lane-only
forward would write a stale neighbouring lane back. The word compare is
registered in cycle R+1, so the only loop is sum register, forward select,
lane select, adder and sum register, within one cycle. No multicycle path is
used.

The lane value after the update is ``min(lane + length, 2^32 - 1)``.

Each row keeps a 256-bit word-valid array in flip-flops. A read of a word
whose valid bit is clear returns zero. A write sets the bit of its word if the
descriptor belongs to the row's current epoch. The array is cleared in one
cycle by the epoch change (section 2.6). A word is never forwarded across an
epoch change.

2.6 Epoch change in the partition
---------------------------------

The top sends a one-cycle ``epoch_start`` pulse to the four partitions in the
same cycle. The partition turns it into a marker that travels down the
pipeline in the empty slot between two descriptors, so that it never shares a
stage with one. If ``epoch_start`` is high at edge t, descriptors accepted up
to edge t+1 are old and those accepted from edge t+2 on are new. Each stage
switches to the new epoch when the marker passes it.

============================  ==================================================
Stage reached by the marker   Switch
============================  ==================================================
key select (cycle 1)          working key profiles loaded from the shadow
                              registers, descriptor epoch parity toggled
hash input (cycle 2)          working hash seeds loaded from the shadow registers
read stage (cycle 8)          word-valid arrays cleared, row epoch toggled,
                              ``EPOCH_CHANGES`` counted
admission (cycle 12)          generator reloaded if a new seed was written
============================  ==================================================

A descriptor therefore belongs to one epoch from key select on. It is keyed
with that epoch's profile, hashed with that epoch's seeds, counted in that
epoch's rows and carries that epoch's parity in its candidate. A descriptor
keyed before the marker also reaches the read stage before it, so it reads
and writes in the old epoch. Its write-back after the change does not set a
valid bit. A flow therefore keeps its row words and index set for a whole
epoch, and a profile is never used half written.

2.7 Admission
-------------

A 64-bit xorshift generator (``x ^= x << 13``, ``x ^= x >> 7``, ``x ^= x << 17``) steps once for
every descriptor in cycle 12, and the random value ``u`` is its state bits
63:40 after the step. The state is loaded from ``GEN_SEED`` at reset and at
the first epoch change after ``GEN_SEED_HI`` or ``GEN_SEED_LO`` is written. A
seed of zero is replaced by ``0x9E3779B97F4A7C15``.

The rank approximates ``u / estimate`` as a 24-bit floating-point value, a
6-bit exponent E above an 18-bit mantissa M, which orders correctly as an
unsigned number. It is formed as follows.

#. If the estimate is 0, the rank is ``0xFFFFFF``.
#. Else if ``u`` is 0, the rank is 0.
#. Otherwise let L be the position of the estimate's leading one and i the
   eight bits below it (zero filled). The reciprocal table gives
   ``T = floor(2^26 / (256 + i))``, a 19-bit value.
#. Let K be the position of ``u``'s leading one and U the 19 bits from that
   leading one down (zero filled).
#. The product ``P = U * T`` has its leading one at bit Q, which is 35 or 36.
#. ``E = Q + K - L - 3`` (from 1 to 56) and M is the 18 bits of P below its
   leading one.

All ones is the rank of an empty heap node and of an estimate of zero, and is
never a candidate. The descriptor is a candidate when admission is enabled
(``CONTROL.ADMIT``) and its rank is less than the threshold that the top sends
on ``thresh_rank``. A ``CONTROL`` write applies to every descriptor that has
not passed cycle 13 when the write's ``cfg_valid`` is high, and to none that
has. A candidate is sent when the partition holds a credit,
otherwise it is dropped and counted in ``CAND_DROP_CREDIT``. Descriptors are
never stalled by the candidate link.

2.8 Candidate
-------------

The candidate leaves on ``cand_valid`` and ``cand_data`` for one cycle and
costs one credit. The partition holds four credits after reset, and each
``cand_credit`` pulse returns one. The fields are listed below.

=========  =======================================
Bits       Field
=========  =======================================
107:0      key (section 2.3)
139:108    estimate
163:140    rank
195:164    row-0 hash
196        epoch parity of the descriptor
=========  =======================================

The four partitions are identical and have no pipe number input. A
returned credit can be spent two cycles after its pulse.

3. Top function
===============

3.1 Candidate path
------------------

Each partition has a receiver of four entries in the top, placed under the
partition. A receiver returns one ``cand_credit`` pulse for every entry that
it frees. The collector is a chain of registered stages in the south strip,
one under each partition, that carries a single candidate bus from west to
east. The bus offers one slot every two cycles. An offer starts at the east
end, travels west one stage per cycle and opens the slot at stage 0, from
where the slot travels east. Each slot has an owner pipe in rotation (0, 1,
2, 3).

As the offer passes each stage on its way west, the owner claims the slot if
its receiver holds more candidates than the pipe has claims on slots still on
their way. If the owner does not claim it, the pipes west of the owner may
claim it in the same way, nearest first (owner - 1 down to pipe 0). Pipes east
of the owner never claim it. A stage counts the candidate and the claim that
a slot passing it east in the same cycle settles.

As the slot passes each stage on its way east, from pipe 0 to pipe 3:

- A claimed slot is filled by its claimant if the claimant's receiver holds a
  candidate. If it holds none, because the pipe has used its candidates for
  earlier open slots, the claim lapses and the slot goes on open.
- An open slot, one that nobody claimed or whose claim has lapsed, is filled
  by the first pipe on its way whose receiver holds a candidate, claimed or
  not, whatever the owner.
- A receiver gives its oldest candidate to whichever slot it fills.

The fill order is therefore the owner, then the pipes west of it from the
nearest, by claims on the way west, and for a slot that nobody claimed, the
first pipe from pipe 0 eastward that holds a candidate. A slot passes a pipe
that holds a candidate empty only if another pipe has claimed it. An owner
that holds a candidate beyond its claims claims its own slot, so no busy pipe
gets less than a quarter of the slots. A pipe that is busy alone fills every
slot that passes it while its receiver holds a candidate, so with the
partition's candidate and credit timing (section 2.8) it loses no candidate
for credit at one descriptor every two cycles.

The flow engine has an input queue of six entries, and a slot is offered
only while the slots in flight and the queued candidates are fewer than six.
The collector adds the pipe number to the candidate.

3.2 Flow identity and index
---------------------------

The flow key is 110 bits, the pipe number (bits 109:108) above the candidate's
key. The index set and tag come from the row-0 hash folded with the pipe
number ``p``: ``set = hash[7:0] ^ {4{p}}`` and ``tag = hash[15:8] ^ {4{p}}``.
One 5-tuple seen on two pipes therefore gives two flows, even where the seeds
of the pipes are equal.

The residency index is two-way set associative. Each 32-bit word of the
256x32 SRAM holds way 0 in bits 15:0 and way 1 in bits 31:16, each a tag in
bits 7:0 and a record slot in bits 15:8. The 512 way-valid bits are kept in
flip-flops so that the index is cleared in one cycle. An overflow table of 48
entries in flip-flops, each a valid bit, set, tag and slot, holds the flows
whose set was full when they were inserted. With 256 flows over 256 sets
about 27 flows are expected to need it.

The record table (256x128) holds at each slot the flow key and its location:

=========  ==================================================
Bits       Field
=========  ==================================================
109:0      flow key
117:110    set
118        location is the overflow table
124:119    way (bit 119) or overflow entry (124:119)
127:125    zero
=========  ==================================================

The record counters (256x64) hold the last estimate in bits 31:0 and the
last-seen time in bits 63:32. A slot-held flag per slot (256 flip-flops) tells
which slots hold a live flow.

3.3 Flow engine
---------------

The flow engine takes candidates from its input queue in arrival order, one
frame of two cycles each, and discards (and counts in ``CAND_STALE``) a
candidate whose epoch parity differs from the top's. The index is read in
phase 0 of frame F, the confirm read and key compare follow in frame F+1, and
the held write or the insert decision is made in phase 0 of frame F+2. Each
further confirm costs one more frame. ``CAND_RECEIVED`` counts every
candidate taken and equals the sum of ``CAND_STALE``, ``HELD_UPDATES``,
``HELD_DISCARDED``, ``INSERTS`` and the three drop counters. For each candidate it
reads the index word of its set and searches the overflow table. Every valid
way and overflow entry with the candidate's set and tag is a possible match.
A match is confirmed by reading the record table at its slot and comparing
the full flow key. One match is confirmed per frame, way 0 first, then way 1,
then the overflow entries in order, and the engine stays with the candidate
until a match is confirmed or none is left.

A confirmed flow is held. Its estimate and the current epoch time are written
to the record counters at its slot (``HELD_UPDATES``). A held update of the
flow that the insert in progress evicts, confirmed against that flow's record
before the insert wrote the new one and decided after that write, is
discarded and counted in ``HELD_DISCARDED``, because its slot now holds the
new flow. Every other held update is applied, including updates of the new
flow itself and updates behind an insert that was abandoned.

A flow with no confirmed match is new. It is inserted only if all of the
following hold, otherwise it is dropped and counted by cause.

=============================================  ========================
Condition, checked in this order               Counter when it fails
=============================================  ========================
rank below the current root (the threshold)    ``DROP_RANK``
no insert in progress at its index read or     ``DROP_BUSY``
started since
a free way in its set or a free overflow       ``DROP_FULL``
entry, counting the way that the insert
evicts
=============================================  ========================

An insert is in progress for the 32 cycles from its decision, also when it is
abandoned for lack of a free location.

The rank is checked again at the top because the threshold used in the
partition can be up to three cycles old.

3.4 Insert
----------

An insert takes the slot of the root, which holds the largest rank. It runs
as follows, and no other insert is accepted for 32 cycles from its start.

#. In phase 0 of a frame the insert is decided. If the root's slot is held,
   the record table is read at the slot in phase 1 for the evicted flow's set
   and location.
#. In phase 0 of the next frame the new flow's location is chosen: a free way
   of its set, way 0 first (the evicted way counts as free when it is in the
   same set), else the lowest free overflow entry (the evicted entry counts as
   free), else the insert is abandoned and the flow is dropped in
   ``DROP_FULL`` with nothing changed.
#. In phase 1 the evicted location is cleared, the record table is written
   with the new key and location, the index word or overflow entry is
   written, the counters are written with the estimate and time, and the slot
   is marked held (``INSERTS``).
#. The heap replaces its root with the new rank and the slot, and sifts it
   down (section 3.5).

A candidate of the same flow that reads the index after the insert has
written it is held. One that read the index before is dropped in
``DROP_BUSY``. A slot that is not held names no index entry, so a record word
left from an earlier epoch is never used.

3.5 Heap and threshold
----------------------

The heap is a max-heap of 256 nodes of {rank, slot}. The root (node 1) is
kept in flip-flops only and is the threshold. Nodes 2i and 2i+1 share word
i-1 of the 128x64 SRAM, node 2i in bits 31:0 and node 2i+1 in bits 63:32,
each rank in bits 31:8 and slot in bits 7:0. Node 256 stands alone in word
127, whose upper half is unused.

An insert sifts down by the hole method. The root level takes two cycles
and each lower level a read, a compare and a write, so the root changes six
cycles after the insert decision and the sift-down ends within 28 cycles. The new node is compared with the
larger child of the hole (the left one on a tie, node 256 having no sibling),
and the child moves up when its rank is strictly greater. Each level costs one
read and one write of the SRAM. The root register is written once per insert,
with the larger of the new node and the root's larger child, so the threshold
never falls below the rank that it will settle at.

At every epoch start and after every core reset, all 128 words are written
with empty nodes of rank ``0xFFFFFF`` and slot ``n - 1`` for node n, which
takes 128 cycles. The root is set to rank ``0xFFFFFF`` and slot 0.
Candidates wait in the receivers meanwhile. Empty nodes are the largest, so
inserts fill empty slots first and the threshold stays all ones until 256
flows are held.

The root rank is registered once under each partition in the south strip and
again at the partition input, so the admission compare uses a new threshold
in the third cycle after the root changes, in all four partitions in the same
cycle.

At every epoch change, the initialisation starts in the cycle of the change
and slots are offered again when it ends.

3.6 Epoch and export
--------------------

An epoch timer counts core cycles from the epoch start. The epoch ends when
the count reaches or passes ``EPOCH_LENGTH``. The top then stops offering
slots (one cycle later). Once the slots already offered have arrived, the flow
engine has finished every queued candidate and any insert has made its writes,
the heap's sift-down included, it exports one 192-bit record for every held
slot, in slot order, on ``exp_valid``, ``exp_data`` and ``exp_ready``. The
rest of an insert's 32 cycles is not waited for, so ``STATUS`` bit 3 may still
be high while the export runs. Each held slot takes at least three cycles and
each free slot before the last held one takes one. The export ends with the
last held slot. An epoch with no held slot changes 11 cycles after the first
cycle in which the timer is at or above ``EPOCH_LENGTH`` if that cycle is
phase 0 of the flow engine's frame, and 10 cycles after it otherwise. The
records are listed below.

=========  ===========================================
Bits       Field
=========  ===========================================
109:0      flow key (pipe 109:108, profile 107:104,
           masked 5-tuple 103:0)
141:110    last estimate
173:142    last-seen time (epoch timer at the update)
181:174    slot
191:182    epoch number (``EPOCH_COUNT`` bits 9:0)
=========  ===========================================

If the last record transfers in cycle c, the epoch changes in cycle c+1: the
heap initialisation starts, the index valid bits, the overflow table and the
held flags are cleared, the epoch parity is toggled and the timer restarts.
``epoch_start`` is high at the four partitions in cycle c+3, in the same
cycle, on equal-latency paths. Slots are offered again once the heap is
initialised. The sketches and the timer therefore
cover the same window, and back-pressure never cuts an export short.
Descriptors that arrive during the export count in the old sketch. Their
candidates carry the old parity and are discarded at the top (``CAND_STALE``)
or dropped in the partition for lack of credit, and both are counted.

3.7 Register port
-----------------

The register port is a four-phase request and acknowledge interface on
``reg_clk``. The host holds ``csr_addr``, ``csr_write`` and ``csr_wdata``
stable from the rise of ``csr_req`` until ``csr_ack`` rises, and ``csr_rdata``
is valid while ``csr_ack`` is high. The host then lowers ``csr_req`` and the
bridge lowers ``csr_ack``. The bridge captures the request in ``reg_clk``
registers and passes it to the core by a two-flop synchronized request. The
core serves it, loads the read-data holding register (which is not reset and
changes only when the core serves a request) and raises its acknowledge,
which is synchronized back. The bridge accepts a new request only when the
synchronized acknowledge of the last one is low.

All configuration and status registers are in the core domain. The top
decodes partition addresses (0x1000 to 0x13FF, pipe in address bits 9:8,
offset in bits 7:0) and forwards them on each partition's ``cfg_*`` port. The
partition answers every ``cfg_valid`` with one ``cfg_rvalid`` pulse two
cycles later (read data for a read, zero for a write), and the top sends no
new request before that answer. A write takes effect at the edge after
``cfg_valid``. A shadow write whose ``cfg_valid`` is in the cycle before the
marker reaches the stage that copies the register (section 2.6) belongs to the
following epoch, like any later one.

``csr_ack`` rises four ``reg_clk`` cycles after ``csr_req`` for a top
register and five for a partition register when the core clock runs at
850 MHz. At 1 GHz the core side of the exchange is shorter, so the
acknowledge comes no later. The bridge's capture registers are not reset, so a write that the
core has taken completes after a register reset.

4. Memories
===========

Every SRAM is single-port, has a typical timing view only, and is instantiated
through a wrapper (``sfr_sram_*``). The kit ships ``fakeram7_128x64`` as an
empty stub, so the project provides its simulation model.

==========  ==================  ====================  ==========================================
Level       Memory              Macro                 Accesses per frame
==========  ==================  ====================  ==========================================
sfr_pipe    sketch row r        ``fakeram_256x128``   1 read (phase 0), 1 write (phase 1)
sfr_top     residency index     ``fakeram7_256x32``   1 read (phase 0), 1 write on an insert (phase 1)
sfr_top     record table        ``fakeram_256x128``   confirm read (phase 0), insert read and write
                                                      (phase 1), export reads
sfr_top     record counters     ``fakeram_256x64``    held write (phase 0), insert write (phase 1),
                                                      export reads
sfr_top     rank heap           ``fakeram7_128x64``   1 read and 1 write per sift level, init writes
==========  ==================  ====================  ==========================================

5. Clocks, resets and modes
===========================

The clocks are listed below. Clock names in the constraints equal the port
names.

===========  ===========  ===========================  ==========  ===========================
Clock        Port         Functional                   Shift       Domain
===========  ===========  ===========================  ==========  ===========================
core         ``clk``      1 GHz (1.000 ns) or          100 MHz     all but the register bridge
                          850 MHz (1.176 ns)
register     ``reg_clk``  100 MHz, asynchronous        100 MHz     register bridge
===========  ===========  ===========================  ==========  ===========================

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are held at 1, both clocks run at 100 MHz, and chains never
cross a clock domain, because no lockup latch is on the approved list.

Each domain has its own active-low reset, ``rst_n`` and ``reg_rst_n``. Each is
synchronized in the top by a plain two-flop synchronizer, so that both
assertion and release take effect on a clock edge, and every flip-flop of the
domain uses a synchronous reset from it. A reset pin must be held low for at
least four cycles of its clock. Handshake outputs are gated only by clocked
reset registers, so that they never change between clock edges.

The core reset reaches its registers in the cycles listed below, counted from
the first rising edge of ``clk`` at which ``rst_n`` is sampled low.

==========================================  ==========================================
Register                                    Reset from the start of cycle
==========================================  ==========================================
synchronizer output                         2
top core logic, ``exp_valid`` gate          3
partition ``rst_n`` pins (strip registers)  3
partition core logic, ``desc_ready`` gate   4
==========================================  ==========================================

The register reset reaches the bridge's ``reg_clk`` registers and the
``csr_ack`` gate from the start of ``reg_clk`` cycle 3, counted in the same
way.

A domain is in reset in every cycle in which its reset register is asserted,
and its handshake outputs are low in those cycles, so no port accepts a
transfer while the logic behind it is in reset. The partition's
``cand_valid`` and ``cfg_rvalid`` are the exception, and may still be high in
the partition's first reset cycle, when the top's receivers and register
block are already in reset. Work in flight when a domain
enters reset is discarded with the rest of its state.

A core reset alone returns every core register to its reset value, except
the register bridge's request synchronizer, acknowledge and read-data holding
register. It keeps ``desc_ready`` and ``exp_valid`` low, initialises the heap
(128 cycles) and leaves register requests unacknowledged until the core is
out of reset, when they are served. A request that the core acknowledged
before the reset is not served again, and its read data stays unchanged
until the register side has taken it. A request that the core took but had
not acknowledged is served again after the reset, so every register write
is idempotent. A register reset alone resets the
bridge only. A write that the core has already taken completes, the stale
acknowledge is discarded, and traffic continues.

6. Registers
============

Addresses are word addresses on ``csr_addr``. Reads of unlisted addresses
return zero and writes to them are ignored. Every access is acknowledged. The
top's registers are listed below.

==========  ==================  ====  ============  =========================================
Address     Name                Type  Reset         Contents
==========  ==================  ====  ============  =========================================
0x0000      ``ID``              RO    0x5F520300    bits 31:8 identification 0x5F5203,
                                                    bits 7:0 metal revision
0x0002      ``EPOCH_LENGTH``    RW    0x00100000    epoch length in cycles, written values
                                                    below 1,024 are stored as 1,024
0x0003      ``EPOCH_TIME``      RO    0             epoch timer
0x0004      ``STATUS``          RO    0             bit 0 epoch parity, bit 1 heap
                                                    initialising, bit 2 export active, bit 3
                                                    insert busy, bit 4 ``EXPORT_STALLED``,
                                                    bits 16:8 held flows
0x0005      ``EPOCH_COUNT``     RO    0             epoch changes
0x0010      ``CAND_RECEIVED``   RO    0             candidates taken by the flow engine
0x0011      ``CAND_STALE``      RO    0             candidates of the previous epoch
0x0012      ``HELD_UPDATES``    RO    0             held flows updated
0x0013      ``HELD_DISCARDED``  RO    0             late held updates of evicted flows
0x0014      ``INSERTS``         RO    0             new flows inserted
0x0015      ``DROP_RANK``       RO    0             new flows with rank not below the root
0x0016      ``DROP_BUSY``       RO    0             new flows met by an insert in progress
0x0017      ``DROP_FULL``       RO    0             new flows with no free way or entry
0x0018      ``OVERFLOW_USED``   RO    0             valid overflow entries
0x0019      ``EXPORTED``        RO    0             records exported
==========  ==================  ====  ============  =========================================

Counters are 32 bits wide, wrap, and are cleared only by the core reset.
Each counts one cycle after its event. In the partition's numbering (section
2.2), ``DESC_COUNT`` counts a descriptor in cycle 1, ``CAND_SENT`` and
``CAND_DROP_CREDIT`` count a candidate in cycle 17, and ``EPOCH_CHANGES``
counts the marker at the read stage (section 2.6). A read served in the next
cycle returns the new value. ``STATUS`` bit 2 is high from the
epoch end until the last record has transferred, and the record's epoch field
is ``EPOCH_COUNT`` during the export, so the records of the first epoch after
a core reset carry 0. ``STATUS`` bit 4 (``EXPORT_STALLED``)
is high when a record was offered at the export port and not taken
(``exp_valid`` high and ``exp_ready`` low) in the core cycle before the cycle
that serves the read. A register beside the export port samples it, because
the port lies about 400 um from the register block. The register has no
reset, and ``exp_valid`` is low in a core reset, so the bit reads zero after
the first core clock of a reset. ``ID`` bits 7:0 give the metal revision of
the silicon: 0x00 for releases 1.0 and 1.1, 0x01 from release 1.2
(section 12). The
partition registers appear at ``0x1000 + 0x100 * pipe + offset``, and the
offsets below are the partition's ``cfg_addr``.

==========  ====================  ====  ==============  =================================
Offset      Name                  Type  Reset           Contents
==========  ====================  ====  ==============  =================================
0x00        ``CONTROL``           RW    0               bit 0 ``ADMIT``, admission enable
0x01        ``STATUS``            RO    0               bit 0 epoch parity at key select,
                                                        bit 1 generator seed pending,
                                                        bit 2 ``NO_CREDIT``
0x02        ``GEN_SEED_LO``       RW    0               generator seed bits 31:0 (shadow)
0x03        ``GEN_SEED_HI``       RW    0               generator seed bits 63:32 (shadow)
0x08 + r    ``HASH_SEED[r]``      RW    r * 0x9E3779B9  seed of row r (shadow), r < ROWS
0x10 + p    ``KEY_PROFILE[p]``    RW    0x03FF0000      profile p (shadow, section 2.3)
0x20        ``DESC_COUNT``        RO    0               descriptors accepted
0x21        ``CAND_SENT``         RO    0               candidates sent
0x22        ``CAND_DROP_CREDIT``  RO    0               candidates dropped for lack of credit
0x23        ``EPOCH_CHANGES``     RO    0               epoch changes at the read stage
==========  ====================  ====  ==============  =================================

``STATUS`` bit 2 (``NO_CREDIT``) is high while the partition holds none of
its four candidate credits, sampled in the cycle that serves the read. A
candidate that arrives while it is high is dropped and counted in
``CAND_DROP_CREDIT``.

Shadow registers read back the last value written. They are copied to the
working registers at the epoch change (section 2.6). ``CONTROL`` acts at
once (section 2.7). Unused bits of ``CONTROL`` and ``KEY_PROFILE`` are not
stored and read as zero, and ``HASH_SEED[r]`` for r of ``ROWS`` or more reads
zero.

7. Ports
========

The partition ports are listed below with the edge of each pin.

===============================================  =====  ==============  ============
Port                                             Dir    Width           Edge
===============================================  =====  ==============  ============
``clk``, ``rst_n``                               in     1               south centre
``desc_valid``, ``desc_data``                    in     1, 160          north
``desc_ready``                                   out    1               north
``cand_valid``, ``cand_data``                    out    1, 197          south
``cand_credit``                                  in     1               south
``thresh_rank``, ``epoch_start``                 in     24, 1           south
``cfg_valid``, ``cfg_write``, ``cfg_addr``,      in     1, 1, 8, 32     south
``cfg_wdata``
``cfg_rvalid``, ``cfg_rdata``                    out    1, 32           south
``scan_en``, ``scan_in``                         in     1, 8            south
``scan_out``                                     out    8               south
===============================================  =====  ==============  ============

The top ports are listed below.

===============================================  =====  ==============  =======================
Port                                             Dir    Width           Edge
===============================================  =====  ==============  =======================
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``   in     1               southwest corner
``csr_req``, ``csr_write``, ``csr_addr``,        in     1, 1, 16, 32    west, south end
``csr_wdata``
``csr_ack``, ``csr_rdata``                       out    1, 32           west, south end
``descN_valid``, ``descN_data`` (N = 0 to 3)     in     1, 160          north, above pipe N
``descN_ready``                                  out    1               north, above pipe N
``exp_valid``, ``exp_data``                      out    1, 192          east
``exp_ready``                                    in     1               east
``scan_en``, ``test_mode``, ``scan_in``          in     1, 1, 9         south, west half
``scan_out``                                     out    9               south, west half
===============================================  =====  ==============  =======================

The scan chains are planned as eight core chains, each through the four
partitions in order and then the top's own core flip-flops, and chain 8 for
the register-clock flip-flops. The scan ports are declared in the RTL of both
levels and the chains are stitched in the layout, by location after the
first placement and again after the clock tree, leaf by leaf, so that
neighbours in a chain share their clock path. The RTL writes enabled
registers as plain enable registers, and synthesis infers the clock gates on
the kit's integrated clock gate cell, at most 32 register bits behind each.
The layout's scan step connects the test enable of every gate to
``test_mode`` at the top and to ``scan_en`` in the partitions, so that the
shift clock reaches every register.

8. Floorplan
============

8.1 Partition
-------------

The partition is a rectangle. Its four SRAMs stand full height between the
north and south logic bands and face two logic channels: row 0 at the west
edge in MY, row 1 in R0 facing it, rows 2 and 3 likewise, with row 3 flush
with the east edge. Each channel holds the hash and update logic of its two
rows. The descriptor pins lie along the north edge, split over the two
channels in bit order. The clock pin is at the centre of the south edge,
with the control, configuration and scan pins to its west and the candidate
bus to its east, facing the south strip of the top.

The outline is derived from the first full-size synthesis as listed below.

==================================================  ================
Figure                                              Value
==================================================  ================
Standard cells after synthesis                      4,645.1 um2
Growth from the scan swap (7,266 x 0.0729 um2)      529.7 um2
Growth in placement (repair and buffers)            2.4%
Taps and end caps                                   59.0 um2
Expected cell area after placement                  5,358.0 um2
Free area at 54% utilization                        9,922.2 um2
SRAM area (4 x 16.72 x 84.0 um)                     5,617.9 um2
Core area                                           15,540.1 um2
Core width (4 SRAMs, two channels of 36.5 um)       139.914 um
Core height (412 rows of 0.27 um)                   111.24 um
Die, with a margin of 1.08 um                       142.074 x 113.4 um
==================================================  ================

Utilization is the standard-cell area (taps and buffers included, fill and
decap excluded) over the core area less the macro area, measured after
placement with the scan flip-flops in. The sign-off figure
``utilisation_pct`` also counts the macros. The first placement measured
53.9% and 70.5% respectively. Release 2.0 keeps the outline. Synthesized at
1 GHz, the partition has 4,749.0 um2 of cells and placed at 55.8% and 71.7%
(run pipe-016), within the floorplan check's 54% +- 2.

8.2 Top
-------

The die is a rectangle of 661.554 x 154.71 um. The four partitions stand in a
row, pipe 0 at the west, all in R0, with plain channels of 10 um between
them. A north strip of 15 standard-cell rows (4.05 um) above them holds one
buffer for each descriptor port, directly above the partition pin that it
drives. A south strip of 130 rows (35.1 um) under them holds the credit
receivers, the collector stages, the threshold, epoch and reset registers of
each partition, and the register bridge at its west end beside the clock
and reset pins. A column of 60 um at the east edge holds the flow engine,
the heap, the export and the four top SRAMs, with the export pins on the
east edge.

8.3 Outlines at RTL freeze
--------------------------

The RTL is frozen at commit 4d9baa6. From then on an RTL change needs a
reason from a report, a review or a failing test. The outlines below are
fixed with it. Release 2.0 folds metal revision 1 into the RTL (commit
f4cb65d) and keeps both outlines at 1 GHz, where no path asked for a change
of the RTL. Release 2.1 changes three units of the top for function faults
found by simulation (``sfr_collector_stage``, ``sfr_flow_engine`` and
``sfr_reg_bridge``, commits 69ee684 to 50510fc) and keeps both outlines. The
partition's RTL is unchanged.

==============  ========================  ==============  ===================================
Level           Die (um)                  Die area (um2)  Basis
==============  ========================  ==============  ===================================
``sfr_pipe``    142.074 x 113.4           16,111          54% utilization at placement
                                                          (53.9% measured), section 8.1
``sfr_top``     661.554 x 154.71          102,349         four partitions with 10 um
                                                          channels, north and south strips,
                                                          east column, section 8.2
==============  ========================  ==============  ===================================

The clock tree and hold repair add about 8% to the partition's cell area
after placement, so the routed partition stands near 59% by the same
definition. The outline keeps the placement figure, as the definition above
states, and the routed figure is reported beside it.

8.4 Layers and power grid
-------------------------

Signals route on M1 to M6 in the partitions and M1 to M7 at the top. The
partition grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top grid adds M7, M8 and M9 straps over the whole die. M8 and M9
carry only power.

Static IR drop is analysed with feed points on the M9 straps under bumps of
each rail 50 um apart, with 3.0 mW per 256x128 macro, 2.0 mW per 256x64 and
1.5 mW per 128x64 or 256x32. The drops of the two levels add, so the budget
of 3% per rail is split as 1% to each partition and 2% to the top.

9. Clock distribution
=====================

The core clock enters at the southwest corner and must reach every register
within 600 ps of the pin, with at most 100 ps of skew over all four
partitions and the top. The budget is 300 ps from the pin to each partition
clock pin, 250 ps inside a partition and 50 ps of margin. The top trunk runs
on M7 and M6 with double width and spacing, from large LVT buffers, and ends
in a balanced H-tree to the four partition clock pins and the east column.
The partition trees are built with a latency target. At the top, each clock
gate that lies more than 20 um from the middle of its registers' bounding
box moves there before the trees are built, and the trees use SLVT buffers
of BUFx12f to BUFx24 only, so that a gated branch whose registers span much
of the strip starts from their middle and has no chain of small buffers.
Every group of top
sinks (the strip registers, the bridge's core side and the east column) gets
a latency target equal to the partition's measured insertion, because a
short top tree beside the partitions would alone exceed the skew cap. The
top counts a partition's registers at its clock pin's latency plus the mean
flip-flop latency that the partition's timing-view session writes beside
each view, plus 10 ps that flat timing finds on top of it at the slow
corner. Delay buffers of about 22 ps bring each branch and partition to the
target. The delay buffers are LVT, like the partitions' trees, so that the
balance made at the slow corner holds at the fast one. The last two buffers
in front of each partition take the sizes and threshold flavours that bring
the partition nearest both the mean of the top's registers and the mean of
its own strip's registers at both corners, since the partitions hold three
quarters of the registers and their offset against either mean is what the
port budgets of section 10 allow.

SRAM clock pins are on the register tree, at the latest level from which
their clock comes no more than 30 ps before the partition's earliest
flip-flop, or at the top no more than 40 ps before the mean of the top's
registers, which takes part of the SRAMs' 50 ps hold time off the data
paths. The lead is bounded by the skew cap, which counts the SRAMs, and not
by setup: the paths into and out of the SRAMs keep over 120 ps of setup
slack at the slow corner. In the partition an SRAM's clock comes from at
most four tree levels above its leaf and never from the clock port's net; at
the top from at most twelve levels up its branch. On the release 1.1 layout
the top's SRAMs stay one level up their branches and are clocked 3 to 9 ps
after the top registers' mean: the rule judges a level before the SRAM's
buffer moves, and the next level, whose long wire would load the branch,
was judged too early. Insertion delay, skew and each
partition's offset against its strip and the top are measured flat over
both levels, at the slow and fast corners, by the project's own scripts.

10. Timing budgets
==================

Every budget applies at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates early and late, 35 ps setup and 8 ps hold uncertainty, and 10%
derate on the SRAMs, which have a typical view only. Hold is also closed at
the fast corner (FF). Port delays count from the mean clock arrival at the
registers. The top's budgets are listed below.

===========================  ===========================================
Ports                        Budget
===========================  ===========================================
``descN_valid``, ``data``    530 ps input delay (0 ps minimum)
``descN_ready``              530 ps output delay
``exp_*``                    470 ps each way
``csr_*``                    5.0 ns each way on ``reg_clk``
``scan_in``, ``scan_out``    4.0 ns each way in ``shift``
===========================  ===========================================

The partition's budgets follow from the top's budgets and the top's wire
and buffer delays at the slow corner, as listed below. Each counts from the
partition's own mean clock arrival. The maximum delays allow 50 ps of offset
between that mean and the top's, the margin of the clock budget (section 9).
Each minimum delay is the top's own minimum delay to or from the port less
an offset term that section 10.1 derives.

===========================  ==========  ==========  ===========================================
Partition ports              Max (ps)    Min (ps)    Made up of
===========================  ==========  ==========  ===========================================
``desc_valid``, ``data``     640         -35         530 top budget, 9 port driver, 42 north
                                                     strip buffer, 4 wire, 50 offset. The
                                                     minimum is 15 (fast buffer) less a
                                                     50 offset term.
``desc_ready``               640         -10         530 top budget, 60 for the strip buffer
                                                     into the 4 fF port, 50 offset. The
                                                     minimum is 15 less a 25 offset term.
``rst_n``, ``cand_credit``,  250         0           71 strip register clock to output, 75 for
``thresh_rank``,                                     up to 100 um of strip wire with one
``epoch_start``, ``cfg_*``                           repeater, 50 offset. The minimum is 25
inputs                                               (fast clock to output) less a 25 offset
                                                     term.
``cand_valid``, ``data``     250         -30         75 wire, 31 receiver setup, 50 offset.
                                                     The minimum is 0 less a 30 offset term.
``cfg_rvalid``, ``rdata``    250         -35         as ``cand_*``; 0 less a 35 offset term
``scan_in``, ``scan_out``    700         0, -25      a hop between partitions needs at least
in ``func``                                          1176 - 35 + 115 (150 um of strip wire)
                                                     + 2 x 50 = 1356 over both ends at
                                                     850 MHz and 1180 at 1 GHz; the
                                                     minimums are 25 less 25, 0 less 25
``scan_in``, ``scan_out``    4350        -25         4000 tester budget, 9 driver, 230 for up
in ``shift``                                         to 300 um from the west-half pins, 50
                                                     offset; the minimums 0 less 25
===========================  ==========  ==========  ===========================================

10.1 Offset terms of the minimum delays
---------------------------------------

A minimum delay allows for the partition's registers to clock later than
the top's (inputs) or earlier (outputs), and for the hold that flat timing
charges beyond the partition's own timing: flat timing derates the top's
part of both clock paths, and a port budget's reference pin gets no credit
for the clock path that it shares with the capturing register. Release 1.0
took 50 ps for every port, the margin of the clock budget. The offset terms
now come from flat timing of the release 1.0 layouts (runs pipe-013 and
top-012), at SS and FF in both modes:

- The partitions' mean clock arrival lay 0.7 to 23.7 ps before that of
  their strip registers and of the top's registers: no partition clocked
  later than its strip or the top (the inputs' case), and the top's
  registers clocked up to 23.7 ps later than a partition (the outputs'
  case). The top now balances each partition against its registers by the
  partition's mean (section 9), and the project's clock-offset check fails a
  layout in which a partition's mean lies more than 12 ps from its strip's
  or the top's in either direction.
- The worst hold slack of the paths through each port group, flat, at FF
  with the 1.0 budgets, is listed below.

An offset term falls from 50 ps by at most the flat hold slack of its ports
on the release 1.0 layouts, plus what the 12 ps bound returns against the
offset measured there (11.7 ps for outputs) or less what it may take (12.7
ps for inputs), less the partition's 10 ps hold margin, in steps of 5 ps. No
term falls below 25 ps, so that each keeps the 12 ps bound and about 13 ps
for the derates of the top's clock path.

=============================  =================  ===========  ===========
Ports                          Flat hold at FF,   Offset term  Offset term
                               release 1.0 (ps)   1.0 (ps)     1.1 (ps)
=============================  =================  ===========  ===========
``desc_valid``, ``data``       26.5               50           50
``desc_ready``                 126.2              50           25
strip inputs                   74.0               50           25
``cand_valid``, ``data``       20.4               50           30
``cfg_rvalid``, ``rdata``      15.9               50           35
``scan_in`` in ``shift``       63.0               50           25
``scan_out``                   40.8               50           25
=============================  =================  ===========  ===========

The descriptor inputs keep their 50 ps: the top counts its 0 ps minimum
from a reference register whose clock path flat timing derates early by 5%
against the capturing register's late path, with no credit for the shared
trunk, which costs about 35 ps at FF over 350 ps of insertion, and the
release 1.0 layouts left 26.5 ps. The top's own hold margin is the
partition's 10 ps: with the partitions balanced, the top's mean clock
arrival, which its port budgets count from, lies within 8 ps of the mean
over every register, which flat timing counts them from, and the project's
clock-offset check fails a layout in which it does not.

Release 2.0 measured the offsets again on its 1 GHz layouts (runs pipe-016
and top-015), flat at SS and FF at both grades and in shift. A partition's
mean clock arrival lay within 3.9 ps of its strip's for inputs and 9.8 ps
for outputs, and the top's reference within 5.1 ps, inside the check's 12
and 8 ps. Release 2.2's top (run top-022) gives 3.0 ps for inputs, 7.9 ps
for outputs and 4.0 ps for the top's reference. The flat hold slack of each port group at FF at 1 GHz, and the
term that the rule above gives from it, are listed below.

=============================  =================  ===========  ===========  ===========
Ports                          Flat hold at FF,   Offset term  Rule on the  Offset term
                               1 GHz, 2.0 (ps)    1.1 (ps)     2.0 layout   2.0 (ps)
=============================  =================  ===========  ===========  ===========
``desc_valid``, ``data``       32.4               50           40           50
``desc_ready``                 84.7               25           25           25
strip inputs                   51.4               25           25           25
``cand_valid``, ``data``       28.5               30           25           30
``cfg_rvalid``, ``rdata``      35.1               35           25           35
``scan_in`` in ``shift``       49.3               25           25           25
``scan_out``                   16.1               25           25           25
=============================  =================  ===========  ===========  ===========

A layout with the lower terms of the rule gained 1.9 ps of setup at the
partition's descriptor inputs, its worst path at 1 GHz, and lost 3.6 ps of
the partition's hold. The top placed differently against the new partition
views, one gated branch of its tree came out 50 ps later than the rest, and
the tree's insertion rose to 666.5 ps, over the 600 ps cap. Release 2.0
therefore keeps the terms of release 1.1, which the offsets measured at 1 GHz
support.

The negative minimum delays allow for the offset between a partition's
registers and the top's strip registers (design review S4). The sketch row
loop is closed in one cycle without an exception, and a new threshold
reaches all four partitions within three cycles. No multicycle path is
used. The register-port crossing and the reset inputs are bounded by
maximum delays and listed as crossings.

11. Approved cell list
======================

The set-up script (``make kit``) derives the approved list from the
installed ASAP7 libraries at every build and only removes cells. It removes
cells below unit drive (names with ``xp``), AND-OR and OR-AND gates of more
than six inputs (inverting forms included, inputs counted from the Liberty
pins), latches other than the integrated clock gates, and every SLVT
sequential cell. It also leaves out the ``_SRAM`` flavour, which is not a
logic flavour, and the multi-bit flip-flops that have no layout. Of the
installed cells, 339 are approved (122 LVT, 122 RVT, 95 SLVT). Filler, tap
and decap cells are exempt. Synthesis, placement, tree building and repair
use the list as their don't-use list, and a project script checks every
checkpoint and the final netlists against it. SLVT cells are held to 25% of
instances. Hold is fixed with unit-drive buffers, because no delay cell
below unit drive is on the list.

12. Metal revisions
===================

A functional change after tape-out is made on the spare cells of the
released layouts, so that only metal and via masks change (ECO guide,
section 3). The RTL, model and testbench stay frozen, and each revision's
changes to them are kept as patches that make applies to a copy of the
sources. ``ID`` bits 7:0 give the revision. The revisions are listed below.

========  =======  ====================================================================
Revision  Release  Change
========  =======  ====================================================================
0x00      1.0      first silicon
0x00      1.1      hold-buffer recovery, a new layout with the same function
0x01      1.2      ``STATUS`` bit 4 ``EXPORT_STALLED`` of the top, partition
                   ``STATUS`` bit 2 ``NO_CREDIT``, metal revision in ``ID``
                   (patches ``eco/rev01``)
0x00      2.0      new base layout at 1 GHz and 850 MHz, revision 1 in the RTL,
                   ``ID`` 0x5F520200
0x00      2.1      new top layout for three function faults (collector fill
                   order, held-update discard, register bridge across a core
                   reset), partition layout of 2.0, ``ID`` 0x5F520200 as in 2.0
0x00      2.2      new top layout for the collector fill order of a pipe busy
                   alone, partition layout of 2.0, ``ID`` 0x5F520300
========  =======  ====================================================================

Release 1.2 rewires 7 spare cells of the partition and 20 of the top on the
release 1.1 layouts. The stall sample takes a spare flip-flop of the east
column, and ``exp_ready`` reaches it through eight inversions of spare
inverters and NOR gates, because the direct path missed hold by 39 ps at
the fast corner. Every cell, filler, tap, pin and the clock tree of both
levels stay where release 1.1 placed them.


Release 2.0 is a new base. The patches of revision 1 are applied to the
RTL, model and testbench, the identification becomes 0x5F5202 and the metal
revision starts again at 0x00. ``eco/rev01`` stays as the record of release
1.2, and ``make eco-fold ECO=rev01`` proves the 2.0 sources equal to release
1.2's patched RTL with the ``ID`` set aside, at the 2.0 sources (commit
73541ed). Releases 2.1 and 2.2 change the top's RTL directly and lay the top
out again, because the faults lie in the top alone. Release 2.1 kept the
identification of 2.0, so software cannot tell the two apart by ``ID``.
Release 2.2 is a new base layout of the top, so its identification is
0x5F5203 and its metal revision 0x00. A later revision uses the spare cells
of the 2.2 layouts in the same way, 364 at each level.
