#!/usr/bin/env python3
"""Unit test runner"""
import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time


def run(name, command, env, log_dir):
    print(f"unit: {name} ...", flush=True)
    start = time.time()
    log_path = log_dir / f"{name}.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    elapsed = time.time() - start
    verdict = "passed" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
    print(f"unit: {name} {verdict} in {elapsed:.0f} s", flush=True)
    if result.returncode != 0:
        lines = log_path.read_text(errors="replace").splitlines()
        for line in lines[-25:]:
            print(f"    {line}")
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="unit folders to run")
    parser.add_argument("--rtl-root", default="rtl")
    parser.add_argument("--build-dir", default="build")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    env = dict(os.environ, RTL_ROOT=args.rtl_root, BUILD_DIR=args.build_dir)
    log_dir = pathlib.Path(args.build_dir) / "unit" / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)

    # one run.sh per unit folder, plus the model's Python tests
    suites = []
    for script in sorted(pathlib.Path("tests/unit").glob("*/run.sh")):
        suites.append((script.parent.name, ["sh", str(script)]))
    model_tests = sorted(str(p) for p in pathlib.Path("tests/unit").glob("test_*.py"))
    if model_tests:
        suites.append(("model", [sys.executable, "-m", "pytest", "-q", *model_tests]))

    # the fault campaign's judges and its flat netlist model
    fault_tests = sorted(str(p) for p in pathlib.Path("tests/faults").glob("test_*.py"))
    if fault_tests:
        suites.append(("faults", [sys.executable, "-m", "pytest", "-q", *fault_tests]))
    if args.only:
        suites = [suite for suite in suites if suite[0] in args.only]
    if not suites:
        print(f"unit: no suite found{' for ' + ' '.join(args.only) if args.only else ''}")
        return 1

    # suites build into their own folders, so they can run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda suite: run(suite[0], suite[1], env, log_dir), suites))
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
