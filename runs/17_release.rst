Run 17: release 1.2 from a clean checkout
=========================================

A fresh clone of commit ``f572c90``, with an empty build folder under
``/var/cache``, ran the release sequence of release 1.2:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - every 1.0 stage to GDS, the 1.0 sign-off ``SIGNOFF PASS`` (28
       checks), the 1.1 ECO and its sign-off ``SIGNOFF PASS`` (29 checks),
       the 1.2 ECO and its sign-off ``SIGNOFF PASS`` (30 checks), own checks
       on the 1.2 layout pass
     - 85 minutes, the first 14 beside a CI run
   * - ``signoff run signoff/roe_analyzer_eco_1_2.toml -j 8 --release --out
       build/signoff/release_eco_1_2``
     - ``SIGNOFF PASS``, 30 checks passed, nothing open
     - 32 minutes, beside ``make views`` and the ECO checks
   * - ``make views``, ``make views-bad-input``
     - every view written from the 1.2 layout and read back, every SDC
       stands alone and times as its source, the three damaged inputs
       refused
     - 1.5 minutes, beside the release run
   * - ``make eco-patch-bad-input``, ``eco-bench-crossed``,
       ``eco-equivalence``, ``eco-equivalence-bad-input``
     - the 1.1 layout against its own netlist and the patch without its last
       move refused; the 1.2 bench fails on the 1.1 RTL in ``reset_phase``
       and ``resets`` alone, and the 1.1 bench on the 1.2 RTL in ``resets``
       alone; the resynthesized netlist and the 1.2 layout's netlist proved
       equal to the patched RTL, and the 1.1 layout's netlist refused against
       it (``NOT-EQUIVALENT``)
     - 22 minutes, 17 of them the refused proof, beside the release run

The clone had no locked limits beside it when ``make signoff`` began, so the
1.0 and 1.1 sign-offs marked ``lock`` not applicable. The limits were then
placed beside the clone, and the 1.2 sign-off, the release run and a
``signoff run ... --only lock`` of the 1.0 and 1.1 configurations compared
them and passed.

The 1.0 database rebuilt to the same DEF as in runs 13 to 16 (sha256
``d30515d50c1a``), the 1.1 layout to the same DEF as in runs 14 to 16
(``6a52316b2eb4``), and the 1.2 layout to the same DEF as in run 16
(``b86f3a644b37``), so every figure of the 1.2 sign-off equals run 16's.

The verdicts of ``make signoff``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer: 28 passed; not applicable: lock, frozen,
          antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 180 s
         note: placement: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer_eco: 29 passed; not applicable: lock, antenna,
          rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 153 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer_eco_1_2: 30 passed; not applicable: antenna,
          rebuilt, levels, faults
   scan_shift: all 16 chains PASS
   slvt: PASS, 4.7% of 80544 standard cells are SLVT (limit 32%)
   hold-buffers: PASS, 550.2 um2 of 1262.9 um2 (4.36% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 38.1 ps
           (scan_clk, shift, slow), with macros 161.3 ps (scan_clk, shift,
           slow), longest insertion 300.3 ps (core_clk tree, shift, slow)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset

The verdict of the release run::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 183 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer_eco_1_2: 30 passed; not applicable: antenna,
          rebuilt, levels, faults

CI ran beside the first 14 minutes of ``make signoff``, from a clean clone
of commit ``c096ea1`` (the same sources and scripts) with an empty home
folder: 9 of 9 steps passed in 13.5 minutes, the release 1.2 function checks
taking 5.0 of them. ``make eco-lanes`` ran in the working checkout on the
same sources: the 24 runs of the 1.2 sources at 4 and 8 lanes passed in 23 s.
