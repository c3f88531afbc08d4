Run 03: first routed layout
===========================

The first run through clock trees, repair, global and detailed routing,
fill and GDS. Repair after the tree ran in the functional mode only, with a
hold margin of 10 ps at both corners. The sign-off groups slack, electrical
and clocks were run on its final DEF.

Setup met at every corner in both modes, and functional hold met with 3.9 ps
left at the fast corner, so the flow's 10 ps margin came out about 6 ps
optimistic. Shift hold failed::

   fail hold/shift/FF: -0.051077 ns (at least 0), scan_in[5] to
        u_ingress_mac.write_data[3]$_DFF_P_/SI; 30 of 39487 endpoints miss
   fail port_buffers: 18 ports meet logic with no buffer or pad between:
        scan_in[0], scan_in[5], scan_out[0], scan_out[10], scan_out[11] and 13 more

The failing shift paths are of two kinds. Scan inputs that start chains in
the mac, cpri and fab trees are timed against ``core_clk`` in the functional
constraints, and the crossing exceptions remove their hold checks there, so
the flow never padded them. Paths between trees (``write_gray`` into the
pointer synchronizers) are asynchronous in ``func`` and become ``scan_clk``
paths in shift, 11 ps short. The port buffers that placement put on the scan
ports were lost when the chains were stitched.

Global routing ended with 133 tracks of overflow, 114 of them on M6 in the
store channel, and detailed routing left 13 metal spacing violations, every
one on the line where two stacked SRAMs abut (their M4 edge shapes meet).

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
   * - func setup WNS, SS / TT / FF (ps)
     - +128 / +352 / +415
   * - func hold WNS, SS / TT / FF (ps)
     - +22.0 / +13.4 / +3.9
   * - shift hold WNS, SS / TT / FF (ps)
     - -65.7 / -57.5 / -51.1
   * - shift hold TNS at FF (ps)
     - -230.5
   * - hold buffers
     - 5,068 (421 um2, 3.4% of cell area)
   * - global route overflow
     - 133
   * - router violations
     - 13

The next run adds the shift mode to repair (run 04), buffers the scan ports
after the tree, and keeps one empty row between stacked SRAMs. DRC, LVS,
power and IR drop were not run on this layout.
