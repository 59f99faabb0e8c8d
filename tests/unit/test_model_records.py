"""Record, packet and fit window checks"""
import importlib.util
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from algedi_model import records  # noqa: E402
from algedi_model.pulses import PulseSpec  # noqa: E402
from algedi_model.segments import Segment  # noqa: E402
from algedi_model import trigger  # noqa: E402
from algedi_model.trigger import LEAD, TRAIL, Trigger  # noqa: E402


def field(payload, offset, size, signed=False):
    return int.from_bytes(payload[offset:offset + size], "big", signed=signed)


def make_segment(edge, length, lane, lost=False, pre=100, pre_valid=60, fill=None):
    samples = np.zeros(0, np.int16) if lost else (fill if fill is not None else np.zeros(8 * length, np.int16))
    return Segment(edge, 7, 0, lane, lost, False, 0 if lost else length, 0 if lost else pre,
                   0 if lost else pre_valid, 0, samples)


def test_header_layout():
    lead_fit = records.FitResult(-123456789, 0x1ABCDEF, 0x8001, 0x21, 900)
    trail_fit = records.FitResult(2000000, 4567, 12, 0, 17)
    lead = make_segment(LEAD, 256, 5)
    trail = make_segment(TRAIL, 0, 2, lost=True)
    payload = records.header_payload(0x12345678 + 33, 0x0C, lead_fit, trail_fit, lead, trail,
                                     timestamp=0x0102030405060708, uncorrectable=3)
    expected = [
        (0, 2, 0xA1DE), (2, 1, 0x01), (3, 1, 0x0C), (4, 4, 0x12345678 + 33), (8, 8, 0x0102030405060708),
        (16, 1, (0x12345678 + 33) % 32), (17, 1, 0), (18, 2, 4),
        (24, 4, 0xABCDEF), (28, 2, 0x8001), (30, 1, 0x21), (31, 1, 0),
        (32, 2, 900), (34, 2, 0),
        (36, 4, 2000000), (40, 4, 4567), (44, 2, 12), (46, 1, 0), (48, 2, 17),
        (52, 2, 256), (54, 2, 100), (56, 2, 60), (58, 1, 5), (59, 1, 0),
        (60, 2, 0), (62, 2, 0), (64, 2, 0), (66, 1, 2), (67, 1, 1),
        (68, 2, 3), (70, 2, 0),
    ]
    assert len(payload) == 72
    assert field(payload, 20, 4, signed=True) == -123456789
    for offset, size, value in expected:
        assert field(payload, offset, size) == value, offset
    print(f"header: {len(expected) + 1} fields at their offsets")


def test_sample_packets():
    samples = np.array([(index % 4096) - 2048 for index in range(8 * 100)], dtype=np.int16)
    payloads = records.sample_payloads(0x01020304, 1, samples)
    assert len(payloads) == 2
    assert [len(item) for item in payloads] == [16 + 1024, 16 + 2 * 288]
    for index, payload in enumerate(payloads):
        assert field(payload, 0, 2) == 0xA1DE and payload[2] == 0x02 and payload[3] == 1
        assert field(payload, 4, 4) == 0x01020304
        assert field(payload, 8, 2) == index
        count = field(payload, 10, 2)
        assert field(payload, 12, 2) == 0 and field(payload, 14, 2) == 0
        values = [field(payload, 16 + 2 * item, 2, signed=True) for item in range(count)]
        assert values == [int(value) for value in samples[512 * index:512 * index + count]]
    assert payloads[0][16:18] == b"\xf8\x00"
    print("samples: two packets, 512 and 288 samples, sign-extended")


def stream_of(freq, gate):
    return SimpleNamespace(freq=np.asarray(freq, np.int64), gate=np.asarray(gate, bool), words=len(freq))


def test_windows():
    rng = np.random.default_rng(21)
    freq = rng.integers(-100, 100, 6000)
    gate = np.ones(6000, bool)
    gate[300] = False
    gate[1203] = False
    stream = stream_of(freq, gate)
    window = records.lead_window(stream, Trigger(LEAD, 101, 0, 0), Trigger(TRAIL, 1100, 0, 0))
    assert window.blocks == (1100 - 101) // 4
    for index in range(window.blocks):
        words = range(101 + 4 * index, 105 + 4 * index)
        assert window.block_freq[index] == sum(int(freq[k]) for k in words)
        assert window.block_gate[index] == all(gate[k] for k in words)
    assert not window.block_gate.all()
    trail = records.trail_window(stream, Trigger(TRAIL, 1100, 0, 0))
    assert trail.blocks == (1203 - 1100) // 4 and trail.block_gate.all()
    long_window = records.lead_window(stream, Trigger(LEAD, 0, 0, 0), Trigger(TRAIL, 5000, 0, 0))
    assert long_window.blocks == 1024 and long_window.done_word == 4096
    print(f"windows: leading {window.blocks} blocks, trailing {trail.blocks} blocks, long one capped at 1024")


def test_dropped_words():
    from algedi_model import dsp, fit
    dropped = np.zeros(200, bool)
    dropped[50] = True
    reached = dsp.dropped_reach(dropped)
    assert dsp.DROPPED_REACH == 3
    assert list(np.flatnonzero(reached)) == list(range(47, 54))

    # a leading window of whole blocks, a trailing one with the block that closed it
    lead = records.Window(LEAD, 1, 20, 6, 46, np.zeros(6, np.int64), np.ones(6, bool))
    assert not records.holds_dropped(lead, reached)
    lead.blocks = 7
    assert records.holds_dropped(lead, reached)
    trail = records.Window(TRAIL, 1, 30, 4, 50, np.zeros(4, np.int64), np.ones(4, bool))
    assert records.holds_dropped(trail, reached)
    trail.word, trail.done_word = 54, 70
    assert not records.holds_dropped(trail, reached)

    marked = fit.marked_uncorrectable(fit.FitResult(5, 6, 7, 0x11, 9))
    assert (marked.status, marked.final_freq, marked.blocks) == (0x51, 5, 9)
    print("dropped words: reach 47 to 53 around word 50, windows judged at their last read clock")


def window(edge, pulse, word, done):
    return records.Window(edge, pulse, word, 0, done, np.zeros(0, np.int64), np.zeros(0, bool))


def test_lockout():
    # each fit takes 1000 engine cycles from its grab
    windows = [
        window(LEAD, 0, 0, 400), window(TRAIL, 0, 400, 450),
        window(LEAD, 1, 1300, 1400), window(TRAIL, 1, 1400, 1450),
        window(LEAD, 2, 5000, 5100), window(TRAIL, 2, 5100, 5150),
    ]
    fits = records.schedule(windows, [1000] * len(windows))
    fitted = [(item.window.pulse, item.window.edge, item.fitted) for item in fits]
    print(f"lockout: {fitted}")
    assert fitted == [(0, LEAD, True), (0, TRAIL, True), (1, LEAD, True), (1, TRAIL, False),
                      (2, LEAD, True), (2, TRAIL, True)]

    # lead 0 starts at its close, trail 0 queues behind it
    grab = records.fit_time.GRAB * records.SRAM_UNITS
    lead_end = 400 * records.DP_UNITS + records.CLOSE_UNITS + grab + 1000 * records.SRAM_UNITS
    gap = (records.fit_time.OUT_DONE + records.fit_time.QUEUE_WAIT) * records.SRAM_UNITS
    trail_end = lead_end + gap + grab + 1000 * records.SRAM_UNITS
    assert [item.finish for item in fits][:2] == [lead_end, trail_end]

    # the next lead is fitted from the first word after the buffer is free again
    free = lead_end + records.RELEASE_UNITS
    first = -(-free // records.DP_UNITS)
    for word, expected in ((first - 1, False), (first, True)):
        fits = records.schedule([window(LEAD, 0, 0, 400), window(LEAD, 1, word, word + 100)], [1000, 1000])
        assert [item.fitted for item in fits] == [True, expected]
    print(f"lockout: lead buffer free at word {first}")


def test_record_flags():
    fit = records.FitResult(0, 0, 0, 1 << records.FIT_NOT_FITTED, 0)
    lead = make_segment(LEAD, 16, 3)
    lead.blanked = True
    trail = make_segment(TRAIL, 16, 4)
    flags = (1 << records.FLAG_RELOAD) | (1 << records.FLAG_INTERLOCK)
    payload = records.header_payload(9, flags, fit, fit, lead, trail)
    assert payload[3] == 0x24
    assert payload[59] == 1 << records.SEGMENT_BLANKED and payload[67] == 0
    print("records: reload flag in the header, blanked flag in the segment flags")

    # a segment lost for an uncorrectable trigger entry
    lost = make_segment(TRAIL, 0, 4, lost=True)
    lost.entry_uncorrectable = True
    payload = records.header_payload(10, 0, fit, fit, lead, lost)
    assert payload[67] == (1 << records.SEGMENT_LOST) | (1 << records.SEGMENT_ENTRY_UNCORRECTABLE)
    print("records: lost segment with the entry uncorrectable flag")


def test_reload_prediction():
    seg_log2 = 7
    delay = trigger.reload_delay(seg_log2)
    assert delay == 128 + 4096
    for gap, flagged in ((delay, False), (delay + 1, True), (delay + 1022, True), (delay + 1023, False)):
        triggers = [Trigger(LEAD, 10, 0, 0), Trigger(TRAIL, 100, 0, 0), Trigger(LEAD, 100 + gap, 0, 1)]
        reloads = trigger.reload_words(triggers, seg_log2)
        assert reloads == ([] if gap <= delay else [100 + delay]), gap
        assert trigger.reload_flagged(100 + gap, reloads) == flagged, gap
    # a reload after a training flags the lead that follows it
    assert trigger.reload_flagged(60, trigger.reload_words([Trigger(LEAD, 60, 0, 0)], seg_log2, extra=[50]))
    print(f"records: reload {delay} clocks after a trailing trigger, leads flagged for 1,022 clocks after it")


def test_reload_after_training():
    spec = importlib.util.spec_from_file_location("make_scenario", ROOT / "scripts" / "make_scenario.py")
    scenario = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(scenario)

    # one pulse 8 words into the stream, as in r9_arming
    samples, _ = scenario.build_samples([PulseSpec()], [8], 6, 1)
    settings = scenario.default_settings(6)
    plain = records.analyze(samples, settings, 6)
    leads = {item.pulse: item.word for item in plain.trigger.triggers if item.edge == LEAD}
    assert [payload[3] for payload in plain.payloads if payload[2] == records.TYPE_HEADER] == [0]

    # flags set afterwards equal a model run that knew the reload
    for reload_word, flag in ((-670, 0x20), (leads[0] - 1022, 0x20), (leads[0] - 1023, 0), (leads[0], 0)):
        known = records.analyze(samples, settings, 6, extra_reloads=[reload_word]).payloads
        assert records.flag_reloads(plain.payloads, leads, [reload_word]) == known, reload_word
        assert [payload[3] for payload in known if payload[2] == records.TYPE_HEADER] == [flag], reload_word
    print(f"records: lead at word {leads[0]}, flagged after a training reload from word {leads[0] - 1022} to {leads[0] - 1}")
