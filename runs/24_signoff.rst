Run 24: the release 2.1 layout and its sign-off
================================================

Release 2.1 is the release 2.0 RTL laid out again, with the scan chains
ordered by clock leaf after the tree (run 22) and the taps of each tree net on
a driver of their own (run 23). This run built the layout of ``343092c`` to
GDS (DEF sha256 ``bca4d06ad10e``), recorded the sign-off with ``signoff run
signoff/roe_analyzer.toml --record`` and ran ``make own-checks`` and ``make
own-checks-bad-inputs`` on it. The floorplan, outline, power grid, ports,
modes and the synthesized netlist (63,267 cells) are those of release 2.0.

Sign-off
--------

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   PASS  power        7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS roe_analyzer: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The goals hold: ``power_mw`` 50.03 against at most 56.9, and
``registers_clock_power_mw`` 13.94 against at most 20.8.

Own checks
----------

::

   slvt: PASS, 6.1% of 74928 standard cells are SLVT (limit 32%)
   chains: PASS, 16 of 16 chains in the order of build/flow/scan_chains.txt
   hold-buffers: PASS, 417.8 um2 of 1246.9 um2 (3.35% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 41.7 ps
        (scan_clk, shift, fast), longest insertion 331.4 ps (core_clk tree,
        shift, slow), smallest macro lead 23.9 ps of 34
        (u_power_bins.g_bank[3].u_bank.u_macro/clk, func, fast), latest gated
        group 19.5 ps after the free registers
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.03 mW at most 56.90, registers and clock network
        13.94 mW at most 20.80
   own-checks: PASS
   own-checks-bad-inputs: PASS, every check failed on its bad input

The scan shift simulation passed on all 16 chains in their new order. The
routed ECO found every macro pin leading by 24 ps or more and hold at
8.6 ps against its 8 ps margin, so it changed nothing.

Release 2.0 and release 2.1
---------------------------

Release 2.0 figures are those of runs 19 and 20, release 2.1 figures those of
this run. Clock figures are the own clock check on the sign-off extraction,
at SS unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - insertion, core / fab / mac / cpri, ``func`` (ps)
     - 334.4 / 325.9 / 301.8 / 315.9
     - 316.1 / 304.3 / 285.6 / 282.7
   * - insertion, core / fab / mac / cpri, ``shift`` (ps)
     - 349.7 / 341.9 / 317.2 / 331.0
     - 331.4 / 320.1 / 300.9 / 297.8
   * - skew, core / fab / mac / cpri, ``func`` (ps)
     - 49.6 / 12.3 / 9.4 / 9.8
     - 39.4 / 11.8 / 8.8 / 8.1
   * - skew across the four trees, ``shift``, SS / FF (ps)
     - 49.6 / 51.3
     - 41.7 / 41.7
   * - macro pins leading by 22 ps or more at FF
     - 26 of 34, the least 7.8 ps
     - 34 of 34, the least 23.9 ps
   * - latest gated group after the free registers (ps)
     - 20.9
     - 19.5
   * - hold cells, macro pins (um2)
     - 43.7
     - 80.0
   * - hold cells, gated groups (um2)
     - 677.4
     - 100.1
   * - hold cells, input ports (um2)
     - 262.8
     - 207.7
   * - hold cells, scan shift (um2)
     - 57.1
     - 2.9
   * - hold cells, other causes (um2)
     - 27.2
     - 27.1
   * - hold cells in all
     - 14,129 cells, 1,068.2 um2, 8.14%
     - 5,061 cells, 417.8 um2, 3.35%
   * - power at the workload (mW)
     - 50.12
     - 50.03
   * - of it: SRAM macros, an estimate (mW)
     - 32.26
     - 32.26
   * - of it: registers (mW)
     - 8.45
     - 8.47
   * - of it: clock network (mW)
     - 5.44
     - 5.47
   * - of it: logic (mW)
     - 3.97
     - 3.83
   * - leakage, within the parts above (mW)
     - 3.00
     - 3.00
   * - registers and clock network (mW)
     - 13.89
     - 13.94
   * - four copies (mW)
     - 200.5
     - 200.1
   * - setup, ``func`` SS / TT / FF (ps)
     - +151.4 / +310.5 / +379.9
     - +141.6 / +347.4 / +402.9
   * - setup, ``shift`` SS (ps)
     - +5,963
     - +5,967
   * - hold, SS / TT / FF (ps)
     - +32.5 / +18.2 / +10.9
     - +25.8 / +15.6 / +8.7
   * - static IR drop, VDD / VSS
     - 1.05% / 0.87%
     - 0.80% / 0.87%
   * - placed cells
     - 84,041
     - 74,928
   * - SLVT cells
     - 5.3%
     - 6.1%
   * - wire length (um)
     - 669,354
     - 683,560

Figures that end worse than in release 2.0, and why:

* Setup at SS fell by 9.8 ps. The worst path is still the enable of the
  ingress drops gate (``u_ingress_fifo.u_drops_gate``), 640 ps of XOR logic
  from a synchronizer stage. In release 2.0 the same path had +161.2 ps.
  With the trunk nets freed of their taps, the gate's clock comes 6.7 ps
  earlier and the launching register's leaf later.
* Hold at SS, TT and FF fell by 2.2 to 6.7 ps. The repair at global route
  pads to 10 ps, the routed wires left 8.7 ps at FF, and the ECO, whose
  margin is 8 ps, had nothing to do.
* Registers and clock network rose by 0.05 mW: the tap drivers and their
  wires, and the longer chain links.
* Hold cells at macro pins rose from 43.7 to 80.0 um2. The tree stage's
  estimate read the wires from a tap driver to its taps slow, so the repair
  after the tree padded macro inputs, and 536 of those 947 cells serve no
  mode or corner on the routed wires. Hold cells in all fell to 3.35%.
* The wire grew by 2.1%, since a chain ordered by leaf runs 49 mm of links
  against 36 mm.
* The SLVT share rose from 5.3% to 6.1% of the cells, as the hold cells that
  left were RVT and LVT.

Most of the hold cells that release 2.0 had on scan links between leaves are
gone: 866 links run from one gated leaf into another, with 539 hold cells,
against 6,991 links and 7,304 cells in release 2.0 (``make census``).

Not checked here
----------------

The 300 ps insertion target is missed in both modes (run 23). The own hold
sessions, which sort the hold cells by cause, read one path at -0.4 ps in
``func`` at FF (into ``u_power_lanes.g_lane[1].u_squarer.high_sum[1]``,
through an ``FAx1`` whose fast table gives -7.3 ps), where the sign-off times
the same path at +15.5 ps. The hold check is the sign-off's, and the
difference was not traced here. Run 26 traced it: the table gives +8.6 ps,
and the own session's timer took 15.8 ps off for two inputs switching
together. The views, the hold page, the integration figures
and the layout picture come from this layout in later steps of the same
session.
