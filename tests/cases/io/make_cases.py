#!/usr/bin/env python3
"""I/O budget cases

Writes every case folder of this folder and stale_pins.rst. A case is a
reduced seed: report.json with only the I/O endpoints that the budgets read,
and the clock tree file of scripts/io_clock_tree.py.
"""

import copy
import json
import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
GENERATOR = "tests/cases/io/make_cases.py"


def endpoint(net, driver, port, cell, cell_port, low, high, event="<async>"):
    return {"net": net, "driver": driver, "port": port, "event": "posedge $glbnet$sram_clk",
            "endpoints": [{"cell": cell, "port": cell_port, "event": event, "delay": [low, high]}]}


COMMANDS = [f"sram_addr[{bit}]" for bit in range(19)] + ["sram_ce_n", "sram_we_n"]


def dq_pad(bit):
    return f"shell.g_sram_dq[{bit}].pad"


def dq_register(bit):
    return f"shell.g_sram_dq[{bit}].pad$IOL"


def good_report():
    nets = []

    # ADC delay line outputs into the gearing
    for port in "ab":
        for lane in range(12):
            cell = f"adc_{port}_data[{lane}]$tr_io$IOL"
            nets.append(endpoint(f"adc_{port}_data[{lane}]$TRELLIS_IO_IN", cell, "INDD", cell, "DI", 0.6, 0.6,
                                 event="posedge $glbnet$dp_clk"))

    # SRAM command voters, and the write data and enables into the DQ I/O registers
    for index, name in enumerate(COMMANDS):
        nets.append(endpoint(f"{name}$voted", f"queue.{name}$vote", "F", f"{name}$tr_io", "I",
                             2.1 + 0.05 * index, 2.4 + 0.1 * index))
    for bit in range(72):
        nets.append(endpoint(f"sram_dq_out[{bit}]", f"queue.write_data_q[4][{bit}]", "Q", dq_register(bit), "TXDATA0",
                             1.9 + 0.02 * bit, 2.0 + 0.03 * bit, event="posedge $glbnet$sram_clk"))
        nets.append(endpoint("shell.sram_dq_oe_LUT4_D_Z", "shell.sram_dq_oe_LUT4_D", "F", dq_register(bit), "TSDATA0",
                             2.2 + 0.01 * bit, 3.0 + 0.02 * bit, event="posedge $glbnet$sram_clk"))

    critical = [{"from": "<async>", "to": "posedge $glbnet$sram_clk",
                 "path": [{"type": "source", "delay": 0.0}, {"type": "routing", "delay": 1.9, "net": "sram_dq[5]$TRELLIS_IO_IN"},
                          {"type": "setup", "delay": 0.0}]}]
    return {"generator": GENERATOR, "critical_paths": critical, "detailed_net_timings": nets, "fmax": {},
            "utilization": {}}


def good_tree():
    def network(source, driver, io_sinks):
        return {"driver": f"$gbuf${source}", "source_net": source, "source_driver": driver, "feed_ns": 0.15,
                "users": 1000 + len(io_sinks), "routed_sinks": 1000 + len(io_sinks),
                "by_type": {"IOLOGIC": {"min_ns": 0.25, "max_ns": 0.25, "count": len(io_sinks)},
                            "TRELLIS_FF": {"min_ns": 0.284, "max_ns": 0.284, "count": 1000}},
                "io_sinks": {cell: 0.25 for cell in io_sinks}}

    clocks = {
        "$glbnet$sram_clk": network("sram_clk", ["shell.pll", "CLKOP"], [f"sram_clk_out[{i}]$tr_io$IOL" for i in range(2)]
                                    + [dq_register(bit) for bit in range(72)]),
        "$glbnet$eth_tx_clk": network("eth_tx_clk", ["shell.pll", "CLKOS"],
                                      [f"rgmii_txd[{i}]$tr_io$IOL" for i in range(4)] + ["rgmii_tx_ctl$tr_io$IOL"]),
        "$glbnet$shell.eth_tx_clk_90": network("shell.eth_tx_clk_90", ["shell.pll", "CLKOS2"], ["rgmii_txc$tr_io$IOL"]),
    }
    binary = "{:032b}".format
    params = {"CLKI_DIV": binary(1), "CLKFB_DIV": binary(2), "FEEDBK_PATH": "CLKOP",
              "CLKOP_DIV": binary(5), "CLKOP_CPHASE": binary(4), "CLKOP_FPHASE": binary(0),
              "CLKOS_DIV": binary(4), "CLKOS_CPHASE": binary(3), "CLKOS_FPHASE": binary(0),
              "CLKOS2_DIV": binary(4), "CLKOS2_CPHASE": binary(4), "CLKOS2_FPHASE": binary(0)}
    plls = {"shell.pll": {"params": params, "attrs": {},
                          "outputs": {"CLKI": "osc_50m$TRELLIS_IO_IN", "CLKOP": "sram_clk", "CLKOS": "eth_tx_clk",
                                      "CLKOS2": "shell.eth_tx_clk_90"}}}
    pads = {}
    for port in "ab":
        for lane in range(12):
            pads[f"adc_{port}_data[{lane}]$tr_io"] = {
                "pin": f"adc_{port}_data[{lane}]", "net": f"shell.adc_{port}_data[{lane}]",
                "loads": [{"cell": f"adc_{port}_data[{lane}]$tr_io$IOL", "port": "PADDI", "type": "IOLOGIC", "delay_ns": 0.05}]}
    for bit in range(72):
        pads[dq_pad(bit)] = {
            "pin": f"sram_dq[{bit}]", "net": f"sram_dq_in[{bit}]",
            "loads": [{"cell": f"queue.dq_in_q[{bit}]", "port": "M", "type": "TRELLIS_FF", "delay_ns": 0.8 + 0.01 * bit}]}
    for name in [f"rgmii_rxd[{i}]" for i in range(4)] + ["rgmii_rx_ctl"]:
        pads[f"{name}$tr_io"] = {"pin": name, "net": f"{name}$TRELLIS_IO_IN",
                                 "loads": [{"cell": f"{name}$tr_io$IOL", "port": "PADDI", "type": "IOLOGIC", "delay_ns": 0.05}]}

    # command pads from their voters, DQ pads from their I/O registers
    outputs = {}
    for name in COMMANDS:
        outputs[name] = {"cell": f"{name}$tr_io",
                         "drivers": {"I": {"cell": f"queue.{name}$vote", "port": "F", "type": "TRELLIS_COMB"}}}
    for bit in range(72):
        register = {"cell": dq_register(bit), "type": "SIOLOGIC", "clock": "$glbnet$sram_clk",
                    "modes": {"MODE": "IREG_OREG", "OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF"}}
        outputs[f"sram_dq[{bit}]"] = {"cell": dq_pad(bit), "drivers": {"IOLDO": dict(register, port="IOLDO"),
                                                                        "IOLTO": dict(register, port="IOLTO")}}
    return {"generator": GENERATOR, "clocks": clocks, "plls": plls, "input_pads": pads, "output_pads": outputs}


def write_case(name, report, tree):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report, separators=(",", ":")) + "\n")
    (folder / "io_clock_tree.json").write_text(json.dumps(tree, separators=(",", ":")) + "\n")
    print(f"make_cases: wrote {name}")


def with_forwarded_lead(tree):
    """The forwarded SRAM clocks moved to the PLL's fourth output, 1.5 ns ahead of sram_clk."""
    lead = copy.deepcopy(tree)
    binary = "{:032b}".format
    lead["plls"]["shell.pll"]["params"].update(CLKOS3_DIV=binary(5), CLKOS3_CPHASE=binary(8), CLKOS3_FPHASE=binary(2))
    lead["plls"]["shell.pll"]["outputs"]["CLKOS3"] = "shell.sram_clk_forward"
    sram_network = lead["clocks"]["$glbnet$sram_clk"]
    forwarded = {cell: sram_network["io_sinks"].pop(cell) for cell in list(sram_network["io_sinks"])
                 if cell.startswith("sram_clk_out")}
    lead["clocks"]["$glbnet$shell.sram_clk_forward"] = {
        "driver": "$gbuf$shell.sram_clk_forward", "source_net": "shell.sram_clk_forward",
        "source_driver": ["shell.pll", "CLKOS3"], "feed_ns": 0.15, "users": 2, "routed_sinks": 2,
        "by_type": {"IOLOGIC": {"min_ns": 0.25, "max_ns": 0.25, "count": 2}}, "io_sinks": forwarded}
    return lead


# the design's clocking: the forwarded SRAM clocks lead sram_clk by 1.5 ns
report, in_phase = good_report(), good_tree()
tree = with_forwarded_lead(in_phase)
write_case("good", report, tree)

# one SRAM address pad left out of the report
missing = copy.deepcopy(report)
missing["detailed_net_timings"] = [n for n in missing["detailed_net_timings"] if n["endpoints"][0]["cell"] != "sram_addr[18]$tr_io"]
write_case("missing_pad", missing, tree)

# a report routed without --detailed-timing-report
no_detail = copy.deepcopy(report)
del no_detail["detailed_net_timings"]
write_case("no_detail", no_detail, tree)

# a voter placed next to its pad, so the command changes before the SRAM's hold ends
fast = copy.deepcopy(report)
for net in fast["detailed_net_timings"]:
    if net["endpoints"][0]["cell"] == "sram_we_n$tr_io":
        net["endpoints"][0]["delay"] = [0.1, 0.2]
write_case("negative_hold", fast, tree)

# a clock tree file without its PLL
no_pll = copy.deepcopy(tree)
no_pll["plls"] = {}
write_case("no_pll", report, no_pll)

# a clock network that the global router left without routing, as nextpnr
# does without a message when no global that may feed logic is left
unrouted = copy.deepcopy(tree)
network = unrouted["clocks"]["$glbnet$eth_tx_clk"]
network.update(routed_sinks=0, by_type={}, io_sinks={})
write_case("unrouted_clock", report, unrouted)

# the forwarded SRAM clocks on sram_clk itself, so write data launched from
# the I/O registers change at the SRAM with the clock edge
write_case("forwarded_in_phase", report, in_phase)

# one DQ pad fed from fabric flops, as without the I/O registers
fabric = copy.deepcopy(tree)
fabric["output_pads"]["sram_dq[17]"]["drivers"] = {
    "I": {"cell": "queue.sram_dq_out[17]", "port": "Q", "type": "TRELLIS_FF"},
    "T": {"cell": "sram_dq[17]$tr_io$invert_T", "port": "F", "type": "TRELLIS_COMB"}}
del fabric["clocks"]["$glbnet$sram_clk"]["io_sinks"][dq_register(17)]
write_case("fabric_dq", report, fabric)

# the read data capture clock missing from the clock networks
no_fabric = copy.deepcopy(tree)
del no_fabric["clocks"]["$glbnet$sram_clk"]["by_type"]["TRELLIS_FF"]
write_case("no_capture_clock", report, no_fabric)

# a pin plan that no longer matches its LPF: sram_addr moved by hand
with tempfile.TemporaryDirectory() as folder:
    fresh = pathlib.Path(folder) / "pins.rst"
    subprocess.run([sys.executable, str(ROOT / "scripts" / "pin_plan.py"), "--lpf", str(ROOT / "tests/cases/lpf/good.lpf"),
                    "--top-sv", str(ROOT / "tests/cases/lpf/mini_top.sv"), "--out", str(fresh)],
                   check=True, capture_output=True)
    text = fresh.read_text()
moved = text.replace("``sram_addr``, out, D4, 7, PL14A", "``sram_addr``, out, D3, 7, PL14B")
assert moved != text
(HERE / "stale_pins.rst").write_text(f".. Written by {GENERATOR}, with sram_addr moved from D4 to D3.\n\n" + moved)
print("make_cases: wrote stale_pins.rst")
