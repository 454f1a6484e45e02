release-1.0: the release run from a clean checkout
==================================================

We cloned commit 93cd59a into a new folder with an empty build folder and
ran, one after the other:

* ``make signoff``: synthesis, the whole layout, the GDS, the scan shift
  simulation of the final netlist, the four-state reset simulation, the own
  checks and the whole ``signoff run signoff/driftwood_sic.toml``. It took
  38 minutes and 12.3 GB.
* ``signoff run signoff/driftwood_sic.toml --release`` with an output
  folder of its own. It took 33 minutes and 11.8 GB.
* ``make views`` on the same layout.

Both sign-off runs ended in ``SIGNOFF PASS``, and the release run's report
marks the release bars as applied with nothing left unrun:

.. code-block:: text

   make signoff:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS driftwood_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run --release:
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS driftwood_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two runs gave the same figures, and both equal those of signoff-04
(``runs/signoff-04.rst``), so the layout rebuilt from the checkout is the
one that was signed off:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
   * - Setup slack, func, SS / TT / FF
     - +13.2 / +171.9 / +217.1 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +22.6 / +9.7 / +5.8 ps
   * - Setup slack, shift, SS
     - +654.0 ps
   * - Static IR drop, VDD / VSS (limit 3%)
     - 2.91% (20.4 mV) / 2.85% (19.9 mV)
   * - Power, TT workload
     - 48.8 mW (macros 26.9, clock 5.6, leakage 1.6)
   * - Die area, placed cells, utilization
     - 26,754 um2, 95,847 cells, 61.8%
   * - Synthesized cells
     - 87,599
   * - Wire length, vias
     - 544,555 um, 886,806
   * - DRC markers judged, router violations
     - 0, 0
   * - Coverage, lines and branches
     - 98.5%, 97.2%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
   * - Bench: interval, latency, adaptation step
     - 12, 1,777, 141 cycles

The own checks inside ``make signoff`` passed, with ``clock_skew`` open as
listed: stage spread at most 8.6 ps, ``clk`` skew 32.7 ps at SS and
22.3 ps at FF, SLVT 0.1%, 163 cloned registers with 426 copies, every flop
but the 6 of the reset synchronizers on the 8 chains of 1,863 to 1,864, and
all 8 chains shift. ``make views`` wrote the GDS, LEF, Liberty at SS and at
FF, both netlists, the SPEF and the SDC, and each view's check passed.

Open at release
---------------

The release bars of the sign-off command left no item open. The project's
own list, ``signoff/pending``, keeps three:

* ``clock_skew``: 32.7 ps at SS against the 30 ps aim.
* ``final_netlist_equivalence``: the equivalence checker gives no answer on
  the final netlist; the open-tool check stands in (``make layout-equiv``).
* ``reset_clear``: from a random start the reset clear leaves ring address
  255 as it was (``runs/bench-02.rst``).

Not checked in this run: DRC outside the 60 windows drawn, 1,705 compare
points of the RTL check beyond random simulation, and any chip-level use of
the views.
