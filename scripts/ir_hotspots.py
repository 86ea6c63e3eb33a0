#!/usr/bin/env python3
# ============================================================================
# ir_hotspots.py   IR hot spots by rail and their likely causes
# ============================================================================

import argparse
import collections
import csv
import json
import math
import os
import pathlib
import re
import subprocess
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_map  # noqa: E402

HOT_PCT = 80.0
PAD_PREFIXES = ("u_pad_", "u_bond_", "IO_")
BOND_PAD = re.compile(r"(?:IO_BOND_u_pad|u_bond)_(vdd|vss)_\d+$")
CLOCK_PREFIXES = ("clk", "ho_clk")
REPAIR_PREFIXES = ("rebuffer", "hold", "load_slew", "fanout", "split", "scan_in_delay", "scan_out_delay")

# Cause thresholds. A cluster is the clock cells within CLUSTER_UM of the
# worst pin; a bump is the worst drop over the median of the tiles that
# ring the hot spot.
CLUSTER_UM = 20.0
CLUSTER_UW = 25.0
CLOCK_SHARE = 0.30
DENSE_RATIO = 1.5
FAR_SHARE = 0.6
SRAM_GAP_UM = 30.0
AREA_TILES = 100
CORNER_UM = 200.0
RING_UM = 30.0


def fail(text):
    print(f"FAIL  ir_hotspots: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            fail(f"no LEF {path}")
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path, sizes):
    """Placed components as name -> (master, x0, y0, x1, y1) in um."""
    if not pathlib.Path(path).is_file():
        fail(f"no DEF {path}")
    scale = None
    die = None
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                match = pattern.match(line)
                if not match:
                    if "UNPLACED" in line:
                        continue
                    fail(f"{path}:{number}: unparsed component line")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"{path}:{number}: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = float(x) / scale, float(y) / scale
                components[name.replace("\\", "")] = (master, x0, y0, x0 + width, y0 + height)
    if scale is None or die is None or not components:
        fail(f"{path} lacks units, die area or placed components")
    return components, [v / scale for v in die]


def read_power(path):
    if not pathlib.Path(path).is_file():
        fail(f"no power file {path}")
    power = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            fail(f"{path} lacks the columns instance and total_w")
        for number, row in enumerate(reader, 2):
            try:
                power[row["instance"].replace("\\", "")] = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_corner(settings):
    """Inside corner of the L, from the layout settings."""
    if not pathlib.Path(settings).is_file():
        fail(f"no settings {settings}")
    script = f'source {{{settings}}}; puts "$reserved_x $reserved_y $l_gap"'
    environment = dict(os.environ, PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "."))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    try:
        reserved_x, reserved_y, l_gap = (float(v) for v in result.stdout.split())
    except ValueError:
        fail(f"no reserved_x, reserved_y and l_gap from {settings}: {result.stderr.strip()}")
    return reserved_x + l_gap, reserved_y - l_gap


# ----------------------------------------------------------------------------
# Layout features
# ----------------------------------------------------------------------------

def unit_of(name):
    parts = name.split("/")
    if parts[0].startswith(CLOCK_PREFIXES):
        return "clock tree"
    if parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
        return f"u_core/{parts[1]}"
    if parts[-1].startswith(REPAIR_PREFIXES) or parts[0].startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "other"


class Layout:
    def __init__(self, components, power, corner, sram_master):
        self.corner = corner
        self.pads = {"VDD": [], "VSS": []}
        self.srams = []
        cells = []
        for name, (master, x0, y0, x1, y1) in components.items():
            bond = BOND_PAD.match(name)
            if bond:
                pad = f"u_pad_{bond.group(1)}_{name.rsplit('_', 1)[1]}"
                self.pads[bond.group(1).upper()].append((pad, (x0 + x1) / 2, (y0 + y1) / 2))
                continue
            if master == sram_master:
                self.srams.append((name, x0, y0, x1, y1))
            if name in power and not name.startswith(PAD_PREFIXES):
                cells.append((name, (x0 + x1) / 2, (y0 + y1) / 2, power[name]))
        if not self.pads["VDD"] or not self.pads["VSS"]:
            fail("no bond pads of the core supply (u_bond_vdd_*, u_bond_vss_* or IO_BOND_u_pad_*) in the DEF")
        self.names = [c[0] for c in cells]
        self.xs = numpy.array([c[1] for c in cells])
        self.ys = numpy.array([c[2] for c in cells])
        self.watts = numpy.array([c[3] for c in cells])
        self.units = [unit_of(c[0]) for c in cells]
        self.clock = numpy.array([u == "clock tree" for u in self.units])

    def comb(self):
        """SRAMs of the south arm, below the L's inner horizontal edge."""
        return [s for s in self.srams if s[4] <= self.corner[1]]

    def pad_distance(self, net, x, y):
        return min((math.hypot(x - px, y - py), name) for name, px, py in self.pads[net])


def box_gap(box, x0, y0, x1, y1):
    """Distance between two boxes in um, 0 where they touch."""
    dx = max(box[0] - x1, x0 - box[2], 0.0)
    dy = max(box[1] - y1, y0 - box[3], 0.0)
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Hot spots
# ----------------------------------------------------------------------------

def describe(net, number, members, tiles, rows, drops, layout, core_mean, farthest):
    lines = numpy.array([m[0] for m in members])
    columns = numpy.array([m[1] for m in members])
    x0, y0, _, _ = tiles.box(lines.min(), columns.min())
    _, _, x1, y1 = tiles.box(lines.max(), columns.max())
    member_set = set(members)
    pin_in = numpy.array([(l, c) in member_set for l, c in zip(tiles.line, tiles.column)])
    worst = int(numpy.argmax(numpy.where(pin_in, drops, -1.0)))
    name, worst_x, worst_y, _ = rows[worst]

    # Current under the hot tiles, by unit
    cell_line, cell_column = zip(*(tiles.index(x, y) for x, y in zip(layout.xs, layout.ys)))
    cell_in = numpy.array([(l, c) in member_set for l, c in zip(cell_line, cell_column)])
    area_mm2 = len(members) * (ir_map.TILE_UM / 1e3) ** 2
    watts = layout.watts[cell_in].sum()
    density = 1e3 * watts / area_mm2
    by_unit = collections.Counter()
    for unit, watt in zip(numpy.array(layout.units)[cell_in], layout.watts[cell_in]):
        by_unit[unit] += watt
    clock_watts = layout.watts[cell_in & layout.clock].sum()

    # Clock cells bunched at the worst pin
    close = layout.clock & (numpy.abs(layout.xs - worst_x) <= CLUSTER_UM) & (numpy.abs(layout.ys - worst_y) <= CLUSTER_UM)
    cluster_uw = 1e6 * layout.watts[close].sum()
    cluster_names = [layout.names[i] for i in numpy.argsort(-layout.watts * close)[:3] if close[i]]

    # Bump over the tiles that ring the hot spot
    ring = int(RING_UM / ir_map.TILE_UM)
    near = numpy.zeros(tiles.drop.shape, dtype=bool)
    near[max(0, lines.min() - ring):lines.max() + ring + 1, max(0, columns.min() - ring):columns.max() + ring + 1] = True
    for member in members:
        near[member] = False
    around = tiles.drop[near & ~numpy.isnan(tiles.drop)]
    bump = drops[worst] - float(numpy.median(around)) if around.size else 0.0

    pad, pad_name = layout.pad_distance(net, worst_x, worst_y)
    corner_distance = math.hypot(worst_x - layout.corner[0], worst_y - layout.corner[1])
    sram_near = [s[0].split("/")[-1].split(".")[0] for s in layout.comb() if box_gap(s[1:], worst_x, worst_y, worst_x, worst_y) <= SRAM_GAP_UM]

    causes = []
    if len(members) >= AREA_TILES:
        causes.append(f"wide area fed through the mesh, {1e3 * watts:.1f} mW under it, {pad:.0f} um from "
                      f"{pad_name}")
    if cluster_uw >= CLUSTER_UW:
        causes.append(f"clock cells bunched by the tree ({cluster_uw:.0f} uW within {CLUSTER_UM:g} um of the "
                      f"worst pin: {', '.join(cluster_names)})")
    elif watts > 0 and clock_watts / watts >= CLOCK_SHARE:
        causes.append(f"clock cells draw {100 * clock_watts / watts:.0f} % of the current under it")
    if density >= DENSE_RATIO * core_mean:
        unit, unit_watts = by_unit.most_common(1)[0]
        causes.append(f"dense current, {density:.1f} mW/mm2 against {core_mean:.1f} on average, "
                      f"{100 * unit_watts / watts:.0f} % from {unit}")
    if pad >= FAR_SHARE * farthest:
        causes.append(f"far from the supply pads ({pad:.0f} um to {pad_name}; the farthest core point is "
                      f"{farthest:.0f} um)")
    if sram_near:
        causes.append(f"grid opening at the SRAM comb ({', '.join(sorted(sram_near))})")
    if corner_distance <= CORNER_UM:
        causes.append(f"inside corner of the L ({corner_distance:.0f} um)")
    if not causes:
        causes.append(f"no local cause; mesh resistance from the pads ({pad:.0f} um to {pad_name})")

    return {
        "net": net, "name": f"{net}-{number}", "box_um": [x0, y0, x1, y1], "tiles": len(members),
        "tile_index": [[int(l + tiles.line0), int(c + tiles.column0)] for l, c in members],
        "worst_mv": round(float(drops[worst]), 3), "worst_pin": name, "worst_at": [worst_x, worst_y],
        "bump_mv": round(bump, 3), "power_uw": round(1e6 * watts, 1), "density_mw_mm2": round(density, 2),
        "clock_uw": round(1e6 * clock_watts, 1), "cluster_uw": round(cluster_uw, 1),
        "units_uw": {u: round(1e6 * w, 1) for u, w in by_unit.most_common(4)},
        "pad_um": round(pad, 0), "pad": pad_name, "corner_um": round(corner_distance, 0), "causes": causes,
    }


def corner_drop(tiles, rows, drops, corner):
    """Worst drop of the pins within two tiles of the L's inside corner."""
    xs, ys = tiles.xs, tiles.ys
    reach = 2 * ir_map.TILE_UM
    close = (numpy.abs(xs - corner[0]) <= reach) & (numpy.abs(ys - corner[1]) <= reach)
    if not close.any():
        fail(f"no supply pin within {reach:g} um of the inside corner ({corner[0]:g}, {corner[1]:g})")
    index = int(numpy.argmax(numpy.where(close, drops, -1.0)))
    return float(drops[index]), rows[index]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hot spots of the static IR maps, by rail, with likely causes.")
    parser.add_argument("--ir-dir", required=True, help="sign-off ir folder with NET.voltage.csv")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the ir check read")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, pad, bond pad and SRAM LEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_1024x64_c2_bm_bist")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--hot-pct", type=float, default=HOT_PCT, help="share of the rail's worst drop")
    parser.add_argument("--json", help="write the hot spots here")
    parser.add_argument("--tsv", help="write each hot spot's box and worst pin here, one line a spot")
    parser.add_argument("--before", help="hot spots of an earlier layout, each judged cleared or kept")
    args = parser.parse_args()

    components, _ = read_components(args.def_file, read_sizes(args.lef))
    power = read_power(args.power)
    corner = read_corner(args.settings)
    layout = Layout(components, power, corner, args.sram)
    before = json.loads(pathlib.Path(args.before).read_text()) if args.before else None
    if args.before and not before.get("nets"):
        fail(f"{args.before} holds no rails")

    # Power by unit; the pads' own power is left out of the drop
    by_unit = collections.Counter()
    for unit, watt in zip(layout.units, layout.watts):
        by_unit[unit] += watt
    pad_watts = sum(w for name, w in power.items() if name.startswith(PAD_PREFIXES))
    core_watts = layout.watts.sum()
    print(f"power: {1e3 * (core_watts + pad_watts):.2f} mW, {1e3 * core_watts:.2f} mW in the core, "
          f"{1e3 * pad_watts:.2f} mW in the pads")
    for unit, watt in by_unit.most_common():
        print(f"  {unit:<16} {1e3 * watt:6.2f} mW  {100 * watt / core_watts:5.1f} %")

    result = {"made_by": "scripts/ir_hotspots.py", "corner_um": list(corner), "hot_pct": args.hot_pct, "nets": {},
              "power_mw": {u: round(1e3 * w, 3) for u, w in by_unit.most_common()}}
    kept = []
    for net in args.nets:
        rows = ir_map.read_voltages(pathlib.Path(args.ir_dir) / f"{net}.voltage.csv")
        drops = ir_map.drops_of(rows, net)
        tiles = ir_map.Tiles(rows, drops)
        worst = float(drops.max())
        threshold = worst * args.hot_pct / 100.0

        # Core figures from the cells' pins alone, without the pad ring
        core = numpy.array([not r[0].startswith(PAD_PREFIXES) for r in rows])
        core_tiles = len(set(zip(tiles.line[core], tiles.column[core])))
        core_mean = 1e3 * layout.watts.sum() / (core_tiles * (ir_map.TILE_UM / 1e3) ** 2)
        farthest = max(layout.pad_distance(net, x, y)[0] for x, y in zip(tiles.xs[core][::50], tiles.ys[core][::50]))

        groups = ir_map.groups_of(ir_map.hot_tiles(tiles, threshold))
        spots = [describe(net, n, g, tiles, rows, drops, layout, core_mean, farthest) for n, g in enumerate(groups, 1)]
        corner_mv, corner_pin = corner_drop(tiles, rows, drops, corner)
        corner_line, corner_column = tiles.index(corner_pin[1], corner_pin[2])
        corner_spot = next((s["name"] for s in spots
                            if [corner_line + tiles.line0, corner_column + tiles.column0] in s["tile_index"]), None)
        result["nets"][net] = {"worst_mv": round(worst, 3), "threshold_mv": threshold,
                               "core_mw_mm2": round(core_mean, 2), "corner_mv": round(corner_mv, 3),
                               "corner_pin": corner_pin[0], "corner_spot": corner_spot, "spots": spots}

        print(f"{net}: worst {worst:.2f} mV at {ir_map.POWER_SCALE} x power, hot over {threshold:.2f} mV "
              f"({args.hot_pct:g} %), {len(spots)} hot spots")
        for spot in spots:
            x0, y0, x1, y1 = spot["box_um"]
            worst_x, worst_y = spot["worst_at"]
            print(f"  {spot['name']:<6} box ({x0:.0f}, {y0:.0f})-({x1:.0f}, {y1:.0f}) um, {spot['tiles']} tiles, "
                  f"worst {spot['worst_mv']:.2f} mV at {spot['worst_pin']} ({worst_x:.0f}, {worst_y:.0f}), "
                  f"{spot['bump_mv']:+.2f} mV over its surroundings")
            print(f"         {spot['power_uw']:.0f} uW, {spot['density_mw_mm2']:.1f} mW/mm2, clock {spot['clock_uw']:.0f} uW; "
                  + ", ".join(f"{u} {w:.0f} uW" for u, w in spot["units_uw"].items()))
            for cause in spot["causes"]:
                print(f"         cause: {cause}")
        verdict = f"in {corner_spot}" if corner_spot else "not hot"
        print(f"  inside corner ({corner[0]:g}, {corner[1]:g}): {corner_mv:.2f} mV at {corner_pin[0]}, {verdict}")

        # Earlier hot spots are cleared once all their tiles lie under the earlier threshold
        if before and net in before["nets"]:
            old = before["nets"][net]
            for spot in old["spots"]:
                now = [tiles.drop[l - tiles.line0, c - tiles.column0] for l, c in spot["tile_index"]
                       if 0 <= l - tiles.line0 < tiles.lines and 0 <= c - tiles.column0 < tiles.columns]
                now = [v for v in now if not numpy.isnan(v)]
                if not now:
                    kept.append(f"{spot['name']} has no pins left to judge")
                    continue
                state = "cleared" if max(now) <= old["threshold_mv"] else "KEPT"
                print(f"  earlier {spot['name']:<6} worst {spot['worst_mv']:.2f} -> {max(now):.2f} mV "
                      f"against {old['threshold_mv']:.2f} mV: {state}")
                if state == "KEPT":
                    kept.append(f"{spot['name']} at {max(now):.2f} mV")

    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    if args.tsv:
        lines = [f"# Generated by scripts/ir_hotspots.py from {args.ir_dir} and {args.def_file}",
                 "# spot\tnet\tx0_um\ty0_um\tx1_um\ty1_um\tworst_x_um\tworst_y_um\tworst_mv\tthreshold_mv"]
        for net, rail in result["nets"].items():
            for spot in rail["spots"]:
                lines.append("\t".join([spot["name"], net] + [f"{v:.2f}" for v in spot["box_um"] + spot["worst_at"]]
                                       + [f"{spot['worst_mv']:.3f}", f"{rail['threshold_mv']:.3f}"]))
        pathlib.Path(args.tsv).write_text("\n".join(lines) + "\n")
    if kept:
        fail(f"earlier hot spots not cleared: {', '.join(kept)}")
    if before:
        print("PASS  ir_hotspots: every earlier hot spot cleared")


if __name__ == "__main__":
    main()
