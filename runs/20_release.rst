Run 20: release 2.0
===================

A clean clone of commit ``edc01f9``, beside the locked limits, with an empty
build folder, ran ``make signoff`` and then ``signoff run
signoff/roe_analyzer.toml --release``.

``make signoff`` synthesized the 2.0 RTL, built the layout to GDS, signed it
off and ran the own checks, in 38 minutes. The DEF is the one of run 19
(sha256 ``4e4750185947``), and the sign-off compared the record of run 19::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The own checks gave the same figures as in run 19, and ``make signoff`` ended
with an error, because the clock check fails on the macro leads::

   slvt: PASS, 5.3% of 84041 standard cells are SLVT (limit 32%)
   hold-buffers: PASS, 1068.2 um2 of 1312.9 um2 (8.14% of standard-cell area)
   clocks: FAIL, ... longest insertion 349.7 ps (core_clk tree, shift, slow),
        smallest macro lead 7.8 ps of 34 (u_egress_fifo.g_bank[0].u_bank.u_macro/rclk,
        func, fast), latest gated group 20.9 ps after the free registers
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.12 mW at most 56.90, registers and clock network
        13.89 mW at most 20.80
   scan_shift: all 16 chains PASS

The release run of the sign-off::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

It took 31 minutes, and nothing was pending.

Run 19 gives the figures of release 2.0 beside those of release 1.2, power by
part included. A clean clone of the same commit ran ``make ci`` with an empty
home folder beside this run: 13 of 13 steps passed in 14.1 minutes.

Not run here: ``make release-1.2`` past synthesis, ``make model`` and
``make formal`` (both run earlier in the session on the same RTL, see the
verification plan), and the views, which were written from the layout of run
19, the same DEF.
