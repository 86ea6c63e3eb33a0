# ============================================================================
# gds.py   Chip GDS from the final DEF, with seal ring and fill
# ============================================================================
#
# klayout -b -r flow/gds.py -rd layout_def=FINAL.def -rd out=FINAL.gds
#   -rd layer_map=LAYER.map -rd lefs="TECH.lef CELLS.lef ..."
#   -rd cell_gds="CELLS.gds ..." -rd seal=SEAL.gds -rd top=efmd_chip
#   -rd fill_script=flow/gds.drc -rd work=FOLDER

import subprocess
import sys
import time

import pya

started = time.time()


def say(text):
    print(f"gds: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    print(f"gds: error: {text}", flush=True)
    sys.exit(1)


for name in ("layout_def", "out", "layer_map", "lefs", "cell_gds", "seal", "top", "fill_script", "work"):
    if name not in globals():
        fail(f"missing -rd {name}=...")

# ----------------------------------------------------------------------------
# Layers (GDS layer, datatype)
# ----------------------------------------------------------------------------

ACTIV, ACTIV_FILL = (1, 0), (1, 22)
GATPOLY, GATPOLY_FILL = (5, 0), (5, 22)
EDGESEAL = (39, 0)

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.dbu = 0.001
options.lefdef_config = config

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")
say(f"read DEF, {layout.cells()} cells")

# The cells' layouts replace the views that came from LEF; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)
say("merged the cell layouts")

empty = [layout.cell(index).name for index in top_cell.each_child_cell()
         if layout.cell(index).bbox().empty()]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Only the design's top cell may stay a top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)


def layer(pair):
    return layout.layer(pair[0], pair[1])


def flatten_into_top(cell):
    """Copies a cell's shapes into the top cell at the origin and deletes it."""
    for index in layout.layer_indexes():
        top_cell.shapes(index).insert(cell.begin_shapes_rec(index))
    layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# The seal ring's shapes go into the top cell itself, so that the GDS holds
# the same cells as the database.
before = {cell.cell_index() for cell in layout.top_cells()}
layout.read(seal)
for cell in list(layout.top_cells()):
    if cell.cell_index() not in before:
        flatten_into_top(cell)
say("added the seal ring")

# ----------------------------------------------------------------------------
# Activ and GatPoly fill
# ----------------------------------------------------------------------------

# Device-layer fill stays clear of every cell, macro and pad, by the
# kit's largest fill distance to their wells, gates and contacts. The two
# fills overlap on their rasters as in the kit's own fill, since no rule
# relates one to the other. Sizes in microns.
def um(value):
    return int(round(value / layout.dbu))


seal_region = pya.Region(top_cell.begin_shapes_rec(layer(EDGESEAL)))
seal_region.merge()
inside = seal_region.holes()
if inside.is_empty():
    fail("the seal ring encloses nothing")
inside.merge()

outlines = pya.Region()
for instance in top_cell.each_inst():
    if not layout.cell(instance.cell_index).name.startswith("VIA"):
        outlines.insert(instance.bbox())
outlines.merge()
own_activ = pya.Region(top_cell.shapes(layer(ACTIV))) + pya.Region(top_cell.shapes(layer(GATPOLY)))

fill_work = layout.create_cell("fill_work")


def fill(region, pair, width, height, step_x, step_y, shift_x=0.0, shift_y=0.0):
    """Fills the region with boxes on one grid for the die."""
    pattern = layout.create_cell(f"fill_{pair[0]}_{pair[1]}")
    pattern.shapes(layer(pair)).insert(pya.Box(0, 0, um(width), um(height)))
    fill_work.fill_region(region, pattern.cell_index(), pya.Box(0, 0, um(width), um(height)),
                          pya.Vector(um(step_x), um(shift_y)), pya.Vector(um(shift_x), um(step_y)),
                          inside.bbox().p1)


keepout = outlines.sized(um(1.5)) + own_activ.sized(um(1.5))
fill(inside - keepout, ACTIV_FILL, 3.4, 3.4, 5.0, 5.0, shift_y=2.5)
say("filled Activ")
fill(inside - keepout, GATPOLY_FILL, 5.0, 1.4, 10.0, 2.5, shift_x=5.0)
say("filled GatPoly")
flatten_into_top(fill_work)

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The metal fill comes from flow/gds.drc, which reads the layout so far and
# writes the fill alone; its cells are then flattened into the top cell.
merged = f"{work}/merged.gds"
metal_fill = f"{work}/metal_fill.gds"
writer = pya.SaveLayoutOptions()
writer.write_context_info = False
layout.write(merged, writer)
result = subprocess.run(["klayout", "-b", "-r", fill_script, "-rd", f"input={merged}",
                         "-rd", f"output={metal_fill}"], check=False)
if result.returncode != 0:
    fail(f"metal fill ended with code {result.returncode}")
before = {cell.cell_index() for cell in layout.each_cell()}
layout.read(metal_fill)
fill_cells = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() not in before]
if not fill_cells:
    fail("the metal fill is empty")
for index in layout.layer_indexes():
    iterator = top_cell.begin_shapes_rec(index)
    iterator.min_depth = 1
    iterator.max_depth = 1
    iterator.unselect_all_cells()
    iterator.select_cells(fill_cells)
    top_cell.shapes(index).insert(iterator)
for index in fill_cells:
    layout.delete_cell(index)
say(f"flattened {len(fill_cells)} kinds of metal fill")

# Rasters that start at a piece's own corner can fall between the 5 nm
# drawing grid, so every metal fill shape is snapped to it; the fill keeps
# 5 nm more than the kit's distance to the wires for that.
grid = round(0.005 / layout.dbu)
for number in (8, 10, 30, 50, 67, 126, 134):
    index = layout.find_layer(number, 22)
    if index is None:
        continue
    shapes = top_cell.shapes(index)
    snapped = pya.Region(shapes).snapped(grid, grid)
    shapes.clear()
    shapes.insert(snapped)
say("snapped the metal fill to the drawing grid")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

writer = pya.SaveLayoutOptions()
writer.write_context_info = False
layout.write(out, writer)
say(f"wrote {out}")
