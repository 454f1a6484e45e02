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
and ``reg_rdata[1]`` from ``clk_reg``, against a budget of 4.5 ns; we have
not traced which rerouted wire moves them.

Not checked
-----------

* DRC in this run covered the 60 windows that the command draws; the other
  seeds are in ``runs/release-1.1.rst``.
* The RTL check rests 1,704 compare points on random cycles, as in 1.0.
* The equivalence checker's attempt on the ECO's final netlist is in
  ``tools/README.rst``.
