Run 07: project checks on the run 05 layout
===========================================

``make own-checks`` was run on the final layout of run 05, with the
parasitics that the sign-off run of run 06 extracted. Every check passed:

::

   slvt: PASS, 8.5% of 78554 standard cells are SLVT (limit 32%)
   hold-buffers: PASS, 407.4 um2 of 1250.4 um2 (3.26% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 71.8 ps
           (scan_clk, shift, slow), longest insertion 341.7 ps (core_clk tree, shift, slow)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   scan_shift: all 16 chains PASS

The hold buffers, by cause, against the budget of 1,250.4 um2:

.. list-table::
   :header-rows: 1

   * - cause
     - cells
     - area (um2)
     - of budget
   * - macro pins
     - 398
     - 29.6
     - 2.4%
   * - core-to-fabric paths
     - 55
     - 4.5
     - 0.4%
   * - scan shift
     - 1,836
     - 138.9
     - 11.1%
   * - other (2,308 of them behind input ports)
     - 2,612
     - 234.4
     - 18.7%
   * - total
     - 4,901
     - 407.4
     - 32.6%

Skew and insertion at the slow corner, registers only:

.. list-table::
   :header-rows: 1

   * - tree
     - ``func`` skew (ps)
     - ``func`` insertion (ps)
     - ``shift`` insertion (ps)
   * - core
     - 36.1
     - 307.7
     - 341.7
   * - fab
     - 7.1
     - 243.5
     - 277.0
   * - mac
     - 14.2
     - 264.7
     - 298.3
   * - cpri
     - 12.6
     - 280.3
     - 313.8

In ``shift`` the four trees together show 71.8 ps of skew, within the 80 ps
limit. The core tree meets the 350 ps limit in both modes but not the plan's
300 ps target: its insertion is 307.7 ps in ``func`` and 341.7 ps in
``shift``. Every tree is 33 to 34 ps later in ``shift``, the delay of the
scan clock's path to the four muxes; the cause within that path was not
analysed. With
the SRAM clock pins counted the skew reaches 165.6 ps in ``func``, since the
SRAMs sit on early taps by design. Only 18 of the 34 SRAM clock pins lead
their driving registers by the planned 22 ps at the fast corner; hold repair
pads the others, at a cost of 29.6 um2.

Not checked here: clock-pin slew, which the constraints do not limit, so
only the sign-off's own 60 ps bar at the typical corner applies (40.5 ps in
run 06).
