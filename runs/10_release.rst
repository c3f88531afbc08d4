Run 10: first release candidate from a clean checkout
=====================================================

The layout of this run was superseded by runs 11 and 12, and release 1.0 is
run 13. A fresh clone of commit ``4551071``, with an empty build folder under
``/var/cache`` and the locked limits beside it, ran the release sequence:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff FLOW_THREADS=8 THREADS=8``
     - every stage to GDS, ``SIGNOFF PASS``, 29 checks passed, own checks
       pass
     - 27 minutes
   * - ``signoff run signoff/roe_analyzer.toml -j 8 --release``
     - ``SIGNOFF PASS``, 29 checks passed
     - 25 minutes
   * - ``make views``, ``make views-bad-input``
     - every view written and read back, every SDC stands alone and times
       as its source, the three damaged inputs refused
     - 2 minutes
   * - ``make integration-doc INTEGRATION_RUN=10``, ``make hold-doc
       HOLD_RUN="run 10"``
     - the figures of *Pegmatite-RoE integration notes* and the page on hold
       buffers, both committed from this run
     - 1 minute

The verdict of the release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1509 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

The layout rebuilt to the figures of run 09 to the last digit (setup
+118.991 ps, hold +9.47 ps, cell area 12,700.9 um2, wire 661,205 um,
80,806 placed cells), so the targets table of the README, which gives run 09's
figures, holds for the release layout. The own checks gave the same figures
as in run 09::

   hold-buffers: PASS, 584.4 um2 of 1270.1 um2 (4.60% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 34.7 ps
           (scan_clk, shift, fast), longest insertion 300.0 ps (core_clk tree,
           shift, slow)
   scan_shift: all 16 chains PASS

The input hold at FF that ``make views`` reads, with the sign-off's port
driver and without it (worst of each interface, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - AHB-Lite
     - MAC
     - scan
     - time of day
   * - ``func``
     - 32.9 / 25.9
     - 27.4 / 24.8
     - 22.0 / 14.1
     - 21.1 / 12.1
   * - ``shift``
     - 35.2 / 28.4
     - 22.2 / 19.9
     - 21.4 / 13.8
     - 19.4 / 10.7

CI from a clean clone of commit ``4551071`` with an empty home folder passed
all 8 steps in about 9 minutes. Not run in this release: ``make model`` (the
window models, unchanged since run 08) and ``make formal`` (8 minutes when it
was written, on the same RTL).
