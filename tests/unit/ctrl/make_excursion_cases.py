#!/usr/bin/env python3
"""Write the trigger and excursion cases for the control testbench from the trigger model."""
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from algedi_model.dsp import Stream  # noqa: E402
from algedi_model.trigger import LEAD, run_triggers  # noqa: E402

QUIET_FREQ = 1000
QUIET_MAG = 20000
IDLE_MAG = 1000
MAG_ON = 4000
WINDOW = dict(freq_low=500, freq_high=1500, mag_low=10000, mag_high=40000)

# idle words ahead of each scenario, longer than the quiet run that lets a
# confirmed pulse take a new leading edge
LEAD_IN = 100


def scenario(name, words, leads, trails, holdoff, pulse_end, average_log2, persist, freq=(), mag=()):
    """Return the scenario's settings and stream; freq and mag list (first, last, value) spans."""
    total = LEAD_IN + words
    f = np.full(total, QUIET_FREQ, dtype=np.int64)
    m = np.full(total, QUIET_MAG, dtype=np.int64)
    m[:LEAD_IN] = IDLE_MAG
    for first, last, value in freq:
        f[LEAD_IN + first:LEAD_IN + last + 1] = value
    for first, last, value in mag:
        m[LEAD_IN + first:LEAD_IN + last + 1] = value
    lead = np.zeros(total, dtype=bool)
    trail = np.zeros(total, dtype=bool)
    lane = np.zeros(total, dtype=np.int64)
    for index, word in enumerate(leads):
        lead[LEAD_IN + word] = True
        lane[LEAD_IN + word] = (3 + index) % 8
    for index, word in enumerate(trails):
        trail[LEAD_IN + word] = True
        lane[LEAD_IN + word] = (6 + index) % 8
    f[:LEAD_IN] = 0
    stream = Stream(freq=f, mag=m, gate=np.ones(total, dtype=bool), lead=lead, trail=trail, lane=lane,
                    freq_before=np.zeros(16, dtype=np.int64))
    settings = dict(holdoff=holdoff, pulse_end=pulse_end, average_log2=average_log2, persist=persist,
                    mag_on=MAG_ON, **WINDOW)
    return name, settings, stream


SCENARIOS = [
    # a magnitude dip that starts inside the holdoff is timed from the holdoff's end
    scenario("dip_in_holdoff", 400, [0], [250], 40, 300, 4, 4, mag=[(10, 150, 5000)]),
    # one excursion clock short of the floor L + 12
    scenario("short_dip", 400, [0], [250], 40, 300, 4, 4, mag=[(80, 106, 5000)]),
    # a single-clock frequency glitch stays outside the window for L clocks only
    scenario("glitch", 400, [0], [250], 40, 300, 4, 4, freq=[(100, 100, 200000)]),
    # a frequency step seen through an 8-clock average
    scenario("freq_step", 400, [0], [250], 40, 300, 3, 10, freq=[(120, 399, 3000)]),
    # persistence above the floor
    scenario("long_persist", 400, [0], [250], 40, 300, 1, 31, mag=[(100, 200, 50000)]),
    # excursions before the lead trigger and after pulse_end never count; M
    # stays below mag_on until the lead, as the detector gives it
    scenario("outside_window", 400, [20], [60], 10, 100, 4, 4, mag=[(0, 19, 3000), (130, 250, 5000)]),
    # the check stays armed after the trailing trigger until pulse_end
    scenario("after_trail", 500, [0], [60], 20, 400, 4, 4, mag=[(100, 200, 5000)]),
    # no averaging: thirteen clocks above the window trip at the floor L + 12
    scenario("no_average", 400, [0], [250], 40, 300, 0, 4, freq=[(100, 112, 3000), (200, 211, 3000)]),
    # two pulses with RF off between them, the second one trips on a low frequency
    scenario("two_pulses", 900, [0, 400], [200, 600], 30, 180, 2, 20,
             freq=[(500, 560, -3000)], mag=[(201, 399, IDLE_MAG), (601, 899, IDLE_MAG)]),

    # A phantom edge in idle time whose magnitude lasts the longest spread of
    # one upset is never confirmed, so its window is not armed. One clock more
    # is a pulse, which trips on its own fall.
    scenario("phantom_idle", 400, [100], [101], 10, 300, 4, 4,
             mag=[(0, 99, IDLE_MAG), (100, 106, 6000), (107, 399, IDLE_MAG)]),
    scenario("phantom_confirmed", 400, [100], [101], 10, 300, 4, 4,
             mag=[(0, 99, IDLE_MAG), (100, 107, 6000), (108, 399, IDLE_MAG)]),

    # A phantom edge in idle time takes no number, so the pulse after it takes
    # the number that the phantom's triggers carried, and the pulse after that
    # the next one.
    scenario("phantom_numbering", 700, [100, 200, 500], [101, 300, 600], 10, 80, 4, 4,
             mag=[(0, 99, IDLE_MAG), (100, 106, 6000), (107, 199, IDLE_MAG), (301, 499, IDLE_MAG),
                  (601, 699, IDLE_MAG)]),

    # a lead without a trail, as from a detector flop, is replaced by the next
    # leading edge, which the window takes although no trigger is issued
    scenario("phantom_no_trail", 800, [50, 300], [700], 40, 300, 4, 4,
             mag=[(0, 299, IDLE_MAG), (310, 400, 5000), (701, 799, IDLE_MAG)]),

    # a glitch in a confirmed pulse gives a trail and a lead, which must not
    # restart the window over the pulse's fall
    scenario("glitch_in_pulse", 500, [0, 151], [150, 300], 40, 250, 4, 4,
             mag=[(150, 152, 2000), (301, 499, IDLE_MAG)]),

    # the next pulse's window starts only after 64 clocks below mag_on
    scenario("quiet_short", 400, [0, 165], [100, 300], 40, 80, 4, 4,
             mag=[(100, 164, IDLE_MAG), (215, 265, 5000), (301, 399, IDLE_MAG)]),
    scenario("quiet_long", 400, [0, 166], [100, 300], 40, 80, 4, 4,
             mag=[(100, 165, IDLE_MAG), (216, 266, 5000), (301, 399, IDLE_MAG)]),

    # with no holdoff the check is armed once the pulse is confirmed
    scenario("confirm_arming", 400, [0], [250], 0, 300, 4, 4, mag=[(1, 60, 5000)]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests/cases/ctrl_excursion.txt")
    args = parser.parse_args()
    lines = ["# Generated by tests/unit/ctrl/make_excursion_cases.py from the trigger model; do not edit."]
    first_pulse = 0
    for name, settings, stream in SCENARIOS:
        result = run_triggers(stream, first_pulse=first_pulse, **settings)
        lines.append(f"scenario {name} {settings['holdoff']} {settings['pulse_end']} {settings['average_log2']} "
                     f"{settings['persist']} {settings['freq_low']} {settings['freq_high']} "
                     f"{settings['mag_low']} {settings['mag_high']} {stream.words} {first_pulse} "
                     f"{settings['mag_on']}")
        for k in range(stream.words):
            lines.append(f"w {stream.freq[k]} {stream.mag[k]} {int(stream.lead[k])} {int(stream.trail[k])} "
                         f"{stream.lane[k]}")
        for trigger in result.triggers:
            lines.append(f"t {int(trigger.edge != LEAD)} {trigger.word} {trigger.lane} {trigger.pulse}")
        for word, number in result.numbers:
            lines.append(f"n {word} {number}")
        for word in result.trips:
            lines.append(f"x {word}")
        lines.append("end")
        print(f"{name}: {len(result.triggers)} triggers, windows from {result.window_leads}, "
              f"numbers {[number for _, number in result.numbers]}, trips at {result.trips}, "
              f"threshold {result.threshold}")
        first_pulse = result.next_pulse
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
