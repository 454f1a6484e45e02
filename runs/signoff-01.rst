signoff-01: first whole sign-off run
====================================

The first whole ``signoff run signoff/driftwood_sic.toml`` ran on the layout
of eco-01 with the fill stage added (``make fill``), the GDS from
``scripts/merge_gds.py`` and ``[files] def`` on ``build/layout/final.def``.
It took 35 minutes and 11.6 GB, and ended in ``SIGNOFF FAIL``. Most failed
checks failed only because their pending rows, written before routing,
named nothing that still failed. Four checks found real misses.

.. list-table::
   :header-rows: 1

   * - Class
     - Check and item
     - Figure
     - Cause
     - Fix
   * - Test
     - ``crossings``, ``synchroniser/u_regport.req_q``
     - chain 7 ended on ``u_regport.u_req_sync.first_stage``
     - synthesis folds the synchronizer's reset into its data input, so the
       stitching script did not see that the flop's data comes from
       ``clk_reg``
     - the stitching script also knows a first stage by the wrapper's name
   * - Electrical
     - ``electrical``, ``port_buffers``
     - 17 ports meet logic with no buffer
     - the flow never buffered its ports
     - ``buffer_ports`` before placement repair, and a root buffer for
       ``scan_en``
   * - Timing
     - ``slack``, ``hold/shift/SS`` (and TT, FF)
     - -159 ps, 46 endpoints
     - in shift mode the register-port data into ``clk`` flops is held
       against ``clk_reg``, whose tree is 200 ps shorter
     - a hold false path in ``constraints/shift.sdc`` from ``clk_reg`` to
       those flops' functional inputs, which capture nothing while
       ``scan_en`` selects the scan input
   * - Layout
     - ``drc``, ``rule/V6.S.1-2-3`` and ``rule/M7.W.2``
     - 684 and 57 markers in 60 of 297 windows
     - the M6 to M9 via stack put V6 bars 34 nm apart and left M7 pads
       1.6 um wide
     - one column of V6 bars at 340 nm by 80 nm (``flow/pdn.tcl``)

The grid check also reported, through the project's own floorplan check,
that ``pdngen`` had given VDD and VSS pin shapes on M1, M2, M5 and M6 where
the rails and straps meet the core edge. The floorplan now rebuilds both pins
from their M8 and M9 shapes alone.

Buffering the ports then put 20 ps into the scan inputs' path to the first
register-port flops, which the functional constraints held to the 305 ps
stream budget against ``clk``. Every chain starts on register-port flops, so
the scan inputs now take the register port's budget against ``clk_reg`` in
functional mode.

Everything else passed: lock, design, bench (11 of 11), coverage (lines
98.5%, branches 97.2%), mutants (93% and 90%), gatesim (14 of 14), size,
structure, equiv, rtl, placement, macros, grid, routing, lvs, corners,
parasitics, power, ir, clocks, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +5.4 / +97.9 / +151.6 ps
   * - Hold slack, func, SS / TT / FF
     - +22.5 / +10.4 / +4.8 ps
   * - Clock skew, ``clk``
     - 30.0 ps
   * - Power (TT, workload)
     - 48.2 mW
   * - Static IR drop
     - 2.61% (18.3 mV), fed at the 17 M9 pin shapes of each net
   * - Placed cells, utilization
     - 94,994, 61.4%
   * - Router violations
     - 0

The drc check ran on 60 of the die's 297 windows of 10 um, drawn by the
command. 26,066 markers lie in the 14 rules that stock blocks break too, and
are not judged.
