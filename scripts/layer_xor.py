#!/usr/bin/env python3
# ============================================================================
# layer_xor.py   GDS layers of two layouts held equal by XOR
# ============================================================================

import argparse
import sys

import klayout.db as db


def fail(text):
    print(f"FAIL  layer_xor: {text}")
    sys.exit(1)


def read_layers(path, pairs):
    options = db.LoadLayoutOptions()
    options.set_layer_map(db.LayerMap.from_string("\n".join(f"{layer}/{datatype}" for layer, datatype in pairs)), False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    regions = {}
    for pair in pairs:
        index = layout.find_layer(*pair)
        region = db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index))
        region.merge()
        regions[pair] = region
    return layout.dbu, regions


parser = argparse.ArgumentParser(description="Fails where a GDS layer of one layout differs from the other's.")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--layer", action="append", required=True, help="LAYER/DATATYPE, repeated")
args = parser.parse_args()

pairs = []
for text in args.layer:
    try:
        layer, datatype = (int(part) for part in text.split("/"))
    except ValueError:
        fail(f"layer '{text}' is not LAYER/DATATYPE")
    pairs.append((layer, datatype))

dbu, before = read_layers(args.before, pairs)
_, after = read_layers(args.after, pairs)

# Comparison
failed = False
for pair in pairs:
    name = f"{pair[0]}/{pair[1]}"
    if before[pair].is_empty() and after[pair].is_empty():
        print(f"FAIL  {name}: empty in both layouts")
        failed = True
        continue
    differ = before[pair] ^ after[pair]
    if differ.is_empty():
        print(f"ok    {name}: {before[pair].count()} polygons, {before[pair].area() * dbu * dbu:.1f} um2, same")
        continue
    box = min((polygon.bbox() for polygon in differ.each()), key=lambda box: (box.left, box.bottom))
    print(f"FAIL  {name}: {differ.count()} polygons of {differ.area() * dbu * dbu:.3f} um2 differ, "
          f"the first at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) um")
    failed = True

sys.exit(1 if failed else 0)
