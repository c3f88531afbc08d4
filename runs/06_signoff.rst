Run 06: whole sign-off of the run 05 layout
===========================================

The layout of run 05 was taken through the whole sign-off twice. The first
run passed every layout and timing check (placement, macros, grid, routing,
DRC, LVS, power, IR drop, parasitics, electrical, slack, clocks, constraints
and exceptions) and failed on items outside the layout::

   SIGNOFF FAIL roe_analyzer (not signed off): 24 passed; failed: gatesim,
           structure, crossings, record; open: mutants
   error synth/build: the bench does not build: %Error: tb/roe_analyzer_tb.sv:536:34
   fail unread_input: 32 unread inputs not listed under [[allow]]
   fail unlisted/func: 5809 crossings with no [[crossing]] entry
   error run: runs/signoff.csv has no row for roe_analyzer

Once the testbench and the sign-off configuration had their fixes, the flow
rebuilt the same layout from its saved databases (the global route came out
bit for bit the same, so the later stages did not rerun), and the second run
with ``--record`` wrote ``runs/signoff.csv``::

   OPEN  mutants      1 of 2 items passed, 1678 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN roe_analyzer (not signed off): 27 passed; open: mutants

The timing and layout figures below are the same in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup WNS (ps)
     - +141.4
     - +314.6
     - +389.7
   * - shift setup WNS (ps)
     - +5,887.9
     - +6,157.2
     - +6,303.4
   * - func hold WNS (ps)
     - +27.5
     - +16.6
     - +8.7
   * - shift hold WNS (ps)
     - +27.5
     - +16.6
     - +8.7
   * - mean register clock arrival, core / fab / mac / cpri (ps)
     - 261 / 223 / 241 / 255
     - 205 / 177 / 193 / 204
     - 176 / 152 / 167 / 178

Setup and hold TNS are 0 in both modes at every corner. Other figures of the
run: clock skew 66 ps (sign-off's figure, derates included), largest clock
pin slew 40.5 ps at the typical corner (limit 60), port skew 37 ps, IR drop
1.77% (12.4 mV), power 121.3 mW, wire length 656,903 um, router violations 0,
DRC violations 0 (70,024 markers in the rules that stock blocks also break),
utilization 56.2%, standard-cell area 12,504 um2.

The flow leaves 4,901 hold buffers (407 um2, 3.3% of standard-cell area),
4,038 from the repair after the tree and 863 from the repair on global
routes. The flow repairs hold to a margin of 10 ps, and sign-off reads 8.7 ps at the
fast corner, so the flow's estimate is 1.3 ps optimistic and the margin
stays at 10 ps.

Measured on this layout with extracted parasitics (latest rising arrival
at register clock pins, SRAM pins excluded, derates as the SDC sets them),
the trees are within their limits. The core tree's insertion of 306 ps
passes the 350 ps limit but misses the 300 ps target:

.. list-table::
   :header-rows: 1

   * - tree
     - skew SS (ps)
     - insertion SS (ps)
     - skew FF (ps)
     - insertion FF (ps)
   * - core_clk
     - 36.0
     - 306.4
     - 35.4
     - 208.4
   * - fab_clk
     - 7.2
     - 242.0
     - 7.3
     - 165.4
   * - mac_clk
     - 14.2
     - 263.2
     - 14.3
     - 183.9
   * - cpri_clk
     - 12.5
     - 278.7
     - 13.3
     - 197.0

In ``shift`` the insertion of each tree from ``scan_clk`` is the same within
1 ps, since the clock pins and muxes stand together.

Two targets of the clock plan were not reached. The fab tree arrives 26 ps
before the core tree at the fast corner, because the SRAM taps load the core
tree after the balance. Moving the balance after the taps (a trial after
this run) raised the hold buffers from 4,038 to 4,507 at the tree stage and
left 6 tracks of global route overflow, so it was not kept. Of the 34 SRAM
clock pins, 18 lead their driving registers by 22 ps or more at the fast
corner by the tree stage's estimate; the worst trails them by 11 ps
(``u_ingress_fifo.g_macro[5]`` read clock), and hold repair pads those
inputs instead.

Not run here: the project's own checks (``make own-checks``), among them the
skew and insertion script and the hold-buffer report by cause.
