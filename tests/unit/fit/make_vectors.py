#!/usr/bin/env python3
"""Settling fit unit test vectors"""
import argparse
import dataclasses
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from algedi_model import dsp, fit, pulses, records, trigger  # noqa: E402

AMPLITUDE = 1800.0
BAND = 33
SMOOTH = 2
FULL = AMPLITUDE * 16 * 4 * 1.646760258 / 8


def pulse_specs(seed):
    rng = np.random.default_rng(seed)
    specs = []
    for index in range(16):
        kind = pulses.KINDS[index % 4]
        specs.append(pulses.PulseSpec(
            kind=kind, length_ns=float(rng.uniform(4_000.0, 20_000.0)),
            step_hz=float(rng.choice([-1, 1]) * rng.uniform(150e3, 1.5e6)), tau_ns=float(rng.uniform(100.0, 800.0)),
            fall_ns=float(rng.uniform(1_000.0, 3_000.0)), cavity_tau_ns=float(rng.uniform(300.0, 1_500.0)),
            cavity_hz=float(rng.choice([-1, 1]) * rng.uniform(20e3, 100e3)), chirp_hz=float(rng.uniform(-3e6, 3e6)),
            if_hz=float(160e6 + rng.uniform(-10e6, 10e6)), phase=float(rng.uniform(0, 6.28))))
    # a pulse too short to fit and a long flat top
    specs.append(pulses.PulseSpec(kind="step", length_ns=250.0, rise_ns=50.0, fall_ns=100.0))
    specs.append(pulses.PulseSpec(kind="noise", length_ns=60_000.0))
    return specs


def stream_of(specs, seed):
    samples = pulses.make_samples(specs, 4096, seed)
    stream = dsp.process(samples, int(0.5 * FULL), int(0.4 * FULL), int(0.1 * FULL), keep_samples=False)
    triggers, _ = trigger.sequence(stream.lead, stream.trail, stream.lane)
    return stream, triggers


def word_line(stream, word, lead=False, trail=False, pulse=0):
    freq = int(stream.freq[word]) & 0x7FFFF
    return f"W {freq:05x} {int(stream.gate[word])} {int(lead)} {int(trail)} {pulse & 0xFFFFFFFF:08x}"


def marked_line(stream, word, pulse, dropped, reached, lead=False, trail=False):
    """Return a word line with the capture's marks: valid low on a dropped word, the reach flag around it."""
    freq = int(stream.freq[word]) & 0x7FFFF
    return (f"X {freq:05x} {int(stream.gate[word])} {int(lead)} {int(trail)} {pulse & 0xFFFFFFFF:08x} "
            f"{int(not dropped[word])} {int(reached[word])}")


def result_line(pulse, edge, result):
    return (f"{pulse & 0xFFFFFFFF:08x} {edge} {result.status:02x} {result.final_freq & 0xFFFFFFFF:08x} "
            f"{result.settling:06x} {result.overshoot:04x} {result.blocks:03x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected value, the testbench must fail")
    parser.add_argument("--upset", type=int, default=0, help="engine flop that the upset case inverts")
    parser.add_argument("--no-flips", action="store_true", help="leave out the bit flips, for a netlist without memory names")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    specs = pulse_specs(args.seed)
    stream, triggers = stream_of(specs, args.seed)
    by_pulse = {}
    for item in triggers:
        by_pulse.setdefault(item.pulse, {})[item.edge] = item
    stimulus = []
    expected = []

    # Ordinary pulses, each fitted before the next is sent. Pulse 4 gets a
    # single and pulses 5 and 6 a double error in a trace word (buffer, block,
    # mask), pulses 7 and 8 dropped capture words, and pulse 9 a double error
    # in its trailing event entry.
    flips = {} if args.no_flips else {4: (0, 10, 0x000000100), 5: (0, 12, 0x000300000), 6: (1, 2, 0x000000c00)}
    event_flips = {} if args.no_flips else {9: 0x200000008}
    for pulse in sorted(by_pulse):
        lead = by_pulse[pulse][trigger.LEAD]
        trail = by_pulse[pulse][trigger.TRAIL]
        natural = records.trail_window(stream, trail)

        # a word dropped inside the leading window; one before the leading window and one inside the trailing window
        dropped = np.zeros(stream.words, bool)
        if pulse == 7:
            dropped[lead.word + 4 * 20 + 1] = True
        if pulse == 8:
            assert natural.blocks > 12, "pulse 8 needs a trailing window of more than 12 blocks"
            dropped[lead.word - 4] = True
            dropped[trail.word + 4 * 12 + 2] = True
        reached = dsp.dropped_reach(dropped)
        seen = dataclasses.replace(stream, gate=stream.gate & ~dropped)

        lead_window = records.lead_window(seen, lead, trail)
        trail_window = records.trail_window(seen, trail)
        first = max(0, lead.word - 4)
        last = min(stream.words, natural.done_word + 8)
        for word in range(first, last):
            if reached[word]:
                stimulus.append(marked_line(stream, word, pulse, dropped, reached, word == lead.word, word == trail.word))
            else:
                stimulus.append(word_line(stream, word, word == lead.word, word == trail.word, pulse))
            if pulse in flips:
                buffer, block, mask = flips[pulse]
                if word == (trail.word if buffer else lead.word) + 4 * block + 12:
                    stimulus.append(f"F {buffer} {block} {mask:09x}")
            if pulse in event_flips and word == trail.word + 2:
                stimulus.append(f"Q {event_flips[pulse]:011x}")

        results = []
        for edge, window in ((0, lead_window), (1, trail_window)):
            marked = records.holds_dropped(window, reached)
            if pulse in flips and flips[pulse][0] == edge and bin(flips[pulse][2]).count("1") == 2:
                # an uncorrectable word carries no weight
                window.block_gate = window.block_gate.copy()
                window.block_gate[flips[pulse][1]] = False
                marked = True
            if pulse in event_flips and edge == 1:
                marked = True
            result = fit.fit_edge(window.block_freq, window.block_gate, edge, BAND, SMOOTH)
            results.append(fit.marked_uncorrectable(result) if marked else result)
            expected.append(result_line(pulse, edge, results[-1]))
        stimulus.append(f"R {len(expected)}")
        if event_flips and pulse == max(event_flips):
            stimulus.append("K 1 3")
        print(f"vectors: pulse {pulse} {specs[pulse].kind}, windows {lead_window.blocks} and {trail_window.blocks} blocks, "
              f"status {results[0].status:02x} and {results[1].status:02x}")

    # busy buffers: the next pulse arrives while the previous edges are still being fitted
    pulse_a, pulse_b = 0, 1
    next_pulse = max(by_pulse) + 1
    for offset, source in enumerate((pulse_a, pulse_b)):
        lead = by_pulse[source][trigger.LEAD]
        trail = by_pulse[source][trigger.TRAIL]
        number = next_pulse + offset
        trail_window = records.trail_window(stream, trail)
        for word in range(lead.word - 4, trail_window.done_word + 8):
            stimulus.append(word_line(stream, word, word == lead.word, word == trail.word, number))
        if offset == 0:
            for edge, window in ((0, records.lead_window(stream, lead, trail)), (1, trail_window)):
                expected.append(result_line(number, edge, fit.fit_edge(window.block_freq, window.block_gate, edge, BAND, SMOOTH)))
        else:
            expected.append(result_line(number, 0, fit.not_fitted()))
            expected.append(result_line(number, 1, fit.not_fitted()))
    stimulus.append(f"R {len(expected)}")
    print("vectors: busy case, second pulse not fitted")

    # clock loss in the middle of a leading window
    source = 2
    lead = by_pulse[source][trigger.LEAD]
    trail = by_pulse[source][trigger.TRAIL]
    kept = min(40, (trail.word - lead.word) // 4 - 2)
    number = next_pulse + 2
    for word in range(lead.word - 4, lead.word + 4 * kept + 1):
        stimulus.append(word_line(stream, word, word == lead.word, False, number))
    stimulus.append("L")
    block_freq, block_gate = dsp.blocks(stream.freq, stream.gate, lead.word, kept)
    lost = fit.fit_edge(block_freq, block_gate, 0, BAND, SMOOTH)
    lost = fit.FitResult(lost.final_freq, lost.settling, lost.overshoot, lost.status | (1 << fit.FIT_CLOCK_LOSS), lost.blocks)
    expected.append(result_line(number, 0, lost))
    stimulus.append(f"R {len(expected)}")
    print(f"vectors: clock loss after {kept} blocks")

    # an ordinary pulse after the recovery
    source = 3
    lead = by_pulse[source][trigger.LEAD]
    trail = by_pulse[source][trigger.TRAIL]
    number = next_pulse + 3
    trail_window = records.trail_window(stream, trail)
    for word in range(lead.word - 4, trail_window.done_word + 8):
        stimulus.append(word_line(stream, word, word == lead.word, word == trail.word, number))
    for edge, window in ((0, records.lead_window(stream, lead, trail)), (1, trail_window)):
        expected.append(result_line(number, edge, fit.fit_edge(window.block_freq, window.block_gate, edge, BAND, SMOOTH)))
    stimulus.append(f"R {len(expected)}")

    # datapath reset alone inside a leading window: the edge is reported as not fitted
    source = 4
    lead = by_pulse[source][trigger.LEAD]
    number = next_pulse + 4
    for word in range(lead.word - 4, lead.word + 4 * 30):
        stimulus.append(word_line(stream, word, word == lead.word, False, number))
    stimulus.append("D")
    expected.append(result_line(number, 0, fit.not_fitted()))
    stimulus.append(f"R {len(expected)}")
    print("vectors: dp_clk reset inside a leading window")

    # sram_clk reset alone while a pulse is being fitted: its results are lost, the next pulse is whole
    for offset, source in enumerate((5, 6)):
        lead = by_pulse[source][trigger.LEAD]
        trail = by_pulse[source][trigger.TRAIL]
        number = next_pulse + 5 + offset
        trail_window = records.trail_window(stream, trail)
        for word in range(lead.word - 4, trail_window.done_word + 8):
            stimulus.append(word_line(stream, word, word == lead.word, word == trail.word, number))
        if offset == 0:
            stimulus.append("S")
        else:
            for edge, window in ((0, records.lead_window(stream, lead, trail)), (1, trail_window)):
                expected.append(result_line(number, edge, fit.fit_edge(window.block_freq, window.block_gate, edge, BAND, SMOOTH)))
    stimulus.append(f"R {len(expected)}")
    print("vectors: sram_clk reset during a fit")

    # synthetic windows at full scale, with a ramp, and with gated-off blocks
    number = next_pulse + 7
    words = np.arange(800)
    synthetic = [
        (np.clip(np.round(-262144 + 520000 * np.exp(-words / 40.0)), -262144, 262143), np.ones(800, bool)),
        (np.round(-262144 + words * (524287 / 799)), np.ones(800, bool)),
        (np.round(3000 + 2000 * np.exp(-words / 25.0) + 7 * np.sin(words)), (words < 300) | (words >= 340)),
    ]
    for index, (freq, gate) in enumerate(synthetic):
        freq = freq.astype(np.int64)
        for word in range(len(freq) + 8):
            inside = word < len(freq)
            value = int(freq[word]) if inside else 0
            stimulus.append(f"W {value & 0x7FFFF:05x} {int(inside and gate[word])} {int(word == 0)} "
                            f"{int(word == len(freq))} {number + index:08x}")
        block_freq = freq.reshape(-1, 4).sum(axis=1)
        block_gate = gate.reshape(-1, 4).all(axis=1)
        expected.append(result_line(number + index, 0, fit.fit_edge(block_freq, block_gate, 0, BAND, SMOOTH)))
        expected.append(result_line(number + index, 1, fit.fit_edge(block_freq[:0], block_gate[:0], 1, BAND, SMOOTH)))
        stimulus.append(f"R {len(expected)}")
    print("vectors: synthetic windows at full scale, with a ramp and with gated-off blocks")

    # One engine flop inverted inside the second pulse's leading window. That
    # pulse's results are not compared, and the pulses after it must be fitted
    # as usual. Its fits are not waited for, so the gap after it (2 ms) covers
    # two of the longest fits.
    number = next_pulse + 10
    for offset, source in enumerate((8, 9, 10, 11)):
        lead = by_pulse[source][trigger.LEAD]
        trail = by_pulse[source][trigger.TRAIL]
        trail_window = records.trail_window(stream, trail)
        if offset == 1:
            stimulus.append(f"Z {number + offset:08x}")
        for word in range(lead.word - 4, trail_window.done_word + 8):
            stimulus.append(word_line(stream, word, word == lead.word, word == trail.word, number + offset))
            if offset == 1 and word == lead.word + 4 * 8:
                stimulus.append(f"U {args.upset}")
        if offset != 1:
            for edge, window in ((0, records.lead_window(stream, lead, trail)), (1, trail_window)):
                expected.append(result_line(number + offset, edge,
                                            fit.fit_edge(window.block_freq, window.block_gate, edge, BAND, SMOOTH)))
            stimulus.append(f"R {len(expected)}")
        stimulus.append("P 160000" if offset == 1 else "P 20000")
    print(f"vectors: engine flop {args.upset} inverted in a leading window, the later pulses fitted as usual")

    if args.corrupt:
        fields = expected[0].split()
        fields[3] = f"{(int(fields[3], 16) ^ 1):08x}"
        expected[0] = " ".join(fields)
        print("vectors: expected final frequency of the first result spoiled on purpose")

    stimulus.append("E")
    (args.out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (args.out / "expected.txt").write_text("\n".join(expected) + "\n")
    (args.out / "settings.txt").write_text(f"{BAND:04x} {SMOOTH:x}\n")
    print(f"vectors: {len(stimulus)} stimulus lines, {len(expected)} results expected")


if __name__ == "__main__":
    main()
