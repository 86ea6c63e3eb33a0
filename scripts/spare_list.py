#!/usr/bin/env python3
# ============================================================================
# spare_list.py   Spare cell list from the final DEF, and its check
# ============================================================================

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import textwrap

SETTINGS = "spare_mix spare_tie spare_tie_fanout spare_channel_groups".split()
ROW_HEIGHT = 3.78
MOVE_ROWS = 2
BEGIN = ".. begin of the generated spare list"
END = ".. end of the generated spare list"
SWAPPED = {"E", "W", "FE", "FW"}
SPARE = re.compile(r"spare_((?:core|comb)\d+)_([a-z0-9]+)_(\d+)$")


def fail(text):
    print(f"FAIL  spare_list: {text}")
    sys.exit(1)


def read_settings(path):
    # The settings are Tcl, so tclsh evaluates them
    if not pathlib.Path(path).is_file():
        fail(f"no settings {path}")
    script = (f"source {{{path}}}\n"
              + "".join(f"puts \"{name}\\t[join ${name} {{ }}]\"\n" for name in SETTINGS))
    environment = dict(os.environ, PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "."),
                       PDK_ROOT=os.environ.get("PDK_ROOT", "."))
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
    words = values["spare_mix"].split()
    if not words or len(words) % 3:
        fail(f"spare_mix in {path} is not a list of name, cell and count")
    mix = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    return {"mix": mix, "tie": values["spare_tie"].strip(), "fanout": int(values["spare_tie_fanout"]),
            "channel_groups": int(values["spare_channel_groups"])}


def read_lef(paths):
    cells = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            fail(f"no LEF {path}")
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction.group(1) if direction else "INPUT"
            if size:
                cells[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return cells


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path, lef, with_nets=True):
    """Components with their centres, and the connections of nets that reach a spare cell."""
    if not pathlib.Path(path).is_file():
        fail(f"no DEF {path}")
    scale, components, nets = None, {}, {}
    section, statement, head_done = None, [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS ") and with_nets:
                section = "nets"
            elif line.startswith("END COMPONENTS"):
                section = None
                if not with_nets:
                    break
            elif line.startswith("END NETS"):
                section = None
            elif section == "components":
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    continue
                placed = re.search(r"\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                   " ".join(words))
                components[words[1].replace("\\", "")] = (words[2], placed.groups() if placed else None)
            elif section == "nets":
                # Only the connections ahead of the first property are kept;
                # the wiring that follows holds bracketed points too
                if not head_done:
                    head, plus, _ = line.partition("+")
                    statement.append(head)
                    head_done = bool(plus)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement, head_done = [], False
                words = text.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                if any(name.startswith("spare_") for name, _ in pins):
                    nets[words[1]] = [(name.replace("\\", ""), pin) for name, pin in pins]
    if scale is None or not components:
        fail(f"{path} lacks units or components")
    placed = {}
    for name, (master, location) in components.items():
        if location is None:
            placed[name] = {"master": master, "status": None}
            continue
        status, x, y, orientation = location
        width, height = lef.get(master, {}).get("size", (0.0, 0.0))
        if orientation in SWAPPED:
            width, height = height, width
        placed[name] = {"master": master, "status": status, "orientation": orientation,
                        "origin": (float(x) / scale, float(y) / scale),
                        "centre": (float(x) / scale + width / 2.0, float(y) / scale + height / 2.0)}
    return placed, nets


# ----------------------------------------------------------------------------
# Groups and their check
# ----------------------------------------------------------------------------

def group_key(name):
    kind, number = re.fullmatch(r"(core|comb)(\d+)", name).groups()
    return (kind != "core", int(number))


def expected_cells(settings, lef):
    cells = {}
    pins = 0
    for kind, master, count in settings["mix"]:
        if master not in lef:
            fail(f"no LEF for {master} of the spare mix")
        for copy in range(count):
            cells[f"{kind}_{copy}"] = master
        pins += count * sum(1 for direction in lef[master]["pins"].values() if direction == "INPUT")
    for copy in range(math.ceil(pins / settings["fanout"])):
        cells[f"tielo_{copy}"] = settings["tie"]
    return cells


def check_groups(settings, lef, placed, nets):
    problems = []
    groups = {}
    for name in placed:
        match = SPARE.match(name)
        if name.startswith("spare_") and not match:
            problems.append(f"{name}: not named spare_<group>_<cell>_<n>")
        elif match:
            groups.setdefault(match.group(1), set()).add(f"{match.group(2)}_{match.group(3)}")
    if not groups:
        fail("no spare cells in the DEF")

    expected = expected_cells(settings, lef)
    for group, cells in sorted(groups.items()):
        for cell in sorted(set(expected) - cells):
            problems.append(f"spare_{group}_{cell}: missing")
        for cell in sorted(cells - set(expected)):
            problems.append(f"spare_{group}_{cell}: not in the mix of the settings")
        for cell in sorted(cells & set(expected)):
            found = placed[f"spare_{group}_{cell}"]
            if found["master"] != expected[cell]:
                problems.append(f"spare_{group}_{cell}: cell {found['master']}, expected {expected[cell]}")
            if found["status"] is None:
                problems.append(f"spare_{group}_{cell}: not placed")

    taps = sorted(name for name in placed if re.fullmatch(r"clk_tap_\d+", name))
    core_groups = sorted(int(group[4:]) for group in groups if group.startswith("core"))
    if not core_groups or core_groups != list(range(len(core_groups))):
        problems.append(f"register groups numbered {core_groups}, not core00 on without a gap")
    comb_groups = [group for group in groups if group.startswith("comb")]
    if not comb_groups or len(comb_groups) % settings["channel_groups"]:
        problems.append(f"{len(comb_groups)} comb groups, not {settings['channel_groups']} for each channel")

    # Inputs on tie nets of their own group, outputs open
    driver_of = {}
    loads_of = {}
    for net, pins in nets.items():
        for name, pin in pins:
            master = placed.get(name, {}).get("master")
            direction = lef.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                driver_of.setdefault(net, []).append((name, pin))
            elif direction == "INPUT":
                loads_of.setdefault(net, []).append((name, pin))
    on_net = {}
    for net, pins in nets.items():
        for name, pin in pins:
            on_net[(name, pin)] = net
    for name, found in sorted(placed.items()):
        match = SPARE.match(name)
        if not match or found["master"] not in lef:
            continue
        group = match.group(1)
        is_tie = found["master"] == settings["tie"]
        for pin, direction in sorted(lef[found["master"]]["pins"].items()):
            net = on_net.get((name, pin))
            if direction == "OUTPUT" and not is_tie and net is not None:
                problems.append(f"{name}/{pin}: output on net {net}, expected open")
            elif direction == "OUTPUT" and is_tie:
                loads = loads_of.get(net, []) if net else []
                if len(loads) > settings["fanout"]:
                    problems.append(f"{name}/{pin}: {len(loads)} loads, more than {settings['fanout']}")
                strangers = [load for load in loads if SPARE.match(load[0]) is None
                             or SPARE.match(load[0]).group(1) != group]
                if strangers:
                    problems.append(f"{name}/{pin}: drives {strangers[0][0]}/{strangers[0][1]} outside its group")
            elif direction == "INPUT":
                drivers = driver_of.get(net, []) if net else []
                if len(drivers) != 1 or placed[drivers[0][0]]["master"] != settings["tie"] \
                        or not drivers[0][0].startswith(f"spare_{group}_"):
                    problems.append(f"{name}/{pin}: not tied to a {settings['tie']} of group {group}")
    return groups, taps, problems


def check_moves(placed, start):
    problems = []
    worst = 0.0
    for name, found in placed.items():
        if not SPARE.match(name) or found["status"] is None:
            continue
        if name not in start or start[name]["status"] is None:
            problems.append(f"{name}: not placed in the placement DEF")
            continue
        (x0, y0), (x1, y1) = start[name]["origin"], found["origin"]
        move = abs(x1 - x0) + abs(y1 - y0)
        worst = max(worst, move)
        if move > MOVE_ROWS * ROW_HEIGHT + 1e-6:
            problems.append(f"{name}: moved {move:.2f} um since placement, more than {MOVE_ROWS} rows")
    return problems, worst


# ----------------------------------------------------------------------------
# Document section
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    lines += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip() for row in rows]
    return lines + [rule]


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def section(settings, groups, taps, placed, source):
    lines = [BEGIN, ""]
    lines += paragraph(f"The lists below are generated by ``scripts/spare_list.py`` (``make spares``) from "
                       f"``{source}``, and ``make spares-check`` compares them with that DEF. Positions are cell "
                       "centres in microns from the lower left corner of the die.")
    tap_centres = {name: placed[name]["centre"] for name in taps if placed[name]["status"] is not None}
    rows = []
    for group in sorted(groups, key=group_key):
        members = [placed[f"spare_{group}_{cell}"] for cell in sorted(groups[group])
                   if placed[f"spare_{group}_{cell}"]["status"] is not None]
        xs = [member["centre"][0] for member in members]
        ys = [member["centre"][1] for member in members]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        if group.startswith("core") and tap_centres:
            nearest = min(tap_centres, key=lambda name: math.dist(tap_centres[name], centre))
            beside = f"{nearest}, {math.dist(tap_centres[nearest], centre):.0f} um"
        else:
            channel, position = group[4], group[5:]
            beside = f"comb channel {channel}, place {position}"
        rows.append([group, len(members), f"{centre[0]:.1f}", f"{centre[1]:.1f}",
                     f"{min(xs):.0f} to {max(xs):.0f}", f"{min(ys):.0f} to {max(ys):.0f}", beside])
    lines += paragraph(f"The {len(groups)} groups are listed below with the centre and spread of their cells and "
                       "the tap buffer of the core tree nearest to each register group.")
    lines += table(["Group", "Cells", "X (um)", "Y (um)", "X span", "Y span", "Beside"], rows) + [""]
    rows = []
    for group in sorted(groups, key=group_key):
        for cell in sorted(groups[group], key=lambda name: (name.startswith("tielo"), name)):
            found = placed[f"spare_{group}_{cell}"]
            if found["status"] is None:
                continue
            rows.append([f"spare_{group}_{cell}", found["master"], f"{found['centre'][0]:.2f}",
                         f"{found['centre'][1]:.2f}", found["orientation"]])
    lines += paragraph(f"The {len(rows)} cells are listed below by group, the tie cells of each group last.")
    lines += table(["Instance", "Cell", "X (um)", "Y (um)", "Orient"], rows) + ["", END]
    return "\n".join(lines)


def split_document(path):
    if not pathlib.Path(path).is_file():
        fail(f"no document {path}")
    text = pathlib.Path(path).read_text()
    start, end = text.find(BEGIN), text.find(END)
    if start < 0 or end < start:
        fail(f"{path} has no generated spare list between '{BEGIN}' and '{END}'")
    return text[:start], text[start:end + len(END)], text[end + len(END):]


def main():
    parser = argparse.ArgumentParser(description="Spare cell list of the integration notes from a DEF, and its check.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lefs", nargs="+", required=True, help="standard cell LEF")
    parser.add_argument("--doc", default="doc/integration.rst", help="document that holds the list")
    parser.add_argument("--def", dest="def_file", default="build/be/results/final.def", help="DEF to list")
    parser.add_argument("--placed", help="placement DEF, from which no spare may move more than two rows")
    parser.add_argument("--check", action="store_true", help="compare the list and the spares with the DEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = read_lef(args.lefs)
    placed, nets = read_def(args.def_file, lef)
    groups, taps, problems = check_groups(settings, lef, placed, nets)
    worst = None
    if args.placed:
        start, _ = read_def(args.placed, lef, with_nets=False)
        move_problems, worst = check_moves(placed, start)
        problems += move_problems
    before, listed, after = split_document(args.doc)
    text = section(settings, groups, taps, placed, args.def_file)
    cell_count = sum(len(cells) for cells in groups.values())

    if not args.check:
        for problem in problems[:40]:
            print(f"  {problem}")
        if problems:
            fail(f"{len(problems)} faults in the spares of {args.def_file}; the list is not written")
        pathlib.Path(args.doc).write_text(before + text + after)
        print(f"spare_list: wrote {len(groups)} groups, {cell_count} cells to {args.doc}")
        return

    if listed != text:
        problems.append(f"the list in {args.doc} differs from {args.def_file}; run make spares")
    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} faults in the spares of {args.def_file} or their list")
    moved = "" if worst is None else f", largest move since placement {worst:.2f} um"
    print(f"PASS  spare_list: {len(groups)} groups, {cell_count} cells with the settings' mix, inputs tied and "
          f"outputs open{moved}, {args.doc} up to date")


if __name__ == "__main__":
    main()
