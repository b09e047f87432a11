#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare cells, their ties and their reach
# ==============================================================================

import argparse
import csv
import re
import sys
import time
from pathlib import Path

# ------------------------------------------------------------------------------
#  Spare set
# ------------------------------------------------------------------------------
# The set, masters and reaches are the specification's (specification,
# section 14). Reach is the Manhattan distance, centre to centre, within which
# every logic cell must find a spare of the type. Ties have no reach.
#   type          kind       master             count  reach (um)
SPARE_SET = (
    ("inv",        "gate",    "sg13g2_inv_2",     2,     100.0),
    ("nand2",      "gate",    "sg13g2_nand2_1",   2,     100.0),
    ("nor2",       "gate",    "sg13g2_nor2_1",    2,     100.0),
    ("a21oi",      "gate",    "sg13g2_a21oi_1",   1,     100.0),
    ("o21ai",      "gate",    "sg13g2_o21ai_1",   1,     100.0),
    ("buf",        "gate",    "sg13g2_buf_2",     1,     100.0),
    ("tie_low",    "gate",    "sg13g2_tielo",     3,     None),
    ("and2",       "cluster", "sg13g2_and2_1",    1,     200.0),
    ("or2",        "cluster", "sg13g2_or2_1",     1,     200.0),
    ("xor2",       "cluster", "sg13g2_xor2_1",    1,     200.0),
    ("xnor2",      "cluster", "sg13g2_xnor2_1",   1,     200.0),
    ("mux2",       "cluster", "sg13g2_mux2_1",    1,     200.0),
    ("nor2b",      "cluster", "sg13g2_nor2b_1",   1,     200.0),
    ("clock_gate", "cluster", "sg13g2_slgcp_1",   1,     200.0),
    ("flop",       "cluster", "sg13g2_sdfrbp_1",  2,     200.0),
    ("tie_low",    "cluster", "sg13g2_tielo",     2,     None),
    ("tie_high",   "cluster", "sg13g2_tiehi",     1,     None),
)

# Group names are the prefix and a zero-padded index, then the role.
KINDS = {"gate": ("spare_g", 3), "cluster": ("spare_c", 2)}
SPARE_PREFIX = "spare_"

# The Liberty fanout limit holds on tie nets too.
TIE_FANOUT = 8
TIE_PINS = {"tie_low": "L_LO", "tie_high": "L_HI"}
TIE_NETS = {"tie_low": "low", "tie_high": "high"}

# A cluster is placed about 40 um from its gate group.
CLUSTER_DISTANCE_LIMIT = 60.0

# Inputs of the clock gate and the flops that are not tied low. Timing sees
# no clock through a gate whose enable is tied low, so the flops take the clk
# tree directly and the gate's GCLK stays open (specification, section 14).
SPECIAL_INPUTS = {
    "clock_gate": {"CLK": "clock", "SCE": "scan enable"},
    "flop": {"RESET_B": "tie_high", "CLK": "clock", "SCE": "scan enable", "SCD": "scan chain"},
}
SPECIAL_OUTPUTS = {"flop": {"Q"}}

CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN_PORT = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT_PORT = re.compile(r"^scan_out\[\d+\]$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
BUFFER_OR_INVERTER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
ANTENNA = "sg13g2_antennanp"
TRACE_DEPTH = 64
BUCKETS_PER_REACH = 4
BEYOND_LISTED = 12

# Bad input
CUT_SIZE = 300.0

REACH_FAILURE = "FAIL reach:"


def fail_exit(text):
    print(f"check_spares: {text}", file=sys.stderr)
    return 2


# ------------------------------------------------------------------------------
#  LEF reader
# ------------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


def read_lef(path, macros, sites):
    macro = None
    site = None
    pin = None
    direction = use = None
    for line in open(path, encoding="latin-1"):
        words = line.split()
        if not words:
            continue
        key = words[0]
        # Property definitions also begin with MACRO, but end with ';'.
        if macro is None and site is None:
            if key == "MACRO" and len(words) > 1 and words[-1] != ";":
                macro = Macro(words[1])
            elif key == "SITE" and len(words) > 1 and words[-1] != ";":
                site = [words[1], None]
            continue
        if site is not None:
            if key == "SIZE" and len(words) >= 4:
                site[1] = (float(words[1]), float(words[3]))
            elif key == "END" and len(words) > 1 and words[1] == site[0]:
                if site[1]:
                    sites[site[0]] = site[1]
                site = None
            continue
        if pin is not None:
            if key == "DIRECTION" and len(words) > 1:
                direction = words[1]
            elif key == "USE" and len(words) > 1:
                use = words[1]
            elif key == "END" and len(words) > 1 and words[1] == pin:
                macro.pins[pin] = (direction, use)
                pin = None
            continue
        if key == "CLASS":
            macro.kind = " ".join(w for w in words[1:] if w != ";")
        elif key == "SIZE" and len(words) >= 4:
            macro.width, macro.height = float(words[1]), float(words[3])
        elif key == "PIN" and len(words) > 1:
            pin = words[1]
            direction = use = None
        elif key == "END" and len(words) > 1 and words[1] == macro.name:
            macros[macro.name] = macro
            macro = None


# ------------------------------------------------------------------------------
#  DEF reader
# ------------------------------------------------------------------------------
# Only the statements that the check needs are read. Wiring after the first
# '+' of a net is skipped line by line up to its ';'.
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS",
    "GROUPS", "STYLES", "FILLS", "SLOTS", "SCANCHAINS",
}
SKIPPED_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
    "NAMESCASESENSITIVE",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER",
                     "MASKSHIFT", "UNPLACED"}


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.problems = []

    def problem(self, number, text):
        self.problems.append(f"line {number}: {text}")


def statements(numbered, end_key):
    """Statements of a section as (line number, tokens), up to END end_key."""
    tokens = []
    start = None
    for number, line in numbered:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END" and len(words) > 1 and words[1] == end_key:
            return
        if start is None:
            start = number
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
            start = None
    raise EOFError(f"no END {end_key}")


def read_components(design, numbered, number, words):
    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
    count = 0
    for start, tokens in statements(numbered, "COMPONENTS"):
        count += 1
        if tokens[0] != "-" or len(tokens) < 4:
            design.problem(start, f"unparsed component {' '.join(tokens[:6])}")
            continue
        name, master = tokens[1], tokens[2]
        place = None
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] != "+" or index + 1 >= len(tokens):
                design.problem(start, f"unparsed option of component {name}: {tokens[index]}")
                break
            key = tokens[index + 1]
            if key in PLACEMENTS:
                try:
                    if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                        raise ValueError
                    place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6], key)
                except (ValueError, IndexError):
                    design.problem(start, f"unparsed placement of component {name}")
                    break
                index += 7
                continue
            if key not in COMPONENT_OPTIONS:
                design.problem(start, f"unparsed option of component {name}: + {key}")
                break
            index += 2
            while index < len(tokens) - 1 and tokens[index] != "+":
                index += 1
        if place is None:
            design.problem(start, f"component {name} has no placement")
            continue
        if name in design.components:
            design.problem(start, f"component {name} is defined twice")
        design.components[name] = (master,) + place
    if declared != count:
        design.problem(number, f"COMPONENTS declares {declared}, {count} read")


def read_pins(design, numbered, number, words):
    for start, tokens in statements(numbered, "PINS"):
        if tokens[0] != "-" or len(tokens) < 3:
            design.problem(start, f"unparsed pin {' '.join(tokens[:6])}")
            continue
        direction = "INPUT"
        for index, token in enumerate(tokens[:-1]):
            if token == "DIRECTION":
                direction = tokens[index + 1]
                break
        design.ports[tokens[1]] = direction


def read_nets(design, numbered, number, words):
    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
    count = 0
    nets = design.nets
    pin_nets = design.pin_nets
    name = None
    connections = None
    in_wiring = False
    start = number
    for number, line in numbered:
        if in_wiring:
            if line.rstrip().endswith(";"):
                in_wiring = False
                name = None
            continue
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END":
                if len(words) < 2 or words[1] != "NETS":
                    design.problem(number, "unparsed END in NETS")
                if declared != count:
                    design.problem(start, f"NETS declares {declared}, {count} read")
                return
            if words[0] != "-" or len(words) < 2:
                design.problem(number, f"unparsed net statement {' '.join(words[:4])}")
                continue
            name = words[1]
            if name in nets:
                design.problem(number, f"net {name} is defined twice")
            connections = []
            nets[name] = connections
            count += 1
            index = 2
        else:
            index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 1] == "*":
                    design.problem(number, f"unparsed connection of net {name}")
                    index = len(words)
                    break
                instance, pin = words[index + 1], words[index + 2]
                index += 3
                if words[index] == "+":
                    while index < len(words) and words[index] != ")":
                        index += 1
                if index >= len(words) or words[index] != ")":
                    design.problem(number, f"unparsed connection of net {name}")
                    break
                index += 1
                connections.append((instance, pin))
                key = (instance, pin)
                if key in pin_nets and instance != "PIN":
                    design.problem(number, f"{instance} {pin} is on nets {pin_nets[key]} and {name}")
                pin_nets[key] = name
            elif word == ";":
                name = None
                break
            elif word == "+":
                if words[-1] == ";":
                    name = None
                else:
                    in_wiring = True
                break
            else:
                design.problem(number, f"unparsed word {word} in net {name}")
                break
    raise EOFError("no END NETS")


def read_def(path):
    design = Design(path)
    stream = open(path, encoding="latin-1")
    numbered = enumerate(stream, 1)
    pending = []
    pending_start = 0
    number = 0
    try:
        for number, line in numbered:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if pending:
                pending.extend(words)
                if pending[-1] == ";":
                    header_statement(design, pending_start, pending)
                    pending = []
                continue
            key = words[0]
            if key == "COMPONENTS":
                read_components(design, numbered, number, words)
            elif key == "NETS":
                read_nets(design, numbered, number, words)
            elif key == "PINS":
                read_pins(design, numbered, number, words)
            elif key in SKIPPED_SECTIONS:
                for _, skipped in numbered:
                    parts = skipped.split()
                    if parts[:2] == ["END", key]:
                        break
                else:
                    raise EOFError(f"no END {key}")
            elif key == "END" and words[1:2] == ["DESIGN"]:
                break
            elif words[-1] == ";":
                header_statement(design, number, words)
            else:
                pending = list(words)
                pending_start = number
        else:
            design.problem(number, "no END DESIGN")
    except EOFError as error:
        design.problem("end", str(error))
    finally:
        stream.close()
    if design.units is None:
        design.problem("header", "no UNITS DISTANCE MICRONS")
    if not design.rows:
        design.problem("header", "no ROW")
    return design


def header_statement(design, number, words):
    key = words[0]
    try:
        if key == "UNITS":
            design.units = int(words[3])
        elif key == "DIEAREA":
            points = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
            xs, ys = points[0::2], points[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            row = [words[2], int(words[3]), int(words[4]), 1, 1, 0, 0]
            if len(words) > 9 and words[6] == "DO":
                row[3], row[4] = int(words[7]), int(words[9])
                if len(words) > 12 and words[10] == "STEP":
                    row[5], row[6] = int(words[11]), int(words[12])
            design.rows.append(row)
        elif key == "DESIGN":
            design.name = words[1]
        elif key not in SKIPPED_STATEMENTS:
            design.problem(number, f"unparsed statement {' '.join(words[:4])}")
    except (ValueError, IndexError):
        design.problem(number, f"unparsed statement {' '.join(words[:4])}")


# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------

def cell_box(design, macros, name):
    """Placed box of a component in DEF units, or None for an unknown master."""
    master, x, y, orient, _ = design.components[name]
    macro = macros.get(master)
    if macro is None or macro.width is None:
        return None
    width = round(macro.width * design.units)
    height = round(macro.height * design.units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def um(value, design):
    return value / design.units


def core_box(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        width, height = sites[site]
        x2 = x + max(count_x - 1, 0) * step_x + round(width * design.units)
        y2 = y + max(count_y - 1, 0) * step_y + round(height * design.units)
        boxes.append((x, y, x2, y2))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def ring_keys(key, ring):
    if ring == 0:
        return [key]
    x, y = key
    keys = [(i, y - ring) for i in range(x - ring, x + ring + 1)]
    keys += [(i, y + ring) for i in range(x - ring, x + ring + 1)]
    keys += [(x - ring, j) for j in range(y - ring + 1, y + ring)]
    keys += [(x + ring, j) for j in range(y - ring + 1, y + ring)]
    return keys


def nearest_spares(points, logic, limits, size):
    """Worst distance to the nearest spare of each type, its cell, and the
    cells beyond the type's limit.

    For each bucket of cells a ring search keeps the spares that can be the
    nearest to one of its cells. Cells are measured one by one only in the
    buckets that can hold the worst distance or a cell beyond the limit."""
    buckets = {}
    for x, y, spare_type in points:
        buckets.setdefault((x // size, y // size), []).append((x, y, spare_type))
    cells = {}
    for cell in logic:
        cells.setdefault((cell[0] // size, cell[1] // size), []).append(cell)
    keys = list(buckets) + list(cells)
    span = max(max(k[0] for k in keys) - min(k[0] for k in keys),
               max(k[1] for k in keys) - min(k[1] for k in keys)) + 1

    bounds = {spare_type: [] for spare_type in limits}
    for key in cells:
        x1, y1 = key[0] * size, key[1] * size
        x2, y2 = x1 + size, y1 + size
        upper = {}
        found = []
        for ring in range(span + 1):
            if len(upper) == len(limits) and (ring - 1) * size > max(upper.values()):
                break
            for ring_key in ring_keys(key, ring):
                for px, py, spare_type in buckets.get(ring_key, ()):
                    low = max(0, x1 - px, px - x2) + max(0, y1 - py, py - y2)
                    high = max(px - x1, x2 - px) + max(py - y1, y2 - py)
                    found.append((low, px, py, spare_type))
                    if spare_type not in upper or high < upper[spare_type]:
                        upper[spare_type] = high
        for spare_type, high in upper.items():
            near = [(px, py) for low, px, py, t in found if t == spare_type and low <= high]
            bounds[spare_type].append((high, key, near))

    result = {}
    for spare_type, limit in limits.items():
        worst, worst_cell, beyond = -1, "-", []
        for high, key, near in sorted(bounds[spare_type], key=lambda b: b[0], reverse=True):
            if high <= limit and high < worst:
                break
            for x, y, name in cells[key]:
                distance = min(abs(px - x) + abs(py - y) for px, py in near)
                if distance > worst:
                    worst, worst_cell = distance, name
                if distance > limit:
                    beyond.append((distance, name, x, y))
        result[spare_type] = (max(worst, 0), worst_cell, sorted(beyond, reverse=True))
    return result


# ------------------------------------------------------------------------------
#  Spare groups
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, name, kind, index, prefix):
        self.name = name
        self.kind = kind
        self.index = index
        self.prefix = prefix
        self.cells = {}
        self.box = None


def expected_roles(kind):
    roles = {}
    for spare_type, spare_kind, master, count, _ in SPARE_SET:
        if spare_kind == kind:
            for index in range(count):
                roles[f"{spare_type}_{index}"] = (spare_type, master)
    return roles


ROLES = {kind: expected_roles(kind) for kind in KINDS}
GROUP_NAME = re.compile(r"^spare_([gc])(\d+)_(.+)$")


def collect_groups(design, macros, failures):
    groups = {}
    for name, (master, *_rest) in design.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = GROUP_NAME.match(name)
        kind = {"g": "gate", "c": "cluster"}.get(match.group(1)) if match else None
        if kind is None:
            failures.append(("set", f"{name} belongs to no spare group"))
            continue
        digits, role = match.group(2), match.group(3)
        index = int(digits)
        if digits != f"{index:0{KINDS[kind][1]}d}":
            failures.append(("set", f"{name} has the index {digits}, not {index:0{KINDS[kind][1]}d}"))
            continue
        prefix = f"{KINDS[kind][0]}{digits}_"
        group = groups.setdefault(prefix, Group(prefix[:-1], kind, index, prefix))
        expected = ROLES[kind].get(role)
        if expected is None:
            failures.append(("set", f"{name} has no role of a {kind} group"))
            continue
        if master != expected[1]:
            failures.append(("set", f"{name} is {master}, not {expected[1]}"))
        group.cells[role] = name
        box = cell_box(design, macros, name)
        if box is not None:
            group.box = box if group.box is None else (
                min(group.box[0], box[0]), min(group.box[1], box[1]),
                max(group.box[2], box[2]), max(group.box[3], box[3]))
    for group in sorted(groups.values(), key=lambda g: g.name):
        for role in ROLES[group.kind]:
            if role not in group.cells:
                failures.append(("set", f"{group.name} lacks {role}"))
    for kind in KINDS:
        indices = sorted(group.index for group in groups.values() if group.kind == kind)
        missing = sorted(set(range(len(indices))) - set(indices))
        if missing:
            shown = " ".join(str(index) for index in missing[:20])
            failures.append(("set", f"{kind} group indices are not consecutive from 0: "
                                    f"{len(missing)} missing below {len(indices)} ({shown})"))
    return groups


# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.inverted = {}

    def master(self, instance):
        component = self.design.components.get(instance)
        return component[0] if component else None

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.ports.get(pin), "INOUT")
        macro = self.macros.get(self.master(instance))
        if macro is None or pin not in macro.pins:
            return None
        return macro.pins[pin][0]

    def net(self, instance, pin):
        return self.design.pin_nets.get((instance, pin))

    def loads(self, net):
        return [c for c in self.design.nets.get(net, ()) if self.direction(*c) != "OUTPUT"]

    def trace_source(self, net):
        """First source of a net back through buffers and inverters.

        Returns the source, ("port", name), ("cell", instance, pin) or
        ("problem", text), and the count of inverters passed."""
        path = []
        inverters = 0
        for _ in range(TRACE_DEPTH):
            connections = self.design.nets.get(net, ())
            sources = [c for c in connections if self.direction(*c) == "OUTPUT"]
            if len(sources) != 1:
                return ("problem", f"net {net} has {len(sources)} drivers" + trail(path)), inverters
            instance, pin = sources[0]
            if instance == "PIN":
                return ("port", pin), inverters
            master = self.master(instance) or ""
            if not BUFFER_OR_INVERTER.match(master):
                return ("cell", instance, pin), inverters
            inputs = self.macros[master].inputs()
            upstream = self.net(instance, inputs[0]) if len(inputs) == 1 else None
            if upstream is None:
                return ("problem", f"{instance} ({master}) has no driven input" + trail(path)), inverters
            if INVERTER.match(master):
                inverters += 1
            path.append(instance)
            net = upstream
        return ("problem", f"more than {TRACE_DEPTH} cells back from {net}"), inverters

    def reaches_scan_link(self, net, own):
        """Whether the net reaches a scan flop's SCD or a scan output through
        buffers and an even number of inverters."""
        seen = set()
        frontier = [(net, 0)]
        for _ in range(TRACE_DEPTH):
            following = []
            for current, inverters in frontier:
                if (current, inverters) in seen:
                    continue
                seen.add((current, inverters))
                for instance, pin in self.loads(current):
                    master = self.master(instance) or ""
                    if inverters == 0 and instance == "PIN" and SCAN_OUT_PORT.match(pin):
                        return True
                    if inverters == 0 and pin == "SCD" and SCAN_FLOP.match(master) and instance != own:
                        return True
                    if BUFFER_OR_INVERTER.match(master) and pin in self.macros[master].inputs():
                        output = self.net(instance, self.macros[master].outputs()[0])
                        if output:
                            following.append((output, (inverters + bool(INVERTER.match(master))) % 2))
            if not following:
                return False
            frontier = following
        return False


def trail(path):
    return f" (through {', '.join(path)})" if path else ""


def check_connections(design, macros, groups, failures):
    netlist = Netlist(design, macros)
    rule = "connections"

    for group in sorted(groups.values(), key=lambda g: g.name):
        prefix = group.prefix
        tie_nets = {}
        for role, instance in group.cells.items():
            spare_type = ROLES[group.kind][role][0]
            if spare_type not in TIE_PINS:
                continue
            pin = TIE_PINS[spare_type]
            expected = f"{prefix}{TIE_NETS[spare_type]}_{role.rsplit('_', 1)[1]}"
            net = netlist.net(instance, pin)
            if net is None:
                continue
            if net != expected:
                failures.append((rule, f"{instance} {pin} drives {net}, not {expected}"))
                continue
            tie_nets[net] = spare_type

        # Tie nets
        for net, spare_type in sorted(tie_nets.items()):
            loads = netlist.loads(net)
            if len(loads) > TIE_FANOUT:
                failures.append((rule, f"tie net {net} has {len(loads)} loads, more than {TIE_FANOUT}"))
            for instance, pin in loads:
                if instance not in group.cells.values():
                    failures.append((rule, f"tie net {net} reaches {instance} {pin} outside {group.name}"))

        # Gate pins
        for role, instance in sorted(group.cells.items()):
            spare_type, _ = ROLES[group.kind][role]
            if spare_type in TIE_PINS:
                continue
            macro = macros.get(netlist.master(instance))
            if macro is None:
                continue
            special = SPECIAL_INPUTS.get(spare_type, {})
            for pin in macro.inputs():
                wanted = special.get(pin, "tie_low")
                net = netlist.net(instance, pin)
                if net is None:
                    expected = wanted.replace("_", "-")
                    failures.append((rule, f"{instance} {pin} is open, expected on the {expected} net"))
                    continue
                problem = input_problem(netlist, group, instance, pin, net, wanted, tie_nets)
                if problem:
                    failures.append((rule, f"{instance} {pin} {problem}"))
            for pin in macro.outputs():
                net = netlist.net(instance, pin)
                if pin in SPECIAL_OUTPUTS.get(spare_type, ()):
                    problem = output_problem(netlist, group, instance, pin, net)
                    if problem:
                        failures.append((rule, f"{instance} {pin} {problem}"))
                elif net is not None and len(design.nets.get(net, ())) > 1:
                    others = [" ".join(c) for c in design.nets[net] if c != (instance, pin)]
                    more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                    failures.append((rule, f"{instance} {pin} is not open: net {net} reaches {others[0]}{more}"))
    return netlist.inverted


def input_problem(netlist, group, instance, pin, net, wanted, tie_nets):
    if wanted in ("tie_low", "tie_high"):
        if tie_nets.get(net) != wanted:
            return f"is on {net}, not on a {wanted.replace('_', '-')} net of {group.name}"
        return None

    # Repair puts inverter pairs on long nets, so sources are traced back
    # through inverters as well as buffers, and an even count is required.
    source, inverters = netlist.trace_source(net)
    if wanted == "clock":
        passed = source == ("port", CLOCK_PORT)
        target = f"port {CLOCK_PORT}"
    elif wanted == "scan enable":
        passed = source == ("port", SCAN_ENABLE_PORT)
        target = f"port {SCAN_ENABLE_PORT}"
    elif wanted == "scan chain":
        passed = (source[0] == "port" and bool(SCAN_IN_PORT.match(source[1]))) or (
            source[0] == "cell" and source[2] == "Q" and source[1] != instance
            and bool(SCAN_FLOP.match(netlist.master(source[1]) or "")))
        target = "another scan flop's Q or a scan input"
    else:
        return f"has no rule for {wanted}"
    if not passed:
        return f"is on {net}, which does not trace back to {target}: {describe(source)}"
    if inverters % 2:
        return (f"is on {net}, which traces back to {describe(source)} through an odd number of "
                f"inverters ({inverters})")
    if inverters:
        netlist.inverted[wanted] = netlist.inverted.get(wanted, 0) + 1
    return None


def output_problem(netlist, group, instance, pin, net):
    if pin == "Q":
        if net is None:
            return "is open, expected to drive a scan chain link"
        if not netlist.reaches_scan_link(net, instance):
            return f"drives {net}, which reaches neither a scan flop's SCD nor a scan output"
        return None
    return None


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "cell":
        return f"driven by {source[1]} {source[2]}"
    return source[1]


# ------------------------------------------------------------------------------
#  Reach and cluster places
# ------------------------------------------------------------------------------

def logic_cells(design, macros, boxes):
    cells = []
    for name, (master, *_rest) in design.components.items():
        macro = macros.get(master)
        if name.startswith(SPARE_PREFIX) or macro is None or not macro.kind.startswith("CORE"):
            continue
        if FILLER.match(master) or master == ANTENNA:
            continue
        box = boxes.get(name)
        if box is not None:
            cells.append(centre(box) + (name,))
    return cells


def check_reach(design, groups, boxes, logic, failures):
    rows = []
    for kind in KINDS:
        limits = {}
        reaches = {}
        for spare_type, spare_kind, _, _, reach in SPARE_SET:
            if spare_kind == kind and reach is not None:
                limits[spare_type] = round(reach * design.units)
                reaches[spare_type] = reach
        points = []
        for group in groups.values():
            if group.kind == kind:
                for role, instance in group.cells.items():
                    spare_type = ROLES[kind][role][0]
                    if spare_type in limits and instance in boxes:
                        points.append(centre(boxes[instance]) + (spare_type,))
        present = {point[2] for point in points}
        for spare_type in limits:
            if spare_type not in present:
                failures.append(("reach", f"{REACH_FAILURE} no {spare_type} spare in the layout"))
        size = min(limits.values()) // BUCKETS_PER_REACH
        measured = nearest_spares(points, logic, {t: limits[t] for t in present}, size) if points and logic else {}
        for spare_type, reach in reaches.items():
            if spare_type not in measured:
                rows.append((spare_type, reach, None, "-", []))
                continue
            worst, cell, beyond = measured[spare_type]
            rows.append((spare_type, reach, um(worst, design), cell, beyond))
            if beyond:
                failures.append(("reach", f"{REACH_FAILURE} {len(beyond)} cells lie farther than {reach:.0f} um "
                                          f"from every {spare_type} spare, the worst {um(worst, design):.1f} um "
                                          f"at {cell}"))
    return rows


def check_clusters(design, groups, boxes, failures):
    gates = [g for g in groups.values() if g.kind == "gate"]
    gate_points = {g.name: [centre(boxes[c]) for c in g.cells.values() if c in boxes] for g in gates}
    limit = round(CLUSTER_DISTANCE_LIMIT * design.units)
    worst = None
    for cluster in sorted((g for g in groups.values() if g.kind == "cluster"), key=lambda g: g.name):
        points = [centre(boxes[c]) for c in cluster.cells.values() if c in boxes]
        if not points or not gates:
            failures.append(("clusters", f"{cluster.name} has no gate group to stand beside"))
            continue
        cx, cy = centre(cluster.box)
        near = [g for g in gates if g.box and manhattan(centre(g.box), (cx, cy)) <= 4 * limit] or gates
        best = None
        for gate in near:
            targets = gate_points[gate.name]
            if not targets:
                continue
            distance = max(min(abs(x - tx) + abs(y - ty) for tx, ty in targets) for x, y in points)
            if best is None or distance < best[0]:
                best = (distance, gate.name)
        if best is None:
            failures.append(("clusters", f"{cluster.name} has no placed gate group near it"))
            continue
        distance = um(best[0], design)
        if distance > CLUSTER_DISTANCE_LIMIT:
            failures.append(("clusters", f"{cluster.name} lies {distance:.1f} um from the nearest gate "
                                         f"group {best[1]}, more than {CLUSTER_DISTANCE_LIMIT:.0f} um"))
        if worst is None or distance > worst[0]:
            worst = (distance, cluster.name, best[1])
    return worst


# ------------------------------------------------------------------------------
#  Places file
# ------------------------------------------------------------------------------
PLACES_HEADER = ["group", "kind", "x", "y", "x1", "y1", "x2", "y2"]


def place_rows(design, groups):
    rows = []
    for group in sorted(groups.values(), key=lambda g: (g.kind != "gate", g.index)):
        if group.box is None:
            continue
        x, y = centre(group.box)
        values = [um(x, design), um(y, design)] + [um(v, design) for v in group.box]
        rows.append([group.name, group.kind] + [f"{v:.2f}" for v in values])
    return rows


def write_places(path, def_path, rows):
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/check_spares.py from {def_path}. Do not edit.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(PLACES_HEADER)
        writer.writerows(rows)


def check_places(path, rows, failures):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    table = list(csv.reader(lines))
    if not table or table[0] != PLACES_HEADER:
        failures.append(("places", f"{path} does not start with the header {','.join(PLACES_HEADER)}"))
        return
    recorded = {row[0]: row for row in table[1:]}
    current = {row[0]: row for row in rows}
    for name in sorted(set(recorded) | set(current)):
        if name not in recorded:
            failures.append(("places", f"{name} is not in {path}"))
        elif name not in current:
            failures.append(("places", f"{name} of {path} is not in the layout"))
        elif recorded[name] != current[name]:
            failures.append(("places", f"{name} is {','.join(current[name][1:])} in the layout, "
                                       f"{','.join(recorded[name][1:])} in {path}"))


# ------------------------------------------------------------------------------
#  Bad input
# ------------------------------------------------------------------------------

def densest_box(design, logic, size):
    """Square of the given size, on a 10 um grid, that holds the most logic cells."""
    step = 10 * design.units
    side = round(size * design.units) // step
    counts = {}
    for x, y, _ in logic:
        key = (x // step, y // step)
        counts[key] = counts.get(key, 0) + 1
    core = (min(k[0] for k in counts), min(k[1] for k in counts),
            max(k[0] for k in counts), max(k[1] for k in counts))
    width, height = core[2] - core[0] + 1, core[3] - core[1] + 1
    table = [[0] * (height + 1) for _ in range(width + 1)]
    for i in range(width):
        column, previous = table[i + 1], table[i]
        for j in range(height):
            column[j + 1] = counts.get((core[0] + i, core[1] + j), 0) + column[j] + previous[j + 1] - previous[j]
    best = None
    for i in range(max(width - side, 0) + 1):
        for j in range(max(height - side, 0) + 1):
            i2, j2 = min(i + side, width), min(j + side, height)
            total = table[i2][j2] - table[i][j2] - table[i2][j] + table[i][j]
            if best is None or total > best[0]:
                best = (total, i, j)
    x1, y1 = (core[0] + best[1]) * step, (core[1] + best[2]) * step
    return (x1, y1, x1 + side * step, y1 + side * step), best[0]


def write_cut(source, target, removed):
    """Copy of a DEF without the removed components and their net pins."""
    dropped = 0
    with open(source, encoding="latin-1") as stream, open(target, "w", encoding="latin-1") as out:
        section = None
        kept = []
        statement = []
        for line in stream:
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    kept = []
                else:
                    out.write(line)
                continue
            if not statement and words[:2] == ["END", section]:
                out.write(f"{section} {len(kept)} ;\n")
                out.writelines(kept)
                out.write(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                if statement[0].split()[1] not in removed:
                    kept.append("".join(statement))
            else:
                lines = cut_net(statement, removed)
                if lines is None:
                    dropped += 1
                else:
                    kept.append("".join(lines))
            statement = []
    return dropped


def cut_net(lines, removed):
    """Net lines without the removed pins, or None if no more than a tie driver is left."""
    header = 0
    words = []
    for header, line in enumerate(lines):
        words += line.split()
        if "+" in words or words[-1:] == [";"]:
            break
    name = words[1]
    pairs = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pairs.append(words[index + 1:close])
        index = close + 1
    tail = words[index:]
    if not any(pair[0] in removed for pair in pairs):
        return lines
    pairs = [pair for pair in pairs if pair[0] not in removed]
    if not pairs or (len(pairs) == 1 and pairs[0][1] in TIE_PINS.values()):
        return None
    text = f"    - {name} " + " ".join(f"( {' '.join(pair)} )" for pair in pairs)
    return [" ".join([text] + tail) + "\n"] + lines[header + 1:]


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

def report_lines(args, design, macros, sites, groups, boxes, logic, reach_rows, closest, inverted, failures):
    def area(names):
        return sum(macros[design.components[n][0]].width * macros[design.components[n][0]].height
                   for n in names)

    standard = [n for n, c in design.components.items() if n in boxes
                and macros[c[0]].kind.startswith("CORE") and not FILLER.match(c[0])]
    blocks = [n for n, c in design.components.items() if n in boxes and macros[c[0]].kind.startswith("BLOCK")]
    spare_area = area(n for n in standard if n.startswith(SPARE_PREFIX))
    standard_area, block_area = area(standard), area(blocks)
    die = design.die or (0, 0, 0, 0)
    die_area = um(die[2] - die[0], design) * um(die[3] - die[1], design)
    core_area = 0.0
    if design.rows and all(row[0] in sites for row in design.rows):
        core = core_box(design, sites)
        core_area = um(core[2] - core[0], design) * um(core[3] - core[1], design)

    lines = [f"Spare cells of {design.name or '-'} in {args.def_file}", ""]
    lines.append(f"{'kind':<10} {'groups':>8} {'cells':>8}")
    for kind in KINDS:
        members = [g for g in groups.values() if g.kind == kind]
        lines.append(f"{kind:<10} {len(members):>8} {sum(len(g.cells) for g in members):>8}")
    lines.append("")
    figures = [
        ("spare cell area", f"{spare_area:.1f} um2"),
        ("standard cell area without fillers", f"{standard_area:.1f} um2"),
        ("spare share of standard cell area", f"{100 * spare_area / max(standard_area, 1e-9):.2f} %"),
        ("macro area", f"{block_area:.1f} um2"),
        ("die area", f"{die_area:.1f} um2"),
        ("core area, bounding box of the rows", f"{core_area:.1f} um2"),
        ("utilization without spares",
         f"{100 * (standard_area - spare_area + block_area) / max(core_area, 1e-9):.2f} %"),
        ("utilization with spares", f"{100 * (standard_area + block_area) / max(core_area, 1e-9):.2f} %"),
        ("logic cells measured for reach", f"{len(logic)}"),
    ]
    for wanted in ("clock", "scan enable", "scan chain"):
        figures.append((f"{wanted} pins through inverter pairs", f"{inverted.get(wanted, 0)}"))
    if closest:
        figures.append(("worst cluster distance to a gate group",
                        f"{closest[0]:.1f} um ({closest[1]} to {closest[2]})"))
    lines += [f"{label:<42} {value}" for label, value in figures]
    lines.append("")
    lines.append(f"{'type':<11} {'reach':>7} {'worst':>8} {'beyond':>7}  worst cell")
    for spare_type, reach, worst, cell, beyond in reach_rows:
        shown = ("-", "-") if worst is None else (f"{worst:.1f}", len(beyond))
        lines.append(f"{spare_type:<11} {reach:>7.1f} {shown[0]:>8} {shown[1]:>7}  {cell}")
    lines.append("")

    # Cells beyond the reach
    listed = [(spare_type, entry) for spare_type, _, _, _, beyond in reach_rows
              for entry in beyond[:BEYOND_LISTED]]
    if listed:
        lines.append(f"Cells beyond the reach, at most {BEYOND_LISTED} of each type, farthest first:")
        lines.append(f"{'type':<11} {'distance':>8} {'x':>9} {'y':>9}  {'master':<18} cell")
        for spare_type, (distance, name, x, y) in listed:
            lines.append(f"{spare_type:<11} {um(distance, design):>8.1f} {um(x, design):>9.2f} "
                         f"{um(y, design):>9.2f}  {design.components[name][0]:<18} {name}")
        lines.append("")

    rules = [("DEF", "DEF statements read"), ("set", "spare set"), ("connections", "ties and connections"),
             ("clusters", "clusters beside gate groups"), ("reach", "reach of every type")]
    if args.places:
        rules.append(("places", f"places against {args.places}"))
    for rule, label in rules:
        listed = [text for key, text in failures if key == rule]
        for text in listed:
            lines.append(f"check_spares: {text}" if text.startswith(REACH_FAILURE)
                         else f"check_spares: FAIL {rule}: {text}")
        lines.append(f"check_spares: {'FAIL' if listed else 'PASS'} {label}"
                     + (f", {len(listed)} failures" if listed else ""))
    return lines


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def cut_out(args, design, boxes, logic, started):
    if args.box:
        box = tuple(round(value * design.units) for value in args.box)
        count = sum(1 for x, y, _ in logic if box[0] <= x <= box[2] and box[1] <= y <= box[3])
    else:
        box, count = densest_box(design, logic, CUT_SIZE)
    removed = set()
    for name, cell in boxes.items():
        x, y = centre(cell)
        if name.startswith(SPARE_PREFIX) and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            removed.add(name)
    if not removed:
        return fail_exit("no spare cell lies in the box")
    dropped = write_cut(args.def_file, args.cut_out, removed)
    shown = ", ".join(f"{um(v, design):.1f}" for v in box)
    print(f"check_spares: box ({shown}) um holds {count} logic cells")
    print(f"check_spares: wrote {args.cut_out} without {len(removed)} spare cells and {dropped} nets "
          f"in {time.monotonic() - started:.1f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a DEF layout.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable")
    parser.add_argument("--report", help="report file, besides standard output")
    parser.add_argument("--places", help="places file that the groups must match")
    parser.add_argument("--write-places", help="write the groups' places to this file")
    parser.add_argument("--cut-out", help="write a copy of the DEF without the spares of a box, and stop")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="box of --cut-out in um, by default the densest 300 um square of logic")
    args = parser.parse_args()
    started = time.monotonic()

    # Inputs
    lef_files = []
    for entry in args.lef:
        path = Path(entry)
        lef_files.extend(sorted(path.glob("*.lef")) if path.is_dir() else [path])
    if not lef_files:
        return fail_exit("no LEF file given")
    for path in lef_files + [Path(args.def_file)] + ([Path(args.places)] if args.places else []):
        if not path.is_file():
            return fail_exit(f"{path} is missing")
    macros, sites = {}, {}
    for path in lef_files:
        read_lef(path, macros, sites)
    design = read_def(args.def_file)
    read_time = time.monotonic() - started

    failures = [("DEF", problem) for problem in design.problems]
    if design.units is None or not design.components:
        for rule, text in failures + [("DEF", "no placed component")]:
            print(f"check_spares: FAIL {rule}: {text}")
        return 1
    unknown = sorted({c[0] for c in design.components.values()
                      if c[0] not in macros or macros[c[0]].width is None})
    for master in unknown:
        failures.append(("DEF", f"master {master} is in no LEF file"))
    for site in sorted({row[0] for row in design.rows if row[0] not in sites}):
        failures.append(("DEF", f"row site {site} is in no LEF file"))
    boxes = {}
    for name in design.components:
        box = cell_box(design, macros, name)
        if box is not None:
            boxes[name] = box
    logic = logic_cells(design, macros, boxes)

    if args.cut_out:
        if failures:
            for rule, text in failures:
                print(f"check_spares: FAIL {rule}: {text}")
            return fail_exit(f"{args.def_file} is not cut, since it does not read cleanly")
        return cut_out(args, design, boxes, logic, started)

    # Checks
    groups = collect_groups(design, macros, failures)
    if not groups:
        failures.append(("set", f"no spare cell in {args.def_file}"))
        failures.append(("connections", "no spare group to check"))
        failures.append(("clusters", "no spare group to check"))
    if not logic:
        failures.append(("reach", f"{REACH_FAILURE} no logic cell to measure"))
    inverted = check_connections(design, macros, groups, failures)
    reach_rows = check_reach(design, groups, boxes, logic, failures)
    closest = check_clusters(design, groups, boxes, failures) if groups else None
    rows = place_rows(design, groups)
    if args.places:
        check_places(args.places, rows, failures)
    if args.write_places:
        write_places(args.write_places, args.def_file, rows)

    # Report
    lines = report_lines(args, design, macros, sites, groups, boxes, logic, reach_rows, closest, inverted,
                         failures)
    lines.append(f"check_spares: {'FAIL' if failures else 'PASS'} in {time.monotonic() - started:.1f} s, "
                 f"{read_time:.1f} s of it reading")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
