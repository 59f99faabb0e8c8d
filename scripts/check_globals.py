#!/usr/bin/env python3
"""Clock network check of a routed netlist"""
import json
import sys


def check(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"globals: cannot read {path}: {error}")
        return 1
    modules = [m for m in design.get("modules", {}).values() if m.get("cells")]
    if not modules:
        print(f"globals: no cells in {path}")
        return 1
    module = max(modules, key=lambda m: len(m["cells"]))

    # every DCCA output net must carry routing
    outputs = {}
    for name, cell in module["cells"].items():
        if cell.get("type") == "DCCA":
            bits = cell.get("connections", {}).get("CLKO", [])
            if len(bits) != 1:
                print(f"globals: {name} has no single CLKO bit")
                return 1
            outputs[bits[0]] = name
    if not outputs:
        print("globals: no DCCA in the netlist")
        return 1
    routed = {}
    for net, info in module.get("netnames", {}).items():
        for bit in info.get("bits", []):
            if bit in outputs:
                routing = info.get("attributes", {}).get("ROUTING", "")
                routed[outputs[bit]] = (net, len(routing.split(";")) > 1)

    failed = 0
    print("| DCCA | Net | Routed |")
    print("|---|---|---|")
    for name in sorted(outputs.values()):
        net, ok = routed.get(name, ("(no net)", False))
        print(f"| {name} | {net} | {'yes' if ok else 'NO'} |")
        failed += not ok
    if failed:
        print(f"globals: FAILED, {failed} of {len(outputs)} clock networks have no routing")
        return 1
    print(f"globals: all {len(outputs)} clock networks routed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_globals.py routed.json")
    sys.exit(check(sys.argv[1]))
