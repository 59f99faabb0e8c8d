"""Top-level bench checks on written logs and payloads"""
import importlib.util
import shutil
import struct
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "tb_checks"

spec = importlib.util.spec_from_file_location("run_tb", ROOT / "tests" / "tb" / "run_tb.py")
run_tb = importlib.util.module_from_spec(spec)
spec.loader.exec_module(run_tb)


def judge(folder, checks, tmp_path):
    run_dir = tmp_path / folder
    shutil.copytree(CASES / folder, run_dir)
    case = run_tb.Case("check", "smoke", checks=checks)
    messages = []
    failures = run_tb.check_protocol(case, str(run_dir), [], messages.append)
    print("\n".join(messages))
    return failures, messages


def header(pulse, flags=0, fill=0):
    return b"\xa1\xde\x01" + bytes([flags]) + struct.pack(">I", pulse) + bytes([fill]) * 64


def test_repeated_descriptor_fails(tmp_path):
    failures, messages = judge("repeated_descriptor", ["one_descriptor_each"], tmp_path)
    assert failures == 1
    assert any("unit 0 pulse 1" in text for text in messages)


def test_single_descriptors_pass(tmp_path):
    assert judge("report_first", ["one_descriptor_each"], tmp_path)[0] == 0


def test_report_first_fails_the_early_descriptor_check(tmp_path):
    assert judge("report_first", ["desc_before_report"], tmp_path)[0] == 1


def test_early_descriptor_is_seen(tmp_path):
    failures, messages = judge("early_descriptor", ["desc_before_report"], tmp_path)
    assert failures == 0
    assert any("pulse 0" in text for text in messages)


def test_ports_going_back_fail(tmp_path):
    assert judge("ports_back", ["destination_switch"], tmp_path)[0] == 1


def test_one_port_change_passes(tmp_path):
    assert judge("ports_switch", ["destination_switch"], tmp_path)[0] == 0


def test_two_spoiled_pulses_exceed_the_limit():
    expected = [header(0), header(1), header(2)]
    actual = [header(0), header(1, fill=1), header(2, fill=2)]
    messages = []
    assert run_tb.compare_by_pulse(expected, actual, {}, (8, 16), messages.append, 1) == 1
    assert run_tb.compare_by_pulse(expected, actual, {}, (8, 16), messages.append, 2) == 0


def test_garbled_packet_counts_on_its_own():
    expected = [header(0)]
    actual = [header(0), b"\x00\x01\x02\x03\x04\x05\x06\x07"]
    assert run_tb.compare_by_pulse(expected, actual, {}, (8, 16), [].append, 1) == 1

