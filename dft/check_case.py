#!/usr/bin/env python3
# ============================================================================
# check_case.py   Pattern generator run on an own small netlist
# ============================================================================

import argparse
import csv
import json
import pathlib
import re
import subprocess
import sys


def fail(text):
    print(f"FAIL  atpg case: {text}")
    sys.exit(1)


def read_tsv(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Run the pattern generator on a small netlist and check its classes.")
    parser.add_argument("--atpg", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--io-liberty", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--expected", help="instance, pin, stuck value and class of each listed fault")
    parser.add_argument("--refused", help="message of a netlist the generator must refuse")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    command = [args.atpg, "--netlist", args.netlist, "--liberty", args.liberty, "--io-liberty", args.io_liberty,
               "--sram-liberty", args.sram_liberty, "--out", str(work), "--threads", "2"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"generator ran past {args.timeout} s")
    (work / "atpg.log").write_text(run.stdout + run.stderr)

    # A netlist with an unknown cell must stop the run with the given message
    if args.refused:
        if run.returncode == 0:
            fail(f"{args.netlist} was accepted")
        if args.refused not in run.stderr:
            fail(f"{args.netlist} was refused for another reason: {run.stderr.strip()}")
        print(f"PASS  atpg bad case: {args.netlist} refused ({run.stderr.strip()})")
        return

    if run.returncode != 0:
        fail(f"generator ended with code {run.returncode}: {run.stderr.strip()}")
    if not args.expected:
        fail("no expected classes given")
    faults = {}
    for row in read_tsv(work / "faults_uncollapsed.tsv")[1:]:
        if len(row) != 7:
            fail(f"unparsed line in faults_uncollapsed.tsv: {row}")
        faults[(row[0], row[1], row[2])] = row[4]
    patterns = {}
    for row in read_tsv(work / "faults.tsv")[1:]:
        if len(row) != 8:
            fail(f"unparsed line in faults.tsv: {row}")
        if row[5] == "DT":
            if not row[6].isdigit():
                fail(f"detected fault {row[1]} {row[2]} {row[3]} has no pattern")
            patterns[int(row[6])] = True
    summary = json.loads((work / "summary.json").read_text())
    count = summary["patterns"]["total"]
    stil = (work / "efmd_chip.stil").read_text()
    if len(re.findall(r"Ann \{\* pattern \d+ clock", stil)) != count:
        fail(f"efmd_chip.stil does not hold {count} patterns")
    if patterns and max(patterns) >= count:
        fail(f"a detecting pattern number is past the {count} patterns")

    wrong = 0
    expected = read_tsv(args.expected)
    for instance, pin, stuck, cls in expected:
        got = faults.get((instance, pin, stuck))
        if got != cls:
            wrong += 1
            print(f"  {instance} {pin} stuck-at-{stuck}: class {got}, expected {cls}")
    if wrong:
        fail(f"{wrong} of {len(expected)} faults in another class than expected")
    print(f"PASS  atpg case: {len(expected)} faults in their expected classes, {count} patterns, "
          f"test coverage {summary['faults']['test_coverage']:.2f} %")


if __name__ == "__main__":
    main()
