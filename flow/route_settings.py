#!/usr/bin/env python3
"""Router settings for a placed netlist"""
import json
import sys

# nextpnr reads its settings back from the netlist, where they override the
# command line, so the router and its timing weight are set in the file
placed, routed_input, timing_driven = sys.argv[1], sys.argv[2], sys.argv[3]
with open(placed) as handle:
    design = json.load(handle)
found = False
for module in design["modules"].values():
    if "settings" in module:
        module["settings"]["router"] = "router2"
        module["settings"]["timing_driven"] = "0" * 31 + ("1" if timing_driven == "1" else "0")
        found = True
if not found:
    raise SystemExit(f"route_settings: no settings in {placed}")
with open(routed_input, "w") as handle:
    json.dump(design, handle)
print(f"route_settings: router2, timing-driven routing {'on' if timing_driven == '1' else 'off'}")
