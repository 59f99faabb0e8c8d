"""Place-and-route flow on a reduced design that meets and one that misses dp_clk"""
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "tests" / "cases" / "timing" / "flow_design"
SOURCES = [DESIGN / "flow_case.sv", ROOT / "rtl/common/sync_bits.sv", ROOT / "rtl/common/reset_sync.sv",
           ROOT / "rtl/common/async_fifo.sv"]

# one mixing step meets 80 MHz with room to spare, twenty miss it by far
VARIANTS = {"meets": 1, "misses": 20}


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("pnr_flow")
    started = {}
    for name, stages in VARIANTS.items():
        netlist = folder / f"{name}.json"
        print(f"pnr flow: synthesizing the {name} variant, STAGES={stages}")
        script = (f"read_slang --best-effort-hierarchy {' '.join(map(str, SOURCES))} --top flow_case "
                  f"-G STAGES={stages}; synth_ecp5 -nowidelut -top flow_case -json {netlist}")
        subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=300, cwd=ROOT,
                       stdout=subprocess.DEVNULL)
        out = folder / name
        log = open(folder / f"{name}.log", "w")
        print(f"pnr flow: placing and routing the {name} variant")
        env = dict(os.environ, LPF=str(DESIGN / "flow_case.lpf"), IO_BUDGETS="0")
        started[name] = (subprocess.Popen(["sh", "flow/pnr.sh", str(netlist), str(out), "1"], cwd=ROOT, env=env,
                                          stdout=log, stderr=subprocess.STDOUT), out, log)
    results = {}
    for name, (process, out, log) in started.items():
        status = process.wait(timeout=900)
        log.close()
        text = (folder / f"{name}.log").read_text()
        print(f"pnr flow: {name} variant exit {status}, {text.strip().splitlines()[-1]}")
        results[name] = (status, text, out)
    return results


def test_met_design_passes_and_packs(runs):
    status, text, out = runs["meets"]
    assert status == 0, text[-3000:]
    assert (out / "verdict.txt").read_text().strip() == "pnr: passed, bitstream packed"
    assert (out / "algedi.bit").stat().st_size > 0
    assert "timing: 1 of 1 runs met every clock" in text


def test_missed_clock_fails_the_flow(runs):
    status, text, out = runs["misses"]
    assert status == 1, text[-3000:]
    assert "pnr: nextpnr exited with 1" in text
    assert "ERROR: Max frequency for clock     '$glbnet$dp_clk$TRELLIS_IO_IN'" in text
    summary = (out / "summary.md").read_text()
    assert any(line.startswith("| $glbnet$dp_clk$TRELLIS_IO_IN | 80.0 | 80.0 |") and line.endswith("| FAILED |")
               for line in summary.splitlines())
    verdict = (out / "verdict.txt").read_text()
    assert verdict.startswith("pnr: FAILED,") and " nextpnr" in verdict and " timing" in verdict
    assert not (out / "algedi.bit").exists()


def test_failed_route_is_still_judged(runs):
    _, text, out = runs["misses"]
    # the summary, both crossing checks and the regions table follow the failed route
    assert text.index("pnr: nextpnr exited with 1") < text.index("timing: 0 of 1 runs met every clock")
    assert "crossings: 6 clock pairs" in (out / "crossings.md").read_text()
    assert "| core.port_b_fifo.storage | LUT RAM | adc_b_clk | dp_clk |" in (out / "ram_crossings.md").read_text()
    assert "regions: 129 cells of 3 copies, 0 outside their regions" in (out / "regions.md").read_text()


def test_trigger_parts_are_held_in_their_columns(runs):
    _, _, out = runs["meets"]
    placed = (out / "place.stdout").read_text()
    for copy in range(3):
        assert f"regions: copy {copy} dp_clk part in x 63-122:" in placed
