#!/usr/bin/env python3
"""Timing summary of place-and-route runs"""
import argparse
import json
import os
import re
import sys

from clock_targets import TARGETS_MHZ, source_net

UNITS = ["capture", "hilbert", "cordic", "detection",
         "fit", "g_segment[0]", "g_segment[1]", "sram", "ethernet", "flash", "router", "shell"]

# a control copy is g_copy[k].control; other triplicated registers, such as
# the SRAM command copies, have g_copy blocks too and belong to their unit
CONTROL_COPY = re.compile(r"(?:^|\.)(g_copy\[\d\])\.control\.")


def unit_of(cell):
    copy = CONTROL_COPY.search(cell)
    if copy:
        return copy.group(1)
    for unit in UNITS:
        if unit in cell:
            return unit
    return "top"


def summarize(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    problem = None
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        missing = [section for section in ("fmax", "critical_paths", "utilization") if section not in report]
        if missing:
            problem = f"section {', '.join(missing)} missing from {report_path}"
    except (OSError, ValueError) as error:
        problem = f"cannot read {report_path}: {error}"
    if problem:
        print(f"## {folder}\n\ntiming: FAILED, {problem}\n")
        return False

    # The routing step does not see the clock targets, so each clock is
    # judged against the specification's target, not the report's constraint.
    lines = [f"## {folder}", "", "| Clock | Report constraint MHz | Target MHz | Achieved MHz | Result |",
             "|---|---|---|---|---|"]
    failed = False
    seen = set()
    for clock, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        name = source_net(clock)
        if name not in TARGETS_MHZ:
            lines.append(f"| {clock} | {figures['constraint']:.1f} | none | {achieved:.1f} | FAILED, no target |")
            failed = True
            continue
        seen.add(name)
        ok = achieved >= TARGETS_MHZ[name]
        failed |= not ok
        lines.append(f"| {clock} | {figures['constraint']:.1f} | {TARGETS_MHZ[name]:.1f} | {achieved:.1f} | "
                     f"{'met' if ok else 'FAILED'} |")
    for name in sorted(set(TARGETS_MHZ) - seen):
        lines.append(f"| {name} | | {TARGETS_MHZ[name]:.1f} | | FAILED, not in the report |")
        failed = True

    # nextpnr prints a hold count only when there are violations, so the
    # final frequency lines must be present to read silence as zero
    hold_violations = None
    if os.path.isfile(log_path):
        with open(log_path) as handle:
            log = handle.read()
        if "Max frequency for clock" not in log:
            lines.append("")
            lines.append("The log has no final timing section.")
            failed = True
        else:
            counts = [int(n) for n in re.findall(r"(\d+) Hold/min time violations", log)]
            hold_violations = counts[-1] if counts else 0
    else:
        lines.append("")
        lines.append("nextpnr.log is missing, so hold could not be read.")
        failed = True
    lines.append("")
    if hold_violations is None:
        lines.append("Hold: not read")
    else:
        lines.append(f"Hold violations: {hold_violations}")
        failed |= hold_violations > 0

    # worst paths and the unit they start in
    lines.append("")
    lines.append("| From | To | Delay ns | Start cell | Unit |")
    lines.append("|---|---|---|---|---|")
    for path in report["critical_paths"]:
        steps = path["path"]
        if not steps:
            continue
        delay = sum(step["delay"] for step in steps)
        start = steps[0]["from"]["cell"]
        lines.append(f"| {path['from']} | {path['to']} | {delay:.2f} | {start[:60]} | {unit_of(start)} |")

    # Endpoints whose arrival from a launch of their own clock exceeds its
    # period, by the unit that holds the endpoint. The report's arrival at an
    # endpoint leaves out the setup time, at most 0.3 ns here.
    if "detailed_net_timings" not in report:
        lines.append("")
        lines.append("The report has no detailed net timing, so failing endpoints were not counted.")
        failed = True
    else:
        arrivals = {}
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["event"] != net["event"]:
                    continue
                target = TARGETS_MHZ.get(source_net(endpoint["event"].split()[-1]))
                if target is None:
                    continue
                key = (endpoint["event"], endpoint["cell"], endpoint["port"])
                arrivals[key] = max(arrivals.get(key, 0.0), endpoint["delay"][1] - 1000.0 / target)
        counts = {}
        for (event, cell, _port), excess in arrivals.items():
            if excess > 0.0:
                clock = source_net(event.split()[-1])
                counts.setdefault(clock, {}).setdefault(unit_of(cell), [0, 0.0])
                entry = counts[clock][unit_of(cell)]
                entry[0] += 1
                entry[1] = max(entry[1], excess)
        lines.append("")
        lines.append("| Clock | Unit of endpoint | Failing endpoints | Worst excess ns |")
        lines.append("|---|---|---|---|")
        for clock in sorted(counts):
            for unit, (number, worst) in sorted(counts[clock].items(), key=lambda item: -item[1][0]):
                lines.append(f"| {clock} | {unit} | {number} | {worst:.2f} |")
        if not counts:
            lines.append("| every clock | | 0 | |")

    lines.append("")
    lines.append("| Resource | Used | Available |")
    lines.append("|---|---|---|")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"):
        if name in report["utilization"]:
            figures = report["utilization"][name]
            lines.append(f"| {name} | {figures['used']} | {figures['available']} |")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.md"), "w") as handle:
        handle.write(text)
    print(text)
    return not failed


def flow_verdict(folder):
    """Last line of the flow's verdict file, which covers the regions, crossings and bitstream too."""
    path = os.path.join(folder, "verdict.txt")
    if not os.path.isfile(path):
        return "no verdict file"
    with open(path) as handle:
        lines = handle.read().strip().splitlines()
    return lines[-1] if lines else "empty verdict file"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="place-and-route run folders")
    parser.add_argument("--release", action="store_true",
                        help="the first folder is the committed seed; it and at least one other must pass")
    args = parser.parse_args()
    results = [summarize(folder) for folder in args.folders]
    print(f"timing: {sum(results)} of {len(results)} runs met every clock")
    if not args.release:
        return 0 if all(results) else 1

    # every clock, hold and the flow's own checks, seed by seed
    print()
    print("| Run | Clocks and hold | Flow verdict | Counts |")
    print("|---|---|---|---|")
    passed = []
    for index, (folder, met) in enumerate(zip(args.folders, results)):
        verdict = flow_verdict(folder)
        ok = met and verdict.startswith("pnr: passed")
        passed.append(ok)
        role = "committed seed" if index == 0 else "other seed"
        print(f"| {folder} ({role}) | {'met' if met else 'FAILED'} | {verdict} | {'yes' if ok else 'no'} |")
    others = sum(passed[1:])
    if len(args.folders) < 2:
        print("timing: FAILED, a release needs the committed seed and at least one other")
        return 1
    if not passed[0] or not others:
        print(f"timing: FAILED, the committed seed {'passed' if passed[0] else 'failed'} and "
              f"{others} of {len(passed) - 1} other seeds passed")
        return 1
    print(f"timing: release met, the committed seed and {others} of {len(passed) - 1} other seeds passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
