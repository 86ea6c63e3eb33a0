#!/usr/bin/env python3
# ============================================================================
# cell_count.py   Cells of a gate netlist by unit and kind
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")

# Kinds, in the order of the table; the first pattern that fits a cell wins
KINDS = [
    ("pads", re.compile(r"^sg13g2_IOPad")),
    ("macros", re.compile(r"^RM_IHPSG13_")),
    ("physical", re.compile(r"^sg13g2_(fill|decap|antennanp)")),
    ("ties", re.compile(r"^sg13g2_tie(hi|lo)$")),
    ("buffers", re.compile(r"^sg13g2_(buf|dlygate)")),
    ("clock_gates", re.compile(r"^sg13g2_s?lgcp")),
    ("registers", re.compile(r"^sg13g2_(s?dfr|sdfbb|dl[hl])")),
    ("logic", re.compile(r".")),
]
COLUMNS = [name for name, _ in KINDS]


def read_modules(path):
    """Instances of each module as (cell type, instance name) pairs."""
    modules = {}
    current = None
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    for line in text.splitlines():
        line = line.split("//", 1)[0]
        match = MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1).lstrip("\\"), [])
            continue
        if current is None:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            current.append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def read_areas(paths):
    """Cell areas in square microns from Liberty files."""
    areas = {}
    for path in paths:
        cell = None
        for line in path.read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def kind_of(cell):
    for name, pattern in KINDS:
        if pattern.match(cell):
            return name
    raise AssertionError(cell)


def count(modules, top, depth, flat, areas):
    """Cells by unit: the first `depth` levels of module instances above them."""
    table = collections.defaultdict(collections.Counter)
    missing = set()

    def walk(module, levels):
        for cell, name in modules[module]:
            if cell in modules:
                walk(cell, levels + [name])
            else:
                path = name.split("/")[:-1] if flat else levels
                unit = "/".join(path[:depth]) or "(top)"
                kind = kind_of(cell)
                table[unit][kind] += 1
                if areas is not None and kind not in ("pads", "macros"):
                    if cell not in areas:
                        missing.add(cell)
                    table[unit]["area"] += areas.get(cell, 0.0)

    if top not in modules:
        sys.exit(f"cell_count: module {top} not in the netlist")
    walk(top, [])
    if missing:
        sys.exit(f"cell_count: no area for {', '.join(sorted(missing))}")
    return table


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by unit.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=2, help="instance levels that name a unit")
    parser.add_argument("--flat", action="store_true", help="levels are parted by / in cell names")
    parser.add_argument("--lib", type=pathlib.Path, action="append", help="Liberty file, for the area of cells")
    args = parser.parse_args()

    areas = read_areas(args.lib) if args.lib else None
    table = count(read_modules(args.netlist), args.top, args.depth, args.flat, areas)
    if not table:
        sys.exit("cell_count: no cells found")

    rows = sorted(table.items())
    total = collections.Counter()
    for _, counter in rows:
        total.update(counter)
    rows.append(("total", total))

    header = ["unit", "cells", "logic"] + [c for c in COLUMNS if c != "logic"]
    if areas is not None:
        header.append("area_um2")
    widths = [max(14, *(len(name) for name, _ in rows))] + [max(8, len(h)) for h in header[1:]]
    print("  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    for name, counter in rows:
        cells = sum(v for k, v in counter.items() if k != "area")
        values = [name, cells, counter["logic"]] + [counter[c] for c in COLUMNS if c != "logic"]
        if areas is not None:
            values.append(f"{counter['area']:.0f}")
        print("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                        for i, (v, w) in enumerate(zip(values, widths))))


if __name__ == "__main__":
    main()
