"""Fit engine schedule"""
import numpy as np

from . import fit

# fixed waits of the engine's states, in sram_clk cycles
QUEUE_WAIT = 4
GRAB = 4
DRAIN = 12
FACTOR_WAIT = 7
FIN = 1
OUT = 1
OUT_DONE = 1
SKIP = 1

# The trial keys of one pass are decided in E_NEXT, E_DECIDE and E_ADVANCE,
# and a local maximum of the scan adds E_INSERT and E_PLACE.
DECIDE = 3
INSERT = 2
OVERSHOOT_BLOCK = 10
LOG_STEPS = 30
DIVIDE_STEPS = 112
KEY_DIVIDE_STEPS = 48
OPERAND_BITS = 100


def multiply(multiplier):
    """Issue and wait of a shift-and-add product, one clock a bit of the multiplier."""
    return int(multiplier).bit_length() + 4


def divide(steps=DIVIDE_STEPS):
    return steps + 4


def normalize(value):
    """Issue and wait of a normalization, a byte a clock while the top byte is zero."""
    value = int(value)
    if value == 0:
        shifts = 16
    else:
        zeros = OPERAND_BITS - value.bit_length()
        shifts = zeros // 8 + zeros % 8
    return shifts + 4


def logarithm(value):
    # a 32-bit mantissa keeps its top bit after every squaring
    return normalize(value) + 1 + LOG_STEPS * (multiply(1 << 31) + 1)


def pass_cycles(window):
    return 1 + FACTOR_WAIT + 2 * window + 1 + DRAIN


class Trials:
    """Sums and key of each trial factor, computed once."""

    def __init__(self, sums):
        self.sums = sums
        self.done = {}

    def __call__(self, u):
        if u not in self.done:
            key, s1, s2, y1 = fit.trial(self.sums, u)
            determinant = self.sums.s0 * s2 - s1 * s1
            numerator_a = self.sums.s0 * y1 - s1 * self.sums.y0
            self.done[u] = (key, s1, determinant, numerator_a)
        return self.done[u]


def key_cycles(trials, u):
    """E_DET1 to E_KEY for one trial factor."""
    key, s1, determinant, numerator_a = trials(u)
    s0 = trials.sums.s0
    cycles = multiply(s0) + multiply(s1)
    if determinant <= 0:
        return cycles + 1
    cycles += multiply(s0) + multiply(s1)
    if numerator_a == 0:
        return cycles + 1
    return cycles + normalize(abs(numerator_a)) + normalize(determinant) + multiply(1 << 23) + divide(KEY_DIVIDE_STEPS) + 1


def search_cycles(trials, window):
    """Scan and refinement passes, in the engine's order, and the factor they choose."""
    cycles = 0

    # scan, two factors a pass
    basins = []
    previous, previous_rising = None, False

    def insert(u, key):
        if not basins or fit.better(key, basins[0][1]):
            basins.insert(0, [u, key])
        elif len(basins) < 2 or fit.better(key, basins[1][1]):
            basins[1:] = [[u, key]]
        del basins[2:]

    for index, u in enumerate(fit.COARSE):
        if index % 2 == 0:
            cycles += pass_cycles(window)
        key = trials(u)[0]
        cycles += key_cycles(trials, u) + DECIDE
        if index and previous_rising and not fit.better(key, previous[1]):
            insert(*previous)
            cycles += INSERT
        previous_rising = index == 0 or not fit.better(previous[1], key)
        previous = (u, key)
    cycles += 1
    if previous_rising:
        insert(*previous)
        cycles += INSERT

    # halving steps around each basin, both factors in one pass
    for step in fit.REFINE_STEPS:
        for basin in basins:
            centre = basin[0]
            cycles += pass_cycles(window)
            for u in (centre - step, centre + step):
                if fit.U_MIN <= u <= fit.U_MAX:
                    key = trials(u)[0]
                    cycles += key_cycles(trials, u) + DECIDE
                    if fit.better(key, basin[1]):
                        basin[:] = [u, key]
                elif u < fit.U_MIN:
                    cycles += DECIDE
    best = basins[0]
    if len(basins) > 1 and fit.better(basins[1][1], best[1]):
        best = basins[1]
    return cycles + 1, best[0], best[1]


def engine_cycles(block_freq, block_gate, band, smooth_log2):
    """Return the sram_clk cycles from the first read of a window to the hand-over of its result.

    The count follows the states of the fit engine. Products take one clock a
    bit of the multiplier, divisions one a step and normalizations one a byte
    or bit of leading zeros, so the count depends on the data.
    """
    freq = np.asarray(block_freq, dtype=np.int64)[:fit.MAX_BLOCKS]
    gate = np.asarray(block_gate, dtype=bool)[:len(freq)]
    window = len(freq)
    band = int(band) & 0xFFFF
    smooth_log2 = int(smooth_log2) & 0xF

    # sums pass
    cycles = window + 1 + DRAIN + 1
    gated = np.flatnonzero(gate)
    if window == 0 or len(gated) == 0:
        return cycles + FIN + OUT
    sums = fit.Sums(freq - int(freq[gated[0]]), gate)
    y0 = abs(sums.y0)
    if sums.s0 < fit.MIN_BLOCKS:
        return cycles + divide() + 3 + OUT

    # search and the final pass
    trace = fit.FitTrace()
    result = fit.fit_edge(freq, gate, 0, band, smooth_log2, trace)
    trials = Trials(sums)
    searched, u, key = search_cycles(trials, window)
    if u != trace.best_u:
        raise AssertionError("engine schedule chose u %d, the fit %d" % (u, trace.best_u))
    s1 = trials(u)[1]
    cycles += searched + pass_cycles(window)

    # offset and amplitude, or the mean
    cycles += 2 * multiply(sums.s0) + 3 * multiply(s1) + multiply(y0)
    if trace.determinant > 0:
        cycles += 2 * divide() + 1
    else:
        cycles += 1 + divide() + 2
    cycles += 1 + multiply(sums.s0) + multiply(y0)

    # significance
    mean = divide() + 4 + OUT
    if u in (fit.U_MIN, fit.U_MAX):
        return cycles + 1 + FIN + OUT
    if key is None:
        return cycles + 1 + mean
    sxx = sums.s0 * sums.yy - sums.y0 * sums.y0
    offset_blocks = sums.s0 + fit.SIGNIFICANCE_OFFSET
    cycles += multiply(offset_blocks) + normalize(key[1] * offset_blocks) + normalize(sxx) + 3
    if not trace.significant:
        return cycles + mean

    # settling time from three logarithms
    amplitude = abs(trace.amplitude)
    cycles += 1
    if amplitude > band << fit.AMPLITUDE_FRAC:
        if band == 0:
            return cycles + 2 + FIN + OUT
        cycles += logarithm(amplitude) + 1 + logarithm(band << fit.AMPLITUDE_FRAC) + 1
        cycles += logarithm(fit.trial_factor(u)) + 1 + divide() + 3
        if result.status & (1 << fit.FIT_NO_SETTLING):
            return cycles + FIN + OUT

    # overshoot scan
    cycles += 1
    if amplitude == 0 or (1 << smooth_log2) > window:
        return cycles + FIN + OUT
    cycles += OVERSHOOT_BLOCK * window + 1
    if fit.worst_excursion(sums.b, gate, trace.offset, trace.amplitude, smooth_log2) <= 0:
        return cycles + 1 + FIN + OUT
    return cycles + divide() + 1 + FIN + OUT
