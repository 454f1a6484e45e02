Driftwood-SIC interface
=======================

The block has three AXI4-Stream ports without TREADY, a request and
acknowledge register port on its own clock, two clocks, two resets and the
scan ports. Every port is registered at the block's edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 1,474.56 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - west
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - compute reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - west
     - register-port reset, active low
   * - ``txref_tvalid``, ``txref_tdata``
     - in
     - 1, 32
     - ``clk``
     - north
     - transmit reference, I in [15:0], Q in [31:16]
   * - ``rxin_tvalid``, ``rxin_tdata``
     - in
     - 1, 32
     - ``clk``
     - south
     - receive stream, same format
   * - ``rxout_tvalid``, ``rxout_tdata``
     - out
     - 1, 32
     - ``clk``
     - south
     - cleaned receive stream, same format
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``clk_reg``
     - west
     - request, write enable
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - west
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - west
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - west
     - scan chains; ``scan_out`` is 0 until scan is inserted

Streams
-------

Each stream carries one beat every 12 ``clk`` cycles, sustained. Samples are
16-bit two's complement I (``tdata[15:0]``) and Q (``tdata[31:16]``). There is
no backpressure. A beat is a cycle with ``tvalid`` at 1, and ``tdata`` is
read only in that cycle.

RX beats set the grid. After a start, the first RX beat that arrives at
least 6 cycles after the clear ends is sample 0 of frame 0, and RX beats
must then come exactly 12 cycles apart. Each slot takes the RX and TX beats
of its window, from 6 cycles before the slot's grid point to 5 cycles after
it, so the pairing does not depend on when a start falls. Larger fixed
delays between the two streams are absorbed by the lanes' four taps.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - no TX beat in an RX beat's window
     - TX sample taken as 0, STATUS.tx_missing set
   * - two TX beats in one window
     - the later is taken, STATUS.tx_extra set
   * - no RX beat at its slot
     - RX sample taken as 0, STATUS.rx_missing set
   * - an RX beat off the 12-cycle grid
     - it replaces the slot's sample, STATUS.rx_extra set
   * - beats while idle, in reset, clearing, draining, or before the grid,
       except a TX beat in the first slot's window
     - ignored, no status bit

``rxout`` gives one beat every 12 cycles from the first output group on. The
first output beat is ``out(15)`` and comes 253 cycles after RX beat 15. The
latency on the signal is therefore 1,777 cycles, constant for every beat
(see the design specification, Frame schedule). After a stop, output ends
with the last group computed from an accepted frame.

Register port
-------------

The port is a four-phase handshake in ``clk_reg``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four stable until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``, with ``reg_rdata``
   valid for a read (0 for a write).
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may then start the next access.

With the compute side free, ``reg_ack`` rises at the third ``clk_reg`` edge
after the first edge that samples ``reg_req`` at 1, and falls at the third
edge after the first edge that samples it at 0. This holds for every access,
tap and coefficient accesses included. A coefficient read of a running lane
can wait up to 192 ``clk`` cycles more for the lane's quiet window. Any
number of cycles may pass between the steps.

Register map
------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
Lane registers and windows of lanes at or above ``LANES`` are unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - [0] run, [1] adapt
   * - 0x001
     - STATUS
     - RO, W1C
     - [0] idle, [1] init_done, [2] cfg_err, [3] tx_missing, [4] tx_extra,
       [5] rx_missing, [6] rx_extra, [7] running
   * - 0x002
     - STEP
     - RW
     - [16:0] mu, unsigned, 16 fractional bits
   * - 0x003
     - REGULARIZATION
     - RW
     - [31:0] delta, unsigned
   * - 0x004
     - INFO
     - RO
     - [3:0] LANES, [7:4] REVISION
   * - 0x005
     - STEP_CYCLES
     - RO
     - [7:0] longest lane step since the last start, in ``clk`` cycles from
       the first filter-pass read to the last coefficient write; every step
       of an enabled lane counts, whether CTRL.adapt is set or not
   * - 0x010 + 2i
     - LANE_MAP(i)
     - RW, write idle only
     - [0] enable, [4:1] k, [8:5] a0, [12:9] b0, [16:13] a1, [20:17] b1,
       [24:21] a2, [28:25] b2
   * - 0x011 + 2i
     - LANE_SHIFT(i)
     - RW, write idle only
     - [5:0] s0, [11:6] s1, [17:12] s2
   * - 0x100 to 0x13F
     - TAPS_TX
     - RW, idle only
     - [20:0] h(n) of the TX analysis filterbank, sign-extended on read
   * - 0x140 to 0x17F
     - TAPS_RX
     - RW, idle only
     - the same for the RX analysis filterbank
   * - 0x180 to 0x1BF
     - TAPS_SYN
     - RW, idle only
     - the same for the synthesis filterbank
   * - 0x200 + 64i + 2c
     - COEF_I(i, c)
     - RO
     - w_c I of lane i (c = 0 to 23), sign-extended; the read also latches w_c Q
   * - 0x201 + 64i + 2c
     - COEF_Q(i, c)
     - RO
     - the Q part latched by the lane's last COEF_I read, whatever c is

Reset values are 0, except STATUS, which reads idle and init_done once the
reset clear sweep has ended. STATUS.init_done then stays at 1, running or
not, and only ``rst_n`` clears it. STATUS.running is 1 from the grid to the
end of the last accepted frame, and 0 in the start's clear, while the block
waits for the grid and while it drains. Coefficient words 48 to 63 of a
window read 0. STATUS bits 2 to 6 are sticky and are cleared by writing 1 to
them.
INFO.REVISION reads 0 on releases 1.0, 1.1 and 2.0, 1 on release 2.1 and 2
on release 2.2, and does not depend on LANES. Each later revision of the
four-lane block counts it up by one.
The product indices ``c_j = (a_j + b_j - k) mod 16`` are derived.

Run and stop
------------

Setting CTRL.run starts the block: a clear sweep of 256 cycles, then the
grid is set by the next RX beat. Clearing run stops acceptance at the next
frame boundary (run is sampled at fc 185). The frames in flight finish
(four frames, 768 cycles), and STATUS.idle then sets. A clear of run that
fc 185 does not see, because run is set again first, has no effect. To
restart, the host sets run again once STATUS.running reads 0. STEP,
REGULARIZATION and CTRL.adapt may change at any time and take effect at
the next step start (fc 72), the same for every lane.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to TAPS_* or LANE_* while not idle
     - acknowledged, not performed, STATUS.cfg_err set
   * - read of TAPS_* while not idle
     - acknowledged with 0, STATUS.cfg_err set
   * - read of LANE_* while not idle
     - served in every state
   * - coefficient read while the lane is running
     - served in the lane's quiet window, so it never meets a bank write and
       returns the coefficient after the last completed update
   * - coefficient read of a disabled lane
     - the lane's clock gate opens for the access; returns its cleared
       coefficients (0)
   * - two enabled lanes map one subband
     - both adapt; synthesis takes the lower-numbered lane's output
   * - CTRL.run set again after fc 185 saw it clear, before idle
     - held; the stop completes, then a new start follows
   * - CTRL.run cleared and set again before fc 185 samples it
     - no effect: no stop, no clear sweep, no new grid, coefficients kept
   * - CTRL.run cleared in CLEAR or ARM
     - the block returns to idle at the end of the clear or at once in ARM
   * - write of 1 to a STATUS bit in the cycle that a new cause sets it
     - the bit stays set
   * - STEP or REGULARIZATION written near fc 72
     - the step takes the old or the new value, the same for every lane;
       which one depends on the crossing and is free

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - compute registers to their reset values, then a clear sweep; taps
       keep their contents. ``rxout`` gives at most one more beat, launched
       by the first ``clk`` edge after ``rst_n`` asserts, then stops.
   * - ``rst_reg_n`` alone
     - 4 ``clk_reg`` cycles
     - register port and the compute half of the handshake reset; compute
       registers, taps and traffic are untouched
   * - both
     - both minimums
     - both effects

While the compute side is in reset or clearing, stream beats are not
accepted and register requests wait unacknowledged. An access that the
compute side performed before ``rst_n`` asserts completes with its data and
its acknowledge. One not yet performed waits for the reset and the clear to
end, and is then performed. A write in flight when ``rst_reg_n`` asserts may
land or not, and the host reads back to know. A request still up when
``rst_reg_n`` ends is performed as a new access, so a write may land twice.
An access in the first ``clk_reg`` cycle after either reset ends is
performed normally.

We test each reset at its minimum length. The testbench's ``resets`` run
applies ``rst_n`` alone and both resets in traffic, ``rst_reg_n`` alone
across a write, both together at power-on, and each reset in every
``clk_reg`` cycle of a tap read and of a tap write. Both together are also
applied from unknown flops (``make fourstate``) and from random flops and
memory contents (``make reset-random``, seed 7). The random-start run then
repeats each reset alone while running. It checks the outputs and the
registers against this section, and the clock gates against the design
specification (Clear, reset and clock gating). A reset alone is not
started from a random state, because the other domain's random state has
no defined outcome. In release 1.0, from the random start, the reset clear
leaves address 255 of each filterbank ring as it was (``runs/bench-02.rst``).
Release 1.1 fixes it by an ECO, and its random-start runs (``make
eco-reset-runs``) also check that each filterbank gate passes the last clear
word's three edges (``runs/eco-02.rst``).
