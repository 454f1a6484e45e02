views-01: covered abstract on the 1.0 and 1.1 layouts
=====================================================

The four-lane derivative needs an abstract that an ECO keeping the pins
leaves unchanged. The 1.x abstracts follow the block's wires, so the 1.1
ECO changed 301 of their lines (``runs/eco-02.rst``). The view flow now takes
``abstract_cover_layers`` from its settings file. With it set, each named
layer is obstructed over the whole outline except a notch at each pin on
that layer, and the implant layers are obstructed over the outline. M8 and
M9 keep the supply shapes that the abstract writer gives them.

Notch
-----

A cover is one wide shape, so the router keeps a wire 72 nm from it on M4
to M7 (the spacing table's value for wide metal). Each notch leaves that
spacing around the pin on its three inner sides and is open at the edge.
On M4 that makes a notch 0.168 um across and 0.156 um deep. A second chip
wire does not fit into a notch, since it would need 24 nm to the pin and
72 nm to the cover. Inside the outline a wire that lands on the pin covers
only the pin, whose spacing to the block's own shapes the block's router
already kept.

The writer's own option for a full cover, ``write_abstract_lef
-bloat_occupied_layers``, obstructs every layer in use, M8 and M9 included,
over the shapes' extent with no opening at the pins. On a small test top
(below) the router found no access point for ``txref_tdata[0]`` through that
abstract and stopped, so we do not use it.

Runs
----

The test settings file sourced ``flow/settings.tcl`` and set
``abstract_cover_layers`` to ``{M1 M2 M3 M4 M5 M6 M7}``. Each layout's
``7_final.odb`` and stamp were copied to a folder of their own and named by
``VIEWS_LAYOUT_DIR``, so that the layout stages, which hash the settings
file, did not run again:

.. code-block:: text

   make views FLOW_SETTINGS=<test settings> VIEWS_LAYOUT_DIR=<copy of 1.0> VIEWS_DIR=build/views_cover10
   make views FLOW_SETTINGS=<test settings> VIEWS_LAYOUT_DIR=<copy of 1.1> VIEWS_DIR=build/views_cover11
   make views VIEWS_DIR=build/views_new

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Covered LEF of 1.0 against that of 1.1
     - equal line for line (2,781 lines, SHA-256 048b9b95…)
   * - View check of both in cover mode
     - passed, ``M1 M2 M3 M4 M5 M6 M7 covered over the outline but for 199
       pin channels``
   * - Other views of the cover runs
     - byte-identical to those of the default settings
   * - Default LEF of 1.0 after the change
     - byte-identical to the one built before it and to the release-1.0
       views (SHA-256 9802a1c1…)
   * - ``scripts/view_compare.py``, covered 1.0 against covered 1.1
     - ``note: lef obstructions: equal``

The covered LEF has one rectangle on M1, M2, M3, M5 and M6 each, 102 on M4
and 102 on M7.

The cover check was seen to fail on four LEFs made broken by hand:

.. list-table::
   :header-rows: 1

   * - Change to the covered LEF
     - Check
   * - one M4 rectangle between two west pins removed
     - ``M4 is not covered at x = 0.000 to 0.156 um from y = 3.168 um,
       outside every pin channel``
   * - the first M7 rectangle of the south edge carried into the notch of
       ``rxin_tdata[0]``
     - ``pin rxin_tdata[0] on M7 has no free access``
   * - the large M4 rectangle moved west to x = 0.1 um, short of the notch
       depth
     - ``pin clk on M4 has no free access``
   * - the default 1.0 LEF checked in cover mode
     - ``M1 is not covered at x = 5.292 to 6.318 um from y = 52.659 um``

Pin access
----------

A test top of 340.032 by 91.824 um held the block at (6.4, 4.8) um, on the
M4 and M7 track grids, with four top pins wired to ``clk`` and
``reg_rdata[15]`` (M4, west) and ``txref_tdata[0]`` and ``rxin_tdata[0]``
(M7, north and south). Through the covered abstract the router joined all
four with straight wires into the notches, with no violation and no wiring
fault.

Not checked
-----------

* No four-lane layout exists yet, so the cover has run on the 1.x layouts
  only.
* The pin access trial routed 4 of the 199 signal pins, in the router of
  this flow alone.
* The layout reaches up to 23 nm past the north and south edges on M1 and M5
  (integration notes, Edges). The cover ends at the outline, so the chip
  keeps clear of the layout there, as with the 1.x abstracts.
