# ============================================================================
# calibration.py  Calibration iteration and converter stimulus
# ============================================================================

import math

from . import evaluator
from . import goertzel
from . import normal_eq
from . import solver

LANES = 8
SAMPLES = 512
TONE_BIN = 37
AMPLITUDE = 0.9

# Converter distortion a_k of x + sum a_k x^k, k = 2..6, one row per lane
DISTORTION = [
    [0.0120, 0.0060, -0.0030, 0.0020, -0.0010],
    [-0.0100, 0.0080, 0.0025, -0.0030, 0.0012],
    [0.0080, -0.0050, 0.0040, 0.0015, -0.0008],
    [-0.0060, 0.0100, -0.0020, -0.0025, 0.0015],
    [0.0150, 0.0040, 0.0010, 0.0030, -0.0012],
    [-0.0130, -0.0070, -0.0035, 0.0010, 0.0010],
    [0.0050, 0.0030, 0.0050, -0.0020, -0.0015],
    [-0.0090, -0.0040, -0.0015, 0.0025, 0.0008],
]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def converter_sample(index, lane, order, phase=0.3):
    """12-bit converter output for stream sample index (lane's distortion)."""
    x = AMPLITUDE * math.cos(2 * math.pi * TONE_BIN * index / (LANES * SAMPLES) + phase)
    distorted = x
    for k in range(2, order + 1):
        distorted += DISTORTION[lane][k - 2] * x ** k
    code = int(math.floor(distorted * 2048 + 0.5))
    return max(-2048, min(2047, code))


def tone_words(order):
    """One period of the stimulus: 512 words, lane l of cycle n = sample 8n + l."""
    words = []
    for n in range(SAMPLES):
        word = 0
        for lane in range(LANES):
            code = converter_sample(LANES * n + lane, lane, order)
            word |= (code & 0xFFF) << (12 * lane)
        words.append(word)
    return words


def rotate(words, offset):
    """Capture of the periodic stimulus starting at cycle offset."""
    return [words[(n + offset) % len(words)] for n in range(len(words))]


def identity(order):
    return [[0] * (order - 1) for _ in range(LANES)]


# ----------------------------------------------------------------------------
# Iteration
# ----------------------------------------------------------------------------

def capture(words, coefs_all, order):
    """Raw and corrected lanes of a capture, signed, [cycle][lane]."""
    raw = []
    cor = []
    for word in words:
        out = evaluator.word(word, coefs_all, order)
        raw.append([signed(word >> (12 * lane), 12) for lane in range(LANES)])
        cor.append([signed(out >> (16 * lane), 16) for lane in range(LANES)])
    return raw, cor


def phase_terms(words, coefs_all, tone_bin, order):
    """Normal-equation terms of every phase for one capture."""
    raw, cor = capture(words, coefs_all, order)
    bins = goertzel.bins(raw, cor, tone_bin, order)
    return [normal_eq.terms(bins, lane, order) for lane in range(LANES)]


def iterate(words, coefs_all, tone_bin, mu_shift, order):
    """New coefficient set after one calibration iteration."""
    result = []
    for lane, terms in enumerate(phase_terms(words, coefs_all, tone_bin, order)):
        dc = solver.solve(terms, order)
        result.append(solver.update(coefs_all[lane], dc, mu_shift))
    return result


def harmonic_level(words, coefs_all, order):
    """Largest harmonic bin of the corrected lanes, in dB below the tone."""
    _, cor = capture(words, coefs_all, order)
    worst = -300.0
    for lane in range(LANES):
        series = [cor[n][lane] for n in range(SAMPLES)]
        tone = abs(_bin(series, TONE_BIN))
        for h in range(2, order + 1):
            level = abs(_bin(series, (h * TONE_BIN) % SAMPLES))
            worst = max(worst, 20 * math.log10(max(level, 1e-12) / tone))
    return worst


def _bin(series, index):
    total = 0j
    for n, value in enumerate(series):
        angle = -2 * math.pi * index * n / len(series)
        total += value * complex(math.cos(angle), math.sin(angle))
    return total
