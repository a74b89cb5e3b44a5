#!/usr/bin/env python3
"""Writes a small GDS of five gates on long wires, three of which break the antenna rules (see expected.txt)."""

import re
import sys

import klayout.db as db

# Gates 20 um apart, each (wire layer, wire length in um, layer at which a diode joins the net or None).
# A gate is 0.13 x 1 um and a wire 0.5 um wide, so the metal ratio is the length times 3.85.
GATES = [
    ("Metal1", 80, None),      # 308, no diode: a fault
    ("Metal2", 80, "Metal3"),  # 308 until Metal3 joins the diode: a fault the kit's deck passes
    ("Metal1", 80, "Metal1"),  # 308, with a diode on the same metal
    ("Metal1", 39, None),      # 150, no diode
    ("Metal1", 54.6, None),    # 210, no diode: a fault
]

WIDTH = 0.5


def layer_sources(path):
    """{name: (layer, datatype)} of the drawing purposes in the kit's KLayout layer properties."""
    text = open(path).read()
    found = re.findall(r"<name>(\w+)\.drawing</name>\s*<source>(\d+)/(\d+)", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in found}


def box(layer, left, bottom, right, top):
    cell.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top))


# Half sizes of the squares in a stack of cut and metal layers
STACK = [("Cont", 0.08), ("Metal1", 0.2), ("Via1", 0.095), ("Metal2", 0.2), ("Via2", 0.095), ("Metal3", 0.2)]


def stack(x, y, bottom, top):
    """Squares centred on (x, y) from one layer of STACK up to another."""
    names = [name for name, _ in STACK]
    for name, half in STACK[names.index(bottom):names.index(top) + 1]:
        box(name, x - half, y - half, x + half, y + half)


layer_file, gds = sys.argv[1:3]
sources = layer_sources(layer_file)
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_bad")
layers = {name: layout.layer(*sources[name]) for name in
          ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3")}

for index, (metal, length, diode) in enumerate(GATES):
    x = 20.0 * index

    # Transistor and its poly contact
    box("Activ", x, 0, x + 1, 1)
    box("GatPoly", x + 0.435, -0.3, x + 0.565, 1.5)
    box("GatPoly", x + 0.35, 1.3, x + 0.65, 1.7)
    stack(x + 0.5, 1.5, "Cont", metal)

    # Wire
    top = 1.3 + length
    box(metal, x + 0.25, 1.3, x + 0.75, top)

    # Diode, on the wire's own metal or 3 um aside and joined by a higher one
    if diode == metal:
        box("Activ", x, top - 1, x + 1, top)
        stack(x + 0.5, top - 0.5, "Cont", metal)
    elif diode:
        box("Activ", x + 3, top - 1, x + 4, top)
        stack(x + 3.5, top - 0.5, "Cont", diode)
        stack(x + 0.5, top - 0.5, metal, diode)
        box(diode, x + 0.3, top - 0.7, x + 3.7, top - 0.3)

layout.write(gds)
