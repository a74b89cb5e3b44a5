#!/usr/bin/env python3
"""Runs a stricter copy of the kit's antenna deck on a merged GDS and fails on every gate it marks."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck protects a gate whose net reaches a diffusion through any layer, so a driver that only
# a higher metal joins covers the lower metals that were etched before it. The copy counts the metal of
# each layer only while the net, as far as it is joined at that layer, has no diffusion, and sets the
# diode flag to 0, so every gate is held to the ratios without a diode. Each edit must match exactly
# once, so that a changed deck stops the check instead of running unaltered.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
         "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
         "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}

# Cumulative ratio that each rule of the deck compares, by the names the deck gives them
SUMS = {f"Ant.{rule}_{metal}": "m1_ratio" if metal == "Metal1" else f"sum_m1_{SHORT[metal]}"
        for metal in METALS for rule in "be"}
SUMS.update({f"Ant.{rule}_{via}": "sum_v1" if via == "Via1" else f"sum_v1_{SHORT[via]}"
             for via in VIAS for rule in "df"})
CATEGORIES = ["Ant.a", "Ant.c", *SUMS, "Ant.g", "Ant.h", "Ant.i"]


class Unreadable(Exception):
    pass


def strict_deck(kit_deck, path):
    try:
        text = Path(kit_deck).read_text()
    except OSError as error:
        raise Unreadable(f"the kit's antenna deck: {error}")
    for old, new in EDITS:
        if text.count(old) != 1:
            raise Unreadable(f"{kit_deck}: '{old}' found {text.count(old)} times, once wanted")
        text = text.replace(old, new)

    # The deck finds its rule values beside itself, which the copy is not.
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{Path(kit_deck).resolve().parent}'", text)
    if count != 1:
        raise Unreadable(f"{kit_deck}: script_dir set {count} times, once wanted")
    Path(path).write_text(text)


def run_deck(deck, gds, top, report, log, threads, timeout):
    # The deck runs in deep mode and takes no tiles, since a net is traced over the whole layout, so
    # only its thread count is set. Paths are absolute because the deck reads relative ones from its folder.
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the deck ran past {timeout} s (log {log})")
    except OSError as error:
        raise Unreadable(f"the deck can't be run: {error}")
    # KLayout can end with status 0 after an error, such as a report it could not write.
    lines = Path(log).read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or errors:
        tail = errors[:3] or lines[-3:]
        raise Unreadable(f"the deck ended with status {result.returncode} (log {log}): " + " | ".join(tail))
    return time.monotonic() - start


def point(text):
    x, y = text.split(",")
    return float(x), float(y)


def parse_trans(text):
    """Displacement, rotation and mirror of a reference, such as 'r90 *1 1000,500' or 'm45 *1 0,0'."""
    match = re.fullmatch(r"([rm])(0|45|90|135|180|225|270|315) \*1 (\S+,\S+)", text.strip())
    if not match:
        raise Unreadable(f"report: the placement '{text}' can't be read")
    return match[1], int(match[2]), point(match[3])


def to_parent(xy, trans):
    kind, angle, (dx, dy) = trans
    x, y = xy
    # A mirror's angle is that of its axis.
    moved = {("m", 0): (x, -y), ("m", 45): (y, x), ("m", 90): (-x, y), ("m", 135): (-y, -x),
             ("r", 0): (x, y), ("r", 90): (-y, x), ("r", 180): (-x, -y), ("r", 270): (y, -x)}
    if (kind, angle) not in moved:
        raise Unreadable(f"report: the placement {kind}{angle} can't be applied")
    x, y = moved[(kind, angle)]
    return x + dx, y + dy


def read_report(path, top):
    """Rule limits by category, placements of each cell, and the markers as (category, cell, centre, values)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"report: {error}")
    if root.findtext("top-cell") != top:
        raise Unreadable(f"report: top cell '{root.findtext('top-cell')}', '{top}' wanted")

    descriptions = {node.findtext("name"): node.findtext("description") or ""
                    for node in root.iterfind("categories/category")}
    missing = [name for name in CATEGORIES if name not in descriptions]
    if missing:
        raise Unreadable(f"report: no section for {', '.join(missing)}")
    limits = {}
    for name in SUMS:
        text = descriptions[name]
        found = re.search(r"[:=] *([0-9.]+)\.? *$", text)
        if not found:
            raise Unreadable(f"report: the rule text of {name} gives no value: '{text}'")
        limits[name] = float(found[1].rstrip("."))

    placements = {}
    for cell in root.iterfind("cells/cell"):
        refs = [(ref.findtext("parent"), parse_trans(ref.findtext("trans") or ""))
                for ref in cell.iterfind("references/ref")]
        placements.setdefault(cell.findtext("name"), refs)

    markers = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in descriptions:
            raise Unreadable(f"report: a marker in the unknown section '{category}'")
        cell = item.findtext("cell") or ""
        shape = None
        values = {}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            ratio = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+)", text)
            polygon = re.fullmatch(r"polygon: \(([^()]*)\)", text)
            box = re.fullmatch(r"box: \(([^();]*);([^();]*)\)", text)
            if ratio:
                values[ratio[1]] = float(ratio[2])
            elif polygon and shape is None:
                shape = [point(corner) for corner in polygon[1].split(";")]
            elif box and shape is None:
                shape = [point(box[1]), point(box[2])]
            else:
                raise Unreadable(f"report: a marker of {category} holds '{text}'")
        if shape is None:
            raise Unreadable(f"report: a marker of {category} in {cell} has no shape")
        xs, ys = zip(*shape)
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        markers.append((category, cell, centre, values))
    return descriptions, limits, placements, markers


def in_top(cell, xy, placements, top):
    """The point in the top cell's coordinates through the cell's first recorded placement, or None."""
    seen = set()
    while cell != top:
        if cell in seen or not placements.get(cell):
            return None
        seen.add(cell)
        parent, trans = placements[cell][0]
        xy = to_parent(xy, trans)
        cell = parent
    return xy


def main():
    # Anything that can't be run or read ends the check with status 2, never a pass; a marked gate gives 1.
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--top", required=True, help="the layout's top cell")
    parser.add_argument("--deck", required=True, help="the kit's antenna deck")
    parser.add_argument("--work", required=True, help="folder for the strict deck, its log and its report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--from-report", metavar="LYRDB", help="read this report of the strict deck instead of running it")
    args = parser.parse_args()

    work = Path(args.work)
    deck = work / "strict.drc"
    report = Path(args.from_report or work / f"{args.top}.lyrdb")
    log = work / f"{args.top}.log"
    seconds = None
    try:
        if not args.from_report:
            if not Path(args.gds).is_file():
                raise Unreadable(f"{args.gds}: no such file")
            work.mkdir(parents=True, exist_ok=True)
            report.unlink(missing_ok=True)
            strict_deck(args.deck, deck)
            seconds = run_deck(deck, args.gds, args.top, report, log, args.threads, args.timeout)
            if not report.is_file():
                raise Unreadable(f"the deck wrote no report (log {log})")
        descriptions, limits, placements, markers = read_report(report, args.top)
    except Unreadable as error:
        print(f"ERROR  {args.gds}: can't be checked: {error}")
        return 2

    run = f"{args.threads} threads, {seconds:.0f} s" if seconds is not None else f"report {report}"
    print(f"Strict antenna deck on {args.gds} ({args.top}), {run}; {len(descriptions)} rules, "
          f"metal ratio {limits['Ant.b_Metal1']:g}, via ratio {limits['Ant.d_Via1']:g}")

    # Every marker fails, so a gate fails at a metal ratio of 200 or more, with no margin. The deck's rule
    # text calls 200 the maximum ratio of Ant.b and the deck marks a ratio equal to it, and the kit gives
    # no allowance such as 220 above that.
    gates = {}
    for category, cell, centre, values in markers:
        ratio = values.get(SUMS.get(category, ""))
        if ratio is not None and ratio < limits[category]:
            raise Unreadable(f"report: a marker of {category} at {centre} has the ratio {ratio:g}, under the limit")
        gates.setdefault((cell, centre), []).append((CATEGORIES.index(category), category, ratio, values))

    for (cell, centre), found in sorted(gates.items(), key=lambda item: (item[0][0], item[0][1])):
        found.sort(key=lambda marker: marker[0])
        _, first, ratio, values = found[0]
        where = f"({centre[0]:.3f}, {centre[1]:.3f}) in {cell}"
        top_xy = in_top(cell, centre, placements, args.top)
        if cell != args.top:
            where += f", first placement ({top_xy[0]:.3f}, {top_xy[1]:.3f})" if top_xy else ", placement not recorded"
        layers = ", ".join(f"{layer} {values[SHORT[layer] + '_ratio']:.1f}" for layer in METALS + VIAS
                           if values.get(SHORT[layer] + "_ratio", 0) >= 0.05)
        ratio_text = f": ratio {ratio:.1f}" + (f" ({layers})" if layers else "") if ratio is not None else ""
        more = f", {len(found) - 1} more rules up to {found[-1][1]}" if len(found) > 1 else ""
        print(f"FAIL  {first} at {where}{ratio_text}{more}")

    counts = {}
    for category, *_ in markers:
        counts[category] = counts.get(category, 0) + 1
    if gates:
        print("Markers: " + ", ".join(f"{category} {counts[category]}" for category in CATEGORIES if category in counts))
        print(f"FAILED: {len(gates)} gates in {args.top} break the antenna rules, {len(markers)} markers")
        return 1
    print(f"PASSED: no gate in {args.top} breaks the antenna rules")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"ERROR  can't be checked: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR  can't be checked: {type(error).__name__}: {error}")
        sys.exit(2)
