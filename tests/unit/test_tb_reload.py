"""Reload flag of leads after the training"""
import importlib.util
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "tb_checks"

spec = importlib.util.spec_from_file_location("run_tb", ROOT / "tests" / "tb" / "run_tb.py")
run_tb = importlib.util.module_from_spec(spec)
spec.loader.exec_module(run_tb)

# lead words of r9_arming's two pulses
LEADS = {0: 24, 1: 88024}


def judge(folder, leads, tmp_path, ppm=0.0):
    run_dir = tmp_path / folder
    if (CASES / folder).is_dir():
        shutil.copytree(CASES / folder, run_dir)
    else:
        run_dir.mkdir()
    messages = []
    word, failures = run_tb.training_reload(str(run_dir), leads, ppm, messages.append)
    print("\n".join(messages))
    return word, failures, messages


def test_reload_before_the_first_lead(tmp_path):
    word, failures, messages = judge("training_reload", LEADS, tmp_path)
    assert (word, failures) == (24 - 740, 0)
    assert any("pulse 0 740 clocks after the reload" in text for text in messages)
    assert not any("pulse 1" in text for text in messages)


def test_clock_drift_keeps_the_count(tmp_path):
    assert judge("training_reload", LEADS, tmp_path, ppm=-40.0)[:2] == (24 - 740, 0)


def test_late_leads_need_no_run(tmp_path):
    assert judge("no_run", {0: 1600, 1: 89600}, tmp_path)[:2] == (None, 0)


def test_missing_reload_fails(tmp_path):
    word, failures, messages = judge("training_reload_missing", LEADS, tmp_path)
    assert (word, failures) == (None, 1)
    assert any("none issued" in text for text in messages)


def test_missing_monitor_fails(tmp_path):
    assert judge("no_run", LEADS, tmp_path)[:2] == (None, 1)


def test_lead_at_the_window_end_fails(tmp_path):
    leads = dict(LEADS)
    leads[1] = 24 - 740 + run_tb.RELOAD_WINDOW + 2
    word, failures, messages = judge("training_reload", leads, tmp_path)
    assert failures == 1
    assert any("too close to the end" in text for text in messages)
