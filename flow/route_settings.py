#!/usr/bin/env python3
"""Router settings for a placed netlist"""
import json
import sys

# nextpnr reads its settings back from the netlist, where they override the
# command line, so the router and its weights are set in the file
ROUTER = {
    "router": "router2",
    # Raise the present-congestion weight by 1.08 a pass instead of 2. With
    # faster growth the overused wires fell to a floor and rose again on
    # this design: 2 turned after about ten passes, 1.3 after thirty, and
    # 1.15 after forty on the same placement.
    "router2/currCongWeightMult": "1.08",
    # Let each net leave its bounding box by eight tiles instead of three.
    # The remaining overuse sits in one area about thirty tiles wide, over
    # the copy bands, and nets that cross it had no way round.
    "router2/bbMargin/x": format(8, "032b"),
    "router2/bbMargin/y": format(8, "032b"),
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
