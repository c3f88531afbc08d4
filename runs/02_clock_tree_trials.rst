Run 02: clock tree trials on the placed design
===============================================

These trials built the four trees on the placed database of run 01 and
judged them by placement estimates, before any routing. They set the tree
builder's options, the root buffers and the way the SRAM clock pins are
joined. Insertion below is the mean register arrival at the slow corner,
from the clock pin, with the SRAM clock pins off the trees.

Insertion
---------

With LVT buffers the core tree came out at 287 to 316 ps of mean insertion,
over the 300 ps target once its spread and the 5% late derate are added.
Two things in the tree builder's defaults cost time. It buffered the short
net from each clock pin to its mux (two BUFx12f, 100 ps on ``mac_clk``),
and it copied the clock_mux cell out into the core, which moves the root of
every tree away from the pins. Once both were stopped (``-skip_nets`` on the
clock pins, ``-no_gate_clones``), the AO22 mux drove the long wire to the
first tree buffer alone and took 118 ps. A BUFx24 beside each mux brought
that to 25 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - core, slow (ps)
     - core, fast (ps)
     - builder's latency range (ps)
   * - LVT, stock options
     - 312
     - 195
     - 315 to 321
   * - LVT, no port buffers or mux copies, BUFx8 and up
     - 292
     - 180
     - 294 to 311
   * - SLVT, the same
     - 249
     - 162
     - 247 to 267
   * - SLVT with a BUFx24 after each mux (kept)
     - 262
     - 177
     - 262 to 278

The trees use SLVT buffers. There are about 670 of them, so the SLVT share
of cells stays far below its limit, and the faster buffers only add slack to
the stage budget that assumed LVT.

SRAM clock pins
---------------

The 34 SRAM clock pins (22 macros, two pins on each register file) are taken
off their nets before the tree and joined to it after. Joining a pin straight
to the net above its nearest leaf buffer hung its 25 fF on the tree and made
it late by up to 1 ns, so each pin gets a buffer of its own. Taps fed from
trunk nets with long wires slowed the trunk and moved every register of the
core tree by 35 ps. The kept scheme feeds each buffer from the latest tree
net that has one of its own loads within 40 um of the pin and arrives early
enough, and moves it once to an earlier net if the estimate falls short.

Not judged here: routed timing and hold, which follow in run 03.
