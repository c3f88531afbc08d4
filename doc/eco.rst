Pegmatite-RoE release 1.1 ECO
=============================

Release 1.1 is the routed layout of release 1.0 with one functional ECO. The
read side of the egress FIFO now leaves reset open and waiting at the next
period's first word, as at the end of a period that was found and read whole.
In release 1.0 it left reset closed on tag 0, so that after a core reset a
first period with b mod 16 = 0 was dropped as it arrived and counted in
``EGRESS_MISSED`` although its first word had come in time (finding T1 of
*Pegmatite-RoE design review*). The east words were the same either way, since
that period is filler, and only the count was wrong.

The 1.0 design stays as it was. Its RTL, testbench, constraints and flow
scripts are unchanged, so ``make final`` still builds the 1.0 database, and
the ECO is made on a copy of that database by a scripted stage.

What changes
------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - RTL
     - ``open`` of ``egress_fifo`` resets to 0
     - resets to 1 (``eco/1.1/egress_reset_open.patch``)
   * - testbench
     - twelve runs
     - the same twelve runs, with a core reset in each of the 16 phases of
       b mod 16 at the end of ``reset_phase`` (``eco/1.1/egress_reset_test.patch``)
   * - layout
     - the release 1.0 database
     - two cells added and one removed in the cone of ``open``, 13 nets
       routed again
   * - sign-off
     - ``signoff/roe_analyzer.toml``
     - ``signoff/roe_analyzer_eco.toml``, with a ``[frozen]`` table against
       the 1.0 layout

The figures of the change and its timing are those of run 14.

Building the ECO
----------------

``make signoff`` builds and signs off both releases. The ECO's own targets
are listed below in the order that they run. Each one reruns only when the
content of its inputs changed, as the flow's stages do.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-sources``
     - ``build/eco/src``: copies of ``rtl/`` and ``tb/`` with every patch of
       ``eco/`` applied, and ``build/eco/design.json``, which names them
   * - ``make eco-synth``
     - ``build/eco/synth.v``: the patched RTL through the same synthesis
       script as release 1.0
   * - ``make eco-patch``
     - ``build/eco/patch.tcl`` and ``patch.txt``: the cells to add and remove
       in the 1.0 layout, with the patch's own estimate of its size
   * - ``make eco-patch-bad-input``
     - the same comparison of the 1.0 layout with the 1.0 synthesized netlist,
       which must find nothing to patch and fail
   * - ``make eco-layout``
     - ``build/eco/final.odb``, ``final.def``, ``final.v`` and ``final.gds``
   * - ``make eco-equivalence``
     - proofs of the resynthesized netlist and of the ECO layout's netlist
       against the patched RTL
   * - ``make eco-equivalence-bad-input``
     - the same proof of the 1.0 layout's netlist against the patched RTL,
       which must be refused
   * - ``make eco-bench-crossed``
     - the release 1.1 bench on the 1.0 RTL, which must fail in
       ``reset_phase`` on ``EGRESS_MISSED`` alone, and the 1.0 bench on the
       1.1 RTL, which must pass
   * - ``make signoff-eco``
     - the whole sign-off of the ECO layout
   * - ``make signoff-1.0``
     - the whole sign-off of the 1.0 layout

The hand-off views, the own checks and the layout picture are made from the
ECO layout.

Finding the patch
-----------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it by
comparing the 1.0 layout's netlist with the resynthesized one. Synthesis keeps
every register's name, so each register, macro and output port of one
netlist has its pair in the other. The script simulates both netlists over
4,096 random patterns at the same register values, port values and macro
outputs. Part of the patterns are biased towards 0 and towards 1, so that wide
AND and OR trees also take both values. Scan inputs are held at 0.

A register input whose value differs between the two netlists marks a changed
register. For each one the script copies the cone of the resynthesized
netlist back from the register, and stops at every net for which the 1.0
layout already has a net with the same values. Nearly constant nets are never
matched, because random patterns cannot tell them from other rare functions.
The gates of the 1.0 layout that are left without a load are then removed.
The simulation only proposes the patch: the sign-off ``equiv`` and ``rtl``
checks and the equivalence checker prove the result.

For release 1.1 the script finds one changed register input
(``u_egress_fifo.open``), adds an AOI21 and an AO21 that drive it from nets
that the layout already has, and removes the AO32 that drove it before.

The layout stage
----------------

``flow/functional_eco.tcl`` runs on a copy of the routed 1.0 database:

#. It extracts the routed wires and times both modes at both corners.
#. It adds the new cells, moves the register input to its new net, removes
   the unloaded gates and the nets left without pins.
#. It places each new cell at the middle of the cells that it connects to,
   clears the fill within 1 um of it, and legalizes with every other cell
   locked.
#. It routes the touched nets again with incremental global routing and
   detailed routing, and places fill with names of its own.
#. It checks that no cell of the start moved or changed size, extracts the
   wires again, and times every scene and every path through the new cells.

The stage stops with an error when a path through the new cells misses the
hold ECO's 8 ps margin or has negative setup slack, since the patch would then
need repair or the hold ECO. This patch needed neither (run 14), so neither
ran. The final report and the GDS then come from
the flow's own finishing steps, run as a variant of the flow.

Its sign-off
------------

``signoff/roe_analyzer_eco.toml`` includes the same locked limits and the same
modes, macros, crossings and exceptions as the 1.0 configuration, through
``signoff/roe_analyzer_common.toml``. Its ``[frozen]`` table compares the ECO
layout with the 1.0 layout and keeps the ports, the pin shapes and their
order, the outline, the place of every cell and the clock tree. The AO32
that the patch removes is its one exception.

Its goals on the size of the change come from the patch's estimate, written
before the sign-off run: at most 2 cells added, 1 removed, none resized, and
16 nets routed again. The estimate counts the 10 nets on the pins of the
three cells, and two nets of neighbours for each of them, since the router can
move neighbouring wires to clear spacing.
