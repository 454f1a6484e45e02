synth-01: first synthesis of the full design
============================================

We synthesized the whole block for the first time with ``make synth``, at
the RTL default of four lanes. The RTL was commit 6788889 together with the
units that were still uncommitted then (``basis``, the top, the register
port and file, the sequencer, stream capture, the synchronizers and the
clock gate), and ``rtl/fb_mac.sv`` was added to the file list, which did not
name it yet.

Result
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - flip-flops (DFFHQNx1, six DFFASRHQNx1)
     - 16,588
     - 4,837.6
   * - adder cells (FA, HA, MAJ)
     - 8,670
     - 1,718.9
   * - other logic
     - 51,733
     - 6,034.2
   * - buffers and inverters
     - 20,509
     - 984.3
   * - clock gates (ICGx1)
     - 7
     - 1.8
   * - ties
     - 2
     - 0.1
   * - macros
     - 14
     - 2,419.5
   * - total
     - 97,523
     - 15,996.4

Of the standard cells 37,158 are LVT and 60,351 RVT. The synthesis log
closes with 97,523 cells, 16,588 of them registers, and an area of
15,996.4 um2, and estimates that the clock of 678 ps is missed by 69 ps once
wires, the clock tree and port buffers are counted (``tools/README.rst``
quotes this log line).

The timing of the netlist with wires by fan-out alone and no repair gives a
worst slack of -242 ps.

Worst paths
-----------

Every unit met 678 ps when synthesized alone, so the misses come from the
longer wires and fan-out of the flat block. By the estimate the worst path
is the twiddle stage of the 16-point transform (``rtl/fft16.sv``), from
``u_sfb.u_fft.p_q`` and ``u_sfb.u_fft.step`` to ``u_sfb.u_fft.pp_hi``. The
step count selects the operand (``a_i`` or ``a_q``), the twiddle table
entry and its negation in the same cycle as the 21 by 9 product, and the
select net fans out to 18 gates before the adder rows start::

    Path from u_sfb.u_fft.p_q[0]$_DFFE_PP_/QN to u_sfb.u_fft.pp_hi[25]$_DFF_P_/D:
    starts at 21.784, arrives at 722.207, is needed at 653.521, slack -68.686

By the timing without repair the worst path is the first transform pass of
the synthesis filterbank (``rtl/sfb.sv``), from ``u_sfb.p1_n1`` to
``u_sfb.a_i`` and ``u_sfb.a_q``. ``p1_n1`` picks four of the sixteen held
subbands (a select net of fan-out 58) and the four terms are summed with
their sign changes in one cycle, 881 ps against 628 required. Both paths
are in the register-to-register budget, so registering the selected
operands before the product or the sum would take them off the critical
list. The lane's multiply stages (``fmac_s2``, ``cmac_s2`` and ``pmac_s2``
in ``rtl/lane.sv``) and the basis cross products (``rtl/basis.sv``) follow
within 10 ps.

Lane count
----------

The same script at the other lane counts gave these figures. The placed
range counts 8 to 24% growth from synthesis to routing.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Slack (ps)
     - Placed, 8 to 24%
   * - 2
     - 76,557
     - 12,484
     - -23
     - 82,700 to 94,900
   * - 3
     - 90,092
     - 14,536
     - -58
     - 97,300 to 111,700
   * - 4
     - 97,523
     - 16,588
     - -69
     - 105,300 to 120,900
   * - 5
     - 107,518
     - 18,640
     - -118
     - 116,100 to 133,300
   * - 6
     - 123,364
     - 20,692
     - -32
     - 133,200 to 153,000

Each lane adds 2,052 registers and about 11,700 cells. Only two lanes put
88,000 placed cells inside the range (88,800 at 16% growth), so two lanes
come nearest. The cell counts move by some percent with every timing miss,
so we took them again an hour later, on commit 09c35a8 with the basis
generator from the working tree, after the transform stages had been
shortened (the clock was then missed by 21 to 50 ps).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Placed, 8 to 24%
   * - 2
     - 80,969
     - 87,400 to 100,400
   * - 3
     - 88,444
     - 95,500 to 109,700
   * - 4
     - 101,041
     - 109,100 to 125,300
   * - 5
     - 112,363
     - 121,400 to 139,300
   * - 6
     - 130,951
     - 141,400 to 162,400

Two lanes still come nearest 88,000 placed cells (93,900 at 16% growth,
against 102,600 for three). Four lanes stay under 110,000 synthesized
cells, and five and six lanes do not.

Checks on the netlist
---------------------

The early sign-off run on the netlist passed sdc, constrained and
exceptions in both modes, and the crossings check passed on a floorplan
made from it. The equivalence check first found no relation between the
registers, in 12.6 minutes in replace mode and in a 50-minute budget in
reset mode. Units proved alone in under 10 s each, but for the basis
generator, which reads past the end of ``lane_map`` and ``lane_shift``
(``rtl/basis.sv``). Its reference holds x there and the netlist any value,
so the job now lets an x match any value when the reference has one, and
the whole netlist then proved equal in 52 s (exit 0, with registers free,
``scan_en`` held at 0 and an x of the reference free to match any value).

A copy with one AND2 turned into an OR2 did not pass (exit 2 after 15
minutes). The netlist was not laid out in this run.
