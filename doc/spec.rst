Driftwood-SIC design specification
==================================

Driftwood-SIC removes the transmitter's leakage from one receive path of a
subband-full-duplex radio unit. The transmit reference and the receive stream
are each split into 16 subbands of 7.68 MHz by a polyphase DFT analysis
filterbank. For each mapped uplink subband a lane estimates the leakage from
six basis terms of four taps each and subtracts it, and adapts its 24 complex
coefficients by order-2 decorrelated affine projection. A synthesis
filterbank rebuilds the cleaned stream at 122.88 Msps.

The block is one flat ASAP7 hard macro, ``driftwood_sic``. It runs on ``clk``
at 1,474.56 MHz, exactly 12 cycles a sample, so one subband sample (a frame
of 16 stream samples) takes 192 cycles. The register port runs on its own
100 MHz ``clk_reg``. Ports, the register map and the register protocol are
in the interface specification; this document covers function, arithmetic,
schedule, memories and implementation.

The reference model (``model/``) defines every bit. Where this text and the
model disagree, the model is right and this text is corrected.

Units
-----

The lane count ``LANES`` is a parameter of the top (2 to 6). The default is
set from trial synthesis (see `Size`_).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
     - Macros
   * - Analysis filterbank
     - ``u_afb_tx``, ``u_afb_rx``
     - stream capture, 128-tap polyphase filter, 16-point FFT
     - ring 256x32, taps 64x21
   * - Basis generator
     - ``u_basis``
     - holds the TX subband vector, forms three IM3 products a lane
     - none
   * - Lane
     - ``g_lane[i].u_lane``
     - filter pass, error, decorrelation, coefficient update
     - bank 64x64 1R1W, history 64x28
   * - Reciprocal
     - ``u_recip``
     - shared pipelined reciprocal, returns the normalized step
     - none
   * - Synthesis filterbank
     - ``u_sfb``
     - 16-point IFFT, 128-tap polyphase synthesis filter
     - ring 256x32, taps 64x21
   * - Sequencer
     - ``u_seq``
     - grid, frame counter, start, stop, clear sweep, parameter shadow
     - none
   * - Register file
     - ``u_regs``
     - compute-domain registers and memory access
     - none
   * - Register port
     - ``u_regport``
     - ``clk_reg`` handshake and the crossing into ``clk``
     - none

Size
----

The first synthesis of the whole block, at the planned four lanes, gave
101,041 cells (16,539 registers, 16,307 um2 with the 14 macros), and its
trial placement 105,676 placed cells. A lane is about 13,800 placed cells, so
three lanes come to about 92,000 placed cells and two to about 78,000. Three
is nearest the planned 88,000, and ``LANES`` defaults to 3, with 12 macros.
At three lanes synthesis gives 89,718 cells and placement 94,046, and a
trial at two lanes gave 75,660 and 78,625, which confirms the choice (see
``runs/place-02.rst``). The outline is derived from that placement (Floorplan).

The planned size is therefore the block as built: three lanes, 12 SRAM
macros, 87,599 synthesized cells and 94,880 placed cells in the last whole
sign-off run (``runs/signoff-03.rst``). The size limit of the sign-off
configuration, ``cells = 176000``, is not this size but the size check's
ceiling, twice the estimate of 88,000, so that a lane count or a register
policy can change without a new limit; the check holds synthesis to at most
1.5 times it. The outline is held separately, by the die area goal of at most
26,760 um2 (327.02 x 81.81 um, declared at RTL freeze).

Data flow
---------

The TX analysis output goes onto the TX subband bus, one subband a cycle,
16 cycles a frame, with its index. The bus runs the length of the block.
Every lane captures its own subband and both neighbours from it (neighbours
wrap modulo 16), and the basis generator captures the whole vector. The
basis generator sends each lane its three products over a tagged product
bus. The RX analysis output goes onto the RX subband bus in the same
cycles. Each lane captures its own receive subband ``d`` from it, and the
synthesis filterbank captures all 16. Each enabled lane returns its cleaned
subband sample ``e``, which synthesis takes in place of the receive subband.
If two enabled lanes map one subband, synthesis takes the lower-numbered
lane.

Numeric conventions
-------------------

Samples are 16-bit I and Q, basis terms 14-bit, coefficients 18-bit and
accumulators 40-bit, all two's complement. Complex products are exact. Every
narrowing rounds half to even and saturates, and is written here as

* ``rne(x, k)``: x divided by 2^k, rounded to the nearest integer, ties to
  even. With ``q = floor(x / 2^k)`` and ``r = x - q*2^k``, the result is
  ``q + 1`` if ``r > 2^(k-1)``, ``q + (q & 1)`` if ``r = 2^(k-1)``, and ``q``
  otherwise. ``rne(x, 0) = x``.
* ``satN(x)``: x clamped to the signed N-bit range, ``usatN(x)`` to the
  unsigned one.
* ``nN(x, k) = satN(rne(x, k))``, applied to I and Q separately.

All sums are exact in their accumulator widths: no accumulator overflows for
any input, and the RTL may sum in any order.

Analysis filterbank
-------------------

The prototype ``h`` has 128 taps, 21-bit signed with 20 fractional bits, and
is symmetric: ``h(n) = h(127 - n)``. The tap memory holds ``h(0)`` to
``h(63)``, and tap ``n`` is read from address ``n`` for ``n < 64`` and from
``127 - n`` otherwise. The same prototype form is used by all three
filterbanks, each with its own copy written from the register port.

Stream samples are numbered ``s(t)`` from the first accepted sample after a
start, with frame ``m`` holding ``t = 16m`` to ``16m + 15``. Subband ``q`` of
frame ``m`` is the input shifted down by ``q`` subbands, filtered by ``h`` and
taken at ``t = 16m + 15``:

    X_q(m) = sum over n of h(n) s(16m + 15 - n) exp(-j 2 pi q (15 - n) / 16)

It is computed by branches and a 16-point FFT. Branch ``j`` (0 to 15) is
computed as soon as sample ``s(16m + j)`` is in the ring:

    u_j = n18( sum over k = 0..7 of h(16k + 15 - j) * s(16m + j - 16k), 16 )

Samples before the start are zero (the ring is cleared). ``u`` carries four
fractional bits. The FFT is radix 4 in two passes, with ``j = n1 + 4 n2`` and
``q = q2 + 4 q1`` (all indices 0 to 3) and ``W = exp(-j 2 pi / 16)``:

1. ``A[n1][q2] = sum over n2 of u[n1 + 4 n2] * (-j)^(n2 q2)``, exact (21 bits).
2. ``B[n1][q2] = n21(A[n1][q2] * T(n1 q2), 16)``, where the twiddle
   ``T(p) = round(65536 cos(2 pi p / 16)) - j round(65536 sin(2 pi p / 16))``
   (18-bit parts, rounded half away from zero). ``T(0) = 65536`` gives
   ``B = A`` exactly.
3. ``F[q2 + 4 q1] = sum over n1 of B[n1][q2] * (-j)^(n1 q1)``, exact (23 bits).
4. ``X_q = n16(F[q], 4)``.

The twiddle ``p = n1 q2`` takes the seven values 0, 1, 2, 3, 4, 6 and 9.

Basis generator and terms
-------------------------

Each lane has a subband ``k``, and for each of its three products ``j`` a pair
``(a_j, b_j)`` and a right shift ``s_j`` (0 to 63). The third index follows as
``c_j = (a_j + b_j - k) mod 16``. The six basis terms of frame ``m`` are

* ``b_0 = n14(X_k, 2)``, ``b_1 = n14(X_(k-1 mod 16), 2)``,
  ``b_2 = n14(X_(k+1 mod 16), 2)``, formed in the lane,
* ``b_(3+j) = n14(X_(a_j) X_(b_j) conj(X_(c_j)), s_j)``, formed in the basis
  generator, with the triple product exact (up to 50 bits).

The shift keeps the products within 14 bits over the downlink's level range.
A shift of ``3 L - 13`` suits downlink subbands whose largest I or Q part
has ``L`` bits (29 at -12 dBFS and 20 at -30 dBFS in the model's cases). A
smaller shift raises the rounding floor of the coefficient update, so the
residual falls less.

Lane arithmetic
---------------

Coefficient ``i = 4t + l`` (term ``t`` 0 to 5, tap ``l`` 0 to 3) multiplies
``x_i(n) = b_t(n - l)``, where ``n`` counts frames. A lane's step for frame
``n``, with ``w_i`` its coefficients (18-bit, 12 fractional bits against the
receive scale) and ``d = D_k(n)`` its receive subband:

1. ``y = sum of w_i x_i(n)``, ``c = sum of conj(x_i(n-1)) x_i(n)`` and
   ``p = sum of |x_i(n)|^2``, exact in 40 bits. The lane keeps ``c`` as a
   running sum: each step adds ``conj(b_t(n-1)) b_t(n)`` and subtracts
   ``conj(b_t(n-5)) b_t(n-4)`` for every term. That is exact, and the clear
   sweep zeroes the sum together with the history.
2. ``e = n16(d * 2^10 - y, 10)``. The cleaned subband sample is ``e``.
3. Request ``1/(p + delta)``. The answer ``(r_E, E_E)`` is kept for the next
   frame.
4. ``alpha = n18(c * r_prev, E_prev + 2)`` with 16 fractional bits, where
   ``(r_prev, E_prev)`` is the answer kept from the previous frame. In the
   first step after a start ``alpha = 0``.
5. ``z_i = n14(x_i(n) * 2^16 - alpha * x_i(n-1), 16)`` and
   ``q = sum of |z_i|^2``. Each ``z_i`` is written into the bank.
6. Request ``mu/(q + delta)``. The answer is a normalized step ``s`` and an
   exponent ``E_R``.
7. ``g = n18(e * s, 16)``.
8. ``w_i = sat18(w_i + n18(g * conj(z_i), max(E_R - 9, 0)))`` for every
   ``i``, using ``z_i`` as read back from the bank. With the adapt bit clear
   the coefficients are left as they are, and steps 1 to 7 still run.

``delta`` is the REGULARIZATION register (unsigned 32 bits) and ``mu`` the
STEP register (unsigned, 17 bits, 16 fractional). With ``delta`` below 512
the step is smaller than the normalized one, because of the floor of
``max(E_R - 9, 0)``. The model shows the residual falling at both downlink
levels of its test cases.

Reciprocal
----------

``u_recip`` takes the lane's ``p`` or ``q`` (33 bits unsigned), forms
``v = p + delta`` (or ``q + delta``) and returns a mantissa and exponent with
``1/v`` close to ``r * 2^(-18 - E)``:

1. If ``v = 0``, take ``v = 1``. ``E = floor(log2 v)`` (0 to 33).
2. ``f = usat18(rne(v * 2^17, E))`` for ``E >= 17`` and ``v * 2^(17 - E)``
   otherwise, so ``f`` lies in ``[2^17, 2^18 - 1]``.
3. Seed ``y = S[(f >> 12) & 31]`` with ``S[i] = round(2^24 / (65 + 2i))``
   (none is a tie).
4. Two Newton-Raphson steps, each:
   ``t = f * y`` (36 bits), ``u = 2^36 - t`` (0 if negative),
   ``u' = usat18(rne(u, 18))``, ``y = usat18(rne(y * u', 17))``.
5. For a request of kind E the answer is ``r = y``. For kind R it is the
   normalized step ``s = usat18(rne(mu * y, 17))``. Both return ``E``.

Every stage uses the ``mu`` and ``delta`` shadowed at the step start, so both
requests of one lane step see one value. With six lanes, lane 5's R request
(fc 12) and update (to fc 80) run into the next frame, past its shadow load
at fc 72, so each lane keeps its own copy of the adapt bit taken at its step
start.

Synthesis filterbank
--------------------

For frame ``m`` synthesis takes ``Y_q = e`` of the lowest enabled lane that
maps ``q``, and ``Y_q = D_q`` where no enabled lane does. The IFFT uses the
same two passes with ``+j`` in place of ``-j`` and ``conj(T)`` in place of
``T``, exact in the first pass (18 bits), ``n18(., 16)`` after the twiddle and
exact after the second pass (20 bits), and gives
``V_i(m) = n16(F'[i], 4)`` for ``i = 0..15``. ``V`` is kept in the ring.

Output group ``m`` holds the 16 output samples ``out(16m + 15)`` to
``out(16m + 30)``, which are the first that need ``V(m)``:

    G_m[i] = n16( sum over k = 0..7 of h(16k + i) * V_i(m - k), 12 )

for ``i = 0..15``, where ``V`` of frames before the start is zero. The
analysis and synthesis pair approximates a delay of 127 samples, the group
delay of the two prototypes. A critically sampled pair leaves some aliasing
at subband edges, which the neighbour terms of each lane also see.

Frame schedule
--------------

``u_seq`` counts the frame cycle ``fc`` (0 to 191). ``fc = 12j + ph``, where
``ph = 0`` is the cycle in which the registered RX beat of slot ``j`` is due.
All cycles below are ``fc`` values at a unit's output register, and a unit
that receives a bus registers it once at its input.

Frame ``m`` is accepted in one frame and processed in the next (the
processing frame, ``P = m + 1``).

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle (fc)
     - Frame
   * - stream sample of slot ``j`` committed to both filterbanks
     - ``12j + 5``
     - m
   * - analysis branch ``j`` (ring write at ``12j + 6``, eight reads from ``12j + 7``)
     - ``12j + 6`` on
     - m
   * - TX and RX subband buses, subband ``q``
     - ``40 + q``
     - P
   * - product ``j`` of lane ``i`` on the product bus
     - ``68 + 3i + j``
     - P
   * - step start of lane ``i`` (``L_i``)
     - ``72 + 8i``
     - P
   * - shadow of STEP, REGULARIZATION and adapt
     - ``72``
     - P
   * - E request of lane ``i``
     - ``L_i + 48``
     - P
   * - cleaned sample ``e`` of lane ``i``
     - ``L_i + 52``
     - P
   * - R request of lane ``i``
     - ``L_i + 92``
     - P (lane 5: next frame)
   * - reciprocal answer at the lane's input
     - request + 22
     -
   * - synthesis IFFT start
     - ``170``
     - P
   * - output beat ``i`` of group ``m`` on ``rxout``
     - ``48 + 12i`` (crossing into P + 2 from i = 12)
     - P + 1

E requests of all lanes fall on ``fc = 0 mod 8`` and R requests on
``fc = 4 mod 8``, and the lanes are 8 cycles apart, so no two requests meet
for any ``LANES`` from 2 to 6. The request bus has one register on its way
to ``u_recip`` and the answer one register on its way back. ``u_recip`` has a
fixed latency of exactly 20 cycles, so an answer reaches the lane 22 cycles
after the request. Each further register between a lane and ``u_recip``
costs two cycles of the step budget.

Lane step
~~~~~~~~~

Cycles are counted from the lane's step start ``L``. The sub-phases are the
lane's own choice, within these bounds:

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles from L
   * - A
     - write the six new terms into the history
     - 0 to 7
   * - F
     - read the five older entries of each term (n-1 to n-5), 30 reads, and
       the 24 coefficients; sum y and p, and update the running lag sum c
     - 7 to 49
   * - E
     - e, E request at L + 48, e out at L + 52
     - 42 to 52
   * - Z
     - the same 24 history reads; alpha, z written into the bank, q summed
     - 46 to 90
   * - R
     - R request at L + 92, answer at L + 114
     - 92 to 114
   * - U
     - g, then one bank read and one masked write a coefficient
     - 114 to 160
   * - quiet
     - no bank access; register reads of the coefficient window are served here
     - 160 to 191

The adaptation step of frame ``n`` runs from the first read of its filter
pass (L + 7) to its last coefficient write, at most L + 160, so 153 cycles
at most against the 192 allowed. It ends before the filter pass of frame
``n + 1``, which starts at ``L + 199``. The lane writes the bank only in Z and
U, and reads it only in F and U, so the quiet window has both ports free.

Latency
~~~~~~~

The latency is defined on the signal. Output sample ``out(t)`` approximates
``s(t - 127)``, so the latency is 127 sample periods (1,524 cycles) plus the
pipeline delay ``D`` from the RX beat of sample ``16m + 15`` to the output beat
of ``out(16m + 15)``. With the RX pin one register ahead of ``fc`` and the
output beat at fc 48 of frame ``m + 2``, ``D = 384 + 48 - 179 = 253`` cycles and
the latency is 1,777 cycles, against 2,200 allowed. The testbench measures it
on every output beat ``k`` as the cycle of that beat less the cycle of RX beat
``15 + k`` (both counted at the pins from the first accepted RX beat), plus
1,524.

Sequencer
---------

``u_seq`` runs these states:

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves for
   * - RESET_CLEAR
     - clear sweep after a compute reset
     - IDLE, and sets STATUS.init_done
   * - IDLE
     - STATUS.idle set; taps and lane words may be written
     - CLEAR when CTRL.run is 1
   * - CLEAR
     - clear sweep (256 cycles)
     - ARM
   * - ARM
     - TX beats are captured; the first RX beat at least 6 cycles after
       entry sets the grid (``fc = 0``, frame 0)
     - RUN
   * - RUN
     - frames accepted; run is sampled at fc 185 of every frame
     - DRAIN, after the frame in which run was seen at 0
   * - DRAIN
     - no beats accepted; frames in flight finish
     - IDLE, at the end of the fourth frame after the last accepted one

The clear sweep writes zero to every address of both rings, every history
and every bank of every lane, enabled or not, over 256 cycles
(``clr_addr`` 0 to 255; 64-word memories take addresses 0 to 63). Tap
memories keep their contents. A run bit set again during DRAIN is held in
CTRL and starts a new CLEAR once IDLE is reached, so a stop always
completes and a start is never lost.

ARM waits at least 6 cycles before an RX beat may set the grid, so that the
TX window of the first RX beat (6 cycles before it to 5 after) was open in
full. RX beats earlier than that are ignored and set no status bit.

Stream capture
--------------

Each filterbank's capture stage registers its stream at the pin. In a slot's
window (``fc`` from ``12j - 6`` to ``12j + 5``) a beat is held; at ``12j + 5``
the held beat is committed, or zero if the window had none. A missing beat
sets the stream's missing bit, and a second beat in one window replaces the
first and sets the stream's extra bit. An RX beat whose registered copy
falls on any ``ph`` other than 0 also sets the RX extra bit. Before the grid
is set, only the first window is judged. Beats are not captured outside
ARM, RUN up to the stop, and never in reset.

Clear, reset and clock gating
-----------------------------

Flops use synchronous reset, because ASAP7's scan flops have none. Each reset
pin is asserted asynchronously through its synchronizer and released after
two clock edges. Macros have no reset, so the sequencer runs a clear sweep
after every compute reset and every start.

* ``rst_n`` resets the compute domain: the sequencer, the register file
  (CTRL, STEP, REGULARIZATION, lane words, STATUS), the filterbanks' and
  lanes' control, and the basis generator and reciprocal pipelines.
* ``rst_reg_n`` resets ``u_regport`` and the compute half of the register
  handshake (request synchronizer, acknowledge, read-data hold), through its
  own synchronizer into ``clk``. ``rst_n`` never resets that half.

Each lane and each filterbank has its own clock gate (``clock_gate`` wrapper
around the kit's ICG, test enable tied to ``scan_en``). A lane's gate is open
while the lane is enabled and the block is not idle, and also during compute
reset, the clear sweep and any register access to that lane, so that reset,
clear and readback always reach a disabled lane. A filterbank's gate is open
while the block is not idle, and during reset, the clear sweep and its tap
accesses.

A filterbank's gate may close only when nothing that the unit issued is
still in flight. Every ring and tap write must have reached its macro, which
takes three edges from issue, every read must have reached the output it
feeds, and the synthesis filterbank's output register must be back at zero,
so that ``rxout_tvalid`` and ``rxout_tdata`` are 0 while its gate is closed.
After a stop, with ``M`` the last accepted frame, the analysis filterbanks
make their last reads for the subband buses of frame ``M + 1``, and the
synthesis filterbank for the last beat of group ``M``, at fc 36 of frame
``M + 3``. The gates close with IDLE at the end of frame ``M + 4``, more than
a frame after that beat.

Release 1.1 ECO
~~~~~~~~~~~~~~~

Release 1.0 lets a filterbank gate close one edge too early after a sweep
that ends in IDLE, which is the reset clear. The sequencer issues the last
clear word (``clr_active`` with ``clr_addr`` 255). The next ``clk`` edge takes
it into the unit's input register, the second into the ring macro's input
register, and the third writes it into the macro. In 1.0 the gates of
``u_afb_tx``, ``u_afb_rx`` and ``u_sfb`` follow ``idle`` and block the third
edge, so address 255 of each ring keeps its power-up contents. No port shows
it, since every start clears the rings again, but the random-start reset run
finds it (``runs/bench-02.rst``).

Release 1.1 changes only the three filterbank gate enables:

* The sequencer brings out ``sweep_end``, high in the cycle in which it
  issues the last clear word and in the next.
* Each filterbank gate enable takes ``sweep_end`` as one more term, so the
  gate passes all three edges of the last word, also when the sweep ends in
  IDLE.
* From the fourth edge on a gate may close, when the block is idle and no tap
  access holds it open. When it closes, its ring macro holds no pending write.

No register is added, and the lane gates are unchanged, because a lane's
64-word memories take their last clear word 192 cycles before the sweep ends.
The change is made as an ECO on the signed-off 1.0 layout (``eco/``), which
keeps the outline, the pins, the clock tree and every placed cell.

Minimum reset lengths follow from the synchronizers and the gates:

* ``rst_n``: 16 ``clk`` cycles. Two edges pass the synchronizer, two open the
  clock gates through their enable register and latch, two carry the reset
  through its distribution registers, and the rest is margin.
* ``rst_reg_n``: 4 ``clk_reg`` cycles (40 ns). That covers the two-edge
  synchronizer in ``clk_reg`` and, in ``clk``, the two-edge synchronizer of the
  compute half and its distribution register (about 5 ns).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Count
     - Use
   * - fakeregfile_64x64
     - ``sram_1r1w_64x64``
     - one a lane
     - word i (0 to 23) holds w_i I [63:46], w_i Q [45:28], z_i I [27:14], z_i Q [13:0]
   * - fakeram7_64x28
     - ``sram_sp_64x28``
     - one a lane
     - history, term t at addresses 8t to 8t + 7, frame n at 8t + (n mod 8), I [27:14], Q [13:0]
   * - fakeram7_256x32
     - ``sram_sp_256x32``
     - one a filterbank
     - analysis: sample t at address t mod 256; synthesis: V_i(m) at 16 (m mod 16) + i; I [31:16], Q [15:0]
   * - fakeram7_64x21
     - ``sram_sp_64x21``
     - one a filterbank
     - prototype taps h(0) to h(63)

With four lanes that makes 14 macros. Each wrapper registers every macro
input (no logic between that register and the pin) and registers the read
data, so a read issued in cycle ``c`` returns its data in cycle ``c + 3``. The
macros need 50 ps of hold, and the hold buffers leave no room for logic on
those paths. The kit gives only typical-only abstracts, so macro timing takes
a 10% derate and every figure that rests on them is an estimate.

The project's own macro models (``rtl/macro/``) have the kit's pin names. A
read and a write of one address in one cycle of the 1R1W bank return
unknown data in the model. The lanes never do that, because register reads
of the bank are served only in the quiet window.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 0.678 ns (1,474.56 MHz)
     - 10 ns
   * - ``clk_reg``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup is timed at SS 0.63 V 100 C and hold at SS and FF, with 5% derate early
and late, 20 ps setup and 8 ps hold uncertainty on ``clk`` (300 ps setup on
``clk_reg``). In ``shift`` ``scan_en`` is 1. Full scan has 8 chains within 5% of
each other. Scan flops are SDFH (QN only, so chains invert), and chains that
cross from ``clk_reg`` to ``clk`` get a lockup latch. Chains are stitched by
location after register cloning, so the copies that placement makes of
broadcast registers are on the chains too. The six flops of the three reset
synchronizers (``u_rst_sync``, ``u_rst_reg_sync``, ``u_rst_port_sync``) are
the only flops left out: they have an asynchronous set, which no scan flop of
the kit has, and a synchronizer that shifted would reset the block during
shift.

Unit interfaces
---------------

Buses between units are registered at the source's output and once more at
each receiver's input. A bus that several units drive is the OR of their
outputs, and a unit drives 0 when it has nothing to send. All units run on
``clk`` or on their own gated copy of it, and take a synchronous active-high
reset ``rst`` from the top's reset distribution.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``fc``
     - 8
     - ``u_seq``
     - all
     - frame cycle, 0 to 191, running from the grid on (held at 0 otherwise)
   * - ``grid``
     - 1
     - ``u_seq``
     - captures
     - the grid is set (RUN and DRAIN)
   * - ``accept``
     - 1
     - ``u_seq``
     - captures
     - beats are captured (ARM, and RUN up to the stop)
   * - ``proc_frame``
     - 1
     - ``u_seq``
     - all
     - this frame processes the previous one, which was accepted
   * - ``clr_active``, ``clr_addr``
     - 1, 8
     - ``u_seq``
     - filterbanks, lanes
     - clear sweep: write 0 at ``clr_addr`` (64-word memories use it when below 64)
   * - ``sh_adapt``, ``sh_step``, ``sh_reg``
     - 1, 17, 32
     - ``u_seq``
     - lanes, ``u_recip``
     - adapt, STEP and REGULARIZATION shadowed at fc 72 of a processing frame
   * - ``rx_beat``
     - 1
     - ``u_afb_rx``
     - ``u_seq``
     - registered ``rxin_tvalid``, for the grid
   * - ``commit_valid``, ``commit_data``
     - 1, 32
     - capture
     - its filterbank
     - slot sample, at fc ``12j + 5`` while the grid is set and beats are accepted
   * - ``sb_valid``, ``sb_idx``, ``sb_data``
     - 1, 4, 32
     - ``u_afb_tx``, ``u_afb_rx``
     - lanes, ``u_basis``, ``u_sfb``
     - subband ``sb_idx`` at fc ``40 + sb_idx`` of a processing frame
   * - ``prod_valid``, ``prod_lane``, ``prod_term``, ``prod_data``
     - 1, 3, 2, 28
     - ``u_basis``
     - lanes
     - product term ``prod_term`` of lane ``prod_lane`` (I [27:14], Q [13:0]) at fc ``68 + 3i + j``
   * - ``req_valid``, ``req_kind``, ``req_lane``, ``req_value``
     - 1, 1, 3, 33
     - lanes (OR)
     - ``u_recip``
     - kind 0 for E (``p``), 1 for R (``q``)
   * - ``rsp_valid``, ``rsp_kind``, ``rsp_lane``, ``rsp_mant``, ``rsp_exp``
     - 1, 1, 3, 18, 6
     - ``u_recip``
     - lanes
     - answer, 20 cycles after ``u_recip``'s input register
   * - ``clean_valid``, ``clean_idx``, ``clean_data``
     - 1, 4, 32
     - lanes (OR)
     - ``u_sfb``
     - ``e`` of an enabled lane for subband ``clean_idx``, at ``L_i + 52``
   * - ``out_valid``, ``out_data``
     - 1, 32
     - ``u_sfb``
     - pins
     - output beat, from the edge register of ``u_sfb``
   * - ``tap_req``, ``tap_we``, ``tap_addr``, ``tap_wdata``
     - 1, 1, 6, 21
     - ``u_regs``
     - each filterbank
     - one-cycle request, only while idle
   * - ``tap_ack``, ``tap_rdata``
     - 1, 21
     - each filterbank
     - ``u_regs``
     - one-cycle answer
   * - ``coef_req``, ``coef_addr``
     - 1, 6
     - ``u_regs``
     - each lane
     - one-cycle request for window word ``coef_addr``
   * - ``coef_ack``, ``coef_rdata``
     - 1, 32
     - each lane
     - ``u_regs``
     - one-cycle answer; the lane holds the Q latch
   * - ``step_valid``, ``step_cycles``
     - 1, 8
     - each lane
     - ``u_regs``
     - one-cycle pulse at the last coefficient write of a step, with the
       cycles since the step's first filter-pass read (for STEP_CYCLES)
   * - ``cfg_*``
     - 
     - ``u_regs``
     - lanes, ``u_basis``
     - LANE_MAP and LANE_SHIFT fields, static while not idle

The lane's coefficient window is served in the quiet window, or at once
when the lane is not in a step. The request bus carries the lane's own index
in ``req_lane``, and a lane takes the answer whose ``rsp_lane`` is its own.

Floorplan
---------

.. figure:: floorplan.png
   :width: 100%

   Placement of the signed-off layout (``runs/signoff-04.rst``), coloured by
   unit, drawn by ``make floorplan-picture``.

The block is a 4:1 rectangle between the transmit front end (north) and the
receive front end (south). The die is the core, with no margin, so the rows
fix the height. ``flow/settings.tcl`` derives the outline from the netlist:

* cell area of the three-lane netlist: 12,234.9 um2 (macros 2,204.1 um2);
* growth to placement, measured on the trial placement (scan flops, copies
  of broadcast registers, repair): 14.5%, so 14,009 um2;
* clock tree and later repair: 3% of the netlist area, 367 um2;
* hold buffers on the 747 macro inputs: five buffers of 0.0729 um2 each,
  272 um2;
* (14,649 + 2,204) / 0.63 = 26,750 um2, which at 4:1 gives 303 rows of
  0.27 um (81.81 um) by 6,056 sites of 0.054 um (327.02 um).

The trial placement then has 61.1% utilization, about 63.5% with the tree and
hold buffers in.

Columns are sized from what each holds, at one density: a west strip of
6.2 um for ``u_regport`` and ``u_regs`` next to their pins, lane 0 west of
the centre band and lanes 1 and 2 east of it, 44.3 um each, and a centre band
of 188 um (57% of the width) for the three filterbanks, the basis generator,
the reciprocal and the sequencer. The band is wider than the planned 40%
because the filterbanks came out larger than estimated.

* ``u_afb_tx``'s ring stands flush north at the band's west edge and its taps
  flush north at the east end. ``u_afb_rx``'s ring stands flush south one
  ring width further east, so that the two 42 um rings share no x range in
  the 81.8 um height. ``u_sfb``'s ring is flush south at the band's east edge,
  and the receive and synthesis taps stand back to back in the middle of the
  south edge.
* Each lane's bank and history are flush north in its column.
* Macro pins are all on M4 at one edge, so macros are R0 or MY, with the pin
  edges of each unit's two macros facing its logic. A 1 um keep-out surrounds
  every macro.
* Pins: clocks, resets, the register port and scan on the west edge on M4;
  ``txref_*`` on the north edge over ``u_afb_tx``; ``rxin_*`` and
  ``rxout_*`` on the south edge over ``u_afb_rx`` and ``u_sfb``, on M7. The
  M5 and M6 straps reach the die edge, and pins on those layers shorted to
  them (five west pins on M6 in one trial), so pins use the layers that carry
  no supply.
* Power: M1 and M2 rails, M5 and M6 straps at 5.4 um, and an M8 and M9 mesh
  of 1.6 um straps (19.2 and 10 um pitch) that carries VDD and VSS and forms
  the block pins. Signals use M1 to M7. Each M6 strap meets each M9 strap in
  a via stack of one column of V6 bars, because wider arrays broke the V6
  spacing and left M7 pads wider than M7 allows. At a 20 um M9 pitch those
  stacks left 3.4% of static drop at the edge macros, so the M9 pitch is
  10 um.

Clocking
--------

``clk`` enters mid-height on the west edge. Each lane and each filterbank has
its own clock gate, and the macros hang on the register tree, not on a tree
of their own, because a separate macro tree clocked them far ahead of their
flops. We aim at 30 ps of skew. ``clk_reg`` clocks only ``u_regport``'s
port half on the west edge. The two clocks are asynchronous: every crossing
goes through a two-flop synchronizer or is qualified by one, and keeps a
678 ps bound.

Timing budget
-------------

A stage at SS has 678 ps. The scan flop takes 69 ps from clock to output and
25 ps of setup in LVT (94 and 33 in RVT), and 5% derate, 20 ps of setup
uncertainty and 30 ps of skew take the rest of the margin, which leaves about
490 ps of logic a stage. An 18x14 multiply takes about 690 ps in LVT, so
every multiply is split into partial products registered in one stage and
summed in the next. Each macro input is driven straight from a register in
its wrapper, because the 50 ps of hold that the macros need is met by
buffers that leave no room for logic on those paths.

The step budget is 192 cycles from the first filter-pass read to the last
coefficient write. The lane's schedule (Lane step) uses 141: the filter pass
and its sums to L + 49, the E request at L + 48, alpha by L + 57, z written
by L + 85, q by L + 89, the R request at L + 92 and its answer at L + 114
(the request register, the reciprocal's 20 stages and the answer register),
g by L + 121, and the last coefficient write at L + 148. That leaves 51
cycles, so 25 more registers each way between a lane and ``u_recip`` would
still fit.

The latency budget is 2,200 cycles. The prototype pair's group delay is
1,524 cycles, and the pipeline adds 253 (Latency), so 423 cycles remain.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The whole
sign-off runs on the routed layout (``runs/signoff-01.rst`` and
``runs/signoff-02.rst``) called for no RTL change: setup is met at SS, and
each lane's MAC stages lie within 17 ps of each other. The outline stays as
the Floorplan derives it from 63% utilization: a die equal to the core,
327.02 um by 81.81 um (26,754 um2), 303 rows of 0.27 um by 6,056 sites of
0.054 um. The routed layout fills 61.4% of it.

Release 2.0 keeps the frozen RTL and sets ``LANES`` to 4. Its outline is
derived by the same rule (section Release 2.0): a die equal to the core,
347.652 um by 87.21 um (30,318.7 um2), 323 rows by 6,438 sites. Both
outlines are goals of their locked limits.

From here on an RTL change needs a reason from a report, a review or a
failing test, and its commit message gives that reason.

Release 2.0
-----------

Release 2.0 is the block at the four lanes that the plan sizes, for an uplink
of four subbands (30.72 MHz). Function, ports, clocks, formats, latencies,
modes and timing targets are those of release 1.1. The sources are the 1.1
RTL with ``LANES`` set to 4 (``sic4/``), and the layout has its own outline,
floorplan and settings (``flow/settings_sic4.tcl``). Release 1.x is built and
judged as before.

Size
~~~~

Synthesis of the four-lane RTL gives 98,374 cells (16,540 registers,
16,124.8 um2 with the 14 macros). The placed layout holds 104,910 cells, of
which 1,008 are spare cells, and the routed one 108,626 (``runs/place-04.rst``).
That is inside the size check's ceiling of 176,000 and 24% above the plan's
88,000 placed cells: the fourth lane adds about 12,000 placed cells, and the
plan's estimate counted neither scan, nor the copies of the broadcast
registers, nor the hold buffers at the macros.

Floorplan
~~~~~~~~~

The outline is derived by the rule of the 1.x Floorplan section, from the
four-lane netlist with the spare cells in:

* cell area of the netlist: 13,705.2 um2 (macros 2,525.9 um2);
* growth to placement as measured on 1.x, 14.5%, and the spare cells,
  132.3 um2, so 15,824.8 um2;
* clock tree and later repair: 3% of the netlist area, 411.2 um2;
* hold buffers on the 925 macro inputs: five buffers of 0.0729 um2 each,
  337.2 um2;
* (16,573.1 + 2,525.9) / 0.63 = 30,316 um2, which at 4:1 gives 323 rows of
  0.27 um (87.21 um) by 6,438 sites of 0.054 um (347.65 um).

The die equals the core: 347.652 um by 87.21 um, 30,318.7 um2.

.. figure:: floorplan-2.0.png
   :width: 100%

   Placement of the 2.0 layout coloured by unit, drawn by ``make
   sic4-floorplan-picture``.

The columns follow the 1.x rule, sized from what each holds at one density: a
west strip of 6.70 um for ``u_regport`` and ``u_regs``, four lane columns of
41.36 um and a centre band of 175.50 um (50% of the width). The transmit
analysis stands by the north pins, receive analysis and synthesis by the south
pins, and the register strip on the west edge, as in 1.x.

The fourth lane goes west of the band, next to lane 0, so that two lanes stand
on each side of it (lanes 0 and 1 west, lanes 2 and 3 east). The subband buses
and the product bus leave the band at both of its edges, and the normalized
step and the sequencer state leave ``u_seq`` and ``u_recip`` in its middle,
so the farthest lane is two lane columns from the band on either side. With
three lanes on one side the farthest lane would stand three columns away,
about 41 um further from the basis generator and the reciprocal. The register
strip reaches the two west lanes directly and the east lanes through the band,
as in 1.x.

The broadcast registers are copied again for four lanes by the cloning step
(``flow/clone.tcl``), one copy for each lane beyond the one that keeps the
original, placed between the register and its lane's loads.

Spare cells
~~~~~~~~~~~

Spare cells for metal-only changes stand in 56 groups on a 14 by 4 grid over
the core, 1,008 cells in all (0.93% of the routed cells, 132.3 um2). Each
group holds NAND2, NOR2, inverter and buffer cells of two strengths, an AO22
of two strengths as a mux (the kit has no two-input mux), AOI21, AOI22, OAI21
and OAI22, two scan flops and two tie cells. Cells are named
``spare_cCCrR_FUNCTION`` after their group's column and row, and the clone
stage lists them in ``reports/spares.txt``.

Spare gates have their inputs tied low and their outputs open, and are held
by ``dont_touch``. Spare flops are not held, since that stops the tree
builder. Their clock pins are on ``clk`` before the tree is built, so each
ends on a leaf of the free tree near it, their D is tied, and the scan
stitching puts them on the chains by location. A metal-only change then
rewires D and Q alone and leaves the clock tree and the chains as they are.

Clock tree
~~~~~~~~~~

Each clock gate is placed at the centre of its registers before the tree is
built, so that the free tree reaches every gate at one depth and each gated
branch starts where its registers are. In 1.x the branches of lane 0 and
``u_afb_tx`` sat behind two more buffers of the free tree than the others and
started 15 to 18 ps late.

Power grid
~~~~~~~~~~

The chip's budget for static drop is 3% a rail at the block's M9 pins, and
the block's own drop and the chip's feed to those pins add. A chip feed alone
reads over 1% at this power density, so the 3% is split: 1.5% a rail for the
block's grid, judged with an ideal supply along every M9 pin at the workload's
power, and 1.5% for the chip. ``make ir-share`` holds the sign-off run's drop
figure of each supply to the block's share (``make sic4-signoff`` runs it
after the whole run); the sign-off limit itself stays at 3%.

In 1.x the SRAM supply pins took the whole 2.91%, while no standard cell saw
more than 1.56%. Two causes lie in the grid above M4:

* Over the small SRAMs the 0.12 um M5 straps at 5.4 um pitch give a macro one
  strap of each net, so its M4 supply pins run up to 2.7 um to reach one.
* The grid places no M6 to M9 stack on an M6 strap within 1 um of an M8
  strap (M8 wide-metal spacing). Eleven of the 30 M6 straps had none, among
  them the straps over the worst SRAMs.

The 2.0 grid changes only those places. Over the small SRAMs and the register
files, wide M5 straps (0.312 um) of each net stand 1.2 um apart, in a macro
grid of their own with a 0.5 um halo. In the 12.2 um bands where the SRAMs
meet the north and south edges the M6 straps are doubled, half a pitch apart,
stopping 1.2 um below the north edge so that the north pins keep their room,
and the M8 straps are left out of the bands, which leaves three M8 straps
of each net. The rings keep the 1.x straps. M9, the via pitches and the M8 and M9
straps' width are those of 1.x.

Release 2.1
-----------

Release 2.1 is the 2.0 layout with one metal-only change. INFO (0x004) gains
``[7:4] REVISION`` beside ``[3:0] LANES``, so that the radio unit's software can
tell the 2.0 layout from a later metal revision of it. REVISION reads 0 on
2.0 (and on 1.x), 1 on 2.1 and 2 on 2.2, and each later revision of the
four-lane block counts it up by one. Function, ports, timing targets and every other
register are those of 2.0.

The change is made as it would be on wafers held before metal. The RTL
change (``REVISION`` in ``regs.sv``) and its testbench change are patches in
``eco/2.1/`` on a copy of the 2.0 sources, and the ECO stage takes the logic
into spare cells of the 2.0 filled database (``eco/2.1/patch.tcl``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Inputs
     - Output
   * - ``spare_c00r2_nor_x1`` (NOR2x1)
     - INFO read: address 0x004 or 0x005, even address, no write
     - ``_089752_``, ``_065171_``
     - ``eco21_info_read``
   * - ``spare_c00r2_aoi22_x1`` (AOI22x1)
     - bit 4's regularization term, low also on an INFO read while the
       read value is taken
     - ``_089750_``, ``_038995_``, ``eco21_info_read``, ``net10713``
     - ``eco21_rdata4_term``, pin E of ``_173154_`` (AND5 of bit 4)

The AOI22 takes over the function of the OR2 ``_173151_`` from the
complements of its inputs, which the netlist already holds, and adds the INFO
term, so ``acc_rdata[4]`` loads 1 on a read of INFO. The OR2 stays in place
with its output open. Group ``c00r2`` is the nearest by route on M1 to M4
around lane 0's register file and its halo, and the read path through the
two cells keeps over 160 ps of setup slack at SS (``runs/release-2.1.rst``).

Every cell, filler and tie cell stays where it is with its master, and the
pins, the clock tree and the spare flops are untouched. The changed nets are
routed on M2 to M4 with their vias to the cell pins; V4 and every layer
above are held. A net that gains a pin keeps its wires and gets a branch
from its nearest via; the two tie nets of the group, which lose six loads,
are routed again. ``reports/spares_used.txt`` of the ECO stage lists the used
spares, and the floorplan check exempts exactly those from the tie and
open-output rules while it holds their place and master.

Release 2.2
-----------

Release 2.2 is a new layout of the 2.1 function that draws less power while
the block streams. The radio unit carries eight of these blocks, and each
streams without a break while the unit transmits, so the figure that matters
is the power while streaming. Function, ports, pins, outline, constraints and
timing targets are those of 2.1, and INFO reads ``REVISION`` 2. At the ports
2.2 is cycle for cycle the 2.1 design, INFO aside. The RTL changes are
patches in ``power/2.2/`` on a copy of the 2.1 sources, so the 1.x, 2.0 and
2.1 sources, netlists and layouts stay as released.

Streaming window
~~~~~~~~~~~~~~~~

The workload run spends 8.0 us of its 46.4 us streaming. The rest goes to
register setup and coefficient read-back with the unit gates closed, so its
average understates the streaming power about threefold. The window runs from
the first cleaned beat out to the last transmit beat that the block accepts.
Its bounds were read once from the locked bench's ``+test=workload`` run on
the 2.1 RTL, with a probe top that instantiates the bench unchanged and
notes the time of each rising ``clk`` edge that takes a beat:

.. list-table::
   :header-rows: 1

   * - Bound
     - Edge
     - Time
   * - start
     - first edge with ``rxout_tvalid`` high
     - 18,088.701 ns
   * - end
     - last edge with ``txref_tvalid`` high while the sequencer's ``accept``
       is high
     - 26,118.255 ns

The window holds 11,844 cycles, 1,024 beats in and 1,024 out. The bench keeps
``txref_tvalid`` high after the run stops, which the block ignores, so the
end is the last accepted beat and not the last driven one. 2.1 and 2.2 are
cycle-identical at the ports, so one window serves both. The power check
takes it as ``[power] from_ns`` and ``to_ns`` and still annotates every pin.

Power of 2.1
~~~~~~~~~~~~

``signoff/driftwood_sic4_eco_stream.toml`` is the 2.1 configuration with that
window, run with ``--only power,ir`` on the rebuilt 2.1 layout.
``scripts/power_table.py`` splits its ``power/instances.tsv`` by unit and by
class. Cells that synthesis named by number are given the unit of their
loads. A macro's clock-pin power is the pin's transitions in the run times
its Liberty energy of 1.345 pJ a transition, and its fixed power is the
``[power.macro_mw]`` of the limits.

.. list-table::
   :header-rows: 1

   * - Class
     - Window (mW)
     - Whole run (mW)
   * - SRAM clock pins
     - 71.42
     - 14.81
   * - SRAM fixed
     - 12.60
     - 12.60
   * - SRAM data pins
     - 0.20
     - 0.04
   * - SRAM leakage
     - 1.80
     - 1.80
   * - clock buffers and gates
     - 13.95
     - 5.79
   * - registers (internal)
     - 33.16
     - 12.93
   * - data logic
     - 17.06
     - 4.41
   * - cell leakage
     - 0.09
     - 0.11
   * - total
     - 150.28
     - 52.49

While streaming, all 18 SRAM clock pins run in every cycle and draw 47.5% of
the block's power, yet the schedule accesses each macro in far fewer cycles:

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Pins
     - Cycles with an access in the window
   * - filterbank rings
     - 3
     - 75.0%
   * - filterbank taps
     - 3
     - 66.7%
   * - lane histories
     - 4
     - 31.4%
   * - lane register files, read
     - 4
     - 25.0%
   * - lane register files, write
     - 4
     - 24.9%

The static drop of 2.1 at its streaming power is 2.18% on VDD and 1.82% on
VSS, above the block's 1.5% share (Power grid). The 2.0 grid was sized at the
whole-run power, so this is a finding against 2.0 and 2.1, listed in their
open lists.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Estimated saving, window
     - Estimated saving, whole run
   * - Per-access SRAM clocks: each wrapper's macro clock is gated to the
       cycles that clock an access into the macro
     - 41.6 mW (the access shares above), less the new gates
     - 9.3 mW (the access shares of the whole run)
   * - Basis generator and reciprocal gated at IDLE
     - none, both run while streaming
     - 6.2 mW (80% of their 7.7 mW)
   * - Register banks on gates of their own
     - not made
     - not made
   * - Recovery stage after routing
     - not made
     - not made

Each wrapper gets its own ``clock_gate`` under its unit's gate, with test
enable on ``scan_en``. It is open in the cycles whose closing edge clocks an
access into the macro, those in which the registered chip enable (``ce_q``,
or the register file's ``ren_q`` and ``wen_q``) is high. The enable registers
keep loading in every cycle, so that they fall after the last access. The
address registers load only with an access and the data and mask registers
only with a write, since the macro takes them at no other edge. The macro's
outputs change only on an access edge, so the read data registers keep
loading in every cycle and see what they saw with the clock running. A gate
there would save almost nothing and would delay the launch of the synthesis
ring read into the MAC, one of the near-critical paths.

The basis generator and the reciprocal unit ran on the free clock. Each now
has a gate, open while the block is not idle and during compute reset. In
IDLE the basis valid bits are zero and its vector is rewritten before it is
read again, and no lane sends a reciprocal request, because a step ends in
DRAIN or is cut by the clear sweep. The gate therefore rests on three rules
of the sequencer: lane words are written only while idle, DRAIN lasts four
frames, and the sweep cuts any step. A change to any of them must revisit it.

The register-bank gates and a recovery stage were not made, because the
per-access clocks reach the goal and the banks' clock pins would save a few
mW at most for the timing risk of a gate in near-critical launches.

Macro clock branch
~~~~~~~~~~~~~~~~~~

A per-access gate drives its macro pin alone, so the tree stage takes the
gate's clock pin off the tree before the tree is built, in place of the
macro pin. Afterwards the gate takes the place that the pin's own buffer had
in 2.0: beside the leaf buffer nearest the pin among those that clock the
wrapper's registers, one level above the pin, sized to ICGx8DC (LVT) to drive
the pin's 25 fF and a few um of wire. The gates hang on a sibling of the leaf
buffers' parent driver rather than on the parent net itself, so that their
6 fF pins do not slow a net that the tree has already balanced.

Power grid
~~~~~~~~~~

At 2.2's streaming power the 2.0 grid still gave 1.58% on ``VDD`` in the
first 2.2 layout, at the synthesis filterbank's taps macro on the south edge
and in the rows east of lane 1's register file. The grid was solved again
with one group of layers at a time made ideal (``make ir-estimate`` with
``IDEAL``), at the instance power of that run:

.. list-table::
   :header-rows: 1

   * - Ideal layers
     - Taps macro (mV)
     - Rows beside lane 1's register file (mV)
   * - none
     - 11.07
     - 11.09
   * - M1 to M4 and their vias
     - 9.61
     - 5.39
   * - M5
     - 8.86
     - 6.50
   * - M6
     - 2.72
     - 8.90
   * - V6
     - 10.80
     - 10.98
   * - M7 to M9 and V7, V8
     - 5.85
     - 9.11

At the edge SRAMs the M6 straps carry most of the drop to the stacks, so
the 2.2 grid takes the next width of the M6 width table, 0.416 um in place
of 0.288 um, on every M6 strap. Beside the register files the rails carry
most of it. There the core M5 strap 0.53 um east of lane 1's register file
fell inside the 0.5 um halo of the macro grid and stopped short of the
macro, so the macro grid's halo is narrowed to 0.3 um. M8, M9, the pins and
the via rules are those of 2.0 (``flow/settings_sic22.tcl``).

Pins
~~~~

The floorplan's pin placer follows the netlist, and on the 2.2 netlist it
moved 159 of the 199 signal pins along their edges. The 2.2 floorplan
therefore places every signal pin from ``flow/pins_2.0.tcl``, which
``scripts/pin_plan.py`` writes from the 2.0 final DEF, so that the abstract
of 2.2 equals that of 2.0 and 2.1.

Goal
~~~~

The 2.2 configuration sets the window in ``[power]`` and holds ``power_mw``
to at most 112.71 mW, 75% of the 150.28 mW that the window gave on 2.1. The
drop is judged at the streaming power against the same 1.5% share.
