Run 16: the release 1.2 ECO and its sign-off
============================================

Findings T2 and T3 (``EGRESS_MISSED`` and ``INGRESS_DROPS`` kept through a
core reset) are fixed as a functional ECO on the routed 1.1 database. Each
count now clears with the FIFO-side reset of the domain that counts it, which
a core reset asserts as well as the domain's own reset. This run built the
ECO from the 1.1 database of run 15 (the same DEF, rebuilt in this checkout
with the release rules of this commit) and signed it off with
``signoff/roe_analyzer_eco_1_2.toml``.

The register table against the RTL
----------------------------------

Every register of the interface's register table was traced in the RTL to
the module that holds it and the resets that clear it. The core registers
are held in the core and cleared by the core reset, except ``INGRESS_DROPS``
(``ingress_mac``, cleared by the mac reset alone) and ``EGRESS_MISSED``
(``egress_port``, cleared by the cpri reset alone). ``STATUS`` is cleared by
the cpri reset too, which the specification already stated, and
``CONTROL_WORD`` and ``POWER_BIN`` are SRAM contents, undefined after a reset.
The fab registers are held in the fab domain. *Pegmatite-RoE functional ECOs*
gives the table.

The test first
--------------

``make eco-bench-crossed`` ran the sign-off bench check on crossed sources.
The release 1.2 bench on the 1.1 RTL fails in ``reset_phase`` and
``resets`` alone::

   fail run/test=resets,seed=6: BENCH FAIL at 21522.000 ns: register 0x01b8
        is 73, model expects 0 to 0
   fail run/test=reset_phase,seed=7: BENCH FAIL at 146442.000 ns:
        EGRESS_MISSED is 1 in the first transfer after the core reset,
        expected 0

In the same run ``INGRESS_DROPS`` read 8 in the second transfer after the
reset, against 0. The release 1.1 bench on the 1.2 RTL fails in ``resets``
alone, where it expects the 73 frames taken during a core reset to be
counted (``register 0x01b8 is 0, model expects 73 to 85``). The 1.1 bench on
the 1.0 RTL still fails on ``EGRESS_MISSED is 1`` alone and the 1.0 bench
passes on the 1.1 RTL, so ``make eco-bench-crossed ECO_RELEASE=1.1`` passes as
before.

The patch
---------

``make eco-patch`` compared the resynthesized netlist (65,918 cells) with the
1.1 layout's (80,544 cells) over 40,896 register, macro and port inputs, and
found 64 that differ: every bit of ``missed_count``, ``missed_gray``,
``drop_count`` and ``drop_gray``. Copying their cones, as for 1.1, gave 118
cells added and 113 removed. The patch finder now sees that each changed
register reads one register output in place of another, and moves gate
inputs instead::

   eco_patch: leaf substitution: 32 sinks read another leaf in place of one
   eco_patch: leaf substitution: 24 moved inputs take a new BUFx4f_ASAP7_75t_R
   eco_patch: leaf substitution: 34 pins move, 1 shared gates cloned
   eco_patch: the patched layout netlist equals the changed netlist at all
              40896 sinks in simulation

On the egress side the count's gates read ``cpri_reset_n`` through inverters
that the rest of ``egress_port`` reads too, so 32 inputs move to nets of
``cpri_egress_reset_n``. On the ingress side one inverter chain of
``mac_reset_n`` fed only the count and moves at its root, and one OA332 that
the frame state reads as well is cloned. ``make eco-patch-bad-input`` saw the
finder refuse the 1.1 layout against its own netlist, and the patch with its
last move left out (``differs from the changed netlist at 32 sinks``).

The layout stage
----------------

Four trials came first. The first routed only the nets that lost a pin,
since the stage listed a moved input's new net only when the patch created
it, so the nets that gained a pin kept their old wires. Reading its list of
routed nets showed it, and the new nets are now routed too. The second put
the 24 inputs of the egress count on the nearest inverter of the new reset,
an INVx1 about 150 um from them, and the stage stopped on 36 slew misses. The
third and fourth gave those inputs a buffer fed from the same INVx1, placed
first among all the cells it connects to and then among the cells it drives,
and both stopped on 13 misses (388 ps against 320 at the INVx1's loads). The
buffer is now driven from the net of the new reset whose driver allows the
largest load, a BUFx12f.

In this run the stage, the final report and the GDS took 2 minutes. It placed the
OA332 at (58.590, 230.310) and the BUFx4f at (147.150, 235.710), moved 34
inputs, and routed 18 nets again with 0 router violations. No cell of the
start moved or changed size, and the slew, capacitance and fanout misses
stayed at 0. Its own timing on the extracted wires, in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - setup after
     - hold before
     - hold after
     - through the patched cells, setup / hold
   * - ``func`` slow
     - +152.99
     - +152.98
     - +28.30
     - +28.16
     - +2,902 / +83.7
   * - ``func`` fast
     - +417.04
     - +416.89
     - +10.85
     - +10.85
     - +3,416 / +34.9
   * - ``shift`` slow
     - +5,927
     - +5,927
     - +28.30
     - +28.16
     - +8,655 / +83.7
   * - ``shift`` fast
     - +6,317
     - +6,317
     - +10.85
     - +10.85
     - +9,169 / +34.9

No path through the patched cells came near the hold ECO's 8 ps margin, so
neither repair nor the hold ECO ran.

Sign-off
--------

A trial sign-off of this layout with the release 1.1 bench ended ``SIGNOFF
FAIL`` on ``bench``, ``gatesim``, ``coverage`` and ``mutants``, all from the
``resets`` run above, and passed every layout check. With the 1.2 test patch,
``signoff run signoff/roe_analyzer_eco_1_2.toml -j 8 --record`` took 33
minutes::

   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 97 (control): ingress_parser.sv:254: 'entry_index
         <= 4'd3' stuck at 0, in the logic of u_ingress_parser.fresh_b_high
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS roe_analyzer_eco_1_2: 29 passed; not applicable: antenna,
          rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (1.1)
     - run 16 (1.2)
   * - cells added, removed, resized, moved
     - 2, 1, 0, 0 (goals 2, 1, 0)
     - 2, 0, 0, 0 (goals 2, 0, 0)
   * - nets routed again
     - 13 (goal 16)
     - 19 (goal 27)
   * - setup ``func`` SS / TT / FF (ps)
     - +158.3 / +352.6 / +409.4
     - +158.3 / +352.5 / +409.0
   * - setup ``shift`` SS / TT / FF (ps)
     - +5,933.1 / +6,183.5 / +6,319.5
     - +5,932.9 / +6,183.6 / +6,319.5
   * - hold ``func`` and ``shift`` SS / TT / FF (ps)
     - +29.9 / +19.1 / +10.7
     - +29.8 / +19.1 / +10.7
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - placed cells, standard-cell area
     - 80,542, 12,628.45 um2
     - 80,544, 12,628.73 um2
   * - wire length
     - 648,577 um
     - 649,177 um
   * - power, IR drop
     - 121.14 mW, 1.77%
     - 121.14 mW, 1.77%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.9%, 97.4%
     - 98.9%, 97.4%

The goals were written from the patch's estimate before this run: 23 nets on
changed pins, counting every net that a moved input may take, and two nets
of neighbours for each of the 2 new cells. The router moved one net beyond
the 18 that the stage routed. ``equiv`` proved the layout's netlist equal to
the resynthesized one and ``rtl`` proved it against the patched RTL, and
``crossings`` passed with the common crossing list unchanged. Outside
sign-off, ``make eco-equivalence`` proved the resynthesized netlist and the
layout's netlist (scan held off) equal to the patched RTL, each in under 2
minutes, and ``make eco-equivalence-bad-input`` saw the 1.1 layout's netlist
refused against it (``Verdict: NOT-EQUIVALENT``, after 18 minutes).

What stays open
---------------

* Control mutant 97 survives, as in release 1.1: its proof of equivalence
  stops undecided on the patched RTL. The bar is 14 of 20.
* The 1.2 bursts that fill the ingress FIFO depend on the parser's rate. A
  parser of 15 core cycles a data packet or fewer would drop nothing, and the
  run would then fail on its own check.
* The reads of ``INGRESS_DROPS`` during a mac reset and of ``EGRESS_MISSED``
  during a cpri reset still pass when only the count, or only its core copy,
  is cleared.
* ``EGRESS_MISSED`` after a core reset that ends 16 to 41 ns after a period
  start is checked as a range, and no step places a reset there.
* The nets estimate counts every net that a moved input may take, so it
  overstates the nets on changed pins (23 against the 18 routed).
