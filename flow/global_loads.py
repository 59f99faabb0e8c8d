#!/usr/bin/env python3
"""Move logic loads of the global reset buffers onto the buffer inputs.

A domain reset rides a primary clock network (DCCA) to the LSR pins of its
flops. A few LUTs also read the reset as data, and a LUT input on a global
net can leave the other inputs of its tile without a route, so nextpnr
stops at its first router pass. The DCCA is a plain buffer, so those LUT
inputs are connected to its input net instead, which stays on fabric.

A port of a kept submodule is looked into: when every load of it inside
the submodule is a global-network pin, or it has none, it stays on the
buffer output. Moved, such a port took the reset to the submodule's LSR
pins as fabric logic from the synchronizer flop.
Runs on a Yosys or nextpnr JSON netlist and writes it back in place.
"""
import json
import sys

# cell ports that a primary clock network feeds directly
GLOBAL_PORTS = {"CLK", "LSR", "CE", "CLKA", "CLKB", "CLKI", "WCK", "CLKFB", "SCLK", "ECLK"}


def port_is_global(modules, module_name, port, seen=None):
    """True when every load of a module port, followed into kept submodules, is a global-network pin."""
    seen = set() if seen is None else seen
    if (module_name, port) in seen:
        return True
    seen.add((module_name, port))
    module = modules[module_name]
    bits = set(module["ports"][port]["bits"])
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for cell_port, cell_bits in cell["connections"].items():
            if not bits.intersection(cell_bits) or directions.get(cell_port) == "output":
                continue
            if cell["type"] in modules:
                if not port_is_global(modules, cell["type"], cell_port, seen):
                    return False
            elif cell_port not in GLOBAL_PORTS:
                return False
    # a port that reaches an output of the submodule is read outside it
    for other, info in module["ports"].items():
        if other != port and info["direction"] == "output" and bits.intersection(info["bits"]):
            return False
    return True


def main(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    module = max((m for m in modules.values() if m.get("cells")), key=lambda m: len(m["cells"]))

    # find each buffer's input and output bits
    buffers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "DCCA":
            buffers[cell["connections"]["CLKO"][0]] = (name, cell["connections"]["CLKI"][0])
    print(f"global_loads: {len(buffers)} DCCA buffers")

    # reconnect every other load to the buffer input
    moved = kept = 0
    for name, cell in module["cells"].items():
        if cell["type"] == "DCCA":
            continue
        for port, bits in cell["connections"].items():
            if port in GLOBAL_PORTS or cell.get("port_directions", {}).get(port) == "output":
                continue
            if not any(bit in buffers for bit in bits):
                continue
            if cell["type"] in modules and port_is_global(modules, cell["type"], port):
                kept += 1
                print(f"global_loads: {name}.{port} stays on the buffer output, every load in {cell['type']} is a global pin")
                continue
            for index, bit in enumerate(bits):
                if bit in buffers:
                    buffer, source = buffers[bit]
                    bits[index] = source
                    moved += 1
                    print(f"global_loads: {name}.{port} moved from {buffer} output to its input")
    print(f"global_loads: {moved} logic loads moved, {kept} submodule ports left on the buffer")

    with open(path, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main(sys.argv[1])
