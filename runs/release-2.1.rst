release-2.1: the INFO revision field as a metal-only ECO on 2.0
===============================================================

Release 2.1 is the layout of commit 254b3a2: the 2.0 layout with INFO's
``[7:4] REVISION`` made in two spare gates. We cloned that commit into a new
folder with an empty build folder and ran, one after the other:

* ``make signoff RECORD=1``: the 2.0 layout built from the checkout with its
  GDS, scan shift, four-state run and own checks, the whole ``signoff run``
  of ``signoff/driftwood_sic4.toml`` without recording and ``make
  ir-share``; then the 2.1 ECO stage on that database, its GDS, benches,
  scan shift, own checks, route check, mask comparison and final-netlist
  equivalence, the whole ``signoff run`` of
  ``signoff/driftwood_sic4_eco.toml`` (recorded), ``make ir-share`` and
  the slack through the used spares.
* ``signoff run signoff/driftwood_sic4_eco.toml --release`` with an output
  folder of its own.
* ``make eco21-views-compare``, which writes the 2.0 and 2.1 views and
  holds the 2.1 views against 2.0's.
* ``signoff run signoff/driftwood_sic4_eco.toml --only drc --seed N`` for
  seeds 1 and 2, each with its own output folder, on the 2.1 GDS.

``make signoff RECORD=1`` ran from 18:09 to 19:32 UTC. The 2.0 final DEF it
built is byte-identical to that of the 2.0 release (sha256 1e6804f3...), and
the 2.1 final DEF equals the one of the working build (8f0ebcc5...).

.. code-block:: text

   make signoff RECORD=1:
   SIGNOFF PASS driftwood_sic4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ok:   VDD 0.87% within the block's share of 1.5%
   ok:   VSS 0.89% within the block's share of 1.5%
   fourstate: PASS
   lanes 6: PASS (1 s)
   reset-random-2.1-seed7-lanes4: PASS
   reset-random-2.1-seed3-lanes4: PASS
   reset-random-2.1-seed11-lanes4: PASS
   scan shift: PASS
   layout check: all passed
   route check: all passed
   layers that differ: M2 M3 M4 V1 V2 V3 (6 of 44 layer/datatypes, 7 compared in full)
   layout-equiv: synthesized 16540 registers, final 17238 registers, 1470 macro pins cut, 148 s, EQUIVALENT
   PASS  frozen       17 of 17 items passed, 781 s
   PASS  gatesim      16 of 16 items passed, 960 s
   PASS  equiv        6 of 6 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1456 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 2057 s
           note: not a full proof: 1939 of 52563 compare points rest on 20000 random cycles
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS driftwood_sic4_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ok:   VDD 0.87% within the block's share of 1.5%
   ok:   VSS 0.89% within the block's share of 1.5%

The release run, ``signoff run signoff/driftwood_sic4_eco.toml --release
--out`` a folder of its own, 19:41 to 20:10 UTC, on the same layout:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1106 s
   PASS  rtl          7 of 7 items passed, 1713 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS driftwood_sic4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The change
----------

INFO is read through the register file's read value, which
``acc_rdata`` takes when the access is a plain read. In the 2.0 netlist bit
4 of that value is an AND5 (``_173154_``) of product terms, one for each
register that drives bit 4, and its pin E takes the regularization term
from an OR2 (``_173151_``): low when REGULARIZATION is read and its bit 4 is
set. For REVISION 1, pin E must also go low on a read of INFO.

With a short script outside the flow we simulated the fan-in of every
``acc_rdata`` bit in the 2.0 final netlist and in the netlist of the patched
RTL over 32,768 random cycles, with the registers as free inputs and the
address drawn mostly from the decoded registers, and compared them: only bit
4 changes, and only where an INFO read is taken. The 2.0 netlist has no net
for the INFO decode itself, but ``_089752_`` (a NAND2) is low for addresses
0x004 and 0x005, ``_065171_`` is high for a write or an odd address, and
``net10713`` is high while the read value is taken. The complements of the
OR2's inputs also exist, as ``_089750_`` and ``_038995_``. So two spare gates
serve:

.. code-block:: text

   eco21_info_read   = NOR2(_089752_, _065171_)                        spare_c00r2_nor_x1
   eco21_rdata4_term = AOI22(_089750_, _038995_, eco21_info_read, net10713)  spare_c00r2_aoi22_x1
   _173154_/E        <- eco21_rdata4_term, in place of the OR2's output

The AOI22's first product gives the OR2's function, and its second adds the
INFO read. The same script found no single gate for any cut point of bit 4's
cone: none of NAND2, NOR2, AOI21 and OAI21, nor AND2, OR2, AO21 or OA21
(a gate and an inverter), on the 683 nets of the read cones fits. The
equivalence checks below prove the two-gate patch. The OR2 stays in place
with its output open, and its output net loses its wires.

Which group
~~~~~~~~~~~

``scripts/spare_rank.py`` ranks the 56 groups by the route from the six
cells that the change touches (the drivers of the five input nets and the
AND5) around every macro and its 1 um halo, on a 0.5 um grid, since M1 to M4
cannot cross a macro. The logic stands on the west strip by the south-west
corner of lane 0's register file.

.. code-block:: text

   group     routed um  straight um
   c00r2         101.5        100.8
   c00r1         215.5        213.9
   c00r3         242.5        202.2
   c01r2         248.5        249.8
   nearest by straight distance: c00r2

``c00r3`` is the second nearest by straight distance, but it lies behind
the register file, and its route is the third longest. We took ``c00r2``, 14.5
to 18.5 um of route from each cell. Before choosing, the flow's extraction of
the 2.0 database gave the read path through the OR2 147.1 ps of setup slack
at SS and the ``acc_rdata[4]`` hold path 36.4 ps at FF. The new legs leave
the OR2's inputs ahead of an inverter and a buffer, so the path through the
AOI22 has two gates fewer than the old one and about 40 um more wire. In
the group we took the smaller of its two NOR2s and its AOI22.

Routing
~~~~~~~

``eco/2.1/spare_eco.tcl`` rewires the two spares and the AND5's pin on the
2.0 filled database and writes the nets to route. A new net is routed whole
(2). A net that gains a pin keeps its wires (5). A net that loses a pin is
ripped up once its wires are seen on M1 to M4 only, and routed again if
loads remain: the group's two tie nets, which lose six loads, are routed
again, and the OR2's output net keeps no wire. That makes 10 nets rerouted.

``eco/2.1/route_branches.tcl`` then works in a scratch session from the
patched DEF. It holds every net with a wire within 12 um of the change as
special wiring (4,149 nets), drops the nets farther away, and gives each
gaining net a pin on its nearest via on M2 to M4 in place of its old pins,
so the router draws only the branch from there to the new pin. The router
worked on M2 to M4 and left no violation. ``eco/2.1/splice_routes.py`` joins
each branch to its old wires, splitting the one old segment that a branch
met in its middle, and ``eco/2.1/import_wires.tcl`` writes the new wires of
the 10 nets into the rewired 2.0 database, so every other net keeps its 2.0
wires and rules. Reading the whole DEF back instead lost the clock nets'
non-default rule for extraction: a first version of the stage did that, and
its views moved the clock-tree arcs by up to 9.45 ps. In the stage's own
check, the router's rules find no violation in the box of the changed
wires, and the wiring check finds no fault.

.. code-block:: text

   branch: _038995_ spare_c00r2_aoi22_x1/A2 from M4 at 17.340 49.788, 8.655 um from the pin
   branch: _065171_ spare_c00r2_nor_x1/B from M2 at 3.591 60.867, 15.513 um from the pin
   branch: _089750_ spare_c00r2_aoi22_x1/A1 from M2 at 3.699 62.829, 17.991 um from the pin
   branch: _089752_ spare_c00r2_nor_x1/A from M3 at 2.637 59.859, 15.324 um from the pin
   branch: net10713 spare_c00r2_aoi22_x1/B2 from M2 at 3.105 62.595, 18.153 um from the pin
   router DRC violations: 0
   wiring faults: 0

``doc/eco-2.1.png`` (``make eco21-picture``) shows the used spares and the
new wires on the 2.0 layout, with the macro outlines drawn over the wiring.

Frozen figures and masks
------------------------

The sign-off's ``[frozen]`` check compares the 2.1 DEF with the 2.0 final
DEF. Every item passed, and the goals on its figures with it:

.. code-block:: text

   PASS  frozen       17 of 17 items passed
         base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
         layer/V4 layer/M5 layer/V5 layer/M6 layer/V6 layer/M7 layer/V7 layer/M8 layer/V8 layer/M9: 0 changes
   goals  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
          nets_rerouted 10 (at most 10)

The 10 nets are the two new nets ``eco21_info_read`` and
``eco21_rdata4_term``, the five branched nets ``_038995_``, ``_065171_``,
``_089750_``, ``_089752_`` and ``net10713``, the tie nets
``spare_c00r2_low0`` and ``spare_c00r2_low1``, and ``_089787_``, the OR2's
output, which lost its wires.

``make eco21-masks`` compares the 2.0 and 2.1 GDS layer by layer
(``scripts/gds_layer_diff.py``) and fails if a held layer differs:

.. code-block:: text

   M2            20/0    116 shapes, 0.5180 um2
   V1            21/0    27 shapes, 0.0087 um2
   V2            25/0    44 shapes, 0.0143 um2
   M3            30/0    99 shapes, 0.7347 um2
   V3            35/0    21 shapes, 0.0091 um2
   M4            40/0    32 shapes, 0.7626 um2
   layers that differ: M2 M3 M4 V1 V2 V3 (6 of 44 layer/datatypes, 7 compared in full)

The change costs six masks: V1, M2, V2, M3, V3 and M4. M1 and the base
layers are those of 2.0. The script was seen to fail once, on a copy of the
2.0 GDS with one M6 shape moved by 20 nm and V4 to M9 held (``FAIL  held
layers differ: M6 (60/0)``, exit 1), and to pass the 2.0 GDS against itself.

Timing
------

The sign-off run timed both modes at SS, TT and FF. Its worst paths are
those of 2.0; no path through the change is among them. ``make
eco21-spare-paths`` then timed every path through the two used spares, one
corner and mode a session, with the parasitics that the sign-off run
extracted at that corner and the project's SDC (with its 5% derate). The
worst of each:

.. list-table::
   :header-rows: 1

   * - Through the used spares
     - SS
     - TT
     - FF
   * - setup, func
     - +178.5 ps
     - +322.5 ps
     - +406.1 ps
   * - hold, func
     - +234.9 ps
     - +158.6 ps
     - +115.6 ps
   * - setup, shift
     - +9,500.5 ps
     - +9,644.5 ps
     - +9,728.1 ps
   * - hold, shift
     - +237.7 ps
     - +158.6 ps
     - +115.6 ps

Each worst setup path runs from a register-port address flop through the
decode into ``acc_rdata[4]``, and each worst hold path from ``acc_we`` or
``acc_addr[0]`` into the same flop. In shift mode ``clk`` runs at 10 ns. The
worst setup path through the AOI22 at SS (``acc_addr[8]`` to
``acc_rdata[4]``) has more slack than the 2.0 path through the OR2 that it
replaces (147.1 ps with the flow's extraction), since it skips the OR2's
inverter and buffer.

The block's worst slack, from the sign-off runs of 2.0 and 2.1 in the same
``make signoff``, is unchanged but for TT setup, whose worst path
(``txref_tdata[24]`` into ``u_afb_tx.u_capture``, at the north edge, far
from the change) is 0.3 ps tighter in 2.1; we did not trace that change to
its cause. The shift-mode setup paths end at the lockup latches and move by
1.3 ps at most.

.. list-table::
   :header-rows: 1

   * - Block's worst
     - 2.0
     - 2.1
   * - setup func SS / TT / FF
     - +12.8 / +181.6 / +225.6 ps
     - +12.8 / +181.3 / +225.6 ps
   * - hold func SS / TT / FF
     - +21.4 / +9.6 / +5.6 ps
     - +21.4 / +9.6 / +5.6 ps
   * - setup shift SS / TT / FF
     - +4,820.6 / +4,878.1 / +4,910.1 ps
     - +4,819.3 / +4,877.3 / +4,909.6 ps
   * - hold shift SS / TT / FF
     - +21.4 / +9.6 / +5.6 ps
     - +21.4 / +9.6 / +5.6 ps

DRC
---

``scripts/gds_window_diff.py`` on the 2.0 and 2.1 GDS of the working build
found shapes changed in four of the 315 windows of 10 um that the DRC
check lays over the die, all on the west edge below lane 0's register file:

.. code-block:: text

   windows: 35 by 9, 315 in all
   changed windows: 4: 175 176 210 211

The sign-off run's own draw holds none of them. The draw of a seed depends
on the seed alone (seed 1 drew the same 63 windows on the 2.0 and the 2.1
GDS), and of the seeds run on 2.0, seed 1 draws windows 175 and 211 and
seed 2 draws 176 and 210. Both ran on the release's 2.1 GDS, each with its
own output folder (``signoff run signoff/driftwood_sic4_eco.toml --only drc
--seed N -j 4``, 24 minutes each). ``scripts/drc_windows.py`` on the two:

.. code-block:: text

   rel-seed1  drc fail  1464 s  63 windows
   rel-seed2  drc fail  1438 s  63 windows
   judged at least once: 111 of 315 windows (35.2%), 10687.0 of 30318.7 um2 of the die (35.2%)
   distinct markers: 30 (M4.S.2), 30 inside a macro's outline, 0 outside

Each seed's check fails on M4.S.2 markers at fakeram pins, the markers of
2.0 (``drc_macro_pins``), and none lies in a changed window or outside a
macro. The four changed windows have no marker, so nothing needed a fix.

Bench, equivalence and own checks
---------------------------------

The 2.1 bench patch (``eco/2.1/bench.patch``) makes every INFO compare take
``[3:0]`` as LANES and ``[7:4]`` as the revision of the sources under test,
held in one ``REVISION`` parameter of each bench (1 in the 2.1 copy), and
adds the case ``+test=info``, which reads INFO and expects LANES 4 and
REVISION 1. A failing run of the top-level bench now also ends in
``$fatal``, since its ``BENCH FAIL`` line alone left the simulator's exit
status at 0. The case was run once on the 2.0 RTL (a scratch copy of the 2.1
sources with the 2.0 ``regs.sv``), where it fails as it must:

.. code-block:: text

   poppy sim -f .../info20/files.f --top driftwood_sic_tb ... +test=info
   ERROR cycle 531: INFO reads 00000004 (LANES 4, REVISION 0), expected LANES 4, REVISION 1
   BENCH FAIL
   FATAL: .../src20/tb/driftwood_sic_tb.sv:144: 1 errors

The same case through the sign-off's bench on that copy ended in ``SIGNOFF
FAIL`` with ``fail run/test=info: BENCH FAIL``. On the 2.1 sources the
sign-off's bench passed all 8 runs, and its gatesim passed the info case on
the synthesized and the final netlist from three random starts and from all
ones. The patched four-state, lane-count (2 to 6 lanes) and random-start
reset benches (seeds 7, 3 and 11 at four lanes) pass on the 2.1 sources
(``make eco21-sims``), and the patched four-state and lane benches fail on
the 2.0 RTL with ``INFO: read of 0x004 gave 00000004, expected 00000014``.
The model takes the revision as an argument (0 by default, so 1.x and 2.0
stay right), and ``make model-check`` passes.

Equivalence:

* ``equiv`` of the sign-off run, the ECO's final netlist against the
  patched RTL's synthesized netlist: PASS, 6 of 6 items.
* ``make eco21-layout-equiv``, the open-tool check on the same pair:
  ``EQUIVALENT``, with the 112 spare flops as the only unpaired registers
  and 782 spare gates with open outputs (the two used ones drive logic).
* ``make eco21-synth-equiv``, the patched netlist against the patched RTL:
  ``Verdict: EQUIVALENT (exit 0)``.
* ``rtl`` of the sign-off run: PASS; 1,939 of 52,563 compare points rest on
  20,000 random cycles, against 1,949 on 2.0.

The own checks of the 2.1 layout pass: stage spread 9.0 ps at most, ``clk``
skew 26.1 ps at SS and 17.3 ps at FF, SLVT 3.9%, the cloning report, the
floorplan check, 8 chains of 2,154 flops that shift in the ECO's final
netlist, and the route check of the ECO stage. The floorplan check reads
``reports/spares_used.txt`` of the ECO stage:

.. code-block:: text

   ok:   1008 spare cells in 56 groups on a 14 x 4 grid, 0.93% of 108626 standard cells, 132.3 um2; inputs tied, gate outputs open
   ok:   112 spare flops on the free clk tree (112 on a leaf, 0 on the root net before the tree)
   ok:   2 spare cells listed as used, each of its listed master, origin and orientation: spare_c00r2_aoi22_x1 spare_c00r2_nor_x1

With a list that names only ``spare_c00r2_nor_x1``, the same check on the
2.1 DEF fails, as it must:

.. code-block:: text

   FAIL: spare_c00r2_aoi22_x1/A1 is not held by a tie cell of group c00r2
   FAIL: spare_c00r2_aoi22_x1/A2 is not held by a tie cell of group c00r2
   FAIL: spare_c00r2_aoi22_x1/B1 is not held by a tie cell of group c00r2
   FAIL: spare_c00r2_aoi22_x1/B2 is not held by a tie cell of group c00r2
   FAIL: spare_c00r2_aoi22_x1/Y drives a wire
   layout check: 5 failures

On a scratch DEF with two rewired spares it also failed with a list that
gave one of them a wrong origin.

Views
-----

``make eco21-views-compare`` wrote the 2.0 and the 2.1 views and compared
them:

.. code-block:: text

   ok:   lef: macro header and size equal
   ok:   lef: all 201 pins equal
   note: lef obstructions: equal
   ok:   sdc: equal
   ok:   lib ss: the same 1091 tables, 1 of them on other breakpoints; values differ by at most 2.02 ps (cell_fall of reg_rdata[5] from clk_reg, rising_edge, late)
   ok:   lib ff: the same 1091 tables, 0 of them on other breakpoints; values differ by at most 0.8 ps (cell_rise of reg_rdata[5] from clk_reg, rising_edge, early)
   note: lib ss: reg_rdata from clk_reg delay: +0.00 to +2.02 ps
   note: lib ff: reg_rdata from clk_reg delay: +0.00 to +0.80 ps
   note: netlist: 0 instances added, 0 removed
   views compare: all passed
   views compare: the 2.1 abstract equals 2.0's line for line

Every other arc moved by 0.02 ps at most. The ``reg_rdata`` outputs leave
the west strip beside the change, and their nets couple to the new wires.
In the 2.1 SPEF the 9 rewired nets that keep wires gain up to 3.2 fF
(``_089750_``), and 217 other nets change by coupling, 9 of them by more
than 0.1 fF and at most 0.53 fF.

Figures against 2.0
-------------------

Against ``runs/release-2.0.rst``, the whole run of 2.1 gives the same
figures but for the synthesized netlist, which is that of the patched RTL,
the wire of the changed nets, and TT setup, whose worst path at the north
edge is 0.3 ps tighter (section Timing). The 2.0 run of the same ``make
signoff`` repeated its released figures, and its record check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2.0 (87d84a7)
     - release-2.1 (254b3a2)
   * - verdict
     - PASS, 28 checks; ``--release`` PASS, 29 checks
     - PASS, 29 checks; ``--release`` PASS, 30 checks
   * - die, placed cells, utilization
     - 30,318.7 um2, 108,626 (1,008 spare), 62.0%
     - the same, 2 spares used
   * - synthesized cells
     - 98,360
     - 98,786 (the patched RTL's netlist)
   * - setup SS / TT / FF
     - +12.8 / +181.6 / +225.6 ps
     - +12.8 / +181.3 / +225.6 ps
   * - hold SS / TT / FF
     - +21.4 / +9.6 / +5.6 ps
     - the same
   * - static drop VDD / VSS, block's share 1.5%
     - 0.87% / 0.89% (6.2 mV)
     - the same
   * - power, TT workload
     - 52.5 mW
     - 52.5 mW
   * - wire, vias
     - 650,258 um, 1,018,998
     - 650,348 um, 1,019,040
   * - DRC in the run, router violations
     - 0 markers on 63 of 315 windows, 0
     - the same 63 windows, none changed by 2.1, 0 markers
   * - coverage, lines / branches
     - 98.9% / 97.7%
     - the same
   * - mutants, all / control
     - 29 of 30 / 19 of 20, survivors 7 and 97
     - the same
   * - ``clk`` skew SS / FF (own check)
     - 26.1 / 17.3 ps
     - the same
   * - stage spread, SLVT, chains
     - 9.0 ps, 3.9%, 8 of 2,154
     - the same

What failed or went unchecked
-----------------------------

* Before the release, a whole ``signoff run`` of the 2.1 configuration in
  the working build folder passed 29 checks and failed ``record`` alone,
  because ``runs/signoff.csv`` had no row for ``driftwood_sic4_eco`` yet;
  the release's ``make signoff RECORD=1`` wrote that row.
* A first version of the ECO stage read the whole spliced DEF back into a
  new database. Its layout passed ``[frozen]``, equivalence, routing and
  the whole run, but its views moved the clock-tree arcs by up to 9.45 ps
  and put the supply pins first in the abstract, because the clock nets'
  non-default rule was lost for extraction. The stage now writes only the
  changed nets' wires into the rewired 2.0 database; the final DEF is the
  same but for spacing.
* DRC of 2.1 was judged on the run's own 63 windows and, with seeds 1 and
  2, on the four windows whose shapes differ from 2.0. The other windows
  hold 2.0's shapes and were not judged again on the 2.1 GDS.
* The equivalence checker was not tried on the ECO's final netlist; for 1.x
  and 2.0 it gave no answer on final netlists, and the open-tool check
  stands in, in CI.
* The choice of cells rests on a random simulation of the read cones, not
  on a proof; the sign-off's ``equiv`` and the open-tool check prove the
  result.
* The scan shift simulation models LVT and SLVT cells by their RVT twins,
  as for 2.0.
* ``drc_macro_pins``, ``mutant_sfb_beat`` and ``mutant_coef_pending`` stay
  open in ``eco/2.1/pending``, as in 2.0.
