"""Interval judges of the datapath and RAM campaigns on recorded bad runs"""
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE.parents[1] / "tests" / "cases" / "faults"
sys.path.insert(0, str(HERE))

import campaign  # noqa: E402
import scopes  # noqa: E402


def judge(scope, case, upset, single=False, clean_case="clean_interval.log"):
    clean = campaign.parse_intervals((CASES / clean_case).read_text())
    run = campaign.parse_intervals((CASES / case).read_text())
    scope.groups = {}
    scope.flop_names = [f"flop{k}" for k in range(17)] + ["fit.engine.state[2]"]
    return scope.judge_interval(upset, run, clean, single=single)


def datapath_upset():
    return {"name": "fit.engine.state[2]", "flop": 17, "unit": "fit", "interval": 2, "pulse": 1,
            "window": "processing", "time": 170003.3}


def ram_upset(kind):
    return {"memory": "external SRAM", "kind": kind, "interval": 2, "pulse": 1, "unit": "external SRAM",
            "address": 16400, "bits": [3, 7], "time": 190003.3, "name": "SRAM word 16400"}


def test_two_records_fail():
    scope = scopes.Datapath()
    scope.upset_every = 2
    record = judge(scope, "two_records.log", datapath_upset())
    print(f"two records: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "records"
    assert record["spoiled"] == ["1", "2"]


def test_interlock_fails():
    record = judge(scopes.Datapath(), "permit_changed.log", datapath_upset())
    print(f"permit changed: {record['verdict']}")
    assert record["verdict"] == "interlock"


def test_one_record_passes():
    record = judge(scopes.Datapath(), "double_unflagged.log", datapath_upset())
    assert record["verdict"] == "one_record"
    assert "one_record" not in scopes.Datapath.failing


def test_missing_flag_fails():
    record = judge(scopes.RamChip(), "double_unflagged.log", ram_upset("double"))
    print(f"double error without a flag: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "not_flagged"
    assert record["verdict"] in scopes.RamChip.failing


def test_flag_passes():
    record = judge(scopes.RamChip(), "double_flagged.log", ram_upset("double"))
    print(f"double error with a flag: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"
    assert record["observed"]


def test_single_error_that_changes_a_record_fails():
    record = judge(scopes.RamChip(), "double_flagged.log", ram_upset("single"))
    assert record["verdict"] == "corrupt"


def test_state_left_goes_to_a_single_run():
    record = judge(scopes.Datapath(), "state_left.log", datapath_upset())
    assert record["verdict"] == "pending"


def test_state_left_at_the_end_fails():
    scope = scopes.Datapath()
    scope.pulses = 3
    record = judge(scope, "state_left.log", datapath_upset(), single=True)
    print(f"state left: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "unrepaired"
    assert record["verdict"] in scopes.Datapath.failing


def test_return_after_a_state_load_is_not_an_interlock_change():
    scope = scopes.Datapath()
    scope.checks = [19003.3, 179003.3, 339003.3, 499003.3]
    earlier = {**datapath_upset(), "interval": 1, "pulse": 0, "time": 170003.3}
    assert judge(scope, "permit_after_load.log", earlier)["verdict"] == "interlock"
    record = judge(scope, "permit_after_load.log", datapath_upset())
    print(f"after a state load: {record['verdict']}")
    assert record["verdict"] == "masked"


def test_record_with_a_wrong_pulse_number_is_one_record():
    record = judge(scopes.Datapath(), "renumbered.log", datapath_upset())
    print(f"renumbered record: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "one_record"


def listed_scope(tmp_path, case):
    scope = scopes.Datapath()
    scope.prepare(tmp_path)
    scope.upset_file = CASES / case
    return scope


def listed_targets():
    names = ["/capture.a_sample[22]", "/hilbert.g_lane[7].filter.level3[0][26]", "/q_word[13]"]
    return [{"name": name, "index": 100 + k, "unit": "capture"} for k, name in enumerate(names)]


def test_listed_upsets_run_one_an_interval(tmp_path):
    jobs = listed_scope(tmp_path, "listed_upsets.txt").interval_jobs(listed_targets(), None)
    print(f"listed upsets: {[[(u['name'], u['interval'], u['window']) for u in job['upsets']] for job in jobs]}")
    assert [[u["interval"] for u in job["upsets"]] for job in jobs] == [[1, 2], [1]]
    assert [u["window"] for u in jobs[0]["upsets"]] == ["pulse", "processing"]
    assert jobs[1]["upsets"][0]["window"] == "idle"


def test_listed_upset_of_an_unknown_flop_fails(tmp_path):
    scope = listed_scope(tmp_path, "listed_upsets_unknown.txt")
    try:
        scope.interval_jobs(listed_targets(), None)
    except SystemExit as error:
        print(f"unknown flop: {error}")
        assert "no_such_flop" in str(error)
    else:
        raise AssertionError("a listed upset of an unknown flop was accepted")


def memory_upset(memory, kind="double"):
    return {"memory": memory, "kind": kind, "interval": 2, "pulse": 1, "unit": memory, "cell": 40, "address": 17,
            "bits": [2, 9], "time": 180203.3, "read_at": 180303.3, "name": f"{memory} word 17"}


def test_changed_fit_without_bit_6_fails():
    record = judge(scopes.RamChip(), "fit_unflagged.log", memory_upset("fit trace buffer 0"))
    print(f"changed fit without bit 6: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "not_flagged"
    assert "leading fit changed, status 0x01" in record["detail"]


def test_changed_fit_with_bit_6_passes():
    record = judge(scopes.RamChip(), "fit_flagged.log", memory_upset("fit trace buffer 0"))
    print(f"changed fit with bit 6: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"


def test_fit_flag_does_not_count_for_the_sram():
    record = judge(scopes.RamChip(), "fit_flagged.log", ram_upset("double"))
    print(f"fit flag for an SRAM word: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "not_flagged"


def test_blanked_segment_passes():
    record = judge(scopes.RamChip(), "blanked.log", memory_upset("port B FIFO"))
    print(f"blanked segment: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"
    assert "blanked" in record["detail"]


def test_record_count_alone_passes_for_the_header_store():
    record = judge(scopes.RamChip(), "header_count.log", memory_upset("header store"))
    print(f"header store word counted in the record: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"


def test_blanked_segment_does_not_count_for_the_trace_buffer():
    record = judge(scopes.RamChip(), "blanked.log", memory_upset("fit trace buffer 0"))
    assert record["verdict"] == "not_flagged"


def without_marks(run, clean):
    """The run with every mark taken out of its record frames: fit status bit 6, the blanked and entry flags, the
    uncorrectable counts, the tx_er ends and the 0x8000 samples. A frame that is then the clean one gets its
    hash back."""
    hashes = {frame["payload"]: frame["hash"] for frames in clean["frames"]["g"].values() for frame in frames}
    for frames in run["frames"]["g"].values():
        for frame in frames:
            data = bytearray(frame["payload"] or b"")
            if frame["type"] == 1 and len(data) >= 72:
                for offset in (30, 46):
                    data[offset] &= ~0x40
                for offset in (59, 67):
                    data[offset] &= ~0x0C
                data[68:70] = b"\x00\x00"
            elif frame["type"] == 2 and len(data) >= 16:
                data[12:14] = b"\x00\x00"
                for position in range(16, len(data) - 1, 2):
                    if data[position:position + 2] == b"\x80\x00":
                        data[position:position + 2] = b"\x7f\xff"
            frame.update(payload=bytes(data), errored=0, bad=0, marked=0)
            frame["hash"] = hashes.get(frame["payload"], frame["hash"])
    return run


def test_flag_removed_from_a_passing_log_fails():
    cases = [("fit_flagged.log", memory_upset("fit trace buffer 0")), ("blanked.log", memory_upset("port B FIFO")),
             ("double_flagged.log", ram_upset("double")),
             ("entry_flagged.log", memory_upset("segment 0 trigger entry FIFO"))]
    clean = campaign.parse_intervals((CASES / "clean_interval.log").read_text())
    for case, upset in cases:
        scope = scopes.RamChip()
        scope.groups = {}
        scope.flop_names = []
        run = campaign.parse_intervals((CASES / case).read_text())
        assert scope.judge_interval(upset, run, clean)["verdict"] == "flagged"
        record = scope.judge_interval(upset, without_marks(run, clean), clean)
        print(f"{case} with its flags removed: {record['verdict']} {record['detail']}")
        assert record["verdict"] == "not_flagged"


def test_log_without_payloads_is_an_error():
    clean = campaign.parse_intervals((CASES / "clean_interval.log").read_text())
    for frames in clean["frames"]["g"].values():
        for frame in frames:
            frame["payload"] = None
    scope = scopes.RamChip()
    scope.groups = {}
    scope.flop_names = []
    run = campaign.parse_intervals((CASES / "fit_flagged.log").read_text())
    record = scope.judge_interval(memory_upset("fit trace buffer 0"), run, clean)
    print(f"no payloads: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "error"


def test_unobserved_memory_fails():
    scope = scopes.RamChip()
    scope.memory_names = ["fit event queue"]
    scope.unplaced = []
    results = []
    for number in range(40):
        kind = "double" if number % 2 else "single"
        results.append(judge(scope, "clean_interval.log", memory_upset("fit event queue", kind)))
    verdicts = sorted({(r["kind"], r["verdict"], r["observed"]) for r in results})
    failures = scope.scope_failures(results)
    print(f"no double error read again: {verdicts}, {[f['detail'] for f in failures]}")
    assert ("double", "unobserved", False) in verdicts and ("single", "masked", True) in verdicts
    assert [(f["verdict"], f["kind"]) for f in failures] == [("few_observed", "double")]
    assert "few_observed" in scopes.RamChip.failing


def control_stimulus(reloads):
    return {"stimulus": [f"leads 10 trails 8 trips 1 permit_rises 4 losses 1 infos 13 trainings 3 reloads {reloads}",
                         "status ok 30 check 1 address 1 refused 1", "settings tx_changes 21 rx_changes 11",
                         "trace_hash 12345 end 49000.0"]}


def test_control_stimulus_below_a_minimum_fails():
    assert scopes.Control().check_stimulus(control_stimulus(3)) == []
    problems = scopes.Control().check_stimulus(control_stimulus(2))
    print(f"two reloads: {problems}")
    assert problems == ["reloads 2 < 3"]
    short = {"stimulus": [line.replace("infos 13", "infos 10") for line in control_stimulus(3)["stimulus"]]}
    assert scopes.Control().check_stimulus(short) == ["infos 10 < 11"]


def planted_cells(cells):
    """A netlist description with one DP16KD for each (name, width, inputs), the inputs given as {port: word bit}
    and every other data input left open. A driven input is net 1000 plus its word bit."""
    top = "block"
    modules = {top: {"cells": {name: {"connections": {port: [1000 + bit] for port, bit in inputs.items()}}
                               for name, _, inputs in cells}}}
    memories = [{"path": [name], "type": "DP16KD", "parameters": {"DATA_WIDTH_A": f"{width:b}",
                                                                  "DATA_WIDTH_B": f"{width:b}"}}
                for name, width, _ in cells]
    return type("PlantedDesign", (), {"top": top, "modules": modules, "memories": memories})


def full_cell(first_bit, width=18):
    inputs = {f"DIA{bit}": first_bit + bit for bit in range(min(width, 18))}
    if width == 36:
        inputs.update({f"DIB{bit}": first_bit + 18 + bit for bit in range(18)})
    return inputs


WriteLogDesign = planted_cells([("fit.g_window[1].trace.memory.0.0", 36, full_cell(0, 36))]
                               + [(f"sram.headers.store.0.{k}", 18, full_cell(18 * k)) for k in range(4)])


def test_upsets_aim_at_words_read_again(tmp_path):
    scope = scopes.RamChip()
    scope.prepare(tmp_path)
    scope.design = WriteLogDesign()
    scope.observe_writes((CASES / "ram_reads.log").read_text())
    upsets = [upset for job in scope.interval_jobs([], random.Random(scope.name)) for upset in job["upsets"]]
    placed = sorted({upset["memory"] for upset in upsets})
    print(f"memories upset: {placed}, without an upset: {scope.unplaced}")
    assert scope.unplaced == ["fit trace buffer 1"]
    assert placed == ["external SRAM", "header store"]
    reads = {(40, 25506.2): 25006.2, (41, 185146.2): 185006.2, (16400, 40001.7): 30001.7}
    for upset in upsets:
        written = reads[(upset["address"], upset["read_at"])]
        assert written < upset["time"] < upset["read_at"]
        assert scope.interval_of(upset["time"]) == scope.interval_of(upset["read_at"]) == upset["interval"]
    assert sum(1 for upset in upsets if upset["memory"] == "header store") == scope.per_group


def sram_clean_run(line):
    return {"stimulus": [line, "record_hash 1 end 1367295.0"]}


def test_sram_stimulus_that_loses_records_fails(tmp_path):
    scope = scopes.SramTmr()
    scope.prepare(tmp_path)

    # a testbench that sends every pulse number with a zero parity bit
    problems = scope.check_stimulus(sram_clean_run("packets_ok 0 packets_bad 98 packets_missing 83 bus_errors 0"))
    print(f"zero parity: {problems}")
    assert len(problems) == 2

    # a testbench whose idle ends before the queued records are sent
    problems = scope.check_stimulus(sram_clean_run("packets_ok 38 packets_bad 120 packets_missing 23 bus_errors 0 "
                                                   "probes_skipped 41"))
    print(f"early idle: {problems}")
    assert len(problems) == 2 and "of the unit test's 213 packets" in problems[0]


def test_sram_stimulus_of_the_unit_test_passes(tmp_path):
    scope = scopes.SramTmr()
    scope.prepare(tmp_path)
    assert scope.check_stimulus(sram_clean_run("packets_ok 215 packets_bad 7 packets_missing 0 bus_errors 0 "
                                               "probes_skipped 41")) == []
    problems = scope.check_stimulus(sram_clean_run("packets_ok 215 packets_bad 7 packets_missing 0 bus_errors 2 "
                                                   "probes_skipped 41"))
    assert problems == ["2 SRAM bus errors in the clean run"]


def test_header_store_fit_change_with_record_count_passes():
    # the header store holds the fits, so its record count marks a changed fit
    record = judge(scopes.RamChip(), "header_fit_count.log", memory_upset("header store"))
    print(f"header store fit change with the record count: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"


def test_record_count_does_not_mark_a_trace_buffer_fit():
    record = judge(scopes.RamChip(), "header_fit_count.log", memory_upset("fit trace buffer 0"))
    assert record["verdict"] == "not_flagged"


def test_lost_segment_with_the_entry_flag_passes():
    record = judge(scopes.RamChip(), "entry_flagged.log", memory_upset("segment 0 trigger entry FIFO"))
    print(f"segment lost for an uncorrectable entry: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"
    assert "entry" in record["detail"]


def test_entry_flag_does_not_count_for_the_segment_halves():
    record = judge(scopes.RamChip(), "entry_flagged.log", memory_upset("segment 0 halves"))
    assert record["verdict"] == "not_flagged"


def test_renumbered_record_with_a_raised_count_passes():
    record = judge(scopes.RamChip(), "header_renumbered.log", memory_upset("header store"))
    print(f"record sent under a wrong pulse number: {record['verdict']} {record['detail']}")
    print("\n".join(record["changes"]))
    assert record["verdict"] == "flagged"
    assert any("sent under pulse number 134217729" in change for change in record["changes"])
    assert not any("missing" in change or "not in the clean run" in change for change in record["changes"])


def test_renumbered_record_without_a_raised_count_fails():
    record = judge(scopes.RamChip(), "header_renumbered_uncounted.log", memory_upset("header store"))
    print(f"renumbered record, count unchanged: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "not_flagged"


def test_sample_packets_after_the_check_are_the_same_record():
    upset = memory_upset("fit trace buffer 0")
    record = judge(scopes.RamChip(), "late_packets.log", upset, single=True)
    print(f"sample packets sent after the check: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"
    assert record["changes"] == ["pulse 1 header: leading fit changed, status 0x41, marks fit status"]


SegmentHalfDesign = planted_cells([("g_segment[0].segment.g_lane[0].memory.storage.0.0", 18, full_cell(0))])


def test_segment_half_upsets_aim_at_drain_reads(tmp_path):
    # word 5 is read by the idle write port, word 6 by the scrubber, word 7 by the drain
    scope = scopes.RamChip()
    scope.prepare(tmp_path)
    scope.design = SegmentHalfDesign()
    scope.observe_writes((CASES / "segment_reads.log").read_text())
    upsets = [upset for job in scope.interval_jobs([], random.Random(scope.name)) for upset in job["upsets"]
              if upset["memory"] == "segment 0 halves"]
    print(f"segment half upsets aimed at words {sorted({upset['address'] for upset in upsets})}")
    assert len(upsets) == scope.per_group
    assert {(upset["address"], upset["read_at"]) for upset in upsets} == {(7, 21016.7)}
    assert all(20131.2 < upset["time"] < 21016.7 for upset in upsets)



def test_changed_echo_reply_without_tx_er_fails():
    upset = memory_upset("Ethernet receive buffer")
    record = judge(scopes.RamChip(), "echo_changed.log", upset, clean_case="clean_echo.log")
    print(f"echo reply changed without tx_er: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "not_flagged"
    assert "echo reply 7: changed" in record["detail"]
    assert record["verdict"] in scopes.RamChip.failing


def test_echo_reply_ended_with_tx_er_passes():
    upset = memory_upset("Ethernet receive buffer")
    record = judge(scopes.RamChip(), "echo_dropped.log", upset, clean_case="clean_echo.log")
    print(f"echo reply ended with tx_er: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "flagged"
    assert record["observed"] and record["counters"] == [0]


def test_frame_error_does_not_count_for_other_memories():
    record = judge(scopes.RamChip(), "echo_dropped.log", memory_upset("fit trace buffer 0"),
                   clean_case="clean_echo.log")
    assert record["verdict"] == "not_flagged"


def test_single_error_that_drops_an_echo_reply_fails():
    upset = memory_upset("Ethernet receive buffer", "single")
    record = judge(scopes.RamChip(), "echo_dropped.log", upset, clean_case="clean_echo.log")
    print(f"single error, echo reply ended with tx_er: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "corrupt"


def test_missing_echo_reply_fails():
    upset = memory_upset("Ethernet receive buffer")
    record = judge(scopes.RamChip(), "double_flagged.log", upset, clean_case="clean_echo.log")
    print(f"echo reply missing: {record['verdict']} {record['detail']}")
    assert record["verdict"] == "not_flagged"


class ReceiveBufferDesign:
    """The receive buffer as two 2048 x 9 EBRs, the second storing codeword bits 9 to 12 in its bits 0 to 3."""
    top = "block"
    names = ["ethernet.buffer_storage.storage.0.0", "ethernet.buffer_storage.storage.0.1"]
    memories = [{"path": [name], "type": "DP16KD", "parameters": {"DATA_WIDTH_A": "00000000000000000000000000001001"}}
                for name in names]
    modules = {"block": {"cells": {
        names[0]: {"connections": {f"DIA{bit}": [100 + bit] for bit in range(9)}},
        names[1]: {"connections": {f"DIA{bit}": [200 + bit] if bit < 4 else ["0"] for bit in range(9)}}}}}


def test_receive_buffer_upsets_aim_at_echo_reads(tmp_path):
    scope = scopes.RamChip()
    scope.prepare(tmp_path)
    scope.design = ReceiveBufferDesign()
    scope.observe_writes((CASES / "echo_reads.log").read_text())
    upsets = [upset for job in scope.interval_jobs([], random.Random(scope.name)) for upset in job["upsets"]
              if upset["memory"] == "Ethernet receive buffer"]
    words = sorted({upset["address"] for upset in upsets})
    print(f"receive buffer upsets aimed at words {words}, bits {sorted({tuple(u['bits']) for u in upsets})[:6]}")
    assert len(upsets) == scope.per_group
    assert scope.echo_spans == [(28400.0, 29120.0)]

    # only the reads of the body's words during the reply
    for upset in upsets:
        assert 19 <= upset["address"] <= 38
        assert upset["read_at"] == 28408.0 + 16 * (upset["address"] - 15)
        assert 27700.0 + 16 * upset["address"] < upset["time"] < upset["read_at"]

    # both bits of a double error in one stored byte, and none in an unused bit
    for upset in upsets:
        halves = {bit // 9 for bit in upset["bits"]}
        stored = range(9) if upset["cell"] == 0 else range(4)
        assert len(halves) == 1 and all(bit % 9 in stored for bit in upset["bits"])
        assert len(upset["bits"]) == (2 if upset["kind"] == "double" else 1)


# Block RAMs of every width with open inputs: the record FIFO's 40-bit word in
# two 36-bit cells, the second storing four bits, fit trace buffer 0's 36-bit
# word in two 18-bit cells with the seven zero data bits open, the packet
# buffer's 72-bit word of 18-bit codewords, and the receive buffer's 13-bit
# word in two 9-bit cells.
AIMED_CELLS = [
    ("ethernet.record_fifo.record_storage.storage.0.0", 36, {**full_cell(0, 36), "DIA5": None}),
    ("ethernet.record_fifo.record_storage.storage.0.1", 36, {f"DIA{bit}": 36 + bit for bit in range(4)}),
    ("fit.g_window[0].trace.memory.0.0", 18, full_cell(0)),
    ("fit.g_window[0].trace.memory.0.1", 18, {f"DIA{bit}": 18 + bit for bit in (0, 1, 2, 3, 11, 12, 13, 14, 15, 17)}),
    ("sram.readout.packet_buffer.0.0", 36, full_cell(0, 36)),
    ("sram.readout.packet_buffer.0.1", 36, {**full_cell(36, 36), "DIB9": None, "DIB10": None}),
    ("ethernet.buffer_storage.storage.0.0", 9, full_cell(0, 9)),
    ("ethernet.buffer_storage.storage.0.1", 9, {f"DIA{bit}": 9 + bit for bit in range(4)}),
]
CODEWORD_BITS = {"Ethernet record FIFO": 40, "fit trace buffer 0": 36, "readout packet buffer": 18,
                 "Ethernet receive buffer": 13}


def aimed_design(cells):
    design = planted_cells([(name, width, {port: bit for port, bit in inputs.items() if bit is not None})
                            for name, width, inputs in cells])
    for name, _, inputs in cells:
        for port, bit in inputs.items():
            if bit is None:
                design.modules["block"]["cells"][name]["connections"][port] = ["0"]
    return design


def word_bit(design, cell, entry, bit):
    """Word bit and word of a storage bit, by the DP16KD model's indexing, or None where the cell stores nothing."""
    memory = design.memories[cell]
    width = int(memory["parameters"]["DATA_WIDTH_A"], 2)
    if entry not in ((0, 1) if width == 36 else (0,)):
        return None
    if width == 9:
        ports, word = [f"DIA{bit % 9}", f"DIB{bit % 9}"], bit // 9
    elif width == 18:
        ports, word = [f"DIA{bit}", f"DIB{bit}"], 0
    else:
        ports, word = [f"{'DIB' if entry else 'DIA'}{bit}"], entry
    connections = design.modules["block"]["cells"][memory["path"][0]]["connections"]
    nets = [net for port in ports for net in connections.get(port, []) if isinstance(net, int)]
    return (nets[0] - 1000, word) if nets else None


def test_block_ram_upsets_hit_stored_bits_of_one_codeword(tmp_path):
    scope = scopes.RamChip()
    scope.prepare(tmp_path)
    scope.design = aimed_design(AIMED_CELLS)
    groups = scope.ram_groups()
    window = (40, scope.checks[0] + 100.0, scope.checks[0] + 900.0, 1, True)
    rng = random.Random(3)
    misses = []
    for cell, (name, _, _) in enumerate(AIMED_CELLS):
        group = next(group for group, cells in groups.items() if cell in cells)
        drawn = set()

        # every bit drawn must be stored, and both bits of a double must lie in one codeword
        for draw in range(400):
            double = draw % 2 == 1
            upset = scope.aimed_upset(group, cell, window, double, rng)
            entry = upset["address"] - 40
            places = [word_bit(scope.design, cell, entry, bit) for bit in upset["bits"]]
            if None in places:
                misses.append(f"{name} word {upset['address']} bits {upset['bits']}: a bit is not stored")
                continue
            if double and len({(word, bit // CODEWORD_BITS[group]) for bit, word in places}) != 1:
                misses.append(f"{name} word {upset['address']} bits {upset['bits']}: two codewords {places}")
            drawn |= {(entry, bit) for bit in upset["bits"]}
        stored = {(entry, bit) for entry in (0, 1) for bit in range(18)
                  if word_bit(scope.design, cell, entry, bit) is not None}
        print(f"{name}: {len(drawn)} of {len(stored)} stored bits drawn")
        if drawn != stored and not misses:
            misses.append(f"{name}: stored bits {sorted(stored - drawn)} never drawn")
    print(f"{len(misses)} of {400 * len(AIMED_CELLS)} upsets missed")
    print("\n".join(misses[:10]))
    assert not misses


def test_block_ram_without_a_codeword_layout_stops_the_scope(tmp_path):
    scope = scopes.RamChip()
    scope.prepare(tmp_path)
    cases = [(AIMED_CELLS + [("ethernet.flash_buffer.storage.0.0", 9, full_cell(0, 9))], "no codeword layout"),
             (AIMED_CELLS[:1] + [(AIMED_CELLS[1][0], 36, {f"DIA{bit}": 36 + bit for bit in range(5)})],
              "stores bit 40 of the Ethernet record FIFO word"),
             (AIMED_CELLS[:1], "store its word up to bit 35"),
             ([("sram.headers.store", 36, full_cell(0, 36))], "no slice number")]
    for cells, message in cases:
        scope.design = aimed_design(cells)
        try:
            scope.check_codewords(scope.ram_groups())
        except SystemExit as error:
            print(f"stopped: {error}")
            assert message in str(error)
        else:
            raise AssertionError(f"the scope went on with a layout it cannot tell ({message})")

