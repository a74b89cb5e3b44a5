#!/usr/bin/env python3
"""Holds a placed level (DEF) and its flow settings to the floorplan and scan targets."""

import argparse
import collections
import re
import sys

# The partition keeps the specification's outline, 139 rows, and its cells and macros fill 52% of the core
# within one row, as release 1.0 sized it.
PARTITION_ROWS = 139
PARTITION_UTILIZATION = 0.52
HALO_UM = 40.0
ROW_UM = 3.78
ROOT_GATE_REACH_UM = 50.0
SRAM_ROW = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
PARTITION_CHAINS = {0: "core_clk", 1: "core_clk", 2: "lane_clk"}
TOP_CHAINS = {12: "core_clk", 13: "core_clk"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_CHANNEL_UM = 20.0
TOP_CHANNEL_LIMIT_UM = 40.0
# A clock passes a clock gate, a buffer or an inverter of the tree from this input to this output.
CLOCK_THROUGH = [(re.compile(r"sg13g2_s?lgcp_"), "CLK", "GCLK"), (re.compile(r"sg13g2_buf_"), "A", "X"),
                 (re.compile(r"sg13g2_inv_"), "A", "Y")]
FILL = re.compile(r"sg13g2_(fill|decap)_")
SPARE_PREFIX = "spare_"
# Repair puts buffers, delay cells and pairs of inverters on scan paths: input A, output X or Y.
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv)_")


class Unreadable(Exception):
    pass


# Readers

def tokens_of(path):
    try:
        with open(path) as text:
            words = []
            for number, line in enumerate(text, 1):
                line = line.split("#", 1)[0]
                words += [(word, number) for word in line.split()]
            return words
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def read_lef(paths):
    """{master: {'size': (w, h), 'class': str, 'pins': {pin: direction}}} from LEF files."""
    masters = {}
    for path in paths:
        words = [word for word, _ in tokens_of(path)]
        index = 0
        while index < len(words):
            if words[index] == "PROPERTYDEFINITIONS":
                while words[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                    if index >= len(words):
                        raise Unreadable(f"{path}: PROPERTYDEFINITIONS has no END")
                index += 1
            elif words[index] == "MACRO":
                name = words[index + 1]
                master = {"size": None, "class": None, "pins": {}}
                index += 2
                while not (words[index] == "END" and words[index + 1] == name):
                    if words[index] == "SIZE":
                        master["size"] = (float(words[index + 1]), float(words[index + 3]))
                        index += 4
                    elif words[index] == "CLASS" and master["class"] is None:
                        master["class"] = words[index + 1]
                        index += 2
                    elif words[index] == "PIN":
                        pin = words[index + 1]
                        index += 2
                        while not (words[index] == "END" and words[index + 1] == pin):
                            if words[index] == "DIRECTION":
                                master["pins"][pin] = words[index + 1]
                            index += 1
                        index += 2
                    else:
                        index += 1
                    if index >= len(words) - 1:
                        raise Unreadable(f"{path}: MACRO {name} has no END")
                if master["size"] is None or master["class"] is None:
                    raise Unreadable(f"{path}: MACRO {name} has no SIZE or CLASS")
                masters[name] = master
            index += 1
    if not masters:
        raise Unreadable(f"no MACRO in {', '.join(paths)}")
    return masters


DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS", "COMPONENTMASKSHIFT"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY"}


def statements(words, start, section):
    """The statements of a section, each a list of words, up to END section."""
    found, current, index = [], [], start
    while index < len(words):
        word, number = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1][0] == section and not current:
            return found, index + 2
        if word == ";":
            found.append(current)
            current = []
        elif word.endswith(";") and word != ";":
            current.append(word[:-1])
            found.append(current)
            current = []
        else:
            current.append(word)
        index += 1
    raise Unreadable(f"section {section} has no END")


def read_def(path):
    words = tokens_of(path)
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "rows": []}
    index = 0
    while index < len(words):
        word, number = words[index]
        if word in ("COMPONENTS", "PINS", "NETS"):
            body, index = statements(words, index + 3, word)
            for statement in body:
                if not statement or statement[0] != "-":
                    raise Unreadable(f"{path}: a {word} entry near line {number} does not begin with '-'")
                reader = {"COMPONENTS": component, "PINS": pin, "NETS": net}[word]
                name, value = reader(statement, path)
                design[word.lower()][name] = value
            continue
        if word in DEF_SECTIONS:
            _, index = statements(words, index + 1, word)
            continue
        if word == "END" and index + 1 < len(words) and words[index + 1][0] == "DESIGN":
            break
        if word not in DEF_STATEMENTS:
            raise Unreadable(f"{path}:{number}: unknown statement {word}")
        end = index
        while words[end][0] != ";" and not words[end][0].endswith(";"):
            end += 1
        statement = [w for w, _ in words[index:end + 1] if w != ";"]
        if word == "UNITS":
            design["units"] = float(statement[3].rstrip(";"))
        elif word == "DIEAREA":
            numbers = [float(w) for w in statement if re.fullmatch(r"-?\d+", w)]
            if len(numbers) != 4:
                raise Unreadable(f"{path}:{number}: DIEAREA is not a rectangle")
            design["die"] = numbers
        elif word == "ROW":
            design["rows"].append(statement)
        index = end + 1
    else:
        raise Unreadable(f"{path}: no END DESIGN")
    if design["units"] is None or design["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    for item in list(design["components"].values()) + list(design["pins"].values()):
        if item.get("at"):
            item["at"] = tuple(value / scale for value in item["at"])
        if item.get("halo"):
            item["halo"] = [value / scale for value in item["halo"]]
    return design


def component(statement, path):
    if len(statement) < 3:
        raise Unreadable(f"{path}: component entry {' '.join(statement)} is short")
    entry = {"master": statement[2], "status": None, "at": None, "orient": None, "halo": None}
    index = 3
    while index < len(statement):
        word = statement[index]
        if word == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
            entry["status"] = statement[index + 1]
            entry["at"] = (float(statement[index + 3]), float(statement[index + 4]))
            entry["orient"] = statement[index + 6]
            index += 7
        elif word == "+" and statement[index + 1] == "HALO":
            entry["halo"] = [float(value) for value in statement[index + 2:index + 6]]
            index += 6
        else:
            index += 1
    return statement[1], entry


def pin(statement, path):
    entry = {"net": None, "direction": None, "layers": set(), "at": None, "use": None}
    for index, word in enumerate(statement):
        if word != "+" or index + 1 >= len(statement):
            continue
        key = statement[index + 1]
        if key == "NET":
            entry["net"] = statement[index + 2]
        elif key == "DIRECTION":
            entry["direction"] = statement[index + 2]
        elif key == "USE":
            entry["use"] = statement[index + 2]
        elif key == "LAYER":
            entry["layers"].add(statement[index + 2])
        elif key in ("PLACED", "FIXED"):
            entry["at"] = (float(statement[index + 3]), float(statement[index + 4]))
    return statement[1], entry


def net(statement, path):
    connections, layers, index = [], set(), 2
    while index < len(statement):
        if statement[index] == "(":
            close = statement.index(")", index)
            # A routed net's points, such as ( 1525440 * ), look alike but begin with a number or a star.
            if close - index == 3 and not re.fullmatch(r"-?\d+|\*", statement[index + 1]):
                connections.append((statement[index + 1], statement[index + 2]))
            index = close + 1
        elif statement[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(statement):
            layers.add(statement[index + 1])
            index += 2
        else:
            index += 1
    return statement[1], {"connections": connections, "layers": layers}


def read_settings(path):
    """Plain 'export NAME = value' lines of a flow's config.mk; lines that refer to make variables are left out."""
    settings = {}
    try:
        lines = open(path).read().replace("\\\n", " ").split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        # A generated part of the settings, such as the die size, comes in by include.
        if included := re.fullmatch(r"-?include\s+(\S+)", line):
            settings.update(read_settings(included[1]))
            continue
        match = re.fullmatch(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: not a variable setting: {line}")
        if "$(" not in match[2]:
            settings[match[1]] = match[2].strip()
    return settings


def setting(settings, name, path, count=None):
    if name not in settings:
        raise Unreadable(f"{path}: no plain setting of {name}")
    words = settings[name].split()
    if count is not None and len(words) != count:
        raise Unreadable(f"{path}: {name} should have {count} words, has {len(words)}")
    return words


# Geometry

def outline(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["at"]
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def unescape(name):
    return name.replace("\\", "")


# Checks

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        self.failed += not passed


def placed(design, masters, report):
    unknown = sorted({entry["master"] for entry in design["components"].values() if entry["master"] not in masters})
    if unknown:
        raise Unreadable(f"masters with no LEF: {', '.join(unknown[:5])}")
    unplaced = sorted(name for name, entry in design["components"].items() if entry["at"] is None)
    report.check("placement", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced"
                 + (f", such as {unplaced[0]}" if unplaced else ""))


def utilization(design, masters, core, rows_wanted, target, routed, report, rows_at_most=None):
    """The core in the outline's rows, with cells and macros at the target share of it within one row: the
    rows that the target needs for the area found differ from the core's rows by one at most. Before
    routing, the tree, hold repair and the diodes are still to come, so only the upper side is held there.
    A design sized from its own netlist gives a bound on its rows in place of a fixed count."""
    area = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1]
               for entry in design["components"].values() if not FILL.match(entry["master"]))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    share = area / (core_width * core_height)
    rows = round(core_height / ROW_UM)
    needed = area / target / (core_width * ROW_UM)
    outline = rows <= rows_at_most if rows_at_most else rows == rows_wanted
    passed = outline and needed - rows <= 1 and (not routed or rows - needed <= 1)
    side = "both sides held, routed" if routed else "upper side held before routing"
    wanted = f"at most {rows_at_most} rows" if rows_at_most else f"{rows_wanted} rows"
    report.check("utilization", passed, f"{share:.1%} of the core ({area:,.0f} um2 of cells and macros, fill left out) "
                 f"in {rows} rows; {target:.0%} needs {needed:.2f} rows, {wanted} within one wanted ({side})")


def partition_macros(design, masters, core, report):
    blocks = {name: entry for name, entry in design["components"].items() if masters[entry["master"]]["class"] == "BLOCK"}
    by_master = collections.defaultdict(list)
    for name, entry in blocks.items():
        by_master[entry["master"]].append(name)
    counts = {master: len(by_master[master]) for master in SRAM_ROW}
    report.check("macros", all(count == 1 for count in counts.values()) and len(blocks) == 3,
                 f"{len(blocks)} macros; one of each SRAM wanted, found {counts}")
    if not all(count == 1 for count in counts.values()):
        return
    row = [blocks[by_master[master][0]] for master in SRAM_ROW]
    report.check("orientation", all(entry["orient"] == "FS" for entry in row),
                 "SRAMs mirrored about x (FS), pins facing north: " + ", ".join(f"{e['master']} {e['orient']}" for e in row))
    south = all(abs(entry["at"][1] - core[1]) < 0.01 for entry in row)
    order = [entry["at"][0] for entry in row]
    report.check("sram row", south and order == sorted(order),
                 "along the south edge, elastic buffer west, template, history east: "
                 + ", ".join(f"({x:.1f}, {entry['at'][1]:.1f})" for x, entry in zip(order, row)))
    halos = [entry["halo"] for entry in row]
    report.check("halos", all(halo and min(halo) >= HALO_UM - 0.001 for halo in halos),
                 f"each SRAM has a halo of {HALO_UM:g} um: {halos}")
    keep_outs(design, masters, row, report)


def keep_outs(design, masters, macros, report):
    zones = []
    for entry in macros:
        box = outline(entry, masters)
        halo = entry["halo"] or [0, 0, 0, 0]
        zones.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    inside = [name for name, entry in design["components"].items()
              if masters[entry["master"]]["class"] == "CORE" and any(overlaps(outline(entry, masters), zone) for zone in zones)]
    report.check("keep-outs", not inside, f"{len(inside)} cells in a macro or its halo" + (f", such as {inside[0]}" if inside else ""))


def pin_sides(design, die, west, report, middle_of_east=("core_clk",)):
    wrong = []
    for name, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if entry["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = "west" if west(name) else "east"
        edge = die[0] if side == "west" else die[2]
        if abs(entry["at"][0] - edge) > 1.0:
            wrong.append(f"{name} at x {entry['at'][0]:.1f}, not on the {side} edge")
    report.check("pin sides", not wrong, f"{len(wrong)} signal pins off their edge" + (f": {'; '.join(wrong[:4])}" if wrong else ""))
    for name in middle_of_east:
        entry = design["pins"].get(name)
        if entry is None or entry["at"] is None:
            raise Unreadable(f"no placed pin {name}")
        middle = (die[1] + die[3]) / 2
        report.check(f"{name} pin", abs(entry["at"][1] - middle) <= 0.05 * (die[3] - die[1]),
                     f"at y {entry['at'][1]:.1f}, middle of the east edge {middle:.1f}")


def root_gates(design, masters, settings, config, report):
    clock = design["pins"].get("core_clk")
    for name in setting(settings, "ROOT_CLOCK_GATES", config):
        entry = design["components"].get(name.replace("[", "\\[").replace("]", "\\]")) or design["components"].get(name)
        if entry is None or entry["at"] is None or clock is None or clock["at"] is None:
            raise Unreadable(f"no placed root clock gate {name} or core_clk pin")
        box = outline(entry, masters)
        distance = abs(clock["at"][0] - (box[0] + box[2]) / 2) + abs(clock["at"][1] - (box[1] + box[3]) / 2)
        report.check(f"root gate {name}", distance <= ROOT_GATE_REACH_UM and entry["master"] == "sg13g2_slgcp_1",
                     f"{entry['master']} {distance:.1f} um from the core_clk pin, limit {ROOT_GATE_REACH_UM:g}")


def pin_layers(design, report):
    layers = sorted({layer for entry in design["pins"].values() if entry["use"] not in ("POWER", "GROUND") for layer in entry["layers"]})
    wires = sorted({layer for entry in design["nets"].values() for layer in entry["layers"]})
    bad = [layer for layer in layers + wires if layer not in SIGNAL_LAYERS]
    report.check("signal layers in the layout", not bad, f"pins on {', '.join(layers)}; signal wires on {', '.join(wires) or 'none yet'}")


def routing_settings(settings, path, report):
    low = setting(settings, "MIN_ROUTING_LAYER", path, 1)[0]
    high = setting(settings, "MAX_ROUTING_LAYER", path, 1)[0]
    allowed = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.check("routing layers", allowed, f"signals routed on {low} to {high}, allowed Metal1 to Metal5")


# Scan

def drivers_and_loads(design, masters):
    driver, loads, pins_of = {}, collections.defaultdict(list), collections.defaultdict(dict)
    for name, entry in design["nets"].items():
        for instance, pin_name in entry["connections"]:
            if instance == "PIN":
                port = design["pins"].get(pin_name)
                if port and port["direction"] == "INPUT":
                    driver[name] = ("PIN", pin_name)
                else:
                    loads[name].append(("PIN", pin_name))
                continue
            component = design["components"].get(instance)
            if component is None:
                raise Unreadable(f"net {name} names an unknown instance {instance}")
            pins_of[instance][pin_name] = name
            direction = masters[component["master"]]["pins"].get(pin_name)
            if direction is None:
                raise Unreadable(f"{component['master']} has no pin {pin_name} in its LEF")
            if direction == "OUTPUT":
                driver[name] = (instance, pin_name)
            else:
                loads[name].append((instance, pin_name))
    return driver, loads, pins_of


def clock_root(instance, design, driver, pins_of):
    net_name = pins_of[instance].get("CLK")
    for _ in range(64):
        if net_name is None or net_name not in driver:
            return None
        source, source_pin = driver[net_name]
        if source == "PIN":
            return source_pin
        master = design["components"][source]["master"]
        through = [inner for kind, inner, outer in CLOCK_THROUGH if kind.match(master) and outer == source_pin]
        if not through:
            return None
        net_name = pins_of[source].get(through[0])
    return None


def scan_loads(net_name, design, loads, pins_of, flops):
    """The scan flops whose SCD the net reaches, through buffers and delay cells."""
    found, nets, seen = [], [net_name], set()
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin_name in loads.get(current, []):
            if instance in flops and pin_name == "SCD":
                found.append(instance)
            elif instance != "PIN" and pin_name == "A" and BUFFER.match(design["components"][instance]["master"]):
                output = pins_of[instance].get("X") or pins_of[instance].get("Y")
                if output:
                    nets.append(output)
    return found


def has_reset(flop, design, driver, pins_of):
    """A register has a reset when its RESET_B is driven, by a port or a cell other than a tie cell."""
    net_name = pins_of[flop].get("RESET_B")
    source = driver.get(net_name) if net_name else None
    if source is None:
        return False
    return source[0] == "PIN" or not design["components"][source[0]]["master"].startswith("sg13g2_tie")


def scan_chains(design, masters, expected, report):
    driver, loads, pins_of = drivers_and_loads(design, masters)
    flops = {name for name, entry in design["components"].items() if entry["master"].startswith("sg13g2_sdf")}
    registers = [name for name, entry in design["components"].items() if re.match(r"sg13g2_df|sg13g2_dl[hl]", entry["master"])]
    # Spare registers stay out of the chains, and check_spares.py holds them to that.
    spares = [name for name in registers if name.startswith(SPARE_PREFIX)]
    plain = sorted(name for name in registers if not name.startswith(SPARE_PREFIX))
    report.check("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain registers"
                 + (f", such as {plain[0]}" if plain else "") + f", {len(spares)} spare registers left out")
    domain = {flop: clock_root(flop, design, driver, pins_of) for flop in flops}
    first_stages = set()
    for flop in flops:
        data = pins_of[flop].get("D")
        source = driver.get(data, (None, None))[0] if data else None
        if ".meta$" in unescape(flop) or (source in flops and domain[source] != domain[flop]):
            first_stages.add(flop)
    seen, found = set(), {}
    for bit, clock in expected.items():
        port = f"scan_in[{bit}]"
        net_name = next((name for name, entry in design["nets"].items() if ("PIN", port) in entry["connections"]), None)
        chain = []
        while net_name is not None:
            step = scan_loads(net_name, design, loads, pins_of, flops)
            if len(step) != 1:
                break
            chain.append(step[0])
            if step[0] in seen or len(chain) > len(flops):
                break
            seen.add(step[0])
            net_name = pins_of[step[0]].get("Q")
        ends = chain[-1] if chain else None
        out_net = next((name for name, entry in design["nets"].items() if ("PIN", f"scan_out[{bit}]") in entry["connections"]), None)
        reaches = False
        if out_net and ends:
            source = driver.get(out_net)
            hops = 0
            while source and source[0] != "PIN" and hops < 16:
                if source[0] == ends:
                    reaches = True
                    break
                master = design["components"][source[0]]["master"]
                if not BUFFER.match(master):
                    break
                source = driver.get(pins_of[source[0]].get("A"))
                hops += 1
        clocks = collections.Counter(domain[flop] for flop in chain)
        found[bit] = chain
        reset = ends is not None and has_reset(ends, design, driver, pins_of)
        report.check(f"chain {bit}", bool(chain) and reaches and set(clocks) == {clock} and ends not in first_stages and reset,
                     f"{len(chain)} flops from {port} to scan_out[{bit}] ({'reached' if reaches else 'not reached'}), clocks {dict(clocks)}, "
                     f"wanted {clock}; last {unescape(ends or 'none')}{' is a synchronizer first stage' if ends in first_stages else ''}"
                     f"{'' if reset else ', which has no reset'}")
    left = sorted(flops - seen)
    report.check("chain cover", not left, f"{len(flops) - len(left)} of {len(flops)} scan flops in the {len(expected)} chains"
                 + (f"; not in a chain: {unescape(left[0])}" if left else ""))


# Levels

def check_partition(design, masters, settings, config, routed, report, rows_at_most=None):
    core = [float(value) for value in setting(settings, "CORE_AREA", config, 4)]
    placed(design, masters, report)
    utilization(design, masters, core, PARTITION_ROWS, PARTITION_UTILIZATION, routed, report, rows_at_most)
    partition_macros(design, masters, core, report)
    pin_sides(design, design["die"], lambda name: name.startswith("lane_"), report)
    root_gates(design, masters, settings, config, report)
    pin_layers(design, report)
    routing_settings(settings, config, report)
    chains = setting(settings, "SCAN_CHAINS", config)
    given = {int(bit): clock for bit, clock in zip(chains[::2], chains[1::2])}
    report.check("chain settings", given == PARTITION_CHAINS, f"{given}, wanted {PARTITION_CHAINS}")
    scan_chains(design, masters, PARTITION_CHAINS, report)


def check_top(design, masters, settings, config, routed, report):
    placed(design, masters, report)
    lanes = {name: entry for name, entry in design["components"].items() if entry["master"] == "ttp_lane"}
    report.check("partitions", sorted(lanes) == [f"u_lane{n}" for n in range(4)], f"found {sorted(lanes)}")
    if sorted(lanes) != [f"u_lane{n}" for n in range(4)]:
        return
    boxes = {name: outline(entry, masters) for name, entry in lanes.items()}
    die = design["die"]
    north_to_south = [boxes[f"u_lane{n}"] for n in range(4)]
    stacked = all(upper[1] > lower[3] for upper, lower in zip(north_to_south, north_to_south[1:]))
    west = all(abs(box[0] - north_to_south[0][0]) < 0.01 for box in north_to_south) and north_to_south[0][0] - die[0] <= TOP_CHANNEL_LIMIT_UM
    channels = [round(upper[1] - lower[3], 2) for upper, lower in zip(north_to_south, north_to_south[1:])]
    report.check("partition stack", stacked and west, f"u_lane0 to u_lane3 from north to south at the west edge, x "
                 f"{north_to_south[0][0]:.1f}, tops {[round(box[3], 1) for box in north_to_south]}")
    report.check("channels", all(abs(channel - TOP_CHANNEL_UM) < 1.0 for channel in channels),
                 f"{channels} um between partitions, planned {TOP_CHANNEL_UM:g} (at most {TOP_CHANNEL_LIMIT_UM:g})")
    report.check("orientation", all(entry["orient"] == "N" for entry in lanes.values()),
                 "partitions upright, lane pins west: " + ", ".join(f"{name} {entry['orient']}" for name, entry in sorted(lanes.items())))
    keep_outs(design, masters, list(lanes.values()), report)

    def west_pin(name):
        return re.fullmatch(r"lane_(clk|rst_n|data)\d(\[\d+\])?", name) is not None
    pin_sides(design, die, west_pin, report)
    root_gates(design, masters, settings, config, report)
    beside = []
    for name, entry in design["pins"].items():
        match = re.fullmatch(r"lane_(?:clk|rst_n|data)(\d)(\[\d+\])?", name)
        if match and entry["at"]:
            box = boxes[f"u_lane{match[1]}"]
            if not box[1] <= entry["at"][1] <= box[3]:
                beside.append(name)
    report.check("lane pins beside their partition", not beside, f"{len(beside)} lane pins outside their partition's rows"
                 + (f", such as {beside[0]}" if beside else ""))
    pin_layers(design, report)
    routing_settings(settings, config, report)
    chains = setting(settings, "SCAN_CHAINS", config)
    given = {int(bit): clock for bit, clock in zip(chains[::2], chains[1::2])}
    report.check("chain settings", given == TOP_CHAINS, f"{given}, wanted {TOP_CHAINS}")
    scan_chains(design, masters, TOP_CHAINS, report)


def main():
    # Anything that can't be read or found ends the run with status 2, never a pass; a failed check gives 1.
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("config", help="the level's flow settings (config.mk)")
    parser.add_argument("lefs", nargs="+", help="LEF files of every master in the DEF")
    parser.add_argument("--routed", action="store_true", help="the DEF is the routed layout: hold utilization from both sides")
    parser.add_argument("--rows-at-most", type=int, metavar="N",
                        help="a partition sized from its own netlist: at most N rows in place of the outline's 139")
    args = parser.parse_args()
    report = Report()
    try:
        masters = read_lef(args.lefs)
        design = read_def(args.def_file)
        settings = read_settings(args.config)
        if args.level == "partition":
            check_partition(design, masters, settings, args.config, args.routed, report, args.rows_at_most)
        else:
            check_top(design, masters, settings, args.config, args.routed, report)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"ERROR  {args.def_file}: can't be checked: {type(error).__name__}: {error}")
        return 2
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} of the checks failed for {args.def_file}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
