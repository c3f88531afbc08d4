Reorder window models
=====================

The window rules of the reorder manager and its two-stage accept pipeline are
checked with two Murphi models. The messages model treats every window
operation as one atomic step and lets the parser, playout, the sender and time
interleave in every order. The pipeline model runs the same rules cycle by
cycle through the two stages, with the window table, forwarding, entry
priority and the store's beat reads and writes. Both models are in
``model/murphi/`` and run with ``make model``.

Running the models
------------------

``make model`` (or ``make -f model/murphi/model.mk model`` from the top of the
checkout) needs the Debian package ``rumur`` and a C compiler. It installs
nothing and stops at once if ``rumur`` is missing. Each run turns a copy of a
model into a C verifier, compiles it with ``cc -O2 -mcx16`` and checks it with
``MODEL_THREADS`` threads (4 unless set) and a limit of 300 s
(``MODEL_SECONDS``). Copies, verifiers and logs are written to
``build/model/``, and each log ends with the counterexample trace of a failing
run. The target ends non-zero when a run that must pass finds an error, when a
run that must fail passes or fails on another error, or when a run does not
finish.

The models carry switches and sizes as constants. The recipe sets them in a
copy of the model (``run_model.sh NAME SOURCE BUILD pass|fail MESSAGE
CONSTANT=VALUE``).

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - must
   * - ``messages``
     - none: timely sender, steps
     - pass
   * - ``messages_odd``
     - odd packets, no steps
     - pass
   * - ``pipeline``
     - none: one flow, every phase, steps
     - pass
   * - ``pipeline_flows``
     - two flows, middle phase, no steps
     - pass
   * - ``messages_early_free``
     - ``MUTANT_EARLY_FREE``: ADVANCE empties a released head at once
     - fail on slot ownership or data
   * - ``pipeline_early_free``
     - ``MUTANT_EARLY_FREE``
     - fail on slot ownership or data
   * - ``pipeline_no_forward``
     - ``MUTANT_NO_FORWARD``: stage 1 ignores stage 2's write
     - fail on the comparison with the abstract window
   * - ``messages_late_accept_counted``
     - ``FIX_LATE_ACCEPT`` off (finding 1 undone)
     - fail, packet counted lost and late
   * - ``messages_lock_before_advance``
     - ``FIX_FRESH_LOCK`` off (finding 2 undone)
     - fail, packet counted before its period ended
   * - ``pipeline_lock_across_event``
     - ``FIX_FRESH_STAGE`` off (finding 3 undone)
     - fail, timely head counted late
   * - ``messages_release_window``, ``pipeline_release_window``
     - ``FIX_RELEASE_PERIOD`` off (finding 4 undone)
     - fail, frame released outside its period
   * - ``messages_odd_no_realign``
     - odd packets, ``FIX_REALIGN`` off (finding 5 undone)
     - fail, timely head counted late
   * - ``pipeline_lock_across_step``
     - ``FIX_STEP_RETRY`` off (finding 6 undone)
     - fail, timely head counted late or counted before its period ended
   * - ``messages_early_lock_pending``, ``pipeline_early_lock_pending``
     - ``FIX_PENDING_STAY`` off (finding 7 undone)
     - fail, packet counted late before its period ended
   * - ``pipeline_time_forward``
     - ``FIX_TIME_FORWARD`` off: stage 1 compares the table's time behind an
       ACCEPT that takes the head, as release 2.2 does
     - fail, head stays after its period ended

Sizes
-----

The models are cut to the smallest size at which requests collide and at which
the findings below still show.

.. list-table::
   :header-rows: 1

   * - quantity
     - block
     - messages model
     - pipeline model
   * - flows
     - 8
     - 1
     - 1 (``pipeline_flows``: 2)
   * - slots in the window
     - 16
     - 3
     - 3
   * - sequence numbers
     - 2^16
     - modulo 12
     - modulo 12
   * - period
     - 260.42 ns
     - 3 time units
     - 3 time units
   * - ``TOLERANCE``
     - 16 ns
     - 1 unit
     - 1 unit
   * - rejects in a row that unlock
     - 16
     - 2
     - not modelled
   * - beats a frame
     - 8
     - 1 (one write, one read)
     - 2
   * - packet lead on its period
     - any
     - -2 to 3 periods
     - -1 to 2 periods
   * - sender phase (presentation time after the start of its period)
     - any
     - 0, 1 or 2 units
     - 0, 1 or 2 units (``pipeline_flows``: 1)
   * - odd packets (presentation time off the sender's)
     - any
     - -1 or +1 period, one at a time (``messages_odd``)
     - none

With a window of 3 slots and 12 sequence numbers, a difference d reads as late
from -6 to -1, in the window from 0 to 2, and out of window from 3 to 5, which
keeps the proportions of the block. Every sequence number is renumbered by -3
when the period count passes 3, because that keeps slots and differences and
cuts the states by four. Slots and payload that no operation owns are
undefined, and so are the presentation times of the messages model. The
pipeline model keeps the time of an emptied slot, as the time table does.

The three phases give every case of the period rule. With ``TOLERANCE`` at one
unit, phase 0 lies within ``TOLERANCE`` after a period start, phase 1 in the
middle, and phase 2 at ``TOLERANCE`` before the next start, so it belongs to
the next period. LOCK's thresholds are k periods plus one unit, which stands
for rounding k x 260.42 ns up. In the messages model the distance from S to a
later period start can be the grid value or one unit more, as the whole
nanoseconds of the time of day give (S differences of 260 and 261 ns).

The messages model
------------------

The sender is timely: the packet with sequence number n carries the
presentation time of period n plus the phase. Whenever the parser is idle it
takes any sequence number within the lead range, so packets come in any order,
duplicated and lost. In ``messages_odd`` it can also take an odd packet, whose
presentation time is one period before or after the sender's, while no other
odd packet is in the window. The parser then waits for the result, writes the
payload tag and sends COMMIT, or sends CANCEL at any point after ACCEPTED (bad
packet or mac reset). RETRY makes it send the same ACCEPT again.

The period event is taken only once playout has served its link, because
playout finishes within 171 of the 260 cycles. A period cut short is always a
step of the time of day, so a step is modelled as a period event that unlocks
the flow, sends no ADVANCE, ends an open read with RELEASE, moves the sender's
numbers by 0 to 2 periods against the window and gives it any phase. A cpri
reset alone has the same effect. A core reset clears the window, the parser
and playout. Playout's ADVANCE and RELEASE have priority at the pipeline's
entry, so they take effect at once, while the parser's operations queue in a
channel of one place.

A message that its state does not expect stops the model:

* COMMIT or CANCEL above the window, or in the window on a slot that is not
  pending
* RELEASE of a slot that is not draining
* ADVANCE on a draining head
* the parser's result arriving in any state but waiting

The checks are:

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - slot ownership
     - The parser never writes a slot that playout is reading or that is
       draining. A draining slot belongs to playout and a pending slot to the
       parser, and at most one slot drains.
   * - data
     - Each slot has a payload tag, the sequence number that last wrote it.
       Playout's read must find the released sequence number.
   * - order
     - Released sequence numbers increase within one lock.
   * - counting
     - No sequence number is counted lost by ADVANCE and late by a later
       ACCEPT.
   * - release period
     - A frame is released only by the ADVANCE of the period whose bounds,
       moved ``TOLERANCE`` earlier, contain its presentation time. The
       release period of a timely sender therefore does not depend on where
       its locking ACCEPT fell.
   * - LOCK
     - LOCK never places its packet in a later period than the one above.
   * - alignment
     - A timely packet is never counted lost or late by ADVANCE before its
       period has ended. A valid head of the timely sender is never counted
       late, except for at most three after an odd packet.
   * - deadlock
     - No state is without a successor, and from every state the parser and
       playout can return to idle (two liveness properties).

The presentation time of a slot is not stored in this model. ADVANCE takes it
from the sender's time of the head's sequence number and the slot's odd
offset, which is exact because a step unlocks the flow and the next LOCK
empties the window.

The pipeline model
------------------

The window table holds, for each flow, the base, the locked, fresh and
late-head bits, the run of rejects, and the state and presentation time of
every slot. One operation enters stage 1 in a cycle: a pending RELEASE first,
then a pending ADVANCE, then the parser's operation, which otherwise waits.
Stage 1 reads the flow's entry and computes d = s - base and, for an ACCEPT,
pt - S. When stage 2 holds an operation of the same flow, its written entry
replaces the table read before d is computed. Stage 2 applies the window rule
to the entry that it carries, writes it to the table and returns the result in
that cycle, two cycles after entry.

For an ADVANCE, stage 1 also compares the head's presentation time with the
two bounds of the period, as the RTL does, and stage 2 uses only the two
results (stay, late). Stage 1 reads the time from the table at the table's
base, or at the next slot when an ADVANCE of the same flow in stage 2 steps the
base. An ACCEPT of the same flow in stage 2 writes its time only at the end of
the cycle. Where it takes the head that stage 2 leaves (the head itself, or its
own slot at a LOCK that counts no period), stage 1 compares that ACCEPT's time
instead. Stage 2 carries the slot times only to write them back and for the
checks.

The time table has no reset and is written only by ACCEPT, so a slot keeps
its last time when it is emptied. The model starts every time at its earliest
value (5 units before the period start) and counts no laps of the window. A
time that has aged to that value in an empty slot can therefore be any number
of laps old, or never written, and compared modulo 2^16 it can read after the
period. Stage 1 may read such a time either way.

The parser writes beats 0 and 1 after ACCEPTED and sends COMMIT after the last
beat. Playout issues the ADVANCE of flow 0 at the period event and the ADVANCE
of flow 1 as soon as the result of flow 0 is back, while flow 0 streams. A
released frame's beats are read one per cycle after RELEASED, and the RELEASE
enters after the last read. In every cycle the parser's write and playout's
read can each stall, which covers every outcome of the store's bank
arbitration, and the parser can abandon a packet.

A step comes at the same point as a period event. It unlocks every flow in the
table and in both stage registers, moves every stored presentation time by the
period plus the change of phase (an S difference of 1 to 5 units), and is
followed by no ADVANCE. An ACCEPT in either stage at the step keeps the pt - S
that stage 1 took, and its stage bit records that a step came since.

An abstract window of the messages model's rules is kept beside the table. It
is updated when an operation leaves stage 2, and its entry and result must
equal the pipelined ones. The abstract window takes pt - S as stage 1 latched
it, and compares the head's own presentation time. A head that stays must lie
at or after B - ``TOLERANCE``. The model also checks ownership at each beat
write, data at each beat read, order, counting, release period, LOCK and
alignment as the messages model does, against the stored presentation times. Deadlock is checked in the
messages model only, because a core cycle can always be taken here.

The pipeline model leaves out unlocking after rejects and core resets, which
the messages model covers, odd packets, and a step while playout streams. It
reads a stale time after the period only in stage 1 and only as after both
bounds, and it does not follow a live time that lies more than 32,767 ns from
a bound. The ``pipeline`` run has one flow, and the ``pipeline_flows`` run,
with two flows, has the middle phase only and no steps. The period event does not fall while
the parser writes a packet, since a packet's 8 beats take far less than a
period.

What the models found
---------------------

Each finding below was a counterexample against the rules as they were
written. Its rule change is applied in both models and stays behind a switch,
so ``make model`` shows the counterexample again each time. Findings 4 to 6
are against the rules of release 2.1.

.. list-table::
   :header-rows: 1

   * - finding
     - counterexample
     - rule change
     - testbench case
   * - 1. a packet counted lost and late
     - Packet 0 is accepted and cancelled. ADVANCE finds the head empty and
       counts 0 lost. A copy of packet 0 then arrives, d = -1, and ACCEPT counts
       it late.
     - An ACCEPT below the window returns LATE and adds to the run of rejects,
       but is not counted as a late packet, because ADVANCE has already
       counted its sequence number (released, late or lost) or it precedes the
       lock.
     - Drop packet n, then send it again after its period ends: lost goes up
       by 1 and late stays.
   * - 2. LOCK before the flow's ADVANCE of the same period
     - The period event starts period 1. Before playout's ADVANCE of the flow,
       ACCEPT of packet 1 (presentation time in period 1) locks with base 1.
       The ADVANCE then tests period 0 against head 1, which is still pending,
       and counts it late. An empty head would be counted lost, and the window
       stays one period ahead while heads are empty.
     - LOCK marks the flow fresh. Every period event clears the mark. ADVANCE
       on a fresh flow changes nothing and returns UNLOCKED, so playout sends
       filler.
     - Lock link 7 with a packet that arrives after the period start and
       before playout's ADVANCE of link 7, due in that period: it is played at
       the next period, and nothing is counted lost or late.
   * - 3. the period event between the stages of a locking ACCEPT
     - ACCEPT of packet 0 computes pt - S in stage 1 in period 0. The period
       event comes, and stage 2 locks with the old difference, so base 0 is
       aligned to the ADVANCE of this event, but LOCK also marks the flow
       fresh and that ADVANCE is skipped. Packet 0 is then found late at the
       next period, and every later timely head after it. No reject is
       counted, so the flow never locks again.
     - Stage 1 latches, with its differences, a bit that no period event has
       come since. The period event clears it in both stages and clears fresh
       in the table and in both stage registers. LOCK marks the flow fresh
       only while the bit is set.
     - Send an unlocked flow's first packet so that its ACCEPT enters the
       pipeline in the cycle of the period event: the frame is played once,
       and no late is counted then or later.
   * - 4. the release period depends on the side of the event on which LOCK
       falls
     - Phase 0: packet 1 has pt = 3, the start of period 1. Its ACCEPT comes
       in period 0 and locks with pt - S - ``TOLERANCE`` = 2, so q = 0 and
       base 1. The ADVANCE at the event of time 3 releases it, because the
       window [A - ``TOLERANCE``, B + ``TOLERANCE``) of period 0 contains 3.
       Had the ACCEPT come after that event, LOCK would have marked the flow
       fresh and the frame would have left one period later. The pipeline
       model gives the same trace with the ACCEPT in its stages.
     - A presentation time belongs to the period [A, B) with A - ``TOLERANCE``
       <= pt < B - ``TOLERANCE``. ADVANCE keeps a valid head with pt >= B -
       ``TOLERANCE`` (STAY). LOCK takes x = pt - S + ``TOLERANCE`` against
       thresholds of k periods rounded up to whole ns.
     - Lock a flow with pt = period start + 25 ns at ``TOLERANCE`` 31, once
       with the first packet before the period event and once after it: the
       frames leave in the same period both times.
   * - 5. the window stays behind the sender after an odd packet
     - Phase 1: odd packet 11, whose pt is one period late, locks the flow
       and is cancelled. The base is now a period behind the sender. The
       timely packets 11, 0, 1 and 2 are accepted and committed, and four
       ADVANCEs in a row find each of them late. Nothing unlocks the flow,
       because late heads are no rejects.
     - Each flow has a late-head bit. A valid head counted late sets it, and
       unlocks the flow when it is set already. RELEASED, STAY, LOCK and every
       unlock clear it. The next ACCEPT locks the flow again.
     - Send one packet with pt three periods late in a steady flow: the flow
       plays its timely packets again within a few periods.
   * - 6. LOCK across a step
     - Phase 1: ACCEPT of packet 0 takes pt - S = 1 in stage 1. A step (S
       difference 4 units, phase 0 after it) comes, and stage 2 locks with the
       old difference, base 0, not fresh. The step's event has no ADVANCE, so
       at the next event the head's pt is -5 and ADVANCE counts the timely
       packet late.
     - An ACCEPT whose differences were taken before a step and that reaches
       stage 2 after it makes no LOCK and returns RETRY. Nothing is counted
       and the run of rejects is unchanged.
     - Let a step come while a locked flow's ACCEPT is in the pipeline (first
       beat 11 to 14 ns before the step's period event): the flow plays in
       its periods from the next packet on.
   * - 7. a LOCK one period early and a pending head
     - Phase 2: packet 0 has pt = 2, so pt + ``TOLERANCE`` lies on the next
       period start. The distance to that start is 3 units, below the
       threshold of 4, so LOCK places the packet in the current period, base
       0. The period event comes while the parser still writes the packet,
       and ADVANCE counts the pending head late before its period.
     - ADVANCE keeps a pending head with pt >= B - ``TOLERANCE`` (STAY), as it
       keeps a valid one. Nothing is counted, and the base stays.
     - Lock a flow with pt + ``TOLERANCE`` 0 to 1 ns past a period start as
       the next period event will give it, and let the event come while the
       packet is written: the frame is played in its period.

A LOCK one period early also tests the heads below its packet one period
early. An empty one among them is counted lost a period before its period ends,
and if its packet then arrives in time it is rejected as late. The models
accept this until the next STAY or release of a timely frame, because ADVANCE
has no presentation time for an empty slot, and it needs a presentation time
within 1 ns of a period bound.

After an odd packet, up to three timely heads can be counted late, not two:
the odd frame's own release between two late heads clears the late-head bit.

Both early-free mutants fail as design review R1 predicts. In the messages
model, packet 1 is released and its slot is emptied at once. ACCEPT of packet
4 takes slot 1, and the parser writes it while playout is reading packet 1. In
the pipeline model the ACCEPT that enters right behind the ADVANCE takes the
slot, and the parser's first beat write meets playout's read of the same slot.
Without forwarding, the pipeline model fails within a few cycles: an ADVANCE
enters behind the ACCEPT that locks its flow, writes back the unlocked entry
that it read, and the new pending slot is lost.

Release 2.2 compared the head's time in stage 1 without the ACCEPT in stage 2,
and ``pipeline_time_forward`` shows the fault. Phase 2: ACCEPT of packet 11
(pt = -1) enters stage 1 on an unlocked flow with base 0, and the period event
comes, so its pt is now -4. It locks in stage 2 with q = 0, base 11, slot 2
pending, and is not fresh. The ADVANCE in stage 1 reads the time at the old
base, slot 0, which no packet has written, and reads it after the period. In
stage 2 it keeps the pending head, whose own time lies in the period that has
just ended, and the check stops the run there. By the window rule the base
then stays a period behind the sender, so the next two heads are counted late,
the second of them a timely packet, and the flow unlocks. With the ACCEPT's
time forwarded (``FIX_TIME_FORWARD``, as in the repaired RTL), the pipeline
model passes with every stale time read either way.

The models found no fault in the rules of design review R1 (draining until
RELEASE, RETRY on a draining slot), R3 (LOCK aligns the base) or R10 (a pending
head counted late, a COMMIT below the window counts nothing), once the changes
above are in.

Decisions taken in the models
-----------------------------

These points are not settled by the specification and were decided as
follows.

* COMMIT and CANCEL above the window, or in the window on a slot that is not
  pending, never occur, and the models treat them as errors. A COMMIT or
  CANCEL below the window changes nothing, and the slot's payload is
  abandoned.
* The parser has one packet in hand at a time, so ACCEPT of the next packet
  enters behind the COMMIT or CANCEL of the last one, and LOCK never finds a
  pending slot of its own flow.
* A duplicate, a RETRY and LOCK's own late or out-of-window result leave the
  run of rejects as it is. An accepted packet and LOCK clear it.
* A RELEASE on an unlocked flow still empties the draining slot.
* The result of an operation returns in the cycle that stage 2 executes it.
  Playout's RELEASE enters ahead of its next ADVANCE.
* The fresh bit of finding 2 sits outside the entry that a stage carries, or
  is cleared in both stage registers at the period event, so that a stage's
  write-back cannot restore it.
* A step takes effect at the start of its cycle, like every period event. An
  operation in stage 2 in that cycle sees the flow unlocked, and an ACCEPT
  there returns RETRY.
* The late-head unlock of finding 5 still empties the head, counts it late and
  moves the base.
* After a step the sender keeps its numbers and its presentation times, so
  every stored presentation time moves by the S difference.
* A stale time that stage 1 reads after the period reads after both bounds.
  Only a pending head can meet one, because a COMMIT finds its slot written,
  and a pending head that is not kept is counted late whatever the late bound
  gives.

Run figures
-----------

Figures of one ``make model`` run with ``MODEL_THREADS=4``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - seconds
   * - ``messages``
     - pass
     - 1,315,236
     - 16,159,980
     - 24
   * - ``messages_odd``
     - pass
     - 8,262,330
     - 30,753,558
     - 54
   * - ``pipeline``
     - pass
     - 19,304,010
     - 57,930,615
     - 88
   * - ``pipeline_flows``
     - pass
     - 38,308,752
     - 84,605,004
     - 150
   * - ``messages_early_free``
     - fail as required
     - 111,295
     - 868,882
     - 1
   * - ``pipeline_early_free``
     - fail as required
     - 99,043
     - 218,597
     - 0
   * - ``pipeline_no_forward``
     - fail as required
     - 793
     - 1,347
     - 0
   * - ``messages_late_accept_counted``
     - fail as required
     - 8,348
     - 54,291
     - 0
   * - ``messages_lock_before_advance``
     - fail as required
     - 440
     - 1,389
     - 0
   * - ``pipeline_lock_across_event``
     - fail as required
     - 33,291
     - 65,877
     - 0
   * - ``messages_release_window``
     - fail as required
     - 4,947
     - 31,108
     - 0
   * - ``pipeline_release_window``
     - fail as required
     - 26,864
     - 50,733
     - 0
   * - ``messages_odd_no_realign``
     - fail as required
     - 1,646,445
     - 5,344,620
     - 6
   * - ``pipeline_lock_across_step``
     - fail as required
     - 57,417
     - 116,083
     - 0
   * - ``messages_early_lock_pending``
     - fail as required
     - 355
     - 968
     - 0
   * - ``pipeline_early_lock_pending``
     - fail as required
     - 713
     - 1,197
     - 0
   * - ``pipeline_time_forward``
     - fail as required
     - 696
     - 1,143
     - 0

The state counts of failing runs vary from run to run, because the threads
reach the first error in a different order. The whole target took about 7
minutes. Keeping the times of emptied slots took ``pipeline_flows`` from
4,888,272 to 38,308,752 states and the one-flow ``pipeline`` from 18,643,068 to
19,304,010.
