"""Copy region check on hand-written placed netlists"""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_regions.py"
CASES = ROOT / "tests" / "cases" / "regions"


def run_check(placed, floorplan=ROOT / "flow" / "regions.py"):
    result = subprocess.run([sys.executable, str(CHECK), str(CASES / placed), "--floorplan", str(floorplan)],
                            capture_output=True, text=True, timeout=60)
    print(f"check_regions {placed}: exit {result.returncode}")
    for line in result.stdout.splitlines():
        if line.startswith("regions:"):
            print(f"    {line}")
    return result


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("regions: FAILED")]


def test_clean_placement_passes():
    result = run_check("placed_clean.json")
    assert result.returncode == 0, result.stdout
    assert "| 0 and 1 | 4 | 4 | met |" in result.stdout
    assert "| 2 | 4-122 | 61-69 | 3 | 120-121 | 66-66 | 0 | met |" in result.stdout
    assert not failures(result)


def test_cell_outside_its_band_fails():
    result = run_check("placed_outside.json")
    assert result.returncode == 1
    assert "| 1 | core.g_copy[1].control.next_state | X10/Y57 |" in result.stdout
    assert failures(result) == ["regions: FAILED, 1 cells of the copies lie outside their regions"]


def test_cell_in_a_left_out_row_fails():
    result = run_check("placed_hole.json")
    assert result.returncode == 1
    assert "| 0 | core.g_copy[0].control.next_state | X50/Y37 |" in result.stdout


def test_packer_made_cell_follows_its_copy():
    result = run_check("placed_packer_outside.json")
    assert result.returncode == 1
    assert "| 2 | $nextpnr_CCU2C_1$CCU2_COMB0 | X121/Y57 |" in result.stdout


def test_missing_location_fails():
    result = run_check("placed_no_bel.json")
    assert result.returncode == 1
    assert failures(result) == ["regions: FAILED, 1 cells have no NEXTPNR_BEL location, for example core.vote; "
                                "give the netlist written after placement"]


def test_missing_copy_fails():
    result = run_check("placed_missing_copy.json")
    assert result.returncode == 1
    assert failures(result) == ["regions: FAILED, no cell of copy 2 is in the placed netlist"]


def test_regions_closer_than_the_gap_fail():
    result = run_check("placed_clean.json", CASES / "floorplan_close.py")
    assert result.returncode == 1
    assert "regions: FAILED, the regions of copies 0 and 1 are 3 tiles apart, fewer than 4" in failures(result)


def test_missing_region_fails():
    result = run_check("placed_clean.json", CASES / "floorplan_missing_region.py")
    assert result.returncode == 1
    assert "regions: FAILED, the floorplan has no region for copy 2" in failures(result)


def test_missing_netlist_fails():
    result = run_check("no_such.json")
    assert result.returncode == 1
    assert failures(result)[0].startswith("regions: FAILED, cannot read the placed netlist")
