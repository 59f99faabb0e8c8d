#!/usr/bin/env python3
"""Four-state top-level run in Icarus Verilog"""
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_DIR = os.path.join(ROOT, "tests", "xcheck")
BENCH_FILES = ["xcheck_primitives.sv", "xcheck_sram.sv", "xcheck_watch.sv"]
# A planted fault leaves one flop without its reset in a copy of the RTL. The
# run passes in plant mode only if the watch of that output fails.
PLANTS = {
    "phy_reset": dict(
        path="rtl/eth/eth_mdio.sv",
        original="      reset_count <= '0;\n      phy_reset_n <= 1'b0;\n",
        planted="      reset_count <= '0;\n",
        output="eth_phy_reset_n",
    ),
}

RESULT = re.compile(r"^XCHECK RESULT (PASS|FAIL): .*?(\d+) control outputs")
VERDICT = re.compile(r"^XCHECK (PASS|FAIL) +(\S+) +(\S+)")


def log(text):
    print("xcheck: " + text, flush=True)


def plant_copy(name, out_dir):
    """Copy rtl/ under the build folder and plant one fault in the copy."""
    plant = PLANTS[name]
    copy = os.path.join(out_dir, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    target = os.path.join(out_dir, plant["path"])
    with open(target) as handle:
        text = handle.read()
    if text.count(plant["original"]) != 1:
        raise RuntimeError("plant %s: the original lines are not found exactly once in %s" % (name, plant["path"]))
    with open(target, "w") as handle:
        handle.write(text.replace(plant["original"], plant["planted"]))
    log("planted %s in a copy of %s, %s must fail" % (name, plant["path"], plant["output"]))
    return copy


def rtl_sources(rtl_dir):
    listing = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "rtl_files.py"), rtl_dir],
                             capture_output=True, text=True, check=True, cwd=ROOT).stdout.split()
    return [os.path.join(ROOT, path) for path in listing]


def include_dirs(rtl_dir):
    return sorted({folder for folder, _, names in os.walk(rtl_dir) if any(name.endswith(".svh") for name in names)})


def compile_bench(rtl_dir, out_dir):
    """Compile the bench and the RTL, and summarize the compiler's messages."""
    binary = os.path.join(out_dir, "xcheck.vvp")
    sources = [os.path.join(BENCH_DIR, name) for name in BENCH_FILES] + rtl_sources(rtl_dir)
    sources.append(os.path.join(BENCH_DIR, "xcheck_tb.sv"))
    command = ["iverilog", "-g2012", "-o", binary, "-s", "xcheck_tb"]
    command += ["-I" + folder for folder in include_dirs(rtl_dir)] + sources
    log("compile: iverilog -g2012, %d sources" % len(sources))
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    messages = (result.stdout + result.stderr).splitlines()
    with open(os.path.join(out_dir, "build.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + "\n".join(messages) + "\n")

    # group the messages by kind without their file and line
    kinds = collections.Counter(re.sub(r"^[^ ]*:\d*: ", "", re.sub(r"'[^']*'", "'...'", line)) for line in messages)
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        log("compile: %5d x %s" % (count, kind[:150]))
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError("iverilog failed with exit %d, see %s" % (result.returncode, os.path.join(out_dir, "build.log")))
    log("compile: done in %.0f s" % (time.time() - start))
    return binary


def run_bench(binary, out_dir, run_us, timeout_s):
    """Run the compiled bench, echo its progress and return its verdict lines."""
    command = ["vvp", "-n", binary, "+run_us=%d" % run_us]
    log("run: %d us of simulated time, time-out %d s" % (run_us, timeout_s))
    start = time.time()
    lines = []
    with open(os.path.join(out_dir, "sim.log"), "w") as sim_log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out_dir)

        # kill a run that hangs without output as well
        watchdog = threading.Timer(timeout_s, process.kill)
        watchdog.start()
        for line in process.stdout:
            sim_log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("XCHECK PROGRESS", "XCHECK RESULT", "XCHECK FAIL")) or "ERROR" in line:
                print("  [%4.0f s] %s" % (time.time() - start, line), flush=True)
            elif line.startswith("XCHECK"):
                print("  " + line, flush=True)
        returncode = process.wait()
        watchdog.cancel()
        if time.time() - start >= timeout_s:
            lines.append("XCHECK TIMEOUT")
    log("run: vvp exit %d after %.0f s" % (returncode, time.time() - start))
    return returncode, lines


def judge(returncode, lines):
    """Return the failed outputs, or None if the run gave no complete verdict."""
    results = [RESULT.match(line).groups() for line in lines if RESULT.match(line)]
    verdicts = [VERDICT.match(line).groups() for line in lines if VERDICT.match(line)]
    judged = int(results[0][1]) if len(results) == 1 else -1
    if returncode != 0 or "XCHECK TIMEOUT" in lines or judged <= 0 or len(verdicts) != judged:
        log("run: no complete verdict (exit %d, %d result lines, %d outputs judged of %d)"
            % (returncode, len(results), len(verdicts), judged))
        return None
    failed = [name for verdict, _, name in verdicts if verdict == "FAIL"]
    log("run: %d outputs judged, %d failed" % (judged, len(failed)))
    if (results[0][0] == "PASS") != (not failed):
        log("run: the result line disagrees with the output lines")
        return None
    if any("ERROR" in line for line in lines):
        log("run: the bench or a model reported an error")
        return None
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=sorted(PLANTS), nargs="?", const="phy_reset",
                        help="run on a copy of the RTL with a planted unknown, which must be caught")
    parser.add_argument("--run-us", type=int, default=40)
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of the run in seconds")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "xcheck"))
    args = parser.parse_args()

    out_dir = os.path.join(args.out, "plant_" + args.plant if args.plant else "clean")
    os.makedirs(out_dir, exist_ok=True)
    try:
        rtl_dir = plant_copy(args.plant, out_dir) if args.plant else os.path.join(ROOT, "rtl")
        binary = compile_bench(rtl_dir, out_dir)
    except (RuntimeError, subprocess.CalledProcessError) as error:
        log("FAIL: %s" % error)
        return 1
    returncode, lines = run_bench(binary, out_dir, args.run_us, args.timeout)
    failed = judge(returncode, lines)
    if failed is None:
        log("FAIL: the run did not finish with a verdict, see %s" % os.path.join(out_dir, "sim.log"))
        return 1

    if args.plant:
        expected = PLANTS[args.plant]["output"]
        if expected in failed:
            log("PASS: the planted unknown on %s was caught (%d outputs failed)" % (expected, len(failed)))
            return 0
        log("FAIL: the planted unknown on %s was not caught" % expected)
        return 1
    if failed:
        log("FAIL: control outputs unknown after reset: %s" % " ".join(failed))
        return 1
    log("PASS: every judged control output known after its domain reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
