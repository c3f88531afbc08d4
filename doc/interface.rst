Pegmatite-RoE interface
=======================

This document gives what you see at the ports and registers of
``roe_analyzer``. Formats, rules and latencies that the ports follow are in
*Pegmatite-RoE analyzer specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``core_clk``, ``fab_clk``, ``mac_clk``, ``cpri_clk``, ``scan_clk``
     - in
     -
     - clocks
   * - ``core_rst_n``, ``fab_rst_n``, ``mac_rst_n``, ``cpri_rst_n``
     - in
     - asynchronous
     - resets, active low, at least 64 ns
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``scan_clk``
     - 16 scan chains; ``scan_out`` is 0 while ``scan_mode`` is 0
   * - ``mac_tdata[511:0]``, ``mac_tkeep[63:0]``, ``mac_tlast``,
       ``mac_tvalid``, ``mac_tuser``
     - in
     - ``mac_clk``
     - AXI4-Stream from the MAC, no backpressure; ``mac_tkeep`` is all ones
       except on the last beat, where it marks the low bytes that are valid
       (a partial ``mac_tkeep`` on an earlier beat is ignored, and all 64
       bytes of that beat are taken); ``mac_tuser`` on the last beat marks a
       bad frame
   * - ``cpri_data[255:0]``, ``cpri_valid``, ``cpri_bf_strobe``,
       ``cpri_hf_strobe``
     - out
     - ``cpri_clk``
     - CPRI word bus: word j of link n of a basic frame is sent in slot
       8n + j of the period, with CPRI word 2j in bits 127 to 0 and word
       2j + 1 in bits 255 to 128
   * - ``tod_value[63:0]``, ``tod_sync``
     - in
     - ``cpri_clk``
     - time of day in ns, hyperframe start
   * - ``ahb_*``
     - in, out
     - ``fab_clk``
     - AHB-Lite slave, 32-bit data, 16-bit address

AHB-Lite slave
--------------

Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses are
supported. ``ahb_hburst`` and ``ahb_hprot`` are ignored. An IDLE or BUSY
transfer, and a transfer with ``ahb_hsel`` low, gets a zero-wait OKAY. A write
to a read-write register completes with no wait state. Every read has at least
one wait state. A transfer gets the two-cycle ERROR response (``ahb_hresp``
high with ``ahb_hreadyout`` low, then high with ``ahb_hreadyout`` high) when:

* its address is not in the register map (holes included: 0x0008, 0x000C,
  0x01C4 to 0x01FF and ``LINK_COUNT[n][3]``), or is not word aligned;
* it writes a read-only register, or has ``ahb_hsize`` other than 2;
* it reads a core register while the core domain is in reset, or was waiting
  for a core register when the core domain entered reset.

Registers
---------

Addresses are byte addresses. Fab registers are read with one wait state.
Core registers are read through the synchronous transfer into the core, with 3
wait states when the core is free (4 back to back); control words and power
bins take 3 plus the store's delay. A write is stored two fab cycles after its
address phase, and a read right behind it returns the new value. After a fab
reset, the next core read waits until the core has finished any read it
abandoned.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO, fab
     - 0x524F4541
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO, core
     - 0
     - bits 7 to 0: flow n locked; bit 8: period events running
   * - 0x0010
     - ``DATA_SUBTYPE``
     - RW, fab
     - 0x10
     - bits 7 to 0: subType of data packets
   * - 0x0014
     - ``CONTROL_SUBTYPE``
     - RW, fab
     - 0x11
     - bits 7 to 0: subType of control-word packets
   * - 0x0018
     - ``TOLERANCE``
     - RW, fab
     - 16
     - bits 4 to 0: presentation-time tolerance in ns
   * - 0x001C
     - ``HIST_SHIFT``
     - RW, fab
     - 6
     - bits 3 to 0: histogram bin width is 2^HIST_SHIFT ns
   * - 0x0020 + 4n
     - ``FLOW_TABLE[n]``
     - RW, fab
     - 0x100 + n
     - bits 7 to 0: RoE flowID of flow n; bit 8: enable; where several
       enabled entries hold one flowID, the lowest n is taken
   * - 0x0100 + 16n + 4k
     - ``WINDOW_COUNT[n][k]``
     - RO, core
     - 0
     - flow n; k = 0 lost, 1 late, 2 duplicate, 3 out of window
   * - 0x0180 + 4n
     - ``ACCEPTED[n]``
     - RO, core
     - 0
     - data packets accepted into flow n's window
   * - 0x01A0 + 4k
     - ``DROPS[k]``
     - RO, core
     - 0
     - packets dropped by the parser: k = 0 EtherType, 1 subType, 2 flowID,
       3 length, 4 error flag; k = 5 counts control-word packets taken
   * - 0x01B8
     - ``INGRESS_DROPS``
     - RO, core
     - 0
     - bits 15 to 0: packets dropped whole at the ingress FIFO
   * - 0x01BC
     - ``EGRESS_MISSED``
     - RO, core
     - 0
     - bits 15 to 0: periods sent as zero words because their first word
       was missing
   * - 0x01C0
     - ``PROTOCOL_ERRORS``
     - RO, core
     - 0
     - window operations that met a state they cannot meet
   * - 0x0200 + 16n + 4k
     - ``LINK_COUNT[n][k]``
     - RO, core
     - 0
     - link n; k = 0 frames played, 1 filler frames, 2 control-word misses
   * - 0x0300 + 4i
     - ``HISTOGRAM[i]``
     - RO, core
     - 0
     - presentation-time lead bin i, i = 0 to 31
   * - 0x1000 + 0x400 l + 16i + 4w
     - ``CONTROL_WORD[l][i]``
     - RO, core
     - undefined
     - control-word ring of link l, entry i (0 to 63), bits 32w+31 to 32w
   * - 0x4000 + 0x80 c + 8h + 4w
     - ``POWER_BIN[c][h]``
     - RO, core
     - undefined
     - carrier c (0 to 63), hyperframe bin h (0 to 15), bits 32w+31 to 32w
       of the 64-bit sum

All counters are 32 bits and wrap, except where the table gives fewer bits. A
fab register written while ``fab_rst_n`` is released takes effect in the core
within 2 core cycles.

Resets and registers
--------------------

Each register is cleared by the resets in the table below. After a core reset,
every core register reads 0 in the first transfer that the core accepts, and
stays 0 until the first event that it counts or shows. ``CONTROL_WORD`` and
``POWER_BIN`` are the exception, since their contents are undefined after any
reset.

.. list-table::
   :header-rows: 1

   * - registers
     - cleared by
     - a read during that reset returns
   * - ``ID``
     - none, it is a constant
     - the constant
   * - ``DATA_SUBTYPE``, ``CONTROL_SUBTYPE``, ``TOLERANCE``, ``HIST_SHIFT``,
       ``FLOW_TABLE``
     - ``fab_rst_n``, to the value in the reset column
     - nothing, since the slave takes no transfer in a fab reset
   * - ``STATUS``
     - ``core_rst_n``, ``cpri_rst_n``
     - ERROR in a core reset, 0 in a cpri reset
   * - ``WINDOW_COUNT``, ``ACCEPTED``, ``DROPS``, ``PROTOCOL_ERRORS``,
       ``LINK_COUNT``, ``HISTOGRAM``
     - ``core_rst_n``
     - ERROR
   * - ``INGRESS_DROPS``
     - ``core_rst_n``, ``mac_rst_n``
     - ERROR in a core reset, 0 in a mac reset
   * - ``EGRESS_MISSED``
     - ``core_rst_n``, ``cpri_rst_n``
     - ERROR in a core reset, 0 in a cpri reset
   * - ``CONTROL_WORD``, ``POWER_BIN``
     - none, the contents are undefined after any reset
     - ERROR in a core reset

``INGRESS_DROPS`` is counted in the ``mac_clk`` domain and ``EGRESS_MISSED`` in
the ``cpri_clk`` domain. Each count clears with the reset of its FIFO side in
that domain, which a core reset asserts as well as the domain's own reset, and
which is released 4 cycles of the domain's clock after the reset input rises.
A frame dropped, or a period missed, while that reset is asserted is not
counted, and the next one after it reads 1. The core's copy of each count is
held at 0 whenever the counting side is cleared, so a read never returns a
partly cleared count. Releases 1.0 and 1.1 kept both counts through a core
reset. Release 1.2 corrects this by an ECO.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed
as below. You can rely on each row in a test.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a parser write and a playout read on one payload bank in one cycle
     - The read is served; the write waits one cycle. Requests take effect in
       the order they are accepted, so a read accepted after a write to the
       same beat returns the new data.
   * - ACCEPT and ADVANCE or RELEASE on one flow and slot
     - ADVANCE and RELEASE enter the pipeline first, and every operation sees
       the result of the ones ahead of it. An ACCEPT of a slot that an
       ADVANCE has just made draining gets RETRY, and succeeds once RELEASE
       has emptied it. An ACCEPT behind a RELEASE of its slot takes the slot.
   * - a control-word packet and playout's read of the same entry
     - Served in the order they reach the bank, playout first in one cycle.
       A read before the write returns the old word if it is valid with the
       right tag (and consumes it); a write clears the entry's valid bit, and
       the new word is used only after the packet's commit. A read in the
       same cycle as the commit of its entry sees the entry before the commit.
   * - an AHB read of a power bin and the power lanes' update of it
     - The update has priority. The read takes the first bank cycle with no
       update access and returns the bin as it stands then: before or after
       a given update, in an order that the interface leaves free.
   * - an AHB read of a control word and playout's read of it
     - The register read takes a free cycle and does not consume the entry.
       Whether it sees the word before or after playout consumes it is free.
   * - an AHB access and a core reset
     - A transfer to a core register gets the two-cycle ERROR while the core
       reset is seen, and a transfer waiting on the core when the reset is
       seen gets ERROR, even in the cycle its data arrives. Fab registers are
       not affected.
   * - a core reset and the east bus
     - The east bus runs on and sends zero periods while the core is in
       reset. The first period that the core writes after the reset is sent
       in its slots if its first word reaches the egress FIFO by the seek,
       whatever its b mod 16, and ``EGRESS_MISSED`` counts a period only when
       its first word has not arrived by then.
   * - a transfer in the first cycles after a reset input rises
     - Each domain leaves reset 4 cycles of its own clock after its reset
       input rises (two synchronizer stages and two flops). Until then its
       ports take nothing: an AHB write is answered OKAY by the slave's reset
       state and not stored, a MAC frame that starts then is dropped whole,
       ``tod_sync`` is not taken, and a core read gets ERROR. A transfer in the
       first cycle after that is taken as in any other cycle.
