"""I/O timing budgets on reduced seeds"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUDGETS = ROOT / "scripts" / "io_budgets.py"
CASES = ROOT / "tests" / "cases" / "io"

sys.path.insert(0, str(ROOT / "scripts"))
import io_budgets  # noqa: E402


def run_budgets(case, spec="spec.rst"):
    result = subprocess.run([sys.executable, str(BUDGETS), str(CASES / case), "--spec", str(CASES / spec), "--terms"],
                            capture_output=True, text=True, timeout=60)
    print(f"io_budgets {case} with {spec}: exit {result.returncode}")
    print(result.stdout)
    return result


def test_good_seed_passes():
    result = run_budgets("good")
    assert result.returncode == 0, result.stdout
    assert "| SRAM | command hold at the SRAM | 1.817 | met |" in result.stdout
    assert "| SRAM | write data hold at the SRAM | 0.701 | met |" in result.stdout
    assert "| RGMII | transmit setup at the PHY | 0.566 | met |" in result.stdout
    assert "io_budgets: PASS, 14 margins" in result.stdout


def test_missing_pad_fails():
    result = run_budgets("missing_pad")
    assert result.returncode == 1
    assert "SRAM command pads: 20 of 21 arrivals in the report" in result.stdout


def test_report_without_detail_fails():
    result = run_budgets("no_detail")
    assert result.returncode == 1
    assert "has no detailed net timing" in result.stdout


def test_negative_hold_fails():
    result = run_budgets("negative_hold")
    assert result.returncode == 1
    assert "| SRAM | command hold at the SRAM | -0.183 | NEGATIVE |" in result.stdout
    assert "io_budgets: FAIL, 1 of 14 margins negative" in result.stdout


def test_clock_tree_without_pll_fails():
    result = run_budgets("no_pll")
    assert result.returncode == 1
    assert "0 PLLs in the routed netlist" in result.stdout


def test_clock_tree_without_capture_registers_fails():
    result = run_budgets("no_capture_clock")
    assert result.returncode == 1
    assert "reaches no fabric register" in result.stdout


def test_figure_without_unit_fails():
    result = run_budgets("good", spec="bad_spec_no_unit.rst")
    assert result.returncode == 1
    assert "assumed figure sram_hold has no value in ns" in result.stdout


def test_missing_seed_fails(tmp_path):
    result = run_budgets(str(tmp_path / "absent"))
    assert result.returncode == 1
    assert "report.json does not exist" in result.stdout


def test_specification_gives_every_figure():
    used = set(io_budgets.read_assumed(CASES / "spec.rst"))
    given = set(io_budgets.read_assumed(ROOT / "doc" / "specification.rst"))
    assert used <= given, f"not in the specification's table: {sorted(used - given)}"


def test_unrouted_clock_network_fails():
    result = run_budgets("unrouted_clock")
    assert result.returncode == 1
    assert "FAILED, $glbnet$eth_tx_clk has 1005 loads and no routing" in result.stdout
    assert "| RGMII transmit | not formed | | FAILED, $glbnet$eth_tx_clk: 0 of 5 I/O logic sinks |" in result.stdout


def test_forwarded_clock_phase_is_taken_as_the_nearest_edge():
    result = run_budgets("good")
    assert "SRAM forwarded clock on sram_clk_forward, -1.500 ns from sram_clk" in result.stdout


def test_forwarded_clock_in_phase_fails_write_hold():
    result = run_budgets("forwarded_in_phase")
    assert result.returncode == 1
    assert "| SRAM | command hold at the SRAM | 0.317 | met |" in result.stdout
    assert "| SRAM | write data hold at the SRAM | -0.799 | NEGATIVE |" in result.stdout


def test_dq_pad_from_fabric_fails():
    result = run_budgets("fabric_dq")
    assert result.returncode == 1
    assert ("| SRAM write data | not formed | | FAILED, SRAM write data: 1 pads not driven from their I/O registers, "
            "sram_dq[17] is driven from the fabric (I from queue.sram_dq_out[17], T from sram_dq[17]$tr_io$invert_T) |"
            in result.stdout)
    assert "| SRAM | command setup at the SRAM | 2.631 | met |" in result.stdout
    assert "write data setup" not in result.stdout
