"""Fit windows, records and packets"""
import struct
from dataclasses import dataclass, field

import numpy as np

from . import dsp, fit_time
from .fit import FIT_NOT_FITTED, FitResult, fit_edge
from .segments import extract
from .trigger import LEAD, TRAIL, reload_flagged, reload_words, run_triggers

FLAG_LIVE = 0
FLAG_CLOCK_LOSS = 1
FLAG_INTERLOCK = 2
FLAG_NO_TRAIL = 3
FLAG_DUMP = 4
FLAG_RELOAD = 5

# segment flags
SEGMENT_LOST = 0
SEGMENT_SHORT = 1
SEGMENT_BLANKED = 2
SEGMENT_ENTRY_UNCORRECTABLE = 3

MAGIC = 0xA1DE
TYPE_HEADER = 0x01
TYPE_SAMPLES = 0x02
HEADER_BYTES = 72
PACKET_SAMPLES = 512
SLOTS = 32
MAX_BLOCKS = 1024

# time base in units of 2.5 ns
DP_UNITS = 5
SRAM_UNITS = 4

# Crossings around the fit engine. A closed window reaches the engine
# through two dp_clk flag registers and a two-flop synchronizer, an edge
# event through the event queue, and a freed buffer reaches its writer
# three sram_clk steps after the hand-over and through a two-flop
# synchronizer.
CLOSE_UNITS = 3 * DP_UNITS + 2 * SRAM_UNITS
EVENT_UNITS = DP_UNITS + 6 * SRAM_UNITS
RELEASE_UNITS = 3 * SRAM_UNITS + 3 * DP_UNITS


@dataclass
class Window:
    edge: int
    pulse: int
    word: int
    blocks: int
    done_word: int
    block_freq: np.ndarray
    block_gate: np.ndarray


@dataclass
class EdgeFit:
    window: Window
    fitted: bool
    result: object
    finish: int = None
    cycles: int = 0


@dataclass
class Record:
    pulse: int
    flags: int
    lead: object
    trail: object
    lead_fit: EdgeFit
    trail_fit: EdgeFit
    lead_segment: object
    trail_segment: object
    payloads: list = field(default_factory=list)


@dataclass
class ModelResult:
    stream: object
    trigger: object
    segments: list
    fits: list
    records: list
    open_pulses: list

    @property
    def payloads(self):
        return [payload for record in self.records for payload in record.payloads]


def lead_window(stream, lead, trail):
    """Return the leading window: whole blocks from the lead trigger word up to the trail trigger word."""
    available = (stream.words - lead.word) // dsp.BLOCK_CLOCKS
    if trail is None:
        count = min(MAX_BLOCKS, available)
        done = lead.word + dsp.BLOCK_CLOCKS * count
    else:
        count = min(MAX_BLOCKS, (trail.word - lead.word) // dsp.BLOCK_CLOCKS)
        done = min(trail.word, lead.word + dsp.BLOCK_CLOCKS * MAX_BLOCKS)
    block_freq, block_gate = dsp.blocks(stream.freq, stream.gate, lead.word, count)
    return Window(LEAD, lead.pulse, lead.word, count, done, block_freq, block_gate)


def trail_window(stream, trail):
    """Return the trailing window: blocks from the trail trigger word until the first closed gate."""
    available = min(MAX_BLOCKS, (stream.words - trail.word) // dsp.BLOCK_CLOCKS)
    block_freq, block_gate = dsp.blocks(stream.freq, stream.gate, trail.word, available)
    closed = np.flatnonzero(~block_gate)
    if len(closed):
        count = int(closed[0])
        done = trail.word + dsp.BLOCK_CLOCKS * (count + 1)
    else:
        count = available
        done = trail.word + dsp.BLOCK_CLOCKS * count
    return Window(TRAIL, trail.pulse, trail.word, count, done, block_freq[:count], block_gate[:count])


def holds_dropped(window, reached):
    """Return whether a clock that the fit reads for the window was reached by a dropped capture word.

    The leading window reads its whole blocks. The trailing window reads
    its blocks and the block whose gate closed it.
    """
    stop = window.done_word if window.edge == TRAIL else window.word + dsp.BLOCK_CLOCKS * window.blocks
    return bool(np.any(reached[window.word:stop]))


def schedule(windows, cycles, slack=0):
    """Decide which windows are fitted and when each result is handed over.

    The engine takes the edges in trigger order. An edge is not fitted when
    the previous fitted edge of its type still holds the trace buffer at
    its trigger. cycles gives the engine's own count for each window, and
    slack is added to every fitted result. Times are in units of 2.5 ns
    from word 0.
    """
    decided = []
    busy_until = {LEAD: -1, TRAIL: -1}
    engine_free = -1
    order = sorted(range(len(windows)), key=lambda index: (windows[index].word, windows[index].edge))
    for index in order:
        window = windows[index]
        trigger_at = window.word * DP_UNITS
        fitted = busy_until[window.edge] <= trigger_at
        item = EdgeFit(window, fitted, None, cycles=cycles[index])

        # the engine waits for the queue, then for the closed window
        taken = max(engine_free + (fit_time.OUT_DONE + fit_time.QUEUE_WAIT) * SRAM_UNITS, trigger_at + EVENT_UNITS)
        if fitted:
            begin = max(taken, window.done_word * DP_UNITS + CLOSE_UNITS) + fit_time.GRAB * SRAM_UNITS
            item.finish = begin + cycles[index] * SRAM_UNITS + slack
            busy_until[window.edge] = item.finish + RELEASE_UNITS
        else:
            item.finish = taken + (fit_time.SKIP + fit_time.FIN + fit_time.OUT) * SRAM_UNITS
        engine_free = item.finish
        decided.append(item)
    return [item for _, item in sorted(zip(order, decided), key=lambda pair: pair[0])]


def engine_cycles(windows, band, smooth_log2):
    return [fit_time.engine_cycles(window.block_freq, window.block_gate, band, smooth_log2) for window in windows]


def run_fits(windows, band, smooth_log2):
    fits = schedule(windows, engine_cycles(windows, band, smooth_log2))
    for item in fits:
        if item.fitted:
            window = item.window
            item.result = fit_edge(window.block_freq, window.block_gate, window.edge, band, smooth_log2)
        else:
            item.result = FitResult(0, 0, 0, 1 << FIT_NOT_FITTED, 0)
    return fits


def fit_bytes(result):
    return struct.pack(">iIHBBHH", int(result.final_freq), int(result.settling) & 0xFFFFFF,
                       int(result.overshoot) & 0xFFFF, int(result.status) & 0xFF, 0,
                       int(result.blocks) & 0xFFFF, 0)


def segment_bytes(segment):
    flags = ((int(bool(segment.lost)) << SEGMENT_LOST) | (int(bool(segment.short)) << SEGMENT_SHORT)
             | (int(bool(segment.blanked)) << SEGMENT_BLANKED)
             | (int(bool(segment.entry_uncorrectable)) << SEGMENT_ENTRY_UNCORRECTABLE))
    return struct.pack(">HHHBB", segment.length, segment.trigger_offset, segment.pre_valid,
                       segment.lane, flags)


def packet_count(segment):
    count = len(segment.samples)
    return -(-count // PACKET_SAMPLES)


def header_payload(pulse, flags, lead_fit, trail_fit, lead_segment, trail_segment,
                   timestamp=0, uncorrectable=0):
    """Return the 72-byte header packet payload."""
    packets = packet_count(lead_segment) + packet_count(trail_segment)
    payload = struct.pack(">HBBIQBBH", MAGIC, TYPE_HEADER, flags, pulse & 0xFFFFFFFF, timestamp,
                          pulse % SLOTS, 0, packets)
    payload += fit_bytes(lead_fit) + fit_bytes(trail_fit)
    payload += segment_bytes(lead_segment) + segment_bytes(trail_segment)
    payload += struct.pack(">HH", uncorrectable, 0)
    assert len(payload) == HEADER_BYTES
    return payload


def flag_reloads(payloads, leads, reloads):
    """Return the payloads with record flag bit 5 set in the header of every
    pulse whose leading trigger word (leads maps pulse to word) falls in the
    window of one of the reloads."""
    flagged = []
    for payload in payloads:
        if payload[2] == TYPE_HEADER:
            pulse = struct.unpack(">I", payload[4:8])[0]
            if pulse in leads and reload_flagged(leads[pulse], reloads):
                payload = payload[:3] + bytes([payload[3] | 1 << FLAG_RELOAD]) + payload[4:]
        flagged.append(payload)
    return flagged


def sample_payloads(pulse, segment_index, samples):
    """Return the sample packet payloads of one segment."""
    samples = np.asarray(samples, dtype=np.int64)
    payloads = []
    for index, start in enumerate(range(0, len(samples), PACKET_SAMPLES)):
        chunk = samples[start:start + PACKET_SAMPLES]
        head = struct.pack(">HBBIHHHH", MAGIC, TYPE_SAMPLES, segment_index, pulse & 0xFFFFFFFF,
                           index, len(chunk), 0, 0)
        payloads.append(head + chunk.astype(">i2").tobytes())
    return payloads


def analyze(samples, settings, seg_log2, run_word=0, arm_word=0,
            drain_clocks=None, tail_words=8, valid=None, extra_reloads=()):
    """Run the whole model on a sample stream and return every record in send order.

    settings carries the register values (see registers.Settings). Pulses
    whose trailing trigger has not occurred by the end of the stream get no
    record and are listed in open_pulses.

    valid (one flag a word, None for all valid) marks the words that left
    the capture with the valid flag. Their segments are zeroed and flagged,
    but their effect on the filters and the fit is not modelled.
    extra_reloads gives tap reloads after a training or a cut pulse in
    trigger words. Reloads after trailing triggers are derived here.
    """
    stream = dsp.process(samples, settings.mag_on, settings.mag_off, settings.mag_gate, tail_words,
                         keep_samples=False)
    trigger = run_triggers(stream, settings.holdoff, settings.pulse_end, settings.average_log2,
                           settings.persist, settings.freq_low, settings.freq_high,
                           settings.mag_low, settings.mag_high, run_word, mag_on=settings.mag_on)
    segments = extract(samples, trigger.triggers, seg_log2, settings.pretrigger, arm_word, drain_clocks, valid)
    reloads = reload_words(trigger.triggers, seg_log2, extra_reloads)

    # Pair triggers into pulses. Only a confirmed pulse takes a number and
    # opens a record, and the first segment and fit of each edge that carry
    # its number fill the record, a phantom's among them.
    numbered = {number for _, number in trigger.numbers}
    pulses = {}
    for item, segment in zip(sorted(trigger.triggers, key=lambda entry: entry.word), segments):
        if item.pulse in numbered:
            pulses.setdefault(item.pulse, {}).setdefault(item.edge, (item, segment))

    # windows and fits
    windows = []
    for number in sorted(pulses):
        lead, _ = pulses[number][LEAD]
        trail = pulses[number].get(TRAIL, (None, None))[0]
        windows.append(lead_window(stream, lead, trail))
        if trail is not None:
            windows.append(trail_window(stream, trail))
    fits = run_fits(windows, settings.fit_band, settings.fit_smooth)
    fit_of = {(item.window.pulse, item.window.edge): item for item in fits}

    # records in pulse order
    records = []
    open_pulses = []
    leads = [item.word for item in trigger.triggers if item.edge == LEAD]
    for number in sorted(pulses):
        if TRAIL not in pulses[number]:
            open_pulses.append(number)
            continue
        lead, lead_segment = pulses[number][LEAD]
        trail, trail_segment = pulses[number][TRAIL]
        following = [word for word in leads if word > lead.word]
        stop = following[0] if following else stream.words
        flags = 0
        if any(lead.word <= word < stop for word in trigger.trips):
            flags |= 1 << FLAG_INTERLOCK
        if reload_flagged(lead.word, reloads):
            flags |= 1 << FLAG_RELOAD
        lead_fit = fit_of[(number, LEAD)]
        trail_fit = fit_of[(number, TRAIL)]
        record = Record(number, flags, lead, trail, lead_fit, trail_fit, lead_segment, trail_segment)
        record.payloads.append(header_payload(number, flags, lead_fit.result, trail_fit.result,
                                              lead_segment, trail_segment))
        record.payloads += sample_payloads(number, 0, lead_segment.samples)
        record.payloads += sample_payloads(number, 1, trail_segment.samples)
        records.append(record)
    return ModelResult(stream, trigger, segments, fits, records, open_pulses)
