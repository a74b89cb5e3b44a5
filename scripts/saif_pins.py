#!/usr/bin/env python3
"""Copy each net's record in a simulator's SAIF of a gate netlist onto the standard-cell pins on that net."""

# The simulator writes each module's nets, while OpenSTA's read_saif annotates only pins, found in the scope
# of their instance. Macros keep no record, since their power is not wanted.

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def saif_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def saif_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# read_saif takes an instance's name as written, and finds one with brackets in its name only escaped
def saif_instance(name):
    return re.sub(r"([^A-Za-z0-9_$.])", r"\\\1", name)


# Netlist: module -> list of (cell, instance, {pin: net})
def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = unescape(tokens[position + 1])
            instances = []
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                word = tokens[position]
                if word in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                    continue
                cell = unescape(word)
                instance = unescape(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise SystemExit(f"{path}: cannot read the statement at {cell} {instance}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise SystemExit(f"{path}: {instance} has a connection that is not by name")
                    pin = unescape(tokens[position + 1])
                    position += 3
                    depth = 1
                    expression = []
                    while depth:
                        token = tokens[position]
                        depth += {"(": 1, ")": -1}.get(token, 0)
                        if depth:
                            expression.append(token)
                        position += 1
                    pins[pin] = expression
                position += 1
                if tokens[position] != ";":
                    raise SystemExit(f"{path}: no ';' after {instance}")
                position += 1
                instances.append((cell, instance, pins))
            modules[name] = instances
            position += 1
    return modules


# A scalar net from a pin's expression, or None for constants, buses and open pins
def scalar_net(expression):
    if len(expression) == 1 and not expression[0][0].isdigit():
        return unescape(expression[0])
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{unescape(expression[0])}[{expression[2]}]"
    return None


# SAIF as nested lists
def read_saif(path):
    with open(path) as handle:
        text = handle.read()
    tokens = re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][0] != "SAIFILE":
        raise SystemExit(f"{path}: not a SAIF file")
    return stack[0][0]


def scope_of(node):
    nets = {}
    children = {}
    for item in node[2:]:
        if not isinstance(item, list):
            continue
        if item[0] == "NET":
            for record in item[1:]:
                nets[saif_name(record[0])] = record[1:]
        elif item[0] == "INSTANCE":
            children[saif_name(item[1])] = item
    return nets, children


def record_text(fields):
    return " ".join(f"({field[0]} {field[1]})" for field in fields)


def write_scope(out, modules, module, node, indent, counts):
    nets, children = scope_of(node)
    for cell, instance, pins in modules[module]:
        if cell in modules:
            if instance not in children:
                raise SystemExit(f"the SAIF has no scope for {instance} ({cell})")
            out.write(f"{indent}(INSTANCE {saif_instance(instance)}\n")
            write_scope(out, modules, cell, children[instance], indent + " ", counts)
            out.write(f"{indent})\n")
            continue
        if not cell.startswith(counts["prefix"]):
            continue
        lines = []
        for pin, expression in pins.items():
            net = scalar_net(expression)
            if net is None:
                continue
            if net not in nets:
                counts["missing"] += 1
                continue
            lines.append(f"{indent}  ({saif_escape(pin)} {record_text(nets[net])})\n")
            counts["pins"] += 1
        if lines:
            out.write(f"{indent}(INSTANCE {saif_instance(instance)}\n{indent} (NET\n")
            out.writelines(lines)
            out.write(f"{indent} )\n{indent})\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="net-level SAIF from the simulator")
    parser.add_argument("output", help="pin-level SAIF to write")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist, once for each file")
    parser.add_argument("--top", required=True, help="module of the design")
    parser.add_argument("--scope", required=True, help="the design's scope in the SAIF, as tb/dut")
    parser.add_argument("--cells", default="sg13g2_", help="prefix of the standard cells' names")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in the netlist")
    saif = read_saif(args.saif)
    header = [item for item in saif[1:] if isinstance(item, list) and item[0] != "INSTANCE"]
    node = saif
    for name in args.scope.split("/"):
        found = [item for item in node[1:] if isinstance(item, list) and item[0] == "INSTANCE"
                 and saif_name(item[1]) == name]
        if not found:
            raise SystemExit(f"{args.saif}: no scope {args.scope}")
        node = found[0]

    counts = {"pins": 0, "missing": 0, "prefix": args.cells}
    with open(args.output, "w") as out:
        out.write("(SAIFILE\n")
        for item in header:
            out.write(f"({' '.join(x if isinstance(x, str) else '' for x in item)})\n")
        scopes = args.scope.split("/")
        for name in scopes:
            out.write(f"(INSTANCE {saif_escape(name)}\n")
        write_scope(out, modules, args.top, node, " ", counts)
        out.write(")" * len(scopes) + "\n)\n")
    print(f"saif_pins: {counts['pins']} pins written, {counts['missing']} pins on nets the SAIF does not hold")
    if counts["pins"] == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
