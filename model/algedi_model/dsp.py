"""Datapath arithmetic, bit-exact"""
import math
from dataclasses import dataclass

import numpy as np

from .hilbert_design import COEFFS

LANES = 8
BLOCK_CLOCKS = 4
HILBERT_REACH = 2 * len(COEFFS) - 1
DROPPED_REACH = -(-HILBERT_REACH // LANES)
CORDIC_STAGES = 16
CORDIC_WIDTH = 22
PHASE_TURN = 1 << 16
Z_TURN = 1 << 20
CORDIC_ANGLES = [int(round(math.atan(2.0 ** -i) / (2.0 * math.pi) * Z_TURN)) for i in range(CORDIC_STAGES)]

# Zero words modelled ahead of the stream. The filter reaches three words
# back from word 0, so every earlier clock has F = 0.
LEAD_WORDS = 8


def wrap(value, bits):
    """Return value reduced to a two's complement number of the given width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def hilbert(samples):
    """Return (I, Q) as int64 arrays for 12-bit samples; samples outside the array are zero."""
    x = np.asarray(samples, dtype=np.int64)
    count = len(x)
    padded = np.concatenate([np.zeros(HILBERT_REACH, np.int64), x, np.zeros(HILBERT_REACH, np.int64)])
    acc = np.zeros(count, dtype=np.int64)
    for j, coeff in enumerate(COEFFS):
        offset = 2 * j + 1
        early = padded[HILBERT_REACH - offset:HILBERT_REACH - offset + count]
        late = padded[HILBERT_REACH + offset:HILBERT_REACH + offset + count]
        acc += coeff * (early - late)
    quadrature = np.clip((acc + 4096) >> 13, -32768, 32767)
    return x * 16, quadrature


def cordic(in_phase, quadrature):
    """Return (phase, mag) as int64 arrays: 16-bit phase (one turn 2^16) and 16-bit magnitude."""
    i_part = np.asarray(in_phase, dtype=np.int64)
    q_part = np.asarray(quadrature, dtype=np.int64)

    # fold into the right half plane
    negative = i_part < 0
    x = wrap(np.where(negative, -i_part, i_part) * 4, CORDIC_WIDTH)
    y = wrap(np.where(negative, -q_part, q_part) * 4, CORDIC_WIDTH)
    z = np.where(negative, Z_TURN // 2, 0).astype(np.int64)

    # rotate towards the x axis
    for stage, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x_shift = x >> stage
        y_shift = y >> stage
        x = wrap(np.where(up, x + y_shift, x - y_shift), CORDIC_WIDTH)
        y = wrap(np.where(up, y - x_shift, y + x_shift), CORDIC_WIDTH)
        z = np.where(up, z + angle, z - angle)

    phase = (((z & (Z_TURN - 1)) + 8) >> 4) & (PHASE_TURN - 1)
    return phase, x >> 3


def phase_steps(phase, previous):
    """Return the signed 16-bit phase steps s[n] given the phase before the first sample."""
    phase = np.asarray(phase, dtype=np.int64)
    before = np.concatenate([[previous], phase[:-1]])
    return ((phase - before + PHASE_TURN // 2) & (PHASE_TURN - 1)) - PHASE_TURN // 2


def unwrap(steps, start=0):
    """Return the 32-bit modular unwrapped phase U[n] = U[n-1] + s[n]."""
    return (start + np.cumsum(np.asarray(steps, dtype=np.int64))) & 0xFFFFFFFF


def clock_values(steps, mag, mag_gate):
    """Return per-clock (F, M, G) for whole words of steps and magnitudes."""
    words = len(steps) // LANES
    step_words = np.asarray(steps, dtype=np.int64)[:words * LANES].reshape(words, LANES)
    mag_words = np.asarray(mag, dtype=np.int64)[:words * LANES].reshape(words, LANES)
    freq = step_words.sum(axis=1)
    magnitude = mag_words.sum(axis=1) >> 3
    gate = (mag_words >= mag_gate).all(axis=1)
    return freq, magnitude, gate


def dropped_reach(dropped):
    """Return the clocks whose values a dropped capture word changes, DROPPED_REACH words either side."""
    dropped = np.asarray(dropped, dtype=bool)
    reached = dropped.copy()
    for shift in range(1, DROPPED_REACH + 1):
        reached[shift:] |= dropped[:-shift]
        reached[:-shift] |= dropped[shift:]
    return reached


def blocks(freq, gate, start, count):
    """Return block frequency and gate of count blocks of 4 clocks from word start."""
    stop = start + BLOCK_CLOCKS * count
    if start < 0 or stop > len(freq):
        raise ValueError(f"blocks {start}..{stop} fall outside the {len(freq)} clocks modelled")
    block_freq = np.asarray(freq[start:stop], dtype=np.int64).reshape(count, BLOCK_CLOCKS).sum(axis=1)
    block_gate = np.asarray(gate[start:stop], dtype=bool).reshape(count, BLOCK_CLOCKS).all(axis=1)
    return block_freq, block_gate


def edge_flags(mag, mag_on, mag_off):
    """Return per clock: any lane at or above mag_on and the first such lane, likewise below mag_off."""
    words = len(mag) // LANES
    mag_words = np.asarray(mag, dtype=np.int64)[:words * LANES].reshape(words, LANES)
    above = mag_words >= mag_on
    below = mag_words < mag_off
    return above.any(axis=1), above.argmax(axis=1), below.any(axis=1), below.argmax(axis=1)


def detect_flags(above_any, above_lane, below_any, below_lane):
    """Return per-clock (lead, trail, lane) of the two-state edge detector, starting in OFF."""
    words = len(above_any)
    above_clocks = np.flatnonzero(above_any)
    below_clocks = np.flatnonzero(below_any)
    lead = np.zeros(words, dtype=bool)
    trail = np.zeros(words, dtype=bool)
    lane = np.zeros(words, dtype=np.int64)

    # jump from edge to edge; one edge per clock, the rest of its word is ignored
    clock = 0
    on = False
    while True:
        candidates = below_clocks if on else above_clocks
        index = np.searchsorted(candidates, clock)
        if index >= len(candidates):
            break
        clock = int(candidates[index])
        (trail if on else lead)[clock] = True
        lane[clock] = int(below_lane[clock] if on else above_lane[clock])
        on = not on
        clock += 1
    return lead, trail, lane


def detect(mag, mag_on, mag_off):
    """Return per-clock (lead, trail, lane) of the edge detector for per-sample magnitudes."""
    return detect_flags(*edge_flags(mag, mag_on, mag_off))


@dataclass
class Stream:
    """Per-clock datapath results for words 0 .. words-1 of a sample stream."""
    freq: np.ndarray
    mag: np.ndarray
    gate: np.ndarray
    lead: np.ndarray
    trail: np.ndarray
    lane: np.ndarray
    freq_before: np.ndarray
    sample_phase: np.ndarray = None
    sample_mag: np.ndarray = None
    steps: np.ndarray = None

    @property
    def words(self):
        return len(self.freq)


def process(samples, mag_on, mag_off, mag_gate, tail_words=8, keep_samples=True, chunk_words=1 << 16):
    """Run the datapath on a stream that has zeros before it and zeros after it.

    The stream is padded with LEAD_WORDS zero words ahead, so that the phase
    before the first word and the clock frequencies just before it match a
    datapath that has seen zeros, and with tail_words zero words behind it.
    The results cover the stream's own words plus tail_words. The work is
    done in chunks of words, each with the filter reach around it.
    """
    x = np.asarray(samples, dtype=np.int16)
    if len(x) % LANES:
        raise ValueError("the stream must hold whole 8-sample words")
    words = LEAD_WORDS + len(x) // LANES + tail_words
    reach = HILBERT_REACH + 1
    padded = np.concatenate([np.zeros(reach + LEAD_WORDS * LANES, np.int16), x,
                             np.zeros(tail_words * LANES + reach, np.int16)])

    parts = {name: [] for name in ("freq", "mag", "gate", "above_any", "above_lane", "below_any",
                                   "below_lane", "phase", "sample_mag", "steps")}
    for first in range(0, words, chunk_words):
        last = min(words, first + chunk_words)

        # phases of samples 8 * first - 1 .. 8 * last - 1
        window = padded[LANES * first:LANES * last + 2 * HILBERT_REACH + 1]
        in_phase, quadrature = hilbert(window)
        inner = slice(HILBERT_REACH, len(window) - HILBERT_REACH)
        phase, mag = cordic(in_phase[inner], quadrature[inner])
        steps = phase_steps(phase[1:], int(phase[0]))
        mag = mag[1:]

        # per-clock values and edge flags
        freq, magnitude, gate = clock_values(steps, mag, mag_gate)
        flags = edge_flags(mag, mag_on, mag_off)
        for name, value in zip(("freq", "mag", "gate", "above_any", "above_lane", "below_any", "below_lane"),
                               (freq, magnitude, gate) + flags):
            parts[name].append(value)
        if keep_samples:
            parts["phase"].append(phase[1:])
            parts["sample_mag"].append(mag)
            parts["steps"].append(steps)
    joined = {name: np.concatenate(value) if value else None for name, value in parts.items()}

    # the detector starts in OFF at word 0
    tail = slice(LEAD_WORDS, None)
    lead, trail, lane = detect_flags(*(joined[name][tail] for name in ("above_any", "above_lane", "below_any", "below_lane")))
    first_sample = LEAD_WORDS * LANES
    stream = Stream(freq=joined["freq"][tail], mag=joined["mag"][tail], gate=joined["gate"][tail],
                    lead=lead, trail=trail, lane=lane, freq_before=joined["freq"][:LEAD_WORDS])
    if keep_samples:
        stream.sample_phase = joined["phase"][first_sample:]
        stream.sample_mag = joined["sample_mag"][first_sample:]
        stream.steps = joined["steps"][first_sample:]
    return stream
