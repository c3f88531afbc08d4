Run 19: the release 2.0 layout and its sign-off
================================================

Release 2.0 is the release 1.2 function with 30 macro clock gates and 177
register gates, laid out anew on the release 1.2 floorplan, outline and
power grid with the clock trees that run 18 chose. This run synthesized the
RTL of ``bc0e3ea``, built the layout to GDS, recorded the sign-off with
``signoff run signoff/roe_analyzer.toml --record`` and ran ``make
own-checks`` on it.

A first record run on the RTL before ``bc0e3ea`` failed one check::

   ERROR rtl  0 of 1 items passed
   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The sign-off's RTL check maps every array to registers, and nine unpacked
arrays whose elements are written under several gated clocks stayed
memories of several write clocks, which it cannot map. They are declared
packed since, with the same indexing, and the check then passed. Every
other check of that first run passed, on a layout whose figures were within
a few ps of these.

Sign-off
--------

::

   PASS  slack        39 of 39 items passed
   PASS  power        7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS roe_analyzer: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The goals include the power goals set from the estimate in the
specification: ``power_mw`` 50.12 against at most 56.9, and
``registers_clock_power_mw`` 13.89 against at most 20.8.

Own checks
----------

::

   slvt: PASS, 5.3% of 84041 standard cells are SLVT (limit 32%)
   hold-buffers: PASS, 1068.2 um2 of 1312.9 um2 (8.14% of standard-cell area)
   clocks: FAIL, ... longest insertion 349.7 ps (core_clk tree, shift, slow),
        smallest macro lead 7.8 ps of 34 (u_egress_fifo.g_bank[0].u_bank.u_macro/rclk,
        func, fast), latest gated group 20.9 ps after the free registers
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.12 mW at most 56.90, registers and clock
        network 13.89 mW at most 20.80

The clock check fails on the macro lead alone. Eight of the 34 macro clock
pins lead the registers that drive them by less than 22 ps at the fast
corner: the free egress read pins of banks 0, 1 and 3 (7.8, 17.3 and 21.3 ps),
the gated read pins of ingress register files 5 to 7 (14.5 to 18.1 ps) and
the gated pins of payload banks 1 and 3 (20.5 and 21.1 ps). The tree stage's
estimate had already left them short, and a lead target raised from 35 to
45 ps found no earlier taps near them and made the core tree 5 ps later, so
it was not kept. Hold is met at these pins by the hold repair (macro pins:
554 cells, 43.7 um2). Insertion is within the 350 ps limit and over the
plan's 300 ps target in both modes. The hold buffers at gated groups are
9,192 cells and 677.4 um2, 51.6% of the budget.

Release 1.2 and release 2.0
---------------------------

Release 1.2 figures are those of runs 16 and 17, release 2.0 figures those of
this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - power at the workload (mW)
     - 121.1
     - 50.1
   * - of it: SRAM macros, an estimate (mW)
     - 87.4
     - 32.3
   * - of it: registers (mW)
     - 20.7
     - 8.4
   * - of it: clock network (mW)
     - 9.2
     - 5.4
   * - of it: logic (mW)
     - 3.8
     - 4.0
   * - leakage, within the parts above (mW)
     - 2.9
     - 3.0
   * - registers and clock network (mW)
     - 29.9
     - 13.9
   * - four copies (mW)
     - 484.6
     - 200.5
   * - setup, func SS / TT / FF (ps)
     - +158.3 / +352.5 / +409.0
     - +151.4 / +310.5 / +379.9
   * - setup, shift SS (ps)
     - +5,933
     - +5,963
   * - hold, SS / TT / FF (ps)
     - +29.8 / +19.1 / +10.7
     - +32.5 / +18.2 / +10.9
   * - static IR drop, worst rail
     - 1.77%
     - 1.05%
   * - core tree insertion, func / shift, SS (ps)
     - 285.2 / 300.3
     - 334.4 / 349.7
   * - worst register skew (ps)
     - 38.1 (shift)
     - 51.3 (shift, FF)
   * - hold buffers
     - 550.2 um2, 4.36%
     - 1,068.2 um2, 8.14%
   * - clock gates
     - 65
     - 272 after synthesis, 474 in the layout with the leaf copies
   * - synthesized cells
     - 65,918
     - 63,267
   * - placed cells
     - 80,544
     - 84,041
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 20 of 20

The macro power fell from 87.4 to 32.3 mW, against 55.1 mW of saving in the
estimate, and registers with the clock network from 29.9 to 13.9 mW,
against an estimate of 17.7 +/- 3.1 mW. The clock network below the gates,
which the estimate leaves out, switches only with its gates. The price is a
later core tree (49.4 ps more insertion in shift), more skew, hold buffers
nearly doubled, and 3,500 more placed cells.

Not checked here: the views, the hold page, the integration figures and the
layout picture come from this layout in later steps of the same session.
