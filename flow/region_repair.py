# Move control copy cells back into their regions before routing
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from check_regions import inside, read_floorplan  # noqa: E402

# The static placer's last refinement swaps cells without testing the region
# of the cell it displaces, so a few hundred cells of the copies end outside
# their regions. Each is moved to the nearest free legal site of its region.
regions, columns, rows, pattern = read_floorplan("flow/regions.py")

# copy of every named cell, and of packer-made cells by their neighbours
owner = {}
unnamed = []
for item in list(ctx.cells):
    match = pattern.search(item.first)
    if match:
        owner[item.first] = int(match.group(1))
    elif item.first.startswith("$nextpnr"):
        unnamed.append(item.first)
for _ in range(64):
    changed = False
    for name in unnamed:
        if name in owner:
            continue
        votes = collections.Counter()
        for port in list(ctx.cells[name].ports):
            net = port.second.net
            if net is None or (net.driver.cell is not None and net.driver.cell.name.startswith("$PACKER_")):
                continue
            for other in [net.driver.cell] + [user.cell for user in list(net.users)]:
                if other is None or other.name == name:
                    continue
                if other.name in owner:
                    votes[owner[other.name]] += 1
                elif not other.name.startswith("$nextpnr"):
                    votes["other"] += 1
        if votes:
            copy, count = votes.most_common(1)[0]
            if copy != "other" and count > votes.get("other", 0):
                owner[name] = copy
                changed = True
    if not changed:
        break

# free sites of each region by type
sites = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    loc = ctx.getBelLocation(bel)
    for copy, box in regions.items():
        if inside(box, columns, rows, loc.x, loc.y):
            sites[(copy, kind)].append((loc.x, loc.y, bel))

# move each stray to the nearest site where it is legal
moved = failed = grouped = 0
for name, copy in sorted(owner.items()):
    cell = ctx.cells[name]
    if cell.bel is None or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    bel = cell.bel
    loc = ctx.getBelLocation(bel)
    if inside(regions[copy], columns, rows, loc.x, loc.y):
        continue
    # carry chain and LUT-RAM cells sit in fixed groups and stay where they are
    if any(port.first in ("FCI", "FCO", "WCK", "WRE") and port.second.net is not None for port in list(cell.ports)):
        grouped += 1
        continue
    strength = cell.belStrength
    ctx.unbindBel(bel)
    done = False
    for x, y, target in sorted(sites[(copy, cell.type)], key=lambda site: abs(site[0] - loc.x) + abs(site[1] - loc.y)):
        if not ctx.checkBelAvail(target):
            continue
        ctx.bindBel(target, cell, strength)
        if ctx.isBelLocationValid(target, False):
            done = True
            break
        ctx.unbindBel(target)
    if done:
        moved += 1
    else:
        ctx.bindBel(bel, cell, strength)
        failed += 1
print(f"region_repair: {moved} cells moved into their regions, {failed} could not be moved, "
      f"{grouped} carry or LUT-RAM cells outside left in place")
if failed:
    raise RuntimeError(f"region_repair: {failed} cells of the copies stay outside their regions")
