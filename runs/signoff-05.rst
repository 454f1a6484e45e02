signoff-05: whole sign-off runs of the four-lane derivative
===========================================================

Two whole runs of ``signoff/driftwood_sic4.toml`` judged 2.0. The first ran on
the first four-lane layout, with the 1.x grid and without spare cells or placed
clock gates. The second is the one of ``make signoff RECORD=1`` from a clean
checkout of commit 7746f38 with an empty build folder, which also rebuilt and
judged 1.0 and 1.1.

First run: the 1.x grid on the 2.0 outline
------------------------------------------

``signoff run signoff/driftwood_sic4.toml --out build/sic4/signoff-run1`` on
the layout of commit 182b6e1 took 61 minutes. Every check passed but two::

    FAIL  ir           1 of 2 items passed, 3537 s
            fail drop/VSS: 3.791 % (at most 3), 26.5 mV at g_lane[2].u_lane.u_history.u_macro (272.185, 83.904)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for driftwood_sic4: run once with --record, and commit it

``VDD`` read 2.68% at the taps macro of ``u_sfb`` on the south edge. Both
worst points lie at SRAMs on the die's edges, as in 1.x, and a wider die with
two more SRAMs took ``VSS`` over the limit. The drop analysis of the 1.x maps
found the two causes that the specification gives (Release 2.0, Power grid):
thin M5 over the small SRAMs, and M6 straps near the M8 straps left without
stacks. The 2.0 grid answers both. The record check needs a first recorded
run, which the second run is.

Setup was +12.2 ps at SS and hold +6.2 ps at FF. The rtl check rested 1,948
of 52,472 compare points on random cycles, all in the lanes' partial-product
registers, as in 1.x. The mutant check caught 29 of 30 and 19 of 20 in control:
survivor 7, a constant bit in the synthesis filterbank's beat phase
(``rtl/sfb.sv``), and survivor 97, lane 2's ``coef_req_q`` stuck at 1 as the
condition of a pending address (``rtl/lane.sv``).

Second run: ``make signoff RECORD=1`` from a clean checkout
-----------------------------------------------------------

A fresh clone of commit 7746f38 with an empty build folder ran ``make
signoff RECORD=1`` from 01:44 to 03:33 UTC. It rebuilt 1.0, the 1.1 ECO and
2.0 from the checkout, ran each one's scan shift, four-state run and own
checks, and then the three whole runs in turn::

    SIGNOFF PASS driftwood_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS driftwood_sic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS driftwood_sic4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ok:   VDD 0.88% within the block's share of 1.5%
    ok:   VSS 0.90% within the block's share of 1.5%

The 1.x runs did not record, so their record checks judged the rebuilt
layouts against the released figures and passed, and the 1.1 ``[frozen]``
check passed against the rebuilt 1.0 layout. The rebuilt final DEFs are
byte-identical to the released ones (SHA-256 00a60ef0 for 1.0 and 054050f3
for 1.1). The 2.0 run recorded its figures in ``runs/signoff.csv``, so its
record check was written by the run. The 2.0 final DEF (1e6804f3) is the same
as that of ``runs/place-04.rst`` and of the CI run on the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (1.x grid)
     - Second run
   * - verdict
     - FAIL (ir, record)
     - PASS, 28 checks
   * - die
     - 347.598 x 87.21 um, 30,314 um2
     - 347.652 x 87.21 um, 30,318.7 um2
   * - placed cells, utilization
     - 109,071, 62.1%
     - 108,626 (1,008 spare), 62.0%
   * - setup SS / TT / FF
     - +12.2 / +178.5 / +223.8 ps
     - +12.8 / +181.6 / +225.6 ps
   * - hold SS / TT / FF
     - +22.3 / +10.6 / +6.2 ps
     - +21.4 / +9.6 / +5.6 ps
   * - static drop VDD / VSS
     - 2.68% / 3.79%
     - 0.88% (6.2 mV) / 0.90% (6.3 mV)
   * - power, TT workload
     - 54.0 mW
     - 53.8 mW, SRAMs 30.1, leakage 1.9
   * - wire, vias
     - 643,095 um, 1,011,564
     - 650,258 um, 1,018,998
   * - DRC
     - 0 markers, 63 of 315 windows
     - 0 markers, 63 of 315 windows
   * - coverage, lines / branches
     - 98.9% / 97.7%
     - 98.9% / 97.7%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The worst setup path at SS runs inside lane 1, from
``fmac_s1_w_re[1]`` to ``fmac_s2_ad_lo[16]`` (+12.8 ps), a partial-product
sum as in 1.x. No broadcast path is among the worst, so the fourth lane and
the longer outline cost the subband and product buses nothing that the copies
did not recover. Hold at FF is +5.6 ps, from a register-port flop into a scan
input. The drop's worst points moved off the SRAMs: ``VDD`` at a cell by the
west edge (0.729, 63.99) and ``VSS`` at a ``u_recip`` flop (99.63, 59.4).
Against the estimate of the grid on the placed layout (0.80% on each rail)
the sign-off read 0.08 to 0.10 points more.

The own checks of ``make sic4-signoff`` passed: ``clk`` skew 26.1 ps at SS
and 17.3 ps at FF, stage spread at most 9.0 ps, SLVT 3.9%, 8 chains of 2,154
flops shifting in the final netlist, every flop on a chain but the six
exempt, the 1,008 spare cells in place with their 112 flops on free leaves,
the four-state run at four lanes, and ``make ir-share``.

The 2.0 views were built on the same layout (``make sic4-views`` in a build
of commit 7746f38's layout inputs). The abstract's check reads::

    lef cover: M1 M2 M3 M4 M5 M6 M7 covered over the outline but for 199 pin channels

Open
----

* Survivor 7 makes the synthesis filterbank's beat count step at phase 9 in
  place of 11. By reading ``rtl/sfb.sv``, reads and the MAC's first and last
  flags use phases 0 to 7 only, so the beat changes after a beat's last read
  either way, and the last beat ends its gate two cycles early while nothing
  is read. Survivor 97 loads lane 2's pending coefficient address in every
  cycle instead of on a request. It shows only if the lane's address input
  changes while a coefficient read is pending, which no bench run does;
  whether the register block can do that was not traced. Neither has a
  better test yet, and the mutant check proved neither equivalent.
* The rtl check rests 1,949 of 52,563 compare points on 20,000 random
  cycles, all in the lanes' partial-product registers.
* DRC judged 63 of the 315 windows. Two further seeds on the same GDS
  (``signoff run signoff/driftwood_sic4.toml --only drc --seed 1`` and
  ``--seed 2``, each with its own ``--out``) failed on M4.S.2 alone, with 10
  and 20 markers, every one inside a fakeram7_256x32 or fakeram7_64x21
  outline (the rings of ``u_sfb``, ``u_afb_rx`` and ``u_afb_tx`` and the taps
  of ``u_sfb``): the macro pin and supply stripe of the kit's abstract, 24 nm
  apart, as in 1.x (``drc_macro_pins`` in ``sic4/pending``). The sign-off
  run's own draw had none. The rest of the windows, the release run and the
  views' hand-off follow with the release.
* The ``clk`` skew is 26.1 ps against the 30 ps aim, with a spare flop
  earliest (``runs/place-04.rst``).
