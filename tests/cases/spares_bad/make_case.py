#!/usr/bin/env python3
"""Writes two damaged copies of a routed DEF: one island moved (moved.def), one spare input off its net (floating.def)."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("out", help="folder for the two copies")
parser.add_argument("--island", required=True, help="label of the island to move, such as grid12")
parser.add_argument("--move", nargs=2, type=float, required=True, metavar=("DX", "DY"), help="um")
parser.add_argument("--input", required=True, help="spare input to take off its net, as INSTANCE/PIN")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])

# Each cell of the island, in COMPONENTS, moved by the offset
dx, dy = (round(value * units) for value in args.move)
place = re.compile(rf"^(    - spare_{args.island}_\S+ \S+ .*\+ FIXED \( )(-?\d+) (-?\d+)( \))", re.M)
moved, cells = place.subn(lambda m: f"{m[1]}{int(m[2]) + dx} {int(m[3]) + dy}{m[4]}", text)
if not cells:
    sys.exit(f"{args.def_file}: no fixed cells of island {args.island}")
open(f"{args.out}/moved.def", "w").write(moved)

# The input's connection left out of its net, in NETS
instance, pin = args.input.split("/")
floating, count = re.subn(rf"\( {re.escape(instance)} {re.escape(pin)} \) ?", "", text)
if count != 1:
    sys.exit(f"{args.def_file}: {args.input} is on {count} nets")
open(f"{args.out}/floating.def", "w").write(floating)
print(f"moved {args.island}'s {cells} cells by {args.move[0]:g}, {args.move[1]:g} um; took {args.input} off its net")
