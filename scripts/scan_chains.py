#!/usr/bin/env python3
"""Scan chain lengths for the shift simulation, and damaged netlist copies that it must refuse."""

import argparse
import re

STITCHED = re.compile(r"FLW-0914\] Chain (\d+) on (\S+): (\d+) flops")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|ttp_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2).strip(), pins, match


def stitched_lengths(log):
    with open(log) as handle:
        chains = {int(bit): int(count) for bit, _, count in STITCHED.findall(handle.read())}
    if not chains:
        raise SystemExit(f"{log}: no chain was reported by the stitching")
    return chains


def scan_flops(netlist):
    with open(netlist) as handle:
        return sum(1 for cell, *_ in instances(handle.read()) if cell.startswith("sg13g2_sdf"))


# Lengths as plusargs, after checking that the chains hold every scan flop of their level
def lengths(args):
    lane = stitched_lengths(args.lane_log)
    if sum(lane.values()) != scan_flops(args.lane_netlist):
        raise SystemExit(f"the lane's chains hold {sum(lane.values())} flops, its netlist "
                         f"{scan_flops(args.lane_netlist)}")
    if args.top_log is None:
        expected = lane
    else:
        top = stitched_lengths(args.top_log)
        if sum(top.values()) != scan_flops(args.top_netlist):
            raise SystemExit(f"the top's chains hold {sum(top.values())} flops, its netlist "
                             f"{scan_flops(args.top_netlist)}")
        expected = dict(top)
        for partition in range(4):
            for bit, count in lane.items():
                expected[len(lane) * partition + bit] = count
    print(" ".join(f"+chain{bit}={expected[bit]}" for bit in sorted(expected)))


# Predecessor of a flop along its chain, through buffers and delay cells on the scan path
def predecessor(flop, scan_in, driver):
    net = scan_in[flop]
    for _ in range(32):
        if net not in driver:
            return None
        cell, name, pins = driver[net]
        if cell.startswith("sg13g2_sdf"):
            return name
        if "A" not in pins:
            return None
        net = pins["A"]
    return None


def damage(args):
    with open(args.netlist) as handle:
        text = handle.read()
    found = list(instances(text))
    flops = [(name, match) for cell, name, pins, match in found if cell.startswith("sg13g2_sdf")]
    scan_in = {name: pins["SCD"] for cell, name, pins, _ in found if cell.startswith("sg13g2_sdf")}
    driver = {}
    for cell, name, pins, _ in found:
        for pin in ("Q", "X"):
            if pin in pins:
                driver[pins[pin]] = (cell, name, pins)
    spans = {name: match.span(3) for name, match in flops}

    def set_scan_in(body, net):
        net = net + " " if net.startswith("\\") else net
        return re.sub(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: f".SCD({net})", body)

    edits = {}
    if args.cut:
        name = flops[0][0]
        edits[name] = "1'b0"
        note = f"SCD of {plain(name)} tied to 0"
    else:
        for name, _ in flops:
            before = predecessor(name, scan_in, driver)
            if before is not None:
                break
        else:
            raise SystemExit("no flop has a flop before it on a chain")
        edits[name] = scan_in[before]
        edits[before] = scan_in[name]
        note = f"SCD of {plain(name)} and {plain(before)} swapped"

    for name in sorted(edits, key=lambda item: spans[item][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + set_scan_in(text[start:end], edits[name]) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_chains: {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lengths", help="expected lengths from the stitching logs")
    command.add_argument("--lane-log", required=True)
    command.add_argument("--lane-netlist", required=True)
    command.add_argument("--top-log")
    command.add_argument("--top-netlist")
    command.set_defaults(run=lengths)

    command = commands.add_parser("damage", help="a netlist copy with one scan connection broken")
    command.add_argument("netlist")
    command.add_argument("output")
    kind = command.add_mutually_exclusive_group(required=True)
    kind.add_argument("--cut", action="store_true", help="tie the first scan flop's SCD to 0")
    kind.add_argument("--swap", action="store_true", help="swap SCD of a flop and the flop before it")
    command.set_defaults(run=damage)

    args = parser.parse_args()
    if args.command == "lengths" and (args.top_log is None) != (args.top_netlist is None):
        parser.error("--top-log and --top-netlist go together")
    args.run(args)


if __name__ == "__main__":
    main()
