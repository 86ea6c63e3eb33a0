#!/usr/bin/env python3
# ============================================================================
# sdf_for_models.py   SDF timing checks of macros in the form of their models
# ============================================================================

import argparse
import pathlib
import re
import sys

# $setuphold(posedge A_CLK &&& A_W_ACCESS, posedge A_DIN, ...)
MODEL_CHECK = re.compile(r"\$setuphold\s*\(\s*(posedge|negedge)\s+(\w+)\s*&&&\s*(\w+)\s*,\s*(posedge|negedge)\s+(\w+)\s*,")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')
CHECK = re.compile(r"^(\s*)\((SETUP|HOLD)\s+(.*)\s+(\([-0-9.:]*\))\)\s*$")
EVENT = re.compile(r"^(?:\(COND\s+(\w+)\s+)?\(((?:pos|neg)edge)\s+([\w\[\]]+)\)\)?$")


def fail(text):
    print(f"FAIL  sdf_for_models: {text}")
    sys.exit(1)


def model_conditions(path):
    # Condition of each (clock, data pin) check in a macro's simulation model
    text = path.read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    conditions = {}
    for match in MODEL_CHECK.finditer(text):
        conditions[(match.group(2), match.group(5))] = match.group(3)
    if not module or not conditions:
        fail(f"no conditioned $setuphold checks read from {path}")
    return module.group(1), conditions


def split_events(body):
    # Two events, each (edge PIN) or (COND NAME (edge PIN))
    events, depth, start = [], 0, None
    for position, character in enumerate(body):
        if character == "(":
            if depth == 0:
                start = position
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                events.append(body[start:position + 1])
    return events


def main():
    parser = argparse.ArgumentParser(description="Copy an SDF file with the timing checks of macros rewritten to "
                                                 "the conditions of their simulation models.")
    parser.add_argument("sdf")
    parser.add_argument("--model", action="append", required=True, help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = dict(model_conditions(pathlib.Path(path)) for path in args.model)
    source = pathlib.Path(args.sdf)
    if not source.is_file():
        fail(f"no SDF file {source}")
    lines = source.read_text().splitlines(keepends=True)

    cell = None
    in_checks = False
    counts = {"kept": 0, "data condition dropped": 0, "clock condition changed": 0}
    changed = {}
    for index, line in enumerate(lines):
        match = CELLTYPE.match(line)
        if match:
            cell = match.group(1)
            in_checks = False
            continue
        if cell not in models:
            continue
        if line.strip().startswith("(TIMINGCHECK"):
            in_checks = True
            continue
        if in_checks and line.strip() == ")":
            in_checks = False
        if not in_checks or not line.strip() or line.strip().startswith(("(WIDTH", "(PERIOD")):
            continue
        check = CHECK.match(line.rstrip("\n"))
        if not check:
            fail(f"{source}:{index + 1}: unparsed timing check of {cell}: {line.strip()}")
        indent, kind, body, value = check.groups()
        events = [EVENT.match(event) for event in split_events(body)]
        if len(events) != 2 or not all(events):
            fail(f"{source}:{index + 1}: unparsed events of {cell}: {line.strip()}")
        data_condition, data_edge, data_pin = events[0].groups()
        clock_condition, clock_edge, clock_pin = events[1].groups()
        # The model conditions the clock event alone, and an entry with a
        # condition on the data event does not land on it
        if data_condition is None:
            counts["kept"] += 1
            continue
        wanted = models[cell].get((clock_pin, data_pin.split("[")[0]))
        counts["data condition dropped"] += 1
        if clock_condition != wanted:
            counts["clock condition changed"] += 1
            key = (data_pin.split("[")[0], clock_condition, wanted)
            changed[key] = changed.get(key, 0) + 1
        clock = f"(COND {wanted} ({clock_edge} {clock_pin}))" if wanted else f"({clock_edge} {clock_pin})"
        lines[index] = f"{indent}({kind} ({data_edge} {data_pin}) {clock} {value})\n"

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(lines))
    print(f"sdf_for_models: {', '.join(f'{name} {count}' for name, count in counts.items())} "
          f"(timing checks of {', '.join(sorted(models))}), {out}")
    for (pin, old, new), count in sorted(changed.items()):
        print(f"sdf_for_models: {count} checks of {pin} on the clock condition {new} of the model, not {old}")


if __name__ == "__main__":
    main()
