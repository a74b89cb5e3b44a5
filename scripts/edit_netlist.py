#!/usr/bin/env python3
"""Copies a flat Verilog netlist, with outputs turned into wires or one cell swapped for another."""

import argparse
import re
import sys


def drop_output(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is not a port of the module")
    names.remove(port)
    text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1) :]

    # The net stays, so that whatever drives it is still seen.
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"{count} output declarations of {port} found, 1 expected")
    return text


def swap_first(text, old, new):
    instance = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+)(\S+)", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"no instance of {old} found")
    print(f"{match.group(3)}: {old} swapped for {new}")
    return text[: match.start()] + match.group(1) + new + match.group(2) + match.group(3) + text[match.end() :]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap-first", nargs=2, metavar=("OLD", "NEW"), help="the first instance of cell OLD becomes NEW")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.drop_output:
        text = drop_output(text, port)
        print(f"{port} is a wire in the copy")
    if args.swap_first:
        text = swap_first(text, *args.swap_first)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
