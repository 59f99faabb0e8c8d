# Clock targets for the routing step
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from clock_targets import TARGETS_MHZ  # noqa: E402

# nextpnr drops the targets it derived in packing when it reads the placed
# netlist back, so each promoted clock net gets its target again here
names = {item.first for item in list(ctx.nets)}
for source, mhz in sorted(TARGETS_MHZ.items()):
    found = [name for name in (f"$glbnet${source}", f"$glbnet${source}$TRELLIS_IO_IN") if name in names]
    if len(found) != 1:
        raise RuntimeError(f"route_clocks: no single clock net for {source}: {found}")
    ctx.addClock(found[0], mhz)
    print(f"route_clocks: {found[0]} {mhz} MHz")
