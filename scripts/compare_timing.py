#!/usr/bin/env python3
"""Pairs the flow's endpoint slacks with sign-off's, one by one, and traces the largest differences by stage."""

import argparse
import statistics
import sys

SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as text:
            return [line.rstrip("\n").split("\t") for line in text]
    except OSError as error:
        raise Unreadable(str(error))


def number(text, path, index):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{index}: not a number: {text!r}")


def read_signoff(path):
    """Endpoint slacks from sign-off's timing facts: the worst of each side and endpoint."""
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for index, words in enumerate(lines_of(path), 1):
        if words[0] == "slack":
            if len(words) < 7 or words[1] not in slacks:
                raise Unreadable(f"{path}:{index}: slack line not understood")
            side, role, pin, start = words[1], words[2], words[5], words[6]
            slack = number(words[4], path, index)
            if pin not in slacks[side] or slack < slacks[side][pin]["slack"]:
                slacks[side][pin] = {"slack": slack, "role": role, "start": start}
        elif words[0] == "worst":
            if len(words) != 3 or words[1] not in slacks:
                raise Unreadable(f"{path}:{index}: worst line not understood")
            worst[words[1]] = number(words[2], path, index)
        elif words[0] == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{path}: cut short (no end line)")
    for side in slacks:
        if side not in worst or not slacks[side]:
            raise Unreadable(f"{path}: no {SIDES[side]} slacks")
    return slacks, worst


def read_paths(path):
    """Endpoints, worst slacks and stage-by-stage paths written by flow/scripts/corr_paths.tcl."""
    ends = {"max": {}, "min": {}}
    worst = {}
    paths = {"max": {}, "min": {}}
    stages = {"max": {}, "min": {}}
    run = None
    done = False
    widths = {"run": 5, "end": 13, "worst": 3, "path": 11, "stage": 13, "done": 1}
    for index, words in enumerate(lines_of(path), 1):
        kind = words[0]
        if kind not in widths or len(words) != widths[kind] or (kind not in ("run", "done") and words[1] not in ends):
            raise Unreadable(f"{path}:{index}: not understood: {' '.join(words)[:120]}")
        if kind == "run":
            run = words[1:]
        elif kind == "end":
            values = [number(word, path, index) for word in words[5:8]]
            ends[words[1]][words[3]] = {
                "role": words[2], "start": words[4], "slack": values[0], "arrival": values[1],
                "required": values[2], "launch_clock": words[8], "launch": number(words[9], path, index),
                "capture_clock": words[10], "capture": number(words[11], path, index),
                "margin": number(words[12], path, index)}
        elif kind == "worst":
            worst[words[1]] = number(words[2], path, index)
        elif kind == "path":
            names = ("slack", "arrival", "required", "launch", "capture", "crpr", "margin")
            paths[words[1]][words[2]] = dict(zip(names, (number(word, path, index) for word in words[4:11])))
            paths[words[1]][words[2]]["start"] = words[3]
        elif kind == "stage":
            side, pin, part = words[1], words[2], words[3]
            row = {"part": part, "pin": words[5], "cell": words[6], "arc": words[7],
                   "delay": number(words[8], path, index), "arrival": number(words[9], path, index),
                   "slew": None if words[10] == "-" else number(words[10], path, index),
                   "cap": None if words[11] == "-" else number(words[11], path, index)}
            stages[side].setdefault(pin, []).append(row)
        elif kind == "done":
            done = True
    if run is None or not done:
        raise Unreadable(f"{path}: cut short (no run or done line)")
    for side in ends:
        if side not in worst or not ends[side]:
            raise Unreadable(f"{path}: no {SIDES[side]} endpoints")
    return {"run": run, "ends": ends, "worst": worst, "paths": paths, "stages": stages}


def chosen(signoff, flow, side, count):
    """The worst COUNT endpoints of each side, by sign-off's slack and by the flow's, together."""
    by_signoff = sorted(signoff[side], key=lambda pin: signoff[side][pin]["slack"])[:count]
    by_flow = sorted(flow["ends"][side], key=lambda pin: flow["ends"][side][pin]["slack"])[:count]
    return list(dict.fromkeys(by_signoff + by_flow))


def breakdown(side, flow, other, pin):
    """Effect on slack (flow less other, ns) of each part of the path, and the stages that differ most."""
    first, second = flow["paths"][side].get(pin), other["paths"][side].get(pin)
    if first is None or second is None:
        return None
    sign = -1 if side == "max" else 1
    parts = {
        "launch clock": sign * (first["launch"] - second["launch"]),
        "capture clock": -sign * (first["capture"] - second["capture"]),
        "crpr": first["crpr"] - second["crpr"],
        "setup/hold time": -(first["margin"] - second["margin"]),
        "cells": 0.0, "wires": 0.0, "input": 0.0, "path differs": 0.0,
    }
    theirs = {(row["part"], row["pin"]): row for row in other["stages"][side].get(pin, [])}
    rows = []
    previous = None
    for row in flow["stages"][side].get(pin, []):
        if row["part"] != "data":
            continue
        match = theirs.get(("data", row["pin"]))
        if match is None:
            continue
        change = row["delay"] - match["delay"]
        if row["arc"] == "cell":
            parts["cells"] += sign * change
        elif row["arc"] == "wire":
            parts["wires"] += sign * change
        else:
            parts["input"] += sign * change
        slew_in = None
        if previous and previous[0]["slew"] is not None and previous[1]["slew"] is not None:
            slew_in = previous[0]["slew"] - previous[1]["slew"]
        cap = None
        if row["cap"] is not None and match["cap"] is not None:
            cap = row["cap"] - match["cap"]
        rows.append((sign * change, row, match, slew_in, cap))
        previous = (row, match)
    flow_data = sum(row["delay"] for row in flow["stages"][side].get(pin, []) if row["part"] == "data")
    other_data = sum(row["delay"] for row in other["stages"][side].get(pin, []) if row["part"] == "data")
    matched = parts["cells"] + parts["wires"] + parts["input"]
    parts["path differs"] = sign * (flow_data - other_data) - matched
    parts["other"] = (first["slack"] - second["slack"]) - sum(parts.values())
    rows.sort(key=lambda item: -abs(item[0]))
    return parts, rows


def fmt(value, scale=1000.0, width=7):
    return f"{'-':>{width}}" if value is None else f"{value * scale:+{width}.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)

    listing = sub.add_parser("endpoints", help="list sign-off's worst endpoints of each side, for corr_paths.tcl")
    listing.add_argument("signoff", help="sign-off's timing facts (sta.tsv)")
    listing.add_argument("--count", type=int, default=200)

    compare = sub.add_parser("compare", help="pair the flow's endpoints with sign-off's")
    compare.add_argument("flow", help="corr_paths.tcl output of the flow's timing")
    compare.add_argument("signoff", help="sign-off's timing facts (sta.tsv)")
    compare.add_argument("--detail", help="corr_paths.tcl output on sign-off's parasitics and constraints")
    compare.add_argument("--label", default="")
    compare.add_argument("--count", type=int, default=200, help="worst endpoints of each side")
    compare.add_argument("--top", type=int, default=5, help="endpoints traced stage by stage")
    compare.add_argument("--limit", type=float, help="largest worst-slack difference, ns; none for a table alone")
    compare.add_argument("--summary", help="append one line a side to this TSV")
    args = parser.parse_args()

    try:
        signoff, signoff_worst = read_signoff(args.signoff)
        if args.command == "endpoints":
            for side in SIDES:
                for pin in sorted(signoff[side], key=lambda pin: signoff[side][pin]["slack"])[:args.count]:
                    print(side, "{" + pin + "}")
            return 0
        flow = read_paths(args.flow)
        detail = read_paths(args.detail) if args.detail else None
    except Unreadable as error:
        print(f"compare_timing: {error}", file=sys.stderr)
        return 2

    failures = []
    summary = []
    label = args.label or args.flow
    print(f"{label}: the flow's slack less sign-off's, worst {args.count} endpoints of each side by either")
    for side, word in SIDES.items():
        pins = chosen(signoff, flow, side, args.count)
        missing = [pin for pin in pins if pin not in flow["ends"][side] or pin not in signoff[side]]
        if missing:
            print(f"compare_timing: {len(missing)} {word} endpoints timed on one side only, such as {missing[0]}",
                  file=sys.stderr)
            return 2
        differences = {pin: flow["ends"][side][pin]["slack"] - signoff[side][pin]["slack"] for pin in pins}
        values = list(differences.values())
        mean = statistics.fmean(values)
        spread = statistics.pstdev(values)
        largest = max(pins, key=lambda pin: abs(differences[pin]))
        worst_difference = flow["worst"][side] - signoff_worst[side]
        ordered = sorted(values)
        kindest = ordered[-1]
        upper = ordered[min(len(ordered) - 1, int(0.95 * len(ordered)))]
        print(f"\n{word}: {len(pins)} endpoints, mean {mean * 1000:+.1f} ps, deviation {spread * 1000:.1f} ps, "
              f"from {ordered[0] * 1000:+.1f} to {kindest * 1000:+.1f} ps (95% under {upper * 1000:+.1f}), "
              f"largest at {largest}")
        bound = "" if args.limit is None else f", limit {args.limit * 1000:.0f} ps"
        print(f"  worst slack {flow['worst'][side]:.3f} ns against sign-off's {signoff_worst[side]:.3f} ns "
              f"({worst_difference * 1000:+.1f} ps{bound})")
        if args.limit is not None and abs(worst_difference) > args.limit:
            failures.append(f"{word} worst slack differs by {worst_difference * 1000:+.1f} ps")
        if detail:
            timer = [detail["ends"][side][pin]["slack"] - signoff[side][pin]["slack"] for pin in pins
                     if pin in detail["ends"][side]]
            print(f"  the flow's timer on sign-off's parasitics and constraints: mean {statistics.fmean(timer) * 1000:+.1f}"
                  f" ps, largest {max(timer, key=abs) * 1000:+.1f} ps")
        summary.append([label, word, str(len(pins)), f"{mean * 1000:.1f}", f"{spread * 1000:.1f}",
                        f"{ordered[0] * 1000:.1f}", f"{kindest * 1000:.1f}", f"{upper * 1000:.1f}", largest,
                        f"{differences[largest] * 1000:.1f}", f"{flow['worst'][side]:.4f}",
                        f"{signoff_worst[side]:.4f}", f"{worst_difference * 1000:.1f}"])

        print(f"  {'endpoint':58} {'flow':>7} {'signoff':>7} {'diff ps':>7}")
        ranked = sorted(pins, key=lambda pin: -abs(differences[pin]))
        for pin in ranked[:args.top]:
            print(f"  {pin[:58]:58} {flow['ends'][side][pin]['slack']:7.3f} {signoff[side][pin]['slack']:7.3f} "
                  f"{fmt(differences[pin])}")

        if not detail:
            continue
        # Contributors: each part's effect on slack, over the endpoints that both runs traced
        totals = {}
        traced = 0
        for pin in pins:
            result = breakdown(side, flow, detail, pin)
            if result is None:
                continue
            traced += 1
            for part, value in result[0].items():
                totals[part] = totals.get(part, 0.0) + value
        if traced:
            effects = [f"{part} {value / traced * 1000:+.1f}" for part, value in totals.items()
                       if abs(value / traced) >= 0.00005]
            print(f"  mean effect on slack over {traced} traced endpoints, against sign-off's parasitics (ps): "
                  + (", ".join(effects) or "none over 0.05"))
        for pin in ranked[:args.top]:
            result = breakdown(side, flow, detail, pin)
            if result is None:
                print(f"  {pin}: not traced in both runs")
                continue
            parts, rows = result
            print(f"  {pin}: " + ", ".join(f"{part} {value * 1000:+.1f}" for part, value in parts.items()
                                           if abs(value) >= 0.0005))
            print(f"    {'stage':48} {'arc':5} {'flow ps':>8} {'other ps':>8} {'effect':>7} {'slew in':>7} "
                  f"{'cap fF':>7}")
            for effect, row, match, slew_in, cap in rows[:4]:
                print(f"    {(row['pin'] + ' ' + row['cell'])[:48]:48} {row['arc']:5} {row['delay'] * 1000:8.1f} "
                      f"{match['delay'] * 1000:8.1f} {fmt(effect)} {fmt(slew_in)} {fmt(cap, 1.0)}")

    if args.summary:
        with open(args.summary, "a") as table:
            for row in summary:
                table.write("\t".join(row) + "\n")
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    if not failures and args.limit is not None:
        print(f"PASS {label}: worst setup and hold slack within {args.limit * 1000:.0f} ps of sign-off's")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
