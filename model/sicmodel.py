"""Bit-exact frame-level reference of the subband self-interference canceller."""

import math
import sys

# NUMERIC CONVENTIONS


def rne(x, k):
    """Divide x by 2^k and round to the nearest integer, ties to even."""
    if k == 0:
        return x
    q = x >> k
    r = x - (q << k)
    half = 1 << (k - 1)
    if r > half:
        return q + 1
    if r == half:
        return q + (q & 1)
    return q


def sat(x, n):
    """Clamp x to the signed n-bit range."""
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return low if x < low else high if x > high else x


def usat(x, n):
    """Clamp x to the unsigned n-bit range."""
    high = (1 << n) - 1
    return 0 if x < 0 else high if x > high else x


def narrow(x, n, k):
    """Round by 2^k and saturate to n bits, each part of a complex tuple separately."""
    if isinstance(x, tuple):
        return (sat(rne(x[0], k), n), sat(rne(x[1], k), n))
    return sat(rne(x, k), n)


def cmul(a, b):
    """Exact complex product of two (re, im) tuples."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    """Complex conjugate of an (re, im) tuple."""
    return (a[0], -a[1])


def cadd(a, b):
    """Sum of two (re, im) tuples."""
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    """Difference of two (re, im) tuples."""
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, m):
    """Product of an (re, im) tuple and an integer."""
    return (a[0] * m, a[1] * m)


def power(a):
    """Squared magnitude of an (re, im) tuple."""
    return a[0] * a[0] + a[1] * a[1]


def rotate(a, k):
    """Product of an (re, im) tuple and (-j)^k."""
    k &= 3
    if k == 0:
        return a
    if k == 1:
        return (a[1], -a[0])
    if k == 2:
        return (-a[0], -a[1])
    return (-a[1], a[0])


# PROTOTYPE TAPS


def tap(taps, n):
    """Prototype tap h(n) from the 64-word tap memory (or a full 128-tap list)."""
    if len(taps) == 128:
        return taps[n]
    return taps[n] if n < 64 else taps[127 - n]


def round_away(x):
    """Round a float to the nearest integer, halves away from zero."""
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


# 16-POINT FFT


def twiddle(p):
    """Twiddle T(p) as (re, im) with 18-bit parts."""
    angle = 2 * math.pi * p / 16
    return (round_away(65536 * math.cos(angle)), -round_away(65536 * math.sin(angle)))


TWIDDLES = [twiddle(p) for p in range(10)]


def _passes(u, sign, twiddle_bits):
    first = [[(0, 0)] * 4 for _ in range(4)]
    second = [[(0, 0)] * 4 for _ in range(4)]
    for n1 in range(4):
        for q2 in range(4):
            acc = (0, 0)
            for n2 in range(4):
                acc = cadd(acc, rotate(u[n1 + 4 * n2], sign * n2 * q2))
            first[n1][q2] = acc
            factor = TWIDDLES[n1 * q2]
            if sign < 0:
                factor = conj(factor)
            second[n1][q2] = narrow(cmul(acc, factor), twiddle_bits, 16)
    final = [(0, 0)] * 16
    for q1 in range(4):
        for q2 in range(4):
            acc = (0, 0)
            for n1 in range(4):
                acc = cadd(acc, rotate(second[n1][q2], sign * n1 * q1))
            final[q2 + 4 * q1] = acc
    return first, second, final


def fft16_passes(u):
    """Forward passes A[n1][q2], B[n1][q2] and F[q] for the 16 branch values u."""
    return _passes(u, 1, 21)


def fft16(u):
    """Forward FFT of the 16 branch values, giving X_q = n16(F[q], 4)."""
    return [narrow(value, 16, 4) for value in fft16_passes(u)[2]]


def ifft16_passes(Y):
    """Inverse passes A'[n1][q2], B'[n1][q2] and F'[i] for the 16 subband values Y."""
    return _passes(Y, -1, 18)


def ifft16(Y):
    """Inverse FFT of the 16 subband values, giving V_i = n16(F'[i], 4)."""
    return [narrow(value, 16, 4) for value in ifft16_passes(Y)[2]]


# ANALYSIS FILTERBANK


def analysis_branch(ring, taps, t, j):
    """Branch value u_j once sample t = 16m + j is in the 256-word ring."""
    acc_re = 0
    acc_im = 0
    for k in range(8):
        h = tap(taps, 16 * k + 15 - j)
        sample = ring[(t - 16 * k) % 256]
        acc_re += h * sample[0]
        acc_im += h * sample[1]
    return narrow((acc_re, acc_im), 18, 16)


class AnalysisFilterbank:
    """Stream capture ring, polyphase branches and forward FFT of one analysis filterbank."""

    def __init__(self, taps):
        self.taps = list(taps)
        self.ring = [(0, 0)] * 256
        self.t = 0
        self.u = None

    def push_frame(self, samples16):
        """Take the 16 samples of one frame and return its 16 subbands X_q."""
        branches = []
        for j, sample in enumerate(samples16):
            self.ring[self.t % 256] = tuple(sample)
            branches.append(analysis_branch(self.ring, self.taps, self.t, j))
            self.t += 1
        self.u = branches
        return fft16(branches)


# BASIS TERMS


def linear_terms(X, k):
    """Terms b_0, b_1 and b_2 of subband k and its neighbours, 14 bits each."""
    return (narrow(X[k], 14, 2),
            narrow(X[(k - 1) % 16], 14, 2),
            narrow(X[(k + 1) % 16], 14, 2))


def product_index(k, a, b):
    """Third index c = (a + b - k) mod 16 of a product."""
    return (a + b - k) % 16


def basis_products(X, k, pairs, shifts):
    """Terms b_3 to b_5 as n14(X_a X_b conj(X_c), s) for the lane's three pairs."""
    terms = []
    for (a, b), shift in zip(pairs, shifts):
        c = product_index(k, a, b)
        terms.append(narrow(cmul(cmul(X[a], X[b]), conj(X[c])), 14, shift))
    return tuple(terms)


# RECIPROCAL

SEEDS = [round_away(2 ** 24 / (65 + 2 * i)) for i in range(32)]


def recip(v_without_delta, kind, mu, delta):
    """Reciprocal answer (mant, exp) for p or q, kind 0 giving r_E and kind 1 the step s."""
    v = v_without_delta + delta
    if v == 0:
        v = 1
    exponent = v.bit_length() - 1
    if exponent >= 17:
        f = usat(rne(v << 17, exponent), 18)
    else:
        f = v << (17 - exponent)
    y = SEEDS[(f >> 12) & 31]
    for _ in range(2):
        u = (1 << 36) - f * y
        if u < 0:
            u = 0
        u = usat(rne(u, 18), 18)
        y = usat(rne(y * u, 17), 18)
    if kind == 0:
        return y, exponent
    return usat(rne(mu * y, 17), 18), exponent


# LANE


class Lane:
    """One lane: history, coefficients and the order-2 decorrelated update."""

    TERMS = 6
    TAPS = 4

    def __init__(self, k):
        self.k = k
        self.clear()

    def clear(self):
        """Clear history, bank and the kept reciprocal answer, as the clear sweep does."""
        self.history = [[(0, 0)] * 8 for _ in range(self.TERMS)]
        self.w = [(0, 0)] * 24
        self.z = [(0, 0)] * 24
        self.kept = None
        self.n = 0

    def regressors(self, n):
        """Vector x_i(n) for i = 4t + l from the history."""
        return [self.history[t][(n - l) % 8] for t in range(self.TERMS) for l in range(self.TAPS)]

    def step(self, X, D, products, mu, delta, adapt):
        """Run the lane step of one frame and return every intermediate value."""
        n = self.n
        terms = linear_terms(X, self.k) + tuple(products)
        for t, term in enumerate(terms):
            self.history[t][n % 8] = term
        x = self.regressors(n)
        x_prev = self.regressors(n - 1)

        # filter pass
        y = (0, 0)
        c = (0, 0)
        p = 0
        for i in range(24):
            y = cadd(y, cmul(self.w[i], x[i]))
            c = cadd(c, cmul(conj(x_prev[i]), x[i]))
            p += power(x[i])

        # error and E request
        d = D[self.k]
        e = narrow(csub(cscale(d, 1 << 10), y), 16, 10)
        r_e, e_e = recip(p, 0, mu, delta)

        # decorrelation
        if self.kept is None:
            alpha = (0, 0)
        else:
            r_prev, e_prev = self.kept
            alpha = narrow(cscale(c, r_prev), 18, e_prev + 2)
        z = []
        q = 0
        for i in range(24):
            value = narrow(csub(cscale(x[i], 1 << 16), cmul(alpha, x_prev[i])), 14, 16)
            z.append(value)
            q += power(value)
        self.z = z

        # R request and update
        s, e_r = recip(q, 1, mu, delta)
        g = narrow(cscale(e, s), 18, 16)
        if adapt:
            shift = max(e_r - 9, 0)
            self.w = [narrow(cadd(w, narrow(cmul(g, conj(zi)), 18, shift)), 18, 0)
                      for w, zi in zip(self.w, z)]

        self.kept = (r_e, e_e)
        self.n += 1
        return {"n": n, "b": terms, "x": x, "d": d, "y": y, "c": c, "p": p, "e": e,
                "r_E": r_e, "E_E": e_e, "alpha": alpha, "z": z, "q": q, "s": s,
                "E_R": e_r, "g": g, "w": list(self.w)}


# SYNTHESIS FILTERBANK


class SynthesisFilterbank:
    """Inverse FFT, V ring and polyphase synthesis of the output groups."""

    def __init__(self, taps):
        self.taps = list(taps)
        self.ring = [(0, 0)] * 256
        self.m = 0
        self.v = None

    def push_frame(self, Y):
        """Take the 16 subbands Y_q of frame m and return output group G_m."""
        m = self.m
        v = ifft16(Y)
        self.v = v
        for i in range(16):
            self.ring[16 * (m % 16) + i] = v[i]
        # Sample i of a group takes V_i, which makes the pair a delay of 127 samples.
        group = []
        for i in range(16):
            acc_re = 0
            acc_im = 0
            for k in range(8):
                h = tap(self.taps, 16 * k + i)
                value = self.ring[16 * ((m - k) % 16) + i] if m - k >= 0 else (0, 0)
                acc_re += h * value[0]
                acc_im += h * value[1]
            group.append(narrow((acc_re, acc_im), 16, 12))
        self.m += 1
        return group


# REGISTER MAP

CTRL = 0x000
STATUS = 0x001
STEP = 0x002
REGULARIZATION = 0x003
INFO = 0x004
LANE_BASE = 0x010
TAPS_TX = 0x100
TAPS_RX = 0x140
TAPS_SYN = 0x180
COEF_BASE = 0x200

STATUS_IDLE = 1 << 0
STATUS_INIT_DONE = 1 << 1
STATUS_CFG_ERR = 1 << 2
STATUS_TX_MISSING = 1 << 3
STATUS_RX_MISSING = 1 << 5
STATUS_RUNNING = 1 << 7


def signed(value, bits):
    """Two's complement value of the low bits of an unsigned word."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_map_word(enable, k, pairs):
    """LANE_MAP word for an enable bit, subband k and three (a, b) pairs."""
    word = (1 if enable else 0) | (k << 1)
    for j, (a, b) in enumerate(pairs):
        word |= a << (5 + 8 * j)
        word |= b << (9 + 8 * j)
    return word


def lane_shift_word(shifts):
    """LANE_SHIFT word for three product shifts."""
    return shifts[0] | (shifts[1] << 6) | (shifts[2] << 12)


def decode_lane_map(word):
    """Enable bit, subband k and the three (a, b) pairs of a LANE_MAP word."""
    pairs = [((word >> (5 + 8 * j)) & 15, (word >> (9 + 8 * j)) & 15) for j in range(3)]
    return bool(word & 1), (word >> 1) & 15, pairs


def decode_lane_shift(word):
    """The three product shifts of a LANE_SHIFT word."""
    return [(word >> (6 * j)) & 63 for j in range(3)]


# BLOCK


class Block:
    """The whole block at frame level, configured through register writes."""

    def __init__(self, lanes=4, revision=0):
        if not 2 <= lanes <= 6:
            raise ValueError("LANES must be 2 to 6")
        if not 0 <= revision <= 15:
            raise ValueError("REVISION must be 0 to 15")
        self.lanes = lanes
        self.revision = revision
        self.ctrl = 0
        self.step_reg = 0
        self.regularization = 0
        self.lane_map = [0] * lanes
        self.lane_shift = [0] * lanes
        self.taps = {TAPS_TX: [0] * 64, TAPS_RX: [0] * 64, TAPS_SYN: [0] * 64}
        self.status = 0
        self.running = False
        self.coefficients = [[(0, 0)] * 24 for _ in range(lanes)]
        self.coef_q_latch = [0] * lanes

    def write(self, addr, data):
        """Register write, with the idle-only rules of the register map."""
        data &= 0xFFFFFFFF
        if addr == CTRL:
            self.ctrl = data & 3
        elif addr == STATUS:
            self.status &= ~(data & 0x7C)
        elif addr == STEP:
            self.step_reg = data & 0x1FFFF
        elif addr == REGULARIZATION:
            self.regularization = data
        elif LANE_BASE <= addr < LANE_BASE + 2 * self.lanes:
            if self.running:
                self.status |= STATUS_CFG_ERR
            elif (addr - LANE_BASE) % 2 == 0:
                self.lane_map[(addr - LANE_BASE) // 2] = data & 0x1FFFFFFF
            else:
                self.lane_shift[(addr - LANE_BASE) // 2] = data & 0x3FFFF
        elif TAPS_TX <= addr < TAPS_SYN + 64:
            if self.running:
                self.status |= STATUS_CFG_ERR
            else:
                base = addr & ~0x3F
                self.taps[base][addr - base] = signed(data, 21)

    def read(self, addr):
        """Register read, with the Q latch of each lane's coefficient window."""
        if addr == CTRL:
            return self.ctrl
        if addr == STATUS:
            state = STATUS_RUNNING if self.running else STATUS_IDLE
            return self.status | STATUS_INIT_DONE | state
        if addr == STEP:
            return self.step_reg
        if addr == REGULARIZATION:
            return self.regularization
        if addr == INFO:
            return self.lanes | self.revision << 4
        if LANE_BASE <= addr < LANE_BASE + 2 * self.lanes:
            index = (addr - LANE_BASE) // 2
            return self.lane_shift[index] if (addr - LANE_BASE) % 2 else self.lane_map[index]
        if TAPS_TX <= addr < TAPS_SYN + 64:
            base = addr & ~0x3F
            return self.taps[base][addr - base] & 0xFFFFFFFF
        if COEF_BASE <= addr < COEF_BASE + 64 * self.lanes:
            index = (addr - COEF_BASE) // 64
            word = (addr - COEF_BASE) % 64
            if word >= 48:
                return 0
            if word % 2:
                return self.coef_q_latch[index]
            value_i, value_q = self.coefficients[index][word // 2]
            self.coef_q_latch[index] = value_q & 0xFFFFFFFF
            return value_i & 0xFFFFFFFF
        return 0

    def lane_config(self, index):
        """Enable, subband, pairs and shifts of lane index."""
        enable, k, pairs = decode_lane_map(self.lane_map[index])
        return enable, k, pairs, decode_lane_shift(self.lane_shift[index])

    def run(self, tx_samples, rx_samples, changes=(), record=False):
        """Run from a start to a stop over whole frames and return output beats and coefficients."""
        if len(tx_samples) != len(rx_samples) or len(rx_samples) % 16:
            raise ValueError("streams must hold the same whole number of frames")
        frames = len(rx_samples) // 16
        pending = sorted(changes, key=lambda change: change[0])
        analysis_tx = AnalysisFilterbank(self.taps[TAPS_TX])
        analysis_rx = AnalysisFilterbank(self.taps[TAPS_RX])
        synthesis = SynthesisFilterbank(self.taps[TAPS_SYN])
        configs = [self.lane_config(index) for index in range(self.lanes)]
        lanes = [Lane(config[1]) for config in configs]
        self.running = True
        out = []
        log = []
        for m in range(frames):
            tx_frame = []
            rx_frame = []
            for t in range(16 * m, 16 * m + 16):
                tx_frame.append(self._sample(tx_samples[t], STATUS_TX_MISSING))
                rx_frame.append(self._sample(rx_samples[t], STATUS_RX_MISSING))
            X = analysis_tx.push_frame(tx_frame)
            D = analysis_rx.push_frame(rx_frame)

            # shadow at the step start of this frame's processing frame
            while pending and pending[0][0] <= m:
                self.write(pending[0][1], pending[0][2])
                pending.pop(0)
            mu = self.step_reg
            delta = self.regularization
            adapt = bool(self.ctrl & 2)

            Y = list(D)
            taken = set()
            steps = [None] * self.lanes
            for index, (enable, k, pairs, shifts) in enumerate(configs):
                if not enable:
                    continue
                products = basis_products(X, k, pairs, shifts)
                steps[index] = lanes[index].step(X, D, products, mu, delta, adapt)
                if k not in taken:
                    Y[k] = steps[index]["e"]
                    taken.add(k)
            group = synthesis.push_frame(Y)
            out.extend(group)
            if record:
                log.append({"m": m, "X": X, "D": D, "u_tx": analysis_tx.u, "u_rx": analysis_rx.u,
                            "Y": Y, "V": synthesis.v, "G": group, "steps": steps,
                            "mu": mu, "delta": delta, "adapt": adapt})
        self.running = False
        self.coefficients = [list(lane.w) for lane in lanes]
        for change in pending:
            self.write(change[1], change[2])
        result = {"out": out, "coef": [list(lane.w) for lane in lanes]}
        if record:
            result["log"] = log
        return result

    def _sample(self, sample, missing_bit):
        if sample is None:
            self.status |= missing_bit
            return (0, 0)
        return (int(sample[0]), int(sample[1]))


# SELF-TEST


def check_lag_product(rng):
    """Compare the lane's c with x(n-1)^H x(n) formed from its own term history."""
    lane = Lane(5)
    worst = 0
    past = []
    for n in range(40):
        X = [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(16)]
        products = tuple((rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(3))
        result = lane.step(X, X, products, 1 << 15, 1000, True)
        past.append(linear_terms(X, 5) + products)
        expected_re = 0
        expected_im = 0
        for t in range(6):
            for l in range(4):
                if n - 1 - l < 0:
                    continue
                now = past[n - l][t]
                before = past[n - 1 - l][t]
                expected_re += before[0] * now[0] + before[1] * now[1]
                expected_im += before[0] * now[1] - before[1] * now[0]
        worst = max(worst, abs(result["c"][0] - expected_re) + abs(result["c"][1] - expected_im))
    print(f"lag product c against direct x(n-1)^H x(n): worst difference {worst}")
    return worst == 0


def check_fft(rng):
    """Compare fft16 and ifft16 with a direct DFT in floating point."""
    worst = 0.0
    for _ in range(300):
        u = [(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(16)]
        for values, sign, function in ((u, -1, fft16), (u, 1, ifft16)):
            result = function(values)
            for q in range(16):
                ref = sum(complex(*values[j]) * complex(math.cos(2 * math.pi * q * j / 16),
                                                        sign * math.sin(2 * math.pi * q * j / 16))
                          for j in range(16)) / 16
                worst = max(worst, abs(complex(*result[q]) - ref))
    print(f"fft16 and ifft16 against a direct DFT: worst error {worst:.3f} LSB (limit 1.5)")
    return worst < 1.5


def check_recip(rng):
    """Compare the reciprocal with 1/v over small, random and power-of-two values."""
    values = list(range(1, 4097)) + [1 << e for e in range(34)] + [(1 << e) - 1 for e in range(2, 34)]
    values += [rng.randint(1, (1 << 34) - 1) for _ in range(20000)]
    worst = 0.0
    for v in values:
        mant, exponent = recip(v, 0, 0, 0)
        worst = max(worst, abs(mant * v / 2.0 ** (18 + exponent) - 1.0))
        step, exponent_r = recip(v - 1, 1, 1 << 16, 1)
        worst = max(worst, abs(step * v / 2.0 ** (17 + exponent_r) - 1.0) if v >= 2 else 0.0)
    print(f"recip against 1/v over {len(values)} values: worst relative error "
          f"{worst:.2e} = 2^{math.log2(worst):.2f} (limit 2^-15)")
    return worst < 2.0 ** -15


def configured_block(lanes, step, regularization, adapt=True):
    """Block with the scene prototype in all three filterbanks and the given lanes."""
    import scene
    taps = scene.prototype()
    block = Block(4)
    for n in range(64):
        for base in (TAPS_TX, TAPS_RX, TAPS_SYN):
            block.write(base + n, taps[n] & 0xFFFFFFFF)
    for index, (enable, k, pairs, shifts) in enumerate(lanes):
        block.write(LANE_BASE + 2 * index, lane_map_word(enable, k, pairs))
        block.write(LANE_BASE + 2 * index + 1, lane_shift_word(shifts))
    block.write(STEP, step)
    block.write(REGULARIZATION, regularization)
    block.write(CTRL, 2 if adapt else 0)
    return block


def check_pair(rng):
    """Compare the output of the filterbank pair with the input delayed by 127 samples."""
    import scene
    frames = 32
    signal = scene.multicarrier(rng, 16 * frames, range(16), 0.6, scene.dbfs(-15.0))
    samples = scene.to_samples(signal)
    block = configured_block([(False, 0, [(0, 0)] * 3, [0] * 3)] * 4, 0, 0)
    out = block.run(samples + samples, samples + samples)["out"]
    error = 0
    total = 0
    for index, value in enumerate(out):
        t = index + 15
        if t >= 16 * frames:
            reference = samples[(t - 127) % (16 * frames)]
            error += power(csub(value, reference))
            total += power(reference)
    snr = 10 * math.log10(total / max(error, 1))
    print(f"filterbank pair against the input delayed by 127 samples: {snr:.1f} dB (limit 30 dB)")
    return snr >= 30


def check_convergence(rng):
    """Run the uplink lanes at -12 and -30 dBFS and require 10 dB less residual in every lane."""
    import scene
    frames = 64
    window = frames // 4
    passed = True
    for seed, level in ((11, -12.0), (12, -30.0)):
        tx, rx = scene.leakage(seed, frames, level)
        shift = scene.product_shift(tx, scene.prototype())
        lanes = [(True, k, pairs, shifts) for k, pairs, shifts in scene.uplink_lanes(shift)]
        log = configured_block(lanes, 0x8000, 0x1000).run(tx, rx, record=True)["log"]
        figures = []
        for index, lane in enumerate(lanes):
            d = sum(power(entry["steps"][index]["d"]) for entry in log[-window:])
            e = sum(power(entry["steps"][index]["e"]) for entry in log[-window:])
            peak = max(max(abs(part) for term in entry["steps"][index]["b"][3:] for part in term)
                       for entry in log)
            reduction = 10 * math.log10(d / max(e, 1))
            figures.append(f"k {lane[1]} {reduction:.1f} dB (product peak {peak})")
            passed = passed and reduction >= 10 and peak >= 256
        print(f"residual reduction at {level:.0f} dBFS, shift {shift}, last {window} of {frames} frames: "
              + ", ".join(figures) + " (limits 10 dB, product peak 256)")
    return passed


def check_registers(rng):
    """Read the Q latch across coefficients, and STATUS and a lane word while running."""
    block = Block()
    for c in range(24):
        block.coefficients[1][c] = (rng.randrange(-2 ** 20, 2 ** 20), rng.randrange(-2 ** 20, 2 ** 20))
    block.write(LANE_BASE + 2, 0x123)
    failures = []
    block.read(COEF_BASE + 64 + 2 * 3)
    if block.read(COEF_BASE + 64 + 2 * 5 + 1) != block.coefficients[1][3][1] & 0xFFFFFFFF:
        failures.append("COEF_Q(1, 5) after COEF_I(1, 3) is not w_3 Q")
    if block.read(STATUS) != STATUS_IDLE | STATUS_INIT_DONE:
        failures.append("STATUS while idle")
    block.running = True
    if block.read(STATUS) != STATUS_RUNNING | STATUS_INIT_DONE:
        failures.append("STATUS while running")
    if block.read(LANE_BASE + 2) != 0x123:
        failures.append("LANE_MAP(1) read while running")
    block.write(LANE_BASE + 2, 0x456)
    if block.read(LANE_BASE + 2) != 0x123 or not block.read(STATUS) & STATUS_CFG_ERR:
        failures.append("LANE_MAP(1) write while running")
    print(f"register reads: {', '.join(failures) or 'as the register map gives'}")
    return not failures


def selftest():
    """Run every self-check and return the number of failures."""
    import random
    rng = random.Random(20240611)
    checks = [check_lag_product, check_fft, check_recip, check_pair, check_convergence, check_registers]
    failures = 0
    for check in checks:
        if not check(rng):
            print(f"FAIL {check.__name__}")
            failures += 1
    print(f"{len(checks) - failures} passed, {failures} failed")
    return failures


def main(argv):
    if "--selftest" in argv:
        return 1 if selftest() else 0
    print("usage: sicmodel.py --selftest")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
