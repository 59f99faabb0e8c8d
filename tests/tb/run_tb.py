#!/usr/bin/env python3
"""Top-level testbench runner"""
import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import random
import re
import shutil
import struct
import subprocess
import sys
import time
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TB_DIR = os.path.join(ROOT, "tests", "tb")
sys.path.insert(0, os.path.join(ROOT, "model"))

from algedi_model.records import flag_reloads  # noqa: E402
from algedi_model.trigger import LEAD, RELOAD_WINDOW, reload_flagged  # noqa: E402

BUILD_DIR = os.path.join(ROOT, "build", "tb")

REG_CONTROL = 0x0002
REG_FIT_BAND = 0x0010
REG_CLOCK_WAIT = 0x0012
REG_STATUS = 0x0003
REG_TRAIN_STATUS = 0x0023
REG_DEST_PORT = 0x001A
REG_ID = 0x0000
REG_VERSION = 0x0001
REG_PRETRIGGER = 0x0007
REG_MAG_ON = 0x0004
REG_EXC_FREQ_LOW = 0x0008
REG_EXC_FREQ_HIGH = 0x0009
REG_EXC_AVERAGE = 0x000C
REG_EXC_PERSIST = 0x000D
REG_LOCAL_MAC_HI = 0x0014
REG_LOCAL_MAC_LO = 0x0015
REG_LOCAL_IP = 0x0016
REG_DEST_MAC_HI = 0x0017
REG_DEST_MAC_LO = 0x0018
REG_DEST_IP = 0x0019
REG_DUMP_SLOT = 0x001B
REG_PULSE_COUNT = 0x0020
REG_TRIPS = 0x0021
REG_CLOCK_LOSSES = 0x0022
REG_COUNTER_BASE = 0x0030
COUNTERS = 20
COUNTER_RECORDS = 11
COUNTER_PACKETS_SENT = 12
REG_FLASH_ADDR = 0x0100
REG_FLASH_DATA = 0x0101
REG_FLASH_COMMAND = 0x0102
REG_FLASH_STATUS = 0x0103

# SRAM scrub counts, which depend on the SRAM's contents at power-up
COUNTERS_POWER_UP = (9, 10)

CONTROL_RUN = 1 << 0
CONTROL_RELEASE_FREEZE = 1 << 2
CONTROL_INTERLOCK_RESET = 1 << 3

HOST_MAC = "020000000002"
HOST_IP = "c0a80101"
HOST_PORT = 50000

# assumed ADC conversion and output latency (architecture latency table)
ADC_LATENCY_PS = 100_000
INTERLOCK_LIMIT_PS = 2_000_000


# ---------------------------------------------------------------- cases

@dataclass
class Case:
    name: str
    scenario: str
    seg_log2: int = 6
    suite: tuple = ("smoke",)
    scenario_args: tuple = ()
    keep_pulses: int = None
    skew_seed: int = 1
    skew_max_ps: int = 400
    phase_ps: int = 0
    b_word_phase: int = 0
    ppm: float = 0.0
    osc_ppm: float = 0.0
    eth_ppm: float = 0.0
    events: list = field(default_factory=list)
    glitches: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    before: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    expect: object = None
    timeout_us: int = 8000
    # record packets of the model that the case expects the design to lose,
    # so the run ends once the rest have arrived; the judge still decides
    packets_lost: int = 0
    records_to: tuple = None
    plants: list = field(default_factory=list)
    spoil_limit: int = None
    judge: object = None
    rewrite_at: tuple = ()
    clock_wait: int = None
    note: str = ""


def request(kind, addr=0, data=0, op=1, at=-1, seq=None, check=-1, expect_status=0, expect_data=None, expect_mask=None,
            optional=False):
    """expect_data may be a function of the expected payloads and the scenario. An optional
    request may go unanswered, as a duplicate that arrives while its first copy is held."""
    return dict(kind=kind, addr=addr, data=data, op=op, at=at, seq=seq, check=check,
                expect_status=expect_status, expect_data=expect_data, expect_mask=expect_mask, optional=optional)


def register_rules():
    """Repeated seq is answered from the stored response; a bad check is refused."""
    return [
        request("reg", REG_FIT_BAND, 100, seq=9000),
        request("reg", REG_FIT_BAND, 200, seq=9000, expect_data=100),
        request("reg", REG_FIT_BAND, op=0, seq=9001, expect_data=100),
        request("reg", REG_FIT_BAND, 300, seq=9002, check=0x1234, expect_status=1),
        request("reg", REG_FIT_BAND, op=0, seq=9003, expect_data=100),
        request("badfcs", REG_FIT_BAND, 400, seq=9004),
        request("reg", REG_FIT_BAND, op=0, seq=9005, expect_data=100),
    ]


def network_probe():
    return [request("arp"), request("ping", seq=1)]


def status_reads(at):
    """Read training and status registers once the samples run."""
    return [request("reg", REG_TRAIN_STATUS, op=0, at=at), request("reg", REG_STATUS, op=0, at=at)]


# sample indices taken from the scenario
def pulse_start(index, offset=0):
    return lambda scenario: scenario["pulses"][index]["start_sample"] + offset


def event_sample(offset=0):
    return lambda scenario: scenario["trip"]["event_sample"] + offset


CLOCK_STOP_NS = 100_000

# after the last sample, once the expected records have left
AT_END = -3

# pulses 3.1 ms apart, so that the next pulse comes after a training that follows a clock return
CUT_SPACING = ("--period-words", "250000")

# setting values of the settings case: an OR of the two trailing thresholds
# would lie above the flat-top magnitude and end a pulse early
MAG_ON_HIGH = 0x4A1A
MAG_OFF_OLD = 0x4000
MAG_OFF_NEW = 0x1FFF
REG_MAG_OFF = 0x0005

# clock presence before training, 100 us of ctrl_clk instead of the 1 ms default
CLOCK_WAIT_CYCLES = 5_000
RETRAIN = -2


def traffic():
    """Back-to-back reads while a record streams, a receive pause, a bad check and a bad FCS."""
    burst = [request("nowait", REG_FIT_BAND, op=0, at=pulse_start(0, 400_000 + 16 * index), seq=100 + index)
             for index in range(24)]
    return burst + [
        request("pause", data=30_000, at=pulse_start(0, 420_000)),
        request("reg", REG_FIT_BAND, 77, at=pulse_start(0, 450_000), seq=300, check=0xBEEF, expect_status=1),
        request("badfcs", REG_FIT_BAND, 78, at=pulse_start(0, 460_000), seq=301),
        request("reg", REG_FIT_BAND, op=0, at=pulse_start(0, 470_000), seq=302, expect_data=33),
    ]


def freeze_expect(expected, scenario):
    """Pulse 0 as usual, pulse 1 live while frozen (header only), then the dump of pulse 0."""
    first = [payload for payload in expected if packet_key(payload)[1] == 0]
    dump = [bytes(payload[:3]) + bytes([payload[3] | 0x10]) + payload[4:] if payload[2] == 1 else payload for payload in first]
    live = [payload for payload in expected if packet_key(payload)[:2] == ("header", 1)]
    return first + live + dump, {1: 0x01}


def stopped_expect(expected, scenario):
    """The pulse during which the clock stops is only checked for its clock-loss flag."""
    return expected, {1: 0x02}


def renumber(payload, pulse):
    value = bytearray(payload)
    value[4:8] = struct.pack(">I", pulse)
    if value[2] == 1:
        value[16] = pulse % 32
    return bytes(value)


def retrain_expect(expected, scenario):
    """Pulses 1 and 2 fall inside the training after the clock returns, so the
    analyzer never sees them and numbers pulse 3 as pulse 1."""
    kept = []
    for payload in expected:
        pulse = packet_key(payload)[1]
        if pulse == 0:
            kept.append(payload)
        elif pulse >= 3:
            kept.append(renumber(payload, pulse - 2))
    return kept, {}


def dumped(payload):
    """The same packet sent again by DUMP_SLOT: headers gain record flag bit 4."""
    return bytes(payload[:3]) + bytes([payload[3] | 0x10]) + payload[4:] if payload[2] == 1 else payload


def late_trip_expect(expected, scenario):
    """Pulse 0's record leaves long before the trip, so without its interlock
    flag. The trip's second report adds the flag to the stored header and
    sends the closed record whole once more, and the dump of slot 0 after it
    gives the same record. Pulse 1 is recorded as usual."""
    first = [bytes(payload[:3]) + bytes([payload[3] & ~0x04 & 0xFF]) + payload[4:] if payload[2] == 1 else payload
             for payload in expected if packet_key(payload)[1] == 0]
    again = [bytes(payload[:3]) + bytes([payload[3] | 0x04]) + payload[4:] if payload[2] == 1 else payload
             for payload in first]
    rest = [payload for payload in expected if packet_key(payload)[1] != 0]
    return first + again + [dumped(payload) for payload in again] + rest, {}


def frozen_train_expect(expected, scenario):
    """Pulses 0 and 1 fill their slots before the freeze, every later pulse is
    live (its header only, with flag bit 0), and the dumps of slots 0 and 1
    at the end must equal the first two records."""
    first = [payload for payload in expected if packet_key(payload)[1] < 2]
    live = [payload for payload in expected if packet_key(payload)[:1] == ("header",) and packet_key(payload)[1] >= 2]
    dumps = [dumped(payload) for pulse in (0, 1) for payload in first if packet_key(payload)[1] == pulse]
    return first + live + dumps, {pulse: 0x01 for pulse in range(2, len(scenario["pulses"]))}


def freeze_in_drain_expect(expected, scenario):
    """Pulses 0 and 1 started before the freeze and complete into their slots,
    pulse 2 is live, and the dump of slot 1 at the end equals its record."""
    first = [payload for payload in expected if packet_key(payload)[1] < 2]
    live = [payload for payload in expected if packet_key(payload)[:2] == ("header", 2)]
    return first + live + [dumped(payload) for payload in first if packet_key(payload)[1] == 1], {2: 0x01}


def cut_twice_expect(expected, scenario):
    """Pulses 0 and 1 are cut by clock losses and carry the clock-loss and
    no-trailing-edge flags, pulse 2 is recorded as usual."""
    return expected, {0: 0x0A, 1: 0x0A}


def stopped_after_edge_expect(expected, scenario):
    """The clock stops after pulse 1's trailing edge, so only its header and
    pulse number are checked. The pulses around it must match the model."""
    return expected, {1: 0x00}


def cut_once_expect(expected, scenario):
    """Pulse 1 is cut by a short port stop handled as a clock loss and carries
    the clock-loss and no-trailing-edge flags, pulses 0 and 2 are recorded as usual."""
    return expected, {1: 0x0A}


def dump_once_expect(expected, scenario):
    """Pulse 0, then exactly one dump of slot 0 however often the request is repeated."""
    first = [payload for payload in expected if packet_key(payload)[1] == 0]
    return first + [dumped(payload) for payload in first], {}


# Pulses 200 us apart: a record whose fits come after the report of the
# pulse two later is closed without them, which the model does not follow.
CLAIM_SPACING = ("--pulses", "33", "--period-words", "16000")
COUNTER_CUTS = 17
COUNTER_DROPS = 18


def claim_cut_judge(case, expected, actual, scenario, run_dir, report):
    """The dump of slot 0 runs when pulse 32 claims entry 0. The packets that
    left before the claim must be the first packets of pulse 0's record, the
    header with record flag bit 4, and at least one must be missing."""
    record = [payload for payload in expected if packet_key(payload)[1] == 0]
    header = next((index for index, payload in enumerate(actual)
                   if packet_key(payload)[:3] == ("header", 0, True)), None)
    if header is None:
        report("  no packet of the dump left before the claim, so the case did not replay a readout in progress")
        return expected, actual, {}, 1
    sent = [actual[header]]
    sent += [payload for payload in actual[header + 1:] if packet_key(payload)[:2] == ("samples", 0)]
    kept = actual[:header] + [payload for payload in actual[header + 1:] if packet_key(payload)[:2] != ("samples", 0)]
    report("  dump of slot 0: %d of %d packets left before pulse 32's claim" % (len(sent), len(record)))
    failures = compare_records([dumped(payload) for payload in record[:len(sent)]], sent, {}, TIMESTAMP, report)
    if len(sent) >= len(record):
        report("  the dump was sent whole, so the claim did not cut it")
        failures += 1
    return expected, kept, {}, failures


def phantom_judge(spoiled=None):
    """A sample glitch gives a phantom edge, which is never confirmed and takes
    no pulse number, so no record may carry a number beyond the scenario's
    pulses. The record that the phantom's segments and fits reach, or the
    glitched pulse's, is checked for its header only, and no record may carry
    the interlock flag."""
    def judge(case, expected, actual, scenario, run_dir, report):
        pulses = len({packet_key(payload)[1] for payload in expected if packet_key(payload)[0] == "header"})
        headers = {packet_key(payload)[1]: payload for payload in actual if packet_key(payload)[0] == "header"}
        failures = 0
        for pulse, payload in sorted(headers.items()):
            if pulse >= pulses:
                report("  record of pulse %d beyond the scenario's %d pulses, so the phantom took a number" % (pulse, pulses))
                failures += 1
            if payload[3] & 0x04:
                report("  record of pulse %d carries the interlock flag" % pulse)
                failures += 1
        report("  %d records, numbers %s" % (len(headers), sorted(headers)))
        loose = {spoiled: 0} if spoiled is not None else {}
        return expected, actual, loose, failures
    return judge


def retried_dump(at, seq):
    """DUMP_SLOT 0 sent three times back to back and once more after its answer, all with one sequence number."""
    repeats = [request("nowait", REG_DUMP_SLOT, 0, at=at, seq=seq, optional=index > 0) for index in range(3)]
    return repeats + [request("pause", data=100_000, at=at), request("reg", REG_DUMP_SLOT, 0, at=at, seq=seq)]


STATUS_PERMIT = 1 << 0
STATUS_LATCH = 1 << 1


def run_off_totals():
    """CONTROL still 0, one trip with the latch set and the permit low, no pulse numbered."""
    steps = Steps(AT_END)
    steps.read(REG_CONTROL, 0)
    steps.read(REG_TRIPS, 1)
    steps.read(REG_STATUS, STATUS_LATCH, mask=STATUS_LATCH | STATUS_PERMIT)
    steps.read(REG_PULSE_COUNT, 0)
    return steps.items


# short port stops: the port, the level its DCO is held at, and 10 us of samples
PORT_A = 0
PORT_B = 1
HELD_LOW = 0
HELD_HIGH = 1
TEN_US = 6_400


def short_stop_reads(pulse, offset, trips=None):
    """CLOCK_LOSSES 10 us before a short port stop, the permit and CLOCK_LOSSES
    10 us after it, the interlock reset once the lanes are trained again, and
    the totals after the last record. Exactly one loss must be counted."""
    after = pulse_start(pulse, offset + TEN_US)
    items = [
        request("reg", REG_CLOCK_LOSSES, op=0, at=pulse_start(pulse, offset - TEN_US), expect_data=0),
        request("reg", REG_STATUS, op=0, at=after, expect_data=0, expect_mask=STATUS_PERMIT),
        request("reg", REG_CLOCK_LOSSES, op=0, at=after, expect_data=1),
        request("reg", REG_TRAIN_STATUS, op=0, at=after),
        request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400),
        request("reg", REG_CLOCK_LOSSES, op=0, at=AT_END, expect_data=1),
    ]
    if trips is not None:
        items.append(request("reg", REG_TRIPS, op=0, at=AT_END, expect_data=trips))
    return items


STOPPED_PORT_FLAGS = 0x0A
FIT_CLOCK_LOSS = 1 << 4
FIT_NOT_FITTED = 0x02
SEGMENT_LOST = 1 << 0


def port_b_stop_judge(case, expected, actual, scenario, run_dir, report):
    """Pulse 1 is cut by the loss of port B's clock 8 us into its body. Its
    header must carry record flags 0x0A, a leading fit with the clock-loss
    bit, a trailing fit of status 0x02 with every other field 0, and a lost
    trailing segment, and its leading segment must match the model. No
    trailing sample packet may follow. The other pulses are compared as
    usual."""
    failures = 0
    cut = 1
    of_cut = lambda payloads: [payload for payload in payloads
                               if packet_key(payload)[0] != "unknown" and packet_key(payload)[1] == cut]
    model, received = of_cut(expected), of_cut(actual)

    # header of the cut pulse
    headers = [payload for payload in received if packet_key(payload)[0] == "header"]
    model_header = next(payload for payload in model if packet_key(payload)[0] == "header")
    samples = [payload for payload in received if packet_key(payload)[0] == "samples"]
    if len(headers) != 1:
        report("  pulse %d: %d headers, expected one" % (cut, len(headers)))
        failures += 1
    for header in headers[:1]:
        problems = []
        if header[3] != STOPPED_PORT_FLAGS:
            problems.append("record flags 0x%02x, expected 0x%02x" % (header[3], STOPPED_PORT_FLAGS))
        if not header[30] & FIT_CLOCK_LOSS:
            problems.append("leading fit status 0x%02x without FIT_CLOCK_LOSS (0x%02x)" % (header[30], FIT_CLOCK_LOSS))
        trailing_fit = bytes(10) + bytes([FIT_NOT_FITTED]) + bytes(5)
        if header[36:52] != trailing_fit:
            problems.append("trailing fit %s, expected status 0x%02x and every other field 0"
                            % (header[36:52].hex(), FIT_NOT_FITTED))
        if header[60:66] != bytes(6) or not header[67] & SEGMENT_LOST:
            problems.append("trailing segment length %d, offset %d, pre-trigger %d, flags 0x%x, expected a lost segment"
                            % (*struct.unpack(">HHH", header[60:66]), header[67]))
        if header[52:60] != model_header[52:60]:
            problems.append("leading segment %s, the model gives %s" % (header[52:60].hex(), model_header[52:60].hex()))
        if struct.unpack(">H", header[18:20])[0] != len(samples):
            problems.append("header announces %d sample packets, %d arrived" % (struct.unpack(">H", header[18:20])[0], len(samples)))
        for text in problems:
            report("  pulse %d header: %s" % (cut, text))
        failures += len(problems)

    # sample packets of the cut pulse
    trailing = [payload for payload in samples if packet_key(payload)[2] == 1]
    if trailing:
        report("  pulse %d: %d trailing sample packets, expected none" % (cut, len(trailing)))
        failures += 1
    leading_model = [payload for payload in model if packet_key(payload)[:1] == ("samples",) and packet_key(payload)[2] == 0]
    leading = [payload for payload in samples if packet_key(payload)[2] == 0]
    failures += compare_records(leading_model, leading, {}, TIMESTAMP, report)

    # Capture words that left with stale port B samples are reported by the
    # ADC model as errors of their own, so they are only counted here.
    summary = [match for match in (re.search(r"(\d+) analyzer sample words checked, (\d+) differ", line)
                                   for line in log_lines(run_dir)) if match]
    if not summary:
        report("  the ADC model left no count of checked capture words")
        failures += 1
    else:
        report("  %s of %s capture words checked left with the valid flag and differ from the scenario"
               % (summary[-1].group(2), summary[-1].group(1)))
    rest = lambda payloads: [payload for payload in payloads if payload not in received and payload not in model]
    return rest(expected), rest(actual), {}, failures


# A drift of port B's DCO and lanes by 0.2 ns, in eight steps 2 us apart,
# 400 us after the first pulse starts. Both DCOs run from one clock without
# lane skew, so only the port phase moves.
TWO_US = 1_280
DRIFT_START = 256_000
DRIFT_STEPS = 8
DRIFT_STEP_PS = 25
STATUS_STATE = 0x7 << 12
STATE_RUN = 6 << 12
DRIFT_CLOCK_WAIT = 300


def drift_events(step_ps):
    return [("b_phase", pulse_start(0, DRIFT_START + index * TWO_US), step_ps) for index in range(DRIFT_STEPS)]


def drift_reads():
    """CLOCK_LOSSES before the drift, CLOCK_LOSSES and STATUS 10 us after its
    last step, and CLOCK_LOSSES after the last record: no loss may be counted,
    and the copies must still be in run with the permit high."""
    after = pulse_start(0, DRIFT_START + (DRIFT_STEPS - 1) * TWO_US + TEN_US)
    return [
        request("reg", REG_CLOCK_LOSSES, op=0, at=pulse_start(0, DRIFT_START - TEN_US), expect_data=0),
        request("reg", REG_CLOCK_LOSSES, op=0, at=after, expect_data=0),
        request("reg", REG_STATUS, op=0, at=after, expect_data=STATE_RUN | STATUS_PERMIT,
                expect_mask=STATUS_STATE | STATUS_PERMIT),
        request("reg", REG_CLOCK_LOSSES, op=0, at=AT_END, expect_data=0),
    ]


# Port A stops for 40 half periods just after the leading writer has set up
# its write of block 217 of pulse 1, about 11 us into the 24 us body.
TRACE_BLOCK = 217
TRACE_STOP = 7_040
COUNTER_FIT_UNCORRECTABLE = 1
FIT_UNCORRECTABLE = 1 << 6
WINDOW_END = re.compile(r"^(\d+) leading fit window ends, (\d+) blocks written to its trace RAM")


def trace_cut_reads():
    """The short stop's reads, and counter 1 before pulse 1 and after the last record."""
    counter = REG_COUNTER_BASE + COUNTER_FIT_UNCORRECTABLE
    return ([request("reg", counter, op=0, at=pulse_start(1, -TEN_US), expect_data=0)]
            + short_stop_reads(1, TRACE_STOP)
            + [request("reg", counter, op=0, at=AT_END, expect_data=0)])


def trace_cut_judge(case, expected, actual, scenario, run_dir, report):
    """Pulse 1 is cut by a port A stop while the leading writer's write of
    block 217 waits for its dp_clk edge. The record is judged as a cut one,
    and the leading fit may use only the blocks that reached the trace RAM:
    no uncorrectable bit, and as many blocks used as the bench counted
    writes in the window that the stop ended."""
    cut = 1
    expected, actual, loose, failures = port_b_stop_judge(case, expected, actual, scenario, run_dir, report)
    headers = [payload for payload in read_payloads(os.path.join(run_dir, "records.txt"))
               if packet_key(payload)[:2] == ("header", cut)] if os.path.exists(os.path.join(run_dir, "records.txt")) else []
    stops = stop_times(run_dir)
    ends = [(int(match.group(1)), int(match.group(2))) for match in map(WINDOW_END.match, log_lines(run_dir)) if match]
    written = [blocks for time_ps, blocks in ends if stops and time_ps >= stops[0]]
    if not headers:
        return expected, actual, loose, failures
    status = headers[0][30]
    used = struct.unpack(">H", headers[0][32:34])[0]
    report("  pulse %d leading fit: status 0x%02x, %d blocks used" % (cut, status, used))
    if status & FIT_UNCORRECTABLE:
        report("  pulse %d leading fit read a trace word that was never written (status bit 6)" % cut)
        failures += 1
    if not stops or not written:
        report("  no leading fit window ended after the port stop, so the blocks written are unknown")
        failures += 1
    else:
        report("  pulse %d leading window: %d blocks reached the trace RAM before the stop ended it" % (cut, written[0]))
        if used != written[0]:
            report("  pulse %d leading fit used %d blocks, %d were written" % (cut, used, written[0]))
            failures += 1
    return expected, actual, loose, failures


# ---------------------------------------------------------------- register and flash sequences

class Steps:
    """Register requests issued one after another from one sample index."""

    def __init__(self, at):
        self.at = at
        self.items = []

    def write(self, addr, data, status=0, check=-1):
        self.items.append(request("reg", addr, data, at=self.at, check=check, expect_status=status,
                                  expect_data=data if status else None))

    def read(self, addr, expect=None, status=0, mask=None, data=0, check=-1, kind="reg"):
        # an error answer carries the request's data
        if status and expect is None:
            expect = data
        self.items.append(request(kind, addr, data, op=0, at=self.at, check=check, expect_status=status,
                                  expect_data=expect, expect_mask=mask))

    def pause(self, us):
        self.items.append(request("pause", data=int(us * 1000), at=self.at))


FLASH_BUSY = 1 << 0
FLASH_READ_ID, FLASH_READ_WORD, FLASH_PROGRAM, FLASH_ERASE, FLASH_POLL, FLASH_CLEAR = range(1, 7)
FLASH_JEDEC_ID = 0xEF4018
FLASH_SECTOR = 65536


def flash_status(buffered=0, refused=False, busy=False, flash_byte=0):
    return buffered << 16 | flash_byte << 8 | int(refused) << 1 | int(busy)


class FlashImage:
    """Contents the flash model must hold: an earlier image, 0xFF after a sector
    erase, and programmed bytes ANDed in, wrapping inside their page."""

    def __init__(self):
        self.written = {}

    def byte(self, address):
        return self.written.get(address, ((address >> 16) ^ (address >> 8) ^ address ^ 0xA5) & 0xFF)

    def word(self, address):
        return int.from_bytes(bytes(self.byte(address + index) for index in range(4)), "big")

    def erase(self, address):
        first = address // FLASH_SECTOR * FLASH_SECTOR
        for offset in range(FLASH_SECTOR):
            self.written[first + offset] = 0xFF

    def program(self, address, data):
        for index, value in enumerate(data):
            target = (address & ~0xFF) | ((address + index) & 0xFF)
            self.written[target] = self.byte(target) & value


def flash_update(at):
    """Erase, program and read back pages of the update area, refusals aimed at
    the golden image, command and buffer limits, requests while a page programs."""
    image = FlashImage()
    steps = Steps(at)

    def command(code, status=0):
        steps.write(REG_FLASH_COMMAND, code, status)

    def read_word(address):
        steps.write(REG_FLASH_ADDR, address)
        command(FLASH_READ_WORD)
        steps.pause(10)
        steps.read(REG_FLASH_DATA, image.word(address))

    def fill(words):
        for word in words:
            steps.write(REG_FLASH_DATA, word)
        return b"".join(struct.pack(">I", word) for word in words)

    def pattern(count, seed):
        return [(seed + index * 0x9E3779B9) & 0xFFFFFFFF for index in range(count)]

    # read the registers after reset, then unmapped addresses and a bad check
    steps.read(REG_FLASH_STATUS, flash_status())
    steps.read(REG_FLASH_ADDR, 0)
    steps.read(REG_FLASH_DATA, 0)
    steps.read(REG_FLASH_COMMAND, 0)
    steps.write(REG_FLASH_STATUS, 0x1, status=2)
    steps.read(0x0104, status=2, data=0x5A5A0104)
    steps.write(0x01FF, 0x12345678, status=2)
    steps.write(REG_FLASH_ADDR, 0x400000, status=1, check=0x1234)
    steps.read(REG_FLASH_ADDR, 0)
    steps.read(REG_FLASH_STATUS, status=1, data=0x00000103, check=0x1234)

    # read the ID and the status byte
    command(FLASH_READ_ID)
    steps.pause(10)
    steps.read(REG_FLASH_DATA, FLASH_JEDEC_ID)
    steps.read(REG_FLASH_COMMAND, FLASH_READ_ID)
    command(FLASH_POLL)
    steps.pause(10)
    steps.read(REG_FLASH_STATUS, flash_status())

    # erase the first update sector
    steps.write(REG_FLASH_ADDR, 0x400000)
    command(FLASH_ERASE)
    steps.read(REG_FLASH_STATUS, FLASH_BUSY, mask=FLASH_BUSY)
    steps.pause(50)
    steps.read(REG_FLASH_STATUS, flash_status())
    image.erase(0x400000)
    for address in (0x400000, 0x40FFFC, 0x410000):
        read_word(address)

    # program 16 bytes, refuse requests while it runs, read them back
    steps.write(REG_FLASH_ADDR, 0x400100)
    data = fill(pattern(4, 0x11223344))
    steps.read(REG_FLASH_STATUS, flash_status(buffered=16))
    command(FLASH_PROGRAM)
    image.program(0x400100, data)
    steps.read(REG_FLASH_STATUS, FLASH_BUSY, mask=FLASH_BUSY)
    command(FLASH_READ_WORD, status=3)
    steps.read(REG_FLASH_COMMAND, FLASH_READ_WORD)
    steps.write(REG_FLASH_ADDR, 0x400200, status=3)
    steps.write(REG_FLASH_DATA, 0x12345678, status=3)
    steps.pause(60)
    steps.read(REG_FLASH_STATUS, flash_status(refused=True))
    steps.read(REG_FLASH_ADDR, 0x400100)
    for offset in range(0, 16, 4):
        read_word(0x400100 + offset)
    steps.read(REG_FLASH_STATUS, flash_status())

    # refuse a program or erase aimed at the golden image
    steps.write(REG_FLASH_ADDR, 0x3FFF00)
    fill([0xDEADBEEF])
    steps.read(REG_FLASH_STATUS, flash_status(buffered=4))
    command(FLASH_PROGRAM, status=3)
    steps.read(REG_FLASH_STATUS, flash_status(buffered=4, refused=True))
    command(FLASH_ERASE, status=3)
    for address in (0x000000, 0x3FFFFC):
        steps.write(REG_FLASH_ADDR, address)
        command(FLASH_ERASE, status=3)
    for address in (0x3FFF00, 0x000000, 0x3FFFFC):
        read_word(address)
    steps.read(REG_FLASH_STATUS, flash_status(buffered=4))
    command(FLASH_CLEAR)
    steps.read(REG_FLASH_STATUS, flash_status())

    # refuse an empty program, unknown codes and a wide address
    steps.write(REG_FLASH_ADDR, 0x400300)
    command(FLASH_PROGRAM, status=3)
    for code in (0, 7, 0x15, 0xF):
        command(code, status=3)
    steps.read(REG_FLASH_COMMAND, 0xF)
    steps.read(REG_FLASH_STATUS, flash_status(refused=True))
    steps.write(REG_FLASH_ADDR, 0x01400000, status=2)
    steps.read(REG_FLASH_ADDR, 0x400300)

    # program the last bytes of a page, after refusing one word too many
    steps.write(REG_FLASH_ADDR, 0x4001F8)
    fill(pattern(3, 0x0BADF00D))
    command(FLASH_PROGRAM, status=3)
    steps.read(REG_FLASH_STATUS, flash_status(buffered=12, refused=True))
    command(FLASH_CLEAR)
    data = fill(pattern(2, 0x600DCAFE))
    command(FLASH_PROGRAM)
    image.program(0x4001F8, data)
    steps.pause(50)
    steps.read(REG_FLASH_STATUS, flash_status())
    for address in (0x4001F8, 0x4001FC, 0x400200, 0x400100):
        read_word(address)

    # program a full page with back-to-back requests on every path meanwhile
    steps.write(REG_FLASH_ADDR, 0x400400)
    data = fill(pattern(64, 0x01234567))
    steps.write(REG_FLASH_DATA, 0x76543210, status=3)
    steps.read(REG_FLASH_STATUS, flash_status(buffered=256))
    command(FLASH_PROGRAM)
    image.program(0x400400, data)
    fit_band = lambda expected, scenario: scenario["settings"]["fit_band"]
    for index in range(4):
        steps.read(REG_FLASH_STATUS, FLASH_BUSY, mask=FLASH_BUSY, kind="nowait")
        steps.read(REG_FIT_BAND, fit_band, kind="nowait")
        steps.read(REG_COUNTER_BASE + index, 0, kind="nowait")
    steps.pause(250)
    steps.read(REG_FLASH_STATUS, flash_status())
    for address in (0x400400, 0x40047C, 0x4004FC):
        read_word(address)
    return steps.items


FLASH_BUFFER_ERROR = 1 << 3

# a codeword of the page buffer with two data bits set and even parity
UNCORRECTABLE_BYTE = 0x0003


def flash_unused_byte(at):
    """Programs of 4 and 8 bytes in the update area, each while the page buffer
    byte just past the buffered ones holds an uncorrectable codeword."""
    image = FlashImage()
    steps = Steps(at)
    for address, words in ((0x400100, [0x11223344]), (0x400200, [0x55667788, 0x99AABBCC])):
        steps.write(REG_FLASH_ADDR, address)
        for word in words:
            steps.write(REG_FLASH_DATA, word)
        data = b"".join(struct.pack(">I", word) for word in words)
        steps.read(REG_FLASH_STATUS, flash_status(buffered=len(data)))
        steps.write(REG_FLASH_COMMAND, FLASH_PROGRAM)
        image.program(address, data)
        steps.pause(60)
        steps.read(REG_FLASH_STATUS, 0, mask=FLASH_BUFFER_ERROR)
        steps.read(REG_FLASH_STATUS, flash_status())

        # read the programmed bytes back
        for offset in range(0, len(data), 4):
            steps.write(REG_FLASH_ADDR, address + offset)
            steps.write(REG_FLASH_COMMAND, FLASH_READ_WORD)
            steps.pause(10)
            steps.read(REG_FLASH_DATA, image.word(address + offset))
    return steps.items


HOST_DEST_PORT = 50001


def register_map():
    """Identification, read-only and unmapped addresses, counters, field widths
    and limits, and the network settings pointed at the host."""
    steps = Steps(-1)

    # identification and read-only registers
    steps.read(REG_ID, 0x414C4744)
    steps.read(REG_VERSION, 0x00010000)
    steps.read(REG_DUMP_SLOT, 0)
    for addr in (REG_ID, REG_VERSION, REG_STATUS, REG_TRAIN_STATUS, REG_PULSE_COUNT, REG_TRIPS, REG_CLOCK_LOSSES):
        steps.write(addr, 0x00000007, status=3)
    for addr in (REG_PULSE_COUNT, REG_TRIPS, REG_CLOCK_LOSSES):
        steps.read(addr, 0)

    # network settings after reset
    for addr, value in ((REG_LOCAL_MAC_HI, 0x0200), (REG_LOCAL_MAC_LO, 0xA1DE0001), (REG_LOCAL_IP, 0xC0A8010A),
                        (REG_DEST_MAC_HI, 0xFFFF), (REG_DEST_MAC_LO, 0xFFFFFFFF), (REG_DEST_IP, 0xFFFFFFFF),
                        (REG_DEST_PORT, 41001)):
        steps.read(addr, value)

    # unmapped addresses on every path
    for addr in (0x0013, 0x001C, 0x001F, 0x0024, 0x002F, 0x0044, 0x00FF, 0x0200, 0x8000, 0xFFFF):
        steps.read(addr, status=2, data=0xC0DE0000 | addr)
        steps.write(addr, 0x5EED0000 | addr, status=2)

    # counters after reset, refused writes, a bad check
    for index in range(COUNTERS):
        steps.read(REG_COUNTER_BASE + index, None if index in COUNTERS_POWER_UP else 0)
    steps.write(REG_COUNTER_BASE, 1, status=3)
    steps.write(REG_COUNTER_BASE + COUNTERS - 1, 1, status=3)
    steps.read(REG_COUNTER_BASE, status=1, data=0x00000030, check=0x1234)

    # field widths and limits, which the scenario's settings replace afterwards
    for addr, value, kept in ((REG_MAG_ON, 0x12345678, 0x5678), (REG_PRETRIGGER, 0x00012345, 0x345),
                              (REG_EXC_FREQ_LOW, 0x80000000, 0xFFF80000), (REG_EXC_FREQ_LOW, 0x000FFFFF, 0x0007FFFF),
                              (REG_EXC_FREQ_HIGH, 0x7FFFFFFF, 0x0007FFFF), (REG_EXC_FREQ_HIGH, 0xFFFFFFFF, 0xFFFFFFFF),
                              (REG_EXC_AVERAGE, 1, 1), (REG_EXC_AVERAGE, 2, 2), (REG_EXC_AVERAGE, 3, 3),
                              (REG_EXC_AVERAGE, 7, 4), (REG_EXC_PERSIST, 60, 48), (REG_EXC_PERSIST, 20, 20)):
        steps.write(addr, value)
        steps.read(addr, kept)

    # rewrite the own addresses and send the records to the host
    for addr, value, kept in ((REG_LOCAL_MAC_HI, 0xFFFF0200, 0x0200), (REG_LOCAL_MAC_LO, 0xA1DE0001, 0xA1DE0001),
                              (REG_LOCAL_IP, 0xC0A8010A, 0xC0A8010A), (REG_DEST_MAC_HI, 0xABCD0200, 0x0200),
                              (REG_DEST_MAC_LO, 0x00000002, 0x00000002), (REG_DEST_IP, 0xC0A80101, 0xC0A80101),
                              (REG_DEST_PORT, 0x00050000 | HOST_DEST_PORT, HOST_DEST_PORT)):
        steps.write(addr, value)
        steps.read(addr, kept)
    return steps.items


def register_totals():
    """Pulse, trip and loss counts, status and the counters after the run."""
    steps = Steps(AT_END)
    records = lambda expected, scenario: sum(1 for payload in expected if packet_key(payload)[0] == "header")
    pulses = lambda expected, scenario: len({packet_key(payload)[1] for payload in expected})
    packets = lambda expected, scenario: len(expected)
    steps.read(REG_PULSE_COUNT, pulses)
    steps.read(REG_TRIPS, 0)
    steps.read(REG_CLOCK_LOSSES, 0)
    steps.read(REG_STATUS, 0x00006879)
    steps.read(REG_TRAIN_STATUS, 0x00000101)
    for index in range(COUNTERS):
        expect = {COUNTER_RECORDS: records, COUNTER_PACKETS_SENT: packets}.get(index, 0)
        if index in COUNTERS_POWER_UP:
            expect = None
        steps.read(REG_COUNTER_BASE + index, expect)
    return steps.items


# ---------------------------------------------------------------- domain resets

CONTROL_TRAIN = 1 << 1
RESET_NS = 2_000

# a pulse starting this close after a reset or a recovery is not judged
RESET_MARGIN = 16_384

# pulses after a recovery are shown with this added to their number
AFTER_RECOVERY = 1000

RESET_KINDS = {
    "strict": "judged against the model",
    "lost": "no record expected",
    "free": "not judged, the specification does not fix its record",
    "no_trail": "header with record flag 3 expected",
    "late": "judged against the model after the recovery",
    "boundary": "starts at the recovery, case timing must change",
}


def fit_band(expected, scenario):
    return scenario["settings"]["fit_band"]


def read_fit_band(at, seq):
    return request("reg", REG_FIT_BAND, op=0, at=at, seq=seq, expect_data=fit_band)


def reset_event(domain, at, traffic=0, pending=0, length_ns=RESET_NS):
    """A reset of one domain at a sample index, after the given traffic, held
    for length_ns and then until a transfer waits at the port (tb_resets.sv)."""
    return ("reset_" + domain, at, length_ns, traffic, pending)


def pulse_counts(last):
    """Pulses counted and records completed, read after the record of the last pulse and reported.
    Their sample index keeps them ahead of settings written again after a reset."""
    at = pulse_start(last, 300_000)
    return [request("reg", REG_PULSE_COUNT, op=0, at=at), request("reg", REG_COUNTER_BASE + COUNTER_RECORDS, op=0, at=at)]


def reset_log(run_dir):
    rows = read_lines(os.path.join(run_dir, "resets.txt"))
    if not rows:
        return None
    names = ("assert_ps", "assert_index", "release_ps", "end_ps", "end_index", "recover_ps", "recover_index")
    return dict(domain=rows[-1][0], **{name: int(value) for name, value in zip(names, rows[-1][1:])})


def with_offset(payload, offset):
    value = bytearray(payload)
    value[4:8] = struct.pack(">I", struct.unpack(">I", payload[4:8])[0] + offset)
    return bytes(value)


def reset_judge(opened="strict", during="strict", numbering=None, retry=()):
    """Expected records around a domain reset, from the specification's reset table.

    opened is the rule for a pulse whose record had not fully left when the
    reset asserted, during for a pulse that starts before the reset has ended
    (domains that do not retrain). numbering is None, "restart" or "continue"
    for domains after which the lanes train again: pulses in the training are
    never seen, and the ones after it are numbered from 0 or on from the count
    before the reset. retry lists requests whose first attempt must go
    unanswered.
    """
    def judge(case, expected, actual, scenario, run_dir, report):
        failures = 0
        log = reset_log(run_dir)
        if log is None or log["end_ps"] < 0:
            report("  the reset was never applied")
            return expected, actual, {}, 1
        report("  %s reset from sample %d to %d%s" % (log["domain"], log["assert_index"], log["end_index"],
                                                     ", trained again at sample %d" % log["recover_index"]
                                                     if log["recover_index"] >= 0 else ""))
        times = [int(fields[0]) for fields in read_lines(os.path.join(run_dir, "frames.txt")) if fields[1:2] == ["record"]]
        if len(times) != len(actual):
            report("  %d record frames against %d record payloads" % (len(times), len(actual)))
            return expected, actual, {}, failures + 1
        arrived = list(zip(actual, times))
        recover = log["recover_index"]
        if numbering is not None and recover < 0:
            report("  the lanes were not trained again after the reset")
            failures += 1

        # classify the pulses of the scenario
        starts = [pulse["start_sample"] for pulse in scenario["pulses"]]
        pulses = sorted({packet_key(payload)[1] for payload in expected})
        kinds = {}
        for pulse in pulses:
            mine = [packet_key(payload) for payload in expected if packet_key(payload)[1] == pulse]
            left = all(any(packet_key(payload) == key and time_ps < log["assert_ps"] for payload, time_ps in arrived)
                       for key in mine)
            start = starts[pulse]
            if start < log["assert_index"]:
                kinds[pulse] = "strict" if left else opened
            elif numbering is None:
                kinds[pulse] = during if start < log["end_index"] + RESET_MARGIN else "strict"
            elif recover >= 0 and start >= recover + RESET_MARGIN:
                kinds[pulse] = "late"
            elif recover >= 0 and start >= recover - 8 * 1024:
                kinds[pulse] = "boundary"
                failures += 1
            else:
                kinds[pulse] = "lost"
            report("  pulse %d from sample %d: %s" % (pulse, start, RESET_KINDS[kinds[pulse]]))

        # Numbers restart after a ctrl_clk reset, so records sent after the
        # recovery are told apart by time. Continued numbers need no split.
        split = log["recover_ps"] if numbering == "restart" and recover >= 0 else None
        before = [payload for payload, time_ps in arrived if split is None or time_ps < split]
        after = [payload for payload, time_ps in arrived if split is not None and time_ps >= split]
        free = {pulse for pulse, kind in kinds.items() if kind == "free"}
        judged = [payload for payload in expected if kinds[packet_key(payload)[1]] in ("strict", "no_trail")]
        loose = {pulse: 0x08 for pulse, kind in kinds.items() if kind == "no_trail"}
        before = [payload for payload in before if packet_key(payload)[0] == "unknown" or packet_key(payload)[1] not in free]

        # records after the recovery, numbered afresh
        first = 0 if numbering == "restart" else sum(1 for start in starts[:len(pulses)] if start < log["assert_index"])
        late = [pulse for pulse in pulses if kinds[pulse] == "late"]
        for number, pulse in enumerate(late, first):
            judged += [with_offset(renumber(payload, number), AFTER_RECOVERY if split is not None else 0)
                       for payload in expected if packet_key(payload)[1] == pulse]
        if after:
            report("  %d record packets after the recovery, compared with %d added to their pulse numbers"
                   % (len(after), AFTER_RECOVERY))
        received = before + [with_offset(payload, AFTER_RECOVERY) if packet_key(payload)[0] != "unknown" else payload
                             for payload in after]

        # requests that were in flight at the reset
        sent = read_lines(os.path.join(run_dir, "requests_sent.txt"))
        for seq in retry:
            attempts = sum(1 for fields in sent if fields[1:2] == [str(seq)])
            report("  seq %d sent %d times" % (seq, attempts))
            if attempts < 2:
                report("  seq %d was answered at its first attempt, which the reset should have lost" % seq)
                failures += 1
        return judged, received, loose, failures
    return judge


def reset_case(name, scenario="smoke", pulses=None, suite=("directed", "resets"), **options):
    """One reset case: smoke for domains that keep the lanes trained, and
    ordinary pulses 1.1 ms apart where the lanes train again."""
    arguments = ("--pulses", str(pulses)) if pulses else ()
    return Case(name, scenario, suite=suite, scenario_args=arguments, keep_pulses=pulses,
                timeout_us=12000 if pulses else 8000, **options)


RESET_CASES = [
    # one control copy, outvoted by the other two
    reset_case("reset_copy_alone", skew_seed=41,
               events=[reset_event("ctrl_copy", pulse_start(0, 300_000))],
               requests=[read_fit_band(pulse_start(0, 310_000), 600)], judge=reset_judge(), checks=["permit_kept"],
               note="copy A's ctrl_clk reset alone between pulses, outvoted"),
    reset_case("reset_copy_pulse", skew_seed=42,
               events=[reset_event("ctrl_copy", pulse_start(1, 3_000), traffic=3)],
               requests=[read_fit_band(pulse_start(1, 3_000), 601)], judge=reset_judge(), checks=["permit_kept"],
               note="copy A's ctrl_clk reset 5 us into a pulse while the router holds a request"),
    reset_case("reset_copy_first", skew_seed=43,
               events=[reset_event("ctrl_copy", pulse_start(0, 300_000), pending=1)],
               requests=[read_fit_band(pulse_start(0, 301_000), 602)], judge=reset_judge(), checks=["permit_kept"],
               note="copy A's ctrl_clk reset ends with a request waiting at its crossing"),

    # all of ctrl_clk, the lanes train again and pulses count from 0
    reset_case("reset_ctrl_alone", scenario="r1_holdoff", pulses=4, skew_seed=44,
               events=[reset_event("ctrl", pulse_start(0, 300_000))], rewrite_at=(pulse_start(0, 310_000),),
               requests=pulse_counts(3),
               judge=reset_judge(numbering="restart"), checks=["permit_drops", "permit_returns"],
               note="ctrl_clk reset alone between pulses, settings written again, training, pulses from 0"),
    reset_case("reset_ctrl_request", scenario="r1_holdoff", pulses=5, skew_seed=45,
               events=[reset_event("ctrl", pulse_start(0, 256_000), traffic=3)],
               requests=[read_fit_band(pulse_start(0, 256_000), 610)] + pulse_counts(4),
               rewrite_at=(pulse_start(0, 266_000),),
               judge=reset_judge(numbering="restart", retry=(610,)), checks=["permit_drops", "permit_returns"],
               note="ctrl_clk reset with a request in flight, which gets no answer and keeps the responder busy"),
    reset_case("reset_ctrl_first", scenario="r1_holdoff", pulses=4, skew_seed=46,
               events=[reset_event("ctrl", pulse_start(0, 224_000), pending=4)],
               requests=[request("reg", REG_CLOCK_WAIT, CLOCK_WAIT_CYCLES, at=pulse_start(0, 226_000), seq=611)],
               rewrite_at=(pulse_start(0, 244_000),),
               judge=reset_judge(numbering="restart"), checks=["permit_drops", "permit_returns"],
               note="ctrl_clk reset ends as a CLOCK_WAIT write arrives on the receive pins"),

    # dp_clk and adc_b_clk with the trigger parts, lanes trained again on command
    reset_case("reset_dp_alone", scenario="r1_holdoff", pulses=4, skew_seed=47,
               events=[reset_event("dp", pulse_start(0, 300_000))],
               requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_TRAIN, at=pulse_start(0, 310_000), seq=620)]
               + pulse_counts(3),
               judge=reset_judge(numbering="continue"), checks=["permit_drops", "permit_returns"],
               note="dp_clk and adc_b_clk reset alone between pulses, then the train command"),
    reset_case("reset_dp_pulse", scenario="r1_holdoff", pulses=4, skew_seed=48,
               events=[reset_event("dp", pulse_start(0, 3_200))],
               requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_TRAIN, at=pulse_start(0, 13_000), seq=621)],
               judge=reset_judge(opened="no_trail", numbering="continue"), checks=["permit_drops", "permit_returns"],
               note="dp_clk and adc_b_clk reset 5 us into a pulse, which ends without its trailing edge"),
    reset_case("reset_dp_first", scenario="r1_holdoff", pulses=4, skew_seed=49,
               events=[reset_event("dp", pulse_start(0, 300_000), pending=2)],
               requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_TRAIN, at=pulse_start(0, 301_000), seq=622)],
               judge=reset_judge(numbering="continue"), checks=["permit_drops", "permit_returns"],
               note="dp_clk and adc_b_clk reset ends with a training request waiting at its synchronizer"),

    # sram_clk alone, as a PLL unlock gives it without eth_tx_clk
    reset_case("reset_sram_alone", scenario="r1_holdoff", pulses=4, skew_seed=50,
               events=[reset_event("sram", pulse_start(0, 300_000))], judge=reset_judge(), checks=["permit_kept"],
               note="sram_clk reset alone between pulses, every later record complete"),
    reset_case("reset_sram_drain", scenario="r1_holdoff", pulses=4, skew_seed=51,
               events=[reset_event("sram", pulse_start(1), traffic=2)],
               judge=reset_judge(opened="lost"), checks=["permit_kept"],
               note="sram_clk reset in a drain, the open record lost, every later record complete"),
    reset_case("reset_sram_first", scenario="r1_holdoff", pulses=4, skew_seed=52,
               events=[reset_event("sram", pulse_start(1, -1_000), pending=3)],
               judge=reset_judge(during="free"), checks=["permit_kept"],
               note="sram_clk reset across a leading edge, ends with the pulse report waiting at its crossing"),
    reset_case("reset_sram_read", scenario="r1_holdoff", pulses=2, skew_seed=77, suite=("smoke", "resets"),
               events=[reset_event("sram", pulse_start(0), traffic=5)], packets_lost=3,
               judge=reset_judge(opened="lost"), checks=["permit_kept"],
               note="sram_clk reset while the readout reads a record from the SRAM, that record lost, every later "
                    "record complete"),

    # eth_tx_clk alone
    reset_case("reset_eth_tx_alone", skew_seed=53,
               events=[reset_event("eth_tx", pulse_start(0, 300_000))],
               requests=[read_fit_band(pulse_start(0, 310_000), 630)], judge=reset_judge(), checks=["permit_kept"],
               note="eth_tx_clk reset alone between records"),
    reset_case("reset_eth_tx_packet", skew_seed=54,
               events=[reset_event("eth_tx", pulse_start(0, 150_000), traffic=1)],
               judge=reset_judge(opened="free"), checks=["permit_kept"],
               note="eth_tx_clk reset in a sample packet on the wire"),
    reset_case("reset_eth_tx_first", skew_seed=55,
               events=[reset_event("eth_tx", pulse_start(0, 300_000), pending=5)],
               requests=[read_fit_band(pulse_start(0, 301_000), 631)], judge=reset_judge(), checks=["permit_kept"],
               note="eth_tx_clk reset ends with a parsed request waiting at its crossing"),

    # eth_rx_clk alone
    reset_case("reset_eth_rx_alone", skew_seed=56,
               events=[reset_event("eth_rx", pulse_start(0, 300_000))],
               requests=[read_fit_band(pulse_start(0, 310_000), 640)], judge=reset_judge(), checks=["permit_kept"],
               note="eth_rx_clk reset alone, a request 15 us later is answered"),
    reset_case("reset_eth_rx_frame", skew_seed=57,
               events=[reset_event("eth_rx", pulse_start(0, 300_000), traffic=4)],
               requests=[read_fit_band(pulse_start(0, 300_000), 641)], judge=reset_judge(retry=(641,)),
               checks=["permit_kept"], note="eth_rx_clk reset in a request frame, which is lost"),
    reset_case("reset_eth_rx_first", skew_seed=58,
               events=[reset_event("eth_rx", pulse_start(0, 300_000), pending=4)],
               requests=[read_fit_band(pulse_start(0, 301_000), 642)], judge=reset_judge(retry=(642,)),
               checks=["permit_kept"], note="eth_rx_clk reset ends as a request frame starts, which is lost"),
]


CASES = [
    # CI
    Case("smoke_pulses", "smoke", skew_seed=1, phase_ps=1300, ppm=30.0, osc_ppm=-20.0, eth_ppm=50.0,
         before=network_probe() + register_rules(), requests=status_reads(8) + traffic(), checks=["permit_kept"],
         note="step and ringing pulses, lane skew, port phase, drifting clocks, ARP, echo, register rules, "
              "back-to-back requests, a receive pause, a bad check and a bad FCS mid-run"),
    Case("traffic", "smoke", suite=("directed",), keep_pulses=1, skew_seed=2, phase_ps=4000, ppm=-40.0, requests=traffic(),
         checks=["permit_kept"], note="back-to-back requests, a receive pause, a bad check and a bad FCS mid-run"),
    Case("smoke_clock_loss", "r1_holdoff", scenario_args=("--pulses", "3"), skew_seed=4, phase_ps=700, ppm=20.0,
         events=[("stop", pulse_start(0, 256_000), CLOCK_STOP_NS, 3100, 2)],
         requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400)],
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops", "trip_latency"], timeout_us=12000,
         note="an ordinary pulse keeps the permit, both DCOs stop for 100 us and return at a new phase, "
              "training, records and the interlock resume, a 100 kHz step drops the permit"),
    Case("smoke_b_short_stop", "r1_holdoff", scenario_args=("--pulses", "3"), skew_seed=60, phase_ps=2200, ppm=-10.0,
         events=[("short_stop", pulse_start(0, 256_000), PORT_B, 7, HELD_LOW)], requests=short_stop_reads(0, 256_000, trips=1),
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "trip_latency"], timeout_us=12000,
         note="port B's DCO held low for 7 half periods between pulses while port A runs on, which shifts the FIFO "
              "spacing; one clock loss, training, then records, capture words and the interlock resume"),
    Case("r1_short", "r1_holdoff", suite=("directed",), scenario_args=("--pulses", "1"), skew_seed=5, phase_ps=300, ppm=-15.0,
         checks=["permit_kept_until_event", "trip_latency"], note="ordinary pulse keeps the permit, a 100 kHz step mid flat-top drops it"),

    # review findings
    Case("r1_holdoff", "r1_holdoff", suite=("directed",), skew_seed=6, phase_ps=300,
         checks=["permit_kept_until_event", "trip_latency"],
         timeout_us=12000, note="three ordinary pulses keep the permit, the step in the fourth drops it within 2 us"),
    Case("r6_phase0", "smoke", suite=("directed",), keep_pulses=1, b_word_phase=0, skew_seed=7, note="port B word phase 0 after reset"),
    Case("r6_phase1", "smoke", suite=("directed",), keep_pulses=1, b_word_phase=1, skew_seed=8, note="port B word phase 1 after reset"),
    Case("r6_phase2", "smoke", suite=("directed",), keep_pulses=1, b_word_phase=2, skew_seed=9, note="port B word phase 2 after reset"),
    Case("r6_phase3", "smoke", suite=("directed",), keep_pulses=1, b_word_phase=3, skew_seed=10, note="port B word phase 3 after reset"),
    Case("r6_return", "r1_holdoff", scenario_args=("--pulses", "3"), suite=("directed",), b_word_phase=1, skew_seed=11,
         events=[("stop", pulse_start(0, 256_000), CLOCK_STOP_NS, 0, 3)],
         requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400)],
         expect=retrain_expect, checks=["permit_drops", "trip_latency"], timeout_us=12000,
         note="port B moves from word phase 1 to 3 across a clock return"),
    Case("r2_stop_mid_pulse", "smoke", suite=("directed",), skew_seed=16,
         events=[("postmortem", pulse_start(1, 3_200), 1), ("stop", pulse_start(1, 6_400), CLOCK_STOP_NS, 1000, 0)],
         requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400)],
         expect=stopped_expect, checks=["permit_drops"],
         note="DCOs stop 10 us into a pulse with post-mortem set, its record carries the clock-loss flag"),
    Case("r9_dropout", "r9_dropout", suite=("directed",), skew_seed=12, checks=["trip_latency"],
         note="2 us dropout in a 10 us pulse, second leading edge locked out and flagged"),
    Case("r9_close", "r9_close", suite=("directed",), skew_seed=13, note="two pulses 27 us apart"),
    Case("r9_arming", "r9_arming", suite=("directed",), skew_seed=14, note="leading edge right after arming"),
    # the model does not blank a tap reload's words, so pulse 1 is checked for its header and record flag bit 5 only
    Case("reload_lead", "reload_lead", suite=("directed",), skew_seed=16, expect=lambda e, s: (e, {1: 0x20}),
         checks=["permit_kept"], note="second leading edge 150 words into the tap reload after the first pulse"),
    # one bad sample, as an upset in a capture sample register would leave (review row D51)
    Case("d51_idle_glitch", "smoke", suite=("directed",), keep_pulses=1, skew_seed=42,
         glitches=[(pulse_start(0, 120_000), 2047)], judge=phantom_judge(), checks=["permit_kept"],
         note="one full-scale sample 187.5 us after the pulse's start, away from its tap reload, gives a "
              "phantom leading and trailing edge, whose window is never armed and which takes no number"),
    Case("d51_idle_numbering", "ordinary", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=44,
         glitches=[(pulse_start(0, 120_000), 2047)], judge=phantom_judge(spoiled=1), checks=["permit_kept"],
         note="the same phantom between the first and second of three pulses: the second record takes the "
              "phantom's segments and fits, and the third keeps its number"),
    Case("d51_pulse_glitch", "smoke", suite=("directed",), keep_pulses=1, skew_seed=43,
         glitches=[(pulse_start(0, 3_200), 0)], judge=phantom_judge(spoiled=0), checks=["permit_kept"],
         note="one zero sample 5 us into a pulse gives a trailing and a leading edge, which must not "
              "restart the excursion window over the pulse's fall or take a number"),
    Case("rf_loss", "rf_loss", suite=("directed",), skew_seed=15, checks=["trip_latency"],
         note="RF lost mid-pulse trips the interlock"),
    Case("freeze_dump", "smoke", suite=("directed",), skew_seed=17,
         events=[("postmortem", pulse_start(0, 320_000), 1)],
         requests=[request("reg", 0x001B, 0, at=pulse_start(1, 500_000), seq=500),
                   request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_RELEASE_FREEZE, at=pulse_start(1, 900_000), seq=501)],
         expect=freeze_expect, note="post-mortem freeze, a live pulse while frozen, dump of the frozen slot, release"),

    # register bus and flash updater
    Case("flash_update", "smoke", suite=("directed",), keep_pulses=1, skew_seed=19, requests=flash_update(0),
         checks=["permit_kept"], plants=[("+flash_plant=1", p) for p in
                                         ("inside the golden image", "while a program or erase", "SCK period", "SPI mode 0")],
         note="flash erase, program and read-back in the update area, golden-image refusals, limits, requests during a page program"),
    Case("register_map", "smoke", suite=("directed",), keep_pulses=1, skew_seed=20, before=register_map(),
         requests=register_totals(), records_to=(HOST_MAC, HOST_IP, HOST_DEST_PORT), checks=["permit_kept"],
         note="ID, read-only and unmapped addresses, counters, field limits, records sent to the host's address"),

    # open review rows and cases not built before
    Case("d7_late_report", "late_trip", suite=("directed",), skew_seed=21,
         requests=[request("reg", REG_DUMP_SLOT, 0, at=pulse_start(0, 512_000))], expect=late_trip_expect,
         checks=["permit_drops"],
         note="excursion window 750 to 819 us after the lead, so the trip's second report comes after "
              "pulse 0's record has left; the record is sent again with the flag, and so is a dump of slot 0"),
    Case("d8_drain_busy", "ordinary", suite=("directed",), scenario_args=("--pulses", "4"), skew_seed=22,
         events=[("upset_drain_busy", pulse_start(1, -80_000), 0)], spoil_limit=1, checks=["permit_kept"], timeout_us=12000,
         note="an upset sets the leading unit's drain-busy flag between pulses; at most one record may differ"),
    Case("d9_entry_pulse", "ordinary", suite=("directed",), scenario_args=("--pulses", "5"), skew_seed=23,
         events=[("upset_entry_pulse", pulse_start(1, -800), 0, 2)], spoil_limit=1, checks=["permit_kept"], timeout_us=12000,
         note="an upset turns the leading trigger entry of pulse 1 into pulse 3 before its crossing; "
              "at most one record may differ"),
    Case("d10_sram_reset", "ordinary", suite=("directed",), scenario_args=("--pulses", "4"), skew_seed=24,
         events=[("sram_reset", pulse_start(1, 2_000), 2_000)], spoil_limit=1, checks=["permit_kept"], timeout_us=12000,
         note="sram_clk reset alone for 2 us, 3 us into pulse 1; only the pulse in progress may lose its record"),
    Case("d2_settings", "smoke", suite=("directed",), skew_seed=25,
         scenario_args=("--set", "mag_on=%d" % MAG_ON_HIGH, "--set", "mag_off=%d" % MAG_OFF_NEW),
         requests=[request("reg", REG_MAG_OFF, MAG_OFF_OLD),
                   request("reg", REG_MAG_OFF, MAG_OFF_NEW, at=pulse_start(0, 2_400)),
                   request("reg", REG_DEST_PORT, HOST_DEST_PORT, at=pulse_start(0, 200_000))],
         checks=["permit_kept", "destination_switch"],
         note="trailing threshold changed mid flat-top, destination port changed while records stream"),
    Case("d5_pretrigger_max", "smoke", seg_log2=12, suite=("directed",), keep_pulses=1, skew_seed=26,
         scenario_args=("--set", "pretrigger=4095"), events=[("delay_report", pulse_start(0, -1_000), 400)],
         checks=["permit_kept", "desc_before_report"], timeout_us=12000,
         note="PRETRIGGER 4095 at full size, clamped to 4,046; the pulse report held back 400 ns, "
              "so the sealed descriptor comes first and must wait for it"),
    Case("r2_stop_40us", "ordinary", seg_log2=12, suite=("directed",), scenario_args=("--pulses", "2"), skew_seed=27,
         events=[("stop", pulse_start(1, 25_600), CLOCK_STOP_NS, 1000, 0)],
         requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400)],
         expect=stopped_after_edge_expect, checks=["permit_drops"], timeout_us=12000,
         note="DCOs stop 40 us after pulse 1's lead, in its trailing segment's capture"),
    Case("r2_stop_300us", "ordinary", seg_log2=12, suite=("directed",), scenario_args=("--pulses", "2"), skew_seed=28,
         events=[("stop", pulse_start(1, 192_000), CLOCK_STOP_NS, 1000, 0)],
         requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400)],
         expect=stopped_after_edge_expect, checks=["permit_drops"], timeout_us=12000,
         note="DCOs stop 300 us after pulse 1's lead, while its fits run"),
    Case("r7_live_40", "frozen_train", suite=("directed",), scenario_args=("--pulses", "40"), skew_seed=29,
         events=[("postmortem", pulse_start(1, 400_000), 1)],
         requests=[request("reg", REG_DUMP_SLOT, 0, at=AT_END), request("pause", data=100_000, at=AT_END),
                   request("reg", REG_DUMP_SLOT, 1, at=AT_END)],
         expect=frozen_train_expect, checks=["permit_kept"], timeout_us=20000,
         note="freeze after two pulses, 40 live pulses 200 us apart, dumps of both frozen slots"),

    # counterexamples of the protocol models
    Case("cx_cut_twice", "ordinary", suite=("directed",), scenario_args=("--pulses", "3") + CUT_SPACING, skew_seed=30,
         events=[("stop", pulse_start(0, 3_200), CLOCK_STOP_NS, 1000, 0),
                 ("stop", pulse_start(1, 3_200), CLOCK_STOP_NS, 2000, 1)],
         requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400)],
         expect=cut_twice_expect, checks=["permit_drops", "one_descriptor_each"], timeout_us=20000,
         note="two pulses in a row cut by clock losses 5 us after their leads, then an ordinary pulse"),
    Case("cx_return_in_seal", "ordinary", suite=("directed",), scenario_args=("--pulses", "3") + CUT_SPACING, skew_seed=33,
         events=[("stop", pulse_start(0, 3_200), 1_600, 1000, 0), ("stop", pulse_start(1, 3_200), 2_200, 2000, 1)],
         requests=[request("reg", REG_CONTROL, CONTROL_RUN | CONTROL_INTERLOCK_RESET, at=RETRAIN, seq=400)],
         expect=cut_twice_expect, checks=["permit_drops", "one_descriptor_each"], timeout_us=20000,
         note="DCOs stop for 1.6 and 2.2 us, so they return while the loss is sealed, "
              "one descriptor per edge and both cut pulses flagged"),
    Case("cx_freeze_in_drain", "close3", suite=("directed",), skew_seed=31,
         events=[("postmortem", pulse_start(1, 6_900), 1)],
         requests=[request("reg", REG_DUMP_SLOT, 1, at=AT_END)], expect=freeze_in_drain_expect, checks=["permit_kept"],
         note="freeze while two close pulses drain, a live third pulse, dump of the second"),
    Case("cx_retried_dump", "smoke", suite=("directed",), keep_pulses=1, skew_seed=32,
         requests=retried_dump(pulse_start(0, 400_000), 700), expect=dump_once_expect, checks=["permit_kept"],
         plants=[("+plant_bus_conflict", "SRAM bus: DQ driven by the analyzer and an SRAM at once")],
         note="a DUMP_SLOT write repeated with one sequence number is executed once"),

    Case("cx_cut_by_claim", "ordinary", suite=("directed",), scenario_args=CLAIM_SPACING, skew_seed=34,
         requests=[request("reg", REG_DUMP_SLOT, 0, at=pulse_start(32, -3_840)),
                   request("reg", REG_COUNTER_BASE + COUNTER_CUTS, op=0, at=AT_END, expect_data=1),
                   request("reg", REG_COUNTER_BASE + COUNTER_DROPS, op=0, at=AT_END, expect_data=0)],
         judge=claim_cut_judge, checks=["permit_kept"], timeout_us=12000,
         note="DUMP_SLOT 0 sent 6 us before pulse 32, whose report claims entry 0 during the dump; "
              "the dump stops after the packet in progress and the cut is counted"),

    # run setting, port B clock loss, page buffer
    Case("excursion_run_off", "excursion_run_off", suite=("directed",), skew_seed=45, requests=run_off_totals(),
         checks=["permit_kept_until_event", "trip_latency"],
         note="CONTROL 0 with the permit high, the magnitude of a 34 us pulse halves for 60 clocks inside the "
              "armed window, below EXC_MAG_LOW; the interlock trips within 2 us and the pulse takes no number"),
    Case("port_b_stop_in_pulse", "port_b_stop", suite=("directed",), skew_seed=46,
         events=[("stop_b", pulse_start(1, 5_120))], judge=port_b_stop_judge, checks=["permit_drops"],
         note="port B's DCO stops 8 us into a weak 24 us pulse while port A runs on; no stale port B word "
              "leaves the capture as valid, and the record is cut by the loss (flags 0x0A, no trailing parts)"),
    Case("flash_unused_byte_error", "smoke", suite=("directed",), keep_pulses=1, skew_seed=47,
         events=[("page_buffer", 0, 4, UNCORRECTABLE_BYTE), ("page_buffer", 0, 8, UNCORRECTABLE_BYTE)],
         requests=flash_unused_byte(8_000), checks=["permit_kept"],
         note="programs of 4 and 8 bytes while the page buffer byte after the last buffered one is "
              "uncorrectable; FLASH_STATUS bit 3 stays clear and the bytes read back"),

    # short stops of one port, each handled as a clock loss
    Case("b_short_stop_860ns", "r1_holdoff", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=61,
         phase_ps=500, ppm=15.0,
         events=[("short_stop", pulse_start(0, 256_000), PORT_B, 275, HELD_HIGH)], requests=short_stop_reads(0, 256_000, trips=1),
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "trip_latency"], timeout_us=12000,
         note="port B's DCO held high for 275 half periods (0.86 us) between pulses, below the 1.28 us loss "
              "detection; one clock loss, training, then records, capture words and the interlock resume"),
    Case("a_short_stop_480ns", "r1_holdoff", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=62,
         phase_ps=3300, ppm=-25.0,
         events=[("short_stop", pulse_start(0, 256_000), PORT_A, 154, HELD_LOW)], requests=short_stop_reads(0, 256_000, trips=1),
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "trip_latency"], timeout_us=12000,
         note="port A's DCO, and with it dp_clk, held low for 154 half periods (0.48 us) between pulses while "
              "port B runs on; one clock loss, training, then records, capture words and the interlock resume"),
    Case("a_short_stop_1us", "r1_holdoff", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=63,
         phase_ps=5100, ppm=10.0,
         events=[("short_stop", pulse_start(0, 256_000), PORT_A, 320, HELD_HIGH)], requests=short_stop_reads(0, 256_000, trips=1),
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "trip_latency"], timeout_us=12000,
         note="port A's DCO held high for 320 half periods (1.0 us) between pulses while port B runs on; "
              "one clock loss, training, then records, capture words and the interlock resume"),
    Case("b_short_stop_in_pulse", "ordinary", suite=("directed",), scenario_args=("--pulses", "3") + CUT_SPACING,
         skew_seed=64, phase_ps=1500, ppm=-5.0,
         events=[("short_stop", pulse_start(1, 4_480), PORT_B, 40, HELD_HIGH)], requests=short_stop_reads(1, 4_480),
         expect=cut_once_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "permit_returns"],
         timeout_us=20000,
         note="port B's DCO held high for 40 half periods 7 us into pulse 1; the pulse is cut as by a clock loss "
              "(flags 0x0A), and after the training pulse 2 is recorded whole"),

    # a drift of the port phase is no clock loss
    Case("drift_b_later", "port_drift", scenario_args=("--pulses", "3"), skew_seed=70, skew_max_ps=0,
         phase_ps=6250 - 110, clock_wait=DRIFT_CLOCK_WAIT, events=drift_events(DRIFT_STEP_PS), requests=drift_reads(),
         checks=["permit_kept"], timeout_us=12000,
         note="port B's DCO and lanes move from 0.11 ns before port A's edges to 0.09 ns after them, 25 ps "
              "every 2 us between pulses; no loss, the permit stays high and every pulse is recorded"),
    Case("drift_b_earlier", "port_drift", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=71, skew_max_ps=0,
         phase_ps=110, clock_wait=DRIFT_CLOCK_WAIT, events=drift_events(-DRIFT_STEP_PS), requests=drift_reads(),
         checks=["permit_kept"], timeout_us=12000,
         note="port B's DCO and lanes move from 0.11 ns after port A's edges to 0.09 ns before them, 25 ps "
              "every 2 us between pulses; no loss, the permit stays high and every pulse is recorded"),
    Case("drift_b_far", "port_drift", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=72, skew_max_ps=0,
         phase_ps=1560, clock_wait=DRIFT_CLOCK_WAIT, events=drift_events(DRIFT_STEP_PS), requests=drift_reads(),
         checks=["permit_kept"], timeout_us=12000,
         note="the same 0.2 ns drift from 1.56 ns after port A's edges, away from dp_clk's sampling point"),

    # a stop of 4 half periods moves the FIFO spacing by one word
    Case("b_stop_4_half", "r1_holdoff", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=73,
         phase_ps=2200, ppm=-10.0,
         events=[("short_stop", pulse_start(0, 256_000), PORT_B, 4, HELD_LOW)], requests=short_stop_reads(0, 256_000, trips=1),
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "trip_latency"], timeout_us=12000,
         note="port B's DCO held low for 4 half periods between pulses; one clock loss, training, then records, "
              "capture words and the interlock resume"),
    Case("a_stop_4_half", "r1_holdoff", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=74,
         phase_ps=3300, ppm=15.0,
         events=[("short_stop", pulse_start(0, 256_000), PORT_A, 4, HELD_HIGH)], requests=short_stop_reads(0, 256_000, trips=1),
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "trip_latency"], timeout_us=12000,
         note="port A's DCO, and with it dp_clk, held high for 4 half periods between pulses; one clock loss, "
              "training, then records, capture words and the interlock resume"),
    Case("b_stop_4_half_edge", "r1_holdoff", suite=("directed",), scenario_args=("--pulses", "3"), skew_seed=75,
         phase_ps=6250 - 10,
         events=[("short_stop", pulse_start(0, 256_000), PORT_B, 4, HELD_LOW)], requests=short_stop_reads(0, 256_000, trips=1),
         expect=retrain_expect, checks=["permit_kept_until_stop", "permit_drops_at_stop", "trip_latency"], timeout_us=12000,
         note="the same port B stop with its edges 0.01 ns before port A's, where dp_clk samples the write "
              "pointer as it changes"),

    # a port A stop while the leading trace write waits for its edge
    Case("a_stop_pending_trace_write", "trace_cut", suite=("directed",), skew_seed=76, phase_ps=2600,
         events=[("poison_lead_trace", pulse_start(1, -64_000)),
                 ("stop_at_trace_write", pulse_start(1), TRACE_BLOCK, PORT_A, 40)],
         requests=trace_cut_reads(), judge=trace_cut_judge,
         checks=["permit_kept_until_stop", "permit_drops_at_stop", "permit_returns"], timeout_us=12000,
         note="port A's DCO held for 40 half periods 9 ns after the leading writer set up block 217 of a 24 us "
              "body, over a trace RAM filled with uncorrectable words; the cut fit uses only the blocks written"),

    # domain resets
    *RESET_CASES,

    # release
    Case("full_r1", "r1_holdoff", seg_log2=12, suite=("full",), skew_seed=18, phase_ps=1900, ppm=25.0,
         before=network_probe() + register_rules(), checks=["permit_kept_until_event", "trip_latency"], timeout_us=20000,
         note="full-length segments, three ordinary pulses and one with a step"),
    Case("full_rate", "full_rate", seg_log2=12, suite=("full",), scenario_args=("--pulses", "4"), skew_seed=40,
         phase_ps=2600, ppm=-20.0, checks=["permit_kept", "rates"], timeout_us=12000,
         note="four full-length pulses 250 us apart, as close as the segment drains allow; every record, "
              "no sample of a window dropped, per-record stage times against the 20 ms period"),
    Case("full_fits", "full_fits", seg_log2=12, suite=("full",), scenario_args=("--pulses", "4"), skew_seed=41,
         phase_ps=900, ppm=15.0, checks=["permit_kept", "rates"], timeout_us=12000,
         note="four full-length pulses 400 us apart, where every fit also ends before the next edge; "
              "every record, no sample of a window dropped, per-record stage times against the 20 ms period"),
]


# ---------------------------------------------------------------- build

def tool_version():
    return subprocess.run(["verilator", "--version"], capture_output=True, text=True, check=True).stdout.strip()


def rtl_sources(rtl_dir):
    packages, others = [], []
    for folder, _, names in sorted(os.walk(rtl_dir)):
        for name in sorted(names):
            if not name.endswith(".sv"):
                continue
            full = os.path.join(folder, name)
            (packages if name.endswith("_pkg.sv") else others).append(full)
    return packages + others


def include_dirs(rtl_dir):
    dirs = set()
    for folder, _, names in os.walk(rtl_dir):
        if any(name.endswith((".svh", ".vh")) for name in names):
            dirs.add(folder)
    return sorted(dirs)


def tb_sources():
    models = os.path.join(TB_DIR, "ecp5_models")
    files = [os.path.join(TB_DIR, "tb_lint.vlt"), os.path.join(models, "ecp5_sim_pkg.sv")]
    files += sorted(os.path.join(models, name) for name in os.listdir(models)
                    if name.endswith(".sv") and name != "ecp5_sim_pkg.sv")
    files += [os.path.join(TB_DIR, name) for name in
              ("tb_pkg.sv", "tb_adc.sv", "tb_sram.sv", "tb_phy.sv", "tb_flash.sv", "tb_top.sv", "tb_ports.sv", "tb_resets.sv",
               "tb_write_order.sv")]
    return files


TIMES_MONITOR = os.path.join(TB_DIR, "tb_times.sv")

# testbench files left out of a netlist build: I/O buffers and registers that
# the Yosys cell library models, and checks that are bound into the RTL hierarchy
RTL_ONLY = ("BB.sv", "OFS1P3DX.sv", "OFS1P3BX.sv", "tb_ports.sv", "tb_resets.sv", "tb_write_order.sv")
NETLIST_DIR = os.path.join(TB_DIR, "netlist")


def netlist_inputs(rtl_dir, seg_log2, phy_reset_log2, log):
    """Synthesize the design once per source hash and return the sources and
    flags of a bench on the mapped netlist.

    The netlist is simulated with the ECP5 cell models of the Yosys install
    (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4), the testbench's I/O and clock
    primitive models, and the bench's own DP16KD and MULT18X18D models, which
    the Yosys cell library lacks, and TRELLIS_IO, whose Yosys model Verilator
    cannot build.
    """
    tree = os.path.dirname(os.path.abspath(rtl_dir))
    script = os.path.join(NETLIST_DIR, "synth.tcl")
    listing = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "rtl_files.py"), rtl_dir],
                             capture_output=True, text=True, check=True).stdout
    yosys_version = subprocess.run(["yosys", "-V"], capture_output=True, text=True, check=True).stdout
    digest = hashlib.sha256()
    digest.update(("%s %d %d\n%s" % (yosys_version, seg_log2, phy_reset_log2, listing)).encode())
    for path in listing.split() + [script, os.path.join(tree, "flow", "global_loads.py"),
                                   os.path.join(tree, "flow", "ecp5_io_cells.v")] + \
            [os.path.join(folder, name) for folder in include_dirs(rtl_dir) for name in sorted(os.listdir(folder))]:
        with open(os.path.join(tree, path), "rb") as handle:
            digest.update(handle.read())
    out = os.path.join(BUILD_DIR, "netlist_seg%d_%s" % (seg_log2, digest.hexdigest()[:16]))
    netlist = os.path.join(out, "netlist.v")

    # synthesize as the flow does, at the bench's sizes
    if os.path.exists(netlist):
        log("netlist: reusing %s" % os.path.relpath(out, ROOT))
    else:
        if os.path.isdir(BUILD_DIR):
            older = [os.path.join(BUILD_DIR, name) for name in os.listdir(BUILD_DIR)
                     if name.startswith("netlist_seg%d_" % seg_log2)]
            for folder in sorted(older, key=os.path.getmtime)[:-1]:
                shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "rtl_files.f"), "w") as handle:
            handle.write(listing)
        log("netlist: synthesizing SEG_LOG2 %d, PHY_RESET_LOG2 %d" % (seg_log2, phy_reset_log2))
        start = time.time()
        environment = dict(os.environ, TOP="algedi_top", FILELIST=os.path.join(out, "rtl_files.f"), OUT=out,
                           SEG_LOG2=str(seg_log2), PHY_RESET_LOG2=str(phy_reset_log2))
        with open(os.path.join(out, "yosys.log"), "w") as handle:
            result = subprocess.run(["yosys", "-c", script], cwd=tree, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(netlist):
            os.replace(out, out + "_failed")
            raise RuntimeError("synthesis failed, see %s" % os.path.join(out + "_failed", "yosys.log"))
        log("netlist: done in %.0f s" % (time.time() - start))

    # testbench without the RTL timing monitor, then the netlist and its wrapper
    library = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    cells = os.path.join(library, "ecp5")
    sources = [path for path in tb_sources() if os.path.basename(path) not in RTL_ONLY]
    sources += [os.path.join(NETLIST_DIR, name) for name in ("DP16KD.sv", "MULT18X18D.sv", "TRELLIS_IO.sv", "algedi_top.sv")]
    sources.append(netlist)
    flags = ["-v", os.path.join(cells, "cells_sim.v"), "-v", os.path.join(library, "simcells.v"), "-I" + cells,
             "+define+TB_CORE=dut", "+define+TB_NO_PROBES",
             "+define+NETLIST_SEG_LOG2=%d" % seg_log2, "+define+NETLIST_PHY_RESET_LOG2=%d" % phy_reset_log2,
             "-Wno-MODDUP", "-Wno-SPECIFYIGN", "-Wno-PINMISSING"]
    return sources, flags


def prune_builds(variant, keep=2):
    """Remove all but the newest builds of one variant."""
    prefix = "obj_%s_" % variant
    folders = [os.path.join(BUILD_DIR, name) for name in os.listdir(BUILD_DIR)
               if name.startswith(prefix) and len(name) == len(prefix) + 16] if os.path.isdir(BUILD_DIR) else []
    for folder in sorted(folders, key=os.path.getmtime)[:-keep]:
        shutil.rmtree(folder, ignore_errors=True)


def build(rtl_dir, seg_log2, coverage, jobs, log, extra=(), phy_reset_ns=None, netlist=False):
    """Build the Verilator model once per source hash and return the binary."""
    sources = tb_sources() + rtl_sources(rtl_dir) + [TIMES_MONITOR] + [os.path.abspath(path) for path in extra]
    includes = include_dirs(rtl_dir)
    flags = ["--cc", "--exe", "--build", "--timing", "--top-module", "tb_top", "-GSEG_LOG2=%d" % seg_log2,
             "--timescale", "1ps/1ps", "-O3", "--x-assign", "fast", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
             "-CFLAGS", "-O2", "-MAKEFLAGS", "-j%d" % jobs]
    if coverage:
        flags += ["--coverage-line"]
    if phy_reset_ns is not None:
        # the shortest power-of-two PHY reset of at least phy_reset_ns at 125 MHz
        cycles = max(1, (phy_reset_ns + 7) // 8)
        flags += ["-GPHY_RESET_LOG2=%d" % max(1, (cycles - 1).bit_length())]
    flags += ["-I" + folder for folder in includes]
    if netlist:
        generics = dict(flag[2:].split("=") for flag in flags if flag.startswith("-G"))
        sources, netlist_flags = netlist_inputs(rtl_dir, seg_log2, int(generics.get("PHY_RESET_LOG2", 20)), log)
        flags += netlist_flags
    digest = hashlib.sha256()
    digest.update(tool_version().encode())
    digest.update(" ".join(flags).encode())
    for path in sources + [os.path.join(TB_DIR, "tb_main.cpp")]:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    for folder in includes:
        for name in sorted(os.listdir(folder)):
            if name.endswith((".svh", ".vh")):
                with open(os.path.join(folder, name), "rb") as handle:
                    digest.update(handle.read())
    key = digest.hexdigest()[:16]
    variant = "seg%d%s%s" % (seg_log2, "_cov" if coverage else "", "_netlist" if netlist else "")
    obj_dir = os.path.join(BUILD_DIR, "obj_%s_%s" % (variant, key))
    binary = os.path.join(obj_dir, "Vtb_top")

    # Hold the variant's lock while building. make -j runs several suites
    # at once, and two Verilator builds in one folder spoil each other's
    # precompiled headers.
    os.makedirs(BUILD_DIR, exist_ok=True)
    with open(os.path.join(BUILD_DIR, "obj_%s.lock" % variant), "w") as lock:
        if not os.path.exists(binary):
            log("build: taking the %s build lock" % variant)
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(command_parts=(flags, sources), obj_dir=obj_dir, binary=binary, variant=variant,
                            seg_log2=seg_log2, coverage=coverage, log=log)


def build_locked(command_parts, obj_dir, binary, variant, seg_log2, coverage, log):
    """Build one variant's model under its lock, or reuse a finished one."""
    flags, sources = command_parts
    if os.path.exists(binary):
        log("build: reusing %s" % os.path.relpath(obj_dir, ROOT))
        return binary
    prune_builds(variant)
    os.makedirs(obj_dir, exist_ok=True)
    command = ["verilator"] + flags + ["--Mdir", obj_dir, "-o", "Vtb_top"] + sources + [os.path.join(TB_DIR, "tb_main.cpp")]
    log("build: verilating %d sources for SEG_LOG2 %d%s" % (len(sources), seg_log2, ", line coverage" if coverage else ""))
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(obj_dir, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line or "error:" in line]
        shutil.rmtree(obj_dir, ignore_errors=True)
        raise RuntimeError("Verilator build failed:\n" + "\n".join(errors[:30]))
    log("build: done in %.0f s" % (time.time() - start))
    return binary


# ---------------------------------------------------------------- scenario files

HEX_TOKEN = re.compile(r"^(0x)?[0-9a-fA-F]+$")


def parse_number(text):
    """Register files give hex numbers, with or without 0x."""
    text = text.strip()
    if text.lower().startswith("0x"):
        return int(text, 16)
    return int(text, 16)


def strip_comment(line):
    for marker in ("#", "//"):
        if marker in line:
            line = line[:line.index(marker)]
    return line.strip()


def read_samples(path):
    """Return 12-bit sample codes; a 24-digit token is one word of eight samples, lane 7 first."""
    values = []
    with open(path) as handle:
        for line in handle:
            line = strip_comment(line)
            if not line or line.startswith("@"):
                continue
            for token in line.replace(",", " ").split():
                if token.startswith("-"):
                    values.append(int(token) & 0xFFF)
                elif HEX_TOKEN.match(token) and len(token) == 24:
                    word = [int(token[3 * lane:3 * lane + 3], 16) for lane in range(8)]
                    values.extend(reversed(word))
                elif HEX_TOKEN.match(token) and len(token) <= 4:
                    values.append(int(token, 16) & 0xFFF)
                else:
                    raise ValueError("%s: cannot read sample %r" % (path, token))
    return values


def read_registers(path):
    """Return register writes and reads as request dicts.

    Accepted lines: 'w ADDR DATA', 'write ADDR DATA', 'r ADDR', 'read ADDR',
    'ADDR DATA', or a 28-digit request payload, all numbers hex, with
    optional seq=, check=, expect= and status= fields.
    """
    requests = []
    if not os.path.exists(path):
        return requests
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = strip_comment(line)
            if not line:
                continue
            tokens = line.replace(",", " ").split()
            options = dict(token.split("=", 1) for token in tokens if "=" in token)
            words = [token for token in tokens if "=" not in token]
            item = None
            if len(words) == 1 and len(words[0]) == 28 and HEX_TOKEN.match(words[0]):
                raw = bytes.fromhex(words[0])
                magic, kind, op, seq, addr, data, check = struct.unpack(">HBBHHIH", raw)
                item = request("reg", addr, data, op=op, seq=seq, check=check)
            elif words and words[0].lower() in ("w", "write", "wr") and len(words) >= 3:
                item = request("reg", parse_number(words[1]), parse_number(words[2]), op=1)
            elif words and words[0].lower() in ("r", "read", "rd") and len(words) >= 2:
                item = request("reg", parse_number(words[1]), 0, op=0)
            elif len(words) == 2:
                item = request("reg", parse_number(words[0]), parse_number(words[1]), op=1)
            if item is None:
                raise ValueError("%s:%d: cannot read register line %r" % (path, number, line))
            if "seq" in options:
                item["seq"] = parse_number(options["seq"])
            if "check" in options:
                item["check"] = parse_number(options["check"])
            if "expect" in options:
                item["expect_data"] = parse_number(options["expect"])
            if "status" in options:
                item["expect_status"] = parse_number(options["status"])
            requests.append(item)
    return requests


def read_payloads(path):
    payloads = []
    with open(path) as handle:
        for line in handle:
            line = strip_comment(line)
            if not line:
                continue
            tokens = [token for token in line.split() if HEX_TOKEN.match(token) and len(token) % 2 == 0]
            if not tokens:
                raise ValueError("%s: cannot read payload line %r" % (path, line[:60]))
            payloads.append(bytes.fromhex(max(tokens, key=len)))
    return payloads


def resolve(value, scenario):
    """Map a sample index given as a function of the scenario to a number."""
    return int(value(scenario)) if callable(value) else int(value)


def skews(seed, limit):
    generator = random.Random(seed)
    return [generator.randint(-limit, limit) for _ in range(24)]


# ---------------------------------------------------------------- comparison

HEADER_FIELDS = [
    (0, 2, "magic"), (2, 1, "type"), (3, 1, "record flags"), (4, 4, "pulse number"), (8, 8, "timestamp"),
    (16, 1, "slot"), (17, 1, "reserved 17"), (18, 2, "sample packets"),
    (20, 4, "leading fit final_freq"), (24, 4, "leading fit settling"), (28, 2, "leading fit overshoot"),
    (30, 1, "leading fit status"), (31, 1, "reserved 31"), (32, 2, "leading fit blocks"), (34, 2, "reserved 34"),
    (36, 4, "trailing fit final_freq"), (40, 4, "trailing fit settling"), (44, 2, "trailing fit overshoot"),
    (46, 1, "trailing fit status"), (47, 1, "reserved 47"), (48, 2, "trailing fit blocks"), (50, 2, "reserved 50"),
    (52, 2, "leading segment length"), (54, 2, "leading segment trigger_offset"), (56, 2, "leading segment pre_valid"),
    (58, 1, "leading segment lane"), (59, 1, "leading segment flags"),
    (60, 2, "trailing segment length"), (62, 2, "trailing segment trigger_offset"), (64, 2, "trailing segment pre_valid"),
    (66, 1, "trailing segment lane"), (67, 1, "trailing segment flags"),
    (68, 2, "uncorrectable codewords"), (70, 2, "reserved 70"),
]
SAMPLE_FIELDS = [
    (0, 2, "magic"), (2, 1, "type"), (3, 1, "segment"), (4, 4, "pulse number"), (8, 2, "packet index"),
    (10, 2, "sample count"), (12, 2, "uncorrectable codewords"), (14, 2, "reserved 14"),
]
TIMESTAMP = (8, 16)


def describe(payload):
    if len(payload) >= 8 and payload[:2] == b"\xa1\xde":
        pulse = struct.unpack(">I", payload[4:8])[0]
        if payload[2] == 1:
            return "header of pulse %d (flags 0x%02x)" % (pulse, payload[3])
        if payload[2] == 2 and len(payload) >= 16:
            return "samples of pulse %d, segment %d, packet %d" % (pulse, payload[3], struct.unpack(">H", payload[8:10])[0])
    return "unknown payload of %d bytes" % len(payload)


def packet_key(payload):
    if len(payload) >= 8 and payload[:2] == b"\xa1\xde":
        pulse = struct.unpack(">I", payload[4:8])[0]
        if payload[2] == 1:
            return ("header", pulse, bool(payload[3] & 0x10))
        if payload[2] == 2 and len(payload) >= 16:
            return ("samples", pulse, payload[3], struct.unpack(">H", payload[8:10])[0])
    return ("unknown", payload[:16].hex())


def field_differences(expected, actual):
    """Return readable differences between two payloads of the same kind."""
    differences = []
    fields = HEADER_FIELDS if expected[2:3] == b"\x01" else SAMPLE_FIELDS
    for offset, size, name in fields:
        if name == "timestamp":
            continue
        left, right = expected[offset:offset + size], actual[offset:offset + size]
        if left != right:
            differences.append("%s: expected %s, got %s" % (name, int.from_bytes(left, "big") if left else "-",
                                                          int.from_bytes(right, "big") if right else "-"))
    if expected[2:3] == b"\x02":
        count = max(len(expected), len(actual))
        for offset in range(16, count, 2):
            left, right = expected[offset:offset + 2], actual[offset:offset + 2]
            if left != right:
                value = lambda data: struct.unpack(">h", data)[0] if len(data) == 2 else "missing"
                differences.append("sample %d: expected %s, got %s" % ((offset - 16) // 2, value(left), value(right)))
                if len(differences) > 6:
                    differences.append("...")
                    break
    if len(expected) != len(actual):
        differences.append("length: expected %d bytes, got %d" % (len(expected), len(actual)))
    return differences


def compare_records(expected, actual, loose, mask, report, limit=12):
    """Compare payloads in order and return the failure count.

    mask gives the header bytes [first, last) that are not compared (the
    timestamp). loose maps a pulse number to the record flags that must be
    set; such a pulse is checked for its header, pulse number and those flags
    only, because the model cannot predict its record.
    """
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        if failures <= limit:
            report("  " + text)
        elif failures == limit + 1:
            report("  further mismatches not shown")

    expected_keys = [packet_key(payload) for payload in expected]
    actual_keys = [packet_key(payload) for payload in actual]
    positions = {}
    for index, key in enumerate(actual_keys):
        positions.setdefault(key, []).append(index)
    used = set()
    last_position = -1
    for index, key in enumerate(expected_keys):
        is_loose = key[0] != "unknown" and key[1] in loose
        if not positions.get(key):
            if not is_loose or key[0] == "header":
                fail("missing packet %d: %s" % (index, describe(expected[index])))
            continue
        position = positions[key].pop(0)
        used.add(position)
        if position < last_position:
            fail("packet %d (%s) arrived out of order" % (index, describe(expected[index])))
        last_position = max(last_position, position)
        left, right = expected[index], actual[position]
        if is_loose:
            if key[0] == "header" and (right[3] & loose[key[1]]) != loose[key[1]]:
                fail("packet %d (%s): record flags 0x%02x lack 0x%02x" % (index, describe(left), right[3], loose[key[1]]))
            continue
        if key[0] == "header" and len(left) >= mask[1] and len(right) >= mask[1]:
            left = left[:mask[0]] + bytes(mask[1] - mask[0]) + left[mask[1]:]
            right = right[:mask[0]] + bytes(mask[1] - mask[0]) + right[mask[1]:]
        if left != right:
            fail("packet %d (%s): %s" % (index, describe(expected[index]), "; ".join(field_differences(left, right))))
    for position, key in enumerate(actual_keys):
        if position not in used and not (key[0] != "unknown" and key[1] in loose):
            fail("extra packet %d: %s" % (position, describe(actual[position])))
    return failures


def compare_by_pulse(expected, actual, loose, mask, report, limit):
    """Compare the packets of each pulse on their own and return the number of
    pulses beyond limit whose records differ from the model. A packet that
    names no pulse counts as a failure of its own."""
    def pulse_of(payload):
        key = packet_key(payload)
        return None if key[0] == "unknown" else key[1]

    failures = sum(1 for payload in actual if pulse_of(payload) is None)
    pulses = sorted({pulse_of(payload) for payload in expected + actual} - {None})
    differing = []
    for pulse in pulses:
        notes = []
        mine = lambda payloads: [payload for payload in payloads if pulse_of(payload) == pulse]
        if compare_records(mine(expected), mine(actual), loose, mask, notes.append, limit=4):
            differing.append(pulse)
            report("  pulse %d differs from the model:" % pulse)
            for text in notes:
                report("  " + text)
    report("  records of %d of %d pulses differ from the model, at most %d allowed" % (len(differing), len(pulses), limit))
    return failures + max(0, len(differing) - limit)


# ---------------------------------------------------------------- run checks

def read_lines(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def check_responses(run_dir, requests, report, caught=None):
    """Check every register response against its request and the bus rules.

    caught, if given, collects (seq, "status") and (seq, "data") for every
    expectation that the response did not meet.
    """
    failures = 0
    caught = set() if caught is None else caught
    sent = read_lines(os.path.join(run_dir, "requests_sent.txt"))
    responses = {}
    for fields in read_lines(os.path.join(run_dir, "responses.txt")):
        time_ps, mac, ip, port, payload = int(fields[0]), fields[1], fields[2], int(fields[3]), bytes.fromhex(fields[4])
        if mac != HOST_MAC or ip != HOST_IP or port != HOST_PORT:
            report("  response sent to %s %s port %d, not to the requester" % (mac, ip, port))
            failures += 1
        if len(payload) != 14:
            report("  response of %d bytes" % len(payload))
            failures += 1
            continue
        magic, kind, op, seq, addr, data, status, pad = struct.unpack(">HBBHHIBB", payload)
        if magic != 0xA1DE or kind != 0x11 or pad:
            report("  malformed response %s" % payload.hex())
            failures += 1
        responses.setdefault(seq, []).append((time_ps, op, addr, data, status, payload))

    by_seq = {}
    for item in requests:
        if item["kind"] in ("reg", "nowait", "badfcs"):
            by_seq.setdefault(item["seq"], []).append(item)
    stored = {}
    executed_seq = None
    for item in requests:
        if item["kind"] not in ("reg", "nowait", "badfcs"):
            continue
        seq = item["seq"]
        answers = responses.get(seq, [])
        if item["kind"] == "badfcs":
            if answers and len(by_seq[seq]) == 1:
                report("  seq %d: frame with a bad FCS was answered" % seq)
                failures += 1
            continue
        if not answers:
            if item.get("optional"):
                report("  seq %d: duplicate not answered" % seq)
                continue
            report("  seq %d: no response" % seq)
            failures += 1
            continue
        answer = answers.pop(0)
        _, op, addr, data, status, payload = answer
        if seq == executed_seq and seq in stored:
            if payload != stored[seq]:
                report("  seq %d repeated: response %s differs from the stored %s" % (seq, payload.hex(), stored[seq].hex()))
                failures += 1
            continue
        problems = []
        if op != item["op"]:
            problems.append("op %d" % op)
        if addr != item["addr"]:
            problems.append("addr 0x%04x" % addr)
        if status != item["expect_status"]:
            problems.append("status %d, expected %d" % (status, item["expect_status"]))
            caught.add((seq, "status"))
        mask = 0xFFFFFFFF if item.get("expect_mask") is None else item["expect_mask"]
        if item["expect_data"] is not None and data & mask != item["expect_data"]:
            if mask == 0xFFFFFFFF:
                problems.append("data 0x%08x, expected 0x%08x" % (data, item["expect_data"]))
            else:
                problems.append("data 0x%08x, expected 0x%08x under mask 0x%08x" % (data, item["expect_data"], mask))
            caught.add((seq, "data"))
        elif item["op"] == 1 and status == 0 and data != item["data"]:
            problems.append("data %d, expected the written %d" % (data, item["data"]))
        if problems:
            report("  seq %d (%s 0x%04x): %s" % (seq, "write" if item["op"] else "read", item["addr"], ", ".join(problems)))
            failures += 1
        if status == 0:
            executed_seq = seq
            stored[seq] = payload
        if item["op"] == 0 and item["kind"] == "reg" and item["expect_data"] is None:
            report("  read 0x%04x = 0x%08x (status %d)" % (item["addr"], data, status))
    return failures


def interlock_trace(run_dir):
    return [(int(fields[0]), fields[1]) for fields in read_lines(os.path.join(run_dir, "interlock.txt"))]


def log_lines(run_dir):
    path = os.path.join(run_dir, "tb_log.txt")
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return handle.read().splitlines()


def stop_times(run_dir):
    """Times of the ADC model's clock stops: both DCOs, or a short stop of one port."""
    return [int(line.split()[0]) for line in log_lines(run_dir) if "DCOs stop" in line or "DCO held" in line]


# the permit must fall this soon after a short port stop, when STATUS is read
STOP_DROP_LIMIT_PS = 10_000_000


def check_interlock(case, run_dir, summary, scenario, report):
    failures = 0
    trace = interlock_trace(run_dir)
    start = int(summary.get("play_start_ps", -1))
    drops = [time_ps for time_ps, value in trace if value == "0" and time_ps > start >= 0]
    rises = [time_ps for time_ps, value in trace if value == "1" and time_ps > start >= 0]
    permit_at_start = None
    for time_ps, value in trace:
        if time_ps <= start:
            permit_at_start = value
    if case.checks and permit_at_start != "1":
        report("  permit was %s when the samples started" % permit_at_start)
        failures += 1
    for check in case.checks:
        if check == "permit_kept":
            if drops:
                report("  permit dropped at %.3f us" % (drops[0] / 1e6))
                failures += 1
        elif check == "permit_kept_until_stop":
            stops = stop_times(run_dir)
            early = [time_ps for time_ps in drops if not stops or time_ps < stops[0]]
            if not stops:
                report("  the clocks never stopped")
                failures += 1
            elif early:
                report("  permit dropped at %.3f us, before the clocks stopped" % (early[0] / 1e6))
                failures += 1
        elif check == "permit_drops":
            if not drops:
                report("  permit never dropped")
                failures += 1
        elif check == "permit_drops_at_stop":
            stops = stop_times(run_dir)
            after = [time_ps - stops[0] for time_ps in drops if stops and time_ps >= stops[0]]
            if not stops:
                report("  the clocks never stopped")
                failures += 1
            elif not after or after[0] > STOP_DROP_LIMIT_PS:
                report("  permit did not drop within %.0f us of the port stop" % (STOP_DROP_LIMIT_PS / 1e6))
                failures += 1
            else:
                report("  permit dropped %.3f us after the port stop" % (after[0] / 1e6))
        elif check in ("trip_latency", "permit_kept_until_event"):
            marks = [int(match.group(2)) for match in (re.search(r" mark (\d+) at (\d+) ps", line) for line in log_lines(run_dir)) if match]
            limit_ps = int(scenario.get("trip", {}).get("limit_ns", 2000)) * 1000
            if not marks:
                report("  the event sample was never played")
                failures += 1
                continue
            at_pins = marks[0] - ADC_LATENCY_PS
            before = [value for time_ps, value in trace if time_ps <= at_pins]
            after = [time_ps for time_ps, value in trace if value == "0" and time_ps > at_pins]
            if check == "permit_kept_until_event":
                early = [time_ps for time_ps in drops if time_ps <= at_pins]
                if early:
                    report("  permit dropped at %.3f us, %.3f us before the event reached the ADC pins"
                           % (early[0] / 1e6, (at_pins - early[0]) / 1e6))
                    failures += 1
            elif not before or before[-1] != "1":
                report("  permit was not set when the event reached the ADC pins")
                failures += 1
            elif not after:
                report("  permit never dropped after the event")
                failures += 1
            else:
                latency = after[0] - at_pins
                report("  interlock latency %.3f us from the event at the ADC pins (limit %.1f us)" % (latency / 1e6, limit_ps / 1e6))
                if latency > limit_ps:
                    failures += 1
        elif check == "permit_returns":
            if not rises or (trace and trace[-1][1] != "1"):
                report("  permit did not return after the clock loss")
                failures += 1
    return failures


# The tap reload after the training is issued before word 0, at a point that
# only the run shows, so the scenario cannot flag the leads in its window. A
# lead this close to either end of the window is not judged.
DP_CLOCK_PS = 12_500
RELOAD_EDGE_CLOCKS = 4


def lead_words(scenario):
    return {item["pulse"]: item["word"] for item in scenario.get("triggers", []) if item["edge"] == LEAD}


def training_reload(run_dir, leads, ppm, report):
    """Return the trigger word at which the tap reload after the first
    training was issued, or None where no lead can fall in its window, and
    the number of failures. The timing monitor's reload and leading trigger
    lines are both taken from the copies' registered outputs, so their
    distance in dp_clk cycles is the one that the copies compare."""
    if not leads or min(leads.values()) >= RELOAD_WINDOW + RELOAD_EDGE_CLOCKS:
        return None, 0
    events = read_lines(os.path.join(run_dir, "times.txt"))
    if not events:
        report("  tap reload after the training: no times.txt, so the leads in its window cannot be judged")
        return None, 1
    first = next((fields for fields in events if fields[1:3] == ["trigger", "lead"]), None)
    if first is None or int(first[3]) not in leads:
        report("  tap reload after the training: no leading trigger of the scenario's first pulse")
        return None, 1
    issued = [int(fields[0]) for fields in events if fields[1] == "reload" and int(fields[0]) < int(first[0])]
    if not issued:
        report("  tap reload after the training: none issued before the first leading trigger")
        return None, 1
    period_ps = DP_CLOCK_PS / (1.0 + ppm * 1e-6)
    clocks = round((int(first[0]) - issued[-1]) / period_ps)
    word = leads[int(first[3])] - clocks
    report("  tap reload after the training issued %d clocks before the leading trigger of pulse %s, at word %d"
           % (clocks, first[3], word))
    failures = 0
    for pulse, lead in sorted(leads.items()):
        distance = lead - word
        if min(abs(distance), abs(distance - RELOAD_WINDOW)) <= RELOAD_EDGE_CLOCKS:
            report("  lead of pulse %d %d clocks after the reload, too close to the end of the %d-clock window to judge"
                   % (pulse, distance, RELOAD_WINDOW))
            failures += 1
        elif reload_flagged(lead, [word]):
            report("  lead of pulse %d %d clocks after the reload, record flag bit 5 expected" % (pulse, distance))
    return word, failures


# ---------------------------------------------------------------- one case

def run_case(case, args, binary, log):
    run_dir = os.path.join(BUILD_DIR, "runs", case.name + args.suffix)
    scenario_dir = os.path.join(run_dir, "scenario")
    messages = []

    def report(text):
        messages.append(text)

    # scenario from the model
    start = time.time()
    if not args.judge_only:
        shutil.rmtree(run_dir, ignore_errors=True)
        os.makedirs(scenario_dir)
        command = [sys.executable, args.scenario_script, "--case", case.scenario, "--seg-log2", str(case.seg_log2),
                   "--out", scenario_dir] + list(case.scenario_args)
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        if result.returncode != 0:
            return case.name, False, ["scenario generation failed: " + " ".join(command)] + (result.stdout + result.stderr).splitlines()[-15:], 0.0
    scenario = {}
    if os.path.exists(os.path.join(scenario_dir, "scenario.json")):
        with open(os.path.join(scenario_dir, "scenario.json")) as handle:
            scenario = json.load(handle)
    trip_path = os.path.join(scenario_dir, "expected_trip.json")
    if os.path.exists(trip_path):
        with open(trip_path) as handle:
            scenario["trip"] = json.load(handle)
    samples = read_samples(os.path.join(scenario_dir, "samples.hex"))
    expected = read_payloads(os.path.join(scenario_dir, "expected.txt"))
    mask = tuple(scenario.get("header_dont_care_bytes", TIMESTAMP))

    # shorten to the first pulses where the case needs no more
    if case.keep_pulses is not None and case.keep_pulses < len(scenario.get("pulses", [])):
        cut = scenario["pulses"][case.keep_pulses]["start_sample"] - 8 * 1024
        samples = samples[:cut]
        expected = [payload for payload in expected if packet_key(payload)[1] < case.keep_pulses]
    for at, value in case.glitches:
        index = resolve(at, scenario)
        report("  sample %d set from %d to %d" % (index, samples[index] - (samples[index] >> 11 << 12), value))
        samples[index] = value & 0xFFF
    with open(os.path.join(run_dir, "samples.mem"), "w") as handle:
        handle.write("".join("%03x\n" % value for value in samples))
    loose = {}
    modelled = expected
    if case.expect is not None:
        expected, loose = case.expect(expected, scenario)
    if args.plant:
        expected = plant_mismatch(expected)
        report("  planted mismatch in the expected records")

    # requests: clock wait, probes and rules, the scenario's registers, then timed requests
    clock_wait = CLOCK_WAIT_CYCLES if case.clock_wait is None else case.clock_wait
    requests = [request("reg", REG_CLOCK_WAIT, clock_wait)] + [dict(item) for item in case.before]
    requests += read_registers(os.path.join(scenario_dir, "registers.txt"))
    for item in case.requests:
        item = dict(item)
        item["at"] = resolve(item["at"], scenario)
        requests.append(item)
    for at in case.rewrite_at:
        rewrite = [request("reg", REG_CLOCK_WAIT, clock_wait)] + read_registers(os.path.join(scenario_dir, "registers.txt"))
        at = resolve(at, scenario)
        place = next((index for index, item in enumerate(requests) if item["at"] > at), len(requests))
        requests[place:place] = [dict(item, at=at) for item in rewrite]
    seq = 1
    for item in requests:
        if item["seq"] is None:
            item["seq"] = seq
            seq += 1
        if callable(item.get("expect_data")):
            item["expect_data"] = item["expect_data"](expected, scenario)
    planted = plant_checks(requests) if args.plant_checks else set()
    destination = case.records_to
    if args.plant_checks and destination:
        destination = destination[:2] + (destination[2] + 1,)
        planted.add((None, "destination"))
    if planted:
        report("  planted %d wrong expectations" % len(planted))
    with open(os.path.join(run_dir, "tb_requests.txt"), "w") as handle:
        for item in requests:
            handle.write("%d %s %d %d %d %d %d\n" % (item["at"], item["kind"], item["seq"], item["op"], item["addr"],
                                                     item["data"], item["check"]))
    events = sorted((resolve(at, scenario), kind, list(arguments) + [0] * (3 - len(arguments)))
                    for kind, at, *arguments in case.events)
    with open(os.path.join(run_dir, "tb_events.txt"), "w") as handle:
        for at, kind, arguments in events:
            handle.write("%s %d %d %d %d\n" % (kind, at, *arguments[:3]))
    marks = [scenario["trip"]["event_sample"]] if "trip" in scenario else []

    # simulate
    plusargs = ["+run_dir=" + run_dir, "+samples=" + os.path.join(run_dir, "samples.mem"),
                "+samples_count=%d" % len(samples), "+events=" + os.path.join(run_dir, "tb_events.txt"),
                "+requests=" + os.path.join(run_dir, "tb_requests.txt"),
                "+skew_ps=" + ",".join(str(value) for value in skews(case.skew_seed, case.skew_max_ps if args.skew_max_ps is None else args.skew_max_ps)),
                "+phase_ps=%d" % case.phase_ps, "+b_word_phase=%d" % case.b_word_phase, "+ppm=%g" % case.ppm,
                "+osc_ppm=%g" % case.osc_ppm, "+eth_ppm=%g" % case.eth_ppm, "+timeout_us=%d" % case.timeout_us]
    plusargs.append("+expect_packets=%d" % max(0, len(expected) - case.packets_lost))
    if marks:
        plusargs.append("+marks=" + ",".join(str(value) for value in marks))
    if args.coverage:
        plusargs.append("+verilator+coverage+file+" + os.path.join(run_dir, "coverage.dat"))
    if args.plant_model:
        plusargs += sorted({plusarg for plusarg, _ in case.plants})
    plusargs = args.plusarg + plusargs
    with open(os.path.join(run_dir, "command.txt"), "w") as handle:
        handle.write(" ".join([binary] + plusargs) + "\n")
    crashed = False
    if not args.judge_only:
        log("%s: simulating %d samples, %d requests, %d expected packets" % (case.name, len(samples), len(requests), len(expected)))
        with open(os.path.join(run_dir, "sim.log"), "w") as handle:
            try:
                result = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT, timeout=args.wall_timeout)
                crashed = result.returncode != 0
            except subprocess.TimeoutExpired:
                report("  wall-clock time-out after %d s" % args.wall_timeout)
                crashed = True
    elapsed = time.time() - start

    # judge the run
    failures = 0

    # flag the leads that follow the tap reload after the training
    leads = {pulse: word for pulse, word in lead_words(scenario).items()
             if any(packet_key(payload)[1] == pulse for payload in modelled)}
    reload_word, undecided = training_reload(run_dir, leads, case.ppm, report)
    failures += undecided
    if reload_word is not None:
        expected = flag_reloads(modelled, leads, [reload_word])
        if case.expect is not None:
            expected, loose = case.expect(expected, scenario)
        if args.plant:
            expected = plant_mismatch(expected)
    summary = {}
    for fields in read_lines(os.path.join(run_dir, "summary.txt")):
        summary[fields[0]] = fields[1]
    if crashed or summary.get("end") != "done":
        report("  simulation ended with %s" % (summary.get("end") or "a crash, see sim.log"))
        failures += 1
    with open(os.path.join(run_dir, "sim.log")) as handle:
        tb_errors = [line.rstrip() for line in handle if "TB ERROR" in line or "%Error" in line or "Assertion" in line]
    for line in tb_errors[:10]:
        report("  " + line)
    failures += len(tb_errors)
    caught = set()
    failures += check_responses(run_dir, requests, report, caught)
    failures += check_interlock(case, run_dir, summary, scenario, report)
    records_path = os.path.join(run_dir, "records.txt")
    actual = read_payloads(records_path) if os.path.exists(records_path) else []
    if case.judge is not None:
        expected, actual, loose, judged = case.judge(case, expected, actual, scenario, run_dir, report)
        failures += judged
    report("  records: %d expected packets, %d received" % (len(expected), len(actual)))
    if case.spoil_limit is not None:
        failures += compare_by_pulse(expected, actual, loose, mask, report, case.spoil_limit)
    else:
        failures += compare_records(expected, actual, loose, mask, report)
    failures += check_protocol(case, run_dir, actual, report)
    failures += check_rates(case, run_dir, scenario, report)
    if destination:
        wrong = check_destination(run_dir, destination, report)
        failures += wrong
        if wrong:
            caught.add((None, "destination"))

    # a planted run passes only if every planted fault was caught
    if args.plant_checks:
        missed = sorted(planted - caught, key=str)
        report("  planted expectations caught: %d of %d" % (len(planted) - len(missed), len(planted)))
        for seq, name in missed[:20]:
            report("  planted %s of seq %s was not caught" % (name, seq))
        return case.name, bool(planted) and not missed, messages, elapsed
    if args.plant_model:
        with open(os.path.join(run_dir, "sim.log")) as handle:
            errors = [line for line in handle if "TB ERROR" in line]
        missed = [text for _, text in case.plants if not any(text in line for line in errors)]
        report("  planted model faults caught: %d of %d" % (len(case.plants) - len(missed), len(case.plants)))
        for text in missed:
            report("  no error '%s' in sim.log" % text)
        return case.name, bool(case.plants) and not missed, messages, elapsed
    return case.name, failures == 0, messages, elapsed


# ---------------------------------------------------------------- record rate

PULSE_PERIOD_PS = 20_000_000_000
TAP_RELOAD = re.compile(r"tap reload, sample stream not valid for (\d+) clocks before word (\d+)")
WORD_PS = 12_500

# the scenario's lockouts are checked to stay the same over this spread of fit times
FIT_TIME_TOLERANCE_PS = 1_000_000


def check_fit_times(scenario, events, report):
    """Compare each fit result's time from its leading trigger with the model's engine schedule."""
    leads, fits = {}, {}
    for fields in events:
        if fields[1:3] == ["trigger", "lead"]:
            leads.setdefault(int(fields[3]), int(fields[0]))
        elif fields[1] == "fit":
            fits[(int(fields[2]), int(fields[3]))] = int(fields[0])
    words = {(item["pulse"], item["edge"]): item["word"] for item in scenario.get("triggers", [])}
    predicted = [item for item in scenario.get("fits", []) if "result_ns" in item]
    if not predicted:
        report("  rates: the scenario gives no fit times")
        return 1
    failures = 0
    worst = 0
    for item in predicted:
        pulse, edge = item["pulse"], item["edge"]
        if (edge, pulse) not in fits or pulse not in leads or (pulse, 0) not in words:
            report("  rates: no fit result for edge %d of pulse %d" % (edge, pulse))
            failures += 1
            continue
        model_ps = round(item["result_ns"] * 1000) - words[(pulse, 0)] * WORD_PS
        measured_ps = fits[(edge, pulse)] - leads[pulse]
        worst = max(worst, abs(measured_ps - model_ps))
        if abs(measured_ps - model_ps) > FIT_TIME_TOLERANCE_PS:
            report("  rates: fit of edge %d of pulse %d at %.2f us from its lead, the model's schedule gives %.2f us"
                   % (edge, pulse, measured_ps / 1e6, model_ps / 1e6))
            failures += 1
    report("  rates: %d fit results at most %.2f us from the model's schedule (limit %.2f us)"
           % (len(predicted), worst / 1e6, FIT_TIME_TOLERANCE_PS / 1e6))
    return failures


def check_rates(case, run_dir, scenario, report):
    """Time every record from its leading trigger through the segment drains,
    the fits, the SRAM writes and its last packet on the RGMII pins, print
    each stage's time per record against the 20 ms pulse period, and check
    that no tap reload blanked a sample of a segment or fit window."""
    if "rates" not in case.checks:
        return 0
    failures = 0
    seg_log2 = scenario["seg_log2"]
    events = read_lines(os.path.join(run_dir, "times.txt"))
    if not events:
        report("  rates: the timing monitor wrote no times.txt")
        return 1

    # collect the monitor's events
    leads, trails, fits, slots = {}, {}, {}, {}
    descriptors = {0: [], 1: []}
    drains = {0: [], 1: []}
    for fields in events:
        time_ps, kind = int(fields[0]), fields[1]
        if kind == "trigger":
            (leads if fields[2] == "lead" else trails).setdefault(int(fields[3]), time_ps)
        elif kind == "desc":
            descriptors[int(fields[2])].append((int(fields[3]), fields[4] != "0"))
        elif kind == "drain_start":
            drains[int(fields[2])].append([time_ps, None])
        elif kind == "drain_done" and drains[int(fields[2])]:
            drains[int(fields[2])][-1][1] = time_ps
        elif kind == "fit":
            fits[(int(fields[2]), int(fields[3]))] = time_ps
        elif kind == "sram_writes":
            slots.setdefault(int(fields[2]), []).append((int(fields[3]), time_ps, int(fields[4]), int(fields[5])))

    # fit results against the model's schedule
    failures += check_fit_times(scenario, events, report)

    # each drain belongs to the next descriptor of its unit that kept its segment
    drain_of = {}
    for unit in (0, 1):
        kept = [pulse for pulse, lost in descriptors[unit] if not lost]
        for pulse, (begin, end) in zip(kept, drains[unit]):
            drain_of[(unit, pulse)] = (begin, end)
        for pulse, lost in descriptors[unit]:
            if lost:
                report("  rates: pulse %d lost its %s segment" % (pulse, ("leading", "trailing")[unit]))
                failures += 1

    # record packets on the pins, in the order of records.txt
    frames = [int(fields[0]) for fields in read_lines(os.path.join(run_dir, "frames.txt")) if fields[1:2] == ["record"]]
    payloads = read_payloads(os.path.join(run_dir, "records.txt")) if os.path.exists(os.path.join(run_dir, "records.txt")) else []
    sent = {}
    for time_ps, payload in zip(frames, payloads):
        pulse = packet_key(payload)[1]
        first, last, count = sent.get(pulse, (time_ps, time_ps, 0))
        sent[pulse] = (min(first, time_ps), max(last, time_ps), count + 1)

    # per-record times from the leading trigger
    words_per_pulse = 2 * 2 * (1 << seg_log2)
    us = lambda value: "%.1f" % (value / 1e6)
    rows = []
    longest = {}
    for pulse in [item["pulse"] for item in scenario.get("segments", []) if item["edge"] == 0]:
        start = leads.get(pulse)
        needed = {"leading trigger": start, "trailing trigger": trails.get(pulse),
                  "leading drain": drain_of.get((0, pulse)), "trailing drain": drain_of.get((1, pulse)),
                  "leading fit": fits.get((0, pulse)), "trailing fit": fits.get((1, pulse)),
                  "SRAM writes": slots.get(pulse % 32), "record packets": sent.get(pulse)}
        missing = [name for name, value in needed.items() if value is None]
        if missing:
            report("  rates: pulse %d has no %s" % (pulse, ", ".join(missing)))
            failures += 1
            continue
        drain_first = min(drain_of[(0, pulse)][0], drain_of[(1, pulse)][0])
        drain_last = max(drain_of[(0, pulse)][1], drain_of[(1, pulse)][1])

        # the slot's write runs from the first drain word to 1 us after the last
        writes = [item for item in slots[pulse % 32] if item[1] >= drain_first and item[0] <= drain_last + 1_000_000]
        if not writes:
            report("  rates: pulse %d has no SRAM writes while it drains" % pulse)
            failures += 1
            continue
        write_first, write_last = min(item[0] for item in writes), max(item[1] for item in writes)
        words = sum(item[3] for item in writes)
        if words != words_per_pulse:
            report("  rates: pulse %d wrote %d SRAM words while it drained, expected %d" % (pulse, words, words_per_pulse))
            failures += 1
        elif sum(item[2] for item in writes) > words:
            report("  rates: pulse %d: %d more writes to its slot while it drained, scrub write-backs"
                   % (pulse, sum(item[2] for item in writes) - words))
        stages = {"drain": drain_last - drain_first, "fit": fits[(1, pulse)] - trails[pulse],
                  "SRAM write": write_last - write_first, "Ethernet send": sent[pulse][1] - sent[pulse][0]}
        for name, value in stages.items():
            longest[name] = max(longest.get(name, 0), value)
        rows.append((pulse, us(start - min(leads.values())), us(drain_of[(0, pulse)][1] - start),
                     us(drain_of[(1, pulse)][1] - start), us(fits[(0, pulse)] - start), us(fits[(1, pulse)] - start),
                     us(write_last - start), us(sent[pulse][1] - start), sent[pulse][2],
                     us(stages["drain"]), us(stages["fit"]), us(stages["SRAM write"]), us(stages["Ethernet send"])))

    # print the table and the margin against the pulse period
    header = ("pulse", "lead at", "drain 0", "drain 1", "fit 0", "fit 1", "SRAM done", "last packet", "packets",
              "drain", "fit", "SRAM", "Ethernet")
    report("  rates: times in us; lead at is from the first leading trigger, the next six from the pulse's own,")
    report("  rates: the last four are each stage's time per record")
    for row in [header] + rows:
        report("  " + " ".join("%11s" % str(value) for value in row))
    if longest:
        stage, worst = max(longest.items(), key=lambda item: item[1])
        latency = max(sent[row[0]][1] - leads[row[0]] for row in rows)
        report("  rates: longest stage per record %s %.3f ms of the 20 ms period at 50 pulses a second, margin %.3f ms"
               % (stage, worst / 1e9, (PULSE_PERIOD_PS - worst) / 1e9))
        report("  rates: last packet at most %.3f ms after its leading trigger" % (latency / 1e9))
        if worst >= PULSE_PERIOD_PS:
            failures += 1

    # no tap reload inside a segment or fit window
    pre = min(scenario["settings"]["pretrigger"], (1 << seg_log2) - 50)
    windows = [(item["word"] - pre, item["word"] - pre + (1 << seg_log2) - 1, "segment %d of pulse %d" % (item["edge"], item["pulse"]))
               for item in scenario.get("segments", [])]
    trigger_word = {(item["pulse"], item["edge"]): item["word"] for item in scenario.get("triggers", [])}
    for item in scenario.get("fits", []):
        first = trigger_word.get((item["pulse"], item["edge"]))
        if first is not None:
            windows.append((first, first + 4 * max(item["blocks"], 1), "fit window %d of pulse %d" % (item["edge"], item["pulse"])))
    gaps = [(int(match.group(2)) - int(match.group(1)), int(match.group(2)) - 1)
            for match in (TAP_RELOAD.search(line) for line in log_lines(run_dir)) if match]
    hit = [(gap, name) for gap in gaps for low, high, name in windows if gap[0] <= high and gap[1] >= low]
    for (low, high), name in hit:
        report("  rates: tap reload blanked words %d to %d inside %s" % (low, high, name))
    report("  rates: %d tap reload gaps, %d inside a segment or fit window" % (len(gaps), len(hit)))
    return failures + len(hit)


def plant_checks(requests):
    """Make every response expectation wrong and return what was changed."""
    planted = set()
    for item in requests:
        if item["kind"] not in ("reg", "nowait"):
            continue
        if item["expect_data"] is not None:
            mask = 0xFFFFFFFF if item.get("expect_mask") is None else item["expect_mask"]
            item["expect_data"] ^= mask & -mask
            planted.add((item["seq"], "data"))
        if item["expect_status"] != 0:
            item["expect_status"] ^= 1
            planted.add((item["seq"], "status"))
    return planted


def check_destination(run_dir, destination, report):
    """Every record frame must go to the MAC, IP address and port written to DEST_MAC, DEST_IP and DEST_PORT."""
    mac, ip, port = destination
    frames = [fields for fields in read_lines(os.path.join(run_dir, "frames.txt")) if fields[1:2] == ["record"]]
    wrong = [fields for fields in frames if fields[2:5] != [mac, ip, str(port)]]
    report("  record destination: %d of %d frames to %s %s port %d" % (len(frames) - len(wrong), len(frames), mac, ip, port))
    if not frames:
        report("  no record frame to check the destination")
        return 1
    for fields in wrong[:3]:
        report("  record frame at %s ps sent to %s %s port %s" % (fields[0], fields[2], fields[3], fields[4]))
    return len(wrong)


def check_protocol(case, run_dir, actual, report):
    """Checks on the record manager's inputs, logged by the bench, and on the record frames."""
    failures = 0
    lines = log_lines(run_dir)
    if "desc_before_report" in case.checks:
        reports, early = {}, []
        for line in lines:
            match = re.match(r"(\d+) record manager: (report of pulse|unit \d offers the descriptor of pulse) (\d+)", line)
            if not match:
                continue
            pulse = int(match.group(3))
            if match.group(2).startswith("report"):
                reports.setdefault(pulse, int(match.group(1)))
            elif pulse not in reports:
                early.append(pulse)
        report("  descriptors offered before their pulse report: %s" % (", ".join("pulse %d" % pulse for pulse in early) or "none"))
        if not early:
            report("  no descriptor arrived before its report, so the case did not replay that order")
            failures += 1
    if "one_descriptor_each" in case.checks:
        offers = {}
        for line in lines:
            match = re.match(r"\d+ record manager: unit (\d) offers the descriptor of pulse (\d+)", line)
            if match:
                key = (int(match.group(1)), int(match.group(2)))
                offers[key] = offers.get(key, 0) + 1
        repeated = sorted(key for key, count in offers.items() if count > 1)
        report("  descriptors offered: %d, repeated for %s" % (sum(offers.values()), ", ".join(
            "unit %d pulse %d" % key for key in repeated) or "none"))
        if not offers or repeated:
            failures += 1
    if "destination_switch" in case.checks:
        ports = [int(fields[4]) for fields in read_lines(os.path.join(run_dir, "frames.txt")) if fields[1:2] == ["record"]]
        old, new = 41001, HOST_DEST_PORT
        wrong = [port for port in ports if port not in (old, new)]
        switch = ports.index(new) if new in ports else len(ports)
        back = [port for port in ports[switch:] if port != new]
        report("  record frames: %d to port %d, then %d to port %d" % (switch, old, len(ports) - switch, new))
        if wrong or back or switch in (0, len(ports)):
            report("  record ports must change once from %d to %d, got %s" % (old, new, " ".join(map(str, ports))))
            failures += 1
    return failures


def plant_mismatch(expected):
    """Change one sample of the first sample packet so that the comparison must fail."""
    changed = list(expected)
    for index, payload in enumerate(changed):
        if payload[2:3] == b"\x02" and len(payload) > 20:
            value = bytearray(payload)
            value[17] ^= 0x01
            changed[index] = bytes(value)
            return changed
    if changed:
        value = bytearray(changed[0])
        value[-1] ^= 0x01
        changed[0] = bytes(value)
    return changed


# ---------------------------------------------------------------- coverage

def coverage_report(names, suffix, rtl_dir, log):
    files = [os.path.join(BUILD_DIR, "runs", name + suffix, "coverage.dat") for name in names]
    files = [path for path in files if os.path.exists(path)]
    if not files:
        log("coverage: no coverage data written")
        return False
    merged = os.path.join(BUILD_DIR, "coverage_merged.dat")
    annotate = os.path.join(BUILD_DIR, "coverage_annotated")
    shutil.rmtree(annotate, ignore_errors=True)
    subprocess.run(["verilator_coverage", "--write", merged] + files, check=True, capture_output=True)
    # annotate every file, since a fully covered file is left out otherwise
    subprocess.run(["verilator_coverage", "--annotate", annotate, "--annotate-all", "--annotate-min", "1", merged],
                   check=True, capture_output=True)

    # count covered lines of the design only
    covered = total = 0
    per_file = []
    rtl_real = os.path.realpath(rtl_dir)
    for folder, _, names in os.walk(annotate):
        for name in names:
            source = None
            for candidate in rtl_sources(rtl_dir):
                if os.path.basename(candidate) == name:
                    source = candidate
            if source is None or not os.path.realpath(source).startswith(rtl_real):
                continue
            file_total = file_covered = 0
            with open(os.path.join(folder, name)) as handle:
                for line in handle:
                    match = re.match(r"^([%~ ])(\d+)\s", line)
                    if match:
                        file_total += 1
                        if match.group(1) == " " or (match.group(1) == "~" and int(match.group(2)) > 0):
                            file_covered += 1
            covered += file_covered
            total += file_total
            per_file.append((os.path.relpath(source, ROOT), file_covered, file_total))
    for path, file_covered, file_total in sorted(per_file):
        log("coverage: %-48s %5d of %5d lines" % (path, file_covered, file_total))
    if total:
        log("coverage: %d of %d lines of rtl/ covered, %.1f %% (release target 90 %%)" % (covered, total, 100.0 * covered / total))
    return total > 0


# ---------------------------------------------------------------- main

def main():
    global BUILD_DIR
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suite", action="append", default=[], choices=("smoke", "full", "directed", "resets", "all"),
                        help="run every case of a suite (repeatable)")
    parser.add_argument("--case", action="append", default=[], help="run one case (repeatable)")
    parser.add_argument("--list", action="store_true", help="list the cases")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="design sources")
    parser.add_argument("--phy-reset-ns", type=int, default=50_000,
                        help="end the PHY reset after this time, -1 keeps the design's 2^20 clocks")
    parser.add_argument("--extra", action="append", default=[], help="additional design source")
    parser.add_argument("--scenario-script", default=os.path.join(ROOT, "scripts", "make_scenario.py"))
    parser.add_argument("--coverage", action="store_true", help="build with line coverage and report rtl/ lines")
    parser.add_argument("--plant", action="store_true", help="plant a mismatch in the expected records")
    parser.add_argument("--plant-checks", action="store_true",
                        help="make every response and destination expectation wrong; passes only if all are caught")
    parser.add_argument("--plant-model", action="store_true",
                        help="run with the case's model plants; passes only if the model reports each one")
    parser.add_argument("--build-dir", default=BUILD_DIR, help="models, runs and coverage go here")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--build-jobs", type=int, default=4)
    parser.add_argument("--wall-timeout", type=int, default=3600, help="seconds per simulation")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator plusarg")
    parser.add_argument("--judge-only", action="store_true", help="judge the outputs of an earlier run again")
    parser.add_argument("--suffix", default="", help="appended to the run folder name")
    parser.add_argument("--skew-max-ps", type=int, default=None, help="override the lane skew limit")
    parser.add_argument("--netlist", action="store_true",
                        help="synthesize the design at each case's sizes and run the cases on the mapped netlist")
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    BUILD_DIR = os.path.abspath(args.build_dir)

    if args.list:
        for case in CASES:
            log("%-18s %-10s SEG_LOG2 %-2d %-16s %s" % (case.name, case.scenario, case.seg_log2, ",".join(case.suite), case.note))
        return 0
    chosen = [case for case in CASES if case.name in args.case
              or "all" in args.suite or any(suite in case.suite for suite in args.suite)]
    unknown = set(args.case) - {case.name for case in CASES}
    if unknown or not chosen:
        log("no such case: %s" % ", ".join(sorted(unknown)) if unknown else "nothing to run, give --suite or --case")
        return 2
    if not os.path.exists(args.scenario_script):
        log("FAIL: scenario generator %s not found" % os.path.relpath(args.scenario_script, ROOT))
        return 1

    binaries = {}
    if args.judge_only:
        binaries = {case.seg_log2: "" for case in chosen}
    try:
        for seg_log2 in sorted({case.seg_log2 for case in chosen} - set(binaries)):
            binaries[seg_log2] = build(args.rtl, seg_log2, args.coverage, args.build_jobs, log, args.extra,
                                       None if args.phy_reset_ns < 0 else args.phy_reset_ns, args.netlist)
    except RuntimeError as error:
        log("FAIL: %s" % error)
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_case, case, args, binaries[case.seg_log2], log) for case in chosen]
        for future, case in zip(futures, chosen):
            try:
                name, passed, messages, elapsed = future.result()
            except Exception as error:
                name, passed, messages, elapsed = case.name, False, ["  runner error: %r" % error], 0.0
            log("%s: %s in %.0f s" % (name, "PASS" if passed else "FAIL", elapsed))
            for text in messages:
                log(text)
            results.append((name, passed))

    coverage_ok = True
    if args.coverage:
        coverage_ok = coverage_report([name for name, _ in results], args.suffix, args.rtl, log)
    failed = [name for name, passed in results if not passed]
    log("%d of %d cases passed%s" % (len(results) - len(failed), len(results), (": failed " + ", ".join(sorted(failed))) if failed else ""))
    return 1 if failed or not coverage_ok else 0


if __name__ == "__main__":
    sys.exit(main())
