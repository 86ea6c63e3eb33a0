#!/usr/bin/env python3
# ============================================================================
# slit_layout.py   Small TopMetal2 layouts for the slit width check
# ============================================================================

import sys

import klayout.db as db


def write(path, gap_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('slit_case')
    tm2 = layout.layer(134, 0)
    tm1 = layout.layer(126, 0)
    um = lambda value: int(round(value / layout.dbu))

    # 20 um strap below a 10 um ring edge, as along the reserved corner
    top.shapes(tm2).insert(db.Box(0, 0, um(400), um(20)))
    ring_low = 20 + gap_um
    top.shapes(tm2).insert(db.Box(0, um(ring_low), um(300), um(ring_low + 10)))
    top.shapes(tm1).insert(db.Box(um(50), 0, um(58), um(100)))
    layout.write(path)


if __name__ == '__main__':
    write(sys.argv[1], float(sys.argv[2]))
