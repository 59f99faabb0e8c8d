"""Synthetic RF pulses"""
import math
from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 640e6
SAMPLE_NS = 1e9 / SAMPLE_RATE
ADC_MIN = -2048
ADC_MAX = 2047
KINDS = ("step", "ringing", "chirp", "noise")

# decimation of the wander process, in samples
WANDER_GRID = 64


@dataclass(frozen=True)
class PulseSpec:
    kind: str = "step"
    length_ns: float = 10_000.0
    amplitude: float = 1800.0
    rise_ns: float = 400.0
    fall_ns: float = 400.0
    if_hz: float = 160e6
    step_hz: float = 300e3
    tau_ns: float = 1_000.0
    ring_hz: float = 100e3
    ring_freq_hz: float = 2e6
    ring_tau_ns: float = 1_500.0
    chirp_hz: float = 1e6
    wander_hz: float = 20e3
    wander_ns: float = 2_000.0
    cavity_hz: float = -200e3
    cavity_tau_ns: float = 300.0
    jumps: tuple = ()
    dropouts: tuple = ()
    dips: tuple = ()
    tail_ns: float = None
    snr_db: float = 40.0
    phase: float = 0.0

    def __post_init__(self):
        if self.kind not in KINDS:
            raise ValueError(f"unknown pulse kind {self.kind!r}, expected one of {KINDS}")
        if self.length_ns <= 0 or self.rise_ns <= 0 or self.fall_ns <= 0:
            raise ValueError("length_ns, rise_ns and fall_ns must be positive")


def noise_sigma(spec):
    if spec.snr_db is None or math.isinf(spec.snr_db):
        return 0.0
    return math.sqrt(spec.amplitude ** 2 / 2.0 / 10.0 ** (spec.snr_db / 10.0))


def drive_events(spec):
    """Return the drive switching times in ns as a list of (time, on)."""
    events = [(0.0, True), (float(spec.length_ns), False)]
    for start, duration in spec.dropouts:
        stop = start + duration
        if not 0.0 < start < spec.length_ns:
            raise ValueError(f"dropout at {start} ns lies outside the pulse")
        events.append((float(start), False))
        if stop < spec.length_ns:
            events.append((float(stop), True))
    events.sort()

    # drop redundant switches so that on and off alternate
    merged = []
    for time, on in events:
        if time > spec.length_ns:
            continue
        if merged and merged[-1][1] == on:
            continue
        merged.append((time, on))
    return merged


def pulse_samples(spec):
    """Return the sample count of one pulse, from its drive start to the end of its tail."""
    tail = spec.tail_ns if spec.tail_ns is not None else 10.0 * spec.fall_ns
    last_off = drive_events(spec)[-1][0]
    return int(math.ceil((last_off + tail) / SAMPLE_NS / 8.0)) * 8


def _wander(spec, count, rng):
    # first-order Gauss-Markov process on a coarse grid, interpolated
    points = count // WANDER_GRID + 2
    alpha = math.exp(-WANDER_GRID * SAMPLE_NS / spec.wander_ns)
    drive = rng.standard_normal(points) * spec.wander_hz * math.sqrt(1.0 - alpha * alpha)
    value = rng.standard_normal() * spec.wander_hz
    grid = np.empty(points)
    for index in range(points):
        grid[index] = value
        value = alpha * value + drive[index]
    return np.interp(np.arange(count) / WANDER_GRID, np.arange(points), grid)


def make_pulse(spec, seed):
    """Return one pulse as 12-bit ADC samples (int16) at 640 MS/s.

    Time t runs from the start of the drive. The drive switches on at t = 0,
    off at length_ns, and off and on again for each (start_ns, duration_ns) in
    dropouts. Within each on interval starting at t_on, with u = t - t_on:

        a(u) = a0 + (1 - a0) * (1 - cos(pi * min(u / rise_ns, 1))) / 2
        f(u) = if_hz + J(t) + K(t) + R(u)
               + step_hz * exp(-u / tau_ns)              (kinds step, ringing, noise)

    where a0 is the amplitude at t_on, J(t) the sum of the frequency jumps
    (time_ns, delta_hz) reached by t, R(u) = ring_hz * exp(-u / ring_tau_ns)
    * cos(2 pi ring_freq_hz u) for kind ringing and 0 otherwise, and K(t)
    the kind's own term:

        step     K = 0
        ringing  K = 0
        chirp    K = chirp_hz * (clip((t - rise_ns) / (length_ns - rise_ns), 0, 1) - 1/2)
        noise    K = w(t), a first-order Gauss-Markov wander of rms wander_hz
                 and correlation time wander_ns

    Within each off interval starting at t_off, with u = t - t_off, the
    amplitude decays and the frequency settles towards the cavity:

        a(u) = a1 * exp(-u / fall_ns)
        f(u) = f_cav + (f1 - f_cav) * exp(-u / cavity_tau_ns) + R(u)
        f_cav = if_hz + cavity_hz + J(t) + K(t)

    where a1 and f1 are the amplitude and frequency just before t_off. Each
    (start_ns, duration_ns, factor) in dips then scales a(t) by factor from
    start_ns for duration_ns, a sudden drop of the drive level that leaves
    the frequency alone. The sample is

        x[n] = round(amplitude * a(t) * cos(phase + 2 pi sum_{m<=n} f[m] / 640e6) + e[n])

    clipped to 12 bits, with e white Gaussian noise of variance
    amplitude^2 / 2 / 10^(snr_db / 10) (none if snr_db is None). The pulse
    ends tail_ns (default ten fall_ns) after the last switch-off, rounded up
    to whole 8-sample words. The same spec and seed give the same samples.
    """
    rng = np.random.default_rng(seed)
    count = pulse_samples(spec)
    time = np.arange(count) * SAMPLE_NS

    # kind term and jumps
    base = np.full(count, spec.if_hz)
    for jump_ns, delta_hz in spec.jumps:
        base[time >= jump_ns] += delta_hz
    if spec.kind == "chirp":
        span = max(spec.length_ns - spec.rise_ns, SAMPLE_NS)
        base += spec.chirp_hz * (np.clip((time - spec.rise_ns) / span, 0.0, 1.0) - 0.5)
    elif spec.kind == "noise":
        base += _wander(spec, count, rng)
    settles = spec.kind != "chirp"

    # piecewise envelope and frequency
    envelope = np.zeros(count)
    freq = np.array(base)
    events = drive_events(spec)
    amplitude_now = 0.0
    freq_now = spec.if_hz
    for index, (start_ns, on) in enumerate(events):
        stop_ns = events[index + 1][0] if index + 1 < len(events) else math.inf
        span = (time >= start_ns) & (time < stop_ns)
        if not span.any():
            continue
        since = time[span] - start_ns
        ring = np.zeros_like(since)
        if spec.kind == "ringing":
            ring = spec.ring_hz * np.exp(-since / spec.ring_tau_ns) * np.cos(2.0 * np.pi * spec.ring_freq_hz * since * 1e-9)
        if on:
            shape = (1.0 - np.cos(np.pi * np.minimum(since / spec.rise_ns, 1.0))) / 2.0
            envelope[span] = amplitude_now + (1.0 - amplitude_now) * shape
            settling = spec.step_hz * np.exp(-since / spec.tau_ns) if settles else 0.0
            freq[span] = base[span] + settling + ring
        else:
            envelope[span] = amplitude_now * np.exp(-since / spec.fall_ns)
            cavity = base[span] + spec.cavity_hz
            freq[span] = cavity + (freq_now - cavity[0]) * np.exp(-since / spec.cavity_tau_ns) + ring

        # carry the state into the next interval
        end_ns = min(stop_ns, time[-1] + SAMPLE_NS)
        last = end_ns - start_ns
        if on:
            amplitude_now = amplitude_now + (1.0 - amplitude_now) * (1.0 - math.cos(math.pi * min(last / spec.rise_ns, 1.0))) / 2.0
        else:
            amplitude_now = amplitude_now * math.exp(-last / spec.fall_ns)
        freq_now = float(freq[span][-1])

    # amplitude dips
    for start_ns, duration_ns, factor in spec.dips:
        envelope[(time >= start_ns) & (time < start_ns + duration_ns)] *= factor

    # carrier, noise and quantization
    phase = spec.phase + 2.0 * np.pi * np.cumsum(freq / SAMPLE_RATE)
    signal = spec.amplitude * envelope * np.cos(phase)
    sigma = noise_sigma(spec)
    if sigma > 0.0:
        signal = signal + rng.standard_normal(count) * sigma
    return np.clip(np.round(signal), ADC_MIN, ADC_MAX).astype(np.int16)


def _gaps(specs, gap_samples):
    if np.ndim(gap_samples) == 0:
        return [int(gap_samples)] * (len(specs) + 1)
    gaps = [int(value) for value in gap_samples]
    if len(gaps) == len(specs):
        gaps.append(gaps[-1])
    if len(gaps) != len(specs) + 1:
        raise ValueError("gap_samples needs one gap per pulse, optionally one more for the end")
    return gaps


def layout(specs, gap_samples):
    """Return the first sample index of every pulse in the stream of make_samples."""
    starts = []
    position = 0
    for spec, gap in zip(specs, _gaps(specs, gap_samples)):
        position += gap
        starts.append(position)
        position += pulse_samples(spec)
    return starts


def make_samples(specs, gap_samples, seed):
    """Return a stream of pulses as int16 samples.

    gap_samples is one gap for all, or a sequence with the gap before each
    pulse and optionally the gap after the last (default: the last gap
    again). Gaps hold the noise of the pulse that follows them, or of the
    last pulse for the final gap. Every gap must be a multiple of 8 so that
    each pulse starts in lane 0 unless you mean otherwise.
    """
    specs = list(specs)
    gaps = _gaps(specs, gap_samples)
    seeds = np.random.SeedSequence(seed).spawn(2 * len(specs) + 1)
    parts = []
    for index, gap in enumerate(gaps):
        spec = specs[min(index, len(specs) - 1)]
        sigma = noise_sigma(spec)
        noise = np.random.default_rng(seeds[2 * index]).standard_normal(gap) * sigma
        parts.append(np.clip(np.round(noise), ADC_MIN, ADC_MAX).astype(np.int16))
        if index < len(specs):
            parts.append(make_pulse(specs[index], seeds[2 * index + 1]))
    return np.concatenate(parts) if parts else np.zeros(0, dtype=np.int16)
