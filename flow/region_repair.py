# Move control copy cells back into their regions before routing
import ast
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from check_regions import inside, read_floorplan  # noqa: E402
from copy_parts import dp_cells  # noqa: E402

# The static placer's last refinement swaps cells without testing the region
# of the cell it displaces, so a few hundred cells of the copies end outside
# their regions, and cells of one part of a copy in the other part's
# columns. Each is moved to the nearest free legal site of its part. A cell
# that no site of its part can take stays where it is if it lies in its
# band, and the run fails if it does not.
regions, columns, rows, pattern = read_floorplan("flow/regions.py")


def read_columns(path):
    """The columns of each copy part, read from the floorplan script without running it."""
    with open(path) as handle:
        tree = ast.parse(handle.read(), path)
    values = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name) \
                and node.targets[0].id in ("CTRL_COLUMNS", "DP_COLUMNS"):
            values[node.targets[0].id] = ast.literal_eval(node.value)
    if set(values) != {"CTRL_COLUMNS", "DP_COLUMNS"}:
        raise RuntimeError(f"region_repair: {path} lacks CTRL_COLUMNS or DP_COLUMNS")
    return {"ctrl": values["CTRL_COLUMNS"], "dp": values["DP_COLUMNS"]}


part_columns = read_columns("flow/regions.py")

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

parts = dp_cells(ctx, owner, regions, "region_repair")
part_of = {name: "dp" if name in parts[copy] else "ctrl" for name, copy in owner.items()}


def part_at(x):
    for part, (x0, x1) in part_columns.items():
        if x0 <= x <= x1:
            return part
    return None


# free sites of each part by type
sites = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    loc = ctx.getBelLocation(bel)
    for copy, box in regions.items():
        if inside(box, columns, rows, loc.x, loc.y) and part_at(loc.x) is not None:
            sites[(copy, kind, part_at(loc.x))].append((loc.x, loc.y, bel))

# move each stray to the nearest site of its part where it is legal
moved = failed = grouped = kept = 0
for name, copy in sorted(owner.items()):
    cell = ctx.cells[name]
    if cell.bel is None or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    bel = cell.bel
    loc = ctx.getBelLocation(bel)
    in_band = inside(regions[copy], columns, rows, loc.x, loc.y)
    if in_band and part_at(loc.x) == part_of[name]:
        continue
    # carry chain and LUT-RAM cells sit in fixed groups and stay where they are
    if any(port.first in ("FCI", "FCO", "WCK", "WRE") and port.second.net is not None for port in list(cell.ports)):
        grouped += 1
        continue
    strength = cell.belStrength
    ctx.unbindBel(bel)
    done = False
    for x, y, target in sorted(sites[(copy, cell.type, part_of[name])],
                               key=lambda site: abs(site[0] - loc.x) + abs(site[1] - loc.y)):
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
        if in_band:
            kept += 1
        else:
            failed += 1
print(f"region_repair: {moved} cells moved into their regions and parts, {failed} could not be moved, "
      f"{grouped} carry or LUT-RAM cells outside left in place, {kept} left in their band outside their part")
if failed:
    raise RuntimeError(f"region_repair: {failed} cells of the copies stay outside their regions")
