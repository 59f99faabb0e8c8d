# Control copy regions and the block RAM and multiplier rows of the large units
import collections
import os
import re

# x0, y0, x1, y1 in tiles, inclusive. Each band is eight rows of the full
# width, four rows from the next. Six- and seven-row bands left the router
# more overused wires on the same netlist and seeds.
REGIONS = {
    0: (4, 35, 122, 42),
    1: (4, 47, 122, 54),
    2: (4, 59, 122, 66),
}
MIN_GAP = 4

# The static placer adds no filler cells above 70 % LUT use, so each copy's
# configuration and trigger logic packed at 95 % or more into some twenty
# columns, and the router could not finish there. Two rows of each band are
# left to other logic in the middle columns, so that logic spreads over more
# tiles.
HOLE_COLUMNS = (40, 100)
HOLE_ROWS = (2, 5)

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
    """Create the copy regions from their logic sites and return the LUT and flop sites of each."""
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
        if copy is None:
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
    print(f"regions: copy {copy} in x {x0}-{x1}, y {y0}-{y1}: {luts[copy]} LUT and {flops[copy]} flop sites, "
          f"{placed[copy]} LUT cells constrained")
if not owner:
    raise RuntimeError("regions: no cell of a control copy found")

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

# Keep the SRAM queue, record manager and header store and the first
# command stage in one box along the top edge, between the command pins on
# the left edge and the Ethernet on the right. Placed freely, the queue's arbitration followed the
# readout to x 77 to 84 on seed 1 of the I/O register route, outside the
# first stage's box, and the decision crossed the die to that stage in one
# clock (4.24 ns of route), while the record manager lay at x 4 to 65. The
# later stages and the pin copies take the rest of the way to the pins in
# flop-to-flop steps. The readout stays free, because boxed it drew the
# Ethernet record FIFO's read side across the die on seed 1 of 3850b1f
# (eth_tx_clk 121.4 MHz). Only logic cells are boxed, because the box holds
# no block RAM row of its own, and cells already held beside a pad stay
# there.
COMMAND_STAGE = re.compile(r"\.queue\.(address|control)_copies\.g_stage\[\d\]\.g_step\[0\]\.")
CONTROLLER = re.compile(r"^core\.sram\.(queue|manager|headers)\.")
CONTROLLER_BOX = (20, 2, 80, 24)
stage_cells = [item.first for item in list(ctx.cells)
               if item.second.type == "TRELLIS_FF" and COMMAND_STAGE.search(item.first)]
if stage_cells and len(stage_cells) != 3 * 21:
    raise RuntimeError(f"floorplan: {len(stage_cells)} first command stage flops found, {3 * 21} expected")
controller_cells = [item.first for item in list(ctx.cells)
                    if item.second.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
                    and CONTROLLER.search(item.first) and item.first not in boxes]
if stage_cells:
    ctx.createRectangularRegion("sram_controller", *CONTROLLER_BOX)
    for name in sorted(set(stage_cells) | set(controller_cells)):
        ctx.constrainCellToRegion(name, "sram_controller")
print(f"floorplan: {len(stage_cells)} first command stage flops and {len(controller_cells)} SRAM controller cells "
      f"in x {CONTROLLER_BOX[0]}-{CONTROLLER_BOX[2]}, y {CONTROLLER_BOX[1]}-{CONTROLLER_BOX[3]}")
