#!/usr/bin/env python3
# ============================================================================
# ir_spot_table.py   Hot spots of one layout judged on later maps
# ============================================================================

import argparse
import json
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_map  # noqa: E402


def fail(text):
    print(f"FAIL  ir_spot_table: {text}")
    sys.exit(1)


def spot_worst(tiles, spot):
    values = []
    for line, column in spot["tile_index"]:
        line -= tiles.line0
        column -= tiles.column0
        if 0 <= line < tiles.lines and 0 <= column < tiles.columns and not numpy.isnan(tiles.drop[line, column]):
            values.append(tiles.drop[line, column])
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser(description="Worst drop of each earlier hot spot on before and after maps.")
    parser.add_argument("--spots", required=True, help="hot spots from ir_hotspots.py --json")
    parser.add_argument("--map", nargs=2, action="append", required=True, metavar=("LABEL", "IR_DIR"),
                        help="a map's column label and its folder with NET.voltage.csv; the first is the judged one")
    parser.add_argument("--judge", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"),
                        help="labels of two maps; the second's worst drop on a rail must not exceed the first's")
    parser.add_argument("--state", help="label of the map that decides whether a hot spot is cleared; default the last")
    parser.add_argument("--rst", help="write the table here")
    args = parser.parse_args()

    spots = json.loads(pathlib.Path(args.spots).read_text())
    if not spots.get("nets"):
        fail(f"{args.spots} holds no rails")
    labels = [label for label, _ in args.map]
    state_label = args.state or labels[-1]
    if state_label not in labels:
        fail(f"--state names a map that --map does not give: {state_label}")
    for pair in args.judge:
        if any(label not in labels for label in pair):
            fail(f"--judge names a map that --map does not give: {pair}")

    rows = []
    worst = {}
    kept = []
    risen = []
    for net, rail in spots["nets"].items():
        tiles = {}
        for label, folder in args.map:
            voltages = ir_map.read_voltages(pathlib.Path(folder) / f"{net}.voltage.csv")
            drops = ir_map.drops_of(voltages, net)
            tiles[label] = ir_map.Tiles(voltages, drops)
            worst[(net, label)] = float(drops.max())
        for spot in rail["spots"]:
            values = [spot_worst(tiles[label], spot) for label in labels]
            if any(v is None for v in values):
                fail(f"{spot['name']} has no pins on one of the maps")
            state = "cleared" if values[labels.index(state_label)] <= rail["threshold_mv"] else "kept"
            if state == "kept":
                kept.append(spot["name"])
            rows.append([spot["name"], f"{rail['threshold_mv']:.2f}"] + [f"{v:.2f}" for v in values] + [state])
        for first, second in args.judge:
            before, after = worst[(net, first)], worst[(net, second)]
            if after > before + 1e-9:
                risen.append(f"{net} on {second}: {before:.3f} -> {after:.3f} mV")

    header = ["Spot", "Threshold"] + labels + [f"On {state_label}"]
    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    lines.append("")
    for net in spots["nets"]:
        lines.append(f"Worst {net}: " + ", ".join(f"{label} {worst[(net, label)]:.2f} mV" for label in labels))
    text = "\n".join(lines)
    print(text)
    if args.rst:
        pathlib.Path(args.rst).write_text(text + "\n")
    print(f"{len(rows) - len(kept)} of {len(rows)} hot spots under their threshold on {state_label}"
          + (f"; kept: {', '.join(kept)}" if kept else ""))
    if risen:
        fail(f"worst drop rose: {'; '.join(risen)}")
    if args.judge:
        print("PASS  ir_spot_table: no rail's worst drop rose on " + ", ".join(second for _, second in args.judge))


if __name__ == "__main__":
    main()
