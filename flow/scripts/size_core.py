#!/usr/bin/env python3
"""Die and core of a level in whole rows, from its netlist (partition) or its partition's abstract (top)."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from count_cells import LIBRARY, areas  # noqa: E402

ROW_UM = 3.78
SITE_UM = 0.48
MARGIN_X_UM = 10 * SITE_UM
MARGIN_Y_UM = ROW_UM


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        with open(path) as text:
            for line in text:
                if match := re.match(r"\s*MACRO\s+(\S+)", line):
                    name = match[1]
                elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                    sizes[name] = (float(match[1]), float(match[2]))
                    name = None
    return sizes


def settings(config, names):
    """The FLOORPLAN_* settings of a config.mk."""
    found = {}
    with open(config) as text:
        for line in text:
            if match := re.match(r"\s*export\s+FLOORPLAN_(\w+)\s*=\s*(\S+)", line):
                found[match[1].lower()] = float(match[2])
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"{config}: no setting of {', '.join('FLOORPLAN_' + name.upper() for name in missing)}")
    return found


def spares(config):
    """Area of the most spare islands that placement may add: SPARE_ISLAND's cells times SPARE_ISLANDS_MAX."""
    text = open(config).read().replace("\\\n", " ")
    found = dict(re.findall(r"^\s*export\s+(SPARE_ISLAND|SPARE_ISLANDS_MAX)\s*=\s*(.*)$", text, re.M))
    if len(found) != 2:
        sys.exit(f"{config}: no setting of SPARE_ISLAND or SPARE_ISLANDS_MAX")
    size = areas(LIBRARY)
    words = found["SPARE_ISLAND"].split()
    island = 0.0
    for master, count in zip(words[::2], words[1::2]):
        if master not in size:
            sys.exit(f"{config}: SPARE_ISLAND names {master}, which has no area in {LIBRARY}")
        island += int(count) * size[master]
    islands = int(found["SPARE_ISLANDS_MAX"])
    return islands * island, f"{islands * island:.0f} um2 of spares ({islands} islands at most)"


def areas_out(note, die_width, die_height):
    print("# Written by flow/scripts/size_core.py")
    print(f"# {note}")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {MARGIN_X_UM:.2f} {MARGIN_Y_UM:.2f} {die_width - MARGIN_X_UM:.2f} {die_height - MARGIN_Y_UM:.2f}")


def cell_area(netlist, skip):
    """Cell area of a netlist with its plain flops swapped for their scan twins, leaving out the masters in skip."""
    size = areas(LIBRARY)
    counts = collections.Counter()
    with open(netlist) as text:
        for line in text:
            if match := re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line):
                counts[match[1]] += 1
    cells = 0.0
    for master, count in counts.items():
        if master in skip or not master.startswith("sg13g2_"):
            continue
        # Plain flops are swapped for their scan twins after the floorplan.
        twin = "sg13g2_s" + master[len("sg13g2_"):]
        cells += count * size[twin if master.startswith("sg13g2_df") and twin in size else master]
    if not cells:
        sys.exit(f"{netlist}: no cells found")
    return cells, counts


def partition(args):
    given = settings(args.config, ["width", "utilization", "margin"])
    macros = lef_sizes(args.lefs)
    cells, counts = cell_area(args.netlist, macros)
    spare_area, spare_note = spares(args.config)
    macro_area = sum(count * macros[master][0] * macros[master][1] for master, count in counts.items() if master in macros)
    if not macro_area:
        sys.exit(f"{args.netlist}: no macros of {', '.join(args.lefs)} found")
    core_width = given["width"] - 2 * MARGIN_X_UM
    content = cells * (1 + given["margin"]) + spare_area + macro_area
    note = (f"{cells:.0f} um2 of cells after the scan swap, {given['margin']:.1%} more, {spare_note} and "
            f"{macro_area:.0f} um2 of macros")
    if "rows" in given:
        rows = int(given["rows"])
        note += f" fill {content / (rows * ROW_UM * core_width):.1%} of the {rows} rows given"
    else:
        rows = math.ceil(content / given["utilization"] / core_width / ROW_UM)
        note += f" at {given['utilization']:.0%} need {rows} rows"
    areas_out(note, given["width"], rows * ROW_UM + 2 * MARGIN_Y_UM)


def top(args):
    given = settings(args.config, ["partitions", "gap", "utilization", "margin"])
    sizes = lef_sizes(args.lefs)
    if args.partition not in sizes:
        sys.exit(f"no MACRO {args.partition} in {', '.join(args.lefs)}")
    width, height = sizes[args.partition]
    count, gap = int(given["partitions"]), given["gap"]
    stack = count * height + (count + 1) * gap
    rows = math.ceil((stack - 2 * MARGIN_Y_UM) / ROW_UM)
    cells, _ = cell_area(args.netlist, {args.partition})
    spare_area, spare_note = spares(args.config)
    content = cells * (1 + given["margin"]) + spare_area
    if "column" in given:
        # A column of the width given, with the utilization that its cells reach
        column = given["column"]
        fill = f"fill {content / ((column - MARGIN_X_UM) * rows * ROW_UM):.0%} of a column {column:g} um wide, as given"
    else:
        column = content / given["utilization"] / (rows * ROW_UM) + MARGIN_X_UM
        column = math.ceil(column / 10) * 10
        fill = f"at {given['utilization']:.0%} of a column {column:g} um wide"
    areas_out(f"{count} partitions of {width:.2f} x {height:.2f} um with {gap:g} um between them and at the edges, and "
              f"{cells:.0f} um2 of cells after the scan swap, {given['margin']:.1%} more, with {spare_note} {fill}",
              gap + width + gap + column, rows * ROW_UM + 2 * MARGIN_Y_UM)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)
    one = levels.add_parser("partition")
    one.add_argument("--config", required=True, help="config.mk with FLOORPLAN_WIDTH, _UTILIZATION and _MARGIN")
    one.add_argument("netlist")
    one.add_argument("lefs", nargs="+", help="abstracts of the macros")
    one.set_defaults(run=partition)
    many = levels.add_parser("top")
    many.add_argument("--config", required=True,
                      help="config.mk with FLOORPLAN_PARTITIONS, _GAP, _UTILIZATION (of the column) and _MARGIN")
    many.add_argument("netlist")
    many.add_argument("partition", help="master name of the partition")
    many.add_argument("lefs", nargs="+")
    many.set_defaults(run=top)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
