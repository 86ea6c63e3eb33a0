#!/usr/bin/env python3
# ============================================================================
# sim_timed_log.py   Poppy's SDF summary and timing check report to JSON
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

# Summary that poppy prints for each SDF file it annotates
SDF_LINE = re.compile(r"^\[sdf\] (?P<file>\S+) \((?P<mtm>\w+), scope (?P<scope>[^)]+)\): (?P<body>.*)$", re.M)
SDF_FIELDS = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "iopath": r"IOPATH (\d+) \((\d+) applied\)",
    "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "timingcheck": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "empty": r"empty selected delval components (\d+)",
    "clamped": r"negative delays clamped (\d+)",
    "skipped": r"skipped constructs (\d+)",
    "parse_errors": r"parse errors (\d+)",
    "infeasible": r"(\d+) infeasible",
    "coverage": r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not",
}
NOT_APPLIED = re.compile(r"^poppy: warning: (\S+): (\d+) entries were not applied$", re.M)
CHECK_LINE = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$",
                        re.M)
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(text):
    print(f"FAIL  sim_timed_log: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Read poppy's SDF annotation summary and timing check report.")
    parser.add_argument("--log", required=True, help="output of the simulation")
    parser.add_argument("--report", required=True, help="file given to -tchk_report")
    parser.add_argument("--out", required=True, help="JSON written for the project's check")
    args = parser.parse_args()

    log_path, report_path = pathlib.Path(args.log), pathlib.Path(args.report)
    for path in (log_path, report_path):
        if not path.is_file():
            fail(f"no file {path}")
    log = log_path.read_text()

    annotations = []
    for match in SDF_LINE.finditer(log):
        entry = {"file": match.group("file"), "mtm": match.group("mtm").lower(), "scope": match.group("scope")}
        for name, pattern in SDF_FIELDS.items():
            found = re.search(pattern, match.group("body"))
            # poppy prints the coverage only where an instance is not fully
            # annotated, so its absence stands for full coverage
            if not found and name == "coverage" and not re.search(r"coverage", match.group("body")):
                entry[name] = None
                continue
            if not found:
                fail(f"no '{name}' figure in the SDF summary of {log_path}: {match.group(0)[:200]}")
            values = [int(value) for value in found.groups()]
            entry[name] = values if len(values) > 1 else values[0]
        annotations.append(entry)
    not_applied = {path: int(count) for path, count in NOT_APPLIED.findall(log)}
    # Any other warning or error of poppy is passed on for the verdict
    messages = [line for line in log.splitlines()
                if re.match(r"^poppy: (warning|error)", line) and not NOT_APPLIED.match(line)]
    for entry in annotations:
        entry["not_applied"] = not_applied.get(entry["file"], 0)
    checks = CHECK_LINE.findall(log)
    if len(checks) != 1:
        fail(f"{len(checks)} timing check summaries in {log_path}, one expected")
    mode, violations, instances = checks[0]

    lines = report_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        fail(f"{report_path} does not begin with the header {' '.join(REPORT_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER) or not all(re.fullmatch(r"-?\d+", fields[index])
                                                        for index in (0, 4, 5, 6, 7)):
            fail(f"{report_path}:{number}: unparsed line {line!r}")
        rows.append({"time_ps": int(fields[0]), "instance": fields[1], "cell": fields[2],
                     "check": fields[3].lstrip("$"), "reference_ps": int(fields[4]), "event_ps": int(fields[5]),
                     "limit_ps": int(fields[6]), "short_ps": int(fields[7])})
    if len(rows) != int(violations):
        fail(f"{report_path} lists {len(rows)} violations, the log counts {violations}")

    result = {"annotations": annotations, "messages": messages, "check_mode": mode, "violations": int(violations),
              "instances": int(instances), "rows": rows}
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"sim_timed_log: {len(annotations)} SDF annotations, {violations} timing check violations "
          f"on {instances} instances ({mode}), {args.out}")


if __name__ == "__main__":
    main()
