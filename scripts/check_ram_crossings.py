#!/usr/bin/env python3
"""Routed delays through the RAMs that cross clocks"""
import argparse
import collections
import json
import re
import sys

from clock_targets import source_net, target_of

# nextpnr times the write of a LUT RAM to its write clock and the read from
# its read address, but has no arc from the write clock to the RAM output, so
# the data of a LUT-RAM FIFO reaches the read side untimed. The arc is taken
# from the Project Trellis timing database of the speed grade (SDPRAME, WCK
# to F, 0.717 ns at its largest).
WRITE_CLOCK_TO_OUTPUT_NS = 0.717

SDF_HEADER = re.compile(r"\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|DATE|VERSION|VOLTAGE|PROCESS"
                        r"|TEMPERATURE)\b")
SDF_TIMESCALE = re.compile(r"\(TIMESCALE (\d+)(ps|ns)\)")
SDF_OPEN = re.compile(r"\((CELL|DELAY|ABSOLUTE|TIMINGCHECK)\s*$")
SDF_CELLTYPE = re.compile(r"\(CELLTYPE \"([^\"]*)\"\)")
SDF_INSTANCE = re.compile(r"\(INSTANCE ?(\S*)\)")
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)")
SDF_IOPATH = re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)")
SDF_SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                           + TRIPLE + " " + TRIPLE + r"\)")
SDF_WIDTH = re.compile(r"\((WIDTH|PERIOD) ")
GROUP = re.compile(r"(?:\.\d+)*(?:\$\w+)?$")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    """Instance and port of an SDF pin name, split at the last unescaped divider."""
    match = re.fullmatch(r"((?:[^/\\]|\\.)*)/((?:[^/\\]|\\.)+)", text)
    if match is None:
        raise CheckError(f"SDF pin {text} has no instance/port form")
    return unescape(match.group(1)), unescape(match.group(2))


# delays

class Delays:
    """Interconnect arcs, cell arcs and setup times of an SDF file, in ns."""

    def __init__(self, path):
        self.arcs = {}
        self.paths = collections.defaultdict(list)
        self.setups = {}
        self.scale = None
        unparsed = []
        instance = None
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read the SDF file {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text == ")":
                    continue
                match = SDF_INTERCONNECT.fullmatch(text)
                if match:
                    source = split_pin(match.group(1))
                    sink = split_pin(match.group(2))
                    values = [int(value) for value in match.groups()[2:] if value is not None]
                    self.arcs[sink] = (source, max(values) * self.unit(number))
                    continue
                match = SDF_IOPATH.fullmatch(text)
                if match:
                    start = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", match.group(1))
                    values = [int(value) for value in match.groups()[2:] if value is not None]
                    self.paths[(instance, unescape(start))].append((unescape(match.group(2)),
                                                                     max(values) * self.unit(number)))
                    continue
                match = SDF_SETUPHOLD.fullmatch(text)
                if match:
                    key = (instance, unescape(match.group(1)))
                    setup = int(match.group(6)) * self.unit(number)
                    clock = (match.group(2), unescape(match.group(3)))
                    old = self.setups.get(key)
                    self.setups[key] = (clock, max(setup, old[1]) if old else setup)
                    continue
                match = SDF_INSTANCE.fullmatch(text)
                if match:
                    instance = unescape(match.group(1))
                    continue
                match = SDF_TIMESCALE.fullmatch(text)
                if match:
                    self.scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                    continue
                if SDF_OPEN.fullmatch(text) or SDF_CELLTYPE.fullmatch(text) or SDF_HEADER.match(text) \
                        or SDF_WIDTH.match(text):
                    continue
                unparsed.append(f"line {number}: {text[:100]}")
        if unparsed:
            raise CheckError(f"{len(unparsed)} lines of {path} are not understood, for example\n    "
                             + "\n    ".join(unparsed[:5]))
        if not self.arcs:
            raise CheckError(f"{path} has no INTERCONNECT delays; write it from the routed netlist")

    def unit(self, number):
        if self.scale is None:
            raise CheckError(f"the SDF file gives a delay on line {number} before its TIMESCALE")
        return self.scale


# netlist

class Design:
    """Cells of the routed netlist, the driver and users of each net and the clock on each clock port."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
            module = next(iter(modules.values()))
            self.cells = module["cells"]
            netnames = module["netnames"]
        except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
            raise CheckError(f"cannot read the routed netlist {path}: {error}")
        if len(modules) != 1:
            raise CheckError(f"the routed netlist has {len(modules)} modules; nextpnr writes one flat top")
        self.net_of = {}
        for name, net in netnames.items():
            for bit in net.get("bits", []):
                if isinstance(bit, int) and (bit not in self.net_of or name.startswith("$glbnet$")):
                    self.net_of[bit] = name
        self.driver = {}
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def clock(self, cell, port):
        bit = self.bit(cell, port)
        return None if bit is None else source_net(self.net_of.get(bit, f"net {bit}"))

    def lut_rams(self):
        return [name for name, cell in self.cells.items()
                if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM"]

    def block_rams(self):
        return [name for name, cell in self.cells.items() if cell["type"] == "DP16KD"]


# paths

class Paths:
    """Longest routed delays forward from a RAM output and backward to a RAM input."""

    def __init__(self, design, delays):
        self.design = design
        self.delays = delays
        self.into = collections.defaultdict(list)
        for (instance, start), ends in delays.paths.items():
            for end, delay in ends:
                self.into[(instance, end)].append((start, delay))
        self.clock_ports = collections.defaultdict(set)
        for (cell, port), (clock, _) in delays.setups.items():
            self.clock_ports[cell].add(clock[1])
        self.forward_memo = {}
        self.backward_memo = {}
        self.missing = set()
        self.untimed = set()
        self.pins = 0

    def arc(self, source, sink):
        """Routed delay of one net arc, or None where the SDF file lacks it."""
        entry = self.delays.arcs.get(sink)
        if entry is None or entry[0] != source:
            self.missing.add(sink)
            return None
        return entry[1]

    def forward(self, pin, active=None):
        """Endpoints reached from an output pin, with the longest delay to each, setup included."""
        if pin in self.forward_memo:
            return self.forward_memo[pin]
        active = active if active is not None else set()
        if pin in active:
            raise CheckError(f"combinational loop through {pin[0]}")
        active.add(pin)
        reached = {}
        bit = self.design.bit(*pin)
        for cell, port in self.design.users.get(bit, []) if bit is not None else []:
            delay = self.arc(pin, (cell, port))
            if delay is None:
                continue
            if (cell, port) in self.delays.setups:
                (_, clock_port), setup = self.delays.setups[(cell, port)]
                key = (cell, port, self.design.clock(cell, clock_port))
                reached[key] = max(reached.get(key, 0.0), delay + setup)
                continue
            onward = self.delays.paths.get((cell, port), [])
            if not onward:
                # a path into an output pin is left to the I/O constraints
                if self.design.cells[cell]["type"] == "TRELLIS_IO":
                    self.pins += 1
                else:
                    self.untimed.add((cell, port))
            for output, through in onward:
                for key, rest in self.forward((cell, output), active).items():
                    reached[key] = max(reached.get(key, 0.0), delay + through + rest)
        active.discard(pin)
        self.forward_memo[pin] = reached
        return reached

    def backward(self, pin, active=None):
        """Launch clocks of an input pin, with the longest arrival from each clock edge."""
        if pin in self.backward_memo:
            return self.backward_memo[pin]
        active = active if active is not None else set()
        if pin in active:
            raise CheckError(f"combinational loop through {pin[0]}")
        active.add(pin)
        arrivals = {}
        bit = self.design.bit(*pin)
        source = self.design.driver.get(bit) if bit is not None else None
        delay = self.arc(source, pin) if source is not None else None
        if delay is not None:
            cell, _ = source
            clock_ports = self.clock_ports[cell] | {"CLK", "WCK", "CLKA", "CLKB"}
            # a cell without connected inputs drives a constant
            driver = self.design.cells[cell]
            constant = not any(bits and driver["port_directions"].get(port) == "input"
                               for port, bits in driver.get("connections", {}).items())
            if not self.into.get(source) and not constant and driver["type"] != "TRELLIS_IO":
                self.untimed.add(source)
            for start, through in self.into.get(source, []):
                if start in clock_ports:
                    clock = self.design.clock(cell, start)
                    arrivals[clock] = max(arrivals.get(clock, 0.0), delay + through)
                    continue
                for clock, arrival in self.backward((cell, start), active).items():
                    arrivals[clock] = max(arrivals.get(clock, 0.0), delay + through + arrival)
        active.discard(pin)
        self.backward_memo[pin] = arrivals
        return arrivals


def ram_group(name):
    return GROUP.sub("", name.split("$")[0]) or name


def main():
    # combinational cones of the full design are deeper than Python's default recursion
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist written by nextpnr after routing")
    parser.add_argument("sdf", help="SDF file that nextpnr wrote for the same routing")
    parser.add_argument("--periods", nargs="*", default=[], help="clock=ns pairs for clocks without a target")
    args = parser.parse_args()

    def progress(line):
        print(line, file=sys.stderr, flush=True)

    failures = []
    try:
        progress(f"ram crossings: reading {args.routed}")
        design = Design(args.routed)
        progress(f"ram crossings: reading {args.sdf}")
        delays = Delays(args.sdf)
        paths = Paths(design, delays)
        periods = {}
        for pair in args.periods:
            clock, _, value = pair.partition("=")
            periods[clock] = float(value)

        def period(clock):
            if clock in periods:
                return periods[clock]
            target = target_of(clock) if clock else None
            return 1000.0 / target if target else None

        # RAMs whose write and read clocks differ, or whose LUT-RAM read the router does not time
        rows = collections.defaultdict(lambda: {"write": 0.0, "read": 0.0, "cells": set(), "endpoints": 0})
        lut_rams = design.lut_rams()
        block_rams = design.block_rams()
        progress(f"ram crossings: {len(lut_rams)} LUT-RAM cells, {len(block_rams)} block RAMs")
        unread = []
        unused = 0
        for name in lut_rams:
            # skip the unused bits of a partly filled RAM, whose output drives nothing
            if not design.users.get(design.bit(name, "F")):
                unused += 1
                continue
            write_clock = design.clock(name, "WCK")
            reached = paths.forward((name, "F"))
            if not reached:
                unread.append(f"{name}.F reaches no register")
            write = 0.0
            for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                if port not in design.cells[name]["connections"]:
                    continue
                arrivals = paths.backward((name, port))
                setup = delays.setups.get((name, port), (None, 0.0))[1]
                for clock, arrival in arrivals.items():
                    if clock != write_clock:
                        failures.append(f"{name}.{port} is written from {clock}, not its write clock {write_clock}")
                    write = max(write, arrival + setup)
            for (cell, port, clock), delay in reached.items():
                row = rows[(ram_group(name), "LUT RAM", write_clock, clock)]
                row["read"] = max(row["read"], WRITE_CLOCK_TO_OUTPUT_NS + delay)
                row["write"] = max(row["write"], write)
                row["cells"].add(name)
                row["endpoints"] += 1
        for name in block_rams:
            clocks = {port: design.clock(name, port) for port in ("CLKA", "CLKB")}
            if clocks["CLKA"] == clocks["CLKB"]:
                continue

            # inputs timed to each port clock
            write = {"CLKA": 0.0, "CLKB": 0.0}
            for port in design.cells[name]["connections"]:
                if (name, port) not in delays.setups:
                    continue
                (_, clock_port), setup = delays.setups[(name, port)]
                for clock, arrival in paths.backward((name, port)).items():
                    if clock != clocks[clock_port]:
                        failures.append(f"{name}.{port} is driven from {clock}, not its port clock "
                                        f"{clocks[clock_port]}")
                    write[clock_port] = max(write[clock_port], arrival + setup)

            # Each used output is read on the clock that its clock-to-output
            # arc names. A 36-bit wide RAM gives all its data on port B's clock.
            for port, direction in design.cells[name]["port_directions"].items():
                if direction != "output" or not re.fullmatch(r"DO[AB]\d+", port):
                    continue
                if not design.users.get(design.bit(name, port)):
                    unused += 1
                    continue
                arcs = [(start, delay) for start, delay in paths.into.get((name, port), []) if start in clocks]
                if not arcs:
                    unread.append(f"{name}.{port} has no clock-to-output delay")
                    continue
                start, clock_to_output = arcs[0]
                other = "CLKB" if start == "CLKA" else "CLKA"
                for (cell, end, clock), delay in paths.forward((name, port)).items():
                    row = rows[(ram_group(name), "block RAM", clocks[other], clock)]
                    row["read"] = max(row["read"], clock_to_output + delay)
                    row["write"] = max(row["write"], write[other])
                    row["cells"].add(name)
                    row["endpoints"] += 1
        progress(f"ram crossings: {unused} RAM outputs drive nothing and were skipped")
    except CheckError as error:
        print(f"ram crossings: FAILED, {error}")
        return 1

    # one row per RAM, write clock and read clock
    print("| RAM | Kind | Write clock | Read clock | Cells | Read endpoints | Write ns | Read ns | Bound ns | Result |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    worst = {}
    for (group, kind, write_clock, read_clock), row in sorted(rows.items(), key=lambda item: [str(v) for v in item[0]]):
        write_period, read_period = period(write_clock), period(read_clock)
        if write_period is None or read_period is None:
            missing = write_clock if write_period is None else read_clock
            failures.append(f"no period for {missing}; give it with --periods")
            bound = None
        else:
            bound = min(write_period, read_period)
        ok = bound is not None and row["read"] <= bound and row["write"] <= write_period
        if bound is not None and not ok:
            failures.append(f"{group} from {write_clock} to {read_clock}: write {row['write']:.2f} ns (period "
                            f"{write_period:.2f}), read {row['read']:.2f} ns (bound {bound:.2f})")
        shown = f"{bound:.2f}" if bound is not None else "unknown"
        print(f"| {group} | {kind} | {write_clock} | {read_clock} | {len(row['cells'])} | {row['endpoints']} | "
              f"{row['write']:.2f} | {row['read']:.2f} | {shown} | {'met' if ok else 'FAILED'} |")
        pair = (write_clock, read_clock)
        worst[pair] = max(worst.get(pair, 0.0), row["read"])
    if worst:
        print()
        print("| Write clock | Read clock | Worst read ns |")
        print("|---|---|---|")
        for (write_clock, read_clock), delay in sorted(worst.items()):
            print(f"| {write_clock} | {read_clock} | {delay:.2f} |")
            progress(f"ram crossings: {write_clock} to {read_clock}, worst read {delay:.2f} ns")

    if paths.missing:
        shown = ", ".join(f"{cell}.{port}" for cell, port in sorted(paths.missing)[:5])
        failures.append(f"{len(paths.missing)} pins on RAM paths have no routed delay in the SDF file, "
                        f"for example {shown}")
    if paths.untimed:
        shown = ", ".join(f"{cell}.{port}" for cell, port in sorted(paths.untimed)[:5])
        failures.append(f"{len(paths.untimed)} pins on RAM paths have no cell delay in the SDF file, "
                        f"for example {shown}")
    if paths.pins:
        progress(f"ram crossings: {paths.pins} paths from RAM outputs to pins are left to the I/O constraints")
    for line in unread:
        failures.append(line)
    if not rows:
        failures.append("no RAM read path crosses clocks or reaches a register")
    print()
    for failure in failures[:40]:
        print(f"ram crossings: FAILED, {failure}")
    if len(failures) > 40:
        print(f"ram crossings: FAILED, {len(failures) - 40} more failures")
    print(f"ram crossings: {len(rows)} RAM and clock rows, {sum(row['endpoints'] for row in rows.values())} read "
          f"endpoints, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
