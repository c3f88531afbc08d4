Pegmatite-RoE analyzer specification
====================================

The ``roe_analyzer`` block takes IEEE 1914.3 structure-aware packets from one
100GbE MAC, puts the packets of each of eight flows back in sequence order, and
plays them out as CPRI option-7 basic frames and hyperframes for eight links.
Each frame is released by its presentation time against the recovered time of
day. On the way the block counts lost, late and duplicate packets, histograms
presentation-time error and measures the power of 64 carriers. It is closed
flat in ASAP7 at 1.0 GHz and placed four times in the chip, once per port.

This document is the specification that the RTL, the reference model and the
testbench follow. What is seen at the ports and registers is given in
*Pegmatite-RoE interface*.

Rates
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - basic frame
     - 16 words of 128 bits: one control word and 15 IQ words
     - 2,048 bits, 260.42 ns
   * - egress
     - 8 links x 2,048 bits x 3.84 MHz = 256 bits x 245.76 MHz
     - 62.91 Gb/s, one word in every ``cpri_clk`` cycle
   * - basic frame in ``cpri_clk`` cycles
     - 245.76 / 3.84
     - 64 cycles, 8 words a link
   * - hyperframe
     - 256 basic frames
     - 16,384 ``cpri_clk`` cycles, 66.67 us
   * - IQ sample
     - 15-bit I and 15-bit Q
     - 30 bits, 64 samples in the 1,920 IQ bits of a basic frame
   * - rebuilt IQ
     - 8 links x 64 samples x 3.84 MHz
     - 1.966 Gsample/s
   * - data packet
     - one basic frame of IQ (240 bytes) of one link
     - 3.84 M packets/s a flow, 30.72 M/s in all
   * - ingress bus
     - 512 bits x 322.27 MHz
     - 165 Gb/s, a data packet is 5 beats
   * - power lane capacity
     - ``POWER_LANES`` x 1 sample a core cycle
     - 3 to 8 Gsample/s, above 1.966

Flow n is link n (n = 0 to 7).

Packet formats
--------------

Frames arrive without the frame check sequence. Byte 0 is the first byte on the
wire. Byte i of a frame is carried on beat i / 64 of the AXI4-Stream bus, in
``mac_tdata[8*(i%64)+7 : 8*(i%64)]``. Multi-byte header fields are big-endian.

.. list-table:: Header of every RoE packet
   :header-rows: 1

   * - bytes
     - field
     - value or check
   * - 0 to 5
     - destination address
     - not checked
   * - 6 to 11
     - source address
     - not checked
   * - 12 to 13
     - EtherType
     - 0xFC3D, the RoE EtherType of IEEE 1914.3, clause 4
   * - 14
     - subType
     - ``DATA_SUBTYPE`` for a data packet, ``CONTROL_SUBTYPE`` for a
       control-word packet (registers, defaults 0x10 and 0x11 chosen by this
       project within the experimental range of IEEE 1914.3, clause 4.4)
   * - 15
     - flowID
     - looked up in the flow table, which gives the flow n
   * - 16 to 17
     - length
     - bytes after byte 21: 244 for a data packet, 4 + 16 x N for a
       control-word packet with N = 1 to 16 control words
   * - 18 to 21
     - orderingInfo
     - sequence number (IEEE 1914.3 seqNum, 32 bits); the window uses its low
       16 bits
   * - 22 to 25
     - presentation time
     - low 32 bits of the time of day in ns at which the frame is due; this
       field is the project's extension of the RoE header and is present in
       both packet kinds (ignored in control-word packets)

A data packet is 266 bytes (5 beats). Its payload, bytes 26 to 265, holds IQ
words 1 to 15 of one basic frame of link n. Payload byte p (frame byte 26 + p)
holds bits 8p+7 to 8p of the IQ bit stream, in which IQ word w (1 to 15)
occupies bits 128(w-1)+127 to 128(w-1). IQ sample s (0 to 63) occupies stream
bits 30s+29 to 30s, with I in its low 15 bits and Q in its high 15 bits, both
two's complement.

A control-word packet carries N control words of link n for consecutive basic
frames. The low 8 bits of its sequence number give the basic-frame number b
(0 to 255 within the hyperframe) of the first word. Control word j is frame
bytes 26 + 16j to 41 + 16j, with byte 26 + 16j in bits 7 to 0, and belongs to
basic frame (b + j) mod 256.

A packet is dropped, and counted under its cause, when any of these holds:
the EtherType is not 0xFC3D, the subType is neither programmed value, no
enabled flow-table entry matches flowID, the length field disagrees with the
subType or with the number of bytes received, or ``mac_tuser`` is set on its
last beat (error). Frames longer than 16 beats are cut at 16 beats and dropped
as errors.

Time
----

``tod_value[63:0]`` is the recovered time of day as a count of nanoseconds,
valid in every ``cpri_clk`` cycle. ``tod_sync`` is high for one cycle, the
first cycle of a hyperframe. Basic frame k of the hyperframe starts 64k cycles
after it. The time of a basic-frame start, S, is ``tod_value`` in that cycle.
Presentation times and all times inside the core use the low 32 bits of the
time of day, and are compared as 32-bit differences taken modulo 2^32 and read
as signed.

At each basic-frame start the timebase holds the time S, the basic-frame
number b (0 to 255) and the hyperframe count h (modulo 16) in a register for
64 cycles and toggles a flag. The flag is brought into the core by
``sync_cell``; on its change the core takes the held values (the period
event) and counts core cycles from S, so the core's time ``now`` is S plus the
core cycles since the event, in ns.

A step of the time of day is either a ``tod_sync`` in a cycle other than the
first of a hyperframe as counted from the previous ``tod_sync``, or a
basic-frame start whose S differs from the previous S by less than 259 ns or
more than 262 ns. A step unlocks every flow. A ``tod_sync`` always restarts the
basic-frame count, so a moved ``tod_sync`` starts a new period at once.

The window and the accept pipeline
----------------------------------

Each flow has a base sequence number (16 bits), a locked bit, a late-head bit,
a count of consecutive rejected packets, and 16 slots. Slot i holds the packet
with sequence number s where s mod 16 = i. A slot is empty, pending (being
written), valid or draining (being read by playout), and holds the low 16 bits
of the presentation time of its packet. The payload of slot i of flow n is at
``(n, i)`` in the payload store.

All changes go through one two-stage pipeline in the order in which they enter
it. Stage 1 reads the flow's entry, computes differences and compares the
head's presentation time with the period bounds; stage 2 compares the
differences, decodes the slot and writes the entry. Stage 2 forwards its
write to stage 1 for the same flow, the presentation time of a slot that it
takes included. ADVANCE and RELEASE have priority at the entry over the
parser's operations, and the parser waits. ``TOLERANCE`` is a register (ns,
default 16). For an operation with sequence number s, d = s - base, taken
modulo 2^16 and read as signed.

Every presentation time belongs to exactly one period. The period [A, B)
holds the presentation times pt with A - ``TOLERANCE`` <= pt < B - ``TOLERANCE``,
that is, its bounds moved ``TOLERANCE`` earlier. A frame is released at the
end of the period that holds its presentation time, whatever the base was
when its packet arrived, and LOCK aligns the base to that period.

ACCEPT (flow, s, pt), from the parser at a data packet's header.
  If the flow is not locked it is locked first (LOCK). Then: d > 15 is out of
  window; a pending or valid slot is a duplicate; a draining slot returns
  RETRY and the parser sends the ACCEPT again later; an empty slot becomes
  pending with pt, and the result is ACCEPTED with the slot. d < 0 returns
  LATE but is not counted as a late packet, because ADVANCE has already
  counted that sequence number (released, late or lost), or it precedes the
  lock. A late or out-of-window packet increments the flow's run of rejects;
  an accepted one clears it. After 16 rejects in a row the flow is unlocked.

LOCK (part of ACCEPT for an unlocked flow).
  With S the start time of the current period (the last period event), let
  x = pt - S + ``TOLERANCE`` and P = 260.42 ns. If x < 0 the packet is late
  and the flow stays unlocked. If x >= 16P it is out of window and the flow
  stays unlocked. Otherwise q = the number of k in 1 to 15 with x >= T_k,
  base = s - q, every slot that is pending or valid becomes empty, the flow is
  locked, and the ACCEPT proceeds with d = q. The thresholds T_k are k P
  rounded up to whole ns (261, 521, 782, 1042, 1303, 1563, 1823, 2084, 2344,
  2605, 2865, 3125, 3386, 3646 and 3907 ns), and 16P is taken as 4167 ns.

  The time of day counts whole ns, so the start of the period k periods
  after S lies T_k - 1 or T_k after S. LOCK therefore never places a packet
  in a later period than the one that holds its presentation time. It
  places a packet one period early only when pt + ``TOLERANCE`` falls
  exactly on a period start, and the head's STAY then holds the base for
  that period, whether the packet is still pending or valid. The empty
  slots below such a packet are counted lost one period early, and a packet
  that arrives for one of them after that is LATE. The base that LOCK sets
  does not depend on the side of a period event on which the ACCEPT falls.

  LOCK also marks the flow fresh. Every period event clears the mark. An
  ADVANCE of a fresh flow changes nothing and returns UNLOCKED, because a
  LOCK after a period event and before that flow's ADVANCE of the same event
  has already aligned the base to the next event. The differences are taken
  when an operation enters the pipeline. Stage 2 holds a bit that says no
  period event has come since then; a period event clears it, and LOCK marks
  the flow fresh only while the bit is set, so a LOCK whose differences were
  taken in the previous period is aligned correctly. A period event takes
  effect at the start of its cycle, together with the new S. LOCK's own late
  result (x < 0) is counted as a late packet. No LOCK is made before the
  first period event after a core reset or a cpri reset (the result is LATE
  and nothing is counted), because S is not known.

  An ACCEPT whose differences were taken before a step of the time of day,
  and that finds its flow unlocked in stage 2 with or after the step's
  period event, makes no LOCK. It returns RETRY, nothing is counted, the run
  of rejects is unchanged, and the parser sends the ACCEPT again against the
  new S. A LOCK from the old S would count on the ADVANCE of the step's
  period event, which playout does not issue, and the base would stay one
  period low.

COMMIT (flow, s), from the parser after the last beat of an accepted packet is written.
  A pending slot whose sequence number is still in the window (0 <= d <= 15)
  becomes valid. A COMMIT below the window counts nothing, because ADVANCE has
  already counted that packet.

CANCEL (flow, s), from the parser for an accepted packet found bad after its header (error flag, short packet, a packet cut by a reset of the mac domain).
  A pending slot with 0 <= d <= 15 becomes empty. Nothing is counted by the
  window; the parser counts the error.

ADVANCE (flow, [A, B)), from playout once a period, where [A, B) is the period
that has just ended: A and B are the start times of the previous and of the
current period. For an unlocked flow nothing changes and the result is
UNLOCKED. Otherwise the head slot (base mod 16) is tested:

  * valid and pt >= B - ``TOLERANCE``: stays; the result is STAY and playout
    sends filler;
  * valid and pt < A - ``TOLERANCE``: counted late and emptied; result LATE;
  * valid otherwise: becomes draining; result RELEASED with the slot;
  * pending and pt >= B - ``TOLERANCE``: stays; the result is STAY;
  * pending otherwise: counted late and emptied; result LATE;
  * empty: counted lost; result LOST;
  * draining: cannot happen, because playout releases a slot before the next
    ADVANCE of its flow; the result is LOST, nothing is counted lost, and a
    protocol error is counted.

  Times are compared modulo 2^16, which equals the 32-bit rule while the
  presentation time lies within 32,767 ns of the bound. A head that is both
  after the period and before it (possible only with a very large step)
  stays.

  A valid head that is counted late sets the flow's late-head bit. If the bit was
  already set, the flow is also unlocked, because two heads in a row from
  earlier periods show that the base has fallen behind the sender, and the
  next ACCEPT locks the flow again. A head that stays or is released
  clears the bit.

  Except for STAY, the base then increments.

RELEASE (flow, slot), from playout after the last beat of a released frame has been read.
  The draining slot becomes empty.

A flow is unlocked by a reset of the core domain, by the core-side copy of the
``cpri_clk`` domain reset, by a step of the time of day, by 16 rejected
packets in a row and by two late valid heads in a row. Unlocking clears the
locked bit and the late-head bit only, and LOCK clears the late-head bit as
well. LOCK empties the pending and valid slots; draining slots are left to
their RELEASE.

A frame whose presentation time lies in [A - ``TOLERANCE``, B - ``TOLERANCE``)
is released at the period event B, and its east output lands D ``cpri_clk``
cycles plus its link slot after B. A presentation time up to ``TOLERANCE``
before a period start therefore counts to that period, and no frame leaves
the east edge before its presentation time.

Playout
-------

At each period event with bounds [A, B), basic-frame number b and hyperframe
count h, playout serves links 0 to 7 in order. For each link it issues ADVANCE,
reads the control word of (link, b), and on RELEASED reads the slot's beats 0
to 7 from the payload store, merges the control word into the low half of beat
0 and writes the 8 words to the egress FIFO, then issues RELEASE. Any other
result writes a filler frame: the control word and zero IQ. The first word of
link 0 is marked in the FIFO's sideband as the period's first word with b mod
16. The first period event after a reset, or after a step, has no previous
period and plays filler on every link without ADVANCE.

Playout overlaps links: it issues the next link's ADVANCE while the current
link streams. Its release decision comes at most 7 core cycles before the
link's first egress write. Beats are written at the rate at which the power
lanes take IQ (30 x ``POWER_LANES`` bits a cycle), so a link takes
64 / ``POWER_LANES`` cycles plus at most 11 cycles of overhead, and every link
finishes within 32 core cycles for every lane count from 3 to 8. A period's 64
words take at most 171 of its 260 cycles.

A period event that comes while playout is still writing the previous period
ends that period: the link being read is finished with RELEASE and not
written further, and the links not yet served are not advanced (they are
tested at the next event).

A cpri reset clears the egress FIFO's write side, and it ends the period that
playout is writing in the same way. While the core sees that reset, playout
starts no period and drops a period event taken in the reset's first cycle,
so no word of a period from before the reset is written after it.

Control words are held in a ring of 64 entries for each link, at index b mod
64, each with a valid bit and the tag b / 64. The parser writes a control-word
packet's words as they arrive, and each write clears its entry's valid bit.
Only when the packet ends good does the parser commit it, which sets the
valid bit and tag of its N entries at once. A bad control-word packet
therefore leaves the entries it reached invalid. Playout uses an entry whose
valid bit is set and whose tag equals b / 64, and clears its valid bit; else
it uses an all-zero control word and counts a control-word miss for the link.
A parser write and a playout read of one entry are served in the order they
reach the bank, playout first in the same cycle.

Egress
------

The egress FIFO holds 64 words with a sideband that marks the first word of
each period with b mod 16. ``egress_port`` counts ``cpri_clk`` cycles from each
basic-frame start (cycle 0). At cycle D of each period it looks for the
period's first word among the words in the FIFO, and takes the newest word
marked with the period's b mod 16:

* found: words older than it are discarded at once, and the 64 words from it
  are sent in cycles D to D + 63 with ``cpri_valid``; the first carries
  ``cpri_bf_strobe``, and in basic frame 0 also ``cpri_hf_strobe``;
* not found: every word in the FIFO at that cycle is discarded, the period is
  sent as 64 zero words with the strobes, and a missed period is counted.

So a missed period start costs at most one period of output, and the FIFO
never stays full.

A period that a moved ``tod_sync`` ends within 6 cycles of its start gets no
seek and no ``cpri_bf_strobe``. Its cycles carry zero words with
``cpri_valid``, after the last word of the period before it. Its marked word
stays in the FIFO until a later seek discards it, and the next period, which
restarts at b = 0, carries the same mark when the cut period had
b mod 16 = 0. Because the seek takes the newest marked word, that period is
found by its own word, and the older one is discarded with the words before
it.

The read side of the egress FIFO leaves reset open and waiting at the next
period's first word, as at the end of a period that was found and read whole.
The east port goes on reading through a core reset, and reads before the first
seek stop at that word, so the first period that the core writes after a reset
is found by its seek if its first word has arrived, whatever its b mod 16. A
period is counted in ``EGRESS_MISSED`` only when its first word has not arrived
at cycle D, after a reset as at any other time. (Release 1.0 left reset closed
on tag 0 and counted a first period with b mod 16 = 0 although its first word
had arrived. Release 1.1 corrects this by an ECO.) The count clears with the
read side's reset, so with a core or a cpri reset, and a period missed while
that reset is asserted is not counted. (Releases 1.0 and 1.1 cleared it with
the cpri reset alone. Release 1.2 corrects this by an ECO.) ``cpri_valid`` is
high in every cycle from the first period start after the ``cpri_clk`` domain
leaves reset and a ``tod_sync`` has been seen.

D is the sum, each at its worst case, of the period event's transfer into the
core, link 0's ADVANCE round trip and release decision, the 7-cycle playout
and the write pointer's synchronizer. The east output of link n's frame of the
period that starts at B therefore begins a constant number of ``cpri_clk``
cycles after B: D + 8n + the output register's cycle. The value of D and the
latency for each link slot are given in the table under *Latency*.

Power lanes and bins
--------------------

A carrier is one of the 8 antenna-carrier containers of a link (8 consecutive
samples of the basic frame, container c = s / 8), so carrier = link x 8 +
container. The power lanes compute I^2 + Q^2 for every sample that playout
writes, filler frames included, and add the 8 samples of each container. A
power bin is the sum over one hyperframe of one carrier, kept for the last 16
hyperframes at bin index h. The first update of a bin in a hyperframe (basic
frame 0) overwrites it. Bins are 64 bits. Bank = carrier mod 4, address =
(carrier / 4) x 16 + h.

Timing checker
--------------

At each ACCEPT of a data packet the core computes the lead e = pt - now in ns.
Bin 0 counts e < 0; bin 31 counts e >= 30 x 2^``HIST_SHIFT``; otherwise the bin
is floor(e / 2^``HIST_SHIFT``) + 1. ``HIST_SHIFT`` is a register (0 to 15,
default 6, 64 ns bins). The 32 counters are 32 bits and wrap. The lead is
counted once for each data packet whose header passes, whatever the window
answers, and not again when RETRY makes the parser send its ACCEPT again.
Before the first period event after a core reset, ``now`` is not the time of
day, so the bin of an ACCEPT then is free.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain contents
   * - ``core_clk``
     - 1.0 GHz
     - parser, reorder manager, stores, playout, timing checker, power lanes
   * - ``fab_clk``
     - 250 MHz, synchronous 1:4 with ``core_clk``, rising edges aligned
     - AHB-Lite slave and registers
   * - ``mac_clk``
     - 322.27 MHz, asynchronous
     - west capture, ingress FIFO write
   * - ``cpri_clk``
     - 245.76 MHz, asynchronous
     - time of day, egress FIFO read, east bus
   * - ``scan_clk``
     - 100 MHz
     - every register in ``shift``

Each reset input is asynchronous on assertion. ``reset_sync`` releases it
synchronously in its domain, and two ordinary flip-flops on the same clock
follow it, so the logic of the domain, which resets synchronously, sees both
edges of its reset timed. In ``shift`` the reset synchronizers are bypassed
inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - what a reset of this domain alone does
   * - ``mac_rst_n``
     - clears the west capture, the ingress FIFO on both sides and
       ``INGRESS_DROPS``; the parser drops the packet it was reading and sends
       CANCEL for it if accepted
   * - ``core_rst_n``
     - clears the core logic and every core register, unlocks every flow,
       clears the control-word valid bits and both FIFOs on both sides, with
       ``INGRESS_DROPS`` and ``EGRESS_MISSED``, which are counted there; AHB
       transfers to core addresses get ERROR during it; the east bus sends
       zero periods
   * - ``cpri_rst_n``
     - clears the timebase, the egress port, the egress FIFO on both sides,
       ``EGRESS_MISSED`` and ``STATUS``; ``cpri_valid`` is low; the core
       ignores period events, ends the period that playout is writing and
       unlocks every flow
   * - ``fab_rst_n``
     - clears the AHB slave and the configuration registers to their defaults

Every reset must stay asserted for at least 64 ns, which covers 8 cycles of
every clock that it clears across. Data loss at a reset is limited to the
packets and frames in flight.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - the four functional clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` through a ``clock_mux`` at the root of each tree

Internal interfaces
-------------------

Unit ports use ``clk`` and a synchronous active-low ``rst_n`` of their domain.
Valid and ready handshakes move a transfer in a cycle where both are high.

.. list-table:: Operations into the reorder manager
   :header-rows: 1

   * - source
     - signals
   * - parser
     - ``op_valid``, ``op_ready``, ``op_code`` (ACCEPT 0, COMMIT 1, CANCEL 2),
       ``op_flow[2:0]``, ``op_seq[15:0]``, ``op_time[31:0]``; result
       ``op_result_valid``, ``op_result[2:0]`` (ACCEPTED 0, LATE 1,
       DUPLICATE 2, OUT_OF_WINDOW 3, RETRY 4), ``op_result_slot[3:0]``
   * - playout
     - ``play_valid``, ``play_code`` (ADVANCE 0, RELEASE 1), ``play_flow[2:0]``,
       ``play_slot[3:0]``, ``play_start[31:0]``, ``play_end[31:0]``; result
       ``play_result_valid``, ``play_result[2:0]`` (RELEASED 0, STAY 1, LATE 2,
       LOST 3, UNLOCKED 4), ``play_result_slot[3:0]``

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
     - bank select
   * - ingress FIFO
     - 8 x ``fakeregfile_64x64``
     - 64 x 512 bits, and a 64 x 8-bit flop sideband
     - byte lanes 64i to 64i+63 in macro i
   * - payload store
     - 4 x ``fakeram7_256x256``
     - 8 flows x 16 slots x 8 beats x 256 bits
     - beat mod 4, address (flow, slot, beat / 4)
   * - control-word store
     - 2 x ``fakeram_256x128``
     - 8 links x 64 words x 128 bits, with a flop valid bit and tag per word
     - link mod 2, address (link / 2, b mod 64)
   * - power bins
     - 4 x ``fakeram_256x64``
     - 64 carriers x 16 hyperframe bins x 64 bits
     - carrier mod 4, address (carrier / 4, h)
   * - egress FIFO
     - 4 x ``fakeregfile_64x64``
     - 64 x 256 bits, and a 64 x 5-bit flop sideband
     - bits 64i to 64i+63 in macro i

Beat 0 of a payload slot holds IQ word 1 in bits 255 to 128 and zero in bits
127 to 0, so playout merges the control word into beat 0 with one 128-bit
multiplexer. Beat j (1 to 7) holds IQ words 2j and 2j + 1. Both the parser's
writes and playout's reads run through beats 0 to 7, so banking on the beat
spreads both over all four banks. Playout reads have priority, and a write
that meets a read on the same bank waits one cycle.

The kit's model of ``fakeregfile_64x64`` has ports that do not match its LEF
and Liberty, and its ``fakeram`` models OR new data into old on a write. The
project therefore simulates every macro with its own model
(``models/macros``). Mask inputs that the design does not use are tied
inactive in the wrappers.

Stage budget
------------

A ``core_clk`` stage at the slow corner (SS, 0.63 V, 100 C) has about 800 ps
of library delay for logic and wire.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,000
   * - setup uncertainty (3%)
     - -30
   * - scan flop clock-to-output (SDFHx1, LVT, derated 5%)
     - -77
   * - setup time
     - -24
   * - clock on-chip variation
     - -15
   * - left for logic and wire, before the 5% late derate
     - 854
   * - left as library delay
     - about 810, budgeted as 800

RVT flops would leave about 775 ps, so flops are LVT. The clock trees are
built of SLVT buffers. The
SRAM clock-to-output is 218 ps in a typical-only view, derated 10%, so every
macro output is registered before further logic and every macro input comes
from a register. The reorder manager and playout stand about 105 um apart,
across the store columns, so their requests and results are registered once
more in the store channel each way.

Floorplan
---------

The core is 1.3 times as tall as it is wide, for the wide west and east buses,
at a starting utilization of 54%. The macros take 19,600 um2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4
     - 11,172
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,809
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 12
     - 2,809

The plan's estimate of 8,000 um2 of standard cells gave a core of about
198 x 257 um. The first synthesis (67,051 cells at ``POWER_LANES`` = 3,
10,130 um2 before the scan swap) and the scan swap replaced that estimate, and
the core is 210.4 x 273.5 um (die 214.8 x 277.8 um) at 54% starting
utilization. The x positions below are measured from the west core edge, so
the playout region grows from 23 to 35 um. Pins are on M4 on the west edge,
M6 on the east edge (over the egress FIFO) and M5 on the north and south
edges. The
macros stand in columns across the west-to-east data flow, each with its pin
edge (all pins are on one vertical edge, on M4) facing the logic that drives
it: R0 faces the pins west and MY faces them east.

.. list-table::
   :header-rows: 1

   * - x (um)
     - contents
   * - 0 to 16.5
     - MAC input registers and sideband (``mac_clk``)
   * - 16.5 to 24.9
     - ingress FIFO, 8 regfiles abutted in one column (224 um), MY
   * - 24.9 to 62
     - ingress read, parser, reorder manager, timing checker
   * - 62 to 95
     - payload banks 0 and 1, abutted (168 um), MY
   * - 95 to 117
     - store channel: bank addresses, write data, read capture
   * - 117 to 150
     - payload banks 2 and 3, R0
   * - 150 to 167
     - control-word banks 0 and 1, MY
   * - 167 to 190
     - playout, egress FIFO write side, east output registers
   * - 190 to 198
     - egress FIFO, 4 regfiles abutted (112 um), R0, flush with the east
       core edge

The store and control-word columns stand at y 60.5 to 228.8. A south band
below them holds the four power-bin banks as two facing pairs (MY, a channel,
R0) on either side of another channel at the middle of the south edge. That
channel holds the five clock pins, the resets, ``scan_mode`` and ``scan_en``,
which the plan's placement of both pairs at the east end would have blocked. A
north band above them holds the AHB slave and registers, the time-of-day
capture under the ``tod_`` pins, and the counters. No standard-cell row
narrower than 14 um is left beside a macro. Macros abut, stand flush with the
core edge, or leave 14 um of rows between them. The flow cuts rows 2 um short
of every macro, so a channel between two macros is 18.5 um wide and a gap to
the core edge 16.5 um, half a micron more than the rows and halos need, since
rows end on the 0.054 um site grid and would otherwise fall just short.

Signals route on M1 to M7. M8 and M9 carry only power: M1 rails, M2 and M3
followpins, M5, M6 and M7 straps over the logic, a macro grid on M5 over the
SRAM pins, and an M8 and M9 mesh fed from the M9 straps as block pins. The
static IR drop must stay within 2% a rail, with 1.5 mW for each 256x256,
0.8 mW for each 256x128 and 0.5 mW for each smaller macro.

Clock trees
-----------

The five clock pins stand together at the middle of the south edge, with the
four ``clock_mux`` cells beside them, so that no mode adds a trunk ahead of a
mux. Each tree is built from its mux output with M5 clock wires and an
insertion target of 300 ps, which leaves 50 ps to the 350 ps limit in both
modes. The fab, mac and cpri trees are balanced to the core tree by delay
after their muxes, so the balance holds in both modes. The balance is taken
on the mean arrival of the two corners, because the smaller trees carry more
wire and come out early at the slow corner when balanced at the fast one.
The SRAM clock pins are joined to the register tree after tree synthesis on
an early tap, so that the SRAMs are clocked at least 22 ps ahead of the
registers that drive them at the fast corner in ``func``, for hold margin at
their 50 ps hold pins.

Skew is the spread of the latest clock edge over every sink of a domain: the
free registers, the registers behind gates and the SRAM clock pins. It must
be at most 80 ps in each mode at both corners. In ``shift`` the sinks of the
four trees form one domain, that of ``scan_clk``. The planned SRAM lead is
part of the 80 ps, not added to it. The lead is held at the fast corner, and
at the slow corner with the late derate it is about twice as long, because
the tree's cells are about 1.65 times slower there, the 5% derates add 10%,
and the wire of a tap branch does not slow down with them. The budget at the
slow corner, where it is tightest, is therefore:

.. list-table::
   :header-rows: 1

   * - part of the spread at SS
     - ps
   * - SRAM pin ahead of the registers that drive it, for a 24 ps lead at FF
     - 48 to 54
   * - those registers ahead of the latest register of the domain
     - 26 to 32
   * - every sink of the domain
     - 80

The registers that drive an SRAM must then sit in the late part of their
tree. Those of the core SRAMs sit 17 to 28 ps ahead of the latest core
register at SS, so the SRAM pins of the core tree can be within 80 ps only
with short leads, and some only once their driving registers are clocked
later. In ``shift`` the spread of a cpri or mac SRAM pin counts from the
latest core register, which is the latest of the whole domain.

A macro clock gate stands beside its macro pin and is the tree's own strong
gate (``ICGx5p33DC``, 18 ps into the pin at the fast corner). Nearby macro
gates share one buffer on an early tap, chosen so that the pin, behind the
gate and the wire to it, leads the registers that drive the macro. The four
free egress read pins each have a tap buffer beside the pin. The taps of a
tree net do not load it: they hang on a driver of their own, a ``BUFx12f`` on
the input of the net's tree buffer, placed beside that buffer, so that the
registers below the net keep the tree's own timing. The wire to the taps
then hangs on the tap driver. A driver placed amid its taps would put stubs
of 20 to 60 um on the core trunk and make every core register 15 to 20 ps
later at SS.

The placement estimate of the tree stage reads a tap branch 5 to 35 ps
slower than the routed wires do, so the SRAM pins are set after routing, on
the extracted wires, with these aims:

.. list-table::
   :header-rows: 1

   * - aim
     - value
   * - lead over the driving registers at FF in ``func``
     - at least 28 ps (limit 22 ps)
   * - lead kept by the skew steps below
     - at least 28 ps
   * - pin ahead of the latest register of its clock, every mode and corner
     - at most 68 ps (limit 80 ps)
   * - cap on a driving register clocked later for the lead
     - 335 ps at SS
   * - cap on a driving register clocked later for the skew
     - 345 ps at SS

A pin that leads by less than 28 ps has its driving registers clocked one
buffer later, and its gate swapped for an ``ICGx8DC``. The 6 ps over the
limit cover the sign-off extraction, which reads the leads about 5 ps shorter
than the router's. A pin more than 68 ps ahead of the latest register is made
later in steps of 1 to 4 ps at the fast corner, each timed before the next,
while its lead stays at 28 ps or more. The aim is 12 ps inside the limit
because the clock check's own extraction of the final layout reads the
latest register up to 10 ps later than the router's extraction and the
spread 4 to 5 ps longer. A step swaps the pin's gate for the next slower one
of the same footprint, from ``ICGx8DC`` SLVT to ``ICGx4DC`` LVT (a 75 ps slew
into the pin at SS), or the tap buffer of a free pin for a slower flavor or a
weaker size, from ``BUFx12f`` SLVT to ``BUFx4f`` RVT, and after the slowest
puts a ``BUFx2`` in front of it. Each ps of lead given up at FF brings the
pin about 2.4 ps nearer the latest register at SS. Where the steps that a pin
needs would take a driving register's lead below 28 ps, that register is
clocked one buffer later first, and only once, because a second buffer can
take a leaf past the cap. The steps are taken twice, once on the wires as routed and once
after the changes are routed, which read the first steps 4 to 8 ps short.

Before the steps, the gate of every register group that ends later than the
latest free register is swapped for its SLVT flavor (``ICGx2``, the same
footprint).

The register gates are sinks of the tree. A gate with more than 32 registers
is copied onto the same clock and enable before tree synthesis, each copy
beside a strip of its group, so that every gate drives one leaf cluster. The
tree balances the gated groups against the free registers of each domain.

Clock gating
------------

Release 1.2 clocked every macro pin on every edge and gated only the ingress
FIFO sideband and output register, so most of its 121.1 mW at the workload
(run 16) was clock energy. The kit's views charge 1.345 pJ on each edge of a
macro clock pin, enabled or not, and a register's clock pin costs it almost
all of its internal power while it holds. Every clock gate is a
``clock_gate`` (the kit's ICG) with SE on ``scan_en``, so every gate is open
in ``shift``.

Each macro clock pin has its own gate, enabled by the very signal that drives
the macro's own enable pin (``ce_in``, ``wen_in`` or ``ren_in``). The gate and
the macro sample the same value at the same edge, so the macro is clocked in
exactly the cycles in which it was enabled before. An enable taken one stage
earlier, such as a FIFO's not-empty flag, would close the gate in the cycle of
the last read. Only the egress read side, which reads in every ``cpri_clk``
cycle while the east bus runs, keeps a free clock.

A register group is a set of registers that share one load condition. A group
of at least 8 bits that holds in most cycles of the workload is clocked
through one gate. Its enable is the OR of every condition under which any of
its registers changes in release 1.2, including clears and loads caused by
another domain's reset as its own domain sees it (the window table's unlock
after a ``cpri_clk`` reset) and by a time-of-day step, and it is forced on
while its own domain's synchronized reset is asserted, because the kit's scan
flops have no asynchronous clear. Each enable is computed in its gate's own
domain. A register keeps its own release 1.2 code under the gated clock, and
its hold multiplexer goes only where its load condition is exactly the
gate's enable.

The plan below was made before the RTL changed, from the workload run of the
release 1.2 sign-off (run 16). A register group is gated where its duty is at
most 50%, it has at least 8 bits and the estimate saves at least 20 uW, which
is above the estimate's error for one group and ten times the gate's own
cost. The decisions are those of the gated RTL, read from its synthesized
netlist. A small register that shares its load condition with a gated group
is gated with it. A candidate that stayed free has its reason in the table,
most often that it loads a macro output, which the equivalence check with
release 1.2 takes as free in every cycle, or that it loads in every cycle.
The estimate does not count the clock network below the gates, which switches
less too, and so it errs high. Its stated error is a quarter of the register
saving. Every figure that rests on the SRAM views is an estimate.

.. include:: clock_gating_estimate.rst

The power goals of the sign-off configuration are set from this estimate.
The block must draw at most 96.9 mW at the workload (20% below release 1.2)
and its registers and clock network together at most 25.4 mW (15% below
29.9 mW). Where the estimate with its error is lower, that is the goal.

Scan
----

Sixteen chains are stitched by placement. A chain stays within one clock
tree, and each tree gets chains in proportion to its scan flops, at least one.
No chain ends on a synchronizer's first stage (a ``sync_cell`` flop named
``stage[0]``). ``scan_out`` is gated by ``scan_mode``, so it is constant in
``func``. Clock gates are the kit's ICG with SE on ``scan_en``.

Chains are shared out so that every tree gets one and the longest chain is as
short as possible: 12 on the core tree, 2 on mac, 1 on cpri and 1 on fab.
Each tree is cut into upright strips of equal flop count, each strip is
ordered as a serpentine of an even number of columns so that every chain
starts and ends at the south edge, and chains are numbered west to east. The
kit's scan flop has only an inverted output, so a chain inverts once per flop,
and its parity is its length mod 2. Each ``scan_out[i]`` is driven by an AND of
``scan_mode`` and the last flop (``scan_out_gate_<i>``). The flops of
``reset_sync`` have an asynchronous clear, have no scan twin and stay out of
the chains.

Once the clock trees are built, every chain is ordered again by clock leaf,
the net that clocks a register behind a gate copy or a free leaf buffer. The
flops, ports and parity of each chain stay as stitched. The registers of one
leaf stand together, and the leaves follow one another from the latest
arrival at the fast corner to the earliest, in bands of 4 ps, by place within
a band. A link inside one leaf keeps about 6 ps of hold slack above the
repair margin at FF. A link into a later leaf, or into a leaf on a distant
branch of the tree, where the 5% derate on the unshared clock path counts,
loses that slack and is padded by hold repair. Within a band the next leaf is
therefore the nearest one that the last can enter within the band width,
and the nearest one where none can. A chain starts at the leaf of its first
band nearest the south edge, which lengthens the wire from its ``scan_in``
pin. The scan_out gate moves beside the new last flop, and the chain
description is rewritten.

Unit details
------------

The rules below complete the sections above where a unit had to choose.

Ingress
  A frame is admitted when the FIFO shows at least 16 free entries, less the
  write still in the capture register. A cut at 16 beats marks the 16th beat
  last and error, and a last beat with ``mac_tkeep`` all zero counts as one
  byte. After a mac reset the first valid beat starts a frame. The drop
  counter clears with the FIFO's write-side reset, that is with a mac or a core
  reset, and counts no frame dropped while that reset is asserted. The FIFO's
  read data holds until the
  next read. The parser reads one entry every three cycles and takes 16 to 18
  core cycles a data packet. Header causes are checked in the order of
  ``DROPS`` (k = 0 to 3), and a header cause stands. A packet whose length
  field disagrees with its subType is counted under length even when its last
  beat carries the error flag. At the end the error flag wins only over a
  disagreement between the length field and the bytes received. A data packet
  whose first beat is also its last, and bad, is dropped at its header, with
  no ACCEPT and no lead in the histogram.
  Header bytes past the end of a runt frame read as zero. If both subType
  registers hold one value a packet is taken as data. ``ACCEPTED`` counts
  every packet that the parser commits, also one whose COMMIT falls below the
  window after ADVANCE has counted it late. A packet cancelled after its ACCEPT
  is counted under its cause alone. A packet that the window rejects and that
  ends bad is counted under its cause, whatever the window counted for it. A
  packet cut by a FIFO reset
  counts as an error and gets CANCEL if it was accepted.

  ``mac_tkeep`` is read on the last beat of a frame only. On every other beat
  the parser takes all 64 bytes of ``mac_tdata``, kept or not, so a frame that
  breaks the interface rule with a partial ``mac_tkeep`` before its last beat
  is parsed from the bytes on the bus. It is played, or dropped and counted
  under its cause, as the same bytes with full ``mac_tkeep`` would be, and the
  frames after it are not affected.

Playout
  The next link's ADVANCE goes out when beat 5 (3 and 8 lanes) or beat 4
  (other lane counts) of the current link is written. A link takes
  ceil(64 / ``POWER_LANES``) cycles, 22 at 3 lanes, so a period's 64 words
  take 171 cycles from first to last write at 3 lanes. Link 0's first write
  comes at most 10 core cycles after the period event. RELEASE is issued
  when the last beat's data returns. Frames are counted played or filler when
  a link starts streaming, and a miss when the control word returns without a
  hit. When a period is cut, playout waits for reads in flight, releases the
  cut link and any frame released meanwhile, and drops the unwritten beats;
  the lanes drop the rest of a frame that is cut.

Power bins
  A bin is read one cycle after its update and written three cycles later.
  An overwrite skips the read. A register read takes a bank cycle with no
  update access and answers four cycles after it starts.

Timebase
  S, b, h and the step bit are held in two alternating registers, so a
  ``tod_sync`` moved by one cycle is still captured safely. The step check uses
  the full 64-bit S. h is 0 at the first ``tod_sync`` after a cpri reset.
  ``now`` trails the true time of day by the crossing delay, 8 to 12 ns.

Egress
  The seek is issued in cycle D - 3. A read never passes the next period's
  marked word, so a period cut short sends zero words in its remaining slots.
  After a failed seek, later words of the missing period are dropped as they
  arrive. A read of an empty FIFO does not pop, and that slot carries a zero
  word. The read pointer jumps at a seek, so it crosses to the core as a
  value held for two cycles with a toggling flag instead of in Gray code.

Window
  COMMIT or CANCEL above the window or on an in-window slot that is not
  pending, RELEASE of a slot that is not draining, and ADVANCE on a draining
  head change nothing and are counted as protocol errors. COMMIT and CANCEL
  below the window change nothing. Duplicates, RETRY and LOCK's own late or
  out-of-window results leave the run of rejects unchanged. A RELEASE on an
  unlocked flow still empties its draining slot. Results return three cycles
  after the handshake, and counters move one cycle later.

  The late-head bit is changed only by an ADVANCE that finds a valid head
  or a pending head that stays, by LOCK and by unlocking. LOST, the LATE of
  a pending head and UNLOCKED leave it as it is, so a lost or pending head between two late valid heads
  does not prevent the unlock. An ACCEPT takes its differences in its
  handshake cycle, and meets a step when the step's period event comes in
  either of the two cycles after it (stage 1 or stage 2). A step in stage 1
  unlocks the flow before the ACCEPT reaches stage 2. An ACCEPT of a locked
  flow whose stage 2 falls in the cycle of a step is taken against the old
  base, and the flow is unlocked after it.
