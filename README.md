# Driftwood-SIC

Driftwood-SIC is the subband self-interference canceller of one receive path
of a subband-full-duplex 5G radio unit, built as a flat ASAP7 hard macro
(`driftwood_sic`) at 1,474.56 MHz. The transmit reference and the receive
stream pass through 16-band polyphase DFT analysis filterbanks. Each lane
cancels the leakage into one uplink subband with a 24-coefficient cross-band
kernel (the subband, its two neighbours and three third-order products, four
taps each), adapted by order-2 decorrelated affine projection through a
shared reciprocal unit. A synthesis filterbank rebuilds the cleaned
122.88 Msps stream. Releases 2.0 to 2.2 have four lanes and 14 SRAM macros.

<img src="doc/layout-2.2.png" alt="Release 2.2 layout" width="640">

The routed release 2.2 layout, 347.652 um by 87.21 um, with lanes 0 and 1
west and lanes 2 and 3 east of the filterbanks and the shared units
(`make r22-picture`, copied to `doc/layout-2.2.png`). The 2.0 layout, which
2.1 keeps, is in `doc/layout-2.0.png`, and the metal-only change of 2.1 is
marked in `doc/eco-2.1.png` (`make eco21-picture`). The placement of 2.0
coloured by unit is in `doc/floorplan-2.0.png`, and that of 1.0 in
`doc/floorplan.png`.

**Release 2.2** is the layout of commit 067b8d1: a new layout of the 2.1
function that draws 26.8% less than 2.1 while the block streams, with the
same pins, outline, constraints and timing targets, and INFO's `REVISION`
at 2 (specification, section Release 2.2). Each SRAM macro's
clock runs only in the cycles that clock an access into it, the basis
generator and the reciprocal unit stop in IDLE, and the grid's M6 straps
are wider. Power is judged in the streaming window of the workload run,
where 2.1 draws 150.3 mW. From a clean checkout with an empty build folder,
`make signoff RECORD=1` built 2.2 and its whole sign-off run ended in
`SIGNOFF PASS`, and `signoff run signoff/driftwood_sic4_22.toml --release`
ended in `SIGNOFF PASS` (`runs/release-2.2.rst`). Two of the project's own
checks fail on 2.2 and stand open: the drop at streaming power is 1.51% on
VDD and 1.56% on VSS against the block's 1.5% share, and the `clk`
insertion delay at SS is 50.8 ps above 2.1's, against the 25 ps that the
chip's tree allows. 2.2 is therefore not signed off, and not a drop-in for
2.1: a chip must balance its tree again. The figures below come from those
runs, and commit 5e505a9 holds the recorded ones in `runs/signoff.csv`.
`doc/integration.rst`, section Release 2.2, tells a chip that took 2.1
which views to take again.

Releases 2.0 (commit 87d84a7) and 2.1 (commit 254b3a2) are still built and
signed off from this checkout by `make signoff-2x`, and releases 1.0
(commit 93cd59a) and 1.1 (commit eb7005e) by `make signoff-1x`, each
judged without recording, so that its record check holds the rebuilt layout
to its released figures (`runs/release-1.0.rst` to `runs/release-2.1.rst`).
The 1.1 ECO is a script on the 1.0 database with its RTL and test changes as
patches in `eco/`, 2.0 takes that copy with the patches in `sic4/` on top,
2.1 takes the 2.0 copy with the patches in `eco/2.1/` and is a script on
the 2.0 database, and 2.2 takes the 2.1 copy with the patches in
`power/2.2/` and has a layout of its own, each in a build folder of its
own (`build/eco/`, `build/sic4/`, `build/eco21/`, `build/r22/`).

## Targets

Release 2.2, from the runs of `runs/release-2.2.rst` (release-2.2 is the
`make signoff RECORD=1` run, whose figures the `--release` run repeated).
Power and drop are judged in the streaming window of the workload run
(18,088.7 to 26,118.3 ns); 2.1's figures there come from
`runs/power-01.rst`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Power while streaming, TT | at most 75% of 2.1's 150.28 mW, 112.71 mW | 109.99 mW (73.2%, 26.8% less than 2.1) | release-2.2 (goal `power_mw`) |
| Power over the whole workload run, TT | | 36.24 mW, 31.0% less (2.1: 52.49 mW); drop 0.55% VDD, 0.78% VSS | `make r22-power-whole`, release-2.2 |
| Static IR drop while streaming | at most 3% per rail, of which 1.5% for the block | 1.51% VDD, 1.56% (10.9 mV) VSS, over the block's share (open); 2.1: 2.18%, 1.82% | release-2.2, `make ir-share` |
| INFO | `[3:0]` LANES, `[7:4]` REVISION | 0x24 (four lanes, revision 2) on the RTL, the synthesized and the final netlist; the case fails on the 2.1 RTL | bench `info`, gatesim, `make r22-info-open`, release-2.2 |
| Ports | cycle for cycle as 2.1, INFO aside | the locked bench's eight runs pass on the RTL and both netlists | release-2.2 (bench, gatesim) |
| Output interval | 12 cycles on all streams | 12 | bench `workload`, release-2.2 |
| Latency, receive in to cleaned out | constant, at most 2,200 cycles | 1,777 on every beat | bench `workload`, release-2.2 |
| Adaptation step | at most 192 cycles | 141 | bench `workload`, release-2.2 |
| Setup, `clk` 678 ps | slack >= 0 at SS, TT, FF | +11.5, +174.3, +219.1 ps | release-2.2 |
| Hold, both modes | slack >= 0 at SS, TT, FF | +20.7, +10.7, +5.7 ps | release-2.2 |
| Clock slew | at most 60 ps at TT on every clock pin | 26.7 ps | release-2.2 |
| Clock skew, `clk` | 30 ps aimed | 18.9 ps SS, 17.1 ps FF | own checks in release-2.2 |
| `clk` insertion delay, SS | within 25 ps of 2.1's 294.2 ps | 345.0 ps (+50.8 ps, open); 210.9 ps at FF (2.1: 180.1 ps) | release-2.2, `make r22-insertion` |
| Abstract | pins and size equal to 2.1's | header, size and 201 pins equal line for line; M8 obstructions follow the wider M6 straps' stacks | `make r22-views-compare`, release-2.2 views |
| DRC, LVS, router violations | none | none in the run (63 of 315 windows); seeds 212, 2, 253, 307, 1, 260 judged 248 of 315 windows with the run's draw, with M4.S.2 markers inside the SRAM abstracts only; 67 windows not judged (open) | release-2.2, DRC seeds in `runs/release-2.2.rst` |
| Scan | 8 chains within 5% | 8 chains of 2,153 to 2,154 flops, shifting in the final netlist | own checks in release-2.2 |
| SLVT share | at most 25% of cells | 3.7% | own checks in release-2.2 |
| Utilization | 63% | 63.1% routed | release-2.2 |
| Cloning | registers that reach more than one lane cloned from placed timing, with a report | 160 registers, 580 copies; worst slack at SS -184.5 ps before cloning, -141.0 ps right after, +29.2 ps placed | layout of release-2.2 rebuilt byte-identical, `make r22-own-checks` (`runs/release-2.2.rst`, section Cloning, stage balance and coverage) |
| Stage balance | stages of a lane within 50 ps | at most 17.3 ps (lane 1) | the same |
| Coverage | 90% of lines and branches | 98.86% (1,654 of 1,673 lines) and 97.73% (645 of 660 branches), no exclusion | `signoff run --only coverage` on the 2.2 sources, the same section |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | release-2.2 |
| Die area | at most 30,320 um2 | 30,318.7 um2 (347.652 x 87.21 um), as 2.0 and 2.1 | release-2.2 |
| Placed cells | about 88,000 at three lanes; four lanes planned | 112,172 routed with 1,008 spare cells | release-2.2 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`), floorplan and layout pictures |
| `rtl/` | synthesizable SystemVerilog, one module per file; `rtl/macro/` holds the simulation models of the SRAM macros |
| `model/` | bit-exact reference model and the test-case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/cases/`, and `tests/cases4/` for four lanes), the four-state reset bench, the lane-count sweep and the scan shift bench |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement, cloning, clock tree, routing, ECO, fill and hand-off view scripts |
| `scripts/` | the project's own checks (floorplan, stage balance, clock tree, cloning report, routed timing, drop share, insertion delay), the power table by unit and class, the GDS merge, the readers of DRC windows and of the views, the mask comparison of two GDS, the spare-group ranking and the ECO picture |
| `eco/` | the release 1.1 ECO: RTL and bench patches, the patch generator (`cone_patch.py`), the ECO script on the 1.0 database (`function.tcl`) and the open list of 1.1 (`eco/pending`); in `eco/2.1/` the release 2.1 ECO: RTL and bench patches, the spare-cell patch (`patch.tcl`), the scripts that rewire, route and join the wires on the 2.0 database, and the open list of 2.1 (`eco/2.1/pending`) |
| `power/2.2/` | release 2.2: the RTL patches on the 2.1 sources (per-access SRAM clocks, basis and reciprocal gates, REVISION 2), the bench patch (REVISION 2 in the four benches), and the open list of 2.2 (`power/2.2/pending`) |
| `sic4/` | release 2.0: the patches that take the 1.1 sources to four lanes, to the four-lane cases and to the 2.0 bench checks, the coefficient address proof (`sic4/proof/`), and the open list of 2.0 (`sic4/pending`) |
| `signoff/` | sign-off configurations of 1.0 (`driftwood_sic.toml`), 1.1 (`driftwood_sic_eco.toml`), 2.0 (`driftwood_sic4.toml`), 2.1 (`driftwood_sic4_eco.toml`, and `driftwood_sic4_eco_stream.toml` for its power while streaming) and 2.2 (`driftwood_sic4_22.toml`, with `driftwood_sic4_22_layout.toml` and `driftwood_sic4_22_whole.toml` for the whole run), locked limits and the open list of 1.0 |
| `tools/` | everything that names an implementation tool: make includes, the synthesis script, versions and which tool runs each step (`tools/README.rst`) |
| `runs/` | table and records of the runs, and `signoff.csv`, the recorded figures of the last whole sign-off run |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, KLayout's Python
module, Verilator, Python 3 with numpy, and the machine's `signoff` command,
which is the project's sign-off. Only a `SIGNOFF PASS` from it is signed off.

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test and case check and makes the patched copies
of the sources. Two jobs then run side by side, and CI fails if either
fails. The first (`make function-ci`, on six cores, its log shown at the
end) runs `signoff run --only lock,design,bench,coverage` and `signoff run
--only mutants` of every release's configuration, 1.0, 1.1, 2.0, 2.1 and
2.2, with the bars of the locked limits. The second (`make layout-ci`) runs
the four-state reset simulation, the lane-count sweep, the random-start
reset run, synthesis, the layout through detailed routing, the ECO and fill
stages with the scan shift simulation, the route check and the project's
own layout checks, `signoff run --early` on the placed layout, the placed
layout check, the equivalence proofs of the synthesized netlist against the
RTL and of the final netlist against the synthesized one, the GDS merge and
the hand-off views. It then runs the release 1.1 ECO (`make eco-ci`): the
random-start reset runs on the 1.0 RTL and on the copy, the ECO stage on
the layout just built with its route check, the equivalence of the patched
netlist to the patched RTL and to the ECO's final netlist, and the ECO's
GDS. `make sic4-ci` then runs for 2.0 what depends on the design or its
layout: the four-lane random-start reset and four-state runs, synthesis,
the layout through routing, ECO and fill with the scan shift, layout and
route checks and the own checks, `signoff run --early` on its placed
layout, the equivalence of its synthesized netlist to the RTL and of its
final netlist to the synthesized one, and its GDS. Any 1.x target runs for
2.0 as `make sic4-TARGET`, in `build/sic4/`. Then `make eco21-ci` runs the
2.1 ECO: the copy's four-state, lane-count and random-start reset benches,
the ECO stage on the 2.0 layout just built with its route check and the
floorplan check of the used spares, the equivalence of the patched netlist
to the patched RTL and of the ECO's final netlist to the patched netlist,
and the mask comparison of the 2.0 and 2.1 GDS, which fails on a change
above M4. Last, `make r22-ci` runs for 2.2 the pin plan check against the
2.0 layout, the 2.2 copy's four-state, lane-count and random-start reset
benches and the INFO case on the 2.1 RTL, synthesis, the layout through
routing, ECO and fill with the scan shift, layout and route checks and the
own checks, `signoff run --early` on its placed layout, the equivalence of
its synthesized netlist to the RTL and of its final netlist to the
synthesized one, and its GDS. Any 1.x target runs for 2.2 as `make
r22-TARGET`, in `build/r22/`, with `flow/settings_sic22.tcl`, and `make
r22-bench` and `make r22-mutants` run its function checks alone.

`make signoff` builds the 2.2 layout, its GDS, scan shift, four-state run
and own checks from the checkout, the 2.2 benches, the route check and the
final-netlist equivalence, then runs the whole `signoff run` of
`signoff/driftwood_sic4_22.toml`, `make ir-share` on its report (the drop
at streaming power), the insertion-delay check (`make r22-insertion`) and
the power tables by unit and class (`make r22-power-tables`). `make
signoff RECORD=1` writes its figures to `runs/signoff.csv`. `make
r22-power-whole` judges the 2.2 layout's power over the whole workload run
with `signoff/driftwood_sic4_22_whole.toml`, and `make eco21-stream` that
of 2.1 in the streaming window. `make signoff-2x` builds and signs off 2.0
and 2.1 as follows, without recording.

`make sic4-signoff` builds the 2.0 layout, its GDS, scan shift, four-state run
and own checks from the checkout, runs the whole `signoff run` of
`signoff/driftwood_sic4.toml` without recording, so that its record check
judges the rebuilt layout against the released figures, and `make
ir-share` on its report, which holds each supply's drop to the block's 1.5%
share. `make eco21-signoff` then signs off 2.1:
the ECO stage on that database, the GDS, the 2.1 benches, the scan shift of
the ECO's final netlist, the own checks with the list of used spares, the
route check, the mask comparison and the final-netlist equivalence, then the
whole `signoff run` of `signoff/driftwood_sic4_eco.toml`, `make ir-share`
and the slack of every path through the used spares with the run's own
parasitics (`make eco21-spare-paths`). `make signoff-1x` builds and
signs off 1.0 and 1.1 in the same way, with the random-start reset runs of
the 1.1 ECO. A whole run takes 30 to 60 minutes and 10 to 13 GB for each
configuration.

`make views` writes the hand-off views of 1.0 to `build/views/`, `make
eco-views` those of 1.1 to `build/eco/views/` (`make eco-views-compare`
writes both and compares them), `make sic4-views` those of 2.0 to
`build/sic4/views/` (`make sic4-views-compare` holds its models and netlist
against those of 1.1), and `make eco21-views` those of 2.1 to
`build/eco21/views/` (`make eco21-views-compare` holds them against 2.0's,
with the abstract equal line for line), and `make r22-views` those of 2.2
to `build/r22/views/` (`make r22-views-compare` holds them against 2.1's,
with the abstract's header, size and pins equal line for line): the GDS, the
abstract LEF, Liberty timing models at SS and at FF (each from a session with
one corner loaded and an SDC without driving cells), the netlist with and
without supply pins, the SPEF and a standalone SDC.

`make sic4-coef-proof` proves that a lane's coefficient address holds while
its read is pending, on a copy of the 2.0 RTL with the properties of
`sic4/proof/` added. It runs outside CI and needs Yosys with the slang
front end, SymbiYosys and Yices.

The flow reads its settings from the file that `FLOW_SETTINGS` names
(default `flow/settings.tcl`). Where that file sets `abstract_cover_layers`
(for example `{M1 M2 M3 M4 M5 M6 M7}`), the abstract obstructs those layers
over the whole outline, except a notch at each pin that leaves the layer's
spacing to wide metal around the pin and opens to the nearest edge, and
the implant layers over the outline. Such an abstract stays equal under an
ECO that keeps the pins, and the view check then fails on any gap in the
cover or any obstruction in a pin's notch. The 1.x settings leave it unset,
so their abstract follows the block's own shapes.

## RTL freeze

The RTL is frozen (specification, section RTL freeze). The outline of 1.0
and 1.1 is 327.02 um by 81.81 um (26,754 um2), and that of 2.0 is
347.652 um by 87.21 um (30,318.7 um2), each with the die equal to the core
and derived from 63% utilization. Both are goals of their locked limits. An
RTL change now needs a reason from a report, a review or a failing test,
written in its commit message.

## Status

Release 2.2 is not signed off. Its whole sign-off run and its `--release`
run ended in `SIGNOFF PASS` (`runs/release-2.2.rst`), but two of the
project's own checks fail and stand open, the drop share and the insertion
delay below, so 2.2 is also not a drop-in for 2.1. Closed for 2.2:

* While streaming, 2.2 draws 109.99 mW against 2.1's 150.28 mW in the same
  window, within the goal of 75% (112.71 mW) that its configuration holds.
  The SRAM clock pins draw 29.4 mW in place of 71.4 mW.
* The ports are cycle for cycle those of 2.1, INFO aside: the locked bench's
  runs pass on the 2.2 RTL, the synthesized and the final netlist, and the
  INFO case expects REVISION 2, which fails on the 2.1 RTL.
* The pins stand where 2.0 and 2.1 have them, from a pin plan written from
  the 2.0 final DEF.
* Timing is met in both modes at SS, TT and FF, with the clock-gating checks
  of every new gate, `clk` skew is 18.9 ps at SS, and clock slew stays
  within 60 ps at TT on every clock pin.
* The enable registers load in every cycle and the read data registers keep
  loading; the per-access gates stand in the tree where the 2.0 macro
  buffers stood.
* The 1.x, 2.0 and 2.1 sources are unchanged, and the 2.0 final DEF built
  with the changed tree stage and floorplan is byte-identical to its
  release.

Open for 2.2 (`power/2.2/pending` and otherwise):

* `ir_share`: the drop at streaming power is 1.51% on VDD and 1.56% on VSS,
  over the block's 1.5% share (the sign-off limit of 3% passes), at leaf
  clock buffers where the rails carry most of the drop. 2.1 gives 2.18% and
  1.82% in the same window.
* `insertion_delay`: the `clk` insertion at SS is 345.0 ps against 2.1's
  294.2 ps. The basis and reciprocal gates give the tree builder more gated
  branches, and its tree came out 50 ps deeper. A chip that places 2.2 must
  balance its tree again.
* `mutant_wmask_hold`, `mutant_recip_gate`: two mutants in the new gating
  logic survive; neither can change an output, and the locked bench cannot
  catch them. `mutant_sfb_beat` and `mutant_coef_pending` survive as in
  2.0 and 2.1.
* `drc_macro_pins`: as for 2.0. DRC judged 248 of the 315 windows (79%), the run's draw and seeds 212, 2, 253, 307, 1, 260; the other 67 stand open (`drc_coverage`).
* The rtl check rests 1,956 of 52,572 compare points on random cycles, the
  equivalence checker was not tried on the final netlist, and 2.2 was not
  compared formally with 2.1.
* The register-bank gates and the recovery stage that the plan allowed were
  not made.

Release 2.1 is still built and signed off by `make signoff-2x`
(`runs/release-2.1.rst`). At streaming power its drop is 2.18% on VDD and
1.82% on VSS, over the block's share (`ir_share_streaming` in
`eco/2.1/pending` and `sic4/pending`). Closed for 2.1:

* INFO reads `[7:4] REVISION` beside `[3:0] LANES`. The bench case `info`
  expects LANES 4 and REVISION 1: it fails on the 2.0 RTL and passes on the
  patched RTL, its synthesized netlist and the ECO's final netlist. Every
  bench that read INFO as the whole lane count now compares the two fields,
  and the model takes the revision as an argument.
* The change is metal-only: the `[frozen]` check holds cells, fill, pins,
  the clock tree and every layer from V4 up to the 2.0 layout, with no cell
  added, removed, moved or resized and 10 nets rerouted. The mask
  comparison of the two GDS lists V1, M2, V2, M3, V3 and M4.
* The ECO's final netlist is proved equal to the patched netlist by the
  sign-off's equivalence check and by the open-tool check
  (`make eco21-layout-equiv`), and the patched netlist equal to the patched
  RTL by the equivalence checker (`make eco21-synth-equiv`).
* The floorplan check exempts exactly the two used spares, holds their place
  and master, and still requires all other spares to be tied and open; it
  fails on the 2.1 DEF with a list that leaves one out.
* The 2.1 views are built and checked; the abstract equals 2.0's line for
  line, and the models hold the same arcs (`make eco21-views-compare`,
  `doc/integration.rst`, section Release 2.1).

Open for 2.1 (`eco/2.1/pending` and otherwise):

* `drc_macro_pins`, `mutant_sfb_beat`, `mutant_coef_pending`: as for 2.0
  below. 2.1 changes no shape inside a macro, and the same two mutants
  survive.
* DRC of 2.1 was judged on the run's 63 windows and the four windows whose
  shapes differ from 2.0, not on the whole die again; every other window
  holds the shapes that the 2.0 seeds judged.
* The sign-off RTL comparison rests 1,939 of 52,563 compare points on
  random cycles, and the equivalence checker was not tried on the ECO's
  final netlist, where it gave no answer for 1.x and 2.0.
* The scan shift simulation models LVT and SLVT cells by their RVT twins.

Release 2.0 is still built and signed off by `make signoff-2x` (`runs/release-2.0.rst`). Closed for 2.0:

* The four-lane layout is routed, filled and streamed with no router
  violation, and its own checks pass: stage spread 9.0 ps at most, `clk`
  skew 26.1 ps at SS within the 30 ps aim, SLVT 3.9%, 163 cloned registers
  with 586 copies, 8 chains of 2,154 flops that shift in the final netlist,
  1,008 spare cells in 56 groups, utilization 62.0%.
* The outline is a goal of the locked limits (at most 30,320 um2) and
  passes. The static drop, 0.87% (VDD) and 0.89% (VSS), is within the
  block's 1.5% share of the 3% budget.
* The signed-off run's DRC and 32 further seeds judged every one of the 315
  windows and found no marker outside the SRAM black boxes
  (`runs/release-2.0.rst`).
* The 2.0 hand-off views are built and checked (`make sic4-views`), with
  an abstract that covers the outline on M1 to M7, and the models are held
  against those of 1.1 (`make sic4-views-compare`, `doc/integration.rst`).

Open for 2.0 (`sic4/pending` and otherwise):

* `drc_macro_pins`: 186 M4.S.2 markers at 93 fakeram pins over the whole
  die, every one between a signal pin and a supply stripe that the kit's
  abstract draws 24 nm apart, as in 1.x. The kit's files may not be
  changed. No single run judges the whole die: it took the sign-off run's
  draw and 32 further seeds.
* `mutant_sfb_beat`, `mutant_coef_pending`: mutants 7 and 97 survive the
  sign-off mutant check. Each has a new test from the specification that
  does not catch it. Mutant 7 changes only SRAM address pins while their
  chip enable is low. For mutant 97 a proof shows that a lane's address
  cannot change while its read is pending (`make sic4-coef-proof`).
* The equivalence checker proves the synthesized netlist equal to the RTL,
  and the final netlist is proved equal to the synthesized one by open
  tools (`make sic4-layout-equiv`), with registers paired by name and the
  112 spare flops the only unpaired registers, from an all-zero start.
* The sign-off RTL comparison rests 1,949 of 52,563 compare points, all in
  the lanes' partial-product registers, on random cycles rather than a
  proof.
* Setup at SS has 12.8 ps of slack and hold at FF 5.6 ps. The drop and the
  power count the SRAMs at the power that the configuration gives them.
* The scan shift simulation models LVT and SLVT cells by their RVT twins.
* The random-start reset run at four lanes runs in CI at seeds 7, 3 and 11
  (seeds 1 to 12 passed after the release, `runs/release-2.0.rst`), and
  `make signoff-2x` does not run it for 2.0.

The open lists of 1.0 (`signoff/pending`) and 1.1 (`eco/pending`) stay as
they were released, and what follows holds for those layouts.

Closed for release 1.1:

* The reset clear now clears every ring address. The random-start reset
  bench checks that each filterbank gate passes the last clear word's three
  edges; it reports the miss on the 1.0 RTL and passes on the patched copy
  at seeds 7, 3 and 11 and at 2 and 6 lanes (`make eco-reset-runs`,
  `runs/eco-02.rst`). `reset_clear` is not in the open list of 1.1
  (`eco/pending`); it stays in that of 1.0 (`signoff/pending`), whose layout
  still has it.
* The ECO's `[frozen]` check and its goals pass: no start cell moved or
  resized, 4 cells added, 3 removed by name, 18 nets rerouted.

Closed for release 1.0:

* Full scan: every flop but the six of the reset synchronizers is on one of
  the 8 chains, the 426 register copies included, and the floorplan check
  fails on any flop off a chain (`runs/signoff-04.rst`).
* The locked limits, the die area goal among them, pass the lock check.
* Each reset case names the run that covers it (`doc/interface.rst`,
  `doc/design_review.rst`), with a random-start reset run (`runs/bench-02.rst`).
* The hand-off views and the integration notes (`doc/integration.rst`).

The sign-off command's release bars left no item open. Open in the
project's own list of 1.1 (`eco/pending`) and otherwise:

* Setup at SS has 13.1 ps of slack, hold at FF 5.8 ps, and the static drop
  0.09% of margin. The drop is fed over the block's M9 pin shapes and counts
  the SRAMs at the power that the configuration gives them, so the chip's
  bump plan and the real SRAM figures decide the last word.
* The skew of `clk` at SS is 32.7 ps against the 30 ps aimed at, because the
  gated branches of lane 0 and `u_afb_tx` start 15 to 18 ps after the
  others (`runs/signoff-04.rst`, `eco/pending`).
* The equivalence checker proves the synthesized netlist equal to the RTL,
  for 1.0 and for the patched copy, but ends without an answer on the final
  netlist of the routed layout, also with each register copy mapped onto its
  original, and also on the ECO's final netlist (`tools/README.rst`,
  `eco/pending`). The final netlist is proved equal to the synthesized one
  by open tools instead (`make layout-equiv`, `make eco-layout-equiv`), with
  registers paired by name, which holds from an all-zero start rather than
  from every power-up state.
* Each whole sign-off run judges DRC on 60 of the die's 297 windows of
  10 um. Eleven further seeds, each run on the 1.0 and on the 1.1 layout,
  judged all 297 windows of both (`runs/release-1.1.rst`). They found the
  same 186 M4.S.2 markers on both layouts, at 93 places, every one between
  a signal pin and a supply stripe that the kit's fakeram abstract draws
  24 nm apart, which the GDS keeps because the macros are black boxes with
  their LEF pins (`drc_macro_pins` in `eco/pending` and `signoff/pending`).
  The kit's files may not be changed.
* The 1.1 abstract has the pins and outline of 1.0, but its obstructions on
  M2 to M7 moved where nets were rerouted, so the LEF views are not equal
  line for line (`runs/eco-02.rst`).
* The sign-off RTL comparison rests 1,704 of 45,645 compare points, all in
  the lanes' partial-product registers, on 20,000 random cycles rather than
  a proof.
* Four mutants survive the sign-off mutant check; `runs/bench-02.rst` reads
  each. None can be seen at the ports, and the sign-off testbench may not
  reach inside the block. Of those, mutant 18 (a clock gate's test enable
  held at 1) is caught by the random-start reset run, which checks every
  gated clock.
* The scan shift simulation models LVT and SLVT cells by their RVT twins.
* With three lanes the block has 12 SRAM macros, not the 14 of the four-lane
  plan (specification, section Size).
