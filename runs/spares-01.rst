spares-01: spare cells in the 2.0 layout
========================================

Release 2.0 gets spare cells for later metal-only ECOs. We ran the four-lane
netlist (98,374 cells, 16,540 registers) through the clock tree in
``build/sic4``, once without spares and once with them, and checked the
spares at each stage.

Spare cells
-----------

The clone stage places 56 groups on a 14 by 4 grid (pitch 23.68 by
20.72 um) before it stitches the chains, so legalization places the spares
and the stitcher orders the spare flops by location with the other flops.
Six groups whose grid point touched a macro or its halo moved by 0.5 to
6.5 um within their own grid cell. The settings give the group content in
their SPARE CELLS section.

.. list-table::
   :header-rows: 1

   * - Cell in each group
     - Masters
     - Held
   * - ``nand_x1``, ``nand_x2``
     - NAND2x1, NAND2x2
     - dont_touch, inputs tied low
   * - ``nor_x1``, ``nor_x2``
     - NOR2x1, NOR2x2
     - dont_touch, inputs tied low
   * - ``inv_x1``, ``inv_x2``
     - INVx1, INVx2
     - dont_touch, inputs tied low
   * - ``buf_x2``, ``buf_x4``
     - BUFx2, BUFx4
     - dont_touch, inputs tied low
   * - ``mux_x1``, ``mux_x2``
     - AO22x1, AO22x2 (the kit has no mux)
     - dont_touch, inputs tied low
   * - ``aoi21_x1``, ``aoi22_x1``
     - AOI21x1, AOI22x1
     - dont_touch, inputs tied low
   * - ``oai21_x1``, ``oai22_x1``
     - OAI21x1, OAI22x1
     - dont_touch, inputs tied low
   * - ``flopa_x1``, ``flopb_x1``
     - SDFHx1
     - free, D tied low, on ``clk``, ``scan_en`` and a chain
   * - ``tie0``, ``tie1``
     - TIELOx1
     - dont_touch, up to 20 inputs each

All masters are RVT. A cell is named ``spare_c<column>r<row>_<label>``, and
its tie net ``spare_c<column>r<row>_low<n>``. The clone stage writes the
groups with their locations, the cells by master and their area to
``reports/spares.txt`` in the layout folder, and the layout check reads it.

An ECO must clear dont_touch on a spare gate and on its tie net before it
rewires them. A spare flop is free already: the ECO moves its D off the tie
net and adds loads to its QN, which stays on its chain, so the clock tree
and the chains stay as they are.

AOI and OAI exist outside the barred xp sizes at x1 only, so each group has
two forms of them instead of two strengths. The first run had one SDFHx2
flop in each group, and timing repair at placement took all 56 down to
SDFHx1. The layout check failed on them, and both flops are now x1. A flop
can't be held by dont_touch, since the tree builder must move its clock pin
to a leaf.

The outline adds the spares' 132.3 um2 to the placed cell area, which makes
the core 27,474.1 um2 instead of 27,264.1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - without spares
     - with spares
   * - placed cells
     - 103,840
     - 104,918
   * - spare cells
     - 0
     - 1,008 (0.96%): 784 gates, 112 flops, 112 tie cells
   * - placed cell area
     - 15,629.9 um2
     - 15,743.6 um2, of it 132.3 um2 spares
   * - utilization
     - 66.6%
     - 66.5%
   * - setup WNS / TNS at SS, placed
     - -22.1 / -3,819.4 ps
     - -13.3 / -285.7 ps
   * - chain lengths
     - 2,141 (3 chains), 2,140 (5)
     - 2,155 (3 chains), 2,154 (5), spread 0.05%
   * - scan shift on the placed netlist
     - not run
     - all 8 chains pass

The two placements differ in outline, so their slack differs by placement
noise, not by the spares. After the tree (``make sic4-cts``, 108,058 cells)
setup WNS at SS was +3.4 ps and hold WNS +14.4 ps at SS and +5.1 ps at FF.

The layout check on the placed DEF (``make sic4-layout-check``)::

    ok:   all 17241 flops on a chain but 6 exempt (u_rst_sync.* u_rst_reg_sync.* u_rst_port_sync.*)
    ok:   8 chains of 2155 2155 2155 2154 2154 2154 2154 2154 flops (spread 0.05%)
    ok:   1008 spare cells in 56 groups on a 14 x 4 grid, 0.96% of 104918 standard cells, 132.3 um2; inputs tied, gate outputs open
    ok:   112 spare flops on the free clk tree (0 on a leaf, 112 on the root net before the tree)

Its utilization section fails, without spares as well (66.6% against a
planned 60.6%), because the settings still derive the outline from a
netlist cell area of 12,234.9 um2 where synthesis now gives 16,124.8.

Clock tree
----------

The same check with ``CHECKS="scan spares"`` on a DEF written from
``3_cts.odb`` passed and found all 112 spare flops on a leaf of the free
``clk`` tree, none behind a clock gate. ``SPARE_CLOCKS`` wrote each flop's
leaf::

    spare_c00r0_flopa_x1   clkbuf_leaf_115_clk BUFx12f_ASAP7_75t_L        7.18 um 8 levels free
    spare_c00r1_flopa_x1   clkbuf_leaf_119_clk BUFx6f_ASAP7_75t_L        10.80 um 8 levels free

.. list-table::
   :header-rows: 1

   * - Leaf buffer to flop (Manhattan)
     - Median
     - 90th percentile
     - Largest
   * - spare flops (112)
     - 13.5 um
     - 26.2 um
     - 46.4 um
   * - other ungated flops (3,897)
     - 3.0 um
     - 5.9 um
     - 39.1 um

Only 177 leaves drive ungated flops, as 13,226 of the 17,158 ``clk`` flops
sit behind the 7 clock gates, so a spare group is a median 12.3 um from the
nearest such leaf. 82 spare flops hang on that nearest leaf, and the others
on one at most 25.9 um further. The spare flops sit 7 or 8 buffers below
the ``clk`` port. Distances are between the cells' origins.

Equivalence
-----------

``scripts/layout_equiv.py`` now accepts a register without a partner only
when it is a flop of the final netlist, named as a spare, whose output
reaches nothing or, through buffers and inverters, only scan inputs and
``scan_out``. On the placed netlist against the synthesized one::

    final: 112 spare flops on scan paths only, 784 spare gates with open outputs, 0 cells named as spares in use
    miter: 1009 output bits, 16377 register pairs, 589 copies on their originals, 112 registers in one netlist only (spare flops), 947627 gates
    abc: Networks are equivalent.  Time =     3.54 sec
    layout-equiv: synthesized 16540 registers, final 17241 registers, 1470 macro pins cut, 205 s, EQUIVALENT

Planted faults
--------------

Each check was run on copies with a fault planted, and each failed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Result
   * - one NOR2 input taken off its tie net
     - layout check, placed DEF
     - ``spare_c03r1_nor_x2/B is not held by a tie cell of group c03r1``
   * - a spare flop's clock moved behind the clock gate of ``u_sfb``
     - layout check, placed DEF
     - ``spare_c05r2_flopa_x1 sits behind a clock gate``
   * - a spare buffer's output put on a net
     - layout check, placed DEF
     - ``spare_c07r0_buf_x2/Y drives a wire``
   * - a spare flop's clock moved from its leaf to the ``clk`` port net
     - layout check, DEF after the tree
     - ``1 spare flops hang on the clk port net and on no leaf of the tree``
   * - SDFHx2 spare flops resized by repair (first run)
     - layout check, placed DEF
     - 56 faults such as ``spare_c00r0_flop_x2 is a SDFHx1_ASAP7_75t_R``
   * - no spare report
     - layout check
     - error, ``cannot read the spare report``
   * - the 2.0 DEF read with the 1.x settings
     - layout check
     - ``1008 cells named spare_ but no spare cells in the settings``
   * - a spare flop's output on an AND2 input in logic
     - layout equivalence
     - ``register spare_c05r2_flopa_x1, named as a spare but it drives A of _105091_``, FAILED
   * - a spare flop renamed ``extra_c05r2_flopa_x1``
     - layout equivalence
     - ``final only: register extra_c05r2_flopa_x1``, FAILED

With the 1.x settings, the spares section passed on a placed DEF of release
1.1 (no spare cells in the settings or the layout). The 1.x settings define
no ``spare_`` variable, and the clone stage sources the spare script only
where ``spare_grid`` exists, so the 1.x flow runs the same commands as
before.

Not checked
-----------

The run stopped after the tree: no routing, fill, sign-off or final
netlist, so the equivalence ran on the placed netlist. The dont_touch marks
are kept in the database only, so the DEF checks can't see them. Every
repair step reports the 112 tie cells as holding too many pins and leaves
them, because they are dont_touch. The spares were not used in an ECO.
