#!/usr/bin/env python3
# ============================================================================
# eqcheck_refuted.py   Passes only on a refuted proof with counterexample
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

VERDICT = re.compile(r"Verdict: ([A-Z-]+) \(exit (\d+)\)(.*)$", re.M)


def fail(text):
    print(f"FAIL  eqcheck_refuted: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Pass only where eqcheck found that the designs differ, "
                                                 "with a counterexample.")
    parser.add_argument("run", help="working folder of the run (report.json, eqcheck.log)")
    parser.add_argument("--point", help="a reported difference must name this compare point")
    args = parser.parse_args()
    run = pathlib.Path(args.run)

    # Verdict line of the log and the report must agree
    log = run / "eqcheck.log"
    report_path = run / "report.json"
    if not log.is_file():
        fail(f"no log {log}: the checker did not run")
    verdicts = VERDICT.findall(log.read_text())
    if not verdicts:
        fail(f"{log} has no verdict line")
    verdict, code, rest = verdicts[-1]
    if not report_path.is_file():
        fail(f"no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    if (report.get("verdict"), report.get("exit_code")) != (verdict, int(code)):
        fail(f"the log ends with {verdict} (exit {code}), the report with "
             f"{report.get('verdict')} (exit {report.get('exit_code')})")

    # Exit 0 is a pass of the proof, 2 no answer, 3 to 5 a refused input
    # or a run that failed
    if verdict != "NOT-EQUIVALENT" or int(code) != 1:
        fail(f"verdict {verdict} (exit {code}){rest}; only NOT-EQUIVALENT (exit 1) shows the difference")

    comparison = report.get("comparison") or {}
    if comparison.get("difference_kind") != "refuted":
        fail(f"difference kind {comparison.get('difference_kind')!r}, not a refutation")
    differences = [entry for entry in comparison.get("differences") or [] if entry.get("witness")]
    if not differences:
        fail("no difference with a counterexample in the report")
    if args.point:
        differences = [entry for entry in differences
                       if args.point in (entry.get("golden"), entry.get("candidate"))]
        if not differences:
            named = ", ".join(str(entry.get("golden")) for entry in comparison.get("differences") or [])
            fail(f"no counterexample at {args.point}; the report names {named or 'none'}")

    first = differences[0]
    inputs = sum(1 for name in first["witness"] if not name.startswith("$"))
    print(f"eqcheck_refuted: {verdict} (exit {code}), {report.get('why', '')}")
    print(f"PASS  eqcheck_refuted: counterexample at {first.get('golden')} after {first.get('frames')} frames, "
          f"{inputs} inputs set")


if __name__ == "__main__":
    main()
