"""Fit engine schedule"""
import importlib.util
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from algedi_model import fit, fit_time  # noqa: E402

spec = importlib.util.spec_from_file_location("run_tb", ROOT / "tests" / "tb" / "run_tb.py")
run_tb = importlib.util.module_from_spec(spec)
spec.loader.exec_module(run_tb)

CASES = ROOT / "tests" / "cases" / "tb_checks" / "fit_times"


def test_operation_cycles():
    # issue state, start, one busy clock more than the work, and the idle check
    assert fit_time.multiply(0) == 4
    assert fit_time.multiply(1000) == 14
    assert fit_time.divide() == 116
    assert fit_time.normalize(1 << 99) == 4
    assert fit_time.normalize(1 << 90) == 4 + 1 + 1
    assert fit_time.normalize(1) == 4 + 12 + 3
    assert fit_time.normalize(0) == 4 + 16
    assert fit_time.pass_cycles(100) == 221
    print("fit time: products, divisions, normalizations and passes")


def test_short_windows():
    empty = fit_time.engine_cycles(np.zeros(40, np.int64), np.zeros(40, bool), 33, 2)
    assert empty == 40 + 1 + fit_time.DRAIN + 1 + fit_time.FIN + fit_time.OUT
    gate = np.zeros(40, bool)
    gate[:5] = True
    short = fit_time.engine_cycles(np.arange(40), gate, 33, 2)
    assert short == empty - fit_time.FIN + fit_time.divide() + 3
    print(f"fit time: empty window {empty}, short window {short} cycles")


def decaying(blocks, tau, noise=0.0, seed=1):
    rng = np.random.default_rng(seed)
    n = np.arange(blocks)
    return np.round(3000 + 2000 * np.exp(-n / tau) + noise * rng.standard_normal(blocks)).astype(np.int64)


def test_paths_follow_the_fit():
    # the schedule must choose the fit's factor, or it raises
    windows = {
        "settling": (decaying(203, 25.0, 3.0), 33),
        "ringing": (decaying(300, 40.0) + np.round(300 * np.sin(np.arange(300) / 3.0)).astype(np.int64), 33),
        "flat": (np.full(120, 5000, np.int64), 33),
        "within band": (decaying(120, 10.0) // 100, 4000),
        "no band": (decaying(120, 10.0), 0),
        "long": (decaying(1024, 300.0, 5.0), 33),
    }
    counts = {}
    for name, (freq, band) in windows.items():
        gate = np.ones(len(freq), bool)
        counts[name] = fit_time.engine_cycles(freq, gate, band, 2)
        status = fit.fit_edge(freq, gate, 0, band, 2).status
        print(f"fit time: {name}, {len(freq)} blocks, status 0x{status:02x}, {counts[name]} cycles")
    assert counts["long"] > counts["settling"] > 17 * fit_time.pass_cycles(203)
    assert counts["flat"] < counts["settling"]


def test_measured_fit_times_judged(tmp_path):
    scenario = json.loads((CASES / "scenario.json").read_text())
    messages = []
    assert run_tb.check_fit_times(scenario, run_tb.read_lines(str(CASES / "times.txt")), messages.append) == 0
    print("\n".join(messages))

    # a result 2 us later than the schedule fails
    messages = []
    assert run_tb.check_fit_times(scenario, run_tb.read_lines(str(CASES / "times_late.txt")), messages.append) == 1
    print("\n".join(messages))
    assert any("edge 1 of pulse 0" in text for text in messages)

    # so does a missing result and a scenario without fit times
    lines = [fields for fields in run_tb.read_lines(str(CASES / "times.txt")) if fields[1:4] != ["fit", "0", "3"]]
    assert run_tb.check_fit_times(scenario, lines, messages.append) == 1
    assert run_tb.check_fit_times(dict(scenario, fits=[]), lines, messages.append) == 1
