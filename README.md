# Driftwood-SIC

Driftwood-SIC is the subband self-interference canceller of one receive path
of a subband-full-duplex 5G radio unit, built as a flat ASAP7 hard macro
(`driftwood_sic`) at 1,474.56 MHz. The transmit reference and the receive
stream pass through 16-band polyphase DFT analysis filterbanks. Each lane
cancels the leakage into one uplink subband with a 24-coefficient cross-band
kernel (the subband, its two neighbours and three third-order products, four
taps each), adapted by order-2 decorrelated affine projection through a
shared reciprocal unit. A synthesis filterbank rebuilds the cleaned
122.88 Msps stream. The block has three lanes and 12 SRAM macros.

![Placed layout](doc/placed.png)

The design is **not signed off**. It is routed at full size with scan chains,
copies of its broadcast registers and a clock tree, and meets setup and hold
at SS and FF by the flow's own extraction after an ECO stage. GDS, the
hand-off views and the whole sign-off run are the next work (see Status).

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Output interval | 12 cycles on all streams | 12 | bench `workload`, signoff bench check |
| Latency, receive in to cleaned out | constant, at most 2,200 cycles | 1,777 on every beat | bench `workload` |
| Adaptation step | at most 192 cycles | 141 | bench `workload` (STEP_CYCLES) |
| Output against the model | bit-exact | bit-exact, 7 of 7 runs | `runs/bench-01.rst` |
| Setup at SS, `clk` 678 ps | WNS >= 0 | +0.7 ps routed, after the ECO, extracted by the flow (-6.7 ps before it) | `runs/eco-01.rst` |
| Hold at SS and FF | >= 0 | +22.4 ps SS, +5.9 ps FF, routed and extracted | `runs/route-01.rst` |
| Clock skew, `clk` | 30 ps aimed | 47.4 ps SS, 24.1 ps FF | `runs/route-01.rst` |
| Router violations | 0 | 0, no overflow | `runs/route-01.rst` |
| SLVT share | at most 25% of cells | 2.3% routed | `runs/route-01.rst` |
| Utilization | 63% | 59.9% placed; routed figure not yet measured | `runs/route-01.rst` |
| Scan | 8 chains within 5% | 8 chains of 1,810 to 1,811 flops, each shifts its pattern | `make scan-shift` in CI |
| Static IR drop | at most 3% per rail | not yet measured | |
| Stage balance | within 50 ps | not yet measured | |
| Placed cells | about 88,000 | 91,768 placed, 94,994 routed | `runs/route-01.rst` |

The bench figures come from commit 9f2de61 (`runs/bench-01.rst`) and the
layout figures from `make route` at commit ac29c82 (`runs/route-01.rst`) and
`make eco` on that layout (`runs/eco-01.rst`).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | synthesizable SystemVerilog, one module per file; `rtl/macro/` holds the simulation models of the SRAM macros |
| `model/` | bit-exact reference model and the test-case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/cases/`), the four-state reset bench and the lane-count sweep |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | floorplan, power grid, scan, placement and cloning scripts |
| `scripts/` | the layout check against the floorplan and scan targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names an implementation tool: make includes, the synthesis script, versions and which tool runs each step (`tools/README.rst`) |
| `runs/` | table and records of the runs |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools listed in `tools/README.rst`, Verilator, OpenROAD, Python 3
with numpy, and the machine's `signoff` command, which is the project's
sign-off. Only a `SIGNOFF PASS` from it is signed off.

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test and case check, `signoff run --only
lock,design,bench` and the mutants, the four-state reset simulation, the
lane-count sweep, synthesis, the layout through detailed routing and the
ECO stage with the scan shift simulation and the route check, the layout check, `signoff run
--early` on the placed layout, and the equivalence proof of the synthesized
netlist against the RTL. `make signoff` runs the whole sign-off.

## Status

Done and checked by the runs above:

* The specification, interface and design-review table in `doc/`, the
  bit-exact model with its six cases, the RTL of every unit, and the
  testbench. The sign-off command's `lock`, `design` and `bench` checks pass
  (11 of 11 bench items, seven runs), and `mutants` passes with 28 of 30
  mutants caught and 18 of 20 in control logic.
* Synthesis, floorplan, power grid, scan swap and stitch, cloning of the
  broadcast registers, placement, clock tree and routing at full size, with
  `signoff run --early` passing on the placed layout, a shift simulation
  through all eight chains of the placed netlist, and the equivalence proof
  of the synthesized netlist against the RTL.

Open:

* Setup is met by only 0.7 ps, and by the flow's extraction, not yet by the
  sign-off command's.
* GDS, the hand-off views and the whole sign-off run. IR drop, stage balance,
  DRC and LVS are not yet measured.
* Four mutants survive; `runs/bench-01.rst` reads each, and none can be
  seen at the ports, so no better test has been found for them.
* Placement reaches the -34 ps goal only with SLVT (20% of cells, against
  -84.9 ps with LVT and RVT alone). The worst paths lie inside the basis
  generator's product trees and the lanes' filter multiplier, and want one
  more register stage in the RTL.
* 426 copies of broadcast registers shift outside the scan chains.
* The locked planned size disagrees with the specification (see
  `signoff/pending`).
* The equivalence proof covers the synthesized netlist, not yet the routed
  one.
