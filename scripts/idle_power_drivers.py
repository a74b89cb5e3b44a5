#!/usr/bin/env python3
"""Drivers without parasitics in the idle power check's sessions, against those that its netlists predict."""

import argparse
import re
import sys
from collections import defaultdict

from idle_power_split import Failure, expression_nets, read_liberty, read_ports
from saif_pins import read_netlist

SHOWN = 8


# Output pin bits of a module's cells, each with the hierarchical name that the session prints, and whether
# the extraction of a matching layout leaves it without parasitics. A partition's SPEF is read into each of
# its instances, so its own drivers are predicted once for each.
def predict(module, prefix, modules, ports, library, nested, found):
    loads = defaultdict(int)
    for port, (direction, _) in ports[module].items():
        if direction != "input":
            loads[port] += 1
    outputs = []
    for cell, instance, pins in modules[module]:
        if cell in modules:
            if cell not in ports:
                raise Failure(f"{module}: no ports found for {cell}")
            for pin, expression in pins.items():
                for net in expression_nets(expression):
                    loads[net] += 1
            predict(cell, f"{prefix}{instance}/", modules, ports, library, True, found)
            continue
        if cell not in library:
            raise Failure(f"{module}: {instance} is a {cell}, found in no Liberty file or netlist")
        directions = library[cell]["pins"]
        for pin, expression in pins.items():
            if pin not in directions:
                raise Failure(f"{module}: {cell} has no pin {pin} ({instance})")
            nets = expression_nets(expression)
            if directions[pin] == "output":
                if not nets:
                    outputs.append((f"{instance}/{pin}", None))
                elif len(nets) == 1:
                    outputs.append((f"{instance}/{pin}", nets[0]))
                else:
                    outputs += [(f"{instance}/{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
            else:
                for net in nets:
                    loads[net] += 1
        for pin in library[cell]["outputs"]:
            if pin not in pins:
                if library[cell]["kind"] == "macro":
                    raise Failure(f"{module}: {instance} leaves its output {pin} open, of unknown width")
                outputs.append((f"{instance}/{pin}", None))

    for name, net in outputs:
        own_port = net in ports[module] and ports[module][net][0] == "output"
        if net is None or not loads[net] or (nested and own_port):
            found.add(prefix + name)


# The session's list of unannotated drivers
def read_unannotated(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    found = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found \d+ partially", text, re.M | re.S)
    if found is None:
        raise Failure(f"{path}: no list of unannotated drivers")
    names = {line.strip().replace("\\", "") for line in found.group(2).splitlines() if line.strip()}
    if len(names) != int(found.group(1)):
        raise Failure(f"{path}: {found.group(1)} unannotated drivers counted and {len(names)} listed")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, metavar="NAME=FOLDER",
                        help="folder with the session's parasitics report")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, once for each")
    parser.add_argument("--top", required=True, help="the design's module")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once for each")
    args = parser.parse_args()

    failed = []
    unreadable = []
    try:
        library = read_liberty(args.liberty)
        modules = read_netlist(args.netlist)
        ports = read_ports(args.netlist)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in the netlists")
        expected = set()
        predict(args.top, "", modules, ports, library, False, expected)
    except Failure as failure:
        print(f"idle_power_drivers: {failure}")
        sys.exit(2)
    print(f"drivers without parasitics in the netlists: {len(expected)}")

    for item in args.report:
        name, _, folder = item.partition("=")
        try:
            found = read_unannotated(f"{folder}/parasitics")
        except Failure as failure:
            print(f"{name}: {failure}")
            unreadable.append(name)
            continue
        print(f"{name}: {len(found)} drivers without parasitics")
        if found != expected:
            failed.append(name)
            for label, names in (("not predicted", found - expected), ("predicted but annotated", expected - found)):
                if names:
                    shown = ", ".join(sorted(names)[:SHOWN])
                    print(f"{name}: {len(names)} {label}, such as {shown}")
    if failed:
        print(f"the parasitics of {', '.join(failed)} do not match the netlists")
    if unreadable:
        print(f"no comparison for {', '.join(unreadable)}")
        sys.exit(2)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
