release-1.1: the ECO release from a clean checkout
==================================================

We cloned commit eb7005e into a new folder with an empty build folder and
ran, one after the other:

* ``make signoff``: synthesis and the whole 1.0 layout, the GDS, the 1.0
  scan shift, four-state run and own checks, then the ECO (patched copy,
  resynthesis, patch, ECO stage, GDS), the random-start reset runs, the
  ECO's scan shift, four-state run and own checks, and the whole
  ``signoff run`` of ``signoff/driftwood_sic.toml`` and of
  ``signoff/driftwood_sic_eco.toml``. It took 96 minutes and 13.4 GB, with
  CI and DRC runs beside it on the same machine.
* ``signoff run signoff/driftwood_sic_eco.toml --release`` with an output
  folder of its own. It took 38 minutes and 12.3 GB.
* ``make eco-views-compare`` on the same layout, after a pull of commit
  d1fbf74, which changed no input of the layout (the target is newer than
  eb7005e).

.. code-block:: text

   make signoff:
   SIGNOFF PASS driftwood_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 892 s
           note: placement: frozen.except allows 3 changes
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS driftwood_sic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/driftwood_sic_eco.toml --release:
   PASS  frozen       11 of 11 items passed, 788 s
           note: placement: frozen.except allows 3 changes
   PASS  slack        42 of 42 items passed, 831 s
   PASS  drc          3 of 3 items passed, 1797 s
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS driftwood_sic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run's report marks the release bars as applied, with nothing
left unrun.

The 1.0 run gave the figures of release-1.0, and the 1.1 runs those of
signoff-eco-01 (``runs/eco-02.rst``), so both layouts rebuilt from the
checkout are the ones that were judged before.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
   * - Setup slack, func, SS / TT / FF
     - +13.1 / +173.1 / +217.2 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +22.6 / +9.7 / +5.8 ps
   * - Setup slack, shift, SS
     - +654.0 ps
   * - Static IR drop, VDD / VSS (limit 3%)
     - 2.91% (20.4 mV) / 2.85% (19.9 mV)
   * - Power, TT workload
     - 48.8 mW (macros 26.9, clock 5.6, leakage 1.6)
   * - Die area, placed cells, utilization
     - 26,754 um2, 95,848 cells, 61.8%
   * - Synthesized cells (patched RTL)
     - 89,301
   * - Wire length, vias
     - 544,720 um, 886,874
   * - DRC markers judged, router violations
     - 0, 0
   * - Coverage, lines and branches
     - 98.5%, 97.2%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
   * - Bench: interval, latency, adaptation step
     - 12, 1,777, 141 cycles
   * - Frozen: added, removed, resized, moved cells; rerouted nets
     - 4, 3, 0, 0; 18

The own checks inside ``make signoff`` passed on both layouts, with
``clock_skew`` open as listed: stage spread at most 8.6 ps, ``clk`` skew
32.7 ps at SS and 22.3 ps at FF, SLVT 0.1%, every flop but the 6 of the
reset synchronizers on the 8 chains of 1,863 to 1,864, and all 8 chains
shift. The random-start reset runs reported the gate miss on the 1.0 RTL
(``reset_clear``, listed for 1.0) and passed on the patched copy at seeds
7, 3 and 11 and at 2 and 6 lanes.

``make eco-views-compare`` wrote both view sets, every view check passed,
and the comparison gave the result of ``runs/eco-02.rst``: header, size and
all 201 pins of the abstract equal, obstructions on M2 to M7 moved, the SDC
equal, the models with the same 1,091 tables and values within 6.33 ps at
SS and 16.39 ps at FF.

DRC beyond the run's windows
----------------------------

Each sign-off run's DRC judges 60 of the die's 297 windows of 10 um, drawn
by a seed. We ran ``signoff run --only drc --seed N`` with further seeds,
each with its own output folder, and read the windows that each drew and
its markers from its window files (``scripts/drc_windows.py``). The same
eleven seeds were run on the 1.0 and on the 1.1 layout. A seed draws the
same windows on both, so the running count of windows judged directly
holds for either layout. The table lists the seeds in the order in which
they were run on 1.1:

.. list-table::
   :header-rows: 1

   * - Seed
     - M4.S.2 markers, 1.0 / 1.1
     - Windows judged so far, each layout
     - 1.1 with the unchanged windows of 1.0
     - Changed windows first judged
   * - 0 (the sign-off runs' draw)
     - 0 / 0
     - 60 (20.2%)
     - 275 (92.6%)
     - 169 234
   * - 183114
     - 20 / 20
     - 112 (37.7%)
     - 281 (94.6%)
     - 138 166 200 203 237 264
   * - 28699
     - 20 / 20
     - 154 (51.9%)
     - 285 (96.0%)
     - 167 201 204 232
   * - 121131
     - 0 / 0
     - 191 (64.3%)
     - 288 (97.0%)
     - 168 198 231
   * - 195954
     - 18 / 18
     - 219 (73.7%)
     - 290 (97.6%)
     - 170 235
   * - 110784
     - 44 / 44
     - 243 (81.8%)
     - 292 (98.3%)
     - 165 202
   * - 60523
     - 30 / 30
     - 260 (87.5%)
     - 293 (98.7%)
     - 171
   * - 148711
     - 28 / 28
     - 276 (92.9%)
     - 295 (99.3%)
     - 233 236
   * - 3704
     - 22 / 22
     - 286 (96.3%)
     - 296 (99.7%)
     - 199
   * - 22197
     - 24 / 24
     - 293 (98.7%)
     - 297 (100%)
     - 137
   * - 174302
     - 0 / 0
     - 297 (100%)
     - 297 (100%)
     -

Windows are numbered by row from the south-west, 33 to a row. Every seed
found on 1.1 exactly the markers that it found on 1.0. The eleven draws
judged each of the 297 windows of both layouts at least once, so DRC now
covers the whole die of both releases. A run took about 75 minutes with one
deck thread, 18 with six, and 24 with four beside other work on the
machine. A seed whose windows hold markers ends the check in a fail:

.. code-block:: text

   signoff run signoff/driftwood_sic_eco.toml --only drc --seed 60523 -j 4:
   FAIL  drc          3 of 4 items passed, 1415 s
           fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (139.07, 0.06) in driftwood_sic, (139.10, 0.06) in driftwood_sic, (139.07, 2.75) in driftwood_sic and 27 more; stock blocks have none

   scripts/drc_windows.py on the 1.1 runs of seeds 0 183114 28699 121131 195954 110784:
   judged at least once: 243 of 297 windows (81.8%), 21890.9 of 26753.8 um2 of the die (81.8%)
   scripts/drc_windows.py on the 1.1 runs of seeds 60523 148711 3704 22197 174302:
   judged at least once: 206 of 297 windows (69.4%), 18558.2 of 26753.8 um2 of the die (69.4%)

The 1.1 layout differs from 1.0 only around the ECO.
``scripts/gds_window_diff.py`` compares the two GDS files layer by layer and
lists the windows, grown by the deck's 0.6 um margin, that a changed shape
touches: 24 of the 297 (137 138 165 to 171, 198 to 204, 231 to 237 and
264). The other 273 hold the same shapes in both layouts, so their 1.0
results also stand for 1.1, which the fourth column counts. All 24 changed
windows have now been judged on 1.1 itself.

The runs of the first six seeds on 1.1 and all eleven on 1.0 judged the GDS
files of an earlier build of the same commit. Those differ from the clean
checkout's files only in the dates of the library and cell records, so every
run judged the same shapes. ``scripts/drc_windows.py`` refuses to join runs
whose GDS hashes differ, so the 1.1 total is the union of its two lists
above, whose never-judged windows have none in common.

All 186 markers judged on 1.0 and all 186 judged on 1.1 are of one kind,
M4.S.2, the 40 nm spacing on M4, and the two sets are equal. They come in
pairs, one on each side of a gap of 24 nm from 24 to 48 nm inside the edge
of a fakeram macro, between a signal pin and an M4 supply stripe of the
macro's own abstract. The 93 places are every such pin that the abstracts
hold: 19 in each fakeram7_256x32 and 12 in each fakeram7_64x21. The
fakeram7_64x28 and fakeregfile_64x64 abstracts have none.

.. list-table::
   :header-rows: 1

   * - Macro
     - Abstract
     - Places, 1.0 and 1.1
   * - ``u_afb_rx.u_ring``, ``u_afb_tx.u_ring``, ``u_sfb.u_ring``
     - fakeram7_256x32
     - 19 each
   * - ``u_afb_rx.u_taps``, ``u_afb_tx.u_taps``, ``u_sfb.u_taps``
     - fakeram7_64x21
     - 12 each

.. code-block:: text

   fakeram7_256x32 LEF, rd_out[5]:  LAYER M4 ; RECT 0.000 2.688 0.024 2.712 ;
   fakeram7_256x32 LEF, VDD:        LAYER M4 ; RECT 0.048 2.688 8.312 2.784 ;
   M4.S.2 69.278 40.368 69.278 40.392   (u_afb_rx.u_ring, flipped, edge at 69.326)
   M4.S.2 69.302 40.368 69.302 40.392

The GDS merge keeps the LEF pins of the black-box macros, which the
sign-off's LVS traces, so the abstract's own 24 nm gap is in the GDS.
Stock blocks leave their macro cells empty and show none. The cause lies
in the kit's files, which the project may not change, so the markers stay
open (``drc_macro_pins`` in ``signoff/pending`` and ``eco/pending``); each
marker stands between the macro's own two shapes, and the block's wire only
shares the pin's outer edge. A chip that merges real SRAM
layouts replaces these cells.

Open at release
---------------

The release bars of the sign-off command left no item open. The open list
of 1.1, ``eco/pending``, keeps three:

* ``clock_skew``: 32.7 ps at SS against the 30 ps aim.
* ``final_netlist_equivalence``: the equivalence checker gives no answer on
  the final netlist, also on the ECO's; the open-tool check stands in
  (``make layout-equiv``, ``make eco-layout-equiv``).
* ``drc_macro_pins``: the 186 M4.S.2 markers inside the kit's fakeram
  abstracts, found with further seeds and outside the sign-off run's own
  windows.

Not checked in this run: 1,704 compare points of the RTL check beyond
random simulation, and any chip-level use of the views.
