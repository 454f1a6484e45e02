release-2.0: the four-lane block from a clean checkout
======================================================

Release 2.0 is the layout of commit 87d84a7. We cloned that commit into a
new folder with an empty build folder and ran, one after the other:

* ``make signoff RECORD=1``: the 1.0 layout, the 1.1 ECO and the 2.0
  layout, built from the checkout, each with its GDS, scan shift, four-state
  run and own checks, then the whole ``signoff run`` of
  ``signoff/driftwood_sic.toml``, ``signoff/driftwood_sic_eco.toml`` and
  ``signoff/driftwood_sic4.toml`` (recorded), and ``make ir-share``.
* ``signoff run signoff/driftwood_sic4.toml --release`` with an output
  folder of its own.
* ``make sic4-views-compare``, which writes the 1.1 and the 2.0 views and
  holds the 2.0 models against those of 1.1.

The first ``make signoff RECORD=1`` was stopped by the kernel's
out-of-memory killer during the whole run of 1.1, after the 1.0 run had
ended in ``SIGNOFF PASS``: DRC seeds drawn on the same machine (section DRC
over the whole die) had taken the memory. We ran ``make signoff RECORD=1``
again in the same checkout and build folder with fewer seeds beside it. It
rebuilt no layout, because every stage's inputs were unchanged, and ran
every check and sign-off run again.

.. code-block:: text

   make signoff RECORD=1 (second attempt, 07:47 to 10:00 UTC):
   SIGNOFF PASS driftwood_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS driftwood_sic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1166 s
           note: survivor 7 (all): .../sic4/src/rtl/sfb.sv:310: bit 1 of a constant inverted in 'g_phase == 4'd11'
           note: survivor 97 (control): .../sic4/src/rtl/lane.sv:919: g_lane[2].u_lane.coef_req_q stuck at 1
   PASS  drc          3 of 3 items passed, 1911 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2446 s
   PASS  rtl          7 of 7 items passed, 2710 s
           note: not a full proof: 1949 of 52563 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS driftwood_sic4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ok:   VDD 0.87% within the block's share of 1.5%
   ok:   VSS 0.89% within the block's share of 1.5%

   signoff run signoff/driftwood_sic4.toml --release (10:00 to 10:53 UTC):
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        11 of 11 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  slack        42 of 42 items passed, 1967 s
   PASS  drc          3 of 3 items passed, 2229 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2856 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS driftwood_sic4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt final DEFs are byte-identical to the released ones of 1.0
(SHA-256 00a60ef0) and 1.1 (054050f3) and to the 2.0 layout of
``runs/signoff-05.rst`` (1e6804f3). The 1.x runs did not record, so their
record checks judged the rebuilt layouts against their released figures
and passed. The 2.0 run recorded its figures in ``runs/signoff.csv``, and
``goals`` held the die area of 30,318.7 um2 to the locked 30,320 um2.
The own checks of all three layouts passed as in their records. The release
run's report marks the release bars as applied, with nothing left unrun,
and its record check held 18 figures to those just recorded.

Figures
-------

Against ``runs/signoff-05.rst``, the same layout gives the same timing,
cells, wire and coverage. Power and drop changed because the 2.0 bench
changed: the workload run now also cuts coefficient reads at idle and while
running, which makes it 46.4 us long in place of 43.8 us, so the average
power over it is lower.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-05 (7746f38)
     - release-2.0 (87d84a7)
   * - verdict
     - PASS, 28 checks
     - PASS, 28 checks; ``--release`` PASS, 29 checks
   * - die
     - 347.652 x 87.21 um, 30,318.7 um2
     - the same, goal of at most 30,320 um2 passed
   * - placed cells, utilization
     - 108,626 (1,008 spare), 62.0%
     - the same
   * - setup SS / TT / FF
     - +12.8 / +181.6 / +225.6 ps
     - the same
   * - hold SS / TT / FF
     - +21.4 / +9.6 / +5.6 ps
     - the same
   * - static drop VDD / VSS, block's share 1.5%
     - 0.88% / 0.90%
     - 0.87% / 0.89% (6.2 mV)
   * - power, TT workload
     - 53.8 mW, SRAMs 30.1, leakage 1.9
     - 52.5 mW, SRAMs 29.3, clock 5.8, leakage 1.9
   * - workload run, RTL simulation of all runs
     - 43.8 us, 32.2 s
     - 46.4 us, 37.6 s
   * - wire, vias
     - 650,258 um, 1,018,998
     - the same
   * - DRC in the run, router violations
     - 0 markers on 63 of 315 windows, 0
     - the same
   * - coverage, lines / branches
     - 98.9% / 97.7%
     - the same
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - the same, survivors 7 and 97
   * - ``clk`` skew SS / FF (own check)
     - 26.1 / 17.3 ps
     - the same
   * - stage spread, SLVT, chains
     - 9.0 ps, 3.9%, 8 of 2,154
     - the same

Worst paths
-----------

The five worst setup paths at SS in the sign-off's timing of the
functional mode are all inside the block, in the lanes' multiply stages,
the synthesis filterbank's MAC and the basis generator:

.. code-block:: text

   +12.8 ps  g_lane[1].u_lane.fmac_s1_w_re[1]    -> g_lane[1].u_lane.fmac_s2_ad_lo[16]
   +14.1 ps  u_sfb.u_ring.rdata[28]              -> u_sfb.u_mac.hi_i[24]
   +14.7 ps  u_basis.c_re_s2[9]                  -> u_basis.cross_rr[19]
   +15.2 ps  g_lane[0].u_lane.fmac_s1_w_re[14]   -> g_lane[0].u_lane.fmac_s2_ac_hi[10]
   +15.3 ps  g_lane[2].u_lane.fmac_s2_neg[0]     -> g_lane[2].u_lane.fmac_s3_prod_im[28]

The worst hold paths at FF are the register-port address inputs, as in
1.x, and then two internal paths:

.. code-block:: text

   +5.6 ps   reg_addr[11]                        -> u_regport.addr_q[11]
   +5.7 ps   reg_addr[5]                         -> u_regport.addr_q[5]
   +5.9 ps   reg_addr[8]                         -> u_regport.addr_q[8]
   +6.1 ps   reg_addr[3]                         -> u_regport.addr_q[3]
   +6.2 ps   u_afb_rx.u_fft.f_i[4]               -> u_afb_rx.u_fft.f_i[6]

No broadcast bus from the centre band to a lane is among the worst paths.
The ``clk`` skew of the own check is 26.1 ps at SS (283.3 to 309.3 ps of
insertion over 17,173 clock pins, earliest a spare flop, latest lane 1's
coefficient bank) and 17.3 ps at FF, within the 30 ps aim. The sign-off's
own skew figure at the registers is 19.2 ps.

Register cloning and stage balance
----------------------------------

The clone stage copies a register for each lane that its loads reach, so
that the broadcast buses of the filterbanks, the basis generator, the
reciprocal unit, the sequencer and the register file leave the centre band
once per lane. The cloning report of the 2.0 layout lists 163 registers
with 586 copies. Each has copies for more than one lane, the check of
``make sic4-own-checks`` (``scripts/check_clones.py``). Grouped by vector,
with the worst slack of the group before cloning, right after it and after
placement, at SS in the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Register group
     - Bits
     - Copies
     - Before, ps
     - Cloned, ps
     - Placed, ps
   * - ``u_afb_rx.sb_idx[*]``
     - 4
     - 16
     - 102.0
     - 103.7
     - 81.6
   * - ``u_afb_rx.u_fft.cb_valid``
     - 1
     - 4
     - 240.0
     - 174.2
     - 273.1
   * - ``u_afb_rx.u_fft.cb_y_i[*]``
     - 16
     - 62
     - 52.5
     - 8.1
     - 48.7
   * - ``u_afb_rx.u_fft.cb_y_q[*]``
     - 16
     - 64
     - -61.3
     - -138.6
     - 53.9
   * - ``u_afb_tx.sb_idx[*]``
     - 4
     - 16
     - 264.3
     - 200.0
     - 173.4
   * - ``u_afb_tx.u_fft.cb_valid``
     - 1
     - 4
     - 260.2
     - 188.0
     - 332.7
   * - ``u_afb_tx.u_fft.cb_y_i[*]``
     - 16
     - 64
     - 57.2
     - -13.3
     - 91.2
   * - ``u_afb_tx.u_fft.cb_y_q[*]``
     - 16
     - 64
     - 83.4
     - 38.7
     - 113.6
   * - ``u_basis.prod_data[*]``
     - 28
     - 84
     - 24.0
     - -31.2
     - 41.0
   * - ``u_basis.prod_lane[*]``
     - 3
     - 9
     - 130.7
     - 174.3
     - 231.5
   * - ``u_basis.prod_term[*]``
     - 2
     - 6
     - 118.8
     - 172.1
     - 240.3
   * - ``u_basis.prod_valid``
     - 1
     - 3
     - 295.6
     - 264.9
     - 330.8
   * - ``u_recip.rsp_exp[*]``
     - 6
     - 18
     - 122.0
     - 115.5
     - 178.3
   * - ``u_recip.rsp_kind``
     - 1
     - 3
     - 126.8
     - 166.6
     - 197.7
   * - ``u_recip.rsp_lane[*]``
     - 3
     - 9
     - 108.2
     - 78.4
     - 138.7
   * - ``u_recip.rsp_mant[*]``
     - 18
     - 54
     - 69.0
     - 74.3
     - 166.8
   * - ``u_recip.rsp_valid``
     - 1
     - 3
     - -29.9
     - 131.9
     - 156.4
   * - ``u_regs.mem_addr[*]``
     - 6
     - 24
     - -120.8
     - -122.5
     - 66.4
   * - ``u_seq.clr_active``
     - 1
     - 4
     - 206.8
     - 146.9
     - 217.5
   * - ``u_seq.clr_addr[*]``
     - 8
     - 32
     - -129.0
     - 119.7
     - 111.1
   * - ``u_seq.fc[*]``
     - 8
     - 31
     - -88.5
     - -88.1
     - 25.9
   * - ``u_seq.idle``
     - 1
     - 4
     - 77.0
     - 102.3
     - 124.7
   * - ``u_seq.proc_frame``
     - 1
     - 4
     - 209.0
     - 240.8
     - 259.0
   * - ``u_seq.sh_adapt``
     - 1
     - 4
     - 82.9
     - 163.7
     - 182.5

Before cloning, the clear address, the register file's memory address and
the frame counter miss by up to 129.0 ps. Right after cloning, with the
copies still on their originals' places, the receive bus ``cb_y_q`` misses
by 138.6 ps. Every group meets timing once the copies are placed beside
their loads, the worst by 25.9 ps on the frame counter ``u_seq.fc``.

The stage balance of each lane, worst setup slack at SS after routing of
each of the four multiply stages, with the spread that the check computes
from unrounded slacks (``make sic4-stage-balance``, flow's extraction):

.. list-table::
   :header-rows: 1

   * - Lane
     - s1
     - s2
     - s3
     - s4
     - Spread
   * - 0
     - +16.5 ps
     - +9.8 ps
     - +11.8 ps
     - +10.7 ps
     - 6.7 ps
   * - 1
     - +13.0 ps
     - +5.8 ps
     - +13.5 ps
     - +14.7 ps
     - 9.0 ps
   * - 2
     - +16.2 ps
     - +11.0 ps
     - +12.0 ps
     - +11.0 ps
     - 5.2 ps
   * - 3
     - +18.8 ps
     - +12.4 ps
     - +13.6 ps
     - +15.4 ps
     - 6.4 ps

Each stage has the same endpoints in every lane: 71 in s1, 191 in s2, 69 in s3
and 168 in s4.

The spread between the stages of a lane is at most 9.0 ps (lane 1),
against the 50 ps of the block's stage-balance target.

Survivors of the mutant check
-----------------------------

The mutant check caught 29 of 30 and 19 of 20 in control, as in
``runs/signoff-05.rst``. Both survivors have new tests, written from the
specification, and neither test catches its mutant. Neither design nor
draw was changed.

* Mutant 7 makes the synthesis filterbank's beat count step at phase 9 in
  place of 11 (``rtl/sfb.sv``). Reads and the MAC's first and last flags use
  phases 0 to 7 alone, so the beat count differs only in the two cycles of
  each beat in which nothing is read, and after the last beat of a run
  ``g_on`` falls two cycles early with nothing pending. The filterbank's
  gate does not depend on ``g_on``, so it closes with IDLE in both cases. A
  simulation of the original and the mutated RTL side by side over all
  seven runs found no difference at any port or at any macro access with
  its chip enable high, only on the ring and tap address pins while their
  chip enable is low. The specification now states when a filterbank gate
  may close (section Clear, reset and clock gating), and the 2.0 bench
  checks at the ports what that allows to be seen: ``rxout_tdata`` is 0 in
  every cycle without a beat. The check fails on a synthesis MAC that holds
  its output between beats (``runstop``, cycle 9785) and passes on the 2.0
  RTL. Mutant 7 stays listed (``mutant_sfb_beat`` in ``sic4/pending``).
* Mutant 97 makes lane 2 load its pending coefficient address in every
  cycle (``rtl/lane.sv``). It could show only if the lane's address input
  changed while a read was pending. Every lane's address is the register
  file's shared ``mem_addr``, which loads only in the access machine's idle
  state, and a coefficient read holds that machine in its wait state until
  the lane answers. The register port takes a new access only after the
  last one is done. A register-port reset drops the access, but the
  register file still waits for the lane's answer, up to 192 cycles, before
  it takes the next, and a compute reset clears the pending read in the
  lane. ``make sic4-coef-proof`` proves, for every lane of the 2.0 RTL with
  both clocks, every host input and both resets free, that a pending read's
  address equals the lane's address input (ABC ``pdr``, 71 s), and its covers
  reach a new access waiting behind a lane 2 read that ``rst_reg_n``
  dropped. On a copy whose ``mem_addr`` follows the port address in every
  cycle the proof fails at step 29. The 2.0 bench now cuts coefficient reads
  with ``rst_reg_n`` in each ``clk_reg`` cycle of the access at idle and
  during each lane's step while running, and checks the next access; it
  fails on a register file that ignores the dropped read and passes on the
  2.0 RTL. Mutant 97 stays listed (``mutant_coef_pending``).

The two checks are in the 2.0 bench alone (``sic4/tb_gate_close.patch`` and
``sic4/tb_coef_read.patch``), so the 1.0 and 1.1 benches are those of
their releases.

DRC over the whole die
----------------------

Each sign-off run's DRC judges 63 of the die's 315 windows of 10 um, drawn
by a seed. We ran ``signoff run signoff/driftwood_sic4.toml --only drc
--seed N`` with further seeds on the GDS of the development build of the
same layout, each with its own output folder, and read the windows that
each drew and its markers from its window files
(``scripts/drc_windows.py``). That GDS and the release build's differ in
their record dates alone: ``scripts/gds_window_diff.py`` finds no window in
which any shape differs, and both builds' final DEFs are byte-identical.

The draw is not uniform over the die. Windows along the north and south
edges came up in few draws, and the later seeds added one to three new
windows each. From seed 103 on we started several seeds at a time, read
the windows that each had cut before its deck ran, and let only the seeds
that drew a window not yet judged go on. The others were stopped before
their deck ran and are not counted. Seeds up to 253 ran before the release
run landed; seeds 260 to 375 ran after it, on 2026-12-25 from 11:58 to
15:08 UTC, on the same GDS, and screened 123 candidate seeds between them,
of which 11 went on. The last window, 26 on the south edge, came up in one
candidate of those 123. The table lists every seed that was judged, in the
order run:

.. list-table::
   :header-rows: 1

   * - Seed
     - M4.S.2 markers
     - Windows judged so far
     - New windows
   * - 0 (the sign-off runs' draw)
     - 0
     - 63 (20.0%)
     - 63
   * - 1
     - 10
     - 112 (35.6%)
     - 49
   * - 2
     - 20
     - 151 (47.9%)
     - 39
   * - 3
     - 0
     - 182 (57.8%)
     - 31
   * - 4
     - 8
     - 207 (65.7%)
     - 25
   * - 5
     - 10
     - 220 (69.8%)
     - 13
   * - 6
     - 8
     - 231 (73.3%)
     - 11
   * - 7
     - 2
     - 242 (76.8%)
     - 11
   * - 8
     - 2
     - 253 (80.3%)
     - 11
   * - 9
     - 20
     - 260 (82.5%)
     - 7
   * - 103
     - 16
     - 267 (84.8%)
     - 7
   * - 107
     - 2
     - 272 (86.3%)
     - 5
   * - 212
     - 18
     - 277 (87.9%)
     - 5
   * - 216
     - 4
     - 283 (89.8%)
     - 6
   * - 218
     - 18
     - 287 (91.1%)
     - 4
   * - 219
     - 16
     - 289 (91.7%)
     - 2
   * - 221
     - 12
     - 291 (92.4%)
     - 2
   * - 230
     - 42
     - 293 (93.0%)
     - 2
   * - 237
     - 24
     - 296 (94.0%)
     - 3
   * - 246
     - 10
     - 299 (94.9%)
     - 3
   * - 251
     - 12
     - 301 (95.6%)
     - 2
   * - 253
     - 16
     - 303 (96.2%)
     - 2
   * - 260
     - 12
     - 305 (96.8%)
     - 2 (30, 246)
   * - 288
     - 18
     - 306 (97.1%)
     - 1 (96)
   * - 294
     - 24
     - 307 (97.5%)
     - 1 (306)
   * - 297
     - 6
     - 308 (97.8%)
     - 1 (303)
   * - 304
     - 16
     - 309 (98.1%)
     - 1 (31)
   * - 306
     - 8
     - 310 (98.4%)
     - 1 (279)
   * - 307
     - 2
     - 311 (98.7%)
     - 1 (166)
   * - 310
     - 2
     - 312 (99.0%)
     - 1 (310)
   * - 325
     - 24
     - 313 (99.4%)
     - 1 (5)
   * - 346
     - 32
     - 314 (99.7%)
     - 1 (93)
   * - 375
     - 10
     - 315 (100.0%)
     - 1 (26)

.. code-block:: text

   scripts/drc_windows.py on the sign-off run and the 32 seeds:
   judged at least once: 315 of 315 windows (100.0%), 30318.7 of 30318.7 um2 of the die (100.0%)
   distinct markers: 186 (M4.S.2), 186 inside a macro's outline, 0 outside

Windows are numbered by row from the south-west, 35 to a row. Every window
of the die was judged at least once, so DRC has judged the whole die of 2.0,
in 33 runs of the deck and in none alone. When the release run landed, 303
windows (96.2%) had been judged and 170 markers found; the 12 windows left
were 5 26 30 31 93 96 166 246 279 303 306 310.

Every judged marker is M4.S.2, the 40 nm spacing on M4, and lies inside the
outline of a fakeram black box, between a signal pin and an M4 supply
stripe that the kit's abstract draws 24 nm from it, as in 1.x
(``runs/release-1.1.rst``, section DRC beyond the run's windows). No marker
lies outside a macro, so nothing in the block's own cells or wires was
found to fix.

.. list-table::
   :header-rows: 1

   * - Macro
     - Abstract
     - Markers judged
     - Pins
   * - ``u_afb_rx.u_ring``, ``u_afb_tx.u_ring``, ``u_sfb.u_ring``
     - fakeram7_256x32
     - 38 each
     - all 19 of each
   * - ``u_afb_rx.u_taps``, ``u_sfb.u_taps``
     - fakeram7_64x21
     - 24 each
     - all 12 of each
   * - ``u_afb_tx.u_taps``
     - fakeram7_64x21
     - 24
     - all 12

The fakeram7_64x28 and fakeregfile_64x64 abstracts have no such pins, as in
1.x. The whole die holds 186 markers at 93 pins, the same count as 1.0 and
1.1; the 16 found after the release run are at the other 8 pins of
``u_afb_tx.u_taps``, all in window 306 (seed 294). The other markers of the
later seeds repeat ones already found.

Views
-----

``make sic4-views-compare`` wrote the 1.1 and the 2.0 views in the release
build, each from the filled database of its layout, and every view check
passed: GDS header, the covered abstract (pins equal to the database's
ports, obstructions on M1 to M9), both netlists, the SDC, the SPEF, and the
SS and FF models, each written in a session with its corner alone. The
abstract's cover check and the read-back of the written constraints give:

.. code-block:: text

   lef cover: M1 M2 M3 M4 M5 M6 M7 covered over the outline but for 199 pin channels
   worst slack ss max 5.79, with the functional constraints 5.79
   worst slack ss min 21.46, with the functional constraints 21.46
   worst slack ff max 226.17, with the functional constraints 226.17
   worst slack ff min 5.84, with the functional constraints 5.84
   corners: clk to rxout_tvalid late  cell_rise  SS   432.75  FF   240.04

The comparison with 1.1 found the same 1,091 tables at SS and FF. The
largest change is on ``reg_rdata[5]`` from ``clk_reg`` (146.8 ps at SS and
78.2 ps at FF at the largest load), and ``doc/integration.rst``, section
Release 2.0, gives each port group's worst arc in both releases
(``scripts/model_ports.py``). The views are equal byte for byte to those
that ``make sic4-views`` wrote on the same layout in the development build
(LEF, both models, SDC and netlist compared), and ``make sic4-picture``
drew the same picture as ``doc/layout-2.0.png``.

Open at release
---------------

The sign-off command's release bars left no item open. The open list of 2.0,
``sic4/pending``, holds three rows:

* ``drc_macro_pins``: 186 M4.S.2 markers at 93 fakeram pins, all inside the
  kit's abstracts, over all 315 windows of the die (303 when the release
  run landed).
* ``mutant_sfb_beat`` and ``mutant_coef_pending``: survivors 7 and 97 with
  the readings above.

Not checked, or not in full:

* The rtl check rests 1,949 of 52,563 compare points, all in the lanes'
  partial-product registers, on 20,000 random cycles.
* The equivalence checker proves the synthesized 2.0 netlist equal to the
  RTL (CI). It was not run on the 2.0 final netlist, which it could not
  decide for 1.x; the open-tool check (``make sic4-layout-equiv``, CI)
  proves the final netlist equal to the synthesized one with registers
  paired by name and the 112 spare flops unpaired.
* The scan shift simulation models LVT and SLVT cells by their RVT twins.
* The random-start reset run at four lanes ran in the release's CI at seed
  7 alone. After the release, ``make eco-reset-random LANES=4`` passed at
  seeds 1 to 12 on the same RTL (15 s each), and CI now runs seeds 7, 3 and
  11 at four lanes, as it does at three.
* The power and the drop rest on the SRAM figures of the kit's Liberty and
  the configuration, and no chip tool has read the views.
