Pegmatite-RoE releases
======================

``roe_analyzer`` has had five releases. Release 1.0 is the first released
layout, releases 1.1 and 1.2 are functional ECOs on that layout, and releases
2.0 and 2.1 lay out the release 1.2 function anew with clock gates. Each
release is rebuilt from its own commit, outside CI.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - sign-off state
     - rebuilt by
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

These items of release 2.1 stay open.

* The skew over every sink of a domain, the SRAM clock pins included, is
  130.8 ps at SS in ``func`` (core) and in ``shift`` (``scan_clk``), against
  80 ps; the registers alone spread 40.5 ps (run 27, own extraction). The
  SRAM pins hang on early taps that lead their registers by 27 to 59 ps at
  FF, about twice that at SS. The routed steps of run 27 bring the release
  2.1 RTL to 84.4 ps on the sign-off extraction (87.4 ps on the own one),
  with three pins still over: the ingress FIFO read pins 5 and 7 and control
  word bank 1. Their driving registers sit too early in the core tree for
  the lead they must keep.
* The core tree misses the 300 ps insertion target of the clocking plan. It
  reaches 331.4 ps in ``shift`` and 316.1 ps in ``func`` at SS (runs 24 and
  25), 18.6 ps inside the 350 ps limit. The tree has nine stages from the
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
* The cell count is about 63,000 after synthesis and 75,000 placed (run 25),
  against the plan's 50,000, within the locked ceiling of 100,000.
* At 3 lanes a period's 64 words take exactly 171 core cycles, the stated
  bound, with no margin.
* The SRAM timing and power views are typical only, so every path into or
  out of an SRAM, the SRAM share of the power, the savings of the macro
  gates and the IR drop are estimates.
