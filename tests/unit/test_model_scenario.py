"""Scenario generator checks"""
import json
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from algedi_model import records, registers  # noqa: E402

SCRIPT = ROOT / "scripts" / "make_scenario.py"


def generate(case, seg_log2, out, *extra):
    command = [sys.executable, str(SCRIPT), "--case", case, "--seg-log2", str(seg_log2), "--out", str(out), *extra]
    print(" ".join(command[1:]))
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(done.stdout, done.stderr)
    assert done.returncode == 0
    return json.loads((out / "scenario.json").read_text())


def read_hex(path):
    # 24 hex digits a word, lane 7 first, 12 bits a sample
    samples = []
    for line in path.read_text().splitlines():
        assert len(line) == 24
        lanes = [int(line[3 * index:3 * index + 3], 16) for index in range(8)][::-1]
        samples += [value - 4096 if value >= 2048 else value for value in lanes]
    return np.array(samples, dtype=np.int16)


def test_smoke_files(tmp_path):
    scenario = generate("smoke", 6, tmp_path)
    samples = read_hex(tmp_path / "samples.hex")
    assert len(samples) == 8 * scenario["words"]
    assert scenario["pulses"][0]["start_sample"] > 8 * ((1 << 6) + 100)

    # registers: every write once, run last
    writes = [tuple(int(value, 16) for value in line.split()) for line in
              (tmp_path / "registers.txt").read_text().splitlines()]
    assert writes[-1] == (registers.REG_CONTROL, 1 << registers.CONTROL_RUN)
    settings = registers.Settings(**scenario["settings"])
    assert writes == settings.writes()

    # the expected packets follow from the samples as written
    expected = [bytes.fromhex(line) for line in (tmp_path / "expected.txt").read_text().splitlines()]
    result = records.analyze(samples, settings, 6)
    assert result.payloads == expected
    headers = [payload for payload in expected if payload[2] == 0x01]
    assert len(headers) == 2 == scenario["records"]
    for header in headers:
        packets = int.from_bytes(header[18:20], "big")
        assert packets == 2 * (8 << 6) // 512
    assert len(expected) == 2 + sum(int.from_bytes(header[18:20], "big") for header in headers)
    print(f"smoke: {len(expected)} packets match the model run on samples.hex")


def test_trip_case(tmp_path):
    scenario = generate("r1_holdoff", 6, tmp_path, "--pulses", "1")
    trip = json.loads((tmp_path / "expected_trip.json").read_text())
    assert scenario["trips"] == [trip["trip_word"]]
    latency = trip["trip_word"] - trip["event_word"]
    print(f"r1_holdoff: trip {latency} clocks after the step")
    assert 0 < latency < 2000 / 12.5
    flags = [bytes.fromhex(line)[3] for line in (tmp_path / "expected.txt").read_text().splitlines()
             if bytes.fromhex(line)[2] == 0x01]
    assert flags == [0x00, 0x04]


def test_run_off_case(tmp_path):
    scenario = generate("excursion_run_off", 6, tmp_path)
    trip = json.loads((tmp_path / "expected_trip.json").read_text())
    writes = [tuple(int(value, 16) for value in line.split()) for line in
              (tmp_path / "registers.txt").read_text().splitlines()]
    assert writes[-1] == (registers.REG_CONTROL, 0)
    assert (tmp_path / "expected.txt").read_text() == ""
    latency = trip["trip_word"] - trip["event_word"]
    print(f"excursion_run_off: trip {latency} clocks after the dip, no record")
    assert scenario["trips"] == [trip["trip_word"]] and 0 < latency < 2000 / 12.5

    # with the run setting on, the same samples trip at the same word and give a flagged record
    samples = read_hex(tmp_path / "samples.hex")
    result = records.analyze(samples, registers.Settings(**scenario["settings"]), 6)
    assert result.trigger.trips == scenario["trips"]
    assert [payload[3] for payload in result.payloads if payload[2] == 0x01] == [0x04]
