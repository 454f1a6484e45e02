route-01: clock tree, global and detailed routing of the three-lane layout
==========================================================================

The flow ran from synthesis to detailed routing with ``make route`` on 8
threads, in three attempts on the same netlist (87,611 synthesized cells).

Attempts
--------

1. On the committed floorplan the router stopped with DRT-0073: 945 macro
   pins had no access point. The macros flush north stood at y = 53.81,
   75.81, 39.81 and 70.61 um, which put their M4 pins 2 to 38 nm off the M4
   tracks. Fix: a macro flush north now sits on a multiple of the M4 pitch
   (0.048 um), less than one pitch below the edge, and the layout check
   allows that gap.
2. With the macros on track the layout routed with zero overflow and met
   timing (setup +4.0 ps at SS, hold +19.8 ps at SS and +6.7 ps at FF, all
   extracted), but left 3 router violations: M6 spacing between
   ``txref_tdata[0]``, ``[10]`` and ``[11]`` and the VSS strap along the north
   edge (y = 81.7 um). Fix: the M6 straps start at 2.689 um (the same track
   phase as before), so the last one lies 3.5 um below the north edge.
3. The third attempt, commit ac29c82, is the current state.

Result of attempt 3
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - TNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - SLVT
   * - placed
     - -21.9
     - -3,119
     -
     - 91,768
     - 2.0%
   * - tree built
     - -90.0
     - -18,119
     - -73.9 / -49.7
     - 92,405
     - 0.0%
   * - after tree repair
     - -37.5
     - -1,899
     - 18.7 / 2.0
     - 94,135
     - 3.0%
   * - global route
     - -38.7
     - -3,271
     - 15.9 / 1.4
     - 94,135
     - 3.0%
   * - after global-route repair
     - -18.3
     - -41.1
     - 21.9 / 6.1
     - 94,994
     - 2.3%
   * - detailed route, extracted
     - -6.7
     - -7.2
     - 22.4 / 5.9
     - 94,994
     - 2.3%

Global route had zero overflow after its repair (19.5% of the routing
resource used, 721,379 um of wire). Detailed routing left no violation and
no wiring fault. Run times: tree 60 s, global route 97 s, detailed route
27 s, each under 2.5 GB.

The clock tree, routed and extracted, with derates off (own report)::

    SS  clk      256.7 to 304.1 ps   skew 47.4 ps (latest: u_afb_tx.u_taps macro clock)
    FF  clk      158.0 to 182.1 ps   skew 24.1 ps
    SS  clk_reg   77.8 to  87.7 ps   skew  9.9 ps

The largest skew is on the tap macro of ``u_afb_tx``, whose own clock buffer
hangs from the nearest register leaf 52 um away.

Open
----

* Setup misses by 6.7 ps after extraction. It is listed in
  ``signoff/pending`` (``route_setup``) until an ECO stage on the routed
  database repairs it; the route check in CI holds the list to it.
* Attempt 2 met setup by 4.0 ps on the old power grid, so the miss moves
  with the placement; the RTL paths named in place-03 are the lasting cure.
* No GDS, extraction for sign-off, or whole sign-off run yet.
