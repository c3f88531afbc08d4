Run 01: first placement of the real RTL
========================================

This is the first run of the whole RTL through synthesis, floorplan, power
grid, scan swap, scan stitching and placement. It fixed the number of power
lanes and showed that the block meets timing after placement with ideal
clocks.

Synthesis at the slow corner gave these cell counts for the lane counts that
the architecture allows:

.. list-table::
   :header-rows: 1

   * - ``POWER_LANES``
     - cells
   * - 3
     - 67,051
   * - 4
     - 67,246
   * - 8
     - 72,141

Three lanes were kept. They are the smallest count that the architecture
accepts, and the rate check (lanes times 1 GHz above 2 Gsample/s) holds.

The floorplan came out at 54% utilization. Placed timing in ``func`` at the
slow corner, with ideal clocks and placement parasitics, met every clock::

   clock        WNS (ps)     TNS (ps)    failing
   core_clk         99.2          0.0          0
   fab_clk         590.8          0.0          0
   mac_clk         458.7          0.0          0
   cpri_clk        462.3          0.0          0

The worst core paths start in the timing checker histogram, the fabric
registers feeding the reorder manager, and the accept pipeline
(``s1_flow_select`` to ``s2_window_beyond``). All are inside one core cycle
with about 100 ps to spare.

Not checked in this run: clock trees, hold, routing and every sign-off check
that needs a routed layout. Those start with run 02.
