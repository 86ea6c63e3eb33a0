#!/usr/bin/env python3
# ============================================================================
# clock_slew.py   Clock tree slew against the constraints' limit
# ============================================================================

import argparse
import pathlib
import re
import sys

import clock_tree

LIMIT = re.compile(r"^\s*set_max_transition\b(.*)$")


def fail(text):
    print(f"FAIL  clock_slew: {text}")
    sys.exit(1)


def read_limits(paths):
    # Returns (file, value, clock names or None for every clock) of each
    # set_max_transition -clock_path line
    limits = []
    for path in paths:
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            match = LIMIT.match(line.split("#", 1)[0])
            if not match or "-clock_path" not in match.group(1):
                continue
            words = match.group(1).replace("-clock_path", " ").split()
            value = words[0] if words else ""
            target = " ".join(words[1:])
            if not re.fullmatch(r"[\d.]+", value):
                fail(f"{path}:{number}: limit {value!r} is not a number")
            if re.fullmatch(r"\[all_clocks\]", target):
                clocks = None
            else:
                names = re.fullmatch(r"\[get_clocks\s+\{?([\w\s*]+?)\}?\]", target)
                if not names:
                    fail(f"{path}:{number}: unparsed clock list {target!r}")
                clocks = names.group(1).split()
            limits.append((f"{path}:{number}", float(value), clocks))
    return limits


def main():
    parser = argparse.ArgumentParser(description="Clock tree slew at each corner and mode against the SDC's limit.")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraint files to search for a clock slew limit")
    parser.add_argument("--layout", default="build/pnr/results/6_final.def", help="DEF or database (.odb) after the tree")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--spef", help="SPEF of each corner, with {corner} for its name; estimated without it")
    parser.add_argument("--signal-layers", default="Metal1-TopMetal1", help="routing layers for estimates")
    parser.add_argument("--tool", required=True, help="timer command")
    parser.add_argument("--work", default="build/own/clock_slew")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    clock_tree.CHECK = "clock_slew"

    for path in args.sdc:
        if not pathlib.Path(path).is_file():
            fail(f"no constraint file {path}")
    limits = read_limits(args.sdc)
    if not limits:
        print(f"PASS  clock_slew: no set_max_transition -clock_path in {len(args.sdc)} constraint files, "
              "so the constraints set no clock slew limit to measure")
        return

    if not pathlib.Path(args.layout).is_file():
        fail(f"no layout {args.layout}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    misses = 0
    for mode in clock_tree.MODES:
        for corner in clock_tree.CORNERS:
            path = clock_tree.dump_pins(args, corner, mode, work)
            rows = clock_tree.read_pins(path)
            worst = (0.0, "", 0.0)
            judged = 0
            for row in rows:
                # The pad pin carries the board's edge, not the tree's
                if row["kind"] not in ("tree", "register", "macro") or row["pin"].endswith("/pad"):
                    continue
                if row["slew_ns"] == "-":
                    fail(f"{path}: no slew at {row['pin']}")
                clocks = set(row["clocks"].split(",")) - {""}
                for where, value, names in limits:
                    if names is not None and not clocks & set(names):
                        continue
                    slew = float(row["slew_ns"])
                    judged += 1
                    if slew > value:
                        misses += 1
                        if misses <= 20:
                            print(f"  {mode} {corner}: {row['pin']} slew {slew:.3f} ns over {value} ns ({where})")
                    if slew - value > worst[0] - worst[2] or not worst[1]:
                        worst = (slew, row["pin"], value)
            if judged == 0:
                fail(f"{mode} {corner}: the limits match no clock pin")
            print(f"{mode:<6} {corner:<16} worst clock slew {worst[0]:.3f} ns at {worst[1]} (limit {worst[2]} ns)")
    if misses:
        fail(f"{misses} clock pin slews over the limit")
    print("PASS  clock_slew: every clock tree pin within the limit in every mode and corner")


if __name__ == "__main__":
    main()
