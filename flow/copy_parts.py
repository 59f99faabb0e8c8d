"""The dp_clk part of each control copy, shared by the floorplan and the region repair.

Runs inside nextpnr's Python, which passes its context in.
"""
import collections
import re

# a flop of each copy's dp_clk reset synchronizer names that clock's net
DP_RESET_FLOP = re.compile(r"\.dp_reset_sync\.")


def port_nets(ctx, cell):
    """Yield (port name, net, the cell drives it) for every connected port of a cell."""
    for port in list(cell.ports):
        net = port.second.net
        if net is None:
            continue
        driver = net.driver.cell
        yield port.first, net, driver is not None and driver.name == cell.name


def dp_cells(ctx, owner, copies, label):
    """Return the cells of each copy whose flops and logic belong to dp_clk alone.

    A flop belongs to the clock on its CLK pin. Logic belongs to a clock when
    every flop of the copy that it feeds, through other logic of the copy, is
    on that clock. A carry chain stays whole: it is dp_clk logic when no cell
    of it feeds a flop on another clock.
    """
    def clock_net(cell):
        net = cell.ports["CLK"].net if cell.type == "TRELLIS_FF" and "CLK" in cell.ports else None
        return net.name if net is not None else None

    dp_nets = {clock_net(ctx.cells[name]) for name in owner if DP_RESET_FLOP.search(name)} - {None}
    if len(dp_nets) != 1:
        raise RuntimeError(f"{label}: the copies' dp_clk reset flops are on {len(dp_nets)} clock nets, one expected")
    clocks = {}
    for name in owner:
        net = clock_net(ctx.cells[name])
        if net is not None:
            clocks[name] = "dp" if net in dp_nets else "other"
    reached = collections.defaultdict(set)
    for clock in ("dp", "other"):
        stack = [name for name, found in clocks.items() if found == clock]
        seen = set()
        while stack:
            name = stack.pop()
            for port, net, drives in port_nets(ctx, ctx.cells[name]):
                if drives or port == "CLK":
                    continue
                source = net.driver.cell
                if source is None or source.name in seen or owner.get(source.name) != owner[name] \
                        or source.type != "TRELLIS_COMB":
                    continue
                seen.add(source.name)
                reached[source.name].add(clock)
                stack.append(source.name)
    chosen = {name for name, found in clocks.items() if found == "dp"}
    chosen |= {name for name, found in reached.items() if found == {"dp"}}

    # carry chains: cells joined through FCO and FCI
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name in owner:
        cell = ctx.cells[name]
        if cell.type != "TRELLIS_COMB" or "FCO" not in cell.ports or cell.ports["FCO"].net is None:
            continue
        for user in list(cell.ports["FCO"].net.users):
            if user.cell is not None and user.port == "FCI" and user.cell.name in owner:
                parent[root(user.cell.name)] = root(name)
    chains = collections.defaultdict(set)
    for name in parent:
        chains[root(name)].add(name)
    for name in list(parent.values()):
        chains[root(name)].add(name)
    split = joined = 0
    for members in chains.values():
        if not members & chosen:
            continue
        if any(reached.get(name, set()) - {"dp"} for name in members):
            chosen -= members
            split += 1
        else:
            # the carry cells that feed no flop, such as the chain's ends, follow the chain
            chosen |= members
            joined += 1
    print(f"{label}: {joined} carry chains go with the dp_clk part, {split} of mixed clocks stay with the ctrl_clk part")
    return {copy: {name for name in chosen if owner[name] == copy} for copy in copies}
