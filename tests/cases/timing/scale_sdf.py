#!/usr/bin/env python3
# ============================================================================
# scale_sdf.py   Copy of an SDF file with every path delay multiplied
# ============================================================================

import argparse
import pathlib
import re
import sys

TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def scale(match, factor):
    return "(" + ":".join(f"{float(value) * factor:.4f}" if value else "" for value in match.groups()) + ")"


def main():
    parser = argparse.ArgumentParser(description="Multiply the IOPATH and INTERCONNECT delays of an SDF file; "
                                                 "timing check limits stay.")
    parser.add_argument("sdf")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.sdf)
    if not source.is_file():
        print(f"FAIL  scale_sdf: no SDF file {source}")
        sys.exit(1)
    lines = source.read_text().splitlines(keepends=True)
    scaled = 0
    for index, line in enumerate(lines):
        if "(IOPATH" in line or "(INTERCONNECT" in line:
            lines[index], count = TRIPLE.subn(lambda match: scale(match, args.factor), line)
            scaled += count
    if not scaled:
        print(f"FAIL  scale_sdf: no delay found in {source}")
        sys.exit(1)
    pathlib.Path(args.out).write_text("".join(lines))
    print(f"scale_sdf: {scaled} delay triples times {args.factor:g}, {args.out}")


if __name__ == "__main__":
    main()
