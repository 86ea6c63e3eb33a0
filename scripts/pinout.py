#!/usr/bin/env python3
# ============================================================================
# pinout.py   Pad positions from the layout settings, and their check
# ============================================================================

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import textwrap

SETTINGS = ("die_size io_length io_offset io_site_width bondpad_size bondpad_master pad_edge_margin "
            "pads_north_span reserved_x reserved_y pads_west pads_south pads_east pads_north").split()

# Edges in the order of the document, with the ring row's orientation
EDGES = (("south", "N"), ("east", "W"), ("north", "FS"), ("west", "FW"))
SWAPPED = {"E", "W", "FE", "FW"}

DIRECTIONS = {
    "sg13g2_IOPadIn": "in",
    "sg13g2_IOPadOut16mA": "out",
    "sg13g2_IOPadVdd": "supply",
    "sg13g2_IOPadVss": "ground",
    "sg13g2_IOPadIOVdd": "supply",
    "sg13g2_IOPadIOVss": "ground",
}

FUNCTIONS = {
    "clk": "Core clock, 106 MHz",
    "rst_n": "Chip reset, active low",
    "test_mode": "Test mode, tied low in use",
    "scan_en": "Scan enable, tied low in use",
    "fe_clk": "Front-end clock, period 19.1 ns or more",
    "fe_lpp": "Land pre-pit flag",
    "fe_bits": "Channel bit {n}, scan input of chain {n}",
    "fe_wob": "Wobble sample bit {n}, scan input of chain {chain}",
    "hc_clk": "Command clock, 25 MHz",
    "hc_rst_n": "Command receiver reset, active low",
    "hc_valid": "Command nibble valid",
    "hc_data": "Command nibble bit {n}",
    "ho_clk": "Forwarded host clock, 53 MHz",
    "ho_valid": "Transfer valid",
    "ho_start": "First transfer of a packet",
    "ho_data": "Transfer data bit {n}, scan output of chain {n}",
    "vdd": "Core supply",
    "vss": "Core ground",
    "iovdd": "Pad ring supply",
    "iovss": "Pad ring ground",
}

DOMAINS = {"vdd": "core 1.2 V", "vss": "core 1.2 V", "iovdd": "I/O 3.3 V", "iovss": "I/O 3.3 V"}


def fail(text):
    print(f"FAIL  pinout: {text}")
    sys.exit(1)


def read_settings(path):
    # The settings are Tcl with derived values, so tclsh evaluates them
    if not pathlib.Path(path).is_file():
        fail(f"no settings {path}")
    script = (f"source {{{path}}}\n"
              + "".join(f"puts \"{name}\\t[join ${name} {{ }}]\"\n" for name in SETTINGS))
    environment = dict(os.environ, PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "."))
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"tclsh could not read {path}: {error}")
    if run.returncode != 0:
        fail(f"tclsh could not read {path}: {run.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    settings = {}
    for name, text in values.items():
        if name.startswith("pads_") and name != "pads_north_span":
            settings[name] = text.split()
        elif name == "bondpad_master":
            settings[name] = text
        else:
            settings[name] = float(text)
    return settings


def read_masters(path):
    if not pathlib.Path(path).is_file():
        fail(f"no RTL {path}")
    cells = re.findall(r"^\s*(?:\(\*\s*keep\s*\*\)\s*)?(sg13g2_IOPad\w+)\s+u_pad_(\w+)",
                       pathlib.Path(path).read_text(), re.M)
    masters = {name: master for master, name in cells}
    if not masters:
        fail(f"no pad cells in {path}")
    return masters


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


def function_of(name):
    match = re.fullmatch(r"(\w+?)_(\d+)", name)
    base, number = (match.group(1), int(match.group(2))) if match and match.group(1) in FUNCTIONS else (name, None)
    if base not in FUNCTIONS:
        fail(f"pad {name} has no function in this script")
    return FUNCTIONS[base].format(n=number, chain=None if number is None else number + 8), base


# ----------------------------------------------------------------------------
# Pad positions
# ----------------------------------------------------------------------------

def plan(settings, masters, sizes):
    """Pads by edge with their centres, by the spreading rule of the floorplan."""
    die = settings["die_size"]
    ring_inner = settings["io_offset"] + settings["io_length"]
    margin = settings["pad_edge_margin"]
    spans = {
        "west": (ring_inner + margin, settings["reserved_y"] - margin),
        "south": (ring_inner + margin, die - ring_inner - margin),
        "east": (ring_inner + margin, die - ring_inner - margin),
        "north": (settings["reserved_x"] + margin, settings["reserved_x"] + margin + settings["pads_north_span"]),
    }
    site = settings["io_site_width"]
    cell_depth = settings["io_offset"] + settings["io_length"] / 2.0
    bond_depth = settings["io_offset"] - settings["bondpad_size"] / 2.0

    def point(edge, along, depth):
        return {"south": (along, depth), "north": (along, die - depth),
                "west": (depth, along), "east": (die - depth, along)}[edge]

    pads = []
    for edge, orientation in EDGES:
        names = settings[f"pads_{edge}"]
        start, end = spans[edge]
        share = (end - start) / len(names)
        for index, name in enumerate(names):
            if name not in masters:
                fail(f"pad {name} of the {edge} edge has no cell u_pad_{name} in the RTL")
            master = masters[name]
            if master not in sizes or master not in DIRECTIONS:
                fail(f"no LEF size or direction for {master}")
            width = sizes[master][0]
            # The pad's lower or left edge goes to the nearest IO site, half
            # a site rounding up as in the floorplan's pad placement
            origin = math.floor((start + (index + 0.5) * share - width / 2.0) / site + 0.5 + 1e-9) * site
            along = origin + width / 2.0
            function, base = function_of(name)
            pads.append({
                "edge": edge, "order": index + 1, "name": name, "master": master,
                "orientation": orientation,
                "cell": point(edge, along, cell_depth), "bond": point(edge, along, bond_depth),
                "direction": DIRECTIONS[master], "domain": DOMAINS.get(base, "I/O 3.3 V"), "function": function,
            })
    listed = [pad["name"] for pad in pads]
    doubled = sorted({name for name in listed if listed.count(name) > 1})
    if doubled:
        fail(f"pads listed twice: {', '.join(doubled)}")
    unplaced = sorted(set(masters) - set(listed))
    if unplaced:
        fail(f"pad cells on no edge: {', '.join(unplaced)}")
    return pads, spans


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    lines += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip() for row in rows]
    return lines + [rule]


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def document(settings, pads, spans, sources):
    die = settings["die_size"]
    bond_depth = settings["io_offset"] - settings["bondpad_size"] / 2.0
    cell_depth = settings["io_offset"] + settings["io_length"] / 2.0
    title = "EFMD decoder chip: pinout"
    lines = [".. " + "=" * 76, ".. pinout.rst   Pad positions, written by scripts/pinout.py", ".. " + "=" * 76, "",
             "=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(f"This file is generated by ``scripts/pinout.py`` (``make pinout``) from {sources}. Change "
                       "those and run the script again rather than editing this file.")
    lines += ["1 Pad ring", "==========", ""]
    lines += paragraph(
        f"The die is {die / 1000:g} mm x {die / 1000:g} mm and carries {len(pads)} pads in one ring. Positions are "
        f"in microns from the lower left corner of the die and give the centre of each "
        f"{settings['bondpad_size']:g} um bond pad, {bond_depth:g} um inside the die edge. The centre of the pad "
        f"cell lies on the same line, {cell_depth:g} um inside the edge. Each pad takes an equal share of the span "
        f"of its edge and is centred in it, with its lower or left edge on the {settings['io_site_width']:g} um IO "
        "site grid, and IO filler lies between the pads. The edges are listed below with the orientation of their "
        "pads in the DEF.")
    rows = []
    for edge, orientation in EDGES:
        on_edge = [pad for pad in pads if pad["edge"] == edge]
        start, end = spans[edge]
        rows.append([edge.capitalize(), len(on_edge), f"{start:g} to {end:g} um",
                     f"{(end - start) / len(on_edge):.2f} um", orientation])
    lines += table(["Edge", "Pads", "Span", "Pitch", "Orientation"], rows) + [""]
    lines += paragraph(
        "The west pads end below the reserved north-west corner and the north pads start east of it. The pad "
        f"sites of the corner, on the west edge above {settings['reserved_y']:g} um and on the north edge west of "
        f"{settings['reserved_x']:g} um, hold IO filler only. Every signal pad switches at the 3.3 V I/O supply "
        "and meets the core at 1.2 V.")
    for section, (edge, _) in enumerate(EDGES, 2):
        heading = f"{section} {edge.capitalize()} edge"
        order = "from west to east" if edge in ("south", "north") else "from south to north"
        lines += [heading, "=" * len(heading), ""]
        lines += paragraph(f"The pads of the {edge} edge are listed below in order {order}.")
        rows = [[pad["order"], pad["name"], f"{pad['bond'][0]:.1f}", f"{pad['bond'][1]:.1f}", pad["direction"],
                 pad["domain"], pad["function"]] for pad in pads if pad["edge"] == edge]
        lines += table(["No.", "Pad", "X (um)", "Y (um)", "Dir", "Domain", "Function"], rows) + [""]
    return "\n".join(lines[:-1])


# ----------------------------------------------------------------------------
# Check against a DEF
# ----------------------------------------------------------------------------

def read_def(path, sizes):
    scale, die, components = None, None, {}
    section, statement = False, ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if not words or words[0] != "-":
                    continue
                name, master = words[1].replace("\\", ""), words[2]
                placed = re.search(r"\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(words))
                components[name] = (master, placed.groups() if placed else None)
    if scale is None or die is None or not components:
        fail(f"{path} lacks units, die area or components")
    placed = {}
    for name, (master, location) in components.items():
        if location is None:
            placed[name] = (master, None, None)
            continue
        x, y, orientation = float(location[0]) / scale, float(location[1]) / scale, location[2]
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in SWAPPED:
            width, height = height, width
        placed[name] = (master, (x + width / 2.0, y + height / 2.0), orientation)
    return [v / scale for v in die], placed


def check(settings, pads, path, sizes, tolerance):
    if not pathlib.Path(path).is_file():
        fail(f"no DEF {path}")
    die, placed = read_def(path, sizes)
    size = settings["die_size"]
    problems = []
    if [round(v, 3) for v in die] != [0.0, 0.0, size, size]:
        problems.append(f"die area {die} is not the {size:g} um square of the settings")
    worst = 0.0
    for pad in pads:
        bond_names = [f"u_bond_{pad['name']}", f"IO_BOND_u_pad_{pad['name']}"]
        bond_name = next((name for name in bond_names if name in placed), bond_names[0])
        for label, name, master, centre in ((f"u_pad_{pad['name']}", f"u_pad_{pad['name']}", pad["master"], pad["cell"]),
                                            (bond_name, bond_name, settings["bondpad_master"], pad["bond"])):
            if name not in placed:
                problems.append(f"{label}: not in the DEF")
                continue
            found_master, found_centre, orientation = placed[name]
            if found_master != master:
                problems.append(f"{label}: cell {found_master}, expected {master}")
                continue
            if found_centre is None:
                problems.append(f"{label}: not placed")
                continue
            offset = max(abs(found_centre[0] - centre[0]), abs(found_centre[1] - centre[1]))
            worst = max(worst, offset)
            if offset > tolerance:
                problems.append(f"{label}: centre ({found_centre[0]:.3f}, {found_centre[1]:.3f}), expected "
                                f"({centre[0]:.3f}, {centre[1]:.3f}) on the {pad['edge']} edge")
            if orientation != pad["orientation"]:
                problems.append(f"{label}: orientation {orientation}, expected {pad['orientation']} on the {pad['edge']} edge")
    expected = {f"u_pad_{pad['name']}" for pad in pads}
    extra = sorted(name for name, (master, _, _) in placed.items() if master.startswith("sg13g2_IOPad") and name not in expected)
    if extra:
        problems.append(f"pad cells not in the settings: {', '.join(extra[:5])}")
    return problems, worst


def main():
    parser = argparse.ArgumentParser(description="Pinout document from the layout settings, and its check against a DEF.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rtl", default="rtl/efmd_chip.sv", help="chip top with the pad cells")
    parser.add_argument("--lefs", nargs="+", required=True, help="pad and bond pad LEF")
    parser.add_argument("--doc", default="doc/pinout.rst", help="document to write, or with --check to compare")
    parser.add_argument("--check", metavar="DEF", help="compare every pad with this DEF instead of writing")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_masters(args.rtl)
    sizes = read_sizes(args.lefs)
    if settings["bondpad_master"] not in sizes:
        fail(f"no LEF size for {settings['bondpad_master']}")
    pads, spans = plan(settings, masters, sizes)
    text = document(settings, pads, spans, f"``{args.settings}`` and ``{args.rtl}``") + "\n"

    if not args.check:
        pathlib.Path(args.doc).write_text(text)
        print(f"pinout: wrote {args.doc}, {len(pads)} pads")
        return

    # Half an IO site covers the snap of the pad's edge to the site grid
    tolerance = settings["io_site_width"] / 2.0 + 1e-6
    problems, worst = check(settings, pads, args.check, sizes, tolerance)
    if not pathlib.Path(args.doc).is_file() or pathlib.Path(args.doc).read_text() != text:
        problems.append(f"{args.doc} differs from what the settings give; run make pinout")
    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} mismatches with the settings in {args.check} or {args.doc}")
    print(f"PASS  pinout: {len(pads)} pads and their bond pads in {args.check} at the settings' positions "
          f"(largest offset {worst:.3f} um) and orientations, {args.doc} up to date")


if __name__ == "__main__":
    main()
