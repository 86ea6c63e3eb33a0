#!/usr/bin/env python3
# ============================================================================
# timed_check.py   Verdict on the SDF annotation and timing checks of a run
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

STROBE_NS = 20
RISE_NS = 24
OUTPUT_TIMING = re.compile(r"^OUTPUT TIMING (\d+) strobes settled (-?[\d.]+) ns at least \(strobe at ([\d.]+) ns\) "
                           r"ho_data (-?[\d.]+) to (-?[\d.]+) ns after a rising clock$", re.M)
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def endpoint_cell(raw):
    # Instance of PORT or INSTANCE.PIN, where escaped dots belong to the name
    divider = [match.start() for match in re.finditer(r"(?<!\\)\.", raw)]
    return unescape(raw[:divider[-1]]) if divider else None


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# SDF and netlist
# ----------------------------------------------------------------------------

def read_sdf(path, macro_cells):
    # Interconnects by endpoint, and macro instances with their paths
    interconnects = []
    macros = {}
    cell = instance = None
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("(CELLTYPE"):
            cell = stripped.split('"')[1]
            continue
        if stripped.startswith("(INSTANCE"):
            instance = unescape(stripped[len("(INSTANCE"):-1])
            if cell in macro_cells:
                macros[instance] = set()
            continue
        match = INTERCONNECT.match(line)
        if match:
            interconnects.append((endpoint_cell(match.group(1)), endpoint_cell(match.group(2)), match.group(3)))
            continue
        if cell in macro_cells and stripped.startswith("(IOPATH"):
            macros[instance].add(stripped.split()[1])
    return interconnects, macros


def netlist_instances(path):
    return {unescape(name) for cell, name in INSTANCE.findall(path.read_text())
            if cell not in ("module", "input", "output", "wire", "assign")}


def read_exempt(path):
    rows = [line.split("\t") for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not rows or rows[0][:3] != ["instance", "cell", "pin"]:
        raise Failure(f"{path} has no header instance, cell, pin")
    return [row[0] for row in rows[1:]]


def read_pins(path, exempt):
    # Changes of D, SCD and SCE of the listed registers: time in ps, index, pin
    events = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                or int(fields[1]) >= len(exempt) or fields[2] not in ("D", "SCD", "SCE"):
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
        events.setdefault((exempt[int(fields[1])], int(fields[0])), set()).add(fields[2])
    return events


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge_annotation(entry, interconnects, macros, netlist):
    problems = []
    total, matched, not_found, mismatch = entry["cells"]
    if matched != total or not_found or mismatch:
        problems.append(f"{total - matched} SDF cells unmatched ({not_found} not found, {mismatch} of another type)")
    if entry["iopath"][0] != entry["iopath"][1]:
        problems.append(f"{entry['iopath'][0] - entry['iopath'][1]} IOPATH entries not applied")
    if entry["timingcheck"][0] != entry["timingcheck"][1]:
        problems.append(f"{entry['timingcheck'][0] - entry['timingcheck'][1]} TIMINGCHECK entries not applied")
    for name in ("parse_errors", "skipped", "clamped"):
        if entry[name]:
            problems.append(f"{entry[name]} {name.replace('_', ' ')}")

    # Wires to cells that the netlist lacks (the bond pads of the layout)
    outside = [item for item in interconnects
               if any(cell is not None and cell not in netlist for cell in item[:2])]
    delayed = [item for item in outside if re.search(r"[1-9]", item[2])]
    cells = sorted({cell for item in outside for cell in item[:2] if cell is not None and cell not in netlist})
    # Wires from the output pads to the chip's ports, which the simulator
    # counts neither as applied nor as unresolved
    to_ports = [item for item in interconnects if item[1] is None]
    delayed += [item for item in to_ports if re.search(r"[1-9]", item[2])]
    total, applied, unresolved = entry["interconnect"]
    if unresolved != len(outside) or applied + unresolved + len(to_ports) != total:
        problems.append(f"{unresolved} of {total} INTERCONNECT entries unresolved and {applied} applied; "
                        f"{len(outside)} lead to cells outside the netlist and {len(to_ports)} to chip ports")
    if delayed:
        problems.append(f"{len(delayed)} delays to cells outside the netlist or to ports, such as {delayed[0][1]}")
    if entry["not_applied"] != unresolved:
        problems.append(f"{entry['not_applied']} entries not applied, {unresolved} unresolved wires")

    # Macro paths that the SDF does not give keep the model's delay
    without = [name for name, sources in macros.items() if not {"A_BIST_CLK", "(posedge A_BIST_CLK)"} & sources]
    if entry["coverage"] is None:
        # Every instance fully annotated
        partial = 0
        if without:
            problems.append(f"full coverage reported, although {len(without)} macros lack a BIST clock path")
    else:
        fully, annotatable, partial, none = entry["coverage"]
        if none or partial != len(without) or fully + partial != annotatable:
            problems.append(f"coverage {fully} of {annotatable} instances fully annotated, {partial} partly, {none} "
                            f"not; {len(without)} macros lack a BIST clock path")
    if entry["infeasible"] > len(macros):
        problems.append(f"{entry['infeasible']} negative check windows infeasible, more than the {len(macros)} macros")
    notes = (f"{matched} cells, {entry['iopath'][1]} IOPATH, {applied} INTERCONNECT and {entry['timingcheck'][1]} "
             f"TIMINGCHECK entries applied; {unresolved} wires to {len(cells)} bond pads outside the netlist "
             f"unresolved and {len(to_ports)} to chip ports left, all at 0 ns; "
             f"{len(without)} macros without a BIST clock path in the SDF and {partial} partly annotated; "
             f"{entry['infeasible']} infeasible negative check windows")
    return problems, notes


def shift_cycles(vectors):
    cycles = set()
    for segment in vectors["segments"]:
        if segment["kind"] == "unload":
            cycles.update(range(segment["shift_first"], segment["first"] + segment["count"]))
    return cycles


def judge_checks(timing, args, events, shifts):
    # A violation is exempt only where D of a listed register changed at its
    # data event and SCD and SCE did not, in a shift cycle
    scope = args.scope + "."
    exempted = {}
    others = []
    for row in timing["rows"]:
        name = row["instance"][len(scope):] if row["instance"].startswith(scope) else row["instance"]
        cycle = row["time_ps"] // (args.period * 1000)
        pins = events.get((name, row["event_ps"]), set())
        if row["check"] in ("setup", "hold") and pins == {"D"} and (shifts is None or cycle in shifts):
            exempted[name] = exempted.get(name, 0) + 1
        else:
            where = "shift" if shifts is None or cycle in shifts else "capture"
            others.append(f"{row['check']} at {name} ({row['cell']}), {row['time_ps'] / 1000:.3f} ns in a {where} "
                          f"cycle, limit {row['limit_ps']} ps short by {row['short_ps']} ps"
                          f"{', pin ' + '/'.join(sorted(pins)) if pins else ''}")
    return exempted, others


def main():
    parser = argparse.ArgumentParser(description="Judge the SDF annotation and timing checks of a timed scan run.")
    parser.add_argument("--timing", required=True, help="JSON of the simulator's summary and check report")
    parser.add_argument("--log", required=True, help="simulation log with the output timing line")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--mtm", choices=("min", "max"), required=True)
    parser.add_argument("--scope", required=True, help="instance of the chip in the bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--exempt", required=True, help="registers whose D checks are exempt at shift edges")
    parser.add_argument("--pins", required=True, help="changes of D, SCD and SCE of those registers in the run")
    parser.add_argument("--macro-cell", action="append", default=[])
    parser.add_argument("--vectors", help="vectors.json of a pattern run; without it every cycle shifts")
    parser.add_argument("--period", type=int, default=40)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in (args.timing, args.log, args.sdf, args.netlist, args.exempt, args.pins) \
                + ((args.vectors,) if args.vectors else ()):
            if not pathlib.Path(path).is_file():
                raise Failure(f"no file {path}")
        timing = json.loads(pathlib.Path(args.timing).read_text())
        exempt = read_exempt(pathlib.Path(args.exempt))
        events = read_pins(pathlib.Path(args.pins), exempt)
        interconnects, macros = read_sdf(pathlib.Path(args.sdf), set(args.macro_cell))
        netlist = netlist_instances(pathlib.Path(args.netlist))
        shifts = shift_cycles(json.loads(pathlib.Path(args.vectors).read_text())) if args.vectors else None

        if len(timing["annotations"]) != 1:
            raise Failure(f"{len(timing['annotations'])} SDF annotations, one expected")
        entry = timing["annotations"][0]
        if pathlib.Path(entry["file"]).resolve() != pathlib.Path(args.sdf).resolve() or entry["mtm"] != args.mtm \
                or entry["scope"] != args.scope:
            raise Failure(f"annotated {entry['file']} ({entry['mtm']}) on {entry['scope']}, expected {args.sdf} "
                          f"({args.mtm}) on {args.scope}")
        problems, notes = judge_annotation(entry, interconnects, macros, netlist)
        problems += [f"simulator message: {line}" for line in timing["messages"]]

        log = pathlib.Path(args.log).read_text()
        output = OUTPUT_TIMING.findall(log)
        if len(output) != 1:
            raise Failure(f"{len(output)} output timing lines in {args.log}, one expected")
        strobes, margin, strobe, earliest, latest = output[0]
        if int(strobes) == 0 or float(margin) <= 0:
            problems.append(f"outputs settle {margin} ns before the strobe at {strobe} ns")
        if float(earliest) <= 0:
            problems.append(f"ho_data follows a rising clock after {earliest} ns, so no delay acts")
        next_strobe = args.period - RISE_NS + STROBE_NS
        if float(latest) >= next_strobe:
            problems.append(f"ho_data changes up to {latest} ns after a rising clock, past the next strobe "
                            f"{next_strobe} ns after it")

        exempted, others = judge_checks(timing, args, events, shifts)
        problems += [f"timing check violation: {text}" for text in others[:20]]
        if len(others) > 20:
            problems.append(f"{len(others) - 20} more timing check violations")
    except Failure as error:
        print(f"FAIL  timed_check {args.label}: {error}")
        sys.exit(1)

    lines = [f"SDF {args.sdf} ({args.mtm}) on {args.scope}: {notes}",
             f"outputs: {strobes} strobes, settled {float(margin):.3f} ns at least before a strobe; ho_data "
             f"{float(earliest):.3f} to {float(latest):.3f} ns after a rising clock",
             f"timing checks: {timing['violations']} violations; {sum(exempted.values())} exempt on the D pins of "
             f"{len(exempted)} of the {len(exempt)} listed crossing registers at shift edges; {len(others)} others"]
    lines += [f"  exempt {count:5d}  {name}" for name, count in sorted(exempted.items())]
    pathlib.Path(args.out).write_text("\n".join(lines + problems) + "\n")
    for line in lines[:3] + problems:
        print(f"{args.label}: {line}")
    if problems:
        print(f"FAIL  timed_check {args.label}: {len(problems)} problems, {args.out}")
        sys.exit(1)
    print(f"PASS  timed_check {args.label}: SDF applied in full, outputs settled by every strobe, "
          f"no timing check violation outside the exempt list")


if __name__ == "__main__":
    main()
