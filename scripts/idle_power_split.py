#!/usr/bin/env python3
"""Idle and workload power of ttp_top by clock branch and by unit, from a session's power of every instance."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict

from saif_pins import read_netlist, unescape

RUNS = ("idle", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SPARE_PREFIX = "spare_"

# The check prints mW to three places, and the power report adds up each group in single precision, which
# came out up to 0.0004 mW (7 ppm) off the exact sum of the same instances.
TOLERANCE_MW = 0.0005
TOLERANCE_RELATIVE = 1e-4

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s(){};:,"]+|[(){};:,]')


class Failure(Exception):
    pass


# Liberty: each cell's pin directions, clock pins and kind
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"{path}: {error}")
        tokens = LIBERTY_TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " "))
        groups = []
        cell = None
        position = 0
        while position < len(tokens):
            word = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if word == "}":
                if groups.pop()[0] == "cell":
                    cell = None
                position += 1
            elif following == "(":
                end = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    groups.append((word, arguments))
                    position += 1
                    if word == "cell":
                        cell = {"pins": {}, "clock_pins": set(), "functions": {}, "kind": "logic",
                                "depth": len(groups)}
                        cells[arguments[0]] = cell
                    elif cell is not None and len(groups) == cell["depth"] + 1:
                        if word in ("ff", "latch") and cell["kind"] == "logic":
                            cell["kind"] = "register"
                        elif word == "memory":
                            cell["kind"] = "macro"
            elif following == ":" and cell is not None:
                value = tokens[position + 2].strip('"')
                group, arguments = groups[-1]
                names = [re.sub(r"\[.*", "", name) for name in arguments]
                on_pin = group in ("pin", "bus") and len(groups) in (cell["depth"] + 1, cell["depth"] + 2)
                if word == "clock_gating_integrated_cell" and len(groups) == cell["depth"]:
                    cell["kind"] = "gate"
                elif on_pin and word == "direction":
                    cell["pins"].update((name, value) for name in names)
                elif on_pin and word == "clock" and value == "true":
                    cell["clock_pins"].update(names)
                elif on_pin and word == "function":
                    cell["functions"].update((name, value) for name in names)
                position += 3
            else:
                position += 1
        if groups:
            raise Failure(f"{path}: unbalanced braces")

    # Buffers and inverters, and cells with no output (fill, decap, antenna)
    for cell in cells.values():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        cell["outputs"] = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(cell["outputs"]) == 1:
            function = re.sub(r"[\s()]", "", cell["functions"].get(cell["outputs"][0], ""))
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["kind"] = "buffer"
                cell["input"] = inputs[0]
        if cell["kind"] == "logic" and not cell["outputs"]:
            cell["kind"] = "filler"
    return cells


# Each module's port bits and their direction
def read_ports(paths):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^module\s+(\S+)(.*?)^endmodule", text, re.M | re.S):
            ports[unescape(module)] = bits = {}
            for direction, msb, lsb, name in declaration.findall(body):
                name = unescape(name)
                if not msb:
                    bits[name] = (direction, name)
                    continue
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{bit}]"] = (direction, name)
    return ports


# The nets of a pin's expression (a name, a bit or a concatenation), without constants
def expression_nets(expression):
    nets = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in ("{", "}", ",") or token[0].isdigit():
            position += 1
        elif position + 3 < len(expression) and expression[position + 1] == "[" and expression[position + 3] == "]":
            nets.append(f"{unescape(token)}[{expression[position + 2]}]")
            position += 4
        else:
            nets.append(unescape(token))
            position += 1
    return nets


class Level:
    def __init__(self, module, modules, ports, library):
        self.name = module
        self.library = library
        self.kinds = {}
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        if module not in modules or module not in ports:
            raise Failure(f"no module {module} in the netlists")

        # Ports, then every instance's pins
        for port, (direction, _) in ports[module].items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for cell, instance, pins in modules[module]:
            if cell in library:
                kind = library[cell]["kind"]
                directions = library[cell]["pins"]
            elif cell in ports:
                kind = "partition"
                directions = {base: direction for direction, base in ports[cell].values()}
            else:
                raise Failure(f"{module}: {instance} is a {cell}, found in no Liberty file or netlist")
            self.kinds[instance] = kind
            self.cells[instance] = cell
            self.connections[instance] = {}
            for pin, expression in pins.items():
                if pin not in directions:
                    raise Failure(f"{module}: {cell} has no pin {pin} ({instance})")
                nets = expression_nets(expression)
                self.connections[instance][pin] = nets
                for net in nets:
                    if directions[pin] != "output":
                        self.loads[net].append((instance, pin))
                    elif net in self.driver:
                        raise Failure(f"{module}: net {net} has two drivers")
                    else:
                        self.driver[net] = (instance, pin)

        self.trace_clocks()
        self.assign_units()

    def net(self, instance, pin):
        nets = self.connections[instance].get(pin, [])
        if len(nets) != 1:
            raise Failure(f"{self.name}: {instance} has no single net on {pin}")
        return nets[0]

    def outputs(self, instance):
        if self.kinds[instance] == "partition":
            return []
        return [net for pin in self.library[self.cells[instance]]["outputs"]
                for net in self.connections[instance].get(pin, [])]

    # The gate output or port above a clock net, through buffers and inverters
    def root(self, net):
        path = []
        while net not in self.roots:
            path.append(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                raise Failure(f"{self.name}: clock net {net} has no driver")
            if instance == "port":
                self.roots[net] = pin
            elif self.kinds[instance] == "gate":
                self.roots[net] = instance.rsplit(".", 1)[0]
            elif self.kinds[instance] == "buffer":
                net = self.net(instance, self.library[self.cells[instance]]["input"])
            else:
                raise Failure(f"{self.name}: clock net {net} is driven by {instance} ({self.cells[instance]}), "
                              "neither a buffer, an inverter, a clock gate nor a port")
        for item in path:
            self.roots[item] = self.roots[net]
        return self.roots[net]

    def trace_clocks(self):
        self.roots = {}
        self.branch = {}
        self.part = {}

        # Registers and gates from their clock pins. Spare registers have theirs tied.
        for instance, kind in self.kinds.items():
            if instance.startswith(SPARE_PREFIX):
                self.part[instance] = "spares"
            elif kind in ("register", "gate"):
                for pin in self.library[self.cells[instance]]["clock_pins"]:
                    self.branch[instance] = self.root(self.net(instance, pin))
                    self.part[instance] = kind + "s"

        # The SRAMs' clock pins too, since a gate may feed an SRAM alone through a tree of its own. The
        # BIST clocks are tied off.
        for instance, kind in self.kinds.items():
            if kind == "macro":
                for pin in self.library[self.cells[instance]]["clock_pins"]:
                    if not self.connections[instance].get(pin):
                        continue
                    net = self.net(instance, pin)
                    source = self.driver.get(net, (None, None))[0]
                    if source not in (None, "port") and self.cells[source].startswith("sg13g2_tie"):
                        continue
                    self.root(net)

        # The partitions' clock pins, since the top may buffer a lane clock on its way to a partition
        # with no register of its own on it
        for instance, kind in self.kinds.items():
            if kind == "partition":
                for pin in ("core_clk", "lane_clk"):
                    if self.connections[instance].get(pin):
                        self.root(self.net(instance, pin))

        # Buffers and inverters on those nets, also where they feed no register; the sinks under each
        below = {}
        for net in list(self.roots):
            self.sinks(net, below)
        for instance, kind in self.kinds.items():
            if instance in self.branch or instance.startswith(SPARE_PREFIX):
                continue
            if kind in ("register", "gate"):
                raise Failure(f"{self.name}: {instance} ({self.cells[instance]}) is in no branch")
            if kind not in ("macro", "partition"):
                self.part[instance] = "fill" if kind == "filler" else "logic"

    def sinks(self, net, below):
        if net in below:
            return below[net]
        found = set()
        for instance, pin in self.loads.get(net, []):
            kind = "port" if instance == "port" else self.kinds[instance]
            if kind == "buffer":
                self.branch[instance] = self.root(net)
                under = set()
                for output in self.outputs(instance):
                    under |= self.sinks(output, below)
                if not under:
                    self.part[instance] = "tree to no sink"
                elif under == {"registers"}:
                    self.part[instance] = "tree to registers"
                else:
                    self.part[instance] = "tree to both" if "registers" in under else "tree to others"
                found |= under
            elif kind in ("register", "gate") and pin in self.library[self.cells[instance]]["clock_pins"]:
                found.add(kind + "s")
            elif kind == "macro" and pin in self.library[self.cells[instance]]["clock_pins"]:
                found.add("macros")
            elif kind == "partition":
                found.add("partitions")
            elif kind != "filler":
                raise Failure(f"{self.name}: clock net {net} reaches {instance} on its pin {pin}, not a clock pin")
        below[net] = frozenset(found)
        return below[net]

    # A unit is the prefix, or else where the fan-out ends
    def assign_units(self):
        ends = {}

        def own(instance):
            if instance.startswith(SPARE_PREFIX):
                return "spares"
            if "." in instance:
                return instance.split(".", 1)[0]
            kind = self.kinds[instance]
            if kind in ("register", "gate", "macro"):
                return f"{self.name} (own)"
            if kind == "partition":
                return "partition inputs"
            return None

        def net_ends(start):
            stack = [(start, False)]
            open_nets = set()
            while stack:
                net, expanded = stack.pop()
                if net in ends or (net in open_nets and not expanded):
                    continue
                loads = [instance for instance, _ in self.loads.get(net, [])]
                if not expanded:
                    open_nets.add(net)
                    stack.append((net, True))
                    stack.extend((output, False) for instance in loads
                                 if instance != "port" and own(instance) is None
                                 for output in self.outputs(instance))
                    continue
                found = set()
                for instance in loads:
                    if instance == "port":
                        found.add("output ports")
                    elif own(instance) is not None:
                        found.add(own(instance))
                    else:
                        for output in self.outputs(instance):
                            found |= ends.get(output, set())
                ends[net] = frozenset(found)
            return ends[start]

        self.unit = {}
        for instance in self.kinds:
            unit = own(instance)
            if unit is None and self.part[instance] == "fill":
                unit = "fill, decap and antenna cells"
            elif unit is None:
                found = set()
                for output in self.outputs(instance):
                    found |= net_ends(output)
                if len(found) == 1:
                    unit = next(iter(found))
                elif not found:
                    unit = "unloaded"
                elif self.part[instance].startswith("tree"):
                    unit = "clock tree over several units"
                else:
                    unit = "logic over several units"
            self.unit[instance] = unit


def read_json(path):
    try:
        with open(path) as handle:
            power = json.load(handle)
        return {group: power[group]["total"] * 1e3 for group in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power report ({error})")


def read_annotation(path):
    try:
        with open(path) as handle:
            found = re.search(r"^saif\s+(\d+)", handle.read(), re.M)
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if found is None:
        raise Failure(f"{path}: no count of annotated pins")
    return int(found.group(1))


# Session lines: instance, cell, clock network flag, internal, switching and leakage power (W)
def read_instances(path):
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6 or fields[2] not in ("0", "1"):
                        raise ValueError
                    power = sum(float(field) for field in fields[3:])
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                if not math.isfinite(power):
                    raise Failure(f"{path}:{number}: the power of {fields[0]} is {power}")
                rows.append((fields[0], fields[1], fields[2] == "1", power * 1e3))
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(width) if column < 3 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    print()


class Split:
    def __init__(self, levels):
        self.levels = levels
        self.branches = defaultdict(lambda: defaultdict(float))
        self.units = defaultdict(lambda: defaultdict(float))
        self.registers = defaultdict(lambda: defaultdict(float))
        self.counts = defaultdict(int)
        self.groups = {run: defaultdict(float) for run in RUNS}
        self.differing = []
        self.check_figures = {}

    def add(self, run, rows):
        seen = defaultdict(set)
        for name, cell, clock_flag, power in rows:
            where, _, local = name.rpartition("/")
            where = where or "top"
            level = self.levels["lane" if where in LANES else "top"]
            if where not in LANES + ("top",) or level.cells.get(local) != cell:
                raise Failure(f"{name} ({cell}) is not in the netlist of {level.name}")
            if local in seen[where]:
                raise Failure(f"{name} appears twice")
            seen[where].add(local)
            kind = level.kinds[local]
            part = level.part.get(local)

            # The power report's own groups
            if kind == "macro":
                self.groups[run]["Macro"] += power
                continue
            if clock_flag:
                self.groups[run]["Clock"] += power
            elif kind == "register":
                self.groups[run]["Sequential"] += power
            else:
                self.groups[run]["Combinational"] += power
            if clock_flag != (part == "fill" or part.startswith("tree") or part == "gates") and run == RUNS[0]:
                self.differing.append(f"{name} ({cell})")

            # Branch and unit
            short = "lane" if where in LANES else "top"
            if local in level.branch:
                key = (short, level.branch[local], part)
            elif part == "logic":
                key = (short, "logic", "buffers, inverters" if kind == "buffer" else "other cells")
            elif part == "spares":
                key = (short, "spares", "")
            else:
                key = (short, "fill, decap and antenna cells", "")
            self.branches[key][(where, run)] += power
            self.units[(short, level.unit[local])][(where, run)] += power
            if run == RUNS[0]:
                self.counts[key] += 1
                self.counts[(short, level.unit[local])] += 1
            if part == "registers":
                unit_key = (short, level.branch[local], level.unit[local])
                self.registers[unit_key][(where, run)] += power
                self.counts[unit_key] += run == RUNS[0]

        for where in LANES + ("top",):
            level = self.levels["lane" if where in LANES else "top"]
            missing = {instance for instance, kind in level.kinds.items() if kind != "partition"} - seen[where]
            if missing:
                raise Failure(f"{run}: {len(missing)} instances of {where} have no power, as {sorted(missing)[0]}")

    # The sums against the session's report and the check's, group by group
    def compare(self, reports, check):
        failed = []
        for run in RUNS:
            if read_annotation(f"{reports}/{run}.annotation") != read_annotation(f"{check}/{run}.annotation"):
                failed.append(f"{run}: the session and the check annotated different counts of pins")
            session = read_json(f"{reports}/{run}.json")
            self.check_figures[run] = read_json(f"{check}/{run}.json")
            for source, figures in (("session", session), ("check", self.check_figures[run])):
                for group in GROUPS:
                    allowed = max(TOLERANCE_MW, TOLERANCE_RELATIVE * abs(figures[group]))
                    if abs(self.groups[run][group] - figures[group]) > allowed:
                        failed.append(f"{run} {group}: {self.groups[run][group]:.4f} mW summed, "
                                      f"{figures[group]:.4f} mW in the {source}'s report")
        if self.differing:
            failed.append(f"{len(self.differing)} cells are in the power report's clock network and not in a "
                          f"traced tree, or the other way round: {', '.join(self.differing[:8])}")
        if failed:
            raise Failure("; ".join(failed))

    def figures(self, values, level):
        if level == "top":
            return values[("top", "idle")], values[("top", "workload")], [None] * len(LANES)
        return (sum(values[(lane, "idle")] for lane in LANES), sum(values[(lane, "workload")] for lane in LANES),
                [values[(lane, "idle")] for lane in LANES])

    def report(self, csv_path):
        cells = {run: sum(self.groups[run][group] for group in GROUPS[:3]) for run in RUNS}
        lane_columns = [lane.replace("u_lane", "idle ") for lane in LANES]
        title = "mW (lane rows: the four partitions summed, cells of one partition)"
        csv_rows = []

        def rows_of(table, values, keys, level):
            rows = []
            for key in keys:
                idle, workload, per_lane = self.figures(values[key], level)
                count = self.counts[key] // (len(LANES) if level == "lane" else 1) if key in self.counts else ""
                third = key[2] if len(key) > 2 else ""
                csv_rows.append([table, level, key[1], third, str(count), f"{idle:.6f}",
                                 *["" if item is None else f"{item:.6f}" for item in per_lane], f"{workload:.6f}"])
                rows.append([level, key[1], third, count, f"{idle:.3f}",
                             *["" if item is None else f"{item:.3f}" for item in per_lane], f"{workload:.3f}",
                             f"{100.0 * idle / cells['idle']:.1f}"])
            return rows

        # Branches, each with its tree above its registers, then logic
        rows = []
        for level in ("lane", "top"):
            keys = [key for key in self.branches if key[0] == level]
            by_branch = defaultdict(float)
            for key in keys:
                by_branch[key[1]] += self.figures(self.branches[key], level)[0]
            order = {"gates": 0, "registers": 9}
            keys.sort(key=lambda key: (key[1] in ("logic", "spares", "fill, decap and antenna cells"), -by_branch[key[1]],
                                       order.get(key[2], 1), key[2]))
            rows += rows_of("branch", self.branches, keys, level)
        print_table(f"Power by clock branch, {title}",
                    ["Level", "Branch", "Part", "Cells", "Idle", *lane_columns, "Workload", "Idle %"], rows)

        rows = []
        for level in ("lane", "top"):
            keys = sorted((key for key in self.units if key[0] == level),
                          key=lambda key: -self.figures(self.units[key], level)[0])
            rows += rows_of("unit", self.units, keys, level)
        print_table(f"Power by unit, {title}",
                    ["Level", "Unit", "", "Cells", "Idle", *lane_columns, "Workload", "Idle %"], rows)

        rows = []
        for level in ("lane", "top"):
            keys = [key for key in self.registers if key[0] == level]
            by_branch = defaultdict(float)
            for key in keys:
                by_branch[key[1]] += self.figures(self.registers[key], level)[0]
            keys.sort(key=lambda key: (-by_branch[key[1]], key[1], -self.figures(self.registers[key], level)[0]))
            rows += rows_of("registers", self.registers, keys, level)
        print_table(f"Registers by branch and unit, {title}",
                    ["Level", "Branch", "Unit", "Cells", "Idle", *lane_columns, "Workload", "Idle %"], rows)

        rows = []
        for run in ("workload", "idle"):
            for source, figures in (("summed", self.groups[run]), ("check", self.check_figures[run])):
                rows.append([run, source, "", *[f"{figures[group]:.3f}" for group in GROUPS[:3]],
                             f"{sum(figures[group] for group in GROUPS[:3]):.3f}", f"{figures['Macro']:.3f}"])
        print_table("Totals, mW, summed over the instances and in the idle power check's report",
                    ["Run", "", "", "Sequential", "Combinational", "Clock", "Cells", "Macros"], rows)
        print(f"idle_ratio_pct {100.0 * cells['idle'] / cells['workload']:.1f}")

        if csv_path:
            with open(csv_path, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["table", "level", "row", "part", "cells", "idle_mw",
                                 *[f"idle_{lane.replace('u_', '')}_mw" for lane in LANES], "workload_mw"])
                writer.writerows(csv_rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the session, with RUN.instances, RUN.json and RUN.annotation")
    parser.add_argument("--check", required=True, help="folder of the check, with RUN.json and RUN.annotation")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once for each")
    parser.add_argument("--csv", help="file for the rows of the tables")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        netlists = [args.lane_netlist, args.top_netlist]
        modules = read_netlist(netlists)
        ports = read_ports(netlists)
        levels = {"lane": Level("ttp_lane", modules, ports, library), "top": Level("ttp_top", modules, ports, library)}
        partitions = sorted(instance for instance, kind in levels["top"].kinds.items() if kind == "partition")
        if partitions != list(LANES):
            raise Failure(f"the top holds the partitions {partitions}")
        split = Split(levels)
        for run in RUNS:
            split.add(run, read_instances(f"{args.reports}/{run}.instances"))
        split.compare(args.reports, args.check)
    except Failure as failure:
        print(f"idle_power_split: {failure}")
        sys.exit(1)
    split.report(args.csv)


if __name__ == "__main__":
    main()
