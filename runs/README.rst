Runs
====

Each row is one run of the flow, with its record beside this file. Cells and
area are those of the last stage reached (at synthesis with the macros, at
placement the standard cells alone). Slack is setup at SS against 678 ps:
synthesis's estimate of the layout, placed timing with ideal clocks, the
flow's extraction of the routed layout, or the sign-off command's timing in
the signoff rows. ``signoff.csv`` holds the figures that the last whole
sign-off run recorded (``make signoff RECORD=1``).

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - LANES
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - `synth-01 <synth-01.rst>`_
     - synthesis
     - 4
     - 97,523
     - 15,996
     - -69 (estimate)
     -
     -
     -
     -
   * - `synth-02 <synth-02.rst>`_
     - synthesis
     - 3
     - 89,718
     - 14,491
     - -16 (estimate)
     -
     -
     -
     -
   * - `place-01 <place-01.rst>`_
     - placement
     - 4
     - 105,676
     - 15,771
     - -20.9
     - -1,598
     - not measured
     -
     -
   * - `place-02 <place-02.rst>`_
     - placement
     - 3
     - 94,046
     - 14,135
     - +17.0
     - 0
     - not measured
     -
     -
   * - `place-03 <place-03.rst>`_
     - placement (CI)
     - 3
     - 91,435
     - 13,848
     - -20.2
     - -769.5
     - not measured
     -
     -
   * - `route-01 <route-01.rst>`_
     - detailed route
     - 3
     - 94,994
     - 
     - -6.7 (extracted)
     - -7.2
     - +22.4 SS, +5.9 FF
     - 0
     - 0
   * - `eco-01 <eco-01.rst>`_
     - ECO on the routed layout
     - 3
     - 94,994
     - 
     - +0.7 (extracted)
     - 0
     - +22.4 SS, +5.9 FF
     - 0
     - 0
   * - `signoff-01 <signoff-01.rst>`_
     - whole sign-off, eco-01 filled
     - 3
     - 94,994
     - 14,127
     - +5.4 (sign-off)
     - 0
     - +22.5 SS, +4.8 FF; -159 shift
     - 0
     - 741 markers
   * - `signoff-02 <signoff-02.rst>`_
     - whole sign-off
     - 3
     - 94,733
     - 14,100
     - +13.2 (sign-off)
     - 0
     - +19.5 SS, +5.9 FF
     - 0
     - 0
   * - `signoff-03 <signoff-03.rst>`_
     - whole sign-off, SIGNOFF PASS
     - 3
     - 94,880
     - 14,106
     - +7.0 (sign-off)
     - 0
     - +23.9 SS, +6.9 FF
     - 0
     - 0
   * - `signoff-04 <signoff-04.rst>`_
     - whole sign-off, SIGNOFF PASS, full scan
     - 3
     - 95,847
     - 14,216
     - +13.2 (sign-off)
     - 0
     - +22.6 SS, +5.8 FF
     - 0
     - 0
   * - `release-1.0 <release-1.0.rst>`_
     - release run from a clean checkout, SIGNOFF PASS twice
     - 3
     - 95,847
     - 14,216
     - +13.2 (sign-off)
     - 0
     - +22.6 SS, +5.8 FF
     - 0
     - 0
   * - `eco-02 <eco-02.rst>`_
     - reset-clear ECO on the 1.0 layout, whole sign-off of 1.1 (signoff-eco-01), SIGNOFF PASS
     - 3
     - 95,848
     - 14,216
     - +13.1 (sign-off)
     - 0
     - +22.6 SS, +5.8 FF
     - 0
     - 0
   * - `release-1.1 <release-1.1.rst>`_
     - release run of 1.1 from a clean checkout, SIGNOFF PASS for both configurations and the release run
     - 3
     - 95,848
     - 14,216
     - +13.1 (sign-off)
     - 0
     - +22.6 SS, +5.8 FF
     - 0
     - 0 (further seeds: M4.S.2 markers in the SRAM abstracts)
   * - `spares-01 <spares-01.rst>`_
     - clock tree of 2.0 with 1,008 spare cells, scan shift and layout equivalence at placement
     - 4
     - 108,058
     - 15,974
     - +3.4 (flow)
     - 0
     - +14.4 SS, +5.1 FF
     -
     -
   * - `views-01 <views-01.rst>`_
     - covered abstract from the 1.0 and 1.1 layouts, equal line for line
     - 3
     -
     -
     -
     -
     -
     -
     -
   * - `synth-03 <synth-03.rst>`_
     - synthesis of 2.0
     - 4
     - 98,374
     - 16,125
     - -22 (estimate)
     -
     -
     -
     -
   * - `place-04 <place-04.rst>`_
     - 2.0 through routing and fill, spare cells, placed clock gates, 2.0 grid
     - 4
     - 108,626
     -
     - +5.8 (extracted)
     - 0
     - +21.5 SS, +5.8 FF
     - 0
     - 0
   * - `signoff-05 <signoff-05.rst>`_
     - whole sign-off of 2.0: first run FAIL (ir 3.79% VSS, record), then make signoff RECORD=1 from a clean checkout, SIGNOFF PASS for 1.0, 1.1 and 2.0
     - 4
     - 108,626
     - 16,144
     - +12.8 (sign-off)
     - 0
     - +21.4 SS, +5.6 FF
     - 0
     - 0 (63 of 315 windows)
   * - `release-2.0 <release-2.0.rst>`_
     - release of 2.0 from a clean checkout of 87d84a7: make signoff RECORD=1 (SIGNOFF PASS for 1.0, 1.1 and 2.0, second attempt after an out-of-memory stop), signoff --release, views
     - 4
     - 108,626
     - 16,144
     - +12.8 (sign-off)
     - 0
     - +21.4 SS, +5.6 FF
     - 0
     - 0 in the run (63 of 315 windows); M4.S.2 inside SRAM abstracts with further seeds over all 315 windows
   * - `release-2.1 <release-2.1.rst>`_
     - 2.1, the INFO revision field in two spare gates of 2.0 (metal-only, 10 nets rerouted on M2 to M4), from a clean checkout of 254b3a2: make signoff RECORD=1 (SIGNOFF PASS for 2.0 and 2.1), signoff --release, views, DRC seeds 1 and 2
     - 4
     - 108,626
     - 16,144
     - +12.8 (sign-off)
     - 0
     - +21.4 SS, +5.6 FF
     - 0
     - 0 in the run (63 of 315 windows); the four changed windows by seeds 1 and 2, M4.S.2 inside SRAM abstracts only
   * - `power-01 <power-01.rst>`_
     - 2.1 measured in the workload run's streaming window (150.3 mW, drop 2.18% VDD); first 2.2 layouts: tree trial of the per-access SRAM clocks, first 2.2 sign-off (all passed but record, 110.2 mW), drop analysis by layer and the wider M6 straps
     - 4
     - 111,981
     - 16,499
     - +11.1 (sign-off, first layout)
     - 0
     - +6.4 FF (sign-off, first layout)
     - 0
     - 0 in the runs (63 of 315 windows each)
   * - `release-2.2 <release-2.2.rst>`_
     - 2.2, per-access SRAM clocks, basis and reciprocal gated at IDLE, wider M6 straps, the 2.0 pins, from a clean checkout of 067b8d1 (a first attempt on 3a5aabf failed the abstract comparison): make signoff RECORD=1 (SIGNOFF PASS; drop share and insertion delay open), signoff --release (SIGNOFF PASS), views, whole-run power, DRC seeds; 109.99 mW while streaming against 2.1's 150.28 mW
     - 4
     - 112,172
     - 16,485
     - +11.5 (sign-off)
     - 0
     - +20.7 SS, +5.7 FF
     - 0
     - 0 in the run (63 of 315 windows); 248 of 315 windows with seeds 212, 2, 253, 307, 1, 260, M4.S.2 inside SRAM abstracts only
