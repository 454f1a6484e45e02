synth-02: synthesis of the committed three-lane design
======================================================

We ran ``make synth`` and the equivalence check of the netlist against the
RTL (now ``make synth-equiv``) in a fresh export of commit
bd8269a, whose RTL default is now three lanes, to see that the committed
files alone rebuild the netlist and prove it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - flip-flops
     - 14,488
     - 4,225.2
   * - adder cells (FA, HA, MAJ)
     - 5,807
     - 1,084.1
   * - other logic
     - 50,407
     - 6,153.4
   * - buffers and inverters
     - 18,996
     - 911.1
   * - clock gates
     - 6
     - 1.6
   * - ties
     - 2
     - 0.1
   * - macros
     - 12
     - 2,115.0
   * - total
     - 89,718
     - 14,490.6

Of the standard cells 37,391 are LVT and 52,315 RVT. The log reports
89,718 cells, 14,488 of them registers, an area of 14,490.5 um2, and an
estimated miss of 16 ps on the clock of 678 ps once wires, the clock tree
and port buffers are counted.

The 16 ps are on the output ports, from the output registers of the
synthesis filterbank (``u_sfb.u_mac.y_i``) to ``rxout_tdata``. Synthesis
counts the port budget from the clock source and takes its own estimate of
the tree depth off it (required at 102 ps), while sign-off counts it from
the mean register arrival, which leaves 353 ps. The worst register paths
miss by 6.6 ps, from ``u_basis.b_re`` to ``u_basis.pair_ir``
(``rtl/basis.sv``), and by 6.5 ps, from ``u_afb_tx.u_ring.rdata`` to
``u_afb_tx.u_mac.hi_i`` (``rtl/fb_mac.sv``). The transform stages that
led synth-01 are no longer among the latest paths.

The netlist proved equal to the RTL, 43 s for the whole equivalence step
(exit 0, registers free, the certificate checked; ``tools/README.rst``
quotes the verdict line).

Against 88,000 placed cells, three lanes give 96,900 to 111,200 placed
cells at 8 to 24% growth, and the trial placement of three lanes (place-02)
already holds 94,046. Two lanes (80,969 cells in the second sweep of
synth-01) stay the nearer choice. The netlist was not laid out in this run.
