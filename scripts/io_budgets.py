#!/usr/bin/env python3
"""I/O timing budgets of a routed seed

Exit status 1 when a figure cannot be read or a margin is negative.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_targets import TARGETS_MHZ  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

DEFAULT_TIMING_DB = [
    "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json",
    "/usr/share/trellis/database/ECP5/timing/speed_8/cells.json",
]

SECTION = "I/O timing budgets"


class MissingFigure(Exception):
    pass


def step(message):
    print(f"io_budgets: {message}", flush=True)


# assumed figures, from the specification's table
def read_assumed(spec_path):
    with open(spec_path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    start = next((i for i, line in enumerate(lines)
                  if line.strip() == SECTION and i + 1 < len(lines) and set(lines[i + 1].strip()) == {"-"}), None)
    if start is None:
        raise MissingFigure(f"section '{SECTION}' not found in {spec_path}")
    end = next((i for i in range(start + 2, len(lines))
                if i + 1 < len(lines) and lines[i + 1].strip() and set(lines[i + 1].strip()) == {"-"}
                and len(lines[i + 1].strip()) >= len(lines[i].strip()) > 0), len(lines))
    rows = []
    for line in lines[start:end]:
        if re.match(r"^\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif rows and line.strip() and re.match(r"^\s{5,}\S", line):
            rows[-1][-1] += " " + line.strip()
    figures = {}
    for row in rows:
        symbol = re.fullmatch(r"``([a-z_0-9]+)``", row[0])
        if not symbol or len(row) < 3:
            continue
        value = re.fullmatch(r"(-?[0-9]+(?:\.[0-9]+)?) ns", row[-1])
        if not value:
            raise MissingFigure(f"assumed figure {symbol.group(1)} has no value in ns: {row[-1]!r}")
        if symbol.group(1) in figures:
            raise MissingFigure(f"assumed figure {symbol.group(1)} is given twice")
        figures[symbol.group(1)] = float(value.group(1))
    return figures


# device figures, from the speed grade's timing database
def read_device(path):
    with open(path, encoding="ascii") as handle:
        cells = json.load(handle)

    def path_delay(cell, source, sink):
        for entry in cells.get(cell, []):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return min(entry["rising"][0], entry["falling"][0]) / 1000, max(entry["rising"][2], entry["falling"][2]) / 1000
        raise MissingFigure(f"{cell} {source} to {sink} is not in {path}")

    def check(cell, pin, kind):
        for entry in cells.get(cell, []):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return entry[kind][2] / 1000
        raise MissingFigure(f"{cell} {kind} of {pin} is not in {path}")

    return {
        "obuf_33": path_delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
        "tbuf_33": path_delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD"),
        "ibuf_33": path_delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "obuf_25": path_delay("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD"),
        "ibuf_25": path_delay("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI"),
        "oddr_out": path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
        "oreg_out": path_delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
        "tsreg_out": path_delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO"),
        "iddr1_setup": check("IOLOGIC:MODE=IDDRX1F", "DI", "setup"),
        "iddr1_hold": check("IOLOGIC:MODE=IDDRX1F", "DI", "hold"),
        "iddr2_setup": check("IOLOGIC:MODE=IDDRX2F", "DI", "setup"),
        "iddr2_hold": check("IOLOGIC:MODE=IDDRX2F", "DI", "hold"),
        "slice_hold": max(check("SLOGICB", "M0", "hold"), check("SLOGICB", "DI0", "hold")),
    }


# routed figures
def arrivals(report, cell_pattern, port, count, what):
    """Return [min, max] arrival at the given pad or I/O logic port of every matching cell."""
    found = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            if endpoint.get("port") == port and re.fullmatch(cell_pattern, endpoint.get("cell", "")):
                delay = endpoint["delay"]
                low, high = (delay, delay) if isinstance(delay, (int, float)) else (min(delay), max(delay))
                if endpoint["cell"] in found:
                    low, high = min(low, found[endpoint["cell"]][0]), max(high, found[endpoint["cell"]][1])
                found[endpoint["cell"]] = (low, high)
    if len(found) != count:
        raise MissingFigure(f"{what}: {len(found)} of {count} arrivals in the report")
    return min(v[0] for v in found.values()), max(v[1] for v in found.values()), found


def pad_loads(tree, pin_pattern, count, what):
    """Return [min, max] routed delay from the input pad of every matching pin to its loads."""
    found = {}
    for pad, entry in tree["input_pads"].items():
        if re.fullmatch(pin_pattern, entry.get("pin", "")):
            if not entry["loads"]:
                raise MissingFigure(f"{what}: {pad} drives nothing")
            delays = [load["delay_ns"] for load in entry["loads"]]
            found[pad] = (min(delays), max(delays))
    if len(found) != count:
        raise MissingFigure(f"{what}: {len(found)} of {count} input pads in the clock tree file")
    return min(v[0] for v in found.values()), max(v[1] for v in found.values())


def output_registers(tree, pin_pattern, count, what):
    """Return the I/O logic cell of every matching pin whose pad takes data and tristate from its registers."""
    if "output_pads" not in tree:
        raise MissingFigure("the clock tree file has no output pads")
    cells = {}
    faults = []
    for pin, entry in sorted(tree["output_pads"].items()):
        if not re.fullmatch(pin_pattern, pin):
            continue
        drivers = entry["drivers"]
        data, tristate = drivers.get("IOLDO"), drivers.get("IOLTO")
        fabric = [f"{port} from {drivers[port]['cell']}" for port in ("I", "T") if port in drivers]
        if fabric:
            faults.append(f"{pin} is driven from the fabric ({', '.join(fabric)})")
        elif data is None or tristate is None or data["cell"] != tristate["cell"]:
            faults.append(f"{pin} lacks an I/O logic cell with both output registers")
        elif data["modes"].get("OUTREG.OUTREGMODE") != "FF" or data["modes"].get("TSREG.OUTREGMODE") != "FF":
            faults.append(f"{pin} I/O logic {data['cell']} is not in register mode ({data['modes']})")
        else:
            cells[pin] = data["cell"]
    if faults:
        raise MissingFigure(f"{what}: {len(faults)} pads not driven from their I/O registers, "
                            f"{'; '.join(faults[:3])}{' and more' if len(faults) > 3 else ''}")
    if len(cells) != count:
        raise MissingFigure(f"{what}: {len(cells)} of {count} pads driven from their I/O registers")
    return cells


def clock_network(tree, source):
    for name, entry in tree["clocks"].items():
        if entry.get("source_net") is not None and re.fullmatch(r"(.*\.)?" + re.escape(source), entry["source_net"]):
            return name, entry
    raise MissingFigure(f"no primary clock network carries {source}")


def io_insertion(tree, source, cell_pattern, count):
    name, entry = clock_network(tree, source)
    delays = [delay for cell, delay in entry["io_sinks"].items() if re.fullmatch(cell_pattern, cell)]
    if len(delays) != count:
        raise MissingFigure(f"{name}: {len(delays)} of {count} I/O logic sinks")
    return min(delays), max(delays)


def fabric_insertion(tree, source):
    name, entry = clock_network(tree, source)
    flops = entry["by_type"].get("TRELLIS_FF")
    if not flops:
        raise MissingFigure(f"{name} reaches no fabric register")
    return flops["min_ns"], flops["max_ns"]


def pll_phases(tree):
    """Return the phase in ns of every PLL output net, CLKOP at zero, and the output periods."""
    if len(tree["plls"]) != 1:
        raise MissingFigure(f"{len(tree['plls'])} PLLs in the routed netlist, one expected")
    pll = next(iter(tree["plls"].values()))

    def number(key):
        value = pll["params"].get(key)
        if value is None:
            raise MissingFigure(f"PLL parameter {key} not found")
        return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)

    if pll["params"].get("FEEDBK_PATH") != "CLKOP":
        raise MissingFigure(f"PLL feedback {pll['params'].get('FEEDBK_PATH')} is not CLKOP")
    reference = TARGETS_MHZ["osc_50m"]
    vco_mhz = reference / number("CLKI_DIV") * number("CLKFB_DIV") * number("CLKOP_DIV")
    vco_period = 1000 / vco_mhz
    phases = {}
    periods = {}
    zero = None
    for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        if output not in pll["outputs"]:
            continue
        divider = number(f"{output}_DIV")
        shift = (number(f"{output}_CPHASE") - (divider - 1) + number(f"{output}_FPHASE") / 8) * vco_period
        if output == "CLKOP":
            zero = shift
        net = pll["outputs"][output]
        phases[net] = shift
        periods[net] = divider * vco_period
    if zero is None:
        raise MissingFigure("PLL output CLKOP not connected")
    return {net: phase - zero for net, phase in phases.items()}, periods, vco_mhz


def net_phase(phases, source):
    for net, phase in phases.items():
        if re.fullmatch(r"(.*\.)?" + re.escape(source), net):
            return phase
    raise MissingFigure(f"no PLL output drives {source}")


def wrapped(phase, period):
    """Return a phase difference as the nearest edge, in [-period / 2, period / 2)."""
    return (phase + period / 2) % period - period / 2


def setup_of(report, capture):
    for path in report.get("critical_paths", []):
        if path.get("from") == "<async>" and re.fullmatch(r"posedge \$glbnet\$(.*\.)?" + re.escape(capture), path.get("to", "")):
            setups = [segment["delay"] for segment in path["path"] if segment.get("type") == "setup"]
            if setups:
                return setups[-1]
    raise MissingFigure(f"no input path into {capture} with its register setup in the report")


def run_clock_tree(seed_dir, lpf, out_path):
    routed = os.path.join(seed_dir, "routed.json")
    if not os.path.exists(routed):
        raise MissingFigure(f"{routed} does not exist")
    hook = os.path.join(os.path.dirname(os.path.abspath(__file__)), "io_clock_tree.py")
    step(f"reading the clock networks of {routed} through nextpnr")
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", routed, "--lpf", lpf,
         "--no-pack", "--no-place", "--no-route", "--run", hook],
        env=dict(os.environ, IO_CLOCK_TREE_OUT=out_path), capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out_path):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise MissingFigure(f"nextpnr could not read the clock networks (exit {result.returncode})\n{tail}")


class Budget:
    def __init__(self):
        self.rows = []
        self.missing = []

    def add(self, interface, path, terms):
        margin = sum(value for _, value in terms)
        self.rows.append((interface, path, terms, margin))

    def group(self, interface, build):
        """Add the budgets of one interface, or record why a figure of it could not be read."""
        try:
            build()
        except MissingFigure as error:
            self.missing.append((interface, str(error)))


def budgets(report, tree, device, assumed):
    def figure(name):
        if name not in assumed:
            raise MissingFigure(f"assumed figure {name} is not in the specification's table")
        return assumed[name]

    result = Budget()

    # clock networks without routing leave their registers unclocked
    for name, entry in tree["clocks"].items():
        if entry.get("users", 0) and not entry.get("routed_sinks", 0):
            result.missing.append(("clock networks", f"{name} has {entry['users']} loads and no routing"))

    # ADC ports: the eye left for the training, and the delay line's reach
    def adc():
        bit = 1000 / TARGETS_MHZ["dp_clk"] / 4
        for port in "ab":
            pattern = rf"adc_{port}_data\[\d+\]"
            low, high = pad_loads(tree, pattern, 12, f"ADC port {port.upper()} pads")
            inner_low, inner_high, _ = arrivals(report, pattern + r"\$tr_io\$IOL", "DI", 12,
                                                f"ADC port {port.upper()} delay lines")
            spread = (high + inner_high) - (low + inner_low)
            result.add(f"ADC port {port.upper()}", "eye left for training, against a 16-tap run", [
                ("bit period", bit), ("ADC data to DCO skew (assumed)", -figure("adc_dco_skew")),
                ("board lane skew (assumed)", -figure("adc_lane_skew")),
                ("IDDRX2F setup and hold (device)", -(device["iddr2_setup"] + device["iddr2_hold"])),
                ("pad to gearing spread (routed)", -spread),
                ("training residual (assumed)", -figure("delay_step")),
                ("16 taps", -16 * figure("delay_step"))])
        result.add("ADC ports", "delay line reach over one bit", [
            ("delay line range (assumed)", figure("delay_range")), ("bit period", -bit)])

    # SRAM: forwarded clock, commands and data at the SRAM pins, sram_clk edge at zero
    def sram():
        skew, jitter, board_skew = figure("clock_tree_skew"), figure("pll_jitter"), figure("board_skew")
        period = 1000 / TARGETS_MHZ["sram_clk"]
        phases = pll_phases(tree)[0]
        forward = [entry for entry in tree["clocks"].values()
                   if any(re.fullmatch(r"sram_clk_out\[\d\]\$tr_io\$IOL", cell) for cell in entry["io_sinks"])]
        if len(forward) != 1:
            raise MissingFigure(f"{len(forward)} clock networks reach the forwarded SRAM clock outputs, one expected")
        source = forward[0]["source_net"].split(".")[-1]
        forward_phase = wrapped(net_phase(phases, source) - net_phase(phases, "sram_clk"), period)
        io_low, io_high = io_insertion(tree, source, r"sram_clk_out\[\d\]\$tr_io\$IOL", 2)
        ff_low, ff_high = fabric_insertion(tree, "sram_clk")
        trace = figure("board_trace")
        clock_low = forward_phase + io_low + device["oddr_out"][0] + device["obuf_33"][0] + trace
        clock_high = forward_phase + io_high + device["oddr_out"][1] + device["obuf_33"][1] + trace
        step(f"SRAM forwarded clock on {source}, {forward_phase:+.3f} ns from sram_clk, "
             f"at the SRAM {clock_low:.3f} to {clock_high:.3f} ns")

        def at_sram(cells, port, count, what, buffer):
            low, high, _ = arrivals(report, cells, port, count, what)
            return ff_low + low + buffer[0] + trace, ff_high + high + buffer[1] + trace

        command = at_sram(r"sram_(addr\[\d+\]|ce_n|we_n)\$tr_io", "I", 21, "SRAM command pads", device["obuf_33"])
        paths = [("command", command)]

        # write data and enable leave the pins' own I/O registers on sram_clk
        write = enable = None
        try:
            registers = output_registers(tree, r"sram_dq\[\d+\]", 72, "SRAM write data")
            network_name, network = clock_network(tree, "sram_clk")
            missing = sorted(pin for pin, cell in registers.items() if cell not in network["io_sinks"])
            if missing:
                raise MissingFigure(f"SRAM write data: {len(missing)} DQ I/O registers not clocked by {network_name}, "
                                    f"{missing[0]} the first")
            insertion = [network["io_sinks"][cell] for cell in registers.values()]
            step(f"SRAM DQ I/O registers, sram_clk insertion {min(insertion):.3f} to {max(insertion):.3f} ns")
            write = (min(insertion) + device["oreg_out"][0] + device["obuf_33"][0] + trace,
                     max(insertion) + device["oreg_out"][1] + device["obuf_33"][1] + trace)
            enable = (min(insertion) + device["tsreg_out"][0] + device["tbuf_33"][0] + trace,
                      max(insertion) + device["tsreg_out"][1] + device["tbuf_33"][1] + trace)
            paths.append(("write data", (min(write[0], enable[0]), max(write[1], enable[1]))))
        except MissingFigure as error:
            result.missing.append(("SRAM write data", str(error)))

        for name, (low, high) in paths:
            result.add("SRAM", f"{name} setup at the SRAM", [
                ("period", period), ("forwarded clock at the SRAM, earliest", clock_low),
                (f"{name} at the SRAM, latest", -high), ("SRAM setup (assumed)", -figure("sram_setup")),
                ("clock tree skew (assumed)", -skew), ("board skew (assumed)", -board_skew),
                ("PLL jitter (assumed)", -jitter)])
            result.add("SRAM", f"{name} hold at the SRAM", [
                (f"{name} at the SRAM, earliest", low), ("forwarded clock at the SRAM, latest", -clock_high),
                ("SRAM hold (assumed)", -figure("sram_hold")), ("clock tree skew (assumed)", -skew),
                ("board skew (assumed)", -board_skew)])

        # read data leave at the forwarded clock and are taken one period later
        read_low, read_high = pad_loads(tree, r"sram_dq\[\d+\]", 72, "SRAM read data")
        register_setup = setup_of(report, "sram_clk")
        result.add("SRAM", "read data setup at the fabric register", [
            ("period", period), ("capture clock, earliest", ff_low),
            ("forwarded clock at the SRAM, latest", -clock_high),
            ("SRAM clock to output (assumed)", -figure("sram_clock_to_output")), ("board trace (assumed)", -trace),
            ("input buffer (device)", -device["ibuf_33"][1]), ("pad to register (routed)", -read_high),
            ("register setup (routed)", -register_setup), ("clock tree skew (assumed)", -skew),
            ("board skew (assumed)", -board_skew), ("PLL jitter (assumed)", -jitter)])
        result.add("SRAM", "read data hold at the fabric register", [
            ("forwarded clock at the SRAM, earliest", clock_low),
            ("SRAM output hold (assumed)", figure("sram_output_hold")), ("board trace (assumed)", trace),
            ("input buffer (device)", device["ibuf_33"][0]), ("pad to register (routed)", read_low),
            ("capture clock, latest", -ff_high), ("register hold (device)", -device["slice_hold"]),
            ("clock tree skew (assumed)", -skew), ("board skew (assumed)", -board_skew)])
        if enable is not None:
            result.add("SRAM", "bus release, read then write after the idle cycle", [
                ("period", period), ("DQ driven at the SRAM, earliest", enable[0]),
                ("forwarded clock at the SRAM, latest", -clock_high),
                ("SRAM clock to high impedance (assumed)", -figure("sram_clock_to_high_z"))])

    # RGMII transmit: TXC against the data at the PHY pins
    def rgmii_transmit():
        skew, jitter, board_skew = figure("clock_tree_skew"), figure("pll_jitter"), figure("board_skew")
        half_period = 1000 / TARGETS_MHZ["eth_tx_clk"] / 2
        phases = pll_phases(tree)[0]
        data_io = io_insertion(tree, "eth_tx_clk", r"rgmii_(txd\[\d\]|tx_ctl)\$tr_io\$IOL", 5)
        txc = [entry for entry in tree["clocks"].values() if "rgmii_txc$tr_io$IOL" in entry["io_sinks"]]
        if len(txc) != 1:
            raise MissingFigure(f"{len(txc)} clock networks reach the RGMII TXC output, one expected")
        source = txc[0]["source_net"].split(".")[-1]
        txc_io = io_insertion(tree, source, r"rgmii_txc\$tr_io\$IOL", 1)
        offset = wrapped(net_phase(phases, source) - net_phase(phases, "eth_tx_clk"), 2 * half_period)
        spread = (device["oddr_out"][1] + device["obuf_25"][1]) - (device["oddr_out"][0] + device["obuf_25"][0])
        step(f"RGMII TXC on {source}, {offset:+.3f} ns from the transmit data clock")
        result.add("RGMII", "transmit setup at the PHY", [
            ("TXC phase (routed PLL settings)", offset),
            ("clock insertion difference (routed)", txc_io[0] - data_io[1]),
            ("output path spread (device)", -spread), ("PHY setup (assumed)", -figure("phy_setup")),
            ("clock tree skew (assumed)", -skew), ("board skew (assumed)", -board_skew),
            ("PLL jitter (assumed)", -jitter)])
        result.add("RGMII", "transmit hold at the PHY", [
            ("half period", half_period), ("TXC phase (routed PLL settings)", -offset),
            ("clock insertion difference (routed)", data_io[0] - txc_io[1]), ("output path spread (device)", -spread),
            ("PHY hold (assumed)", -figure("phy_hold")), ("clock tree skew (assumed)", -skew),
            ("board skew (assumed)", -board_skew)])

    # RGMII receive: RXC through the primary network against the data into IDDRX1F
    def rgmii_receive():
        board_skew = figure("board_skew")
        low, high = pad_loads(tree, r"rgmii_(rxd\[\d\]|rx_ctl)", 5, "RGMII receive pads")
        result.add("RGMII", "receive setup at IDDRX1F", [
            ("data valid before RXC (assumed)", figure("phy_rx_valid_before")),
            ("RXC pin to IDDRX1F, earliest (assumed)", figure("rx_clock_insertion_min")),
            ("input buffer (device)", -device["ibuf_25"][1]), ("pad to IDDRX1F (routed)", -high),
            ("IDDRX1F setup (device)", -device["iddr1_setup"]), ("board skew (assumed)", -board_skew)])
        result.add("RGMII", "receive hold at IDDRX1F", [
            ("data valid after RXC (assumed)", figure("phy_rx_valid_after")),
            ("RXC pin to IDDRX1F, latest (assumed)", -figure("rx_clock_insertion_max")),
            ("input buffer (device)", device["ibuf_25"][0]), ("pad to IDDRX1F (routed)", low),
            ("IDDRX1F hold (device)", -device["iddr1_hold"]), ("board skew (assumed)", -board_skew)])

    result.group("ADC ports", adc)
    result.group("SRAM", sram)
    result.group("RGMII transmit", rgmii_transmit)
    result.group("RGMII receive", rgmii_receive)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seed_dir", help="folder with report.json and routed.json of one seed")
    parser.add_argument("--clock-tree", help="clock tree file written by scripts/io_clock_tree.py, made when absent")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--timing-db", help="Trellis cells.json of speed grade 8")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "algedi.lpf"))
    parser.add_argument("--terms", action="store_true", help="print every term of each budget")
    args = parser.parse_args()

    try:
        step(f"reading the assumed figures of {args.spec}")
        assumed = read_assumed(args.spec)
        step(f"{len(assumed)} assumed figures")
        timing_db = args.timing_db or next((p for p in DEFAULT_TIMING_DB if os.path.exists(p)), DEFAULT_TIMING_DB[0])
        if not os.path.exists(timing_db):
            raise MissingFigure(f"device timing database {timing_db} does not exist")
        step(f"reading the device figures of {timing_db}")
        device = read_device(timing_db)

        report_path = os.path.join(args.seed_dir, "report.json")
        if not os.path.exists(report_path):
            raise MissingFigure(f"{report_path} does not exist")
        step(f"reading {report_path}")
        with open(report_path, encoding="utf-8") as handle:
            report = json.load(handle)
        if not report.get("detailed_net_timings"):
            raise MissingFigure(f"{report_path} has no detailed net timing (route with --detailed-timing-report)")

        tree_path = args.clock_tree or os.path.join(args.seed_dir, "io_clock_tree.json")
        if not os.path.exists(tree_path):
            run_clock_tree(args.seed_dir, args.lpf, tree_path)
        step(f"reading {tree_path}")
        with open(tree_path, encoding="utf-8") as handle:
            tree = json.load(handle)
        for key in ("clocks", "plls", "input_pads", "output_pads"):
            if key not in tree:
                raise MissingFigure(f"{tree_path} has no {key}")

        result = budgets(report, tree, device, assumed)
    except MissingFigure as error:
        print(f"io_budgets: FAIL, {error}")
        return 1
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        print(f"io_budgets: FAIL, unreadable input: {error!r}")
        return 1

    # print every budget
    print()
    print("| Interface | Path | Margin ns | Result |")
    print("|---|---|---|---|")
    for interface, reason in result.missing:
        print(f"| {interface} | not formed | | FAILED, {reason} |")
    negative = 0
    for interface, path, terms, margin in result.rows:
        if not all(math.isfinite(value) for _, value in terms):
            print(f"io_budgets: FAIL, a term of {interface} {path} is not a number")
            return 1
        verdict = "met" if margin >= 0 else "NEGATIVE"
        negative += margin < 0
        print(f"| {interface} | {path} | {margin:.3f} | {verdict} |")
    if args.terms:
        for interface, path, terms, margin in result.rows:
            print()
            print(f"{interface}, {path}: {margin:.3f} ns")
            for name, value in terms:
                print(f"  {value:+8.3f}  {name}")
    print()
    if result.missing or negative:
        print(f"io_budgets: FAIL, {negative} of {len(result.rows)} margins negative, "
              f"{len(result.missing)} figure(s) not read")
        return 1
    if not result.rows:
        print("io_budgets: FAIL, no budget formed")
        return 1
    print(f"io_budgets: PASS, {len(result.rows)} margins, the smallest {min(r[3] for r in result.rows):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
