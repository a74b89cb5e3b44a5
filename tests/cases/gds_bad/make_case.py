#!/usr/bin/env python3
"""Copies a top's GDS with one standard cell of its own moved, which a metal change must never do."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("base", metavar="BASE_GDS")
parser.add_argument("moved", metavar="MOVED_GDS")
parser.add_argument("--master", default="sg13g2_inv_1", help="the moved cell's master")
parser.add_argument("--move", type=float, nargs=2, default=[0.48, 0], metavar=("X", "Y"), help="um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.base)
top = layout.top_cells()[0]

# The master's lowest instance in the top cell, leftmost of its row
candidates = [inst for inst in top.each_inst() if inst.cell.name == args.master]
if not candidates:
    raise SystemExit(f"{top.name} has no instance of {args.master}")
moved = min(candidates, key=lambda inst: (inst.dcplx_trans.disp.y, inst.dcplx_trans.disp.x))
origin = moved.dcplx_trans.disp
moved.transform(db.DTrans(db.DVector(*args.move)))

layout.write(args.moved)
print(f"{args.master} at ({origin.x:.3f}, {origin.y:.3f}) in {top.name} moved by ({args.move[0]:g}, {args.move[1]:g}) um")
