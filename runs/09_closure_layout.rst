Run 09: floorplan rows, scan clock path and SRAM taps
=====================================================

Run 06 left three thin spots in the layout. Rows 11.99 um wide ran west of
the ingress FIFO column, every tree was 33 to 34 ps later in ``shift`` than in
``func`` (core tree 341.7 ps against the 350 ps limit), and nothing repaired
hold on the extracted routed design. Run 09 is the sequence of layouts that
closed them, each judged at the clock tree or by the sign-off's slack and
electrical checks and ``make own-clocks`` on the routed layout.

Rows beside the macros
----------------------

The flow cuts every row 2 um short of a macro (``MACRO_ROWS_HALO_X`` and
``_Y``), so the 14 um gaps of the floorplan left rows of 11.99 um west of the
ingress FIFO and of 9.94 to 9.99 um in and above the power-bin channels. The
floorplan check only compared macro spacing with 14 um, so it passed. It now
measures the rows that end or start beside each macro, and on the run 06
layout it fails on 21 macro sides. The floorplan now leaves 14 um of rows, the
halo and half a micron for the 0.054 um site grid: 16.5 um to the core edge
and 18.5 um between macros. The narrowest row beside a macro is then
14.31 um::

   floorplan: channels: PASS 22 macros; every row beside a macro is at least
              14.0 um wide, narrowest 14.31 um

The first route of the moved floorplan left one M2 gcell over capacity at the
mouth of the one-row gap between payload banks 0 and 1, where the router
threaded wires across the column. An M2 obstruction over each such gap cured
it. Obstructions on M3 and M4 as well gave 3 M4 spacing violations to the
SRAM pin wires, so only M2 is closed.

Scan clock path
---------------

The sign-off's ``shift`` timing of a core register shows where the 34 ps
came from::

   0.9  ^ scan_clk (in)
  30.1  ^ input1522/Y (BUFx2_ASAP7_75t_R)
  50.7  ^ u_clock_reset.u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

Port buffering skips clock inputs, but ``scan_clk`` is no clock in ``func``,
so placement gave it the smallest RVT buffer. The functional clock ports drive
their muxes directly. With the buffer removed the sign-off failed its
port-buffer rule (``port_buffers: scan_clk``), so the stitch step now swaps it
to BUFx6f SLVT and keeps it, which costs about 15 ps.

SRAM taps and the tree balance
------------------------------

On the moved floorplan the core tree came out 30 ps later (336.6 ps in
``func``). Its second-level net drove 10 SRAM tap buffers besides its
subtree, 87 fF in all, and four taps had fallen back to the root or the second
level, clocking those SRAMs 70 to 108 ps early. The taps now take the latest
net that is not too late within twice the reach before the nearest net, each
tap buffer stands beside the tree net's nearest load and drives the wire to
the SRAM, and the smaller trees are balanced to the core tree after the taps
have loaded it.

Hold ECO
--------

A new stage between detailed route and the final report extracts the routed
design, times both modes at both corners and repairs hold below 5 ps. Its own
timing read 2.1 ps in ``shift`` at FF (sign-off read 5.9 ps). It changed 392
cells and routed 755 nets again, with no violations.

Trials
------

Setup is the worst ``func`` slack at SS and hold the worst of all modes and
corners, both from the sign-off. Insertion and skew are at SS from ``make
own-clocks``, skew in ``shift`` across the four trees.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup (ps)
     - hold (ps)
     - core insertion func / shift (ps)
     - skew core / shift (ps)
     - hold cells
   * - run 06
     - as signed off before
     - +141.4
     - +8.7
     - 307.7 / 341.7
     - 36.1 / 71.8
     - 4,901
   * - 09a
     - rows, scan_clk buffer removed
     - not routed, 1 gcell of M2 overflow
     -
     -
     -
     -
   * - 09b
     - M2 to M4 closed in the bank gaps
     - port-buffer rule failed, 3 router violations
     -
     - 336.6 / 339.5
     - 42.1 / 71.7
     - 8,209
   * - 09c
     - BUFx6f port buffer, tap fallback, M2 only
     - judged at the tree only, core mean 268 ps at SS
     -
     -
     -
     - 5,121 after the tree
   * - 09d
     - balance after the taps
     - +80.8
     - -7.7
     - 302.7 / 318.0
     - 39.0 / 42.0
     - 5,711
   * - 09e
     - tap buffer beside the tree
     - +119.0
     - +5.9
     - 284.9 / 300.0
     - 31.0 / 32.6
     - 6,940
   * - 09f
     - hold ECO
     - +119.0
     - +9.5
     - 284.9 / 300.0
     - 31.0 / 32.6
     - 7,266

Every tree is now at most 300.0 ps in both modes at SS, 50 ps inside the
limit, and the core tree meets the 300 ps target in ``func`` (284.9 ps)
and just meets it in ``shift``.

What was given back
-------------------

Setup fell from +141.4 to +119.0 ps. The worst path, a 32-bit counter in the
timebase, has 40 ps of clock skew against it in run 09d. The hold cells grew
from 407.4 to 584.4 um2 (3.26% to 4.60% of the standard-cell area, against the
10% budget), mostly behind input ports (2,308 to 3,625 cells). At FF the MAC
input paths carry a median of 78 ps of hold cells where they need about 29 ps
beyond their own delay, so hold repair pads them about twice over. The cause
of that over-padding was not found. The repair's multi-scene sessions and the
sign-off's single-corner timing of these paths were not compared.

Whole sign-off and own checks
-----------------------------

The whole sign-off of layout 09f ran with ``--record`` and renewed
``runs/signoff.csv``. Every check but one passed, and the mutant draw failed
only on its pending row, since the testbench now catches 26 of 30 mutants
(20 of 20 in control logic)::

   FAIL  mutants      2 of 3 items passed, 1545 s
         fail pending/all: nothing fails under the pending row
              roe_analyzer:mutants:all: remove the row
   SIGNOFF FAIL roe_analyzer (not signed off): 27 passed; failed: mutants

The row was removed, which leaves ``signoff/pending`` empty. ``make
own-checks`` on the same layout passed::

   slvt: PASS, 6.4% of 80806 standard cells are SLVT (limit 32%)
   hold-buffers: PASS, 584.4 um2 of 1270.1 um2 (4.60% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 34.7 ps
           (scan_clk, shift, fast), longest insertion 300.0 ps (core_clk tree,
           shift, slow)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   scan_shift: all 16 chains PASS

Other figures of the run: IR drop 1.76%, power 121.3 mW at the workload,
DRC and LVS pass, 0 router violations, die 214.758 x 277.83 um (59,666 um2,
aspect 1.294, both goals met).
