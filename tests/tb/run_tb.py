#!/usr/bin/env python3
"""Top-level testbench runner"""
import argparse
import concurrent.futures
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
COUNTERS = 17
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
    requests: list = field(default_factory=list)
    before: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    expect: object = None
    timeout_us: int = 8000
    records_to: tuple = None
    plants: list = field(default_factory=list)
    note: str = ""


def request(kind, addr=0, data=0, op=1, at=-1, seq=None, check=-1, expect_status=0, expect_data=None, expect_mask=None):
    """expect_data may be a function of the expected payloads and the scenario."""
    return dict(kind=kind, addr=addr, data=data, op=op, at=at, seq=seq, check=check,
                expect_status=expect_status, expect_data=expect_data, expect_mask=expect_mask)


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
    for addr in (0x0013, 0x001C, 0x001F, 0x0024, 0x002F, 0x0041, 0x00FF, 0x0200, 0x8000, 0xFFFF):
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

    # release
    Case("full_r1", "r1_holdoff", seg_log2=12, suite=("full",), skew_seed=18, phase_ps=1900, ppm=25.0,
         before=network_probe() + register_rules(), checks=["permit_kept_until_event", "trip_latency"], timeout_us=20000,
         note="full-length segments, three ordinary pulses and one with a step"),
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
              ("tb_pkg.sv", "tb_adc.sv", "tb_sram.sv", "tb_phy.sv", "tb_flash.sv", "tb_top.sv")]
    return files


def prune_builds(variant, keep=2):
    """Remove all but the newest builds of one variant."""
    prefix = "obj_%s_" % variant
    folders = [os.path.join(BUILD_DIR, name) for name in os.listdir(BUILD_DIR)
               if name.startswith(prefix) and len(name) == len(prefix) + 16] if os.path.isdir(BUILD_DIR) else []
    for folder in sorted(folders, key=os.path.getmtime)[:-keep]:
        shutil.rmtree(folder, ignore_errors=True)


def build(rtl_dir, seg_log2, coverage, jobs, log, extra=(), phy_reset_ns=None):
    """Build the Verilator model once per source hash and return the binary."""
    sources = tb_sources() + rtl_sources(rtl_dir) + [os.path.abspath(path) for path in extra]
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
    variant = "seg%d%s" % (seg_log2, "_cov" if coverage else "")
    obj_dir = os.path.join(BUILD_DIR, "obj_%s_%s" % (variant, key))
    binary = os.path.join(obj_dir, "Vtb_top")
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
            stops = [int(line.split()[0]) for line in log_lines(run_dir) if "DCOs stop" in line]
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
    with open(os.path.join(run_dir, "samples.mem"), "w") as handle:
        handle.write("".join("%03x\n" % value for value in samples))
    loose = {}
    if case.expect is not None:
        expected, loose = case.expect(expected, scenario)
    if args.plant:
        expected = plant_mismatch(expected)
        report("  planted mismatch in the expected records")

    # requests: clock wait, probes and rules, the scenario's registers, then timed requests
    requests = [request("reg", REG_CLOCK_WAIT, CLOCK_WAIT_CYCLES)] + [dict(item) for item in case.before]
    requests += read_registers(os.path.join(scenario_dir, "registers.txt"))
    for item in case.requests:
        item = dict(item)
        item["at"] = resolve(item["at"], scenario)
        requests.append(item)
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
    plusargs.append("+expect_packets=%d" % len(expected))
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
    report("  records: %d expected packets, %d received" % (len(expected), len(actual)))
    failures += compare_records(expected, actual, loose, mask, report)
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
    parser.add_argument("--suite", action="append", default=[], choices=("smoke", "full", "directed", "all"),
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
                                       None if args.phy_reset_ns < 0 else args.phy_reset_ns)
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
