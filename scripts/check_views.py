#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off LEF and Liberty views against the design
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Interfaces of each mode's model. A pattern is a port name without its bit
# index, with * as a wildcard, or one bit or a range of bits (scan_in[0:14]).
# Every port must fall into exactly one group of its mode.
INTERFACES = {
    "func": [
        ("modem input",    "input",  ["clk"],    ["tx0_*", "tx1_*", "cfg_valid", "cfg_data", "sts_ready"]),
        ("status output",  "output", ["clk"],    ["tx_strobe", "cfg_ready", "sts_valid", "sts_last", "sts_data"]),
        ("DAC output",     "output", ["clk"],    ["dac0_*", "dac1_*"]),
        ("feedback input", "input",  ["fb_clk"], ["fb_i", "fb_q"]),
    ],
    "shift": [
        ("scan input clk",     "input",  ["clk"],           ["scan_in[0:14]"]),
        ("scan input fb_clk",  "input",  ["fb_clk"],        ["scan_in[15]"]),
        ("scan output clk",    "output", ["clk"],           ["scan_out[0:14]"]),
        ("scan output fb_clk", "output", ["fb_clk"],        ["scan_out[15]"]),
        ("scan enable",        "input",  ["clk", "fb_clk"], ["scan_en"]),
    ],
}
CLOCKS = ["clk", "fb_clk"]

# The functional model times scan only through its constants, and the resets
# are bounded by a maximum delay without a clock budget, so neither has a
# required arc. In shift the functional ports are quiet and scan_mode is held.
UNREQUIRED = {
    "func":  ["rst_n", "fb_rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"],
    "shift": ["rst_n", "fb_rst_n", "scan_mode", "tx0_*", "tx1_*", "cfg_*", "sts_*", "tx_strobe",
              "dac0_*", "dac1_*", "fb_i", "fb_q"],
}

SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CannotRun(Exception):
    pass


def base_name(port):
    return port.split("[")[0]


def matches(port, patterns):
    name = base_name(port)
    index = re.search(r"\[(\d+)\]$", port)
    for pattern in patterns:
        bits = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", pattern)
        if bits:
            low = int(bits.group(2))
            high = int(bits.group(3) or low)
            if name == bits.group(1) and index and low <= int(index.group(1)) <= high:
                return True
        elif re.fullmatch(pattern.replace("*", ".*"), name):
            return True
    return False


def port_class(port, mode):
    found = [item for item in INTERFACES[mode] if matches(port, item[3])]
    if base_name(port) in CLOCKS:
        found.append(("clock", "input", [], []))
    if matches(port, UNREQUIRED[mode]):
        found.append(("not required", None, [], []))
    return found


def bit_range(bits):
    if len(bits) == 1:
        return bits[0]
    indices = sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in bits)
    return f"{base_name(bits[0])}[{indices[-1]}:{indices[0]}]"


def group_bits(ports):
    grouped = {}
    for port in sorted(ports):
        grouped.setdefault(base_name(port), []).append(port)
    return [bit_range(bits) for bits in grouped.values()]


def shown(items, limit=6):
    items = list(items)
    return ", ".join(items[:limit]) + (", ..." if len(items) > limit else "")


# ------------------------------------------------------------------------------
#  RTL ports
# ------------------------------------------------------------------------------

def rtl_ports(design_file):
    design = json.loads(Path(design_file).read_text())
    top = design["top"]
    pattern = re.compile(rf"\bmodule\s+{top}\b(.*?)\)\s*;", re.S)
    for name in design["files"]:
        text = Path(name).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        found = pattern.search(text)
        if found:
            break
    else:
        raise CannotRun(f"no module {top} in the files of {design_file}")

    ports = {}
    for declaration in re.finditer(
            r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(\[[^\]]*\])?\s*([A-Za-z_]\w*)",
            found.group(1)):
        direction, width, name = declaration.groups()
        if width is None:
            ports[name] = direction
            continue
        bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
        if not bounds:
            raise CannotRun(f"port {name} has a width that is not a number range: {width}")
        low, high = sorted(int(value) for value in bounds.groups())
        for index in range(low, high + 1):
            ports[f"{name}[{index}]"] = direction
    if not ports:
        raise CannotRun(f"no ports read from module {top}")
    return top, ports


# ------------------------------------------------------------------------------
#  DEF pins and die
# ------------------------------------------------------------------------------

def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    x, y = origin
    turns = {
        "N":  lambda a, b: (a, b),   "S":  lambda a, b: (-a, -b),
        "W":  lambda a, b: (-b, a),  "E":  lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b),  "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a),   "FE": lambda a, b: (-b, -a),
    }
    if orient not in turns:
        raise CannotRun(f"unknown pin orientation {orient}")
    corners = [turns[orient](a, b) for a, b in ((x1, y1), (x2, y2))]
    xs = [x + a for a, _ in corners]
    ys = [y + b for _, b in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    units = die = None
    pins = {}
    section = None
    current = None
    pending = []
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CannotRun("DIEAREA is not a rectangle")
                die = tuple(numbers)
            elif line.startswith("PINS"):
                section = "PINS"
            elif line.startswith("END PINS"):
                break
            elif section == "PINS":
                head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", line)
                if head:
                    current = {"direction": None, "use": None, "shapes": []}
                    pins[head.group(1)] = current
                    pending = []
                    rest = head.group(2)
                else:
                    rest = line
                if current is None:
                    continue
                for key in ("DIRECTION", "USE"):
                    found = re.search(rf"\+\s+{key}\s+(\S+)", rest)
                    if found:
                        current[key.lower()] = found.group(1)
                for layer, *corners in re.findall(
                        r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
                    pending.append((layer, tuple(int(value) for value in corners)))
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                if place:
                    origin = (int(place.group(1)), int(place.group(2)))
                    for layer, rect in pending:
                        current["shapes"].append((layer, transform(rect, origin, place.group(3))))
                    pending = []
    if units is None or die is None or not pins:
        raise CannotRun(f"{path} has no units, die area or pins")
    return units, die, pins


# ------------------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------------------

def read_lef(path, top):
    tokens = re.sub(r"#[^\n]*", " ", Path(path).read_text()).split()
    macro = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    block = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "MACRO" and macro is None and following == top:
            macro = {"name": following, "size": None, "origin": (0.0, 0.0)}
            index += 2
        elif macro is None:
            index += 1
        elif word == "END":
            if block in ("PORT", "OBS"):
                block = None
                index += 1
            elif pin is not None and following in pins and pins[following] is pin:
                pin = None
                index += 2
            elif following == top:
                break
            else:
                index += 1
        elif word == "SIZE" and pin is None and block is None:
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
        elif word == "ORIGIN" and pin is None and block is None:
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index += 3
        elif word == "PIN" and pin is None and block is None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[following] = pin
            index += 2
        elif word in ("PORT", "OBS") and block is None:
            block = word
            index += 1
        elif word in ("DIRECTION", "USE") and pin is not None and block is None:
            pin[word.lower()] = following.rstrip(";")
            index += 2
        elif word == "LAYER" and block is not None:
            layer = following.rstrip(";")
            if block == "OBS":
                obstructions.add(layer)
            index += 2
        elif word == "RECT" and block == "PORT":
            index += 1
            if tokens[index] == "MASK":
                index += 2
            values = []
            while len(values) < 4:
                values.append(float(tokens[index].rstrip(";")))
                index += 1
            pin["shapes"].append((layer, tuple(values)))
        else:
            index += 1
    if macro is None:
        raise CannotRun(f"{path} has no MACRO {top}")
    if macro["size"] is None:
        raise CannotRun(f"MACRO {top} in {path} has no SIZE")
    return macro, pins, obstructions


def edges_touched(rect, die, tolerance):
    x1, y1, x2, y2 = rect
    left, bottom, right, top = die
    found = set()
    if x1 <= left + tolerance:
        found.add("west")
    if x2 >= right - tolerance:
        found.add("east")
    if y1 <= bottom + tolerance:
        found.add("south")
    if y2 >= top - tolerance:
        found.add("north")
    return found


def pin_edges(shapes, die, tolerance):
    edges = set()
    for _, rect in shapes:
        edges |= edges_touched(rect, die, tolerance)
    return edges


def check_lef(args, top, ports, record):
    units, die, def_pins = read_def(args.floorplan_def)
    macro, lef_pins, obstructions = read_lef(args.lef, top)
    print(f"LEF {args.lef} against {args.floorplan_def}")

    width = round(macro["size"][0] * units)
    height = round(macro["size"][1] * units)
    die_size = (die[2] - die[0], die[3] - die[1])
    record("LEF size", (width, height) == die_size,
           f"{macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, die "
           f"{die_size[0] / units:.3f} x {die_size[1] / units:.3f} um")

    signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    record("LEF pins", not missing and not extra,
           f"{len(signals)} signal pins for {len(ports)} ports"
           + (f", missing {shown(missing)}" if missing else "")
           + (f", extra {shown(extra)}" if extra else ""))

    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    wrong = [name for name in sorted(signals & set(ports))
             if lef_pins[name]["direction"] != directions[ports[name]]]
    record("LEF directions", not wrong,
           f"{len(signals & set(ports)) - len(wrong)} pins as in the RTL"
           + (f", wrong {shown(wrong)}" if wrong else ""))

    # LEF shapes are in um from the macro origin, DEF shapes in database units
    # of the die.
    origin_x = die[0] - round(macro["origin"][0] * units)
    origin_y = die[1] - round(macro["origin"][1] * units)
    faults = []
    checked = 0
    for name in sorted(signals & set(ports)):
        if name not in def_pins:
            faults.append(f"{name} not in the layout")
            continue
        lef_shapes = [(layer, tuple(round(value * units) for value in rect))
                      for layer, rect in lef_pins[name]["shapes"]]
        lef_shapes = [(layer, (x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y))
                      for layer, (x1, y1, x2, y2) in lef_shapes]
        def_shapes = def_pins[name]["shapes"]
        lef_layers = {layer for layer, _ in lef_shapes}
        def_layers = {layer for layer, _ in def_shapes}
        lef_edges = pin_edges(lef_shapes, die, 1)
        def_edges = pin_edges(def_shapes, die, 1)
        if not lef_shapes:
            faults.append(f"{name} has no shape")
        elif lef_layers != def_layers:
            faults.append(f"{name} on {'/'.join(sorted(lef_layers))}, layout {'/'.join(sorted(def_layers))}")
        elif not lef_edges or lef_edges != def_edges:
            faults.append(f"{name} on edge {'/'.join(sorted(lef_edges)) or 'none'}, "
                          f"layout {'/'.join(sorted(def_edges)) or 'none'}")
        else:
            checked += 1
    sides = {}
    for name in signals & set(ports) & set(def_pins):
        for edge in pin_edges(def_pins[name]["shapes"], die, 1):
            sides[edge] = sides.get(edge, 0) + 1
    record("LEF pin sides", not faults,
           f"{checked} pins on the layout's edge and layer "
           f"({', '.join(f'{edge} {count}' for edge, count in sorted(sides.items()))})"
           + (f", {len(faults)} wrong: {shown(faults, 4)}" if faults else ""))

    faults = []
    counts = []
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"{name} missing")
            continue
        on_layer = sum(1 for layer, _ in pin["shapes"] if layer == SUPPLY_LAYER)
        in_layout = sum(1 for layer, _ in def_pins.get(name, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER)
        counts.append(f"{name} {on_layer} of {in_layout}")
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}")
        if on_layer == 0:
            faults.append(f"{name} has no {SUPPLY_LAYER} shape")
    record("LEF supply pins", not faults,
           f"shapes on {SUPPLY_LAYER}: {', '.join(counts)}" + (f", {shown(faults)}" if faults else ""))
    print(f"  note: obstructions on {', '.join(sorted(obstructions)) or 'no layer'} are listed, not judged")


# ------------------------------------------------------------------------------
#  Liberty models
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return group
            if word in ";,":
                position += 1
                continue
            name = word
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    values.append(unquote(tokens[position]))
                    position += 1
                group.attributes[name] = " ".join(values)
            elif tokens[position] == "(":
                position += 1
                names = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        names.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, names)))
                else:
                    group.attributes.setdefault(name, " ".join(names))
            else:
                raise CannotRun(f"{path}: cannot read near '{name} {tokens[position]}'")
        raise CannotRun(f"{path}: a group is not closed")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise CannotRun(f"{path} is not a Liberty library")
    end = tokens.index(")")
    position = end + 2
    return body(Group("library", [unquote(word) for word in tokens[2:end]]))


def liberty_bits(library, top):
    cells = [cell for cell in library.children("cell") if top in cell.names]
    if len(cells) != 1:
        raise CannotRun(f"library {library.names[0]} has no cell {top}")
    cell = cells[0]
    types = {}
    for kind in library.children("type"):
        first = int(kind.attributes.get("bit_from", "0"))
        last = int(kind.attributes.get("bit_to", "0"))
        types[kind.names[0]] = (first, last)

    def arcs_of(group):
        found = set()
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            for related in timing.attributes.get("related_pin", "").split():
                found.add((kind, related))
        return found

    bits = {}

    def add(name, group, inherited, direction):
        entry = bits.setdefault(name, {"direction": direction, "arcs": set(), "clock": False})
        entry["arcs"] |= inherited | arcs_of(group)
        entry["direction"] = group.attributes.get("direction", entry["direction"])
        if group.attributes.get("clock") == "true":
            entry["clock"] = True

    for pin in cell.children("pin"):
        for name in pin.names:
            add(name, pin, set(), None)
    for bus in cell.children("bus"):
        name = bus.names[0]
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise CannotRun(f"bus {name} has no type {bus_type}")
        first, last = types[bus_type]
        shared = arcs_of(bus)
        direction = bus.attributes.get("direction")
        for index in range(min(first, last), max(first, last) + 1):
            add(f"{name}[{index}]", bus, shared, direction)
        for pin in bus.children("pin"):
            for member in pin.names:
                member = member if "[" in member else f"{name}[{member}]"
                if member not in bits:
                    bits[member] = {"direction": direction, "arcs": set(), "clock": False}
                add(member, pin, shared, direction)
    return bits


def check_liberty(path, mode, top, ports, record):
    bits = liberty_bits(parse_liberty(path), top)
    label = Path(path).name
    print(f"Liberty {path} ({mode})")

    missing = sorted(set(ports) - set(bits))
    extra = sorted(set(bits) - set(ports))
    wrong = sorted(name for name in set(ports) & set(bits) if bits[name]["direction"] != ports[name])
    record(f"ports, {label}", not missing and not extra and not wrong,
           f"{len(set(ports) & set(bits))} of {len(ports)} ports"
           + (f", missing {shown(group_bits(missing))}" if missing else "")
           + (f", extra {shown(group_bits(extra))}" if extra else "")
           + (f", wrong direction {shown(wrong)}" if wrong else ""))

    # Each port needs its arcs to every clock of its interface, and an arc of
    # a port to any other clock means that it is timed against the wrong one.
    faults = []
    counts = []
    for name, direction, clocks, _ in INTERFACES[mode]:
        members = sorted(port for port in ports if port_class(port, mode)[0][0] == name)
        kinds = ["setup_rising", "hold_rising"] if direction == "input" else ["rising_edge"]
        wanted = {(kind, clock) for kind in kinds for clock in clocks}
        short = []
        for port in members:
            arcs = bits.get(port, {"arcs": set()})["arcs"]
            lacking = wanted - arcs
            stray = sorted((kind, related) for kind, related in arcs
                           if related in CLOCKS and related not in clocks)
            if not lacking and not stray:
                continue
            short.append(port)
            if len(short) > 4:
                continue
            for clock in clocks:
                absent = [kind for kind in kinds if (kind, clock) in lacking]
                if absent:
                    faults.append(f"{port} lacks {'/'.join(absent)} from {clock}")
            faults += [f"{port} has {kind} from {related}" for kind, related in stray]
        if len(short) > 4:
            faults.append(f"{len(short) - 4} more")
        arcs = "setup and hold" if direction == "input" else "clock to output"
        counts.append(f"{name} {len(members) - len(short)}/{len(members)} {arcs} to {' and '.join(clocks)}")
    for clock in CLOCKS:
        if clock in bits and not bits[clock]["clock"]:
            faults.append(f"{clock} is not a clock pin")
    record(f"arcs, {label}", not faults, "; ".join(counts) + (f"; {', '.join(faults)}" if faults else ""))

    loose = sorted(port for port in ports if port_class(port, mode)[0][0] == "not required")
    described = {}
    for port in loose:
        arcs = bits.get(port, {"arcs": set()})["arcs"]
        kinds = sorted({f"{kind.replace('_rising', '').replace('rising_edge', 'clock to output')} "
                        f"{related}" for kind, related in arcs})
        described.setdefault(", ".join(kinds) or "no arc", []).append(port)
    for kinds, members in described.items():
        print(f"  not required: {', '.join(group_bits(members))} ({kinds})")


# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF and Liberty views.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan-def", required=True, help="routed DEF whose die and pins the LEF must match")
    parser.add_argument("--liberty", nargs="+", required=True, help="functional models")
    parser.add_argument("--shift-liberty", nargs="+", default=[], help="shift models")
    args = parser.parse_args()

    results = []

    def record(name, passed, detail):
        results.append((name, passed))
        print(f"  {name:<46} {'pass' if passed else 'FAIL'}  {detail}")

    try:
        models = [(path, "func") for path in args.liberty] + [(path, "shift") for path in args.shift_liberty]
        for path in [args.design, args.lef, args.floorplan_def] + [path for path, _ in models]:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        top, ports = rtl_ports(args.design)
        for mode in INTERFACES:
            unclassed = [port for port in ports if len(port_class(port, mode)) != 1]
            if unclassed:
                raise CannotRun(f"ports in no {mode} interface or in several: {shown(unclassed)}")
        check_lef(args, top, ports, record)
        for path, mode in models:
            check_liberty(path, mode, top, ports, record)
    except (CannotRun, OSError, ValueError, IndexError, KeyError) as problem:
        print(f"check_views: cannot run: {problem}", file=sys.stderr)
        return 2

    failed = sum(1 for _, passed in results if not passed)
    print(f"views: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
