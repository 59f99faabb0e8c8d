# Control copy regions and the block RAM and multiplier rows of the large units
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from copy_parts import dp_cells  # noqa: E402

# x0, y0, x1, y1 in tiles, inclusive. Each band is nine rows of the full
# width, four rows from the next; the block RAM rows 46 and 70 and the
# multiplier rows 34 and 58 lie outside the bands.
REGIONS = {
    0: (4, 35, 122, 43),
    1: (4, 48, 122, 56),
    2: (4, 61, 122, 69),
}
MIN_GAP = 4

# The static placer adds no filler cells above 70 % LUT use, so each copy's
# configuration and trigger logic packed at 95 % or more into some twenty
# columns, and the router could not finish there. Two rows of each band are
# left to other logic in the middle columns, so that logic spreads over more
# tiles.
HOLE_COLUMNS = (40, 100)
HOLE_ROWS = (2, 5)

# Each band is split into two parts of its own columns: the copy's dp_clk
# flops, the logic that feeds only them and their carry chains (the trigger
# part) on the right, and the rest of the copy (the ctrl_clk part) on the
# left, beside the register router. The trigger part's vote reads the other
# two copies' flops in every dp_clk cycle, so the three trigger parts lie
# one above the other in the same columns. The parts do not overlap, so the
# placer's legalisation never trades one part's cells against the other's.
# The ctrl_clk part takes the larger share, because it holds more logic.
CTRL_COLUMNS = (4, 62)
DP_COLUMNS = (63, 122)

COPY_NAME = re.compile(r"(?:^|\.)g_copy\[(\d)\]\.control\.")


def check_gaps():
    # each pair is apart by at least MIN_GAP free columns or free rows
    items = sorted(REGIONS.items())
    for index, (first, (ax0, ay0, ax1, ay1)) in enumerate(items):
        for second, (bx0, by0, bx1, by1) in items[index + 1:]:
            gap_x = max(bx0 - ax1, ax0 - bx1) - 1
            gap_y = max(by0 - ay1, ay0 - by1) - 1
            if max(gap_x, gap_y) < MIN_GAP:
                raise ValueError(f"regions {first} and {second} are closer than {MIN_GAP} tiles")


def region_of(loc):
    """Return the copy whose region holds a tile, or None."""
    for copy, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            hole = HOLE_COLUMNS[0] <= loc.x <= HOLE_COLUMNS[1] and loc.y - y0 in HOLE_ROWS
            return None if hole else copy
    return None


def build_regions():
    """Create the copy regions from the logic sites of their ctrl_clk parts and return the LUT and flop sites of each."""
    luts = collections.Counter()
    flops = collections.Counter()
    for copy in REGIONS:
        # an empty rectangle, filled with the sites of the band
        ctx.createRectangularRegion(f"ctrl_copy_{copy}", 1, 0, 0, 0)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        copy = region_of(ctx.getBelLocation(bel))
        if copy is None or not CTRL_COLUMNS[0] <= ctx.getBelLocation(bel).x <= CTRL_COLUMNS[1]:
            continue
        ctx.addBelToRegion(f"ctrl_copy_{copy}", bel)
        if kind == "TRELLIS_COMB":
            luts[copy] += 1
        elif kind == "TRELLIS_FF":
            flops[copy] += 1
    return luts, flops


def neighbours(cell):
    """Yield the names of the cells that share a signal net with this cell."""
    for port in list(cell.ports):
        net = port.second.net
        if net is None:
            continue
        # skip the constant drivers, which reach every copy
        if net.driver.cell is not None and net.driver.cell.name.startswith("$PACKER_"):
            continue
        if net.driver.cell is not None:
            yield net.driver.cell.name
        for user in list(net.users):
            if user.cell is not None:
                yield user.cell.name


def assign_cells():
    """Return the copy of every cell of a copy, by name or, for packer-made cells, by connection."""
    owner = {}
    unnamed = []
    for item in list(ctx.cells):
        match = COPY_NAME.search(item.first)
        if match:
            owner[item.first] = int(match.group(1))
        elif item.first.startswith("$nextpnr"):
            unnamed.append(item.first)

    # give a packer-made cell (split carry cells) the copy most of its neighbours belong to;
    # repeat so that the middle of a carry chain is reached from its ends
    for _ in range(64):
        changed = False
        for name in unnamed:
            if name in owner:
                continue
            votes = collections.Counter()
            for other in neighbours(ctx.cells[name]):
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
    left = [name for name in unnamed if name not in owner]
    print(f"regions: {len(unnamed) - len(left)} packer-made cells follow their copy, {len(left)} stay free")
    return owner


check_gaps()
luts, flops = build_regions()
owner = assign_cells()
placed = collections.Counter()
for name, copy in owner.items():
    ctx.constrainCellToRegion(name, f"ctrl_copy_{copy}")
    if ctx.cells[name].type == "TRELLIS_COMB":
        placed[copy] += 1
for copy, (x0, y0, x1, y1) in sorted(REGIONS.items()):
    print(f"regions: copy {copy} in x {x0}-{x1}, y {y0}-{y1}, ctrl_clk part in x {CTRL_COLUMNS[0]}-{CTRL_COLUMNS[1]}: "
          f"{luts[copy]} LUT and {flops[copy]} flop sites, {placed[copy]} LUT cells of the copy")
if not owner:
    raise RuntimeError("regions: no cell of a control copy found")

# the dp_clk part of each copy, in its own columns of the band; each part's region overrides the band's
dp_sites = collections.Counter()
for copy in REGIONS:
    ctx.createRectangularRegion(f"ctrl_copy_{copy}_dp", 1, 0, 0, 0)
for bel in ctx.getBels():
    if ctx.getBelType(bel) not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        continue
    loc = ctx.getBelLocation(bel)
    copy = region_of(loc)
    if copy is None or not DP_COLUMNS[0] <= loc.x <= DP_COLUMNS[1]:
        continue
    ctx.addBelToRegion(f"ctrl_copy_{copy}_dp", bel)
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        dp_sites[copy] += 1
for copy, names in sorted(dp_cells(ctx, owner, REGIONS, "regions").items()):
    for name in names:
        ctx.constrainCellToRegion(name, f"ctrl_copy_{copy}_dp")
    dp_luts = sum(1 for name in names if ctx.cells[name].type == "TRELLIS_COMB")
    if not dp_luts:
        raise RuntimeError(f"regions: copy {copy} has no dp_clk logic")
    print(f"regions: copy {copy} dp_clk part in x {DP_COLUMNS[0]}-{DP_COLUMNS[1]}: {dp_luts} LUT cells and "
          f"{len(names) - dp_luts} flops on {dp_sites[copy]} LUT sites")

# Keep each segment buffer's 64 block RAMs and the Hilbert bank's 96
# multipliers in adjacent rows. Left free, the placer spread each over the
# whole die, and their address and data nets crossed it. Rows are the device
# rows of DP16KD (22, 46, 70, 82) and MULT18X18D (10, 34, 58) sites.
# Each unit takes whole rows. The refinement after static placement moves a
# cell only within three tiles of its place, clamped into its region's
# bounding box, and retries without end when no site of the region lies
# there. With part of a row in a region, a cell that legalisation had left on
# the far end of that row could stall the placer, as seeds 2 and 4 of 902b243
# did until the regions took whole rows.
UNIT_SITES = {
    "segment_0_ram": (r"\.g_segment\[0\]\.", "DP16KD", [(70, 0, 127), (82, 0, 127)]),
    "segment_1_ram": (r"\.g_segment\[1\]\.", "DP16KD", [(46, 0, 127), (22, 0, 127)]),
    "hilbert_mult": (r"\.hilbert\.", "MULT18X18D", [(10, 0, 127), (34, 0, 127)]),
    "fit_mult": (r"\.fit\.", "MULT18X18D", [(58, 0, 127)]),
}

# The out-of-context run of the control copies has none of these units. It
# asks to leave them out, so a unit missing from the full design still fails.
COPIES_ONLY = os.environ.get("FLOORPLAN_COPIES_ONLY") == "1"

for unit, (pattern, kind, rows) in UNIT_SITES.items():
    if COPIES_ONLY:
        print(f"floorplan: {unit} left out, control copies only")
        continue

    # an empty rectangle, filled with the chosen sites
    ctx.createRectangularRegion(unit, 1, 0, 0, 0)
    sites = 0
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != kind:
            continue
        loc = ctx.getBelLocation(bel)
        if any(loc.y == y and x0 <= loc.x <= x1 for y, x0, x1 in rows):
            ctx.addBelToRegion(unit, bel)
            sites += 1
    cells = [item.first for item in list(ctx.cells) if item.second.type == kind and re.search(pattern, item.first)]
    if not cells or len(cells) > sites:
        raise RuntimeError(f"floorplan: {unit} has {len(cells)} cells for {sites} sites")
    for name in cells:
        ctx.constrainCellToRegion(name, unit)
    print(f"floorplan: {unit}: {len(cells)} cells on {sites} sites")

# Keep the SRAM read data registers beside their pads. Placed freely, they
# lay up to 3.2 ns of wire from the pad on seed 2 of df45872, and the read
# data setup margin went negative. Each register gets a box of tiles around
# its own pad's tile, clamped inside the logic tiles. With boxes of five by
# five tiles the static placer's strict legalisation ran without end on two
# of four seeds, twice, and with seven by seven it did not. Pads are found
# by their pin's net, because a pad cell of the design's own BB keeps the
# instance name.
PAD_REGISTERS = re.compile(r"sram_dq\[\d+\]")
PAD_REACH = 3
TILE_LOCATION = re.compile(r"X(\d+)/Y(\d+)/")


def pin_of(cell):
    """Return the name of the pin net on a pad cell's B port, or an empty string."""
    net = cell.ports["B"].net if "B" in cell.ports else None
    return net.name if net is not None else ""


def logic_span(axis):
    """Return the lowest and highest logic tile along an axis, from the flop sites."""
    low, high = None, None
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            value = getattr(ctx.getBelLocation(bel), axis)
            low = value if low is None else min(low, value)
            high = value if high is None else max(high, value)
    return low, high


x_span, y_span = logic_span("x"), logic_span("y")
boxes = {}
for item in list(ctx.cells):
    if item.second.type != "TRELLIS_IO" or not PAD_REGISTERS.fullmatch(pin_of(item.second)):
        continue
    attributes = {entry.first: str(entry.second) for entry in list(item.second.attrs)}
    found = TILE_LOCATION.match(attributes.get("BEL", ""))
    if not found:
        raise RuntimeError(f"floorplan: {item.first} has no placed pad")
    net = item.second.ports["O"].net
    flops = [user.cell.name for user in list(net.users) if user.cell is not None and user.cell.type == "TRELLIS_FF"] if net else []
    if len(flops) != 1:
        raise RuntimeError(f"floorplan: {item.first} drives {len(flops)} flops, one expected")
    x, y = int(found.group(1)), int(found.group(2))
    boxes[flops[0]] = (min(max(x - PAD_REACH, x_span[0]), x_span[1] - 2 * PAD_REACH),
                       min(max(y - PAD_REACH, y_span[0]), y_span[1] - 2 * PAD_REACH))

# Keep the voters of the SRAM command outputs and their three register
# copies beside the pads too. Placed freely, they put up to 7.75 ns of
# clock, logic and wire in front of a pad on seed 3 of df45872, and the
# command setup margin went negative.
COMMAND_PADS = re.compile(r"sram_(addr\[\d+\]|ce_n|we_n)")
commands = 0
for item in list(ctx.cells):
    if item.second.type != "TRELLIS_IO" or not COMMAND_PADS.fullmatch(pin_of(item.second)):
        continue
    attributes = {entry.first: str(entry.second) for entry in list(item.second.attrs)}
    found = TILE_LOCATION.match(attributes.get("BEL", ""))
    net = item.second.ports["I"].net
    voter = net.driver.cell if net is not None else None
    if not found or voter is None or voter.type != "TRELLIS_COMB":
        raise RuntimeError(f"floorplan: {item.first} is not driven by a voter beside a placed pad")
    copies = set()
    for port in list(voter.ports):
        source = port.second.net
        if port.first in ("A", "B", "C", "D") and source is not None and source.driver.cell is not None \
                and source.driver.cell.type == "TRELLIS_FF":
            copies.add(source.driver.cell.name)
    if len(copies) != 3:
        raise RuntimeError(f"floorplan: the voter of {item.first} reads {len(copies)} flops, three expected")
    x, y = int(found.group(1)), int(found.group(2))
    corner = (min(max(x - PAD_REACH, x_span[0]), x_span[1] - 2 * PAD_REACH),
              min(max(y - PAD_REACH, y_span[0]), y_span[1] - 2 * PAD_REACH))
    for name in [voter.name] + sorted(copies):
        boxes[name] = corner
    commands += 1
if commands not in (0, 21):
    raise RuntimeError(f"floorplan: {commands} SRAM command pads found, 21 expected")

# A netlist without the SRAM bus, such as the flow's test design, has none
# to place. The I/O budget check of the full design reads all 72 pads.
if len(boxes) not in (0, 72 + 4 * 21):
    raise RuntimeError(f"floorplan: {len(boxes)} SRAM pad cells found, {72 + 4 * 21} expected")
for index, (name, (x0, y0)) in enumerate(sorted(boxes.items())):
    region = f"sram_pad_{index}"
    ctx.createRectangularRegion(region, x0, y0, x0 + 2 * PAD_REACH, y0 + 2 * PAD_REACH)
    ctx.constrainCellToRegion(name, region)
print(f"floorplan: {len(boxes)} SRAM read registers, command voters and copies within {PAD_REACH} tiles of their pads")

# The SRAM queue, record manager, header store and readout are not boxed.
# A box of the queue, manager and header store (x 20-80, y 2-24) held only
# part of segment 0's drain logic, whose scrub issue followed the box while
# the rest stayed with the segment's block RAM rows, and one sram_clk cycle
# crossed the die twice (98.2 MHz on seed 1 of 2c5b2b9). Without the box,
# seed 1 of 3850b1f met sram_clk at 108.5 MHz. The three command stages and
# the pin copies beside the pads bridge the way from the queue's decision to
# the pins in flop-to-flop steps.
