Run 23: clock trees built for the gates
=======================================

This run judged changes to the clock trees of release 2.0 against the
causes of run 21, on the release 2.0 placement with the scan order of run 22.
The first trials were judged at the tree stage by the own clock check on the
placement estimate. Once the tap drivers below were in, that estimate read
the macro leads 20 to 60 ps short of the routed ones and no longer ranked
them, so the later trials were routed to GDS (about four minutes each) and
judged by the own clock check on the router's extraction. Every trial ran
with 8 threads, since the repair after the tree gives another result with 4.

Insertion is the latest register of the core tree in ``shift`` at SS, where
the trees reach furthest, and leads are those of the 34 macro clock pins at
FF in ``func``.

Tree stage, placement estimate
------------------------------

The estimate read the release 2.0 tree 19 ps later than the router's
extraction (368.6 against 349.7 ps).

.. list-table::
   :header-rows: 1

   * - trial
     - core insertion (ps)
     - pins under 22 ps
     - result
   * - release 2.0 flow
     - 368.6
     - 10
     - reference
   * - register gates as ``ICGx8DC`` driving their 32 registers, in the
       place of a leaf buffer
     - 373.4
     - 5
     - the builder still hung each gate under a leaf buffer, and tap
       moves loaded the trunk
   * - the same, trees built on the root nets only (``-clk_nets``)
     - 392.2
     - 4
     - gated branches not balanced, 43 ps of wire behind one gate
   * - a branch of repeaters from each clock mux for the short macro pins
     - not judged
     - 13 worse
     - the branches reached the macros no earlier than the tree nets
       beside them
   * - a tap buffer beside each egress read pin, no tap moves after the
       taps, drivers of short pins one buffer later
     - 368.6
     - 0
     - the later drivers became the latest registers once routed
   * - the same with every tap net driver as ``BUFx24``
     - 359.7
     - 4
     - routed 358.6: a ``BUFx24`` in place of a ``BUFx12f`` that was not
       overloaded made its branch 9.5 ps later by its input
   * - ``scan_clk`` port buffer ``BUFx12f``
     - 361.3
     - 4
     - 1.5 ps later
   * - tree builder ``-max_skew 75``, clock wires estimated on M6
     - same tree
     - same
     - the builder's tree does not change with either

Routed trials
-------------

.. list-table::
   :header-rows: 1

   * - trial
     - core insertion, shift / func (ps)
     - pins under 22 ps
     - result
   * - later drivers at the tree stage, no driver upsized
     - 356.7 / 341.0
     - 3
     - the latest register is a later driver
   * - the tree net's driver upsized where its taps' slew is over 60 ps
     - 358.4 / 342.9
     - 2
     - upsized branches later
   * - the taps of each tree net on a driver of their own beside the
       net's tree buffer
     - 333.7 / 318.2
     - 10
     - the register tree no longer carries the taps
   * - the same, mux-side root buffer ``BUFx16f``
     - 347.1 / 331.6
     - 1
     - the builder built another tree
   * - the same, lead aims of 50 and 65 ps at the tree stage
     - 344.4 / 328.8
     - 3
     - taps on earlier nets, ten tap drivers
   * - the same, drivers later where 10 ps below the latest register
     - not routed
     - not judged
     - 689 registers later, global route overflowed
   * - the taps' driver beside its tree buffer, short pins mended after
       routing: drivers one buffer later under a 335 ps cap, stronger gates
     - 341.4 / 325.9
     - 0
     - hold cells 5.77% of the cell area, 4,506 of them at macro inputs
   * - **the taps' driver amid its taps**
     - **338.0 / 322.5**
     - **0**
     - hold cells 3.35%, nothing left for the routed mend

The taps of each tree net now hang on a driver of their own, a ``BUFx12f``
on the input of the net's tree buffer, placed amid the taps. The register
tree no longer carries the tap buffers and their stubs, which took 11.7 ps
off the core tree in ``shift`` against release 2.0. With that driver beside the tree buffer instead,
the long wires to the taps were estimated as slow at the tree stage, so the
repair after the tree padded the macro inputs for hold (7,142 hold cells at
the tree stage against 4,164), and once routed ten pins were short of their lead by
0.7 to 6.7 ps, because the registers below the freed nets come earlier.

The routed ECO now measures every macro lead on the extracted wires, clocks
the registers that drive a pin short of 24 ps one ``BUFx4`` later where the
slow corner leaves them under 335 ps, and swaps the pin's gate for an
``ICGx8DC``. On the kept tree it found no pin short and changed nothing.

Insertion target
----------------

The 300 ps target of the clocking plan is missed: 338.0 ps in ``shift`` and
322.5 ps in ``func`` at SS on the kept tree, with 12 ps to the 350 ps limit. The core tree has
nine stages from the mux to the latest register, and the mux, the root
buffer and in ``shift`` the ``scan_clk`` port buffer take 67 ps before the
trunk starts. Three kinds of change were tried against the tree builder's
depth, gates driving their leaves, trees on the root nets alone and another
root buffer, and none gave a shallower tree.

Not checked
-----------

Hold, setup and the sign-off were not run on the trials. The estimate's
trials used the own clock check of the tree stage's database.
