Pegmatite-RoE releases
======================

``roe_analyzer`` has had seven releases. Release 1.0 is the first released
layout, releases 1.1 and 1.2 are functional ECOs on that layout, releases
2.0 and 2.1 lay out the release 1.2 function anew with clock gates, release
2.2 lays out the function with seven faults repaired, and release 2.3 is a
functional ECO on the release 2.2 layout that repairs one more. Each
release is rebuilt from its own commit, outside CI.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - sign-off state
     - rebuilt by
   * - 2.3
     - ``3eaec1c``
     - 31
     - not signed off
     - ``make signoff`` in a clean clone of the commit, which rebuilds 2.2
       from ``7aeb457`` on the way
   * - 2.2
     - ``7aeb457``
     - 29
     - not signed off
     - ``make signoff`` in a clean checkout of the commit
   * - 2.1
     - ``e6e2bad``
     - 25
     - signed off
     - ``make signoff`` in a clean checkout of the commit
   * - 2.0
     - ``edc01f9``
     - 20
     - not signed off
     - ``make release-2.0``
   * - 1.2
     - ``f572c90``
     - 17
     - signed off
     - ``make release-1.2``
   * - 1.1
     - ``00495b6``
     - 15
     - signed off
     - ``make release-1.2``, on its way to 1.2
   * - 1.0
     - ``dbbdb30``
     - 13
     - signed off
     - ``make release-1.2``, on its way to 1.1 and 1.2

Release 2.3
-----------

Release 2.3 repairs one fault of the reorder window that release 2.2 showed
at its ports (*Design review*, section *Findings at the ports of release
2.2*). An ADVANCE in stage 1 compared its head's presentation time with the
period bounds while an ACCEPT of the same flow in stage 2 took that head,
and read the time that the slot still held from an older packet. Stage 1
now compares the ACCEPT's own time there. The specification, the pipeline
model and the testbench follow.

Its layout is the release 2.2 layout with the repair as a functional ECO
(*Pegmatite-RoE functional ECOs*, section *Release 2.3*): 48 cells added,
the two gates that drove the changed register inputs removed, and no other
cell moved or resized, so the clock tree, the registers and the hold cells
are those of release 2.2. A first layout, laid out anew from synthesis with
the flow of release 2.2 (commit ``722bb72``, run 30), placed the tree and
the registers differently and stood further from the clock targets, and
is superseded.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run 29)
     - first layout of 2.3 (run 30)
     - release 2.3 (run 31)
   * - setup ``func`` at SS
     - +150.2 ps
     - +131.4 ps
     - +150.2 ps
   * - hold at FF
     - +10.7 ps
     - +10.9 ps
     - +10.7 ps
   * - skew over every sink at SS, worst domain
     - 81.1 ps
     - 82.7 ps
     - 81.1 ps
   * - SRAM clock pins leading by less than 22 ps at FF
     - 3 of 34, least 16.9 ps
     - 10 of 34, least 12.2 ps
     - 3 of 34, least 16.9 ps
   * - core tree insertion, ``shift`` at SS
     - 344.3 ps
     - 338.7 ps
     - 344.3 ps
   * - hold buffers, share of the standard-cell area
     - 4.92%
     - 5.24%
     - 4.92%
   * - power at the workload, one copy
     - 50.3 mW
     - 50.7 mW
     - 50.3 mW
   * - placed cells
     - 78,756
     - 78,567
     - 78,802

Release 2.3 is **not signed off**. From a clean clone of commit ``3eaec1c``
with an empty build folder, ``make signoff`` rebuilt the release 2.2 layout
to the DEF of run 29, applied the ECO and ended ``SIGNOFF PASS`` on the ECO
layout, but its own clock check failed on the skew over every sink and on
three SRAM clock pin leads, the figures of release 2.2, so it ended with an
error (run 31). The release run on the same layout, with the two misses in
``signoff/pending``, ended ``SIGNOFF PASS``.

Release 2.2
-----------

Release 2.2 repairs seven faults that release 2.1 showed at its ports, and
one that the window models then found on the repaired rules (*Design
review*, section *Findings at the ports of release 2.1*). Each presentation
time now belongs to one period, whose bounds are moved ``TOLERANCE``
earlier, and LOCK counts periods against thresholds rounded up, so the
latency no longer depends on the side of the period event on which a flow
locks. Two valid heads in a row found late unlock a flow, so that the next
ACCEPT aligns it again, and a locking ACCEPT in flight across a step returns
RETRY. A pending head after its period stays. A cpri reset ends playout's
period, a seek takes the newest marked word of its tag, a rejected packet is
counted under its drop cause, and a control-word miss counts on its own
link. The specification, the latency page, the reference model and the
window models follow these rules.

The clock check now judges the skew over every sink of a domain, the SRAM
clock pins included, and the tree and the routed ECO were changed to bring
the SRAM pins nearer their registers (run 27). The block was laid out anew
from synthesis with these changes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 25)
     - release 2.2 (run 29)
   * - setup ``func`` at SS
     - +141.6 ps
     - +150.2 ps
   * - hold at FF
     - +8.7 ps
     - +10.7 ps
   * - skew over every sink at SS, worst domain
     - 130.8 ps (run 27, own extraction)
     - 81.1 ps
   * - least macro lead at FF
     - 23.9 ps
     - 16.9 ps
   * - core tree insertion, ``shift`` at SS
     - 331.4 ps
     - 344.3 ps
   * - hold buffers, share of the standard-cell area
     - 3.35%
     - 4.92%
   * - power at the workload, one copy
     - 50.0 mW
     - 50.3 mW
   * - synthesized cells
     - 63,267
     - 63,380

Release 2.2 is **not signed off**. From a clean checkout of commit
``7aeb457``, ``make signoff`` ended ``SIGNOFF PASS``, but its own clock
check failed on the skew over every sink and on three macro leads, so it
ended with an error (run 29). The repaired RTL differs from release 1.2 by
design. The comparison with release 1.2 (``make eqcheck-1.2`` and the
lock-step run against the 1.2 RTL) holds for release 2.1 at commit
``e6e2bad``.

Release 2.1
-----------

Release 2.1 is the release 2.0 RTL laid out again, with clock trees and scan
order built for the clock gates. The taps of each tree net hang on a driver
of their own amid them, so the register tree no longer carries them. The
free egress read pins have their tap buffers beside the pins, and a routed
ECO clocks the registers that drive a macro pin one buffer later where the
pin is still short of its lead. After the tree, each scan chain is ordered
again by clock leaf, so that a chain leaves each leaf once.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 20)
     - release 2.1 (run 25)
   * - core tree insertion, ``shift`` at SS
     - 349.7 ps
     - 331.4 ps
   * - least lead of a macro clock pin over its input registers, FF
     - 7.8 ps
     - 23.9 ps
   * - hold buffers, share of the standard-cell area
     - 8.14%
     - 3.35%
   * - power at the workload, one copy
     - 50.1 mW
     - 50.0 mW

The RTL, ports, modes, latencies, the locked limits, the floorplan, the
outline and the power grid are those of release 2.0, and the release 1.2
testbench, locked with the limits, runs unchanged. Runs 21 to 24 record the
causes read from release 2.0, the scan order, the tree trials and the
sign-off beside release 2.0, and run 25 the release.

Release 2.0
-----------

Release 2.0 is the release 1.2 function laid out anew with clock gates. Every
macro clock pin but the egress read side is clocked through a gate enabled by
the signal that drives the macro's own enable pin. The 177 register groups
that hold in most cycles of the workload are clocked through gates whose
enables are the OR of every condition under which the group changed in
release 1.2. The power at the workload fell from 121.1 mW to 50.1 mW a copy.

The RTL equals release 1.2 at every output and macro pin by proof (``make
eqcheck-1.2``), and at every register in every cycle of the twelve runs by a
lock-step simulation (``make lockstep``). The plan and the estimate that set
the power goals are in *Pegmatite-RoE analyzer specification*, section
*Clock gating*. The checks against release 1.2 are in *Pegmatite-RoE
verification plan*, section *Release 2.0 against release 1.2*, and the
review findings P1 to P4 in *Design review*, section *Findings after the RTL
freeze*.

Release 2.0 is **not signed off**. From a clean checkout of commit
``edc01f9``, its sign-off and release run ended ``SIGNOFF PASS``, but the own
clock check failed on eight macro leads, so its ``make signoff`` ended with
an error (run 20). ``make release-2.0`` unpacks that commit under
``build/release_2_0`` and runs its ``make signoff`` there. In the session of
run 25 it was run to synthesis only, and its netlist equals that of release
2.1.

Release 1.2
-----------

Release 1.2 is the release 1.1 layout with a functional ECO, in which a core
reset clears ``EGRESS_MISSED`` and ``INGRESS_DROPS`` (findings T2 and T3).
*Pegmatite-RoE functional ECOs*, section *Release 1.2*, describes the change.
The changes of releases 1.1 and 1.2 are folded into ``rtl/`` and ``tb/``.

Release 1.2 was signed off from commit ``f572c90``. Its ``make signoff``
rebuilt the 1.0 layout, applied the 1.1 and 1.2 ECOs and signed off all
three layouts, and the release run ended ``SIGNOFF PASS`` (run 17). ``make
release-1.2`` unpacks that commit under ``build/release_1_2`` and runs its
``make signoff`` there, which took about 85 minutes in run 17. In the
sessions of runs 20 and 25 the command was run no further than synthesis.

Release 1.1
-----------

Release 1.1 is the release 1.0 layout with a functional ECO, in which the
read side of the egress FIFO leaves reset open (finding T1). The ECO adds 2
cells, removes 1 and routes 13 nets again, as *Pegmatite-RoE functional
ECOs*, section *Release 1.1*, describes. Run 14 first signed off the ECO
layout.

From a clean checkout of commit ``00495b6``, its ``make signoff`` rebuilt the
1.0 layout, applied the ECO and ran both sign-offs, which ended ``SIGNOFF
PASS``, and the own checks passed on the ECO layout. The release run ended
``SIGNOFF PASS`` too (run 15). No target rebuilds release 1.1 alone, but
``make release-1.2`` rebuilds it and signs it off on the way to release 1.2
(run 17).

Release 1.0
-----------

Release 1.0 is the first released layout of the block, built with the flow
settings of layout 12c. From a clean checkout of commit ``dbbdb30``, its
``make signoff`` built every stage to GDS, ended ``SIGNOFF PASS`` and passed
the own checks, and the release run ended ``SIGNOFF PASS`` with nothing open
(run 13). The layout has setup slack of +158.3 ps at SS, hold slack of
+10.7 ps at FF and hold buffers at 4.36% of the standard-cell area, and the
block draws 121.1 mW at the workload. Run 10, from commit ``4551071``, was an
earlier candidate, and runs 11 and 12 superseded its layout. ``make
release-1.2`` rebuilds the 1.0 layout to the same DEF and signs it off
before it applies the ECOs (run 17).

Open items
----------

These items of release 2.3 stay open.

* The skew over every sink of a domain, the SRAM clock pins included, is
  81.1 ps at SS in ``func`` (core) and in ``shift`` (``scan_clk``), against
  80 ps, with the registers alone at 45.1 ps (run 31, the release 2.2
  tree). An SRAM pin must lead the registers that drive it by 22 ps at FF,
  and that lead is about twice as long at SS, where the cells slow down and
  the wire of a tap branch does not. Three rounds of changes to the tree
  and the routed ECO brought the release 2.1 figure of 130.8 ps to 81.1 ps
  (runs 27 and 29), the best figure, which release 2.3 keeps by carrying
  its repair as a functional ECO. The first layout of release 2.3, laid
  out anew, read 82.7 ps (run 30).
* Three SRAM clock pins lead their driving registers by less than the
  plan's 22 ps at FF (run 31): the egress FIFO write pins of banks 0, 2 and
  3 (19.4, 16.9 and 19.1 ps). Their tap branch carries 75 to 130 um of wire
  below the level-3 tree buffer (run 27), and the routed ECO clocked only
  part of their close registers later under the insertion cap. Hold is met
  at these pins by hold buffers (*Hold buffers by cause*). An earlier tap
  for these pins was not tried.
* A seek takes the newest marked word of its tag. If a period's first word
  were written after its seek while an older word with the same tag stood
  in the FIFO, the seek would take the older one. D is derived so that the
  first word is written before the seek, but no proof covers a cut period
  followed by a moved ``tod_sync``.
* The test of the control-word miss link fails on the release 2.1 RTL only
  at 8 lanes (``make lanes``). At 3 and 4 lanes the bench's cut periods did
  not make the fault happen.
* The time that stage 1 takes from an ACCEPT in stage 2 is tested at the
  ports on flow 0 (a late head on a slot with a stale time) and on flow 2
  (a LOCK at an ADVANCE cut by a moved ``tod_sync``). A head of a locked
  flow due after its period that meets its ADVANCE this way, on a slot
  whose time reads before the period, is not sent. The pipeline model reads
  a stale time after the period only in a slot that it holds empty at its
  earliest time.
* After a LOCK one period early, an empty slot below its packet is counted
  lost one period early, as the specification states. No test reaches it.
* Realignment after two late heads unlocks the flow, and the next LOCK
  empties the valid slots that were queued, so their frames are lost.
* The core tree misses the 300 ps insertion target of the clocking plan. It
  reaches 344.3 ps in ``shift`` and 329.1 ps in ``func`` at SS (run 31),
  5.7 ps inside the 350 ps limit. The tree has nine stages from the
  clock mux to its latest register, and the mux, the root buffer and the
  ``scan_clk`` port buffer take 67 ps before the trunk starts. Gates driving
  their own leaves, trees built on the root nets alone and another root
  buffer gave no shallower tree (run 23).
* Three checks of the release 1.2 testbench rest on bench timing. The
  ingress bursts drop packets only because the parser takes 16 to 18 core
  cycles a data packet. ``EGRESS_MISSED`` after a core reset that ends 16 to
  41 ns after a period start is checked as a range. The reads during a mac
  or a cpri reset pass when only the count, or only its core copy, is
  cleared. *Pegmatite-RoE verification plan*, section *Core registers after
  a core reset*, describes these checks.
* The cell count is about 63,100 after synthesis and 78,800 placed (run 31),
  against the plan's 50,000, within the locked ceiling of 100,000.
* At 3 lanes a period's 64 words take exactly 171 core cycles, the stated
  bound, with no margin.
* The SRAM timing and power views are typical only, so every path into or
  out of an SRAM, the SRAM share of the power, the savings of the macro
  gates and the IR drop are estimates.
