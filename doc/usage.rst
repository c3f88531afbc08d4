Using the Pegmatite-RoE repository
==================================

You build, check and sign off ``roe_analyzer`` with make, from the top of a
checkout.

Continuous integration
----------------------

``make ci`` runs these checks:

* the sign-off checks that need only the sources (``signoff run
  signoff/roe_analyzer.toml --only lock,design,bench,coverage,mutants``)
* the testbench runs at 4 and 8 power lanes
* the lock-step run against the RTL with its clock gates open, and the cpri
  reset test of finding P1
* the unit tests of playout and of the egress FIFO
* the broken copies of the gating, and the surviving mutants
* the flow through global placement, the sign-off placement, macro and
  supply checks on the placed design, and ``signoff run --early`` on it
* the equivalence of the synthesized and of the placed netlist with the RTL
* the floorplan check, and that check once more on a damaged layout, where
  it must fail

From a clean clone of commit ``3eaec1c`` with an empty home folder, ``make
ci`` passed all 14 steps in 14.5 minutes (run 31). The commits after it
change the pending rows and documents only. CI places ``rtl/`` with the flow
of this tree; the shipped layout is the release 2.2 layout with the release
2.3 ECO, which ``make signoff`` builds outside CI. The equivalence with the
release 1.2 RTL (``make eqcheck-1.2`` and its bad input) is no longer part
of CI, because the repaired RTL differs from release 1.2 by design. It
holds at commit ``e6e2bad``, the release 2.1 commit.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make lint``
     - lints the RTL
   * - ``make bench``
     - runs the 12 testbench runs in the four-state simulator (sign-off runs
       them in Verilator)
   * - ``make lanes``
     - runs the 12 testbench runs at 4 and 8 power lanes (about 25 s)
   * - ``make lockstep``, ``make p1-test``
     - the twelve runs beside the RTL with its clock gates open and every
       register compared, and the cpri reset test of finding P1
   * - ``make broken-copies``, ``make mutant-survivors``
     - the checks of the gating on their broken copies, and the surviving
       mutants as patches
   * - ``make payload-link-test``, ``make seek-stop-test``
     - unit tests of playout and of the egress FIFO, which catch the
       surviving mutants 30, 10 and 90 of the sign-off draw (``-bad-input``
       runs each on a mutant)
   * - ``make eqcheck-1.2``, ``make eqcheck-1.2-bad-input``
     - proves the synthesized netlist equal to the release 1.2 RTL, and
       shows the proof fail on a 1.2 copy with one output bit inverted; run
       them at commit ``e6e2bad`` (outside CI)
   * - ``make latency-table``
     - runs the reset runs over four seeds and tabulates the latency after
       every reset
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``,
       ``eco``, ``final``
     - runs the flow to that stage, saving a database after each; a stage
       reruns only when its inputs' content changed
   * - ``make eco-base``, ``eco-source``, ``eco-patch``, ``eco-layout``
     - the release 2.2 layout from its commit under ``build/release_2_2``,
       the synthesis of the ECO patch source, the patch, and the ECO layout
       under ``build/eco_2_3`` (*Pegmatite-RoE functional ECOs*)
   * - ``make eco-patch-bad-input``
     - shows the patch finder refuse three bad inputs (outside CI)
   * - ``make signoff``
     - builds the ECO layout as above, signs it off and runs the project's
       own checks on it
   * - ``make own-checks``
     - skew, insertion, macro leads and gated groups, hold buffers by cause,
       SLVT share, the chain order of the layout against its description,
       the power breakdown against the goals, the four-state reset
       simulation and the scan shift simulation
   * - ``make gating-estimate``
     - regenerates the clock gating estimate of the specification from the
       release 1.2 sign-off and the synthesized netlist
   * - ``make views``, ``make views-bad-input``
     - writes and checks the hand-off views, and shows the checks fail on
       damaged SDCs
   * - ``make hold-doc HOLD_RUN="run NN"``, ``make integration-doc
       INTEGRATION_RUN=NN``
     - regenerate the hold-buffer page and the figures of the integration
       notes from the layout
   * - ``make layout-picture``
     - draws ``doc/layout.png`` from the layout
   * - ``make release-1.2``
     - unpacks the release 1.2 commit under ``build/release_1_2`` and runs its
       ``make signoff`` there (outside CI)
   * - ``make release-2.0``
     - unpacks the release 2.0 commit under ``build/release_2_0`` and runs its
       ``make signoff`` there, which ends with the error of its clock check
       (outside CI)
   * - ``make model``
     - model-checks the window protocol (outside CI, needs the Debian
       package ``rumur``; about 7 minutes)
   * - ``make formal``
     - checks the egress seek bound that the testbench cannot reach
       (``formal/``, outside CI)

The own checks hold no flat timing across a hierarchy, because the block is
one flat level. The constraints set no slew limit on clock paths, so no
clock-slew script is needed either.
