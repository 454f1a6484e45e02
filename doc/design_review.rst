Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second review of the plan added
three cases (R2-1 to R2-3). Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``; ``low_level`` also runs the
passthrough and shared-subband cases), the model's self-test and the make
targets named; runs are in ``runs/``. Rows that name a placed or routed
figure are covered by the whole sign-off runs of the routed layout
(``runs/signoff-01.rst`` to ``runs/signoff-03.rst``), where setup at SS and
hold at SS, TT and FF are timed on every register and macro pin.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The lag products of c = x(n-1)^H x(n) need b_t(n-4), but the sweep read
       b_t(n) to b_t(n-3), so six of 24 products were missing (Z had the same
       gap).
     - serious
     - The six new terms stay in registers, and the F and Z sweeps read n-1 to
       n-4.
     - model self-test (c against the direct inner product); ``workload``
       bit-exact
   * - DR-02
     - Enable, subband and three (a, b, c) triples make 41 bits against 32-bit
       data.
     - serious
     - Two words a lane; c = a + b - k mod 16 is derived (29 bits); the second
       word holds the product shifts.
     - ``registers`` (every field of every lane written and read)
   * - DR-03
     - A STEP write shadowed at the frame boundary reached a lane's R request
       but not its E request.
     - serious
     - STEP, REGULARIZATION and adapt are shadowed at lane 0's step start
       (fc 72), so both requests of a step see one value.
     - ``step_change`` (writes at random cycles, bit-exact against either
       outcome)
   * - DR-04
     - IM3 products of 16-bit subbands need about 34 bits of shift to fit 14
       bits, so a subband at -30 dBFS rounds to zero.
     - serious
     - A right shift per product (LANE_SHIFT).
     - model self-test (residual falls at -12 and -30 dBFS, products
       non-zero); ``workload`` and ``low_level``
   * - DR-05
     - A disabled lane gated whole missed its reset, and a coefficient read of
       it hung or returned an unclocked macro output.
     - serious
     - The lane's gate also opens during compute reset, the clear sweep and
       any access to the lane. The sweep clears every lane.
     - ``registers`` (disabled lane's window reads 0); four-state reset
       simulation with every lane disabled (``make fourstate``); every gate
       open through a minimum ``rst_n`` and each unit clocked in its reset,
       and the gates closed while idle and for disabled lanes while running
       (``make reset-random``)
   * - DR-06
     - With no frame marker, the first accepted TX beat depended on the cycle
       the clear ended, pairing TX m-2 with RX m on one start and RX m+1 on
       another.
     - serious
     - RX sets the grid; each slot takes the RX and TX beats of its window,
       6 cycles before its grid point to 5 after; a missing beat is zero and
       sets a sticky bit.
     - ``starts`` (every slot phase, TX skew -6 to +5 and outside)
   * - DR-07
     - A run=0 write mid-frame lost or tore a tap write, and clearing adapt
       stopped U part-way.
     - serious
     - Stop at a frame boundary, frames in flight finish, then STATUS.idle;
       taps and lane words written only while idle, else cfg_err; adapt
       shadowed at the step start.
     - ``runstop`` (run cleared in many frame phases, tap write before idle)
   * - DR-08
     - A compute reset cleared the acknowledge and read data mid-read, and a
       register-port reset let a write land with no acknowledge.
     - serious
     - The compute half of the handshake is reset only by ``rst_reg_n``
       synchronized into ``clk``; ``rst_n`` only holds off new accesses; the
       outcome of an access in flight is stated.
     - ``resets``: ``rst_n`` alone (16 cycles) and both resets in traffic,
       ``rst_reg_n`` alone (40 to 50 ns) across a write, each reset in every
       ``clk_reg`` cycle of a tap read and a tap write, an access in the first
       cycle after each reset, and both at their minimum at power-on. Both at
       their minimum from unknown flops in ``make fourstate`` and from random
       flops and memories in ``make reset-random`` (seed 7), which then
       repeats each reset alone at its minimum while running.
   * - DR-09
     - The per-stage logic budget was taken as 560 ps; with scan flop, derate,
       uncertainty and skew it is about 490 ps.
     - serious
     - 490 ps per stage; multiplies cut after the partial products; stages
       counted in the schedule.
     - placed timing at SS (``runs/``), SLVT share and cell count recorded
   * - DR-10
     - An outline sized from synthesis area ends at 65 to 73% after hold
       buffers and the clock tree.
     - serious
     - Rows set from a trial placement with those counted.
     - utilization from the placed and routed layout (``runs/``)
   * - DR-11
     - The centre third held about 36,000 cells and six macros at 83% local
       density, and the 42 um delay lines left a 31 um middle.
     - serious
     - Centre band sized from its contents (about 40% of the width), delay
       lines at its outer x edges.
     - placement density and global-route congestion maps (``runs/``)
   * - DR-12
     - Macro inputs have about 350 ps for logic once 50 ps of hold buffers are
       in, and the U write path needs about 380 ps.
     - serious
     - Every macro input is driven straight from a register in its wrapper.
     - setup at SS and hold at FF on every macro pin (``runs/``)
   * - DR-13
     - With both request kinds on one 8-cycle stagger, E and R requests of two
       lanes meet when R - E is a multiple of 8.
     - latent
     - E requests on fc 0 mod 8, R requests on fc 4 mod 8, each held until its
       slot.
     - assertion of one request a cycle on its slot, in a short simulation at
       each LANES from 2 to 6 (``make lanes``)
   * - R2-1
     - A coefficient read in Z or U can meet the lane's write of the same bank
       word, and the 1R1W macro's read data is then undefined.
     - serious
     - Register reads of the bank are served only in the lane's quiet window,
       when neither bank port is used; the macro model returns unknown data
       on a read and write of one address.
     - coefficient reads while running in ``workload``; the model's X on
       collision
   * - R2-2
     - Setting run again before idle either destroyed the frames in flight or
       was never seen.
     - serious
     - A stop always completes; run set meanwhile is held in CTRL and starts a
       new clear once idle. Run is sampled by the sequencer at fc 185, not at
       the step start.
     - ``runstop`` (run set again during the drain)
   * - R2-3
     - The first TX beat, just before the clear ended, was rejected while its
       RX partner set the grid, so the first TX sample was zero and
       tx_missing set.
     - serious
     - After the clear, TX beats are captured at once, and an RX beat may set
       the grid only 6 cycles later, when its whole TX window was open.
     - ``starts`` (first TX beat ahead of the first RX beat)

Release 2.0
-----------

The four-lane derivative keeps the function and the targets of 1.x on a
larger outline, so its risks are those of size and length. Each row names the
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Risk
     - Severity
     - Answer
     - Covered by
   * - D2-1
     - A fourth lane and a longer outline stretch the broadcast paths (the
       subband buses, the product bus, the normalized step and the sequencer
       state), which 1.x met with 13 ps to spare.
     - serious
     - Two lanes on each side of the centre band, so the farthest lane is
       two columns from it; the broadcast registers are copied again for
       four lanes, each copy between its register and its lane.
     - setup at SS on every path and the cloning report in the whole
       sign-off run (``runs/signoff-05.rst``); the routed worst paths in
       ``runs/place-04.rst``
   * - D2-2
     - The adaptation step and the reciprocal slots were scheduled for three
       lanes; a fourth lane adds requests to the shared reciprocal.
     - serious
     - E requests on fc 0 mod 8 and R requests on fc 4 mod 8 serve up to six
       lanes; the step budget of 192 cycles does not depend on the lane
       count.
     - 2.0 bench at four lanes, adaptation 141 cycles bit-exact against the
       model (``runs/signoff-05.rst``, bench and goals); one request a cycle
       on its slot at LANES 2 to 6 (``make lanes``)
   * - D2-3
     - The chip adds its own drop at the M9 pins to the block's, within 3% a
       rail, and a chip feed alone reads over 1% at this power density; the
       1.x grid on the 2.0 outline dropped 3.79% on VSS.
     - serious
     - The specification gives the block 1.5% a rail; the 2.0 grid taps the
       SRAM supply pins with dense M5 and doubled M6 straps where the 1.x map
       had its worst points.
     - ir check of the whole sign-off run and ``make ir-share`` on its report
       (``runs/signoff-05.rst``)
   * - D2-4
     - Spare flops added for metal-only changes could leave full scan, shift
       on a chain of their own, or hang on a gated branch.
     - moderate
     - Spare flops are added before the stitching, on the free ``clk`` tree,
       and join the chains by location.
     - layout check (every flop on a chain, spare flops on free leaves) and
       the scan shift of the final netlist in ``make sic4-signoff``
       (``runs/signoff-05.rst``); layout equivalence with spare flops as the
       only unpaired registers (``runs/spares-01.rst``)
   * - D2-5
     - Shared flow scripts changed for 2.0 could move the released 1.x
       layouts.
     - serious
     - Every 2.0 change is switched on by the 2.0 settings file alone; 1.x
       reads ``flow/settings.tcl``.
     - ``make signoff`` from a clean checkout rebuilds 1.0 and 1.1 and their
       record and ``[frozen]`` checks judge them (``runs/signoff-05.rst``)
   * - D2-6
     - At four lanes the block is larger than the plan's 88,000 placed cells.
     - moderate
     - The size is stated and derived in the specification (Release 2.0,
       Size); the size check holds synthesis to its ceiling.
     - size check of the whole sign-off run (``runs/signoff-05.rst``)

Release 2.1
-----------

The plan for the metal-only change of INFO was reviewed by one reader, who
found five faults. Each is answered in the plan, and each row names the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Fault
     - Severity
     - Answer
     - Covered by
   * - D21-1
     - Six benches and the model read INFO as the whole lane count, so a
       revision field would fail each of them, or be passed by a bench that
       compares only part of the word.
     - serious
     - The 2.1 bench patch compares [3:0] with LANES and [7:4] with the
       revision of the sources under test in every bench; the model takes the
       revision as an argument (0 by default), and ``+test=info`` expects
       LANES 4 and REVISION 1.
     - the 2.1 bench, four-state, lane-count and reset runs, which pass, and
       the info case, which fails on the 2.0 RTL; the 2.0 runs unchanged
       (``runs/release-2.1.rst``)
   * - D21-2
     - A 2.1 patch in ``eco/`` would join the 1.1 patch list and change the
       1.1 and 2.0 sources, netlists and layouts.
     - serious
     - The 2.1 patches stand in ``eco/2.1/``, which ``eco/*.patch`` does not
       match, and apply to their own copy in ``build/eco21``.
     - the 2.0 final DEF of ``make signoff`` byte-identical to the release,
       and 1.1's sources unchanged (``runs/release-2.1.rst``)
   * - D21-3
     - The router reroutes a touched net whole and moves neighbours, which
       would change wires on held layers.
     - serious
     - Every other wire near the change is held as special wiring in a
       scratch session, only the changed nets are routed, on M2 to M4, and
       their wires are spliced into the DEF; a net that gains a pin keeps its
       wires.
     - ``[frozen]`` with V4 to M9 held, 10 nets rerouted, and the mask
       comparison of the two GDS (``runs/release-2.1.rst``)
   * - D21-4
     - The nearest spare group by straight distance can lie behind lane 0's
       register file, whose obstructions cover M1 to M4, so its wires would
       run around the macro and eat the read path's slack.
     - moderate
     - Groups are ranked by route length around the macros and their halos
       (``scripts/spare_rank.py``), and the slack of the read path plus the
       new legs is read before the cells are chosen.
     - setup and hold through the used spares in the sign-off run
       (``runs/release-2.1.rst``)
   * - D21-5
     - The project's own spare check fails every spare gate that drives a
       wire, so it would fail the used spares, or pass a spare used by
       mistake if it were loosened.
     - moderate
     - The ECO writes the list of spares that it used; the check exempts
       exactly those, still requires every other spare to be tied and open,
       and holds each used spare's place and master.
     - the floorplan check on the 2.1 DEF, seen failing with a list that
       leaves out a used spare (``runs/release-2.1.rst``)
   * - D22-1
     - Release 2.2 judged its power on the whole workload run, which streams
       for 18% of its time (8.0 of 46.4 us), so the goal would have been met
       by savings in IDLE while the eight blocks of the radio unit stream.
     - serious
     - The power check takes the streaming window (first cleaned beat out to
       the last accepted transmit beat), 2.1 is measured in the same window,
       and the 2.2 goal holds ``power_mw`` on it to 75% of 2.1's.
     - ``signoff/driftwood_sic4_eco_stream.toml`` on 2.1 and the
       ``power_mw`` goal of ``signoff/driftwood_sic4_22.toml``
       (``runs/release-2.2.rst``)
   * - D22-2
     - A per-access gate drives its macro pin alone, so the tree stage, which
       takes each macro pin off a net shared with registers, stops on it, and
       an ICGx1 into the pin's 25 fF gives about 200 ps of slew.
     - serious
     - The tree stage takes the gate's clock pin off instead, puts the gate
       where the pin's buffer stood, sized to ICGx8DC, and hangs it on a
       sibling of the leaf buffers' parent driver.
     - the tree trial on the first netlist with the gates, clock slew at
       every tree pin and clk skew in the own checks and the sign-off run
       (``runs/release-2.2.rst``)
   * - D22-3
     - Enable registers that load only with an access never fall after the
       last one, so the macro's gate would stay open, or the macro would see
       a stale enable at the next open edge.
     - serious
     - ``ce_q``, ``we_q``, ``ren_q`` and ``wen_q`` load in every cycle; only
       the address, data and mask registers load with the access.
     - the locked bench on the 2.2 RTL and gatesim on the synthesized and
       final netlists (``runs/release-2.2.rst``)
   * - D22-4
     - A gate on the wrappers' read data registers saves almost nothing,
       since the macro outputs change only on a read, and delays the launch
       of the synthesis ring read into the MAC, a near-critical path.
     - moderate
     - The read data registers keep loading in every cycle.
     - the setup slack of the ring read paths in the sign-off run
       (``runs/release-2.2.rst``)
   * - D22-5
     - 2.2 was called a drop-in for 2.1 with no check that the chip can take
       it as it took 2.1.
     - serious
     - The floorplan places every signal pin from a plan written from the
       2.0 final DEF, the 2.2 abstract's header, size and pins (its text
       before the first OBS) must equal 2.1's line for line, the port arcs
       of the timing models are compared with 2.1's, and the clk
       insertion delay at SS must stay within 25 ps of 2.1's, to which the
       chip's tree was balanced. The M8 obstructions follow the wider M6
       straps, so a chip takes the 2.2 abstract again for routing over the
       block on M8.
     - ``make r22-views-compare``, which failed on the first release
       attempt with 159 pins moved by the pin placer, ``make
       r22-pin-plan-check`` in CI, and ``make r22-insertion``, seen failing
       with a reference 30 ps off (``runs/release-2.2.rst``)
