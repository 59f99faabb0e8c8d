"""Segment buffer units"""
from dataclasses import dataclass

import numpy as np

from .trigger import LEAD, TRAIL

LANES = 8


@dataclass
class Segment:
    edge: int
    pulse: int
    word: int
    lane: int
    lost: bool
    short: bool
    length: int
    trigger_offset: int
    pre_valid: int
    half: int
    samples: np.ndarray
    blanked: bool = False
    entry_uncorrectable: bool = False


def drain_estimate(seg_log2):
    """Return a drain time in dp_clk cycles for one half: 2 SRAM words per clock at 100 MHz, doubled."""
    return 2 * ((2 << seg_log2) * 80 // 100)


class SegmentUnit:
    """One unit of two halves, written as a ring while armed.

    The write address of word k is (k - arm_word) mod 2^seg_log2 in either
    half, so a segment whose pre-trigger part reaches back before the ring
    entered the half reads whatever that half held (zeros if never written).
    """

    def __init__(self, edge, seg_log2, pretrigger, arm_word=0, drain_clocks=None):
        self.edge = edge
        self.size = 1 << seg_log2
        if pretrigger < 0:
            raise ValueError(f"pretrigger {pretrigger} must not be negative")
        # the unit clamps the pre-trigger length so that the ring cannot
        # overwrite the segment start before the trigger is seen
        self.pre = min(int(pretrigger), self.size - PRETRIGGER_MARGIN)
        self.arm_word = int(arm_word)
        self.drain_clocks = drain_estimate(seg_log2) if drain_clocks is None else int(drain_clocks)
        self.memory = [np.zeros((self.size, LANES), dtype=np.int16) for _ in range(2)]
        self.half = 0
        self.entry = self.arm_word
        self.capture_end = -1
        self.free_at = [self.arm_word, self.arm_word]

    def _address(self, word):
        return (word - self.arm_word) % self.size

    def trigger(self, word, lane, pulse, sample_words, valid=None):
        """Handle a trigger in word; return its Segment. sample_words is the stream as (words, 8).

        valid, when given, is True for every word that left the capture with
        its valid flag. A segment holding a word written without it is
        flagged as blanked.
        """
        other = 1 - self.half
        if word <= self.capture_end or self.free_at[other] > word:
            return Segment(self.edge, pulse, word, lane, True, False, 0, 0, 0, -1,
                           np.zeros(0, dtype=np.int16))
        pre_valid = min(self.pre, word - self.entry)
        start = word - self.pre
        end = start + self.size - 1

        # write the ring up to the seal, then read the segment by address
        first = max(self.entry, end - self.size + 1)
        words = np.arange(first, end + 1)
        self.memory[self.half][self._address(words)] = _take(sample_words, words)
        addresses = self._address(np.arange(start, end + 1))
        samples = self.memory[self.half][addresses].reshape(-1).copy()
        blanked = valid is not None and not bool(np.all(_take_valid(valid, np.arange(max(start, self.entry), end + 1))))
        segment = Segment(self.edge, pulse, word, lane, False, False, self.size, self.pre,
                          pre_valid, self.half, samples, blanked)

        # seal and move the ring to the other half
        self.capture_end = end
        self.free_at[self.half] = end + 1 + self.drain_clocks
        self.half = other
        self.entry = end + 1
        return segment


def _take_valid(valid, words):
    # words past the end of the stream count as valid
    valid = np.asarray(valid, dtype=bool)
    out = np.ones(len(words), dtype=bool)
    inside = (words >= 0) & (words < len(valid))
    out[inside] = valid[words[inside]]
    return out


def _take(sample_words, words):
    # words past the end of the stream hold zeros
    out = np.zeros((len(words), LANES), dtype=np.int16)
    inside = (words >= 0) & (words < len(sample_words))
    out[inside] = sample_words[words[inside]]
    return out


PRETRIGGER_MARGIN = 50


def extract(samples, triggers, seg_log2, pretrigger, arm_word=0, drain_clocks=None, valid=None):
    """Return one Segment per trigger, in trigger order, for units 0 (lead) and 1 (trail).

    A word without the valid flag is written as zeros, as the unit encodes it.
    """
    sample_words = np.asarray(samples, dtype=np.int16).reshape(-1, LANES).copy()
    if valid is not None:
        sample_words[~np.asarray(valid, dtype=bool)[:len(sample_words)]] = 0
    units = {edge: SegmentUnit(edge, seg_log2, pretrigger, arm_word, drain_clocks) for edge in (LEAD, TRAIL)}
    return [units[trigger.edge].trigger(trigger.word, trigger.lane, trigger.pulse, sample_words, valid)
            for trigger in sorted(triggers, key=lambda item: item.word)]
