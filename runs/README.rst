Runs
====

Each row is one run of a flow step, with its record beside this file. Cells
and area are the synthesis counts (macros included), and the slack is the
synthesis estimate of the layout at 678 ps unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Record
     - Step
     - RTL
     - LANES
     - Cells
     - Area (um2)
     - Worst slack (ps)
     - Outcome
   * - `synth-01 <synth-01.rst>`_
     - synthesis, first full design
     - 6788889 and uncommitted units
     - 4
     - 97,523
     - 15,996
     - -69
     - equal to the RTL; two transform stages miss the clock
