#!/usr/bin/env python3
# ============================================================================
# sim_timed_log.py   Poppy's SDF summary and timing check report, judged
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

# Summary that poppy prints for each SDF file given with -sdf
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
MESSAGE = re.compile(r"^poppy: (warning|error)")
CHECK_LINE = re.compile(r"^\[tchk\] timing checks \(([^,]+), unit 1ps\): (\d+) violation\(s\) on (\d+) instance\(s\)$",
                        re.M)
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)', re.M)
# Wires from an output pad to a port of the annotated scope, which poppy
# counts as neither applied nor unresolved
PORT_WIRE = re.compile(r"^\s*\(INTERCONNECT \S+\.\S+ [^\s.]+ (.*)\)\s*$", re.M)


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_status(path):
    # Status file: the words ran or stopped, then finish or timeout, each
    # followed by a number
    words = path.read_text().split() if path.is_file() else []
    if len(words) < 4:
        raise Failure(f"no status in {path}: {' '.join(words) or 'missing'}")
    return words[2]


def read_annotations(log):
    annotations = []
    for match in SDF_LINE.finditer(log):
        entry = {"file": match["file"], "mtm": match["mtm"].lower(), "scope": match["scope"]}
        for name, pattern in SDF_FIELDS.items():
            found = re.search(pattern, match["body"])
            # poppy prints the coverage only where an instance is not fully
            # annotated, so its absence stands for full coverage
            if not found and name == "coverage" and "coverage" not in match["body"]:
                entry[name] = None
                continue
            if not found:
                raise Failure(f"no '{name}' figure in the SDF summary: {match[0][:200]}")
            values = [int(value) for value in found.groups()]
            entry[name] = values if len(values) > 1 else values[0]
        annotations.append(entry)
    return annotations


def read_report(path, log):
    checks = CHECK_LINE.findall(log)
    if len(checks) != 1:
        raise Failure(f"{len(checks)} timing check summaries in the log, one expected")
    mode, violations, instances = checks[0]
    if not path.is_file():
        raise Failure(f"no timing check report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        raise Failure(f"{path} does not begin with the header {' '.join(REPORT_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER) or not all(re.fullmatch(r"-?\d+", fields[index])
                                                        for index in (0, 4, 5, 6, 7)):
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
        rows.append({"time_ps": int(fields[0]), "instance": fields[1], "cell": fields[2],
                     "check": fields[3].lstrip("$"), "reference_ps": int(fields[4]), "event_ps": int(fields[5]),
                     "limit_ps": int(fields[6]), "short_ps": int(fields[7])})
    if len(rows) != int(violations):
        raise Failure(f"{path} lists {len(rows)} violations, the log counts {violations}")
    return {"check_mode": mode, "violations": int(violations), "instances": int(instances), "rows": rows}


# ----------------------------------------------------------------------------
# Landing
# ----------------------------------------------------------------------------

def judge_landing(entry, args):
    # Every cell, path and check of the SDF must land, and only the wires to
    # the scope's ports may stay, at 0 ns
    sdf = args.sdf.read_text()
    port_wires = PORT_WIRE.findall(sdf)
    delayed = [value for value in port_wires if re.search(r"[1-9]", value)]
    macros = sum(1 for cell in CELLTYPE.findall(sdf) if cell == args.macro_cell)
    problems = []
    if pathlib.Path(entry["file"]).resolve() != args.sdf.resolve() or entry["mtm"] != args.mtm \
            or entry["scope"] != args.scope:
        problems.append(f"annotated {entry['file']} ({entry['mtm']}) on {entry['scope']}, expected {args.sdf} "
                        f"({args.mtm}) on {args.scope}")
    matched, total, not_found, mismatch = entry["cells"]
    if matched != total or not_found or mismatch:
        problems.append(f"cells not matched: {total - matched} ({not_found} not found, {mismatch} of another type)")
    if entry["iopath"][0] != entry["iopath"][1]:
        problems.append(f"{entry['iopath'][0] - entry['iopath'][1]} IOPATH rows not applied")
    if entry["timingcheck"][0] != entry["timingcheck"][1]:
        problems.append(f"{entry['timingcheck'][0] - entry['timingcheck'][1]} TIMINGCHECK rows not applied")
    wires, applied, unresolved = entry["interconnect"]
    if unresolved or wires - applied != len(port_wires):
        problems.append(f"{wires - applied} INTERCONNECT rows not applied ({unresolved} unresolved), "
                        f"{len(port_wires)} of them to ports")
    if delayed:
        problems.append(f"{len(delayed)} wires to ports with a delay, which the simulator drops")
    for name in ("parse_errors", "skipped", "clamped"):
        if entry[name]:
            problems.append(f"{entry[name]} {name.replace('_', ' ')}")
    if entry["coverage"] is not None:
        fully, annotatable, partial, bare = entry["coverage"]
        problems.append(f"{fully} of {annotatable} instances fully annotated, {partial} partly, {bare} not")
    # One negative-limit pair of the SRAM model cannot be met at slow
    if entry["infeasible"] > macros:
        problems.append(f"{entry['infeasible']} negative-limit pairs infeasible, more than the {macros} "
                        f"{args.macro_cell} instances")
    if entry["not_applied"]:
        problems.append(f"{entry['not_applied']} entries were not applied")
    line = (f"SDF LANDING {args.sdf.name} ({entry['mtm']}): cells {matched}/{total}, "
            f"IOPATH {entry['iopath'][1]}/{entry['iopath'][0]}, "
            f"TIMINGCHECK {entry['timingcheck'][1]}/{entry['timingcheck'][0]}, "
            f"INTERCONNECT {applied}/{wires} ({len(port_wires)} to ports at 0 ns), "
            f"{'every instance fully annotated' if entry['coverage'] is None else 'instances partly annotated'}, "
            f"negative-limit pairs infeasible {entry['infeasible']} of {macros} {args.macro_cell}")
    return problems, line


def main():
    parser = argparse.ArgumentParser(description="Read and judge poppy's SDF summary and timing check report")
    parser.add_argument("--log", required=True, type=pathlib.Path, help="output of the simulation")
    parser.add_argument("--status", required=True, type=pathlib.Path, help="file given to --status")
    parser.add_argument("--ended", required=True, choices=("finish", "timeout"), help="how the run must end")
    parser.add_argument("--sdf", required=True, type=pathlib.Path)
    parser.add_argument("--mtm", required=True, choices=("min", "max"))
    parser.add_argument("--scope", required=True, help="instance of the chip in the bench")
    parser.add_argument("--macro-cell", required=True, help="cell whose negative-limit pairs may be infeasible")
    parser.add_argument("--report", type=pathlib.Path, help="file given to -tchk_report; none for a landing run")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="JSON for the run's verdict")
    args = parser.parse_args()

    result = {"problems": []}
    try:
        for path in (args.log, args.sdf):
            if not path.is_file():
                raise Failure(f"no file {path}")
        log = args.log.read_text(errors="replace")
        how = read_status(args.status)
        if how != args.ended:
            result["problems"].append(f"the run ended by {how}, not by {args.ended}")
        annotations = read_annotations(log)
        if len(annotations) != 1:
            raise Failure(f"{len(annotations)} SDF summaries in {args.log}, one expected")
        entry = annotations[0]
        entry["not_applied"] = sum(int(count) for _, count in NOT_APPLIED.findall(log))
        problems, line = judge_landing(entry, args)
        print(line)
        result["annotation"] = entry
        result["problems"] += problems
        # Any other warning or error of the simulator fails the run
        result["problems"] += [f"simulator message: {text}" for text in log.splitlines()
                               if MESSAGE.match(text) and not NOT_APPLIED.match(text)][:20]
        if args.report:
            result.update(read_report(args.report, log))
            if result["check_mode"] != "report-only":
                result["problems"].append(f"timing checks ran as {result['check_mode']}, not report-only")
            print(f"TIMING CHECKS {result['violations']} violations on {result['instances']} instances "
                  f"({result['check_mode']})")
    except Failure as error:
        print(f"FAIL  sim_timed_log: {error}")
        sys.exit(1)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(result, indent=1) + "\n")
    for problem in result["problems"]:
        print(f"FAIL  sim_timed_log: {problem}")
    if result["problems"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
