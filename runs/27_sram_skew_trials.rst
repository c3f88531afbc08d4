Run 27: skew over every sink, SRAM clock pins included
=======================================================

The own clock check now judges the spread over every sink of a domain, the
SRAM clock pins with the registers, against the 80 ps skew limit. This run
read that figure on the release 2.1 layout and judged changes to the clock
tree and the routed ECO against it. The release 2.1 layout was rebuilt from
``e1873b7`` with 6 threads. Its hold cells came out the same as in run 24
(5,061 cells, 417.8 um2), so it is taken as the shipped layout. Every trial
ran the flow from the stage it changed to GDS and the own clock check on the
own extraction of the final DEF. The sign-off extraction reads the register
figures a few ps apart from it (run 24: insertion 331.4 against 338.0 ps).

Cause
-----

In release 2.1 the SRAM pins were 130.8 ps ahead of the latest core register
at SS, in ``func`` and in ``shift``, against a register skew of 40.5 ps. The
leads at FF were 27.1 to 59.0 ps. The earliest pins hang on the third level
of the core tree::

   u_power_bins.g_bank[1].u_bank.u_macro/clk   FF 113.2, SS shift 207.2 ps
     ICGx5p33DC (127) < BUFx12f group (110) < BUFx12f tap driver (97)
     < BUFx24 level 3 (63) < BUFx24 root (32) < clock_mux (16)

Three things add up:

* The tree stage picks each tap for a lead of 35 ps plus 42 ps for the tap
  buffer and the gate, on the placement estimate, which reads the tap
  branches 5 to 35 ps slower than the routed wires. The routed leads came
  out 27 to 59 ps.
* The lead is set at FF, but at SS the tree's cells are about 1.65 times
  slower, the late derate adds 10%, and the wire of a tap branch does not
  slow down, so a lead at SS is about twice the lead at FF. A 24 ps lead at
  FF takes 48 to 54 ps of the 80 ps at SS.
* The registers that drive the SRAMs sit 28 to 40 ps ahead of the latest
  core register at SS. In ``shift`` the cpri and mac trees, balanced to the
  core tree at FF only, sat 15 and 11 ps ahead of it at SS, and their SRAM
  pins with them.

The budget therefore has no room for a lead that is longer than needed, and
the leads are only known once the tree is routed.

Trials
------

Figures are the own clock check at SS, worst over both modes, and the least
macro lead at FF in ``func``.

.. list-table::
   :header-rows: 1

   * - trial
     - every sink (ps)
     - register skew (ps)
     - least lead (ps)
     - result
   * - release 2.1
     - 130.8
     - 43.5
     - 27.1
     - reference
   * - after routing, a ``BUFx2`` trim in front of each early pin, the
       driving registers one buffer later where the lead left no room
     - 107.7
     - 47.2
     - 26.7
     - 14 ps steps too coarse; the later mac registers became the latest at
       FF (80.1 ps in ``shift``)
   * - per mode and corner spread, steps of 1 to 6 ps by slower gates of one
       footprint before the trims
     - 95.3
     - 43.5
     - 26.6
     - the egress read pins short; their later cpri registers became the
       latest of the cpri tree (83.0 ps in ``func``)
   * - the smaller trees balanced on the mean of both corners
     - 92.6
     - 47.3
     - 25.6
     - egress read pins met; the cpri tree 10 ps later than the core tree
       at FF, 4,626 hold cells at the tree stage against 4,164
   * - a gate ladder of eight masters, skew aim 74 ps
     - 90.7
     - 47.3
     - 25.8
     - core pins at the lead floor; their registers held by the 335 ps cap
   * - registers later for the skew under a 345 ps cap, skew aim 72 ps
     - 83.6
     - 49.1
     - 25.0
     - the routed pins 4 to 8 ps short of the aim
   * - the steps taken again on the routed wires
     - 83.6
     - 49.1
     - 25.0
     - four pins stop one step short of the lead aim
   * - registers clocked later in the second round as well
     - 85.9
     - 61.3
     - 25.0
     - a second buffer took a leaf to 351.7 ps, over the insertion limit;
       dropped
   * - the steps stop at a 26 ps lead, registers later for room to 26 ps
     - 94.4
     - 58.7
     - 27.0
     - 20 leaves later, one of 26 registers to 349.1 ps; dropped
   * - the steps stop at a 26 ps lead
     - 87.4
     - 49.1
     - 27.1
     - kept for release 2.1: the sign-off extraction reads 84.4 ps and a
       23.5 ps lead
   * - repaired RTL, flow as kept, rebuilt from synthesis
     - 93.5
     - 36.9
     - 27.5
     - reference for the trials below; core insertion 363.4 ps in
       ``shift``, over the limit
   * - tap drivers beside their tree buffer, tap buffers of free pins
       stepped down in drive
     - 81.1
     - 41.1
     - 24.7
     - core insertion 345.8 ps; the ingress write pins of the mac tree
       at the lead floor
   * - late register groups on SLVT gates
     - 82.7
     - 37.6
     - 24.3
     - sign-off extraction 72.5 ps, but a 20.5 ps lead there
   * - **lead aims 28 ps, skew aim 68 ps**
     - **81.2**
     - **37.6**
     - **26.5**
     - kept: the sign-off extraction reads 76.7 ps and a 22.7 ps lead

The trial before the last reached 83.6 ps, and 79.9 ps on the sign-off
extraction, but that extraction read its least lead 21.4 ps, under the
22 ps limit. It read the leads of stepped pins 1.3 to 5.0 ps shorter than
the own extraction, and up to 2.5 ps shorter than the ECO, so the steps now
keep 26 ps, 2 ps above the lead aim of the ECO.

Result
------

The kept flow, on the release 2.1 RTL, against the release 2.1 layout. The
all-sink figures of release 2.1 are on the own extraction, since no sign-off
extraction of it was at hand; the kept layout is given on both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, own
     - kept, own
     - kept, sign-off extraction
   * - every sink, ``func`` SS, core / cpri / fab / mac (ps)
     - 130.8 / 66.6 / 11.5 / 70.7
     - 87.4 / 60.0 / 11.8 / 64.7
     - 84.4 / 56.7 / 12.0 / 62.4
   * - every sink, ``func`` FF, core / cpri / fab / mac (ps)
     - 91.6 / 46.9 / 8.4 / 57.7
     - 60.1 / 44.0 / 8.7 / 51.9
     - 59.7 / 40.9 / 8.4 / 46.8
   * - every sink, ``scan_clk``, ``shift`` SS / FF (ps)
     - 130.8 / 91.6
     - 87.4 / 60.1
     - 84.4 / 59.7
   * - registers, ``func`` SS, core / cpri / fab / mac (ps)
     - 40.5 / 9.0 / 11.5 / 9.7
     - 45.2 / 9.4 / 11.8 / 28.3
     - 44.0 / 8.6 / 12.0 / 27.9
   * - registers, ``scan_clk``, ``shift`` SS / FF (ps)
     - 43.5 / 40.0
     - 49.1 / 41.5
     - 44.9 / 43.5
   * - insertion, core, ``func`` / ``shift`` SS (ps)
     - 322.5 / 338.0
     - 327.8 / 343.2
     - 321.4 / 336.6
   * - least macro lead at FF, ``func`` (ps)
     - 27.1
     - 27.1
     - 23.5
   * - SRAM pins over 80 ps
     - 30
     - 9
     - 3
   * - hold cells (um2, share of the cell area)
     - 417.8, 3.35%
     - 491.9, 3.92%
     - 491.9, 3.92%
   * - SLVT cells
     - 6.1%
     - 6.2%
     - 6.2%

The hold cells grew by 74.1 um2: input ports by 33.2, as the cpri tree now
comes 10 ps after the core tree at FF in ``shift``, macro pins by 18.7, as
the leads are shorter, gated groups by 19.7 and scan shift by 4.1. Sign-off
timing (``signoff run`` with ``--only slack,electrical``) passed on the kept
layout: setup +150.1 ps in ``func`` and +5,976 ps in ``shift`` at SS, hold
+33.1 / +17.7 / +10.4 ps at SS, TT and FF, and every electrical item. Its
clocks item, which counts registers only, was run on the 83.6 ps trial and
passed there.

What stays open
---------------

Three pins stay over 80 ps on the sign-off extraction, all in the core
domain::

   u_ingress_fifo.g_macro[5].u_regfile.u_macro/rclk   84.4 ps
   u_ingress_fifo.g_macro[7].u_regfile.u_macro/rclk   84.2 ps
   u_control_word_store.g_bank[1].u_bank.u_macro/clk  82.8 ps

Each has reached the 26 ps lead. The ingress read pins are driven by
``u_ingress_parser.read`` and the read pointers, which sit 28 ps ahead of
the latest core register at SS, and a pin's lead at SS is 2.0 to 2.3 times
its lead at FF, so at 26 ps the pin is 52 to 60 ps ahead of those registers
and 80 to 88 ps ahead of the latest one.
Clocking them one buffer later (30 ps at SS) would end past the latest
register, and a second round of that overshot the insertion limit. The real
remedy lies in the tree: the registers that drive an SRAM must be clocked in
the late part of their tree, within about 26 ps of its latest register, or
the tap branches must carry less wire, which does not slow down at SS.

Not checked
-----------

The whole sign-off, the scan shift simulation and the reset simulation were
not run on the kept layout, nor ``make own-checks`` as a whole, since it
needs the sign-off's power report. The check's bad input ran: every SRAM pin
on the root of its tree fails ``func`` at SS on the all-sink figure (core
41.2 / 347.3 ps). Every trial ran with 6 threads; release 2.1 was built with
8, and the rebuilt layout matched it in its hold cells.

Repaired RTL
------------

The layout was rebuilt from synthesis on the repaired RTL (window, playout,
egress and ingress repairs) with 8 threads and the flow as kept above. It
read 93.5 ps over every sink in ``shift`` at SS, with the egress read pins of
the cpri tree 90 ps ahead of the latest core register, and a core insertion
of 363.4 ps in ``shift``, over the 350 ps limit (fab 350.9, mac 352.3 ps).
Everything else passed, ``func`` at SS included (75.6 ps).

The latest registers at SS in ``shift`` were the power-lane groups behind
``u_power_lanes.u_next_gate.u_icg_copy1`` and ``u_current_gate.u_icg_copy1``
(363.4 ps). Each sits behind an ``ICGx2`` LVT gate (40 ps at SS) with two
buffer levels of its own under it, 4 ps after the latest free register
(leaf 166, ``u_playout.time_end``). Some 800 registers were within 10 ps of
them, so the late tail was the whole core tree and not one leaf. The delay
lay in the trunk::

   clkbuf_0 (BUFx24)       out  98.4 ps, tap driver stub 61 um away
   clkbuf_2_0_0 (BUFx16f)  in  115.0, out 152.0 ps, slew 69 ps, 7 loads
   level 3 buffers         in  173.5 to 181.1 ps

The tree stage had placed each tap driver amid its taps, 20 to 60 um from
the tree buffer whose input it shares, so the core trunk carried four long
stubs. Placed beside the tree buffer, the drivers moved the wire onto their
own nets. The core tree's mean arrival at the tree stage fell from 261.1 to
241.0 ps, and the routed insertion in ``shift`` from 363.4 to 345.8 ps. The
egress read pins then stopped at an LVT ``BUFx12f`` short of the aim, since a
``BUFx2`` trim took 14 ps of lead. Their tap buffers now step down through
RVT sizes to ``BUFx4f``. Each weaker buffer into the pin slows more at SS
than at FF, so it gives back more spread for each ps of lead. The gates of
the four groups that ended after the latest free register are swapped for
``ICGx2`` SLVT, which took the latest register from 345.8 to 342.4 ps.

The three extractions disagree by more than the aims allowed. On the kept
layout, at SS in ``shift``:

.. list-table::
   :header-rows: 1

   * - figure
     - router (ECO)
     - own
     - sign-off
   * - latest register (ps)
     - 332.9
     - 342.4
     - 334.3
   * - ``u_ingress_fifo.g_macro[5]`` ``rclk``, lead at FF / spread (ps)
     - 27.5 / 64.6
     - 29.1 / 67.0
     - 23.9 / 59.8
   * - ``u_ingress_fifo.g_macro[7]`` ``rclk``, lead at FF / spread (ps)
     - 27.7 / 64.8
     - 29.1 / 67.0
     - 24.0 / 59.9
   * - ``u_control_word_store.g_bank[1]`` ``clk``, lead at FF / spread (ps)
     - 27.9 / 60.0
     - 30.0 / 64.3
     - 26.7 / 61.1
   * - ``u_power_bins.g_bank[0]`` ``clk``, lead at FF (ps)
     - 26.9
     - 27.8
     - 22.7

The own extraction, taken from the final DEF, reads about 4% more
capacitance on the clock nets than the router's and reads the latest
register 9.5 ps later. The sign-off extraction reads the leads 4 to 5 ps
shorter than either. The lead aims are therefore 28 ps and the skew aim
68 ps. The three pins of release 2.1 that stayed over 80 ps are now 60 to
61 ps ahead of the latest register on the sign-off extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - repaired RTL, flow as kept, own
     - kept, own
     - kept, sign-off extraction
   * - every sink, ``func`` SS, core / cpri / fab / mac (ps)
     - 75.6 / 68.4 / 12.6 / 63.5
     - 71.2 / 67.6 / 13.1 / 74.8
     - 68.9 / 69.8 / 12.5 / 68.6
   * - every sink, ``func`` FF, core / cpri / fab / mac (ps)
     - 63.5 / 57.7 / 13.8 / 62.2
     - 61.1 / 57.9 / 14.9 / 62.0
     - 56.9 / 59.5 / 14.5 / 55.8
   * - every sink, ``scan_clk``, ``shift`` SS / FF (ps)
     - 93.5 / 69.0
     - 81.2 / 70.6
     - 76.7 / 64.3
   * - registers, ``func`` SS, core / cpri / fab / mac (ps)
     - 31.8 / 11.8 / 12.6 / 11.1
     - 25.6 / 30.9 / 13.1 / 24.7
     - 24.2 / 30.3 / 12.5 / 24.3
   * - registers, ``scan_clk``, ``shift`` SS / FF (ps)
     - 36.9 / 26.3
     - 37.6 / 29.3
     - 32.4 / 23.9
   * - longest insertion, ``func`` / ``shift`` SS (ps)
     - 347.9 / 363.4
     - 326.9 / 342.4
     - 321.4 / 336.3
   * - least macro lead at FF, ``func`` (ps)
     - 27.5
     - 26.5
     - 22.7
   * - hold cells (um2, share of the cell area)
     - not measured
     - 447.3, 3.56%
     - 447.3, 3.56%
   * - SLVT cells
     - not measured
     - 6.1%
     - 6.1%

Sign-off timing (``signoff run`` with ``--only slack``) passed on the kept
layout: worst setup slack +122.7 ps and worst hold slack +10.5 ps. The cpri
and mac register skews grew to 24 to 31 ps at SS, because the ECO clocks the
registers that drive short-lead SRAM pins one buffer later.

The own extraction still reads 81.2 ps over every sink in ``shift`` at SS,
at ``u_ingress_fifo.g_macro[6]`` ``wclk`` of the mac tree, which is at the
28 ps lead floor. The clock check passes in all four runs on the sign-off
parasitics (SS for the slow corner, FF for the fast one). The same check
session, extracting the final database instead of the final DEF, reads the
latest register at 332.9 ps, exactly as the router does. The 9.5 ps
therefore come from reading the final DEF. The clock nets keep their
non-default rule (``CTS_NDR_0``) through that read, and the cause was not
found further.
The electrical items, the clocks item of sign-off, the scan shift and reset
simulations and ``make own-checks`` as a whole were not run on this layout.

Final RTL
---------

On the final RTL (one more window change, in the reorder manager), the kept
flow gave the layout of run 29: 81.1 ps over every sink at SS in ``func``
(core) and ``shift``, and three egress FIFO write-clock pins short of their
lead at FF (19.4, 16.9 and 19.1 ps on the sign-off extraction). Before the
routed ECO those pins led by only 12.1 to 17.3 ps, and the ECO could clock
only 9, 16 and 46 of their 71 close registers later under the 335 ps cap.

Their gate groups hang on the tap driver of the level-3 buffer
``clkbuf_3_3__f__020821_``, whose group buffers stand 74 and 131 um away,
beside the gates. Below the level-3 net the pin pays 36.4 ps (tap driver),
39.1 ps (group buffer, mostly wire), 20.4 ps (gate) and 3.4 ps at FF, and the
driving registers about 99 ps in four buffer levels. The tree stage picks a
tap by the distance to the tree net's nearest load (15 um here) and allows
12 ps for it, so it did not count the wire from the tree buffer and read
these leads as 4.0 to 8.3 ps.

One trial kept a group buffer that stands far from its tree buffer but near
another load on the tree net itself. Global routing then left one track of
overflow and stopped, and the routed result, taken on by hand, did not move
the pins earlier: the tree net's wire to the group was as long as the tap
driver's had been.

.. list-table::
   :header-rows: 1

   * - figure (sign-off extraction)
     - run 29
     - trial
   * - every sink, core ``func`` / ``scan_clk`` ``shift``, SS (ps)
     - 81.1 / 81.1
     - 83.1 / 83.1
   * - register skew, worst (ps)
     - 45.1
     - 47.0
   * - insertion, ``shift`` SS (ps)
     - 344.3
     - 345.2
   * - egress write pins' lead at FF, banks 0 / 1 / 2 / 3 (ps)
     - 19.4 / 22 or more / 16.9 / 19.1
     - 20.4 / 23.8 / 21.0 / 29.8

The trial was not kept. An earlier tap, one level up, for gate groups this
far from their tree buffer was not tried. It would remove cell delay from
the pins' path, which slows about 1.7 times at SS, and may push the spread
further over 80 ps. Bank 3's pin shows the conflict: at its 28 ps lead floor
it stood 81.8 ps ahead of the latest register, because its driving registers
sit far ahead of the latest core register at SS.
