Run 30: release 2.3
===================

A clean clone of commit ``722bb72``, beside the locked limits, with an empty
build folder, ran ``make signoff`` and then ``signoff run
signoff/roe_analyzer.toml --release`` with an output folder of its own. The
commit holds the reorder window repair of finding F8, in which stage 1
compares the time of an ACCEPT in stage 2 where that ACCEPT takes the head,
its timing-run cases, the pipeline model that shows the fault, and the
sign-off record of this layout. The flow is that of release 2.2.

Two runs of the same RTL and flow came first, and both gave the same final
DEF as this run. A trial on commit ``412cbf7``, the repair alone, failed
only the record check of the sign-off::

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 12767, recorded as 12469 (within 249)
           fail registers_clock_power_mw: 14.315, recorded as 13.939 (within 0.279)

The record still held release 2.1's figures, which release 2.2 had stayed
within. A sign-off of the trial layout with ``--record`` renewed
``runs/signoff.csv`` (commit ``d6aaee0``). A clean clone of ``d6aaee0`` then
ran ``make signoff`` with every figure and verdict of this run (its release
run was stopped part way), but CI on that commit failed
``make broken-copies``: on the copy whose window gate lacks its unlock term,
the new timing cases made the lock-step run stop first at the late-head
bit, where the bad input expected ``window_locked``. Commit ``94327aa``
accepts either bit, and this run was made on the commit that holds it.

``make signoff`` synthesized the RTL, built the layout to GDS, signed it off
and ran the own checks, in 42 minutes, and ended with an error from
the own clock check. The final DEF has sha256 ``c13b847b138a``, the same as
that of the two runs before it. The sign-off::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The own checks::

   slvt: PASS, 6.4% of 78567 standard cells are SLVT (limit 32%)
   chains: PASS, 16 of 16 chains in the order of build/flow/scan_chains.txt
   hold-buffers: PASS, 669.0 um2 of 1276.7 um2 (5.24% of standard-cell area)
   clocks: FAIL, 4 of 4 mode and corner runs, worst register skew 53.0 ps
        (scan_clk, shift, slow), over every sink 82.7 ps (scan_clk, shift,
        slow), longest insertion 338.7 ps (core_clk tree, shift, slow),
        smallest macro lead 12.2 ps of 34
        (u_power_bins.g_bank[0].u_bank.u_macro/clk, func, fast), latest
        gated group 12.5 ps after the free registers
        (u_fabric_bridge.u_core_read.u_response_gate.u_icg, shift, slow)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.69 mW at most 56.90, registers and clock
        network 14.32 mW at most 20.80
   scan_shift: all 16 chains PASS
   own-checks: FAIL

The clock check fails twice, as in release 2.2, and the lead miss now
covers ten pins where release 2.2 had three.

.. list-table::
   :header-rows: 1

   * - domain
     - registers at SS
     - every sink at SS
     - every sink at FF
   * - ``core_clk`` (``func``)
     - 42.5 ps
     - 82.7 ps
     - 64.7 ps
   * - ``mac_clk`` (``func``)
     - 46.5 ps
     - 69.4 ps
     - 62.0 ps
   * - ``cpri_clk`` (``func``)
     - 31.1 ps
     - 66.2 ps
     - 61.4 ps
   * - ``fab_clk`` (``func``)
     - 10.0 ps
     - 10.0 ps
     - 6.0 ps
   * - ``scan_clk`` (``shift``)
     - 53.0 ps
     - 82.7 ps
     - 69.6 ps

The SRAM clock pins that lead their driving registers by less than 22 ps at
FF, as the own check reads them::

   check_clocks: u_egress_fifo.g_bank[0].u_bank.u_macro/wclk      core_clk  yes  171.9  157.9  14.0  FAIL
   check_clocks: u_egress_fifo.g_bank[1].u_bank.u_macro/wclk      core_clk  yes  171.7  154.3  17.4  FAIL
   check_clocks: u_egress_fifo.g_bank[2].u_bank.u_macro/wclk      core_clk  yes  171.2  158.0  13.2  FAIL
   check_clocks: u_egress_fifo.g_bank[3].u_bank.u_macro/wclk      core_clk  yes  174.9  153.3  21.6  FAIL
   check_clocks: u_ingress_fifo.g_macro[0].u_regfile.u_macro/rclk core_clk  yes  173.8  158.2  15.6  FAIL
   check_clocks: u_ingress_fifo.g_macro[1].u_regfile.u_macro/rclk core_clk  yes  173.8  161.3  12.5  FAIL
   check_clocks: u_ingress_fifo.g_macro[5].u_regfile.u_macro/rclk core_clk  yes  173.8  153.3  20.5  FAIL
   check_clocks: u_ingress_fifo.g_macro[7].u_regfile.u_macro/rclk core_clk  yes  173.8  153.4  20.4  FAIL
   check_clocks: u_power_bins.g_bank[0].u_bank.u_macro/clk        core_clk  yes  174.5  162.3  12.2  FAIL
   check_clocks: u_power_bins.g_bank[1].u_bank.u_macro/clk        core_clk  yes  174.5  156.3  18.2  FAIL

The routed ECO saw the same pins short before it began, and moved fewer of
their close registers later than in release 2.2 (power bin bank 0: 14 of 74
here, 67 of 67 there; each ingress read pin: one of 7). Its own estimate
after the changes still reads them short::

   eco: after, u_ingress_fifo.g_macro[1].u_regfile.u_macro/rclk leads by 14.5 ps and 59.8 ps ahead of the latest register
   eco: after, u_power_bins.g_bank[0].u_bank.u_macro/clk leads by 14.5 ps and 58.2 ps ahead of the latest register

The RTL change touches only stage 1 of the reorder manager, but synthesis
and placement start anew, so the tree and its registers fall differently.
Why the ECO could clock fewer registers later in this tree was not traced,
and no change to the tree or the ECO was tried, since the release repairs
the window alone. Hold at these pins is met by hold buffers, and the SRAM
input pins now take 338.4 um2 of them. Both misses stand in
``signoff/pending``.

The release run of the sign-off, on the same checkout with the two rows in
``signoff/pending``, took 36 minutes. The sign-off reads rows with keys of
its own form only, and these name no sign-off check::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

Static IR drop read 0.98% on VDD, at ``clkbuf_leaf_39__020821_``, and 0.88%
on VSS. DRC showed only the cell-level classes of a stock block, and LVS,
routing and the GDS comparison found nothing. Every figure of both sign-off
runs equals that of the ``d6aaee0`` run, the simulation time aside.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run 29)
     - release 2.3 (this run)
   * - synthesized cells, placed cells
     - 63,380, 78,756
     - 63,145, 78,567
   * - setup ``func`` SS / TT / FF
     - +150.2 / +322.5 / +387.3 ps
     - +131.4 / +337.0 / +400.5 ps
   * - setup ``shift`` SS
     - +5,943 ps
     - +5,921 ps
   * - hold SS / TT / FF, both modes
     - +31.8 / +19.3 / +10.7 ps
     - +34.5 / +19.4 / +10.9 ps
   * - power, registers and clock network
     - 50.33 mW, 14.11 mW
     - 50.69 mW, 14.32 mW
   * - hold buffers
     - 624.2 um2, 4.92%
     - 669.0 um2, 5.24%
   * - core insertion, ``shift`` SS
     - 344.3 ps
     - 338.7 ps
   * - skew over every sink at SS, worst domain
     - 81.1 ps
     - 82.7 ps
   * - SRAM clock pins leading by less than 22 ps at FF
     - 3, least 16.9 ps
     - 10, least 12.2 ps
   * - static IR drop, VDD and VSS
     - 0.81%, 1.13%
     - 0.98%, 0.88%

The mutants check of the sign-off, read from its report::

   93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The draw holds the mutants of run 29. Mutant 99, set aside there, was
proved equivalent here, and 104 was set aside in both. The survivors are
10, 30 and 90, each caught by ``make mutant-survivors`` in CI.

The hold page, the layout picture and the integration figures were
regenerated from this layout.

A clean clone of commit ``d09503d``, whose code, bench and flow equal those
of ``722bb72``, ran ``make ci`` with an empty home folder: 14 of 14 steps
passed in 15.8 minutes. On ``d6aaee0`` the same run passed 13 of 14 and
failed ``make broken-copies`` as described above.

Beside these runs, ``make model`` (the four passing models and the
thirteen must-fail runs, each as expected), ``make formal`` (pass), ``make
bench`` (the twelve runs in the four-state simulator, all pass) and ``make
latency-table`` (77 cycles after all 196 recoveries) ran on the RTL and bench
of this commit, which ``d6aaee0`` already held.

Not run for this release: ``make release-1.2``, ``make release-2.0`` and
``make eqcheck-1.2``, which hold for release 2.1 at commit ``e6e2bad``.
