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
