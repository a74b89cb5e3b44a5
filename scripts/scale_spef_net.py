#!/usr/bin/env python3
"""Copies a SPEF file with the capacitance of one net scaled, the net found by a pin on it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True, help="INSTANCE:PIN or a port of the net, as in the netlist")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    with open(args.spef) as text:
        lines = text.readlines()

    # Names are mapped to numbers, and their special characters escaped.
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*"):
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if not match:
                break
            names[match[1]] = match[2].replace("\\", "")

    def plain(node):
        head, colon, pin = node.partition(":")
        return names.get(head, head.replace("\\", "")) + colon + pin

    # Nets: the index of each *D_NET line, with the pins of its *CONN section
    nets, current, section = [], None, None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            current = [index, set()]
            nets.append(current)
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CONN" and words[0] in ("*I", "*P") and current:
            current[1].add(plain(words[1]))
    found = [start for start, pins in nets if args.pin in pins]
    if len(found) != 1:
        sys.exit(f"{len(found)} nets reach {args.pin} in {args.spef}, one wanted")

    # Its total and every capacitance, to ground and coupled
    start = found[0]
    words = lines[start].split()
    lines[start] = f"{words[0]} {words[1]} {float(words[2]) * args.factor:g}\n"
    index, section = start + 1, None
    while not lines[index].startswith("*END"):
        words = lines[index].split()
        if words and words[0].startswith("*"):
            section = words[0]
        elif section == "*CAP" and len(words) in (3, 4):
            lines[index] = " ".join(words[:-1] + [f"{float(words[-1]) * args.factor:g}"]) + "\n"
        index += 1

    with open(args.copy, "w") as text:
        text.writelines(lines)
    print(f"{args.copy}: the net at {args.pin} has {args.factor:g} times its capacitance")


if __name__ == "__main__":
    main()
