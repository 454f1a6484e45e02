place-04: the four-lane derivative through routing and fill
===========================================================

We ran ``make sic4-fill`` (6 threads) on commit 7746f38, with the 2.0 outline,
the spare cells, the clock gates placed at their registers and the 2.0 power
grid, and then ``make sic4-own-checks``. The same layout inputs are in the
clean-checkout run of ``runs/signoff-05.rst``. An earlier pass with the 1.x
grid and without spare cells or gate placement (the layout of the first 2.0
sign-off run, see ``runs/signoff-05.rst``) gave +7.3 ps at SS after the ECO
stage.

Floorplan
---------

The outline is 347.652 um by 87.21 um (323 rows by 6,438 sites), derived in
the specification (Release 2.0, Floorplan). The floorplan stage sized the
columns from the four-lane netlist::

    column band       cells   6963.6 um2, macros 1238.5 um2, 176.13 um wide
    column g_lane[0]  cells   1621.1 um2, macros  321.9 um2,  41.39 um wide
    column g_lane[3]  cells   1611.3 um2, macros  321.9 um2,  41.16 um wide
    west strip 6.70 um, lanes 41.36 um each, centre band 175.50 um (50% of 347.65)

Lanes 0 and 1 stand west of the band and lanes 2 and 3 east of it
(``doc/floorplan-2.0.png``). The cloning step copied 163 broadcast registers
into 586 copies (426 at three lanes), one for each lane beyond the one that
keeps the original.

Placement and routing
---------------------

The worst paths after placement, with ideal clocks, are inside units, not on
the broadcast buses::

     slack  start -> end
     -22.0  g_lane[3].u_lane.fmac_s1_w_re[2] -> g_lane[3].u_lane.fmac_s2_ac_lo[18]
     -21.8  g_lane[2].u_lane.fmac_s2_bd_lo[9] -> g_lane[2].u_lane.fmac_s3_prod_re[32]
     -21.4  u_recip.error1_s9[2] -> u_recip.up2_s10

Global routing began with 2,579 tracks of overflow on 1,868 edges (573 on
540 at three lanes), mostly on M5 over the small SRAMs, where the 2.0 grid
runs its dense straps, and ended with none after rip-up. Detailed routing
and the ECO stage left no violation.

.. list-table::
   :header-rows: 1

   * - Stage (flow extraction after routing)
     - 1.0
     - 2.0
   * - placed cells
     - 91,968
     - 104,910 (1,008 spare)
   * - placed WNS at SS, ideal clocks
     - -20.7 ps
     - -22.0 ps
   * - tree repaired, setup / hold SS / hold FF
     - +1.5 / +21.2 / +5.5 ps
     - +11.4 / +18.1 / +5.0 ps
   * - global route repaired
     - +7.2 / +22.0 / +5.5 ps
     - +7.0 / +21.6 / +5.6 ps
   * - after the ECO stage
     - +8.4 / +22.1 / +5.6 ps
     - +5.8 / +21.5 / +5.8 ps
   * - routed cells, SLVT share
     - 95,847, 0.1%
     - 108,626, 3.9%
   * - global-route wire length
     - 718,140 um
     - 854,691 um
   * - router violations
     - 0
     - 0

The routed picture (``make sic4-picture``) shows the upper signal layers
densest over the west lanes and the band, and the east lanes' column lighter
above the logic, with the lanes' macros clear at the north edge. The
placement picture shows each lane compact in its column and the band's units
in the order of the 1.x layout.

Clock-gate placement
--------------------

Each clock gate is placed at the centre of its registers before the tree is
built. The branch report of the clock-tree check (``make clock-tree`` on the
1.0 layout, ``make sic4-clock-tree`` here) gives, at SS, the arrival at each
gate's clock pin and at its first and last registers, in ps, with the cells
of the free tree ahead of the gate:

.. list-table::
   :header-rows: 1

   * - Branch
     - 1.0 (gate / first / last, cells)
     - 2.0 (gate / first / last, cells)
   * - ``g_lane[0]``
     - 191.3 / 313.6 / 323.4, 8
     - 167.8 / 294.0 / 305.7, 5
   * - ``g_lane[1]``
     - 175.5 / 295.1 / 306.2, 6
     - 166.8 / 297.8 / 309.3, 5
   * - ``g_lane[2]``
     - 177.6 / 294.3 / 303.8, 6
     - 168.6 / 289.0 / 302.7, 5
   * - ``g_lane[3]``
     - none
     - 170.0 / 288.4 / 300.2, 5
   * - ``u_cg_afb_rx``
     - 121.4 / 296.8 / 310.8, 5
     - 168.2 / 283.6 / 298.0, 5
   * - ``u_cg_afb_tx``
     - 182.2 / 308.6 / 326.9, 8
     - 143.1 / 292.7 / 306.8, 4
   * - ``u_cg_sfb``
     - 172.2 / 295.2 / 304.7, 6
     - 167.2 / 294.1 / 299.8, 5
   * - ``clk``, all sinks (skew)
     - 294.3 to 326.9 (32.7)
     - 283.3 to 309.3 (26.1)

In 1.0 the gates of lane 0 and ``u_afb_tx`` sat behind eight cells of the
free tree, two more than the others, and their branches started 15 to 18 ps
late; their feed wires (36 and 29 um) cost only 3 ps. In 2.0 every gate but
that of ``u_afb_tx`` is behind five cells, and no branch starts late. On this
outline, a trial of the clock-tree stage without the spare cells gave 23.5 ps
without gate placement and 21.2 ps with it, at SS after routing.

Own checks
----------

All pass: stage spread at most 9.0 ps in every lane, ``clk`` skew 26.1 ps at
SS and 17.3 ps at FF (earliest a spare flop on its leaf, latest the write
clock of lane 1's bank macro), SLVT 3.9%, every copy serves more than
one lane, routed utilization 62.0%, 8 chains of 2,154 flops with every flop
on a chain but the six exempt ones, and 1,008 spare cells in 56 groups with
the 112 spare flops on leaves of the free tree.

The skew is close to the 30 ps aim. The clock-tree trial of this outline
read 21.2 ps with gate placement alone, a pass with the spare cells and the
1.x grid 23.9 ps, and the pass before the last change to the band straps
28.7 ps. Here the earliest arrival is a spare flop, and spare
flops hang on leaves up to 46 um away, so they are the first place to look if
the skew grows. The SLVT
share is 3.9%, against 1.2% with the 1.x grid on this outline, since the
dense M5 straps take routing tracks from the logic over the small SRAMs.
