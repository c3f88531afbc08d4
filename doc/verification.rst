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
  valid afterwards.
* The ingress drop counter belongs to the ``mac_clk`` domain. A core reset
  keeps it and a mac reset clears it. A frame whose first beat comes more than
  20 ns after a core reset is asserted, and before it is released, is dropped
  whole and counted.
* A head packet sent against its flow's ADVANCE is either taken first and
  counted late by that ADVANCE, or found below the window after the ADVANCE
  has counted the head lost. The bench reads the lost count to learn which.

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
       (64 + D + 1 = 77)
   * - AHB-Lite
     - in every cycle of every run: IDLE, BUSY and unselected transfers get a
       zero-wait OKAY, writes to read-write registers complete with no wait
       state, fab reads have exactly one wait state, core reads 1 to 8 and
       store reads 1 to 16, the ERROR response is two cycles, ``ahb_hresp`` is
       low outside a data phase, and no transfer waits more than 20 cycles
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
       period, which ADVANCE has counted lost
     - S4, S5 (bad control-word packet), finding 1, parser drop counters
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
       their tail after the period. A sweep of 64 periods then puts a
       presentation time 1 or 2 ns below B + ``TOLERANCE`` and below
       A - ``TOLERANCE`` in every slot of every flow, with bit 1 both high and
       low. With all traffic held, flow 0's head packet is sent against its
       ADVANCE 16 times, bisected to the cycle and then just after it, where
       the ACCEPT follows the ADVANCE through the pipeline. A head that stays
       leaves its flow one period behind, so every later head of that flow is
       late; the run ends on this case for each link.
     - R2, R10, S2, S3
   * - ``+test=lock +seed=5``
     - lock from random sequence numbers while the low 32 bits of the time of
       day wrap, steps of +7,777 and -3,001 ns, ``tod_sync`` moved 29 cycles
       into a period, 16 out-of-window packets in a row, and a cpri reset
       alone in mid-traffic; output must return on every link. Three directed
       cases follow the model findings: a flow 3 packet held back and sent two
       periods after its own (lost goes up by 1, late stays), a flow 7 lock
       35 ns after the period start, due 5 ns into that period (played at the
       next period, nothing lost or late), and a flow 6 lock swept across the
       period event in 14 steps down to 1 ns (played once, never late)
     - R3, S1, findings 1, 2 and 3
   * - ``+test=resets +seed=6``
     - each reset alone in mid-traffic, mac resets in each beat of a packet,
       an access in the first cycle after each reset ends, all four resets
       together, all at 64 ns. A core reset of about 280 ns then takes 73
       one-beat frames, which ``INGRESS_DROPS`` must count exactly.
     - R6, resets of the specification
   * - ``+test=reset_phase +seed=7``
     - core and cpri resets at 0, 23, 71, 133, 197 and 251 ns into a period
     - R6
   * - ``+test=ahb +seed=8``
     - register defaults and read-back, a pipelined sequence of 21 transfers
       with IDLE, back-to-back and ERROR transfers, a core reset 1, 5, 9 and
       13 ns into a store read, accesses during the core reset and in the
       first cycle after it
     - R5, R7
   * - ``+test=control +seed=9``
     - 30% of control-word packets lost, short packets of 1 to 8 words. Eight
       ``tod_sync`` pulses, each 56 cycles into a period after playout has
       finished it, then move the power bins on to h = 8, and traffic fills
       that hyperframe. The audit reads the bins of all nine hyperframes.
     - S5, power-bin addressing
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

The flow 7 case depends on the LOCK reaching the reorder manager before link
7's ADVANCE. At 3 lanes links 0 to 6 take at least 7 x 64 / 3 cycles, so that
ADVANCE comes at least about 130 ns after the period event. The flow 6 sweep
shows that an ACCEPT meets the period event when its first beat comes about
7 ns before the basic-frame start, so the flow 7 packet, whose first beat
comes 35 ns after it, locks about 42 ns after the event.

What the bench does not check
-----------------------------

* ``POWER_LANES`` other than 3. The bench cannot override parameters, so R4 is
  covered at 3 lanes only.
* The rule that no LOCK is made before the first period event after a reset.
  The model applies it, but the bench never sends a packet between a reset and
  the first period event after it, so the rule is not stimulated.
* The exact cycle of the finding 3 hazard. The sweep brackets the period event
  between two send times at most 1.5 ns apart and fails if it cannot, but it
  cannot see in which cycle the ACCEPT entered stage 1.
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
* The words of a period that the core skips in reset are not compared, so a
  seek that wrongly finds a word there goes unseen.
* Counters of the links that a cpri reset or a moved ``tod_sync`` may cut
  during playout are checked as ranges, and ``EGRESS_MISSED`` is not compared
  after a cpri reset.
* A transfer in the first cycle after a reset is expected to be ignored: the
  fab write does not take effect, ``tod_sync`` is not taken, the MAC packet is
  dropped whole. A core read in that cycle may get ERROR or OKAY with the reset
  value.
* ``cpri_valid`` may rise anywhere between the first period start and its
  first ``cpri_bf_strobe``.
* Scan shift and the four-state reset behaviour have their own scripts, and the
  bench was not rerun in the four-state simulator for these results.

Results
-------

The runs below were made with Verilator 5.046 on the RTL that has the window
rule changes and the control-word commit. Run times are wall-clock seconds for
the simulation alone, one run at a time.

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
     - 1.27
   * - ``reorder``, seed 2
     - pass
     - latency_cpri_cycles 77
     - 26
     - 0.78
   * - ``reorder``, seed 12
     - pass
     - latency_cpri_cycles 77
     - 26
     - 0.58
   * - ``ahead``, seed 3
     - pass
     - latency_cpri_cycles 77
     - 24
     - 0.39
   * - ``timing``, seed 4
     - pass
     - latency_cpri_cycles 77; flow 0's ADVANCE between head packets at
       -6.45 and -5.27 ns
     - 60
     - 0.87
   * - ``lock``, seed 5
     - pass
     - latency_cpri_cycles 77; period event between locks at -6.71 and -6.65 ns
     - 96
     - 1.40
   * - ``resets``, seed 6
     - pass
     - latency_cpri_cycles 77
     - 49
     - 0.69
   * - ``reset_phase``, seed 7
     - pass
     - latency_cpri_cycles 77
     - 56
     - 0.71
   * - ``ahb``, seed 8
     - pass
     - latency_cpri_cycles 77
     - 34
     - 0.54
   * - ``control``, seed 9
     - pass
     - latency_cpri_cycles 77
     - 48
     - 0.70
   * - ``latency``, seed 10
     - pass
     - latency_cpri_cycles 77
     - 34
     - 0.49
   * - ``latency``, seed 11
     - pass
     - latency_cpri_cycles 77
     - 34
     - 0.48

The twelve runs take 8.9 s together.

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
with D = 13 fails at the first period, and a model with the tolerance one
nanosecond short fails ``timing`` at the first head whose presentation time
lies at B + ``TOLERANCE`` - 1.

The four-state simulator was not run on this RTL, so the RTL assertions that
failed there on unknown values before reset are not known to be fixed.

Mutant check
------------

The sign-off mutant check draws 30 mutants from all modules and 20 from the
control logic, and counts a mutant as caught when one of the twelve runs fails
on it. You run it with ``signoff run signoff/roe_analyzer.toml -j 4 --only
mutants``, which took 382 s. The draw is fixed, so the same mutants come back
on every run.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught now
     - needed
   * - all modules
     - 21 of 30
     - 25 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 14

Four survivors are now caught by the cases added to ``timing``, ``resets``
and ``control``. Each case was seen to fail with its mutant as the bad input,
on a bench built against the mutated netlist, and passes on the design.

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

The drop count mutant shows only after an odd number of drops, because the
inverted bit flips back on every second increment. That is why the case sends
73 frames.

Five mutants of the all-modules draw survive:

* The runt-frame mask of the parser with ``side_last`` stuck at 1. It differs
  only for a first beat that is not last and has ``mac_tkeep`` not all ones,
  which *Pegmatite-RoE interface* does not allow. It is equivalent for legal
  input.
* The egress seek bound with bit 2 of the constant for entry 6 inverted. It
  adds entry 6 to the search while the write pointer is at 3 to 6. When the
  sought first word is present, it is always the older candidate and wins, so
  the mutant shows only when that word is missing and entry 6 still holds a
  stale first word with the same 4-bit tag. That needs a FIFO phase of 6 left
  by a cut period and a later missed seek, which the bench cannot arrange from
  the ports, and zero periods in reset are not compared.
* The playout output buffer, whose shift from entry 2 into entry 1 loses its
  link number. That write happens only when all three entries are full with no
  read in flight, which needs the lanes or the egress FIFO to stall longer
  than the read latency. At 3 lanes neither happens, and the only visible
  effect would be a false first-word mark between links 0 and 1.
* The payload read flow taken from the second read stage instead of the
  first. It differs only when beat 0 of a link is read in the cycle right after
  beat 7 of the previous one, which needs two read credits in a row. At 3
  lanes the credits come at the lane rate, one in about 2.8 cycles. The bench
  cannot override ``POWER_LANES``.
* The inverted clock pin of payload bank 2. In a zero-delay simulation the
  macro samples its registered inputs half a cycle early, and its output is
  still captured at the next edge, so no run can see it. Only a timed gate-level
  simulation would.

The all-modules figure therefore stays one short of the 26 needed. The three
control survivors (``response_valid`` of the core register read stuck at 1,
bit 35 of the seek bound stuck at 1, and bit 20 of ``now`` inverted while the
core copy of the cpri reset is asserted) were not attempted, because that
figure passes.
