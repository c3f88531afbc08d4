Reorder window models
=====================

The window rules of the reorder manager and its two-stage accept pipeline are
checked with two Murphi models before the RTL is written. The messages model
treats every window operation as one atomic step and lets the parser, playout,
the sender and time interleave in every order. The pipeline model runs the same
rules cycle by cycle through the two stages, with the window table, forwarding,
entry priority and the store's beat reads and writes. Both models are in
``model/murphi/`` and run with ``make model``.

Running the models
------------------

``make model`` (or ``make -f model/murphi/model.mk model`` from the top of the
checkout) needs the Debian package ``rumur`` and a C compiler. It installs
nothing and stops at once if ``rumur`` is missing. Each run turns a copy of a
model into a C verifier, compiles it with ``cc -O2 -mcx16`` and checks it with
4 threads and a limit of 300 s. Copies, verifiers and logs are written to
``build/model/``, and each log ends with the counterexample trace of a failing
run. The target ends non-zero when a run that must pass finds an error, when a
run that must fail passes or fails on another error, or when a run does not
finish.

The models carry switches as constants. The recipe flips them in a copy of the
model (``run_model.sh NAME SOURCE BUILD pass|fail MESSAGE CONSTANT=VALUE``).

.. list-table::
   :header-rows: 1

   * - run
     - switch
     - must
   * - ``messages``
     - none
     - pass
   * - ``pipeline``
     - none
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

Sizes
-----

The models are cut to the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - quantity
     - block
     - messages model
     - pipeline model
   * - flows
     - 8
     - 1
     - 2
   * - slots in the window
     - 16
     - 4
     - 4
   * - sequence numbers
     - 2^16
     - modulo 16
     - modulo 16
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
     - -2 to 4 periods
     - -1 to 3 periods
   * - presentation time within its period
     - any
     - start, middle or end (1, 2 or 3 units after the start)
     - middle

With a window of 4 slots and 16 sequence numbers, a difference d reads as late
from -8 to -1, in the window from 0 to 3, and out of window from 4 to 7, which
keeps the proportions of the block. Every sequence number is renumbered by -4
when the period count passes 4, because that keeps slots and differences and
cuts the states by four. Slots and payload that no operation owns are
undefined.

The messages model
------------------

The sender is timely: the packet with sequence number n carries the
presentation time of period n, at a fixed phase. Whenever the parser is idle it
takes any sequence number within the lead range, so packets come in any order,
duplicated and lost. The parser then waits for the result, writes the payload
tag and sends COMMIT, or sends CANCEL at any point after ACCEPTED (bad packet or
mac reset). RETRY makes it send the same ACCEPT again.

The period event is taken only once playout has served its link, because
playout finishes within 171 of the 260 cycles. A period cut short is always a
step of the time of day, so a step is modelled as a period event that unlocks
the flow, sends no ADVANCE, ends an open read with RELEASE and moves the
sender's numbers by 0 to 3 periods against the window. A cpri reset alone has
the same effect. A core reset clears the window, the parser and playout.
Playout's ADVANCE and RELEASE have priority at the pipeline's entry, so they
take effect at once, while the parser's operations queue in a channel of one
place.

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
   * - alignment
     - ADVANCE never counts a head lost or late while its presentation time is
       at or after B + ``TOLERANCE``, and never finds a timely valid head late.
   * - deadlock
     - No state is without a successor, and from every state the parser and
       playout can return to idle (two liveness properties).

The presentation time of a slot is not stored in this model. ADVANCE takes it
from the sender's time of the head's sequence number, which is exact because
the sender is timely and a step unlocks the flow.

The pipeline model
------------------

The window table holds, for each flow, the base, the locked and fresh bits, the
run of rejects, and the state and presentation time of every slot. One
operation enters stage 1 in a cycle: a pending RELEASE first, then a pending
ADVANCE, then the parser's operation, which otherwise waits. Stage 1 reads the
flow's entry and computes d = s - base and, for an ACCEPT, pt - S. When stage 2
holds an operation of the same flow, its written entry replaces the table read
before d is computed. Stage 2 applies the window rule to the entry that it
carries, writes it to the table and returns the result in that cycle, two
cycles after entry.

The parser writes beats 0 and 1 after ACCEPTED and sends COMMIT after the last
beat. Playout issues the ADVANCE of flow 0 at the period event and the ADVANCE
of flow 1 as soon as the result of flow 0 is back, while flow 0 streams. A
released frame's beats are read one per cycle after RELEASED, and the RELEASE
enters after the last read. In every cycle the parser's write and playout's
read can each stall, which covers every outcome of the store's bank
arbitration, and the parser can abandon a packet.

An abstract window of the messages model's rules is kept beside the table. It
is updated when an operation leaves stage 2, and its entry and result must
equal the pipelined ones. The abstract window takes pt - S as stage 1 latched
it. The model also checks ownership at each beat write, data at each beat read,
order, counting and alignment as the messages model does. Deadlock is checked
in the messages model only, because a core cycle can always be taken here.

The pipeline model leaves out unlocking after rejects, steps and resets, which
the messages model covers, and phases other than the middle of the period.
The period event does not fall while the parser writes a packet, since a
packet's 8 beats take far less than a period.

What the models found
---------------------

Each finding below was a counterexample against the rules as they were
written. Its rule change is applied in both models and stays behind a switch,
so ``make model`` shows the counterexample again each time.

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

Both early-free mutants fail as design review R1 predicts. In the messages
model, packet 0 is released and its slot is emptied at once. ACCEPT of packet
4 takes slot 0, and the parser writes it while playout is reading packet 0. In
the pipeline model the ACCEPT that enters right behind the ADVANCE takes the
slot, and the parser's first beat write meets playout's read of the same slot.
Without forwarding, the pipeline model fails within 3 cycles: an ADVANCE enters
behind the ACCEPT that locks its flow, writes back the unlocked entry that it
read, and the new pending slot is lost.

The models found no fault in the rules of design review R1 (draining until
RELEASE, RETRY on a draining slot), R2 (release against the period bounds with
``TOLERANCE``), R3 (LOCK aligns the base) or R10 (a pending head counted late,
a COMMIT below the window counts nothing), once the changes above are in.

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

Run figures
-----------

Figures of one ``make model`` run on 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - seconds
   * - ``messages``
     - pass
     - 5,365,376
     - 80,511,368
     - 193
   * - ``pipeline``
     - pass
     - 54,283,920
     - 115,853,792
     - 208
   * - ``messages_early_free``
     - fail as required
     - 63,984
     - 533,587
     - 1
   * - ``pipeline_early_free``
     - fail as required
     - 28,320
     - 47,737
     - 0
   * - ``pipeline_no_forward``
     - fail as required
     - 77
     - 96
     - 0
   * - ``messages_late_accept_counted``
     - fail as required
     - 8,893
     - 70,663
     - 0
   * - ``messages_lock_before_advance``
     - fail as required
     - 544
     - 1,476
     - 0
   * - ``pipeline_lock_across_event``
     - fail as required
     - 29,921
     - 46,017
     - 0

The state counts of failing runs vary from run to run, because the four
threads reach the first error in a different order. The whole target takes
about 7 minutes.
