#!/usr/bin/env python3
"""Standard-cell power of the idle run as a share of the workload run's, from OpenROAD's power reports."""

import argparse
import json
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder with RUN.json and RUN.annotation for the workload and idle runs")
    parser.add_argument("--pins", action="append", default=[], metavar="RUN=COUNT",
                        help="pins that the run's activity file holds, all of which must be annotated")
    parser.add_argument("--limit", type=float, required=True, help="largest ratio allowed, in percent")
    args = parser.parse_args()

    expected = {}
    for item in args.pins:
        run, _, count = item.partition("=")
        if not count.isdigit():
            parser.error(f"--pins {item}: no count")
        expected[run] = int(count)

    cells = {}
    print(f"{'run':10} {'sequential':>12} {'combinational':>14} {'clock':>10} {'cells':>10} {'macros':>10}  (mW)")
    for run in ("workload", "idle"):
        with open(f"{args.reports}/{run}.annotation") as handle:
            annotated = re.search(r"^saif\s+(\d+)", handle.read(), re.M)
        if annotated is None or run not in expected or int(annotated.group(1)) != expected[run]:
            found = annotated.group(1) if annotated else "none"
            print(f"{run}: {found} pins annotated, against {expected.get(run, 'no count')} in its activity file")
            sys.exit(2)
        with open(f"{args.reports}/{run}.json") as handle:
            power = json.load(handle)
        groups = [power[group]["total"] * 1e3 for group in CELL_GROUPS]
        cells[run] = sum(groups)
        print(f"{run:10} {groups[0]:12.3f} {groups[1]:14.3f} {groups[2]:10.3f} {cells[run]:10.3f} "
              f"{power['Macro']['total'] * 1e3:10.3f}")

    if cells["workload"] <= 0:
        print("the workload run has no standard-cell power")
        sys.exit(2)
    ratio = 100.0 * cells["idle"] / cells["workload"]
    print(f"idle_ratio_pct {ratio:.1f}")
    if ratio > args.limit:
        print(f"the idle run's standard-cell power is over {args.limit:g}% of the workload's")
        sys.exit(1)


if __name__ == "__main__":
    main()
