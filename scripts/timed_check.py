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


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Exempt list and pin events
# ----------------------------------------------------------------------------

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
    parser.add_argument("--scope", required=True, help="instance of the chip in the bench")
    parser.add_argument("--exempt", required=True, help="registers whose D checks are exempt at shift edges")
    parser.add_argument("--pins", required=True, help="changes of D, SCD and SCE of those registers in the run")
    parser.add_argument("--vectors", help="vectors.json of a pattern run; without it every cycle shifts")
    parser.add_argument("--period", type=int, default=40)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in (args.timing, args.log, args.exempt, args.pins) \
                + ((args.vectors,) if args.vectors else ()):
            if not pathlib.Path(path).is_file():
                raise Failure(f"no file {path}")
        timing = json.loads(pathlib.Path(args.timing).read_text())
        exempt = read_exempt(pathlib.Path(args.exempt))
        events = read_pins(pathlib.Path(args.pins), exempt)
        shifts = shift_cycles(json.loads(pathlib.Path(args.vectors).read_text())) if args.vectors else None

        # The annotation was judged as the summary and report were read
        if "rows" not in timing:
            raise Failure(f"no check report read into {args.timing}: {'; '.join(timing.get('problems', []))}")
        problems = list(timing["problems"])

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

    annotation = timing["annotation"]
    lines = [f"SDF {annotation['file']} ({annotation['mtm']}) on {annotation['scope']}: "
             f"{len(timing['problems'])} problems of the annotation or the run",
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
    print(f"PASS  timed_check {args.label}: SDF landed in full, outputs settled by every strobe, "
          f"no timing check violation outside the exempt list")


if __name__ == "__main__":
    main()
