Run 18: clock trees of the gated design
=======================================

Release 2.0 adds 30 macro clock gates and 177 register gates to the release
1.2 RTL. This run built the gated RTL (``d46a22b``) on the release 1.2
floorplan, outline and power grid, and judged each idea for its clock trees
at the tree stage, by the tree builder's latency at the slow corner, the
hold buffers that the repair after the tree inserted, and the lead of each
macro clock pin over the registers that drive it at the fast corner. The
figures in the tables are those placement estimates. The layout that came out
of it was then routed and given the own clock and hold checks.

Macro gates
-----------

A macro gate adds its own delay and the wire to it to the tap that the SRAM
pin had in release 1.2. The first trials had the macro gates alone in the
RTL.

.. list-table::
   :header-rows: 1

   * - macro gates hung on
     - core tree, mean at FF (ps)
     - pins under 22 ps of lead
   * - a tap each, the tap's lead target covering 18 ps of gate
     - 183.6
     - about half, many at 0 to 20 ps
   * - a tap each, covering 45 ps of gate and wire
     - 209.4
     - 5
   * - a branch from the root buffer, a buffer for each column
     - 173.0
     - most, down to -39 ps
   * - the same with repeaters every 60 um
     - 172.9
     - 11
   * - a tap for each group of nearby gates, five widening rounds
     - 192.1
     - 3, at -1.5, 20.5 and 21.7 ps

A tap for each gate loaded the trunk and made the whole core tree 25 ps
later. A branch of its own reached the far macros no earlier than the tree,
since the tree's path to the top of the die is already the fastest there is.
Grouped taps, with the RTL's ``ICGx2`` swapped for ``ICGx5p33DC`` (18 ps into
the 25 fF pin at FF, against 39 ps), are what the flow keeps.

Register gates
--------------

With the register gates in, the tree builder took every gate as a sink and
built a subtree below it. The gated path then had one stage more than a
free register's, and the builder padded every free register to match, so
the whole core tree came later.

.. list-table::
   :header-rows: 1

   * - register gates
     - core tree latency at SS (ps)
     - hold buffers after the tree
   * - as in the RTL
     - 281.6 to 307.8
     - 9,248
   * - as in the RTL, the builder allowed to copy clock gates
     - 281.6 to 307.8, the same tree
     - 9,248
   * - every gate swapped for ``ICGx5p33DC``
     - 301.0 to 325.3
     - not counted
   * - split into copies of at most 32 registers
     - 271.1 to 293.8
     - 7,264
   * - split, and swapped for ``ICGx2`` in SLVT
     - 257.8 to 291.4
     - 9,808
   * - split, and swapped for ``ICGx5p33DC``
     - 283.9 to 311.6
     - 8,153
   * - split at 16, 48 or 64 registers
     - 276.9 to 308.6, 302.5 to 327.0, 287.8 to 310.3
     - 8,334, 6,864, 7,510
   * - split at 32, leaf clusters of 24 or 40 registers
     - 277.2 to 301.2, 271.2 to 293.4
     - 6,786, 8,082
   * - split at 32, no ``BUFx8`` in the tree
     - 274.4 to 302.0
     - 7,777
   * - core gates taken off the tree and hung on nets above the leaves
     - 224.2 to 236.5 for the free registers, but 136 gates on one net and
       groups up to 736 ps late
     - 15,516
   * - core gates taken off the tree and hung on early taps, a buffer for
       each 30 um square of gates
     - 224.2 to 236.5 for the free registers, 29 taps for 376 gates, groups
       from 18 ps early to 154 ps late
     - 15,738

Split copies of at most 32 registers, each beside its strip of the group, are
what the flow keeps. Hanging the gates after the tree would need a tree of
buffers of its own for 376 gates, since the free registers left the core
tree only 7 mm of wire and too few nets to tap, and that was not built. The macro leads in
the last trial of the first table rest on a tree without register gates.

The routed layout
-----------------

The kept layout, routed with the flow's hold repair, gave these own checks
on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - core tree insertion, func, SS
     - 350.4 ps
     - 300 ps target, 350 ps limit
   * - core tree insertion, shift, SS
     - 365.6 ps
     - 350 ps limit
   * - fab tree insertion, shift, SS
     - 354.3 ps
     - 350 ps limit
   * - register skew, worst domain
     - 48.8 ps (shift, SS)
     - 80 ps
   * - gated macro pins, least lead at FF
     - 29.5 ps
     - 22 ps
   * - free egress read pins, lead at FF
     - -4.3, -0.1, 21.8 and 27.2 ps
     - 22 ps
   * - latest gated group after the free registers
     - 23.8 ps (fabric configuration, shift, SS)
     - reported
   * - hold buffers
     - 12,329 cells, 909 um2, 7.01% of the cell area
     - 10%

The hold buffers at gated groups are 7,780 cells and 550 um2, 42.5% of the
budget, and 7,469 of them sit on scan links into and out of gated groups,
as finding P4 of the review foresaw. The chains were stitched by place
before the gates were known to the tree. The insertion over the limit and
the three free egress read pins under the lead stay open: the first comes
from the gate stage that the tree adds ahead of every gated group, the second
from the cpri tree, whose early nets lie far from the egress macros.
