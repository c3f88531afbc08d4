Run 11: hold cells at the input ports
=====================================

Run 09 bought its clock figures with hold cells: 7,266 (584.4 um2) against
4,901 (407.4 um2) in run 06, 3,625 of them behind input ports. The MAC input
paths of the run 09 layout, timed at FF, showed where they came from::

   fast        157.8  u_ingress_mac.beat_data[322]$_DFF_P_/CLK  (reference)
               187.9  u_ingress_mac.beat_data[24]$_DFF_P_/CLK   (capture)
               52.9   slack (MET)
   shift_fast  156.7  u_control_word_store.capture[43]$_DFF_P_/CLK (reference)
               196.9  u_ingress_mac.beat_data[24]$_DFF_P_/CLK   (capture)
               42.8   slack (MET)

Seven hold cells sat on that path, five from the tree stage, one from the
global-route stage and one from the ECO, and it ended 33 to 43 ps over its
10 ps margin. Two causes were found:

* The balance of the smaller trees inserted its first buffer whatever the
  gap, because its step started at zero. The mac tree was 3.1 ps ahead of the
  core tree, got an 11.6 ps buffer, and ended 8.5 ps behind it. In ``shift``
  the port budgets count from the scan clock's mean arrival, which the core
  tree sets, so every MAC input padded for the mac tree's lag. The first step
  is now the buffer's own delay at FF (11 ps), and a gap under half of it is
  left.
* The global-route stage and the hold ECO read the mode constraints before
  their wires were estimated or extracted, so the registers that stand for
  the mean clock arrival were chosen on a design without wires, and under the
  real wires they sat early. The global-route stage now estimates the placed
  wires first, as the tree stage does, and the ECO reads the constraints after
  extraction, with the shift scenes given the extracted wires first.

The placement is that of run 09; only the tree stage and later changed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 11
   * - hold cells, all causes
     - 7,266, 584.4 um2, 4.60%
     - 5,388, 460.6 um2, 3.66%
   * - of them behind input ports
     - 3,625, 298.9 um2
     - 2,130, 198.4 um2
   * - cells the ECO changed
     - 392
     - 0 (worst hold 8.8 ps in its own timing)
   * - setup, ``func`` SS
     - +119.0 ps
     - +99.5 ps
   * - hold, worst of all
     - +9.5 ps
     - +8.4 ps
   * - longest insertion, SS
     - 300.0 ps
     - 297.7 ps
   * - worst register skew
     - 34.7 ps
     - 34.7 ps

Setup fell to +99.5 ps on ``u_reorder_manager.s1_flow_select[5]`` to
``s2_window_beyond``, a path that was at +98.5 ps in run 09d as well. The
repair aimed at no setup margin, so the worst path ends wherever placement
leaves it. Run 12 asks the repair for margin.

Checked: sign-off slack, electrical and routing, and ``make own-clocks``
and ``make own-hold``, on the routed layout. Not run on this layout: the
whole sign-off.
