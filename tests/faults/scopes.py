"""Protected blocks: sources, testbench, upset targets and verdicts"""
import bisect
import difflib
import math
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "faults"
RTL = ROOT / "rtl"

PACKAGES = [RTL / "core" / "algedi_pkg.sv", RTL / "common" / "secded_pkg.sv"]
COMMON = [RTL / "common" / name for name in
          ("sync_bits.sv", "reset_sync.sv", "vote3.sv", "secded_enc.sv", "secded_enc_staged.sv", "secded_dec.sv", "cdc_handshake.sv",
           "async_fifo.sv", "stream_fifo2.sv", "stream_slice.sv", "event_counter.sv")]


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"cannot plant {what}: the line to change was not found exactly once")
    return text.replace(old, new)


def with_planted_flag(files, out, broken):
    """The source list, with a readout that neither marks nor counts an uncorrectable SRAM codeword."""
    if broken != "flag":
        return files
    readout = RTL / "sram" / "sram_readout.sv"
    text = readout.read_text()
    text = replace_once(text, "? 16'h8000 : {{4{pair_data[lane][11]}}, pair_data[lane]};",
                        "? {{4{pair_data[lane][11]}}, pair_data[lane]} : {{4{pair_data[lane][11]}}, "
                        "pair_data[lane]};", "sample marker")
    text = replace_once(text, "record_increment = ones(read_uncorrectable);", "record_increment = 3'd0;",
                        "record count")
    text = replace_once(text, "packet_uncorrectable <= packet_uncorrectable + 10'(ones(read_uncorrectable));",
                        "packet_uncorrectable <= packet_uncorrectable;", "packet count")
    copy = out / "sram_readout.sv"
    copy.write_text(text)
    return [copy if f == readout else f for f in files]


def stimulus_counts(lines):
    counts = {}
    for line in lines:
        for key, value in re.findall(r"(\w+) (-?\d+)", line):
            counts[key] = int(value)
    return counts


class Scope:
    name = ""
    top = ""
    tb_top = ""
    tb_sources = []
    models = []
    slang_options = ""
    plusargs = []
    packages = []
    decoders = {}
    per_phase = 4
    compare_memories = True
    hashed_only = ()

    clean_plusargs = []
    failing = ("error", "output", "unrepaired", "corrupt", "not_flagged", "flagged_single")

    def prepare(self, out):
        pass

    def observe(self, design, text):
        pass

    def judge(self, outcome, job):
        if outcome["exit"] != 0 or outcome["differences"] is None:
            return "error"
        if outcome["differences"] > 0:
            return "output"
        if outcome["unrepaired"] > 0:
            return "unrepaired"
        return "masked"

    def flop_jobs(self, targets, times, rng, offset=0):
        order = list(range(len(targets)))
        rng.shuffle(order)
        jobs = []
        for slot, index in enumerate(order):
            flop = targets[index]
            phase, when = times[(slot + offset) % len(times)]
            jobs.append({"name": flop["name"], "flop": flop["index"], "time": when, "phase": phase,
                         "plusargs": [f"+flip={flop['index']}", f"+at={when}", "+early_exit"]})
        return jobs

    def jobs(self, targets, times, rng):
        return self.flop_jobs(targets, times, rng)

    def summarize(self, results):
        latency = sorted(r["repaired_ns"] - r["time"] for r in results if r["repaired_ns"] is not None)
        phases = {}
        for record in results:
            phases[record["phase"]] = phases.get(record["phase"], 0) + 1
        summary = {"runs_per_phase": phases}
        if latency:
            summary["repair"] = (f"{len(latency)} runs had every flop equal to the clean netlist again, "
                                 f"checked every 100 to 200 ns; latency median {latency[len(latency) // 2]:.0f} ns, "
                                 f"max {latency[-1]:.0f} ns")
        return summary


class Control(Scope):
    name = "control"
    top = "fault_control_block"
    tb_top = "fault_control_tb"
    packages = PACKAGES + [RTL / "ctrl" / "ctrl_pkg.sv"]
    decoders = {"ctrl_q": "ctrl_reg_t", "trig_q": "trig_reg_t"}
    per_phase = 6

    def __init__(self):
        self.tb_sources = [RTL / "core" / "algedi_pkg.sv", RTL / "ctrl" / "ctrl_pkg.sv", HERE / "fault_control_tb.sv"]

    def sources(self, out, broken):
        copy = RTL / "ctrl" / "ctrl_copy.sv"
        block = HERE / "fault_control_block.sv"
        if broken == "state_voter":
            # copy 0 keeps its own state instead of the majority
            text = copy.read_text()
            for part in ("ctrl_state", "trig_state", "ctrl_slice", "trig_slice"):
                source = part.replace("_slice", "_scrub")
                text = replace_once(text, f"assign {part}_voted = ", f"assign {part}_voted = COPY == 0 ? {source} : ",
                                    "state voter")
            copy = out / "ctrl_copy.sv"
            copy.write_text(text)
        if broken == "output_voter":
            # the interlock pin follows copy 0 alone
            text = replace_once(block.read_text(),
                                "assign permit = vote_bit(copy_permit[0], copy_permit[1], copy_permit[2]);",
                                "assign permit = copy_permit[0];", "output voter")
            block = out / "fault_control_block.sv"
            block.write_text(text)
        settings = RTL / "eth" / "eth_settings_sync.sv"
        if broken == "settings_vote":
            # the frame builders take copy 0's network settings alone
            text = replace_once(settings.read_text(),
                                "assign settings = (kept[0] & kept[1]) | (kept[0] & kept[2]) | (kept[1] & kept[2]);",
                                "assign settings = kept[0];", "settings vote")
            settings = out / "eth_settings_sync.sv"
            settings.write_text(text)
        return [*PACKAGES, RTL / "ctrl" / "ctrl_pkg.sv", *COMMON, copy, settings, block]

    def targets(self, design):
        # the copies and the Ethernet side's three stores of the network settings
        return [flop for flop in design.flops
                if flop["path"][0].startswith("g_copy[") or flop["path"][0] in ("tx_settings", "rx_settings")]

    def jobs(self, targets, times, rng):
        jobs = self.flop_jobs(targets, times, rng)

        # synchronizer and reset synchronizer flops of copy 0 once in every phase
        for number, flop in enumerate(targets):
            if flop["path"][0] == "g_copy[0].control" and ("sync" in flop["name"]):
                for phase, when in times[number % self.per_phase::self.per_phase]:
                    jobs.append({"name": flop["name"], "flop": flop["index"], "time": when, "phase": phase,
                                 "extra": "synchronizer", "plusargs": [f"+flip={flop['index']}", f"+at={when}",
                                                                       "+early_exit"]})
        return jobs

    def check_stimulus(self, clean):
        counts = stimulus_counts(clean["stimulus"])

        # The three reloads are those that follow the three trainings. The tap
        # reload 8,192 dp_clk cycles after a trailing edge never fires in this
        # stimulus, which is shorter than that delay, so no upset meets it.
        # Neither the three-word lead nor the false lead inside the glitch
        # pulse is numbered, so 11 pulse reports are sent (+show_infos).
        wanted = {"leads": 10, "trails": 4, "trips": 1, "permit_rises": 4, "losses": 1, "trainings": 3,
                  "reloads": 3, "infos": 11, "check": 1, "address": 1, "refused": 1, "ok": 20, "tx_changes": 10,
                  "rx_changes": 5}
        return [f"{key} {counts.get(key)} < {value}" for key, value in wanted.items() if counts.get(key, 0) < value]


class SramTmr(Scope):
    name = "sram_tmr"
    top = "sram_ctrl"
    tb_top = "fault_sram_tb"
    per_phase = 6
    runs_per_flop = 4

    def __init__(self):
        self.models = [HERE / "dp16kd_model.v"]
        self.tb_sources = [RTL / "core" / "algedi_pkg.sv", ROOT / "tests" / "unit" / "sram" / "sram_model.sv",
                           HERE / "fault_sram_tb.sv"]

    def sources(self, out, broken):
        files = [*PACKAGES, *COMMON, *sorted((RTL / "sram").glob("*.sv"))]
        if broken not in ("state_voter", "output_voter"):
            return files
        original = RTL / "sram" / "sram_tmr.sv"
        text = original.read_text()
        if broken == "state_voter":
            # copy 0 of every held register reloads its own value instead of the voted one
            text = replace_once(text, """      .d        (next),
      .q        (copy_q[copy])""", """      .d        (copy == 0 ? (load ? d : copy_q[0]) : next),
      .q        (copy_q[copy])""", "state voter")
        else:
            # the SRAM address and command pins follow copy 0 alone
            voter = "  assign voted = (copy_q[0] & copy_q[1]) | (copy_q[0] & copy_q[2]) | (copy_q[1] & copy_q[2]);\n"
            head, staged = text.split("module sram_tmr_staged", 1)
            text = head + "module sram_tmr_staged" + replace_once(staged, voter, "  assign voted = copy_q[0];\n",
                                                                  "output voter")
        copy = out / "sram_tmr.sv"
        copy.write_text(text)
        return [copy if f == original else f for f in files]

    def prepare(self, out):
        # stimulus and expected payloads of the controller's unit test
        case = out / "case"
        subprocess.run([sys.executable, str(ROOT / "tests" / "unit" / "sram" / "sram_cases.py"), "--out", str(case)],
                       check=True, stdout=subprocess.DEVNULL)
        self.plusargs = [f"+stimulus={case / 'stimulus.txt'}", f"+expected={case / 'expected.txt'}"]

        # The unit test flips header store and packet buffer words of the
        # records it labels flip, which this testbench leaves alone.
        labels = [line.split()[0] for line in (case / "expected.txt").read_text().splitlines() if line.strip()]
        self.expected_packets = len(labels)
        self.probe_packets = sum(label.startswith("flip") for label in labels)

    def targets(self, design):
        return [flop for flop in design.flops if flop["module"].startswith("sram_tmr_copy")]

    def jobs(self, targets, times, rng):
        jobs = []
        for round_index in range(self.runs_per_flop):
            for job in self.flop_jobs(targets, times, rng, round_index * len(targets)):
                job["round"] = round_index
                jobs.append(job)
        return jobs

    def check_stimulus(self, clean):
        counts = stimulus_counts(clean["stimulus"])
        problems = []
        wanted = self.expected_packets - self.probe_packets
        if counts.get("packets_ok", 0) < wanted:
            problems.append(f"only {counts.get('packets_ok')} of the unit test's {wanted} packets that need no "
                            f"internal probe were sent unchanged")
        if counts.get("packets_missing", 1):
            problems.append(f"{counts.get('packets_missing')} of the unit test's packets were never sent")
        if counts.get("bus_errors", 1):
            problems.append(f"{counts.get('bus_errors')} SRAM bus errors in the clean run")
        return problems


class CaptureFifo(Scope):
    name = "capture_fifo"
    top = "adc_capture"
    tb_top = "fault_capture_tb"
    per_phase = 6
    runs_per_flop = 6

    def __init__(self):
        self.models = [HERE / "dp16kd_model.v"]
        self.tb_sources = [RTL / "core" / "algedi_pkg.sv", HERE / "fault_capture_tb.sv"]

    def sources(self, out, broken):
        return [*PACKAGES, *COMMON, *sorted((RTL / "capture").glob("*.sv"))]

    def targets(self, design):
        # The copies keep no name of their own after synthesis; each feeds its
        # voter. The slip watch copies take the names of their next-state nets,
        # and the port B slip's synchronizers and rise flop are upset too.
        pattern = re.compile(r"port_b_fifo\.((write|read)_(copy|voted)|(watch|reader)_next_LUT4|g_reader_slip|reader_slipped)")
        return [flop for flop in design.flops if any(pattern.match(name) for name in flop["aliases"])]

    def jobs(self, targets, times, rng):
        jobs = []
        for round_index in range(self.runs_per_flop):
            for job in self.flop_jobs(targets, times, rng, round_index * len(targets)):
                job["round"] = round_index
                jobs.append(job)
        return jobs

    def check_stimulus(self, clean):
        counts = stimulus_counts(clean["stimulus"])
        return [] if counts.get("valid_words", 0) > 500 else [f"only {counts.get('valid_words')} valid sample words"]


SCOPES = {"control": Control, "sram_tmr": SramTmr, "capture_fifo": CaptureFifo}


def phase_of(times, when):
    name = times[0][0]
    for phase, start in times:
        if start <= when:
            name = phase
    return name


def encode_sample(data):
    """18-bit codeword {parity, check[4:0], data[11:0]} of 12 data bits."""
    positions = [p for p in range(3, 18) if p & (p - 1)][:12]
    check = 0
    for bit in range(5):
        for index, position in enumerate(positions):
            if (position >> bit) & 1:
                check ^= ((data >> index) & 1) << bit
    code = data | (check << 12)
    return code | ((bin(code).count("1") & 1) << 17)


class RamSram(SramTmr):
    """External SRAM words and the block RAM words of the SRAM controller."""
    name = "ram_words_sram"
    clean_plusargs = ["+log_memory"]
    samples = 110

    def sources(self, out, broken):
        return with_planted_flag(super().sources(out, None), out, broken)

    def prepare(self, out):
        # The unit test plants errors in its segment words and SRAM; here every
        # word starts clean, so an upset is exactly one or two bits of a codeword.
        super().prepare(out)
        case = out / "case"
        lines = []
        for line in (case / "stimulus.txt").read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "preload":
                continue
            if fields and fields[0] == "word":
                word = int(fields[1], 16)
                word = sum(encode_sample((word >> (18 * lane)) & 0xFFF) << (18 * lane) for lane in range(4))
                line = f"word {word:018x}"
            lines.append(line)
        (case / "stimulus_clean.txt").write_text("\n".join(lines) + "\n")
        self.plusargs = [f"+stimulus={case / 'stimulus_clean.txt'}", f"+expected={case / 'expected.txt'}"]

    def check_stimulus(self, clean):
        counts = stimulus_counts(clean["stimulus"])
        sent = counts.get("packets_ok", 0) + counts.get("packets_bad", 0)
        return [] if sent >= 40 and not counts.get("bus_errors", 1) else [f"only {sent} packets were sent"]

    def targets(self, design):
        return [{"name": "external SRAM"}] + design.memories

    def observe(self, design, text):
        self.sram_pairs = []
        self.ebr_writes = {}
        last_write = {}
        paths = {".".join(memory["path"]): index for index, memory in enumerate(design.memories)}
        for line in text.splitlines():
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("READ", "WRITE"):
                continue
            kind, where, address, when = fields[0], fields[1], int(fields[2]), float(fields[3])
            if where == "sram":
                if kind == "WRITE":
                    last_write[address] = when
                elif address in last_write and when - last_write[address] > 60:
                    self.sram_pairs.append((address, last_write.pop(address), when))
            elif ".golden." in where:
                path = where.split(".golden.", 1)[1].replace("\\", "").strip()
                if path in paths:
                    self.ebr_writes.setdefault(paths[path], []).append((address, when))
        self.design = design

    def jobs(self, targets, times, rng):
        jobs = []

        # external SRAM: a word written by a drain and read later, upset in between
        pairs = rng.sample(self.sram_pairs, min(len(self.sram_pairs), 2 * self.samples))
        for number, (address, written, read) in enumerate(pairs):
            when = int((written + (read - written) * rng.uniform(0.2, 0.8)) / 10) * 10 + 3.3
            lane = rng.randrange(4)
            bits = rng.sample(range(18 * lane, 18 * lane + 18), 2)
            double = number % 2 == 1
            arguments = [f"+sram_word={address}", f"+bit={bits[0]}", f"+at={when}"]
            if double:
                arguments.append(f"+bit2={bits[1]}")
            jobs.append({"name": f"SRAM word {address}", "memory": "external SRAM", "kind": "double" if double
                         else "single", "bits": bits if double else bits[:1], "time": when,
                         "phase": phase_of(times, when), "plusargs": arguments})

        # block RAM: one 18-bit word of a cell, upset after a write
        groups = {}
        for index, writes in self.ebr_writes.items():
            group = ".".join(self.design.memories[index]["path"]).rsplit(".", 2)[0]
            groups.setdefault(group, []).extend((index, address, when) for address, when in writes)
        for group, writes in sorted(groups.items()):
            picked = rng.sample(writes, min(len(writes), 2 * self.samples))
            for number, (index, address, written) in enumerate(picked):
                when = int((written + 25) / 10) * 10 + 3.3
                width = self.design.memories[index]["parameters"].get("DATA_WIDTH_A", "18")
                word = address + rng.randrange(2) if int(str(width), 2 if len(str(width)) > 8 else 10) == 36 \
                    else address
                bits = rng.sample(range(18), 2)
                double = number % 2 == 1
                arguments = [f"+memory={index}", f"+address={word}", f"+bit={bits[0]}", f"+at={when}"]
                if double:
                    arguments.append(f"+bit2={bits[1]}")
                jobs.append({"name": f"{'.'.join(self.design.memories[index]['path'])} word {word}",
                             "memory": group, "kind": "double" if double else "single",
                             "bits": bits if double else bits[:1], "time": when, "phase": phase_of(times, when),
                             "plusargs": arguments})
        return jobs

    def judge(self, outcome, job):
        fields = outcome.get("result_fields", {})
        if outcome["exit"] != 0 or not fields:
            return "error"
        if fields.get("corrupt", 0) or fields.get("packets_left", 0) or fields.get("upset_bus_errors", 0):
            return "corrupt"
        flagged = (fields.get("markers", 0) or fields.get("count_changes", 0) or fields.get("uncorrectable_more", 0)
                   or fields.get("header_flagged", 0))
        if job["kind"] == "single":
            return "flagged_single" if flagged else "masked"
        return "flagged" if flagged else "unobserved"

    def summarize(self, results):
        table = {}
        for record in results:
            row = table.setdefault(f"{record['memory']} {record['kind']}", {})
            row[record["verdict"]] = row.get(record["verdict"], 0) + 1
            if record["kind"] == "single" and record["result"].get("corrected_more", 0) > 0:
                row["counted by the scrubber"] = row.get("counted by the scrubber", 0) + 1
        return {"memories": table}


class RamCapture(CaptureFifo):
    """Port B FIFO words in LUT RAM."""
    name = "ram_words_capture"
    samples = 150

    def targets(self, design):
        return design.memories

    @staticmethod
    def codeword(module, memory, position):
        """Codeword (sample of the four in an entry) that one LUT RAM data bit belongs to."""
        for name in memory["data_names"][position]:
            found = re.match(r"port_b_fifo\.g_encode\[(\d)\]\.encoder\.(code|check)$", name)
            if found:
                return int(found.group(1))
        net = module["cells"][memory["path"][-1]]["connections"]["DI"][position]
        for name in ("b_bits", "port_b_fifo.b_bits", "port_b_fifo.write_code"):
            info = module["netnames"].get(name)
            if info and net in info["bits"]:
                offset = info["bits"].index(net)
                return offset // 18 if name.endswith("write_code") else offset % 4
        return None

    def observe(self, design, text):
        self.bits = {}
        module = design.modules[design.top]
        for index, memory in enumerate(design.memories):
            for position in range(len(memory["data_names"])):
                word = self.codeword(module, memory, position)
                if word is None:
                    raise SystemExit(f"{self.name}: bit {position} of {memory['path']} belongs to no known codeword")
                self.bits.setdefault(word, []).append((index, position))

    def jobs(self, targets, times, rng):
        jobs = []
        words = sorted(self.bits)
        for number in range(2 * self.samples):
            word = rng.choice(words)
            (first_cell, first_bit), (second_cell, second_bit) = rng.sample(self.bits[word], 2)
            address = rng.randrange(8)
            phase, when = rng.choice(times)
            when = when + 12.5 * rng.randrange(8)
            double = number % 2 == 1
            arguments = [f"+memory={first_cell}", f"+address={address}", f"+bit={first_bit}", f"+at={when}",
                         "+early_exit"]
            if double:
                arguments += [f"+memory2={second_cell}", f"+bit2={second_bit}"]
            jobs.append({"name": f"port B FIFO entry {address} codeword {word}", "memory": "port B FIFO",
                         "kind": "double" if double else "single", "time": when, "phase": phase,
                         "plusargs": arguments})
        return jobs

    def judge(self, outcome, job):
        fields = outcome.get("result_fields", {})
        if outcome["exit"] != 0 or outcome["differences"] is None:
            return "error"
        if job["kind"] == "single":
            return "output" if outcome["differences"] else "masked"
        if fields.get("bad_words", 0):
            return "not_flagged"
        if fields.get("valid_drops", 0):
            return "dropped"
        return "not_flagged" if outcome["differences"] else "unobserved"

    def summarize(self, results):
        table = {}
        for record in results:
            row = table.setdefault(f"{record['memory']} {record['kind']}", {})
            row[record["verdict"]] = row.get(record["verdict"], 0) + 1
        return {"memories": table}


SCOPES["ram_words"] = [RamSram, RamCapture]


class RamSegment(Scope):
    """Segment buffer halves in block RAM, at 256 clocks a half."""
    name = "ram_words_segment"
    top = "segment_buffer"
    tb_top = "fault_segment_tb"
    slang_options = "-G SEG_LOG2=8"
    clean_plusargs = ["+log_memory"]
    samples = 110

    def __init__(self):
        self.models = [HERE / "dp16kd_model.v"]
        self.tb_sources = [RTL / "core" / "algedi_pkg.sv", HERE / "fault_segment_tb.sv"]

    def sources(self, out, broken):
        segment = RTL / "segment"
        return [*PACKAGES, segment / "segment_pkg.sv", *COMMON,
                *sorted(p for p in segment.glob("*.sv") if p.name != "segment_pkg.sv")]

    def targets(self, design):
        return [memory for memory in design.memories if memory["type"] == "DP16KD"]

    def observe(self, design, text):
        paths = {".".join(memory["path"]): index for index, memory in enumerate(design.memories)}
        # a kept segment holds the words from the pretrigger before the trigger
        # word to the end of the half; the trigger arrives TRIGGER_LATENCY after its word
        lost = {int(line.split()[1]) for line in text.splitlines()
                if line.startswith("SEGMENT") and line.split()[3] == "1"}
        triggers = [float(line.split()[1]) - 33 * 12.5 for line in text.splitlines()
                    if line.startswith("TRIGGER") and int(line.split()[2]) not in lost]
        self.writes = []
        for line in text.splitlines():
            fields = line.split()
            if len(fields) != 4 or fields[0] != "WRITE" or ".golden." not in fields[1]:
                continue
            path = fields[1].split(".golden.", 1)[1].replace("\\", "").strip()
            when = float(fields[3])
            if path in paths and any(t - 40 * 12.5 <= when <= t + 214 * 12.5 for t in triggers):
                self.writes.append((paths[path], int(fields[2]), when))
        if not triggers or not self.writes:
            raise SystemExit(f"{self.name}: no segment words written around a trigger in the clean run")
        self.design = design

    def jobs(self, targets, times, rng):
        jobs = []
        picked = rng.sample(self.writes, min(len(self.writes), 2 * self.samples))
        for number, (index, address, written) in enumerate(picked):
            when = int((written + 20) / 10) * 10 + 3.3
            bits = rng.sample(range(18), 2)
            double = number % 2 == 1
            arguments = [f"+memory={index}", f"+address={address}", f"+bit={bits[0]}", f"+at={when}"]
            if double:
                arguments.append(f"+bit2={bits[1]}")
            jobs.append({"name": f"{'.'.join(self.design.memories[index]['path'])} word {address}",
                         "memory": "segment halves", "kind": "double" if double else "single",
                         "bits": bits if double else bits[:1], "time": when, "phase": phase_of(times, when),
                         "plusargs": arguments})
        return jobs

    def judge(self, outcome, job):
        fields = outcome.get("result_fields", {})
        if outcome["exit"] != 0 or not fields:
            return "error"
        if fields.get("corrupt", 0):
            return "corrupt"
        flagged = fields.get("markers", 0) or fields.get("uncorrectable_more", 0)
        if job["kind"] == "single":
            return "flagged_single" if flagged else "masked"
        return "flagged" if flagged else "unobserved"

    def check_stimulus(self, clean):
        counts = stimulus_counts(clean["stimulus"])
        return [] if counts.get("words", 0) > 1000 else [f"only {counts.get('words')} words drained"]

    summarize = RamSram.summarize


SCOPES["ram_words"] = [RamSram, RamCapture, RamSegment]


# datapath scope: the core's units around the copies, judged per pulse interval

WORD_NS = 12.5
FIRST_EDGE_NS = 6.25
DATAPATH_UNITS = [
    ("capture", r"^capture\."),
    ("hilbert", r"^hilbert\."),
    ("cordic", r"^cordic\."),
    ("unwrap and detection", r"^detection\."),
    ("fit", r"^fit\."),
    ("segment buffers", r"^g_segment\[\d\]\.segment\."),
    ("stream slices", r"^(g_segment\[\d\]\.(drain_out_slice|drain_in_slice|desc_slice)|fit_slice)\."),
    ("SRAM controller", r"^sram\.(?!manager\.|readout\.|headers\.)"),
    ("record manager", r"^sram\.manager\."),
    ("readout", r"^sram\.(readout|headers)\."),
    ("Ethernet", r"^ethernet\."),
    ("pulse crossing and resets", r"^(pulse_crossing|loss_seal_sync|\w+_reset)\.|^loss_seal_ack_all"),
    ("status counters", r"^counters_gray"),
]


# registers named only by the net between two units belong to the unit that drives it
DATAPATH_OUTPUTS = [
    ("capture", r"^(smp_word|smp_valid|train_result|a_clock_toggle|b_clock_toggle|adc_|engine_start)"),
    ("hilbert", r"^(i_word|q_word|iq_valid)"),
    ("cordic", r"^(phase_word|mag_word|polar_valid)"),
    ("unwrap and detection", r"^detect"),
    ("stream slices", r"^(drain_|desc|g_segment\[\d\]\.(mid_|desc_word))"),
    ("Ethernet", r"^eth_"),
]


def unit_of(flop):
    names = [flop["name"].lstrip("/").replace("/", ".")] + flop["aliases"]
    for unit, pattern in DATAPATH_UNITS:
        if any(re.search(pattern, name) for name in names):
            return unit
    for unit, pattern in DATAPATH_OUTPUTS:
        if any(re.search(pattern, name) for name in names):
            return unit
    return "other"


def sample_words(pulses, total_words, seed):
    """Eight 12-bit samples a word: IF pulses with a settling frequency step, and noise."""
    import numpy
    rng = numpy.random.default_rng(seed)
    count = 8 * total_words
    frequency = numpy.zeros(count)
    amplitude = numpy.zeros(count)
    noise_scale = numpy.ones(count)
    for pulse in pulses:
        start, length = 8 * pulse["word"] + pulse["lane"], 8 * pulse["words"]
        n = numpy.arange(length)
        frequency[start:start + length] = pulse["final_hz"] + pulse["step_hz"] * numpy.exp(-n / pulse["tau_samples"])
        envelope = numpy.minimum(1.0, numpy.minimum(n + 1, length - n) / 16.0)
        amplitude[start:start + length] = pulse["amplitude"] * envelope

        # a weak tail after the trailing edge, between mag_gate and mag_off
        tail = 8 * pulse.get("tail_words", 0)
        if tail:
            ramp = start + length - 16
            amplitude[ramp:start + length] = numpy.maximum(amplitude[ramp:start + length], pulse["tail_amplitude"])
            frequency[start + length:start + length + tail] = pulse["final_hz"]
            amplitude[start + length:start + length + tail] = pulse["tail_amplitude"]
            noise_scale[ramp:start + length + tail] = pulse["tail_noise"]
    phase = 2 * numpy.pi * numpy.cumsum(numpy.where(amplitude > 0, frequency, 160e6)) / 640e6
    values = numpy.rint(amplitude * numpy.sin(phase) + noise_scale * rng.normal(0.0, 25.0, count)).astype(int)
    values = numpy.clip(values, -2048, 2047) & 0xFFF
    lines = []
    for word in range(total_words):
        packed = 0
        for lane in range(8):
            packed |= int(values[8 * word + lane]) << (12 * lane)
        lines.append(f"{packed:024x}")
    return lines


def sent_numbers(golden, faulty):
    """Pulse numbers of the record frames of the upset run that the clean run did not send."""
    matcher = difflib.SequenceMatcher(a=[f["hash"] for f in golden], b=[f["hash"] for f in faulty], autojunk=False)
    return {frame["pulse"] for tag, _, _, f1, f2 in matcher.get_opcodes() if tag != "equal"
            for frame in faulty[f1:f2] if frame["port"] == 41001}


def spoiled_records(golden, faulty):
    """Pulse numbers of the records whose frames differ, from an alignment of the two frame lists.
    A record frame of the upset run whose pulse number the clean frames there do not have is named
    ("unknown", number)."""
    keys_golden = [f["hash"] for f in golden]
    keys_faulty = [f["hash"] for f in faulty]
    pulses = set()
    other = 0
    matcher = difflib.SequenceMatcher(a=keys_golden, b=keys_faulty, autojunk=False)
    for tag, g1, g2, f1, f2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        golden_part, faulty_part = golden[g1:g2], faulty[f1:f2]
        for frame in golden_part:
            if frame["port"] == 41001:
                pulses.add(frame["pulse"])
            else:
                other += 1
        known = {frame["pulse"] for frame in golden_part}
        for position, frame in enumerate(faulty_part):
            if frame["port"] != 41001:
                other += 1
            elif len(golden_part) == len(faulty_part):
                pulses.add(golden_part[position]["pulse"])
            elif frame["pulse"] not in known:
                pulses.add(("unknown", frame["pulse"]))
    return pulses, other



class Datapath(Scope):
    """Every flop of the units that are not triplicated, several upsets a run, one per upset interval."""
    name = "datapath"
    top = "fault_datapath_block"
    tb_top = "fault_datapath_tb"
    slang_options = "-G SEG_LOG2=6 -I rtl/dsp"
    seg_log2 = 6
    failing = ("error", "interlock", "records", "unrepaired", "persisting")
    interval_scope = True
    flat_model = True
    hashed_only = ("algedi_core.sv",)
    first_word = 1600
    period_words = 12800
    pulse_words = 160
    pulses = 16
    upset_every = 1

    def __init__(self):
        self.models = [HERE / "dp16kd_model.v", HERE / "cell_models.v"]
        # the packages come from the snapshot of the sources
        self.tb_sources = [ROOT / "tests" / "unit" / "sram" / "sram_model.sv", HERE / "fault_datapath_tb.sv"]
        self.packages = []

    def sources(self, out, broken):
        groups = ["capture", "common", "detect", "dsp", "fit", "segment", "sram", "eth"]
        files = [RTL / "core" / "algedi_pkg.sv", RTL / "common" / "secded_pkg.sv", RTL / "ctrl" / "ctrl_pkg.sv",
                 RTL / "eth" / "eth_pkg.sv", RTL / "segment" / "segment_pkg.sv"]
        for group in groups:
            files += sorted(p for p in (RTL / group).glob("*.sv")
                            if not p.name.endswith("_pkg.sv") and p.name != "flash_updater.sv")
        # derive the block from the core as it is now
        sys.path.insert(0, str(HERE))
        import make_datapath_block
        block = out / "fault_datapath_block.sv"
        block.write_text(make_datapath_block.derive((RTL / "core" / "algedi_core.sv").read_text()))
        return files + [RTL / "ctrl" / "ctrl_copy.sv", RTL / "dsp" / "hilbert_coeffs.svh", RTL / "core" / "algedi_core.sv",
                        block]

    def targets(self, design):
        # the copies, the SRAM address and control copies and the port B FIFO pointers are protected state
        pointer = re.compile(r"port_b_fifo\.(write|read)_(copy|voted)")
        settings_copy = re.compile(r"^/ethernet\.(rx|tx)_settings\.g_copy\[\d\]\.")
        flops = [flop for flop in design.flops if not flop["path"][0].startswith("g_copy[")
                 and not flop["module"].startswith("sram_tmr_copy")
                 and not settings_copy.match(flop["name"])
                 and not any(pointer.match(name) for name in flop["aliases"])]
        for flop in flops:
            flop["unit"] = unit_of(flop)
        return flops

    def timeline(self):
        pulses = []
        rng = random.Random(7)
        for number in range(self.pulses):
            pulses.append({"number": number, "word": self.first_word + number * self.period_words,
                           "words": self.pulse_words, "lane": rng.randrange(8),
                           "final_hz": 161e6 + rng.uniform(-3e5, 3e5),
                           "step_hz": rng.choice([-1, 1]) * rng.uniform(2e5, 6e5),
                           "tau_samples": rng.uniform(60, 250), "amplitude": rng.uniform(1300, 1700)})
        end_word = self.first_word + self.pulses * self.period_words
        return pulses, end_word

    @staticmethod
    def word_time(word):
        return FIRST_EDGE_NS + WORD_NS * word

    def prepare(self, out):
        pulses, end_word = self.timeline()
        (out / "samples.mem").write_text("\n".join(sample_words(pulses, end_word + 64, 11)) + "\n")
        self.pulse_list = pulses
        self.end_time = self.word_time(end_word)
        # checks 1 us before each leading edge and at the end; interval k + 1 holds pulse k
        self.checks = [int((self.word_time(p["word"]) - 1000.0) / 10) * 10 + 3.3 for p in pulses]
        self.checks.append(int((self.end_time - 100.0) / 10) * 10 + 3.3)
        state = out / ("clean_state" if self.name == "datapath" else f"clean_state_{self.name}")
        state.mkdir(exist_ok=True)
        self.plusargs = [f"+samples={out / 'samples.mem'}", f"+words={end_word + 64}", "+b_shift=6", "+pairing=0",
                         f"+end={self.end_time}", f"+reference={state}"]
        self.clean_plusargs = [f"+record={state}"]
        self.schedule_folder = out / "schedules"
        self.schedule_folder.mkdir(exist_ok=True)

    def windows(self, interval):
        """Upset windows of one interval: the pulse, the processing after it and the idle time."""
        pulse = self.pulse_list[interval - 1]
        lead = self.word_time(pulse["word"])
        trail = self.word_time(pulse["word"] + pulse["words"])
        stop = self.checks[interval]
        return [("pulse", lead - 200.0, trail + 200.0), ("processing", trail + 200.0, trail + 135000.0),
                ("idle", trail + 135000.0, stop - 200.0)]

    # runs and schedules

    sample_size = 1000
    long_lived = re.compile(r"(pointer|_ptr|count|state|mode|addr|entry|slot|pending|busy|held|settings|config|"
                            r"phase|toggle|level|open|armed|gray|index|length|total|number|timer|credit|fill)",
                            re.IGNORECASE)

    def register_of(self, flop):
        # a flop named after a cell's net belongs to the register before that suffix
        name = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4|MULT18X18D)_.*$", "", flop["name"])
        return re.sub(r"\[\d+\]$", "", name)

    def pick_targets(self, targets, rng):
        """A random sample spread by flop count, and one bit of every long-lived register besides."""
        picked = rng.sample(targets, min(self.sample_size, len(targets)))
        hit = {self.register_of(flop) for flop in picked}
        extra = {}
        for flop in targets:
            register = self.register_of(flop)
            if register not in hit and self.long_lived.search(register.rsplit("/", 1)[-1]):
                extra.setdefault(register, []).append(flop)
        for register in sorted(extra):
            flop = rng.choice(extra[register])
            flop["class"] = "long-lived"
            picked.append(flop)
        rng.shuffle(picked)
        return picked

    breaks_without_build = ("two_records",)
    broken = None
    planted_flop = re.compile(r"^/capture\.smp_word\[(9[0-5]|4[2-7])\]$")

    def planted_jobs(self, targets):
        """Sample flops of the capture output flipped in two pulses of one run, which must spoil two records."""
        picked = [flop for flop in targets if self.planted_flop.match(flop["name"])][:2]
        if not picked:
            raise SystemExit(f"{self.name}: no capture sample flop to plant two spoiled records")
        upsets = []
        for flop in picked:
            lead = self.word_time(self.pulse_list[0]["word"])
            again = self.word_time(self.pulse_list[1]["word"])
            upsets.append({"name": flop["name"], "flop": flop["index"], "unit": flop["unit"], "class": "planted",
                           "interval": 1, "pulse": 0, "window": "pulse", "time": int((lead + 300.0) / 10) * 10 + 3.3,
                           "again": int((again + 300.0) / 10) * 10 + 3.3})
        return [{"name": f"planted{number}", "single": True, "upsets": [upset]} for number, upset in enumerate(upsets)]

    upset_file = None

    def listed_jobs(self, targets):
        """Upsets named by flop and time in a file, packed into runs of one upset an interval."""
        by_name = {}
        for flop in targets:
            by_name.setdefault(flop["name"], []).append(flop)
        runs = []
        for line in Path(self.upset_file).read_text().splitlines():
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                raise SystemExit(f"{self.name}: upset line needs a flop and a time: {line}")
            name, when = fields[0], float(fields[1])
            flops = by_name.get(name) or by_name.get("/" + name)
            if not flops:
                raise SystemExit(f"{self.name}: {name} is no upset target of this netlist")
            if len(flops) > 1:
                raise SystemExit(f"{self.name}: {name} names {len(flops)} flops of this netlist")
            flop = flops[0]
            interval = next((k for k in range(1, self.pulses + 1) if self.checks[k - 1] < when < self.checks[k]), None)
            if interval is None:
                raise SystemExit(f"{self.name}: {when} ns lies in no upset interval")
            window = next((label for label, low, high in self.windows(interval) if low <= when < high), "lead-in")
            upset = {"name": flop["name"], "flop": flop["index"], "unit": flop["unit"], "class": "listed",
                     "interval": interval, "pulse": interval - 1, "window": window, "time": when}
            run = next((run for run in runs if all(u["interval"] != interval for u in run)), None)
            if run is None:
                run = []
                runs.append(run)
            run.append(upset)
        print(f"{self.name}: {sum(len(run) for run in runs)} listed upsets in {len(runs)} runs", flush=True)
        return [{"name": f"run{number}", "upsets": sorted(run, key=lambda u: u["interval"])}
                for number, run in enumerate(runs)]

    def interval_jobs(self, targets, rng):
        if self.broken == "two_records":
            return self.planted_jobs(targets)
        if self.upset_file:
            return self.listed_jobs(targets)
        picked = self.pick_targets(targets, rng)
        slots = [interval for interval in range(1, self.pulses + 1) if (interval - 1) % self.upset_every == 0]
        if self.pulses % self.upset_every:
            slots = slots[:-1]
        jobs = []
        for start in range(0, len(picked), len(slots)):
            upsets = []
            for interval, flop in zip(slots, picked[start:start + len(slots)]):
                window, low, high = rng.choices(self.windows(interval), weights=(4, 4, 2))[0]
                when = int(rng.uniform(low, high) / 10) * 10 + 3.3
                upsets.append({"name": flop["name"], "flop": flop["index"], "unit": flop["unit"],
                               "class": flop.get("class", "sample"), "interval": interval, "pulse": interval - 1,
                               "window": window, "time": when})
            jobs.append({"name": f"run{len(jobs)}", "upsets": upsets})
        return jobs

    def schedule(self, upsets):
        # every line has all seven fields, because the testbench reads a short last line as nothing
        events = []
        for number, when in enumerate(self.checks):
            events.append((when, f"C {when:.1f} 1 0 -1 -1 -1"))
        for upset in upsets:
            if "flop" in upset:
                for when in (upset["time"], upset.get("again")):
                    if when is not None:
                        events.append((when, f"F {when:.1f} {upset['flop']} 0 -1 -1 -1"))
            elif upset.get("memory") == "external SRAM":
                events.append((upset["time"], f"S {upset['time']:.1f} 0 {upset['address']} {upset['bits'][0]} "
                                              f"{upset['bits'][1] if len(upset['bits']) > 1 else -1} -1"))
            else:
                events.append((upset["time"], f"M {upset['time']:.1f} {upset['cell']} {upset['address']} "
                                              f"{upset['bits'][0]} {upset['bits'][1] if len(upset['bits']) > 1 else -1} "
                                              f"{upset.get('cell2', -1)}"))
        return "\n".join(line for _, line in sorted(events)) + "\n"

    def run_end(self, job):
        last = max(upset["interval"] for upset in job["upsets"]) + self.upset_every - 1
        return self.checks[min(last, self.pulses)] + 50.0

    def check_clean(self, seen):
        counts = stimulus_counts(seen["stimulus"])
        problems = []
        if counts.get("stream_errors", 1) or counts.get("valid_words", 0) < 1000 or counts.get("stream_offset", -1) < 0:
            problems.append("the capture does not deliver the sample stream")
        if counts.get("records", 0) != self.pulses:
            problems.append(f"{counts.get('records')} records for {self.pulses} pulses")
        if counts.get("refused", 1) or counts.get("check", 1) or counts.get("address", 1):
            problems.append("a register write was not taken")
        for interval, frames in seen["frames"]["g"].items():
            for frame in frames:
                if frame["port"] == 41001 and frame["pulse"] != interval - 1:
                    problems.append(f"a frame of pulse {frame['pulse']} left in interval {interval}")
                    break
        if len(seen["checks"]) != len(self.checks) or any(c["unchecked"] for c in seen["checks"].values()):
            problems.append(f"{len(seen['checks'])} of {len(self.checks)} check points recorded")
        if any(c.get("frame", 1) or c.get("train", 1) for c in seen["checks"].values()):
            problems.append("a frame or a training answer was under way at a check point")
        if not seen["permit_events"]:
            problems.append("the interlock pin was never sampled")
        return problems

    # judgement of one upset over its intervals

    def memory_groups(self, design):
        groups = {}
        for index, memory in enumerate(design.memories):
            path = ".".join(memory["path"])
            groups[index] = "header store" if ".headers." in f".{path}" else path.rsplit(".", 2)[0]
        return groups

    counter_flop = re.compile(r"(_gray|counter|corrected|uncorrectable|dropped|sent_count|lost_count|skipped)")

    def observe_design(self, design):
        self.groups = self.memory_groups(design)
        self.flop_names = [flop["name"] for flop in design.flops]

    def permit_events(self, run, clean, interval):
        """Interlock pin changes of an interval, without the return to the clean level after a state load."""
        events = list(run["permit_events"].get(interval, []))
        if interval - 1 in run["restored"] and events:
            loaded = self.checks[interval - 1]
            level = None
            for when, value in (e for k in sorted(clean["permit_events"]) for e in clean["permit_events"][k]):
                if float(when) < loaded:
                    level = value
            if float(events[0][0]) < loaded + 25.0 and events[0][1] == level:
                events = events[1:]
        return events

    def permit_differences(self, run, clean, intervals):
        return [f"interval {k}: {self.permit_events(run, clean, k)[:3]} against "
                f"{clean['permit_events'].get(k, [])[:3]}" for k in intervals
                if self.permit_events(run, clean, k) != clean["permit_events"].get(k, [])]

    @staticmethod
    def counter_differences(run, clean, interval):
        """Indices of the status counters that differ at a check."""
        mine, theirs = run["counter_words"].get(interval), clean["counter_words"].get(interval)
        if mine is None or theirs is None or mine == theirs:
            return []
        width = len(theirs)
        return [k for k in range(width // 4) if mine[width - 4 * (k + 1):width - 4 * k]
                != theirs[width - 4 * (k + 1):width - 4 * k]]

    def judge_interval(self, upset, run, clean, single=False):
        first = upset["interval"]
        if single:
            last = run["settled"] if run["settled"] is not None else self.pulses
        else:
            last = first + self.upset_every - 1
        intervals = range(first, last + 1)
        record = {**upset, "single": single}
        if last not in run["checks"]:
            return {**record, "verdict": "error", "detail": f"the run has no check {last}"}

        # records: frames sent in the interval, SRAM slots and header store entries
        pulses, other, sent = set(), 0, set()
        for interval in intervals:
            found, others = spoiled_records(clean["frames"]["g"].get(interval, []),
                                            run["frames"]["g"].get(interval, []))
            pulses |= found
            other += others
            sent |= sent_numbers(clean["frames"]["g"].get(interval, []), run["frames"]["g"].get(interval, []))
            for slot, (hard, soft) in run["sram"].get(interval, {}).items():
                if hard:
                    pulses.add(slot)
            header_bits = {}
            for cell, address, bits in run["memory"].get(interval, []):
                if self.groups.get(cell) == "header store" and int(address) < 1024:
                    word = int(address) // 2
                    header_bits[word] = header_bits.get(word, 0) + bits
            for word, bits in header_bits.items():
                if bits > 1:
                    pulses.add((word // 8) % 32)

        # interlock pin, counters and state left at the last check
        permit = self.permit_differences(run, clean, intervals)
        check = run["checks"][last]
        flops = [self.flop_names[int(index)] for index in run["flops"].get(last, [])]
        stale = sorted({self.groups.get(cell, str(cell)) for cell, address, bits in run["memory"].get(last, [])})
        record.update({"spoiled": sorted(str(p) for p in pulses), "other_frames": other, "permit_diffs": permit[:3],
                       "flops_left": flops[:10], "flops_left_count": check.get("flops", 0),
                       "memory_words_left": check.get("memories", 0), "other_left": run["other"].get(last, ""),
                       "stale_memories": stale, "settled_at": run["settled"],
                       "counters": sorted({c for k in intervals for c in self.counter_differences(run, clean, k)})})
        state_left = check.get("flops", 0) or check.get("memories", 0) or check.get("other", 0)
        # A record sent with a wrong pulse number shows as a clean record that
        # differs and an unknown one, so the count is the larger of the two sides.
        known = {p for p in pulses if not isinstance(p, tuple)}
        record["records"] = max(len(known), len(sent))
        if permit:
            record.update(verdict="interlock", detail=permit[0])
        elif record["records"] > 1:
            record.update(verdict="records", detail=f"{record['records']} records differ, "
                                                    f"pulses {record['spoiled']}")
        elif state_left and not single:
            record.update(verdict="pending", detail="")
        elif flops and all(self.counter_flop.search(name) for name in flops) \
                and check.get("flops", 0) <= 40 and not check.get("other", 0):
            record.update(verdict="counter", detail=f"status counter left different: {flops[0]}")
        elif check.get("flops", 0) or check.get("other", 0):
            record.update(verdict="unrepaired", detail=f"{check.get('flops', 0)} flops differ at the end, "
                                                       f"first {flops[0] if flops else run['other'].get(last)}")
        elif check.get("memories", 0):
            record.update(verdict="stale_words", detail=f"{check['memories']} words of {', '.join(stale)} "
                                                        "differ at the end")
        else:
            record.update(verdict="one_record" if record["records"] else "masked", detail=", ".join(record["spoiled"]))
        if other and record["verdict"] in ("masked", "stale_words"):
            record.update(verdict="one_record", detail=f"{other} frames other than records differ")
        return record

    def summarize(self, results):
        table = {}
        for record in results:
            row = table.setdefault(record["unit"], {})
            row[record["verdict"]] = row.get(record["verdict"], 0) + 1
        windows = {}
        for record in results:
            windows[record["window"]] = windows.get(record["window"], 0) + 1
        classes = sum(1 for record in results if record.get("class") == "long-lived")
        return {"units": table, "windows": windows, "long_lived_registers": classes,
                "single_reruns": sum(1 for record in results if record.get("single"))}


SCOPES["datapath"] = Datapath


# record packets as the RAM judge reads them, offsets into the UDP payload
RECORD_PORT = 41001
FIT_OFFSETS = (("leading", 20), ("trailing", 36))
FIT_BYTES = 16
FIT_STATUS = 10
FIT_UNCORRECTABLE = 0x40
SEGMENT_OFFSETS = (52, 60)
SEGMENT_FLAGS = 7
SEGMENT_BLANKED = 0x04
SEGMENT_ENTRY = 0x08
RECORD_UNCORRECTABLE = 68
PACKET_UNCORRECTABLE = 12
SAMPLES = 16
SAMPLE_MARK = 0x8000
SEGMENT_NAMES = ("leading", "trailing")

# Marks that a record may carry for a double error in each memory. A changed
# record passes only where every change in it carries one of its memory's
# marks, and a changed fit is explained by its own status bit 6 alone.
#   sample        the changed sample is sent as 0x8000
#   packet count  the sample packet's uncorrectable count is above the clean run's
#   record count  the header's uncorrectable count is above the clean run's
#   blanked       the changed segment's flags gain bit 2
#   entry         a segment's flags gain bit 3, its trigger entry was uncorrectable
#   fit status    the changed fit has status bit 6
#   frame error   the frame ends with tx_er, so the receiver drops it
# An echo reply is judged like a record packet. It must equal the clean run's
# reply or carry the frame error mark.
RAM_MARKS = {
    "external SRAM": ("sample", "packet count", "record count"),
    "segment 0 halves": ("sample", "packet count", "record count"),
    "segment 1 halves": ("sample", "packet count", "record count"),
    "readout packet buffer": ("sample", "record count"),
    "header store": ("packet count", "record count"),
    "Ethernet record FIFO": ("sample", "frame error"),
    "port B FIFO": ("blanked", "fit status"),
    "fit trace buffer 0": ("fit status",),
    "fit trace buffer 1": ("fit status",),
    "fit event queue": ("fit status",),
    "segment 0 trigger entry FIFO": ("entry",),
    "segment 1 trigger entry FIFO": ("entry",),
    "Ethernet receive buffer": ("frame error",),
}

# Block RAM words by memory: the width of the RTL word, and the width of the
# bit groups that every use of the word keeps inside one SECDED codeword. A
# packet buffer word holds either one 72-bit header codeword or four 18-bit
# sample codewords, so its groups are 18 bits wide.
RAM_CODEWORDS = {
    "Ethernet receive buffer": (13, 13),
    "Ethernet record FIFO": (40, 40),
    "header store": (72, 72),
    "readout packet buffer": (72, 18),
    "fit trace buffer 0": (36, 36),
    "fit trace buffer 1": (36, 36),
    "segment 0 halves": (18, 18),
    "segment 1 halves": (18, 18),
}


def payload_word(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big") if offset + 2 <= len(data) else None


def record_packets(frames):
    """Record frames by (pulse, segment, packet index, repeat); the header has segment -1."""
    packets = {}
    for frame in frames:
        if frame["port"] != RECORD_PORT:
            continue
        data = frame.get("payload")
        if not data:
            raise ValueError("a record frame has no payload in the log, so its flags cannot be read "
                             "(the runs need +frame_payload)")
        if frame["type"] == 1:
            key = (frame["pulse"], -1, 0)
        else:
            key = (frame["pulse"], data[3], payload_word(data, 8))
        repeat = sum(1 for other in packets if other[:3] == key)
        packets[key + (repeat,)] = frame
    return packets


def packet_name(key):
    if key[1] == -1:
        return "header"
    return f"{SEGMENT_NAMES[key[1]] if key[1] < 2 else f'segment {key[1]}'} packet {key[2]}"


def header_identity(frame):
    """Timestamp and slot of a header packet, which tell its pulse apart from every other."""
    data = frame["payload"]
    return data[8:17] if len(data) >= 17 else None


def renumbered_records(before, after):
    """Records that the upset run sent under a pulse number the clean run does not have, each paired with the
    clean run's record that is missing under its own number and has the same timestamp and slot."""
    missing = {header_identity(frame): key[0] for key, frame in before.items()
               if key[1] == -1 and key[3] == 0 and (key[0], -1, 0, 0) not in after}
    pairs = {}
    for key, frame in after.items():
        if key[1] == -1 and key[3] == 0 and (key[0], -1, 0, 0) not in before:
            identity = header_identity(frame)
            if identity is not None and identity in missing:
                pairs[key[0]] = missing.pop(identity)
    return pairs


def segment_gains(head_before, head_after, segment, bit):
    """Whether a segment's flags in the upset run's header gained a bit against the clean run's."""
    if head_after is None:
        return False
    flags = SEGMENT_OFFSETS[segment] + SEGMENT_FLAGS
    old = head_before["payload"][flags] if head_before and flags < len(head_before["payload"]) else 0
    return flags < len(head_after["payload"]) and bool(head_after["payload"][flags] & bit & ~old)


def record_changes(golden, faulty):
    """Every difference between the record packets of the clean and the upset run, each with the marks that
    the upset run's record carries for it. A record sent under a wrong pulse number is compared with the clean
    record of the same timestamp and slot."""
    before, after = record_packets(golden), record_packets(faulty)
    changes = []

    def change(key, what, marks):
        changes.append({"pulse": key[0], "what": f"{packet_name(key)}: {what}", "marks": set(marks)})

    # take a renumbered record's packets under the clean number
    renumbered = renumbered_records(before, after)
    after = {(renumbered.get(key[0], key[0]),) + key[1:]: frame for key, frame in after.items()}
    sent_as = {pulse: number for number, pulse in renumbered.items()}

    for key in sorted(set(before) | set(after)):
        old, new = before.get(key), after.get(key)
        old_head = before.get((key[0], -1, 0, 0))
        new_head = after.get((key[0], -1, 0, 0))
        old_count = payload_word(old_head["payload"], RECORD_UNCORRECTABLE) or 0 if old_head else 0
        new_count = payload_word(new_head["payload"], RECORD_UNCORRECTABLE) or 0 if new_head else 0
        record_marks = {"record count"} if new_count > old_count else set()

        # the entry flag marks its own segment's packets and the whole header
        entry_gained = [segment_gains(old_head, new_head, segment, SEGMENT_ENTRY) for segment in (0, 1)]
        if (entry_gained[key[1]] if key[1] in (0, 1) else any(entry_gained)):
            record_marks.add("entry")
        if key[0] in sent_as and key[1] == -1:
            change(key, f"sent under pulse number {sent_as[key[0]]}", record_marks)

        # missing and extra packets
        if new is None:
            change(key, "missing", record_marks)
            continue
        frame_marks = {"frame error"} if new.get("errored") else set()
        if old is None:
            change(key, "not in the clean run", record_marks | frame_marks)
            continue
        if old["payload"] == new["payload"]:
            if old["hash"] != new["hash"]:
                change(key, "frame differs outside its payload", frame_marks)
            continue
        old_data, new_data = old["payload"], new["payload"]

        # header: fits, segment descriptors and the other fields
        if key[1] == -1:
            skip = set(range(RECORD_UNCORRECTABLE, RECORD_UNCORRECTABLE + 2))
            for edge, offset in FIT_OFFSETS:
                skip |= set(range(offset, offset + FIT_BYTES))
                if old_data[offset:offset + FIT_BYTES] != new_data[offset:offset + FIT_BYTES]:
                    status = new_data[offset + FIT_STATUS] if offset + FIT_STATUS < len(new_data) else 0
                    marks = frame_marks | record_marks | ({"fit status"} if status & FIT_UNCORRECTABLE else set())
                    change(key, f"{edge} fit changed, status 0x{status:02x}", marks)
            for offset in SEGMENT_OFFSETS:
                flags = offset + SEGMENT_FLAGS
                if flags < min(len(old_data), len(new_data)):
                    skip.add(flags)
                    gained = new_data[flags] & ~old_data[flags]
                    if gained & SEGMENT_ENTRY:
                        change(key, f"segment flags 0x{old_data[flags]:02x} became 0x{new_data[flags]:02x}",
                               frame_marks | record_marks)
                    elif (old_data[flags] ^ new_data[flags]) & ~gained or gained & ~SEGMENT_BLANKED:
                        change(key, f"segment flags 0x{old_data[flags]:02x} became 0x{new_data[flags]:02x}",
                               frame_marks | record_marks)
                    elif gained:
                        change(key, "segment flags gained blanked", frame_marks | record_marks | {"blanked"})
            if new_count != old_count:
                change(key, f"uncorrectable count {old_count} became {new_count}", frame_marks | record_marks)
            fields = [k for k in range(max(len(old_data), len(new_data))) if k not in skip
                      and (old_data[k:k + 1] != new_data[k:k + 1])]
            if fields:
                change(key, f"bytes {fields[:6]} changed", frame_marks | record_marks)
            continue

        # sample packet: its header, then sample by sample
        old_packet = payload_word(old_data, PACKET_UNCORRECTABLE) or 0
        new_packet = payload_word(new_data, PACKET_UNCORRECTABLE) or 0
        packet_marks = {"packet count"} if new_packet > old_packet else set()
        if old_data[:PACKET_UNCORRECTABLE] != new_data[:PACKET_UNCORRECTABLE] \
                or old_data[PACKET_UNCORRECTABLE + 2:SAMPLES] != new_data[PACKET_UNCORRECTABLE + 2:SAMPLES] \
                or new_packet < old_packet:
            change(key, "packet header changed", frame_marks | packet_marks | record_marks)
        elif new_packet > old_packet:
            change(key, f"uncorrectable count {old_packet} became {new_packet}", frame_marks | packet_marks)
        blanked = set()
        if key[1] in (0, 1) and segment_gains(old_head, new_head, key[1], SEGMENT_BLANKED):
            blanked = {"blanked"}
        by_marks = {}
        for position in range(SAMPLES, max(len(old_data), len(new_data)), 2):
            old_sample, new_sample = payload_word(old_data, position), payload_word(new_data, position)
            if old_sample == new_sample:
                continue
            marks = frame_marks | packet_marks | record_marks | blanked
            if new_sample == SAMPLE_MARK:
                marks.add("sample")
            by_marks.setdefault(frozenset(marks), []).append((position - SAMPLES) // 2)
        for marks, samples in by_marks.items():
            change(key, f"{len(samples)} samples changed, first {samples[0]}", marks)
    return changes


def answer_changes(golden, faulty):
    """Every difference between the echo replies of the clean and the upset run, keyed by sequence number, each
    with the frame error mark where the upset run's reply ended with tx_er."""
    def answers(frames):
        found = {}
        for frame in frames:
            if frame["port"] != RECORD_PORT:
                key = (frame["pulse"], sum(1 for other in found if other[0] == frame["pulse"]))
                found[key] = frame
        return found

    before, after = answers(golden), answers(faulty)
    changes = []
    for key in sorted(set(before) | set(after)):
        old, new = before.get(key), after.get(key)
        marks = {"frame error"} if new and new.get("errored") else set()
        if new is None:
            what = "missing"
        elif old is None:
            what = "not in the clean run"
        elif old["hash"] != new["hash"]:
            what = "changed"
        elif new.get("errored") != old.get("errored"):
            what = "ended with tx_er"
        else:
            continue
        changes.append({"pulse": key[0], "what": f"echo reply {key[0]}: {what}", "marks": marks})
    return changes


class RamChip(Datapath):
    """Single and double errors in words of every RAM of the datapath block and the external SRAM."""
    name = "ram_chip"
    build_name = "datapath"
    failing = ("error", "interlock", "corrupt", "not_flagged", "unrepaired", "few_observed")
    upset_every = 1
    per_group = 40
    observed_minimum = 10

    def sources(self, out, broken):
        return with_planted_flag(super().sources(out, broken), out, broken)

    ram_intervals = 4

    # The trailing window runs until the first block whose gate is 0. A tail
    # at magnitude 2,500 (amplitude 190), between MAG_GATE (2,000) and
    # MAG_OFF (3,000), gives the trailing fit gated blocks, so that it reads
    # fit trace buffer 1. Its noise is a fifth of the pulse's, because at
    # full noise a sample of the tail reaches MAG_ON (4,000) often enough to
    # start a phantom pulse, and one below MAG_GATE closes the window. The
    # excursion check has ended by then (PULSE_END is 120 words).
    tail_words = 20
    tail_amplitude = 190
    tail_noise = 0.2

    def timeline(self):
        pulses, end_word = super().timeline()
        for pulse in pulses:
            pulse.update(tail_words=self.tail_words, tail_amplitude=self.tail_amplitude, tail_noise=self.tail_noise)
        return pulses, end_word

    # Echo requests keep the Ethernet receive buffer busy in the upset
    # intervals, at these offsets from the interval's start, away from the
    # pulse and the check points.
    echo_offsets = (8000.0, 40000.0, 80000.0, 120000.0)
    echo_payload = 36
    echo_first_byte = 38

    def prepare(self, out):
        # upsets go into the first intervals only, so the memory log stays short
        super().prepare(out)
        lines = []
        for interval in range(1, self.ram_intervals + 1):
            for offset in self.echo_offsets:
                lines.append(f"{self.checks[interval - 1] + offset:.1f} {len(lines) + 1} {self.echo_payload}")
        (out / "echo.txt").write_text("\n".join(lines) + "\n")
        self.echo_count = len(lines)
        self.plusargs += ["+frame_payload", f"+echo={out / 'echo.txt'}"]
        self.clean_plusargs += ["+log_memory", f"+log_to={self.checks[self.ram_intervals]}"]

    def check_clean(self, seen):
        problems = super().check_clean(seen)
        counts = stimulus_counts(seen["stimulus"])
        if counts.get("echo_requests") != self.echo_count or counts.get("echo_replies") != self.echo_count:
            problems.append(f"{counts.get('echo_replies')} echo replies to {counts.get('echo_requests')} requests, "
                            f"{self.echo_count} sent")
        return problems

    def observe_design(self, design):
        super().observe_design(design)
        self.design = design

    def observe_writes(self, text):
        """Writes and reads of the clean run by memory. Cell m<k> or r<k> of the model is memory k, and "sram"
        the external SRAM. A read line covers one word read from its first to its last time, and a LUT RAM
        read line names every cell with that read address."""
        self.writes, self.reads = {}, {}
        self.echo_spans = []
        for line in text.splitlines():
            fields = line.split()
            if fields and fields[0] == "ECHO" and len(fields) == 6:
                self.echo_spans.append((float(fields[2]), float(fields[3])))
                continue
            if not fields or fields[0] not in ("WRITE", "READ") or len(fields) != (4 if fields[0] == "WRITE" else 5):
                continue
            name = fields[1].rsplit(".", 1)[-1]
            if name == "sram":
                cells = ["sram"]
            elif fields[1].startswith("fault_datapath_tb.block.") and re.fullmatch(r"[mr]\d+(\+r\d+)*", name):
                cells = [int(part[1:]) for part in name.split("+")]
            else:
                continue
            address = int(fields[2])
            for cell in cells:
                if fields[0] == "WRITE":
                    self.writes.setdefault(cell, []).append((address, float(fields[3])))
                else:
                    self.reads.setdefault(cell, []).append((address, float(fields[3]), float(fields[4])))

    def interval_of(self, when):
        for number, check in enumerate(self.checks):
            if when < check:
                return number
        return len(self.checks)

    def ram_groups(self):
        """Cells of each RAM and the time span in a pulse interval in which its words are live."""
        groups = {}
        for index, memory in enumerate(self.design.memories):
            path = ".".join(memory["path"])
            if ".entry_fifo." in path:
                unit = int(re.search(r"g_segment\[(\d)\]", path).group(1))
                name = f"segment {unit} trigger entry FIFO"
            elif "port_b_fifo" in path:
                name = "port B FIFO"
            elif path.startswith("fit.events"):
                name = "fit event queue"
            elif path.startswith("fit.g_window"):
                name = f"fit trace buffer {path[13]}"
            elif ".segment.g_lane" in path:
                name = f"segment {path[10]} halves"
            elif path.startswith("sram.headers"):
                name = "header store"
            elif path.startswith("sram.readout.packet_buffer"):
                name = "readout packet buffer"
            elif path.startswith("ethernet.record_fifo"):
                name = "Ethernet record FIFO"
            elif path.startswith("ethernet.buffer_storage"):
                name = "Ethernet receive buffer"
            else:
                name = path
            groups.setdefault(name, []).append(index)
        return groups

    def busy_span(self, name, interval):
        """Time span of an interval in which a memory holds words of the pulse's record."""
        pulse = self.pulse_list[interval - 1]
        lead = self.word_time(pulse["word"])
        trail = self.word_time(pulse["word"] + pulse["words"])
        spans = {"segment 0 halves": (lead - 300.0, lead + 800.0),
                 "segment 1 halves": (trail - 300.0, trail + 800.0),
                 "fit trace buffer 0": (lead, trail), "fit trace buffer 1": (trail, trail + 2000.0),
                 "port B FIFO": (lead - 500.0, trail + 500.0),
                 "segment 0 trigger entry FIFO": (lead + 300.0, lead + 900.0),
                 "segment 1 trigger entry FIFO": (trail + 300.0, trail + 900.0),
                 "fit event queue": (lead + 300.0, trail + 60000.0)}
        return spans.get(name, (lead, self.checks[interval] - 2000.0))

    # The write port of a segment half also logs a read on every dp_clk edge
    # that writes nothing, and nothing takes that output. Only reads on the
    # sram_clk edges (period and phase in ns) reach the drain or the scrubber.
    read_grids = {"segment 0 halves": (10.0, 6.7), "segment 1 halves": (10.0, 6.7)}

    def drain_span(self, name, interval):
        """Time span in which the drain reads a segment half's words of the pulse, or None for other memories.
        The scrubber reads the other words of a half and counts no uncorrectable word, so a double error is
        observed only where the drain reads it."""
        pulse = self.pulse_list[interval - 1]
        edge = {"segment 0 halves": pulse["word"], "segment 1 halves": pulse["word"] + pulse["words"]}.get(name)
        if edge is None:
            return None
        return self.word_time(edge) + 700.0, self.word_time(edge) + 2400.0

    def echo_read(self, address, read):
        """Whether a receive buffer word is read for the body of an echo reply. A word holds two frame bytes, and
        the transmitter reads every word in turn, so only the reads of the body's words within a reply count."""
        first = self.echo_first_byte // 2
        last = (self.echo_first_byte + 4 + self.echo_payload - 1) // 2
        return first <= address <= last and any(start <= read <= end for start, end in self.echo_spans)

    def read_windows(self, name, cell):
        """Words of a cell that the clean run writes and reads again in one of the upset intervals, as
        (address, earliest upset, read, interval, in the busy span). An upset between the write and the read
        is read at that time, and the read lies 2 us or more before the interval's check."""
        writes = {}
        for address, when in self.writes.get(cell, []):
            writes.setdefault(address, []).append(when)
        for times in writes.values():
            times.sort()
        windows = []
        grid = self.read_grids.get(name)
        for address, first, last in self.reads.get(cell, []):
            if grid and abs((first - grid[1]) / grid[0] - round((first - grid[1]) / grid[0])) > 0.01:
                continue
            interval = self.interval_of(last)
            if not 1 <= interval <= self.ram_intervals or last > self.checks[interval] - 2000.0:
                continue
            times = writes.get(address, [])
            written = times[bisect.bisect_left(times, last) - 1] if times and times[0] < last else None
            if written is None:
                continue
            start = max(written, self.checks[interval - 1] + 50.0) + 10.0
            if self.upset_times(start, last)[0] > self.upset_times(start, last)[1]:
                continue
            if name == "Ethernet receive buffer":
                windows.append((address, start, last, interval, self.echo_read(address, last)))
                continue
            drain = self.drain_span(name, interval)
            if drain:
                windows.append((address, start, last, interval, drain[0] < first and last < drain[1]))
                continue
            low, high = self.busy_span(name, interval)
            windows.append((address, start, last, interval, low < last and start < high))
        return windows

    @staticmethod
    def upset_times(start, read):
        """First and last step of the 10 ns grid at 3.3 ns that lie from start to 2 ns before the read."""
        return math.ceil((start - 3.3) / 10), math.floor((read - 5.3) / 10)

    def aimed_upset(self, name, cell, window, double, rng):
        address, start, read, interval, _ = window
        when = 10 * rng.randint(*self.upset_times(start, read)) + 3.3
        upset = {"memory": name, "kind": "double" if double else "single", "interval": self.interval_of(when),
                 "pulse": self.interval_of(when) - 1, "unit": name, "class": "ram", "time": when, "read_at": read,
                 "window": "before a read"}
        if cell == "sram":
            lane = rng.randrange(4)
            bits = rng.sample(range(18 * lane, 18 * lane + 18), 2) if double else [rng.randrange(72)]
            upset.update(address=address, bits=bits, name=f"SRAM word {address} bits {bits}")
            return upset
        memory = self.design.memories[cell]
        if memory["type"] == "DP16KD":
            groups = self.codeword_groups(name, cell)

            # A 9-bit entry holds two words, and the log does not tell which
            # one the read takes, so the half is drawn first.
            if self.port_width(memory) == 9:
                half = rng.randrange(2)
                groups = {key: bits for key, bits in groups.items() if key[1] == half}
            if double:
                pairs = [key for key in sorted(groups) if len(groups[key]) >= 2]
                if not pairs:
                    raise SystemExit(f"{self.name}: {name} cell {'.'.join(memory['path'])} has no two stored bits "
                                     "in one codeword")
                key = pairs[0] if len(pairs) == 1 else rng.choices(pairs, [len(groups[k]) for k in pairs])[0]
                entry, bits = key[0], rng.sample(groups[key], 2)
            else:
                entry, bit = rng.choice(sorted((key[0], bit) for key in groups for bit in groups[key]))
                bits = [bit]
            address += entry
        else:
            bits = rng.sample(range(4), 2) if double else [rng.randrange(4)]
        upset.update(cell=cell, address=address, bits=bits, name=f"{name} cell {cell} word {address} bits {bits}")
        return upset

    def port_width(self, memory):
        """Data width of a DP16KD, which must be one of 9, 18 and 36 on both ports."""
        parameters = memory["parameters"]
        widths = set()
        for port in "AB":
            value = str(parameters.get(f"DATA_WIDTH_{port}", "")).strip()
            if value:
                widths.add(int(value, 2) if set(value) <= set("01") else int(value))
        if len(widths) != 1 or widths - {9, 18, 36}:
            raise SystemExit(f"{self.name}: {'.'.join(memory['path'])} has data widths {sorted(widths)}, but only "
                             "one of 9, 18 and 36 on both ports is modelled")
        return widths.pop()

    def stored_bits(self, memory):
        """Storage bits of a DP16KD whose data input is driven, from the netlist, as (entry, bit, slice bit).
        Entry 1 is the odd storage word of a 36-bit word, bits 9 to 17 of a 9-bit entry are its second word, and
        the slice bit is the bit of the cell's own share of the RAM word."""
        module = self.design.modules[self.design.top]
        for part in memory["path"][:-1]:
            module = self.design.modules[module["cells"][part]["type"]]
        connections = module["cells"][memory["path"][-1]]["connections"]
        width = self.port_width(memory)

        def driven(port, bit):
            return any(isinstance(net, int) for net in connections.get(f"{port}{bit}", []))

        bits = []
        if width == 9:
            for bit in range(9):
                if driven("DIA", bit) or driven("DIB", bit):
                    bits += [(0, bit, bit), (0, 9 + bit, bit)]
        elif width == 18:
            bits = [(0, bit, bit) for bit in range(18) if driven("DIA", bit) or driven("DIB", bit)]
        else:
            # port A writes both halves, DIB carrying the upper one
            bits = [(0, bit, bit) for bit in range(18) if driven("DIA", bit)]
            bits += [(1, bit, 18 + bit) for bit in range(18) if driven("DIB", bit)]
        if not bits:
            raise SystemExit(f"{self.name}: {'.'.join(memory['path'])} stores no bit")
        return sorted(bits)

    def word_offset(self, name, memory):
        """First bit of the RAM word that a cell holds; yosys names each cell of a split memory
        <memory>.<row>.<slice>."""
        found = re.fullmatch(r".*\.(\d+)\.(\d+)", memory["path"][-1])
        if not found:
            raise SystemExit(f"{self.name}: cannot tell which bits of the {name} word {'.'.join(memory['path'])} "
                             "holds, because its name has no slice number")
        return int(found.group(2)) * self.port_width(memory)

    def codeword_groups(self, name, cell):
        """Stored bits of a block RAM cell by (entry, half, codeword group), the group counted in the RAM word."""
        memory = self.design.memories[cell]
        path = ".".join(memory["path"])
        if name not in RAM_CODEWORDS:
            raise SystemExit(f"{self.name}: no codeword layout is listed for the block RAM {name} ({path}), so its "
                             "double errors cannot be aimed")
        word_bits, group_bits = RAM_CODEWORDS[name]
        offset = self.word_offset(name, memory)
        nine = self.port_width(memory) == 9
        groups = {}
        for entry, bit, slice_bit in self.stored_bits(memory):
            word_bit = offset + slice_bit
            if word_bit >= word_bits:
                raise SystemExit(f"{self.name}: {path} stores bit {word_bit} of the {name} word, but the RTL word "
                                 f"has {word_bits} bits")
            groups.setdefault((entry, bit // 9 if nine else 0, word_bit // group_bits), []).append(bit)
        return groups

    def check_codewords(self, groups):
        """Stop on a block RAM whose codeword layout is not known or whose cells do not store its whole word."""
        for name in sorted(groups):
            cells = [cell for cell in groups[name] if self.design.memories[cell]["type"] == "DP16KD"]
            if not cells:
                continue
            stored = set()
            for cell in cells:
                memory = self.design.memories[cell]
                self.codeword_groups(name, cell)
                offset = self.word_offset(name, memory)
                stored |= {offset + slice_bit for _, _, slice_bit in self.stored_bits(memory)}
            word_bits, group_bits = RAM_CODEWORDS[name]
            if max(stored) + 1 != word_bits:
                raise SystemExit(f"{self.name}: the cells of the {name} store its word up to bit {max(stored)}, but "
                                 f"the RTL word has {word_bits} bits")
            print(f"{self.name}: {name}: {len(cells)} block RAM cells store {len(stored)} of the {word_bits} bits of "
                  f"a word, in codewords of {group_bits} bits", flush=True)

    def interval_jobs(self, targets, rng):
        groups = self.ram_groups()
        self.check_codewords(groups)
        groups["external SRAM"] = ["sram"]
        self.memory_names = sorted(groups)
        self.unplaced = []
        upsets = []

        # every upset goes to a word that the clean run reads again, in the memory's busy span where it can
        for name in self.memory_names:
            windows = [(cell, window) for cell in groups[name] for window in self.read_windows(name, cell)]
            busy = [item for item in windows if item[1][4]]
            pool = busy or windows
            if not pool:
                print(f"{self.name}: {name} fails, because the clean run reads none of its words again after a "
                      "write in the upset intervals", flush=True)
                self.unplaced.append(name)
                continue
            picked = rng.sample(pool, self.per_group) if len(pool) >= self.per_group \
                else [rng.choice(pool) for _ in range(self.per_group)]
            reads = len({(window[0], window[2]) for _, window in picked})
            cells = len({cell for cell, _ in picked})
            print(f"{self.name}: {name}: {len(windows)} cell words read after a write, {len(busy)} in its busy "
                  f"span, upsets aimed at {reads} reads in {cells} cells", flush=True)
            for number, (cell, window) in enumerate(picked):
                upsets.append(self.aimed_upset(name, cell, window, number % 2 == 1, rng))

        # one upset an interval, as many runs as the busiest interval needs
        by_interval = {}
        for upset in upsets:
            by_interval.setdefault(upset["interval"], []).append(upset)
        jobs = []
        while any(by_interval.values()):
            picked = [queue.pop() for queue in by_interval.values() if queue]
            jobs.append({"name": f"run{len(jobs)}", "upsets": sorted(picked, key=lambda u: u["time"])})
        return jobs

    def judge_interval(self, upset, run, clean, single=False):
        first = upset["interval"]
        if single:
            last = run["settled"] if run["settled"] is not None else self.pulses
        else:
            last = first
        intervals = range(first, last + 1)
        record = {**upset, "single": single}
        pulses, other = set(), 0
        for interval in intervals:
            found, others = spoiled_records(clean["frames"]["g"].get(interval, []),
                                            run["frames"]["g"].get(interval, []))
            pulses |= found
            other += others
        answers = answer_changes([frame for k in intervals for frame in clean["frames"]["g"].get(k, [])],
                                 [frame for k in intervals for frame in run["frames"]["g"].get(k, [])])
        permit = self.permit_differences(run, clean, intervals)
        flops = [self.flop_names[int(index)] for index in run["flops"].get(last, [])]
        counters = sorted({c for k in intervals for c in self.counter_differences(run, clean, k)})
        stored = sorted({slot for k in intervals for slot, (hard, soft) in run["sram"].get(k, {}).items() if hard})
        record.update({"spoiled": sorted(str(p) for p in pulses), "counters": counters, "stored_slots": stored,
                       "flops_left": flops[:10], "permit_diffs": permit[:3], "changes": []})
        if permit:
            record.update(verdict="interlock", detail=permit[0])
        elif flops and not single:
            record.update(verdict="pending", detail="")
        elif upset["kind"] == "single":
            if answers:
                record.update(verdict="corrupt", detail=answers[0]["what"])
            elif pulses or other:
                record.update(verdict="corrupt", detail=f"records of pulses {record['spoiled']} differ")
            elif flops and not all(self.counter_flop.search(name) for name in flops):
                record.update(verdict="unrepaired", detail=f"flops differ at the end, first {flops[0]}")
            else:
                record.update(verdict="masked", detail="")
        elif pulses or other or answers:
            self.judge_marks(record, upset, run, clean, intervals)
        elif counters:
            record.update(verdict="counted", detail=f"counters {counters}")
        elif stored:
            record.update(verdict="stored", detail=f"uncorrectable word left in slot {stored}")
        else:
            record.update(verdict="unobserved", detail="")

        # An aimed single error is read by the clean run's read, and a double
        # error is observed only where it changed a record or a counter.
        if upset["kind"] == "single":
            record["observed"] = record["verdict"] in ("masked", "corrupt") and upset.get("read_at") is not None
        else:
            record["observed"] = record["verdict"] in ("flagged", "not_flagged", "counted")
        return record

    def judge_marks(self, record, upset, run, clean, intervals):
        """Verdict of a double error that changed frames: each change must carry a mark of its memory."""
        allowed = RAM_MARKS.get(upset["memory"])
        if allowed is None:
            record.update(verdict="error", detail=f"no marks are listed for {upset['memory']}")
            return
        # Compare the frames of all judged intervals at once, because a record
        # whose fit took longer can leave its sample packets after the check.
        golden = [frame for k in intervals for frame in clean["frames"]["g"].get(k, [])]
        faulty = [frame for k in intervals for frame in run["frames"]["g"].get(k, [])]
        try:
            changes = record_changes(golden, faulty) + answer_changes(golden, faulty)
        except ValueError as error:
            record.update(verdict="error", detail=str(error))
            return
        unmarked = [change for change in changes if not change["marks"] & set(allowed)]
        record["changes"] = [f"pulse {c['pulse']} {c['what']}, marks {', '.join(sorted(c['marks'])) or 'none'}"
                             for c in changes][:10]
        if not changes:
            record.update(verdict="not_flagged", detail="frames differ in their order only")
        elif unmarked:
            record.update(verdict="not_flagged",
                          detail=f"{len(unmarked)} of {len(changes)} changes without a mark of this memory "
                                 f"({', '.join(allowed) or 'none defined'}), first pulse {unmarked[0]['pulse']} "
                                 f"{unmarked[0]['what']}, marks {', '.join(sorted(unmarked[0]['marks'])) or 'none'}")
        else:
            marks = sorted({mark for change in changes for mark in change["marks"] & set(allowed)})
            record.update(verdict="flagged", detail=f"{len(changes)} changes, marked by {', '.join(marks)}")

    def scope_failures(self, results):
        """A memory fails where fewer than observed_minimum of its single or of its double errors were observed."""
        failures = []
        for name in getattr(self, "memory_names", []):
            if name in self.unplaced:
                continue
            for kind in ("single", "double"):
                records = [r for r in results if r.get("memory") == name and r.get("kind") == kind]
                observed = sum(1 for r in records if r.get("observed"))
                if observed < self.observed_minimum:
                    failures.append({"verdict": "few_observed", "name": f"{name} {kind}", "unit": name,
                                     "memory": name, "kind": kind, "window": "-",
                                     "detail": f"{observed} of {len(records)} {kind} errors in {name} observed, "
                                               f"{self.observed_minimum} needed"})
        return failures

    def summarize(self, results):
        table = {}
        for record in results:
            row = table.setdefault(f"{record['memory']} {record['kind']}", {})
            row[record["verdict"]] = row.get(record["verdict"], 0) + 1
            if record.get("observed"):
                row["observed"] = row.get("observed", 0) + 1
            if record["kind"] == "single" and record.get("counters"):
                row["counted as corrected"] = row.get("counted as corrected", 0) + 1
        return {"memories": table}


SCOPES["ram_chip"] = RamChip
SCOPES["ram"] = [RamChip, RamSram, RamCapture, RamSegment]
