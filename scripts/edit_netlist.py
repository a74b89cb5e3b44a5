#!/usr/bin/env python3
"""Copies a flat Verilog netlist, with outputs turned into wires, one cell swapped for another or buffers added."""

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


# Cells with the same pins and another function, for a damaged copy
OPPOSITE = {"nand2": "nor2", "and2": "or2", "o21ai": "a21oi", "nand3": "nor3", "and3": "or3"}
OPPOSITE.update({value: key for key, value in OPPOSITE.items()})
# An AND-OR has no OR-AND twin in the library, so it becomes its inverse, and a buffer an inverter.
OPPOSITE["a21o"] = "a21oi"
OPPOSITE["buf"] = "inv"


def swap_driver(text, register):
    """The cell that drives the D pin of the register whose name holds REGISTER becomes its opposite."""
    cells = list(re.finditer(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
    targets = [match for match in cells if register in match.group(4)]
    if len(targets) != 1:
        sys.exit(f"{len(targets)} instances named like {register} found, 1 expected")
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", targets[0].group(5)))
    if "D" not in pins:
        sys.exit(f"{targets[0].group(4)} has no D pin")
    drivers = [match for match in cells
               if any(pin in ("X", "Y") and net.strip() == pins["D"]
                      for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(5)))]
    kind = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", drivers[0].group(2)) if len(drivers) == 1 else None
    if not kind or kind.group(1) not in OPPOSITE:
        found = ", ".join(f"{match.group(4)} ({match.group(2)})" for match in drivers) or "nothing"
        sys.exit(f"the D pin of {targets[0].group(4)} is driven by {found}, which has no opposite here")
    match = drivers[0]
    new = f"sg13g2_{OPPOSITE[kind.group(1)]}_1"
    print(f"{match.group(4)}: {match.group(2)} swapped for {new}, ahead of {targets[0].group(4)}")
    pins_text = match.group(5)
    # Inverting cells drive Y, the others X.
    old_out, new_out = (output_pin(kind.group(1)), output_pin(OPPOSITE[kind.group(1)]))
    if old_out != new_out:
        pins_text = pins_text.replace(f".{old_out}(", f".{new_out}(")
    return text[: match.start(2)] + new + text[match.end(2) : match.start(5)] + pins_text + text[match.end(5) :]


def hang_buffer(text, instance, pin):
    """Two buffers that the layout does not hold hang off the net on PIN of INSTANCE, the second loading the
    first, so that the first drives a net with a load and no parasitics."""
    blocks = [match for match in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
              if match.group(2) == instance]
    if len(blocks) != 1:
        sys.exit(f"{len(blocks)} instances named {instance} found, 1 expected")
    found = re.search(r"\." + re.escape(pin) + r"\(\s*(\w+)\s*\)", blocks[0].group(3))
    if not found:
        sys.exit(f"{instance} has no pin {pin} on a plain net")
    net = found.group(1)
    header = re.search(r"^module\s+\S+\s*\(.*?\);\n", text[: blocks[0].start()], re.M | re.S)
    if not header:
        sys.exit(f"no module header ahead of {instance}")
    cells = (f" wire {net}_hung;\n sg13g2_buf_1 unplaced_buffer (.A({net}), .X({net}_hung));\n"
             f" sg13g2_buf_1 unplaced_load (.A({net}_hung));\n")
    print(f"unplaced_buffer and unplaced_load hang off {net}, the net on {instance}/{pin}")
    return text[: header.end()] + cells + text[header.end() :]


def output_pin(kind):
    return "Y" if kind.endswith("i") or kind.startswith(("nand", "nor", "inv")) else "X"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap-first", nargs=2, metavar=("OLD", "NEW"), help="the first instance of cell OLD becomes NEW")
    parser.add_argument("--swap-driver", metavar="REGISTER",
                        help="the cell that drives the D pin of REGISTER becomes one of another function")
    parser.add_argument("--hang-buffer", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="two buffers that the layout does not hold hang off the net on PIN of INSTANCE")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.drop_output:
        text = drop_output(text, port)
        print(f"{port} is a wire in the copy")
    if args.swap_first:
        text = swap_first(text, *args.swap_first)
    if args.swap_driver:
        text = swap_driver(text, args.swap_driver)
    if args.hang_buffer:
        text = hang_buffer(text, *args.hang_buffer)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
