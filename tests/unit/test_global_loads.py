"""Reset buffer loads moved onto the buffer input by flow/global_loads.py"""
import copy
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# A top with one DCCA on the reset (bit 3 in, bit 4 out), a LUT that reads
# the reset as data, a flop that takes it on LSR, a kept register whose
# reset port reaches only LSR pins inside it, and a kept module whose reset
# port feeds a LUT.
DESIGN = {
    "modules": {
        "top": {
            "ports": {},
            "cells": {
                "reset_buffer": {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output", "CE": "input"},
                                 "connections": {"CLKI": [3], "CLKO": [4], "CE": ["1"]}},
                "hold_lut": {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                                                  "Z": "output"},
                             "connections": {"A": [4], "B": [5], "C": ["0"], "D": ["0"], "Z": [6]}},
                "plain_flop": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "LSR": "input", "DI": "input",
                                                                          "Q": "output"},
                               "connections": {"CLK": [2], "LSR": [4], "DI": [6], "Q": [7]}},
                "kept_register": {"type": "tmr_copy", "port_directions": {"clk": "input", "rst": "input", "d": "input",
                                                                           "q": "output"},
                                  "connections": {"clk": [2], "rst": [4], "d": [7], "q": [8]}},
                "kept_logic": {"type": "gate_copy", "port_directions": {"rst": "input", "d": "input", "q": "output"},
                               "connections": {"rst": [4], "d": [8], "q": [9]}},
            },
            "netnames": {},
        },
        "tmr_copy": {
            "ports": {"clk": {"direction": "input", "bits": [2]}, "rst": {"direction": "input", "bits": [3]},
                      "d": {"direction": "input", "bits": [4]}, "q": {"direction": "output", "bits": [5]}},
            "cells": {
                "flop": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "LSR": "input", "DI": "input",
                                                                    "Q": "output"},
                         "connections": {"CLK": [2], "LSR": [3], "DI": [4], "Q": [5]}},
            },
            "netnames": {},
        },
        "gate_copy": {
            "ports": {"rst": {"direction": "input", "bits": [2]}, "d": {"direction": "input", "bits": [3]},
                      "q": {"direction": "output", "bits": [4]}},
            "cells": {
                "gate": {"type": "LUT4", "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                                              "Z": "output"},
                         "connections": {"A": [2], "B": [3], "C": ["0"], "D": ["0"], "Z": [4]}},
            },
            "netnames": {},
        },
    }
}


def run(tmp_path, design):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "global_loads.py"), str(path)],
                            capture_output=True, text=True)
    return result, json.loads(path.read_text())["modules"]["top"]["cells"]


def test_logic_loads_move_and_global_pins_stay(tmp_path):
    result, cells = run(tmp_path, DESIGN)
    assert result.returncode == 0, result.stderr
    assert cells["hold_lut"]["connections"]["A"] == [3]
    assert cells["plain_flop"]["connections"]["LSR"] == [4]
    assert cells["kept_logic"]["connections"]["rst"] == [3]
    assert "2 logic loads moved, 1 submodule ports left on the buffer" in result.stdout


def test_kept_register_reset_stays_on_the_buffer(tmp_path):
    result, cells = run(tmp_path, DESIGN)
    assert cells["kept_register"]["connections"]["rst"] == [4], result.stdout


def test_kept_port_read_as_data_inside_moves(tmp_path):
    # the same register, but its reset also drives the flop's data input
    design = copy.deepcopy(DESIGN)
    design["modules"]["tmr_copy"]["cells"]["flop"]["connections"]["DI"] = [3]
    result, cells = run(tmp_path, design)
    assert cells["kept_register"]["connections"]["rst"] == [3], result.stdout


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "global_loads.py"), str(tmp_path / "absent.json")],
                            capture_output=True, text=True)
    assert result.returncode != 0
