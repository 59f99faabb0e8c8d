#!/usr/bin/env python3
"""Summary of nextpnr router2 congestion heat maps

Reads the files that `nextpnr-ecp5 --router router2 --router2-heatmap PREFIX`
writes for one iteration, PREFIX_congestion_by_coordinate_N.csv (one line per
column x, one value per row y) and PREFIX_congestion_by_net_N.csv (net name
and count), and prints the share of the congestion in a window of tiles, in
the two parts of each copy band of the floorplan, and by unit of the net
names. It is an analysis aid outside the flow and CI.

Usage: congestion_summary.py PREFIX ITERATION [--window X0 Y0 X1 Y1]
"""
import argparse
import ast
import collections
import re
import sys


def floorplan(path="flow/regions.py"):
    """REGIONS, CTRL_COLUMNS and DP_COLUMNS of the floorplan script, read without running it."""
    with open(path) as handle:
        tree = ast.parse(handle.read(), path)
    values = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name) \
                and node.targets[0].id in ("REGIONS", "CTRL_COLUMNS", "DP_COLUMNS"):
            values[node.targets[0].id] = ast.literal_eval(node.value)
    missing = {"REGIONS", "CTRL_COLUMNS", "DP_COLUMNS"} - set(values)
    if missing:
        raise SystemExit(f"congestion_summary: {path} lacks {sorted(missing)}")
    return values


def read_grid(path):
    grid = {}
    with open(path) as handle:
        for x, line in enumerate(handle):
            fields = [field for field in line.strip().split(",") if field != ""]
            for y, field in enumerate(fields):
                grid[(x, y)] = int(field)
    if not grid:
        raise SystemExit(f"congestion_summary: {path} holds no values")
    return grid


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            name, _, count = line.rstrip("\n").rpartition(",")
            if not name or not count.isdigit():
                raise SystemExit(f"congestion_summary: {path} line {number} is not 'net,count'")
            nets[name] = int(count)
    return nets


def unit_of(name):
    """Unit of a net: its first three hierarchy levels with indices folded."""
    return ".".join(re.sub(r"\[\d+\]", "[]", name).split(".")[:3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("iteration", type=int)
    parser.add_argument("--window", type=int, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--units", type=int, default=12)
    args = parser.parse_args()

    plan = floorplan()
    grid = read_grid(f"{args.prefix}_congestion_by_coordinate_{args.iteration}.csv")
    total = sum(grid.values())
    if total == 0:
        raise SystemExit("congestion_summary: no congestion in this iteration")
    width = max(x for x, _ in grid) + 1
    height = max(y for _, y in grid) + 1
    print(f"iteration {args.iteration}: congestion {total} over {width} x {height} tiles")

    if args.window:
        x0, y0, x1, y1 = args.window
        inside = sum(v for (x, y), v in grid.items() if x0 <= x <= x1 and y0 <= y <= y1)
        tiles = (x1 - x0 + 1) * (y1 - y0 + 1)
        print(f"window x {x0}-{x1}, y {y0}-{y1}: {inside} ({100 * inside / total:.0f} %) on "
              f"{100 * tiles / (width * height):.0f} % of the tiles")

    for copy, (_, y0, _, y1) in sorted(plan["REGIONS"].items()):
        parts = []
        for part in ("CTRL_COLUMNS", "DP_COLUMNS"):
            c0, c1 = plan[part]
            parts.append(sum(v for (x, y), v in grid.items() if c0 <= x <= c1 and y0 <= y <= y1))
        print(f"band {copy} (y {y0}-{y1}): ctrl_clk part {parts[0]}, trigger part {parts[1]}")

    nets = read_nets(f"{args.prefix}_congestion_by_net_{args.iteration}.csv")
    by_unit = collections.Counter()
    for name, count in nets.items():
        by_unit[unit_of(name)] += count
    net_total = sum(by_unit.values())
    print(f"by net: {net_total} over {len(nets)} nets")
    for unit, count in by_unit.most_common(args.units):
        print(f"  {count:7d} {100 * count / net_total:5.1f} %  {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
