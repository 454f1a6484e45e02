signoff-04: full scan with the register copies, SIGNOFF PASS
===========================================================

This run read the layout of commit 0574bf8, built and signed off by
``make signoff RECORD=1`` in 29 minutes and 10.0 GB (synthesis was reused,
the layout stages ran again). It ended in ``SIGNOFF PASS`` with 27 checks
passed and wrote its figures to ``runs/signoff.csv``.

What changed
------------

* The locked limits were copied: a goal on the die area (at most
  26,760 um2, met at 26,754 um2) and ``cells`` read as the size check's
  ceiling. The pending row on the planned size was removed.
* Scan chains are now stitched after register cloning, in the clone stage,
  so the 426 copies of broadcast registers are on the chains. The 8 chains
  hold 1,863 to 1,864 flops (1,810 to 1,811 before). Only the six flops of
  the three reset synchronizers stay off the chains, as the specification
  (Clocking) says and ``flow/settings.tcl`` lists.
* The floorplan check traces every flop of the final netlist onto a chain
  and compares each chain's length with the chain report. It also follows
  clock inverters, which timing repair put on one chain in a trial layout.
* Each macro clock buffer now joins the tree beside the leaf buffer nearest
  its pin. At the pin, the buffer of the ``u_afb_tx`` tap macro hung on a
  far upper net with 56 ps of input slew; beside the leaf buffer it has
  44 ps.

The scan check was seen to fail once. A copy of the final DEF with
``u_afb_rx.u_fft.cb_valid$_DFF_P__lane1`` taken off its chain (its
successor's scan input moved to the copy's own scan input net) gave::

    FAIL: chain 3 has 1863 flops, the chain report 1864
    FAIL: 1 flops on no chain: u_afb_rx.u_fft.cb_valid$_DFF_P__lane1
    layout check: 2 failures

and the unchanged DEF passed.

Figures
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1009 s
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  rtl          7 of 7 items passed, 1443 s
           note: not a full proof: 1705 of 45645 compare points rest on 20000 random cycles
   SIGNOFF PASS driftwood_sic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check did not apply because the run was made in a separate
worktree, beside which the locked limits are not found. The release run
(``runs/release-1.0.rst``) ran it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - signoff-04
   * - Setup slack, func, SS / TT / FF
     - +7.0 / +187.6 / +230.9 ps
     - +13.2 / +171.9 / +217.1 ps
   * - Hold slack, func, SS / TT / FF
     - +23.9 / +10.6 / +6.9 ps
     - +22.6 / +9.7 / +5.8 ps
   * - Setup slack, shift, SS
     - +655.5 ps
     - +654.0 ps
   * - Clock skew, sign-off's figure
     - 19.7 ps
     - 24.8 ps
   * - Static IR drop (limit 3%)
     - 2.91% (20.4 mV)
     - 2.91% (20.4 mV)
   * - Power, TT workload
     - 48.2 mW (macros 26.9, leakage 1.6)
     - 48.8 mW (macros 26.9, leakage 1.6)
   * - Placed cells, cell area, utilization
     - 94,880, 14,106 um2, 61.4%
     - 95,847, 14,216 um2, 61.8%
   * - Wire length, vias
     - 546,385 um, 874,054
     - 544,555 um, 886,806
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Own checks
----------

``make signoff`` ran the scan shift simulation of the final netlist, the
four-state reset simulation and ``make own-checks`` first:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-03
     - signoff-04
   * - Scan shift, final netlist
     - 8 chains of 1,810 to 1,811, 426 copies off the chains
     - 8 chains of 1,863 to 1,864, every flop but the 6 exempt on a chain
   * - Stage balance, SS, routed
     - 11.1 ps at most
     - 8.6 ps at most (limit 50)
   * - Clock tree, ``clk``, derates off
     - 273.4 to 295.4 ps, skew 22.0 ps at SS; 18.5 ps at FF
     - 294.3 to 326.9 ps, skew 32.7 ps at SS; 180.3 to 202.7 ps, 22.3 ps at FF
   * - SLVT share
     - 0.5%
     - 0.1% (98 of 95,847 cells)
   * - Cloning report
     - 163 registers, 426 copies
     - 163 registers, 426 copies, each for more than one lane; worst slack
       through a cloned register at placement +63.4 ps

Open after this run
-------------------

* The skew of ``clk`` at SS is 32.7 ps against the 30 ps aim, and is listed
  (``clock_skew``). Grouped by clock gate, the sinks behind the gates of
  lane 0 and ``u_afb_tx`` arrive at a mean of 317.7 and 316.4 ps, the other
  gated branches at 298 to 302 ps. Lane 0's gate hangs two levels deeper in
  the free tree, 36 um from its leaf buffer, while the tree builder's own
  estimate gave 6.8 ps of skew. A tighter ``-max_skew``, no useful skew and a
  non-default rule on every upper level left the tree as it was or moved
  SLVT to 22%, so none was kept. Setup and hold are met at every corner with
  the tree as built.
* The equivalence checker still gives no answer on the final netlist,
  also with the copies mapped onto their originals (``tools/README.rst``,
  ``signoff/pending``).
* The reset clear leaves ring address 255 as it was from a random start
  (``runs/bench-02.rst``).
* DRC ran on 60 of 297 windows, and the RTL comparison rests 1,705 compare
  points on random simulation.
