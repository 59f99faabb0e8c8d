# Clock tree and PLL figures of a routed netlist, run inside nextpnr-ecp5
import json
import os

out_path = os.environ.get("IO_CLOCK_TREE_OUT", "io_clock_tree.json")


def route_delay(net, wire, uphill):
    """Sum the pip delays from the net's source down to one sink wire."""
    total = 0.0
    hops = 0
    name = str(wire)
    while name in uphill and hops < 10000:
        pip = uphill[name]
        if pip is None:
            break
        total += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        name = str(ctx.getPipSrcWire(pip))
        hops += 1
    return total, hops


def port_net(cell, name):
    for item in list(cell.ports):
        if str(item.first) == name:
            return item.second.net
    return None


def sink_delays(net):
    uphill = {}
    for item in net.wires:
        pip = item.second.pip
        uphill[str(item.first)] = pip if str(pip) not in ("", "None") else None
    sinks = []
    for user in net.users:
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        delay, hops = route_delay(net, wire, uphill)
        sinks.append((user.cell.name, str(user.port), str(user.cell.type), delay, hops))
    return sinks


def pll_to_io_logic(net):
    """True for a PLL output that reaches I/O logic clocks on fabric routing."""
    if str(net.driver.cell.type) != "EHXPLLL":
        return False
    return any("IOLOGIC" in str(user.cell.type) and str(user.port) == "CLK" for user in list(net.users))


# clock networks: primary networks from the DCC input onwards, and PLL
# outputs that reach I/O logic on fabric routing
clocks = {}
for item in list(ctx.nets):
    name = item.first
    net = item.second
    if net.driver.cell is None:
        continue
    if not name.startswith("$glbnet$") and not pll_to_io_logic(net):
        continue
    feed = 0.0
    source_name = None
    source_driver = None
    dcc = net.driver.cell
    source = port_net(dcc, "CLKI") if str(dcc.type) == "DCCA" else None
    if str(dcc.type) == "EHXPLLL":
        source_name = name
        source_driver = [dcc.name, str(net.driver.port)]
    if source is not None:
        source_name = source.name
        if source.driver.cell is not None:
            source_driver = [source.driver.cell.name, str(source.driver.port)]
        for cell, port, _, delay, _ in sink_delays(source):
            if cell == dcc.name and port == "CLKI":
                feed = delay
    by_type = {}
    io_sinks = {}
    users = 0
    routed_sinks = 0
    for cell, port, kind, delay, hops in sink_delays(net):
        users += 1
        if hops == 0:
            continue
        routed_sinks += 1
        entry = by_type.setdefault(kind, [delay, delay, 0])
        entry[0] = min(entry[0], delay)
        entry[1] = max(entry[1], delay)
        entry[2] += 1
        if "IOLOGIC" in kind:
            io_sinks[cell] = feed + delay
    clocks[name] = {
        "driver": dcc.name,
        "source_net": source_name,
        "source_driver": source_driver,
        "feed_ns": feed,
        "users": users,
        "routed_sinks": routed_sinks,
        "by_type": {kind: {"min_ns": feed + low, "max_ns": feed + high, "count": count}
                    for kind, (low, high, count) in by_type.items()},
        "io_sinks": io_sinks,
    }

# PLL settings and the nets of their outputs
plls = {}
for item in list(ctx.cells):
    cell = item.second
    if str(cell.type) != "EHXPLLL":
        continue
    params = {str(p.first): str(p.second) for p in list(cell.params)}
    attrs = {str(p.first): str(p.second) for p in list(cell.attrs)}
    outputs = {}
    for port in ("CLKI", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        net = port_net(cell, port)
        if net is not None:
            outputs[port] = net.name
    plls[item.first] = {"params": params, "attrs": attrs, "outputs": outputs}

def pin_of(cell):
    net = port_net(cell, "B")
    return net.name if net is not None else ""


# routed delay from each input pad to its loads
pads = {}
for item in list(ctx.cells):
    cell = item.second
    if str(cell.type) != "TRELLIS_IO":
        continue
    net = port_net(cell, "O")
    if net is None:
        continue
    loads = []
    for user in net.users:
        loads.append({"cell": user.cell.name, "port": str(user.port), "type": str(user.cell.type),
                      "delay_ns": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))})
    pads[item.first] = {"pin": pin_of(cell), "net": net.name, "loads": loads}

# what drives each output pad, the fabric on I and T or I/O logic on IOLDO and IOLTO
outputs = {}
for item in list(ctx.cells):
    cell = item.second
    if str(cell.type) != "TRELLIS_IO":
        continue
    drivers = {}
    for port in ("I", "T", "IOLDO", "IOLTO"):
        net = port_net(cell, port)
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        entry = {"cell": driver.name, "port": str(net.driver.port), "type": str(driver.type)}
        if "IOLOGIC" in entry["type"]:
            params = {str(p.first): str(p.second) for p in list(driver.params)}
            entry["modes"] = {key: params[key] for key in ("MODE", "OUTREG.OUTREGMODE", "TSREG.OUTREGMODE") if key in params}
            clock = port_net(driver, "CLK")
            entry["clock"] = clock.name if clock is not None else None
        drivers[port] = entry
    if drivers:
        outputs[pin_of(cell) or item.first] = {"cell": item.first, "drivers": drivers}

with open(out_path, "w") as handle:
    json.dump({"clocks": clocks, "plls": plls, "input_pads": pads, "output_pads": outputs}, handle, indent=1,
              sort_keys=True)
print(f"io_clock_tree: {len(clocks)} clock networks, {len(plls)} PLLs, {len(pads)} input pads and {len(outputs)} "
      f"output pads written to {out_path}")
