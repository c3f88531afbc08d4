Run 21: causes in the release 2.0 trees, macro leads and hold buffers
=====================================================================

Release 2.0 (run 20, commit ``edc01f9``, DEF sha256 ``4e4750185947``) passed
sign-off, but its core tree reached 349.7 ps in ``shift`` at SS, eight macro
clock pins led their input registers by less than 22 ps at FF, and hold
buffers took 8.14% of the standard-cell area. This run changed nothing. It
read the routed layout of run 20 with the sign-off extraction, by ``make
tree-stages`` (each stage from the clock port to the latest free and the
latest gated register of every tree, both modes at SS) and ``make census``
(the tap chain of every short macro pin, and the hold cells on scan links and
paths into and out of gated leaves, at FF)::

   make tree-stages census CENSUS_FLOW=RUN20/flow OWN_SIGNOFF_DIR=RUN20/signoff/roe_analyzer \
     CENSUS_HOLD_CELLS=RUN20/own/hold_cells.csv

Core tree
---------

The latest free and the latest gated register share the first seven
stages. Arrivals are the latest rising edge with the SDC's 5% derate, cell is
the stage's own delay and wire the delay of the wire into it::

   shift, SS                                  cell                 arrival   cell   wire  fanout  wire (um)
   scan_clk                                   port                     0.0
   input1756                                  BUFx6f_ASAP7_75t_SL     18.9   16.4    2.6       4
   u_clock_reset.u_core_clock_mux.u_mux       AO22x2_ASAP7_75t_SL     41.7   22.5    0.3       1
   core_clk_root7559                          BUFx24_ASAP7_75t_SL     66.9   24.9    0.2       1  M7 106.2
   clkbuf_0__020801_                          BUFx24_ASAP7_75t_SL    108.2   30.2   11.1       3  M7 42.2, M6 50.8
   clkbuf_2_1_0__020801_                      BUFx8_ASAP7_75t_SL     143.3   30.8    4.2       4  M7 114.0, M6 147.3
   clkbuf_3_1__f__020801_                     BUFx24_ASAP7_75t_SL    232.5   44.5   44.7       6  M7 13.1, M6 92.7
   clkbuf_leaf_1__020801_                     BUFx12f_ASAP7_75t_SL   275.9   35.3    8.1      19  M6 18.6, M5 17.3
   free:  clkbuf_5_0__f__020801_              BUFx12f_ASAP7_75t_SL   308.7   24.9    7.8       5  M6 46.5
          clkbuf_leaf_29__020801_             BUFx8_ASAP7_75t_SL     346.8   34.7    3.5      30  M3 20.3, M2 15.3
          u_playout.control_link[2]           SDFHx1_ASAP7_75t_L     349.3           2.4
   gated: (clkbuf_leaf_0__020801_, 277.8)
          ...u_window_time_gate.u_icg_copy1   ICGx2_ASAP7_75t_L      317.2   28.8   10.6       1
          ...u_icg_copy1_clock                BUFx24_ASAP7_75t_SL    346.5   29.1    0.2      32  M6 35.9, M5 20.4
          u_reorder_manager.window_time[785]  SDFHx1_ASAP7_75t_L     349.7           3.2

In ``func`` the clock port drives the mux directly (26.2 ps to its output),
so every register of every tree is 15.5 ps earlier than in ``shift``, where
``scan_clk`` passes its port buffer first. Three causes add up to the
insertion:

* The trunk already runs on M6 and M7. One hop costs 89 ps where the others
  cost 35 to 45 ps: ``clkbuf_2_1_0__020801_``, a ``BUFx8``, drives 261 um of
  M6 and M7 to four loads, three of them the group tap buffers of the core
  macro gates that the flow hangs on that net after the tree is built (see
  the macro leads below). The tree builder sized the buffer for its own
  load.
* The tree builder takes each register gate as a sink and builds a
  ``BUFx24`` under it, since an ``ICGx2`` cannot drive 32 registers within
  the 60 ps slew. The gated path is then gate plus buffer after the leaf
  level (71.9 ps), and the builder gives the free registers two stages there
  too (73.4 ps), one more than release 1.2 had.
* The mux, the root buffer and, in ``shift``, the port buffer take 66.9 ps
  before the trunk starts.

The fab tree starts with four ``BUFx4`` balance buffers (21.6 to 24.6 ps each,
90.9 ps in all at SS), which hold its mean arrival at FF on the core tree's.
Its latest register, a gated one, is 341.9 ps in ``shift`` (325.9 in
``func``): after the balance buffers come the root buffer (24.3 ps), the
trunk buffer (``clkbuf_0``, 32.8 ps), a ``BUFx8`` (48.0 ps, driving 199 um of
M6 and M7), the leaf level (45.5 ps), the gate ``ICGx2``
(28.4 ps) and the ``BUFx24`` under it (27.8 ps). The cpri and mac trees are
built the same way with four and two balance buffers.

Short macro leads
-----------------

Early arrivals at FF in ``func``, without derate (ps)::

   macro clock pin                                   tree  wire    tap   buf  wire  gate  wire    pin  driver  lead
   u_egress_fifo.g_bank[0].u_bank.u_macro/rclk      121.4   8.4  129.7  17.7     -     -  28.0  175.4   183.3   7.8
   u_ingress_fifo.g_macro[5].u_regfile.u_macro/rclk  74.5  39.1  113.7  17.2   4.2  16.0   2.2  153.2   167.8  14.5
   u_ingress_fifo.g_macro[7].u_regfile.u_macro/rclk  74.5  39.1  113.7  17.2   3.9  15.8   2.5  153.1   167.8  14.7
   u_egress_fifo.g_bank[1].u_bank.u_macro/rclk      121.4   8.4  129.7  18.1     -     -  18.2  166.0   183.3  17.3
   u_ingress_fifo.g_macro[6].u_regfile.u_macro/rclk  74.5  39.1  113.7  17.2   0.9  15.8   2.2  149.7   167.8  18.1
   u_payload_store.g_bank[1].u_bank.u_macro/clk      74.5  38.3  112.8  15.5   1.7  15.5   2.2  147.8   168.3  20.5
   u_payload_store.g_bank[3].u_bank.u_macro/clk      74.5  38.3  112.8  15.5   0.5  14.8   3.4  147.1   168.3  21.1
   u_egress_fifo.g_bank[3].u_bank.u_macro/rclk      121.4   8.3  129.7  18.3     -     -  14.0  162.0   183.3  21.3

The five gated core pins hang through two group tap buffers on
``clknet_2_1_0__020801_``, the ``BUFx8`` net above. The net is early at its
driver (74.5 ps), but with three group buffers and a ``BUFx24`` on 143 by
114 um of wire the slew at the tap buffers is 130 to 139 ps, and 38 to 39 ps
go on the net before them. Their driving registers are not early:
``u_ingress_parser.read`` arrives at 167.8 ps and ``bank_write_data[193]`` at
168.3 ps, against a median of 170.4 and 168.9 ps for the registers within
40 um.

The three egress read pins are not gated. Their tap buffers stand beside the
tree net, 44 to 84 um from the pins, and the wire into each pin, which
carries the pin's load, costs 14 to 28 ps. The lead falls with that
distance (bank 2, 28 um away, leads by 24.5 ps). No cpri tree net within
40 um of the pins arrives before 142.4 ps, so a nearer tap would be later.

Hold buffers at gated groups
----------------------------

The chains were stitched by place before the register gates were split into
leaf copies, so a chain moves from one leaf to another about every third
flop. Within one leaf, gated or free, a scan link almost never needs a hold
cell. Between two gated leaves the mean skew is 0.0 ps, but the two clock
paths part 45 ps above the flops (mean), and 95% of those links were
padded. ``shift`` gives the same skews as ``func`` in every class, since
``scan_clk`` moves each tree as a whole.

.. list-table:: Scan links at FF
   :header-rows: 1

   * - class
     - links
     - padded
     - hold cells
     - area (um2)
     - skew, mean and range (ps)
   * - free register into a gated leaf
     - 389
     - 229
     - 279
     - 20.19
     - -6.0, -28.1 to 23.7
   * - gated leaf into another gated leaf
     - 6,991
     - 6,634
     - 7,304
     - 523.09
     - 0.0, -28.4 to 27.5
   * - within one gated leaf
     - 4,354
     - 1
     - 1
     - 0.07
     - 0.0, -1.7 to 1.9
   * - gated leaf into a later free leaf
     - 321
     - 289
     - 553
     - 46.36
     - 8.6, 0.0 to 30.0
   * - gated leaf into an earlier free leaf
     - 68
     - 51
     - 53
     - 3.56
     - -5.2, -24.1 to -0.2
   * - free register into another free leaf
     - 1,390
     - 636
     - 764
     - 54.76
     - 0.0, -24.8 to 25.3
   * - within one free leaf
     - 4,944
     - 3
     - 3
     - 0.22
     - 0.0

Functional paths into and out of gated leaves carry 1,320 more hold cells
(107.99 um2), most of them from a gated leaf into a later free leaf (348
paths, 57.75 um2). The classes with a gated leaf at either end hold 9,510
cells and 701.28 um2, and contain 9,149 of the 9,192 cells (673.90 of
677.44 um2) that the hold report puts at gated groups.

What follows
------------

* Trunk: give each tree net that carries taps a driver sized for them.
* Register gates: a gate that drives its leaf itself, in the place of a leaf
  buffer stage, so that the free registers need no extra stage.
* Egress read pins: a tap buffer beside each pin, so that the tree net, not
  the pin, carries the long wire.
* Scan: order each chain by leaf after the tree is built, so that a chain
  leaves each leaf once and enters later leaves as seldom as it can.

Not checked
-----------

Only FF was read for the leads and the links, and SS for the tree stages.
The sign-off SPEF files of the three corners are the same file (ASAP7 has one
set of RC rules). Arrivals in the lead table are early rising arrivals
without derate or common-path credit, and the hold check was not run again.
A functional hold cell takes the class of the worst hold path into its
endpoint. 43 cells (3.54 um2) that the hold report puts at gated groups are
outside these classes and were not traced.
