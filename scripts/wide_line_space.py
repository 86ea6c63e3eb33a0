#!/usr/bin/env python3
# ============================================================================
# wide_line_space.py   TopMetal2 space beside a wide line (TM2.bR)
# ============================================================================
#
# The kit's rule TM2.bR: where at least one of two TopMetal2 lines is wider
# than 5.0 um and they run side by side over more than 50.0 um, they keep
# 5.0 um apart (not checked inside inductor regions). The kit's deck codes
# it as a shielded separation between TopMetal2 and its own wide part, so
# the drawn copy of a wide line shields that line from its neighbour: the
# deck reports a narrow line beside a wide one, but no pair of two wide lines
# (with KLayout 0.30.8, tables topmetal2, recommended rules on: 1 marker for
# a 2 um line 3 um beside a 10 um line, 0 for two 10 um lines 3 um apart; the
# layouts of tests/cases/checks/wide_line_layout.py). This check measures the
# same pairs without shielding, on the whole GDS, and fails on every pair.
# Each pair is reported once, at the centre of its edges' box.
#
#   wide_line_space.py --gds FINAL.gds --top efmd_chip [--report FILE]

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)


def region(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description='TopMetal2 space beside a wide line (TM2.bR)')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--width-um', type=float, default=5.0, help='a line wider than this is wide')
    parser.add_argument('--space-um', type=float, default=5.0, help='least space beside a wide line')
    parser.add_argument('--run-um', type=float, default=50.0, help='over a parallel run longer than this')
    parser.add_argument('--report', help='write the markers here')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f'FAIL  wide_line_space: no cell {args.top} in {args.gds}')
        return 1
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    metal = region(layout, top, TOPMETAL2).merged()
    if metal.is_empty():
        print(f'FAIL  wide_line_space: no TopMetal2 shapes in {args.gds}')
        return 1
    lines = metal - region(layout, top, IND)
    # The kit's derivation of the wide part: sized in and out by half the width
    half = um(args.width_um / 2)
    wide = lines.sized(-half).sized(half)

    pairs = lines.separation_check(wide, um(args.space_um), False, db.Region.Euclidian, None,
                                   um(args.run_um) + 1, None, False)
    seen = {}
    for pair in pairs.each():
        first, second = sorted([(pair.first.p1.x, pair.first.p1.y, pair.first.p2.x, pair.first.p2.y),
                                (pair.second.p1.x, pair.second.p1.y, pair.second.p2.x, pair.second.p2.y)])
        key = (min(first[0], first[2]), min(first[1], first[3]), max(first[0], first[2]), max(first[1], first[3]),
               min(second[0], second[2]), min(second[1], second[3]), max(second[0], second[2]),
               max(second[1], second[3]))
        key = tuple(sorted([key[:4], key[4:]]))
        seen[key] = pair

    markers = []
    for pair in seen.values():
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length())
        markers.append(f'TM2.bR  space {pair.distance() * dbu:.2f} um over {run * dbu:.2f} um at '
                       f'({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}) um, '
                       f'box {box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f}')
    markers.sort()

    if args.report:
        with open(args.report, 'w') as out:
            out.write('\n'.join(markers) + ('\n' if markers else ''))
    for line in markers:
        print(f'  {line}')
    summary = (f'TopMetal2 of {args.gds}: {metal.count()} merged shapes, {wide.count()} wider than '
               f'{args.width_um:.2f} um; least space {args.space_um:.2f} um beside them over a run of more '
               f'than {args.run_um:.2f} um, unshielded')
    if markers:
        print(f'FAIL  wide_line_space: {len(markers)} pair(s) closer than the space; {summary}')
        return 1
    print(f'PASS  wide_line_space: no pair closer than the space; {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
