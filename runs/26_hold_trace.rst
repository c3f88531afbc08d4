Run 26: hold difference between the own sessions and sign-off
================================================================

Run 24 left one path that the own hold sessions timed at -0.4 ps in ``func``
at FF and the sign-off at +15.5 ps. This run traced it on the release 2.1
layout (DEF sha256 ``bca4d06ad10e``, commit ``e6e2bad``) with the parasitics,
layout and Liberty copies of the run 24 sign-off. The sign-off's hold
report lists only its worst paths, so the path was reported in a session of
the timer that the sign-off runs (OpenROAD), on the sign-off's database,
Liberty copies and SPEF, and in a session of the router's timer as the own
hold sessions run it. Both read the committed ``func`` constraints and the
same SPEF (the SS, TT and FF files of that sign-off are byte for byte the
same, since ASAP7 has one set of RC rules). Each reported the path with ``report_checks -path_delay min -fields
{slew cap input_pins fanout} -digits 4`` and the FAx1 arc with
``report_dcalc -min``. The layout was not changed.

The path
--------

The path runs from ``u_power_lanes.g_lane[1].u_squarer.i_high_square[1]``
through ``_074402_`` (``FAx1_ASAP7_75t_SL``, pin A to SN) into ``high_sum[1]``.
The router's timer, as the own sessions ran it::

   Fanout  Cap     Slew     Delay      Time   Description
        2  2.7804  11.1574  29.3284  197.7677 ^ ...i_high_square[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
                   11.1681   0.1647  197.9325 ^ _074402_/A (FAx1_ASAP7_75t_SL)
        1  1.1216  10.7225  -7.4684  190.4640 v _074402_/SN (FAx1_ASAP7_75t_SL)
                                     -0.4443   slack (VIOLATED)

The sign-off's timer on the sign-off's database::

        2  2.7804  11.1432  29.3281  197.6637 ^ ...i_high_square[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
                   11.1532   0.1647  197.8285 ^ _074402_/A (FAx1_ASAP7_75t_SL)
        1  1.1216  13.5839   8.2096  206.0381 v _074402_/SN (FAx1_ASAP7_75t_SL)
                                     15.4814   slack (MET)

Stage by stage, in ps:

.. list-table::
   :header-rows: 1

   * - item
     - own session
     - sign-off
     - own less sign-off
   * - launch clock at the CLK pin
     - 168.4393
     - 168.3356
     - +0.1037
   * - CLK to QN, wire to A
     - 29.3284, 0.1647
     - 29.3281, 0.1647
     - 0
   * - FAx1 A to SN
     - -7.4684
     - +8.2096
     - -15.6780
   * - wire to D
     - 0.1606
     - 0.1606
     - 0
   * - capture clock, less pessimism removed
     - 194.5461 - 19.5625
     - 194.5667 - 19.6894
     - +0.1063
   * - library hold time (D slew 10.72 against 13.59)
     - 6.0853
     - 5.8399
     - +0.2454
   * - slack
     - -0.4443
     - +15.4814
     - -15.9257

Both timers read the same table for the arc. With an input slew of 11.15 to
11.17 ps and an effective load of 1.1099 fF (the same pi model, C2 0.1195,
Rpi 0.1528, C1 1.0021, in both), the table gives 8.642 ps in both. Slew and
load lie inside the table's index, so no value was extrapolated or clamped. The sign-off takes 5% off by the early derate (8.2096 ps). The
router's timer then subtracts 15.7551 ps for inputs that switch together,
and applies the derate to the negative result by making it 5% more negative
((8.6423 - 15.7551) x 1.05 = -7.4684 ps). Its report says so::

   Table value = 8.6423
   Delay = 8.6423
   Inputs that switch together: delay -15.7551, slew -2.7363

The sign-off's report of the same arc has no such line. Pins A and B of the
adder are driven by ``i_high_square[1]`` and ``q_high_square[1]``. Both
registers sit on one clock leaf, and both have D tied low, since bit 1 of a
square is always 0. With ``scan_en`` held at 0 they carry one signal, so the
router's timer lets them switch together. The sum does not change when A and
B switch together, so the shortened delay is that of a glitch, not of an
edge.

The clock and the hold time account for the last 0.25 ps. The hold time
follows from the slower D slew in the sign-off's reading. The two timers'
parasitics, derates and clock arrivals agree to 0.13 ps at each stage.

Cause and fix
-------------

The own hold sessions ran with the router's timer at its default, which
times inputs that carry one signal as switching together. The sign-off times
every input on its own. The own sessions are there to sort hold cells as the
sign-off sees hold, so they were at fault. They now time the inputs of a gate
one at a time, as the sign-off does. The setting is among the hold session
settings in ``tools/``, and a hold session that is given no settings fails
("no timer settings given").

To see whether the path was the only one, every register input, macro input
and output port was timed with its worst hold slack in both timers, in both
modes at SS and FF (58,230 ends in ``func``, 58,235 in ``shift``):

.. list-table::
   :header-rows: 1

   * - scene
     - worst, sign-off
     - worst, own, switching together
     - worst, own, one at a time
     - ends more than 1 ps lower, together / one at a time
     - ends more than 1 ps higher, together / one at a time
   * - ``func`` SS
     - 25.79
     - 15.95
     - 25.80
     - 5,262 / 266
     - 485 / 485
   * - ``func`` FF
     - 8.65
     - -0.44
     - 8.64
     - 5,233 / 294
     - 5 / 5
   * - ``shift`` SS
     - 25.79
     - 25.80
     - 25.80
     - 5,256 / 313
     - 2 / 2
   * - ``shift`` FF
     - 8.65
     - 8.64
     - 8.64
     - 5,174 / 310
     - 5 / 5

Timing one input at a time removes every register D pin from the lower
column. What is left differs on ends with at least 21 ps of slack in the own
reading, and was not traced further:

* output ports, 3.6 to 43.5 ps lower in the own reading, because the two
  timers take different registers as the mean clock arrival's reference
  (at ``cpri_data[44]`` in ``func`` FF, ``u_egress_fifo.read_data[204]`` at
  168.2 ps in the sign-off and ``u_timebase.tod_value_q[60]`` at 192.4 ps, less
  17.5 ps of pessimism removed, in the own session)
* paths from the MAC stream inputs at SS, 1.0 to 1.1 ps higher in the own
  reading (483 D pins of ``u_ingress_mac.beat_*`` registers)
* five SRAM pins of ``u_ingress_fifo``, up to 1.21 ps higher in the own
  reading, with at least 25.4 ps of slack
* up to three register clock pins, 6.3 to 29.6 ps lower, with at least 59.9
  ps of slack

Which reading the repair follows
--------------------------------

The flow's hold repair (after the tree, after global routing and the routed
ECO) runs in the router's timer with inputs switching together, and with
``scan_en`` left free so that the chains get hold repair. With ``scan_en``
free, the two squarer registers load different scan data, so the path above
reads +15.47 ps there, as at sign-off, and the ECO of run 24 read the worst
``func`` FF hold at 8.64 ps. Over all ends of ``func`` FF on this layout, the
repair's reading is more than 1 ps lower than the sign-off's at 5,184 ends
(down to -26.0 ps) and more than 1 ps higher at five SRAM pins (up to 1.21
ps). The lower readings can only add hold cells. The higher ones are covered
by the repair's 10 ps margin and the ECO's 8 ps margin.

Results
-------

``make own-checks`` on the release 2.1 layout, with the sessions changed::

   slvt: PASS, 6.1% of 74928 standard cells are SLVT (limit 32%)
   chains: PASS, 16 of 16 chains in the order of build/flow/scan_chains.txt
   hold-buffers: PASS, 417.8 um2 of 1246.9 um2 (3.35% of standard-cell area)
   clocks: PASS, 4 of 4 mode and corner runs, worst register skew 41.7 ps ...
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.03 mW at most 56.90, registers and clock network 13.94 mW at most 20.80
   own-checks: PASS

``make own-checks-bad-inputs`` ended with "every check failed on its bad
input". The hold page was written again from this run. A clean clone of
``d15dbd3`` ran ``make ci`` with an empty home folder: 16 of 16 steps passed
in 14.3 minutes.

.. list-table::
   :header-rows: 1

   * - hold sessions
     - run 24
     - run 26
   * - worst hold, ``func`` SS / FF
     - 15.95 / -0.44
     - 25.80 / 8.64
   * - worst hold, ``shift`` SS / FF
     - 25.80 / 8.64
     - 25.80 / 8.64
   * - hold cells by cause
     - 5,061, 417.8 um2
     - the same cells under the same causes
   * - cells that serve no session
     - 205 gated groups, 77 register to register
     - 206 gated groups, 84 register to register

No hold cell moved to another cause. Ten cells changed the sessions that
they serve: seven between registers of the core tree (into
``u_reorder_manager.s1_seq[0]`` and ``s1_seq[3]``) and one pair on a gated
group's data path now serve none, and one cell on a gated group's data path
(into ``u_reorder_manager.window_time[788]``) now serves ``func`` FF and
``shift`` FF. Its worst path used to run from the register's own QN back to
its D, and now starts at ``u_reorder_manager.s2_time[4]``.

Not checked here
----------------

The flow and the layout were not changed, so the flow's repair still reads
inputs that carry one signal as switching together. Whether it would place
fewer hold cells with inputs timed one at a time was not tried. The trace
ran on the run 24 sign-off folder. The comparison of all ends was a one-off
session of each timer and is not part of ``make``.
