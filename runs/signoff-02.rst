signoff-02: whole sign-off run after the fixes of signoff-01
============================================================

This run read the layout rebuilt from synthesis with the fixes that
signoff-01 called for, and with the macro clock buffers raised from BUFx6f
to BUFx12f. It took 32 minutes and 9.8 GB, and ended in ``SIGNOFF FAIL`` on
one check: ``ir``. Every other check passed, 27 in all, drc and lvs among
them. Its figures were written to ``runs/signoff.csv`` and are replaced by
those of signoff-03.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1718 s
           fail drop/VDD: 3.3323 % (at most 3), 23.3 mV at u_sfb.u_taps.u_macro (147.313, 5.424)
           fail drop/VSS: 3.3757 % (at most 3), 23.6 mV at g_lane[1].u_lane.u_history.u_macro (245.779, 78.528)
           note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9

The drop rose from 2.61% in signoff-01 because the V6 fix left four bars in
each M6 to M9 stack instead of 15. The worst points sit at macros on the
south and north edges, which draw their current from M4 pins through the M5
straps, farthest from a stack. The M9 pitch now halves to 10 um, which
doubles both the stacks along every M6 strap and the M9 pin shapes that feed
the grid (signoff-03).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - signoff-02
   * - Setup slack, func, SS / TT / FF
     - +5.4 / +97.9 / +151.6 ps
     - +13.2 / +201.4 / +240.2 ps
   * - Hold slack, func, SS / TT / FF
     - +22.5 / +10.4 / +4.8 ps
     - +19.5 / +10.3 / +5.9 ps
   * - Hold slack, shift, SS
     - -159.0 ps
     - +19.5 ps
   * - Clock skew, ``clk``, sign-off's figure
     - 30.0 ps
     - 15.2 ps
   * - Ports without a buffer
     - 17
     - 0
   * - DRC markers judged (60 of 297 windows)
     - 741
     - 0
   * - Static IR drop
     - 2.61%
     - 3.38%
   * - Power (TT, workload)
     - 48.2 mW
     - 49.3 mW
   * - Placed cells, utilization
     - 94,994, 61.4%
     - 94,733, 61.3%

The project's own checks passed on this layout (``make own-checks``): the
lanes' MAC stages lie within 11.6 ps of each other, ``clk`` skew is 24.9 ps
at SS and 17.4 ps at FF by ``scripts/clock_tree.tcl``, SLVT is 2.3% of the
cells, 163 registers have 426 copies for more than one lane, and the scan
shift simulation passes through all eight chains of the final netlist.
