"""Segment buffer model checks"""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from algedi_model import segments  # noqa: E402
from algedi_model.trigger import LEAD, TRAIL, Trigger  # noqa: E402


def reference_unit(sample_words, triggers, size, pre, arm_word, drain):
    pre = min(pre, size - 50)
    """Clock-by-clock ring of one unit: write every word, seal after the post-trigger capture."""
    memory = [[[0] * 8 for _ in range(size)] for _ in range(2)]
    half = 0
    written = 0
    remaining = 0
    free_at = [0, 0]
    pending = None
    results = {}
    by_word = {item.word: item for item in triggers}
    for k in range(arm_word, len(sample_words)):
        item = by_word.get(k)
        if item is not None:
            if remaining > 0 or free_at[1 - half] > k:
                results[k] = (True, 0, [])
            else:
                pending = (k, min(pre, written))
                remaining = size - pre
        memory[half][(k - arm_word) % size] = [int(value) for value in sample_words[k]]
        written += 1
        if remaining > 0:
            remaining -= 1
            if remaining == 0:
                word, pre_valid = pending
                start = (word - pre - arm_word) % size
                data = [value for index in range(size) for value in memory[half][(start + index) % size]]
                results[word] = (False, pre_valid, data)
                free_at[half] = k + 1 + drain
                half = 1 - half
                written = 0
    return results


def test_against_clock_model():
    rng = np.random.default_rng(11)
    size = 64
    sample_words = rng.integers(-2048, 2048, (3000, 8)).astype(np.int16)
    cases = [(16, 0, 100), (40, 25, 300), (63, 7, 20), (0, 0, 500)]
    for pre, arm_word, drain in cases:
        words = sorted(set(int(value) for value in rng.integers(arm_word + 1, 2900, 45)))
        triggers = [Trigger(LEAD, word, word % 8, index) for index, word in enumerate(words)]
        got = segments.extract(sample_words.reshape(-1), triggers, 6, pre, arm_word, drain)
        expected = reference_unit(sample_words, triggers, size, pre, arm_word, drain)
        lost = sum(item.lost for item in got)
        short = sum(1 for item in got if not item.lost and item.pre_valid < pre)
        print(f"pre {pre}, arm {arm_word}, drain {drain}: {len(got)} triggers, {lost} lost, {short} with short pre-trigger")
        assert 0 < lost < len(got)
        for item in got:
            lost_ref, pre_valid_ref, data_ref = expected[item.word]
            assert item.lost == lost_ref, item.word
            if not item.lost:
                assert item.pre_valid == pre_valid_ref
                assert item.length == size and item.trigger_offset == min(pre, size - 50)
                assert list(item.samples) == data_ref
            else:
                assert item.length == 0 and len(item.samples) == 0


def test_full_segment_content():
    rng = np.random.default_rng(12)
    samples = rng.integers(-2048, 2048, 8 * 2000).astype(np.int16)
    triggers = [Trigger(LEAD, 500, 3, 0), Trigger(TRAIL, 530, 5, 0), Trigger(LEAD, 1500, 1, 1)]
    got = segments.extract(samples, triggers, 7, 32, 0, 200)
    for item in got:
        start = 8 * (item.word - 32)
        assert np.array_equal(item.samples, samples[start:start + 8 * 128])
        assert item.pre_valid == 32 and not item.lost
    assert [item.edge for item in got] == [LEAD, TRAIL, LEAD]
    print("segments: stored words match the stream around each trigger")


def test_arming_pre_valid():
    samples = np.arange(8 * 600, dtype=np.int64).astype(np.int16)
    got = segments.extract(samples, [Trigger(LEAD, 110, 0, 0)], 7, 48, 100, 200)[0]
    assert got.pre_valid == 10
    # words of the half never written read as zeros
    assert not got.samples[:8 * 38].any()
    assert np.array_equal(got.samples[8 * 38:], samples[8 * 100:8 * 190])
    print("segments: short pre-trigger after arming reads zeros ahead of the ring")


def test_blanked_words():
    samples = np.arange(8 * 900, dtype=np.int64).astype(np.int16)
    valid = np.ones(900, dtype=bool)
    # blank words in the pretrigger span and the capture of the segment at
    # word 330, one in the capture of the segment at word 520, and none
    # since the ring entered its half for the segment at word 700
    valid[[300, 390, 560]] = False
    triggers = [Trigger(LEAD, 330, 0, 0), Trigger(LEAD, 700, 0, 1), Trigger(LEAD, 520, 0, 2)]
    got = segments.extract(samples, triggers, 7, 48, 100, 20, valid)
    by_pulse = {item.pulse: item for item in got}
    assert by_pulse[0].blanked and not by_pulse[0].lost
    assert not by_pulse[0].samples[8 * (300 - 282):8 * (300 - 282) + 8].any()
    assert by_pulse[2].blanked and not by_pulse[1].blanked
    assert by_pulse[1].samples[8 * 10] == samples[8 * (700 - 48 + 10)]
    print("segments: words without the valid flag are zeroed and flag their segment")
