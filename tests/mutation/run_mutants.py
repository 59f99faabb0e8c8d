#!/usr/bin/env python3
"""Run every drawn mutant and require that a check catches it"""
import csv
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from operators import LPF_OPERATORS, RTL_OPERATORS, apply  # noqa: E402

TABLE = os.path.join(os.path.dirname(__file__), "table.csv")
CHECKS = {
    "unit:common": [sys.executable, "tests/run_unit.py", "--only", "common"],
    "unit:sram": [sys.executable, "tests/run_unit.py", "--only", "sram"],
    "lpf": [sys.executable, "scripts/check_lpf.py", "constraints/algedi.lpf"],
}


def locate(lines, row):
    # follow the line by its text when it has moved
    matches = [i for i, text in enumerate(lines) if text.strip() == row["original"]]
    if not matches:
        return None
    recorded = int(row["line"]) - 1
    return min(matches, key=lambda i: abs(i - recorded))


def make_copy(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for path in files:
        if not os.path.isfile(path):
            continue
        os.makedirs(os.path.join(target, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(target, path))


def main():
    with open(TABLE) as handle:
        rows = [row for row in csv.DictReader(handle) if row["status"] == "active"]
    if len(rows) < 3:
        print(f"mutants: only {len(rows)} active rows, at least three are required")
        return 1
    build = os.environ.get("BUILD_DIR", "build")
    caught = survived = broken = 0
    for row in rows:
        target = os.path.join(build, "mutants", row["id"])
        make_copy(target)
        path = os.path.join(target, row["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = locate(lines, row)
        if index is None:
            print(f"mutants: {row['id']} line not found in {row['file']}: {row['original']}")
            broken += 1
            continue
        operators = LPF_OPERATORS if row["check"] == "lpf" else RTL_OPERATORS
        mutated = apply(operators, row["operator"], lines[index])
        if mutated == lines[index]:
            print(f"mutants: {row['id']} operator {row['operator']} no longer applies")
            broken += 1
            continue
        lines[index] = mutated
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        print(f"mutants: {row['id']} {row['file']}:{index + 1} {row['operator']}, check {row['check']}", flush=True)
        result = subprocess.run(CHECKS[row["check"]], cwd=target, capture_output=True, text=True)
        if result.returncode != 0:
            caught += 1
            print(f"mutants: {row['id']} caught")
        else:
            survived += 1
            print(f"mutants: {row['id']} SURVIVED")
            print(result.stdout[-2000:])
    print(f"mutants: {caught} caught, {survived} survived, {broken} not applicable")
    return 0 if survived == 0 and broken == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
