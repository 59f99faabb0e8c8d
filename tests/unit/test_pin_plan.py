"""Pin and bank plan against the LPF"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLAN = ROOT / "scripts" / "pin_plan.py"
LPF_CASES = ROOT / "tests" / "cases" / "lpf"
CASES = ROOT / "tests" / "cases" / "io"


def run_plan(*arguments):
    result = subprocess.run([sys.executable, str(PLAN), *map(str, arguments)], capture_output=True, text=True, timeout=60)
    print(f"pin_plan {' '.join(map(str, arguments))}: exit {result.returncode}")
    print(result.stdout)
    return result


def test_committed_plan_matches_the_lpf():
    result = run_plan("--check")
    assert result.returncode == 0, result.stdout
    assert "154 port bits in 9 interfaces on 180 pins" in result.stdout


def test_reduced_set_gives_its_rows(tmp_path):
    out = tmp_path / "pins.rst"
    result = run_plan("--lpf", LPF_CASES / "good.lpf", "--top-sv", LPF_CASES / "mini_top.sv", "--out", out)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert '   ``adc_a_data[0]``, in, H3, 6, PL47A, LVDS 100 ohm, "PCLKT6_1", "J3"' in text
    assert '   ``sram_addr``, out, D4, 7, PL14A, LVCMOS33 8 mA fast, "", ""' in text
    assert "     - 7 of 48" in text


def test_stale_plan_fails_the_check():
    result = run_plan("--lpf", LPF_CASES / "good.lpf", "--top-sv", LPF_CASES / "mini_top.sv",
                      "--out", CASES / "stale_pins.rst", "--check")
    assert result.returncode == 1
    assert "differs from the LPF and database" in result.stdout


def test_unknown_pin_writes_no_plan(tmp_path):
    out = tmp_path / "pins.rst"
    result = run_plan("--lpf", LPF_CASES / "bad_unknown_pin.lpf", "--top-sv", LPF_CASES / "mini_top.sv", "--out", out)
    assert result.returncode == 1
    assert "no plan written" in result.stdout
    assert not out.exists()
