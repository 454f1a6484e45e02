place-02: placement at three lanes
==================================

The three-lane netlist of commit 5eb1c5f, with the rebuilt basis generator,
synthesized to 89,718 cells (14,488 registers, area 14,490.5 um2 with the 12
macros). ``make place layout-check`` on 8 threads took 2 minutes 33 seconds
(floorplan 6 s, global placement and scan 30 s, cloning 11 s, repair and
reports 35 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01 (four lanes)
     - place-02 (three lanes)
   * - outline
     - 324 rows, 348.08 x 87.48 um
     - 303 rows, 327.02 x 81.81 um
   * - placed cells
     - 105,676
     - 94,046
   * - cell area
     - 15,771 um2
     - 14,135 um2
   * - utilization
     - 60.1%
     - 61.1% (about 63.5% projected)
   * - setup WNS / TNS at SS, ideal clocks
     - -20.9 / -1,598 ps
     - +17.0 / 0 ps
   * - SLVT cells
     - 4.5%
     - 0%
   * - scan chains
     - 8 of 2,066 to 2,067
     - 8 of 1,810 to 1,811

The worst paths are now spread over the lane's filter multiplier
(``fmac_s1`` to ``fmac_s2``), the transform's twiddle stage and the
reciprocal, all at +17 to +19 ps, 16 to 23 cells deep. The layout check
passed every item.

Two lanes
---------

To check the lane count, the same flow ran once at two lanes (``LANES=2``,
with the outline settings for two lanes, in a scratch build of commit
2e02696): 75,660 synthesized cells, 78,625 placed, 284 rows by 305.96 um,
setup WNS -29.8 ps and TNS -760 ps at SS. Three lanes (94,046) lie 6,000
cells from the planned 88,000 and two lanes 9,400, so three stays.

Cloning
-------

164 registers feed more than one lane, and each got a copy per further lane,
placed towards that lane's loads. An excerpt of the report (worst slack
through the register and its copies, ps)::

    register                           file          before  cloned  placed
    u_afb_rx.sb_idx[0]                 rtl/afb.sv     227.8   165.7   270.0
    u_afb_rx.u_fft.cb_y_i[0]           rtl/fft16.sv    79.7    54.5   114.7
    u_afb_rx.u_fft.cb_y_i[15]          rtl/fft16.sv   199.8   171.7   202.2

The "cloned" column is taken right after the copies are inserted and before
they are legalized and repaired, so it can be lower than "before".

Open
----

* 426 of the 14,908 scan flops (the copies) share their register's scan
  input and shift outside the chains, so they are not observed in shift.
* No clock tree yet: hold, skew and the port budgets against propagated
  clocks are not measured.
