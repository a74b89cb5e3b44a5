#!/usr/bin/env python3
"""Table of the partition's LAGS runs from their logs under build/lags-N; exits 1 on a failed or missing result."""

import argparse
import pathlib
import re
import sys


def last_line(path):
    """The last line a run printed, leaving out the simulator's closing report."""
    lines = [line for line in path.read_text(errors="replace").splitlines() if line and not line.startswith("- ")]
    return lines[-1] if lines else ""


def one_log(folder, pattern):
    """The one log that matches, or the pattern itself, which then counts as missing."""
    found = sorted(folder.glob(pattern))
    return found[0] if len(found) == 1 else folder / pattern


def first_failure(path):
    for line in path.read_text(errors="replace").splitlines():
        if re.match(r"(MISMATCH|ERROR|%Error|BENCH FAIL)", line):
            return line.strip()
    return "no failure line"


def cpu_seconds(path):
    found = re.search(r"cpu ([\d.]+) s", path.read_text(errors="replace"))
    return float(found[1]) if found else None


def judge(logs):
    """Passed count, total seconds where every run gives one, and (run, reason) for each other run."""
    passed, seconds, failures = 0, 0.0, []
    for name, path in logs:
        if not path.is_file():
            failures.append((name, f"no log {path}"))
            seconds = None
            continue
        if last_line(path) == "BENCH PASS":
            passed += 1
        else:
            failures.append((name, first_failure(path)))
        cpu = cpu_seconds(path)
        seconds = None if seconds is None or cpu is None else seconds + cpu
    return passed, seconds, failures


def counts(path):
    """Cells, flip-flops and standard-cell area from count_cells.py's table."""
    rows = {}
    for line in path.read_text().splitlines():
        found = re.match(r"(\w[\w -]*?)\s+(\d+)\s+(\d+)$", line)
        if found:
            rows[found[1]] = (int(found[2]), int(found[3]))
    if "cells" not in rows or "flip-flops" not in rows:
        raise ValueError(f"{path}: no cells or flip-flops row")
    return rows["cells"][0], rows["flip-flops"][0], rows["cells"][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--periods", required=True)
    parser.add_argument("--block-runs", required=True)
    parser.add_argument("--lane-runs", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("values", nargs="+")
    options = parser.parse_args()
    build = pathlib.Path(options.build)
    periods = options.periods.split()
    bad = []

    print(f"{'LAGS':>4}  {'period ns':>9}  {'block bench':>11}  {'cpu s':>6}  {'partition bench':>15}")
    for value in options.values:
        folder = build / f"lags-{value}"
        for period in periods:
            block = [(f"block {run} at {period} ns", folder / f"bench-{period}/logs/{run}.verilator.log")
                     for run in options.block_runs.split()]
            lane = [(f"partition {run} at {period} ns", one_log(folder / "lane/logs", f"{run}-{period}.*.log"))
                    for run in options.lane_runs.split()]
            block_passed, block_seconds, block_failures = judge(block)
            lane_passed, _, lane_failures = judge(lane)
            seconds = "-" if block_seconds is None else f"{block_seconds:.1f}"
            print(f"{value:>4}  {period:>9}  {block_passed:>5} of {len(block):<3}  {seconds:>6}  "
                  f"{lane_passed:>7} of {len(lane):<4}")
            bad += [(value, name, reason) for name, reason in block_failures + lane_failures]

    print()
    print(f"{'LAGS':>4}  {'cells':>7}  {'flip-flops':>10}  {'area um2':>9}  {'cells vs first':>14}  {'area vs first':>13}")
    first = None
    for value in options.values:
        path = build / f"lags-{value}/synth/counts.txt"
        try:
            cells, flops, area = counts(path)
        except (OSError, ValueError) as error:
            print(f"{value:>4}  no synthesis counts ({error})")
            bad.append((value, "synthesis", str(error)))
            continue
        first = first or (cells, area)
        print(f"{value:>4}  {cells:>7}  {flops:>10}  {area:>9}  {cells - first[0]:>+14}  {area - first[1]:>+13}")

    if bad:
        print()
        for value, name, reason in bad:
            print(f"FAIL LAGS {value}, {name}: {reason}")
        sys.exit(1)
    print("\nevery run passed and every synthesis gave counts")


if __name__ == "__main__":
    main()
