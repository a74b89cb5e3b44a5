#!/usr/bin/env python3
"""Holds the TopMetal2 shapes of a GDS to the kit's TM2.bR: wide lines that run side by side keep apart."""

import argparse
import json
import re
import sys

import klayout.db as db

# Purposes of TopMetal2 that are metal, and those that carry no metal. Shapes on any other purpose
# (slits, masks, resistor markers) would change what counts as metal, so the check refuses them.
METAL = ["drawing", "pin", "filler"]
NO_METAL = ["label", "text", "boundary", "nofill", "net", "noqrc", "iprobe", "diffprb"]


class Unreadable(Exception):
    pass


def layer_sources(path):
    """{purpose: (layer, datatype)} of TopMetal2 from the kit's KLayout layer properties."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    found = {}
    for name, source in re.findall(r"<name>TopMetal2\.(\w+)</name>\s*<source>([^<]*)</source>", text):
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            raise Unreadable(f"{path}: TopMetal2.{name} has the source '{source}'")
        found[name] = (int(match[1]), int(match[2]))
    if "drawing" not in found:
        raise Unreadable(f"{path}: no TopMetal2.drawing")
    return found


def rule(path):
    """Minimum space, width above which it holds, and parallel run beyond which it holds, in um."""
    try:
        rules = json.load(open(path))["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no TM2.bR values: {type(error).__name__}: {error}")


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, one wanted")
    return layout, tops[0]


def main():
    # Anything that can't be read ends the run with status 2, never a pass; a spacing fault gives 1.
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (.json)")
    parser.add_argument("--none-expected", action="store_true", help="a level with no TopMetal2 of its own")
    args = parser.parse_args()
    try:
        sources = layer_sources(args.layers)
        space, width, run = rule(args.rules)
        layout, top = read_layout(args.gds)
        um = round(1 / layout.dbu)

        # TopMetal2 metal of the whole hierarchy
        metal = db.Region()
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            purposes = [name for name, source in sources.items() if source == (info.layer, info.datatype)]
            if info.layer != sources["drawing"][0] and not purposes:
                continue
            shapes = db.Region(top.begin_shapes_rec(index))
            if shapes.is_empty():
                continue
            purpose = purposes[0] if purposes else f"datatype {info.datatype}"
            if purpose in METAL:
                metal += shapes
                counts[purpose] = shapes.count()
            elif purpose not in NO_METAL:
                raise Unreadable(f"{args.gds}: {shapes.count()} TopMetal2 shapes on {purpose}, which the check can't judge")
        metal.merge()
    except Unreadable as error:
        print(f"ERROR  {args.gds}: can't be checked: {error}")
        return 2

    print(f"TopMetal2 of {top.name}: {', '.join(f'{count} {purpose}' for purpose, count in counts.items()) or 'none'}, "
          f"{metal.count()} merged; TM2.bR: {space:g} um apart where one is wider than {width:g} um "
          f"and they run side by side for more than {run:g} um")
    if metal.is_empty():
        if args.none_expected:
            print(f"PASSED: {top.name} has no TopMetal2")
            return 0
        print(f"ERROR  {args.gds}: can't be checked: no TopMetal2 shapes")
        return 2

    # Lines wider than the limit survive an opening by half of it. Every edge of them is held to every
    # facing edge of TopMetal2, other lines and notches alike, where the two overlap by more than the run.
    # Shielding stays off, because a wide line's own edges, which lie on the metal's, would otherwise
    # shield a pair of wide lines from each other. A line between two others is always nearer to both.
    widths = {}
    for polygon in metal.each():
        box = polygon.bbox()
        key = f"{min(box.width(), box.height()) / um:.2f} um" if polygon.is_box() else "not rectangles"
        widths[key] = widths.get(key, 0) + 1
    print("Line widths: " + ", ".join(f"{count} x {key}" for key, count in sorted(widths.items())))
    half = round(width * um / 2)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(space * um), False, db.Metrics.Projection, None,
                                   round(run * um) + 1, None, False)
    faults = pairs.polygons().merged()
    print(f"{wide.count()} lines wider than {width:g} um, {pairs.count()} edge pairs too close")
    for marker in sorted(faults.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
        box = marker.bbox()
        near = [pair for pair in pairs.each() if pair.bbox().touches(box)]
        gap = min(pair.distance() for pair in near) / um
        run_length = max(max(pair.first.length(), pair.second.length()) for pair in near) / um
        print(f"FAIL  TM2.bR at ({box.left / um:.2f}, {box.bottom / um:.2f}) to ({box.right / um:.2f}, {box.top / um:.2f}): "
              f"{gap:.2f} um apart along {run_length:.1f} um")
    verdict = "FAILED" if faults.count() else "PASSED"
    print(f"{verdict}: {faults.count()} places in {top.name} break TM2.bR")
    return 1 if faults.count() else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR  can't be checked: {type(error).__name__}: {error}")
        sys.exit(2)
