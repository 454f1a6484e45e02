bench-02: gated clocks, the four survivors and a reset run from a random start
==============================================================================

``signoff run --only lock,design,bench,coverage`` and ``--only mutants`` ran
on commit 254863f before the changes below and on 41b75c8 after them. Both
commits hold the same RTL, testbench and ``design.json``.

Testbench
---------

The testbench is unchanged. We tried a reference to a gated clock
(``dut.clk_sfb``) on a scratch copy, and the design check refused it::

    FAIL  design       13 of 14 items passed, 8 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/driftwood_sic_tb.sv:121 dut.clk_sfb

A check of a gated clock or of a lane's internal timing therefore cannot
stand in the testbench, and every check of the four survivors has to work
at the ports. For each survivor we looked for the rule in the specification
and for the run that already checks it at the ports:

* Mutant 7 breaks the beat rule of the synthesis filterbank (output beat
  ``i`` at fc ``48 + 12i``). The testbench measures the latency of every
  output beat (1,777 cycles) and its spacing (12 cycles), and the mutant
  keeps both.
* Mutant 18 opens a gate that the specification closes (while idle, and for
  a disabled lane while running). No port shows it.
* Mutant 94 breaks the one-cycle coefficient request of the unit interfaces.
  ``u_regs`` changes ``coef_addr`` only after the answer, so the lane takes
  the same address. No port shows it.
* Mutant 103 breaks the lane's own copy of the adapt bit taken at its step
  start. ``step_change`` clears adapt in frame 19 and compares the output and
  the coefficients bit for bit. The shadow changes only at fc 72 and at a
  start, when no step spans it, so the copy and the shadow agree.

Bench and mutants
-----------------

The bench passes, 11 of 11 items, and coverage is unchanged::

    PASS  bench        11 of 11 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 119 s
    figures: bench_adapt_cycles=141 bench_out_interval_cycles=12 bench_latency_cycles=1777

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (254863f)
     - After (41b75c8)
   * - Bench items
     - 11 of 11
     - 11 of 11
   * - Line coverage
     - 98.493% (1,634 of 1,659)
     - 98.493% (1,634 of 1,659)
   * - Branch coverage
     - 97.205% (626 of 644)
     - 97.205% (626 of 644)
   * - Mutants, all
     - 28 of 30
     - 28 of 30
   * - Mutants, control
     - 18 of 20
     - 18 of 20

Both mutants runs drew the same 50 mutants and gave each the same verdict,
with the same four survivors, in 299 s and 295 s::

    PASS  mutants      2 of 2 items passed, 295 s
    93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - 7
     - ``rtl/sfb.sv`` line 310: the beat of an output group advances at
       phase 9 in place of 11
     - the ring reads use phases 0 to 7 of each beat, so they see the same
       beat number, and the output timing is unchanged. The reading of
       bench-01 stands.
   * - 18
     - ``rtl/clock_gate.sv`` line 9: a gate's test enable held at 1
     - the gate stays open, which changes power alone. The testbench cannot
       see it, and ``make reset-random`` fails on it (below).
   * - 94
     - ``rtl/lane.sv`` line 919: lane 2 takes the coefficient address in
       every cycle, not only with a request
     - the address holds from the request to the answer. The reading of
       bench-01 stands.
   * - 103
     - ``rtl/lane.sv`` line 317: lane 1 copies the shadowed adapt bit in
       every cycle, not at L + 8
     - the shadow holds through every step. The reading of bench-01 stands.

Reset run
---------

``make reset-random`` (``tools/sim.mk``) runs ``tests/reset/reset_random_tb.sv``
in the simulator with every flop, latch and memory of the block drawn at
random from seed 7, and names the run ``reset-random-seed7``. Both resets
are applied together at their minimum from that start, then each alone at
its minimum while running, and both again while running. After each reset
it checks the outputs, the register map against its reset values (or the
kept values after ``rst_reg_n`` alone), the taps, and that the clear sweep
zeroed every ring, history and bank. It also counts the edges of every
gated clock. Each gate must pass every edge through a minimum ``rst_n``,
and each unit must take its own reset. While idle no gate may pass an edge,
and a tap or coefficient access may open only its own unit's gate. While
running, the filterbanks and the enabled lane must pass every edge, and a
disabled lane none. A miss passes the target only where ``signoff/pending``
names its key. The run takes about 15 s::

    reset-random: miss reset_clear: reset clear from the random start: 1 words of the ring of u_afb_tx not cleared, the first at address 255 (clk cycle 2664)
    reset-random: miss reset_clear: reset clear from the random start: 1 words of the ring of u_afb_rx not cleared, the first at address 255 (clk cycle 2664)
    reset-random: miss reset_clear: reset clear from the random start: 1 words of the ring of u_sfb not cleared, the first at address 255 (clk cycle 2664)
    reset-random: LANES 3, 381 output beats
    reset-random: 3 misses
    reset-random-seed7: FAIL, misses not listed: reset_clear

The reset clear leaves address 255 of each ring as it was. The filterbank
gates close as the block goes idle, before the last write of the sweep
reaches the macro. With the gates held open (``scan_en`` at 1) the address
is cleared, and the clear at a start is followed by ARM, so it writes the
address. No port shows the miss, because every start clears the rings
again, but it departs from the specification's clear sweep. It stands as a
listed miss, and the RTL is not changed for it. Seeds 3 and 11 and lane
counts 2 and 6 give the same miss and no other.

Every check was seen to fail on a copy of the project with a planted fault.
A test enable held at 1 in ``clock_gate`` (the change of mutant 18), and
the same on ``u_cg_afb_tx`` alone, gave ``gate_closed`` misses. A lane gate
without its reset and sweep terms gave ``gate_open``, ``reset_reach`` and
``reset_values``. A STEP register without its reset gave ``reset_values``,
and ``rst_reg_n`` routed into ``u_regs`` with ``reg_ack`` set in reset gave
``reset_kept`` and ``reset_outputs``. ``rst_reg_n`` routed into ``u_seq``
gave ``reset_traffic``.

Not checked
-----------

* The signoff mutants check does not run ``make reset-random``, so mutant
  18 stays a survivor there.
* No reset alone starts from a random state. The other domain's random
  state has no defined outcome, so the random start always takes both
  resets first.
* The specification does not say how many cycles a gate takes to follow its
  condition, or how long an access keeps a gate open. The run allows 4
  cycles in reset and judges the idle and running windows only after 64
  cycles without an access.
* The miss is listed in ``signoff/pending`` as ``reset_clear``, so
  ``make reset-random`` passes with it open, and CI runs it.
