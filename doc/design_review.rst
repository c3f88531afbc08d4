Design review
=============

The plan was reviewed before design work, and again later, against the
requirements alone. Rows M1 to M4 are counterexamples that the window models
found. Each row is a fault that the review showed with a failing
case, the fix now in the specification, and the test or run that covers it.
Test names are the testbench runs of *Pegmatite-RoE verification plan*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sender 15 periods ahead: ADVANCE freed the head slot, the next
       ACCEPT took it, and the frame was overwritten before playout read it.
     - high
     - The head becomes draining at ADVANCE and empty only at RELEASE after
       the last read. An ACCEPT on a draining slot gets RETRY.
     - Pipeline model; run ``ahead`` (sender 15 and 16 periods ahead, every
       IQ word checked).
   * - R2
     - A valid head whose presentation time had not yet come was cleared as
       filler every period.
     - high
     - ADVANCE tests the head against the bounds of a period: stay after it,
       late before it.
     - Run ``timing`` (start, middle, end, before and after a period, every
       link).
   * - R3
     - After a reset the base was 0 and a sender at sequence 1,000 stayed out
       of window for ever.
     - high
     - LOCK sets the base from one packet's sequence number and presentation
       time. Flows unlock after a core or cpri reset, a time-of-day step or 16
       rejected packets in a row.
     - Messages model; run ``lock``.
   * - R4
     - Serial playout overran the period at 3 lanes, and D left out link 0's
       ADVANCE.
     - high
     - Playout overlaps links, every link finishes within 32 core cycles, and
       D includes link 0's ADVANCE round trip.
     - Run ``workload`` at 3 lanes, which is the chosen count; per-link
       assertion in playout.
   * - R5
     - With every AHB input registered, HREADYOUT could not depend on the
       transfer.
     - medium
     - Address-phase inputs are decoded straight into the HREADYOUT, HRESP and
       address registers.
     - AHB-Lite assertions in every run; run ``ahb``.
   * - R6
     - A reset alone created a false period event or lost one, and every later
       word left in another link's slot.
     - high
     - The core ignores the period flag during the cpri reset and tracks it
       during its own. The FIFO sideband marks each period's first word, and
       the egress port realigns on it.
     - Runs ``resets`` and ``reset_phase`` (resets alone and at several phases
       of the period); run ``latency``, one figure across resets and seeds.
   * - R7
     - An AHB read waiting on the core hung across a core reset.
     - high
     - The fab side sees the core reset as a 1:4 synchronous signal, and core
       transfers get ERROR during it.
     - Run ``ahb`` (core reset during a read, access during the reset).
   * - R8
     - Insertion delay over 350 ps in shift with the scan clock at the south
       edge and the fab root in the north.
     - high
     - Clock pins and the four clock muxes together at the middle of the
       south edge, an insertion target of 300 ps.
     - Skew and insertion script on the routed layout, both modes.
   * - R9
     - The stage budget of 850 ps was 36 to 74 ps too large.
     - medium
     - 800 ps of library delay a stage, with LVT flops.
     - Placed timing at the slow corner with scan flops, gates and OCV.
   * - R10
     - A packet still being written at its period was counted both lost and
       late.
     - low
     - A pending head is counted late, and a COMMIT below the window counts
       nothing.
     - Run ``timing`` (packet that arrives in its own period).
   * - R11
     - The south band left an 8 um row between macros.
     - low
     - Store columns at y 56 to 224.
     - Floorplan check in CI (keep-outs and channel widths).
   * - S1
     - A ``tod_sync`` 20 cycles into a period left the egress FIFO full of
       unread words, and every link sent filler until a reset.
     - high
     - Playout ends a period at the next period event. At each period start
       the egress port seeks the period's first word in the FIFO and jumps to
       it; if it is missing it flushes the FIFO and sends one zero period.
     - Run ``lock`` (``tod_sync`` moved 29 cycles into a period; output must
       return on every link).
   * - S2
     - Presentation times that round 1 ns away from the period bounds made a
       healthy flow late in most periods without ever relocking.
     - high
     - ``TOLERANCE`` (default 16 ns) moves both bounds of every period
       earlier in ADVANCE and LOCK, so each presentation time belongs to
       one period.
     - Run ``timing`` (times 1 ns off the bounds).
   * - S3
     - A frame was released up to a period before its presentation time, and
       an early arrival could be counted lost and then late.
     - high
     - ADVANCE at each period start tests the period that has just ended and
       releases only presentation times below its end less ``TOLERANCE``,
       so no frame leaves before its time.
     - Run ``timing`` (frame due 200 ns into a period).
   * - S4
     - A packet found bad at its last beat stayed pending, and a good copy was
       then dropped as a duplicate.
     - medium
     - CANCEL returns a pending slot in the window to empty.
     - Both models; run ``reorder`` (error on the last beat, then a good copy).
   * - S5
     - Control words had no frame identity, so a lost control packet shifted
       or repeated words without notice.
     - medium
     - Entries are indexed by basic-frame number with a tag and a valid bit,
       consumed on use. A miss sends the all-zero control word and is counted.
     - Runs ``control`` (lost control-word packet) and ``reorder`` (error on
       the last beat of a control-word packet).
   * - S6
     - A reset asserted just before a fab edge reached the response registers
       on different sides of the edge, and the master saw a one-cycle ERROR.
     - medium
     - Two ordinary flip-flops follow each reset synchronizer, so every
       synchronous reset is launched from a flop and timed.
     - Setup and hold of the reset paths in sign-off timing.
   * - M1
     - A packet accepted and cancelled was counted lost by ADVANCE, and its
       copy arriving later was counted late as well.
     - low
     - An ACCEPT below the window returns LATE without counting a late
       packet.
     - Messages model; run ``lock`` (a packet resent after its period).
   * - M2
     - A LOCK between a period event and its flow's ADVANCE of that event
       left the window one period ahead, and frames played a period early.
     - high
     - LOCK marks the flow fresh until the next period event, and ADVANCE of
       a fresh flow returns UNLOCKED.
     - Messages model; runs ``lock`` and ``ahead``.
   * - M3
     - A locking ACCEPT whose differences were taken before a period event
       aligned the base to the old period, and every later head was late.
     - high
     - A stage bit says no period event has come since entry, and LOCK marks
       fresh only while it is set.
     - Pipeline model; run ``lock`` (a lock swept across the period event).

Findings after the RTL freeze
-----------------------------

Two faults were found after the RTL freeze. T1 is fixed in release 1.1 by an
ECO, and T2 is open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - After a core reset the egress FIFO's read side leaves reset as after
       a seek that found nothing for tag 0, while the east port keeps
       reading. If the first period played after the reset has b mod 16 =
       0, it goes out as zero words and ``EGRESS_MISSED`` counts it,
       although its first word came in time. The east words are the same,
       since that period is filler.
     - low
     - Fixed in release 1.1 by an ECO, folded into the RTL since: the
       read side leaves reset open and waiting at the next first word, as at
       the end of a period that was found and read whole.
     - ``reset_phase`` of the release 1.1 bench, 16 core resets, one in each
       phase of b mod 16. It fails on the 1.0 RTL at the reset into frame 31
       (b mod 16 = 15) and passes on the 1.1 RTL (run 14), see *Core resets
       in every phase of b mod 16* in *Pegmatite-RoE verification plan*.
   * - T2
     - ``EGRESS_MISSED`` is counted in ``egress_port``, which only the cpri
       reset clears, and the core side takes the count again after a core
       reset. Periods missed before a core reset therefore still show after
       it, while the register table gives the reset value 0 and the model
       clears the count.
     - low
     - Fixed in release 1.2 by an ECO, folded into the RTL since: the
       count clears with the egress FIFO's read-side reset, which a core
       reset asserts as well as a cpri reset, so no new crossing is needed.
     - ``reset_phase`` of the release 1.2 bench, which reads every core
       register in the first transfer after a core reset. It fails on the 1.1
       RTL and passes on the 1.2 RTL (run 16), see *Core registers after a
       core reset* in *Pegmatite-RoE verification plan*.
   * - T3
     - ``INGRESS_DROPS`` is counted in ``ingress_mac``, which only the mac
       reset clears, so frames dropped before a core reset, and the frames
       that the MAC drops while the ingress FIFO is held in that reset, still
       show after it. The register table gives the reset value 0.
     - low
     - Fixed in release 1.2 by the same ECO: the count clears with the
       ingress FIFO's write-side reset, which a core reset asserts as well as
       a mac reset, and counts nothing while it is asserted.
     - The same ``reset_phase`` check (run 16). Found by reading every
       register of the register table against the RTL. No other register
       is held outside the domain that the table names.

Release 2.0 adds clock gates to the release 1.2 function, and its plan was
reviewed against the requirements and the kit's Liberty views before the RTL
changed. The rows below are its findings. Each covering check was seen to
fail on a deliberately broken copy before it passed on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Flow 3 is locked with base 1,000 when ``cpri_rst_n`` is asserted
       alone and no flow 3 packet arrives. A window gate that opens only on
       the accept pipeline's write or the core reset keeps the flow locked,
       so its next packet is taken as an ACCEPT against the old base instead
       of a LOCK. A time-of-day step has the same gap.
     - high
     - Each gate's enable is the OR of every condition under which a
       register of its group changes in release 1.2, the window table's
       unlock (``unlock_all``, from the core's copy of the cpri reset and
       the time-of-day step) included, forced on during the domain's reset.
     - ``make eqcheck-1.2`` and ``make lockstep`` (release 2.0 against 1.2),
       and ``make p1-test``, a cpri reset alone with idle flows followed by
       one packet a flow. With ``unlock_all`` taken off the window gate
       (``make broken-copies``) the test fails with 8 flows not taken as a
       LOCK and the lock-step run stops at ``window_locked`` in eleven
       runs and at ``window_late_head`` in ``timing``.
   * - P2
     - The ingress FIFO holds one entry. At the edge where the read is
       issued, a not-empty flag computed ahead of the read falls, so a gate
       on it closes and the register files miss the read, and the parser
       takes the entry before again. At the workload the FIFO runs empty
       after almost every entry.
     - high
     - Each macro gate's enable is the signal that drives the macro's own
       enable pin (``ce_in``, ``wen_in``, ``ren_in``), inside the macro
       wrapper.
     - The locked testbench, ``make eqcheck-1.2`` (each wrapper proved
       against its 1.2 text with the macro's model), ``make lockstep`` and
       the sign-off gate-level simulation. With the read gates on the
       not-empty flag (``make broken-copies``) the lock-step run stops at the
       ingress register file's read data in all twelve runs.
   * - P3
     - An ``ICGx2`` into a 25 fF macro pin takes about 88 ps at SS and 43 ps
       at FF, and a macro gate balanced with the registers loses the 22 ps
       lead at the 50 ps macro hold pins on about 2,600 switching inputs.
     - high
     - Macro gates stand beside their pins, are swapped for
       ``ICGx5p33DC`` (18 ps into the pin at FF) and hang on early taps
       after tree synthesis, by groups of nearby gates, with a lead target
       that covers the gate and the wire to it. Since release 2.1 the taps
       of a tree net hang on a driver of their own, the free egress read
       taps stand beside their pins, and the routed ECO mends a pin that is
       still short on the extracted wires.
     - The clock check of the own checks, which reports each macro clock
       pin's lead over the registers that drive its inputs at FF and fails
       under 22 ps, and the hold report by cause. With every macro gate moved
       onto a leaf net as a balanced sink, the clock check fails.
   * - P4
     - The plan balanced gated and ungated registers, and also said that
       paths into a gated group see a later capture clock. A group 40 ps
       late at FF turns every scan link into it into a hold repair.
     - low
     - The balanced statement stands. The arrival of each gated group
       against the free registers of its domain is measured on the layout,
       and hold buffers at gated groups are a cause of their own. In
       release 2.0 the links between leaves held 9,149 hold cells, since
       the chains were stitched before the gate copies and leaves were
       known. Since release 2.1 each chain is ordered again by clock leaf
       after the tree.
     - The clock check (gated groups against the free registers), the hold
       report by cause, the scan shift simulation and the chain check of
       the own checks, which traces every chain of the final layout
       against the rewritten description and fails with two flops
       swapped.

Findings at the ports of release 2.1
------------------------------------

Release 2.1 was checked at its ports against the requirements and the
documents, and the window models were then extended to free sender phases
and to steps of the time of day. Rows F1 to F7 are the faults found at the
ports, and row M4 the fault that the extended models found on the repaired
rules. Every covering test fails on the release 2.1 RTL (F7 only at 8 lanes,
where the timing of playout lets the fault happen) and passes on the
repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A cpri reset just after a period event: playout stalled and wrote the
       old period into the cleared egress FIFO, the first period after the
       reset went out as zero words and was counted missed.
     - high
     - A cpri reset ends the period that playout is writing, as a period
       event does, and playout starts no period while it lasts.
     - Run ``resets`` (ten cpri resets 1 to 9 ns into a period with b mod 16
       of 7 and 0).
   * - F2
     - A ``tod_sync`` 3 cycles into a period with b = 16: the next period's
       seek took the cut period's marked word of the same tag, and the
       period after it was counted missed.
     - high
     - A seek takes the newest marked word of its tag.
     - Run ``lock`` (a cut period and four pairs of moved ``tod_sync``), the
       seek stop unit test (two marks of one tag).
   * - F3
     - One presentation time three periods late held the base with STAY,
       and every later head was counted late while the flow stayed locked.
     - high
     - Two valid heads in a row found late unlock the flow, and the next
       ACCEPT locks it again.
     - Run ``timing`` (a head due three periods late, recovery after a late
       head), messages model with odd packets.
   * - F4
     - A locking ACCEPT just before or just after a period event gave two
       latencies one period apart for the same sender.
     - high
     - Each presentation time belongs to one period, whose bounds are moved
       ``TOLERANCE`` earlier, and LOCK counts periods from pt - S +
       ``TOLERANCE`` with thresholds rounded up.
     - Run ``lock`` (seven locks at ``TOLERANCE`` 31 with the first beat 30 ns
       before to 6 ns after the period start), both models.
   * - F5
     - A locking ACCEPT in flight across a step's period event locked the
       flow one period late for good.
     - high
     - That ACCEPT returns RETRY and is sent again against the new S.
     - Run ``lock`` (twelve steps met by a locking ACCEPT), pipeline model
       with steps.
   * - F6
     - A rejected data packet that ended with the error flag or a byte too
       many was counted under no cause.
     - medium
     - The parser counts the cause whatever the window answered.
     - Runs ``reorder`` (rejected packets with an error or an extra byte).
   * - F7
     - A control-word miss whose read was in flight when a period event cut
       the link was counted on the next link issued.
     - low
     - Each read keeps its link until its result returns.
     - Run ``control`` (160 cut filler periods), at 8 lanes in ``make
       lanes``.
   * - M4
     - A LOCK that placed its packet one period early, with the period
       event coming while the packet was still written: the pending head
       was counted late before its period ended.
     - medium
     - A pending head whose presentation time lies after the period stays,
       as a valid one does.
     - Both models; run ``lock`` (a lock with pt + ``TOLERANCE`` on a period
       start 260 ns after S).

Findings at the ports of release 2.2
------------------------------------

Release 2.2 was checked at its ports in the same way. Row F8 is the one
fault found. Its covering tests fail on the release 2.2 RTL at 3, 4 and 8
lanes and pass on the repaired RTL, and the pipeline model fails on it with
the repair switched off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F8
     - A late head whose ACCEPT was in stage 2 while its flow's ADVANCE was
       in stage 1 was judged by the time that its slot still held from an
       older packet. The ADVANCE returned STAY for a pending head due before
       B - ``TOLERANCE``, the next two heads were counted late, the flow was
       unlocked and two frames were lost.
     - high
     - Stage 1 compares the time of the stage 2 ACCEPT where that ACCEPT
       takes the head that stage 2 leaves, the head itself or the slot of a
       LOCK that counts no period.
     - Run ``timing`` (a late head on a stale slot, a LOCK at a cut
       ADVANCE), pipeline model (``pipeline_time_forward``).
