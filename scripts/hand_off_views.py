#!/usr/bin/env python3
# ==============================================================================
# hand_off_views.py : abstract, constraints and models for chip integration
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

RULE = "=" * 78


def fail(message):
    print(f"hand_off_views: {message}", file=sys.stderr)
    sys.exit(1)


def banner(mark, name, description, lines, close=""):
    width = 78 - len(mark) - len(close)
    title = f"  {name}"
    rows = [RULE[:width - 1].rjust(width), title + description.rjust(width - len(title)),
            RULE[:width - 1].rjust(width)] + [f" {line}" if line else "" for line in lines]
    return "".join(f"{mark}{row.ljust(width) if close else row}{close}".rstrip() + "\n"
                   for row in rows)


# ------------------------------------------------------------------------------
#  LEF abstract
# ------------------------------------------------------------------------------

def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and words[:1] == ["PITCH"]:
            pitches[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return pitches


def to_nm(text):
    return round(float(text) * 1000)


def to_um(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def read_abstract(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    width, height = to_nm(size.group(1)), to_nm(size.group(2))

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and line.startswith("      "):
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[to_nm(value) for value in words[1:5]]))
        pins[match.group(1)] = shapes

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        fail("the abstract has no OBS")
    blocked = re.findall(r"^\s*LAYER (\S+)", obs.group(1), re.M)
    return width, height, pins, obs, blocked


def subtract(width, height, holes):
    """Rectangles covering the die less the holes, in bands along y."""
    edges = sorted({0, height} | {y for hole in holes for y in (hole[1], hole[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        cuts = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 <= low and y1 >= high)
        spans, start = [], 0
        for x0, x1 in cuts:
            if x0 > start:
                spans.append((start, x0))
            start = max(start, x1)
        if start < width:
            spans.append((start, width))
        if bands and bands[-1][2] == spans and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in bands for x0, x1 in spans]


def make_lef(args):
    raw = Path(args.raw).read_text()
    text = "\n".join(line for line in raw.splitlines() if not line.startswith("#")) + "\n"
    width, height, pins, obs, blocked = read_abstract(text)
    pitches = layer_pitches(args.tech_lef)

    extra = sorted(set(blocked) - set(args.blocked))
    if extra:
        fail(f"the layout uses layers that must stay free: {' '.join(extra)}")
    signal_pins = [name for name in pins if name not in args.supply]
    if not signal_pins or any(not pins[name] for name in pins):
        fail("the abstract has a pin without a shape, or no signal pin")
    for name in args.supply:
        if name not in pins or {shape[0] for shape in pins[name]} != {args.supply_layer}:
            fail(f"supply pin {name} is missing or not on {args.supply_layer} alone")

    lines = ["  OBS"]
    for layer in args.blocked:
        if layer not in pitches:
            fail(f"layer {layer} has no pitch in {args.tech_lef}")
        clearance = pitches[layer]
        holes = []
        for shapes in pins.values():
            for shape_layer, x0, y0, x1, y1 in shapes:
                if shape_layer == layer:
                    holes.append((max(0, x0 - clearance), max(0, y0 - clearance),
                                  min(width, x1 + clearance), min(height, y1 + clearance)))
        lines.append(f"    LAYER {layer} ;")
        for rect in subtract(width, height, holes):
            lines.append("      RECT " + " ".join(to_um(value) for value in rect) + " ;")
    lines.append("  END")
    text = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]

    head = banner("#", Path(args.out).name, "abstract of the routed block", [
        "Generated by `make views` from the routed database build/pnr/final.odb.",
        "Every layer up to TopMetal1 is blocked over the die, less a pitch around",
        "each pin, and TopMetal2 is left to the chip.",
    ])
    Path(args.out).write_text(head + text)
    layers = sorted({shape[0] for name in signal_pins for shape in pins[name]})
    print(f"{Path(args.out).name}: {len(signal_pins)} signal pins on {' '.join(layers)}, "
          f"die {to_um(width)} x {to_um(height)} um, blocked {' '.join(args.blocked)}")


# ------------------------------------------------------------------------------
#  Plain constraints
# ------------------------------------------------------------------------------
PORT_DELAY = re.compile(r"^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{\S+\}\]) "
                        r"-(min|max) (?:-add_delay )?(\[get_ports \{\S+\}\])$")


def split_constraints(path):
    delays, others = {}, []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        if "reference_pin" in line or "at_mean_arrival" in line or line.startswith("source "):
            fail(f"{path} still depends on the sign-off procedures: {line}")
        match = PORT_DELAY.match(line)
        if match:
            command, value, clock, side, ports = match.groups()
            delays[(command, clock, side, ports)] = line
            others.append((command, clock, side, ports))
        else:
            others.append(line)
    return delays, others


def read_references(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        clock, early, late, pin = line.split(None, 3)
        rows.append((clock, float(early), float(late), pin))
    if not rows:
        fail(f"{path} holds no reference pin")
    return rows


def make_sdc(args):
    delays, entries = split_constraints(args.sdc)
    if not delays:
        fail(f"{args.sdc} holds no port delay")

    lines = [
        f"Generated by `make views` from {args.source} and the clock arrival of",
        f"the routed layout (build/pnr/final.odb) at {args.corner}. The port",
        "budgets there count from a register near the mean arrival of its clock,",
        "chosen at each corner. Here they are plain delays from the clock port,",
        "with that register's latency at this corner and the reconvergence",
        "adjustment of each port's worst path folded in. Each corner has its own",
        "file, because the latencies differ.",
        "",
        "Reference registers (ns, early and late):",
        "",
    ]
    for clock, early, late, pin in read_references(args.ref):
        lines.append(f"  {clock:<7} {early:7.4f} {late:7.4f}  {pin}")
    body = [delays[entry] if isinstance(entry, tuple) else entry for entry in entries]
    head = banner("#", Path(args.out).name, args.description, lines)
    Path(args.out).write_text(head + "\n" + "\n".join(body) + "\n")
    print(f"{Path(args.out).name}: {len(delays)} port delays")


# ------------------------------------------------------------------------------
#  Timing model
# ------------------------------------------------------------------------------
ABSOLUTE = re.compile(r"(/opt/|/var/|/work/|/tmp/|/root/|/home/|\b20\d\d-\d\d-\d\d\b)")


def make_lib(args):
    raw = Path(args.raw).read_text()
    text = "\n".join(line for line in raw.splitlines()
                     if not line.lstrip().startswith("/*")) + "\n"
    found = ABSOLUTE.search(text)
    if found:
        fail(f"{args.raw} holds a path or a date: {found.group(0)}")

    lef = Path(args.lef).read_text()
    ports = [name for name in re.findall(r"^  PIN (\S+)$", lef, re.M) if name not in args.supply]
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    missing = [name for name in ports if name not in pins]
    if missing:
        fail(f"{args.raw} lacks pins {' '.join(missing[:10])}")

    if args.mode == "func":
        title = f"timing model at {args.corner}, {args.grade} MHz grade"
        source = [
            "Generated by `make views` from the routed database build/pnr/final.odb,",
            f"its extraction at {args.corner} and the functional constraints of the",
            f"{args.grade} MHz grade without port budgets, drivers, loads or",
            "uncertainty. The derates are",
            "included. Early times stand in the timing groups with an sdf_cond.",
        ]
    else:
        title = f"shift model at {args.corner}"
        source = [
            "Generated by `make views` from the routed database build/pnr/final.odb,",
            f"its extraction at {args.corner} and the shift constraints without",
            "port budgets, drivers, loads or uncertainty. scan_mode is held at 1",
            "and scan_en is left free, so that scan_en has its setup and hold to",
            "each clock. The derates are included. Early times stand in the",
            "timing groups with an sdf_cond.",
        ]
    head = banner("/*", Path(args.out).name, title, source, close=" */")
    Path(args.out).write_text(head + text)
    print(f"{Path(args.out).name}: {len(pins)} pins")


# ------------------------------------------------------------------------------
#  Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--raw", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--blocked", nargs="+", required=True)
    lef.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    lef.add_argument("--supply-layer", default="TopMetal1")
    lef.add_argument("--out", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--ref", required=True)
    sdc.add_argument("--corner", required=True)
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--description", required=True)
    sdc.add_argument("--out", required=True)

    lib = commands.add_parser("lib")
    lib.add_argument("--raw", required=True)
    lib.add_argument("--lef", required=True)
    lib.add_argument("--corner", required=True)
    lib.add_argument("--mode", choices=["func", "shift"], default="func")
    lib.add_argument("--grade", choices=["133", "177"], default="133")
    lib.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    lib.add_argument("--out", required=True)

    args = parser.parse_args()
    {"lef": make_lef, "sdc": make_sdc, "lib": make_lib}[args.command](args)


if __name__ == "__main__":
    main()
