#!/usr/bin/env python3
"""Applies a metal-only patch to the NETS of a routed DEF, as the ECO stage would, and writes the patched copy."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", metavar="DEF", help="the routed layout before the change")
parser.add_argument("patch", help="rows of instance, pin and net")
parser.add_argument("out", help="DEF to write")
parser.add_argument("--stray", nargs=2, metavar=("INSTANCE/PIN", "NET"),
                    help="after the patch, put this pin on NET instead, as a faulty change would")
args = parser.parse_args()

# Rows of the patch
moves = []
for number, line in enumerate(open(args.patch), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 3:
        sys.exit(f"{args.patch}:{number}: not a row of instance, pin and net")
    moves.append(tuple(words))
if args.stray:
    instance, pin = args.stray[0].split("/")
    moves.append((instance, pin, args.stray[1]))

text = open(args.def_file).read()
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
cells = set(re.findall(r"^\s*- (\S+) ", components[1], re.M))
nets_head = re.search(r"^NETS (\d+) ;\n", text, re.M)
nets_end = text.index("\nEND NETS", nets_head.end()) + 1

# Each net statement as its text, its name and its connections
statements, current = [], []
for line in text[nets_head.end():nets_end].splitlines(keepends=True):
    current.append(line)
    if line.rstrip().endswith(";"):
        statements.append("".join(current))
        current = []
if current:
    sys.exit(f"{args.def_file}: the last net has no ';'")
nets, order, changed = {}, [], set()
for statement in statements:
    words = statement.split()
    end = next(index for index, word in enumerate(words) if word in ("+", ";"))
    if (end - 2) % 4 or any(words[index] != "(" or words[index + 3] != ")" for index in range(2, end, 4)):
        sys.exit(f"{args.def_file}: net {words[1]} has connections that are not ( INSTANCE PIN )")
    connections = [tuple(words[index + 1:index + 3]) for index in range(2, end, 4)]
    properties = re.split(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", " ".join(words[end:]) + " ")[0]
    nets[words[1]] = {"text": statement, "connections": connections, "properties": properties.strip().rstrip(";").strip()}
    order.append(words[1])

# Each pin off its old net and onto the new one, with a new net for an eco_ name
for instance, pin, target in moves:
    if instance not in cells:
        sys.exit(f"{args.def_file}: no cell {instance}")
    holders = [name for name in order if (instance, pin) in nets[name]["connections"]]
    if len(holders) > 1:
        sys.exit(f"{args.def_file}: {instance} {pin} is on {len(holders)} nets")
    for name in holders:
        nets[name]["connections"].remove((instance, pin))
        changed.add(name)
    if target not in nets:
        if not target.startswith("eco_"):
            sys.exit(f"{args.def_file}: no net {target}")
        nets[target] = {"text": "", "connections": [], "properties": "+ USE SIGNAL"}
        order.append(target)
    nets[target]["connections"].append((instance, pin))
    changed.add(target)

# The changed nets lose their routing, which the router would redo.
with open(args.out, "w") as out:
    out.write(text[:nets_head.start()])
    out.write(f"NETS {len(order)} ;\n")
    for name in order:
        net = nets[name]
        if name not in changed:
            out.write(net["text"])
            continue
        pins = [f"( {instance} {pin} )" for instance, pin in net["connections"]]
        lines = [" ".join(pins[index:index + 6]) for index in range(0, len(pins), 6)] or [""]
        out.write(f"    - {name} " + "\n      ".join(lines) + f"\n      {net['properties']} ;\n")
    out.write(text[nets_end:])
print(f"{len(moves)} pins moved, {len(changed)} nets rewritten without routing, "
      f"{len(order) - len(statements)} new nets, in {args.out}")
