"""Timing summary on hand-written reports"""
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SUMMARY = ROOT / "scripts" / "timing_summary.py"
CASES = ROOT / "tests" / "cases" / "timing"


def run_summary(case, tmp_path):
    folder = tmp_path / case
    shutil.copytree(CASES / case, folder)
    result = subprocess.run([sys.executable, str(SUMMARY), str(folder)], capture_output=True, text=True, timeout=60)
    print(f"timing_summary {case}: exit {result.returncode}")
    return result


def test_met_report_passes(tmp_path):
    result = run_summary("met", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "| $glbnet$dp_clk | 12.0 | 80.0 | 81.2 | met |" in result.stdout


def test_clock_below_its_target_fails(tmp_path):
    result = run_summary("below_target", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "| $glbnet$sram_clk | 12.0 | 100.0 | 67.2 | FAILED |" in result.stdout


def test_missing_clock_fails(tmp_path):
    result = run_summary("missing_clock", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "| dp_clk | | 80.0 | | FAILED, not in the report |" in result.stdout


def test_failing_endpoints_are_counted_by_unit(tmp_path):
    result = run_summary("below_target", tmp_path)
    assert "| sram_clk | sram | 1 | 4.90 |" in result.stdout
    assert "| sram_clk | fit | 1 | 0.40 |" in result.stdout
    assert "dp_clk |" not in result.stdout.split("Failing endpoints")[1].split("Resource")[0]


def test_met_report_counts_no_failing_endpoint(tmp_path):
    result = run_summary("met", tmp_path)
    assert "| every clock | | 0 | |" in result.stdout


def test_report_without_detailed_timing_fails(tmp_path):
    result = run_summary("no_detail", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "no detailed net timing" in result.stdout


def run_release(folders):
    result = subprocess.run([sys.executable, str(SUMMARY), "--release", *map(str, folders)],
                            capture_output=True, text=True, timeout=60)
    print(f"timing_summary --release: exit {result.returncode}")
    return result


def copy_case(case, tmp_path, name, verdict=None):
    folder = tmp_path / name
    shutil.copytree(CASES / case, folder)
    if verdict is not None:
        (folder / "verdict.txt").write_text(verdict + "\n")
    return folder


def test_release_needs_the_committed_seed(tmp_path):
    folders = [copy_case("below_target", tmp_path, "seed1"), copy_case("met", tmp_path, "seed2"),
               copy_case("met", tmp_path, "seed3")]
    result = run_release(folders)
    assert result.returncode == 1, result.stdout
    assert "timing: FAILED, the committed seed failed and 2 of 2 other seeds passed" in result.stdout


def test_release_passes_with_one_other_seed(tmp_path):
    folders = [copy_case("met", tmp_path, "seed1"), copy_case("below_target", tmp_path, "seed2"),
               copy_case("met", tmp_path, "seed3"), copy_case("below_target", tmp_path, "seed4")]
    result = run_release(folders)
    assert result.returncode == 0, result.stdout
    assert "timing: release met, the committed seed and 1 of 3 other seeds passed" in result.stdout


def test_release_counts_the_flow_verdict(tmp_path):
    # clocks met, but the flow failed its region check
    folders = [copy_case("met", tmp_path, "seed1"), copy_case("met", tmp_path, "seed2", "pnr: FAILED, regions")]
    result = run_release(folders)
    assert result.returncode == 1, result.stdout
    assert "| met | pnr: FAILED, regions | no |" in result.stdout


def test_release_without_verdict_fails(tmp_path):
    folders = [copy_case("met", tmp_path, "seed1"), copy_case("met", tmp_path, "seed2")]
    (folders[1] / "verdict.txt").unlink()
    result = run_release(folders)
    assert result.returncode == 1, result.stdout
    assert "| met | no verdict file | no |" in result.stdout


def test_missing_report_fails(tmp_path):
    folder = copy_case("met", tmp_path, "seed1")
    (folder / "report.json").unlink()
    result = subprocess.run([sys.executable, str(SUMMARY), str(folder)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "timing: FAILED, cannot read" in result.stdout


def test_log_without_timing_section_fails(tmp_path):
    result = run_summary("no_timing_section", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "The log has no final timing section." in result.stdout
    assert "Hold: not read" in result.stdout


def test_hold_violation_fails(tmp_path):
    result = run_summary("hold_violation", tmp_path)
    assert result.returncode == 1, result.stdout
    assert "Hold violations: 2" in result.stdout


def test_units_of_control_copies_and_sram_copies():
    # the SRAM command copies have g_copy blocks but belong to the SRAM unit
    sys.path.insert(0, str(ROOT / "scripts"))
    import timing_summary
    assert timing_summary.unit_of("core.ctrl.g_copy[1].control.ctrl_q.frozen") == "g_copy[1]"
    assert timing_summary.unit_of("core.sram.queue.control_copies.g_copy[2].register.held[0]") == "sram"
    assert timing_summary.unit_of("core.sram.queue.address_copies.g_stage[0].register.held[3]") == "sram"
