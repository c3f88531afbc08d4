Run 29: release 2.2
===================

A clean clone of commit ``7aeb457``, beside the locked limits, with an empty
build folder, ran ``make signoff`` and then ``signoff run
signoff/roe_analyzer.toml --release``. The commit holds the repaired RTL of
findings F1 to F7 and M4, its bench, and the clock-tree and routed ECO
changes of run 27. A first rehearsal of the same flow, one commit earlier in
the tree changes, was stopped when run 27 showed that its core insertion
would pass 350 ps on the repaired RTL.

``make signoff`` synthesized the RTL, built the layout to GDS, signed it off
and ran the own checks, in 42 minutes, and ended with an error from the own
clock check. The final DEF has sha256 ``664127679578``. The sign-off::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The own checks::

   slvt: PASS, 5.6% of 78756 standard cells are SLVT (limit 32%)
   chains: PASS, 16 of 16 chains in the order of build/flow/scan_chains.txt
   hold-buffers: PASS, 624.2 um2 of 1269.0 um2 (4.92% of standard-cell area)
   clocks: FAIL, 4 of 4 mode and corner runs, worst register skew 45.1 ps
        (scan_clk, shift, slow), over every sink 81.1 ps (scan_clk, shift,
        slow), longest insertion 344.3 ps (core_clk tree, shift, slow),
        smallest macro lead 16.9 ps of 34
        (u_egress_fifo.g_bank[2].u_bank.u_macro/wclk, func, fast)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.33 mW at most 56.90, registers and clock
        network 14.11 mW at most 20.80
   scan_shift: all 16 chains PASS
   own-checks: FAIL

The clock check fails twice. Over every sink, the SRAM clock pins included,
``core_clk`` in ``func`` and ``scan_clk`` in ``shift`` spread 81.1 ps at SS,
against 80 ps. The egress FIFO write-clock pins of banks 0, 2 and 3 lead
their driving registers by 19.4, 16.9 and 19.1 ps at FF, against the plan's
22 ps. Run 27 records the causes and the trials, the last of them on this
layout. Both misses stand in ``signoff/pending``, which was empty for this
run.

.. list-table::
   :header-rows: 1

   * - domain
     - registers at SS
     - every sink at SS
     - every sink at FF
   * - ``core_clk`` (``func``)
     - 45.1 ps
     - 81.1 ps
     - 54.2 ps
   * - ``mac_clk`` (``func``)
     - 33.4 ps
     - 76.2 ps
     - 57.7 ps
   * - ``cpri_clk`` (``func``)
     - 7.8 ps
     - 59.8 ps
     - 56.3 ps
   * - ``fab_clk`` (``func``)
     - 7.0 ps
     - 7.0 ps
     - 4.5 ps
   * - ``scan_clk`` (``shift``)
     - 45.1 ps
     - 81.1 ps
     - 62.4 ps

The release run of the sign-off, on the same checkout with
``signoff/pending`` still empty, took 29 minutes::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

Static IR drop read 0.81% on VDD and 1.13% on VSS, the worst of both at the
tap driver of ``clkbuf_3_3__f__020821_``. DRC showed only the cell-level
classes of a stock block, and LVS, routing and the GDS comparison found
nothing.

The mutants check of the sign-off, read from its report::

   93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

A clean clone of the same commit ran ``make ci`` with an empty home folder
beside this run: 14 of 14 steps passed in 16.9 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 25)
     - release 2.2 (this run)
   * - synthesized cells, placed cells
     - 63,267, 74,928
     - 63,380, 78,756
   * - setup ``func`` SS / TT / FF
     - +141.6 / +347.4 / +402.9 ps
     - +150.2 / +322.5 / +387.3 ps
   * - setup ``shift`` SS
     - +5,967 ps
     - +5,943 ps
   * - hold SS / TT / FF, both modes
     - +25.8 / +15.6 / +8.7 ps
     - +31.8 / +19.3 / +10.7 ps
   * - power, registers and clock network
     - 50.03 mW, 13.94 mW
     - 50.33 mW, 14.11 mW
   * - hold buffers
     - 417.8 um2, 3.35%
     - 624.2 um2, 4.92%
   * - core insertion, ``shift`` SS
     - 331.4 ps
     - 344.3 ps

The own checks read the sign-off's ``TT.spef`` for every corner. The
sign-off's three SPEF files of this layout are identical, since one set of
RC rules serves every corner.

The hold buffers grew by 206 um2, 131 of it at macro pins, whose leads are
shorter, and 33 at input ports, as *Hold buffers by cause* shows for this
layout. The hold page, the layout picture and the integration figures were
regenerated from this layout.

Not run in this session: ``make release-1.2``, ``make release-2.0`` and
``make eqcheck-1.2``, which hold for release 2.1 at commit ``e6e2bad``.
After the release run, ``make model`` (every run as expected, the four
passing models and the twelve must-fail runs), ``make formal`` (pass) and ``make
bench`` (the twelve runs in the four-state simulator, all pass) ran on the
RTL and bench of this commit.
