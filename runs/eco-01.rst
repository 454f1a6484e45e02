eco-01: setup repair on the routed layout
=========================================

The ECO stage (``make eco``) starts from the routed database of route-01 and
its extracted parasitics at SS and FF. It sizes and swaps pins with the cells
held in place, tries buffering (which gained nothing and was taken back),
and frees SLVT for one pass only where ``clk`` paths still miss. Unchanged
cells are locked around legalization, and only the nets on changed cells are
rerouted. It took about 35 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - SLVT
     - Router violations
   * - route, extracted
     - -6.7
     - -7.2
     - 22.4 / 5.9
     - 2.3%
     - 0
   * - ECO, extracted
     - +0.7
     - 0
     - 22.4 / 5.9
     - 2.3%
     - 0

Four cells were resized (to -0.3 ps) and one full adder went from LVT to
SLVT (to +0.7 ps). Five cells changed and 13 nets were rerouted, plus 64
nets whose wires the withdrawn buffering pass had stripped; the router wired
them again from the incremental guides with no violation and no wiring
fault. Setup at FF is +157.6 ps.

The margin of 0.7 ps is thin: the paths are the sums of partial products
named in place-03, and one more register stage there is the lasting cure.
