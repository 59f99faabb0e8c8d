"""Flat simulation model of a synthesized ECP5 netlist"""
import json
import re
from collections import defaultdict
from pathlib import Path

# Verilator ran out of memory on the netlist with one module instance per cell,
# so the LUTs, carries and flops are written out as plain assignments in one
# module, and every flop is a variable that the state tasks can read and load.

FLOP_DEFAULTS = {"GSR": "ENABLED", "CEMUX": "1", "CLKMUX": "CLK", "LSRMUX": "LSR", "SRMODE": "LSR_OVER_CE",
                 "REGSET": "RESET", "LSRMODE": "LSR"}
HANDLED = ("LUT4", "CCU2C", "TRELLIS_FF", "DCCA", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D", "$scopeinfo")
CHUNK = 2048


def parameter(value):
    """A JSON parameter as a string or an integer; yosys pads a string that looks like bits with a space."""
    if isinstance(value, int):
        return value
    if value and set(value) <= set("01xz"):
        return int(value.replace("x", "0").replace("z", "0"), 2)
    return value[:-1] if value.endswith(" ") else value


def verilog_parameter(value):
    if isinstance(value, str) and value and set(value) <= set("01xz"):
        return f"{len(value)}'b{value.replace('x', '0').replace('z', '0')}"
    value = parameter(value)
    return str(value) if isinstance(value, int) else f'"{value}"'


class Flattener:
    """Cells of the whole hierarchy with global net numbers, in the order of the campaign's flop list."""

    def __init__(self, path, top):
        self.modules = json.loads(Path(path).read_text())["modules"]
        self.top = top
        self.next_net = 1
        self.cells = []
        self.wires = []
        self.ports = self.modules[top]["ports"]
        mapping = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, int) and bit not in mapping:
                    mapping[bit] = self.fresh()
        self.top_map = mapping
        self.walk(top, [], mapping)

    def fresh(self):
        self.next_net += 1
        return self.next_net - 1

    def walk(self, module_name, path, mapping):
        module = self.modules[module_name]

        def net(bit):
            if isinstance(bit, str):
                return bit
            if bit not in mapping:
                mapping[bit] = self.fresh()
            return mapping[bit]

        for cell_name, cell in sorted(module["cells"].items()):
            kind = cell["type"]
            connections = {port: [net(b) for b in bits] for port, bits in cell["connections"].items()}
            if kind in HANDLED:
                if kind != "$scopeinfo":
                    self.cells.append({"path": path + [cell_name], "type": kind, "connections": connections,
                                       "parameters": cell.get("parameters", {})})
            elif kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
                # inputs first, so an output that repeats an input or a constant becomes a wire
                inner = {}
                ports = sorted(self.modules[kind]["ports"].items(), key=lambda item: item[1]["direction"] != "input")
                for port, info in ports:
                    for position, bit in enumerate(info["bits"]):
                        outer = connections[port][position]
                        if info["direction"] == "input":
                            if isinstance(bit, int):
                                inner.setdefault(bit, outer)
                        elif not isinstance(bit, int) or bit in inner:
                            if isinstance(outer, int):
                                self.wires.append((outer, bit if not isinstance(bit, int) else inner[bit]))
                        else:
                            inner[bit] = outer
                self.walk(kind, path + [cell_name], inner)
            else:
                raise SystemExit(f"netlist_model: no model for cell type {kind} ({'.'.join(path + [cell_name])})")


def signal(bit):
    if bit in ("0", "x", "z"):
        return "1'b0"
    if bit == "1":
        return "1'b1"
    return f"n{bit}"


def lut(init, inputs):
    """A LUT4 as a shift of its table, with constant inputs folded."""
    table = [(init >> k) & 1 for k in range(16)]
    kept = []

    # fold constant inputs, highest first, so the lower index bits keep their place
    for position in reversed(range(4)):
        bit = inputs[position]
        if bit in ("0", "1", "x", "z"):
            value = 1 if bit == "1" else 0
            table = [table[k] for k in range(len(table)) if ((k >> position) & 1) == value]
        else:
            kept.insert(0, bit)
    if all(v == table[0] for v in table):
        return f"1'b{table[0]}"
    number = sum(v << k for k, v in enumerate(table))
    if len(kept) == 1:
        return {2: f"n{kept[0]}", 1: f"!n{kept[0]}"}[number]
    names = ", ".join(signal(b) for b in reversed(kept))
    return f"1'({len(table)}'h{number:x} >> {{{names}}})"


def write_model(netlist, top, flop_paths, memory_paths, module_name):
    """Verilog text of the flat model. flop_paths and memory_paths give the numbering of the state."""
    flat = Flattener(netlist, top)
    lines = [f"// Flat model of {top}", "", f"module {module_name} ("]
    ports = []
    for name, info in flat.ports.items():
        width = len(info["bits"])
        direction = "input " if info["direction"] == "input" else "output"
        ranged = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  {direction} logic {ranged}{escape(name)}")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    # nets and ports
    declared = set()
    body = []
    outputs = []
    for name, info in flat.ports.items():
        width = len(info["bits"])
        for position, bit in enumerate(info["bits"]):
            target = f"{escape(name)}[{position}]" if width > 1 else escape(name)
            if info["direction"] == "input":
                if isinstance(bit, int):
                    body.append(f"  assign n{flat.top_map[bit]} = {target};")
            else:
                outputs.append((target, flat.top_map[bit] if isinstance(bit, int) else bit))

    flop_number = {tuple(path): index for index, path in enumerate(flop_paths)}
    memory_number = {tuple(path): index for index, path in enumerate(memory_paths)}
    flops = [None] * len(flop_paths)
    memories = [None] * len(memory_paths)
    aliases = {}

    # clock buffers with a constant enable are wires
    for cell in flat.cells:
        if cell["type"] == "DCCA" and cell["connections"]["CE"] == ["1"]:
            aliases[cell["connections"]["CLKO"][0]] = cell["connections"]["CLKI"][0]

    def resolve(bit):
        while bit in aliases:
            bit = aliases[bit]
        return bit

    def sig(bit):
        return signal(resolve(bit))

    groups = defaultdict(list)
    instances = []
    logs = []
    read_logs = {}
    carries = 0
    for cell in flat.cells:
        kind, pins, params = cell["type"], cell["connections"], cell["parameters"]
        if kind == "LUT4":
            init = parameter(params["INIT"])
            body.append(f"  assign n{pins['Z'][0]} = {lut(init, [resolve(pins[p][0]) for p in 'ABCD'])};")
        elif kind == "CCU2C":
            carries += 1
            carry = sig(pins["CIN"][0]) if "CIN" in pins else "1'b0"
            for half in (0, 1):
                init = parameter(params[f"INIT{half}"])
                inject = parameter(params.get(f"INJECT1_{half}", "YES")) == "YES"
                inputs = [resolve(pins[f"{p}{half}"][0]) for p in "ABCD"]
                table = f"l{carries}_{half}"
                body.append(f"  wire {table} = {lut(init, inputs)};")
                out = pins.get(f"S{half}", ["x"])[0]
                if isinstance(out, int):
                    body.append(f"  assign n{out} = {table}" + ("" if inject else f" ^ {carry}") + ";")
                generate = "1'b0" if inject else lut(init & 0xF, inputs[:2] + ["0", "0"])
                cout = f"c{carries}_{half}"
                body.append(f"  wire {cout} = (!{table} & {generate}) | ({table} & {carry});")
                carry = cout
            if isinstance(pins.get("COUT", ["x"])[0], int):
                body.append(f"  assign n{pins['COUT'][0]} = {carry};")
        elif kind == "DCCA":
            if pins["CE"] != ["1"]:
                body.append(f"  assign n{pins['CLKO'][0]} = {sig(pins['CLKI'][0])} & {sig(pins['CE'][0])};")
        elif kind == "TRELLIS_FF":
            settings = {key: parameter(params.get(key, default)) for key, default in FLOP_DEFAULTS.items()}
            number = flop_number[tuple(cell["path"])]
            q = pins["Q"][0]
            flops[number] = q
            clock = sig(pins["CLK"][0])
            edge = "negedge" if settings["CLKMUX"] == "INV" else "posedge"
            lsr = sig(pins["LSR"][0]) if "LSR" in pins else "1'b0"
            if settings["LSRMUX"] == "INV":
                lsr = f"!{lsr}"
            enable = sig(pins["CE"][0]) if "CE" in pins else "1'b1"
            ce = {"1": "1'b1", "0": "1'b0", "INV": f"!{enable}"}.get(settings["CEMUX"], enable)
            value = sig(pins["M"][0]) if settings["LSRMODE"] == "PRLD" else \
                ("1'b1" if settings["REGSET"] == "SET" else "1'b0")
            asynchronous = settings["SRMODE"] == "ASYNC" and lsr != "1'b0"
            initial = "1'b1" if value == "1'b1" else "1'b0"
            if value not in ("1'b0", "1'b1"):
                raise SystemExit("netlist_model: flop preload from M is not modelled")
            declared.add(q)
            body.append(f"  logic n{q} = {initial};")
            statement = f"n{q} <= {sig(pins['DI'][0])};"
            if ce != "1'b1":
                statement = f"if ({ce}) {statement}"
            if lsr != "1'b0":
                statement = f"if ({lsr}) n{q} <= {value}; else {statement}"
            statement = f"if (flop_load) n{q} <= flop_state[{number}]; else {statement}"
            key = (edge, clock, lsr if asynchronous else None)
            groups[key].append(statement)
        elif kind == "TRELLIS_DPR16X4":
            number = memory_number[tuple(cell["path"])]
            name = f"r{number}"
            memories[number] = ("lut", name)
            write_clock = sig(pins["WCK"][0])
            edge = "negedge" if parameter(params.get("WCKMUX", "WCK")) == "INV" else "posedge"
            enable = sig(pins["WRE"][0]) if "WRE" in pins else "1'b1"
            enable = {"1": "1'b1", "0": "1'b0", "INV": f"!{enable}"}.get(parameter(params.get("WREMUX", "WRE")),
                                                                       enable)
            data = "{" + ", ".join(sig(b) for b in reversed(pins["DI"])) + "}"
            write_address = "{" + ", ".join(sig(b) for b in reversed(pins["WAD"])) + "}"
            read_address = "{" + ", ".join(sig(b) for b in reversed(pins["RAD"])) + "}"
            body.append(f"  logic [3:0] {name} [16];")
            body.append(f"  initial for (int k = 0; k < 16; k++) {name}[k] = 4'd0;")
            body.append(f"  always @({edge} {write_clock}) if ({enable}) {name}[{write_address}] <= {data};")
            logs.append(f"  always @({edge} {write_clock}) if (memory_log && {enable} && $realtime <= memory_log_end)")
            logs.append(f'    $display("WRITE %m.{name} %0d %0.1f", {write_address}, $realtime);')
            read_logs.setdefault(read_address, []).append(name)
            for position, bit in enumerate(pins["DO"]):
                if isinstance(bit, int):
                    body.append(f"  assign n{bit} = {name}[{read_address}][{position}];")
        elif kind in ("DP16KD", "MULT18X18D"):
            if kind == "DP16KD":
                number = memory_number[tuple(cell["path"])]
                name = f"m{number}"
                memories[number] = ("ebr", name)
            else:
                name = f"x{len(instances)}"
            connections = []
            for port, bits in sorted(pins.items()):
                bit = bits[0]
                if re.fullmatch(r"(DO[AB]\d+|P\d+|SIGNEDP|RO[ABC]\d+|SRO[AB]\d+)", port):
                    connections.append(f".{port}({'n' + str(bit) if isinstance(bit, int) else ''})")
                else:
                    connections.append(f".{port}({sig(bit)})")
            settings = ", ".join(f".{key}({verilog_parameter(value)})" for key, value in sorted(params.items()))
            instances.append(f"  {kind} #({settings}) {name} ({', '.join(connections)});")
        else:
            raise SystemExit(f"netlist_model: unhandled cell {kind}")

    # LUT RAM log for choosing upset words. A read line gives a read address
    # with the times it was set and left, once for all cells that share it.
    if logs:
        lines.append("  bit  memory_log = 1'b0;")
        lines.append("  real memory_log_end = 1.0e12;")
        lines.append("")
        lines.append("  initial begin")
        lines.append('    memory_log = $test$plusargs("log_memory");')
        lines.append('    void\'($value$plusargs("log_to=%f", memory_log_end));')
        lines.append("  end")
        lines.append("")
    for number, (address, names) in enumerate(read_logs.items()):
        word, since = f"read_word_{number}", f"read_since_{number}"
        logs.append(f"  logic [3:0] {word} = 4'd0;")
        logs.append(f"  real {since} = 0.0;")
        logs.append(f"  always @({address}) if (memory_log && {address} != {word}) begin")
        logs.append(f"    if ($realtime > {since} && {since} <= memory_log_end)")
        logs.append(f'      $display("READ %m.{"+".join(names)} %0d %0.1f %0.1f", {word}, {since}, $realtime);')
        logs.append(f"    {word} = {address};")
        logs.append(f"    {since} = $realtime;")
        logs.append("  end")

    for target, bit in outputs:
        body.append(f"  assign {target} = {sig(bit)};")
    for target, bit in flat.wires:
        body.append(f"  assign n{target} = {sig(bit)};")

    missing = [flop_paths[k] for k, q in enumerate(flops) if q is None]
    if missing or any(m is None for m in memories):
        raise SystemExit(f"netlist_model: {len(missing)} flops of the list not found in the netlist")

    # declarations of every other net
    used = set()
    for line in body + instances + [s for statements in groups.values() for s in statements]:
        used.update(int(n) for n in re.findall(r"\bn(\d+)\b", line))
    for bit in sorted(used - declared):
        lines.append(f"  logic n{bit};")
    lines.append("")
    lines.extend(body)
    lines.append("")
    lines.extend(logs)
    lines.append("")
    lines.extend(instances)
    lines.append("")

    # Flops by clock and asynchronous reset. The testbench loads the flop
    # state through flop_load, so that every flop keeps one writer and
    # Verilator needs no shadow copy of the flops on every clock edge.
    count = len(flops)
    lines.append(f"  localparam int FLOPS = {count};")
    lines.append("  bit flop_state [FLOPS];")
    lines.append("  bit flop_load = 1'b0;")
    lines.append("")
    for (edge, clock, reset), statements in sorted(groups.items(), key=lambda g: str(g[0])):
        events = f"{edge} {clock} or posedge flop_load"
        if reset:
            events += f" or negedge {reset[1:]}" if reset.startswith("!") else f" or posedge {reset}"
        lines.append(f"  always @({events}) begin")
        lines.extend(f"    {s}" for s in statements)
        lines.append("  end")
        lines.append("")

    # flop state, read in chunks to keep the C++ functions small
    save_names = []
    for start in range(0, count, CHUNK):
        part = start // CHUNK
        lines.append(f"  function automatic void save_flops_{part}();")
        lines.extend(f"    flop_state[{k}] = n{flops[k]};" for k in range(start, min(count, start + CHUNK)))
        lines.append("  endfunction")
        save_names.append(f"save_flops_{part}")
    lines.append("  function automatic void save_flops();")
    lines.extend(f"    {name}();" for name in save_names)
    lines.append("  endfunction")
    lines.append("")

    # RAM contents: every EBR as 1024 words and its two output latches, every LUT RAM as 16 words
    offsets, total = [], 0
    for kind, name in memories:
        offsets.append(total)
        total += 1026 if kind == "ebr" else 16
    lines.append(f"  localparam int MEMORY_WORDS = {max(total, 1)};")
    lines.append("  logic [17:0] memory_state [MEMORY_WORDS];")
    lines.append("")
    lines.append("  function automatic void save_memories();")
    for (kind, name), offset in zip(memories, offsets):
        if kind == "ebr":
            lines.append(f"    for (int a = 0; a < 1024; a++) memory_state[{offset} + a] = {name}.storage[a];")
            lines.append(f"    memory_state[{offset + 1024}] = {name}.out_a;")
            lines.append(f"    memory_state[{offset + 1025}] = {name}.out_b;")
        else:
            lines.append(f"    for (int a = 0; a < 16; a++) memory_state[{offset} + a] = 18'({name}[a]);")
    lines.append("  endfunction")
    lines.append("  task automatic load_memories();")
    for (kind, name), offset in zip(memories, offsets):
        if kind == "ebr":
            lines.append(f"    for (int a = 0; a < 1024; a++) {name}.storage[a] = memory_state[{offset} + a];")
            lines.append(f"    {name}.out_a = memory_state[{offset + 1024}];")
            lines.append(f"    {name}.out_b = memory_state[{offset + 1025}];")
        else:
            lines.append(f"    for (int a = 0; a < 16; a++) {name}[a] = memory_state[{offset} + a][3:0];")
    lines.append("  endtask")
    lines.append("")

    # single upsets of RAM words; a flop upset is a load of the flop state with one bit inverted
    lines.append("  task automatic flip_memory(input int index, input int address, input int bit_index);")
    lines.append("    case (index)")
    for number, (kind, name) in enumerate(memories):
        array = f"{name}.storage" if kind == "ebr" else name
        lines.append(f"      {number}: {array}[address][bit_index] = !{array}[address][bit_index];")
    lines.append('      default: $fatal(1, "no memory %0d", index);')
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    layout = [{"kind": kind, "offset": offset, "words": 1026 if kind == "ebr" else 16}
              for (kind, _), offset in zip(memories, offsets)]
    return "\n".join(lines) + "\n", {"flops": count, "memory_words": total, "memories": layout}


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def sizes(layout):
    """Sizes of the state for the testbench, and where each memory starts in the memory state."""
    offsets = [memory["offset"] for memory in layout["memories"]] or [0]
    return (f"localparam int FLOPS = {layout['flops']};\n"
            f"localparam int MEMORY_WORDS = {max(1, layout['memory_words'])};\n"
            f"localparam int MEMORIES = {len(offsets)};\n"
            f"localparam int MEMORY_OFFSETS [MEMORIES] = '{{{', '.join(str(o) for o in offsets)}}};\n")
