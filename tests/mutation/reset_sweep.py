#!/usr/bin/env python3
"""Reset sweep of the SRAM controller (outside CI).

For each assignment in the reset branch of a clocked block of the given
files, make a copy of the sources with that one assignment replaced by an
empty statement, build the SRAM unit bench on the copy and run its cases.
A mutant is caught when the bench fails. The table printed at the end lists
every line with its verdict and the bench's first failure message.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COMMON = ("secded_pkg.sv", "sync_bits.sv", "secded_enc.sv", "secded_enc_staged.sv", "secded_dec.sv", "stream_fifo2.sv", "stream_slice.sv")


def reset_assignments(path):
    """(index, text) of each one-line assignment inside an `if (<reset>) begin` branch."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    inside = False
    depth = 0
    for index, text in enumerate(lines):
        stripped = text.strip()
        if re.match(r"if \(\w*(rst|reset)\w*\) begin", stripped):
            inside, depth = True, 1
            continue
        if not inside:
            continue
        if depth == 1 and re.match(r"end\b", stripped):
            inside = False
            continue
        depth += len(re.findall(r"\bbegin\b", stripped)) - len(re.findall(r"\bend\b", stripped))
        if depth <= 0:
            inside = False
            continue
        if re.match(r"^[A-Za-z_{][^;]*<=[^;]*;$", stripped):
            found.append((index, stripped))
    return found


def run_mutant(job, out, cases):
    path, index, text = job
    name = f"{os.path.splitext(os.path.basename(path))[0]}_{index + 1}" if index >= 0 else "unchanged"
    tree = os.path.join(out, name)
    shutil.rmtree(tree, ignore_errors=True)
    for sub in ("rtl", os.path.join("tests", "unit", "sram")):
        shutil.copytree(os.path.join(ROOT, sub), os.path.join(tree, sub))
    target = os.path.join(tree, path)
    with open(target) as handle:
        lines = handle.read().split("\n")
    if index >= 0:
        lines[index] = re.sub(r"\S.*", ";", lines[index], count=1)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    sources = [os.path.join(tree, "rtl", "core", "algedi_pkg.sv")]
    sources += [os.path.join(tree, "rtl", "common", name_) for name_ in COMMON]
    sram = os.path.join(tree, "rtl", "sram")
    sources += sorted(os.path.join(sram, name_) for name_ in os.listdir(sram) if name_.endswith(".sv"))
    bench = os.path.join(tree, "tests", "unit", "sram")
    sources += [os.path.join(bench, "sram_model.sv"), os.path.join(bench, "sram_ctrl_tb.sv")]
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY",
                            "--top-module", "sram_ctrl_tb", "-Mdir", os.path.join(tree, "obj"), "-o", "tb"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        return name, text, "not built", build.stderr.strip().splitlines()[-1:] or [""]
    try:
        result = subprocess.run([os.path.join(tree, "obj", "tb"), "+stimulus=" + os.path.join(cases, "stimulus.txt"),
                                 "+expected=" + os.path.join(cases, "expected.txt")],
                                capture_output=True, text=True, timeout=900)
        log = result.stdout
    except subprocess.TimeoutExpired:
        return name, text, "time-out", [""]
    shutil.rmtree(tree, ignore_errors=True)
    if "\nPASS" in log:
        return name, text, "survived", [""]
    first = next((line.strip() for line in log.splitlines() if "FAIL" in line), "no PASS line")
    return name, text, "caught", [first]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("files", nargs="+", help="RTL files, relative to the repository root")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_sweep"))
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = os.path.join(args.out, "case")
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "unit", "sram", "sram_cases.py"), "--out", cases],
                   check=True)
    jobs = [(path, index, text) for path in args.files
            for index, text in reset_assignments(os.path.join(ROOT, path))]
    if not jobs:
        print("reset sweep: no reset assignment found")
        return 1
    # the unchanged sources must pass, or no verdict below means anything
    name, text, verdict, first = run_mutant((args.files[0], -1, ""), args.out, cases)
    print(f"reset sweep: unchanged sources {'pass' if verdict == 'survived' else verdict} {first[0]}", flush=True)
    if verdict != "survived":
        return 1
    print(f"reset sweep: {len(jobs)} mutants", flush=True)
    print("| Mutant (file, line) | Dropped assignment | Verdict | First failure |\n|---|---|---|---|", flush=True)
    counts = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, text, verdict, first in pool.map(lambda job: run_mutant(job, args.out, cases), jobs):
            counts[verdict] = counts.get(verdict, 0) + 1
            print(f"| {name} | `{text}` | {verdict} | {first[0][:140]} |", flush=True)
    print("reset sweep: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    # a sweep that built or ran nothing is not a result
    return 1 if counts.get("not built") or counts.get("time-out") else 0


if __name__ == "__main__":
    sys.exit(main())
