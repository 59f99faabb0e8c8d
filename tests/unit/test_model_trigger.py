"""Trigger and excursion model checks"""
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from algedi_model import trigger  # noqa: E402

WORDS = 3000


MAG_ON = 4000
IDLE_MAG = 500


def reference(stream, holdoff, pulse_end, average_log2, persist, low, high, mag_low, mag_high, run_word,
              mag_on=MAG_ON):
    """Clock-by-clock model of one trigger part, written as the RTL would run it.

    A window that is open in clock k holds its pulse as confirmed from the
    next clock on when M was at or above mag_on in words k - 9 .. k - 2. A
    leading edge in clock k starts a window unless the pulse was held in
    clock k - 1 and M was not below mag_on in all of words k - 66 .. k - 3.
    The pulse of the last lead takes the next number in the clock in which
    its window is first held while run is set, and a lead that starts no
    window carries the number of the lead before it. The window and the
    check do not depend on the run setting.
    """
    length = 1 << average_log2
    known = [0] * 16 + [int(value) for value in stream.freq_before]
    history = known[len(known) - (length - 1):] if length > 1 else []
    threshold = max(persist, length + 12)
    in_pulse = False
    since_lead = None
    confirmed = False
    lead_open = True
    pulse = 0
    last = 0
    numbered = False
    count = 0
    above = [bool(value >= mag_on) for value in stream.mag]

    def all_of(first, last, level):
        return first >= 0 and all(above[word] == level for word in range(first, last + 1))

    triggers, trips, averages, armed_clocks = [], [], [], []
    for k in range(stream.words):
        # the window's pulse
        held = since_lead is not None and (confirmed or all_of(k - 9, k - 2, True))
        window_lead = bool(stream.lead[k]) and lead_open

        # numbers and edges
        if k >= run_word and held and not confirmed and not window_lead and not numbered:
            pulse += 1
            numbered = True
        if k >= run_word:
            if not in_pulse and stream.lead[k]:
                last = pulse if window_lead else last
                triggers.append((0, k, int(stream.lane[k]), last))
                in_pulse = True
                numbered = False
            elif in_pulse and stream.trail[k]:
                triggers.append((1, k, int(stream.lane[k]), last))
                in_pulse = False
        armed = not window_lead and confirmed and since_lead is not None and holdoff <= since_lead < pulse_end
        confirmed = held and not window_lead
        lead_open = not held or all_of(k - 65, k - 2, False)
        if window_lead:
            since_lead = 0

        # average over the last L clocks, this one included
        window = history + [int(stream.freq[k])]
        average = sum(window) // length
        history = window[1:]
        averages.append(average)

        # excursion and persistence
        armed_clocks.append(armed)
        outside = average < low or average > high or stream.mag[k] < mag_low or stream.mag[k] > mag_high
        count = count + 1 if armed and outside else 0
        if count == threshold:
            trips.append(k)
        if since_lead is not None:
            since_lead += 1
    return triggers, trips, averages, armed_clocks


def synthetic_stream(seed):
    rng = np.random.default_rng(seed)
    freq = rng.integers(-40, 40, WORDS) + 1000
    mag = np.full(WORDS, IDLE_MAG)
    lead = np.zeros(WORDS, dtype=bool)
    trail = np.zeros(WORDS, dtype=bool)
    lane = rng.integers(0, 8, WORDS)
    starts = [50, 700, 760, 1500, 2400]
    for index, start in enumerate(starts):
        stop = start + 400 if index != 1 else start + 30
        lead[start] = True
        trail[stop] = True
        mag[start:stop + 1] = 5000
    # an edge before run and a frequency step and a magnitude dip inside pulses
    lead[10] = True
    trail[20] = True
    freq[1700:1800] += 120
    mag[2600:2650] = 3000
    freq[2000:2060] -= 200
    return SimpleNamespace(freq=freq, mag=mag, lead=lead, trail=trail, lane=lane,
                           freq_before=rng.integers(-40, 40, 8) + 1000, words=WORDS)


def test_against_clock_model():
    for seed, (holdoff, pulse_end, average_log2, persist) in enumerate(
            [(40, 300, 4, 16), (10, 350, 0, 3), (40, 300, 2, 40), (0, 500, 3, 25)]):
        stream = synthetic_stream(seed)
        args = (holdoff, pulse_end, average_log2, persist, 1000 - 25, 1000 + 25, 4500, 5500)
        result = trigger.run_triggers(stream, *args, run_word=30, mag_on=MAG_ON)
        triggers, trips, averages, armed = reference(stream, *args, 30)
        got = [(item.edge, item.word, item.lane, item.pulse) for item in result.triggers]
        print(f"case {seed}: {len(triggers)} triggers, trips {trips}")
        assert got == triggers
        assert result.trips == trips
        assert list(result.average) == averages
        assert list(result.armed) == armed
        assert trips


def test_run_off_arms():
    # with the run setting off the check trips as with it on, and no edge takes a number
    stream = synthetic_stream(5)
    args = (40, 300, 4, 16, 1000 - 25, 1000 + 25, 4500, 5500)
    running = trigger.run_triggers(stream, *args, mag_on=MAG_ON)
    stopped = trigger.run_triggers(stream, *args, run_word=WORDS, mag_on=MAG_ON)
    _, trips, _, armed = reference(stream, *args, WORDS)
    print(f"run off: trips {stopped.trips}, {len(stopped.triggers)} triggers")
    assert stopped.trips == running.trips == trips and trips
    assert list(stopped.armed) == armed
    assert not stopped.triggers and not stopped.numbers


def test_persistence_floor():
    stream = synthetic_stream(9)
    result = trigger.run_triggers(stream, 40, 300, 4, 3, 1000 - 25, 1000 + 25, 4500, 5500, run_word=30, mag_on=MAG_ON)
    assert result.threshold == 16 + 12
    result = trigger.run_triggers(stream, 40, 300, 1, 40, 1000 - 25, 1000 + 25, 4500, 5500, run_word=30, mag_on=MAG_ON)
    assert result.threshold == 40
    print("persistence: floor of L + 12 applied")


def test_signed_limits():
    stream = synthetic_stream(3)
    stream.freq = stream.freq - 2000
    stream.freq_before = stream.freq_before - 2000
    low = (-1000 - 25) & 0xFFFFFFFF
    high = (-1000 + 25) & 0xFFFFFFFF
    result = trigger.run_triggers(stream, 40, 300, 4, 16, low, high, 4500, 5500, run_word=30, mag_on=MAG_ON)
    _, trips, _, _ = reference(stream, 40, 300, 4, 16, -1025, -975, 4500, 5500, 30)
    print(f"signed limits: trips {result.trips}")
    assert result.trips == trips and trips


def idle_stream(words, lead=(), trail=(), high=()):
    """Idle magnitudes, 20,000 in the (first, last) spans of high, edges at the given words."""
    mag = np.full(words, IDLE_MAG)
    for first, last in high:
        mag[first:last + 1] = 20000
    flags = {name: np.zeros(words, dtype=bool) for name in ("lead", "trail")}
    for word in lead:
        flags["lead"][word] = True
    for word in trail:
        flags["trail"][word] = True
    return SimpleNamespace(freq=np.full(words, 1000), mag=mag, lane=np.zeros(words, dtype=int),
                           freq_before=np.full(8, 1000), words=words, **flags)


def check(stream, holdoff=0, pulse_end=300):
    """Run the model and the clock model with a magnitude window of 10,000 to 40,000 and L = 1."""
    args = (holdoff, pulse_end, 0, 13, 0, 2000, 10000, 40000)
    result = trigger.run_triggers(stream, *args, mag_on=MAG_ON)
    _, trips, _, armed = reference(stream, *args, 0)
    assert result.trips == trips and list(result.armed) == armed
    return result


def test_phantom_edge():
    # an edge with M above mag_on for the longest spread of one upset is never armed
    for clocks, tripped in ((7, False), (8, True)):
        result = check(idle_stream(400, lead=[100], trail=[101], high=[(100, 99 + clocks)]))
        print(f"phantom edge, {clocks} clocks above mag_on: trips {result.trips}")
        assert bool(result.trips) == tripped


def test_first_armed_clock():
    # M above mag_on from the leading edge: armed ten clocks after it
    result = check(idle_stream(400, lead=[100], trail=[300], high=[(100, 300)]), 0, 150)
    assert int(np.flatnonzero(result.armed)[0]) == 110 and not result.trips


def test_glitch_in_pulse():
    # a trailing and a leading edge inside a confirmed pulse leave the window where it was
    stream = idle_stream(600, lead=[100, 252], trail=[250, 400], high=[(100, 400)])
    stream.mag[250:253] = IDLE_MAG
    result = check(stream, 40, 280)
    assert result.window_leads == [100] and not result.trips


def test_quiet_restart():
    # after a confirmed pulse the next window waits for 64 clocks below mag_on
    for gap, restarted in ((63, False), (64, True)):
        second = 201 + gap + 2
        stream = idle_stream(600, lead=[100, second], trail=[200, 500], high=[(100, 200), (second, 500)])
        stream.mag[second + 50:second + 100] = 5000
        result = check(stream, 40, 80)
        print(f"second edge {gap} clocks after the fall: windows from {result.window_leads}, trips {result.trips}")
        assert (len(result.window_leads) == 2) == restarted == bool(result.trips)


def test_lead_without_trail():
    # the next leading edge replaces an unconfirmed one that the sequencer still holds open
    stream = idle_stream(800, lead=[50, 300], trail=[600], high=[(300, 600)])
    stream.mag[310:400] = 5000
    result = check(stream, 40, 250)
    assert [item.word for item in result.triggers] == [50, 600]
    assert result.window_leads == [50, 300] and result.trips == [340 + 12]
