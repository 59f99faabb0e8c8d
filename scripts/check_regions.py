#!/usr/bin/env python3
"""Control copy regions in a placed netlist"""
import argparse
import ast
import collections
import json
import re
import sys

# The specification's least distance between two copy regions, in free rows
# or columns of tiles.
GAP_TILES = 4
COPIES = (0, 1, 2)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


class CheckError(Exception):
    pass


# floorplan

def read_floorplan(path):
    """Regions, left-out rows and the copy name pattern, read from the floorplan script without running it."""
    try:
        with open(path) as handle:
            tree = ast.parse(handle.read(), path)
    except (OSError, SyntaxError) as error:
        raise CheckError(f"cannot read the floorplan {path}: {error}")
    values = {}
    for node in tree.body:
        if not isinstance(node, ast.Assign) or len(node.targets) != 1 or not isinstance(node.targets[0], ast.Name):
            continue
        name = node.targets[0].id
        try:
            if name in ("REGIONS", "HOLE_COLUMNS", "HOLE_ROWS"):
                values[name] = ast.literal_eval(node.value)
            elif name == "COPY_NAME" and isinstance(node.value, ast.Call) and node.value.args:
                values[name] = re.compile(ast.literal_eval(node.value.args[0]))
        except (ValueError, re.error) as error:
            raise CheckError(f"{name} in {path} is not a constant this check can read: {error}")
    missing = [name for name in ("REGIONS", "HOLE_COLUMNS", "HOLE_ROWS", "COPY_NAME") if name not in values]
    if missing:
        raise CheckError(f"the floorplan {path} has no {', '.join(missing)}")

    regions = values["REGIONS"]
    if not isinstance(regions, dict):
        raise CheckError("REGIONS is not a dictionary")
    for copy, box in regions.items():
        if not (isinstance(box, tuple) and len(box) == 4 and all(isinstance(v, int) for v in box)
                and box[0] <= box[2] and box[1] <= box[3]):
            raise CheckError(f"the region of copy {copy} is not an x0, y0, x1, y1 box: {box!r}")
    columns, rows = values["HOLE_COLUMNS"], values["HOLE_ROWS"]
    if not (isinstance(columns, tuple) and len(columns) == 2 and isinstance(rows, tuple)):
        raise CheckError("HOLE_COLUMNS must be a (first, last) pair and HOLE_ROWS a tuple")
    return regions, columns, rows, values["COPY_NAME"]


def gap(first, second):
    """Free rows or columns between two boxes, the larger of the two counts."""
    ax0, ay0, ax1, ay1 = first
    bx0, by0, bx1, by1 = second
    return max(max(bx0 - ax1, ax0 - bx1) - 1, max(by0 - ay1, ay0 - by1) - 1)


def inside(box, columns, rows, x, y):
    x0, y0, x1, y1 = box
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        return False
    return not (columns[0] <= x <= columns[1] and y - y0 in rows)


# placed netlist

def read_placed(path):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the placed netlist {path}: {error}")
    if len(modules) != 1:
        raise CheckError(f"the placed netlist has {len(modules)} modules; nextpnr writes one flat top")
    cells = next(iter(modules.values())).get("cells")
    if not cells:
        raise CheckError("the placed netlist has no cells")
    return cells


def locations(cells):
    """Tile of every cell, from the NEXTPNR_BEL attribute."""
    places = {}
    unplaced = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if isinstance(bel, str) else None
        if match is None:
            unplaced.append(name)
            continue
        places[name] = (int(match.group(1)), int(match.group(2)))
    if unplaced:
        shown = ", ".join(unplaced[:5])
        raise CheckError(f"{len(unplaced)} cells have no NEXTPNR_BEL location, for example {shown}; "
                         "give the netlist written after placement")
    return places


def owners(cells, pattern):
    """Copy of every named cell, and of packer-made cells by the copy most of their neighbours belong to."""
    owner = {}
    for name in cells:
        match = pattern.search(name)
        if match:
            owner[name] = int(match.group(1))

    # the driver and users of each net
    drivers = {}
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    users[bit].append(name)

    def neighbours(name):
        """Cells that share a net with this one, without the constant drivers that reach every copy."""
        found = []
        for bits in cells[name].get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, str) or drivers.get(bit, "").startswith("$PACKER_"):
                    continue
                if bit in drivers:
                    found.append(drivers[bit])
                found += users.get(bit, [])
        return [other for other in found if other != name]

    # same vote as the floorplan script, repeated so that a carry chain's middle is reached
    unnamed = [name for name in cells if name.startswith("$nextpnr")]
    for _ in range(64):
        changed = False
        for name in unnamed:
            if name in owner:
                continue
            votes = collections.Counter()
            for other in neighbours(name):
                if other in owner:
                    votes[owner[other]] += 1
                elif not other.startswith("$nextpnr"):
                    votes["other"] += 1
            if votes:
                copy, count = votes.most_common(1)[0]
                if copy != "other" and count > votes.get("other", 0):
                    owner[name] = copy
                    changed = True
        if not changed:
            break
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="netlist written by nextpnr after placement")
    parser.add_argument("--floorplan", default="flow/regions.py", help="floorplan script that set the regions")
    args = parser.parse_args()

    def progress(line):
        print(line, file=sys.stderr, flush=True)

    failures = []
    try:
        progress(f"regions: reading {args.floorplan}")
        regions, columns, rows, pattern = read_floorplan(args.floorplan)
        progress(f"regions: reading {args.placed}")
        cells = read_placed(args.placed)
        places = locations(cells)
        owner = owners(cells, pattern)
    except CheckError as error:
        print(f"regions: FAILED, {error}")
        return 1

    # regions of the floorplan against the specification's gap
    for copy in COPIES:
        if copy not in regions:
            failures.append(f"the floorplan has no region for copy {copy}")
    extra = sorted(set(regions) - set(COPIES))
    if extra:
        failures.append(f"the floorplan has regions for unknown copies {extra}")
    present = [copy for copy in COPIES if copy in regions]
    print("| Copies | Region rows and columns apart | Least allowed | Result |")
    print("|---|---|---|---|")
    for index, first in enumerate(present):
        for second in present[index + 1:]:
            apart = gap(regions[first], regions[second])
            ok = apart >= GAP_TILES
            print(f"| {first} and {second} | {apart} | {GAP_TILES} | {'met' if ok else 'FAILED'} |")
            if not ok:
                failures.append(f"the regions of copies {first} and {second} are {apart} tiles apart, "
                                f"fewer than {GAP_TILES}")

    # every cell of a copy inside its own region
    members = collections.defaultdict(list)
    for name, copy in owner.items():
        members[copy].append(name)
    strays = []
    print()
    print("| Copy | Region x | Region y | Cells | Placed x | Placed y | Outside | Result |")
    print("|---|---|---|---|---|---|---|---|")
    for copy in sorted(set(members) | set(present)):
        names = members.get(copy, [])
        box = regions.get(copy)
        if not names:
            failures.append(f"no cell of copy {copy} is in the placed netlist")
        if box is None:
            if names:
                failures.append(f"{len(names)} cells belong to copy {copy}, which has no region")
            continue
        outside = [name for name in names if not inside(box, columns, rows, *places[name])]
        strays += [(copy, name) for name in outside]
        xs = [places[name][0] for name in names]
        ys = [places[name][1] for name in names]
        span_x = f"{min(xs)}-{max(xs)}" if names else ""
        span_y = f"{min(ys)}-{max(ys)}" if names else ""
        ok = names and not outside
        print(f"| {copy} | {box[0]}-{box[2]} | {box[1]}-{box[3]} | {len(names)} | {span_x} | {span_y} | "
              f"{len(outside)} | {'met' if ok else 'FAILED'} |")
        progress(f"regions: copy {copy}, {len(names)} cells, {len(outside)} outside its region")
    if strays:
        # where the strays lie: left-out rows of their own band, another copy's band, or elsewhere
        kinds = collections.Counter()
        for copy, name in strays:
            x, y = places[name]
            x0, y0, x1, y1 = regions[copy]
            if x0 <= x <= x1 and y0 <= y <= y1:
                kinds[(copy, "left-out rows of its band")] += 1
            elif any(inside(box, columns, rows, x, y) or (box[0] <= x <= box[2] and box[1] <= y <= box[3])
                     for other, box in regions.items() if other != copy):
                kinds[(copy, "another copy's band")] += 1
            else:
                kinds[(copy, "outside every band")] += 1
        print()
        print("| Copy | Where | Cells |")
        print("|---|---|---|")
        for (copy, where), count in sorted(kinds.items()):
            print(f"| {copy} | {where} | {count} |")
        print()
        print("| Copy | Cell outside its region | Tile |")
        print("|---|---|---|")
        for copy, name in strays[:20]:
            print(f"| {copy} | {name} | X{places[name][0]}/Y{places[name][1]} |")
        if len(strays) > 20:
            print(f"\n{len(strays) - 20} more cells lie outside their regions.")
        failures.append(f"{len(strays)} cells of the copies lie outside their regions")

    unnamed = sum(1 for name in cells if name.startswith("$nextpnr") and name not in owner)
    print()
    for failure in failures:
        print(f"regions: FAILED, {failure}")
    print(f"regions: {sum(len(names) for names in members.values())} cells of {len(members)} copies, "
          f"{len(strays)} outside their regions, {unnamed} packer-made cells belong to no copy")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
