Run 14: the release 1.1 ECO and its sign-off
============================================

Finding T1 (a first period with b mod 16 = 0 counted in ``EGRESS_MISSED``
after a core reset) is fixed by one RTL line, the reset value of ``open`` in
``egress_fifo``, made as an ECO on the routed 1.0 database. This run built
the ECO from the 1.0 database of run 13 (the same bytes, rebuilt in this
checkout), and signed it off with ``signoff/roe_analyzer_eco.toml``.

The test first
--------------

``make eco-bench-crossed`` ran the sign-off bench check on crossed sources.
The release 1.1 bench on the 1.0 RTL fails in ``reset_phase`` alone, at the
core reset into frame 31, whose next period has b mod 16 = 0::

   FAIL  bench        18 of 19 items passed, 50 s
         fail run/test=reset_phase,seed=7: BENCH FAIL at 69430.000 ns:
         EGRESS_MISSED is 1 after the core reset 100 ns into frame 31
         (b mod 16 = 15), expected 0, after: [65002.0 ns] reset_phase:
         EGRESS_MISSED is 0 after the core reset in frame 14, expected 0

The 1.0 bench on the 1.1 RTL passes all twelve runs (``PASS bench 19 of 19
items passed``), and so does the 1.1 bench on the 1.1 RTL in the sign-off
below.

The patch
---------

``make eco-patch`` compared the resynthesized netlist (66,179 cells) with the
1.0 layout's (80,563 cells, buffers and tree included) over 40,896 register,
macro and port inputs, and found one that differs::

   eco_patch: sink u_egress_fifo.open$_DFFE_PP_/D differs: _063514_ in the
              layout, _068925_ in the changed netlist
   eco_patch: cells added        2
   eco_patch: cells removed      1
   eco_patch: nets on changed pins 10

The new AOI21 and AO21 take the reset, ``seek``, ``open`` and the AND tree of
``found`` from nets that the layout already has, and the AO32 that drove the
register before is left without a load. Given the 1.0 synthesized netlist in
place of the new one, the script finds nothing to patch and fails (``make
eco-patch-bad-input``).

The layout stage
----------------

``flow/functional_eco.tcl`` took 20 s, and the final report and GDS 20 s
more. It placed the AOI21 at (180.792, 106.920) and the AO21 at (186.246,
113.130), near the open register, routed 9 nets again and removed the old
data net. The router's passes left 2, 3, 0 and 0 violations. No cell of the start moved or changed size. Its own timing on
the extracted wires, in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup before
     - setup after
     - hold before
     - hold after
     - through the new cells, setup / hold
   * - ``func`` slow
     - +153.00
     - +152.99
     - +28.30
     - +28.30
     - +2,420 / +119.4
   * - ``func`` fast
     - +417.16
     - +417.08
     - +10.85
     - +10.85
     - +3,282 / +52.6
   * - ``shift`` slow
     - +5,927
     - +5,927
     - +28.30
     - +28.30
     - +7,688 / +119.4
   * - ``shift`` fast
     - +6,317
     - +6,317
     - +10.85
     - +10.85
     - +8,733 / +52.6

No path through the new cells came near the hold ECO's 8 ps margin, so no
repair ran.

Two trial runs came first. The first cleared the fill within 3 um of each new
cell (351 fill cells), and the refill reused the old fill names with other
masters, which the stage counted as 3 resized cells. The window is now 1 um
(36 fill cells) and the new fill is named ``eco11_fill_*``. Sign-off's
``frozen`` check counts no fill cell. The second trial gave ``nets_rerouted``
= 13 against the estimate of 10 nets on changed pins, because the router also
moved the wires of 3 neighbouring nets (``_031846_``, ``_058149_`` and
``net8652``). The estimate now allows two nets of neighbours for each placed
or removed cell, 16 in all. That allowance was written after the trial and
before this run.

Sign-off
--------

``signoff run signoff/roe_analyzer_eco.toml -j 8 --record`` took 34 minutes::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 1 changes
   PASS  goals        9 of 9 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 97 (control): ingress_parser.sv:254: 'entry_index
         <= 4'd3' stuck at 0, in the logic of u_ingress_parser.fresh_b_high
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS roe_analyzer_eco: 29 passed; not applicable: antenna,
          rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (1.0)
     - run 14 (1.1)
   * - cells added, removed, resized, moved
     - none
     - 2, 1, 0, 0 (goals 2, 1, 0)
   * - nets routed again
     - none
     - 13 (goal 16)
   * - setup ``func`` SS / TT / FF (ps)
     - +158.3 / +353.0 / +408.9
     - +158.3 / +352.6 / +409.4
   * - setup ``shift`` SS / TT / FF (ps)
     - +5,932.8 / +6,184.1 / +6,319.5
     - +5,933.1 / +6,183.5 / +6,319.5
   * - hold ``func`` and ``shift`` SS / TT / FF (ps)
     - +29.8 / +19.1 / +10.7
     - +29.9 / +19.1 / +10.7
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - placed cells, standard-cell area
     - 80,541, 12,628.36 um2
     - 80,542, 12,628.45 um2
   * - wire length
     - 648,493 um
     - 648,577 um
   * - power, IR drop
     - 121.14 mW, 1.77%
     - 121.14 mW, 1.77%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - pass
     - 98.9%, 97.4%

``equiv`` proved the ECO layout's netlist equal to the resynthesized one, and
``rtl`` proved it against the patched RTL (36 of 59,096 points of the power
squarers rest on random cycles, as in 1.0). Outside sign-off, ``make
eco-equivalence`` proved the resynthesized netlist and the ECO layout's
netlist (scan held off) equal to the patched RTL, each in under 2 minutes, and
``make eco-equivalence-bad-input`` saw the 1.0 layout's netlist refused
against the patched RTL (``Verdict: NOT-EQUIVALENT``, the egress FIFO's read
addresses first).

What stays open
---------------

* Control mutant 97 survives. On the 1.0 RTL the mutant draw proves it
  equivalent and replaces it; on the patched RTL the proof stops undecided,
  so it counts as a survivor. The 1.0 bench on the patched RTL gives the same
  19 of 20, so the test patch does not cause it. The bar is 14 of 20.
* No reset of the frame sweep falls in frame 255, so the wrap of the frame
  number right after a core reset is not covered.
* Finding T2 (``EGRESS_MISSED`` keeps its count through a core reset) is not
  fixed, and the sweep accepts the count kept or cleared.
