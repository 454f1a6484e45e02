power-01: streaming power of 2.1 and the first 2.2 layouts
===========================================================

These runs measured release 2.1 while it streams, tried the per-access SRAM
clocks in the tree stage, and took the first 2.2 layouts through sign-off.
All ran on the working build of this checkout on 2026-12-25 and 26.

Streaming window
----------------

A probe top that instantiates the locked bench unchanged ran
``+test=workload`` on the 2.1 RTL in the simulator and printed the time of
every rising ``clk`` edge with ``rxout_tvalid`` high and of every edge with
``txref_tvalid`` high:

.. code-block:: text

   rxout beats  1024, 18088.701 to 26411.829 ns
   txref beats  3548, 17548.335 to 46596.567 ns (driven)
   txref beats  1024, 17795.127 to 26118.255 ns (driven while accept is high)

The bench drives ``txref_tvalid`` until the end of the run, long after the
block stops taking beats, so the window ends at the last beat taken while
the sequencer's ``accept`` is high: 18,088.701 to 26,118.255 ns, 11,844
cycles. The power check took it as it stands, with 100% of 429,526 pins
annotated.

2.1 in the window
-----------------

``signoff run signoff/driftwood_sic4_eco_stream.toml --only power,ir`` on
the rebuilt 2.1 layout (its final DEF equal to the release's), 22:49 to
23:08 UTC:

.. code-block:: text

   PASS  power        4 of 4 items passed, 790 s
           note: activity is counted from 18088.7 to 26118.3 ns of the run's 46381.3
   PASS  ir           2 of 2 items passed, 1154 s
   figures: power_mw=150.28
   drop/VDD  2.182 % (at most 3), 15.3 mV at u_sfb.u_taps.u_macro (179.929, 5.424)
   drop/VSS  1.8186 % (at most 3), 12.7 mV at g_lane[3].u_lane.u_history.u_macro (313.603, 83.904)

``scripts/power_table.py`` on that run and on the release-2.1 run gave the
class table of the specification (section Release 2.2). By unit, each lane
draws 18.8 mW in the window (11.9 mW of it at its three SRAM clock pins),
each analysis filterbank 17.2 to 17.5 mW, the synthesis filterbank 15.6 mW,
the basis generator 6.4 mW, the reciprocal 2.7 mW and the clock tree
14.0 mW. The script was seen failing on a bad input: with a limits file
whose fakeram7_64x28 power was 0.7 mW in place of 0.6 mW it stopped with
``the classes add up to 150.681 mW, the run's power_mw is 150.281 mW``.

A second probe counted the cycles in which each wrapper's registered enable
was high, in the window and over the whole run. They give the access shares
of the specification and the estimates of 41.6 mW (window) and 9.3 mW (whole
run) for the per-access clocks.

Tree trial
----------

The first 2.2 netlist (per-access clocks, no other change) went through the
tree stage with the gates in the place of the macro buffers:

.. list-table::
   :header-rows: 1

   * - Gate
     - Macro pins at SS, placement parasitics, derates off
     - Latency spread in the stage report, SS
   * - ICGx8DC, RVT
     - 321.6 to 344.3 ps, the gate 44 to 50 ps
     - 58.1 ps (macros the latest sinks)
   * - ICGx8DC, LVT
     - within a few ps of 2.0's buffers
     - 44.5 ps (2.0: 50.4 ps)

The 2.0 buffers gave the macro pins 296.8 to 309.2 ps with the same script,
about 31 ps of buffer delay against 47 ps for the RVT gate. The LVT gate was
kept. The whole layout then gave +7.7 ps setup at SS and +6.8 ps hold at FF
in the flow's extraction. The own clock check then read 36.2 ps of clk skew
at SS: lane 1's leaves spread by 20 ps, because the gates' clock pins
(6 fF each) sat on the leaf buffers' parent net after the tree had been
balanced. Feeding the gates from a sibling of that net's driver brought the
skew to 24.9 ps at SS and 22.3 ps at FF.

First 2.2 sign-off
------------------

``signoff run signoff/driftwood_sic4_22.toml`` on the first layout with all
four patches (before the sibling feed), 23:15 to 23:44 UTC:

.. code-block:: text

   figures: synth_cells=1.0135e+05 power_mw=110.21 setup_slack_ns=0.011137 hold_slack_ns=0.006377
   SIGNOFF FAIL driftwood_sic4_22 (not signed off): 28 passed; failed: record
   error run: runs/signoff.csv has no row for driftwood_sic4_22: run once with --record, and commit it

Every check but ``record`` passed, with 110.21 mW in the window (73.3% of
2.1's). Mutants passed their bars with four survivors, two of them new in
the gating logic (``power/2.2/pending``). The drop was 1.58% on ``VDD`` and
1.41% on ``VSS``, over the block's 1.5% share on ``VDD``.

Drop
----

``make ir-estimate`` solves the grid in a session of its own at the
instance power of a sign-off run. On the first layout it gave the sign-off
figure (11.07 mV, 1.58%, at the synthesis filterbank's taps macro, and
11.09 mV in the rows east of lane 1's register file). Solving it again with
one group of layers ideal at a time gave the table of the specification:
the M6 straps hold 8 of the 11 mV at the taps macro, and the rails most of
it beside the register file.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD, taps macro
     - VDD, worst cell
     - VSS, worst cell
   * - 2.0 (first 2.2 layout)
     - 1.581%
     - 1.585%
     - 1.595%
   * - macro grid halo 0.3 um
     - 1.581%
     - 1.575%
     - not run
   * - halo 0.3 um and 0.416 um M6
     - 1.431%
     - 1.626% at a leaf clock buffer
     - 1.165%

These estimates map the first layout's instance power onto the new
layouts by name, so a clock buffer that the tree builder named again in
another place takes another buffer's power; the worst cell of the last row
is such a buffer. The whole sign-off run of the last layout judged it
(below). Narrowing the halo kept the core M5 strap beside lane 1's register
file, which had stopped short of the macro, but moved the drop there by
0.01 mV only.

Last layout
-----------

The last grid (``flow/settings_sic22.tcl``) went through the whole sign-off
run with a configuration that pointed at its build folder, from 00:22 UTC.
Every check that had ended by 00:50 passed (DRC on its 63 windows, routing,
slack, clocks, gatesim, equivalence, power, drop), with 109.87 mW in the
window and a drop of 1.49% on ``VDD`` and 1.19% on ``VSS``, within the
block's share. The rtl check was still running and was not waited for; the
release run judged it.

Its own clock check gave 33.5 ps of clk skew at SS (17.2 ps at FF): the
basis generator's branch, on its own gate since 2.2, spreads 18 ps after
routing, while the tree builder's estimate is 12.1 ps. A limit of 20 ps in
place of 30 ps for the builder gave the same tree, byte for byte, so it was
not kept. The layout with the 2.0 pins (``runs/release-2.2.rst``) has its own
tree, with 18.9 ps of skew at SS.

The 2.0 layout was built again with the changed tree stage: its final DEF
is byte-identical to the release's (sha256 1e6804f3...).
