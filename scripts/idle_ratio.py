#!/usr/bin/env python3
"""Standard-cell power of the idle run as a share of the workload run's, at each corner, from OpenROAD's power
reports."""

import argparse
import json
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
RUNS = ("workload", "idle")


class Unreadable(Exception):
    pass


def named_folders(parser, items, option):
    folders = []
    for item in items:
        name, _, folder = item.partition("=")
        if not name or not folder:
            parser.error(f"{option} {item}: expected NAME=FOLDER")
        folders.append((name, folder))
    return folders


# Power of one run in mW by group, after checking that every pin of its activity file was annotated, and
# the session's count of drivers without parasitics, whole and partial
def read_run(folder, run, expected_pins):
    try:
        with open(f"{folder}/{run}.annotation") as handle:
            annotation = handle.read()
        with open(f"{folder}/{run}.json") as handle:
            power = json.load(handle)
        with open(f"{folder}/parasitics") as handle:
            parasitics = handle.read()
    except (OSError, ValueError) as error:
        raise Unreadable(f"{run}: {error}")

    annotated = re.search(r"^saif\s+(\d+)", annotation, re.M)
    if annotated is None or int(annotated.group(1)) != expected_pins:
        found = annotated.group(1) if annotated else "none"
        raise Unreadable(f"{run}: {found} pins annotated, against {expected_pins} in its activity file")

    unannotated = re.search(r"^Found (\d+) unannotated drivers", parasitics, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", parasitics, re.M)
    if unannotated is None or partial is None:
        raise Unreadable("no count of drivers without parasitics")

    try:
        groups = [float(power[group]["total"]) * 1e3 for group in CELL_GROUPS]
        macros = float(power["Macro"]["total"]) * 1e3
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{run}: no figure {error} in {run}.json")
    return groups, macros, (int(unannotated.group(1)), int(partial.group(1)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=FOLDER",
                        help="folder with RUN.json, RUN.annotation and parasitics of a corner held to the limit")
    parser.add_argument("--info", action="append", default=[], metavar="NAME=FOLDER",
                        help="the same for reports that are printed and not held to the limit")
    parser.add_argument("--pins", action="append", default=[], metavar="RUN=COUNT",
                        help="pins that the run's activity file holds, all of which must be annotated")
    parser.add_argument("--limit", type=float, required=True, help="largest ratio allowed, in percent")
    args = parser.parse_args()

    corners = named_folders(parser, args.corner, "--corner")
    extra = named_folders(parser, args.info, "--info")
    if not corners:
        parser.error("no --corner given")

    expected = {}
    for item in args.pins:
        run, _, count = item.partition("=")
        if not count.isdigit():
            parser.error(f"--pins {item}: no count")
        expected[run] = int(count)
    missing = [run for run in RUNS if run not in expected]
    if missing:
        parser.error(f"no --pins for {', '.join(missing)}")

    ratios = {}
    unreadable = []
    print(f"{'corner':12} {'run':10} {'sequential':>12} {'combinational':>14} {'clock':>10} {'cells':>10} "
          f"{'macros':>10}  (mW)")
    for name, folder in corners + extra:
        try:
            cells = {}
            for run in RUNS:
                groups, macros, drivers = read_run(folder, run, expected[run])
                cells[run] = sum(groups)
                print(f"{name:12} {run:10} {groups[0]:12.3f} {groups[1]:14.3f} {groups[2]:10.3f} "
                      f"{cells[run]:10.3f} {macros:10.3f}")
            if cells["workload"] <= 0:
                raise Unreadable("the workload run has no standard-cell power")
            ratios[name] = (100.0 * cells["idle"] / cells["workload"], drivers)
        except Unreadable as error:
            unreadable.append(name)
            print(f"{name}: {error}")

    # The partitions' output buffers drive nets that go on at the top, and have no parasitics of their own
    # in either level's SPEF. Every corner's extraction must leave out exactly the drivers that the typical
    # corner's does, so that a SPEF of another layout can't pass.
    if ratios:
        first = "typ" if "typ" in ratios else next(iter(ratios))
        reference = ratios[first][1]
        print(f"drivers without parasitics: {reference[0]}, partly: {reference[1]} ({first})")
        for name, (_, drivers) in ratios.items():
            if drivers != reference:
                print(f"{name}: {drivers[0]} drivers without parasitics and {drivers[1]} partly, against "
                      f"{reference[0]} and {reference[1]} at {first}")
                unreadable.append(name)

    over = []
    for name, _ in corners:
        if name in ratios and name not in unreadable:
            print(f"idle_ratio_pct {name} {ratios[name][0]:.1f}")
            if ratios[name][0] > args.limit:
                over.append(name)
    for name, _ in extra:
        if name in ratios and name not in unreadable:
            print(f"info idle_ratio_pct {name} {ratios[name][0]:.1f} (not held to the limit)")

    for name in over:
        print(f"{name}: the idle run's standard-cell power is over {args.limit:g}% of the workload's")
    if unreadable:
        print(f"no ratio for {', '.join(dict.fromkeys(unreadable))}")
        sys.exit(2)
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
