#!/usr/bin/env python3
"""Applies a metal-only patch to a routed DEF's connectivity, and splices the patched nets' new routes back."""

import argparse
import re
import sys

NEW_NET = "eco_"
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unreadable(Exception):
    pass


def read_patch(path):
    """[(instance, pin, net)] of a patch file"""
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise Unreadable(f"{path}:{number}: expected instance, pin and net, read '{line.strip()}'")
            rows.append(tuple(words))
    if not rows:
        raise Unreadable(f"{path}: no connection")
    seen = set()
    for instance, pin, _ in rows:
        if (instance, pin) in seen:
            raise Unreadable(f"{path}: pin {instance}/{pin} is named twice")
        seen.add((instance, pin))
    return rows


def split_def(path):
    """The DEF as text before the NETS section, the nets in order as {name: text}, and the text after it"""
    with open(path) as text:
        lines = text.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise Unreadable(f"{path}: no NETS section")
    nets, name, entry = {}, None, []
    for line in lines[start + 1:end]:
        if name is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                raise Unreadable(f"{path}: unexpected line in NETS: {line.strip()}")
            name, entry = match[1], []
        entry.append(line)
        if line.rstrip().endswith(";"):
            nets[name] = "".join(entry)
            name = None
    if name is not None:
        raise Unreadable(f"{path}: net {name} does not end")
    declared = int(lines[start].split()[1])
    if declared != len(nets):
        raise Unreadable(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return "".join(lines[:start]), nets, "".join(lines[end:])


def components(head):
    """Instance names of the COMPONENTS section"""
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", head, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")
    return set(re.findall(r"^\s*- (\S+) ", section[1], re.M))


def parse_net(text):
    """Connections [(instance, pin)] and attributes ['+ USE SIGNAL', ...] of one net, wiring left out"""
    body = text.strip()
    if not body.endswith(";"):
        raise Unreadable(f"net text does not end with ';': {body[:80]}")
    tokens = body[:-1].split()[2:]
    connections, attributes = [], []
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        if position + 3 >= len(tokens) or tokens[position + 3] != ")":
            raise Unreadable(f"unparsed connection in: {body[:120]}")
        connections.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    while position < len(tokens):
        if tokens[position] != "+":
            raise Unreadable(f"unparsed net attribute '{tokens[position]}' in: {body[:120]}")
        keyword = tokens[position + 1]
        if keyword in WIRING:
            if "+" in tokens[position + 1:]:
                raise Unreadable(f"attribute after the wiring in: {body[:120]}")
            break
        end = position + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        attributes.append(" ".join(tokens[position:end]))
        position = end
    return connections, attributes


def layers(text):
    """The routing layers and via layers that a net's wiring uses, in the stack's order"""
    used = set()
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        words = statement.replace("(", " ").replace(")", " ").split()
        via = next((word for word in words[1:] if re.match(r"(?i)via\d", word)), None)
        if via:
            used.add("Via" + via[3])
        if not via or len(re.findall(r"\(", statement)) > 1:
            used.add(words[0])
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
             "TopVia2", "TopMetal2"]
    return " ".join(layer for layer in order if layer in used) or "-"


def net_text(name, connections, attributes):
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    return f"    - {name} {pins} {' '.join(attributes or ['+ USE SIGNAL'])} ;\n"


def apply(path, patch):
    """The base DEF's parts, and the patched nets as {name: (connections, attributes)}, new ones included"""
    head, nets, tail = split_def(path)
    instances = components(head)
    owner, parsed = {}, {}

    def load(name):
        if name not in parsed:
            parsed[name] = parse_net(nets[name])
        return parsed[name]

    for name, text in nets.items():
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0]):
            owner[(instance, pin)] = name
    changed = {}
    for instance, pin, net in patch:
        if instance not in instances:
            raise Unreadable(f"patch names instance {instance}, which the DEF does not hold")
        if net not in nets and net not in changed:
            if not net.startswith(NEW_NET):
                raise Unreadable(f"patch names net {net}, which the DEF does not hold (new nets begin with {NEW_NET})")
            changed[net] = ([], ["+ USE SIGNAL"])
        elif net.startswith(NEW_NET) and net in nets:
            raise Unreadable(f"patch net {net} is new by its name but exists in the DEF")
        old = owner.get((instance, pin))
        if old is not None:
            if old not in changed:
                changed[old] = tuple(list(part) for part in load(old))
            changed[old][0].remove((instance, pin))
        if net not in changed:
            changed[net] = tuple(list(part) for part in load(net))
        changed[net][0].append((instance, pin))
        owner[(instance, pin)] = net
    return head, nets, tail, changed


def write(path, head, nets, tail):
    with open(path, "w") as out:
        out.write(head)
        out.write(f"NETS {len(nets)} ;\n")
        out.writelines(nets.values())
        out.write(tail)


def prepare(args):
    """The base DEF with the patch's connections and without the changed nets' wiring"""
    head, nets, tail, changed = apply(args.base, read_patch(args.patch))
    out = dict(nets)
    for name, (connections, attributes) in changed.items():
        out[name] = net_text(name, connections, attributes)
    write(args.out, head, out, tail)
    with open(args.nets, "w") as listing:
        for name in sorted(changed):
            state = "new" if name not in nets else "changed"
            listing.write(f"{name} {state} {len(changed[name][0])}\n")
    print(f"{args.out}: {len(changed)} nets changed or new, {sum(n not in nets for n in changed)} of them new")


def splice(args):
    """The base DEF with the changed nets taken from the routed copy, every other net kept as it was"""
    head, nets, tail, changed = apply(args.base, read_patch(args.patch))
    _, routed, _ = split_def(args.routed)
    out = dict(nets)
    for name, (connections, _) in changed.items():
        if name not in routed:
            raise Unreadable(f"{args.routed}: changed net {name} is missing")
        found, _ = parse_net(routed[name])
        if sorted(found) != sorted(connections):
            raise Unreadable(f"{args.routed}: net {name} connects {sorted(found)}, the patch gives {sorted(connections)}")
        if not re.search(r"\+ ROUTED ", routed[name]) and len(connections) > 1:
            raise Unreadable(f"{args.routed}: changed net {name} has no wiring")
        out[name] = routed[name]
    released = []
    if args.released:
        with open(args.released) as listing:
            released = [line.strip() for line in listing if line.strip()]
    for name in released:
        if name in changed or name not in nets or name not in routed:
            raise Unreadable(f"{args.released}: {name} is not a net that the patch leaves alone")
        if sorted(parse_net(routed[name])[0]) != sorted(parse_net(nets[name])[0]):
            raise Unreadable(f"{args.routed}: released net {name} changed its connections")
        out[name] = routed[name]
    write(args.out, head, out, tail)
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write("net\tkind\tpins\tlayers before\tlayers after\n")
            for name in sorted(changed) + released:
                kind = "released" if name in released else ("new" if name not in nets else "patched")
                before = layers(nets[name]) if name in nets else "-"
                summary.write(f"{name}\t{kind}\t{len(parse_net(out[name])[0])}\t{before}\t{layers(out[name])}\n")
    kept = len(nets) - len(set(changed) & set(nets)) - len(released)
    print(f"{args.out}: {len(changed)} patched and {len(released)} released nets spliced from {args.routed}, {kept} kept")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="patched connectivity, changed nets unrouted")
    first.add_argument("base")
    first.add_argument("patch")
    first.add_argument("out")
    first.add_argument("--nets", required=True, help="list of the changed and new nets")
    first.set_defaults(run=prepare)
    second = commands.add_parser("splice", help="the changed nets' routes into the base DEF")
    second.add_argument("base")
    second.add_argument("patch")
    second.add_argument("routed")
    second.add_argument("out")
    second.add_argument("--released", help="nets that the router let go to reach a spare output")
    second.add_argument("--summary", help="table of the nets routed again, with their layers before and after")
    second.set_defaults(run=splice)
    args = parser.parse_args()
    try:
        args.run(args)
    except (Unreadable, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
