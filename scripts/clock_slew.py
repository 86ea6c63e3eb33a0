#!/usr/bin/env python3
# ============================================================================
# clock_slew.py   Clock tree transition against the constraints' limit
# ============================================================================

import argparse
import pathlib
import re
import sys
import traceback

import clock_tree

LIMIT = re.compile(r"^set_max_transition\s+(.*)$")
SOURCE = re.compile(r"^source\s+(\S+)\s*$")

# The core trunk's first buffer, which the tree stage places beside the clk pad
TRUNK_ROOT = "clk_trunk_root"

# Trees by the clock source that the pin table walks from
TREES = {"clk_core": "clk_core", "clk_fe": "clk_fe", "clk_hc": "clk_hc", "clk_core_mux": "clk_div", "clk_ho": "clk_ho"}


def fail(text):
    print(f"FAIL  clock_slew: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

def parse_limit(words, where):
    flags = [word for word in words if word.startswith("-")]
    rest = [word for word in words if not word.startswith("-")]
    if "-clock_path" not in flags:
        return None
    if set(flags) - {"-clock_path"}:
        fail(f"{where}: only -clock_path is read on a clock limit, not {' '.join(sorted(set(flags) - {'-clock_path'}))}")
    if not rest or not re.fullmatch(r"\d+(\.\d*)?", rest[0]):
        fail(f"{where}: limit {rest[0] if rest else ''!r} is not a number")
    target = " ".join(rest[1:])
    if target == "[all_clocks]":
        return float(rest[0]), None
    names = re.fullmatch(r"\[get_clocks\s+\{?([\w\s]+?)\}?\]", target)
    if not names:
        fail(f"{where}: unparsed clock list {target!r}")
    return float(rest[0]), set(names.group(1).split())


def read_limits(path, limits, chain=()):
    # Each set_max_transition -clock_path line replaces the limit of its
    # clocks, as in the timer; sourced files are read where they stand.
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no constraint file {path}" + (f" (sourced from {chain[-1]})" if chain else ""))
    if path.resolve() in chain:
        fail(f"{path} sources itself")
    text = path.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        source = SOURCE.match(line)
        if source:
            name = source.group(1).replace("$sdc_dir", str(path.parent))
            if "$" in name or "[" in name:
                fail(f"{where}: unparsed source path {source.group(1)!r}")
            read_limits(name, limits, chain + (path.resolve(),))
            continue
        if "set_max_transition" in line:
            match = LIMIT.match(line)
            if not match:
                fail(f"{where}: unparsed line {line!r}")
            limit = parse_limit(match.group(1).split(), where)
            if limit is not None:
                limits.append((where, *limit))
    return limits


def pin_limit(clocks, limits):
    # The tightest limit that names any clock of the pin
    value, where = None, None
    for place, limit, names in limits:
        if names is None or clocks & names:
            if value is None or limit < value:
                value, where = limit, place
    return value, where


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def board_side(row):
    # Ports, bond pads and the pad pins that face the board carry the board's
    # edges (1 ns inputs, 5 pF on ho_clk), not the tree's.
    return row["pin"].endswith("/pad")


def judge(rows, limits, path):
    trees = {}
    board = []
    idle = 0
    misses = []
    judged = 0
    for row in rows:
        if row["slew_ns"] == "-":
            fail(f"{path}: no slew at {row['pin']}")
        slew = float(row["slew_ns"])
        if board_side(row):
            board.append((slew, row["pin"]))
            continue
        clocks = set(row["clocks"].split(",")) - {""}
        if not clocks:
            idle += 1
            continue
        limit, where = pin_limit(clocks, limits)
        if limit is None:
            fail(f"{path}: {row['pin']} on {','.join(sorted(clocks))} has no clock limit")
        judged += 1
        tree = TREES.get(row["source"], row["source"])
        if tree not in trees or slew - limit > trees[tree][0] - trees[tree][2]:
            trees[tree] = (slew, row["pin"], limit)
        if slew > limit:
            misses.append((slew, row["pin"], limit, where))
    return trees, board, idle, judged, misses


def main():
    parser = argparse.ArgumentParser(description="Clock tree transition at each corner and mode against the SDC's limit.")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints (func.sdc, ...)")
    parser.add_argument("--flow-sdc", default="constraints/flow.sdc", help="layout constraints, held to the same limit")
    parser.add_argument("--add-sdc", nargs="*", default=[], help="constraints read after each mode's own")
    parser.add_argument("--layout", default="build/be/results/final.def", help="DEF or database (.odb) after the tree")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--spef", help="SPEF of each corner, with {corner} for its name; estimated without it")
    parser.add_argument("--signal-layers", default="Metal1-TopMetal1", help="routing layers for estimates")
    parser.add_argument("--tool", required=True, help="timer command")
    parser.add_argument("--modes", nargs="+", choices=list(clock_tree.MODES), default=list(clock_tree.MODES))
    parser.add_argument("--corners", nargs="+", choices=list(clock_tree.CORNERS), default=list(clock_tree.CORNERS))
    parser.add_argument("--work", default="build/own/clock_slew")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    clock_tree.CHECK = "clock_slew"

    # Limits of each mode, and the layout's
    mode_sdc = {mode: pathlib.Path(args.constraints) / pathlib.Path(clock_tree.MODES[mode]).name for mode in args.modes}
    mode_limits = {}
    for mode, sdc in mode_sdc.items():
        limits = read_limits(sdc, [])
        for extra in args.add_sdc:
            read_limits(extra, limits)
        if not limits:
            fail(f"{mode}: no set_max_transition -clock_path in {sdc} or the files it sources")
        mode_limits[mode] = limits
    flow_limits = read_limits(args.flow_sdc, [])
    for mode, limits in mode_limits.items():
        if sorted((value, sorted(names or [])) for _, value, names in flow_limits) != \
           sorted((value, sorted(names or [])) for _, value, names in read_limits(mode_sdc[mode], [])):
            fail(f"the layout's constraints {args.flow_sdc} do not set the clock limits of {mode}")

    if not pathlib.Path(args.layout).is_file():
        fail(f"no layout {args.layout}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"clock_slew: {args.layout}, " + (f"parasitics from {args.spef}" if args.spef
                                              else "parasitics estimated from placement (no sign-off SPEF)"))
    print("Worst transition of each clock tree, ns, from the pad's core side to the sinks; "
          "board-side pad pins are listed apart.")
    print(f"{'mode':<7} {'corner':<16} {'tree':<8} {'worst':>6} {'limit':>6}  pin")

    misses = []
    judged = 0
    board_worst = (0.0, "")
    built = False
    for mode in args.modes:
        for corner in args.corners:
            path = clock_tree.dump_pins(args, corner, mode, work, sdc=str(mode_sdc[mode]))
            rows = clock_tree.read_pins(path)
            built = built or any(row["pin"].startswith(TRUNK_ROOT + "/") for row in rows)
            trees, board, idle, count, found = judge(rows, mode_limits[mode], path)
            judged += count
            for tree, (slew, pin, limit) in sorted(trees.items()):
                print(f"{mode:<7} {corner:<16} {tree:<8} {slew:>6.3f} {limit:>6.3f}  {pin}"
                      + ("  MISS" if slew > limit else ""))
            if idle:
                print(f"{mode:<7} {corner:<16} {idle} tree pins carry no clock in this mode")
            board_worst = max([board_worst] + board)
            misses += [(mode, corner) + miss for miss in found]

    if not built:
        print(f"N/A   clock_slew: {args.layout} holds no clock tree (no {TRUNK_ROOT} on the clk net), "
              "so there is no tree to judge; the limit applies from the tree stage on")
        return
    print(f"board side: worst {board_worst[0]:.3f} ns at {board_worst[1]}, the board's edge, not judged")
    for mode, corner, slew, pin, limit, where in sorted(misses, key=lambda miss: miss[2] - miss[4], reverse=True)[:20]:
        print(f"  {mode} {corner}: {pin} {slew:.3f} ns over {limit} ns ({where})")
    if misses:
        fail(f"{len(misses)} of {judged} clock pin transitions over the limit")
    print(f"PASS  clock_slew: {judged} clock pin transitions within the limit "
          f"in {len(args.modes)} modes at {len(args.corners)} corners")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        fail("crashed")
