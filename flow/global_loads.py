#!/usr/bin/env python3
"""Move logic loads of the global reset buffers onto the buffer inputs.

A domain reset rides a primary clock network (DCCA) to the LSR pins of its
flops. A few LUTs also read the reset as data, and a LUT input on a global
net can leave the other inputs of its tile without a route, so nextpnr
stops at its first router pass. The DCCA is a plain buffer, so those LUT
inputs are connected to its input net instead, which stays on fabric.
Runs on a Yosys or nextpnr JSON netlist and writes it back in place.
"""
import json
import sys

# cell ports that a primary clock network feeds directly
GLOBAL_PORTS = {"CLK", "LSR", "CE", "CLKA", "CLKB", "CLKI", "WCK", "CLKFB", "SCLK", "ECLK"}


def main(path):
    with open(path) as handle:
        design = json.load(handle)
    module = max((m for m in design["modules"].values() if m.get("cells")), key=lambda m: len(m["cells"]))

    # find each buffer's input and output bits
    buffers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "DCCA":
            buffers[cell["connections"]["CLKO"][0]] = (name, cell["connections"]["CLKI"][0])
    print(f"global_loads: {len(buffers)} DCCA buffers")

    # reconnect every other load to the buffer input
    moved = 0
    for name, cell in module["cells"].items():
        if cell["type"] == "DCCA":
            continue
        for port, bits in cell["connections"].items():
            if port in GLOBAL_PORTS or cell.get("port_directions", {}).get(port) == "output":
                continue
            for index, bit in enumerate(bits):
                if bit in buffers:
                    buffer, source = buffers[bit]
                    bits[index] = source
                    moved += 1
                    print(f"global_loads: {name}.{port} moved from {buffer} output to its input")
    print(f"global_loads: {moved} logic loads moved")

    with open(path, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main(sys.argv[1])
