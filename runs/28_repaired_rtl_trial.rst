Run 28: the repaired RTL on the release 2.1 flow
================================================

The RTL with the window, playout, egress and ingress repairs of findings F1
to F7 (commit ``d3a1488`` and the four before it) was laid out with the flow
settings of release 2.1, to see whether the repairs change timing closure
before the clock-tree changes of run 27 were added. The flow ran from
synthesis to GDS in about 4 minutes with 8 threads, and the sign-off judged
slack, electrical and clocks on the final DEF.

The window repair adds a late-head bit for each flow, a step bit in stage 2
and a RETRY term in the ACCEPT result. Synthesis gave 63,712 cells, 445 more
than release 2.1. The routed hold ECO ran as in release 2.1::

   eco: before hold fast           7.63 ps
   eco: after hold fast           10.09 ps
   eco: 382 cells new, moved or resized, 756 nets routed again

The sign-off passed all three groups::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   figures: period_ns=1 setup_slack_ns=0.13675 hold_slack_ns=0.009584

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 24)
     - repaired RTL (this run)
   * - synthesized cells
     - 63,267
     - 63,712
   * - setup ``func`` SS / TT / FF
     - +141.6 / +347.4 / +402.9 ps
     - +136.8 / +294.3 / +372.0 ps
   * - setup ``shift`` SS
     - +5,967 ps
     - +5,920 ps
   * - hold SS / TT / FF, both modes
     - +25.8 / +15.6 / +8.7 ps
     - +32.3 / +17.4 / +9.6 ps

The worst setup path at SS runs inside a power-lane squarer, so the
repaired units do not set the clock. The repairs therefore go into the one
new layout run with the clock-tree changes of run 27. Not run here: the
rest of the sign-off, the own checks, and a reading of the paths through the
repaired units beyond the worst path of each group.
