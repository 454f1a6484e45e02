place-01: trial placement at four lanes, and the lane count
===========================================================

We took the four-lane netlist (101,041 cells, 16,539 registers) through the
floorplan, scan swap and stitch, global placement, cloning and repair with
``make place`` on 8 threads. The outline was derived from this run's own
growth (see the specification, Floorplan), at 324 rows by 348.1 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 105,676
   * - cell area
     - 15,771 um2
   * - utilization
     - 60.1% (about 62.6% with the tree and hold buffers)
   * - setup WNS / TNS at SS, ideal clocks
     - -20.9 ps / -1,598 ps
   * - SLVT cells
     - 4,709 (4.5%)
   * - WNS with LVT and RVT only
     - -104.6 ps

The worst 20 paths all lay inside single units, 11 to 18 cells deep with at
most one buffer, in ``rtl/basis.sv`` (11 paths, worst -19.6 ps, the triple
product tree) and ``rtl/recip.sv`` (9 paths, worst -20.9 ps, the
Newton-Raphson error terms). Wires were not the cause.

Decision
--------

A lane came to about 13,800 placed cells, so three lanes give about 92,000
placed cells and two about 78,000. Three is nearest the planned 88,000, and
``LANES`` was set to 3 (12 macros). The basis generator and the reciprocal
were rebuilt with Booth rows meanwhile, and the next run (place-02) checks
both changes.
