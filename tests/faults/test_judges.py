"""Interval judges of the datapath and RAM campaigns on recorded bad runs"""
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE.parents[1] / "tests" / "cases" / "faults"
sys.path.insert(0, str(HERE))

import campaign  # noqa: E402
import scopes  # noqa: E402


def judge(scope, case, upset, single=False):
    clean = campaign.parse_intervals((CASES / "clean_interval.log").read_text())
    run = campaign.parse_intervals((CASES / case).read_text())
    scope.groups = {}
    scope.flop_names = [f"flop{k}" for k in range(17)] + ["fit.engine.state[2]"]
    return scope.judge_interval(upset, run, clean, single=single)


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


def test_state_left_goes_to_a_single_run():
    record = judge(scopes.Datapath(), "state_left.log", datapath_upset())
    assert record["verdict"] == "pending"


def test_state_left_at_the_end_fails():
    scope = scopes.Datapath()
    scope.pulses = 3
    record = judge(scope, "state_left.log", datapath_upset(), single=True)
    print(f"state left: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "unrepaired"
    assert record["verdict"] in scopes.Datapath.failing


def test_return_after_a_state_load_is_not_an_interlock_change():
    scope = scopes.Datapath()
    scope.checks = [19003.3, 179003.3, 339003.3, 499003.3]
    earlier = {**datapath_upset(), "interval": 1, "pulse": 0, "time": 170003.3}
    assert judge(scope, "permit_after_load.log", earlier)["verdict"] == "interlock"
    record = judge(scope, "permit_after_load.log", datapath_upset())
    print(f"after a state load: {record['verdict']}")
    assert record["verdict"] == "masked"


def test_record_with_a_wrong_pulse_number_is_one_record():
    record = judge(scopes.Datapath(), "renumbered.log", datapath_upset())
    print(f"renumbered record: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "one_record"


def listed_scope(tmp_path, case):
    scope = scopes.Datapath()
    scope.prepare(tmp_path)
    scope.upset_file = CASES / case
    return scope


def listed_targets():
    names = ["/capture.a_sample[22]", "/hilbert.g_lane[7].filter.level3[0][26]", "/q_word[13]"]
    return [{"name": name, "index": 100 + k, "unit": "capture"} for k, name in enumerate(names)]


def test_listed_upsets_run_one_an_interval(tmp_path):
    jobs = listed_scope(tmp_path, "listed_upsets.txt").interval_jobs(listed_targets(), None)
    print(f"listed upsets: {[[(u['name'], u['interval'], u['window']) for u in job['upsets']] for job in jobs]}")
    assert [[u["interval"] for u in job["upsets"]] for job in jobs] == [[1, 2], [1]]
    assert [u["window"] for u in jobs[0]["upsets"]] == ["pulse", "processing"]
    assert jobs[1]["upsets"][0]["window"] == "idle"


def test_listed_upset_of_an_unknown_flop_fails(tmp_path):
    scope = listed_scope(tmp_path, "listed_upsets_unknown.txt")
    try:
        scope.interval_jobs(listed_targets(), None)
    except SystemExit as error:
        print(f"unknown flop: {error}")
        assert "no_such_flop" in str(error)
    else:
        raise AssertionError("a listed upset of an unknown flop was accepted")


class WriteLogDesign:
    memories = [{"path": ["fit", "g_window[1]", "trace", "ram"], "type": "DP16KD", "parameters": {"DATA_WIDTH_A": "10010"}},
                {"path": ["sram", "headers", "store"], "type": "DP16KD", "parameters": {"DATA_WIDTH_A": "10010"}}]


def test_memory_without_a_write_in_its_window_is_reported(tmp_path):
    scope = scopes.RamChip()
    scope.prepare(tmp_path)
    scope.design = WriteLogDesign()
    scope.observe_writes((CASES / "ram_writes_outside.log").read_text())
    jobs = scope.interval_jobs([], random.Random(scope.name))
    placed = {upset["memory"] for job in jobs for upset in job["upsets"]}
    print(f"memories upset: {sorted(placed)}, without an upset: {scope.unplaced}")
    assert scope.unplaced == ["fit trace buffer 1"]
    assert "header store" in placed and "fit trace buffer 1" not in placed
