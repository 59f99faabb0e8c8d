"""Protected blocks: sources, testbench, upset targets and verdicts"""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "faults"
RTL = ROOT / "rtl"

PACKAGES = [RTL / "core" / "algedi_pkg.sv", RTL / "common" / "secded_pkg.sv"]
COMMON = [RTL / "common" / name for name in
          ("sync_bits.sv", "reset_sync.sv", "vote3.sv", "secded_enc.sv", "secded_dec.sv", "cdc_handshake.sv",
           "async_fifo.sv")]


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"cannot plant {what}: the line to change was not found exactly once")
    return text.replace(old, new)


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
        return [*PACKAGES, RTL / "ctrl" / "ctrl_pkg.sv", *COMMON, copy, block]

    def targets(self, design):
        return [flop for flop in design.flops if flop["path"][0].startswith("g_copy[")]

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
        wanted = {"leads": 6, "trails": 4, "trips": 1, "permit_rises": 3, "losses": 1, "trainings": 2, "infos": 6,
                  "check": 1, "address": 1, "refused": 1, "ok": 20}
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
        return [*PACKAGES, *COMMON, *sorted((RTL / "sram").glob("*.sv"))]

    def prepare(self, out):
        # stimulus and expected payloads of the controller's unit test
        case = out / "case"
        subprocess.run([sys.executable, str(ROOT / "tests" / "unit" / "sram" / "sram_cases.py"), "--out", str(case)],
                       check=True, stdout=subprocess.DEVNULL)
        self.plusargs = [f"+stimulus={case / 'stimulus.txt'}", f"+expected={case / 'expected.txt'}"]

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
        # The unit test's pacing differs, so records cut by its mid-traffic reset
        # differ; the RTL reference run is the exact check.
        if counts.get("packets_ok", 0) < 30:
            problems.append(f"only {counts.get('packets_ok')} of the unit test's expected packets were sent")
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
        # the copies keep no name of their own after synthesis; each feeds its voter
        pattern = re.compile(r"port_b_fifo\.(write|read)_(copy|voted)")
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
        if outcome["exit"] != 0 or outcome["differences"] is None:
            return "error"
        if job["kind"] == "single":
            return "output" if outcome["differences"] else "masked"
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
