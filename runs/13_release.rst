Run 13: release 1.0 from a clean checkout
=========================================

A fresh clone of commit ``dbbdb30``, with an empty build folder under
``/var/cache`` and the locked limits beside it, ran the release sequence on
layout 12c's flow settings:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff FLOW_THREADS=8 THREADS=8``
     - every stage to GDS, ``SIGNOFF PASS``, 29 checks passed, own checks
       pass
     - 41 minutes, beside a CI run
   * - ``signoff run signoff/roe_analyzer.toml -j 8 --release --out
       build/signoff/release``
     - ``SIGNOFF PASS``, 29 checks passed, nothing open
     - 32 minutes, beside ``make views``
   * - ``make views``, ``make views-bad-input``
     - every view written and read back, every SDC stands alone and times
       as its source, the three damaged inputs refused
     - 2 minutes
   * - ``make integration-doc INTEGRATION_RUN=13``, ``make hold-doc
       HOLD_RUN="run 13"``
     - the figures of *Pegmatite-RoE integration notes* and the page on hold
       buffers, both committed from this run
     - 1 minute

The release run went to its own output folder, so that ``make views`` could
read the parasitics of the ``make signoff`` run beside it.

The verdict of the release run::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

The verdict of ``make signoff``::

   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults
   scan_shift: all 16 chains PASS
   slvt: PASS, 4.7% of 80541 standard cells are SLVT (limit 32%)
   hold-buffers: PASS, 550.2 um2 of 1262.8 um2 (4.36% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 38.1 ps
           (scan_clk, shift, slow), longest insertion 300.3 ps (core_clk tree,
           shift, slow)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset

The layout rebuilt to the figures of layout 12c to the last digit: setup
+158.3 ps, hold +10.7 ps, 80,541 placed cells, 12,628.4 um2 of standard
cells, 648,493 um of wire, 121.1 mW at the workload and 1.77% of IR drop.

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
     - 33.7 / 29.3
     - 13.5 / 10.3
     - 21.3 / 19.6
     - 21.3 / 10.4
   * - ``shift``
     - 36.5 / 32.3
     - 19.4 / 16.5
     - 20.6 / 19.1
     - 15.5 / 4.8

CI from a clean clone of commit ``dbbdb30`` with an empty home folder passed
all 8 steps. Not run in this release: ``make model`` (the window models,
unchanged since run 08) and ``make formal`` (8 minutes when it was written, on
the same RTL).
