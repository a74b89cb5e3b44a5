#!/usr/bin/env python3
"""Standard-cell area of a routed partition by unit and by kind, from its DEF and LEF files."""

import argparse
import collections
import re
import sys

UNITS = ["u_capture", "u_buffer", "u_correlator", "u_peak", "u_history_update", "u_regs"]
CLOCKING = "clocking"
UNATTRIBUTED = "not attributed"
# Tie cells at an SRAM's pins count with the unit that reads it.
SRAM_UNITS = {"u_buffer_sram": "u_buffer", "u_template": "u_correlator", "u_history": "u_history_update"}

KINDS = ["registers", "logic", "repair buffers", "hold delays", "clock tree", "spares and antenna cells"]
LEFT_OUT = re.compile(r"sg13g2_(fill|decap)_|.*tap", re.IGNORECASE)
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
REGISTER = re.compile(r"sg13g2_s?df")
HOLD_MASTER = re.compile(r"sg13g2_dlygate")
# The router's own names, by prefix
CLOCK_TREE_NAME = re.compile(r"(clkbuf|clkload|clkinv)")
HOLD_NAME = re.compile(r"(hold|lane_hold_)\d")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|load_slew|input|output|split|wire|max_length|place)\d")
SPARE_NAME = re.compile(r"(spare_|ANTENNA_)")


class Unreadable(Exception):
    pass


# Readers

def read_lefs(paths):
    """{master: (area um2, {pin: direction})} of every MACRO."""
    masters = {}
    for path in paths:
        try:
            with open(path) as text:
                lines = text.read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        name = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, pin = words[1], None
                masters[name] = [None, {}]
            elif name is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                masters[name][0] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name][1][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                masters[name][1][pin] = "POWER"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
        if name is not None:
            raise Unreadable(f"{path}: MACRO {name} has no END")
    missing = [master for master, (area, _) in masters.items() if area is None]
    if missing:
        raise Unreadable(f"no SIZE for {', '.join(missing[:5])}")
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components {name: master} and nets [[(component, pin), ..]] of a DEF."""
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    components, nets = {}, []
    section, declared, statement = None, {}, []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section, statement = words[0], []
                declared[section] = int(words[1])
            continue
        if words[:2] == ["END", section]:
            if statement:
                raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
            section = None
            continue
        statement += words
        if statement[-1] != ";" and not statement[-1].endswith(";"):
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise Unreadable(f"{path}:{number}: unparsed {section} statement")
        if section == "COMPONENTS":
            components[unescape(statement[1])] = statement[2]
        else:
            connections, index = [], 2
            while index + 3 < len(statement) and statement[index] == "(":
                if statement[index + 3] != ")":
                    raise Unreadable(f"{path}:{number}: unparsed connection in net {statement[1]}")
                if statement[index + 1] != "PIN":
                    connections.append((unescape(statement[index + 1]), statement[index + 2]))
                index += 4
            nets.append(connections)
        statement = []
    if section is not None:
        raise Unreadable(f"{path}: {section} has no END")
    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if declared[name] != count:
            raise Unreadable(f"{path}: {name} declares {declared[name]} and holds {count}")
    return components, nets


# Kinds and named units

def kind_of(name, master):
    if master.startswith("RM_"):
        return "SRAM"
    if LEFT_OUT.match(master):
        return None
    if SPARE_NAME.match(name) or master.startswith("sg13g2_antenna"):
        return "spares and antenna cells"
    if CLOCK_TREE_NAME.match(name) or CLOCK_GATE.match(master):
        return "clock tree"
    if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
        return "hold delays"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if REGISTER.match(master):
        return "registers"
    return "logic"


def named_unit(name, kind):
    """The unit that a cell's own name gives, CLOCKING, "" for a cell kept out of the attribution, or
    None for a cell to attribute by its nets."""
    if kind == "spares and antenna cells":
        return ""
    if CLOCK_TREE_NAME.match(name):
        return CLOCKING
    block = name.split(".", 1)[0] if "." in name else None
    if block in UNITS:
        return block
    if block in SRAM_UNITS:
        return SRAM_UNITS[block]
    if block is not None or kind == "registers":
        return CLOCKING
    return None


# Attribution by connectivity: a cell takes the unit of the registers and clock gates that its outputs
# reach through the fewest cells, the most of them where units tie, and a cell that reaches none (ports,
# SRAM inputs) that of the registers feeding its inputs. Clock gates, the tree, spares and antenna cells
# are counted as clocking whatever unit they serve.

def attribute(components, masters, nets, units):
    fanout, fanin = collections.defaultdict(set), collections.defaultdict(set)
    for connections in nets:
        drivers, loads = [], []
        for component, pin in connections:
            master = components.get(component)
            if master is None:
                raise Unreadable(f"net joins {component}, which is no component")
            direction = masters[master][1].get(pin)
            if direction == "OUTPUT":
                drivers.append(component)
            elif direction == "INPUT":
                loads.append(component)
        for driver in drivers:
            fanout[driver].update(loads)
            for load in loads:
                fanin[load].add(driver)

    def spread(edges):
        frontier = [cell for cell, unit in units.items() if unit]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                for neighbour in edges[cell]:
                    if units.get(neighbour, "") is None:
                        votes[neighbour][units[cell]] += 1
            for cell, counter in votes.items():
                best = max(counter.values())
                units[cell] = min(unit for unit, count in counter.items() if count == best)
            frontier = list(votes)

    spread(fanin)
    spread(fanout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()
    try:
        masters = read_lefs(arguments.lefs)
        components, nets = read_def(arguments.def_file)
        missing = sorted({master for master in components.values() if master not in masters})
        if missing:
            raise Unreadable(f"{arguments.def_file}: no LEF holds {', '.join(missing)}")
    except Unreadable as error:
        print(f"ERROR  {error}")
        return 2

    kinds, units = {}, {}
    for name, master in components.items():
        kind = kind_of(name, master)
        if kind is None or kind == "SRAM":
            kinds[name] = kind
            continue
        kinds[name] = kind
        units[name] = named_unit(name, kind)
    named = sum(bool(unit) for unit in units.values())
    kept_out = sum(unit == "" for unit in units.values())
    try:
        attribute(components, masters, nets, units)
    except Unreadable as error:
        print(f"ERROR  {arguments.def_file}: {error}")
        return 2

    area = collections.defaultdict(float)
    count = collections.Counter()
    for name, kind in kinds.items():
        if kind in (None, "SRAM"):
            continue
        unit = CLOCKING if kind in ("clock tree", "spares and antenna cells") else units[name] or UNATTRIBUTED
        cell_area = masters[components[name]][0]
        area[unit, kind] += cell_area
        count[unit, kind] += 1
    if not count:
        print(f"ERROR  {arguments.def_file}: no standard cells")
        return 2

    rows = UNITS + [CLOCKING, UNATTRIBUTED]
    headings = {"repair buffers": "repair", "hold delays": "hold", "spares and antenna cells": "spares, diodes"}
    header = f"{'unit':<18}" + "".join(f"{headings.get(kind, kind):>15}" for kind in KINDS) + f"{'all':>15}{'cells':>8}"
    print(f"Standard-cell area in um2 of {arguments.def_file}")
    print(header)
    for unit in rows + ["all"]:
        chosen = rows if unit == "all" else [unit]
        values = [sum(area[row, kind] for row in chosen) for kind in KINDS]
        cells = sum(count[row, kind] for row in chosen for kind in KINDS)
        print(f"{unit:<18}" + "".join(f"{value:>15.0f}" for value in values) + f"{sum(values):>15.0f}{cells:>8}")
    unattributed = sum(count[UNATTRIBUTED, kind] for kind in KINDS)
    print(f"registers {sum(count[row, 'registers'] for row in rows)}, cells named into a unit {named}, "
          f"attributed by nets {len(units) - named - kept_out - unattributed}, not attributed {unattributed}, "
          f"spares and antenna cells kept out of it {kept_out}")
    for name, kind in sorted(kinds.items()):
        if kind == "SRAM":
            print(f"SRAM {name} {components[name]} {masters[components[name]][0]:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
