#!/usr/bin/env python3
# ============================================================================
# kit_cell_layout.py   Small layouts for the kit-cell DRC check
# ============================================================================
#
# kit_cell_layout.py OUT.gds IO.gds clash|clear
#
# One core supply pad cell of the kit, read from the kit's GDS at run time,
# with a TopMetal2 link of the chip's over its vdd rail, as the layout joins
# a pad on the south edge. 'clash' adds a TopVia2 array of the grid's pitch
# (0.9 um cuts, 1.06 um apart) over the rail's TopMetal1 and TopMetal2 pin
# overlap, where the pad cell has cuts of its own; 'clear' leaves it out.

import sys

import klayout.db as db

PAD = 'sg13g2_IOPadVdd'
TOPMETAL2 = (134, 0)
TOPVIA2 = (133, 0)


def write(path, io_gds, variant):
    layout = db.Layout()
    layout.read(io_gds)
    pad = layout.cell(PAD)
    if pad is None:
        sys.exit(f'kit_cell_layout: no cell {PAD} in {io_gds}')
    um = lambda value: int(round(value / layout.dbu))
    top = layout.create_cell('kit_cell_case')
    top.insert(db.CellInstArray(pad.cell_index(), db.Trans(0, 0)))

    # The link: TopMetal2 straps 6 um apart from the pad's vdd rail (7.5..72.5
    # by 141.5..156.5 in the cell) out over the core side of the pad, each
    # under the slit width
    for low, high in ((7.5, 28.5), (34.5, 51.5), (57.5, 72.5)):
        top.shapes(layout.layer(*TOPMETAL2)).insert(db.Box(um(low), um(141.5), um(high), um(200.0)))
    if variant == 'clash':
        cuts = top.shapes(layout.layer(*TOPVIA2))
        pitch = 0.9 + 1.06
        columns = int((65.0 - 1.0 + 1.06) / pitch)
        rows = int((15.0 - 1.0 + 1.06) / pitch)
        for column in range(columns):
            for row in range(rows):
                x = 8.0 + column * pitch
                y = 142.0 + row * pitch
                cuts.insert(db.Box(um(x), um(y), um(x + 0.9), um(y + 0.9)))
    elif variant != 'clear':
        sys.exit(f'kit_cell_layout: unknown variant {variant}')

    # Only the case and the pad cell go into the file
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(path, options)


if __name__ == '__main__':
    write(sys.argv[1], sys.argv[2], sys.argv[3])
