"""Routed delays through crossing RAMs on a hand-written netlist and SDF files"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_ram_crossings.py"
CASES = ROOT / "tests" / "cases" / "crossings"


def run_check(sdf, *options):
    result = subprocess.run([sys.executable, str(CHECK), str(CASES / "ram_routed.json"), str(CASES / sdf), *options],
                            capture_output=True, text=True, timeout=60)
    print(f"check_ram_crossings {sdf}: exit {result.returncode}")
    for line in result.stdout.splitlines():
        if line.startswith("ram crossings:"):
            print(f"    {line}")
    return result


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("ram crossings: FAILED")]


def test_clean_delays_pass():
    result = run_check("ram_clean.sdf", "--periods", "clk_a=8", "clk_b=10")
    assert result.returncode == 0, result.stdout
    assert "| fifo.storage | LUT RAM | clk_a | clk_b | 1 | 1 | 1.46 | 1.90 | 8.00 | met |" in result.stdout
    assert "| segment.storage | block RAM | clk_a | clk_b | 1 | 1 | 1.77 | 5.96 | 8.00 | met |" in result.stdout
    assert not failures(result)


def test_lut_ram_read_over_the_bound_fails():
    result = run_check("ram_slow_read.sdf", "--periods", "clk_a=8", "clk_b=10")
    assert result.returncode == 1
    assert "| fifo.storage | LUT RAM | clk_a | clk_b | 1 | 1 | 1.46 | 9.30 | 8.00 | FAILED |" in result.stdout
    assert failures(result) == ["ram crossings: FAILED, fifo.storage from clk_a to clk_b: write 1.46 ns "
                                "(period 8.00), read 9.30 ns (bound 8.00)"]


def test_write_over_its_period_fails():
    result = run_check("ram_clean.sdf", "--periods", "clk_a=1.5", "clk_b=10")
    assert result.returncode == 1
    assert "segment.storage from clk_a to clk_b: write 1.77 ns (period 1.50)" in result.stdout


def test_missing_delay_fails():
    result = run_check("ram_missing_arc.sdf", "--periods", "clk_a=8", "clk_b=10")
    assert result.returncode == 1
    assert "ram crossings: FAILED, 1 pins on RAM paths have no routed delay in the SDF file, for example " \
           "rd_decode.A" in result.stdout
    assert "ram crossings: FAILED, fifo.storage.0.0$DPRAM_COMB1.F reaches no register" in result.stdout


def test_unknown_sdf_line_fails():
    result = run_check("ram_unparsed.sdf", "--periods", "clk_a=8", "clk_b=10")
    assert result.returncode == 1
    assert "2 lines of" in result.stdout and "(DEVICE 12)" in result.stdout


def test_clock_without_period_fails():
    result = run_check("ram_clean.sdf")
    assert result.returncode == 1
    assert "ram crossings: FAILED, no period for clk_a; give it with --periods" in result.stdout


def test_missing_sdf_fails():
    result = run_check("no_such.sdf", "--periods", "clk_a=8", "clk_b=10")
    assert result.returncode == 1
    assert failures(result)[0].startswith("ram crossings: FAILED, cannot read the SDF file")


def test_launch_without_clock_to_output_fails():
    result = run_check("ram_no_clock_to_output.sdf", "--periods", "clk_a=8", "clk_b=10")
    assert result.returncode == 1
    assert "ram crossings: FAILED, 1 pins on RAM paths have no cell delay in the SDF file, for example " \
           "wr_data_q.Q" in result.stdout
