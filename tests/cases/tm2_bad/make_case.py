#!/usr/bin/env python3
"""Writes a small GDS of TopMetal2 line pairs, two of which break TM2.bR (see expected.txt)."""

import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_tm2_spacing import layer_sources

# Pairs of lines, each (x, width, length) in um, side by side from y = 0
PAIRS = [
    ((0, 10, 100), (14, 10, 100)),     # both wide, 4 um apart: a fault
    ((100, 10, 100), (114, 3, 100)),   # one wide, 4 um apart: a fault
    ((200, 4, 100), (207, 4, 100)),    # neither wide, 3 um apart
    ((300, 10, 40), (314, 10, 40)),    # wide, side by side for 40 um only
    ((400, 5, 100), (409, 5, 100)),    # exactly 5 um wide, so not wider
    ((500, 10, 100), (515, 10, 100)),  # wide, exactly 5 um apart
    ((600, 10, 50), (614, 10, 50)),    # wide, side by side for exactly 50 um
]

layers, gds = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bad")
drawing = layout.layer(*layer_sources(layers)["drawing"])
for pair in PAIRS:
    for x, width, length in pair:
        top.shapes(drawing).insert(db.DBox(x, 0, x + width, length))
layout.write(gds)
