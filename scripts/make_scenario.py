#!/usr/bin/env python3
"""Top-level testbench scenarios"""
import argparse
import dataclasses
import json
import sys
import time
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from algedi_model import records, segments, trigger  # noqa: E402
from algedi_model.pulses import SAMPLE_NS, PulseSpec, make_samples, pulse_samples  # noqa: E402
from algedi_model.registers import REG_CONTROL, Settings  # noqa: E402

LANES = 8
WORD_NS = LANES * SAMPLE_NS
CASES = ("smoke", "r1_holdoff", "r9_dropout", "r9_close", "r9_arming", "rf_loss", "ordinary", "late_trip",
         "close3", "frozen_train", "reload_lead")
CASES += ("full_rate", "full_fits")
CASES += ("excursion_run_off", "port_b_stop")
CASES += ("port_drift", "trace_cut")

# start-to-start spacing of ordinary pulses, above 1 ms so that no fit is locked out
PERIOD_WORDS = 88_000

# The first leading edge comes at least this many words into the scenario.
# The tap reload after the training comes a few hundred words before word 0,
# at a point only the run shows. The runner places it from the timing monitor
# and flags the leads within 1,023 clocks of it.
FIRST_LEAD_WORDS = 1_600

# Start-to-start spacing of the full-length rate case, 250 us. Both segment
# halves of a pulse finish draining about 202 us after its leading trigger,
# and 200 us loses every second pulse's segments.
FULL_RATE_WORDS = 20_000

# Start-to-start spacing at which every fit also ends before the next edge of
# its type, 400 us. Fits of a 10 us pulse were measured at up to 315 us after
# the leading trigger.
FULL_FITS_WORDS = 32_000

# The second leading edge of reload_lead comes this many words after the tap
# reload that follows the first pulse, inside the blank of at least 20 clocks
# plus 5 a tap.
RELOAD_LEAD_WORDS = 150

# spacing of the pulses while the ring is frozen, whose fits may be locked out
FROZEN_PERIOD_WORDS = 16_000
AMPLITUDE = 1800.0
IF_UNITS = 131_072
HEADER_TIMESTAMP = (8, 16)


# excursion window of late_trip: armed from 750 us to 819 us after the leading trigger
LATE_HOLDOFF = 60_000
LATE_PULSE_END = 65_535


# settings after reset, for the cases that only write a few registers
RESET_SETTINGS = dict(mag_on=4000, mag_off=3000, mag_gate=2000, freq_low=-524_288, freq_high=524_287,
                      mag_low=0, mag_high=65_535, average_log2=4, persist=28, holdoff=400, pulse_end=16_000)

# excursion_run_off: the magnitude halves for 60 clocks, 6 us into the body,
# below EXC_MAG_LOW and inside the armed window, while CONTROL is 0
DIP_NS = 6_000.0
DIP_CLOCKS = 60
RUN_OFF_SETTINGS = dict(RESET_SETTINGS, mag_low=8_000, holdoff=40, pulse_end=2_400)

# port_b_stop: a weak pulse, M about 4,600, just above MAG_ON. Its IF lies
# 2.5 MHz above fs/4, so that port B samples repeated from eight words
# earlier are a quarter cycle off and make M beat below MAG_OFF. At fs/4
# they would repeat the tone exactly.
WEAK_AMPLITUDE = 350.0
WEAK_IF_HZ = 162.5e6

# port_drift and trace_cut: 5 us pulses of about 1,200 codes at the reset
# settings, and in trace_cut a second pulse with a 24 us body, long enough
# for a loss to cut its leading fit window near block 217
SHORT_AMPLITUDE = 1200.0
SHORT_NS = 5_000.0
LONG_NS = 24_000.0

CASE_SETTINGS = {"excursion_run_off": RUN_OFF_SETTINGS, "port_b_stop": RESET_SETTINGS,
                 "port_drift": RESET_SETTINGS, "trace_cut": RESET_SETTINGS}
RUN_OFF_CASES = ("excursion_run_off",)


def full_magnitude(amplitude):
    # I scaled by 16, CORDIC input by 4, gain 1.64676, output shifted by 3
    return amplitude * 16 * 4 * 1.646760258 / 8


def default_settings(seg_log2):
    full = full_magnitude(AMPLITUDE)
    window = int(round(30e3 / (640e6 / 2 ** 19)))
    return Settings(
        mag_on=int(0.5 * full), mag_off=int(0.4 * full), mag_gate=int(0.03 * full),
        pretrigger=(1 << seg_log2) // 4,
        freq_low=IF_UNITS - window, freq_high=IF_UNITS + window,
        mag_low=int(0.9 * full), mag_high=int(1.1 * full),
        average_log2=4, persist=16, holdoff=240, pulse_end=720, fit_band=33, fit_smooth=2)


def plan(case, seg_log2, ordinary, period=PERIOD_WORDS):
    """Return (pulse specs, start word of each pulse, notes) for a case."""
    lead_in = max((1 << seg_log2) + 160, FIRST_LEAD_WORDS)
    ordinary_pulse = PulseSpec()
    notes = {}
    if case == "smoke":
        specs = [ordinary_pulse, PulseSpec(kind="ringing")]
        starts = [lead_in, lead_in + PERIOD_WORDS]
    elif case == "r1_holdoff":
        step_ns = 5_000.0
        specs = [ordinary_pulse] * ordinary + [PulseSpec(jumps=((step_ns, 100e3),))]
        starts = [lead_in + index * PERIOD_WORDS for index in range(len(specs))]
        notes["trip_event_ns"] = (len(specs) - 1, step_ns)
    elif case == "r9_dropout":
        drop_ns = 4_000.0
        specs = [PulseSpec(dropouts=((drop_ns, 2_000.0),)), ordinary_pulse]
        starts = [lead_in, lead_in + PERIOD_WORDS]
        notes["trip_event_ns"] = (0, drop_ns)
    elif case == "r9_close":
        close = int(round(27_000 / WORD_NS))
        specs = [ordinary_pulse, ordinary_pulse]
        starts = [lead_in, lead_in + close]
    elif case == "r9_arming":
        specs = [ordinary_pulse, ordinary_pulse]
        starts = [8, 8 + PERIOD_WORDS]
    elif case == "rf_loss":
        loss_ns = 5_000.0
        specs = [ordinary_pulse, PulseSpec(length_ns=loss_ns)]
        starts = [lead_in, lead_in + PERIOD_WORDS]
        notes["trip_event_ns"] = (1, loss_ns)
    elif case == "ordinary":
        specs = [ordinary_pulse] * ordinary
        starts = [lead_in + index * period for index in range(len(specs))]
    elif case == "late_trip":
        # the check is armed only long after the pulse, when the magnitude is gone
        specs = [ordinary_pulse, ordinary_pulse]
        starts = [lead_in, lead_in + PERIOD_WORDS]
        notes["trip_event_ns"] = (0, LATE_HOLDOFF * WORD_NS)
    elif case == "close3":
        close = int(round(27_000 / WORD_NS))
        specs = [ordinary_pulse] * 3
        starts = [lead_in, lead_in + close, lead_in + PERIOD_WORDS]
    elif case == "frozen_train":
        specs = [ordinary_pulse] * (2 + ordinary)
        starts = [lead_in, lead_in + PERIOD_WORDS]
        starts += [starts[-1] + PERIOD_WORDS + index * FROZEN_PERIOD_WORDS for index in range(ordinary)]
    elif case == "reload_lead":
        specs = [ordinary_pulse, ordinary_pulse]
        second = first_trail_word(seg_log2, lead_in) + trigger.reload_delay(seg_log2) + RELOAD_LEAD_WORDS
        starts = [lead_in, second]
    elif case == "excursion_run_off":
        specs = [PulseSpec(amplitude=1200.0, length_ns=34_000.0, step_hz=0.0,
                           dips=((DIP_NS, DIP_CLOCKS * WORD_NS, 0.5),))]
        starts = [lead_in]
        notes["trip_event_ns"] = (0, DIP_NS)
    elif case == "port_b_stop":
        specs = [ordinary_pulse, PulseSpec(amplitude=WEAK_AMPLITUDE, length_ns=24_000.0, tail_ns=1_500.0,
                                            if_hz=WEAK_IF_HZ)]
        starts = [lead_in, lead_in + PERIOD_WORDS]
    elif case == "port_drift":
        specs = [PulseSpec(amplitude=SHORT_AMPLITUDE, length_ns=SHORT_NS)] * ordinary
        starts = [lead_in + index * period for index in range(len(specs))]
    elif case == "trace_cut":
        specs = [PulseSpec(amplitude=SHORT_AMPLITUDE, length_ns=SHORT_NS),
                 PulseSpec(amplitude=SHORT_AMPLITUDE, length_ns=LONG_NS)]
        starts = [lead_in, lead_in + period]
    elif case in ("full_rate", "full_fits"):
        spacing = FULL_RATE_WORDS if case == "full_rate" else FULL_FITS_WORDS
        specs = [ordinary_pulse] * ordinary
        starts = [lead_in + index * spacing for index in range(len(specs))]
    else:
        raise ValueError(f"unknown case {case}")
    return specs, starts, notes


def first_trail_word(seg_log2, lead_in):
    # run the model on the first pulse alone to find its trailing trigger
    samples, _ = build_samples([PulseSpec()], [lead_in], seg_log2, 1)
    result = records.analyze(samples, default_settings(seg_log2), seg_log2)
    return next(item.word for item in result.trigger.triggers if item.edge == trigger.TRAIL)


def build_samples(specs, starts, seg_log2, seed):
    # offset each pulse by a few samples so that triggers fall in various lanes
    sample_starts = [LANES * word + (3 * index + 1) % LANES for index, word in enumerate(starts)]
    gaps = []
    position = 0
    for spec, start in zip(specs, sample_starts):
        if start < position:
            raise ValueError("pulses overlap; widen the spacing")
        gaps.append(start - position)
        position = start + pulse_samples(spec)
    end = position + LANES * ((1 << seg_log2) + 64)
    end += (-end) % LANES
    gaps.append(end - position)
    return make_samples(specs, gaps, seed), sample_starts


def write_hex(path, samples, chunk_words=1 << 16):
    # 24 hex digits a word, lane 7 first
    table = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)
    words = samples.reshape(-1, LANES)
    with open(path, "wb") as handle:
        for first in range(0, len(words), chunk_words):
            part = (words[first:first + chunk_words, ::-1].astype(np.int32) & 0xFFF)
            nibbles = np.stack([part >> 8, (part >> 4) & 0xF, part & 0xF], axis=2).reshape(len(part), 3 * LANES)
            lines = np.concatenate([table[nibbles], np.full((len(part), 1), ord("\n"), np.uint8)], axis=1)
            handle.write(lines.tobytes())


def decisions(windows, cycles, triggers, samples, settings, seg_log2, slack, drain_clocks):
    fitted = [item.fitted for item in records.schedule(windows, cycles, slack)]
    lost = [item.lost for item in segments.extract(samples, triggers, seg_log2, settings.pretrigger, 0, drain_clocks)]
    return fitted, lost


# Spread of the fit hand-over times over which the lockouts must not change,
# in units of 2.5 ns. The engine's own count is exact, and this covers the
# crossings and a result held at the record manager.
FIT_SLACK = 400
FIT_EVENTS = 16


def robustness(result, samples, settings, seg_log2):
    """Check that lockouts and lost segments stay the same over a range of fit and drain times."""
    windows = [item.window for item in result.fits]
    cycles = [item.cycles for item in result.fits]
    triggers = result.trigger.triggers
    nominal = decisions(windows, cycles, triggers, samples, settings, seg_log2, 0, None)
    floor = (2 << seg_log2) * 80 // 100
    checks = {
        "fit_slack": [-FIT_SLACK, FIT_SLACK],
        "drain_clocks": [floor, 4 * floor],
    }
    report = {}
    for name, values in checks.items():
        stable = True
        for value in values:
            slack = value if name == "fit_slack" else 0
            drain = value if name == "drain_clocks" else None
            if decisions(windows, cycles, triggers, samples, settings, seg_log2, slack, drain) != nominal:
                stable = False
        report[name] = {"range": values, "stable": stable}
    return report


def main():
    parser = argparse.ArgumentParser(description="Write a top-level testbench scenario from the bit-exact model.")
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--seg-log2", type=int, required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=None)
    parser.add_argument("--pulses", type=int, default=3,
                        help="ordinary pulses ahead of the tripping one (r1_holdoff), in all (ordinary, "
                             "port_drift), or while frozen (frozen_train)")
    parser.add_argument("--period-words", type=int, default=PERIOD_WORDS,
                        help="start-to-start spacing of the pulses in clocks (ordinary, port_drift, trace_cut)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a setting of the scenario, for example pretrigger=4095")
    args = parser.parse_args()
    if not 6 <= args.seg_log2 <= 12:
        parser.error("--seg-log2 must lie in 6..12")
    began = time.monotonic()
    seed = args.seed if args.seed is not None else zlib.crc32(args.case.encode())
    args.out.mkdir(parents=True, exist_ok=True)

    # generate the samples
    specs, starts, notes = plan(args.case, args.seg_log2, args.pulses, args.period_words)
    settings = default_settings(args.seg_log2)
    if args.case == "late_trip":
        settings = dataclasses.replace(settings, holdoff=LATE_HOLDOFF, pulse_end=LATE_PULSE_END)
    settings = dataclasses.replace(settings, **CASE_SETTINGS.get(args.case, {}))
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in {entry.name for entry in dataclasses.fields(settings)} or not value:
            parser.error(f"--set {item}: no such setting or no value")
        settings = dataclasses.replace(settings, **{name: int(value, 0)})
    samples, sample_starts = build_samples(specs, starts, args.seg_log2, seed)
    print(f"{args.case}: {len(specs)} pulses, {len(samples) // LANES} words, seed {seed}")

    # run the model, with the run setting off for the whole stream where the case asks
    run_off = args.case in RUN_OFF_CASES
    run_word = len(samples) // LANES if run_off else 0
    result = records.analyze(samples, settings, args.seg_log2, run_word=run_word)
    triggers = result.trigger.triggers
    print(f"{args.case}: {len(triggers)} triggers, {len(result.records)} records, "
          f"{len(result.payloads)} packets, trips at words {result.trigger.trips}")
    if result.open_pulses:
        print(f"{args.case}: warning: pulses {result.open_pulses} have no trailing edge and no record")
    stability = robustness(result, samples, settings, args.seg_log2)
    for name, entry in stability.items():
        if not entry["stable"]:
            print(f"{args.case}: warning: lockout or lost segments change for {name} in {entry['range']}")

    # the model does not follow an edge that finds the fit event queue full
    queue_peak = max((sum(1 for other in result.fits if other.window.word <= item.window.word
                          and other.finish >= item.window.word * records.DP_UNITS) for item in result.fits), default=0)
    if queue_peak > FIT_EVENTS:
        print(f"{args.case}: warning: {queue_peak} fit events wait at once, more than the queue's {FIT_EVENTS}")

    # nor a record closed by the report of the pulse two later before its fits came
    leads = {item.pulse: item.word for item in result.trigger.triggers if item.edge == records.LEAD}
    late_fits = [(item.window.pulse, item.window.edge) for item in result.fits
                 if item.window.pulse + 2 in leads
                 and item.finish + FIT_SLACK >= leads[item.window.pulse + 2] * records.DP_UNITS]
    if late_fits:
        print(f"{args.case}: warning: fits {late_fits} end after the report of the pulse two later")

    # write the files
    write_hex(args.out / "samples.hex", samples)
    writes = settings.writes(run=not run_off) + ([(REG_CONTROL, 0)] if run_off else [])
    with open(args.out / "registers.txt", "w") as handle:
        for addr, data in writes:
            handle.write(f"{addr:04x} {data:08x}\n")
    with open(args.out / "expected.txt", "w") as handle:
        for payload in result.payloads:
            handle.write(payload.hex() + "\n")

    trips = result.trigger.trips
    if "trip_event_ns" in notes:
        pulse_index, event_ns = notes["trip_event_ns"]
        event_sample = sample_starts[pulse_index] + int(round(event_ns / SAMPLE_NS))
        trip = {
            "trip_word": trips[0] if trips else None,
            "event_sample": event_sample,
            "event_word": event_sample // LANES,
            "threshold": result.trigger.threshold,
            "limit_ns": 2000,
        }
        (args.out / "expected_trip.json").write_text(json.dumps(trip, indent=2) + "\n")
        if trips:
            print(f"{args.case}: trip at word {trips[0]}, {trips[0] - event_sample // LANES} clocks after the event")

    scenario = {
        "case": args.case,
        "seg_log2": args.seg_log2,
        "seed": seed,
        "words": len(samples) // LANES,
        "run_word": run_word,
        "arm_word": 0,
        "drain_clocks": segments.drain_estimate(args.seg_log2),
        "header_dont_care_bytes": list(HEADER_TIMESTAMP),
        "settings": dataclasses.asdict(settings),
        "registers": [[f"{addr:04x}", f"{data:08x}"] for addr, data in writes],
        "pulses": [dict(dataclasses.asdict(spec), start_sample=start) for spec, start in zip(specs, sample_starts)],
        "triggers": [dataclasses.asdict(item) for item in triggers],
        "trips": trips,
        "segments": [{"pulse": item.pulse, "edge": item.edge, "word": item.word, "lost": item.lost,
                      "pre_valid": item.pre_valid} for item in result.segments],
        "fits": [{"pulse": item.window.pulse, "edge": item.window.edge, "fitted": item.fitted,
                  "blocks": item.window.blocks, "status": int(item.result.status), "cycles": item.cycles,
                  "result_ns": item.finish * 2.5} for item in result.fits],
        "open_pulses": result.open_pulses,
        "records": len(result.records),
        "packets": len(result.payloads),
        "stability": stability,
        "fit_queue_peak": queue_peak,
        "late_fits": late_fits,
    }
    (args.out / "scenario.json").write_text(json.dumps(scenario, indent=2, default=float) + "\n")
    print(f"{args.case}: wrote {args.out} in {time.monotonic() - began:.1f} s")
    if trips and "trip_event_ns" in notes and trips[0] < event_sample // LANES:
        print(f"{args.case}: error: trip at word {trips[0]} comes before the event")
        return 1
    if bool(trips) != ("trip_event_ns" in notes):
        print(f"{args.case}: error: trips at {trips} where the case expects {'one' if 'trip_event_ns' in notes else 'none'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
