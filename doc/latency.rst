East latency
============

Every basic frame leaves the east edge a fixed number of ``cpri_clk`` cycles
after B, the end of the period [A, B) that holds its presentation time. The
period holds the presentation times from A - ``TOLERANCE`` up to, but not
including, B - ``TOLERANCE``. The number does not depend on resets, on the
phase between ``core_clk`` and ``cpri_clk``, or on how quickly playout answers
within its limit. This page derives that number, D, and gives the latency of
each link slot.

Cycles are counted from the basic-frame start at the time-of-day pins. Cycle 0
is the ``cpri_clk`` cycle in which ``tod_value`` carries S, the start time B of
the period. ``cpri_period_begin`` is high in cycle 2, after the input registers
and the register that toggles the period flag.

Schedule of a period
--------------------

``egress_port`` works from ``cpri_period_begin`` alone. For a period that
starts in cycle 0 it does the following:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - D - 3
     - ``seek`` with ``seek_tag`` = b mod 16, in the same cycle as the last
       read of the previous period
   * - D - 2
     - ``seek_done`` and ``seek_found``, first read of the period
   * - D to D + 63
     - the period's words reach ``read_data`` and are loaded into the output
       registers, one every cycle
   * - D + 1 to D + 64
     - the words are on ``cpri_data``, with ``cpri_bf_strobe`` on the first
       and ``cpri_hf_strobe`` on the first of basic frame 0

The next period's seek falls in cycle 64 + D - 3, so the east bus carries one
word in every cycle. ``cpri_valid`` rises with the first ``cpri_bf_strobe``
after the ``cpri_clk`` domain leaves reset and a ``tod_sync`` has been seen,
and stays high until the next reset.

A period that a moved ``tod_sync`` ends within 6 cycles of its start, before
its seek in cycle D - 3, sends nothing of its own. No ``cpri_bf_strobe`` is
sent for it, and the cycles between the previous period's last word and the
next period's strobe carry zero words with ``cpri_valid`` high. The next seek
discards its words.

Derivation of D
---------------

The seek must see link 0's first word in the FIFO. D is therefore the sum, at
the worst case of each, of the steps from the flag toggle to the seek, plus the
seek and read latency. Times are given after the flag toggle, which is the
start of cycle 2.

.. list-table::
   :header-rows: 1

   * - step
     - worst case
     - reached after the toggle
   * - flag through ``sync_cell`` into the core and the edge-detect register
       that drives ``period_valid`` (one cycle is lost when the first sample
       is metastable)
     - 4 core cycles
     - 4 ns
   * - link 0's first egress write, accepted at the end of its cycle
     - ``PLAYOUT_FIRST_WRITE_MAX`` + 1 core cycles
     - 15 ns
   * - write register and Gray write pointer
     - 1 core cycle
     - 16 ns
   * - first synchronizer stage in the ``cpri_clk`` domain
     - first edge after the pointer settles (edge 4, 16.3 ns), and one cycle
       kept for clock skew, crossing wires and metastability
     - edge 5
   * - second stage and the binary pointer register
     - 2 cycles
     - edge 7
   * - seek
     - 1 cycle
     - edge 8
   * - read from the macros and the read data register
     - 2 cycles
     - edge 10

The period's first word reaches ``read_data`` 10 cycles after the toggle, in
cycle 12. With ``PLAYOUT_FIRST_WRITE_MAX`` = 10 you get

    D = 2 + 10 = 12 cycles.

``roe_pkg`` computes ``EGRESS_LATENCY`` from ``PLAYOUT_FIRST_WRITE_MAX`` by the
same steps, so D follows playout's figure if it changes (20 core cycles would
give D = 15).

The margin is the cycle kept at the first synchronizer stage. The pointer
settles at 16 ns, and the stage would still capture it cleanly at edge 5 if it
settled as late as about 20 ns, which leaves about 4 ns for skew between the
clock trees and for the delay of the crossing wires.

Link slots
----------

Word j of link n of the period that starts at B is on ``cpri_data`` in cycle
D + 1 + 8n + j. The first word of each link leaves at these times after B:

.. list-table::
   :header-rows: 1

   * - link n
     - cycle D + 1 + 8n
     - time after B (ns)
   * - 0
     - 13
     - 52.9
   * - 1
     - 21
     - 85.4
   * - 2
     - 29
     - 118.0
   * - 3
     - 37
     - 150.6
   * - 4
     - 45
     - 183.1
   * - 5
     - 53
     - 215.7
   * - 6
     - 61
     - 248.2
   * - 7
     - 69
     - 280.8

A frame is released at the end of the period [A, B) only when its
presentation time is below B - ``TOLERANCE``. It leaves the east edge D + 1 +
8n cycles after B, so never before its presentation time, whatever the values
of D and ``TOLERANCE``.

Missing and late words
----------------------

The FIFO sideband marks link 0's first word of each period with b mod 16. A
seek searches the words between the read pointer and the synchronized write
pointer for the newest word marked with its tag. An older word with the same
mark is one that no seek took, such as that of a period that a moved
``tod_sync`` ended within 6 cycles of its start, so the newest word is the
period's own whenever it has arrived.

* When the word is found, older words are discarded and the reads deliver the
  period in order. A read never passes the next period's marked word, so a
  period that playout cut short sends zero words for the rest of its slots and
  cannot delay the next one.
* When the word is not found, every word in the FIFO is discarded, the period
  is sent as 64 zero words with its strobes, and ``EGRESS_MISSED`` counts it.
  Words of the missing period that arrive later are dropped as they arrive,
  up to the next period's marked word, so late words never fill the FIFO.

Either way the next period is sent in its own slots, so a missed period start
costs at most one period of output. The read side leaves reset as after a
found period that has been read whole, so reads before the first seek stop at
the first marked word and leave it for its seek.

Clock-domain crossings
----------------------

The timebase holds S, b, h and the step bit in two alternating registers and
toggles the period flag. The core takes the register that the new flag value
selects, so each held value stays stable for two basic-frame starts, even when
a moved ``tod_sync`` starts a period one cycle after the last. The write
pointer crosses in Gray code. The read pointer jumps at a seek, so it crosses
as a value held for two ``cpri_clk`` cycles with a toggling flag, and the write
side's view of it lags by at most about 12 ns. The held values and the Gray
pointer must reach their capturing registers within one ``core_clk`` period,
and the constraints must bound these paths with ``set_max_delay``.

The flag synchronizers of the timebase and of the read pointer are never
reset. A flag change during a reset is absorbed while the core ignores it, so
no reset produces a false period event or a late capture.
