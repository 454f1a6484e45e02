place-03: placement in CI at commit 9f2de61
===========================================

``make ci`` ran on a clean clone of commit 9f2de61 (pins on M4 and M7, supply
pins joined after placement, the basis generator's field select by case) in
11 minutes 11 seconds, and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - synthesized cells
     - 89,718
     - 87,611
   * - placed cells
     - 94,046
     - 91,435
   * - utilization
     - 61.1%
     - 60.0%
   * - setup WNS / TNS at SS, LVT and RVT
     - +17.0 / 0 ps
     - -84.9 ps / not recorded
   * - setup WNS / TNS at SS, final
     - +17.0 / 0 ps
     - -20.2 / -769.5 ps
   * - SLVT cells
     - 0%
     - 20.0%
   * - loose supply pins
     - 3,066 (before the fix)
     - 0

The same flow gives +17 ps with no SLVT on one netlist and -84.9 ps before
SLVT on the next, a synthesis with 2,100 fewer cells. The placement repair
frees SLVT only when LVT and RVT leave the -34 ps goal missed, and it then
swapped 18,264 cells to reach -20.2 ps. The worst paths::

    -20.2  16 cells  u_basis.cross_rr[0] -> u_basis.p_re[23]             rtl/basis.sv
    -18.1  20 cells  g_lane[1].u_lane.fmac_s2_neg[0] -> fmac_s3_prod_im  rtl/lane.sv
    -16.5  20 cells  g_lane[2].u_lane.fmac_s2_bd_hi[0] -> fmac_s3_prod_re rtl/lane.sv

Both are the sum of partial products in one stage, 16 to 21 cells deep,
with no wire to blame. The fix is a further split of those sums in the RTL;
until then the margin at placement rests on SLVT.

The early sign-off run passed lock, placement (taps), sdc, constrained and
exceptions, and the equivalence checker proved the synthesized netlist equal
to the RTL.
