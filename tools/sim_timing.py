#!/usr/bin/env python3
# ============================================================================
# sim_timing.py   Poppy's SDF summary and timing check report, read
# ============================================================================

import argparse
import csv
import pathlib
import re
import sys

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \(Max, scope (?P<scope>\S+)\): cells (?P<matched>\d+)/(?P<cells>\d+) matched "
    r"\((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); IOPATH (?P<paths>\d+) "
    r"\((?P<paths_applied>\d+) applied\); INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, "
    r"(?P<unresolved>\d+) unresolved\); TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*"
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+);.*?(?P<infeasible>\d+) infeasible"
    r"(; coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default>\d+) path rows at default\))?", re.M)
CHECKS = re.compile(r"^\[tchk\] timing checks \((?P<mode>[^,]+), unit 1ps\): (?P<count>\d+) violation", re.M)
NOT_APPLIED = re.compile(r"^poppy: warning: .*entries were not applied", re.M)
# Wires from an output pad to a port of the annotated scope, which the
# simulator counts as neither applied nor unresolved
PORT_WIRE = re.compile(r"^\s*\(INTERCONNECT \S+\.\S+ [^\s.]+ ", re.M)


def fail(text):
    print(f"FAIL  sim_timing: {text}")
    sys.exit(1)


def ended(path, how):
    # Second line of the status file: how the run ended
    lines = path.read_text().split() if path.exists() else []
    if len(lines) < 4 or lines[2] != how:
        fail(f"the run did not end by {how}: status {' '.join(lines) or 'missing'}")


def landing(args):
    ended(args.status, "timeout")
    text = args.log.read_text(errors="replace")
    found = SUMMARY.search(text)
    if not found:
        fail(f"no SDF summary in {args.log}")
    summary = {key: int(value) for key, value in found.groupdict().items()
               if value is not None and value.isdigit()}
    port_wires = len(PORT_WIRE.findall(args.sdf.read_text()))
    problems = []
    if summary["matched"] != summary["cells"] or summary["not_found"] or summary["mismatch"]:
        problems.append("cells not matched")
    if summary["paths_applied"] != summary["paths"]:
        problems.append(f"{summary['paths'] - summary['paths_applied']} IOPATH rows not applied")
    if summary["checks_applied"] != summary["checks"]:
        problems.append(f"{summary['checks'] - summary['checks_applied']} TIMINGCHECK rows not applied")
    if summary["unresolved"] or summary["wires"] - summary["wires_applied"] != port_wires:
        problems.append(f"{summary['wires'] - summary['wires_applied']} INTERCONNECT rows not applied, "
                        f"{port_wires} of them to ports")
    if summary["skipped"] or summary["errors"]:
        problems.append("skipped constructs or parse errors")
    if summary.get("default") or summary.get("bare"):
        problems.append(f"{summary.get('default')} path rows at their model value")
    if NOT_APPLIED.search(text):
        problems.append("entries were not applied")
    print(f"SDF LANDING {args.sdf.name}: cells {summary['matched']}/{summary['cells']}, "
          f"IOPATH {summary['paths_applied']}/{summary['paths']}, "
          f"TIMINGCHECK {summary['checks_applied']}/{summary['checks']}, "
          f"INTERCONNECT {summary['wires_applied']}/{summary['wires']} ({port_wires} to ports at 0 ns), "
          f"{'no instance partly annotated' if summary.get('full') is None else 'partly annotated ' + str(summary['partial'])}, "
          f"negative-limit pairs infeasible {summary['infeasible']}")
    if problems:
        fail("; ".join(problems))


def violations(args):
    ended(args.status, "finish")
    text = args.log.read_text(errors="replace")
    if NOT_APPLIED.search(text):
        fail(f"{args.log}: SDF entries were not applied")
    found = CHECKS.search(text)
    if not found:
        fail(f"no timing check summary in {args.log}")
    if found["mode"] != "report-only":
        fail(f"timing checks ran as {found['mode']}")
    if not args.report.exists():
        fail(f"no timing check report {args.report}")
    with args.report.open() as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    if len(rows) != int(found["count"]):
        fail(f"{len(rows)} rows in {args.report}, the log counts {found['count']}")
    with args.out.open("w") as out:
        out.write("reference_ns\tdata_ns\tinstance\tcell\tcheck\tlimit_ns\n")
        for row in rows:
            try:
                out.write(f"{int(row['t_ref']) / 1000:.3f}\t{int(row['t_event']) / 1000:.3f}\t"
                          f"{row['instance']}\t{row['cell']}\t{row['check'].lstrip('$')}\t"
                          f"{int(row['limit']) / 1000:.3f}\n")
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row in {args.report}: {row}")
    print(f"TIMING CHECKS {len(rows)} violations written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Reads the simulator's SDF and timing check reports")
    commands = parser.add_subparsers(dest="command", required=True)
    land = commands.add_parser("landing", help="judge the SDF summary of an annotation run")
    land.add_argument("--log", required=True, type=pathlib.Path)
    land.add_argument("--sdf", required=True, type=pathlib.Path)
    land.add_argument("--status", required=True, type=pathlib.Path)
    report = commands.add_parser("violations", help="write the violations of a run as a plain table")
    report.add_argument("--log", required=True, type=pathlib.Path)
    report.add_argument("--report", required=True, type=pathlib.Path)
    report.add_argument("--out", required=True, type=pathlib.Path)
    report.add_argument("--status", required=True, type=pathlib.Path)
    args = parser.parse_args()
    landing(args) if args.command == "landing" else violations(args)


if __name__ == "__main__":
    main()
