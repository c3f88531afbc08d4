Pegmatite-RoE functional ECOs
=============================

Releases 1.1, 1.2 and 2.3 are functional ECOs: each is the routed layout of
the release before it with a scripted change. Release 1.2 is the 1.0 layout
with the ECOs of 1.1 and 1.2 applied in turn, and release 2.3 is the
release 2.2 layout with the window repair of finding F8. This tree builds
release 2.3. The patches, the ECO configurations and the targets of
releases 1.1 and 1.2 are those of the release 1.2 commit ``f572c90``, which
``make release-1.2`` unpacks under ``build/release_1_2`` and signs off
there, and the sections on them describe them as they were.

.. list-table::
   :header-rows: 1

   * - release
     - change
     - layout change
     - sign-off configuration
     - run
   * - 2.3
     - stage 1 of the reorder window compares the time of an ACCEPT in
       stage 2 where that ACCEPT takes the head (finding F8)
     - 48 cells added, 2 removed, 2 register inputs moved, 155 nets
       routed again
     - ``signoff/roe_analyzer.toml``
     - 31
   * - 1.1
     - the read side of the egress FIFO leaves reset open (finding T1)
     - 2 cells added, 1 removed, 13 nets routed again
     - ``signoff/roe_analyzer_eco.toml``
     - 14
   * - 1.2
     - a core reset clears ``EGRESS_MISSED`` and ``INGRESS_DROPS``
       (findings T2 and T3)
     - 2 cells added, none removed, 34 gate inputs moved, 19 nets routed
       again
     - ``signoff/roe_analyzer_eco_1_2.toml``
     - 16

Release 2.3
-----------

The window repair changes the data inputs of two registers of the reorder
manager, ``s2_stay`` and ``s2_time_late``: where an ACCEPT in stage 2 takes
the head that stage 2 leaves, they take the ACCEPT's time compared with the
period bounds in place of the table's. A first layout of the repair, laid
out anew from synthesis with the flow of release 2.2 (commit ``722bb72``,
run 30), placed the clock tree and the registers differently, and the routed
hold and lead ECO then clocked fewer close registers of the SRAM pins later.
The release 2.2 layout is nearer the clock targets that both miss, so release
2.3 carries the repair on that layout and keeps its tree, its registers and
its hold cells.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
     - release 2.3
   * - RTL
     - stage 1 compares the table's time of the head
     - the ACCEPT's time where it takes the head (``rtl/`` of this tree)
   * - testbench
     - the runs of release 2.2
     - the same runs, the timing run with the two cases of finding F8
   * - layout
     - the release 2.2 database (commit ``7aeb457``, run 29)
     - 48 cells added, the two gates that drove the changed inputs removed,
       155 nets routed again
   * - sign-off
     - ``signoff/roe_analyzer.toml`` at ``7aeb457``
     - ``signoff/roe_analyzer.toml``, with a ``[frozen]`` table against the
       release 2.2 layout

Building release 2.3
~~~~~~~~~~~~~~~~~~~~

``flow/releases.mk`` names the ECO (``ECO_RELEASE`` = 2.3, the default) and
the shipped layout, which ``make signoff``, the views and the own checks
read. Each target reruns only when the content of its inputs changed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-base``
     - the release 2.2 layout, built by the ``make final`` of commit
       ``7aeb457``, unpacked under ``build/release_2_2``, at 8 threads, the
       thread count of its release run. Its RTL differs from ``rtl/`` only
       by the window repair, and its flow is the flow of this tree
   * - ``make eco-source``
     - ``build/eco_2_3/source.v``: ``rtl/`` with
       ``eco/2.3/head_time_source.patch``, through the flow's synthesis
       script
   * - ``make eco-patch``
     - ``build/eco_2_3/patch.tcl`` and ``patch.txt``: the changes to the
       release 2.2 layout, with the patch's own estimate of its size
   * - ``make eco-patch-bad-input``
     - the release 2.2 layout against its own synthesized netlist, the patch
       with its last pin move left out, and a layout whose first copy of a
       clock gate has its enable on ``scan_en``: each must be refused for
       its own reason
   * - ``make eco-layout``
     - ``build/eco_2_3/final.odb``, ``final.def``, ``final.v`` and
       ``final.gds``
   * - ``make signoff``
     - the whole sign-off of the ECO layout, then the own checks on it

The patch source writes the repaired choice of the two flags as the
release 2.2 flags with the forwarded time chosen after them, and keeps
those nets, so it is the same function as ``rtl/``. From the synthesis of
``rtl/`` itself the patch finder found no net of the layout for most of the
head time table's read in the new cones, and copied 213 cells and removed
186. From the patch source it copies the choice, the two comparisons of the
ACCEPT's time and the forwarding condition, 48 cells, and the old flags
stay as they were. The sign-off's ``files.synth`` is the synthesis of
``rtl/``, not the patch source: its ``equiv`` check proves the ECO layout's
netlist against that synthesis, and ``make eqcheck`` proves the synthesis
against ``rtl/``. A proof of the ECO layout's netlist against ``rtl/``
with the equivalence checker, as for releases 1.1 and 1.2, ended
inconclusive after 18 minutes in run 31: the 202 copies of clock gates that the
tree stage adds found no partner in the reference. It is not a target.

Finding the patch of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_patch.py`` works as for release 1.1 (below), with two
additions:

* The clock tree stage gives a register gate with many registers copies
  named ``GATE_copyN``, which only the layout has. The finder reads each
  copy as its gate once every input of the copy equals the gate's input in
  the layout, so the registers behind a copy compare as behind the gate.
  The release 2.2 layout has 202 such copies.
* A net of the layout that agrees with a net of the changed netlist over
  the 4,096 patterns may still differ in rare cases, and the search among
  many nets finds such ones: a first patch of release 2.3, copied from the
  synthesis of ``rtl/``, passed the finder's simulation and failed the
  sign-off's equivalence at the two changed registers. Every match now has
  to agree over the patterns of seven further seeds as well, and the
  patched netlist is compared at every register, macro and output over all
  eight seeds, 32,768 patterns.

For release 2.3 it finds the two changed register inputs, copies 48 cells
from the patch source and removes the AO21 and the OAI22 that drove them in
release 2.2.

The release 2.3 stage
~~~~~~~~~~~~~~~~~~~~~

``flow/functional_eco.tcl`` runs as for release 1.1 (below), with a repair
of the new cells before routing. The copied cells are synthesized gates
that no repair has sized: unrepaired, the paths through them read 67 to
124 ps of setup slack at SS on the router's extraction of trial layouts,
where the start's worst is 144.6 ps. The stage times the design on
placement estimates with every cell of the start and every net that
reaches one held, and repairs setup to the flow's 100 ps margin or to the
start's worst setup slack where that is larger. Only the new cells can
change, by size or threshold voltage. The stage stops with an error where
a cell of the start was resized or moved.

In run 31 the stage cleared 470 fill cells, placed the 48 cells, repaired
setup on estimates from 111.4 to 132.2 ps by the size and threshold voltage
of new cells, and routed 133 nets again with 0 router violations. No cell
of the start moved or changed size, and the slew, capacitance and fanout
misses stayed at 0. Its own timing on the extracted wires, in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - setup after
     - hold before
     - hold after
     - through the patched cells, setup / hold
   * - ``func`` slow
     - +144.62
     - +138.12
     - +32.13
     - +32.13
     - +138.1 / +61.7
   * - ``func`` fast
     - +392.91
     - +392.91
     - +11.06
     - +11.06
     - +491.2 / +25.0
   * - ``shift`` slow
     - +5,935.79
     - +5,932.49
     - +32.13
     - +32.13
     - +8,868.1 / +61.7
   * - ``shift`` fast
     - +6,322.85
     - +6,321.14
     - +11.06
     - +11.06
     - +9,221.2 / +25.0

The sign-off of the ECO layout reads +150.2 ps of setup at SS, the figure
of release 2.2, so on its extraction the new paths are not the worst.

Release 1.1
-----------

The read side of the egress FIFO now leaves reset open and waiting at the
next period's first word, as at the end of a period that was found and read
whole. In release 1.0 it left reset closed on tag 0, so that after a core
reset a first period with b mod 16 = 0 was dropped as it arrived and counted
in ``EGRESS_MISSED`` although its first word had come in time (finding T1 of
*Pegmatite-RoE design review*). The east words were the same either way,
since that period is filler, and only the count was wrong.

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
     - an AOI21 and an AO21 added and the AO32 that drove ``open`` removed,
       13 nets routed again
   * - sign-off
     - ``signoff/roe_analyzer.toml``
     - ``signoff/roe_analyzer_eco.toml``, with a ``[frozen]`` table against
       the 1.0 layout

Release 1.2
-----------

The register table of *Pegmatite-RoE interface* lists every core register
with the reset value 0, and a core reset clears the core logic, so a core
reset is how you start a new measurement. Every register of the table was
read against the RTL for the domain that holds it and the resets that clear
it. All but two are held in the core and cleared by the core reset:

.. list-table::
   :header-rows: 1

   * - registers
     - held in
     - cleared in release 1.1 by
     - cleared in release 1.2 by
   * - ``STATUS``
     - ``reorder_manager`` and ``timebase``, core
     - core and cpri resets
     - core and cpri resets
   * - ``WINDOW_COUNT``, ``PROTOCOL_ERRORS``
     - ``reorder_manager``, core
     - core reset
     - core reset
   * - ``ACCEPTED``, ``DROPS``
     - ``ingress_parser``, core
     - core reset
     - core reset
   * - ``LINK_COUNT``
     - ``playout``, core
     - core reset
     - core reset
   * - ``HISTOGRAM``
     - ``timing_checker``, core
     - core reset
     - core reset
   * - ``INGRESS_DROPS``
     - ``ingress_mac``, ``mac_clk``
     - mac reset only (finding T3)
     - core and mac resets
   * - ``EGRESS_MISSED``
     - ``egress_port``, ``cpri_clk``
     - cpri reset only (finding T2)
     - core and cpri resets
   * - ``CONTROL_WORD``, ``POWER_BIN``
     - SRAMs, core
     - none, undefined after a reset
     - none, undefined after a reset

Both counts now clear with the reset of their domain's FIFO side, which is
already synchronized into that domain and follows a core reset as well as the
domain's own reset. No new crossing is needed. A frame dropped or a period
missed while that reset is asserted is not counted, and a read of either
register during a core reset gets ERROR, as for every core register.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - RTL
     - the drop count clears with ``mac_reset_n``, the missed count with
       ``cpri_reset_n``
     - with ``mac_ingress_reset_n`` and ``cpri_egress_reset_n``
       (``eco/1.2/core_register_reset.patch``)
   * - testbench
     - the twelve runs of release 1.1
     - the same twelve runs, with the core registers read after a core reset
       and a core reset in frame 255 in ``reset_phase``
       (``eco/1.2/core_register_reset_test.patch``)
   * - layout
     - the release 1.1 database
     - 34 gate inputs moved from the old reset nets to the new ones, a clone
       of one shared gate and one buffer added, 19 nets routed again
   * - sign-off
     - ``signoff/roe_analyzer_eco.toml``
     - ``signoff/roe_analyzer_eco_1_2.toml``, with a ``[frozen]`` table
       against the 1.1 layout

Building the ECOs of releases 1.1 and 1.2
-----------------------------------------

The targets below are described as they stand in the release 1.2 commit
(``f572c90``), where ``make signoff`` builds and signs off every release up
to 1.2. ``make release-1.2`` unpacks that commit and runs its ``make
signoff``. The ECO targets build the release that ``ECO_RELEASE`` names, 1.2 by default, and build the
release before it first where they need its layout. Add ``ECO_RELEASE=1.1``
to reach release 1.1. Each target reruns only when the content of its inputs
changed, as the flow's stages do.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-sources``
     - ``build/eco_1_2/src`` (``build/eco/src`` for 1.1): copies of ``rtl/``
       and ``tb/`` with the patches of every release up to this one, and a
       ``design.json`` that names them
   * - ``make eco-synth``
     - ``synth.v``: the patched RTL through the same synthesis script as
       release 1.0
   * - ``make eco-patch``
     - ``patch.tcl`` and ``patch.txt``: the changes to the layout of the
       release before, with the patch's own estimate of its size
   * - ``make eco-patch-bad-input``
     - the comparison of the layout before with its own synthesized netlist,
       which must find nothing to patch, and a patch with its last pin move
       left out, which the simulation of the patched netlist must refuse
   * - ``make eco-layout``
     - ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``
   * - ``make eco-equivalence``
     - proofs of the resynthesized netlist and of the ECO layout's netlist
       against the patched RTL
   * - ``make eco-equivalence-bad-input``
     - the same proof of the netlist of the layout before against the
       patched RTL, which must be refused
   * - ``make eco-bench-crossed``
     - the release's bench on the RTL before it, which must fail on the
       release's own checks alone, and the bench before it on the release's
       RTL
   * - ``make signoff-eco``
     - the whole sign-off of the release's layout
   * - ``make signoff-1.0``, ``signoff-1.1``, ``signoff-1.2``
     - the whole sign-off of one release

In that commit the hand-off views, the own checks and the layout picture
are made from the release 1.2 layout. From release 2.0 on they come from the
release's own layout.

Finding the patch
-----------------

This section describes the finder as release 1.2 used it. Release 2.3's
additions are above.


No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it by
comparing the netlist of the layout before with the resynthesized one.
Synthesis keeps every register's name, so each register, macro and output
port of one netlist has its pair in the other. The script simulates both
netlists over 4,096 random patterns at the same register values, port values
and macro outputs. Part of the patterns are biased towards 0 and towards 1,
so that wide AND and OR trees also take both values. Scan inputs are held at
0. A register input whose value differs between the two netlists marks a
changed register.

Where a changed register's old cone reads exactly one register output that
its new cone does not, the script moves gate inputs instead of copying gates.
It pairs the output that is no longer read with one that the new cone reads,
and checks the pairing on every changed register. Each gate input of the old
cones that reads the old output, or its complement, directly or through
buffers, then moves to a net of the new one. A gate that unchanged registers
read too is cloned, and only the changed registers take the clone. Where a
chain of buffers of the old output feeds only moved inputs, the input of the
chain moves instead. More than 8 inputs moved to one output get a buffer of
their own, driven from the net of that output whose driver allows the largest
load, since that net can be far away.

Otherwise the script copies the cone of the resynthesized netlist back from
the register, and stops at every net for which the layout already has a net
with the same values. Nearly constant nets are never matched, because random
patterns cannot tell them from other rare functions. The gates of the layout
that are left without a load are then removed.

Either way, the patched netlist is simulated once more against the
resynthesized one at every register, macro and output, and the script fails
if any differs. The simulation only proposes the patch: the sign-off
``equiv`` and ``rtl`` checks and the equivalence checker prove the result.

For release 1.1 the script finds one changed register input
(``u_egress_fifo.open``), adds an AOI21 and an AO21 that drive it from nets
that the layout already has, and removes the AO32 that drove it before.

For release 1.2 it finds 64 changed register inputs, the 16-bit count and
Gray code of each counter. The egress count's gates read ``cpri_reset_n``
through nets that other logic of ``egress_port`` reads too, so 32 of their
inputs move to nets of ``cpri_egress_reset_n``: 24 of them through a new
BUFx4f, and 8 directly. On the ingress side one inverter chain of
``mac_reset_n`` fed only the count, so its first input moves to a net of
``mac_ingress_reset_n``, and one OA332 that the frame state reads as well is
cloned. Copying the cones instead would have added 118 cells and removed 113.

The layout stage
----------------

This section describes the stage as releases 1.1 and 1.2 used it. Release
2.3's repair is above.


``flow/functional_eco.tcl`` runs on a copy of the routed database of the
release before:

#. It extracts the routed wires, times both modes at both corners and counts
   the slew, capacitance and fanout misses.
#. It adds the new cells and moves each changed input to its new net, taking
   the nearest of equal nets, then removes the unloaded gates and the nets
   left without pins.
#. It places each new cell at the middle of the cells that it connects to
   (a clone or a buffer among the cells that it drives), clears the fill
   within 1 um of it, and legalizes with every other cell locked.
#. It routes every net that gained or lost a pin again with incremental
   global routing and detailed routing, and places fill with names of its
   own.
#. It checks that no cell of the start moved or changed size, extracts the
   wires again, and times every scene and every path through the new and
   the reconnected cells.

The stage stops with an error when a path through the patched cells misses
the hold ECO's 8 ps margin or has negative setup slack, since the patch would
then need repair or the hold ECO, and when the patch adds a slew, capacitance
or fanout miss. Neither patch needed repair or the hold ECO (runs 14 and 16),
so neither ran. The final report and the GDS then come from the flow's own
finishing steps, run as a variant of the flow.

Its sign-off
------------

Each release's configuration includes the same locked limits and the same
modes, macros, crossings and exceptions as the 1.0 configuration, through
``signoff/roe_analyzer_common.toml``. Its ``[frozen]`` table compares the ECO
layout with the layout of the release before, and keeps the ports, the pin
shapes and their order, the outline, the place of every cell and the clock
tree. In release 1.1 the AO32 that the patch removes is the one exception.
Release 1.2 removes and moves no cell, so it needs none. In release 2.3 the
AO21 and the OAI22 that the patch removes are the exceptions, and the
configuration is ``signoff/roe_analyzer.toml`` itself, with its start the
release 2.2 layout under ``build/release_2_2``.

The goals on the size of the change come from the patch's estimate, written
before the sign-off run: the cells added, removed and resized, and the nets
on changed pins with two nets of neighbours for each cell placed or removed,
since the router can move neighbouring wires to clear spacing. For release
1.1 that is at most 2 cells added, 1 removed, none resized and 16 nets, and
for release 1.2 at most 2 added, none removed or resized and 27 nets. The 1.2
estimate counts every net that a moved input may take, 23 in all, since the
stage picks the nearest of them. For release 2.3 it is at most 48 cells
added, 2 removed, none resized and 235 nets.
