synth-03: synthesis of the four-lane derivative
===============================================

We ran ``make sic4-synth`` on the 2.0 sources (the 1.1 RTL with ``LANES`` at 4,
``sic4/``), with the synthesis script and constraints of 1.x.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - flip-flops
     - 16,540
     - 4,823.6
   * - adder cells (FA, HA, MAJ)
     - 6,778
     - 1,332.0
   * - other logic
     - 54,138
     - 6,529.1
   * - buffers and inverters
     - 20,895
     - 1,018.7
   * - clock gates
     - 7
     - 1.8
   * - ties
     - 2
     - 0.1
   * - macros
     - 14
     - 2,419.5
   * - total
     - 98,374
     - 16,124.8

Of the standard cells 38,448 are LVT and 59,912 RVT. Against the three-lane
netlist of 1.x (87,611 cells, 14,279.9 um2) the fourth lane adds 10,763 cells
and 1,844.9 um2, two macros among them, and one clock gate.

The log estimates a miss of 22 ps on the 678 ps clock once wires, the tree and
port buffers are counted (16 ps at three lanes). The latest path runs inside
the synthesis filterbank's transform, from ``u_sfb.u_fft.step`` to
``u_sfb.u_fft.pp_mid``, which no lane count changes. The paths that reach the
lanes stay within the estimate's margin, and the layout decides them (see
``runs/place-04.rst``).

The netlist is proved equal to the 2.0 RTL by ``make sic4-synth-equiv``
(see below).

The equivalence checker proved the netlist equal to the 2.0 RTL: verdict
EQUIVALENT (exit 0), certificate accepted, registers free, with ``scan_en``
held at 0 and the 14 macros compared at their pins, in 76 s.
