"""Accuracy run against its list of expected misses"""
import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "accuracy_run.py"
EXPECTED = ROOT / "tests" / "cases" / "accuracy" / "expected_misses.txt"
SEED = 2024

spec = importlib.util.spec_from_file_location("accuracy_run", SCRIPT)
accuracy_run = importlib.util.module_from_spec(spec)
spec.loader.exec_module(accuracy_run)


@pytest.fixture(scope="module")
def outcomes():
    settings = accuracy_run.LISTED_SETTINGS
    return accuracy_run.fit_windows(settings["pulses"], SEED, settings["band"], settings["smooth"])


def seed_lines():
    return [line for line in EXPECTED.read_text().splitlines() if line.startswith(f"{SEED} ")]


def check(outcomes, tmp_path, text, capsys):
    path = tmp_path / "expected_misses.txt"
    path.write_text(text)
    listed, _ = accuracy_run.load_listed(path, SEED)
    code = accuracy_run.summarize(outcomes, listed, path.name)
    output = capsys.readouterr().out
    print(output.splitlines()[-1])
    return code, output


def test_committed_list_matches(outcomes, tmp_path, capsys):
    code, output = check(outcomes, tmp_path, EXPECTED.read_text(), capsys)
    assert code == 0, output
    assert "final frequency judged on 400 of 400 windows" in output
    assert "MISS (listed) pulse 115 noise leading" in output
    assert "targets MISSED on" in output


def test_unlisted_miss_fails(outcomes, tmp_path, capsys):
    removed = seed_lines()[0]
    text = "\n".join(line for line in EXPECTED.read_text().splitlines() if line != removed) + "\n"
    code, output = check(outcomes, tmp_path, text, capsys)
    pulse, edge = removed.split()[1:3]
    assert code == 1
    assert f"MISS (NOT LISTED) pulse {pulse} " in output
    assert " 1 not listed, 0 listed but not missed" in output


def test_listed_window_that_meets_the_target_fails(outcomes, tmp_path, capsys):
    code, output = check(outcomes, tmp_path, EXPECTED.read_text() + f"{SEED} 125 leading beyond-window\n", capsys)
    assert code == 1
    assert "LISTED BUT NOT MISSED pulse 125 leading, beyond-window" in output
    assert " 0 not listed, 1 listed but not missed" in output


def test_listed_miss_with_another_cause_fails(outcomes, tmp_path, capsys):
    text = EXPECTED.read_text().replace(f"{SEED} 115 leading near-edge", f"{SEED} 115 leading edge")
    code, output = check(outcomes, tmp_path, text, capsys)
    assert code == 1
    assert "MISS (NOT LISTED) pulse 115 noise leading" in output
    assert "LISTED BUT NOT MISSED pulse 115 leading, edge" in output


def test_malformed_line_is_refused(tmp_path):
    path = tmp_path / "expected_misses.txt"
    path.write_text(f"{SEED} 115 near-edge\n")
    with pytest.raises(ValueError, match="line 1"):
        accuracy_run.load_listed(path, SEED)
