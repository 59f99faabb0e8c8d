#!/usr/bin/env python3
"""Upset campaign on the synthesized netlists of the protected blocks"""
import argparse
import concurrent.futures
import contextlib
import datetime
import fcntl
import hashlib
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "faults"
MAX_JOBS = 5
BUILD_JOBS = 3
FLAT_BUILD_JOBS = 5
BUILD = ROOT / "build" / "faults"

sys.path.insert(0, str(HERE))
import netlist_model  # noqa: E402
import netlist_tools  # noqa: E402
import scopes  # noqa: E402


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-30:]
        print("\n".join("    " + line for line in tail))
        raise SystemExit(f"{command[0]} failed, see {log}")


def source_identity(files):
    """Commit of the tree and a hash of the exact files read."""
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    relative = [str(Path(f).resolve().relative_to(ROOT)) for f in files if str(Path(f).resolve()).startswith(str(ROOT))]
    status = subprocess.run(["git", "status", "--porcelain", "--", *relative], cwd=ROOT, capture_output=True,
                            text=True).stdout.rstrip().splitlines()
    digest = hashlib.sha256()
    for name in sorted(files):
        digest.update(Path(name).read_bytes())
    return {"commit": commit, "changed": [line[3:] for line in status], "sources_sha256": digest.hexdigest()[:16]}


def compiled(scope, sources):
    """Sources that are read, without includes and files that are only hashed."""
    return [s for s in sources if not str(s).endswith(".svh") and Path(s).name not in scope.hashed_only]


def synthesize(scope, out, sources):
    # names come from the JSON; the simulation reads the netlist with split nets
    script = out / "synth.ys"
    files = " ".join(str(f) for f in compiled(scope, sources))
    blackboxes = cells_sim().parent / "cells_bb.v"
    script.write_text(
        f"read_slang --best-effort-hierarchy --empty-blackboxes {blackboxes} {files} --top {scope.top} "
        f"{scope.slang_options}\n"
        f"synth_ecp5 -nowidelut -top {scope.top}\n"
        f"tee -o {out}/stat.txt stat\n"
        f"write_json {out}/netlist.json\n"
        f"splitnets\n"
        f"splitnets -ports A:keep_hierarchy\n"
        f"write_verilog -noattr {out}/netlist.v\n")
    print(f"{scope.name}: synthesizing {scope.top} with yosys", flush=True)
    start = time.time()
    run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(script)], out / "yosys.out")
    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
    print(f"{scope.name}: synthesis took {time.time() - start:.0f} s ({version})", flush=True)
    return version


def cells_sim():
    """The installed ECP5 simulation cells, read where they lie."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    path = Path(datdir) / "ecp5" / "cells_sim.v"
    if not path.exists():
        raise SystemExit(f"ECP5 simulation cells not found at {path}")
    return path


def build(scope, out, design):
    # generated tables for the testbench
    (out / "flip_table.svh").write_text(netlist_tools.flip_table(design, scope))
    cells = cells_sim()
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "+define+NO_INCLUDES", f"-I{cells.parent}", f"-I{out}", "-j", str(BUILD_JOBS),
               "--top-module", scope.tb_top, "-Mdir", str(out / "obj"), "-o", "sim",
               *[str(m) for m in scope.models], str(cells), str(out / "netlist.v"),
               *[str(f) for f in scope.tb_sources]]
    print(f"{scope.name}: building the simulation ({len(design.flops)} flops in the netlist)", flush=True)
    start = time.time()
    run(command, out / "verilator.log", timeout=3600)
    print(f"{scope.name}: build took {time.time() - start:.0f} s", flush=True)
    return out / "obj" / "sim"


def build_flat(scope, out, design, sources):
    """One copy of the netlist as a flat model whose flop and RAM state the testbench can save and load."""
    print(f"{scope.name}: writing the flat model of the netlist", flush=True)
    text, layout = netlist_model.write_model(out / "netlist.json", scope.top, [f["path"] for f in design.flops],
                                             [m["path"] for m in design.memories], scope.top)
    (out / "netlist_model.sv").write_text(text)
    (out / "model_sizes.svh").write_text(netlist_model.sizes(layout))
    (out / "model_layout.json").write_text(json.dumps(layout))
    packages = [s for s in sources if Path(s).name in ("algedi_pkg.sv", "ctrl_pkg.sv")]
    command = ["verilator", "--binary", "--timing", "--no-sched-zero-delay", "--x-assign", "fast", "--x-initial",
               "fast", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-BLKANDNBLK",
               f"-I{out}", "-j", str(FLAT_BUILD_JOBS), "--top-module", scope.tb_top, "-Mdir", str(out / "obj"),
               "-o", "sim", *[str(m) for m in scope.models], str(out / "netlist_model.sv"),
               *[str(p) for p in packages], *[str(f) for f in scope.tb_sources]]
    print(f"{scope.name}: building the simulation ({len(design.flops)} flops, {len(text) >> 20} MB of model)",
          flush=True)
    start = time.time()
    run(command, out / "verilator.log", timeout=5400)
    print(f"{scope.name}: build took {time.time() - start:.0f} s", flush=True)
    return out / "obj" / "sim"


EMPTY_TABLE = """task automatic flip_flop(input int index); $fatal(1, "no flops in the RTL reference"); endtask
task automatic flip_memory(input int index, input int address, input int bit_index); $fatal(1, "no memories"); endtask
function automatic int state_mismatches(); return 0; endfunction
function automatic void list_mismatches(); endfunction
"""


def build_reference(scope, out, sources):
    """The same testbench on the RTL, to show the netlist and its cell models behave alike."""
    folder = out / "reference"
    folder.mkdir(exist_ok=True)
    (folder / "flip_table.svh").write_text(EMPTY_TABLE)
    models = [str(m) for m in scope.models if m.name == "cell_models.v"]
    command = ["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "+define+FAULT_RTL_REFERENCE", f"-I{folder}",
               *sorted({f"-I{Path(s).parent}" for s in sources if str(s).endswith(".svh")}), f"-I{ROOT / 'rtl' / 'dsp'}",
               "-j", str(BUILD_JOBS), "--top-module", scope.tb_top, "-Mdir", str(folder / "obj"), "-o", "sim",
               *models, *[str(s) for s in compiled(scope, sources)],
               *[str(f) for f in scope.tb_sources if f not in sources]]
    print(f"{scope.name}: building the RTL reference", flush=True)
    run(command, folder / "verilator.log", timeout=3600)
    return folder / "obj" / "sim"


def parse_run(text):
    result = {"differences": None, "unrepaired": None, "diff": [], "phases": [], "stimulus": [],
              "repaired_ns": None, "flip": None, "mismatch": [], "notes": []}
    for line in text.splitlines():
        if line.startswith("RESULT"):
            fields = dict(re.findall(r"(\w+) (-?\d+)", line))
            result["differences"] = int(fields.get("differences", -1))
            result["unrepaired"] = int(fields.get("unrepaired", -1))
            result["result_fields"] = {key: int(value) for key, value in fields.items()}
        elif line.startswith("DIFF"):
            result["diff"].append(line[5:])
        elif line.startswith("PHASE"):
            _, name, when = line.split()
            result["phases"].append((name, float(when)))
        elif line.startswith("STIMULUS"):
            result["stimulus"].append(line[9:])
        elif line.startswith("REPAIRED"):
            result["repaired_ns"] = float(line.split()[2])
        elif line.startswith("FLIP"):
            result["flip"] = line[5:]
        elif line.startswith("MISMATCH"):
            result["mismatch"].append(line[9:])
        elif line.startswith("NOTE"):
            result["notes"].append(line[5:])
    return result


@contextlib.contextmanager
def slot():
    """One of MAX_JOBS simulation slots shared by every campaign on this machine."""
    folder = BUILD / "slots"
    folder.mkdir(parents=True, exist_ok=True)
    while True:
        for number in range(MAX_JOBS):
            handle = open(folder / f"slot{number}", "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except OSError:
                handle.close()
                continue
            try:
                yield
            finally:
                fcntl.flock(handle, fcntl.LOCK_UN)
                handle.close()
            return
        time.sleep(0.2)


def simulate(binary, arguments, timeout, keep_text=False):
    with slot():
        return simulate_now(binary, arguments, timeout, keep_text)


def simulate_now(binary, arguments, timeout, keep_text=False):
    start = time.time()
    try:
        done = subprocess.run([str(binary), *arguments], capture_output=True, text=True, timeout=timeout)
        text = done.stdout + done.stderr
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        text = (partial.decode(errors="replace") if isinstance(partial, bytes) else partial) + "\nTIMEOUT"
        code = -1
    result = parse_run(text)
    result["seconds"] = time.time() - start
    result["exit"] = code
    result["text"] = text if (keep_text or code != 0 or result["differences"] is None) else ""
    return result


def injection_times(phases, end, per_phase):
    """Times spread over every phase, away from every clock edge."""
    times = []
    bounds = phases + [("end", end)]
    for (name, start), (_, stop) in zip(bounds, bounds[1:]):
        if stop - start < 50:
            continue
        for k in range(per_phase):
            when = start + (stop - start) * (k + 0.5) / per_phase
            times.append((name, int(when / 10) * 10 + 3.3))
    return times


def campaign(scope, args):
    out = BUILD / "_".join([scope.name] + [part for part in (args.broken, args.tag) if part])
    reuse = args.reuse and (out / "obj" / "sim").exists() and (out / "netlist.json").exists()
    if out.exists() and not (args.keep or reuse):
        shutil.rmtree(out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # synthesize this block's netlist
    sources = scope.sources(out, args.broken)
    identity = source_identity([s for s in sources if Path(s).exists()])
    print(f"{scope.name}: sources at commit {identity['commit']}, changed files {identity['changed'] or 'none'}, "
          f"hash {identity['sources_sha256']}", flush=True)
    if reuse:
        version = (out / "yosys_version.txt").read_text().strip()
        print(f"{scope.name}: reusing the netlist and simulation in {out}", flush=True)
    else:
        version = synthesize(scope, out, sources)
        (out / "yosys_version.txt").write_text(version + "\n")
    design = netlist_tools.Design(out / "netlist.json", scope)
    targets = scope.targets(design)
    print(f"{scope.name}: {len(design.flops)} flops, {len(design.memories)} memories in the netlist, "
          f"{len(targets)} upset targets", flush=True)
    if not targets:
        raise SystemExit(f"{scope.name}: no upset targets found in the netlist")
    binary = out / "obj" / "sim" if reuse else build(scope, out, design)

    # clean run for the phases and the stimulus record
    scope.prepare(out)
    clean = simulate(binary, scope.plusargs + scope.clean_plusargs, args.timeout, keep_text=True)
    if clean["differences"] != 0 or clean["unrepaired"] != 0 or clean["exit"] != 0:
        print(clean["text"][-3000:])
        raise SystemExit(f"{scope.name}: the run without an upset is not clean")
    problems = scope.check_stimulus(clean)
    for line in clean["stimulus"]:
        print(f"{scope.name}: clean run: {line}")
    reference = simulate(build_reference(scope, out, sources), scope.plusargs, args.timeout)
    if reference["stimulus"] != clean["stimulus"]:
        for line in reference["stimulus"]:
            print(f"{scope.name}: RTL run:   {line}")
        problems.append("the netlist does not reproduce the RTL's outputs under the same testbench")
    else:
        print(f"{scope.name}: the RTL under the same testbench gives the same outputs (trace hash equal)")
    if problems:
        raise SystemExit(f"{scope.name}: the stimulus did not do its job: {'; '.join(problems)}")
    if args.clean_only:
        print(f"{scope.name}: clean run {clean['seconds']:.1f} s, stimulus check passed, no upset run", flush=True)
        return {}
    phases = clean["phases"]
    times = injection_times(phases[:-1], phases[-1][1], scope.per_phase)
    print(f"{scope.name}: clean run {clean['seconds']:.1f} s, {len(phases)} phases, {len(times)} injection times",
          flush=True)

    # one run per target, each at one of the injection times
    scope.observe(design, clean["text"])
    jobs = scope.jobs(targets, times, random.Random(scope.name))
    if args.match:
        jobs = [job for job in jobs if re.search(args.match, job["name"])]
    if args.limit:
        jobs = random.Random(1).sample(jobs, min(args.limit, len(jobs)))
    print(f"{scope.name}: {len(jobs)} upset runs on {min(args.jobs, MAX_JOBS)} processes", flush=True)
    results = []
    failures = []
    step = max(1, len(jobs) // 20)
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, MAX_JOBS)) as pool:
        futures = {pool.submit(simulate, binary, scope.plusargs + job["plusargs"], args.timeout): job for job in jobs}
        for count, future in enumerate(concurrent.futures.as_completed(futures), 1):
            job = futures[future]
            outcome = future.result()
            verdict = scope.judge(outcome, job)
            record = {**{k: v for k, v in job.items() if k != "plusargs"}, "verdict": verdict,
                      "differences": outcome["differences"], "unrepaired": outcome["unrepaired"],
                      "repaired_ns": outcome["repaired_ns"], "seconds": round(outcome["seconds"], 2),
                      "diff": outcome["diff"][:3], "mismatch": outcome["mismatch"][:8], "flip": outcome["flip"],
                      "notes": outcome["notes"], "result": outcome.get("result_fields", {})}
            results.append(record)
            if verdict in scope.failing:
                failures.append(record)
                print(f"{scope.name}: FAIL {verdict}: {job['name']} at {job['time']} ns ({job['phase']}) "
                      f"{outcome['flip'] or ''} {outcome.get('result_fields', '')}", flush=True)
                for line in outcome["diff"][:3] + outcome["mismatch"][:5]:
                    print(f"    {line}", flush=True)
                if outcome["text"]:
                    (out / f"failed_{count}.log").write_text(outcome["text"])
            if count % step == 0 or count == len(jobs):
                print(f"{scope.name}: {count}/{len(jobs)} runs, {len(failures)} failures, "
                      f"{time.time() - started:.0f} s", flush=True)

    summary = {"scope": scope.name, "broken": args.broken, "tag": args.tag, "limit": args.limit,
               "rounds": getattr(scope, "runs_per_flop", 1), "date": datetime.date.today().isoformat(),
               "sources": identity, "yosys": version, "flops": len(design.flops), "targets": len(targets),
               "runs": len(results), "failures": len(failures),
               "verdicts": {v: sum(1 for r in results if r["verdict"] == v) for v in sorted({r["verdict"] for r in results})},
               "times": times, "clean_stimulus": clean["stimulus"], "seconds": round(time.time() - started),
               "stat": (out / "stat.txt").read_text() if (out / "stat.txt").exists() else ""}
    summary.update(scope.summarize(results))
    (out / "results.json").write_text(json.dumps({"summary": summary, "results": results}, indent=1))
    print(f"{scope.name}: {len(results)} runs, verdicts {summary['verdicts']}, {summary['seconds']} s")
    for key, value in scope.summarize(results).items():
        print(f"{scope.name}: {key}: {value}")
    return summary["verdicts"]


def parse_intervals(text):
    """Per-interval observations of an interval testbench run."""
    seen = {"frames": {"g": {}, "f": {}}, "checks": {}, "flops": {}, "memory": {}, "sram": {}, "counters": {},
            "permit": {}, "permit_events": {}, "counter_words": {}, "other": {}, "restored": [], "settled": None,
            "flips": [], "stimulus": [], "phases": [], "notes": [], "result": None}
    current = -1
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "FRAME":
            side, interval = fields[1], int(fields[2])
            seen["frames"][side].setdefault(interval, []).append(
                {"length": int(fields[3]), "hash": fields[4], "port": int(fields[5]), "type": int(fields[6]),
                 "pulse": int(fields[7]), "flags": int(fields[8]), "bad": int(fields[9]), "marked": int(fields[10]),
                 "errored": int(fields[11]) if len(fields) > 11 else 0,
                 "payload": bytes.fromhex(fields[12]) if len(fields) > 12 else None})
        elif kind == "CHECK":
            interval = int(fields[1])
            seen["checks"][interval] = {key: int(value) for key, value in re.findall(r"(\w+) (\d+)(?= |$)",
                                                                                    " ".join(fields[5:]))}
            seen["checks"][interval]["unchecked"] = "unchecked" in fields
            current = interval
        elif kind == "MISMATCH":
            seen["flops"].setdefault(int(fields[1]), []).append(fields[3])
        elif kind == "MEMORY":
            seen["memory"].setdefault(int(fields[1]), []).append((int(fields[2]), fields[3], int(fields[4])))
        elif kind == "SRAM":
            seen["sram"].setdefault(int(fields[1]), {})[int(fields[2])] = (int(fields[6]), int(fields[8]))
        elif kind == "PERMIT":
            seen["permit_events"].setdefault(int(fields[1]), []).append((fields[2], fields[3]))
        elif kind == "COUNTERS":
            seen["counter_words"][int(fields[1])] = fields[2]
        elif kind == "OTHER":
            seen["other"][int(fields[1])] = line[6:]
        elif kind == "RESTORE":
            seen["restored"].append(int(fields[1]))
        elif kind == "SETTLED":
            seen["settled"] = int(fields[1])
        elif kind == "COUNTER":
            seen["counters"].setdefault(int(fields[1]), []).append(int(fields[2]))
        elif kind == "DIFF":
            found = re.search(r"interval (\d+)", line)
            seen["permit"].setdefault(int(found.group(1)) if found else -1, []).append(line[5:])
        elif kind == "FLIP":
            seen["flips"].append(line[5:])
        elif kind == "STIMULUS":
            seen["stimulus"].append(line[9:])
        elif kind == "PHASE":
            seen["phases"].append((fields[1], float(fields[2])))
        elif kind == "NOTE":
            seen["notes"].append(line[5:])
        elif kind == "RESULT":
            seen["result"] = line
    return seen


def interval_campaign(scope, args):
    folder = getattr(scope, "build_name", scope.name)
    breaks = [args.broken] if args.broken not in getattr(scope, "breaks_without_build", ()) else []
    out = BUILD / "_".join([folder] + [part for part in (*breaks, args.tag) if part])
    reuse = args.reuse and (out / "netlist.json").exists() and (out / "sources.json").exists()
    if out.exists() and not (args.keep or reuse):
        shutil.rmtree(out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # synthesize and build from a copy of the sources, which a later reuse reads again
    snapshot = out / "snapshot"
    if reuse and (out / "sources.json").exists():
        identity = json.loads((out / "sources.json").read_text())
        sources = [snapshot / name for name in identity["files"]]
    else:
        sources = scope.sources(out, args.broken)
        identity = source_identity([s for s in sources if Path(s).exists()])
        names = []
        for source in sources:
            source = Path(source).resolve()
            name = str(source.relative_to(ROOT)) if str(source).startswith(str(ROOT)) else source.name
            (snapshot / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, snapshot / name)
            names.append(name)
        identity["files"] = names
        sources = [snapshot / name for name in names]
    print(f"{scope.name}: sources at commit {identity['commit']}, changed files {identity['changed'] or 'none'}, "
          f"hash {identity['sources_sha256']}", flush=True)
    if reuse:
        version = (out / "yosys_version.txt").read_text().strip()
        print(f"{scope.name}: reusing the netlist in {out}", flush=True)
    else:
        version = synthesize(scope, out, sources)
        (out / "yosys_version.txt").write_text(version + "\n")
    design = netlist_tools.Design(out / "netlist.json", scope)
    targets = scope.targets(design)
    print(f"{scope.name}: {len(design.flops)} flops, {len(design.memories)} memories in the netlist, "
          f"{len(targets)} upset targets", flush=True)
    if not targets:
        raise SystemExit(f"{scope.name}: no upset targets found in the netlist")
    scope.observe_design(design)
    if reuse and (out / "obj" / "sim").exists():
        binary = out / "obj" / "sim"
    elif getattr(scope, "flat_model", False):
        binary = build_flat(scope, out, design, sources)
    else:
        binary = build(scope, out, design)
    (out / "sources.json").write_text(json.dumps(identity, indent=1))
    if args.build_only:
        print(f"{scope.name}: netlist and simulation built in {out}", flush=True)
        return {}

    # clean run: the stimulus must do its job, and the RTL must give the same frames
    scope.prepare(out)
    clean_schedule = scope.schedule_folder / "clean.txt"

    # runs and results of this invocation go to a folder of their own
    results_folder = out / (args.results or "_".join([scope.name] + ([args.broken] if args.broken else [])))
    scope.schedule_folder = results_folder / "schedules"
    scope.schedule_folder.mkdir(parents=True, exist_ok=True)
    clean_schedule.write_text(scope.schedule([]))
    clean_log = out / ("clean.log" if scope.name == folder else f"clean_{scope.name}.log")
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, MAX_JOBS))

    def clean_run():
        if args.reuse and clean_log.exists():
            print(f"{scope.name}: reusing the run without an upset in {clean_log}", flush=True)
            return {"text": clean_log.read_text(), "exit": 0, "differences": 0, "seconds": 0.0, "reused": True}
        outcome = simulate(binary, scope.plusargs + scope.clean_plusargs + [f"+schedule={clean_schedule}"],
                           args.timeout, keep_text=True)
        clean_log.write_text(outcome["text"])
        return outcome

    def reference_run():
        reference_binary = build_reference(scope, out, sources)
        return simulate(reference_binary, scope.plusargs + [f"+schedule={clean_schedule}"], args.timeout,
                        keep_text=True)

    clean_future = pool.submit(clean_run)
    reference_future = None if args.skip_reference else pool.submit(reference_run)
    seen = None

    def clean_result():
        clean = clean_future.result()
        if clean["exit"] != 0 or clean["differences"] is None:
            print(clean["text"][-3000:])
            raise SystemExit(f"{scope.name}: the run without an upset failed")
        seen = parse_intervals(clean["text"])
        if hasattr(scope, "observe_writes"):
            scope.observe_writes(clean["text"])
        for line in seen["stimulus"]:
            print(f"{scope.name}: clean run: {line}", flush=True)
        print(f"{scope.name}: clean run took {clean['seconds']:.0f} s", flush=True)
        problems = scope.check_clean(seen)
        if problems:
            raise SystemExit(f"{scope.name}: the stimulus did not do its job: {'; '.join(problems)}")
        return seen

    # the RAM scope picks its words from the writes of the clean run
    if hasattr(scope, "observe_writes"):
        seen = clean_result()

    # upset runs, several upsets a run, then single full-length runs where an interval did not settle
    jobs = scope.interval_jobs(targets, random.Random(scope.name))
    if args.skip_runs:
        jobs = jobs[args.skip_runs:]
    if args.match:
        for job in jobs:
            job["upsets"] = [u for u in job["upsets"] if re.search(args.match, u["name"])]
        jobs = [job for job in jobs if job["upsets"]]
    if args.limit:
        kept, total = [], 0
        for job in jobs:
            if total >= args.limit:
                break
            job["upsets"] = job["upsets"][:args.limit - total]
            total += len(job["upsets"])
            kept.append(job)
        jobs = kept
    upsets = sum(len(job["upsets"]) for job in jobs)
    (results_folder / "jobs.json").write_text(json.dumps(jobs, indent=1))
    if args.clean_only:
        print(f"{scope.name}: {upsets} upsets placed in {len(jobs)} runs, none run", flush=True)
        jobs = []
        if seen is None:
            seen = clean_result()
    else:
        print(f"{scope.name}: {upsets} upsets in {len(jobs)} runs on {min(args.jobs, MAX_JOBS)} processes",
              flush=True)
    results, failures = [], []

    # a memory that got no upset went unchecked, which fails the scope
    for name in getattr(scope, "unplaced", []):
        record = {"verdict": "error", "name": name, "unit": name, "memory": name, "kind": "-", "window": "-",
                  "detail": "no upset placed, the clean run reads none of its words again after a write"}
        results.append(record)
        failures.append(record)
        print(f"{scope.name}: error: {name} got no upset", flush=True)

    def launch(job):
        path = scope.schedule_folder / f"{job['name']}.txt"
        path.write_text(scope.schedule(job["upsets"]))
        # a run ends after the last interval it judges; the first +end on the line wins
        extra = ["+single", "+settle_exit"] if job.get("single") else [f"+end={scope.run_end(job)}"]
        return simulate(binary, extra + scope.plusargs + [f"+schedule={path}"], args.timeout, keep_text=True)

    def settle(job, outcome, pool_queue):
        (results_folder / "runs").mkdir(exist_ok=True)
        (results_folder / "runs" / f"{job['name']}.log").write_text(outcome["text"])
        if outcome["exit"] != 0 or outcome["differences"] is None:
            for upset in job["upsets"]:
                record = {**upset, "verdict": "error", "detail": outcome["text"][-400:]}
                results.append(record)
                failures.append(record)
            return
        run = parse_intervals(outcome["text"])

        # before its first upset a run must be the clean run exactly
        before = run["checks"].get(0, {})
        if getattr(scope, "flat_model", False) and (not before or any(
                before.get(key, 1) for key in ("flops", "memories", "sram", "other"))):
            for upset in job["upsets"]:
                record = {**upset, "verdict": "error", "detail": f"the run differs before its first upset: {before}"}
                results.append(record)
                failures.append(record)
            return
        for upset in job["upsets"]:
            record = scope.judge_interval(upset, run, seen, single=job.get("single", False))
            if record["verdict"] == "pending" and (args.reruns is None or reruns[0] < args.reruns):
                reruns[0] += 1
                pool_queue.append({"name": f"{job['name']}_single_{len(pool_queue)}", "single": True,
                                   "upsets": [upset]})
                continue
            if record["verdict"] == "pending":
                record.update(verdict="persisting", detail=f"{record.get('flops_left_count', len(record['flops_left']))} flops, "
                                                           f"{record.get('memory_words_left', 0)} RAM words left "
                                                           f"at the check, not run on: "
                                                           f"{', '.join(record['flops_left'][:3])}")
            results.append(record)
            print(f"{scope.name}: {record['verdict']}: {upset['name']} ({upset['unit']}) at {upset['time']} ns "
                  f"({upset['window']} of pulse {upset['pulse']}) {record.get('detail', '')}", flush=True)
            if record["verdict"] in scope.failing:
                failures.append(record)

    queue = list(jobs)
    running = {}
    finished_runs = []
    reruns = [0]
    skipped_runs = 0
    done_runs = 0
    last_report = time.time()
    while queue or running or finished_runs:
        # past the time limit only the single runs of upsets already made are started
        skipped = [job for job in queue if not job.get("single")]
        if args.stop_after and skipped and time.time() - started > args.stop_after:
            print(f"{scope.name}: stopping after {args.stop_after} s, {len(skipped)} runs not started", flush=True)
            skipped_runs += len(skipped)
            queue = [job for job in queue if job.get("single")]
        while queue and len(running) < min(args.jobs, MAX_JOBS):
            job = queue.pop(0)
            running[pool.submit(launch, job)] = job
        if running:
            finished, _ = concurrent.futures.wait(running, timeout=60,
                                                  return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                finished_runs.append((running.pop(future), future.result()))
                done_runs += 1
        if seen is None and clean_future.done():
            seen = clean_result()
        if seen is not None:
            for job, outcome in finished_runs:
                settle(job, outcome, queue)
            finished_runs = []
        elif not running and not queue:
            seen = clean_result()
        if time.time() - last_report > 120 or not (queue or running or finished_runs):
            last_report = time.time()
            print(f"{scope.name}: {done_runs} runs done, {len(results)} upsets judged, {len(failures)} "
                  f"failures, {len(queue) + len(running)} runs left, {time.time() - started:.0f} s", flush=True)

    # fail the memories with too few observed upsets
    if hasattr(scope, "scope_failures") and not args.clean_only:
        for record in scope.scope_failures(results):
            results.append(record)
            failures.append(record)
            print(f"{scope.name}: {record['verdict']}: {record['detail']}", flush=True)

    # the RTL under the same testbench must send the same frames as the clean netlist
    if reference_future is not None:
        reference = reference_future.result()
        rtl = parse_intervals(reference["text"])
        netlist_frames = [f["hash"] for k in sorted(seen["frames"]["g"]) for f in seen["frames"]["g"][k]]
        rtl_frames = [f["hash"] for k in sorted(rtl["frames"]["g"]) for f in rtl["frames"]["g"][k]]
        if netlist_frames != rtl_frames or not rtl_frames:
            record = {"verdict": "error", "name": "RTL reference", "unit": "RTL reference", "window": "-",
                      "memory": "RTL reference", "kind": "-",
                      "detail": f"the RTL gives {len(rtl_frames)} frames, the netlist {len(netlist_frames)}"}
            failures.append(record)
            results.append(record)
            print(f"{scope.name}: FAIL the RTL gives {len(rtl_frames)} frames, the netlist {len(netlist_frames)}, "
                  "not the same", flush=True)
        else:
            print(f"{scope.name}: the RTL under the same testbench sends the same {len(rtl_frames)} frames",
                  flush=True)
    pool.shutdown()

    verdicts = {}
    for record in results:
        verdicts[record["verdict"]] = verdicts.get(record["verdict"], 0) + 1
    summary = {"scope": scope.name, "tag": args.tag, "limit": args.limit, "skip_runs": args.skip_runs,
               "runs_not_started": skipped_runs, "reruns": reruns[0], "date": datetime.date.today().isoformat(),
               "sources": identity, "yosys": version, "flops": len(design.flops), "targets": len(targets),
               "upsets": len(results), "failures": len(failures), "verdicts": verdicts,
               "clean_stimulus": seen["stimulus"], "seconds": round(time.time() - started),
               "stat": (out / "stat.txt").read_text() if (out / "stat.txt").exists() else ""}
    summary.update(scope.summarize(results))
    (results_folder / "results.json").write_text(json.dumps({"summary": summary, "results": results}, indent=1))
    print(f"{scope.name}: {len(results)} upsets judged, verdicts {verdicts}, {summary['seconds']} s")
    for key, value in scope.summarize(results).items():
        print(f"{scope.name}: {key}: {value}")
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    blocks = {block.name: block for entry in scopes.SCOPES.values()
              for block in (entry if isinstance(entry, list) else [entry])}
    names = [*scopes.SCOPES, *(name for name in blocks if name not in scopes.SCOPES), "all"]
    parser.add_argument("--scope", required=True, choices=names)
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--limit", type=int, default=0, help="run a random sample of this many upsets")
    parser.add_argument("--match", help="only upsets of flops whose name matches this expression")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--broken", choices=["state_voter", "output_voter", "settings_vote", "flag", "two_records"],
                        help="control scope on a copy whose voter is broken on purpose")
    parser.add_argument("--rounds", type=int, help="upsets per flop, where a scope runs several")
    parser.add_argument("--tag", help="build folder suffix, to keep runs of different sources apart")
    parser.add_argument("--keep", action="store_true", help="keep the build folder")
    parser.add_argument("--build-dir", help="folder for the netlists, simulations and results")
    parser.add_argument("--build-only", action="store_true", help="synthesize and build, then stop")
    parser.add_argument("--build-jobs", type=int, help="compiler processes of each Verilator build")
    parser.add_argument("--clean-only", action="store_true",
                        help="check the run without an upset and place the upsets, then stop")
    parser.add_argument("--pulses", type=int, help="pulses a run, for the interval scopes")
    parser.add_argument("--upset-every", type=int, help="intervals from one upset to the next in a run")
    parser.add_argument("--sample", type=int, help="random flops of the datapath scope besides the long-lived ones")
    parser.add_argument("--upsets", help="file of flop names and upset times that the datapath scope runs "
                                         "instead of its sample")
    parser.add_argument("--results", help="folder name for the runs and results of this invocation")
    parser.add_argument("--skip-runs", type=int, default=0, help="leave out the first runs, already made by a pilot")
    parser.add_argument("--stop-after", type=float, help="start no run after this many seconds")
    parser.add_argument("--reruns", type=int, help="at most this many single runs of upsets that left state")
    parser.add_argument("--skip-reference", action="store_true",
                        help="skip the RTL reference run, for a rerun on a netlist already checked")
    parser.add_argument("--reuse", action="store_true",
                        help="reuse the netlist and simulation already in the build folder")
    args = parser.parse_args()
    if args.build_dir:
        global BUILD
        BUILD = Path(args.build_dir).resolve()
    if args.jobs > MAX_JOBS:
        parser.error(f"at most {MAX_JOBS} processes")
    if args.build_jobs:
        global BUILD_JOBS, FLAT_BUILD_JOBS
        BUILD_JOBS = FLAT_BUILD_JOBS = args.build_jobs
    names = list(scopes.SCOPES) if args.scope == "all" else [args.scope]
    passed = True
    caught = False
    for name in names:
        entry = scopes.SCOPES.get(name, blocks.get(name))
        for block in entry if isinstance(entry, list) else [entry]:
            scope = block()
            scope.broken = args.broken
            if args.rounds:
                scope.runs_per_flop = args.rounds
            for option, attribute in (("pulses", "pulses"), ("upset_every", "upset_every"), ("sample", "sample_size"),
                                      ("upsets", "upset_file")):
                if getattr(args, option) is not None:
                    setattr(scope, attribute, getattr(args, option))
            run_scope = interval_campaign if getattr(scope, "interval_scope", False) else campaign
            verdicts = run_scope(scope, args)
            passed &= not any(verdict in scope.failing for verdict in verdicts)
            caught |= ("output" in verdicts or "unrepaired" in verdicts or "not_flagged" in verdicts
                       or "corrupt" in verdicts or "records" in verdicts) \
                and "error" not in verdicts

    if args.build_only:
        print("built, no upset was run")
        return 0
    if args.clean_only:
        print("clean run only, no upset was run: " + ("PASS" if passed else "FAIL"))
        return 0 if passed else 1

    # a broken voter must show as output differences or unrepaired state, never as crashes
    if args.broken:
        print("expected failures seen" if caught else "FAIL: the broken voter went unnoticed")
        return 0 if caught else 1
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
