#!/usr/bin/env python3
# ============================================================================
# scale_sdf.py   Copy of an SDF file with delays or hold limits changed
# ============================================================================

import argparse
import pathlib
import re
import sys

TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def scale(match, factor):
    return "(" + ":".join(f"{float(value) * factor:.4f}" if value else "" for value in match.groups()) + ")"


def shift(match, added):
    return "(" + ":".join(f"{float(value) + added:.4f}" if value else "" for value in match.groups()) + ")"


def main():
    parser = argparse.ArgumentParser(description="Multiply the IOPATH and INTERCONNECT delays of an SDF file, or "
                                                 "raise its HOLD limits.")
    parser.add_argument("sdf")
    parser.add_argument("--factor", type=float, default=1.0, help="factor of every path delay")
    parser.add_argument("--hold", type=float, default=0.0, help="ns added to every HOLD limit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.sdf)
    if not source.is_file():
        print(f"FAIL  scale_sdf: no SDF file {source}")
        sys.exit(1)
    lines = source.read_text().splitlines(keepends=True)
    scaled = 0
    raised = 0
    for index, line in enumerate(lines):
        if args.factor != 1.0 and ("(IOPATH" in line or "(INTERCONNECT" in line):
            lines[index], count = TRIPLE.subn(lambda match: scale(match, args.factor), line)
            scaled += count
        elif args.hold and line.lstrip().startswith("(HOLD"):
            lines[index], count = TRIPLE.subn(lambda match: shift(match, args.hold), line)
            raised += count
    if not scaled and not raised:
        print(f"FAIL  scale_sdf: nothing changed in {source}")
        sys.exit(1)
    pathlib.Path(args.out).write_text("".join(lines))
    print(f"scale_sdf: {scaled} delay triples times {args.factor:g}, {raised} hold limits {args.hold:+g} ns, "
          f"{args.out}")


if __name__ == "__main__":
    main()
