#!/usr/bin/env python3
# ============================================================================
# timed_verdict.py   Verdict of a timed netlist run of the testbench
# ============================================================================

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

RELEASE = re.compile(r"^SDF RESET released at ([\d.]+) ns$", re.M)
PROBE = re.compile(r"^SDF PROBE A_DOUT\[0\] ([01]) at [\d.]+ ns, ([\d.]+) ns after A_CLK$", re.M)
PROBE_TARGET = re.compile(r"^`define TIMED_SRAM_CLK\s+efmd_tb\.dut\.\\(\S+) \.A_CLK$", re.M)
# Rise and fall of the first A_DOUT bit behind A_CLK
SDF_READ = r"\(IOPATH A_CLK A_DOUT\[0\] \(([\d.]+)::[\d.]+\) \(([\d.]+)::[\d.]+\)\)"
TOLERANCE_NS = 0.002


def sdf_name(name):
    # Netlist name as the SDF writes it under the divider "."
    return re.sub(r"([/.\[\]$])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Judges a timed run: bench result, SDF probe and timing checks")
    parser.add_argument("--label", required=True)
    parser.add_argument("--status", required=True, type=int, help="exit status of the simulator")
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="annotation and check report, as read")
    parser.add_argument("--exemptions", required=True, type=pathlib.Path)
    parser.add_argument("--include", required=True, type=pathlib.Path, help="generated bench include")
    parser.add_argument("--sdf", required=True, type=pathlib.Path)
    args = parser.parse_args()

    problems = []
    if args.status != 0:
        problems.append(f"simulator exit status {args.status}")

    # Bench result
    log = args.log.read_text(errors="replace") if args.log.exists() else ""
    # The simulator's own summary follows the bench's last line
    lines = log.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append("the bench's last verdict is not BENCH PASS")
    failures = [line for line in lines if "BENCH FAIL" in line or "SDF FAIL" in line]
    problems += failures[:10]
    if "BIST done" not in log:
        problems.append("no BIST done line")
    timing = json.loads(args.timing.read_text()) if args.timing.exists() else {}
    if "rows" not in timing:
        problems.append(f"no annotation summary and check report read into {args.timing}")
    problems += timing.get("problems", [])

    # Read delay of the probed SRAM against its SDF row
    target = PROBE_TARGET.search(args.include.read_text())
    probes = PROBE.findall(log)
    sdf = args.sdf.read_text()
    if not target:
        problems.append(f"no probed SRAM in {args.include}")
    else:
        row = re.search(r"\(INSTANCE " + re.escape(sdf_name(target[1])) + r"\)\s*\(DELAY\s*\(ABSOLUTE\s*(?:\(IOPATH [^\n]*\n\s*)*?"
                        + SDF_READ, sdf)
        if not row:
            problems.append(f"no A_CLK to A_DOUT[0] row of {target[1]} in {args.sdf}")
        elif len(probes) < 2:
            problems.append(f"{len(probes)} SRAM read probes, at least 2 expected")
        else:
            rise, fall = float(row[1]), float(row[2])
            for value, delay in probes:
                expected = rise if value == "1" else fall
                if abs(float(delay) - expected) > TOLERANCE_NS:
                    problems.append(f"A_DOUT[0] {value} came {delay} ns after A_CLK, the SDF gives {expected:.4f} ns")
            print(f"TIMED {args.label} probe: A_DOUT[0] of {target[1]} "
                  + ", ".join(f"{'rises' if value == '1' else 'falls'} {delay} ns" for value, delay in probes)
                  + f" after A_CLK (SDF rise {rise:.4f}, fall {fall:.4f} ns)")

    # Timing checks
    release = RELEASE.search(log)
    if not release:
        problems.append("no reset release line")
    release_ns = float(release[1]) if release else 0.0
    exempt = collections.defaultdict(set)
    with args.exemptions.open() as source:
        for row in csv.DictReader(source, delimiter="\t"):
            exempt[row["kind"]].add(row["instance"])
    if not exempt["first_stage"]:
        problems.append(f"no synchronizer first stages in {args.exemptions}")
    counts = collections.Counter()
    stages = set()
    others = collections.Counter()
    for row in timing.get("rows", []):
        instance = row["instance"].removeprefix("efmd_tb.dut.")
        if instance in exempt["first_stage"]:
            counts["first_stage"] += 1
            stages.add(instance)
        elif row["reference_ps"] / 1000 < release_ns:
            counts["power_on"] += 1
        else:
            counts["other"] += 1
            others[(instance, row["check"])] += 1
    for (instance, check), count in sorted(others.items()):
        print(f"TIMED VIOLATION {args.label} {instance} {check} {count}")
    if others:
        problems.append(f"{counts['other']} timing check violations outside the exemptions "
                        f"on {len({instance for instance, _ in others})} instances")
    print(f"TIMED {args.label} checks: {sum(counts.values())} violations, {counts['first_stage']} at "
          f"synchronizer first stages ({len(stages)} of {len(exempt['first_stage'])} flops), "
          f"{counts['power_on']} before the reset release at {release_ns:.3f} ns, {counts['other']} others")

    for problem in problems:
        print(f"TIMED FAIL {args.label}: {problem}")
    if problems:
        sys.exit(1)
    print(f"TIMED PASS {args.label}")


if __name__ == "__main__":
    main()
