Driftwood-SIC integration notes
===============================

Driftwood-SIC (``driftwood_sic``) is the subband self-interference canceller
of one receive path. It is a flat ASAP7 hard macro that runs on ``clk`` at
1,474.56 MHz. The transmit reference enters on the north edge. The receive
stream enters and the cleaned stream leaves on the south edge. Clocks,
resets, the register port and scan are on the west edge. The front-end chip
places eight instances, one per receive path, and closes the chip around
them from the hand-off views alone. These notes are for the engineer who
places and connects them.

Release 2.2, a new layout of the 2.1 function that draws less power while
it streams, is the release. Release 2.1 is the 2.0 layout with one
metal-only change, and release 2.0, with four lanes and 14 SRAM macros on
347.652 by 87.21 um, is the layout that 2.1 keeps and whose outline and
pins 2.2 keeps. Releases 1.0 and 1.1, with three lanes and 12 SRAM macros on
327.024 by 81.81 um, are described first, because 2.0 keeps their
interface, constraints, port budgets, resets and scan mode. Section Release
2.0 gives every view, figure and position in which 2.0 differs, and it
rules where it speaks. Section Release 2.1 gives what a chip that took 2.0
must take again, and section Release 2.2 what a chip that took 2.1 must take
again.

Every figure below names the run that made it. Except where route-01 is
named, they all come from the released layouts:

.. list-table::
   :header-rows: 1

   * - Label
     - Run
   * - release-1.0
     - ``make signoff`` from a clean checkout of commit 93cd59a, which built
       the layout and ended its whole sign-off run in ``SIGNOFF PASS``, and
       the sign-off's release run on the same layout, which also ended in
       ``SIGNOFF PASS``
   * - release-1.0 own checks
     - ``make own-checks`` and the scan shift simulation on that layout
   * - release-1.0 views
     - ``make views`` on that layout
   * - release-1.0 layout
     - read from that layout's abstract, ``final.def`` or GDS
   * - release-1.1
     - ``make signoff`` from a clean checkout of commit eb7005e, which built
       the 1.0 layout and the ECO and ended both whole sign-off runs in
       ``SIGNOFF PASS``, and the sign-off's release run of the ECO's
       configuration on the same layout (``runs/release-1.1.rst``)
   * - eco-02 views
     - ``make eco-views-compare`` on the ECO's layout, and ``make views``
       run twice on the 1.0 layout (``runs/eco-02.rst``)
   * - DRC seeds
     - ``signoff run --only drc`` with eleven seeds beyond the sign-off run's
       own on the 1.0 and on the 1.1 layout, which together judged every
       window of both (release-1.1 record, section DRC beyond the run's
       windows)
   * - release-2.0
     - ``make signoff RECORD=1`` from a clean checkout of commit
       87d84a7, which built 1.0, 1.1 and 2.0 and ended the three whole
       sign-off runs in ``SIGNOFF PASS``, and the sign-off's release run of
       ``signoff/driftwood_sic4.toml`` on the same 2.0 layout, which also
       ended in ``SIGNOFF PASS`` (``runs/release-2.0.rst``)
   * - release-2.0 own checks
     - the 2.0 own checks, scan shift and ``make ir-share`` of that run
   * - release-2.0 views
     - ``make sic4-views`` and ``make sic4-views-compare`` on that layout
   * - DRC seeds 2.0
     - ``signoff run signoff/driftwood_sic4.toml --only drc`` with further
       seeds on the 2.0 GDS, which judged all of its 315 windows between
       them (release-2.0 record, section DRC over the whole die)

   * - release-2.1
     - ``make signoff RECORD=1`` from a clean checkout of commit
       254b3a2, which rebuilt 2.0 and built the 2.1 ECO and ended both
       whole sign-off runs in ``SIGNOFF PASS``, and the sign-off's release
       run of ``signoff/driftwood_sic4_eco.toml`` on the same 2.1 layout,
       which also ended in ``SIGNOFF PASS`` (``runs/release-2.1.rst``)
   * - release-2.1 views
     - ``make eco21-views-compare`` on that layout
   * - DRC seeds 2.1
     - ``signoff run signoff/driftwood_sic4_eco.toml --only drc`` with seeds
       1 and 2 on the 2.1 GDS, which judged the four windows whose shapes
       differ from 2.0 (release-2.1 record, section DRC)
   * - power-01
     - ``signoff run signoff/driftwood_sic4_eco_stream.toml --only
       power,ir`` on the 2.1 layout, its power and drop in the workload
       run's streaming window (``runs/power-01.rst``)
   * - release-2.2
     - ``make signoff RECORD=1`` from a clean checkout of commit 067b8d1,
       which built 2.2 and ended its whole sign-off run in ``SIGNOFF PASS``,
       the sign-off's release run of ``signoff/driftwood_sic4_22.toml`` on
       the same layout, and ``make r22-power-whole`` (``runs/release-2.2.rst``)
   * - release-2.2 own checks
     - the 2.2 own checks, scan shift, ``make ir-share`` and ``make
       r22-insertion`` of that run
   * - release-2.2 views
     - ``make r22-views-compare`` on that layout
   * - DRC seeds 2.2
     - ``signoff run signoff/driftwood_sic4_22.toml --only drc`` with
       further seeds on the 2.2 GDS (release-2.2 record, section DRC)

Each figure is given once, in the table where it stands, so a later run
edits one place.

Release 1.1
-----------

Release 1.1 is the release 1.0 layout with one functional ECO: the gates of
the three filterbanks stay open until the last word of a clear sweep has
reached their ring macros (specification, section Release 1.1 ECO). Four
cells were added and three removed, no cell moved, and 18 nets were
rerouted on M1 to M7. The outline, the pins, the clock tree and the supply
grid are those of 1.0. The figures in these notes come from 1.0 and hold
for 1.1 unless this section says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - View
     - Take again
     - 1.1 against 1.0 (eco-02 views)
   * - ``driftwood_sic.gds``
     - yes
     - the ECO's cells and rerouted wires; DRC on every window finds the
       markers of 1.0 and no other (DRC seeds)
   * - ``driftwood_sic.v``, ``driftwood_sic_pg.v``
     - yes
     - 4 instances added and 3 removed
   * - ``driftwood_sic.spef``
     - yes
     - the rerouted nets, and 1,349 other nets whose capacitance changed
       beside them (53 by more than 0.1 fF, at most 1.78 fF)
   * - ``driftwood_sic_ss.lib``, ``driftwood_sic_ff.lib``
     - yes
     - the same 1,091 tables; ``reg_rdata[15]`` from ``clk_reg`` is up to
       6.33 ps slower at SS and 2.72 ps at FF, ``reg_rdata[1]`` up to
       2.29 ps faster at SS and 0.92 ps at FF, every other arc within
       0.1 ps; the budget of these ports is 4.5 ns
   * - ``driftwood_sic.lef``
     - yes, placement unchanged
     - header, size and all 201 pins equal; obstructions on M2 to M7 moved
       where nets were rerouted (301 lines), inside the routing blockage that
       the chip puts on M1 to M7 over the outline (Routing layers)
   * - ``driftwood_sic.sdc``
     - no
     - equal

The view flow repeats: the 1.0 views built twice from one layout are the
same byte for byte (eco-02 views), so each change in the table comes from
the ECO's layout. The model changes come from coupling, not from any wire of
the two paths. The ECO rerouted a reset net onto the tracks next to the net
between the ``reg_rdata[15]`` flop's inverter and its output buffer, and
away from the output net of the ``reg_rdata[1]`` flop. The flow's
extraction counts coupling as capacitance to ground, which gives the first
net 1.07 fF more and the second 0.35 fF less. The ``clk_reg`` tree is
unchanged. An earlier comparison gave 16.39 ps at FF because it took two
tables with different load breakpoints point by point.

A chip placed from the 1.0 abstract keeps its floorplan, pin access and
supply connections. Its timing and its merged GDS must be run again with
the 1.1 models, netlist, parasitics and GDS.

Hand-off views
--------------

``make views`` writes the views to ``build/views/`` from two files of the
layout: the database of the filled layout (``build/layout/7_final.odb``,
after routing, the ECO and the fill stage) and its merged GDS
(``build/layout/driftwood_sic.gds``). Each view is checked as it is written,
for its form and against the database's port list. A view that fails its
check is deleted, so the next ``make views`` writes it again.

.. list-table::
   :header-rows: 1
   :widths: 20 28 26 26

   * - File
     - Content
     - Checked when written
     - Checked elsewhere
   * - ``driftwood_sic.gds``
     - the layout, with the kit's cell layouts merged in and the SRAMs as
       black boxes
     - a GDSII header
     - DRC on all 297 windows of 10 um, 60 in release-1.0 and the rest with
       the DRC seeds, and release-1.0 LVS by tracing the metal to the cells'
       pins (no device extraction, nothing inside the SRAMs)
   * - ``driftwood_sic.lef``
     - abstract: outline, 201 pins, obstructions
     - macro name and size, pins equal to the database's ports, obstructions
       on M1 to M9
     - none, and no chip router has read it
   * - ``driftwood_sic.v``
     - netlist without supplies, taps, fillers and decaps
     - one module, ports equal to the database's, no physical cells
     - release-1.0 proved the layout's netlist equal to the synthesized one
       with ``scan_en`` at 0 (``scan_out`` not compared) and ran the 7
       bench tests on it at gate level
   * - ``driftwood_sic_pg.v``
     - netlist with ``VDD`` and ``VSS`` and the physical cells
     - ports, and every instance on both supplies
     - none
   * - ``driftwood_sic.sdc``
     - functional constraints that stand alone, with each port delay on a
       named register clock pin
     - both clocks, port delays, no call of the sign-off's port-delay
       procedure, and, read back alone, the same worst slacks as the
       functional constraints at SS and FF
     - none
   * - ``driftwood_sic.spef``
     - parasitics from the flow's extraction with the kit's rules
     - header, design name, nets
     - none
   * - ``driftwood_sic_ss.lib``, ``driftwood_sic_ff.lib``
     - timing models of the functional mode, each written in a session with
       its corner alone and with no driving cells in the constraints
     - pin and supply pin names, and ``clk`` to ``rxout_tvalid`` faster at
       FF than at SS
     - none

The folder also holds the port list, the written slacks and the check
results (``ports.txt``, ``slack.txt``, ``corners.txt``, ``sdc_check.txt``),
the constraints the models were written with (``model.sdc``) and the logs.

The timing views come from the flow's extraction and timer, not from the
sign-off's, and the two differ by a few picoseconds (Port budgets, table of
worst slacks).

What no run has checked:

* No chip tool has read any view. No check compares the models' boundary
  timing with a flat timing of the block in a chip.
* There is no TT model and no model or written constraint of the shift mode.
* The models carry no power. The block's power is given under Power.
* No single run judged DRC on the whole die. The sign-off run judges 60 of
  the 297 windows, and the DRC seeds judged all 297 between them. LVS
  traced metal to pins, and the SRAMs are black boxes in it.
* The kit has no antenna rules, so antenna was not checked, also not at the
  block's pins.

Abstract
--------

The abstract is ``CLASS BLOCK`` with its origin at the south-west corner and
no ``SYMMETRY`` statement. It has 201 pins: 125 signal inputs, 74 signal
outputs, ``VDD`` and ``VSS`` (release-1.0 views). The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Shape, along the edge by depth
     - Pitch
     - Centres along the edge (release-1.0 layout)
   * - west
     - ``clk``
     - M4
     - 0.024 by 0.084 um
     -
     - y = 40.908 um
   * - west
     - ``clk_reg``
     - M4
     - 0.024 by 0.084 um
     -
     - y = 33.180 um
   * - west
     - ``rst_n``, ``rst_reg_n``
     - M4
     - 0.024 by 0.084 um
     -
     - y = 60.108 and 3.612 um
   * - west
     - ``scan_en``
     - M4
     - 0.024 by 0.084 um
     -
     - y = 42.684 um
   * - west
     - ``scan_in[7:0]``
     - M4
     - 0.024 by 0.084 um
     - 0.528 um
     - y = 75.948 to 79.644 um
   * - west
     - ``scan_out[7:0]``
     - M4
     - 0.024 by 0.084 um
     - 0.528 um and more
     - y = 17.868 to 22.620 um
   * - west
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - M4
     - 0.024 by 0.084 um
     - 0.528 um and more
     - y = 2.028 to 71.724 um, among the pins above
   * - north
     - ``txref_tdata``, ``txref_tvalid``
     - M7
     - 0.032 by 0.069 um
     - 0.512 um
     - x = 61.456 to 77.840 um
   * - south
     - ``rxin_tdata``, ``rxin_tvalid``
     - M7
     - 0.032 by 0.069 um
     - 0.512 um
     - x = 69.648 to 86.032 um
   * - south
     - ``rxout_tdata``, ``rxout_tvalid``
     - M7
     - 0.032 by 0.069 um
     - 0.512 um
     - x = 195.600 to 228.368 um, ``rxout_tvalid`` at 210.960 um

Bits are not in numeric order along any edge. The ``txref`` and ``rxin``
buses run in the order of their names as text (``[0]``, ``[10]`` to
``[19]``, ``[1]``, ``[20]`` and so on), ``rxout_tdata`` in the order the pin
placer chose, and the west pins interleave their groups. Every position must
be taken from the abstract.

The M4 pin centres lie 0.012 um above a multiple of the M4 pitch (0.048 um)
counted from the south edge, and the M7 pin centres 0.016 um past a multiple
of the M7 pitch (0.064 um) counted from the west edge (release-1.0 layout).
The chip must place the block so that these land on its own tracks. In
route-01 SRAM pins 2 to 38 nm off the M4 tracks had no access point.

Every signal input enters one buffer (BUFx2 to BUFx4), ``clk`` and
``clk_reg`` each enter a BUFx16f, and every output leaves from a BUFx2. The
abstract marks ``clk`` and ``clk_reg`` as signal pins, while the models mark
them as clocks.

Routing layers
~~~~~~~~~~~~~~

Signals use M2 to M7 and the supply mesh uses M8 and M9. Release-1.0 found no
signal net above M7 and no supply above M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Signal wire (release-1.0)
   * - M1
     - cell pins, supply rails
     - 0
   * - M2
     - signals, supply rails
     - 88,795 um
   * - M3
     - signals
     - 142,052 um
   * - M4
     - signals, west pins, SRAM pins
     - 153,410 um
   * - M5
     - signals, supply straps
     - 45,599 um
   * - M6
     - signals, supply straps
     - 102,518 um
   * - M7
     - signals, north and south pins
     - 12,180 um
   * - M8, M9
     - supply mesh and supply pins only
     - 0
   * - Pad
     - not used
     - 0

Over the block the chip may route as follows:

* On M1 to M7, nothing. The abstract's obstructions on these layers follow
  the block's own shapes and leave gaps (on M7 they cover no more than
  3,742 of 26,754 um2, release-1.0 views). A chip router would route
  through the gaps, so the chip must put a routing blockage on M1 to M7 over
  the whole outline.
* On M8 and M9 the abstract obstructs the supply straps and, on M8, the pads
  of the via stacks under each M9 strap where it crosses an M6 strap
  (release-1.0 views). Chip wires between them are possible. The block was
  extracted and signed off with nothing above M7 but its own straps, so such
  wires add coupling that no run has counted. We have not tried it.
* The Pad layer is free, and it is where the chip's supply can reach the M9
  pins (Power).

Edges
~~~~~

The die is the core, with no margin, so rails, straps and cells reach the
edges. The layout also reaches past the outline at the north and south
edges (release-1.0 layout). Drawn shapes reach up to 23 nm past both edges:
the M5 straps with their via stacks, the gate cuts of the edge cells and the
M1 rails, which are centred on the edges. The M9 pins reach 9 nm past both
edges, as the abstract shows them. The GDS merge reports 327.02 by
81.88 um, which also counts a cell label 45 nm below the south edge. The
chip must keep its own shapes clear of the layout, not of the outline. No
run has checked the block next to any other layout.

Power
-----

Supply enters only through the M8 and M9 pins (release-1.0 own checks,
floorplan). Inside, M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch and
a column of V6 bars at every crossing of M6 and M9 bring it to the cells,
and the SRAMs take it from their M4 pins through M5.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Width
     - Position of the lower edge
     - Extent
   * - ``VSS``
     - M9
     - 33
     - 1.6 um
     - x = 1.2 + 10k um, k = 0 to 32
     - y = -0.009 to 81.819 um
   * - ``VDD``
     - M9
     - 33
     - 1.6 um
     - x = 4.8 + 10k um, k = 0 to 32
     - y = -0.009 to 81.819 um
   * - ``VSS``
     - M8
     - 5
     - 1.6 um
     - y = 1.2, 20.4, 39.6, 58.8 and 78.0 um
     - x = 0 to 327.024 um
   * - ``VDD``
     - M8
     - 4
     - 1.6 um
     - y = 4.8, 24.0, 43.2 and 62.4 um
     - x = 0 to 327.024 um

The positions are those of the release-1.0 layout. The chip's straps must
land on them as follows:

* Every M9 shape of both nets must be fed. The static drop below was
  computed with all 33 shapes of each net held at the supply along their
  whole length, so the nearer the chip comes to that, the less it adds. The
  supply can come down from the Pad layer through V9 along each strap, or
  the straps can be carried on past the north and south edges.
* Over the block the chip's M9 can only be these straps, with the same net,
  position and width. Any other M9 across the outline meets a strap of the
  other net.
* The M8 straps reach the west and east edges and may be continued there at
  the same y. A feed over M8 alone has not been analysed.

The block's static drop and the chip's grid drop at the M9 pins add, and
the sum must stay within 3% on each rail. The table gives the share left
to the chip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, ``VDD``, ideal supply at the M9 pins
     - 2.91% (20.4 mV), worst at the taps macro of ``u_sfb``, so 0.09% is
       left to the chip
     - release-1.0
   * - Static drop, ``VSS``, ideal supply at the M9 pins
     - 2.85% (19.9 mV), worst at the history macro of lane 1, so 0.15% is
       left to the chip
     - release-1.0
   * - Power, TT, bench test ``workload``
     - 48.8 mW
     - release-1.0
   * - of which SRAM macros
     - 26.9 mW
     - release-1.0
   * - of which leakage
     - 1.6 mW
     - release-1.0

The drop is static. No dynamic drop or electromigration check has been
run. The activity comes from a simulation without cell delays, so glitch
power is left out. The SRAM power is what the kit's Liberty and the
configuration's figure for each macro state, so the power and the drop are
estimates (SRAM macros). Leakage was reported at TT only. Each instance
was analysed alone, so current that a neighbour draws through a shared
chip strap counts against the chip's share.

Clocks and resets
-----------------

``clk`` (678 ps) enters at mid-height on the west edge. Each lane and each
filterbank has its own clock gate, and the SRAMs hang on the register tree.
``clk_reg`` (10 ns) is asynchronous to ``clk`` and clocks only the port half
of ``u_regport`` at the west edge. Every crossing between the two goes
through a two-flop synchronizer or is qualified by one, and is bounded to
678 ps inside the block. In shift both clocks run at 10 ns (Scan).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk`` insertion, port to the 14,846 register and macro clock pins,
       derates off
     - 294.3 to 326.9 ps (skew 32.7 ps, over the 30 ps aim)
     - 180.3 to 202.7 ps (skew 22.3 ps)
     - release-1.0 own checks
   * - ``clk_reg`` insertion, 91 clock pins, derates off
     - 86.0 to 90.3 ps
     - 49.8 to 52.2 ps
     - release-1.0 own checks
   * - ``clk``, mean arrival at the registers, which the port budgets count
       from
     - 299.9 ps
     - 185.6 ps
     - release-1.0
   * - ``clk_reg``, mean arrival at the registers
     - 86.7 ps
     - 50.3 ps
     - release-1.0
   * - ``clk``, model's shortest and longest clock tree path, rising, 0 ps
       transition at the pin
     - 262.9 and 311.3 ps
     - 165.2 and 195.3 ps
     - release-1.0 views
   * - ``clk_reg``, the same
     - 62.7 and 69.8 ps
     - 39.1 and 43.1 ps
     - release-1.0 views
   * - ``clk``, model's minimum period
     - 669.6 ps
     - 394.4 ps
     - release-1.0 views

The skew of ``clk`` at SS is over the 30 ps that the design specification
aims at (section Clocking). It is open, listed as ``clock_skew`` among the
sign-off's pending items, while setup and hold are met at every corner with
the tree as built (release-1.0).

Each model holds the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables on ``clk`` and ``clk_reg``, indexed by the
clock transition at the pin. Every port's setup, hold and clock-to-output
arc is measured from the clock pin, so the insertion is inside those arcs.
The model's values are the timer's, with the functional derates and without
a driving cell, and so differ from the clock tree report. The minimum period
at SS is 678 ps less the flow's worst internal setup slack.

The chip's tree must therefore balance the block's registers against its
own, not the block's clock pin. It must drive ``clk`` earlier by the model's
insertion, as a tree builder does that reads the insertion of macros from
Liberty. If the pin were balanced like a register, the block's registers would
switch about one insertion later than the chip's, and the chip's data would
have to hold as long as the hold figures of the stream inputs in the models
(Port budgets). The same holds for ``clk_reg``.

Resets
~~~~~~

Each reset is asserted asynchronously and released through the block's own
synchronizer after two clock edges, so the chip can drive it from any source
without a synchronizer of its own. Inside, the path from each reset pin to
its synchronizer is bounded to 678 ps and has no hold check. The models show
that bound as setup arcs against ``clk`` (and ``clk_reg`` for
``rst_reg_n``), and a chip whose reset source is asynchronous to those
clocks should not time them as a synchronous path. The minimum lengths count
clock edges, so the clocks must run while a reset is held. Minimums and
effects are those of the interface specification, section Resets, and the
design specification, section Clear, reset and clock gating.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Effect of releasing it alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The compute side runs a clear sweep of 256 cycles and goes idle with
       STATUS.init_done set. CTRL, STEP, REGULARIZATION, the lane words and
       STATUS are back at their reset values, so the host writes them again
       before it sets CTRL.run. The filter taps keep their contents. Stream
       beats are ignored until a new start. A register access that waited
       through the reset and the sweep is then performed.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - The register port and the compute half of its handshake start afresh.
       Compute registers, taps and stream traffic are untouched. A write in
       flight when the reset asserted may or may not have landed, so the
       host reads it back.

An access in the first ``clk_reg`` cycle after either reset ends is
performed normally.

Port budgets
------------

The block was closed to these budgets (``constraints/func.sdc``). Port
delays count from the mean arrival of the port's clock at the block's
registers. The written ``driftwood_sic.sdc`` names one register clock pin
of each clock as the reference instead.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``txref_tvalid``, ``txref_tdata``
     - ``clk``
     - 305 and 0 ps
     -
   * - ``rxin_tvalid``, ``rxin_tdata``
     - ``clk``
     - 270 and 0 ps
     -
   * - ``rxout_tvalid``, ``rxout_tdata``
     - ``clk``
     -
     - 305 and 0 ps
   * - ``scan_out``
     - ``clk``
     -
     - 305 and 0 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 4,500 and 0 ps
     -
   * - ``scan_in``
     - ``clk_reg``
     - 4,500 and 0 ps
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 4,500 and 0 ps
   * - ``rst_n``, ``rst_reg_n``
     - none
     - 678 ps from the pin, no hold
     -
   * - ``scan_en``
     - none
     - held at 0
     -

In the shift mode (``constraints/shift.sdc``) both clocks run at 10 ns,
``scan_en`` is held at 1, and every port has 4,500 and 0 ps against its
clock. In both modes every input is driven by a BUFx2_ASAP7_75t_R and every
output is loaded with 4 fF. The clocks carry 20 ps of setup and 8 ps of hold
uncertainty on ``clk`` and 300 and 8 ps on ``clk_reg``. Delays are derated
by 5% early and late, and the SRAMs by 10%.

At the boundary the chip must meet the following:

* ``txref`` data reaches the pin at most 305 ps, and ``rxin`` data at most
  270 ps, after the ``clk`` edge at the block's registers, and changes no
  earlier than that edge.
* From a ``rxout`` pin to the chip's capturing register, wire, logic and
  setup take at most 305 ps of the next edge, and at least 0 ps.
* The register port has 4.5 ns each way in the 10 ns ``clk_reg`` period, and
  its inputs may change no earlier than the ``clk_reg`` edge at the block's
  registers. The block's worst hold sits on these inputs (table below), so
  the 0 ps minimum is a real requirement.
* Inputs are driven about as fast as a BUFx2 at the pin, and outputs see
  about 4 fF. The models are tabled for input transitions up to about
  320 ps and loads up to 92 fF, but the block's sign-off covered the driver
  and load above only.

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Sign-off (release-1.0)
     - Where
     - Flow (release-1.0 views)
   * - Setup, SS
     - +13.2 ps
     - inside, a multiply stage of lane 0
     - +8.36 ps
   * - Hold, SS
     - +22.6 ps
     - input ``reg_wdata[9]``
     - +22.12 ps
   * - Setup, TT
     - +171.9 ps
     - input ``txref_tdata[24]``
     -
   * - Hold, TT
     - +9.7 ps
     - input ``reg_wdata[9]``
     -
   * - Setup, FF
     - +217.1 ps
     - input ``txref_tdata[24]``
     - +221.44 ps
   * - Hold, FF
     - +5.8 ps
     - input ``reg_wdata[9]``
     - +5.57 ps
   * - Output setup, SS
     - +156.1 ps
     - ``scan_out[1]``
     -
   * - Output hold, FF
     - +42.2 ps
     - ``scan_out[7]``
     -
   * - Reset pin to its synchronizer, SS
     - +654.0 ps
     - ``rst_reg_n``
     -

Every worst hold of the block lies on a register-port input, and from TT to
FF every worst setup on a ``txref`` input. The flow's figures are those that
the written constraints reproduce when read back alone.

In the models the same budgets appear as pin arcs against the clock pin.
The table gives the worst over each group's bits, at the first point of the
tables (0 ps transition) and, for outputs, at 4 fF. The large hold figures
of the stream inputs are the insertion seen from the pin.

.. list-table::
   :header-rows: 1

   * - Pins (clock)
     - SS, setup and hold, or clock to output
     - FF, setup and hold, or clock to output
     - Run
   * - ``txref_*`` (``clk``)
     - -41.2 and 161.8 ps
     - -58.7 and 122.2 ps
     - release-1.0 views
   * - ``rxin_*`` (``clk``)
     - -25.1 and 149.8 ps
     - -55.0 and 123.7 ps
     - release-1.0 views
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (``clk_reg``)
     - 33.0 and 31.0 ps
     - 9.2 and 24.7 ps
     - release-1.0 views
   * - ``rxout_*`` (``clk``)
     - at most 449.8 ps, late
     - at least 231.1 ps, early
     - release-1.0 views
   * - ``reg_ack``, ``reg_rdata`` (``clk_reg``)
     - at most 371.9 ps, late
     - at least 146.3 ps, early
     - release-1.0 views

Scan
----

The block has full scan in 8 chains, from ``scan_in[i]`` to ``scan_out[i]``
on the west edge. ``scan_en`` at 1 shifts. It also holds every clock gate
open, since the gates' test enable is tied to it. The chip holds it at 0 in
functional mode.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Flops on each chain
     - 1,864 on chains 0 to 3, 1,863 on chains 4 to 7
     - release-1.0 own checks
   * - Flops on no chain
     - the 6 of the reset synchronizers
     - release-1.0 own checks
   * - Lockup latches
     - one on each chain
     - release-1.0 layout
   * - Shift simulation of the final netlist
     - all 8 chains shift their pattern
     - release-1.0 own checks
   * - Shift mode, worst setup at SS of the chains
     - 4.84 ns, on the hop into a lockup latch (the reset pins' bound is
       tighter, as in the functional mode)
     - release-1.0

Each chain starts with register-port flops on ``clk_reg`` and then passes
once to ``clk`` through a lockup latch (``scan_lockup_<chain>``, a DLLx1
clocked like the last ``clk_reg`` flop), so ``scan_in`` is timed against
``clk_reg`` and ``scan_out`` against ``clk``. The scan flops are SDFH with
only an inverting output, so a chain of odd length delivers its bits
inverted at ``scan_out``.

The shift is timed at 10 ns (100 MHz) with both clocks as one synchronous
pair, and the simulation runs them in phase with both resets released. The
tester must do the same, driving ``clk`` and ``clk_reg`` from one shift
clock. The skew that the chip adds between the two clock pins in shift was
not part of any run.

The shift simulation runs without cell delays and models LVT and SLVT cells
by their RVT twins, so it checks the order and the connections of the
chains, not their timing. No capture mode and no change of ``scan_en`` has
been timed, and no pattern generation or fault coverage has been run.

Placing eight instances
-----------------------

Two orientations keep the transmit pins north and the receive pins south:

.. list-table::
   :header-rows: 1

   * - Orientation
     - North edge
     - South edge
     - West-edge pins appear on
     - Use
   * - R0 (N)
     - ``txref``
     - ``rxin``, ``rxout``
     - west
     - yes
   * - MY (FN)
     - ``txref``
     - ``rxin``, ``rxout``
     - east
     - yes, with the changes below
   * - MX (FS), R180 (S)
     - ``rxin``, ``rxout``
     - ``txref``
     - west or east
     - no
   * - R90, R270 and their mirrors
     - 
     - 
     - north or south
     - no, the stream pins would face east and west

A mirrored instance (MY) changes the following, with every position counted
from the instance's own west edge (release-1.0 layout):

* The clock, reset, register-port and scan pins move to the east edge at
  the same y, so their routing channel lies east of the instance.
* Along the north and south edges every pin moves to 327.024 um less its x.
  ``rxout`` then lies west of ``rxin``, and the order of the bits reverses.
* The M7 pin centres fall 0.032 um past a multiple of the M7 pitch instead
  of 0.016 um, so R0 and MY instances need origins chosen apart to keep the
  pins of both on the chip's tracks. The M4 pins keep their y.
* The M9 straps mirror as well. ``VDD`` then starts at 0.624 um and ``VSS``
  at 4.224 um, each repeating every 10 um, so ``VDD`` lies west of ``VSS``
  in each pair where R0 has ``VSS`` west of ``VDD``. A chip M9 pattern cannot
  match both orientations, and the chip's straps must be laid out for each.
  The M8 straps keep their y.
* The worst drop points move with the layout.

Mirroring changes neither the netlist nor the parasitics, so we expect the
models and the drop figures to hold for both orientations. No run has timed,
checked for DRC or traced for LVS a mirrored instance. Since the abstract
has no ``SYMMETRY`` statement, a placer that reads it may refuse MY unless it
is told otherwise.

Each instance is powered and timed on its own. The chip therefore needs,
for each of the eight, a routing channel on the side of the west-edge pins,
a routing blockage on M1 to M7 over the outline, clearance from the layout
past the north and south edges, a clock tree balanced to the block's
insertion, and supply at all its M9 pins. No run has checked two instances
side by side.

SRAM macros
-----------

The block holds 12 SRAM macros of the kit, of four kinds. Each is placed R0
or MY with its M4 pins facing its logic and has a 1 um keep-out.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Count
     - Use
   * - fakeregfile_64x64
     - 8.36 by 28.0 um
     - 3, one a lane
     - coefficient bank, one read and one write port
   * - fakeram7_64x28
     - 14.63 by 6.0 um
     - 3, one a lane
     - basis history
   * - fakeram7_256x32
     - 8.36 by 42.0 um
     - 3, one a filterbank
     - sample ring
   * - fakeram7_64x21
     - 5.51 by 11.2 um
     - 3, one a filterbank
     - prototype taps

The kit gives these macros as abstracts only: a LEF with pins and
obstructions and a Liberty file with typical timing. There is no layout, no
transistor netlist and no slow or fast view. Every figure that rests on them
is an estimate:

* The typical view stands for SS and FF, with a 10% derate (0.90 early,
  1.10 late) in place of the cells' 5%. Every slack on a path to or from a
  macro pin is an estimate, and so is every internal figure of the models
  that involves one. The models' port arcs run between pins and the
  registers at the edge and pass through no macro.
* The SRAM power, and with it the block's power and static drop, comes from
  the kit's Liberty and the configuration's figure for each macro. The worst
  drop of both rails lies at an SRAM.
* In the GDS each SRAM is a black box with the pins and labels of its LEF.
  DRC and LVS stop at its pins. A chip that merges real memories in their
  place needs the block's timing, power and drop run again with them.

Release 2.0
-----------

Release 2.0 is the block at four lanes, with 14 SRAM macros, on its own
outline of 347.652 by 87.21 um (30,318.7 um2, die = core; specification,
section Release 2.0). Its RTL is that of 1.1 with ``LANES`` at 4, and it
was laid out anew with spare cells, clock gates placed at their registers
and a power grid designed for the block's share of the drop. The chip takes
it as a new block of the same name: every 2.0 view replaces the 1.x view of
the same file name, and no 1.x view can be mixed with a 2.0 one. Where this
section is silent, the sections above hold for 2.0 as they stand
(constraints, port budgets, resets, scan mode, routing layers over the
block, orientations).

Views
~~~~~

``make sic4-views`` writes the 2.0 views to ``build/sic4/views/`` from the
2.0 layout, by the same steps and with the same checks as for 1.x (Hand-off
views). Each Liberty model is written in a session with its corner alone.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - 2.0 against 1.1
   * - ``driftwood_sic.gds``
     - new layout, 14 SRAM black boxes; DRC on all 315 windows finds only
       the M4.S.2 markers inside the fakeram abstracts (DRC seeds 2.0)
   * - ``driftwood_sic.lef``
     - new size and pin positions, the same 201 pins on the same edges and
       layers; obstructions cover the whole outline on M1 to M7 with a
       notch at each signal pin (Abstract of 2.0)
   * - ``driftwood_sic.v``, ``driftwood_sic_pg.v``
     - new netlist (four lanes, spare cells, new scan chains)
   * - ``driftwood_sic.spef``
     - new
   * - ``driftwood_sic_ss.lib``, ``driftwood_sic_ff.lib``
     - the same 1,091 tables and arcs, other values (Models of 2.0)
   * - ``driftwood_sic.sdc``
     - the same budgets; the reference register clock pins differ

Abstract of 2.0
~~~~~~~~~~~~~~~

The abstract is ``CLASS BLOCK`` with its origin at the south-west corner and
no ``SYMMETRY`` statement, with 125 signal inputs, 74 signal outputs, ``VDD``
and ``VSS``, as in 1.x. It covers the outline on M1 to M7 with
obstructions, leaving only a channel from each signal pin to the edge, so
the chip needs no routing blockage of its own over the block. Positions are
pin centres from the abstract (release-2.0 views).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Shape, along the edge by depth
     - Pitch
     - Centres along the edge
   * - west
     - ``clk``, ``clk_reg``
     - M4
     - 0.024 by 0.084 um
     -
     - y = 43.596 and 35.820 um
   * - west
     - ``rst_n``, ``rst_reg_n``
     - M4
     - 0.024 by 0.084 um
     -
     - y = 17.340 and 3.084 um
   * - west
     - ``scan_en``
     - M4
     - 0.024 by 0.084 um
     -
     - y = 45.324 um
   * - west
     - ``scan_in[7:0]``
     - M4
     - 0.024 by 0.084 um
     - 0.528 um and more
     - y = 79.116 to 84.924 um
   * - west
     - ``scan_out[7:0]``
     - M4
     - 0.024 by 0.084 um
     - 0.528 um
     - y = 17.868 to 21.564 um
   * - west
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - M4
     - 0.024 by 0.084 um
     - 0.528 um and more
     - y = 2.028 to 75.420 um, among the pins above
   * - north
     - ``txref_tdata``, ``txref_tvalid``
     - M7
     - 0.032 by 0.069 um
     - 0.512 um
     - x = 99.856 to 116.240 um
   * - south
     - ``rxin_tdata``, ``rxin_tvalid``
     - M7
     - 0.032 by 0.069 um
     - 0.512 um
     - x = 108.560 to 124.944 um
   * - south
     - ``rxout_tdata``, ``rxout_tvalid``
     - M7
     - 0.032 by 0.069 um
     - 0.512 um and more
     - x = 218.128 to 252.944 um, ``rxout_tvalid`` at 238.096 um

As in 1.x, the M4 pin centres lie 0.012 um above a multiple of the M4 pitch
from the south edge, the M7 pin centres 0.016 um past a multiple of the M7
pitch from the west edge, bits are not in numeric order, and every position
must be taken from the abstract. The east edge has no signal pins.

Supply of 2.0
~~~~~~~~~~~~~

Supply enters only through the M8 and M9 pins. The chip joins the M9
straps from above and may continue the M8 straps at the west and east
edges at the same y.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Shapes
     - Width
     - Position of the lower edge
     - Extent
   * - ``VSS``
     - M9
     - 35
     - 1.6 um
     - x = 1.2 + 10k um, k = 0 to 34
     - y = -0.009 to 87.219 um
   * - ``VDD``
     - M9
     - 35
     - 1.6 um
     - x = 4.8 + 10k um, k = 0 to 34
     - y = -0.009 to 87.219 um
   * - ``VSS``
     - M8
     - 3
     - 1.6 um
     - y = 20.4, 39.6 and 58.8 um
     - x = 0 to 347.652 um
   * - ``VDD``
     - M8
     - 3
     - 1.6 um
     - y = 24.0, 43.2 and 62.4 um
     - x = 0 to 347.652 um

The M8 straps are left out of the bands where the SRAMs meet the north and
south edges. The static drop budget of 3% a rail at the M9 pins is split
by the specification (section Release 2.0, Power grid): at most 1.5% for
the block's own grid and 1.5% for the chip's feed to the M9 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, ``VDD``, ideal supply along every M9 pin
     - 0.87%, so 2.13% of the 3% is left to the chip, of which the
       specification allots it 1.5%
     - release-2.0
   * - Static drop, ``VSS``, the same
     - 0.89% (6.2 mV), so 2.11% is left to the chip
     - release-2.0
   * - Power, TT, bench test ``workload``
     - 52.5 mW, of which the SRAM macros 29.3 mW and leakage 1.9 mW
     - release-2.0

The chip's feed must therefore bring each M9 strap within 1.5% of the
supply at the workload's current. The drop and the power rest on the SRAM
figures of the kit's Liberty and the configuration (SRAM macros), and are
static estimates as in 1.x.

Clocks of 2.0
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk`` insertion, port to the 17,173 register and macro clock pins,
       derates off
     - 283.3 to 309.3 ps (skew 26.1 ps, within the 30 ps aim)
     - 172.6 to 189.9 ps (skew 17.3 ps)
     - release-2.0 own checks
   * - ``clk_reg`` insertion, 91 clock pins, derates off
     - 97.1 to 102.0 ps
     - 55.9 to 59.7 ps
     - release-2.0 own checks
   * - ``clk``, mean arrival at the registers
     - 294.2 ps
     - 180.1 ps
     - release-2.0
   * - ``clk_reg``, mean arrival at the registers
     - 97.8 ps
     - 57.1 ps
     - release-2.0
   * - ``clk``, model's shortest and longest clock tree path, rising, 0 ps
       transition at the pin
     - 257.8 and 294.2 ps
     - 159.5 and 182.8 ps
     - release-2.0 views
   * - ``clk_reg``, the same
     - 78.4 and 86.9 ps
     - 47.1 and 52.6 ps
     - release-2.0 views

The chip balances its tree to these as for 1.x (Clocks and resets).

Models of 2.0
~~~~~~~~~~~~~

The 2.0 models hold the same 1,091 tables as the 1.1 models. The table
gives the worst arc of each port group at the first point of the tables
(0 ps transition) and, for outputs, at 4 fF, from ``scripts/model_ports.py``
on each model (release-2.0 views, and the 1.1 views of the eco-02 run).

.. list-table::
   :header-rows: 1

   * - Pins (clock)
     - Arc
     - SS, 1.1 and 2.0
     - FF, 1.1 and 2.0
   * - ``txref_tdata`` (``clk``)
     - setup and hold
     - -41.2 and 161.8 ps; -42.1 and 155.2 ps
     - -58.7 and 122.2 ps; -58.7 and 119.8 ps
   * - ``rxin_tdata`` (``clk``)
     - setup and hold
     - -25.1 and 149.8 ps; -38.5 and 154.1 ps
     - -55.0 and 123.7 ps; -55.3 and 116.8 ps
   * - ``rxout_tdata`` (``clk``)
     - clock to output, late and early
     - 449.8 and 404.0 ps; 454.7 and 404.1 ps
     - 250.4 and 231.1 ps; 250.4 and 229.4 ps
   * - ``reg_addr``, ``reg_wdata``, ``reg_we``, ``reg_req`` (``clk_reg``)
     - setup and hold
     - 33.0 and 31.0 ps; 22.4 and 45.4 ps
     - 9.2 and 24.6 ps; 2.8 and 33.0 ps
   * - ``reg_rdata`` (``clk_reg``)
     - clock to output, late and early
     - 371.9 and 287.0 ps; 465.4 and 215.2 ps
     - 180.5 and 146.3 ps; 234.9 and 112.9 ps
   * - ``reg_ack`` (``clk_reg``)
     - clock to output, late and early
     - 325.4 and 300.8 ps; 247.6 and 229.0 ps
     - 160.1 and 152.5 ps; 124.1 and 118.9 ps

``make sic4-views-compare`` holds the 2.0 models against those of 1.1 at the
load and slew points of both: the same tables, with the largest change on
``reg_rdata[5]`` from ``clk_reg`` (146.8 ps slower at SS, 78.2 ps at FF).
The register read data leaves up to 94 ps later at SS than in 1.1, which
the 4.5 ns budget of these ports absorbs, and the register inputs need up
to 14 ps more hold. The stream ports change by less than 14 ps.

Spare cells
~~~~~~~~~~~

56 groups of spare cells (1,008 cells) lie on a grid of 14 columns and 4
rows, 24.83 um by 21.80 um apart, for metal-only changes. Cells are named
``spare_cCCrR_FUNCTION`` after their group's column (``c00`` at the west
edge to ``c13``) and row (``r0`` at the south edge to ``r3``), for example
``spare_c04r1_nand_x2``. Each group holds NAND2, NOR2, inverter and buffer
cells of two strengths, an AO22 of two strengths for a multiplexer, AOI21,
AOI22, OAI21, OAI22, two scan flops on the clock tree and the scan chains,
and two tie cells (specification, section Spare cells). The chip needs them
only if it asks for a metal-only change of the block.

Release 2.1
-----------

Release 2.1 is the 2.0 layout with one metal-only change: INFO (0x004)
reads ``[7:4] REVISION`` beside ``[3:0] LANES``, 0 on 2.0 and 1 on 2.1
(``doc/interface.rst``; specification, section Release 2.1). Software reads
INFO once after reset and takes ``[3:0]`` as the lane count and ``[7:4]``
as the metal revision. A driver that took the whole word as the lane count
must mask it. Nothing else in the register map, the ports, the timing or
the modes changes.

The change stands in two spare gates of group ``c00r2``. Every cell,
filler and tie cell keeps its place and master, and the pins, the outline
and the clock tree are those of 2.0. Only wiring on M2 to M4 and the vias
V1 to V3 changed, so wafers of 2.0 held before V1 can be finished as 2.1.

``make eco21-views`` writes the 2.1 views to ``build/eco21/views/``, and
``make eco21-views-compare`` holds them against 2.0's:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - View
     - Take again
     - 2.1 against 2.0 (release-2.1 views)
   * - ``driftwood_sic.gds``
     - yes
     - shapes differ on V1, M2, V2, M3, V3 and M4 only, in four 10 um
       windows on the west edge, below lane 0's register file; DRC of those windows
       finds no marker outside the fakeram abstracts (DRC seeds 2.1)
   * - ``driftwood_sic.v``, ``driftwood_sic_pg.v``
     - yes
     - the same instances; two spare gates and one pin of an AND5 are
       rewired, and two nets are new
   * - ``driftwood_sic.spef``
     - yes
     - the 9 rewired nets that keep wires (up to 3.2 fF more), and 217
       other nets whose coupling changed beside them (9 by more than
       0.1 fF, at most 0.53 fF)
   * - ``driftwood_sic_ss.lib``, ``driftwood_sic_ff.lib``
     - yes
     - the same 1,091 tables; ``reg_rdata`` from ``clk_reg`` is up to
       2.02 ps slower at SS and 0.80 ps at FF, every other arc within
       0.02 ps; the budget of these ports is 4.5 ns
   * - ``driftwood_sic.lef``
     - no
     - equal line for line
   * - ``driftwood_sic.sdc``
     - no
     - equal

A chip placed from the 2.0 abstract keeps its floorplan, pin access and
supply connections. Its timing, its netlist and its merged GDS must be run
again with the 2.1 models, netlist, parasitics and GDS.

Release 2.2
-----------

Release 2.2 is a new layout of the 2.1 function that draws less power while
the block streams. Ports, pins, outline, register map, modes, constraints
and timing targets are those of 2.1, and INFO reads ``REVISION`` 2
(``doc/interface.rst``). At the ports 2.2 is cycle for cycle the 2.1 design,
INFO aside, as the locked bench measures it. Every cell, wire and via may
differ from 2.1, so every view but the abstract must be taken again, and
the chip's clock tree must be balanced again (section Clocks below).

Inside, each SRAM macro's clock runs only in the cycles that clock an access
into it, and the basis generator and the reciprocal unit stop in IDLE
(specification, section Release 2.2). The M6 straps of the grid are wider,
and the M8 and M9 straps and the supply pins are those of 2.0.

Power and drop
~~~~~~~~~~~~~~

The eight blocks of the radio unit stream without a break while the unit
transmits, so the figures that matter are those of the streaming window of
the workload run (18,088.7 to 26,118.3 ns).

.. list-table::
   :header-rows: 1

   * - Figure, TT
     - 2.1
     - 2.2
     - Run
   * - power while streaming
     - 150.3 mW
     - 110.0 mW
     - power-01 (2.1), release-2.2
   * - power over the whole workload run
     - 52.5 mW
     - 36.2 mW
     - release-2.1, release-2.2
   * - static drop while streaming, VDD
     - 2.18%
     - 1.51%
     - power-01 (2.1), release-2.2
   * - static drop while streaming, VSS
     - 1.82%
     - 1.56%
     - power-01 (2.1), release-2.2

The block's share of the chip's 3% drop budget is 1.5% a rail. 2.1 (and
2.0) exceed it while streaming by the figures above, and 2.2 by 0.01% on
VDD and 0.06% on VSS, so a chip that places 2.2 must leave the block 1.56%
(2.1: 2.18%).

Views
~~~~~

``make r22-views`` writes the 2.2 views to ``build/r22/views/``, and ``make
r22-views-compare`` holds them against 2.1's:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - View
     - Take again
     - 2.2 against 2.1 (release-2.2 views)
   * - ``driftwood_sic.gds``
     - yes
     - a new layout; the outline, the pins and the SRAM places are those
       of 2.1
   * - ``driftwood_sic.v``, ``driftwood_sic_pg.v``
     - yes
     - 91,412 instances added and 87,866 removed by name; the same 199
       ports
   * - ``driftwood_sic.spef``
     - yes
     - every net extracted again
   * - ``driftwood_sic_ss.lib``, ``driftwood_sic_ff.lib``
     - yes
     - the same 1,091 tables, moved by the port groups below
   * - ``driftwood_sic.lef``
     - yes, for routing over the block on M8
     - header, size and all 201 pins equal line for line; the M8
       obstructions of the grid's stacks are 40 nm taller with the wider
       M6 straps
   * - ``driftwood_sic.sdc``
     - no
     - equal but for the register whose clock pin each port delay names as
       its reference

Change of each port group's arcs, 2.2 against 2.1, over every table point
(``scripts/view_compare.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - Arcs
     - SS (ps)
     - FF (ps)
   * - ``clk`` insertion
     - clock tree path
     - +40.1 to +47.8
     - +26.2 to +30.2
   * - ``clk_reg`` insertion
     - clock tree path
     - -22.8 to -16.6
     - -11.3 to -9.1
   * - ``txref_tdata``, ``txref_tvalid``
     - setup and hold to ``clk``
     - -79.3 to +85.3
     - -46.5 to +48.8
   * - ``rxin_tdata``, ``rxin_tvalid``
     - setup and hold to ``clk``
     - -76.4 to +76.9
     - -44.3 to +44.2
   * - ``rxout_tdata``, ``rxout_tvalid``
     - delay from ``clk``
     - -1.2 to +57.7
     - -1.4 to +32.9
   * - ``reg_rdata``
     - delay from ``clk_reg``
     - -212.2 to +158.7
     - -110.4 to +79.0
   * - ``reg_addr``, ``reg_wdata``, ``reg_we``, ``reg_req``
     - setup and hold to ``clk_reg``
     - -32.8 to +31.8
     - -16.8 to +16.5
   * - ``reg_ack``
     - delay from ``clk_reg``
     - -7.3 to +0.8
     - -5.0 to +0.7
   * - ``scan_in``, ``scan_out``
     - setup, hold and delay
     - -45.2 to +85.2
     - -26.2 to +44.7

The stream ports' arcs hold the insertion, so they move with it. The
register port's arcs stay within its 4.5 ns budget. A chip placed from the
2.1 abstract keeps its floorplan, pin access and supply connections, and
must run its timing, netlist, merged GDS and clock tree balance again with
the 2.2 views.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 SS
     - 2.2 SS
     - 2.1 FF
     - 2.2 FF
     - Run
   * - ``clk`` insertion, port to every register and macro clock pin,
       derates off
     - 283.3 to 309.3 ps
     - 335.1 to 354.1 ps
     - 172.6 to 189.9 ps
     - 201.5 to 218.6 ps
     - own checks of release-2.0 and release-2.2
   * - ``clk`` skew, the same pins
     - 26.1 ps
     - 18.9 ps
     - 17.3 ps
     - 17.1 ps
     - the same
   * - ``clk``, mean arrival at the registers
     - 294.2 ps
     - 345.0 ps
     - 180.1 ps
     - 210.9 ps
     - release-2.1, release-2.2
   * - ``clk_reg``, mean arrival at the registers
     - 97.8 ps
     - 81.7 ps
     - 57.1 ps
     - 47.6 ps
     - release-2.1, release-2.2

The timing models measure every port arc from the clock pin, so the
insertion is inside them and moves them by the figures of the views table.

The chip's tree was balanced to the insertion delay of 2.0, which 2.1
keeps. ``make r22-insertion`` holds 2.2's mean ``clk`` arrival at the
registers at SS within 25 ps of 2.1's 294.2 ps, and 2.2 misses that by
25.8 ps (open as ``insertion_delay``): its tree is 50.8 ps deeper at SS and
30.8 ps at FF, because the basis generator and the reciprocal unit are now
gated branches of their own. A chip that takes 2.2 must balance its tree to
the 2.2 models.

Open at integration
-------------------

These points are open until a chip-level run covers them:

* No chip tool has read any view of 1.x, 2.0, 2.1 or 2.2, and no
  chip-level timing, DRC, LVS or drop run includes the block.
* At streaming power 2.0 and 2.1 need 2.18% of the drop budget on VDD and
  1.82% on VSS, and 2.2 needs 1.51% and 1.56%, all over the block's 1.5%
  share, so a chip must leave the block that much. All these figures rest
  on the SRAM power that the configuration gives the macros.
* The ``clk`` insertion of 2.2 is 50.8 ps above that of 2.0 and 2.1 at SS
  and 30.8 ps at FF, so a chip balanced to 2.1 must balance its tree again
  for 2.2.
* The DRC of 2.2 judged 248 of the 315 windows (the sign-off run's draw and
  seeds 212, 2, 253, 307, 1, 260), all markers inside the SRAM abstracts; 67 windows were
  not judged (DRC seeds 2.2).
* 2.2 was shown cycle-identical to 2.1 at the ports by the locked bench and
  gate-level simulation, not by a formal comparison of the two.
* The DRC of 2.1 judged the sign-off run's 63 windows and the four windows
  whose shapes differ from 2.0. The other windows hold the shapes of 2.0,
  which the 2.0 seeds judged, and were not run again on the 2.1 GDS.
* A driver that reads INFO as the whole lane count reads 20 lanes on 2.1.
  Software must take ``[3:0]`` alone.
* 2.0 leaves the chip 1.5% of the 3% drop budget by the specification, and
  the 1.x layouts leave it 0.09% on ``VDD``. Both rest on SRAM power that is
  an estimate. A feed over M8 alone has not been analysed.
* Routing over the block on M8 and M9, a mirrored instance, and instances
  side by side are unchecked, for 1.x and 2.0.
* Shift timing between the two clock pins at the chip, capture timing,
  pattern generation and fault coverage are unchecked.
* The SRAMs are abstracts with typical timing only. In the block's GDS they
  are black boxes that keep their LEF pins, and there the kit's abstracts
  put 19 M4 signal pins of each fakeram7_256x32 and 12 of each
  fakeram7_64x21 24 nm from an M4 supply stripe of the same macro. DRC
  reports these as M4.S.2 markers: 186 at 93 pins on 1.0 and 1.1, and
  186 at 93 pins on 2.0, all 315 windows judged (DRC seeds, DRC seeds
  2.0). A chip GDS with real SRAM
  layouts replaces those cells.
