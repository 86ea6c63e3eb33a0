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
# kit's largest fill distance to their wells, gates and contacts. Activ and
# GatPoly fill come as one tile on one raster: a 3.4 um Activ square with a
# 4.0 x 2.4 um GatPoly plate across its middle, which runs 0.3 um past the
# square's two sides (GFil.j asks for 0.18 um of end cap wherever GatPoly
# fill crosses Activ fill) and stays 0.5 um inside its other two. Spaces
# between tiles: 1.6 um of Activ (AFil.b 0.42), 1.0 um and 2.6 um of
# GatPoly (GFil.c 0.8). Sizes in microns.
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

TILE_PITCH = 5.0
TILE_ACTIV = (0.8, 0.8, 4.2, 4.2)
TILE_GATPOLY = (0.5, 1.3, 4.5, 3.7)

fill_work = layout.create_cell("fill_work")
tile = layout.create_cell("fill_activ_gatpoly")
tile.shapes(layer(ACTIV_FILL)).insert(pya.Box(*[um(v) for v in TILE_ACTIV]))
tile.shapes(layer(GATPOLY_FILL)).insert(pya.Box(*[um(v) for v in TILE_GATPOLY]))
footprint = pya.Box(um(TILE_GATPOLY[0]), um(TILE_ACTIV[1]), um(TILE_GATPOLY[2]), um(TILE_ACTIV[3]))

keepout = outlines.sized(um(1.5)) + own_activ.sized(um(1.5))
fill_work.fill_region(inside - keepout, tile.cell_index(), footprint,
                      pya.Vector(um(TILE_PITCH), 0), pya.Vector(0, um(TILE_PITCH)),
                      inside.bbox().p1)
say(f"filled Activ and GatPoly, {fill_work.child_instances()} tiles")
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
writer.gds2_write_timestamps = False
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

# The library and cell dates are written as zero rather than the write
# time, so that the same DEF gives the same GDS byte for byte.
writer = pya.SaveLayoutOptions()
writer.write_context_info = False
writer.gds2_write_timestamps = False
layout.write(out, writer)
say(f"wrote {out}")
