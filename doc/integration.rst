Pegmatite-RoE integration notes
===============================

The chip carries four copies of ``roe_analyzer``, one for each 100GbE port.
The block is hardened once and placed as a macro: a rectangle with its signal
pins on all four edges of the die, every routing layer obstructed above it,
and its supply on M9 straps. You time each copy by its Liberty views, or flat
from its netlist and parasitics, and ``make views`` writes both, with the
constraints of each mode and corner.

The views are those of release 2.3, the release 2.1 function with eight
faults of the window, playout, the egress seek and the ingress counts
repaired: the release 2.2 layout with the last repair as a functional ECO.
Release 2.3 is not signed off: its own clock check misses the 80 ps skew
over every sink by 1.1 ps and the planned lead of three SRAM clock pins
(*Pegmatite-RoE releases*, section *Open items*). Its ports, pin order,
outline and power grid are those of release 1.2, so a floorplan made for an
earlier release takes 2.3 unchanged. Its clock trees, scan order and
registers are those of release 2.2, and 48 cells in the reorder manager are
new, so a top timed with the 2.2 views is timed again with the 2.3 views,
and its scan patterns follow the 2.2 chain order. The first layout of
release 2.3 (run 30), laid out anew, is superseded, with its views and
chain order. Each copy draws 50.3 mW at the workload against 121.1 mW in
release 1.2, which lowers the supply current and the drop that the chip's
grid sees.

.. include:: integration_figures.rst
   :start-after: .. part: source
   :end-before: .. end of part

Outline and placement
---------------------

.. include:: integration_figures.rst
   :start-after: .. part: outline
   :end-before: .. end of part

The pins sit on the die edge itself, grouped by interface as the data flows:
the MAC stream enters on the west edge, the CPRI word bus leaves on the east
edge, the AHB-Lite slave and the time of day use the north edge, and the
clocks, resets and scan ports stand on the south edge. The clock pins stand
together at the middle of the south edge, with the resets and test controls
beside them. Positions are in um from the die's south-west corner, along the
edge.

.. include:: integration_figures.rst
   :start-after: .. part: pins
   :end-before: .. end of part

The abstract obstructs every layer over the whole block, so nothing of the
chip can be placed or routed over a copy. The pins are reached from outside
the edge.

.. include:: integration_figures.rst
   :start-after: .. part: blockages
   :end-before: .. end of part

Inside its die the block keeps its own standard-cell rows back from the edge
(the core in the outline table), so it needs no halo for its own cells. Keep
a hard placement blockage of 1 um outside every edge of the block, because
every edge carries pins and cells placed right against them leave the router
short of tracks at the pins. The block needed the same keep-out along the pin
edges of its own SRAMs. Any standard-cell rows that you leave between a copy
and another macro or the core edge must be at least 14 um wide, since ASAP7
rows narrower than that get no tap cells.

Copies cannot abut, because an abutted edge leaves its pins no access. The
channel between two copies carries the wires of both facing edges along it.
The table gives the least channel for that, counted on the two layers above
the cells that run along the channel. Your own wiring through the channel
comes on top.

.. include:: integration_figures.rst
   :start-after: .. part: channels
   :end-before: .. end of part

The abstract has no SYMMETRY statement, so place the copies in R0. A mirrored
copy would put the MAC bus on the east edge and the CPRI bus on the west edge.

Clocks
------

Each functional clock enters on the south edge and passes a ``clock_mux``
beside the pins, which selects ``scan_clk`` instead while ``scan_mode`` is
high. Each tree is built from its mux output. The table gives each tree's
mean rising arrival at its registers and its latest arrival, the insertion
delay, counted from the clock pin with the sign-off derates. SRAM clock pins
sit on early taps by design, and clock gates are no sinks, so both are left
out. In ``shift`` the four trees hang off ``scan_clk`` together.

.. include:: integration_figures.rst
   :start-after: .. part: clocks
   :end-before: .. end of part

The port budgets count from the mean arrival at the registers of the port's
clock, at each corner. The SDC of each corner writes in the early and late
arrival of the register nearest that mean: the early one for input hold and
output setup, the late one for the other two.

.. include:: integration_figures.rst
   :start-after: .. part: references
   :end-before: .. end of part

Sign-off drives every input, the clock pins included, with a
``BUFx4_ASAP7_75t_L`` and loads every output with 10 fF. The table gives the
slew that this driver makes at each clock pin, and how far the mean arrival
moves with an ideal driver instead. A stronger clock driver moves the
registers earlier by about that much, and the port budgets move with them,
since they count from the registers. A slow edge at the pin adds to the insertion
delay, so drive each clock pin from a buffer next to it, at least as strong
as a ``BUFx4_ASAP7_75t_L``.

.. include:: integration_figures.rst
   :start-after: .. part: drivers
   :end-before: .. end of part

The timing views carry a minimum and maximum clock tree path at each clock
pin. A tree builder that reads them can balance your flops to the block's
registers instead of to its clock pins, which is what the port budgets
assume.

``fab_clk`` and ``core_clk`` come from one PLL with their rising edges
aligned, and the block times its core-to-fabric paths as single-cycle paths
between its own two trees, which it balances against each other. Deliver
both clocks to the pins of each copy with their rising edges aligned. The
first table gives the worst slack between the two clocks inside the block,
and the second the skew between the two pins that it leaves you.

.. include:: integration_figures.rst
   :start-after: .. part: fabric
   :end-before: .. end of part

.. include:: integration_figures.rst
   :start-after: .. part: skew
   :end-before: .. end of part

Port budgets
------------

Every input is registered before any logic, except the AHB-Lite
address-phase inputs, which are decoded into the registers that answer the
transfer. Every output comes from a register. The budgets below are the
block's timing targets, which the mode constraints hold and sign-off checks.
An input delay of 1,250 ps means that the data reaches the pin at most
1,250 ps after the clock edge reaches the block's registers (their mean
arrival), and a minimum of 0 ps that it changes no earlier than that edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``,
       ``mac_tuser``
     - west
     - ``mac_clk``
     - 1,250 / 0
     -
   * - ``cpri_data``, ``cpri_valid``, ``cpri_bf_strobe``, ``cpri_hf_strobe``
     - east
     - ``cpri_clk``
     -
     - 2,030 / 0
   * - ``tod_value``, ``tod_sync``
     - north
     - ``cpri_clk``
     - 1,830 / 0
     -
   * - ``ahb_*``
     - north
     - ``fab_clk``
     - 2,000 / 0
     - 2,000 / 0
   * - ``scan_in``, ``scan_mode``, ``scan_en``, ``scan_clk`` in ``func``
     - south
     - ``core_clk``
     - 300 / 0
     - 300 / 0 (``scan_out``)
   * - ``core_rst_n``, ``fab_rst_n``, ``mac_rst_n``, ``cpri_rst_n``
     - south
     - their own domain's clock
     - 30% of that clock's period / 0, no hold check
     -
   * - every port in ``shift``
     - all
     - ``scan_clk``
     - 3,000 / 0
     - 3,000 / 0

The slack that the block leaves beyond these budgets is in the next table,
setup at SS and hold at FF. ``scan_out`` is held at 0 in ``func``, so it has
no timed path there.

.. include:: integration_figures.rst
   :start-after: .. part: margins
   :end-before: .. end of part

Hold at the input ports depends on your driver, because a sharper edge
reaches the first register sooner. The table compares the sign-off driver
with an ideal one at FF.

.. include:: integration_figures.rst
   :start-after: .. part: hold
   :end-before: .. end of part

When you time the copies flat, from each copy's netlist and parasitics, the
block's SDC no longer applies, and your clock tree and drivers decide hold at
its inputs. Your launch path (clock insertion to your flop, its
clock-to-output and the wire) must then reach each input pin no earlier than
your clock insertion to the copy's clock pin plus the block's mean register
arrival at FF, which is the 0 ps hold budget. The block's own margin from the
hold table comes on top, and it is smallest with a driver much stronger than
the sign-off one. If your tree is balanced to the block's clock pins rather
than to its registers, your flops run early by the whole mean arrival, and
that much delay must be added on your side.

Resets
------

Each reset is active low and asynchronous on assertion. Inside the block it
clears a ``reset_sync`` at once, and the domain's logic, which resets
synchronously because the kit's scan flops have no asynchronous reset, sees
the reset two clock edges later. Release is synchronized: the domain leaves
reset four edges of its own clock after the pin rises (two synchronizer
stages and two flops), as *Pegmatite-RoE interface* states under "Requests
that meet". Each two-clock FIFO takes both of its domains' resets, so a reset
of either side clears it as a unit.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - a reset of this domain alone
     - the ports while it is in reset
   * - ``mac_rst_n``
     - ``mac_clk``
     - clears the west capture and the ingress FIFO on both sides; the parser
       drops the packet it was reading
     - the MAC stream is not taken, and a frame that starts then is dropped
       whole (there is no backpressure)
   * - ``core_rst_n``
     - ``core_clk``
     - clears the core logic, the control-word valid bits and both FIFOs,
       and unlocks every flow
     - AHB-Lite transfers to core registers get the two-cycle ERROR; the east
       bus sends zero periods
   * - ``cpri_rst_n``
     - ``cpri_clk``
     - clears the timebase, the egress port and the egress FIFO; the core
       ignores period events and unlocks every flow
     - ``cpri_valid`` and both strobes are low, ``cpri_data`` is not reset
       and has no meaning; ``tod_sync`` is not taken
   * - ``fab_rst_n``
     - ``fab_clk``
     - clears the AHB-Lite slave and the configuration registers to their
       defaults
     - the slave answers OKAY with ``ahb_hreadyout`` high and stores nothing

Drive the resets by these rules:

* Hold each reset low for at least 64 ns, the minimum of *Pegmatite-RoE
  analyzer specification*, section "Clocks, resets and modes".
* Keep each domain's clock running while its reset is low. The logic resets
  on clock edges, so a reset asserted with its clock stopped clears only the
  synchronizers, and the outputs keep their values until the clock runs.
* Assert and release the four resets in any order, alone or together. Each
  one alone leaves the other domains running, as the table states, and the
  testbench runs them alone, together and in mid-traffic (*Pegmatite-RoE
  verification plan*, section "Runs").
* Keep the reset nets free of glitches. Even a short pulse low asserts the
  reset at once.
* Expect no port to take a transfer until four edges of its own clock after
  its reset rises. A transfer in the next cycle is taken as in any other.

The resets need no timing from you beyond that. Inside the block each one is
bounded to one period of its own clock from the pin to the synchronizers,
with 30% of the period left outside, and has no hold check. While
``scan_mode`` is high the synchronizers are bypassed and the resets have no
effect.

Scan
----

The block has 16 scan chains, stitched by placement and ordered by clock
leaf after the clock tree, each within one clock tree. The core tree has 12,
the mac tree 2, and the cpri and fab trees one each. The kit's scan flop
(SDFH) has only an inverted output, so every flop inverts the bit that it
passes on. A chain with an odd number of flops (parity 1) gives back at
``scan_out`` the complement of what entered ``scan_in`` as many cycles
earlier, and along any chain the bits that the flops hold alternate in
polarity. The flops of the reset synchronizers have an asynchronous clear,
have no scan twin and are on no chain. The chain positions on the south edge
are in um from the die's west edge.

.. include:: integration_figures.rst
   :start-after: .. part: scan
   :end-before: .. end of part

Shift runs on ``scan_clk`` at 100 MHz, which enters all four trees through
their clock muxes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - ``scan_out``
   * - ``func``
     - 0
     - 0
     - the four functional clocks
     - held at 0 by an AND with ``scan_mode``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` into all four trees; every clock gate is open
     - the last flop of each chain

Only ``func`` and ``shift`` are timed. A capture cycle, with ``scan_mode``
high and ``scan_en`` low, has no constraints and no timing view, so run it at
a rate that you have checked yourself. The shift simulation column gives the
result of the scan shift simulation of ``make own-checks``. A chain whose
tree, length or parity there differs from the netlist reads "simulated on
another layout".

Power
-----

The block has one supply, VDD and VSS, on vertical M9 straps that are its
supply pins. Connect each strap along its length from your grid above it.
Sign-off feeds each net over the whole length of its straps, so a strap fed
only at its ends adds its own drop to your share.

.. include:: integration_figures.rst
   :start-after: .. part: supply
   :end-before: .. end of part

The static IR drop must stay within 2% a rail, counted from your supply to
the cells of each copy. The block's own drop, from its M9 pins to its cells,
takes part of that, and the drop of your grid up to the pins adds to it, so
your grid must stay within the remainder at each copy. The figures are at
the power of the workload below, with the specification's power for each
SRAM macro added. That power holds the SRAM estimate, so the drop is an
estimate too.

.. include:: integration_figures.rst
   :start-after: .. part: ir
   :end-before: .. end of part

The power comes from sign-off's run of the testbench's sustained workload on
the final netlist, with extracted parasitics at the typical corner. The SRAM
figure rests on the kit's typical-only SRAM views and is an estimate.

.. include:: integration_figures.rst
   :start-after: .. part: power
   :end-before: .. end of part

Hand-off views
--------------

``make views`` writes the views under ``build/views`` from the routed layout
and sign-off's parasitics of it, each mode and corner in a session of its
own. Modes are ``func`` and ``shift``, corners ``slow`` (SS), ``typical``
(TT) and ``fast`` (FF).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``roe_analyzer.gds``
     - the routed layout with the kit's cells merged in; the kit gives its
       SRAM and register-file macros no layout, so their cells are empty, and
       your DRC and LVS see them as empty boxes
   * - ``roe_analyzer.lef``
     - the abstract: size, signal pins, the M9 supply pins and the
       obstructions above
   * - ``roe_analyzer_MODE_CORNER.lib``
     - six timing views, one for each mode and corner, with port checks and
       arcs, clock tree paths, pin loads and limits
   * - ``roe_analyzer.v``
     - the scan-inserted netlist of the routed layout, with its clock trees
       and repair buffers; fill, tap and decap cells are in the GDS only
   * - ``roe_analyzer_CORNER.spef``
     - sign-off's extracted parasitics; ASAP7 has one set of RC rules, so
       the three files are the same
   * - ``roe_analyzer_MODE_CORNER.sdc``
     - six constraint files, the mode constraints with the clock arrivals of
       that corner written in, and the reason above every exception as in
       the mode constraints

Each SDC stands alone and reads no other file, so that one SDC, one Liberty
view and one SPEF of the same mode and corner make one scenario. The SDCs are
one file for each mode and corner, because a scenario of a timer takes
exactly one constraint file, and a file that holds its own corner's arrivals
cannot be read with another corner's numbers by mistake.

Note these limits when you use them:

* The timing views are written without the sign-off drivers, so that no arc
  counts the clock pin's driver. They leave out the exceptions that end on a
  clock (the bounds between the block's clocks). The only port paths that
  cross clocks are the ``scan_in`` paths in ``func``, which are tighter in
  the views than in the block.
* A written SDC names the arrival as a number, not a reference register, so
  output checks lose the common-path credit that a reference register gets.
  Output slack then reads lower than with the mode constraints, by the
  amounts below. Inputs are timed exactly as with the mode constraints.
* Paths into and out of the SRAMs rest on the kit's typical-only SRAM views,
  derated 10% in the constraints, so any timing through them is an estimate,
  in sign-off and in flat timing from the netlist and SPEF alike. No port arc
  passes an SRAM, because every port is registered, so the port checks of the
  timing views and of the SDCs do not depend on them.
* The views sessions time the block in the router's own timer. It may name
  another register near the mean than sign-off's timer does, so the early and
  late arrivals written into an SDC can differ slightly from those behind
  sign-off's port checks. The mean arrivals themselves are checked against
  sign-off's.
* The figures rest on one layout. A new layout needs the views and the
  figures of this page written again.

.. include:: integration_figures.rst
   :start-after: .. part: credit
   :end-before: .. end of part

Each check of ``make views`` must pass: the Liberty views are read back one
by one and must name the abstract's pins; no SDC may read or source a file;
and every SDC is timed in a session of its own against the constraints that
it came from, on nothing but the hand-off netlist, parasitics and the kit.
``make views-bad-input`` shows that each check refuses a damaged input. To
write the views and this page's figures for a new layout, run::

   make signoff-run
   make views
   make views-bad-input
   make integration-doc INTEGRATION_RUN=NN

where ``NN`` is the number of the run that made the layout and its sign-off.
``make integration-doc`` fails if the sign-off results are of another layout
or disagree with the views on the mean clock arrivals.
