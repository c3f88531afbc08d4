Run 12: setup margin in the repair, hold margin in the ECO
==========================================================

Run 11 left setup at +99.5 ps, against +141.4 ps in run 06. The flow's
repair aimed at no setup margin (``SETUP_SLACK_MARGIN = 0``), so the worst
path, ``u_reorder_manager.s1_flow_select[5]`` to ``s2_window_beyond``, ended
wherever placement left it, between +98.5 and +119 ps over the layouts of
runs 09 and 11. The repair at the tree and global-route stages now aims at
100 ps. The whole flow reran from the netlist, since the setting is in the
flow's configuration; the placement is the same as in run 11.

With 100 ps asked, sign-off read +158.3 ps of setup and +4.0 ps of hold. The
ECO's own timing read 6.0 ps and changed nothing, so its 5 ps margin let a
thin hold through. Flat timing at the top reads a block's hold a few ps worse
than the block alone, so the ECO margin was tried at 10 and at 8 ps:

.. list-table::
   :header-rows: 1

   * - layout
     - ECO margin
     - cells the ECO changed
     - setup (ps)
     - hold (ps)
     - hold cells
   * - run 11
     - 5 ps
     - 0
     - +99.5
     - +8.4
     - 5,388
   * - 12a
     - 5 ps
     - 0
     - +158.3
     - +4.0
     - 5,146
   * - 12b
     - 10 ps
     - 3,609
     - +158.4
     - +11.9
     - 8,219
   * - 12c
     - 8 ps
     - 2,260
     - +158.4
     - +10.7
     - 7,149

Layout 12c was kept: setup and hold both beat run 06 (+141.4 and +8.7 ps),
at the price of about 2,000 hold cells that the ECO adds to paths between 4
and 8 ps. Every layout routed with 0 violations. The ECO's own timing was
within 2.1 ps of the sign-off's before its repair and within 0.5 ps after.

Checked on each layout: sign-off slack, electrical and routing. The whole
sign-off of layout 12c is the release run 13.
