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
each with its own output folder, and read the windows that each drew from
its window files (``scripts/drc_windows.py``). The 1.0 layout was judged
first, while the ECO was built:

.. list-table::
   :header-rows: 1

   * - Seed
     - Layout
     - Result
     - Windows drawn
   * - 0 (the sign-off runs' draw)
     - 1.0 and 1.1
     - no marker
     - 1 2 8 10 11 20 22 27 34 52 54 62 73 75 78 83 87 92 94 95 100 102 114
       118 119 121 125 128 133 135 136 146 149 154 169 177 179 181 182 195
       205 212 213 215 219 220 223 230 234 238 243 245 247 250 252 261 262
       272 278 286
   * - 121131
     - 1.0
     - no marker
     - 7 11 16 17 25 28 36 37 40 41 44 45 49 52 57 59 63 75 80 82 91 92 93
       100 107 110 117 130 134 136 139 147 149 151 163 168 179 180 185 188
       194 196 198 205 207 209 217 219 220 231 240 243 244 246 260 263 272
       280 293 296
   * - 148711
     - 1.0
     - M4.S.2 in windows 72, 236, 254
     - 7 19 21 26 27 34 36 49 51 53 57 59 67 68 72 78 79 91 92 99 101 113
       118 120 124 139 144 147 152 162 168 176 179 183 184 185 186 206 208
       211 215 218 220 224 228 233 236 239 240 242 243 245 246 254 259 261
       274 275 283 292
   * - 183114
     - 1.0 and 1.1
     - M4.S.2 in windows 56, 138, 203
     - 13 16 19 21 31 35 38 43 49 55 56 60 69 73 81 90 94 102 103 117 118
       123 125 134 138 140 141 142 152 157 159 164 166 175 187 189 190 192
       194 197 200 203 207 210 223 225 227 237 238 240 242 248 250 253 255
       264 265 273 276 284
   * - 195954
     - 1.0 and 1.1
     - M4.S.2 in windows 39, 48, 170
     - 1 4 9 10 11 16 21 34 36 39 41 43 48 51 53 64 67 68 75 84 86 90 92 96
       97 103 106 112 116 124 143 145 149 150 157 163 168 170 175 178 186
       187 188 191 195 200 210 214 216 218 226 227 234 235 246 268 272 279
       290 295
   * - 28699
     - 1.0
     - M4.S.2 in windows 6, 23
     - 0 2 3 6 9 20 23 29 43 45 46 49 50 53 54 65 66 67 79 92 96 97 101 108
       109 111 113 115 126 129 141 149 151 154 156 160 161 167 172 173 180
       187 190 195 200 201 204 222 232 239 242 247 250 252 261 266 274 281
       282 283
   * - 60523
     - 1.0 and 1.1
     - M4.S.2 in windows 14, 269
     - 5 9 12 14 20 24 32 33 35 42 43 44 45 50 63 65 84 91 96 102 111 127
       133 135 140 144 146 148 149 152 153 158 168 171 181 185 186 189 194
       197 198 204 215 221 223 238 241 243 247 249 252 257 269 270 273 277
       279 289 291 295
   * - 110784
     - 1.0
     - M4.S.2 in windows 15, 47, 89, 122, 155
     - 1 7 12 15 21 27 30 33 36 42 47 51 54 69 70 76 78 81 84 89 98 99 104
       110 118 122 130 132 153 155 157 165 173 174 180 182 190 192 194 197
       200 202 208 216 220 224 225 237 238 241 242 245 246 258 267 272 273
       274 280 282

Windows are numbered by row from the south-west, 33 to a row. A seed draws
the same windows on both layouts, and on 1.1 each of the three seeds found
the markers that it found on 1.0. On 1.0 the eight draws judged 276 of the
297 windows (92.9% of the die) at least once; windows 18 58 61 71 74 77 85
88 105 131 137 193 199 229 251 256 271 285 287 288 294 were never drawn.
With one deck thread a run took about 75 minutes, with six about 18.

The 1.1 layout differs from 1.0 only around the ECO.
``scripts/gds_window_diff.py`` compares the two GDS files layer by layer and
lists the windows, grown by the deck's 0.6 um margin, that a changed shape
touches: 24 of the 297 (137 138 165 to 171, 198 to 204, 231 to 237 and
264). The other 273 hold the same shapes in both layouts, so their 1.0
results stand for 1.1. The four draws run on 1.1 judged 14 of the 24
changed windows; 137, 165, 167, 199, 201, 202, 231, 232, 233 and 236 were
not judged on 1.1. Counting the unchanged windows judged on 1.0, 268 of the
297 windows (90.2% of the die) of the 1.1 layout have been judged at least
once.

All 160 markers judged on 1.0 (28, 20, 18, 20, 30 and 44 in the six draws
that found any) and the 68 judged on 1.1 are of one kind, M4.S.2, the 40 nm spacing on M4. Each marks a gap of
24 nm, from 24 to 48 nm inside the edge of a fakeram macro (``u_afb_rx.u_taps``, ``u_afb_rx.u_ring``, ``u_afb_tx.u_ring``,
``u_afb_tx.u_taps``, ``u_sfb.u_ring``, ``u_sfb.u_taps``), between a signal
pin and an M4 supply stripe of the macro's own abstract:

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
of 1.1, ``eco/pending``, keeps two:

* ``clock_skew``: 32.7 ps at SS against the 30 ps aim.
* ``final_netlist_equivalence``: the equivalence checker gives no answer on
  the final netlist, also on the ECO's; the open-tool check stands in
  (``make layout-equiv``, ``make eco-layout-equiv``).

Not checked in this run: 1,704 compare points of the RTL check beyond
random simulation, and any chip-level use of the views.
