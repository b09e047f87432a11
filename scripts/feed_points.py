#!/usr/bin/env python3
# ==============================================================================
# feed_points.py : chip TopMetal2 feed points on the TopMetal1 straps
# ==============================================================================

import argparse
import re
import sys

NETS = ("VDD", "VSS")
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"


def fail(message):
    sys.exit(f"feed_points: {message}")


def read_def(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("no UNITS line")
    return int(match.group(1))


def core_bottom(text, scale):
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    if not rows:
        fail("no ROW lines")
    return min(rows) / scale


def special_nets(text):
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not match:
        fail("no SPECIALNETS section")
    nets = {}
    for body in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        name = body.split()[0]
        nets[name] = body
    return nets


# Vertical TopMetal1 wires of a net as (x, y_low, y_high) in microns
def top_straps(body, layer, scale):
    straps = []
    for line in body.splitlines():
        fields = line.split()
        if layer not in fields:
            continue
        points = re.findall(POINT, line)
        rest = re.sub(POINT, "", line).split()
        if len(points) == 1 and re.fullmatch(r"\S*[Vv][Ii][Aa]\S*", rest[-1]):
            continue
        if len(points) != 2:
            fail(f"unparsed {layer} line: {line.strip()}")
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        if x1 != x2:
            fail(f"{layer} wire is not vertical: {line.strip()}")
        straps.append((x1 / scale, min(y1, y2) / scale, max(y1, y2) / scale))
    return sorted(straps)


# Centre lines of one net's chip straps that cross the block
def chip_straps(first, pitch, top):
    lines = []
    y = first
    while y <= top:
        lines.append(y)
        y += pitch
    return lines


def crossings(straps, lines, width):
    points = []
    for x, low, high in straps:
        for y in lines:
            if low <= y - width / 2 and y + width / 2 <= high:
                points.append((x, y))
    return points


def write_toml(path, points, args, bottom):
    with open(path, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write(f"# {path.split('/')[-1]} : chip supply feed points of the IR check\n")
        out.write("# " + "=" * 78 + "\n")
        out.write(f"# Written by scripts/feed_points.py (make feed-points) from {args.def_file.split('/')[-1]}; do not edit.\n")
        out.write(f"# Chip {args.chip_layer} straps run horizontally, {args.width:g} um wide, {args.pitch:g} um\n")
        out.write(f"# apart on each net. VDD lies {args.offset:g} um above the core's lower edge\n")
        out.write(f"# (y = {bottom:g} um) and VSS half a pitch above VDD. Each point is one\n")
        out.write(f"# crossing with a {args.layer} strap of the same net, in microns.\n\n")
        out.write("[power]\n")
        for net in NETS:
            out.write(f"sources.{net} = [\n")
            for x, y in points[net]:
                out.write(f'    ["{args.layer}", {x:9.3f}, {y:9.3f}],\n')
            out.write("]\n")


def main():
    parser = argparse.ArgumentParser(description="Write the crossings of the chip's straps with the block's straps.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal1", help="block strap layer")
    parser.add_argument("--chip-layer", default="TopMetal2")
    parser.add_argument("--pitch", type=float, required=True, help="chip strap pitch of one net, um")
    parser.add_argument("--width", type=float, required=True, help="chip strap width, um")
    parser.add_argument("--offset", type=float, required=True, help="first VDD strap above the core's lower edge, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = read_def(args.def_file)
    scale = units(text)
    bottom = core_bottom(text, scale)
    nets = special_nets(text)

    points = {}
    for index, net in enumerate(NETS):
        if net not in nets:
            fail(f"no special net {net}")
        straps = top_straps(nets[net], args.layer, scale)
        if not straps:
            fail(f"{net} has no {args.layer} straps")
        top = max(high for _, _, high in straps)
        first = bottom + args.offset + index * args.pitch / 2
        points[net] = crossings(straps, chip_straps(first, args.pitch, top), args.width)
        if not points[net]:
            fail(f"no chip strap crosses a {net} strap")
        rows = len({y for _, y in points[net]})
        print(f"feed_points: {net} {len(straps)} straps x {rows} chip straps, {len(points[net])} points")

    write_toml(args.out, points, args, bottom)


if __name__ == "__main__":
    main()
