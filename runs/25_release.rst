Run 25: release 2.1
===================

A clean clone of commit ``e6e2bad``, beside the locked limits, with an empty
build folder, ran ``make signoff`` and then ``signoff run
signoff/roe_analyzer.toml --release``.

``make signoff`` synthesized the RTL, built the layout to GDS, signed it off
and ran the own checks, in 34 minutes, and exited with success. The DEF is
the one of run 24 (sha256 ``bca4d06ad10e``), and the sign-off compared the
record of run 24::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The own checks gave the figures of run 24::

   slvt: PASS, 6.1% of 74928 standard cells are SLVT (limit 32%)
   chains: PASS, 16 of 16 chains in the order of build/flow/scan_chains.txt
   hold-buffers: PASS, 417.8 um2 of 1246.9 um2 (3.35% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 41.7 ps
        (scan_clk, shift, fast), longest insertion 331.4 ps (core_clk tree,
        shift, slow), smallest macro lead 23.9 ps of 34
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.03 mW at most 56.90, registers and clock network
        13.94 mW at most 20.80
   scan_shift: all 16 chains PASS
   own-checks: PASS

The release run of the sign-off::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

It took 32 minutes, and nothing was pending. The mutants check of both
sign-off runs, read from their reports::

   93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Run 24 gives the figures of release 2.1 beside those of release 2.0. A clean
clone ran ``make ci`` with an empty home folder beside the sign-off of run
24: 16 of 16 steps passed in 14.2 minutes. ``make release-2.0`` was run to
synthesis, and its netlist equals this release's.

Not run in this session: ``make release-1.2`` and ``make release-2.0`` past
synthesis, ``make model`` and ``make formal``. The last two were run on the
release 2.0 RTL, which release 2.1 keeps unchanged.
