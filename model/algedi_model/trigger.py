"""Trigger part of a control copy"""
from dataclasses import dataclass, field

import numpy as np

LEAD = 0
TRAIL = 1

# persistence floor above the average length
PERSIST_MARGIN = 12

# One datapath upset changes M in at most UPSET_SPREAD consecutive clocks. A
# pulse is confirmed after one clock more at or above mag_on, and a confirmed
# pulse takes a new leading edge after QUIET_CLOCKS clocks below mag_on.
UPSET_SPREAD = 7
CONFIRM_CLOCKS = UPSET_SPREAD + 1
QUIET_CLOCKS = 64


@dataclass(frozen=True)
class Trigger:
    edge: int
    word: int
    lane: int
    pulse: int


@dataclass
class TriggerResult:
    triggers: list
    average: np.ndarray
    armed: np.ndarray
    excursion: np.ndarray
    count: np.ndarray
    trips: list
    threshold: int
    next_pulse: int = 0
    leads: list = field(default_factory=list)
    window_leads: list = field(default_factory=list)
    numbers: list = field(default_factory=list)

    @property
    def trip_word(self):
        return self.trips[0] if self.trips else None


def to_signed32(value):
    value = int(value) & 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def sequence(lead, trail, lane, run_word=0, first_pulse=0):
    """Return the lead and trail triggers issued from detector edges while run is set.

    Every lead takes a number here, as it does when every pulse is confirmed
    (see numbered_sequence).
    """
    triggers = []
    pulse = first_pulse
    in_pulse = False
    for word in np.flatnonzero(np.asarray(lead) | np.asarray(trail)):
        word = int(word)
        if word < run_word:
            continue
        if not in_pulse and lead[word]:
            triggers.append(Trigger(LEAD, word, int(lane[word]), pulse))
            pulse += 1
            in_pulse = True
        elif in_pulse and trail[word]:
            triggers.append(Trigger(TRAIL, word, int(lane[word]), pulse - 1))
            in_pulse = False
    return triggers, pulse


# A tap reload is issued this many clocks after a trailing trigger unless a
# leading trigger comes first, and a leading trigger is flagged within the
# following RELOAD_WINDOW clocks.
BLOCK_CLOCKS = 4
TRACE_BLOCKS = 1024
RELOAD_WINDOW = 1023


def reload_delay(seg_log2):
    return (1 << seg_log2) + BLOCK_CLOCKS * TRACE_BLOCKS


def reload_words(triggers, seg_log2, extra=()):
    """Return the trigger words at which a tap reload is issued.

    extra lists further reloads (after a training or a cut pulse) in the same
    word numbering as the triggers.
    """
    delay = reload_delay(seg_log2)
    ordered = sorted(triggers, key=lambda item: item.word)
    issued = set(int(word) for word in extra)
    for index, item in enumerate(ordered):
        if item.edge != TRAIL:
            continue
        following = [other.word for other in ordered[index + 1:] if other.edge == LEAD]
        if not following or following[0] > item.word + delay:
            issued.add(item.word + delay)
    return sorted(issued)


def reload_flagged(lead_word, reloads):
    """True when a leading trigger falls inside the window of a reload."""
    return any(0 < lead_word - word < RELOAD_WINDOW for word in reloads)


def moving_average(freq, average_log2, freq_before=None):
    """Return (sum of the last 2^average_log2 clock frequencies) >>> average_log2 for every clock."""
    length = 1 << average_log2
    history = np.zeros(length - 1, dtype=np.int64)
    if freq_before is not None and length > 1:
        known = np.asarray(freq_before, dtype=np.int64)[-(length - 1):]
        history[len(history) - len(known):] = known
    values = np.concatenate([history, np.asarray(freq, dtype=np.int64)])
    running = np.concatenate([[0], np.cumsum(values)])
    sums = running[length:] - running[:-length]
    return sums >> average_log2


def arming(mag, lead, holdoff, pulse_end, mag_on):
    """Return the armed flag per clock and the words of the leading edges that started a window.

    The check is armed in clock k when holdoff <= k - T < pulse_end, where T
    is the latest leading edge that the window took, and the pulse has been
    confirmed. The copies compare M with mag_on a clock after the word and
    count runs of clocks on one side of it. A run of CONFIRM_CLOCKS at or
    above mag_on confirms the pulse two clocks after its last word, and
    arming follows a clock later. A leading edge restarts the window while
    the pulse is unconfirmed, or once the run below mag_on is QUIET_CLOCKS
    long. Every word is valid here, and the run setting does not gate the
    window, so pulses that take no number are checked too.
    """
    words = len(mag)
    armed = np.zeros(words, dtype=bool)
    window_leads = []
    seen = above = run_above = False
    run_length = 0
    confirmed = active = False
    lead_open = True
    count = 0
    for k in range(words):
        pulse_on = run_above and run_length >= CONFIRM_CLOCKS
        pulse_off = not run_above and run_length == QUIET_CLOCKS
        window_lead = bool(lead[k]) and lead_open
        held = confirmed or (active and pulse_on)
        armed[k] = not window_lead and confirmed and active and holdoff <= count < pulse_end

        # registers for the next clock
        if seen:
            if above != run_above:
                run_above, run_length = above, 1
            elif run_length != QUIET_CLOCKS:
                run_length += 1
        seen, above = True, bool(mag[k] >= mag_on)
        confirmed, lead_open = held and not window_lead, not held or pulse_off
        if window_lead:
            window_leads.append(k)
            active, count = True, 1
        elif active and count != 0xFFFF:
            count += 1
    return armed, window_leads


def numbered_sequence(mag, lead, trail, lane, run_word=0, first_pulse=0, *, mag_on):
    """Return the triggers and the numbers that confirmed pulses take.

    The pulse of the last lead takes the next number in the clock in which
    its window is confirmed, if it has none yet, also when its trail came
    first. A lead carries the next number, or the number of the lead
    before it when the confirmed window does not take it (a glitch inside a
    pulse). A phantom lead therefore shares its number with the next pulse
    that is confirmed. The second list holds (word of the pulse's lead,
    number) in the order in which the numbers are taken.
    """
    triggers = []
    numbers = []
    pulse = first_pulse
    last_number = first_pulse
    last_lead = None
    seen = above = run_above = False
    run_length = 0
    confirmed = active = False
    lead_open = True
    in_pulse = numbered = False
    for k in range(len(mag)):
        enable = k >= run_word
        pulse_on = run_above and run_length >= CONFIRM_CLOCKS
        pulse_off = not run_above and run_length == QUIET_CLOCKS
        window_lead = bool(lead[k]) and enable and lead_open
        held = enable and (confirmed or (active and pulse_on))

        # number the pulse in progress when its window is confirmed
        if held and not confirmed and not window_lead and not numbered:
            numbers.append((last_lead, pulse))
            pulse += 1
            numbered = True

        # leading and trailing triggers
        if enable and lead[k] and not in_pulse:
            last_number = pulse if window_lead else last_number
            last_lead = k
            triggers.append(Trigger(LEAD, k, int(lane[k]), last_number))
            in_pulse, numbered = True, False
        elif enable and trail[k] and in_pulse:
            triggers.append(Trigger(TRAIL, k, int(lane[k]), last_number))
            in_pulse = False

        # registers for the next clock
        if seen:
            if above != run_above:
                run_above, run_length = above, 1
            elif run_length != QUIET_CLOCKS:
                run_length += 1
        seen, above = True, bool(mag[k] >= mag_on)
        confirmed, lead_open = held and not window_lead, not held or pulse_off
        if window_lead:
            active = True
        if not enable:
            active = False
    return triggers, numbers, pulse


def persistence(excursion):
    """Return the count of consecutive excursion clocks ending at each clock."""
    excursion = np.asarray(excursion, dtype=bool)
    index = np.arange(len(excursion))
    last_clear = np.maximum.accumulate(np.where(excursion, -1, index))
    return np.where(excursion, index - last_clear, 0)


def run_triggers(stream, holdoff, pulse_end, average_log2, persist, freq_low, freq_high,
                 mag_low, mag_high, run_word=0, first_pulse=0, *, mag_on):
    """Model the triggers and the excursion check on the per-clock datapath results.

    Register values are taken as written (freq_low and freq_high as 32-bit
    two's complement clock frequencies). Every index is a word index k.
    Triggers and numbers start at run_word, where the run setting is
    switched on, and the excursion check is armed from word 0 whatever
    the run setting.
    """
    if not 0 <= average_log2 <= 4:
        raise ValueError("average_log2 must lie in 0..4")
    triggers, numbers, next_pulse = numbered_sequence(stream.mag, stream.lead, stream.trail, stream.lane, run_word,
                                                      first_pulse, mag_on=mag_on)
    leads = [trigger.word for trigger in triggers if trigger.edge == LEAD]

    # excursion clocks while armed
    average = moving_average(stream.freq, average_log2, stream.freq_before)
    armed, window_leads = arming(stream.mag, stream.lead, holdoff, pulse_end, mag_on)
    outside = ((average < to_signed32(freq_low)) | (average > to_signed32(freq_high))
               | (stream.mag < mag_low) | (stream.mag > mag_high))
    excursion = armed & outside

    # persistence and trips
    threshold = max(int(persist), (1 << average_log2) + PERSIST_MARGIN)
    count = persistence(excursion)
    trips = [int(word) for word in np.flatnonzero(count == threshold)]
    return TriggerResult(triggers, average, armed, excursion, count, trips, threshold, next_pulse, leads,
                         window_leads, numbers)
