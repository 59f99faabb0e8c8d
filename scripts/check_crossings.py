#!/usr/bin/env python3
"""Clock crossings in a routed design"""
import argparse
import collections
import json
import re
import sys

from clock_targets import target_of

# Crossings accepted besides a synchronizer's first flop. An entry names the
# launching and capturing clocks and the capturing registers, by a pattern for
# their name (endpoint) or for the source file that writes them
# (endpoint_file). Where it names the launching registers too (source,
# source_file), every register that launches the crossing must match. A name
# pattern matches the end of a hierarchical name, so one entry holds out of
# context and in the full design. Synthesis loses the names of many flops, so
# the source file is the steadier key.
ALLOWED = [
    {
        "from": "ctrl_clk", "to": "dp_clk",
        "endpoint_file": r"rtl/ctrl/ctrl_copy\.sv", "source_file": r"rtl/ctrl/ctrl_copy\.sv",
        "reason": "Each copy loads its trigger settings, first pulse count and average reset from its own "
                  "configuration on bus_load, and bus_busy refuses trigger-setting writes from one ctrl_clk "
                  "cycle before bus_request toggles until bus_ack returns.",
    },
    {
        "from": "dp_clk", "to": "ctrl_clk",
        "endpoint_file": r"rtl/common/cdc_handshake\.sv", "source_file": r"rtl/common/cdc_handshake\.sv",
        "reason": "The ADC SPI test mode word of mode_crossing is held from its request until the acknowledge "
                  "returns and is sampled after req_sync has seen the request.",
    },
    {
        "from": "eth_rx_clk", "to": "eth_tx_clk",
        "endpoint_file": r"rtl/common/cdc_handshake\.sv", "source_file": r"rtl/common/cdc_handshake\.sv",
        "reason": "The frame descriptor of desc_crossing is held from its request until the acknowledge "
                  "returns and is sampled after req_sync has seen the request.",
    },
    {
        "from": "eth_tx_clk", "to": "ctrl_clk",
        "endpoint_file": r"rtl/common/cdc_handshake\.sv", "source_file": r"rtl/common/cdc_handshake\.sv",
        "reason": "The register request of request_crossing is held from its request until the acknowledge "
                  "returns and is sampled after req_sync has seen the request.",
    },
    {
        "from": "ctrl_clk", "to": "eth_tx_clk",
        "endpoint_file": r"rtl/common/cdc_handshake\.sv", "source_file": r"rtl/common/cdc_handshake\.sv",
        "reason": "The register response of response_crossing is held from its request until the acknowledge "
                  "returns and is sampled after req_sync has seen the request.",
    },
    {
        "from": "dp_clk", "to": "adc_b_clk",
        "endpoint": r"adc_b_data\[\d+\]\$tr_io\$IOL", "source_file": r"rtl/capture/capture_delay\.sv",
        "reason": "LOADN, MOVE and DIRECTION of the port B DELAYFs are asynchronous control inputs that "
                  "delay_control holds for at least two dp_clk cycles; nextpnr times them on the pin's clock.",
    },
    {
        "from": "ctrl_clk", "to": "dp_clk",
        "endpoint": r"adc_a_data\[\d+\]\$tr_io\$IOL", "source_file": r"rtl/ctrl/ctrl_copy\.sv",
        "reason": "The vote of the copies' clock_div_reset resets the port A gearboxes only while clock_stop "
                  "holds the edge clock, as the restart sequence of the specification gives.",
    },
    {
        "from": "ctrl_clk", "to": "adc_b_clk",
        "endpoint": r"adc_b_data\[\d+\]\$tr_io\$IOL", "source_file": r"rtl/ctrl/ctrl_copy\.sv",
        "reason": "The vote of the copies' clock_div_reset resets the port B gearboxes only while clock_stop "
                  "holds the edge clock, as the restart sequence of the specification gives.",
    },
    {
        "from": "ctrl_clk", "to": "sram_clk",
        "endpoint_file": r"rtl/common/cdc_handshake\.sv", "source_file": r"rtl/common/cdc_handshake\.sv",
        "reason": "The voted pulse report of pulse_crossing is held from its request until the acknowledge "
                  "returns and is sampled after req_sync has seen the request.",
    },
]

EVENT = re.compile(r"(?:posedge|negedge) (\S.*)")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")
GENERATED = re.compile(r"_(LUT4|LUT2|TRELLIS_FF|TRELLIS_COMB|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_|\$")
SYNCHRONIZER = re.compile(r"sync", re.IGNORECASE)


class CheckError(Exception):
    pass


def clock_of(event):
    match = EVENT.fullmatch(event)
    return match.group(1) if match else None


def matches(pattern, name):
    return re.fullmatch(r"(?:.*\.)?(?:" + pattern + ")", name) is not None


def compress(names):
    """Group bit names of one vector as name[1-4,7]."""
    groups = collections.defaultdict(list)
    for name in names:
        match = INDEX.match(name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name] = []
    shown = []
    for base, indices in sorted(groups.items()):
        if not indices:
            shown.append(base)
            continue
        indices = sorted(set(indices))
        runs = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append(f"{start}" if start == previous else f"{start}-{previous}")
            if index is not None:
                start = previous = index
        shown.append(f"{base}[{','.join(runs)}]")
    return shown


# report

def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if not isinstance(report, dict):
        raise CheckError("the report is not a JSON object")
    missing = [section for section in ("fmax", "detailed_net_timings") if section not in report]
    if missing:
        raise CheckError(f"the report has no {' or '.join(missing)} section; nextpnr must run with --report "
                         "and --detailed-timing-report")

    problems = []
    if not isinstance(report["fmax"], dict):
        problems.append("fmax is not an object")
    else:
        for clock, figures in report["fmax"].items():
            if not isinstance(figures, dict) or not isinstance(figures.get("constraint"), (int, float)):
                problems.append(f"fmax entry {clock} has no numeric constraint")
    nets = report["detailed_net_timings"]
    if not isinstance(nets, list):
        raise CheckError("detailed_net_timings is not a list")

    def check_event(where, event):
        if isinstance(event, str) and event != "<async>" and not clock_of(event):
            problems.append(f"{where} has an unknown event {event!r}")

    for position, net in enumerate(nets):
        where = f"detailed_net_timings[{position}]"
        if not isinstance(net, dict):
            problems.append(f"{where} is not an object")
            continue
        for key in ("net", "driver", "port", "event"):
            if not isinstance(net.get(key), str):
                problems.append(f"{where} has no string field {key}")
        check_event(where, net.get("event"))
        endpoints = net.get("endpoints")
        if not isinstance(endpoints, list) or not endpoints:
            problems.append(f"{where} has no endpoints list")
            continue
        for number, endpoint in enumerate(endpoints):
            spot = f"{where}.endpoints[{number}]"
            if not isinstance(endpoint, dict):
                problems.append(f"{spot} is not an object")
                continue
            for key in ("cell", "port", "event"):
                if not isinstance(endpoint.get(key), str):
                    problems.append(f"{spot} has no string field {key}")
            check_event(spot, endpoint.get("event"))
            delay = endpoint.get("delay")
            if not (isinstance(delay, list) and len(delay) == 2
                    and all(isinstance(value, (int, float)) for value in delay)):
                problems.append(f"{spot} has no [minimum, maximum] delay pair")
        if len(problems) > 10:
            break
    if problems:
        raise CheckError("the report has a structure this check does not understand:\n    "
                         + "\n    ".join(problems[:10]))
    return report


def endpoints_of(report):
    """Entries of every endpoint port, with the net that feeds it."""
    endpoints = {}
    for net in report["detailed_net_timings"]:
        for entry in net["endpoints"]:
            record = endpoints.setdefault((entry["cell"], entry["port"]), {"net": net, "entries": []})
            if record["net"] is not net:
                raise CheckError(f"endpoint {entry['cell']}.{entry['port']} is listed under two nets")
            record["entries"].append((entry["event"], entry["delay"][1]))
    return endpoints


# netlist

PIN_CELLS = {"TRELLIS_IO", "IB", "IBPU", "IBPD", "BB", "BBPU", "BBPD", "$_TBUF_", "DTR", "JTAGG", "SEDGA", "USRMCLK",
             "GSR"}
UNTIMED_CELLS = {"VHI", "VLO", "EHXPLLL", "OSCG", "CLKDIVF"}
INPUT_REGISTERS = {"IDDRX1F", "IDDRX2F"}
IO_CONTROLS = {"LOADN", "MOVE", "DIRECTION", "LSR"}
GLOBAL_NAME = re.compile(r"^\$glbnet\$|\$TRELLIS_IO_IN$")
COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "DCCA", "ECLKSYNCB"}


def number(value):
    text = str(value).strip()
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


def is_set(value):
    text = str(value).strip()
    return bool(text) and set(text) <= {"0", "1"} and int(text, 2) != 0


class Register:
    """A launching or capturing cell as the allow list sees it."""

    def __init__(self, shown, names, files, place=None):
        self.shown = shown
        self.names = names
        self.files = files
        self.place = place

    def group(self):
        """Vector name without its index, or the source line of a register whose name was lost."""
        if self.place and self.shown == self.names[-1]:
            return f"flops at {self.place}"
        return INDEX.sub(r"\1", self.shown)


def describe(registers, limit=4):
    """Registers as compressed vector names, and unnamed ones counted by source line."""
    named = [register.shown for register in registers if not register.group().startswith("flops at ")]
    unnamed = collections.Counter(register.group() for register in registers if register.group().startswith("flops at "))
    shown = compress(named) + [f"{count} {group}" for group, count in sorted(unnamed.items())]
    return ", ".join(shown[:limit]) + (f" and {len(shown) - limit} more" if len(shown) > limit else "")


class Netlist:
    """Flattened yosys netlist: aliases of every bit and the launching clocks of its cone."""

    def __init__(self, path, report_clocks, pins_launch):
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise CheckError(f"cannot read the netlist {path}: {error}")
        tops = [name for name, module in modules.items() if is_set(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            raise CheckError(f"the netlist has {len(tops)} top modules, expected one")
        self.modules = modules
        # nextpnr renames a promoted clock net, for example to $glbnet$dp_clk
        self.clocks = {GLOBAL_NAME.sub("", clock): clock for clock in report_clocks}
        self.clocks.update({clock: clock for clock in report_clocks})
        self.clock_aliases = collections.defaultdict(set)
        self.cells = {}
        self.driver = {}
        self.names = collections.defaultdict(list)
        self.next_bit = 0
        self.memo = {}
        self.clock_names = {}
        self.pins_launch = pins_launch
        self.aliases = []
        top_map = {}
        self.expand(tops[0], "", top_map)
        for primary, alias in self.aliases:
            if primary in self.driver and alias not in self.driver:
                self.driver[alias] = self.driver[primary]
        self.top_inputs = {top_map[bit] for port in modules[tops[0]].get("ports", {}).values()
                           if port.get("direction") in ("input", "inout")
                           for bit in port.get("bits", []) if bit in top_map}

    def expand(self, module_name, prefix, bit_map):
        module = self.modules[module_name]

        def global_bit(bit):
            if isinstance(bit, str):
                return None
            if bit not in bit_map:
                self.next_bit += 1
                bit_map[bit] = self.next_bit
            return bit_map[bit]

        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                number = global_bit(bit)
                if number is not None:
                    self.names[number].append(prefix + name + (f"[{index}]" if len(bits) > 1 else ""))

        for name, cell in module.get("cells", {}).items():
            child = self.modules.get(cell["type"])
            if child is not None and child.get("cells") and not is_set(child.get("attributes", {}).get("blackbox", "0")):
                child_map = {}
                for port, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][port]["bits"], bits):
                        number = global_bit(bit)
                        if number is None or isinstance(child_bit, str):
                            continue
                        # two output ports of the child can carry one bit, which the parent sees as two nets
                        if child_bit in child_map and child_map[child_bit] != number:
                            self.aliases.append((child_map[child_bit], number))
                        else:
                            child_map[child_bit] = number
                self.expand(cell["type"], prefix + name + ".", child_map)
                continue
            connections = {port: [global_bit(bit) for bit in bits] for port, bits in cell.get("connections", {}).items()}
            directions = cell.get("port_directions", {})
            places = [re.sub(r"(\.sv|\.v|\.svh):(\d+)\..*", r"\1:\2", part) for part in
                      str(cell.get("attributes", {}).get("src", "")).split("|") if part and not part.startswith("/")]
            full = prefix + name
            self.cells[full] = (cell["type"], cell.get("parameters", {}), connections, directions, places)
            for port, direction in directions.items():
                if direction == "output":
                    for bit in connections.get(port, []):
                        if bit is not None:
                            self.driver[bit] = (full, port)

    def cell_of(self, report_name):
        for name in (report_name, report_name.rsplit("$", 1)[0]):
            if name in self.cells:
                return name
        raise CheckError(f"report cell {report_name} is not in the netlist; give the netlist that was placed")

    def register(self, cell_name, bit=None):
        """Names and source files of a cell, named by the bit it drives where that has a written name."""
        kind, _, connections, _, places = self.cells[cell_name]
        if bit is None and kind == "TRELLIS_FF":
            bit = connections["Q"][0]
        names = [name for name in self.names.get(bit, []) if not GENERATED.search(name)]
        scope = cell_name.rsplit(".", 1)[0] + "." if "." in cell_name else ""
        shown = min(names, key=lambda name: (not name.startswith(scope), -name.count("."), len(name), name)) \
            if names else cell_name
        files = sorted({place.split(":")[0] for place in places})
        return Register(shown, names + [cell_name], files, places[0] if places else None)

    def clock_event(self, cell_name, clock_port, inverted):
        bit = (self.cells[cell_name][2].get(clock_port) or [None])[0]
        if bit is None:
            raise CheckError(f"{cell_name} has no clock on {clock_port}")
        if bit not in self.clock_names:
            aliases = self.names.get(bit, [])
            known = sorted({self.clocks[name] for name in aliases if name in self.clocks})
            if len(known) != 1:
                raise CheckError(f"the clock of {cell_name} ({', '.join(aliases[:3]) or 'unnamed'}) matches "
                                 f"{len(known)} clocks of the report")
            self.clock_names[bit] = known[0]
            self.clock_aliases[known[0]].update(name.rsplit(".", 1)[-1] for name in aliases)
        return ("negedge " if inverted else "posedge ") + self.clock_names[bit]

    def model(self, bit):
        """Launch event of a register output, or the input bits of a combinational output."""
        if bit not in self.driver:
            # nextpnr places an I/O cell on each top-level input, except out of context
            return (("<async>", bit), []) if self.pins_launch and bit in self.top_inputs else (None, [])
        name, port = self.driver[bit]
        kind, parameters, connections, directions, _ = self.cells[name]

        def inputs(ports):
            return [b for p in ports for b in connections.get(p, []) if b is not None]

        def launched(clock_port, inverted=False):
            return (self.clock_event(name, clock_port, inverted), bit), []

        if kind == "TRELLIS_FF":
            return launched("CLK", parameters.get("CLKMUX", "CLK").strip() == "INV")
        if kind in COMBINATIONAL:
            return None, inputs([p for p in connections if directions.get(p) == "input"])
        if kind == "TRELLIS_DPR16X4":
            # the read is asynchronous and its data is not timed from the write clock
            return None, inputs(["RAD"])
        if kind == "DP16KD":
            # a 36-bit wide block RAM reads every data bit on the port B clock
            clock_port = "CLKB" if port.startswith("DOB") or number(parameters.get("DATA_WIDTH_A", 18)) == 36 else "CLKA"
            return launched(clock_port, parameters.get(clock_port + "MUX", "").strip() == "INV")
        if kind == "PDPW16KD":
            return launched("CLKR", parameters.get("CLKRMUX", "").strip() == "INV")
        if kind == "MULT18X18D":
            registers = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")
            if any(parameters.get(register, "NONE").strip() != "NONE" for register in registers):
                return launched("CLK0")
            return None, inputs([p for p in connections if re.fullmatch(r"[AB]\d+", p)])
        if kind in INPUT_REGISTERS:
            return launched("SCLK")
        if kind in PIN_CELLS:
            return ("<async>", bit), []
        if kind in UNTIMED_CELLS:
            return None, []
        raise CheckError(f"cell type {kind} of {name} is not modelled in the launch trace")

    def launches(self, root):
        """Launch events of a bit's cone, each with the output bits of the registers that launch it."""
        stack = [root]
        active = set()
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            launch, inputs = self.model(bit)
            pending = [b for b in inputs if b not in self.memo]
            if pending:
                if bit in active:
                    raise CheckError(f"combinational loop through {self.driver[bit][0]}")
                active.add(bit)
                stack.extend(pending)
                continue
            result = collections.defaultdict(set)
            if launch:
                result[launch[0]].add(launch[1])
            for b in inputs:
                for event, sources in self.memo[b].items():
                    result[event] |= sources
            self.memo[bit] = {event: frozenset(sources) for event, sources in result.items()}
            active.discard(bit)
            stack.pop()
        return self.memo[root]

    def endpoint_bits(self, cell_name, port):
        """Netlist bits behind a port of a placed cell, which nextpnr may have renamed or split."""
        kind, _, connections, _, _ = self.cells[cell_name]
        bits = None
        if kind == "TRELLIS_FF":
            bits = connections.get("DI" if port == "M" else port)
        elif kind == "TRELLIS_DPR16X4":
            bus = re.fullmatch(r"WAD(\d)", port)
            if bus:
                bits = connections.get("WAD", [])[int(bus.group(1)):int(bus.group(1)) + 1]
            elif port == "WD":
                # each half of the RAM takes its own data bits; the data all comes from the write side
                bits = connections.get("DI")
            elif port == "WRE":
                bits = connections.get("WRE")
        else:
            bits = connections.get(port)
        bits = [bit for bit in bits or [] if bit is not None]
        if not bits:
            raise CheckError(f"port {port} of {cell_name} ({kind}) has no counterpart in the netlist")
        return bits

    def endpoint_launches(self, cell_name, port):
        result = collections.defaultdict(set)
        for bit in self.endpoint_bits(cell_name, port):
            for event, sources in self.launches(bit).items():
                result[event] |= sources
        return result

    def source(self, bit):
        if bit not in self.driver:
            # a top-level input, launched by its pin
            name = min(self.names.get(bit, [f"input bit {bit}"]), key=len)
            return Register(name, [name], [])
        return self.register(self.driver[bit][0], bit)


# crossings

Crossing = collections.namedtuple("Crossing", "source target endpoint port delay shared launching kind entry")


def allowed_entry(source, target, endpoint, launching, clock_aliases):
    for number, allowed in enumerate(ALLOWED):
        if allowed["from"] not in clock_aliases(source) or allowed["to"] not in clock_aliases(target):
            continue
        if "endpoint" in allowed and not any(matches(allowed["endpoint"], name) for name in endpoint.names):
            continue
        if "endpoint_file" in allowed and not any(re.fullmatch(allowed["endpoint_file"], path) for path in endpoint.files):
            continue
        if "source" in allowed or "source_file" in allowed:
            if not launching:
                continue
            if "source" in allowed and not all(any(matches(allowed["source"], name) for name in register.names)
                                               for register in launching):
                continue
            if "source_file" in allowed and not all(any(re.fullmatch(allowed["source_file"], path) for path in register.files)
                                                    for register in launching):
                continue
        return number
    return None


def is_synchronizer(endpoint, port, launching, shared, direct):
    """First flop of a synchronizer fed by one register of the other clock."""
    named = any(SYNCHRONIZER.search(part) for name in endpoint.names for part in name.split(".")[:-1])
    written = any(SYNCHRONIZER.search(path.rsplit("/", 1)[-1]) for path in endpoint.files)
    if not (named or written):
        return False

    # Accept any mix of reset levels at a reset synchronizer's asynchronous
    # set, because its own clock retimes the release.
    if port == "LSR":
        return True
    single = len(launching) == 1 if launching is not None else direct
    return single and not shared


def find_crossings(report, netlist, progress):
    crossings = []
    unresolved = []
    pins = 0
    traced = 0
    untraced = 0
    endpoints = endpoints_of(report)
    progress(f"crossings: {len(report['detailed_net_timings'])} nets, {len(endpoints)} endpoint ports")

    def clock_aliases(clock):
        names = {clock, GLOBAL_NAME.sub("", clock)}
        return names | netlist.clock_aliases.get(clock, set()) if netlist else names

    for (cell, port), record in sorted(endpoints.items()):
        net = record["net"]
        entries = record["entries"]
        captures = collections.Counter(event for event, _ in entries)
        counts = set(captures.values())
        if len(counts) != 1:
            raise CheckError(f"endpoint {cell}.{port} has unequal entries per capture clock: {dict(captures)}")
        launch_count = counts.pop()
        shared = launch_count > 1
        crossing = shared or any(event != net["event"] for event in captures)

        # Resolve the launching clocks and registers, and check every endpoint
        # against the report. An endpoint within one clock that the netlist
        # cannot show, such as a packed I/O register, is only counted.
        # a path into an output pin is left to the I/O constraints
        if all(clock_of(capture) is None for capture in captures):
            pins += 1
            continue

        # The packer moves each DELAYF and gearbox into the I/O logic of its
        # pin, which nextpnr times on that pin's clock. Such an endpoint is
        # named by the pin, and its register by the report's driver where a
        # flop drives it.
        io_control = cell.endswith("$IOL") and port in IO_CONTROLS and not shared
        if netlist and crossing and io_control:
            endpoint = Register(cell, [cell], ["I/O logic"])
            driver_cell = netlist.cell_of(net["driver"])
            if net["port"] == "Q":
                launching = {net["event"]: [netlist.register(driver_cell)]}
            else:
                # a LUT between the registers and the pin's I/O logic
                _, _, connections, directions, _ = netlist.cells[driver_cell]
                outputs = [bit for name, direction in directions.items() if direction == "output"
                           for bit in connections.get(name, []) if bit is not None]
                launching = collections.defaultdict(list)
                for bit in outputs:
                    for event, bits in netlist.launches(bit).items():
                        launching[event] += [netlist.source(source) for source in sorted(bits)]
                if set(launching) != {net["event"]}:
                    raise CheckError(f"the netlist and the report disagree at {cell}.{port}: the report has "
                                     f"{net['event']}, the netlist gives {sorted(launching) or 'none'}")
            traced += 1
        elif netlist:
            try:
                netlist_cell = netlist.cell_of(cell)
                launches = netlist.endpoint_launches(netlist_cell, port)
            except CheckError:
                if crossing:
                    raise
                untraced += 1
                continue
            traced += 1
            if len(launches) != launch_count or net["event"] not in launches:
                raise CheckError(f"the netlist and the report disagree at {cell}.{port}: the report has "
                                 f"{launch_count} launch events starting with {net['event']}, the netlist "
                                 f"gives {sorted(launches) or 'none'}")
            if not crossing:
                continue
            if netlist.cells[netlist_cell][0] == "TRELLIS_FF":
                own = clock_of(netlist.clock_event(netlist_cell, "CLK", False))
                if any(clock_of(capture) not in (own, None) for capture in captures):
                    raise CheckError(f"the netlist and the report disagree at {cell}: its clock is {own}")
            endpoint = netlist.register(netlist_cell)
            launching = {event: [netlist.source(bit) for bit in sorted(bits)] for event, bits in launches.items()}
        elif not crossing:
            continue
        elif shared:
            unresolved.append(f"{cell}.{port}")
            continue
        else:
            endpoint = Register(cell, [cell], [])
            driver = [Register(net["driver"], [net["driver"]], [])] if net["port"] == "Q" else None
            launching = {net["event"]: driver}

        for capture in captures:
            target = clock_of(capture)
            delay = max(value for event, value in entries if event == capture)
            for launch, registers in launching.items():
                source = clock_of(launch)
                if source == target:
                    continue
                if target is None or source is None:
                    pins += 1
                    continue
                direct = not shared and net["port"] == "Q"
                entry = None
                if is_synchronizer(endpoint, port, registers, shared, direct):
                    kind = "synchronizer"
                else:
                    entry = allowed_entry(source, target, endpoint, registers, clock_aliases)
                    kind = "rejected" if entry is None else "allowed"
                crossings.append(Crossing(source, target, endpoint, port, delay, shared, registers or [], kind, entry))
    if netlist:
        progress(f"crossings: traced {traced} endpoints through the netlist, all agreeing with the report")
    if untraced:
        progress(f"crossings: {untraced} endpoints within one clock are not in the netlist and were not traced")
    if pins:
        progress(f"crossings: {pins} paths from or to pins are left to the I/O constraints")
    return crossings, unresolved


def endpoint_table(crossings, with_kind):
    print("| From | To | Endpoint | Port | Written in | Launched by | Worst routed ns |" + (" Kind |" if with_kind else ""))
    print("|---|---|---|---|---|---|---|" + ("---|" if with_kind else ""))
    groups = collections.defaultdict(list)
    for crossing in crossings:
        groups[(crossing.source, crossing.target, crossing.endpoint.group(), crossing.port, crossing.kind)].append(crossing)
    for (source, target, _, port, kind), members in sorted(groups.items()):
        files = sorted({path for crossing in members for path in crossing.endpoint.files})
        launched = {(register.shown, register.place): register for crossing in members for register in crossing.launching}
        print(f"| {source} | {target} | {describe([c.endpoint for c in members], 8)} | {port} | "
              f"{', '.join(files) or 'unknown'} | {describe(list(launched.values())) or 'not resolved'} | "
              f"{max(c.delay for c in members):.2f} |" + (f" {kind} |" if with_kind else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--netlist", help="synthesized yosys JSON that was placed; it names the registers and "
                                          "resolves endpoints launched from more than one clock")
    parser.add_argument("--allow", help="JSON list of allow entries used instead of the committed ones")
    parser.add_argument("--periods", nargs="*", default=[], help="clock=ns pairs; other clocks use their target or constraint")
    parser.add_argument("--list", action="store_true", help="list every crossing endpoint, not only the rejected ones")
    args = parser.parse_args()

    def progress(line):
        print(line, file=sys.stderr, flush=True)

    global ALLOWED
    failures = []
    try:
        if args.allow:
            try:
                with open(args.allow) as handle:
                    ALLOWED = json.load(handle)
            except (OSError, ValueError) as error:
                raise CheckError(f"cannot read the allow list {args.allow}: {error}")
        for allowed in ALLOWED:
            if (not {"from", "to", "reason"} <= set(allowed) or not str(allowed["reason"]).strip()
                    or not {"endpoint", "endpoint_file"} & set(allowed)):
                raise CheckError(f"allow entry {allowed} needs from, to, endpoint or endpoint_file, and a reason")
        progress(f"crossings: reading {args.report}")
        report = load_report(args.report)
        # the specification's targets, because the routing step does not see them
        periods = {clock: 1000.0 / (target_of(clock) or figures["constraint"])
                   for clock, figures in report["fmax"].items()}
        for pair in args.periods:
            clock, _, value = pair.partition("=")
            periods[clock] = float(value)
        clocks = set(periods)
        for net in report["detailed_net_timings"]:
            clocks.update(filter(None, [clock_of(net["event"])] + [clock_of(e["event"]) for e in net["endpoints"]]))
        netlist = None
        if args.netlist:
            progress(f"crossings: reading {args.netlist}")
            pins_launch = any("<async>" in [net["event"]] + [e["event"] for e in net["endpoints"]]
                              for net in report["detailed_net_timings"])
            netlist = Netlist(args.netlist, clocks, pins_launch)
        crossings, unresolved = find_crossings(report, netlist, progress)
    except CheckError as error:
        print(f"crossings: FAILED, {error}")
        return 1

    if unresolved:
        failures.append(f"{len(unresolved)} endpoints are launched from more than one clock and need --netlist, "
                        f"for example {', '.join(unresolved[:3])}")

    # one row per clock pair
    pairs = collections.defaultdict(list)
    for crossing in crossings:
        pairs[(crossing.source, crossing.target)].append(crossing)
    print("| From | To | Endpoints | Synchronizers | Allowed | Rejected | Worst routed ns | Bound ns | Result |")
    print("|---|---|---|---|---|---|---|---|---|")
    late = []
    for (source, target), members in sorted(pairs.items()):
        bound = min(periods[source], periods[target]) if source in periods and target in periods else None
        if bound is None:
            failures.append(f"no period for {source if source not in periods else target}; give it with --periods")
        over = [crossing for crossing in members if bound is None or crossing.delay > bound]
        late += [(bound, crossing) for crossing in over]
        counts = collections.Counter(crossing.kind for crossing in members)
        result = "met" if not over and not counts["rejected"] else "FAILED"
        shown_bound = f"{bound:.2f}" if bound is not None else "unknown"
        print(f"| {source} | {target} | {len(members)} | {counts['synchronizer']} | {counts['allowed']} | "
              f"{counts['rejected']} | {max(c.delay for c in members):.2f} | {shown_bound} | {result} |")
        progress(f"crossings: {source} to {target}, {len(members)} endpoints, {counts['rejected']} rejected, "
                 f"{len(over)} over the bound")

    # endpoints, one row per register and port
    rejected = [crossing for crossing in crossings if crossing.kind == "rejected"]
    if rejected:
        print("\nRejected endpoints:\n")
        endpoint_table(rejected, False)
        failures.append(f"{len(rejected)} endpoints are neither synchronized nor allowed")
    if args.list and crossings:
        print("\nEvery endpoint:\n")
        endpoint_table(crossings, True)

    if late:
        print("\nOver the bound:\n")
        print("| From | To | Endpoint | Port | Routed ns | Bound ns |")
        print("|---|---|---|---|---|---|")
        for bound, crossing in sorted(late, key=lambda item: -item[1].delay):
            note = ", with same-clock paths" if crossing.shared else ""
            shown_bound = f"{bound:.2f}" if bound is not None else "unknown"
            print(f"| {crossing.source} | {crossing.target} | {crossing.endpoint.shown} | {crossing.port}{note} | "
                  f"{crossing.delay:.2f} | {shown_bound} |")
        failures.append(f"{len(late)} endpoints exceed their bound")

    # use of the allow list
    print("\nAllow list:\n")
    print("| From | To | Endpoint | Endpoints matched | Worst routed ns | Reason |")
    print("|---|---|---|---|---|---|")
    unused = 0
    for number, allowed in enumerate(ALLOWED):
        members = [crossing for crossing in crossings if crossing.entry == number]
        unused += not members
        worst = f"{max(c.delay for c in members):.2f}" if members else "unused"
        where = " in ".join(f"`{allowed[key]}`" for key in ("endpoint", "endpoint_file") if key in allowed)
        print(f"| {allowed['from']} | {allowed['to']} | {where} | {len(members)} | {worst} | {allowed['reason']} |")
    if unused:
        progress(f"crossings: {unused} allow entries matched nothing in this report")

    shared = sum(crossing.shared for crossing in crossings)
    if shared:
        print(f"\nThe {shared} endpoints that also capture same-clock paths show the worst delay of all their paths.")
    if not crossings:
        failures.append("the report shows no crossing at all")
    for failure in failures:
        print(f"crossings: FAILED, {failure}")
    print(f"crossings: {len(pairs)} clock pairs, {len(crossings)} endpoints, {len(rejected)} rejected, "
          f"{len(late)} over the bound, {unused} allow entries unused")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
