"""Clock network check of a routed netlist"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "globals"


def run(case):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_globals.py"), str(case)],
                          capture_output=True, text=True)


def test_routed_networks_pass():
    result = run(CASES / "routed.json")
    assert result.returncode == 0, result.stdout
    assert "all 2 clock networks routed" in result.stdout


def test_network_without_routing_fails():
    result = run(CASES / "unrouted.json")
    assert result.returncode == 1
    assert "| reset_buffer | reset | NO |" in result.stdout


def test_netlist_without_buffers_fails():
    assert run(CASES / "no_dcca.json").returncode == 1


def test_missing_file_fails():
    assert run(CASES / "absent.json").returncode == 1
