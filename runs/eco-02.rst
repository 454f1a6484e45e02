eco-02: the reset-clear ECO on the release 1.0 layout
=====================================================

The random-start reset run ``reset-random-seed7`` found address 255 of each
filterbank ring left as it was after the reset clear (``runs/bench-02.rst``).
The last clear word takes three edges of the filterbank clock to reach the
ring macro, and the gates of ``u_afb_tx``, ``u_afb_rx`` and ``u_sfb`` closed
with ``idle`` on the third. Release 1.0 is placed by the chip team from its
abstract and models, so the fix went in as a functional ECO on the signed-off
layout (specification, section Release 1.1 ECO).

Patch and test
--------------

``eco/rtl.patch`` brings the sequencer's ``sweep_done`` out as ``sweep_end``
and adds it to the three filterbank gate enables. No register is added.
``eco/reset_random_tb.patch`` adds the rule to the random-start reset bench:
each filterbank gate passes the three edges of the last clear word, and when
it closes its ring macro holds no pending write. ``make eco-reset-runs``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - reset-random-1.0-seed7-lanes3
     - 1.0
     - open, ``reset_clear`` (21 misses, among them the third edge blocked in
       each of the three reset clears, for each filterbank)
   * - reset-random-1.1-seed7-lanes3, seed3, seed11
     - patched
     - PASS, 6 clear sweeps judged in each
   * - reset-random-1.1-seed7-lanes2, lanes6
     - patched
     - PASS

On the patched copy ``make eco-synth-equiv`` ended ``EQUIVALENT`` (the
patched netlist against the patched RTL), the four-state run passed, and
the sign-off bench, coverage (98.5% lines, 97.2% branches) and mutants
(28 of 30, 18 of 20) gave the figures of 1.0. Resynthesis gave 89,301 cells
by the sign-off's count (1.0: 87,599), since synthesis restructures more than
the changed cones.

ECO stage
---------

``eco/cone_patch.py`` simulates the patched netlist and the 1.0 final
netlist from the same random register, port and macro values (4,096
vectors, ``scan_en`` at 0, each register copy on its original). Of 15,733
endpoints, 3 differ: the data inputs of ``afb_tx_open``, ``afb_rx_open`` and
``sfb_open``. Their cones are taken from the patched netlist down to nets that
the layout already has:

.. code-block:: text

   eco_2 AND3x1_ASAP7_75t_R  A=_014220_ B=_000565_ C=_014424__lane0_q
   eco_1 NAND2x1_ASAP7_75t_R A=_012132_ B=eco_net_2_Y  -> afb_rx_open D
   eco_3 NAND2x1_ASAP7_75t_R A=_012131_ B=eco_net_2_Y  -> afb_tx_open D
   eco_4 NAND2x1_ASAP7_75t_R A=_012133_ B=eco_net_2_Y  -> sfb_open D

``eco/function.tcl`` (``make eco-layout``, 24 s) adds the four cells to the
1.0 filled database, moves the three D pins, removes the three old enable
gates that lost their loads (``_134302_``, ``_134307_``, ``_134324_``), places
the new cells beside their loads with every start cell locked, removes the
wires of the 18 nets whose pins changed, routes them again and fills the
rows. The router reported no violation and no wiring fault.

The worst slacks through the new cells, in the flow's extraction after the
ECO:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +185.4 (``eco_2``, ``eco_4``)
     - +121.6 (``eco_4``)
   * - FF
     - +437.1 (``eco_2``, ``eco_4``)
     - +54.7 (``eco_4``)

Sign-off
--------

``signoff run signoff/driftwood_sic_eco.toml --record`` on the ECO layout
(run ``signoff-eco-01``, on the layout that commit b39835f builds, whose
``final.def`` has the SHA-256 054050f3…) ended in
``SIGNOFF PASS`` with 29 checks. Its ``[frozen]`` check compares the layout
with the 1.0 ``final.def``:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 726 s
           note: placement: frozen.except allows 3 changes
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS driftwood_sic_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - signoff-eco-01
     - Goal
   * - cells added
     - 4
     - at most 6
   * - cells removed
     - 3 (excepted by name)
     - at most 3
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 18
     - at most 24

Ports, pins, pin order, outline, placement, clock tree and the layers V7 to
M9 are unchanged. Signal wires changed on M1 to M7, where the rerouted nets
run; two of them (``net7152``, ``net1006``) are long buffered nets that lost
a load and were rerouted in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release-1.0)
     - 1.1 (signoff-eco-01)
   * - Setup slack, func, SS / TT / FF
     - +13.2 / +171.9 / +217.1 ps
     - +13.1 / +173.1 / +217.2 ps
   * - Hold slack, SS / TT / FF
     - +22.6 / +9.7 / +5.8 ps
     - +22.6 / +9.7 / +5.8 ps
   * - Static IR drop, VDD
     - 2.91%
     - 2.91%
   * - Power, TT workload
     - 48.8 mW
     - 48.8 mW
   * - Placed cells, utilization
     - 95,847, 61.8%
     - 95,848, 61.8%
   * - Wire length, vias
     - 544,555 um, 886,806
     - 544,720 um, 886,874
   * - Synthesized cells (``files.synth``)
     - 87,599
     - 89,301
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The own checks passed on the ECO layout (``make eco-own-signoff-checks``):
stage spread at most 8.6 ps, ``clk`` skew 32.7 ps at SS (open, as in 1.0)
and 22.3 ps at FF, SLVT 98 of 95,848 cells, the 8 chains of 1,863 to 1,864
flops holding every flop but the 6 exempt ones, every chain shifting in the
final-netlist simulation. The ECO stage's route check (``make
eco-route-check``) passed.
``make eco-layout-equiv`` proved the ECO's final netlist equal to the
patched netlist (ABC: networks are equivalent).

Views
-----

``make eco-views-compare`` wrote the views of the ECO layout and compared
them with those of 1.0:

.. code-block:: text

   ok:   lef: macro header and size equal
   ok:   lef: all 201 pins equal
   note: lef obstructions: M2 -1 +1, M3 -5 +5, M4 -26 +19, M5 -92 +87, M6 -18 +21, M7 -12 +14
   ok:   sdc: equal
   ok:   lib ss: the same 1091 tables; values differ by at most 6.33 ps (cell_rise of reg_rdata[15] from clk_reg, rising_edge)
   ok:   lib ff: the same 1091 tables; values differ by at most 16.39 ps (cell_fall of reg_rdata[15] from clk_reg, rising_edge)
   note: netlist: 4 instances added, 3 removed

The LEF views are not equal line for line. Outline and all 201 pins are
the same, but the obstructions on M2 to M7 follow the block's wires and
moved where the 18 nets were rerouted (301 changed lines). The chip blocks
M1 to M7 over the whole outline (integration notes, Routing layers), so the
change does not reach it. The largest model changes are on ``reg_rdata[15]``
and ``reg_rdata[1]`` from ``clk_reg``, against a budget of 4.5 ns. The next
section traces them.

Model changes
~~~~~~~~~~~~~

The view generation repeats. We built the 1.0 views twice from one database
(``make views VIEWS_DIR=build/views_a`` and ``VIEWS_DIR=build/views_b``,
2 threads), and every view came out byte-identical, also to the release-1.0
views, which were written with 4 threads. Only the stamp files differ, since
they name their folder. The ECO's views built again were also identical to
those compared above. The differences therefore come from the layout.

The FF figure of 16.39 ps was not a timing change. The model writer picks
the load breakpoints of each table from its values, and the early
``cell_fall`` of ``reg_rdata[15]`` has 11.52 fF as its fourth load point in
the 1.0 model and 23.04 fF in the 1.1 model. The comparison took the values
by position, so it set 159.16 ps at 11.52 fF against 175.54 ps at 23.04 fF.
``scripts/view_compare.py`` now compares two tables at the breakpoints of
both, by the timer's linear interpolation:

.. code-block:: text

   ok:   lib ss: the same 1091 tables, 0 of them on other breakpoints; values differ by at most 6.33 ps (cell_rise of reg_rdata[15] from clk_reg, rising_edge, late)
   ok:   lib ff: the same 1091 tables, 1 of them on other breakpoints; values differ by at most 2.723 ps (cell_fall of reg_rdata[15] from clk_reg, rising_edge, early)

The real change comes from a neighbouring wire. The ECO rerouted
``net7152``, a long buffered reset net that lost a load, in full. Its new M6
run lies on the track next to ``net2992`` for 9.12 um, and its new M4 run on
the next track for 4.99 um. ``net2992`` joins the inverter ``_102125_``
behind the flop ``u_regport.reg_rdata[15]`` to ``rebuffer2992`` and the
output buffer. Its own wires are unchanged (the same resistances in the
SPEF), but the flow's extraction for timing counts coupling as capacitance
to ground, so ``net2992`` rose from 6.635 to 7.705 fF. The old M6 run of
``net7152`` lay beside ``_011835_``, the output of the flop of
``reg_rdata[1]``, which lost 0.35 fF, so that arc became faster. Every net
of the ``clk_reg`` tree kept its capacitance to 0.001 fF, and the clock
arrives at both flops at the same time in 1.0 and 1.1.

Wires of 1.1 that the ECO laid beside ``net2992``, from the two
``final.def`` files:

.. code-block:: text

   net7152  M6 (5.868,59.984)-(15.468,59.984)  beside net2992 M6 (1.020,60.048)-(14.988,60.048): 9.120 um at 0.064 um
   net7152  M4 (15.468,60.012)-(20.457,60.012) beside net2992 M4 (14.988,60.060)-(20.892,60.060): 4.989 um at 0.048 um
   _014220_ M4 (14.844,60.156)-(17.532,60.156) beside net2992 M4 (14.988,60.060)-(20.892,60.060): 2.544 um at 0.096 um
   removed: net7152 M4 (21.084,60.060)-(27.405,60.060), 3.168 um at 0.096 um

The late path to ``reg_rdata[15]`` at SS, 1.0 then 1.1, in the model's
constraints:

.. code-block:: text

        2    6.511   69.243  124.095  195.958 v u_regport.reg_rdata[15]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        1    7.142   67.991   51.870  250.138 ^ _102125_/Y (INVx2_ASAP7_75t_R)
                     68.508    3.467  253.605 ^ rebuffer2992/A (BUFx2_ASAP7_75t_R)
                                      335.429   data arrival time

        2    6.518   69.285  124.120  195.983 v u_regport.reg_rdata[15]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        1    8.212   75.990   55.411  253.706 ^ _102125_/Y (INVx2_ASAP7_75t_R)
                     76.669    4.215  257.921 ^ rebuffer2992/A (BUFx2_ASAP7_75t_R)
                                      342.066   data arrival time

.. list-table::
   :header-rows: 1

   * - Late clock-to-output at 0 ps and the first load
     - 1.0
     - 1.1
   * - ``reg_rdata[15]``, SS, rise and fall
     - 305.17 and 293.56 ps
     - 311.50 and 298.87 ps
   * - ``reg_rdata[15]``, FF, rise and fall
     - 150.04 and 148.01 ps
     - 152.75 and 150.70 ps
   * - ``reg_rdata[1]``, SS, rise and fall
     - 329.86 and 319.23 ps
     - 327.80 and 316.95 ps
   * - ``reg_rdata[1]``, FF, rise and fall
     - 162.61 and 160.29 ps
     - 161.70 and 159.38 ps

Every other arc moved by less than 0.1 ps. The coupling reaches further
than the models show: of the nets that the ECO stage did not reroute, 1,349
changed capacitance in the SPEF, 53 of them by more than 0.1 fF and the
most by 1.78 fF (``net6584``). The 1.1 parasitics therefore differ from
those of 1.0 beyond the rerouted nets.

Not checked
-----------

* DRC in this run covered the 60 windows that the command draws; the other
  seeds are in ``runs/release-1.1.rst``.
* The RTL check rests 1,704 compare points on random cycles, as in 1.0.
* The equivalence checker's attempt on the ECO's final netlist is in
  ``tools/README.rst``.
* The views come from the flow's extraction, which counts coupling as
  capacitance to ground. No run has timed 1.0 or 1.1 with coupling and
  crosstalk, so the change beside ``net2992`` is given only as that
  extraction sees it.
