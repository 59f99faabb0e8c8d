"""Interval judges of the datapath and RAM campaigns on recorded bad runs"""
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE.parents[1] / "tests" / "cases" / "faults"
sys.path.insert(0, str(HERE))

import campaign  # noqa: E402
import scopes  # noqa: E402


def judge(scope, case, upset):
    clean = campaign.parse_intervals((CASES / "clean_interval.log").read_text())
    run = campaign.parse_intervals((CASES / case).read_text())
    scope.groups = {}
    return scope.judge_interval(upset, run, clean)


def datapath_upset():
    return {"name": "fit.engine.state[2]", "flop": 17, "unit": "fit", "interval": 2, "pulse": 1,
            "window": "processing", "time": 170003.3}


def ram_upset(kind):
    return {"memory": "external SRAM", "kind": kind, "interval": 2, "pulse": 1, "unit": "external SRAM",
            "address": 16400, "bits": [3, 7], "time": 190003.3, "name": "SRAM word 16400"}


def test_two_records_fail():
    scope = scopes.Datapath()
    scope.upset_every = 2
    record = judge(scope, "two_records.log", datapath_upset())
    print(f"two records: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "records"
    assert record["spoiled"] == ["1", "2"]


def test_interlock_fails():
    record = judge(scopes.Datapath(), "permit_changed.log", datapath_upset())
    print(f"permit changed: {record['verdict']}")
    assert record["verdict"] == "interlock"


def test_one_record_passes():
    record = judge(scopes.Datapath(), "double_unflagged.log", datapath_upset())
    assert record["verdict"] == "one_record"
    assert "one_record" not in scopes.Datapath.failing


def test_missing_flag_fails():
    record = judge(scopes.RamChip(), "double_unflagged.log", ram_upset("double"))
    print(f"double error without a flag: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "not_flagged"
    assert record["verdict"] in scopes.RamChip.failing


def test_flag_passes():
    record = judge(scopes.RamChip(), "double_flagged.log", ram_upset("double"))
    assert record["verdict"] == "flagged"


def test_single_error_that_changes_a_record_fails():
    record = judge(scopes.RamChip(), "double_flagged.log", ram_upset("single"))
    assert record["verdict"] == "corrupt"
