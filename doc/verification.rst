Pegmatite-RoE verification plan
===============================

``roe_analyzer`` is verified by one self-checking top-level testbench,
``roe_analyzer_tb``, and a transaction-level reference model that runs inside
it. Both were written from *Pegmatite-RoE analyzer specification*,
*Pegmatite-RoE interface* and *East latency*, without reference to the RTL
below the top-level ports. The bench drives the four functional clocks, the MAC
stream, the time of day and the AHB-Lite bus. It checks every word of the east
bus against the model, period by period and link slot by link slot, and reads
the counters and stores back over AHB.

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
entry of the design's bench plusargs, from the project root. You can do the
same by hand::

    verilator --binary --timing -j 4 --top-module roe_analyzer_tb -Mdir build/tb/obj \
        RTL_FILES models/macros/*.sv models/cells/*.sv \
        tb/packet_pkg.sv tb/roe_model_pkg.sv tb/roe_analyzer_tb.sv
    build/tb/obj/Vroe_analyzer_tb +test=workload +seed=1 +period_ns=1

``RTL_FILES`` is the file list of the design, with ``rtl/roe_pkg.sv`` first.
In the four-state simulator you give the same files in a list::

    poppy sim -f build/tb/files.f --top roe_analyzer_tb --seed 1 +test=control +seed=1 +period_ns=1

A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Every failure prints a line
that starts with ``BENCH FAIL``, and a run stops after 100 failures or at its
200 us watchdog. Progress lines give the time, the run and the step.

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
     - diagnosis aids, by bit: 2 traces east words, 4 traces the AHB bus, 8
       keeps ``ahb_haddr`` and ``ahb_hwrite`` on the bus after an address
       phase

The clocks are ``core_clk`` 1.0 ns and ``fab_clk`` 4.0 ns with rising edges
aligned, ``mac_clk`` 3.103 ns and ``cpri_clk`` 4.069 ns with phases of their
own, and ``scan_clk`` 10 ns. ``scan_mode`` and ``scan_en`` stay low. Resets are
64 ns, the specification's minimum, unless a run says otherwise.

The reference model
-------------------

The model sees the same transactions as the design: the first and last beat of
each packet, each basic-frame start that the bench drives (its cycle, S and
whether ``tod_sync`` was high), and the assertion and release of each reset.
From these it runs the parser checks, LOCK, ACCEPT, COMMIT and CANCEL at the
packet's beats, and ADVANCE, RELEASE and the control-word read for all eight
links at each period start. It derives the basic-frame number, steps and the
hyperframe itself from ``tod_value`` and ``tod_sync``. Each period start
yields a record of the eight frames that the east bus must carry D cycles
later, and every counter is kept as a range of allowed values.

The model never uses the design's cycle timing. The design acts some
nanoseconds after the bench, and where that delay could change an outcome, the
MAC driver asks the model before it starts a packet and holds the packet until
only one outcome is possible. The model bounds the design's delays as follows.
These bounds only select stimulus, so a wider bound costs stimulus, never a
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
settles its counters on that outcome.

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
       hyperframe is known, the power bins of 8 carriers in the current and
       the previous hyperframe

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
     - throughput, R4 (at the built lane count), activity for power
   * - ``+test=reorder +seed=2``, ``+seed=12``
     - loss, duplicates, reordering, late and out-of-window packets, errors and
       truncation on the last beat followed by a good copy, sequence numbers
       across the 16-bit and 32-bit wrap, bad EtherType, subType, flowID and
       length, an errored control-word packet, new flow ID and subtypes
     - S4, parser drop counters
   * - ``+test=ahead +seed=3``
     - flows 0 and 1 send 15 periods ahead with the send time swept across
       the period, flow 2 sends 16 periods ahead; every IQ word is checked
     - R1
   * - ``+test=timing +seed=4``
     - presentation times at the start, middle and end of a period, before and
       after it, 1 ns off its bounds, at the tolerance edges and 200 ns in, on
       every link; packets that arrive in their own period, whole and with
       their tail after the period. A head that stays leaves its flow one
       period behind, so every later head of that flow is late; the run ends
       on this case for each link.
     - R2, R10, S2, S3
   * - ``+test=lock +seed=5``
     - lock from random sequence numbers while the low 32 bits of the time of
       day wrap, steps of +7,777 and -3,001 ns, ``tod_sync`` moved 29 cycles
       into a period, 16 out-of-window packets in a row, a cpri reset alone in
       mid-traffic; output must return on every link
     - R3, S1
   * - ``+test=resets +seed=6``
     - each reset alone in mid-traffic, mac resets in each beat of a packet,
       an access in the first cycle after each reset ends, all four resets
       together, all at 64 ns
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
     - 30% of control-word packets lost, short packets of 1 to 8 words
     - S5
   * - ``+test=latency +seed=10``, ``+seed=11``
     - core, cpri, mac, fab and combined resets at random phases and lengths;
       the latency figure must keep one value
     - R6, latency across resets and seeds

Every run also checks the AHB-Lite rules and the east bus in every cycle, and
the latency against D, so the figure is the same across seeds by construction.
The runs cannot override ``POWER_LANES``, so the run at 3 lanes asked by R4 is
not among them.

Outcomes the bench leaves open
------------------------------

Where the specification leaves an order or a value free, the bench checks only
what it fixes:

* A control-word packet and playout's read of the same entry are kept at least
  four periods apart, so their order never decides a frame.
* ``ACCEPTED[n]`` may or may not count a packet that is cancelled later.
* The histogram may count an ACCEPT that is repeated after RETRY twice.
* A cpri reset during playout may cut the links not yet played; their
  counters become ranges.
* Packets are not sent between a cpri reset and the first period event after
  it, nor between a core reset's release and the first period event after it,
  because LOCK would use a period start from before the reset.
* A transfer in the first cycle after a reset is expected to be ignored: the
  fab write does not take effect, ``tod_sync`` is not taken, the MAC packet is
  dropped whole. A core read in that cycle may get ERROR or OKAY with the
  reset value.
* ``cpri_valid`` may rise anywhere between the first period start and its
  first ``cpri_bf_strobe``.
* ``EGRESS_MISSED`` is not compared after a cpri reset, which may clear it.

Results
-------

The runs below were made with Verilator 5.046 on the complete RTL. Run times
are for the simulation alone, with the bench built at Verilator's default
optimisation.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - with ``+debug=8``
     - figures
     - run time (s)
   * - ``workload``, seed 1
     - fail (1)
     - pass
     - egress_mbps 62,914.7, egress_gap_cycles 0, latency_cpri_cycles 77
     - 1.20
   * - ``reorder``, seed 2
     - fail (1, 2)
     - fail (2)
     - latency_cpri_cycles 77
     - 0.37
   * - ``reorder``, seed 12
     - fail (1, 2)
     - fail (2)
     - latency_cpri_cycles 77
     - 0.37
   * - ``ahead``, seed 3
     - fail (1)
     - pass
     - latency_cpri_cycles 77
     - 0.35
   * - ``timing``, seed 4
     - fail (1)
     - pass
     - latency_cpri_cycles 77
     - 0.28
   * - ``lock``, seed 5
     - fail (1)
     - pass
     - latency_cpri_cycles 77
     - 0.47
   * - ``resets``, seed 6
     - fail (1, 3)
     - fail (3)
     - latency_cpri_cycles 77
     - 0.40
   * - ``reset_phase``, seed 7
     - fail (1, 3)
     - fail (3)
     - latency_cpri_cycles 77
     - 0.46
   * - ``ahb``, seed 8
     - fail (1, 3)
     - fail (1, 3)
     -
     - 0.32
   * - ``control``, seed 9
     - fail (1)
     - pass
     - latency_cpri_cycles 77
     - 0.23
   * - ``latency``, seed 10
     - fail (3)
     - fail (3)
     - latency_cpri_cycles 77
     - 0.34
   * - ``latency``, seed 11
     - fail (3)
     - fail (3)
     - latency_cpri_cycles 77
     - 0.35

The twelve runs take 5.1 s together. The numbers in brackets are the design
failures below. Failure 4 shows with ``+test=resets +seed=7``, where control
words for the frame after the cpri reset were already waiting. In Poppy the
``control`` run passes every bench check with ``+debug=8`` but fails on
failure 5.

The design failures behind these results are:

#. The AHB-Lite slave takes the address and control in the data phase. The
   bench returns the bus to IDLE at address 0 after each address phase, so
   writes take one wait state and are lost, and every core-register read
   returns ``STATUS``. With ``+debug=8`` the workload, ``reorder``, ``ahead``,
   ``timing``, ``lock`` and ``control`` runs pass all their register, counter,
   histogram, control-word and power-bin checks.
#. A control-word packet with ``mac_tuser`` on its last beat still writes its
   control words (``reorder``, frame 45 of link 5).
#. ``cpri_valid`` drops for the rest of the period on the bus when
   ``core_rst_n`` asserts, where the specification asks for zero periods.
#. The first period after a cpri reset plays with the basic-frame number held
   before the reset, so it sends that frame's control words.
#. Seven RTL assertions fail on unknown values before reset in the
   four-state simulator.

Each check was seen to fail on a wrong expectation before it was trusted. A
bench built with D = 13 fails at the first period, and a model with the
tolerance one nanosecond short fails the ``timing`` run at the first head whose
presentation time lies at B + ``TOLERANCE`` - 1. The AHB-Lite checker and the
east checker are also seen failing on the design faults above.
