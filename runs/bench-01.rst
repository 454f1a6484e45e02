bench-01: testbench and mutants on the three-lane RTL
=====================================================

``signoff run --only lock,design,bench`` and ``--only mutants`` ran on commit
9f2de61 (the same figures on 5eb1c5f).

Bench
-----

All seven runs pass, 11 of 11 items, in 71 s of wall time (about 29 s of
simulation)::

    PASS  bench        11 of 11 items passed, 71 s
    figures: bench_adapt_cycles=141 bench_out_interval_cycles=12 bench_latency_cycles=1777

Mutants
-------

28 of 30 mutants were caught (93%, at least 85% required) and 18 of 20 in
control logic (90%, at least 70%), in 5 minutes 40 seconds. Four survived.
We read each against the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - 7
     - ``rtl/sfb.sv`` line 310: the beat of an output group advances at
       phase 9 in place of 11
     - the ring reads use phases 0 to 7 of each beat, so the beat number they
       see is the same; the last beat ends two cycles early with no read
       left. No input can show it under the fixed schedule.
   * - 18
     - ``rtl/clock_gate.sv`` line 9: a gate's test enable held at 1
     - the gate stays open; only power changes, and no port shows it. The
       power check of a whole sign-off run is the place that sees it.
   * - 94
     - ``rtl/lane.sv`` line 919: a lane takes the coefficient address in
       every cycle, not only with a request
     - ``u_regs`` holds the address of its one access until it is answered,
       so the lane takes the same value. No input can show it.
   * - 103
     - ``rtl/lane.sv`` line 317: a lane copies the shadowed adapt bit in every
       cycle, not at L + 8
     - the shadow changes only at fc 72, and every lane's step has written its
       last coefficient by fc 68 of the next frame, so the copy holds one
       value through each step. No input can show it.

None of the four has a better test at the ports, so they stand as listed
here, and the design was not changed for them.
