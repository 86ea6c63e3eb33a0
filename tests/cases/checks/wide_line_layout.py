#!/usr/bin/env python3
# ============================================================================
# wide_line_layout.py   Small TopMetal2 layouts for the wide-line space check
# ============================================================================
#
#   wide_line_layout.py OUT.gds VARIANT
#
# Two TopMetal2 lines side by side, as the supply rings run:
#   close   10 um and 10 um lines 3 um apart over 300 um (fails TM2.bR)
#   beside  a 2 um line 3 um beside a 10 um line over 300 um (fails)
#   clear   10 um and 10 um lines 5 um apart over 300 um (passes)
#   short   10 um and 10 um lines 3 um apart over 40 um (passes)
#   narrow  5 um and 4 um lines 3 um apart over 300 um (passes)

import sys

import klayout.db as db

VARIANTS = {
    # lower width, upper width, gap, parallel run (um)
    'close': (10.0, 10.0, 3.0, 300.0),
    'beside': (10.0, 2.0, 3.0, 300.0),
    'clear': (10.0, 10.0, 5.0, 300.0),
    'short': (10.0, 10.0, 3.0, 40.0),
    'narrow': (5.0, 4.0, 3.0, 300.0),
}


def write(path, variant):
    low_width, high_width, gap, run = VARIANTS[variant]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('wide_line_case')
    tm2 = layout.layer(134, 0)
    um = lambda value: int(round(value / layout.dbu))

    # The lower line runs 400 um; the upper one overlaps it by the run.
    top.shapes(tm2).insert(db.Box(0, 0, um(400), um(low_width)))
    high_low = low_width + gap
    top.shapes(tm2).insert(db.Box(um(400 - run), um(high_low), um(400 - run + 400), um(high_low + high_width)))
    layout.write(path)


if __name__ == '__main__':
    if len(sys.argv) != 3 or sys.argv[2] not in VARIANTS:
        sys.exit(f'usage: wide_line_layout.py OUT.gds {{{"|".join(VARIANTS)}}}')
    write(sys.argv[1], sys.argv[2])
