import math
import random

import numpy as np

import sicmodel as sic

FULL_SCALE = 1 << 15
DOWNLINK = (4, 5, 11, 12)
UPLINK = (13, 14, 15, 0, 1, 2, 3)
CHANNEL = (0.4, 0.1 + 0.05j, -0.03j)
RECEIVE_LEVEL_DBFS = -12.0

# PROTOTYPE


def prototype():
    """Tap memory h(0) to h(63) of the 128-tap prototype, DC sum exactly 2^20."""
    n = np.arange(128) - 63.5
    h = np.sinc(n / 16) / 16 * np.kaiser(128, 6.0)
    h /= h.sum()
    half = [int(round(value)) for value in h[:64] * 2 ** 20]
    half[63] += ((1 << 20) - 2 * sum(half)) // 2
    return half


# SIGNALS


def multicarrier(rng, length, subbands, fill, rms):
    """Periodic multicarrier of QPSK tones in the central fill of each listed subband."""
    bins = length // 16
    half = int(fill * bins / 2)
    spectrum = np.zeros(length, complex)
    for q in subbands:
        for offset in range(-half, half + 1):
            phase = 2 * math.pi * (rng.randrange(4) + 0.5) / 4
            spectrum[(bins * q + offset) % length] = complex(math.cos(phase), math.sin(phase))
    signal = np.fft.ifft(spectrum)
    return signal * rms / math.sqrt(np.mean(np.abs(signal) ** 2))


def gaussian(rng, length, rms):
    """Complex white Gaussian noise of the given rms."""
    values = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) for _ in range(length)]
    return np.array(values) * rms / math.sqrt(2)


def to_samples(signal):
    """Round to integers and saturate to 16 bits."""
    return [(sic.sat(int(round(value.real)), 16), sic.sat(int(round(value.imag)), 16))
            for value in signal]


def as_complex(samples):
    """Integer (re, im) samples as a complex array."""
    return np.array([complex(re, im) for re, im in samples])


def dbfs(level):
    """Rms amplitude of a level in dBFS."""
    return FULL_SCALE * 10 ** (level / 20)


# LEAKAGE SCENE


def leakage(seed, frames, level_dbfs, fill=1 / 3, cubic=0.05, uplink_db=-65.0, noise_db=-75.0):
    """TX reference and receive stream of one scene as lists of 16-bit (I, Q) samples."""
    rng = random.Random(seed)
    length = 16 * frames
    rms = dbfs(level_dbfs)
    reference = as_complex(to_samples(multicarrier(rng, length, DOWNLINK, fill, rms)))
    driven = reference + cubic * reference * np.abs(reference) ** 2 / rms ** 2

    # The receive gain follows the reference level, so the leakage keeps one
    # level and only the TX terms and the product shifts change with it.
    gain = dbfs(RECEIVE_LEVEL_DBFS) / rms
    received = np.convolve(driven, CHANNEL)[:length] * gain
    received += multicarrier(rng, length, UPLINK, 0.8, dbfs(RECEIVE_LEVEL_DBFS + uplink_db))
    received += gaussian(rng, length, dbfs(RECEIVE_LEVEL_DBFS + noise_db))
    return to_samples(reference), to_samples(received)


def product_shift(tx_samples, taps, subbands=DOWNLINK, settle=8):
    """Shift 3L - 13 for the peaks 2^L of the listed TX subbands after the ring-in."""
    analysis = sic.AnalysisFilterbank(taps)
    peak = 1
    for m in range(len(tx_samples) // 16):
        X = analysis.push_frame(tx_samples[16 * m:16 * m + 16])
        if m >= settle:
            peak = max([peak] + [max(abs(X[q][0]), abs(X[q][1])) for q in subbands])
    return 3 * peak.bit_length() - 13


# LANE MAPPING


def uplink_lanes(shift):
    """Subband, pairs and shifts of the four uplink lanes, where the IM3 of the downlink lands."""
    return [
        (14, [(4, 5), (5, 5), (5, 4)], [shift, shift, shift + 1]),
        (15, [(5, 5), (5, 5), (5, 5)], [shift, shift + 1, shift + 2]),
        (1, [(11, 11), (11, 11), (11, 11)], [shift, shift + 1, shift + 2]),
        (2, [(11, 11), (11, 12), (12, 11)], [shift, shift, shift + 1]),
    ]
