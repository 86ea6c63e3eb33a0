#!/usr/bin/env python3
# ============================================================================
# utilization.py   Cell and macro utilization over the L-shaped core
# ============================================================================

import argparse
import pathlib
import re
import sys

TARGET_PCT = 53.0
LOW_PCT = 50.0
HIGH_PCT = 55.0
ROW_HEIGHT = 3.78


def fail(text):
    print(f"FAIL  utilization: {text}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if size and kind:
                sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return sizes


def read_setting(path, name):
    match = re.search(rf"^set\s+{name}\s+([\d.]+)", pathlib.Path(path).read_text(), re.M)
    if not match:
        fail(f"no {name} in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Utilization of the L-shaped core from a DEF.")
    parser.add_argument("--def", dest="def_file", default="build/pnr/results/6_final.def")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, pad and SRAM LEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with l_gap")
    args = parser.parse_args()

    if not pathlib.Path(args.def_file).is_file():
        fail(f"no DEF {args.def_file}")
    sizes = read_sizes(args.lef)
    l_gap = read_setting(args.settings, "l_gap")

    scale = None
    die = None
    rows = []
    masters = []
    spares = []
    section = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(v) / scale for v in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])
                rows.append((x / scale, y / scale, (x + count * step) / scale))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                masters.append(fields[2])
                if fields[1].startswith("spare_"):
                    spares.append(fields[2])
    if scale is None or die is None or not rows or not masters:
        fail(f"{args.def_file} lacks units, die area, rows or components")
    unknown = sorted({m for m in masters if m not in sizes})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")

    # The rows span the core box; the reserved north-west quarter and its
    # band of l_gap are cut out of it
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)
    inner_x = (die[0] + die[2]) / 2 + l_gap
    inner_y = (die[1] + die[3]) / 2 - l_gap
    cut_area = max(0.0, inner_x - core[0]) * max(0.0, core[3] - inner_y)
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - cut_area

    # Spare cells count as standard cells; their share is printed beside
    cell_area = sum(sizes[m][0] for m in masters if sizes[m][1].startswith("CORE") and sizes[m][1] != "CORE SPACER")
    spare_area = sum(sizes[m][0] for m in spares)
    macro_area = sum(sizes[m][0] for m in masters if sizes[m][1].startswith("BLOCK"))
    utilization = 100.0 * (cell_area + macro_area) / l_area
    print(f"utilization: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, L {l_area:.0f} um2 "
          f"(core box {(core[2] - core[0]) * (core[3] - core[1]):.0f} um2)")
    print(f"utilization: spares {len(spares)} cells, {spare_area:.0f} um2 of the cell area, "
          f"{100.0 * spare_area / l_area:.2f} % of the L")
    if not LOW_PCT <= utilization <= HIGH_PCT:
        fail(f"{utilization:.1f} % over the L, outside {LOW_PCT:.0f} to {HIGH_PCT:.0f} % (target {TARGET_PCT:.0f} %)")
    print(f"PASS  utilization: {utilization:.1f} % over the L, within {LOW_PCT:.0f} to {HIGH_PCT:.0f} % (target {TARGET_PCT:.0f} %)")


if __name__ == "__main__":
    main()
