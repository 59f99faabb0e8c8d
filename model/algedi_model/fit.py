"""Settling fit, bit-exact"""
from dataclasses import dataclass, field, replace

import numpy as np

FIT_OK = 0
FIT_NOT_FITTED = 1
FIT_SHORT_WINDOW = 2
FIT_NO_SETTLING = 3
FIT_CLOCK_LOSS = 4
FIT_SEARCH_EDGE = 5
FIT_UNCORRECTABLE = 6

MAX_BLOCKS = 1024
MIN_BLOCKS = 8
SAMPLES_PER_BLOCK = 32

# basis q^n in Q0.24, started just below one
BASIS_BITS = 24
BASIS_START = (1 << BASIS_BITS) - 1

# trial factors q = 1 - 2^-u with u in Q4.11
U_FRAC = 11
U_ONE = 1 << U_FRAC
U_MIN = U_ONE // 2
U_MAX = 25 * U_ONE // 2
COARSE = tuple(U_MIN + U_ONE * k for k in range(13))
REFINE_STEPS = tuple((U_ONE // 2) >> k for k in range(9))

# 2^(17 - j/32), interpolated in 64 steps
EXP_TABLE = tuple(int(round(2.0 ** (17.0 - j / 32.0))) for j in range(33))

# key mantissa and significance threshold
KEY_BITS = 24
QUOTIENT_BITS = 25
SIGNIFICANCE_LOG2 = 4
SIGNIFICANCE = 1 << SIGNIFICANCE_LOG2
SIGNIFICANCE_OFFSET = SIGNIFICANCE - 3

# fixed-point logarithm
LOG_MANTISSA = 32
LOG_FRAC = 30

# result fractions and limits
FREQ_FRAC = 11
AMPLITUDE_FRAC = 11
QUOTIENT_LIMIT = (1 << 40) - 1
FREQ_LIMIT = (1 << 31) - 1
SETTLING_MAX = (1 << 24) - 1
OVERSHOOT_MAX = 0xFFFF


@dataclass(frozen=True)
class FitResult:
    final_freq: int = 0
    settling: int = 0
    overshoot: int = 0
    status: int = 1 << FIT_NOT_FITTED
    blocks: int = 0


@dataclass
class FitTrace:
    """Intermediate values, for debugging the RTL against the model."""
    reference: int = 0
    sums: tuple = ()
    trials: list = field(default_factory=list)
    best_u: int = 0
    numerator_c: int = 0
    numerator_a: int = 0
    determinant: int = 0
    offset: int = 0
    amplitude: int = 0
    significant: bool = False


def decay_step(u):
    """Return d = 2^-u in Q0.24 for u in Q4.11."""
    exponent = u >> U_FRAC
    fraction = u & (U_ONE - 1)
    index = fraction >> 6
    within = fraction & 63
    high = EXP_TABLE[index]
    low = EXP_TABLE[index + 1]
    mantissa = high - (((high - low) * within) >> 6)
    return (mantissa << 7) >> exponent


def trial_factor(u):
    return (1 << BASIS_BITS) - decay_step(u)


def basis(q, count):
    p = np.empty(count, dtype=np.int64)
    value = BASIS_START
    for n in range(count):
        p[n] = value
        value = (value * q) >> BASIS_BITS
    return p


def normalize(value, bits):
    """Return (bit length, top bits of value as a bits-wide mantissa), truncating."""
    length = value.bit_length()
    if length >= bits:
        return length, value >> (length - bits)
    return length, value << (bits - length)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def saturate(value, limit):
    return max(-limit, min(limit, value))


def log2_fixed(value):
    """Return log2(value) in Q.30 for an integer value > 0, by repeated squaring."""
    length = value.bit_length()
    top = LOG_MANTISSA - 1
    mantissa = value << (top - length + 1) if length <= LOG_MANTISSA else value >> (length - LOG_MANTISSA)
    fraction = 0
    for _ in range(LOG_FRAC):
        mantissa = (mantissa * mantissa) >> top
        fraction <<= 1
        if mantissa >> LOG_MANTISSA:
            fraction |= 1
            mantissa >>= 1
    return ((length - 1) << LOG_FRAC) | fraction


class Sums:
    """Sums over the gated blocks that do not depend on the trial factor."""

    def __init__(self, b, w):
        self.b = b
        self.w = w
        self.s0 = int(w.sum())
        self.y0 = int(b[w].sum())
        self.yy = int((b[w] * b[w]).sum())


def trial(sums, u):
    """Return (key, s1, s2, y1) of one trial factor; key None when the fit is degenerate."""
    p = basis(trial_factor(u), len(sums.b))
    pw = p[sums.w]
    s1 = int(pw.sum())
    s2 = sum(int(v) * int(v) for v in pw)
    y1 = int((sums.b[sums.w] * pw).sum())
    numerator_a = sums.s0 * y1 - s1 * sums.y0
    determinant = sums.s0 * s2 - s1 * s1
    if numerator_a == 0 or determinant <= 0:
        return None, s1, s2, y1
    length_a, mantissa_a = normalize(abs(numerator_a), KEY_BITS)
    length_d, mantissa_d = normalize(determinant, KEY_BITS)
    quotient = (mantissa_a * mantissa_a) // mantissa_d
    length_q = quotient.bit_length()
    key = (2 * length_a - length_d + length_q, quotient << (QUOTIENT_BITS - length_q))
    return key, s1, s2, y1


def better(key, best):
    """Return whether key beats best; None is below every key."""
    if key is None:
        return False
    return best is None or key > best


def at_least(key, other):
    return not better(other, key)


def search(sums, trace=None):
    """Scan u in octaves, refine the two best local maxima by halving steps, return (u, key)."""
    keys = []
    for u in COARSE:
        keys.append(trial(sums, u)[0])
        if trace is not None:
            trace.trials.append((u, keys[-1]))

    # the two highest local maxima of the scan, lower u first on a tie
    basins = []
    for index, key in enumerate(keys):
        rising = index == 0 or at_least(key, keys[index - 1])
        falling = index == len(keys) - 1 or at_least(key, keys[index + 1])
        if rising and falling:
            if not basins or better(key, basins[0][1]):
                basins.insert(0, [COARSE[index], key])
            elif len(basins) < 2 or better(key, basins[1][1]):
                basins[1:] = [[COARSE[index], key]]
    basins = basins[:2]

    # halving steps around each basin
    for step in REFINE_STEPS:
        for basin in basins:
            centre = basin[0]
            for u in (centre - step, centre + step):
                if U_MIN <= u <= U_MAX:
                    key = trial(sums, u)[0]
                    if trace is not None:
                        trace.trials.append((u, key))
                    if better(key, basin[1]):
                        basin[:] = [u, key]
    best = basins[0]
    if len(basins) > 1 and better(basins[1][1], best[1]):
        best = basins[1]
    return best[0], best[1]


def significant(key, s0, sxx):
    """Return whether the exponential explains the trace beyond the noise."""
    if key is None:
        return False
    exponent, mantissa = key
    lhs = mantissa * (s0 + SIGNIFICANCE_OFFSET)
    shift = exponent - (QUOTIENT_BITS + KEY_BITS + SIGNIFICANCE_LOG2)
    if shift >= 0:
        return (lhs << shift) >= sxx
    return lhs >= (sxx << -shift)


def overshoot(b, w, offset, amplitude, smooth_log2):
    """Return the largest excursion of the smoothed trace beyond the final value, opposite to A, in Q1.15 of |A|."""
    if amplitude == 0 or (1 << smooth_log2) > len(b):
        return 0
    worst = worst_excursion(b, w, offset, amplitude, smooth_log2)
    if worst <= 0:
        return 0
    return min(OVERSHOOT_MAX, (worst << 15) // (abs(amplitude) << smooth_log2))


def worst_excursion(b, w, offset, amplitude, smooth_log2):
    """Return the largest excursion of the moving sum opposite to A, scaled by 2^11, or 0."""
    length = 1 << smooth_log2
    count = len(b)
    worst = 0
    total = 0
    gated = 0
    for n in range(count):
        total += int(b[n])
        gated += int(w[n])
        if n >= length:
            total -= int(b[n - length])
            gated -= int(w[n - length])
        if n >= length - 1 and gated == length:
            excursion = (total << FREQ_FRAC) - length * offset
            if amplitude > 0:
                excursion = -excursion
            worst = max(worst, excursion)
    return worst


def settling_samples(amplitude, band, q):
    """Return 32 tau ln(|A| / band) in samples, from base-2 logarithms."""
    magnitude = abs(amplitude)
    band_scaled = band << AMPLITUDE_FRAC
    if magnitude <= band_scaled:
        return 0
    if band == 0:
        return SETTLING_MAX
    ratio = log2_fixed(magnitude) - log2_fixed(band_scaled)
    decay = (BASIS_BITS << LOG_FRAC) - log2_fixed(q)
    return min(SETTLING_MAX, (ratio << 5) // decay)


def fit_edge(block_freq, block_gate, edge, band, smooth_log2, trace=None):
    """Fit f(n) = f_final + A q^n to the gated blocks of one window and return its FitResult."""
    freq = np.asarray(block_freq, dtype=np.int64)[:MAX_BLOCKS]
    gate = np.asarray(block_gate, dtype=bool)[:len(freq)]
    band = int(band) & 0xFFFF
    smooth_log2 = int(smooth_log2) & 0xF

    # reference level from the first gated block
    gated = np.flatnonzero(gate)
    if len(gated) == 0:
        return FitResult(0, 0, 0, 1 << FIT_SHORT_WINDOW, 0)
    reference = int(freq[gated[0]])
    b = freq - reference
    sums = Sums(b, gate)
    if trace is not None:
        trace.reference = reference
        trace.sums = (sums.s0, sums.y0, sums.yy)
    if sums.s0 < MIN_BLOCKS:
        mean = divide_toward_zero(sums.y0 << FREQ_FRAC, sums.s0)
        return FitResult(saturate((reference << FREQ_FRAC) + mean, FREQ_LIMIT), 0, 0, 1 << FIT_SHORT_WINDOW, sums.s0)

    # search over the trial factor
    u, key = search(sums, trace)
    _, s1, s2, y1 = trial(sums, u)
    determinant = sums.s0 * s2 - s1 * s1
    numerator_a = sums.s0 * y1 - s1 * sums.y0
    numerator_c = s2 * sums.y0 - s1 * y1
    if determinant > 0:
        offset = saturate(divide_toward_zero(numerator_c << FREQ_FRAC, determinant), QUOTIENT_LIMIT)
        amplitude = saturate(divide_toward_zero(numerator_a << (BASIS_BITS + AMPLITUDE_FRAC), determinant), QUOTIENT_LIMIT)
    else:
        offset = divide_toward_zero(sums.y0 << FREQ_FRAC, sums.s0)
        amplitude = 0
    final_freq = saturate((reference << FREQ_FRAC) + offset, FREQ_LIMIT)
    sxx = sums.s0 * sums.yy - sums.y0 * sums.y0
    real = significant(key, sums.s0, sxx)
    if trace is not None:
        trace.best_u = u
        trace.numerator_c = numerator_c
        trace.numerator_a = numerator_a
        trace.determinant = determinant
        trace.offset = offset
        trace.amplitude = amplitude
        trace.significant = real

    # no settling at a search edge, for a flat trace, or beyond the window
    if u in (U_MIN, U_MAX):
        status = (1 << FIT_SEARCH_EDGE) | (1 << FIT_NO_SETTLING)
        return FitResult(final_freq, SETTLING_MAX, 0, status, sums.s0)
    if not real:
        mean = divide_toward_zero(sums.y0 << FREQ_FRAC, sums.s0)
        return FitResult(saturate((reference << FREQ_FRAC) + mean, FREQ_LIMIT), 0, 0, 1 << FIT_NO_SETTLING, sums.s0)
    settling = settling_samples(amplitude, band, trial_factor(u))
    if settling > SAMPLES_PER_BLOCK * len(freq):
        return FitResult(final_freq, settling, 0, 1 << FIT_NO_SETTLING, sums.s0)
    peak = overshoot(b, gate, offset, amplitude, smooth_log2)
    return FitResult(final_freq, settling, peak, 1 << FIT_OK, sums.s0)


def not_fitted():
    return FitResult(0, 0, 0, 1 << FIT_NOT_FITTED, 0)


def marked_uncorrectable(result):
    """Return the result with the status bit of an uncorrectable word added."""
    return replace(result, status=result.status | (1 << FIT_UNCORRECTABLE))
