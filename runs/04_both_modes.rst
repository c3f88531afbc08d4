Run 04: repair in both modes, macro gaps, port buffers
======================================================

Three fixes from run 03 went into this run:

* The flow times shift beside the functional mode from the tree on. The
  timer holds a second mode with scenes of its own (``set_mode shift``,
  ``define_scene`` at both corners), so one hold repair pads the scan
  inputs, the chains and the paths between trees in shift.
* A buffer goes on every scan port that has none after the tree, and is kept
  from repair.
* Stacked SRAMs stand one row (0.27 um) apart, with a placement blockage in
  the row. The floorplan check counts such a gap as abutted.

The smaller trees are balanced to the core tree at the fast corner now,
where the paths between trees need hold. In run 03 they were balanced at the
slow corner and missed by up to 30 ps at the fast one.

Slack, electrical and clocks passed::

   PASS  electrical   13 of 13 items passed, 241 s
   PASS  slack        39 of 39 items passed, 243 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - func setup WNS, SS (ps)
     - +128
     - +147
   * - func hold WNS, SS / TT / FF (ps)
     - +22.0 / +13.4 / +3.9
     - +27.0 / +16.4 / +8.3
   * - shift hold WNS, SS / TT / FF (ps)
     - -65.7 / -57.5 / -51.1
     - +27.0 / +16.4 / +8.3
   * - hold buffers
     - 5,068
     - 4,987 (415 um2, 3.3%)
   * - global route overflow
     - 133
     - 6
   * - router violations
     - 13
     - 0

Hold buffers fell slightly although shift is now padded too. A trial of the
shift repair alone on the run 03 tree needed 663 buffers, so the functional
repair needed fewer than before, which fits the fast-corner balance. Global
routing still left 6 tracks of overflow at
the pin edges of stacked macros (run 05). DRC, LVS, power and IR drop were
not run on this layout.
