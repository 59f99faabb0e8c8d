"""Pulse generator checks"""
import dataclasses
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from algedi_model.pulses import (SAMPLE_NS, SAMPLE_RATE, PulseSpec, layout, make_pulse,  # noqa: E402
                                 make_samples, pulse_samples)

AVERAGE = 64


def analytic(samples):
    # FFT analytic signal as the float reference
    spectrum = np.fft.fft(np.asarray(samples, dtype=float))
    weight = np.zeros(len(samples))
    weight[0] = 1.0
    weight[1:(len(samples) + 1) // 2] = 2.0
    if len(samples) % 2 == 0:
        weight[len(samples) // 2] = 1.0
    return np.fft.ifft(spectrum * weight)


def measured_frequency(samples):
    # mean frequency over blocks of AVERAGE samples, from the phase advance across each block
    phase = np.unwrap(np.angle(analytic(samples)))
    blocks = len(phase) // AVERAGE
    advance = np.diff(phase[AVERAGE * np.arange(blocks) + AVERAGE - 1])
    times = (AVERAGE * np.arange(1, blocks) + AVERAGE / 2) * SAMPLE_NS
    return times, advance / AVERAGE * SAMPLE_RATE / (2.0 * np.pi)


def expected_on(spec, time_ns):
    # frequency while the drive is on, straight from the formula
    freq = spec.if_hz + spec.step_hz * np.exp(-time_ns / spec.tau_ns)
    for jump_ns, delta in spec.jumps:
        freq = freq + np.where(time_ns >= jump_ns, delta, 0.0)
    return freq


def test_reproducible():
    spec = PulseSpec(kind="noise")
    first = make_pulse(spec, 7)
    print(f"pulse of {len(first)} samples")
    assert first.dtype == np.int16
    assert np.array_equal(first, make_pulse(spec, 7))
    assert not np.array_equal(first, make_pulse(spec, 8))
    assert first.min() >= -2048 and first.max() <= 2047


def test_step_frequency():
    spec = PulseSpec(snr_db=None, step_hz=300e3, tau_ns=1000.0)
    times, freq = measured_frequency(make_pulse(spec, 1))
    inside = (times > spec.rise_ns + 200) & (times < spec.length_ns - 200)
    error = freq[inside] - expected_on(spec, times[inside])
    print(f"step: largest frequency error {np.abs(error).max():.0f} Hz over {inside.sum()} blocks")
    assert np.abs(error).max() < 5e3


def test_jump_frequency():
    spec = PulseSpec(snr_db=None, jumps=((5000.0, 100e3),))
    times, freq = measured_frequency(make_pulse(spec, 1))
    inside = (times > spec.rise_ns + 200) & (times < spec.length_ns - 200) & (np.abs(times - 5000.0) > 200)
    error = freq[inside] - expected_on(spec, times[inside])
    print(f"jump: largest frequency error {np.abs(error).max():.0f} Hz")
    assert np.abs(error).max() < 5e3


def test_chirp_frequency():
    spec = PulseSpec(kind="chirp", snr_db=None, chirp_hz=1e6)
    times, freq = measured_frequency(make_pulse(spec, 1))
    inside = (times > spec.rise_ns + 200) & (times < spec.length_ns - 200)
    slope = np.polyfit(times[inside], freq[inside], 1)[0]
    expected = spec.chirp_hz / (spec.length_ns - spec.rise_ns)
    print(f"chirp: slope {slope:.2f} Hz/ns, expected {expected:.2f} Hz/ns")
    assert abs(slope - expected) < 0.02 * expected
    middle = spec.rise_ns + (spec.length_ns - spec.rise_ns) / 2
    centre = np.interp(middle, times[inside], freq[inside])
    assert abs(centre - spec.if_hz) < 5e3


def test_ringing_frequency():
    spec = PulseSpec(kind="ringing", snr_db=None, ring_hz=100e3, ring_freq_hz=2e6, ring_tau_ns=1500.0)
    times, freq = measured_frequency(make_pulse(spec, 1))
    inside = (times > spec.rise_ns + 200) & (times < spec.length_ns - 200)
    ring = spec.ring_hz * np.exp(-times / spec.ring_tau_ns) * np.cos(2 * np.pi * spec.ring_freq_hz * times * 1e-9)
    expected = expected_on(spec, times) + ring
    # a block average of the 2 MHz ringing loses a little amplitude
    error = freq[inside] - expected[inside]
    print(f"ringing: largest frequency error {np.abs(error).max():.0f} Hz")
    assert np.abs(error).max() < 8e3
    assert np.abs(freq[inside] - expected_on(spec, times[inside])).max() > 30e3


def test_trailing_settling():
    spec = PulseSpec(snr_db=None, cavity_hz=-200e3, cavity_tau_ns=300.0, fall_ns=800.0, step_hz=0.0)
    times, freq = measured_frequency(make_pulse(spec, 1))
    since = times - spec.length_ns
    inside = (since > 100) & (since < 1200)
    before = spec.if_hz
    cavity = spec.if_hz + spec.cavity_hz
    expected = cavity + (before - cavity) * np.exp(-since / spec.cavity_tau_ns)
    error = freq[inside] - expected[inside]
    print(f"trailing: largest frequency error {np.abs(error).max():.0f} Hz")
    assert np.abs(error).max() < 6e3


def test_envelope():
    spec = PulseSpec(snr_db=None, rise_ns=400.0, fall_ns=400.0)
    magnitude = np.abs(analytic(make_pulse(spec, 1))) / spec.amplitude
    time = np.arange(len(magnitude)) * SAMPLE_NS
    checks = [
        (200.0, 0.5),
        (100.0, (1 - math.cos(math.pi / 4)) / 2),
        (5000.0, 1.0),
        (spec.length_ns + 400.0, math.exp(-1.0)),
        (spec.length_ns + 800.0, math.exp(-2.0)),
    ]
    for when, level in checks:
        value = np.interp(when, time, magnitude)
        print(f"envelope at {when:.0f} ns: {value:.4f}, expected {level:.4f}")
        assert abs(value - level) < 0.01


def test_dropout_envelope():
    spec = PulseSpec(snr_db=None, dropouts=((4000.0, 2000.0),))
    magnitude = np.abs(analytic(make_pulse(spec, 1))) / spec.amplitude
    time = np.arange(len(magnitude)) * SAMPLE_NS
    low = np.interp(5990.0, time, magnitude)
    assert abs(low - math.exp(-1990.0 / spec.fall_ns)) < 0.01
    assert abs(np.interp(7000.0, time, magnitude) - 1.0) < 0.01


def test_dip_envelope():
    spec = PulseSpec(snr_db=None, step_hz=0.0, dips=((4000.0, 750.0, 0.5),))
    magnitude = np.abs(analytic(make_pulse(spec, 1))) / spec.amplitude
    time = np.arange(len(magnitude)) * SAMPLE_NS
    for when, level in ((3900.0, 1.0), (4375.0, 0.5), (4850.0, 1.0)):
        value = np.interp(when, time, magnitude)
        print(f"dip envelope at {when:.0f} ns: {value:.4f}, expected {level:.4f}")
        assert abs(value - level) < 0.01


def test_noise_level():
    clean_spec = PulseSpec(snr_db=None)
    for snr in (30.0, 40.0):
        noisy = make_pulse(dataclasses.replace(clean_spec, snr_db=snr), 3).astype(float)
        clean = make_pulse(clean_spec, 3).astype(float)
        noise = np.var(noisy - clean) - 1.0 / 6.0
        measured = 10 * math.log10(clean_spec.amplitude ** 2 / 2 / noise)
        print(f"snr {snr} dB: measured {measured:.2f} dB")
        assert abs(measured - snr) < 0.3


def test_wander():
    spec = PulseSpec(kind="noise", snr_db=None, step_hz=0.0, wander_hz=50e3, wander_ns=1000.0, length_ns=40_000.0)
    spread = []
    for seed in range(4):
        times, freq = measured_frequency(make_pulse(spec, seed))
        inside = (times > spec.rise_ns + 200) & (times < spec.length_ns - 200)
        spread.append(np.std(freq[inside] - spec.if_hz))
    rms = float(np.sqrt(np.mean(np.square(spread))))
    print(f"wander rms {rms:.0f} Hz, expected about {spec.wander_hz:.0f} Hz")
    assert 0.6 * spec.wander_hz < rms < 1.4 * spec.wander_hz


def test_stream_layout():
    specs = [PulseSpec(snr_db=None), PulseSpec(snr_db=None, kind="chirp")]
    gaps = [800, 1600, 96]
    stream = make_samples(specs, gaps, 5)
    starts = layout(specs, gaps)
    print(f"stream of {len(stream)} samples, pulses at {starts}")
    assert starts == [800, 800 + pulse_samples(specs[0]) + 1600]
    assert len(stream) == starts[-1] + pulse_samples(specs[1]) + 96
    for spec, start in zip(specs, starts):
        assert np.array_equal(stream[start:start + pulse_samples(spec)], make_pulse(spec, 0))
    assert not stream[:800].any()
    assert np.array_equal(stream, make_samples(specs, gaps, 5))
