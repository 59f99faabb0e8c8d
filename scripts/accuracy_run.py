#!/usr/bin/env python3
"""Settling fit accuracy run"""
import argparse
import pathlib
import sys
import time
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from algedi_model import dsp, fit, pulses, records, trigger  # noqa: E402
from algedi_model.reference_fit import reference_fit  # noqa: E402

FREQ_LIMIT_HZ = 1000.0
SETTLING_LIMIT = 0.05
BLOCK_HZ = 640e6 / 2 ** 21
FINAL_HZ = 640e6 / 2 ** 32
AMPLITUDE = 1800.0
GAP_SAMPLES = 8192
MAG_ON_FRACTION = 0.9
MAG_OFF_FRACTION = 0.8
GATE_FRACTION = 0.1
EDGES = ("leading", "trailing")
STATUS_NAMES = ("FIT_OK", "FIT_NOT_FITTED", "FIT_SHORT_WINDOW", "FIT_NO_SETTLING", "FIT_CLOCK_LOSS", "FIT_SEARCH_EDGE",
                "FIT_UNCORRECTABLE")

# the list of expected misses holds runs at these settings only
EXPECTED = ROOT / "tests" / "cases" / "accuracy" / "expected_misses.txt"
LISTED_SETTINGS = {"pulses": 200, "band": 33, "smooth": 2}


def full_magnitude(amplitude):
    return amplitude * 16 * 4 * 1.646760258 / 8


def pulse_set(count, seed):
    """Return count pulse specs, the four kinds in turn, with parameters drawn from a fixed seed."""
    rng = np.random.default_rng(seed)
    specs = []
    for index in range(count):
        kind = pulses.KINDS[index % len(pulses.KINDS)]
        sign = 1.0 if rng.random() < 0.5 else -1.0
        common = dict(
            kind=kind,
            length_ns=float(rng.uniform(5_000.0, 50_000.0)),
            if_hz=float(160e6 + rng.uniform(-20e6, 20e6)),
            step_hz=sign * float(np.exp(rng.uniform(np.log(100e3), np.log(2e6)))),
            tau_ns=float(np.exp(rng.uniform(np.log(200.0), np.log(5_000.0)))),
            cavity_hz=float(rng.choice([-1.0, 1.0]) * np.exp(rng.uniform(np.log(500e3), np.log(5e6)))),
            snr_db=40.0,
            phase=float(rng.uniform(0.0, 2.0 * np.pi)),
        )
        common["fall_ns"] = float(np.exp(rng.uniform(np.log(1_000.0), np.log(8_000.0))))
        common["cavity_tau_ns"] = common["fall_ns"] * float(rng.uniform(0.2, 0.6))
        if kind == "ringing":
            common.update(ring_hz=float(rng.uniform(50e3, 300e3)), ring_freq_hz=float(rng.uniform(0.5e6, 3e6)),
                          ring_tau_ns=float(rng.uniform(500.0, 3_000.0)))
        elif kind == "chirp":
            common.update(chirp_hz=float(rng.choice([-1.0, 1.0]) * rng.uniform(0.2e6, 5e6)))
        elif kind == "noise":
            common.update(wander_hz=float(rng.uniform(10e3, 50e3)), wander_ns=float(rng.uniform(500.0, 5_000.0)))
        specs.append(pulses.PulseSpec(**common))
    return specs


def windows_of(stream, triggers):
    """Return (edge, pulse, Window) for every trigger, leading and trailing windows as the RTL forms them."""
    found = []
    by_pulse = {}
    for item in triggers:
        by_pulse.setdefault(item.pulse, {})[item.edge] = item
    for pulse in sorted(by_pulse):
        lead = by_pulse[pulse].get(trigger.LEAD)
        trail = by_pulse[pulse].get(trigger.TRAIL)
        if lead is not None:
            found.append((0, pulse, records.lead_window(stream, lead, trail)))
        if trail is not None:
            found.append((1, pulse, records.trail_window(stream, trail)))
    return found


def status_text(status):
    return "|".join(name for name in STATUS_NAMES if status >> getattr(fit, name) & 1) or "0"


def reports_frequency(result):
    """Return whether the record carries a final frequency; a window without a gated block reports all zeros."""
    return not result.status & (1 << fit.FIT_NOT_FITTED) and result.blocks > 0


def frequency_cause(result, reference):
    """Name the class of a window from where each fit ended its search."""
    fit_edge = bool(result.status & (1 << fit.FIT_SEARCH_EDGE))
    if reference.short:
        return "short"
    if fit_edge and reference.edge:
        return "edge"
    if fit_edge or reference.edge:
        return "near-edge"
    if not reference.significant:
        return "flat"
    if reference.overrun:
        return "beyond-window"
    return "settled"


def judge(result, reference):
    """Return (category, misses, freq_error, settling_error) for one window, each miss as (cause, text)."""
    misses = []
    no_settling = bool(result.status & (1 << fit.FIT_NO_SETTLING))

    # final frequency of every window that reports one
    freq_error = None
    if reports_frequency(result):
        fit_hz = result.final_freq * FINAL_HZ
        reference_hz = reference.final * BLOCK_HZ
        freq_error = fit_hz - reference_hz
        if abs(freq_error) > FREQ_LIMIT_HZ:
            flags = [name for name in ("edge", "overrun", "significant") if getattr(reference, name)]
            misses.append((frequency_cause(result, reference),
                           f"final frequency {fit_hz:.1f} Hz against {reference_hz:.1f} Hz ({freq_error:+.1f} Hz), "
                           f"status {status_text(result.status)}, reference {' '.join(flags) or 'flat'}"))

    # status against the reference's group
    if reference.short:
        if not result.status & (1 << fit.FIT_SHORT_WINDOW):
            misses.append(("flag", f"short window not flagged, status {status_text(result.status)}"))
        return "short", misses, freq_error, None
    if reference.no_settling:
        if not no_settling:
            misses.append(("flag", "no settling not flagged (reference: "
                           f"edge {reference.edge}, significant {reference.significant}, overrun {reference.overrun})"))
        return "no settling", misses, freq_error, None
    if no_settling:
        misses.append(("flag", f"flagged no settling, reference settles in {reference.settling:.1f} samples"))

    # settling time of a settled window
    settling_error = None
    if reference.settling > 0.0:
        settling_error = (result.settling - reference.settling) / reference.settling
        if abs(settling_error) > SETTLING_LIMIT:
            misses.append(("settling", f"settling {result.settling} against {reference.settling:.1f} samples "
                                       f"({100 * settling_error:+.2f} %)"))
    elif result.settling != 0:
        misses.append(("settling", f"settling {result.settling} against 0 samples"))
    return "settled", misses, freq_error, settling_error


@dataclass
class Outcome:
    pulse: int
    edge: str
    kind: str
    blocks: int
    category: str
    misses: list
    freq_error: float
    settling_error: float
    overshoot_error: int


def fit_windows(count, seed, band, smooth):
    """Run the pulse set through the datapath model and both fits, return one Outcome a window or None."""
    specs = pulse_set(count, seed)
    print(f"accuracy: {len(specs)} pulses at 40 dB SNR, seed {seed}, band {band}, smoothing 2^{smooth}", flush=True)

    # samples through the datapath model
    samples = pulses.make_samples(specs, GAP_SAMPLES, seed)
    full = full_magnitude(AMPLITUDE)
    stream = dsp.process(samples, int(MAG_ON_FRACTION * full), int(MAG_OFF_FRACTION * full), int(GATE_FRACTION * full),
                         keep_samples=False)
    triggers, _ = trigger.sequence(stream.lead, stream.trail, stream.lane)
    found = windows_of(stream, triggers)
    print(f"accuracy: {stream.words} clocks, {len(triggers)} triggers, {len(found)} windows", flush=True)
    if len(triggers) != 2 * len(specs):
        print(f"accuracy: expected {2 * len(specs)} triggers")
        return None

    # both fits on the same blocks
    outcomes = []
    for index, (edge, pulse, window) in enumerate(found):
        result = fit.fit_edge(window.block_freq, window.block_gate, edge, band, smooth)
        reference = reference_fit(window.block_freq, window.block_gate, band, smooth)
        category, misses, freq_error, settling_error = judge(result, reference)
        overshoot_error = abs(result.overshoot - reference.overshoot) if category == "settled" and not misses else None
        outcomes.append(Outcome(pulse, EDGES[edge], specs[pulse].kind, window.blocks, category, misses, freq_error,
                                settling_error, overshoot_error))
        if (index + 1) % 100 == 0:
            print(f"accuracy: {index + 1} of {len(found)} windows fitted", flush=True)
    return outcomes


def load_listed(path, seed):
    """Return the listed misses of one seed as a set of (pulse, edge, cause) and the count of other seeds' lines."""
    listed = set()
    others = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in EDGES:
            raise ValueError(f"{path.name} line {number}: expected seed, pulse, edge and cause, read {line!r}")
        if int(fields[0]) != seed:
            others += 1
            continue
        key = (int(fields[1]), fields[2], fields[3])
        if key in listed:
            raise ValueError(f"{path.name} line {number}: pulse {key[0]} {key[1]} {key[2]} listed twice")
        listed.add(key)
    return listed, others


def summarize(outcomes, listed, list_name):
    """Print every miss, the table and the verdict against the listed misses; return the exit code."""
    table = {}
    worst = {}
    found = set()
    judged = 0
    beyond = 0
    unlisted = 0
    for outcome in outcomes:
        row = table.setdefault((outcome.kind, outcome.edge),
                               {"windows": 0, "settled": 0, "no settling": 0, "short": 0, "judged": 0, "misses": 0,
                                "freq": 0.0, "settling": 0.0})
        row["windows"] += 1
        row[outcome.category] += 1
        where = (outcome.pulse, outcome.edge, outcome.kind)

        # worst values over the judged windows
        if outcome.freq_error is not None:
            judged += 1
            row["judged"] += 1
            error = abs(outcome.freq_error)
            beyond += error > FREQ_LIMIT_HZ
            row["freq"] = max(row["freq"], error)
            if error >= worst.get("freq", (0.0,))[0]:
                worst["freq"] = (error, *where)
            if outcome.category == "settled" and error >= worst.get("freq on settled windows", (0.0,))[0]:
                worst["freq on settled windows"] = (error, *where)
        if outcome.settling_error is not None:
            row["settling"] = max(row["settling"], abs(outcome.settling_error))
            if abs(outcome.settling_error) >= worst.get("settling", (0.0,))[0]:
                worst["settling"] = (abs(outcome.settling_error), *where)
        if outcome.overshoot_error is not None and outcome.overshoot_error >= worst.get("overshoot", (-1,))[0]:
            worst["overshoot"] = (outcome.overshoot_error, *where)

        # every miss, listed or not
        for cause, text in outcome.misses:
            row["misses"] += 1
            key = (outcome.pulse, outcome.edge, cause)
            found.add(key)
            state = "listed" if key in listed else "NOT LISTED"
            unlisted += key not in listed
            print(f"MISS ({state}) pulse {outcome.pulse} {outcome.kind} {outcome.edge} ({outcome.blocks} blocks), "
                  f"{cause}: {text}", flush=True)
    stale = sorted(listed - found)
    for pulse, edge, cause in stale:
        print(f"LISTED BUT NOT MISSED pulse {pulse} {edge}, {cause}", flush=True)

    # summary
    print()
    print("| Kind | Edge | Windows | Settled | No settling | Short | Final freq judged | Worst final freq (Hz) "
          "| Worst settling (%) | Misses |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for kind in pulses.KINDS:
        for edge in EDGES:
            row = table.get((kind, edge))
            if row is None:
                continue
            print(f"| {kind} | {edge} | {row['windows']} | {row['settled']} | {row['no settling']} | {row['short']} | "
                  f"{row['judged']} | {row['freq']:.1f} | {100 * row['settling']:.3f} | {row['misses']} |")
    print()
    units = {"freq": (1.0, "Hz"), "freq on settled windows": (1.0, "Hz"), "settling": (100.0, "%"),
             "overshoot": (1.0, "counts of Q1.15, not judged")}
    for name, value in sorted(worst.items()):
        scale, unit = units[name]
        print(f"worst {name}: {scale * value[0]:.3f} {unit} on pulse {value[1]} ({value[3]}, {value[2]})")
    misses = sum(len(outcome.misses) for outcome in outcomes)
    print(f"accuracy: final frequency judged on {judged} of {len(outcomes)} windows, {beyond} beyond 1 kHz")
    print(f"accuracy: {misses} misses, {misses - unlisted} listed in {list_name}, {unlisted} not listed, "
          f"{len(stale)} listed but not missed")
    if unlisted or stale:
        return 1
    if misses:
        print(f"accuracy: targets MISSED on {misses} windows, each one listed")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pulses", type=int, default=LISTED_SETTINGS["pulses"])
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--band", type=int, default=LISTED_SETTINGS["band"])
    parser.add_argument("--smooth", type=int, default=LISTED_SETTINGS["smooth"])
    parser.add_argument("--expected", type=pathlib.Path, default=EXPECTED, help="list of expected misses")
    args = parser.parse_args(argv)
    started = time.time()

    # expected misses of this seed
    try:
        listed, others = load_listed(args.expected, args.seed)
    except (OSError, ValueError) as error:
        print(f"accuracy: FAILED, cannot read the expected misses: {error}")
        return 1
    if any(getattr(args, name) != value for name, value in LISTED_SETTINGS.items()):
        print(f"accuracy: {args.expected.name} holds runs of 200 pulses, band 33 and smoothing 2^2 only, "
              "so every miss of this run counts")
        listed = set()
    else:
        print(f"accuracy: {len(listed)} misses listed for seed {args.seed} in {args.expected.name}, "
              f"{others} lines of other seeds not used", flush=True)

    outcomes = fit_windows(args.pulses, args.seed, args.band, args.smooth)
    if outcomes is None:
        return 1
    code = summarize(outcomes, listed, args.expected.name)
    print(f"accuracy: {'run matches the list' if code == 0 else 'FAILED'}, {time.time() - started:.1f} s")
    return code


if __name__ == "__main__":
    sys.exit(main())
