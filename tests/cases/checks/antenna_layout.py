#!/usr/bin/env python3
# ============================================================================
# antenna_layout.py   Small GDS with known antenna faults
# ============================================================================

# Two transistors on their own nets:
#   bare     Metal1 of 250 um2 on a 1 um2 gate and no diffusion; both decks
#            flag it from Metal1 up (Ant.b)
#   late     Metal2 of 250 um2 on a 1 um2 gate, with diffusion that joins
#            only through Metal3; the kit's deck takes the net as protected,
#            the strict deck flags it from Metal2 up
# Run with: python3 antenna_layout.py OUT.gds

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_cases")
index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))


def transistor(x, y):
    # 0.5 um x 2 um gate, poly contact above the channel
    box("Activ", x, y, x + 2.0, y + 2.0)
    box("GatPoly", x + 0.75, y - 0.5, x + 1.25, y + 3.5)
    box("Cont", x + 0.9, y + 3.0, x + 1.1, y + 3.2)
    box("Metal1", x + 0.7, y + 2.9, x + 1.3, y + 3.3)


def stack(x, y, top_layer):
    # Via tower from Metal1 to top_layer at one point
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
    for layer in order[:order.index(top_layer) + 1]:
        if layer.startswith("Via"):
            box(layer, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        else:
            box(layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3)


# bare: the whole antenna on Metal1
transistor(0.0, 0.0)
box("Metal1", 0.7, 2.9, 250.7, 3.9)

# late: Metal2 on the gate, diffusion reached only over Metal3
transistor(0.0, 20.0)
stack(1.0, 23.1, "Metal2")
box("Metal2", 0.7, 22.8, 250.7, 23.8)
stack(250.0, 23.3, "Metal3")
box("Metal3", 249.5, 23.0, 260.5, 23.6)
stack(260.0, 23.3, "Metal3")
box("Metal1", 259.6, 20.7, 260.4, 23.6)
box("Activ", 259.5, 20.5, 260.5, 21.5)
box("Cont", 259.9, 20.9, 260.1, 21.1)

layout.write(sys.argv[1])
