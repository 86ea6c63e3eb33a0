#!/usr/bin/env python3
# ============================================================================
# branch_case.py   Pin fault injection on a net with two loads
# ============================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "scripts"))
from pattern_run import write_force  # noqa: E402

RESULT = re.compile(r"^BRANCH RESULT (\d+) wrong$", re.M)


def simulate(args, netlist, folder):
    command = shlex.split(args.simulator) + shlex.split(args.options)
    command += ["--top", "branch_tb", "-DFAULT_INJECTION", f"+incdir+{folder}", str(HERE / "branch_tb.sv"),
                str(netlist)]
    for model in args.models:
        command += ["-v", model]
    run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (folder / "simulation.log").write_text(run.stdout + run.stderr)
    result = RESULT.search(run.stdout)
    if run.returncode != 0 or not result:
        print(f"FAIL  branch_case: simulation ended with code {run.returncode} and no result ({folder})")
        sys.exit(1)
    return int(result.group(1))


def main():
    parser = argparse.ArgumentParser(description="Inject a stuck input pin on a net with two loads.")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--options", default="")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The pin on a net of its own: only the faulty buffer's output sticks
    text = (HERE / "branch.v").read_text()
    folder, netlist = write_force(args.work / "isolated", "u_x/load_1", "A", "1", text)
    isolated = simulate(args, netlist, folder)

    # The force on the pin of the plain netlist also reaches the other load
    plain = args.work / "plain"
    plain.mkdir(parents=True, exist_ok=True)
    (plain / "fault_force.svh").write_text((folder / "fault_force.svh").read_text())
    merged = simulate(args, HERE / "branch.v", plain)

    if isolated:
        print(f"FAIL  branch_case: the stuck pin reached the other load of its net ({isolated} wrong)")
        sys.exit(1)
    if not merged:
        print("FAIL  branch_case: a force on the plain netlist stayed on its pin; the isolation may be dropped")
        sys.exit(1)
    print("PASS  branch_case: the stuck pin acts on its own cell alone; on the plain netlist it reaches the "
          "whole net")


if __name__ == "__main__":
    main()
