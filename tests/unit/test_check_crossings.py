"""Clock-crossing check on hand-written report excerpts"""
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_crossings.py"
CASES = ROOT / "tests" / "cases" / "crossings"


def run_check(report, *options):
    result = subprocess.run([sys.executable, str(CHECK), str(report), *map(str, options)],
                            capture_output=True, text=True, timeout=60)
    print(f"check_crossings {Path(report).name}: exit {result.returncode}")
    for line in result.stdout.splitlines():
        if line.startswith("crossings:"):
            print(f"    {line}")
    return result


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("crossings: FAILED")]


def test_clean_report_passes():
    result = run_check(CASES / "clean_report.json", "--netlist", CASES / "clean_netlist.json",
                       "--allow", CASES / "allow.json")
    assert result.returncode == 0, result.stdout
    assert "| clk_a | clk_b | 2 | 1 | 1 | 0 | 2.17 | 8.00 | met |" in result.stdout
    assert "1 allow entries unused" in result.stdout
    assert not failures(result)


def test_shared_endpoint_needs_the_netlist():
    result = run_check(CASES / "clean_report.json", "--allow", CASES / "allow.json")
    assert result.returncode == 1
    assert failures(result) == ["crossings: FAILED, 1 endpoints are launched from more than one clock and need "
                                "--netlist, for example b_data_TRELLIS_FF_Q.DI"]


def test_unsynchronized_endpoint_fails():
    result = run_check(CASES / "unsynchronized_report.json", "--allow", CASES / "allow.json")
    assert result.returncode == 1
    assert "| clk_a | clk_b | b_count_TRELLIS_FF_Q | M | unknown | a_data_TRELLIS_FF_Q | 1.07 |" in result.stdout
    assert failures(result) == ["crossings: FAILED, 1 endpoints are neither synchronized nor allowed"]


def test_delay_over_bound_fails():
    result = run_check(CASES / "over_bound_report.json", "--allow", CASES / "allow.json")
    assert result.returncode == 1
    assert "| clk_a | clk_b | b.req_sync.sync_stage_TRELLIS_FF_Q | M | 8.46 | 8.00 |" in result.stdout
    assert failures(result) == ["crossings: FAILED, 1 endpoints exceed their bound"]


def test_missing_section_fails():
    result = run_check(CASES / "missing_section_report.json")
    assert result.returncode == 1
    assert failures(result) == ["crossings: FAILED, the report has no detailed_net_timings section; nextpnr "
                                "must run with --report and --detailed-timing-report"]


def test_unknown_structure_fails():
    result = run_check(CASES / "renamed_fields_report.json")
    assert result.returncode == 1
    assert "detailed_net_timings[0] has no endpoints list" in result.stdout


def test_report_and_netlist_disagreement_fails(tmp_path):
    # drop the second launch of the shared endpoint
    report = json.loads((CASES / "clean_report.json").read_text())
    report["detailed_net_timings"][1]["endpoints"].pop()
    path = tmp_path / "one_launch_report.json"
    path.write_text(json.dumps(report))
    result = run_check(path, "--netlist", CASES / "clean_netlist.json", "--allow", CASES / "allow.json")
    assert result.returncode == 1
    assert "the netlist and the report disagree at b_data_TRELLIS_FF_Q.DI" in result.stdout


def test_committed_allow_list_is_well_formed():
    sys.path.insert(0, str(CHECK.parent))
    import check_crossings
    for entry in check_crossings.ALLOWED:
        assert entry["from"] != entry["to"]
        assert {"endpoint", "endpoint_file"} & set(entry)
        assert entry["reason"].strip().endswith(".") and "\n" not in entry["reason"]
        for key in ("endpoint", "endpoint_file", "source", "source_file"):
            if key in entry:
                assert entry[key] not in ("", ".*", ".+"), entry


def test_io_logic_endpoint_needs_an_entry():
    result = run_check(CASES / "io_logic_report.json", "--netlist", CASES / "clean_netlist.json",
                       "--allow", CASES / "allow.json")
    assert result.returncode == 1, result.stdout
    assert "lane$tr_io$IOL" in result.stdout and "rejected" in result.stdout


def test_io_logic_endpoint_with_its_entry_passes():
    result = run_check(CASES / "io_logic_report.json", "--netlist", CASES / "clean_netlist.json",
                       "--allow", CASES / "io_logic_allow.json")
    assert result.returncode == 0, result.stdout
