signoff-03: whole sign-off run, SIGNOFF PASS
============================================

This run read the layout of commit f494550 (M9 at a 10 um pitch, hold
repaired to a 5 ps margin in the ECO stage), built by ``make fill gds``.
It took 31 minutes and 9.9 GB, ended in ``SIGNOFF PASS`` with 28 checks
passed, and wrote its figures to ``runs/signoff.csv`` (``--record``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 652 s
   PASS  drc          3 of 3 items passed, 1349 s
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1643 s
           note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9
   PASS  rtl          7 of 7 items passed, 1821 s
           note: not a full proof: 1700 of 45645 compare points rest on 20000 random cycles
   SIGNOFF PASS driftwood_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Frozen, antenna, rebuilt, levels and faults do not apply to this block (no
frozen list, no antenna rules in the kit, no hardened sub-block, one level,
no fault list). The record check is not judged in a run that writes the
record.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-02
     - signoff-03
   * - Setup slack, func, SS / TT / FF
     - +13.2 / +201.4 / +240.2 ps
     - +7.0 / +187.6 / +230.9 ps
   * - Hold slack, func, SS / TT / FF
     - +19.5 / +10.3 / +5.9 ps
     - +23.9 / +10.6 / +6.9 ps
   * - Setup slack, shift, SS
     - +653.6 ps
     - +655.5 ps
   * - Clock skew, sign-off's figure
     - 15.2 ps
     - 19.7 ps
   * - Static IR drop (limit 3%)
     - 3.38%
     - 2.91% (20.4 mV)
   * - Power, TT workload
     - 49.3 mW
     - 48.2 mW (macros 26.9, leakage 1.6)
   * - Placed cells, cell area, utilization
     - 94,733, 14,100 um2, 61.3%
     - 94,880, 14,106 um2, 61.4%
   * - Wire length, vias
     - 551,422 um, 880,244
     - 546,385 um, 874,054
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The project's own checks on the same layout (``make own-checks`` and the
scan shift simulation on the final netlist) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Stage balance, SS, routed
     - largest spread 11.1 ps (lane 2), 6.4 and 5.8 ps in lanes 0 and 1, limit 50 ps
   * - Clock tree, ``clk``, derates off
     - insertion 273.4 to 295.4 ps, skew 22.0 ps at SS; 160.8 to 179.4 ps, 18.5 ps at FF
   * - SLVT share
     - 507 of 94,880 cells, 0.5%
   * - Cloning report
     - 163 registers with 426 copies, each for more than one lane
   * - Floorplan
     - utilization, pin edges and layers, macro orientation, supply pins on M8 and M9 only, 8 chains of 1,810 to 1,811 flops
   * - Scan shift, final netlist
     - all 8 chains shift their pattern

Setup at SS has 7 ps and the static drop 0.09% of margin. The drop is
static, fed over the M9 pin shapes, and takes the macros' power from
``[power.macro_mw]``, so it is an estimate that the integration's bump plan
and the SRAMs' real figures can move.

``make signoff`` from an empty build folder at commit b08bbc8 then rebuilt
the layout from synthesis with the same stage figures, ran the scan shift
simulation of the final netlist, the four-state reset simulation and the own
checks, and the whole sign-off again: ``SIGNOFF PASS driftwood_sic: 29
passed``, the record check among them (18 of 18 figures within 2% of
``runs/signoff.csv``). It took 47 minutes and 11.1 GB in all.
