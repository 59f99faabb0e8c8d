"""Placement picture with its legend"""
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PICTURE = ROOT / "scripts" / "placement_png.py"
CASES = ROOT / "tests" / "cases" / "regions"


def test_picture_has_a_legend_and_stays_small(tmp_path):
    png = tmp_path / "placement.png"
    result = subprocess.run([sys.executable, str(PICTURE), str(CASES / "placed_clean.json"), str(png)],
                            capture_output=True, text=True, timeout=60, cwd=ROOT)
    print(result.stdout)
    assert result.returncode == 0, result.stderr
    assert "18 legend entries" in result.stdout
    data = png.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    width, height = struct.unpack(">II", data[16:24])
    # the die of the placed cells and the legend column beside it
    assert width > (121 + 2) * 4 and height >= 8 + 20 * 18
    assert len(data) < 200_000


def test_unplaced_netlist_fails(tmp_path):
    unplaced = ROOT / "tests" / "cases" / "crossings" / "clean_netlist.json"
    result = subprocess.run([sys.executable, str(PICTURE), str(unplaced), str(tmp_path / "placement.png")],
                            capture_output=True, text=True, timeout=60, cwd=ROOT)
    assert result.returncode != 0
    assert "no placed cells" in result.stderr
