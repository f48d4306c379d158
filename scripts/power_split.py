# ============================================================================
# power_split.py  Top-level power and cells by unit and kind
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict


class SplitError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
# The name rules of cell_kinds.tcl in its order, and the wire buffers that
# the repair after detailed routing adds (stages 9_route and 9_eco). Fill,
# taps and clock gates are told by their LEF macro, and synthesis cells
# with a clock pin are the registers.
KIND_RULES = [
    (r"^clkbuf|^clkinv|^clkload", "clock"),
    (r"^hold[0-9]", "hold"),
    (r"^input[0-9]|^output[0-9]", "port"),
    (r"^rebuffer[0-9]|^split[0-9]", "repair"),
    (r"^remap[0-9]", "restructure"),
    (r"^load_slew[0-9]", "slew_load"),
    (r"^max_length[0-9]", "wire_length"),
    (r"^wire[0-9]", "route_wire"),
    (r"^scan_", "scan"),
    (r"^_|\$_|\.|\[", "synthesis"),
]

KINDS = ["register", "logic", "clock", "repair", "slew_load", "wire_length", "route_wire",
         "restructure", "hold", "port", "scan", "tap", "fill"]

REPAIR_KINDS = ["repair", "slew_load", "wire_length", "route_wire"]
ADDED_KINDS = REPAIR_KINDS + ["hold", "port"]
OTHER_KINDS = ["clock", "restructure", "scan"]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
UNITS = ["request inputs", "request registers", "arbiters", "crossbar", "decision",
         "writeback", "result registers", "result outputs", "configuration", "reset",
         "scan", "clock tree", "taps", "fill and decap"]

REGISTER_UNITS = [
    (r"^g_core\[\d+\]\.u_port\.(payload|valid|tile_request|divide_class|config_[a-z_]+)[\[$]",
     "request registers"),
    (r"^g_core\[\d+\]\.u_port\.req_(accept|nack)[\[$]", "decision"),
    (r"^g_core\[\d+\]\.u_port\.res_[a-z_]+[\[$]", "result registers"),
    (r"^g_core\[\d+\]\.u_writeback\.", "writeback"),
    (r"^g_tile\[\d+\]\.u_arbiter\.", "arbiters"),
    (r"^(u_config|g_group\[\d+\]\.(u_group_config|u_launch|u_relay)|u_read_[a-z]+)\.", "configuration"),
    (r"^u_reset\.", "reset"),
    (r"^scan_lockup_(in|out)_\d+$", "scan"),
]

# Logic in front of a register's data pin takes the register's unit,
# except at the request and result registers.
DATA_UNITS = {"request registers": "request inputs", "result registers": "writeback"}

SCAN_PINS = {"SI", "SE"}

TILE_INPUTS = [
    (r"^in_", "crossbar"),
    (r"^out_pop$", "writeback"),
    (r"^fence_req$", "arbiters"),
    (r"^rst_n$", "reset"),
    (r"^scan_(in|en)$", "scan"),
    (r"^core_clk$", "clock tree"),
]

OUTPUT_PORTS = [
    (r"^req_(accept|nack)$", "decision"),
    (r"^res_", "result outputs"),
    (r"^scan_out$", "scan"),
]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
REGIONS = ["north band", "spine", "south band", "west margin", "channel", "over a tile"]
PATH_UNITS = ["request inputs", "crossbar", "decision", "writeback", "result outputs"]


def match_rule(rules, name):
    for pattern, value in rules:
        if re.search(pattern, name):
            return value
    return None


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def first(names):
    return "%d, first %s" % (len(names), sorted(names)[0])


# ----------------------------------------------------------------------------
# LEF macros
# ----------------------------------------------------------------------------
def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macro = {"class": "", "size": None, "pins": {}}
                masters[name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = None
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                macro["pins"][pin][words[0].lower()] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
    if macro is not None:
        raise SplitError("LEF %s ends inside macro %s" % (path, name))


def is_clocked(master):
    return any(pin["use"] == "CLOCK" for pin in master["pins"].values())


# ----------------------------------------------------------------------------
# Power run
# ----------------------------------------------------------------------------
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    rows = {}
    with open(path) as source:
        if source.readline().rstrip("\n").split("\t") != COLUMNS:
            raise SplitError("%s has no power table header" % path)
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SplitError("%s line %d has %d fields" % (path, number, len(fields)))
            try:
                power = [float(value) for value in fields[2:]]
            except ValueError:
                raise SplitError("%s line %d holds a power that is no number" % (path, number))
            if fields[0] in rows:
                raise SplitError("%s line %d repeats instance %s" % (path, number, fields[0]))
            # Totals are written in single precision, up to about 1e-7 off
            # their parts.
            if abs(power[3] - sum(power[:3])) > 1e-6 * abs(power[3]) + 1e-15:
                raise SplitError("%s line %d: total is not the sum of its parts" % (path, number))
            rows[fields[0]] = (fields[1], power)
    if not rows:
        raise SplitError("%s holds no instances" % path)
    return rows


def check_power_log(path):
    with open(path) as source:
        lines = source.read().splitlines()
    if "SCRIPT FINISHED" not in lines:
        raise SplitError("power run %s did not finish" % path)
    for line in lines:
        if line.startswith("Error:") or line.startswith("NO LIBERTY"):
            raise SplitError("power run %s: %s" % (path, line))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
CONNECTION = r"\.(\w+)\s*\(([^()]*)\)"


def expand(expression, vectors):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}") or "{" in expression[1:-1]:
            raise SplitError("concatenation %s not read" % expression[:40])
        nets = []
        for part in expression[1:-1].split(","):
            nets.extend(expand(part, vectors))
        return nets
    constant = re.fullmatch(r"(\d+)'[bBhHdD][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return [None] * int(constant.group(1))
    selection = re.fullmatch(IDENTIFIER + r"\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not selection:
        raise SplitError("net %s not read" % expression[:40])
    name, high, low = selection.groups()
    name = name.lstrip("\\")
    if high is None and name not in vectors:
        return [name]
    if high is None:
        high, low = vectors[name]
    elif low is None:
        return ["%s[%s]" % (name, high)]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    module = None
    ended = False
    ports = {}
    vectors = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if ended or (statement.startswith("endmodule") and statement != "endmodule"):
            raise SplitError("netlist %s holds more than one module" % path)
        if statement == "endmodule":
            ended = True
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            header = re.match(r"module\s+(\S+?)\s*\(", statement)
            if header is None:
                raise SplitError("module header of %s not read" % path)
            module = header.group(1)
            continue
        if keyword in ("input", "output", "inout", "wire"):
            declaration = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            if not declaration:
                raise SplitError("declaration %s not read" % statement[:40])
            high, low, names = declaration.groups()
            for name in (name.strip().lstrip("\\") for name in names.split(",")):
                if high is not None:
                    vectors[name] = (int(high), int(low))
                if keyword != "wire":
                    for bit in expand(name, vectors):
                        ports[bit] = keyword
            continue
        instance = re.fullmatch(r"([A-Za-z_][\w$]*)\s+" + IDENTIFIER + r"\s*\((.*)\)", statement, flags=re.S)
        if not instance:
            raise SplitError("netlist statement %s not read" % statement[:40])
        cell, name, body = instance.groups()
        name = name.lstrip("\\")
        if re.sub(CONNECTION, "", body).strip(" \t\n,"):
            raise SplitError("connections of %s not read" % name)
        if name in instances:
            raise SplitError("netlist repeats instance %s" % name)
        instances[name] = (cell, [(pin, expand(expression, vectors))
                                  for pin, expression in re.findall(CONNECTION, body)])
    if module is None or not ended:
        raise SplitError("netlist %s holds no whole module" % path)
    return module, ports, instances


# A bus pin of a macro is listed bit by bit in its LEF, and a concatenation
# on it runs from the highest bit down.
def pin_bits(master, pin, nets, instance):
    if pin in master["pins"]:
        if len(nets) > 1:
            raise SplitError("%s pin %s takes %d nets" % (instance, pin, len(nets)))
        return list(zip([pin], nets))
    width = len([name for name in master["pins"] if bus_name(name) == pin and name != pin])
    if width == 0 or len(nets) not in (0, width):
        raise SplitError("%s pin %s does not fit its macro" % (instance, pin))
    return [("%s[%d]" % (pin, width - 1 - index), net) for index, net in enumerate(nets)]


def connect(ports, instances, masters):
    drivers = {}
    loaded = set()
    inputs = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = "port"
        elif direction == "output":
            loaded.add(port)
        else:
            raise SplitError("port %s is an %s" % (port, direction))
    for name, (cell, connections) in instances.items():
        master = masters[cell]
        for pin, nets in connections:
            for bit, net in pin_bits(master, pin, nets, name):
                if net is None:
                    continue
                direction = master["pins"][bit]["direction"]
                if direction == "OUTPUT":
                    if net in drivers:
                        raise SplitError("net %s is driven by %s and %s" % (net, drivers[net], name))
                    drivers[net] = name
                elif direction == "INPUT":
                    loaded.add(net)
                    inputs[name].append((bit, net))
                else:
                    raise SplitError("%s pin %s has direction %r" % (name, bit, direction))
    undriven = [net for net in loaded if net not in drivers]
    if undriven:
        raise SplitError("nets with no driver: %s" % first(undriven))
    return drivers, inputs


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_def(path):
    components = {}
    units = None
    count = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                count = int(line.split()[1])
                break
        statement = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if words[0] != "-" or not placed:
                raise SplitError("DEF component %s is not placed" % " ".join(words[:3]))
            at = placed[0]
            components[words[1].replace("\\", "")] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
        else:
            raise SplitError("DEF %s has no end of components" % path)
    if units is None or count != len(components):
        raise SplitError("DEF %s: %s components listed, %d read" % (path, count, len(components)))
    return units, components


def box(component, master, units):
    _, x, y, orientation = component
    width, height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


# A tile row spans its tiles' heights, the spine lies between the rows and
# a band beyond each. Channel 0 lies west of the first tile, as wide as the
# gap between tiles, and the west margin lies west of it.
def floorplan_regions(tile_boxes):
    rows = defaultdict(list)
    for tile in tile_boxes:
        rows[tile[1]].append(tile)
    if len(rows) != 2:
        raise SplitError("tiles lie in %d rows, 2 expected" % len(rows))
    south, north = (rows[y] for y in sorted(rows))
    gaps = []
    for row in (north, south):
        spans = sorted((tile[0], tile[2]) for tile in row)
        gaps += [right[0] - left[1] for left, right in zip(spans, spans[1:])]
    if not gaps or min(gaps) <= 0:
        raise SplitError("tiles of a row touch or overlap")
    bounds = {
        "north": (min(tile[1] for tile in north), max(tile[3] for tile in north)),
        "south": (min(tile[1] for tile in south), max(tile[3] for tile in south)),
        "channel": min(gaps),
        "west": min(tile[0] for tile in tile_boxes) - min(gaps),
    }
    if bounds["south"][1] > bounds["north"][0]:
        raise SplitError("tile rows overlap")

    def region(x, y):
        if y >= bounds["north"][1]:
            return "north band"
        if y < bounds["south"][0]:
            return "south band"
        if bounds["south"][1] <= y < bounds["north"][0]:
            return "spine"
        row = north if y >= bounds["north"][0] else south
        if any(tile[0] <= x < tile[2] for tile in row):
            return "over a tile"
        return "west margin" if x < bounds["west"] else "channel"

    return bounds, region


# ----------------------------------------------------------------------------
# Kinds and units
# ----------------------------------------------------------------------------
def cell_kinds(power, masters, tile):
    kinds = {}
    unknown = []
    for name, (cell, _) in power.items():
        master = masters[cell]
        if cell == tile:
            continue
        if master["class"] == "CORE SPACER":
            kinds[name] = "fill"
        elif master["class"] == "CORE WELLTAP":
            kinds[name] = "tap"
        elif cell.startswith("ICG"):
            kinds[name] = "clock"
        else:
            kind = match_rule(KIND_RULES, name)
            if kind is None:
                unknown.append(name)
            elif kind == "synthesis":
                kinds[name] = "register" if is_clocked(master) else "logic"
            else:
                kinds[name] = kind
    if unknown:
        raise SplitError("cells of no known kind: %s" % first(unknown))
    return kinds


def register_field(name):
    field = re.sub(r"^g_\w+\[\d+\]\.", "", name)
    return re.sub(r"(\[\d+\])?\$.*$|_\d+$", "", field)


def cell_units(instances, masters, ports, kinds, tile):
    drivers, inputs = connect(ports, instances, masters)
    problems = []

    def is_register(name):
        cell = instances[name][0]
        return cell != tile and not cell.startswith("ICG") and is_clocked(masters[cell])

    # Registers
    unit_of = {}
    for name in instances:
        if is_register(name):
            unit = match_rule(REGISTER_UNITS, name)
            if unit is None:
                problems.append(name)
            else:
                unit_of[name] = unit
    if problems:
        raise SplitError("registers of no unit: %s" % first(problems))

    # Clock tree
    # The walk goes back from clock pins through cells of one input only, so
    # the enable logic of a clock gate stays with its endpoint.
    clock_nets = []
    for name, pins in inputs.items():
        cell = instances[name][0]
        for bit, net in pins:
            if cell == tile:
                clock = match_rule(TILE_INPUTS, bus_name(bit)) == "clock tree"
            else:
                clock = masters[cell]["pins"][bit]["use"] == "CLOCK"
            if clock:
                clock_nets.append(net)
    seen = set()
    while clock_nets:
        net = clock_nets.pop()
        driver = drivers[net]
        if net in seen or driver == "port" or driver in unit_of or instances[driver][0] == tile:
            continue
        seen.add(net)
        unit_of[driver] = "clock tree"
        if len(inputs[driver]) == 1:
            clock_nets.append(inputs[driver][0][1])
    for name in instances:
        if kinds.get(name) == "clock":
            unit_of.setdefault(name, "clock tree")

    # Endpoints
    endpoints = defaultdict(list)
    for name, pins in inputs.items():
        cell = instances[name][0]
        if cell == tile:
            for bit, net in pins:
                unit = match_rule(TILE_INPUTS, bus_name(bit))
                if unit is None:
                    problems.append("tile pin " + bit)
                elif unit != "clock tree":
                    endpoints[net].append((UNITS.index(unit), "tile " + bus_name(bit)))
        elif is_register(name):
            for bit, net in pins:
                if masters[cell]["pins"][bit]["use"] == "CLOCK":
                    continue
                unit = "scan" if bit in SCAN_PINS else DATA_UNITS.get(unit_of[name], unit_of[name])
                endpoints[net].append((UNITS.index(unit), "%s %s" % (register_field(name), bit)))
    for port, direction in ports.items():
        if direction == "output":
            unit = match_rule(OUTPUT_PORTS, bus_name(port))
            if unit is None:
                problems.append("output port " + port)
            else:
                endpoints[port].append((UNITS.index(unit), "port " + bus_name(port)))
    if problems:
        raise SplitError("endpoints of no unit: %s" % first(problems))

    # Walk back from the endpoints
    # Each step back through a cell is one level, and a cell takes the unit
    # of its nearest endpoint. A tie goes to the unit listed first in UNITS,
    # then to the endpoint name that sorts first.
    stops = set(unit_of)

    def walkable(driver):
        return driver != "port" and driver not in stops and instances[driver][0] != tile

    def walk(targets):
        frontier = {}
        for net, reached in targets.items():
            driver = drivers[net]
            if walkable(driver):
                frontier[driver] = min(reached + [frontier.get(driver, reached[0])])
        found = {}
        level = 1
        while frontier:
            for name, best in frontier.items():
                found[name] = (best, level)
            following = {}
            for name, best in frontier.items():
                for _, net in inputs[name]:
                    driver = drivers[net]
                    if walkable(driver) and driver not in found:
                        following[driver] = min(best, following.get(driver, best))
            frontier = following
            level += 1
        return found

    # Scan inputs hang on the outputs of functional registers, so a buffer
    # that drives a scan input often carries data on to a farther functional
    # endpoint as well. Functional endpoints are walked first, and only the
    # cells that reach none of them take the unit of a scan endpoint.
    scan = UNITS.index("scan")
    functional = {}
    for net, reached in endpoints.items():
        kept = [target for target in reached if target[0] != scan]
        if kept:
            functional[net] = kept
    found = walk(endpoints)
    found.update(walk(functional))

    label_of = {}
    level_of = {}
    for name, ((unit, label), level) in found.items():
        unit_of[name] = UNITS[unit]
        label_of[name] = label
        level_of[name] = level

    unassigned = [name for name in instances if name not in unit_of and instances[name][0] != tile]
    if unassigned:
        raise SplitError("cells that reach no endpoint: %s" % first(unassigned))
    return unit_of, label_of, level_of


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(headings, rows):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    lines = []
    for row in cells:
        lines.append((row[0].ljust(widths[0])
                      + "".join("  " + value.rjust(width) for value, width in zip(row[1:], widths[1:]))).rstrip())
    lines.insert(1, "-" * len(lines[0]))
    return lines + [""]


def mw(watts):
    return "%.3f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="smelt_fpu", choices=["smelt_fpu"])
    parser.add_argument("--tile", default="fpu_tile")
    parser.add_argument("--power", required=True)
    parser.add_argument("--power-log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    tile = arguments.tile

    # Inputs
    masters = {}
    for path in arguments.lef + [arguments.tile_lef]:
        read_lef(path, masters)
    if tile not in masters:
        raise SplitError("no macro %s in %s" % (tile, arguments.tile_lef))
    check_power_log(arguments.power_log)
    power = read_power(arguments.power)
    module, ports, instances = read_netlist(arguments.netlist)
    if module != arguments.design:
        raise SplitError("netlist module is %s, not %s" % (module, arguments.design))
    units_per_micron, components = read_def(arguments.layout)

    # Same instances in all three
    unknown = [name for name, (cell, _) in power.items() if cell not in masters]
    if unknown:
        raise SplitError("power table cells in no LEF: %s" % first(unknown))
    physical = {name for name, (cell, _) in power.items()
                if masters[cell]["class"] in ("CORE SPACER", "CORE WELLTAP")}
    missing = set(power) - physical - set(instances)
    if missing:
        raise SplitError("power table instances not in the netlist: %s" % first(missing))
    missing = set(instances) - set(power)
    if missing:
        raise SplitError("netlist instances with no power row: %s" % first(missing))
    differ = [name for name, (cell, _) in instances.items() if power[name][0] != cell]
    if differ:
        raise SplitError("instances of another cell in the netlist than in the power table: %s" % first(differ))
    differ = set(components) ^ set(power)
    if differ:
        raise SplitError("instances in only one of the DEF and the power table: %s" % first(differ))
    differ = [name for name, component in components.items() if component[0] != power[name][0]]
    if differ:
        raise SplitError("instances of another cell in the DEF than in the power table: %s" % first(differ))

    # Split
    kinds = cell_kinds(power, masters, tile)
    unit_of, label_of, level_of = cell_units(instances, masters, ports, kinds, tile)
    for name, kind in kinds.items():
        if kind == "tap":
            unit_of[name] = "taps"
        elif kind == "fill":
            unit_of[name] = "fill and decap"
    tiles = sorted(name for name, (cell, _) in power.items() if cell == tile)
    bounds, region = floorplan_regions([box(components[name], masters[tile], units_per_micron) for name in tiles])
    region_of = {}
    for name, kind in kinds.items():
        if kind != "fill":
            left, bottom, right, top = box(components[name], masters[power[name][0]], units_per_micron)
            region_of[name] = region((left + right) / 2, (bottom + top) / 2)

    # Totals
    counts = defaultdict(Counter)
    watts = defaultdict(lambda: defaultdict(float))
    parts = defaultdict(lambda: [0.0] * 4)
    for name, kind in kinds.items():
        unit = unit_of[name]
        counts[unit][kind] += 1
        watts[unit][kind] += power[name][1][3]
        for index, value in enumerate(power[name][1]):
            parts[unit][index] += value
    own = [name for name in power if power[name][0] != tile]
    expected = [sum(power[name][1][index] for name in own) for index in range(4)]
    split = [sum(parts[unit][index] for unit in parts) for index in range(4)]
    cells = sum(sum(counter.values()) for counter in counts.values())
    if cells != len(own):
        raise SplitError("%d cells split, %d in the power table" % (cells, len(own)))
    for index, column in enumerate(COLUMNS[2:]):
        if abs(split[index] - expected[index]) > 1e-9 * abs(expected[index]) + 1e-15:
            raise SplitError("%s is %.9g W split, %.9g W in the power table" % (column, split[index], expected[index]))
    total_w = expected[3]
    units = [unit for unit in UNITS if counts[unit]]
    kinds_used = [kind for kind in KINDS if any(counts[unit][kind] for unit in units)]

    def kind_sum(selection):
        return (sum(counts[unit][kind] for unit in units for kind in selection),
                mw(sum(watts[unit][kind] for unit in units for kind in selection)))

    # Tables
    lines = ["Power and cells of %s by unit and kind" % arguments.design, ""]
    lines.append("The power table is %s, with %d rows of which %d are tiles at 0 W."
                 % (arguments.power, len(power), len(tiles)))
    lines.append("Connections are read from %s and positions from %s." % (arguments.netlist, arguments.layout))
    lines.append("The kinds are the registers and logic of synthesis, the clock tree, repair (rebuffer and")
    lines.append("split), slew_load, wire_length, route_wire (wire buffers after routing), restructure (remap),")
    lines.append("hold cells, port buffers, scan additions, taps and row ends, and fill and decap.")
    lines.append("Each cell but a register takes the unit of the nearest functional endpoint that it drives,")
    lines.append("and a cell that drives only scan inputs the scan unit.")
    lines.append("")

    lines.append("1. Cells by unit and kind are given in the following table.")
    rows = [[unit] + [counts[unit][kind] for kind in kinds_used] + [sum(counts[unit].values())] for unit in units]
    rows.append(["total"] + [kind_sum([kind])[0] for kind in kinds_used] + [len(own)])
    lines += table(["unit"] + kinds_used + ["all"], rows)

    lines.append("2. Power by unit and kind in mW is given in the following table, with each unit's parts.")
    rows = [[unit] + [mw(watts[unit][kind]) for kind in kinds_used] + [mw(value) for value in parts[unit]]
            + ["%.1f" % (100 * parts[unit][3] / total_w)] for unit in units]
    rows.append(["total"] + [kind_sum([kind])[1] for kind in kinds_used] + [mw(value) for value in split] + ["100.0"])
    lines += table(["unit"] + kinds_used + ["internal", "switching", "leakage", "total", "%"], rows)

    lines.append("3. Cells added by the flow and placed instances are given in the following table. Placed")
    lines.append("instances are counted as scripts/targets.tcl counts them, with taps and without fill.")
    lines.append("Repair buffers are those of setup repair, slew and load, wire length and routed wires.")
    lines.append("Other flow cells are the clock tree, restructured logic and scan additions.")
    rows = [["repair buffers", *kind_sum(REPAIR_KINDS)],
            ["hold cells", *kind_sum(["hold"])],
            ["port buffers", *kind_sum(["port"])],
            ["added by the flow", *kind_sum(ADDED_KINDS)],
            ["other flow cells", *kind_sum(OTHER_KINDS)],
            ["synthesis", *kind_sum(["register", "logic"])],
            ["standard cells", *kind_sum([kind for kind in KINDS if kind not in ("tap", "fill")])],
            ["taps and row ends", *kind_sum(["tap"])],
            ["placed instances", *kind_sum([kind for kind in KINDS if kind != "fill"])],
            ["fill and decap", *kind_sum(["fill"])]]
    lines += table(["cells", "count", "mW"], rows)

    hold = [name for name, kind in kinds.items() if kind == "hold"]
    lines.append("4. Hold cells by the unit of their endpoint and by region are given in the following table.")
    by_unit = defaultdict(Counter)
    for name in hold:
        by_unit[unit_of[name]][region_of[name]] += 1
    regions = [place for place in REGIONS if any(by_unit[unit][place] for unit in by_unit)]
    rows = [[unit] + [by_unit[unit][place] for place in regions] + [sum(by_unit[unit].values())]
            for unit in UNITS if by_unit[unit]]
    rows.append(["total"] + [sum(by_unit[unit][place] for unit in by_unit) for place in regions] + [len(hold)])
    lines += table(["endpoint unit"] + regions + ["all"], rows)

    lines.append("Hold cells by endpoint (a register field and pin, a tile pin or an output port) are given in")
    lines.append("the following table, with the mean level, the number of cells from hold cell to endpoint.")
    levels = defaultdict(list)
    endpoint_unit = {}
    for name in hold:
        levels[label_of.get(name, "clock")].append(level_of.get(name, 0))
        endpoint_unit[label_of.get(name, "clock")] = unit_of[name]
    rows = [[label, endpoint_unit[label], len(found), "%.1f" % (sum(found) / len(found))]
            for label, found in sorted(levels.items(), key=lambda item: (-len(item[1]), item[0]))]
    lines += table(["endpoint", "unit", "cells", "level"], rows)

    lines.append("5. Repair buffers (rebuffer and split) of the request, crossbar and result paths are given")
    lines.append("by region in the following table, with their power in mW. A cell lies where its centre is.")
    lines.append("From the tile instances, the tile rows span y %.3f to %.3f um (north) and %.3f to %.3f um"
                 % (bounds["north"] + bounds["south"]))
    lines.append("(south), channels are %.3f um wide and the west margin ends at x %.3f um."
                 % (bounds["channel"], bounds["west"]))
    repair = defaultdict(Counter)
    repair_w = defaultdict(float)
    for name, kind in kinds.items():
        if kind == "repair":
            unit = unit_of[name] if unit_of[name] in PATH_UNITS else "other units"
            repair[unit][region_of[name]] += 1
            repair_w[unit] += power[name][1][3]
    regions = [place for place in REGIONS if any(repair[unit][place] for unit in repair)]
    rows = [[unit] + [repair[unit][place] for place in regions] + [sum(repair[unit].values()), mw(repair_w[unit])]
            for unit in PATH_UNITS + ["other units"]]
    rows.append(["total"] + [sum(repair[unit][place] for unit in repair) for place in regions]
                + [kind_sum(["repair"])[0], mw(sum(repair_w.values()))])
    lines += table(["unit"] + regions + ["all", "mW"], rows)

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines))
    placed = kind_sum([kind for kind in KINDS if kind != "fill"])[0]
    print("SPLIT %s PASS %d placed instances, %d cells with fill, %s mW in %d units"
          % (arguments.design, placed, len(own), mw(total_w), len(units)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SplitError, ValueError, KeyError, IndexError) as error:
        print("SPLIT smelt_fpu FAIL %s" % error)
        sys.exit(1)
