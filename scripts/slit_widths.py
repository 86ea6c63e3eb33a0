#!/usr/bin/env python3
# ============================================================================
# slit_widths.py   TopMetal shapes wider than the slit width
# ============================================================================

import argparse
import sys

import klayout.db as db

# Drawing layers, and the pad layers that the slit rule leaves out
LAYERS = {'TopMetal1': (126, 0), 'TopMetal2': (134, 0)}
SPACING_UM = {'TopMetal1': 1.64, 'TopMetal2': 2.0}
DFPAD = (41, 0)
RECOG = (99, 0)


def region(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--slit-um', type=float, default=30.0)
    parser.add_argument('--report', help='write the markers here')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f'FAIL  slit_widths: no cell {args.top} in {args.gds}')
        return 1
    dbu = layout.dbu
    excluded = region(layout, top, DFPAD) + region(layout, top, RECOG)

    lines = []
    shapes = 0
    for name, number in LAYERS.items():
        metal = region(layout, top, number).merged()
        shapes += metal.count()
        if metal.is_empty():
            print(f'FAIL  slit_widths: no {name} shapes in {args.gds}')
            return 1
        metal -= excluded

        # Gaps under the layer's spacing are closed first: the decks fail
        # them anyway, and a fill joins the shapes on either side.
        close = int(round(SPACING_UM[name] / 2 / dbu))
        metal = metal.sized(close).sized(-close)

        half = int(round(args.slit_um / 2 / dbu))
        wide = metal.sized(-half).sized(half)
        for polygon in wide.each():
            box = polygon.bbox()
            lines.append(f'{name}  wider than {args.slit_um:.2f} um at '
                         f'({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}) um, '
                         f'box {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um')

    if args.report:
        with open(args.report, 'w') as out:
            out.write('\n'.join(lines) + ('\n' if lines else ''))
    for line in lines:
        print(f'  {line}')
    if lines:
        print(f'FAIL  slit_widths: {len(lines)} TopMetal1/TopMetal2 shapes of {args.gds} wider than '
              f'{args.slit_um:.2f} um without a slit, gaps under the spacing closed')
        return 1
    print(f'PASS  slit_widths: no TopMetal1 or TopMetal2 shape of {args.gds} wider than {args.slit_um:.2f} um '
          f'({shapes} merged shapes, gaps under the spacing closed, pads left out)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
