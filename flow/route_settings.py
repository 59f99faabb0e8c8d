#!/usr/bin/env python3
"""Router settings for a placed netlist"""
import json
import sys

# nextpnr reads its settings back from the netlist, where they override the
# command line, so the router is set in the file. Router2 left between 2,967
# and 11,735 wires overused at its lowest on fourteen placements of this
# netlist and its neighbours and then diverged; router1, timing-driven with
# the clock targets restored, routed the first placement it was given.
ROUTER = {
    "router": "router1",
}

placed, route_input, timing_driven = sys.argv[1], sys.argv[2], sys.argv[3]
with open(placed) as handle:
    design = json.load(handle)
found = False
for module in design["modules"].values():
    if "settings" in module:
        module["settings"].update(ROUTER)
        module["settings"]["timing_driven"] = "0" * 31 + ("1" if timing_driven == "1" else "0")
        found = True
if not found:
    raise SystemExit(f"route_settings: no settings in {placed}")
with open(route_input, "w") as handle:
    json.dump(design, handle)
print(f"route_settings: {ROUTER}, timing-driven routing {'on' if timing_driven == '1' else 'off'}")
