Run 22: scan chains ordered by clock leaf
=========================================

The chains are stitched after global placement, before the clock trees
exist, so their order ignores the clock leaves. In release 2.0 many scan
links run from a free register or another leaf into a gated leaf, whose
clock arrives later, and hold repair pads each of them (finding P4). This
run judged a second ordering of the chains at the tree stage, on the
release 2.0 placement, by the hold cells that the repair after the tree
inserted. The figures are placement estimates from the stage's log and
report and from the stage's database (cells named ``hold*``).

Cause and fix
-------------

On the tree stage's timing before repair, a link inside one leaf has 12 to
20 ps of hold slack at FF (most near 16 ps), so about 6 ps above the 10 ps
repair margin. Of the links that enter another leaf, about a third still
needed a pad when that leaf arrived up to 2 ps earlier by the mean register
arrival. The 5% derate on the part of the two clock paths below their
common tree net outweighs small differences in arrival there.

``flow/scan_restitch.tcl`` now runs in the tree stage, after the trees,
taps and balance buffers and before repair. It keeps each chain's flops,
ports and parity, puts the registers of each leaf together, and orders the
leaves from the latest to the earliest arrival at the fast corner in bands
of 4 ps. Within a band the next leaf is the nearest one that the last can
enter with an estimated loss of at most 4 ps (the later capture plus the
late derate below the common net), and the nearest one where none can.

A first version ordered leaves within a band by place alone. It left 4,202
hold cells, against 4,102 with 2 ps bands and 4,254 with 7 ps bands, with
50.6, 47.3 and 45.1 mm of links. The estimate of the derate brought it to
4,140.

Results
-------

From the log of the tree stage::

   scan_restitch: 707 leaves, arrivals 169.1 to 213.3 ps at the fast corner
   scan_restitch: links 36212 um before, 49105 um after, 4571 into a later leaf
        before, 613 after, over the 4 ps budget 4359 before, 474 after
   [INFO RSZ-0032] Inserted 4140 hold buffers.

.. list-table::
   :header-rows: 1

   * - tree stage
     - release 2.0 order
     - ordered by leaf
   * - hold cells
     - 9,119
     - 4,140
   * - hold cell area (um2)
     - 697.8
     - 318.4
   * - share of standard-cell area
     - 5.48%
     - 2.58%
   * - hold cells ahead of a scan input
     - 5,457
     - 451
   * - hold cells on the ``scan_in`` paths
     - 27
     - 6
   * - scan links into a later leaf
     - 4,571
     - 613
   * - link length, flop to flop (mm)
     - 36.2
     - 49.1
   * - worst setup slack (ps)
     - +115.7
     - +119.8
   * - worst hold slack (ps)
     - +9.8
     - +10.0

The trees are the same in both runs (core_clk mean arrival 298.3 ps at SS
and 202.5 ps at FF). Both runs were made with 4 threads. The release run's
own tree stage, with 8 threads, inserted 8,427 hold cells.

Checks
------

The scan shift simulation on the tree stage's database passed on all 16
chains, and its run on a netlist with chain 3 broken failed as it should.
The chain report of the tree stage's DEF traced all 18,473 scan flops on 16
chains in exactly the order, tree and parity of the rewritten description.
Fed a description with one flop moved from chain 0 to chain 1, the new
script stopped with an error.

The floorplan check passes 16 of 16 chains on the placed DEF, which this
change leaves as it was. On the tree stage's DEF its chain count fails
before and after the change (14 and 3 of 16 chains followed), because it
follows buffers only and the setup repair puts inverter pairs on some scan
paths. The chain report fails on both DEFs too, because the ``scan_mode``
net of the scan_out gates now passes through a buffer tree that it does not
follow.

The wire from each ``scan_in`` pin to its chain's first flop is longer,
because a chain starts at its latest leaf, and the setup repair put two to
six buffers or inverters on 15 of these paths. The last flop of one chain
stands at y 191 um. The rule that keeps a synchronizer's
first stage off a chain's end was not triggered on this layout.

Not run here: global route, detailed route and the sign-off, so the hold
share of the finished layout (8.14% in release 2.0) is not measured.
