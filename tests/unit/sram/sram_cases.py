#!/usr/bin/env python3
"""Write the stimulus and the expected record payloads for the SRAM controller testbench."""
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from algedi_model import records  # noqa: E402

SLOT_WORDS = 16384
SEGMENT_WORDS = 8192
PULSE_FROZEN = 2
PULSE_NO_TRAIL = 3
PULSE_INTERLOCK = 1
PULSE_CLOCK_LOSS = 0
PULSE_RELOAD = 4
PULSE_RESTART = 5
UNCORRECTABLE_SAMPLE = -0x8000
FIT_NOT_FITTED = 1


def data_positions(count):
    positions = []
    value = 3
    while len(positions) < count:
        if value & (value - 1):
            positions.append(value)
        value += 1
    return positions


POSITIONS = data_positions(12)


def encode(sample):
    """18-bit codeword {parity, check[4:0], data[11:0]} of a 12-bit sample."""
    data = sample & 0xFFF
    check = 0
    for bit in range(5):
        parity = 0
        for index, position in enumerate(POSITIONS):
            if (position >> bit) & 1:
                parity ^= (data >> index) & 1
        check |= parity << bit
    code = data | (check << 12)
    return code | ((bin(code).count("1") & 1) << 17)


def pack(codes):
    """72-bit SRAM word of four codewords, lane order low to high."""
    word = 0
    for lane, code in enumerate(codes):
        word |= code << (18 * lane)
    return word


@dataclass
class Segment:
    lost: bool = False
    short: bool = False
    lane: int = 0
    trigger_offset: int = 0
    length: int = 0
    pre_valid: int = 0
    samples: np.ndarray = field(default_factory=lambda: np.zeros(0, dtype=np.int64))
    words: list = field(default_factory=list)
    clean: list = field(default_factory=list)
    blanked: bool = False
    entry_uncorrectable: bool = False


@dataclass
class Fit:
    final_freq: int = 0
    settling: int = 0
    overshoot: int = 0
    status: int = 1 << FIT_NOT_FITTED
    blocks: int = 0


class Case:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.expected = []
        self.segments = {}
        self.fits = {}
        self.deferred = []

    def emit(self, *items):
        self.lines.append(" ".join(str(item) for item in items))

    def segment(self, length, singles=0, doubles=0, short=False, blanked=False):
        """Return a stored segment of random samples with planted codeword errors."""
        samples = np.array([self.random.randrange(-2048, 2048) for _ in range(8 * length)], dtype=np.int64)
        codes = [encode(int(value)) for value in samples]
        sent = samples.copy()
        chosen = self.random.sample(range(len(codes)), singles + doubles)
        for index in chosen[singles:]:
            first, second = self.random.sample(range(18), 2)
            codes[index] ^= (1 << first) | (1 << second)
            sent[index] = UNCORRECTABLE_SAMPLE
        clean_codes = list(codes)
        for index in chosen[:singles]:
            codes[index] ^= 1 << self.random.randrange(18)
        words = [pack(codes[start:start + 4]) for start in range(0, len(codes), 4)]
        clean = [pack(clean_codes[start:start + 4]) for start in range(0, len(codes), 4)]
        pre = self.random.randrange(0, length)
        return Segment(False, short, self.random.randrange(8), pre, length, pre, sent, words, clean, blanked)

    def pulse(self, number, flags=0, timestamp=None):
        if timestamp is None:
            timestamp = self.random.getrandbits(64)
        self.emit("pulse", number, f"{timestamp:016x}", f"{flags:02x}")
        return timestamp

    def desc(self, unit, number, item, rate=50, upset=0):
        self.emit("desc", unit, number, int(item.lost), int(item.short), item.lane, item.trigger_offset,
                  item.length if not item.lost else 0, item.pre_valid, len(item.words), rate,
                  int(item.blanked) | int(item.entry_uncorrectable) << 1,
                  f"{upset:x}")
        for word in item.words:
            self.emit("word", f"{word:018x}")

    def fit(self, number, edge, item, upset=0):
        self.emit("fit", number, edge, f"{item.status:02x}", f"{item.final_freq & 0xFFFFFFFF:08x}",
                  f"{item.settling:06x}", f"{item.overshoot:04x}", f"{item.blocks:03x}", f"{upset:x}")

    def random_fit(self):
        return Fit(self.random.randrange(-2**31, 2**31), self.random.getrandbits(24), self.random.getrandbits(16),
                   self.random.getrandbits(6), self.random.randrange(1024))

    def expect_record(self, label, number, flags, timestamp, lead, trail, lead_fit, trail_fit, segments=True,
                      seen=None, header_extra=0, segment_extra=(0, 0), header_xor=None):
        """Queue the header and sample packets of one record.

        A header word with a double error reads back as seen (pulse number)
        and header_xor (byte offset to mask); header_extra and segment_extra
        are the uncorrectable header words that each packet must count.
        """
        seen = number if seen is None else seen
        uncorrectable = header_extra
        empty = Segment()
        if segments:
            head_lead, head_trail = lead, trail
        else:
            # segment fields as described, but no samples follow
            head_lead = Segment(lead.lost, lead.short, lead.lane, lead.trigger_offset, lead.length, lead.pre_valid,
                                blanked=lead.blanked, entry_uncorrectable=lead.entry_uncorrectable)
            head_trail = Segment(trail.lost, trail.short, trail.lane, trail.trigger_offset, trail.length,
                                 trail.pre_valid, blanked=trail.blanked,
                                 entry_uncorrectable=trail.entry_uncorrectable)
        payloads = []
        if segments:
            for index, item in enumerate((lead, trail)):
                for payload in records.sample_payloads(seen, index, item.samples):
                    chunk = np.frombuffer(payload[16:], dtype=">i2")
                    count = int(np.sum(chunk == UNCORRECTABLE_SAMPLE))
                    uncorrectable += count
                    count += segment_extra[index]
                    payloads.append(payload[:12] + count.to_bytes(2, "big") + payload[14:])
        header = records.header_payload(seen, flags, lead_fit, trail_fit, head_lead, head_trail,
                                        timestamp=timestamp, uncorrectable=uncorrectable)
        for offset, mask in (header_xor or {}).items():
            header = header[:offset] + bytes([header[offset] ^ mask]) + header[offset + 1:]
        self.expected.append((label, header))
        for index, payload in enumerate(payloads):
            self.expected.append((f"{label}.{index}", payload))
        del empty

    def full_pulse(self, label, number, flags=0, lead=None, trail=None, rate=50, fits_first=False,
                   concurrent=False, segments=True, live=False, expect=True):
        timestamp = self.pulse(number, flags)
        lead = lead or self.segment(self.random.randrange(20, 120))
        trail = trail or self.segment(self.random.randrange(20, 120))
        lead_fit, trail_fit = self.random_fit(), self.random_fit()
        if fits_first:
            self.fit(number, 0, lead_fit)
            self.fit(number, 1, trail_fit)
        self.desc(0, number, lead, rate)
        if not concurrent:
            self.emit("idle_drain")
        self.desc(1, number, trail, rate)
        if not fits_first:
            self.fit(number, 0, lead_fit)
            self.fit(number, 1, trail_fit)
        self.emit("idle")
        record_flags = 0
        if live:
            record_flags |= 1 << records.FLAG_LIVE
        if flags & (1 << PULSE_CLOCK_LOSS):
            record_flags |= 1 << records.FLAG_CLOCK_LOSS
        if flags & (1 << PULSE_INTERLOCK):
            record_flags |= 1 << records.FLAG_INTERLOCK
        if flags & (1 << PULSE_NO_TRAIL):
            record_flags |= 1 << records.FLAG_NO_TRAIL
        if flags & (1 << PULSE_RELOAD):
            record_flags |= 1 << records.FLAG_RELOAD
        record = (label, number, record_flags, timestamp, lead, trail, lead_fit, trail_fit, segments)
        if expect:
            self.expect_record(*record)
        else:
            self.deferred.append(record)
        self.segments[number] = (lead, trail, timestamp, lead_fit, trail_fit, record_flags)
        return lead, trail

    def expect_deferred(self):
        for record in self.deferred:
            self.expect_record(*record)
        self.deferred = []


def build(seed):
    case = Case(seed)
    case.emit("break_tags", "records=1 scrub=2 double=3 frozen=4 dump=5 header=6 counts=7 stale=8 reset=9 bytes=10 bus=11",
              "kept=12 completed=13 turnaround=14 queue=15 hazard=16 dropped=17 entry=18 flag=19 claims=21 returns=22 scrub_returns=23")

    # stale scrub copies: single errors ahead of the first drain into slot 0
    for word in range(0, 200):
        case.emit("preload", word, f"{1 << case.random.randrange(72):018x}")
    case.emit("reset", 10)

    # Let the scrubber get ahead, so the drain overtakes it word by word. The
    # wait sets the phase of the scrub reads against the drain words, and at
    # 153 cycles a scrub read meets a word written in the two cycles before,
    # so the read stall after a write is exercised.
    case.emit("wait", 153)
    lead = case.segment(100)
    case.full_pulse("pulse32", 32, lead=lead, rate=20)
    case.emit("check_stale")

    # ordinary records with corrected and uncorrectable samples
    lead = case.segment(100, singles=6, doubles=2)
    trail = case.segment(64, singles=3, doubles=0)
    case.full_pulse("pulse1", 1, lead=lead, trail=trail)
    lost = Segment(lost=True)
    trail = case.segment(37, singles=1, doubles=1, short=True)
    case.full_pulse("pulse2", 2, flags=(1 << PULSE_INTERLOCK) | (1 << PULSE_CLOCK_LOSS), lead=lost, trail=trail,
                    fits_first=True)
    case.full_pulse("pulse3", 3, lead=case.segment(70), trail=case.segment(90), concurrent=True, rate=100)

    # no trailing edge, told by a second pulse report
    timestamp = case.pulse(6, 0)
    lead = case.segment(30)
    lead_fit = case.random_fit()
    case.desc(0, 6, lead)
    case.fit(6, 0, lead_fit)
    case.emit("idle_drain")
    case.emit("wait", 50)
    case.pulse(6, 1 << PULSE_NO_TRAIL, 0)
    case.emit("idle")
    case.expect_record("pulse6", 6, 1 << records.FLAG_NO_TRAIL, timestamp, lead, Segment(lost=True), lead_fit, Fit())

    # scrubbers: one corrected and one flagged word each
    case.emit("scrub_probe")
    case.emit("header_probe", 9, 163)

    # freeze from pulse 5 on: pulse 4 started before it and still completes into its slot
    lead1, trail1, timestamp1, lead_fit1, trail_fit1, flags1 = case.segments[1]
    lead2, trail2 = case.segments[2][:2]
    lead3, trail3 = case.segments[3][:2]
    timestamp4 = case.pulse(4, 0)
    case.emit("wait", 20)
    case.emit("freeze", 5)
    case.emit("wait", 20)
    lead4, trail4 = case.segment(40), case.segment(50)
    lead_fit4, trail_fit4 = case.random_fit(), case.random_fit()
    case.desc(0, 4, lead4)
    case.desc(1, 4, trail4)
    case.fit(4, 0, lead_fit4)
    case.fit(4, 1, trail_fit4)
    case.emit("idle")
    case.expect_record("pulse4", 4, 0, timestamp4, lead4, trail4, lead_fit4, trail_fit4)
    for item, base in ((lead4, 0), (trail4, SEGMENT_WORDS)):
        for offset in (0, len(item.words) - 1):
            case.emit("check_sram", 4 * SLOT_WORDS + base + offset, f"{item.words[offset]:018x}",
                      f"{item.clean[offset]:018x}", "completed")

    # live pulses keep the ring, even one whose report says it is not frozen
    case.full_pulse("frozen33", 33, flags=1 << PULSE_FROZEN, segments=False, live=True)
    case.full_pulse("frozen34", 34, flags=1 << PULSE_FROZEN, segments=False, live=True)
    case.full_pulse("frozen67", 67, flags=0, segments=False, live=True)
    for number, item, base in ((1, lead1, 0), (1, trail1, SEGMENT_WORDS), (2, trail2, SEGMENT_WORDS)):
        for offset in (0, len(item.words) // 2, len(item.words) - 1):
            case.emit("check_sram", (number % 32) * SLOT_WORDS + base + offset, f"{item.words[offset]:018x}",
                      f"{item.clean[offset]:018x}", "frozen")
    for item, base in ((lead3, 0), (trail3, SEGMENT_WORDS)):
        for offset in (0, len(item.words) // 2, len(item.words) - 1):
            case.emit("check_sram", 3 * SLOT_WORDS + base + offset, f"{item.words[offset]:018x}",
                      f"{item.clean[offset]:018x}", "kept")

    # dump of the frozen slot 1
    case.emit("dump", 1)
    case.emit("idle")
    case.expect_record("dump1", 1, flags1 | (1 << records.FLAG_DUMP), timestamp1, lead1, trail1, lead_fit1, trail_fit1)
    case.emit("release")
    case.emit("wait", 20)
    case.full_pulse("pulse35", 35)

    # the pulse two back is closed when its successor's successor starts, and
    # its complete successor waits for it
    timestamp42 = case.pulse(42, 0)
    lead42 = case.segment(25)
    fit42 = case.random_fit()
    case.desc(0, 42, lead42)
    case.fit(42, 0, fit42)
    case.emit("idle")
    case.full_pulse("pulse43", 43, expect=False)
    case.expect_record("pulse42", 42, 1 << records.FLAG_NO_TRAIL, timestamp42, lead42, Segment(lost=True), fit42, Fit())
    case.expect_deferred()
    case.full_pulse("pulse44", 44)

    # a stalled record stream: records wait in the queue, a dump takes its turn
    case.emit("stall", 20000)
    for number in (45, 46, 47):
        timestamp = case.pulse(number, 0)
        lead, trail = case.segment(16), case.segment(16)
        lead_fit, trail_fit = case.random_fit(), case.random_fit()
        case.desc(0, number, lead, 100)
        case.desc(1, number, trail, 100)
        case.fit(number, 0, lead_fit)
        case.fit(number, 1, trail_fit)
        case.segments[number] = (lead, trail, timestamp, lead_fit, trail_fit, 0)
        case.emit("idle_drain")
        case.emit("wait", 200)
        if number == 46:
            # the dump was asked for after pulse 46 completed, but goes first
            case.emit("dump", 1)
            case.emit("wait", 20)
            case.expect_record("dump1b", 1, flags1 | (1 << records.FLAG_DUMP), timestamp1, lead1, trail1, lead_fit1,
                               trail_fit1)
        case.expect_record(f"pulse{number}", number, 0, timestamp, lead, trail, lead_fit, trail_fit)
    case.emit("idle")

    # Resets while the readout counts a record, with its reads in the command
    # stages, the SRAM's read pipeline and the queue's return registers, one
    # for each stage a read passes, then resets with a scrub read in each of
    # its seven stages. A reset loses the record, and the next record must come out
    # whole: the queue returns no word of a read granted before the reset.
    # These resets draw from a stream of their own, so the cases after them
    # keep their draws.
    stream = case.random
    case.random = random.Random(seed + 5000)
    for delay in range(8):
        case.pulse(50, 0)
        case.desc(0, 50, case.segment(60), rate=100)
        case.emit("idle_drain")
        case.desc(1, 50, case.segment(60), rate=100)
        case.fit(50, 0, case.random_fit())
        case.fit(50, 1, case.random_fit())
        case.emit("reset_in_read", 8, delay, 0)
        case.full_pulse(f"read_reset{delay}", 51)
    for delay in range(7):
        case.emit("reset_in_read", 8, delay, 1)
    case.full_pulse("scrub_reset", 52)
    case.random = stream

    # reset in mid-drain, then traffic in the first cycle after it
    case.pulse(40, 0)
    case.desc(0, 40, case.segment(100), rate=30)
    case.emit("wait", 80)
    case.emit("reset", 6)
    case.full_pulse("pulse41", 41, rate=100)

    # a leading descriptor with its drain and a fit ahead of the pulse report
    lead, trail = case.segment(40), case.segment(30)
    lead_fit, trail_fit = case.random_fit(), case.random_fit()
    case.desc(0, 42, lead, 100)
    case.fit(42, 0, lead_fit)
    case.emit("wait", 120)
    timestamp = case.pulse(42, 0)
    case.desc(1, 42, trail)
    case.fit(42, 1, trail_fit)
    case.emit("idle")
    case.expect_record("early42", 42, 0, timestamp, lead, trail, lead_fit, trail_fit)
    for item, base in ((lead, 0), (trail, SEGMENT_WORDS)):
        for offset in (0, len(item.words) - 1):
            case.emit("check_sram", 10 * SLOT_WORDS + base + offset, f"{item.words[offset]:018x}",
                      f"{item.clean[offset]:018x}", "early")

    # the later pulse completes first and waits for the earlier one
    parts = {}
    for number in (43, 44):
        parts[number] = (case.pulse(number, 0), case.segment(24), case.segment(24), case.random_fit(),
                         case.random_fit())
        case.emit("wait", 20)
    for unit in (0, 1):
        for number in (43, 44):
            case.desc(unit, number, parts[number][1 + unit])
    for number in (44, 43):
        case.fit(number, 0, parts[number][3])
        case.fit(number, 1, parts[number][4])
    case.emit("idle")
    for number in (43, 44):
        timestamp, lead, trail, lead_fit, trail_fit = parts[number]
        case.expect_record(f"order{number}", number, 0, timestamp, lead, trail, lead_fit, trail_fit)

    # a claim drops the record of its entry waiting in the readout queue
    case.emit("stall", 3000)
    for number in (45, 46, 78):
        timestamp = case.pulse(number, 0)
        lead, trail = case.segment(16), case.segment(16)
        lead_fit, trail_fit = case.random_fit(), case.random_fit()
        case.desc(0, number, lead, 100)
        case.desc(1, number, trail, 100)
        case.fit(number, 0, lead_fit)
        case.fit(number, 1, trail_fit)
        case.emit("idle_drain")
        case.emit("wait", 200)
        if number != 46:
            case.expect_record(f"claim{number}", number, 0, timestamp, lead, trail, lead_fit, trail_fit)
    case.emit("idle")
    case.emit("check_dropped", 1)

    # a release between two live pulses moves neither live entry
    lead47 = case.segments[47][0]
    case.emit("freeze", 79)
    case.emit("wait", 20)
    live = {}
    for number in (79, 80):
        live[number] = (case.pulse(number, 1 << PULSE_FROZEN), case.segment(20), case.segment(20),
                        case.random_fit(), case.random_fit())
        case.emit("wait", 40)
        if number == 79:
            case.emit("release")
            case.emit("wait", 20)
    for number in (79, 80):
        timestamp, lead, trail, lead_fit, trail_fit = live[number]
        case.desc(0, number, lead)
        case.desc(1, number, trail)
        case.fit(number, 0, lead_fit)
        case.fit(number, 1, trail_fit)
    case.emit("idle")
    for number in (79, 80):
        timestamp, lead, trail, lead_fit, trail_fit = live[number]
        case.expect_record(f"live{number}", number, 1 << records.FLAG_LIVE, timestamp, lead, trail, lead_fit,
                           trail_fit, segments=False)
    case.emit("check_sram", 15 * SLOT_WORDS, f"{lead47.words[0]:018x}", f"{lead47.clean[0]:018x}", "ring")
    for offset in (0, SEGMENT_WORDS):
        case.emit("check_sram", 16 * SLOT_WORDS + offset, f"{0:018x}", f"{0:018x}", "ring")
    lead81, trail81 = case.full_pulse("pulse81", 81)
    case.emit("check_sram", 17 * SLOT_WORDS, f"{lead81.words[0]:018x}", f"{lead81.clean[0]:018x}", "after")

    # a descriptor and a fit of a closed pulse are dropped without a write
    case.desc(1, 70, case.segment(10))
    case.fit(70, 1, case.random_fit())
    case.full_pulse("pulse82", 82)
    case.emit("check_sram", 6 * SLOT_WORDS + SEGMENT_WORDS, f"{0:018x}", f"{0:018x}", "closed")

    # A double error in the stored pulse number and trailing descriptor: the
    # header counts both words, every sample packet counts the pulse number
    # and the trailing packets also count their descriptor.
    timestamp = case.pulse(83, 0)
    lead, trail = case.segment(150, doubles=1), case.segment(70)
    lead_fit, trail_fit = case.random_fit(), case.random_fit()
    case.desc(0, 83, lead)
    case.desc(1, 83, trail)
    case.emit("idle_drain")
    case.emit("wait", 20)
    case.emit("header_flip", 8 * 19, f"{(1 << 14) | (1 << 5):018x}")
    case.emit("header_flip", 8 * 19 + 7, f"{(1 << 20) | (1 << 17):018x}")
    case.fit(83, 0, lead_fit)
    case.fit(83, 1, trail_fit)
    case.emit("idle")
    case.expect_record("flip83", 83, 0, timestamp, lead, trail, lead_fit, trail_fit, seen=83 ^ 0x4020,
                       header_extra=2, segment_extra=(1, 2), header_xor={65: 0x12})

    # A double error in the packet buffer copy of the trailing fit word is
    # counted in the header packet only; a single error there is corrected.
    timestamp = case.pulse(84, 0)
    lead, trail = case.segment(30, doubles=1), case.segment(40)
    lead_fit, trail_fit = case.random_fit(), case.random_fit()
    case.desc(0, 84, lead)
    case.desc(1, 84, trail)
    case.fit(84, 0, lead_fit)
    case.fit(84, 1, trail_fit)
    case.emit("buffer_flip", 20, 4, f"{(1 << 7) | 1:018x}")
    case.emit("buffer_flip", 20, 2, f"{1 << 40:018x}")
    case.emit("idle")
    case.expect_record("flip84", 84, 0, timestamp, lead, trail, lead_fit, trail_fit, header_extra=1,
                       header_xor={43: 0x81})

    review_cases(case)
    case.emit("counts_total")
    case.emit("end")
    return case


def review_cases(case, only=None):
    """Cases of the review rows on the record path, each on its own pulses."""
    chosen = lambda name: only is None or name == only

    # D7: a second report of a pulse whose record has left adds its flag to the
    # header, and the record is sent again whole. A dump shows the flag too. A
    # report of the number with another timestamp carries an upset and is dropped.
    if chosen("late"):
        lead, trail = case.full_pulse("late85", 85)
        timestamp, lead_fit, trail_fit = case.segments[85][2], case.segments[85][3], case.segments[85][4]
        case.emit("wait", 50)
        case.pulse(85, 1 << PULSE_INTERLOCK, timestamp)
        case.emit("idle")
        flags = 1 << records.FLAG_INTERLOCK
        case.expect_record("late85b", 85, flags, timestamp, lead, trail, lead_fit, trail_fit)
        case.pulse(85, 1 << PULSE_CLOCK_LOSS, timestamp ^ 1)
        case.emit("idle")
        case.emit("dump", 85 % 32)
        case.emit("idle")
        case.expect_record("dump85", 85, flags | (1 << records.FLAG_DUMP), timestamp, lead, trail, lead_fit,
                           trail_fit)

    # D8: an upset sets the trailing unit's drain-busy flag between pulses, and
    # the next pulse still completes. An upset clears the leading unit's flag
    # in its drain: the rest of that drain is flushed, pulse 87's record leaves
    # spoiled when pulse 89 starts, and the next pulses are whole.
    if chosen("busy"):
        case.emit("upset_busy", 1, 1)
        case.full_pulse("busy86", 86)
        timestamp = case.pulse(87, 0)
        lead, trail = case.segment(100), case.segment(30)
        lead_fit, trail_fit = case.random_fit(), case.random_fit()
        case.desc(0, 87, lead, 100)
        case.emit("upset_busy_drain", 0)
        case.desc(1, 87, trail)
        case.fit(87, 0, lead_fit)
        case.fit(87, 1, trail_fit)
        case.emit("idle")
        case.full_pulse("busy88", 88, expect=False)
        case.expect_record("any87", 87, 0, timestamp, lead, trail, lead_fit, trail_fit)
        case.expect_deferred()
        case.full_pulse("busy89", 89)

    # D30: an upset in a drain slice's last flag ends pulse 99's leading drain
    # 20 words early. Those words are flushed, so pulse 99's record is spoiled
    # and pulse 100 is whole.
    if chosen("slice"):
        timestamp = case.pulse(99, 0)
        lead, trail = case.segment(60), case.segment(30)
        lead_fit, trail_fit = case.random_fit(), case.random_fit()
        case.emit("early_last", 0, 20)
        case.desc(0, 99, lead, 100)
        case.desc(1, 99, trail)
        case.fit(99, 0, lead_fit)
        case.fit(99, 1, trail_fit)
        case.emit("idle")
        case.expect_record("any99", 99, 0, timestamp, lead, trail, lead_fit, trail_fit)
        case.full_pulse("busy100", 100)

    # D9: pulse 90's leading descriptor numbered 91 by an upset is dropped with
    # its drain at once, so only pulse 90's record lacks its leading segment.
    # Pulse 93's leading fit numbered 95 is dropped in the same way.
    if chosen("number"):
        for number, upset_desc, upset_fit in ((90, 1, 0), (93, 0, 2)):
            timestamp = case.pulse(number, 0)
            lead, trail = case.segment(40), case.segment(40)
            lead_fit, trail_fit = case.random_fit(), case.random_fit()
            case.desc(0, number, lead, upset=upset_desc)
            case.desc(1, number, trail)
            case.fit(number, 0, lead_fit, upset=upset_fit)
            case.fit(number, 1, trail_fit)
            case.emit("idle")
            case.full_pulse(f"number{number + 1}", number + 1, expect=False)
            if upset_desc:
                lead = Segment(lost=True)
            if upset_fit:
                lead_fit = Fit()
            case.expect_record(f"number{number}", number, 0, timestamp, lead, trail, lead_fit, trail_fit)
            case.expect_deferred()
            case.full_pulse(f"number{number + 2}", number + 2)

    # D12: pulse 128 claims entry 0 while pulse 96's record waits on a stalled
    # stream in the middle of its header, so only that header leaves
    if chosen("claims"):
        case.emit("stall", 4000)
        timestamp = case.pulse(96, 0)
        lead, trail = case.segment(30), case.segment(30)
        lead_fit, trail_fit = case.random_fit(), case.random_fit()
        case.desc(0, 96, lead, 100)
        case.desc(1, 96, trail, 100)
        case.fit(96, 0, lead_fit)
        case.fit(96, 1, trail_fit)
        case.emit("idle_drain")
        case.emit("wait", 300)
        header = len(case.expected)
        case.expect_record("cut96", 96, 0, timestamp, lead, trail, lead_fit, trail_fit)
        del case.expected[header + 1:]
        case.full_pulse("claim128", 128)
        case.emit("check_claims", 1, 1 if only is None else 0)

    # record flags: a leading edge inside a tap reload, a segment that holds
    # a word written without the valid flag
    if chosen("flags"):
        case.full_pulse("reload97", 97, flags=1 << PULSE_RELOAD, lead=case.segment(40, blanked=True))
        case.full_pulse("blanked98", 98, trail=case.segment(50, blanked=True))
        case.full_pulse("entry99", 99, lead=Segment(lost=True, entry_uncorrectable=True))

    # D39: the copies restart their numbering while pulse 1 is open without its
    # trailing parts. The report of pulse 0 with the restart flag closes pulse 1
    # with record flag 3 and opens pulse 0, although the table holds an earlier
    # pulse 0 with another timestamp. The next pulse 1 opens too.
    if chosen("restart"):
        case.full_pulse("before0", 0)
        timestamp = case.pulse(1, 0)
        lead, lead_fit = case.segment(40), case.random_fit()
        case.desc(0, 1, lead)
        case.fit(1, 0, lead_fit)
        case.emit("idle_drain")
        case.emit("wait", 50)
        case.expect_record("cut1", 1, 1 << records.FLAG_NO_TRAIL, timestamp, lead, Segment(lost=True), lead_fit,
                           Fit())
        case.full_pulse("restart0", 0, flags=1 << PULSE_RESTART)
        case.full_pulse("restart1", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--review", choices=("late", "busy", "slice", "number", "claims", "flags", "restart"),
                        help="only the reset and this review case")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.review:
        case = Case(arguments.seed)
        case.emit("reset", 10)
        review_cases(case, arguments.review)
        case.emit("end")
    else:
        case = build(arguments.seed)
    (arguments.out / "stimulus.txt").write_text("\n".join(case.lines) + "\n")
    with open(arguments.out / "expected.txt", "w") as handle:
        for label, payload in case.expected:
            handle.write(f"{label} {len(payload)} {payload.hex()}\n")
    print(f"sram_cases: {len(case.lines)} stimulus lines, {len(case.expected)} expected packets")


if __name__ == "__main__":
    main()
