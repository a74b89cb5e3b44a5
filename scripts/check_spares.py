#!/usr/bin/env python3
"""Holds a routed level's spare cell islands to their definition, ties, reach and activity, and to a metal-only patch where
there is one, and lists them."""

import argparse
import collections
import fnmatch
import math
import re
import sys

from check_floorplan import Report, Unreadable, outline, read_def, read_lef, read_settings, setting, unescape

PREFIX = "spare_"
# A net that a patch adds
ECO_PREFIX = "eco_"
NAME = re.compile(r"spare_([a-z]+\d*)_([a-z0-9]+)_(\d+)$")
# Every register and gate must lie within this distance (x plus y, um) of a complete island.
REACH_UM = 200.0
# Cells named in a long list before the rest are counted
LISTED = 20
# The libraries' fanout limit
TIE_FANOUT = 8
KINDS = [
    ("inverter", re.compile(r"sg13g2_inv_\d+$")),
    ("nand2", re.compile(r"sg13g2_nand2_\d+$")),
    ("nor2", re.compile(r"sg13g2_nor2_\d+$")),
    ("xor", re.compile(r"sg13g2_xn?or2_\d+$")),
    ("mux2", re.compile(r"sg13g2_mux2_\d+$")),
    ("and-or-invert", re.compile(r"sg13g2_a2\d*oi_\d+$")),
    ("or-and-invert", re.compile(r"sg13g2_o2\d*ai_\d+$")),
    ("buffer", re.compile(r"sg13g2_buf_([2-9]|\d\d+)$")),
    ("register", re.compile(r"sg13g2_dfrbpq?_\d+$")),
]
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")


def kind_of(master):
    if TIE.match(master):
        return "tie"
    return next((kind for kind, pattern in KINDS if pattern.match(master)), None)


def island_of(settings, config):
    """SPARE_ISLAND as {master: count}"""
    words = setting(settings, "SPARE_ISLAND", config)
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise Unreadable(f"{config}: SPARE_ISLAND is not a list of masters and counts")
    return collections.Counter({master: int(count) for master, count in zip(words[::2], words[1::2])})


def spares_of(design):
    """{island: [names]} of the spare cells, and the names that do not read as spare_ISLAND_CELL_N"""
    islands, odd = collections.defaultdict(list), []
    for name in design["components"]:
        if name.startswith(PREFIX):
            match = NAME.match(name)
            if match:
                islands[match[1]].append(name)
            else:
                odd.append(name)
    return islands, odd


def centre(entry, masters):
    box = outline(entry, masters)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def island_centres(design, masters, islands):
    centres = {}
    for label, names in islands.items():
        boxes = [outline(design["components"][name], masters) for name in names]
        centres[label] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


# Patch

def read_patch(path):
    """[(instance, pin, net, line number)] of a metal-only change, one row a pin"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    rows, seen = [], {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise Unreadable(f"{path}:{number}: not a row of instance, pin and net: {line.strip()}")
        instance, pin, net_name = words
        if (instance, pin) in seen:
            raise Unreadable(f"{path}:{number}: {instance} {pin} is also on line {seen[instance, pin]}")
        seen[instance, pin] = number
        rows.append((instance, pin, net_name, number))
    return rows


def pins_by_instance(design):
    pins_of = collections.defaultdict(dict)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance != "PIN":
                pins_of[instance][pin] = net_name
    return pins_of


# Activity

def read_saif(path):
    """{scope path: {net: toggle count}} from a SAIF file"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    tokens = re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Unreadable(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise Unreadable(f"{path}: not a SAIF file")
    scopes = {}

    def walk(node, path_so_far):
        nets = scopes.setdefault(path_so_far, {})
        for item in node:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                name = re.sub(r"\\(.)", r"\1", item[1])
                walk(item[2:], f"{path_so_far}/{name}" if path_so_far else name)
            elif item[0] == "NET":
                for record in item[1:]:
                    fields = {field[0]: field[1] for field in record[1:] if isinstance(field, list) and len(field) >= 2}
                    if "TC" not in fields:
                        raise Unreadable(f"{path}: net {record[0]} has no TC")
                    nets[re.sub(r"\\(.)", r"\1", record[0])] = int(fields["TC"])

    walk(stack[0][0][1:], "")
    return scopes


# Checks

def check(args):
    report = Report()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    placed = read_def(args.placed)
    patch = read_patch(args.patch) if args.patch else []
    base = read_def(args.base) if args.patch else design
    settings = read_settings(args.config)
    wanted = island_of(settings, args.config)
    unknown = sorted(master for master in wanted if master not in masters)
    if unknown:
        raise Unreadable(f"SPARE_ISLAND names {', '.join(unknown)}, which no LEF holds")
    components = design["components"]

    # Definition: every kind, and enough ties for the inputs
    kinds = {kind_of(master) for master in wanted}
    missing = [kind for kind, _ in KINDS if kind not in kinds]
    inputs_per_island = sum(count * sum(1 for direction in masters[master]["pins"].values() if direction == "INPUT")
                            for master, count in wanted.items() if kind_of(master) != "tie")
    ties_per_island = sum(count for master, count in wanted.items() if kind_of(master) == "tie")
    report.check("definition", not missing and inputs_per_island <= ties_per_island * TIE_FANOUT,
                 f"SPARE_ISLAND holds {', '.join(kind for kind, _ in KINDS if kind in kinds)}"
                 + (f"; lacks {', '.join(missing)}" if missing else "")
                 + f"; {inputs_per_island} inputs on {ties_per_island} ties of {TIE_FANOUT} pins at most")

    islands, odd = spares_of(design)
    cells = sum(len(names) for names in islands.values()) + len(odd)
    area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
               for names in islands.values() for name in names)
    report.check("islands", bool(islands) and not odd, f"{len(islands)} islands, {cells} spare cells"
                 + (f"; names that are not spare_ISLAND_CELL_N: {', '.join(odd[:3])}" if odd else ""))

    # Contents of each island
    wrong = []
    for label, names in sorted(islands.items()):
        found = collections.Counter(components[name]["master"] for name in names)
        if found != wanted:
            extra = found - wanted
            short = wanted - found
            wrong.append(f"{label} has " + ", ".join([f"{count} {master} too many" for master, count in extra.items()]
                                                      + [f"{count} {master} too few" for master, count in short.items()]))
    complete = {label for label in islands if not any(text.startswith(f"{label} ") for text in wrong)}
    report.check("contents", not wrong, f"{len(complete)} of {len(islands)} islands hold exactly SPARE_ISLAND"
                 + (f": {'; '.join(wrong[:4])}" if wrong else ""))

    # Patch: every named pin on its net, and the rest of each used spare as before the change
    pins_of = pins_by_instance(design)
    named = {(instance, pin): net_name for instance, pin, net_name, _ in patch}
    used = sorted({instance for instance, _ in named if instance.startswith(PREFIX) and instance in components})
    used_islands = sorted({NAME.match(name)[1] for name in used if NAME.match(name)})
    patch_nets = set(named.values())
    if args.patch:
        base_pins = pins_by_instance(base)
        wrong = []
        for instance, pin, net_name, number in patch:
            if instance not in components:
                wrong.append(f"line {number}: {instance} is no cell of {args.def_file}")
                continue
            master = components[instance]["master"]
            found = pins_of[instance].get(pin)
            if pin not in masters[master]["pins"]:
                wrong.append(f"line {number}: {instance} ({master}) has no pin {pin}")
            elif masters[master]["pins"][pin] not in ("INPUT", "OUTPUT"):
                wrong.append(f"line {number}: {instance} pin {pin} is no signal pin")
            elif net_name not in base["nets"] and not net_name.startswith(ECO_PREFIX):
                wrong.append(f"line {number}: {net_name} is no net of {args.base} and does not begin with {ECO_PREFIX}")
            elif found != net_name:
                wrong.append(f"line {number}: {instance} pin {pin} on {found or 'no net'}, expected {net_name}")
        for name in used:
            entry, before = components[name], base["components"].get(name)
            if before is None or (before["master"], before["at"], before["orient"]) != \
                    (entry["master"], entry["at"], entry["orient"]):
                wrong.append(f"{name} is {entry['master']} at {entry['at']} {entry['orient']}, expected "
                             + (f"{before['master']} at {before['at']} {before['orient']}" if before else "no change"))
            for pin, direction in masters[entry["master"]]["pins"].items():
                if direction not in ("INPUT", "OUTPUT") or (name, pin) in named:
                    continue
                found, expected = pins_of[name].get(pin), base_pins[name].get(pin)
                if found != expected:
                    wrong.append(f"{name} pin {pin} on {found or 'no net'}, expected {expected or 'no net'} as before the change")
        report.check("patch", not wrong, f"{len(patch)} rows of {args.patch} use {len(used)} spare cells of islands "
                     f"{', '.join(used_islands) or 'none'}, {len(wrong)} differences from the patch and {args.base}")
        for text in wrong:
            print(f"      not as patched: {text}")

    # Connections of the pins that the patch leaves: inputs on spare ties, outputs open, nets shared with no other
    # cell or port
    floating, untied, busy, loaded, overloaded = [], [], [], [], []
    for names in islands.values():
        for name in names:
            master = components[name]["master"]
            for pin, direction in masters[master]["pins"].items():
                net_name = pins_of[name].get(pin)
                if (name, pin) in named:
                    continue
                if direction == "INPUT":
                    if net_name is None:
                        floating.append(f"input {pin} of {name}")
                        continue
                    drivers = [(instance, other) for instance, other in design["nets"][net_name]["connections"]
                               if instance != "PIN" and masters[components[instance]["master"]]["pins"].get(other) == "OUTPUT"]
                    if len(drivers) != 1 or not TIE.match(components[drivers[0][0]]["master"]) \
                            or not drivers[0][0].startswith(PREFIX):
                        untied.append(f"input {pin} of {name} on {net_name}")
                elif direction == "OUTPUT" and not TIE.match(master) and net_name is not None:
                    loaded.append(f"output {pin} of {name} on {net_name}")
            if TIE.match(master):
                net_name = next((pins_of[name][pin] for pin, direction in masters[master]["pins"].items()
                                 if direction == "OUTPUT" and pin in pins_of[name]), None)
                if net_name is not None and len(design["nets"][net_name]["connections"]) - 1 > TIE_FANOUT:
                    overloaded.append(f"{name} drives {len(design['nets'][net_name]['connections']) - 1} pins")
    # The nets that the patch names are left out of isolation and activity, because the new logic connects and
    # toggles them.
    spare_nets = sorted({net_name for names in islands.values() for name in names for pin, net_name in pins_of[name].items()
                         if masters[components[name]["master"]]["pins"].get(pin) in ("INPUT", "OUTPUT")})
    exempted = [net_name for net_name in spare_nets if net_name in patch_nets]
    spare_nets = [net_name for net_name in spare_nets if net_name not in patch_nets]
    for net_name in spare_nets:
        others = [f"{instance}/{pin}" for instance, pin in design["nets"][net_name]["connections"]
                  if instance == "PIN" or not instance.startswith(PREFIX)]
        if others:
            busy.append(f"{net_name} reaches {', '.join(others[:3])}")
    leaves = " that the patch leaves" if args.patch else ""
    report.check("inputs tied", not floating and not untied and not overloaded,
                 f"every spare input{leaves} on a spare tie of {TIE_FANOUT} pins at most: "
                 f"{len(floating)} left floating, {len(untied)} on other nets, {len(overloaded)} ties over the limit"
                 + (f"; {'; '.join((floating + untied + overloaded)[:4])}" if floating or untied or overloaded else ""))
    report.check("apart", not busy and not loaded,
                 f"{len(spare_nets)} spare nets reach no other cell, port or scan chain, and no spare output{leaves} is connected"
                 + (f"; {'; '.join((busy + loaded)[:4])}" if busy or loaded else ""))
    if args.patch:
        print(f"      exempted: {len(exempted)} nets that the patch names, from isolation and activity: "
              f"{', '.join(exempted) or 'none'}")

    # As placed: the same cells, masters, places and orientations as after placement, and fixed
    placed_spares = {name: entry for name, entry in placed["components"].items() if name.startswith(PREFIX)}
    final_spares = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
    changed = [f"{name} removed" for name in sorted(set(placed_spares) - set(final_spares))]
    changed += [f"{name} added" for name in sorted(set(final_spares) - set(placed_spares))]
    for name in sorted(set(placed_spares) & set(final_spares)):
        before, after = placed_spares[name], final_spares[name]
        if before["master"] != after["master"]:
            changed.append(f"{name} resized from {before['master']} to {after['master']}")
        elif before["at"] != after["at"] or before["orient"] != after["orient"]:
            changed.append(f"{name} moved from {before['at']} {before['orient']} to {after['at']} {after['orient']}")
        elif after["status"] != "FIXED":
            changed.append(f"{name} is {after['status']}")
    report.check("as placed", placed_spares and not changed,
                 f"{len(final_spares)} spare cells with the masters, places and orientations of {args.placed}, fixed"
                 + (f"; {len(changed)} changed: {'; '.join(changed[:4])}" if changed else ""))

    # Reach from every register and gate to the nearest complete island, before and after the change, the top's
    # column only
    complete_centres = island_centres(design, masters, {label: islands[label] for label in complete})
    centres = {label: centre for label, centre in complete_centres.items() if label not in used_islands}
    west = None
    if args.level == "top":
        partitions = [outline(entry, masters) for entry in components.values() if masters[entry["master"]]["class"] == "BLOCK"]
        if not partitions:
            raise Unreadable(f"{args.def_file}: no partition in the top")
        west = max(box[2] for box in partitions)
    worst, worst_name, earliest, left_out, beyond, uncovered = -1.0, None, -1.0, [], [], []
    for name, entry in components.items():
        master = entry["master"]
        if name.startswith(PREFIX) or masters[master]["class"] != "CORE" or PHYSICAL.match(master):
            continue
        x, y = centre(entry, masters)
        if west is not None and x < west:
            left_out.append((name, master, x, y))
            continue
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres.values()), default=math.inf)
        if distance > worst:
            worst, worst_name = distance, name
        earlier = min((abs(x - cx) + abs(y - cy) for cx, cy in complete_centres.values()), default=math.inf)
        earliest = max(earliest, earlier)
        if distance > REACH_UM:
            (uncovered if earlier <= REACH_UM else beyond).append((distance, name))
    report.check("reach", not beyond, f"the farthest register or gate, {unescape(worst_name or 'none')}, is {worst:.1f} um (x plus y) "
                 f"from the nearest complete island, limit {REACH_UM:g} um"
                 + (f", {len(beyond)} beyond it" if beyond else "")
                 + (f", {len(uncovered)} beyond it only since the change" if uncovered else "")
                 + (f"; {len(left_out)} cells west of the column at x {west:.1f} left out" if west is not None else ""))
    for name, master, x, y in sorted(left_out):
        print(f"      left out: {unescape(name)} {master} at ({x:.1f}, {y:.1f})")

    # Cells that only the used islands reached, listed for the release
    if args.patch:
        print(f"      beyond {REACH_UM:g} um since the change, {len(uncovered)} registers and gates that only islands "
              f"{', '.join(used_islands) or 'none'} covered (the farthest was {earliest:.1f} um before the change):")
        uncovered.sort(reverse=True)
        for distance, name in uncovered[:LISTED]:
            print(f"        {unescape(name)} at {distance:.1f} um")
        if len(uncovered) > LISTED:
            print(f"        and {len(uncovered) - LISTED} more, the nearest at {uncovered[-1][0]:.1f} um")

    # Activity: the level's spare nets in every run, none toggling
    for run in args.saif:
        label, _, path = run.partition("=")
        scopes = read_saif(path)
        matched = [scope for scope in scopes if fnmatch.fnmatchcase(scope, args.scope)]
        if not matched:
            raise Unreadable(f"{path}: no scope {args.scope}")
        seen, toggling = 0, []
        for scope in matched:
            for net_name in spare_nets:
                if net_name in scopes[scope]:
                    seen += 1
                    if scopes[scope][net_name]:
                        toggling.append(f"{scope}/{net_name} ({scopes[scope][net_name]})")
        expected = len(spare_nets) * len(matched)
        report.check(f"activity {label}", seen == expected and not toggling,
                     f"{seen} of {expected} spare nets in {len(matched)} scopes of {path}, {len(toggling)} toggling"
                     + (f", {len(exempted)} that the patch names exempted" if args.patch else "")
                     + (f": {', '.join(toggling[:4])}" if toggling else ""))

    standard = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1]
                   for entry in components.values()
                   if masters[entry["master"]]["class"] == "CORE" and not re.match(r"sg13g2_(fill|decap)", entry["master"]))
    print(f"figures: islands={len(islands)} spare_cells={cells} spare_area_um2={area:.1f} "
          f"standard_cell_area_um2={standard:.1f} spare_share_pct={100 * area / standard:.2f} worst_reach_um={worst:.1f}"
          + (f" used_spares={len(used)} used_islands={len(used_islands)} beyond_since_change={len(uncovered)}" if args.patch else ""))
    return report


def listing(args):
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    islands, odd = spares_of(design)
    if odd or not islands:
        raise Unreadable(f"{args.def_file}: no spare islands, or spare names that do not read as spare_ISLAND_CELL_N")
    connections = collections.defaultdict(list)
    for instance, pin, net_name, number in read_patch(args.patch) if args.patch else []:
        if instance not in design["components"]:
            raise Unreadable(f"{args.patch}:{number}: {instance} is no cell of {args.def_file}")
        connections[instance].append(f"{pin}={net_name}")
    rows = []
    for label, names in islands.items():
        for name in names:
            entry = design["components"][name]
            if entry["master"] not in masters or entry["at"] is None:
                raise Unreadable(f"{name}: unplaced, or no LEF for {entry['master']}")
            kind = kind_of(entry["master"])
            if kind is None:
                raise Unreadable(f"{name}: {entry['master']} is no spare kind")
            rows.append((label, name, kind, entry["master"], entry["at"][0], entry["at"][1], entry["orient"],
                         ";".join(connections[name])))
    with open(args.out, "w") as out:
        out.write("name,kind,master,x_um,y_um,orientation,island,used\n")
        for label, name, kind, master, x, y, orient, used in sorted(rows):
            out.write(f"{name},{kind},{master},{x:.3f},{y:.3f},{orient},{label},{used}\n")
    used = sum(1 for row in rows if row[-1])
    print(f"{len(rows)} spare cells in {len(islands)} islands listed in {args.out}"
          + (f", {used} of them used by {args.patch}" if args.patch else ""))


def main():
    # Anything that can't be read or found ends the run with status 2, never a pass; a failed check gives 1.
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("check", help="hold the final layout to the spare rules")
    one.add_argument("--placed", required=True, help="DEF written after detailed placement")
    one.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    one.add_argument("--saif", action="append", required=True, metavar="RUN=FILE",
                     help="activity of a run, as the simulator wrote it; once for each run")
    one.add_argument("--scope", default="*", help="the level's scopes in the activity, such as ttp_tb/dut/u_lane*")
    one.add_argument("--base", help="the routed layout before the patch, needed with --patch")
    many = commands.add_parser("list", help="list every spare cell for changes after hand-off")
    many.add_argument("--out", required=True, help="CSV file to write")
    for command in (one, many):
        command.add_argument("--patch", metavar="FILE", help="metal-only change as rows of instance, pin and net")
        command.add_argument("level", choices=["partition", "top"])
        command.add_argument("def_file", metavar="DEF", help="the routed layout")
        command.add_argument("lef", nargs="+", help="LEF files of every master in the DEF")
    args = parser.parse_args()
    if args.command == "check" and args.patch and not args.base:
        parser.error("--patch needs --base, the layout that the patch changes")
    try:
        if args.command == "list":
            listing(args)
            return 0
        report = check(args)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"ERROR  {args.def_file}: can't be checked: {type(error).__name__}: {error}")
        return 2
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} of the checks failed for {args.def_file}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
