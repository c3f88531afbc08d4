Run 31: release 2.3 as a functional ECO on the release 2.2 layout
=================================================================

Release 2.3 (run 30) carried the window repair of finding F8 on a layout
made anew from synthesis with the flow of release 2.2. That layout placed
the clock tree and the registers differently, and the routed hold and lead
ECO then clocked fewer close registers of the SRAM pins later: over every
sink the skew read 82.7 ps against 81.1 ps in release 2.2, ten SRAM clock
pins led by less than the plan's 22 ps against three, and hold buffers took
5.24% of the standard-cell area against 4.92%. The repair changes the data
inputs of two registers of the reorder manager, so this run carries it on
the routed release 2.2 database as a functional ECO, which keeps that
database's tree, registers and hold cells.

Trials
------

Each trial ran the ECO stage on the release 2.2 database (the DEF of run
29, sha256 ``664127679578``, rebuilt by the make of commit ``7aeb457``) at 8
threads. Setup figures are the stage's own, on the router's extraction, at
SS in ``func``; the start's worst is 144.6 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added, removed
     - setup through the new cells
     - result
   * - patch copied from the synthesis of ``rtl/``, the finder's matches
       over one seed's 4,096 patterns, no repair
     - 108, 94
     - +67.5 ps
     - the copied gates are unsized synthesized ones
   * - the same, repair of the new cells alone to the flow's 100 ps margin
     - 108, 94
     - +120.3 ps
     - sign-off FAIL: ``equiv`` and ``rtl`` found the next states of
       ``s2_stay`` and ``s2_time_late`` different, and ``gatesim`` failed
       the timing run on F8's second case
   * - every match checked over seven further seeds
     - 213, 186
     - +29.8 ps
     - the finder refused 14 matches; most of the head time table's read
       copied, and the repair left it as it was
   * - patch from a patch source that writes the repair as a choice after
       the release 2.2 flags, repair to the 100 ps margin
     - 48, 2
     - +124.4 ps
     - the new comparison of the ACCEPT's time is the block's worst path
   * - the same, repair to 150 ps with every new cell sized together
     - 48, 2
     - +142.8 ps
     - an aim of no standing; the start's worst slack serves instead
   * - **the same, repair to the start's worst setup slack**
     - **48, 2**
     - **+138.1 ps**
     - kept

The first patch passed the finder's own simulation at every register,
macro and output, and failed the sign-off's proof. Simulated with seeds 2
to 8, the two changed inputs differed from the synthesized netlist in 1 to
3 of 4,096 patterns, and about ten nets of the layout that the finder had
taken for nets of the new cones differed from them as rarely: among many
candidates the search had found near matches. Every match must now agree
over seven further seeds, and the patched netlist is compared over all
eight. The patch then copied most of the head time table's read, since
the layout has no net for the new cone's parts, and its comparison chain
left 29.8 ps. The patch source (``eco/2.3/head_time_source.patch``) writes
the repaired choice in a copy of ``rtl/`` as the release 2.2 flags with the
forwarded time chosen after them, and keeps those nets. The finder then
stops at the layout's own flags, and copies only the choice, the two
comparisons of the ACCEPT's time and the forwarding condition.

Before routing, the stage repairs setup through the new cells on placement
estimates, with every cell of the start and every net that reaches one
held. With ``-few_cells`` and the flow's 100 ps margin it reached 124.4 ps
after routing; with every new cell sized together and the first patch it
reached 117.7 ps. The kept stage aims at the start's worst setup slack, so
that the patch does not make the block's worst path, and sizes every new
cell together: 138.1 ps after routing, the ACCEPT's time compared with the
late bound through a ripple of OA332 gates.

Patch
-----

``make eco-patch`` compared the release 2.2 layout's netlist (78,778
cells) with the synthesis of the patch source (64,062 cells) over 41,560
register, macro and port inputs::

   eco_patch: 202 copies of clock gates read as their gates, 404 of their inputs equal the gates'
   eco_patch: 41560 sinks compared, 2 differ, 0 only in the changed netlist, 0 only in the layout
   eco_patch: 0 nets of the changed netlist had a layout net of equal signature that further seeds refused
   eco_patch: the patched layout netlist equals the changed netlist at all 41560 sinks in simulation, over 32768 patterns of 8 seeds
   eco_patch: cells added        48
   eco_patch: cells removed      2
   eco_patch: nets routed again  at most 235, with 100 for neighbours

The two changed inputs are those of ``u_reorder_manager.s2_stay`` and
``u_reorder_manager.s2_time_late``. The cells removed are the AO21
``remap9844`` and the OAI22 ``_109850_`` that drove them. ``make
eco-patch-bad-input`` saw each bad input refused for its own reason::

   eco_patch: FAIL no sink differs, so there is nothing to patch
   eco_patch: FAIL the patched layout netlist differs from the changed netlist at 1 sinks
   eco_patch: FAIL clock gate copy u_control_word_store.g_link[0].u_entry_tag_gate.u_icg_copy1 differs from u_control_word_store.g_link[0].u_entry_tag_gate.u_icg at ENA

The equivalence checker's proof of an ECO layout's netlist against
``rtl/`` in functional mode, run on the first and on the kept layout, ended
INCONCLUSIVE both times, after 18 minutes on the kept one: the 202 clock
gate copies found no partner in the reference, and no relation between the
registers was found. The target was removed; the sign-off's ``equiv`` and
``rtl`` checks prove the layout.

Release run
-----------

A clean clone of commit ``3eaec1c``, beside the locked limits, with an
empty build folder, ran ``make signoff`` at 8 threads. It rebuilt the
release 2.2 layout with the make of commit ``7aeb457`` to the DEF of run 29
(sha256 ``664127679578``), synthesized the patch source and ``rtl/``,
found the patch, ran the ECO stage, signed off the ECO layout and ran the
own checks, in 43 minutes. The ECO layout's DEF has sha256
``7dff890f34fb``, the same as the trial's in the working tree. The
sign-off::

   SIGNOFF PASS roe_analyzer: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed all seven items (ports, pins, pin order, outline,
placement with the two listed removals, clock tree, and no listed name left
unmatched), and the goals of the ECO: 48 cells added, 2 removed, none
resized, 155 nets routed again against the estimate of 235. ``equiv``
proved all 18,541 registers' next states, 293 outputs and 3,374 macro
inputs equal to the synthesis of ``rtl/``, and ``rtl`` found no difference
from the RTL. The sign-off record of run 30 in ``runs/signoff.csv`` held
every figure within its bounds (setup 150.2 against 131.4 ps, within 20).

The own checks::

   slvt: PASS, 5.6% of 78802 standard cells are SLVT (limit 32%)
   chains: PASS, 16 of 16 chains in the order of build/release_2_2/build/flow/scan_chains.txt
   hold-buffers: PASS, 624.2 um2 of 1269.6 um2 (4.92% of standard-cell area)
   clocks: FAIL, 4 of 4 mode and corner runs, worst register skew 45.1 ps
        (scan_clk, shift, slow), over every sink 81.1 ps (scan_clk, shift,
        slow), longest insertion 344.3 ps (core_clk tree, shift, slow),
        smallest macro lead 16.9 ps of 34
        (u_egress_fifo.g_bank[2].u_bank.u_macro/wclk, func, fast), latest
        gated group 11.2 ps after the free registers
        (u_playout.g_entry[0].u_entry_gate.u_icg_copy2, func, slow)
   reset-sim: PASS, the 6 control outputs are 0 or 1 after reset
   power_breakdown: PASS, 50.33 mW at most 56.90, registers and clock
        network 14.11 mW at most 20.80
   scan_shift: all 16 chains PASS
   own-checks: FAIL

The clock figures are those of release 2.2 (run 29): the ECO touches no
clock net, register or hold cell. The three short pins are the egress FIFO
write pins of banks 0, 2 and 3, at 19.4, 16.9 and 19.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run 29)
     - first layout of 2.3 (run 30)
     - release 2.3 (this run)
   * - synthesized cells, placed cells
     - 63,380, 78,756
     - 63,145, 78,567
     - 63,145 (of ``rtl/``), 78,802
   * - setup ``func`` SS / TT / FF
     - +150.2 / +322.5 / +387.3 ps
     - +131.4 / +337.0 / +400.5 ps
     - +150.2 / +324.6 / +385.7 ps
   * - setup ``shift`` SS
     - +5,943 ps
     - +5,921 ps
     - +5,940 ps
   * - hold SS / TT / FF, both modes
     - +31.8 / +19.3 / +10.7 ps
     - +34.5 / +19.4 / +10.9 ps
     - +31.8 / +19.3 / +10.7 ps
   * - power, registers and clock network
     - 50.33 mW, 14.11 mW
     - 50.69 mW, 14.32 mW
     - 50.33 mW, 14.11 mW
   * - hold buffers
     - 624.2 um2, 4.92%
     - 669.0 um2, 5.24%
     - 624.2 um2, 4.92%
   * - core insertion, ``shift`` SS
     - 344.3 ps
     - 338.7 ps
     - 344.3 ps
   * - skew over every sink at SS, worst domain
     - 81.1 ps
     - 82.7 ps
     - 81.1 ps
   * - SRAM clock pins leading by less than 22 ps at FF
     - 3, least 16.9 ps
     - 10, least 12.2 ps
     - 3, least 16.9 ps
   * - static IR drop, VDD and VSS
     - 0.81%, 1.13%
     - 0.98%, 0.88%
     - 0.81%, 1.13%

The mutants check of the sign-off, read from its report, has the draw and
verdicts of run 30::

   93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

In the same clone, ``make hold-doc``, ``make integration-doc``, ``make
layout-picture``, ``make views`` and ``make views-bad-input`` ran on this
layout, and the pages they write were committed.

The release run of the sign-off, ``signoff run signoff/roe_analyzer.toml
--release``, ran on the same layout after the clone was brought to commit
``006a1ec``, which changes only ``signoff/pending``: its two rows give the
own clock check's misses of this layout. The sign-off reads rows with keys
of its own form only, and these name no sign-off check. It took 32
minutes::

   SIGNOFF PASS roe_analyzer: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first start of the release run, before the clone had the new rows, was
stopped within seconds. A clean clone of commit ``3eaec1c`` ran ``make ci``
with an empty home folder beside ``make signoff``: 14 of 14 steps passed in
14.5 minutes.

Not run for this release: ``make release-1.2``, ``make release-2.0`` and
``make eqcheck-1.2``, which hold for release 2.1 at commit ``e6e2bad``.
The RTL and the bench are those of run 30 (commit ``d6aaee0`` on), so
``make model``, ``make formal``, ``make bench`` and ``make latency-table``
were not run again; run 30 gives their results.

The sign-off record in ``runs/signoff.csv`` held the figures of run 30's
layout. A third sign-off of this layout in the same clone, ``signoff run
signoff/roe_analyzer.toml --record``, renewed it from this layout (setup
0.150184 ns, power 50.33 mW, cell area 12,695.9 um2) in 32 minutes::

   SIGNOFF PASS roe_analyzer: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A clean clone of commit ``d3614c5``, which holds every change of this run
but the renewed record, ran ``make ci`` with an empty home folder: 14 of 14
steps passed in 13.5 minutes. On ``8a0bdf5``, with the record, a first
``make ci`` failed four steps when the machine's disk filled with build
folders of earlier runs. Those folders were removed, and ``make ci`` in a
new clean clone of ``8a0bdf5`` passed 14 of 14 steps in 11.4 minutes.
