Run 15: release 1.1 from a clean checkout
=========================================

A fresh clone of commit ``00495b6``, with an empty build folder under
``/var/cache`` and the locked limits beside it, ran the release sequence of
release 1.1:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff FLOW_THREADS=8 THREADS=8``
     - every 1.0 stage to GDS, the 1.0 sign-off ``SIGNOFF PASS`` (29
       checks), the ECO, the ECO sign-off ``SIGNOFF PASS`` (30 checks,
       record included), own checks on the ECO layout pass
     - 62 minutes, the first 15 beside a CI run
   * - ``signoff run signoff/roe_analyzer_eco.toml -j 8 --release --out
       build/signoff/release_eco``
     - ``SIGNOFF PASS``, 30 checks passed, nothing open
     - 28 minutes, beside ``make views`` and the ECO checks
   * - ``make views``, ``make views-bad-input``
     - every view written from the ECO layout and read back, every SDC
       stands alone and times as its source, the three damaged inputs
       refused
     - 2 minutes, beside the release run
   * - ``make eco-equivalence``, ``eco-equivalence-bad-input``,
       ``eco-patch-bad-input``, ``eco-bench-crossed``
     - the resynthesized netlist and the ECO layout's netlist proved equal to
       the patched RTL, and the 1.0 layout's netlist refused against it
       (``NOT-EQUIVALENT``); no patch found between the 1.0 layout and the
       1.0 synthesized netlist; the 1.1 bench fails on the 1.0 RTL in
       ``reset_phase`` alone, on ``EGRESS_MISSED``, and the 1.0 bench passes
       on the 1.1 RTL
     - 5 minutes, beside the release run
   * - ``make integration-doc INTEGRATION_RUN=15``, ``make hold-doc
       HOLD_RUN="run 15"``
     - the figures of *Pegmatite-RoE integration notes* and the page on hold
       buffers, committed from this run
     - 1 minute

The 1.0 database rebuilt to the same bytes as in runs 13 and 14, and the ECO
layout to the same bytes as in run 14, so every figure of the ECO sign-off
equals run 14's.

The verdicts of ``make signoff``::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 265 s
         note: placement: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer_eco: 30 passed; not applicable: antenna,
          rebuilt, levels, faults
   scan_shift: all 16 chains PASS
   slvt: PASS, 4.7% of 80542 standard cells are SLVT (limit 32%)
   hold-buffers: PASS, 550.2 um2 of 1262.8 um2 (4.36% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 38.1 ps
           (scan_clk, shift, slow), with macros 161.1 ps (scan_clk, shift,
           slow), longest insertion 300.3 ps (core_clk tree, shift, slow)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset

The verdict of the release run::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer_eco: 30 passed; not applicable: antenna,
          rebuilt, levels, faults

The input hold at FF that ``make views`` reads, with the sign-off's port
driver and without it (worst of each interface, ps), is the same as in run
13:

.. list-table::
   :header-rows: 1

   * - mode
     - AHB-Lite
     - MAC
     - scan
     - time of day
   * - ``func``
     - 33.7 / 29.3
     - 13.5 / 10.3
     - 21.3 / 19.6
     - 21.3 / 10.4
   * - ``shift``
     - 36.5 / 32.3
     - 19.4 / 16.5
     - 20.6 / 19.1
     - 15.5 / 4.8

``make eco-lanes`` came after commit ``00495b6``, so it ran in the working
checkout on the same sources: the 24 runs of the 1.1 sources at 4 and 8 lanes
passed in 23 s.
