Pegmatite-RoE verification plan
===============================

``roe_analyzer`` is verified at its ports by one self-checking testbench,
``roe_analyzer_tb``, with a transaction-level reference model running inside
it. Both follow *Pegmatite-RoE analyzer specification*, *Pegmatite-RoE
interface* and *East latency*, and neither looks below the top-level ports. The
bench drives the four functional clocks, the MAC stream, the time of day and the
AHB-Lite bus. It checks every word of the east bus against the model, period by
period and link slot by link slot, and reads the counters and stores back over
AHB.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/roe_analyzer_tb.sv``
     - clocks and resets, MAC driver, traffic generator, time of day, east
       checker, AHB-Lite master and protocol checker, register audit, tests
   * - ``tb/roe_model_pkg.sv``
     - reference model: parser checks, windows, playout, control-word rings,
       counters, histogram and power bins
   * - ``tb/packet_pkg.sv``
     - RoE packet building, IQ and control words, sample power, and a random
       source that gives the same stimulus in every simulator

Running the bench
-----------------

The sign-off tool builds the bench with Verilator and runs it once for each
entry of the bench plusargs in ``design.json``, from the project root. You can
do the same by hand::

    verilator --binary --timing -j 4 --assert --timescale 1ns/1ps --top-module roe_analyzer_tb \
        -Mdir build/tb/obj $(python3 scripts/design_files.py rtl) models/cells/*.sv \
        models/macros/*.sv $(python3 scripts/design_files.py bench)
    build/tb/obj/Vroe_analyzer_tb +test=workload +seed=1 +period_ns=1

The build takes about 4 minutes on 4 threads. A run ends with ``BENCH PASS`` or
``BENCH FAIL``. Every failure prints a line that starts with ``BENCH FAIL``,
and a run stops after 100 failures or at its 200 us watchdog. Progress lines
give the time, the run and the step.

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, from the table under *Runs*
   * - ``+seed=N``
     - seed of the stimulus
   * - ``+period_ns=P``
     - ``core_clk`` period, 1 by default; ``fab_clk`` is 4P
   * - ``+debug=N``
     - diagnosis aids, by bit: 2 traces east words, 4 traces the AHB bus

The clocks are ``core_clk`` 1.0 ns and ``fab_clk`` 4.0 ns with rising edges
aligned, ``mac_clk`` 3.103 ns and ``cpri_clk`` 4.069 ns with phases of their
own, and ``scan_clk`` 10 ns. ``scan_mode`` and ``scan_en`` stay low. Resets
last 64 ns, the specification's minimum, unless a run says otherwise.

Every input reaches the design 100 ps after the clock edge that the bench
drives it on (``INPUT_DELAY``), as a board would deliver it. Without that
delay, flops behind the clock multiplexers sample some inputs after their edge
in simulation, and AHB writes, ``cpri_valid`` at a core reset and the first
period after a cpri reset all fail for reasons that silicon would not show.

The reference model
-------------------

The model sees the same transactions as the design: the first and last beat of
each packet, each basic-frame start that the bench drives (its cycle, S and
whether ``tod_sync`` was high), and the assertion and release of each reset.
From these it runs the parser checks, LOCK, ACCEPT, COMMIT and CANCEL at the
packet's beats, and ADVANCE, RELEASE and the control-word read for all eight
links at each period start. It derives the basic-frame number, steps and the
hyperframe itself from ``tod_value`` and ``tod_sync``. Each period start yields
a record of the eight frames that the east bus must carry D cycles later, and
every counter is kept as a range of allowed values.

The model applies the window rules of the specification as they now stand:

* An ACCEPT below the window returns LATE and adds to the run of rejects, but
  is not counted late. A LOCK that finds the packet before the period is
  counted late.
* LOCK marks the flow fresh, each period event clears the mark, and ADVANCE of
  a fresh flow returns UNLOCKED and plays filler.
* A period [A, B) owns the presentation times from A - ``TOLERANCE`` up to
  B - ``TOLERANCE``. ADVANCE keeps a valid or pending head with a later
  presentation time (STAY), and LOCK takes its step count from pt - S + ``TOLERANCE`` against
  thresholds of whole periods rounded up to the nanosecond.
* Each flow has a late-head bit. A valid head from an earlier period sets it,
  and a second one in a row unlocks the flow. A released or staying head, LOCK
  and every unlock clear it.
* A packet sent against the period event of a step is settled by the bench,
  which reads ``STATUS`` and ``ACCEPTED`` once the packet has ended. A flow
  that is locked again was locked by this packet against the S after the step,
  either because the ACCEPT came after the event or because it met the event
  in the pipeline, got RETRY and was sent again. A packet that was committed
  without a lock entered the old window before the step, and the next LOCK
  empties its slot. A packet that was neither was dropped at the step with
  nothing counted.
* Before the first period event after a reset no LOCK is made, and the result
  is LATE with nothing counted.
* A control-word packet writes its entries as it arrives and commits them only
  when it ends good. The entries that a bad packet reached are left invalid,
  so their frames carry the all-zero control word and count a miss. Which of
  its words a bad packet reached before the error was seen depends on the
  design, so each entry that it carried may keep its committed word or become
  invalid, but its frame never carries the bad packet's word.
* A period event that comes while playout still writes the previous period (a
  moved ``tod_sync``), and a cpri reset, may cut the links not yet finished.
  Their counters become ranges, and their control-word entries may still be
  valid afterwards. A link still counts at most one frame and one
  control-word miss a period.
* A period that a moved ``tod_sync`` ends within 6 cycles of its start has no
  seek, no ``cpri_bf_strobe`` and no slots, and its cycles after the last
  word of the period before it carry zero words. The seek takes the newest
  word with its tag, so the next period is sent as its own even where both
  have b mod 16 = 0.
* The ingress drop counter belongs to the ``mac_clk`` domain. A core reset
  keeps it and a mac reset clears it. A frame whose first beat comes more than
  20 ns after a core reset is asserted, and before it is released, is dropped
  whole and counted. Release 1.2 changes this rule (see *Core registers after
  a core reset*).
* A head packet sent against its flow's ADVANCE is either taken first and
  counted late by that ADVANCE, or found below the window after the ADVANCE
  has counted the head lost. The bench reads the lost count to learn which.
* ``mac_tkeep`` is read on a frame's last beat only. For a frame with a
  partial ``mac_tkeep`` on an earlier beat, the model takes the header and
  payload from the bytes on the bus, kept or not, and judges the length by the
  beat count and the last beat's ``mac_tkeep``.
* The core's time runs on from the last period start while a cpri reset holds
  period events off. A data packet that arrives then is histogrammed against
  it, makes no LOCK and is counted nowhere else.
* A period that the core spends in reset, or that it may or may not take as
  its first after one, carries 64 zero words, because the core plays nothing
  in reset and its first period after one is filler with no valid control
  word.

The model never uses the design's cycle timing. The design acts some
nanoseconds after the bench, and where that delay could change an outcome, the
MAC driver asks the model before it starts a packet and holds the packet until
only one outcome is possible. A LOCK that could fall on either side of a period
event is held the same way, because the two sides give different windows. The
bounds below only select stimulus, so a wider bound costs stimulus, never a
false result.

.. list-table::
   :header-rows: 1

   * - step
     - bound used by the model
   * - ACCEPT or COMMIT after the packet's first or last beat
     - 5 to 100 ns
   * - period event in the core after the basic-frame start
     - 2 to 30 ns
   * - ADVANCE of link n after the basic-frame start
     - by 40 + 32n ns
   * - end of link n's playout after the basic-frame start
     - by 30 + min(32(n + 1), 171) + 10 ns
   * - release of a reset inside the core
     - within 12 ns

Runs about the boundary itself (a sender 15 periods ahead, resets in
mid-packet) allow either outcome for the packets concerned. The east checker
then decides which one the design took from the frame it sends, and the model
settles its counters on that outcome. The lock sweep of the ``lock`` run is
the one place where a LOCK may straddle a period event on purpose. Locked in
the earlier period, the window is aligned one sequence number lower and that
period's ADVANCE counts the empty head lost, so the frame is released at the
same event and only the lost count differs by one. The bench reads the lost
count to learn which side the design took.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - east frames
     - each of the 8 frames of a period equals the model's frame word by word:
       control word in the low half of word 0, IQ words 1 to 15, zero IQ for
       filler, all zero for a zero period
   * - east timing
     - ``cpri_bf_strobe`` exactly D = 12 edges after the edge that takes S,
       64 words with ``cpri_valid``, ``cpri_hf_strobe`` only in basic frame 0
   * - zero periods
     - every word of a period that the core spends in a core reset, or that
       may be its first after one, is zero, even where the rest of the check
       is suspended around the reset
   * - stream
     - once the stream has started, ``cpri_valid`` is high in every cycle
       until a cpri reset, and low from 4 cycles into a cpri reset
   * - presentation time
     - the first word of a played frame leaves after its presentation time,
       counted from the period's own S
   * - latency
     - every played frame reaches the bus the same number of cycles after the
       start of the period that contains its presentation time, less 8 cycles
       a link slot; the run prints it once as ``FIGURE latency_cpri_cycles``
       (64 + D + 1 = 77), and once the output has recovered from a reset, a
       line ``latency after resets`` with the resets, their phase and the
       latency of the frames played since
   * - AHB-Lite
     - in every cycle of every run: IDLE, BUSY and unselected transfers get a
       zero-wait OKAY, writes to read-write registers complete with no wait
       state, fab reads have exactly one wait state, core reads 1 to 8 and
       store reads 1 to 16, the ERROR response is two cycles, ``ahb_hresp`` is
       low outside a data phase, and no transfer waits more than 20 cycles; a
       core read in the first cycle that the slave takes after a fab reset,
       with no read left to finish, has exactly 3 wait states
   * - ERROR cases
     - unmapped address, write to a read-only register, ``ahb_hsize`` other
       than 2, a core read during a core reset or across its assertion
   * - audit
     - at the end of a run the bench stops period events with a cpri reset
       250 ns into a period and reads every counter, ``STATUS``, the histogram
       and its total, one control-word entry of each link and, where a whole
       hyperframe is known, the power bins of all 64 carriers in the current
       hyperframe and of 8 carriers in each earlier hyperframe since the last
       cpri reset, up to 15 back

The bench finds the hyperframe bin index h by reading all 16 bins of one
carrier, because the specification does not fix the value of h in the first
hyperframe after a cpri reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - covers
   * - ``+test=workload +seed=1``
     - 8 flows, leads of 3 to 9 periods, control words on every link, 260
       periods across a hyperframe wrap, ``HIST_SHIFT`` 9; prints
       ``FIGURE egress_mbps`` and ``FIGURE egress_gap_cycles``; audit with
       power bins of two hyperframes
     - throughput, R4 at 3 lanes (the built ``POWER_LANES``), activity for
       power
   * - ``+test=reorder +seed=2``, ``+seed=12``
     - loss, duplicates, reordering, out-of-window packets, errors and
       truncation on the last beat followed by a good copy, sequence numbers
       across the 16-bit and 32-bit wrap, bad EtherType, subType, flowID and
       length, a control-word packet with an error on its last beat, new flow
       ID and subtypes; 4% of packets are sent two periods after their own
       period, which ADVANCE has counted lost. Presentation times have a
       nonzero top byte. Every flow is locked by a packet whose first beat
       has a partial ``mac_tkeep`` (1 to 22 bytes kept), and six periods later
       every packet has one on its first or a middle beat; in one period four
       of them also carry zero in the lanes not kept, which drops them under
       subType, and a good copy follows. With traffic held, three data
       packets that the window rejects (below the window, a duplicate of a
       valid slot, beyond the window) end with ``mac_tuser``, and three more
       carry one byte more than their length field gives. ``DROPS[4]`` and
       ``DROPS[3]`` must each rise by 3.
     - S4, S5 (bad control-word packet), finding 1, parser drop counters,
       the ``mac_tkeep`` rule, drop causes of rejected packets
   * - ``+test=ahead +seed=3``
     - flows 0 and 1 send 15 periods ahead with the send time swept across
       the period, flow 2 sends 16 periods ahead; every IQ word is checked.
       As in every run, the first packet of a flow often locks it between a
       period event and that flow's ADVANCE, and a 16-period sender shows a
       window one period ahead at once
     - R1, finding 2
   * - ``+test=timing +seed=4``
     - presentation times at the start, middle and end of a period, before and
       after it, 1 ns off its bounds, at the tolerance edges and 200 ns in, on
       every link; packets that arrive in their own period, whole and with
       their tail after the period. Every link then gets one head due three
       periods after its own period among heads due 3 ns before their period
       start, and 4 periods about 20 periods later must carry a played frame
       on every link. A sweep
       of 64 periods puts a presentation time 1 or 2 ns below
       B - ``TOLERANCE`` in every slot of every flow, with bit 1 both high and
       low, and one below A - ``TOLERANCE`` in every second period, in the
       slots of one parity with bit 1 low and of the other with it high. With all
       traffic held, flow 0's head packet is sent against its ADVANCE 16
       times, bisected to the cycle and then just after it, where the ACCEPT
       follows the ADVANCE through the pipeline. A late head of flow 0 then
       meets its ADVANCE on a slot that holds a stale time, and a LOCK of
       flow 2 meets link 2's ADVANCE at a moved ``tod_sync`` (see *Head time
       at the ADVANCE*). The run ends with one head due a period after its
       own on each link, checked in the same way.
     - R2, R10, S2, S3, heads that stay and the late-head bit, the head
       time that stage 2 leaves
   * - ``+test=lock +seed=5``
     - lock from random sequence numbers while the low 32 bits of the time of
       day wrap, steps of +7,777 and -3,001 ns, ``tod_sync`` moved 29 cycles
       into a period, then, after control words of frames 0 to 3 are
       written, 3 cycles into a frame with b mod 16 = 0 whose link 0 plays a
       packet, and four times 20 to 35 cycles into a period and again 3 to 6
       cycles later. The periods from each new frame 0 on are compared with
       the model (filler with their control words), and ``EGRESS_MISSED``
       must stay 0. Then 16 out-of-window packets in a row, and a cpri reset
       alone in mid-traffic; output must return on every link. Three directed
       cases follow the model findings: a flow 3 packet held back and sent two
       periods after its own (lost goes up by 1, late stays), a flow 7 lock
       35 ns after the period start, due 5 ns into that period (played at the
       next period, nothing lost or late), and a flow 6 lock swept across the
       period event in 14 steps down to 1 ns (played once, never late). With
       traffic still held, flow 6 then locks 7 times at ``TOLERANCE`` 31 with
       presentation times 25 ns into the period and the first beat from 30 ns
       before the period start to 6 ns after it, and must play the locking
       packet and the 3 after it. Flow 7 then plays one packet a period, due
       3 ns before its period start, and 12 steps of the time of day (S
       differences of 258 and 263 ns) each meet a packet whose first beat
       comes 9.6 to 6.5 ns before the step's period start. ``STATUS`` and
       ``ACCEPTED`` tell whether the packet locked the flow, and the flow must
       play every frame from the next packet on. The step's period event must
       fall between two such packets at most 1 ns apart. Last, flow 0 is locked
       by a packet whose pt + ``TOLERANCE`` lies exactly on a period start
       260 ns after the current one, which LOCK places one period early. The
       packet pauses after its first beat and is written from about 38 ns
       before that start to 99 ns after it, so its head is pending at flow 0's
       ADVANCE. The frame must play at the next period, and
       ``WINDOW_COUNT`` late must not move.
     - R3, S1, findings 1, 2, 3 and 7, LOCK on either side of a period event
       and across a step
   * - ``+test=resets +seed=6``
     - each reset alone in mid-traffic, mac resets in each beat of a packet,
       an access in the first cycle after each reset ends, all four resets
       together, all at 64 ns. A core reset of about 280 ns then takes 73
       one-beat frames, which ``INGRESS_DROPS`` must count exactly (in release
       1.2 they are not counted, and it must read 0). During a
       cpri reset of about 600 ns, 12 data packets 41 ns apart arrive with
       leads of 300 to 1,400 ns, and the histogram and ``STATUS`` are read
       before the reset ends. Ten cpri resets then come 1 to 9 ns after the
       edge that starts cycle 2 of a period, in frames with b mod 16 of 7 and
       0, as the core takes the period event and playout starts the period.
       Control words of frames 0 to 3 are written before each, the first two
       periods after it are compared with the model (filler with their
       control words), and ``EGRESS_MISSED`` must read 0. A core read of
       ``STATUS`` in the first cycle that the slave takes after a fab reset
       must have 3 wait states.
     - R6, resets of the specification, playout's period at a cpri reset
   * - ``+test=reset_phase +seed=7``
     - core and cpri resets at 0, 23, 71, 133, 197 and 251 ns into a period.
       Between the two sweeps, with traffic held, a core reset, then
       ``tod_sync`` moved 12 and, two periods later, 14 cycles into a period,
       which cuts each; traffic then resumes, and a core reset 50 ns into a
       basic frame with b mod 16 = 0 spans a ``tod_sync`` 40 cycles later and
       ends at it. In release 1.1 the run ends with 16 core resets, each
       100 ns into a basic frame, one in each phase of b mod 16, with
       ``EGRESS_MISSED`` read after each. In release 1.2 one of them falls in
       frame 255, and the run then misses a period, overflows the ingress
       FIFO and reads every core register after a core reset
     - R6, egress seek after a core reset, finding T1, core registers after a
       core reset
   * - ``+test=ahb +seed=8``
     - register defaults and read-back, a pipelined sequence of 21 transfers
       with IDLE, back-to-back and ERROR transfers, a core reset 1, 5, 9 and
       13 ns into a store read, accesses during the core reset and in the
       first cycle after it
     - R5, R7
   * - ``+test=control +seed=9``
     - 30% of control-word packets lost, short packets of 1 to 8 words. With
       traffic held, 160 filler periods are started by a ``tod_sync`` and
       ended by another 7 to 46 cycles later, the first 21 or 36 cycles into
       a period or after playout has finished it, so that every control-word
       read misses and some period events meet a read in flight.
       ``LINK_COUNT[n][2]`` must then stay within the model, which allows at
       most one miss a period on each link. Eight ``tod_sync`` pulses, each
       56 cycles into a period after playout has finished it, then move the
       power bins on to h = 8, and traffic fills that hyperframe. The audit
       reads the bins of all nine hyperframes and of the earlier ones that
       the model knows, up to 15 back.
     - S5, power-bin addressing, control-word misses on their own link
   * - ``+test=latency +seed=10``, ``+seed=11``
     - core, cpri, mac, fab and combined resets at random phases and lengths;
       the latency figure must keep one value
     - R6, latency across resets and seeds

Every run also checks the AHB-Lite rules and the east bus in every cycle, and
the latency against D, so the figure is the same across seeds by construction.
Design review rows R8, R9, R11 and S6 are layout and timing rows, and no run
covers them.

The model findings of *Reorder window models* map to the runs as follows.

.. list-table::
   :header-rows: 1

   * - finding
     - case
     - what fails on a design without the rule change
   * - 1, a packet counted lost and late
     - ``lock``, flow 3 sent two periods late; ``reorder``, 4% of packets
     - late goes up with lost (directed check and audit)
   * - 2, LOCK before the flow's ADVANCE of the same period
     - ``lock``, flow 7; ``ahead``, first lock of each flow
     - the frame is played one period early, or a later packet is taken
       into a window that is one period ahead
   * - 3, the period event between the stages of a locking ACCEPT
     - ``lock``, flow 6 sweep
     - the frame of the lock at the period event is not played
   * - 7, a LOCK one period early and a pending head
     - ``lock``, flow 0 written across the period event
     - the head is counted late and its frame is not played

The flow 7 case depends on the LOCK reaching the reorder manager before link
7's ADVANCE. At 3 lanes links 0 to 6 take at least 7 x 64 / 3 cycles, so that
ADVANCE comes at least about 130 ns after the period event. The flow 6 sweep
shows that an ACCEPT meets the period event when its first beat comes about
7 ns before the basic-frame start, so the flow 7 packet, whose first beat
comes 35 ns after it, locks about 42 ns after the event.

What the bench does not check
-----------------------------

* ``POWER_LANES`` other than 3 in the sign-off bench, which cannot override
  parameters. ``make lanes`` runs the twelve runs at 4 and 8 lanes (see *Lane
  counts*).
* A head taken in stage 2 while its ADVANCE is in stage 1 is sent only on
  flow 0 (a late head on a stale slot) and on flow 2 (a LOCK at a moved
  ``tod_sync``). A head of a locked flow that is due after its period and
  meets its ADVANCE that way, on a slot whose time reads before the period,
  is not sent (see *Head time at the ADVANCE*).
* The rule that no LOCK is made before the first period event after a reset,
  except during a cpri reset. ``resets`` sends packets while a cpri reset
  holds period events off, but no run sends one between a core reset and the
  first period event after it.
* The exact cycle of the finding 3 hazard. The sweep brackets the period event
  between two send times at most 1.5 ns apart and fails if it cannot, but it
  cannot see in which cycle the ACCEPT entered stage 1.
* Which of the ``lock`` run's packets against a step met the step's period
  event in the pipeline. An ACCEPT that gets RETRY there and is sent again
  looks at the ports like one after the event, so the run brackets the event
  between packets that entered the old window and packets that locked the
  flow, and relies on the packets just after it for the case.
* A draining head at ADVANCE and the protocol-error count. Neither can be
  reached from the ports, and ``PROTOCOL_ERRORS`` must read 0.
* Presentation times more than 32,767 ns from a period bound, where the
  16-bit comparison differs from the 32-bit rule.
* A parser write and a playout read of the same control-word entry close
  together. Control-word packets are kept at least four periods ahead of use.
* Which words a bad control-word packet reached. Each entry that it carried
  may keep its committed word or become invalid, and the stored data of those
  entries is not read back.
* ``ACCEPTED[n]`` for a packet cancelled later, and the histogram for an
  ACCEPT repeated after RETRY, are checked as ranges. So is ``ACCEPTED[0]``
  for a head packet of the ADVANCE sweep that was taken first, because its
  COMMIT may come before or after the ADVANCE.
* Around a core reset the frames are not compared with the model, but every
  word of a period that the core spends in reset, or that may be its first
  after one, must be zero. The period that a cpri reset or a moved
  ``tod_sync`` cuts after its seek is not compared, and the runs that move
  ``tod_sync`` for other reasons leave the periods around it unchecked.
* ``EGRESS_MISSED`` after a core reset that ends 16 to 41 ns after a
  period start. The egress read side may then leave its own reset before or
  after that period's seek, so the model allows either count, and a read
  checks a range. The release 1.2 steps of ``reset_phase`` keep their resets
  out of that window.
* Counters of the links that a cpri reset or a moved ``tod_sync`` may cut
  during playout are checked as ranges, so a control-word miss that is
  counted on a later link is found only where it makes link 0 count more
  than one miss a period. ``EGRESS_MISSED`` after a cpri reset is compared
  only in the ``resets`` cases above, where ``tod_sync`` comes at least 10
  cycles after the release.
* A control-word miss counted on the wrong link at 3 lanes. The ``control``
  sweep shows such a miss only where a period event ends a filler period
  one core cycle after a link's control-word read, with no other read left
  to finish. At 3 lanes none of its periods ends that way.
* A transfer in the first cycle after a reset is expected to be ignored: the
  fab write does not take effect, ``tod_sync`` is not taken, the MAC packet is
  dropped whole. A core read in that cycle may get ERROR or OKAY with the reset
  value.
* ``cpri_valid`` may rise anywhere between the first period start and its
  first ``cpri_bf_strobe``.
* Scan shift and the four-state reset behaviour have their own scripts.

Results
-------

The runs below are those of the sign-off bench (``signoff run
signoff/roe_analyzer.toml -j 1 --only bench``, Verilator 5.046) on the
release 2.3 RTL with its bench (commit ``d6aaee0``). Run times are
wall-clock seconds for the simulation alone, one run at a time, on a machine
that was also running a sign-off and the window models.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
     - simulated (us)
     - run time (s)
   * - ``workload``, seed 1
     - pass
     - egress_mbps 62,914.7, egress_gap_cycles 0, latency_cpri_cycles 77
     - 83
     - 2.30
   * - ``reorder``, seed 2
     - pass
     - latency_cpri_cycles 77
     - 29
     - 0.75
   * - ``reorder``, seed 12
     - pass
     - latency_cpri_cycles 77
     - 29
     - 0.73
   * - ``ahead``, seed 3
     - pass
     - latency_cpri_cycles 77
     - 24
     - 0.61
   * - ``timing``, seed 4
     - pass
     - latency_cpri_cycles 77; flow 0's ADVANCE between head packets at
       -5.65 and -5.81 ns
     - 95
     - 2.42
   * - ``lock``, seed 5
     - pass
     - latency_cpri_cycles 77; period event between locks at -6.30 and -6.23 ns
     - 188
     - 4.63
   * - ``resets``, seed 6
     - pass
     - latency_cpri_cycles 77
     - 93
     - 2.56
   * - ``reset_phase``, seed 7
     - pass
     - latency_cpri_cycles 77
     - 172
     - 4.35
   * - ``ahb``, seed 8
     - pass
     - latency_cpri_cycles 77
     - 34
     - 0.89
   * - ``control``, seed 9
     - pass
     - latency_cpri_cycles 77
     - 95
     - 2.11
   * - ``latency``, seed 10
     - pass
     - latency_cpri_cycles 77
     - 34
     - 1.00
   * - ``latency``, seed 11
     - pass
     - latency_cpri_cycles 77
     - 34
     - 0.67

The twelve runs take 23.0 s together.

Every run prints ``FIGURE latency_cpri_cycles 77``, so the latency is the same
across seeds and resets. The workload measures 62,914.7 Mb/s on the east bus
with no gap cycle, the full 62.91 Gb/s of the specification, at 3 power lanes.

The same bench on the RTL before those changes fails four runs, each on one of
the new rules:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
     - first failure before
   * - ``ahead``, seed 3
     - fail
     - pass
     - 8,336 ns, link 2 plays packet 0xd204 at frame 31, model expects filler
   * - ``reorder``, seeds 2 and 12
     - fail
     - pass
     - 12,080 ns, link 5 frame 45 carries word 0 of the control-word packet
       with an error on its last beat; then late counts of 1 to 5 on every
       flow where the model expects 0
   * - ``lock``, seed 5
     - fail
     - pass
     - 26,614 ns, flow 3 resent packet: lost went up by 1 and late by 1; then
       link 7 plays the flow 7 packet at frame 48, one period early
   * - the other 8 runs
     - pass
     - pass
     -

The ``ahead`` failure at 8,336 ns was the design's, and it is finding 2. Flow
2's first packet arrived 28 ns after a period start and locked the flow before
link 2's ADVANCE of that event. The old RTL applied that ADVANCE to the new
lock, counted the empty head lost and moved the base one period ahead of the
specification. At 3,926 ns sequence number 0xd204, due in the period of
frame 31, then came with d = 16 by the specification, out of window, and the
design took it with d = 15 and played it. With the fresh rule the ADVANCE
leaves the new lock alone, and the run passes.

Each new check was seen to fail on a bad design. The old RTL fails the finding
1 and 2 cases and the commit rule as the table shows. For finding 3 a copy of
the reorder manager that marks every LOCK fresh, without the stage bit, was
run through ``lock``. The sweep lock at -7.69 ns, at the period event, loses
its frame: filler is sent at frame 167 where the model expects the packet
(51 failures). With the RTL assertions left in, ``fresh_clear_check`` fires
in that same attempt. Earlier checks were each
seen to fail on a wrong expectation before they were trusted: a bench built
with D = 13 fails at the first period.

All twelve runs also pass in the four-state simulator with the RTL assertions
on (``make bench``, 11 s for the twelve).

Latency across resets and runs
------------------------------

The east output must leave the pins a fixed number of ``cpri_clk`` cycles after
the start of the period that holds a frame's presentation time (its bounds
moved ``TOLERANCE`` earlier), whatever resets came before. *East latency* derives D = 12 cycles from the basic-frame
start to ``cpri_bf_strobe``, so a frame of link 0 leaves 64 + D + 1 = 77 cycles
after the start of the period that holds its presentation time, and link n
8n cycles later. The bench measures D at the first strobe of every run, checks
every played frame against the first one, and after each recovery from a
reset prints the latency of the frames played since.

The table below is generated by ``make latency-table``, which runs
``latency``, ``resets`` and ``reset_phase`` with four seeds each in the
four-state simulator and tabulates the logs with ``scripts/latency_table.py``.
The script fails when a run does not pass, when a line cannot be read, or when
any latency differs from 77 or any D from 12, and it was seen to fail on a log
with one latency changed to 78 and on one with a reset it could not read. A
reset phase is the time from the latest basic-frame start to the reset's
assertion, and a reset of all four inputs together counts once.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - resets applied
     - reset phases (ns into the period)
     - latency (``cpri_clk`` cycles)
   * - ``latency``
     - 10
     - core 2, cpri 2, mac 1, fab 1, all four 1
     - 35, 43, 56, 58, 81, 115, 187
     - 77 after each of 7
   * - ``latency``
     - 11
     - core 2, cpri 2, mac 1, fab 1, all four 1
     - 39, 117, 131, 154, 193, 242, 254
     - 77 after each of 7
   * - ``latency``
     - 20
     - core 2, cpri 2, mac 1, fab 1, all four 1
     - 11, 74, 89, 108, 149, 225, 234
     - 77 after each of 7
   * - ``latency``
     - 21
     - core 2, cpri 2, mac 1, fab 1, all four 1
     - 29, 32, 100, 114, 119, 127, 211
     - 77 after each of 7
   * - ``reset_phase``
     - 7
     - core 27, cpri 6, mac 1
     - 0, 23, 46, 50, 71, 100, 103, 133, 197, 202, 251
     - 77 after each of 33
   * - ``reset_phase``
     - 25
     - core 27, cpri 6, mac 1
     - 0, 23, 46, 50, 71, 100, 103, 133, 197, 202, 251
     - 77 after each of 33
   * - ``reset_phase``
     - 26
     - core 27, cpri 6, mac 1
     - 0, 23, 46, 50, 71, 100, 103, 133, 197, 202, 251
     - 77 after each of 33
   * - ``reset_phase``
     - 27
     - core 27, cpri 6, mac 1
     - 0, 23, 46, 50, 71, 100, 103, 133, 197, 202, 251
     - 77 after each of 33
   * - ``resets``
     - 6
     - core 2, cpri 12, mac 9, fab 2, all four 1
     - 5, 6, 7, 8, 9, 10, 11, 12, 13, 23, 25, 26, 27, 29, 33, 36, 37, 61, 70, 128, 150, 167, 190, 227, 260
     - 77 after each of 9
   * - ``resets``
     - 22
     - core 2, cpri 12, mac 9, fab 2, all four 1
     - 5, 6, 7, 8, 9, 10, 11, 12, 13, 20, 23, 25, 26, 29, 33, 37, 38, 70, 150, 179, 190, 244, 245, 260
     - 77 after each of 9
   * - ``resets``
     - 23
     - core 2, cpri 12, mac 9, fab 2, all four 1
     - 5, 6, 7, 8, 9, 10, 11, 12, 13, 23, 25, 26, 29, 33, 36, 37, 49, 70, 150, 165, 179, 189, 190, 233, 260
     - 77 after each of 9
   * - ``resets``
     - 24
     - core 2, cpri 12, mac 9, fab 2, all four 1
     - 5, 6, 7, 8, 9, 10, 11, 12, 13, 21, 24, 25, 29, 33, 37, 39, 65, 70, 111, 128, 149, 150, 190, 213, 260
     - 77 after each of 9

Every run measured D = 12, and the latency after every one of the 196
recoveries is 77 cycles, the value of the specification (run on commit
``d6aaee0``, the release 2.3 RTL and its bench).

Mutant check
------------

The sign-off mutant check draws 30 mutants from all modules and 20 from the
control logic, and counts a mutant as caught when one of the twelve runs fails
on it. You run it with ``signoff run signoff/roe_analyzer.toml -j 4 --only
mutants``, which took 294 s with the bench of this revision. The draw is
fixed, so the same mutants come back on every run.

.. list-table::
   :header-rows: 1

   * - draw
     - first draw
     - before these cases
     - now
     - needed
   * - all modules
     - 21 of 30
     - 25 of 30
     - 26 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 20 of 20
     - 14

Each case below was seen to fail with its mutant as the bad input, on a bench
built in the four-state simulator against the mutated netlist of the draw, and
passes on the design. The times are those of that simulator, and the sign-off
check, which uses Verilator, confirmed each as caught.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first failure with the mutant
   * - bit 1 of flow 3, slot 11's stored presentation time stuck at 1
     - ``timing``
     - 12,536 ns, link 3 carries a frame where the model expects filler
       (bound sweep)
   * - bit 6 of the ingress drop count inverted
     - ``resets``
     - 21,522 ns, ``INGRESS_DROPS`` reads 9 after 73 drops, model 73 to 85
   * - address bit 3 of power-bin bank 0 stuck at 0
     - ``control``
     - 41,198 ns, carrier 0's sum of h = 8 is found in bin 0, and
       ``POWER_BIN[1][0]`` then disagrees with it
   * - stage 1 does not see the base that a stepping ADVANCE of the same
       flow in stage 2 moves
     - ``timing``
     - 44,469 ns, link 0 sends filler where the model expects the follower
       packet, because the head packet taken behind the ADVANCE holds its slot
   * - the parser's runt mask with ``side_last`` stuck at 1
     - ``reorder``, seeds 2 and 12
     - 2,477 ns (seed 2), link 6 sends filler where the model expects the packet
       that locked flow 6; 2,444 ns (seed 12), the same on link 5
   * - ``response_valid`` of the core register read stuck at 1 between
       launches (control)
     - ``resets``
     - 38,834 ns, the first-cycle core read after a fab reset takes 5 wait
       states
   * - bit 35 of the seek bound stuck at 1 (control)
     - ``reset_phase``
     - 33,853 ns, word 0 of the first period after the core reset across
       the ``tod_sync`` is not zero (64 words)
   * - bit 20 of ``now`` inverted while the core copy of the cpri reset is
       asserted (control)
     - ``resets``
     - 31,886 ns, ``HISTOGRAM[0]`` reads 5 during the cpri reset, model 0

The drop count mutant shows only after an odd number of drops, because the
inverted bit flips back on every second increment. That is why the case sends
73 frames.

The runt mask is unrolled for header bytes 12 to 25, and the drawn mutant
forces the mask of byte 22 only, the top byte of the presentation time. It
shows for a non-last first beat that keeps 22 bytes or fewer, and only where
that byte is not zero and matters, which is at LOCK and in the histogram. The
``reorder`` run therefore starts the time of day with 0x5A in that byte and
locks every flow with such a beat. With the mutant the lead becomes huge, no
LOCK is made, and the first frames of the flows are filler.

The core read mutant holds ``response_valid`` high in every core cycle that
is not a launch. The fab side samples it only after a launch, except while a
fab reset stops the phase register, so it shows as two more wait states on a
core read in the first cycle that the slave takes after a fab reset.

The ``now`` mutant inverts bit 20 in every cycle of the cpri reset, so about
every second packet that arrives during the reset is histogrammed 2^20 ns off,
in bin 0 or 31. Twelve packets at spacings that fall on both cycle parities
make the outcome certain.

The seek bound mutant of entry 35 needs a seek that finds nothing while
entry 35 holds a first-word mark with the sought tag. Seeks find nothing right
after a core reset, because the core reset clears the FIFO pointers but not
the marks. The two cuts of the ``reset_phase`` case move the entry at which
every period starts from 0 to 16 and then to 35, and the run then holds the
core in reset across a ``tod_sync``, so that the first seek after the reset
looks for tag 0 while entry 35 holds the mark of the last frame with
b mod 16 = 0. The mutant takes that stale mark and sends its old words where
the design sends zero words. The cut lengths of 16 and 19 words were measured
in scratch runs with a probe bound into the egress FIFO, at eight phases
between the clocks; they hold for this run's timing, and a change earlier in
the run can move them.

Four mutants of the all-modules draw survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run fails
     - what would catch it
   * - the egress seek bound with bit 2 of the constant for entry 6 inverted
     - It adds entry 6 to the search while the synchronized write pointer is
       3 to 6, and changes the outcome only at a seek that finds nothing while
       entry 6, beyond that pointer, still holds a mark with the sought tag.
       Such seeks come only after a core reset, or for a period whose first
       word is late. After a core reset the first period is written from
       entry 0, and the write pointer runs 4 or 5 words ahead of its
       synchronized copy at the seek, so entry 6 is always written again
       before the copy reaches 3 (scratch runs at 14 phases). After a cut by a
       moved ``tod_sync`` the next period plays filler without ADVANCE, its
       first word came 10 to 13 cycles after the period event in scratch
       runs, and the seek still found it with about two ``cpri_clk`` cycles to
       spare.
     - A seek that finds nothing with the synchronized write pointer at 3 to
       6, which no run produces. ``make formal`` shows that none comes within
       60 core cycles of the end of a core reset, from any earlier FIFO
       contents and any phase between the clocks; the unbounded proof did not
       finish (see *Formal check of the seek bound*). ``make
       seek-stop-test`` makes such seeks on the FIFO alone (see *Unit test
       of the egress seek*).
   * - the playout output buffer, whose shift from entry 2 into entry 1 loses
       its link number
     - That write happens only when all three entries are full with no read
       in flight, which needs the lanes or the egress FIFO to stall longer
       than the read latency. At 3 lanes neither happens, and the only visible
       effect would be a false first-word mark between links 0 and 1.
     - A power-bin audit after a cpri reset that cuts playout, at 4 or 8
       lanes, reading both links' carriers of the bin before a later
       hyperframe overwrites it. The runs of ``make lanes`` at 4 and 8 lanes
       reach the shift on a link boundary twice but do not catch the mutant
       (see *Lane counts*), and at 3 lanes the shift never falls on a link
       boundary, so the draw at 3 lanes cannot catch it.
   * - the payload read flow taken from the second read stage instead of the
       first
     - It differs only when beat 0 of a link is read in the cycle right after
       beat 7 of the previous one, which needs two read credits in a row. At
       3 lanes the credits come at the lane rate, one in about 2.8 cycles.
     - None from the ports. The runs of ``make lanes`` at 3, 4 and 8 lanes
       never read beat 0 of a released frame in the cycle after beat 7 of
       the previous link, since the next ADVANCE returns at least 3 cycles
       after that read (see *Lane counts*). The mutant is equivalent for
       this playout.
   * - the inverted clock pin of payload bank 2
     - In a zero-delay simulation the bank samples its registered inputs half
       a cycle early and its output is still captured at the next edge, one
       cycle early but held. The output could differ only for two reads of
       bank 2 in consecutive cycles, and bank 2 holds beats 2 and 6 of a link,
       which playout reads four beats apart, never in consecutive cycles. Writes do not change the output,
       so a read after a write at the same edge looks the same.
     - No bench-side check, because the macro models stay as they are. A timed
       gate-level simulation with SDF would show setup and hold violations at
       the bank's pins, and static timing sees the half-cycle paths.

The all-modules figure is 26 of 30 against the 26 needed, and the
control figure 20 of 20 against 14.

On the release 1.1 sources (the patched RTL and bench) the draw gives 26 of 30
with the same four survivors, and 19 of 20 in control logic (run 14). The
control draw on the 1.0 RTL proves mutant 97 (``ingress_parser.sv`` line 254,
``entry_index <= 4'd3`` stuck at 0) equivalent and replaces it. On the
patched RTL that proof stops undecided, so the mutant counts as a survivor.
The 1.0 bench on the patched RTL gives the same 19 of 20, so the new test
does not cause it. The release 1.2 sources give the same 26 of 30 and 19 of
20, with the same five survivors (run 16).

Mutants of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The sign-off of release 2.0 (run 19) draws its mutants from the gated RTL,
with the nine arrays packed, and catches 28 of 30 over all modules and 20 of
20 in control logic, against the 26 and 14 needed. It proved mutants 5, 12,
30 and 99 equivalent at the outputs and replaced them, and mutants 8 and 10
survive. An earlier function run on the RTL before the arrays were packed
(``make signoff-function``) could not prove equivalence, since its prover
cannot model a memory of several write clocks. It caught 26 of 30 and 19 of
20, with survivors 5, 10, 12, 26 and 99 (its mutant 26 is not in the later
draw). The table gives both draws' survivors. Each of them is reproduced as a patch
of ``rtl/`` in ``tests/cases/``, and the lock-step run against the release 1.2
RTL (see *Release 2.0 against release 1.2*) was tried on each patched copy.
``make p1-test`` passes on all five copies, so it catches none of them.
Mutants 8 and 10 are now caught by unit tests of their own units, described
below.

.. list-table::
   :header-rows: 1

   * - mutant
     - patch
     - check that catches it
   * - 5 (all): ``!rst_n`` stuck at 0 in the enable of page 0's word gate in
       ``core_register_read.sv``
     - ``mutant_5_page_gate_reset.patch``, drops the term for page 0 only,
       which is the mutant exactly
     - none, equivalent at every register (see below)
   * - 10 (all): bit 2 of the constant inverted in ``6'(i) < search_stop``
       of the egress seek, entry 6 only
     - ``mutant_10_seek_bound.patch``, compares 2 in place of 6 for entry 6,
       which is the mutant exactly
     - ``make seek-stop-test``, 5 seeks find the stale mark at entry 6,
       the first at 908.7 ns (the lock-step run passes, as in release 1.2)
   * - 8 (all, run 19): the read of ``payload_read_flow`` takes
       ``line_link[1]`` in place of ``line_link[0]`` in ``playout.sv``
     - ``mutant_8_payload_read_flow.patch``, the same change in the text
     - ``make payload-link-test``, 17 store reads of the wrong flow, the
       first at 306.5 ns (the lock-step run passes all twelve runs, 35 s)
   * - 12 (all): ``core_rst_n`` stuck at 1 in the reset branch of
       ``period_first`` in ``timebase.sv``
     - ``mutant_12_period_first_reset.patch``, loads ``period_first`` in the
       reset branch with the value of the other branch, which is the same
       logic in a different text
     - ``make lockstep``, all twelve runs stop at ``u_timebase.period_first``,
       the first at 130 ns in ``workload`` (with the open-gate reference)
   * - 26 (all): address bit 1 inverted in the write of ``entry_link`` that
       shifts entry 2 into entry 1 in ``playout.sv``
     - ``mutant_26_entry_link_shift.patch``, skips that write for entry 1.
       The mutant writes address 3, which the three-entry array does not
       have, so the write is lost in both
     - ``make lockstep``, all twelve runs stop at ``u_playout.entry_link``,
       the first at 234 ns in ``workload`` (with the open-gate reference)
   * - 99 (control): ``entry_index <= 4'd3`` stuck at 0 for
       ``fresh_b_high`` in ``ingress_parser.sv``
     - ``mutant_99_fresh_b_high.patch``, the same change in the text
     - ``make lockstep``, all twelve runs stop at ``u_ingress_parser.b_high``,
       the first at 1,065 ns in ``workload`` (with the open-gate reference)

The three caught mutants change registers but no output that the bench sees,
which is why only the lock-step run finds them. Mutant 12 leaves
``period_first`` at 1 from the core reset to the first period event, and
playout reads it only with ``period_valid``, when both designs load the same
value. Mutant 99 clears ``b_high`` and ``skid_high`` for a data continuation
entry. For data, ``b_low`` is set whenever ``b_high`` is, and the high flags
are read only for control words, so the written beats are the same. Mutant 26 keeps entry 1's link when entry 2 shifts down. At 3
lanes entry 2 is never written in the bench, so its first difference is an
unknown link copied in the reference against the held link 0. In two states the
entries would differ as soon as entry 1 holds a link other than entry 2's
initial value, but that was argued and not run.

Mutant 5 is equivalent to the design. The page words of the core register
read have no reset, and their gate opens during reset or when the next word
differs from the held one. Without the reset term the gate is closed only in
cycles in which the register would load the value it already holds, so every
register has the same value in every cycle. The reset term is there for the
rule that every gate is open during its reset. With the mutant, the
lock-step run passed all twelve runs against release 1.2 (36 s), and passes
them against the open-gate reference of the repaired RTL (55 s). No formal proof was run, and no
assertion can catch a mutant that changes no register.

Mutant 10 is the seek bound mutant of the release 1.2 draw (see the table
above), and release 2.0 leaves the search logic of the egress FIFO as it was.
With the mutant, the lock-step run passes all twelve runs (32 s), so no seek
in the bench reaches the changed bound. ``make formal`` now reads the clock gate
and the register file's new ports, and passes on the 2.0 RTL, but it checks
only that the assembled design never reaches the changed bound, and it does
not fail on the mutant.

Mutant 8 reads the payload with the link of the line stage before. With it
the lock-step run passes all twelve runs, so at every payload read of the
bench both stages hold the same link. At the top-level ports no run can make
them differ (see *Mutants at more lanes*), so only a test of playout alone
reaches it.

Mutants of the repaired RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant draw of the repaired RTL, with the bench of the repairs, catches
28 of 30 over all modules and 19 of 20 in control logic, against the 26 and
14 needed, in the sign-off of run 29, in ``make signoff-function`` on
commit ``7aae238`` (372 s with 8 threads) and, with the release 2.3 RTL and
bench, in the sign-offs of runs 30 and 31. Three mutants were proved
equivalent and replaced. The sign-off's rule set aside mutant 104 (the
late-head bit of flow 5 stuck at 0 in the unlock branch) and, in run 29,
mutant 99 as well, which runs 30 and 31 proved equivalent. The draws of
runs 30 and 31 hold the same mutants as that of run 29, with the same
verdicts otherwise. Three survive, and a unit test catches each of them
(``make mutant-survivors``):

.. list-table::
   :header-rows: 1

   * - mutant
     - patch
     - check that catches it
   * - 10 (all): bit 2 of the constant inverted in ``6'(i) < search_stop``
     - ``mutant_10_seek_bound.patch``, as in release 2.0
     - ``make seek-stop-test``, 5 failures
   * - 30 (all): ``payload_read_flow`` takes ``line_link[1]``
     - ``mutant_8_payload_read_flow.patch``, mutant 8 of the release 2.0 draw
     - ``make payload-link-test``
   * - 90 (control): bit 4 of the found index stuck at 0 in the search for
       the newest marked word below the write pointer
     - ``mutant_90_found_index_bit.patch``, the same change in the text
     - ``make seek-stop-test``, 9 failures (entry 20 read in place of entry
       4, the first at 469 ns)

Mutant 90 maps a found entry of 16 to 31 onto 0 to 15, and 48 to 63 onto 32
to 47, in the search below the write pointer. No top-level run fails on it,
and why the bench's seeks miss those entries was not traced. The seek stop
test's seeks over marks at such entries show it.

Unit test of playout reads
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make payload-link-test`` runs ``tests/payload_link/payload_link_tb.sv``,
which holds ``playout`` at 4 lanes and stand-ins for everything around it.
The window answers every ADVANCE with a planned result, and checks each
RELEASE. The payload store returns a word made from its flow, slot and beat
3 cycles after each read. The control-word store returns a word made from
its link and frame 3 cycles after each read, with a miss on a few links.
The egress FIFO is always ready, and the lanes take a beat in every cycle or
at 120 bits a cycle. The test plays 10 periods of 260 cycles. The first is
filler on every link. In the others each link is RELEASED, except a few that
are LOST or STAY. The test checks these at the ports of playout:

.. list-table::
   :header-rows: 1

   * - port
     - expected
   * - ADVANCE
     - links 0 to 7 in order, over the bounds of the period that ended
   * - control-word read
     - links 0 to 7 in order, with the period's frame number
   * - payload read
     - flow, slot and beats 0 to 7 of each RELEASED link, in order
   * - egress word
     - 64 words a period, link by link, each equal to the planned word:
       the control word in the low half of beat 0, the store's words for a
       RELEASED link and zero IQ for filler, with the first-word mark on
       link 0's beat 0 and the tag b mod 16
   * - RELEASE
     - the flow and slot of each RELEASED link, after its beats
   * - link counters
     - the planned played, filler and missed counts of every link

The case of the mutant needs a link's beat 0 read right after the reader's
last beat of the link before, so that the two line stages hold different
links at the store read. Playout sends the next ADVANCE when beat 4 of the
current link is written, and beat 7 is read by the next cycle at the latest.
With the reorder manager's result 3 cycles after the handshake, the decision
comes at least 3 cycles after that read, and the case needs it in the next
cycle. The test's window therefore answers 1 cycle after the handshake,
except in periods 5 and 6, where it answers in 3.
A counter in the test, the only look inside playout, counts the store reads
at which the two line stages hold different links. The test fails when that
count is 0, so that it cannot pass without reaching the case. The last line
is ``PAYLOAD LINK PASS`` or ``PAYLOAD LINK FAIL``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``rtl/``
     - passes, 640 words, 17 store reads with the line stages on
       different links (3 to 5 in each of periods 1 to 4, none in the
       others), under a second
   * - mutant 8 (``make payload-link-test-bad-input``)
     - fails with 34 failures, 17 reads such as ``payload read of flow 1
       slot 11 beat 0, expected flow 2 slot 11 beat 0`` at 306.5 ns, and
       the 17 egress words that carry the wrong flow's beat 0

In scratch runs of the same test with one result delay for all periods, the
case came only with a delay of 1 cycle at 4 to 7 lanes (27 to 38 times).
At 3 and 8 lanes, where the ADVANCE goes out at beat 5, and with delays of 2
or 3 cycles at any lane count, it never came. The lanes paced at 120 bits a
cycle never reached it at 4 lanes either. The block is built at 3 lanes with
the reorder manager's 3 cycles, where the case cannot come, so the mutant
changes no output of the built design. The test holds playout's reads at 4
lanes for a window faster than the reorder manager.

Unit test of the egress seek
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make seek-stop-test`` runs ``tests/seek_stop/seek_stop_tb.sv``, which
drives ``egress_fifo`` alone, with the write side on a 1.0 ns clock and the
read side on a 4.069 ns clock. The test keeps its own copy of every entry's
word, first-word mark and tag, and of both pointers. Before each seek it
waits 12 read cycles, so that the synchronized write pointer has reached
the read side. A seek must then find the newest word with the sought tag
and a first-word mark between the read pointer and that write pointer, or
nothing. After a seek that finds a word, the test reads and compares every
word up to the next mark or the write pointer.

The test first writes 40 words with marks at entries 0, 6 and 20 and finds
and reads each period. Entry 6 keeps its mark with tag 5 while the pointers
move on. Two sweeps follow, each with the seek stop at 2 to 7:

#. After a reset of both sides (64 ns, as a core reset resets both), the
   test writes that many unmarked words from entry 0 and seeks tag 5. The
   seek must find nothing. A marked word with tag 5 is then written and
   must be found and read.
#. Across the wrap of the pointers, a seek for an absent tag moves the read
   pointer to entry 60, the test writes unmarked words to the stop in the
   next lap, and seeks tag 5 with the same expectations.

Three seeks then pass over two marks of tag 0 with 2, 4 and 6 unmarked words
between them, as a period that a moved ``tod_sync`` cut before its seek
leaves its mark ahead of the next period's. Each must find the second mark
and read the words after it.

With the stop at 3 to 6, entry 6 lies beyond the stop and still holds the
stale mark, which is the mutant's case. A stop of 7 gives the same result
with the mutant, which leaves it as a control. The test
counts the seeks of this kind and fails when there are none. The last line
is ``SEEK STOP PASS`` or ``SEEK STOP FAIL``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``rtl/``
     - passes, 39 seeks, 64 words read back, 8 seeks that pass over the
       stale mark (4 in each sweep), under a second
   * - mutant 10 (``make seek-stop-test-bad-input``)
     - fails with ``after a reset, stop 3: seek for tag 5 between entries 0
       and 3 found a word, expected nothing (entry 6 holds a stale mark with
       that tag)`` at 908.7 ns, the same at stops 4, 5 and 6 and across the
       wrap at stop 3. At stops 2 to 5 the seek after the new mark takes the
       stale entry 6 as the newest mark, so the words read do not match. The FIFO then no longer matches the test's copy, its
       write side stops taking words, and the run ends at its 20 us
       watchdog.
   * - release 2.1 FIFO, which took the oldest mark
     - fails with ``two marks of tag 0 with 2 words between: entry 11 read
       as 5a0001ca, written as 5a0001cd`` at 4,029.6 ns, and the same with 4
       and 6 words between (18 failures).

The seeks of the test are not all seeks that the assembled design can make.
After a core reset playout writes link 0's eight words at once, so the
design never stops at entries 3 to 6 with a stale entry 6 beyond (see the
release 1.2 table above). The test holds the contract of the FIFO for any
order of writes and seeks.

Running the mutant survivors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make mutant-survivors`` applies each patch to a copy of ``rtl/``. For
mutants 8 and 10 it runs the bad input of the unit test in
``MUTANT_UNIT_CASES``, which passes only when the test fails with its
mutant's message (``payload read of flow`` and ``found a word, expected
nothing``). For mutants 12, 26 and 99 it runs ``make lockstep-bad-input``
with the patch and the register of the table. Each patched copy runs as
``dut`` against the open-gate reference of the unpatched ``rtl/`` (see
*Release 2.0 against release 1.2*), so a mutant shows at the first register
that it changes. For mutant 5 it only checks that the patch still applies and
lists it as not caught. It passes only when both unit tests fail as expected
and each of the three lock-step runs stops at its register in every failing
run. All five patches apply to the repaired RTL unchanged. On that RTL the
target took 41 s with 4 threads, 2 s of it for the unit tests, because every
run stops at its first difference. Mutants 12, 26 and 99 stop all twelve runs
at their registers, the first at 130, 234 and 1,065 ns in ``workload``.

Each of its checks was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - mutant 10 with ``u_egress_fifo.before_stop`` and mutant 12 with
       ``u_ingress_parser.b_high`` in ``MUTANT_LOCKSTEP_CASES``
     - fails on both, the first because the lock-step run passed and the
       second because the runs stopped at another register
   * - mutant 5 for ``payload-link`` and mutant 8 for ``seek-stop`` in
       ``MUTANT_UNIT_CASES``
     - fails on both, because each test passed on its copy
   * - ``UNIT_BROKEN_MESSAGE`` that the test does not print
     - the bad input fails, the test failed without that message
   * - ``UNIT_SOURCES`` without ``rtl/``, ``UNIT_TIMEOUT=2`` with a
       simulator that sleeps 20 s, a simulator that exits 1 with no output
     - the test fails with ``no rtl/``, ``timed out after 2 s`` and
       ``exit 1: no output``

CI runs both unit tests on ``rtl/`` as steps of their own.

Formal check of the seek bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/egress_seek_check.sv`` holds the egress FIFO and the east port as
built, with the data macros replaced by a stub, and models what drives them:
basic-frame starts every 64 ``cpri_clk`` cycles or at any cycle for a moved
``tod_sync`` (which starts frame 0), the period flag into the core as the
timebase takes it, and playout's egress writes at 3 lanes. Link 0's first word
comes 5 to 10 core cycles after ``period_valid``, and up to 7 more when the
period cuts the one before, and then one word every 1 to 3 cycles, 64 in all.
The 10 cycles are the specification's bound on link 0's first write, the first
cycle of the window covers the model's clock steps, the 7 cycles of drain and
the 10 to 13 cycles after a cut were measured in scratch runs, and 3 cycles is
the lane rate of 256 bits at 90 bits a cycle. One step is one core cycle, and
``cpri_clk`` rises every 4 or 5 steps, as 4.069 ns puts 4 or 5 core edges
between two of its edges. Core resets of at least 16 ns can come at any time.
The check asserts that no seek that finds nothing could take entry 6 under the
mutant's bound.

``make formal`` runs two tasks of ``formal/egress_seek.sby``. Task ``bounded``
checks 60 steps (60 ns) from the end of a core reset, with any earlier FIFO
contents and the east port in any state. It reaches the first seeks after the
reset, including the one whose period's first word the 1.0 RTL drops in the
missed state (finding T1), but not a second lap of the FIFO. The tasks read the
1.0 RTL. It passed in
490 s. Task ``entry35`` checks the same with entry 35's bound stuck at 1, a
state that the bench reaches, and must fail: it gave a trace at step 33 in
7 s, a seek right after a core reset that takes a stale mark at entry 35.
``make formal`` passes only on both outcomes, and took 8 minutes 19 s.
On the release 2.0 RTL the tasks read the gated egress FIFO, with the clock
gate's cell model and a register file stub that takes the new test enable and
``GATE_READ``. Task ``bounded`` passed and task ``entry35`` gave its trace at
step 33, so ``make formal`` passed there too, in about 7 minutes beside other
runs. Task
``prove``, the unbounded proof with ``abc pdr``, did not decide in 5 minutes on
this model (and in about 10 minutes on an earlier version of it), so entry 6 is
checked for the bound only. Its mutant is caught by ``make seek-stop-test``
(see *Unit test of the egress seek*).

Lane counts
-----------

The block is built and signed off at ``POWER_LANES`` = 3, and the top accepts
3 to 8. The sign-off bench cannot override parameters, so ``make lanes`` runs
the twelve bench runs of ``design.json`` again at 4 and at 8 lanes in the
four-state simulator. The simulator's parameter option reaches only the top,
which is the testbench, so the target writes a configuration that sets
``POWER_LANES`` of the ``dut`` instance. Probes bound into ``roe_analyzer``,
``playout`` and ``power_lanes`` print the lane count that each was built with.

A run passes when the simulator exits 0, the log ends with ``BENCH PASS`` and
all three probes show the lane count asked for. A time-out, a crash, a
missing last line or a probe with another value fails the run. The target
prints each result as the run finishes, ends with ``lanes: N passed, N
failed`` and exits non-zero on any failure. These variables change what it
runs:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``LANES_COUNTS``
     - ``4 8``
     - lane counts to run
   * - ``LANES_SOURCES``
     - ``.``
     - folder that holds ``rtl/``, ``tb/`` and ``models/``, such as a copy
       with a mutant applied
   * - ``LANES_DIR``
     - ``build/lanes``
     - logs, one folder per lane count
   * - ``LANES_TIMEOUT``
     - 120
     - seconds a run may take
   * - ``LANES_THREADS``
     - 4
     - simulator threads

Each check of the target was seen to fail on a bad input. A crash takes the
same path as the simulator's error in the last row.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - playout left at its own default lane count, run at 8 lanes
     - all 12 runs fail as built with another lane count
   * - bit 0 of the link number stuck at 1 on every shift of the playout
       output buffer
     - 4 of 12 runs fail at 3 lanes, three on power bins and one on the
       ``link_cycles`` assertion; the target exits non-zero
   * - ``LANES_TIMEOUT=1``
     - 6 of 12 runs fail as timed out
   * - a ``LANES_SOURCES`` folder that does not exist
     - all 12 runs fail with the simulator's error that it cannot read the
       file

Results at 4 and 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make lanes`` on the testbench of release 1.0,
which passed all 24 runs in 20 s on 4 threads (21 to 26 s in three earlier
runs on the testbench before its mutant cases), so it is fast enough for CI.
Every run prints ``FIGURE latency_cpri_cycles 77`` at both lane counts, and
the workload measures 62,914.7 Mb/s with no gap cycle at 4 and at 8 lanes.

.. list-table::
   :header-rows: 1

   * - run
     - 4 lanes
     - 8 lanes
     - simulated (us)
   * - ``workload``, seed 1
     - pass
     - pass
     - 83
   * - ``reorder``, seed 2
     - pass
     - pass
     - 26
   * - ``reorder``, seed 12
     - pass
     - pass
     - 26
   * - ``ahead``, seed 3
     - pass
     - pass
     - 24
   * - ``timing``, seed 4
     - pass
     - pass
     - 60
   * - ``lock``, seed 5
     - pass
     - pass
     - 96
   * - ``resets``, seed 6
     - pass
     - pass
     - 49
   * - ``reset_phase``, seed 7
     - pass
     - pass
     - 56
   * - ``ahb``, seed 8
     - pass
     - pass
     - 34
   * - ``control``, seed 9
     - pass
     - pass
     - 48
   * - ``latency``, seed 10
     - pass
     - pass
     - 34
   * - ``latency``, seed 11
     - pass
     - pass
     - 34

With ``LANES_COUNTS="3 5 6 7"`` the same target passes all 48 runs in 55 s.

The reference model needs no change for other lane counts. Its bounds on the
ADVANCE of link n and on the end of its playout assume 32 cycles a link and
171 a period, the worst case at 3 lanes, and more lanes only finish sooner.
The flow 7 case of ``lock`` needs link 7's ADVANCE to come after the flow 7
LOCK, about 42 ns after the period event. A monitor bound into playout for
these measurements, and not kept in the repository, saw link 7's ADVANCE 152
cycles after the period event in ``workload`` at 3 lanes, 116 at 4 and 120 at
8.

From 4 lanes on, playout rather than the lanes sets the pace. A beat holds one
of the output buffer's three credits from its read until its write, which is
at least six cycles, so playout writes at most half a beat a cycle. The same
monitor saw a link's eight writes span 14 to 17 cycles at every lane count
from 4 to 8, against 17 to 20 at 3. Every link still ends within its 32
cycles, which the ``link_cycles`` assertion checks in every run.

Mutants at more lanes
~~~~~~~~~~~~~~~~~~~~~

Two survivors of the mutant draw were expected to show only at more lanes.
Each was applied by hand to a copy of the committed sources and run with
``make lanes LANES_COUNTS="3 4 8" LANES_SOURCES=<copy>``. Neither is caught
at 3, 4 or 8 lanes, and the same 36 runs pass on the unmutated RTL. The
monitor in playout counted the cycles in which each mutant changes a value.

.. list-table::
   :header-rows: 1

   * - mutant
     - change in the copy
     - where it changes a value
     - result
   * - the playout output buffer's shift from entry 2 into entry 1 loses its
       link number
     - ``entry_link[1]`` is not written on that shift
     - at 4 and 8 lanes in ``reset_phase`` seed 7 at 31,320 ns and
       ``latency`` seed 10 at 30,014 ns, where beat 0 of link 1 (link 3)
       takes the number of link 0 (link 2); at 3 lanes nowhere
     - survives
   * - the payload read flow taken from the second read stage
     - ``payload_read_flow`` is ``line_link[1]``
     - nowhere in the 36 runs
     - survives

In these runs the output buffer held three beats with no read in flight only
while the egress FIFO's write side was in a cpri reset. The FIFO never filled,
and the lanes never held playout that long. The shift from entry 2 comes at
the first write after that reset, 1 to 3 times in ``lock``, ``resets``,
``reset_phase`` and both ``latency`` runs. It falls on a link boundary only in
the two cases of the table. The frame concerned was in flight at the reset,
its words never reach the east bus (the east trace is the same as on the
unmutated RTL), and the only change is one power-bin update that goes to the
previous link's carrier. At 4 lanes in ``reset_phase`` that update (a sum of
1,596,350,673 to bin 0 at 31,334 ns) goes to carrier 0 instead of carrier 8.
At 8 lanes the moved update adds 0. Neither run reads back the power bins. To
catch this mutant, a run would need a power-bin audit after such a cpri reset
that reads the carriers of both links in that bin before a later hyperframe
overwrites it. Each carrier would be allowed its cut frame whole, in part or
not at all, but never another link's samples.

The read flow mutant differs only when the first beat of a released frame is
read in the cycle right after the last beat of the previous link. The next
link's ADVANCE goes out when beat 4 (beat 5 at 3 and 8 lanes) of the current
link is written, and its result comes back 4 cycles later. By then beat 7 has
been read, at the latest one cycle after beat 4 was written, so at least 3
cycles lie between the two reads (4 with beat 5). The monitor saw at least 5
cycles at 3 lanes, 3 at 4 and 4 at 8 in every run. Two reads in a row are
common at 4 and 8 lanes, but never across into a released frame. Filler
frames can follow with no gap, but they read nothing from the store. No
stimulus at the ports can reach this mutant at any lane count from 3 to 8,
so it is equivalent for this playout. A test of playout alone reaches it
with a window that answers in one cycle (see *Unit test of playout reads*).

Core resets in every phase of b mod 16
--------------------------------------

Release 1.0 left the read side of the egress FIFO closed on tag 0 after a
reset, while ``egress_port``, which runs on the cpri reset alone, kept
reading. After a core reset a first period with b mod 16 = 0 was therefore
dropped as it arrived and counted in ``EGRESS_MISSED``, although its first word
came in time (finding T1). Release 1.1 leaves reset open, and its test patch
(``eco/1.1/egress_reset_test.patch``) ends ``reset_phase`` with 16 core resets of
64 ns, each 100 ns into a basic frame, in frames 14, 31, 48 and so on to 13 of
the next hyperframe. They cover every b mod 16 that the first period after a
reset can have, and the frame-14 and frame-15 cases side by side. After each
reset the bench turns the strobe and ``cpri_valid`` checks on again at once,
compares every word of the following periods with the model, and reads
``EGRESS_MISSED``, which must equal the model's single expected value. A model
range in place of one value fails the run.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - release 1.1
     - release 1.0
     - ``reset_phase`` fails: ``BENCH FAIL at 69430.000 ns: EGRESS_MISSED is 1
       after the core reset 100 ns into frame 31 (b mod 16 = 15), expected 0``.
       The other 15 resets and the other eleven runs pass.
   * - release 1.1
     - release 1.1
     - all twelve runs pass, ``EGRESS_MISSED`` is 0 after each of the 16
       resets
   * - release 1.0
     - release 1.1
     - all twelve runs pass

These are runs of the sign-off bench check (Verilator 5.046) on copies of the
sources. The longer ``reset_phase`` run simulates 136 us in about 1.5 s,
against 66 us and 0.7 s before, and the twelve runs take about 10 s together.
No reset of the sweep falls in frame 255, so the wrap of the frame number
from 255 to 0 right after a reset is not covered. Release 1.2 covers it.

Core registers after a core reset
---------------------------------

The register table gives every core register the reset value 0. Up to
release 1.1 two of them were kept outside the core: ``EGRESS_MISSED`` in the
cpri domain (finding T2) and ``INGRESS_DROPS`` in the mac domain, so a core
reset left both counts standing. Release 1.2 clears each with the FIFO-side
reset of its own domain, which a core reset asserts as well, and holds it at
0 while that reset is asserted. A frame dropped while the ingress FIFO's write
side is in reset is therefore no longer counted.

The test patch (``eco/1.2/core_register_reset_test.patch``) changes
``reset_phase``, the model and the audit. The frame sweep now takes b mod 16
from 1 upwards, in frames 17, 34 and so on, and the reset with b mod 16 = 15
waits for frame 255, so that the frame number wraps to 0 in the first period
after it. ``EGRESS_MISSED`` must then equal the model's one value. After the
sweep the run goes through these steps:

#. A core reset from 58 ns before a period start to 6 ns after it. The core
   never takes that period, and the egress read side leaves its own reset
   about 20 ns after the release, before the period's seek, so
   ``EGRESS_MISSED`` must read 1.
#. A burst of 192 data packets back to back, each 3 to 15 places into its
   flow's window. The parser takes 16 to 18 core cycles a data packet against
   15.5 ns on the bus, so the ingress FIFO fills and drops packets whole. The
   east checker sees each frame played or missing, which gives the model the
   exact ``INGRESS_DROPS``. Four packets with header faults follow, for
   ``DROPS``. Of the 106 core registers, 48 are then non-zero in the model.
#. A core reset of 64 ns, 100 ns into a period. ``EGRESS_MISSED`` is read in
   the first transfer that the core accepts after it and ``INGRESS_DROPS`` in
   the second, and both must be 0. The reset ends before the next period
   event with traffic held, so nothing can change either count before these
   reads. The other core registers follow, each compared with the model at a
   phase of the period where no update can be in flight, and then both counts
   again.
#. Traffic resumes and a second burst must give exactly the model's count
   since the reset. A mac reset alone follows, with ``INGRESS_DROPS`` read
   during it (0), and then a second core reset across a period start, after
   which ``EGRESS_MISSED`` must read 1 again.

The audit at the end of a run also reads ``EGRESS_MISSED`` during its cpri
reset and expects 0. The model clears both counts at a core reset, and
``EGRESS_MISSED`` at a cpri reset too. It counts no frame that starts while a
core reset is asserted. A period that starts during a core reset is counted missed when the
read side surely leaves reset before the period's seek at cycle 9 (D - 3),
not counted when it surely leaves after cycle 14, and taken as either in
between. Each of these reads has one expected value, and a model range fails
the run.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - release 1.2
     - release 1.1
     - ``reset_phase`` fails with 7 failures. The first two are
       ``BENCH FAIL at 146442.000 ns: EGRESS_MISSED is 1 in the first
       transfer after the core reset, expected 0`` and
       ``BENCH FAIL at 146442.000 ns: INGRESS_DROPS is 8 in the second
       transfer after the core reset, expected 0``. ``resets`` fails with
       ``BENCH FAIL at 21522.000 ns: register 0x01b8 is 73, model expects 0 to
       0``, the frames taken during a core reset. The other ten runs pass.
   * - release 1.2
     - release 1.2
     - all twelve runs pass, with 8 packets of each burst dropped
   * - release 1.1
     - release 1.2
     - ``resets`` fails with ``BENCH FAIL at 21522.000 ns: register 0x01b8 is
       0, model expects 73 to 85``, because that bench counts the frames
       taken during a core reset. The other eleven runs pass.
   * - release 1.0
     - release 1.2
     - ``resets`` fails as with the release 1.1 bench, and the other eleven
       runs pass

Each new check was seen to fail on a bad input, in the simulator used by the
sign-off bench on copies that were not kept:

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - the release 1.0 RTL
     - ``EGRESS_MISSED is 1 after the core reset 100 ns into frame 255
       (b mod 16 = 15), expected 0`` at 127,762 ns, finding T1 at the wrap
   * - both counts and their core copies never cleared
     - besides the sweep and the reads after each reset, ``INGRESS_DROPS is
       16, model expects 0`` during the mac reset at 163,494 ns and
       ``EGRESS_MISSED is 3, model expects 0`` during the audit's cpri reset at
       169,230 ns
   * - bursts of 64 packets
     - ``no packet of the burst was dropped at the ingress FIFO`` at
       143,386 ns
   * - the first reset across a period start released 50 ns after it
     - ``no period was counted missed after a core reset across a period
       start`` at 136,354 ns, with the read agreeing with the model's 0

These are runs of the sign-off bench check (Verilator 5.046). ``reset_phase``
now simulates 172 us in about 1.8 s, against 136 us and 1.5 s in release 1.1,
and the twelve runs take about 8.3 s together. The run ends 28 us before its
200 us watchdog. ``make lanes`` on the release 1.2 sources passes all 24 runs
at 4 and 8 lanes, with 9 and 8 packets of each burst dropped.

The bursts depend on the parser's rate. A parser that took 15 core cycles or
fewer a data packet would keep up with the bus and drop nothing, and the run
would then fail on its own check rather than pass untested. The reads during a
cpri or a mac reset still pass when only the count, or only its core copy, is
cleared.

Cpri resets, moved tod_syncs, drop causes and control-word misses
------------------------------------------------------------------

Four checks cover rules of playout, the egress seek and the counters that
release 2.1 broke at the ports. Each is a step of an existing run, described
under *Runs*:

* ``resets``: a cpri reset as playout starts a period must end that period,
  so the first period after the reset is filler with its control words and
  ``EGRESS_MISSED`` stays 0.
* ``lock``: a period that a moved ``tod_sync`` ends before its seek leaves its
  mark in the egress FIFO, and the next period, on the same tag, must still
  be sent as its own.
* ``reorder``: a data packet that the window rejects and that ends bad is
  counted in ``DROPS[4]`` or ``DROPS[3]``.
* ``control``: a control-word miss counts on the link whose read it was.

The checks were run in the sign-off bench check (Verilator 5.046) at 3 lanes
and by ``make lanes`` at 4 and 8 lanes, on the release 2.1 RTL and on the RTL
with the playout, seek and parser corrections.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1 RTL
     - corrected RTL
   * - ``resets``, seed 6
     - fails at every lane count, first with ``period at cycle 9649 (frame
       0) link 0 word 0: expected filler`` at 39,318 ns and ``EGRESS_MISSED
       is 1 after a cpri reset 1.0 ns into cycle 2 of frame 23, expected
       0``. Five of the ten resets fail.
     - passes at 3, 4 and 8 lanes
   * - ``lock``, seed 5
     - fails at every lane count, first with ``period at cycle 5763 (frame
       0) link 0 word 0: expected filler`` at 23,506 ns, where link 0 carries
       the packet of the cut frame 32, then ``EGRESS_MISSED is 1 after a
       tod_sync 3 cycles into frame 32, expected 0``. Two of the four pairs
       of ``tod_sync`` also count a missed period.
     - passes at 3, 4 and 8 lanes
   * - ``reorder``, seeds 2 and 12
     - fails at every lane count with ``DROPS[3] went up by 0 for 3 rejected
       packets that end with a byte too many, expected 3`` at 12,670 ns, and
       the same for ``DROPS[4]``
     - passes at 3, 4 and 8 lanes
   * - ``control``, seed 9
     - fails at 8 lanes with ``LINK_COUNT[0][2] is 377 after 160 cut filler
       periods, model expects 330 to 374`` at 67,830 ns, passes at 3 and 4
       lanes
     - passes at 3, 4 and 8 lanes

The east checker's own checks of a period that a moved ``tod_sync`` ends
within 6 cycles were seen to fail on bad inputs, in ``lock`` on the
corrected RTL, in copies that were not kept:

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - the model's rule applied to periods of 3 cycles only, so that it
       expects a strobe for the periods that the pairs of ``tod_sync`` 4 to 6
       cycles apart end
     - ``no bf strobe for the period that started at cycle 8244`` at
       33,625 ns
   * - the first ``tod_sync`` 7, 8 or 9 cycles into frame 32, with the model
       taking that period as one without a seek
     - ``bf strobe for the period at cycle 5760, which a tod_sync ended before
       its seek`` at 23,494 ns. A period that lasts 7 cycles or more gets its
       seek and strobe, and one of 6 cycles gets neither.
   * - the east output register keeping its last word where no word is read
     - ``cycle 5772 of the period at cycle 5760, which a tod_sync ended before
       its seek, is not zero`` at 23,494 ns, and the same for each cycle up to
       the next strobe

The steps lengthen three runs. Run times are the simulation alone in the
sign-off bench check, three runs at a time, before on the release 2.1 sources
and now on the corrected RTL:

.. list-table::
   :header-rows: 1

   * - run
     - simulated before (us)
     - simulated now (us)
     - run time before (s)
     - run time now (s)
   * - ``resets``, seed 6
     - 55
     - 93
     - 1.58
     - 2.82
   * - ``lock``, seed 5
     - 96
     - 126
     - 2.28
     - 2.58
   * - ``control``, seed 9
     - 48
     - 95
     - 1.25
     - 1.73
   * - ``reorder``, seeds 2 and 12
     - 28
     - 29
     - 0.72 and 0.76
     - 0.75 and 0.83
   * - all twelve runs
     -
     -
     - 18.0
     - 19.5

Release 2.0 against release 1.2
-------------------------------

Release 2.0 added clock gates to the release 1.2 function, and a gate must
change no register, array or output in ``func``. The repaired RTL differs from
release 1.2 by design, so the gates are now checked against the RTL itself
with its gates open. The comparison with release 1.2 (commit ``d3be17a``), by
lock-step simulation and by proof, holds for the release 2.1 RTL at commit
``e6e2bad`` and is no longer run.

``make lockstep`` runs the twelve bench runs of ``design.json`` with the
current RTL as ``dut``. A checker bound into ``roe_analyzer`` drives a copy of
the same ``rtl/``, with its modules and package renamed with the suffix
``_open``, from the same pins. In the copy every instance of a kit clock gate
cell (``ICGx2_ASAP7_75t_L``, which ``clock_gate`` wraps for every gate of the
design, those of the SRAM wrappers included) is replaced by a cell of the same
ports that passes its clock at every edge. The target fails when the design
under test has no gate or the reference keeps a gate that is not a load gate
(below). The register list is generated: Yosys reads each design with
``read_slang``, and every flop and every array, with its hierarchical name,
must have a partner of the same shape in the other design, or the target stops
before any run. Kit cells are read as ports only, so a clock gate's latch is
not a register. The checker compares every register, every array and every
output 20 ps after each edge of every clock. Arrays up to 8,192 bits are
compared whole. The SRAM macros are compared at the word that each design's
write port addresses. The first difference stops the run with a line such
as::

    LOCKSTEP FAIL at 5103.020 ns: roe_analyzer_tb.dut.u_reorder_manager.window_locked differs, design 8, reference 0

Eleven gates are the only load condition of their registers, which hold an
assignment with no enable of their own (``counter <= counter + 1``, for
example). Held open, such a register loads in every cycle, and the first run
differed at 130 ns. The reference keeps these gates, listed in
``LOCKSTEP_LOAD_GATES`` of the Makefile, so their enables are checked by the
bench alone:

.. list-table::
   :header-rows: 1

   * - module
     - load gates
   * - ``ingress_fifo``
     - ``u_side_gate`` (64 sideband entries), ``u_output_gate``
   * - ``ingress_parser``
     - ``u_header_gate``, ``u_counter_gate`` (14 counters)
   * - ``playout``
     - ``u_played_gate``, ``u_fillers_gate``, ``u_misses_gate`` (8 links each)
   * - ``reorder_manager``
     - ``u_counter_gate`` (32 counters), ``u_protocol_errors_gate``
   * - ``timebase``
     - ``u_period_gate``
   * - ``timing_checker``
     - ``u_histogram_gate`` (32 bins)

Each of the eleven was taken off the list in turn, and every time the first
run stopped at a register of that gate. The playout control flight gate
shifts a link pipeline with no enable too, but held open it passes all twelve
runs, because the pipeline holds one link whenever the gate is closed, so it
is checked open. Of the 273 gate instances of the elaborated design, 103 are
held open and 170 are load gates.

Comparison starts once every reset input has been released after the first
reset. Before that the reset synchronizers hold x, and a gate whose enable is
still x gives an x edge that the open reference lacks, which is no difference
in function. Every later reset is compared in full.

A run passes when it has no difference, the bench ends with ``BENCH PASS`` and
the checker reports its count of checks. On the repaired RTL (commit
``cafd7fd``) all twelve runs pass in 42 s with 4 threads, 48 s for the whole
target (501 registers of 19,908 flop bits, 43 arrays and 8 outputs, 36,611 to
289,101 checks a run). ``make lockstep-bad-input`` applies
``tests/cases/lockstep_window_unlock.patch``, in which the unlock of the window
table skips flow 3, to a copy of ``rtl/`` that runs as ``dut`` against the
open-gate reference of the unpatched ``rtl/``. It passes only when the
lock-step run fails and every failing run names
``u_reorder_manager.window_locked``. All twelve runs stop there, the first at
5,103 ns in ``lock``, and the target took 36 s. The target fails with mutant 5
as the patch, because the lock-step run passes on that copy, and with the P1
copy of ``make broken-copies`` and ``LOCKSTEP_BAD_REGISTER`` set to
``u_timebase.period_first``, because all twelve runs stop at another register.

``make p1-test`` runs ``tests/p1/p1_cpri_reset_tb.sv`` (about 8 us simulated,
under a second). One packet a flow locks all eight flows, and the flows then
go idle. ``cpri_rst_n`` alone is asserted for 104 ns and released, and one
packet a flow follows, with a sequence number 0x1000 beyond the old one, so
that an ACCEPT against the old base would be out of window. The test checks
these at the ports:

.. list-table::
   :header-rows: 1

   * - when
     - expected
   * - during the cpri reset
     - ``STATUS`` reads 0
   * - after the release, before any packet
     - ``STATUS`` reads 0x100, and no packet is counted lost in two periods
   * - one period after the packets
     - ``STATUS`` reads 0x1FF
   * - after the frames are played
     - for each flow ``ACCEPTED`` and frames played rise by 1, out of window,
       late and duplicate by 0, lost by at least 3 (the lead of the LOCK),
       and the packet's frame is seen once on the east bus after its
       presentation time, by at most a period, ``TOLERANCE`` and 14 plus
       8n ``cpri_clk`` cycles for link n

``make p1-test-bad-input`` applies ``tests/cases/p1_cpri_reset_unlock.patch``,
in which the core-side cpri reset no longer unlocks the window table, and
passes only when the test fails with ``was not taken as a LOCK``. Another
broken copy can be given with ``P1_BROKEN_PATCH`` and, if its message differs,
``P1_BROKEN_MESSAGE``. On the broken copy all eight flows fail that way, after
``STATUS reads 0x0ff during the cpri reset`` and the packets counted lost while
idle.

Known limits: the macros are compared only at the addressed word, so a write
that lands on another address in one design shows only when that word is
written or read. A variable that is partly combinational, such as the first
level of a power-lane adder tree, is compared whole. Values are printed in
decimal. The lock-step runs use the four-state simulator; they were not run in
Verilator.

The open-gate reference shows a gate that closes in a cycle in which one of
its registers would change. It cannot show a fault of ``rtl/`` that the
reference shares. A term missing from a gate's enable and from its registers'
own condition alike (for example the fault of
``tests/cases/p1_cpri_reset_unlock.patch``, had it been in ``rtl/``) leaves
both designs equal, which was argued and not run, and only the bench or
``make p1-test`` can catch it. A bad input patches the design under test
alone, so there it shows. The enables of the eleven load gates are in both
designs too, so a wrong enable there shows only at the bench's ports and
counters. A gate that opens more often than needed changes no register, so
it costs power and is not seen. Every result holds only for the cycles that
the twelve runs reach.

Against release 1.2, with that RTL renamed ``_1_2`` in place of the open-gate
copy, all twelve lock-step runs passed in 31 to 37 s on the release 2.0 RTL
(commit ``d46a22b``), comparing 489 registers of 17,255 flop bits, 51 arrays
and 8 outputs. They passed again in CI at commit ``e1873b7``, whose RTL is that
of release 2.1 (commit ``e6e2bad``).

Equivalence with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eqcheck-1.2`` proves the synthesized 2.0 netlist equal to the release
1.2 RTL, with every clock gate read as the load enable of its flops, from
any power-up state of the netlist that the golden can match, and with
``scan_en`` and ``scan_mode`` held at 0. A gate whose enable misses a
condition under which its group changed in release 1.2 shows as a
difference. The macros are compared at their pins, where a gated macro clock
cannot match the free one, so the proof reads a netlist copy whose 30 macro
gates are bypassed, and each macro wrapper is proved apart: the wrapper with
its gate and the macro's own model against its 1.2 text given an unused test
enable, the register file once with the read side gated and once with it
free. The nine arrays that release 2.0 declares packed, because their
elements are written under several gated clocks, are declared packed in the
1.2 copy too (``scripts/pack_arrays.py``, which checks that each element
width and count is unchanged). With the 1.2 declarations as they were, the
bits of those arrays had other names in the two designs and the proof ended
``INCONCLUSIVE``, with 5,469 registers left without a partner. Together with
the sign-off equivalence of the netlist with the 2.0 RTL, this gives the 2.0
RTL equal to the 1.2 RTL, arrays read as declared in 2.0, at every output and
macro pin. The lock-step run against 1.2 compared with the 1.2 RTL as it was,
each packed array of 2.0 as a bit stream against the unpacked array of 1.2.
The proof pairs registers by behaviour, not by name, so register-by-register
equality rested on that lock-step run. On the 2.0 RTL it ends ``EQUIVALENT``,
the five wrapper proofs in about 4 minutes and the design in 11 s. The proof
and its bad input belong to the release 2.1 RTL (commit ``e6e2bad``) and were
not run on the repaired RTL, which differs from release 1.2 by design.

The bad inputs of the gating are applied by ``make broken-copies``:

.. list-table::
   :header-rows: 1

   * - broken copy
     - finding
     - what fails
   * - the window gate without ``unlock_all``
       (``tests/cases/p1_gate_without_cpri_reset.patch``)
     - P1
     - ``make p1-test``: 8 flows not taken as a LOCK. ``make lockstep``:
       eleven runs stop at ``u_reorder_manager.window_locked``, the first at
       5,103 ns in ``lock``, with all eight flows still locked in the design,
       and ``timing`` at ``window_late_head`` (78,064 ns, flow 6's bit kept
       across a step). Both bits are cleared only through that gate, so the
       bad input accepts either.
   * - the ingress read gates on the not-empty flag computed ahead of the
       read (``tests/cases/p2_registered_read_enable.patch``)
     - P2
     - ``make lockstep``: all twelve runs stop at the ingress register
       file's read data (``g_macro[0].u_regfile.u_macro.rdata_out``), the
       first at 722 ns in ``resets``.

Both gates are held open in the lock-step reference, so each broken copy
differs from the reference at the registers of its own gate. The target took
50 s for both lock-step runs and the P1 test together.

``make eqcheck-1.2`` was seen to fail on the broken copies of the gating,
each a missing enable term: ``NOT-EQUIVALENT`` with ``unlock_all`` taken off
a window gate (in 14 minutes) and with the reset term taken off a histogram
bin's gate, and no answer (exit 2, which fails) in 27 minutes with the reset
term taken off the timebase period gate. These runs are not part of a make
target, since they take so long.

``make eqcheck-1.2-bad-input`` is the bad input that CI runs. It prepares the
1.2 RTL and the netlist as ``make eqcheck-1.2`` does, but first applies
``tests/cases/eqcheck_1_2_cpri_data_bit.patch`` to the 1.2 copy, which inverts
bit 0 of every word that ``egress_port`` reads from the FIFO. It runs only the
design proof, on 4 threads with a wall budget of 1,800 s, and passes only when
the proof ends ``NOT-EQUIVALENT`` (exit 1) with a difference at
``cpri_data[0]``. ``EQ_BAD_PATCH`` and ``EQ_BAD_PORT`` give another broken copy.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the patch (three runs)
     - passes, ``Found difference for PO: cpri_data[0]`` and ``NOT-EQUIVALENT``
       in 32 to 38 s, 33 to 39 s for the whole target
   * - a patch that changes only a comment
     - fails, the proof ends ``EQUIVALENT`` in 15 s
   * - ``EQ_BAD_WALL=5``
     - fails, the proof ends ``INCONCLUSIVE`` (exit 2) after 5 s
   * - ``EQ_BAD_PORT=cpri_data[1]``
     - fails, ``NOT-EQUIVALENT`` after 33 s but no difference at that port

Besides the first difference, the report of the broken copy lists 19,714
points that differ and 287 registers without a partner, among them 177 clock
gates. The good input shows none of them, and they were not studied further. The same runs on the good input
(``make eqcheck-1.2`` with the wrapper proofs already done) ended
``EQUIVALENT`` in 13 and 14 s. A first P2 copy that gated on the
registered not-empty flag passed the lock-step run, because that flag is high
in every cycle in which a read is issued, so it closes the gate on no read.

Window realignment
------------------

The window rules of *The window and the accept pipeline* give every
presentation time one period, [A - ``TOLERANCE``, B - ``TOLERANCE``), take
LOCK's step count from pt - S + ``TOLERANCE`` with thresholds rounded up,
unlock a flow at its second late valid head in a row, and answer RETRY to an
ACCEPT that meets a step in the pipeline. The reference model follows these
rules, and three phases test them at the ports (see *Runs*):

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - what must hold
   * - ``timing``
     - a head due three periods late on each link, among heads due 3 ns
       before their period start, and at the end a head due one period late
     - every link plays every frame of 4 periods about 20 periods later
   * - ``lock``
     - 7 locks of flow 6 at ``TOLERANCE`` 31, pt 25 ns into the period, first
       beat from 30 ns before the period start to 6 ns after it
     - each lock plays its 4 frames in the periods of pt + ``TOLERANCE``,
       on either side of the period event
   * - ``lock``
     - 12 steps of 258 and 263 ns, each met by a packet of flow 7 that
       starts 9.6 to 6.5 ns before the step's period start
     - from the next packet on, and from this one where it locked the flow,
       every frame plays in its period

The bench counts a frame as played only when all its words matched the
model's, so a phase fails on what the east bus carried. The two ``timing``
phases replace the former last phase, which expected the flow to stay one
period behind, and the bound cases of that run moved with the period: the
end-of-period cases now lie 1 and 2 ns below B - ``TOLERANCE``, and the
sweep's case below A - ``TOLERANCE`` comes in every second period only.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 2.1
     - ``timing`` fails first with ``BENCH FAIL at 12698.545 ns: period at
       cycle 3107 (frame 48) link 0 word 0: expected filler``, the head due
       three periods late played one period early, and every link plays 0
       of the 4 frames after each late head. ``lock`` fails first with
       ``BENCH FAIL at 78636.690 ns: period at cycle 19264 (frame 243) link 6
       word 0: expected filler``, a lock before the period event one period
       early, and 6 of the 7 locks play 0 or 1 of their 4 frames. Of the 12
       steps, the two locking packets due 100 ns into their period play 0 of
       4 frames, and the three packets due 3 ns before their period start
       that entered the window before the step play 0 of 3. The other ten
       runs pass.
   * - the repaired window
     - all twelve runs pass; the step's period event falls between packets
       at -8.12 and -7.58 ns, and 5 of the 12 packets lock the flow
   * - the repaired window without the RETRY at a step (a copy that was
       not kept)
     - ``lock`` fails on the steps alone: each of the 5 packets that lock the
       flow plays 0 of its 4 frames, the first at 111,482 ns

The runs of the sign-off bench took these times, three at a time:

.. list-table::
   :header-rows: 1

   * - run
     - simulated before (us)
     - simulated after (us)
     - run time before (s)
     - run time after (s)
   * - ``timing``, seed 4
     - 60
     - 73
     - 1.7
     - 1.5
   * - ``lock``, seed 5
     - 96
     - 152
     - 2.2
     - 2.5
   * - all twelve
     -
     -
     - 19.1
     - 16.2

Head time at the ADVANCE
------------------------

An ADVANCE compares the presentation time of the head that stage 2 leaves
(*Pegmatite-RoE analyzer specification*, section *The window and the accept
pipeline*). When an ACCEPT of the same flow is in stage 2 and takes that
head, its time reaches the table only at the end of the cycle, so the
ADVANCE in stage 1 must compare the ACCEPT's own time. The release 2.2 RTL
compared the time that the table still held, which belongs to an older
packet. The repaired RTL compares the ACCEPT's time for the head itself and
for a LOCK that counts no period. Two cases of the ``timing`` run cover it.

Placing an ACCEPT in a given cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench finds the cycles at the ports. With ``HIST_SHIFT`` at 0 the
histogram has 1 ns bins, and ``now`` is S plus the core cycles since the
period event. A packet due a few ns after it arrives therefore shows, in the
bin that moves, the core cycle in which its ACCEPT arrived after the period
event. An ACCEPT reaches the window a fixed time after its first beat,
taken at the next core edge, and the period event likewise after the
basic-frame start. The arrival cycle thus depends only on where the first
beat and the start fall between core edges. The bench measures 17 packets
beyond the window, each at the first beat that narrows the choice most, and
keeps every pair of thresholds and cycle offset that gives all of them. One
choice is left in every run below. It places the head packets of the
ADVANCE sweep: link 0's ADVANCE takes ACCEPTs that arrive up to cycle 0, and
none from cycle 1.

Where a case sends an ACCEPT into a chosen cycle, two packets follow it at
fixed spacings of ``mac_clk`` cycles. Their bins must show arrivals 31 and 90
cycles after the first packet's (90 and 121 for the LOCK), which only one
arrival of the first packet gives, so the cycle is confirmed without the fit.
A case fails if none of its attempts is confirmed this way.

.. list-table::
   :header-rows: 1

   * - case
     - what is sent
     - what must hold
   * - late head on a stale slot, flow 0, ``TOLERANCE`` 16
     - Flow 0 plays one packet a period. Six packets, three periods apart,
       are due 34,000 ns after their own time, which modulo 2^16 lies before
       the period, so each is counted late and its slot keeps that time.
       Sixteen periods on, the slot is the head again and its time reads
       about 29.6 us after the period. The packet of the first such period
       that the fit allows arrives in cycle 0, in stage 2 while the ADVANCE
       is in stage 1. The packets of the next two periods are on time.
     - the head is counted late once and nothing is lost, the next two
       periods play, and the flow stays locked (``STATUS`` is read before
       the next packet could lock it again)
   * - LOCK at a cut ADVANCE, flow 2
     - Head packets placed by the fit bisect link 2's ADVANCE (42 cycles
       after the period event at 3 lanes, 34 at 4, 35 at 8). Late valid heads
       unlock the flow at a known ADVANCE, with the next period's packet in
       the slot of the head that it leaves. A LOCK into that slot, counting
       no period, arrives in the cycle before link 2's ADVANCE. A
       ``tod_sync`` moved 11 (3 lanes) or 9 (4 and 8 lanes) ``cpri_clk``
       cycles into the period puts the step's period event in the
       ADVANCE's stage 2. That event clears the fresh mark, so the ADVANCE
       acts on the pending head, whose own time lies after the period.
     - the head stays and ``WINDOW_COUNT`` late does not move, the LOCK is
       committed, and the step unlocks the flow

Each head packet of the bisection pauses after its first beat, so it is
still pending at the ADVANCE, and a bad copy sent ahead and cancelled leaves
a time before the period in its slot. Without the copy, a bisection head
that meets the ADVANCE as in the first case can stay on the release 2.2 RTL
and move the bisection by one cycle.

The LOCK case needs a step. A LOCK is marked fresh unless a period event
comes in its own stage 1 or stage 2, and the ADVANCE of a fresh flow changes
nothing. Playout hands link 0's ADVANCE to the window in the cycle after the
period event, and later links at least 17 cycles after it. A LOCK that meets
an event in its own stages is therefore in stage 2 at the latest in the
cycle before any ADVANCE of that period reaches stage 1, and the table holds
its time by then. Probes bound into the reorder manager, in a build that is
not kept in the repository, saw link 0's ADVANCE one cycle after the event
in all 2,952 periods that had one in the twelve runs at 3 lanes, and in all
1,116 of the ``timing``, ``lock`` and ``control`` runs at 4 and at 8 lanes.
An ADVANCE of the period before came within two cycles of an event only
where a moved ``tod_sync`` cut that period (in the event's cycle in
``control`` at 3 and 8 lanes, two cycles ahead in ``lock`` at 4 lanes). Such
an event is a step, which unlocks every flow and gives RETRY to a LOCK that
meets it in stage 1 or stage 2. What remains is the path of the second case,
where the step's event falls in the stage 2 of an ADVANCE that was in stage
1 beside the LOCK.

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes
     - first failure of each case
   * - release 2.2
     - 3
     - ``BENCH FAIL at 64406.000 ns: flow 0 played 0 of the 2 frames after
       a late head on a stale slot, expected 2``, with the flow unlocked and
       late up by 2, and ``BENCH FAIL at 78326.000 ns: flow 2 late count went
       up by 1 for a pending head due after its period``
   * - release 2.2
     - 4
     - the same flow 0 lines at 64406.000 ns, and ``BENCH FAIL at
       76494.000 ns: flow 2 late count went up by 1 for a pending head due
       after its period``
   * - release 2.2
     - 8
     - the same flow 0 lines at 64406.000 ns, and ``BENCH FAIL at
       76234.000 ns: flow 2 late count went up by 1 for a pending head due
       after its period``
   * - repaired
     - 3, 4 and 8
     - ``BENCH PASS``. The late head arrives 0 cycles after the period event
       (followers at 31 and 90), 2 of 2 frames play, late goes up by 1 and
       the flow stays locked. The LOCK arrives 3 cycles before the step's
       period event (followers at 87 and 118), late does not move and the
       flow is unlocked.

On the release 2.2 RTL the flow 0 case also makes link 0 send filler where
the model expects the next period's packet (first at 64000.497 ns), and the
audit reads ``WINDOW_COUNT`` lost and late of flow 0 off the model.

The two cases add 21.7 us to the run.

.. list-table::
   :header-rows: 1

   * - run
     - simulated before (us)
     - simulated after (us)
     - Verilator before (s)
     - Verilator after (s)
   * - ``timing``, seed 4
     - 73.0
     - 94.7
     - 1.08
     - 1.55

The sign-off bench check passes all twelve runs in about a minute, building
included, on 4 jobs.
