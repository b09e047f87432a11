#!/usr/bin/env python3
# ==============================================================================
#  spare_marks.py                 spare groups marked on a layout picture
# ==============================================================================
"""Draws each spare group of a DEF onto a picture of the whole die, white for
gate groups and magenta for full clusters. The picture must show exactly the
die area, as scripts/layout_picture.tcl draws it with PICTURE_AREA set."""

import argparse
import re
import subprocess
import sys


def sizes(lef_files):
    found = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                found[macro] = (float(words[1]), float(words[3]))
    return found


def groups(def_file, cell_sizes):
    units = None
    die = None
    boxes = {}
    in_components = False
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- spare_"):
            match = re.match(r"\s*-\s+(spare_[gc]\d+)_\S+\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if not match:
                sys.exit(f"spare_marks: unread component line: {line.strip()}")
            group, master, x, y, orient = match.groups()
            if master not in cell_sizes:
                sys.exit(f"spare_marks: no size for {master}")
            width, height = cell_sizes[master]
            x1, y1 = float(x) / units, float(y) / units
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = boxes.get(group, [x1, y1, x1 + width, y1 + height])
            boxes[group] = [min(box[0], x1), min(box[1], y1), max(box[2], x1 + width), max(box[3], y1 + height)]
    if units is None or die is None or not boxes:
        sys.exit(f"spare_marks: no units, die area or spare group in {def_file}")
    return [d / units for d in die], boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, boxes = groups(args.def_file, sizes(args.lef))
    size = subprocess.run(["identify", "-format", "%w %h", args.png], capture_output=True, text=True, check=True)
    width, height = (int(n) for n in size.stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])

    commands = []
    for group, (x1, y1, x2, y2) in sorted(boxes.items()):
        colour = "white" if group.startswith("spare_g") else "magenta"
        left = int((x1 - die[0]) * scale_x)
        right = max(left + 2, int((x2 - die[0]) * scale_x))
        top = int(height - (y2 - die[1]) * scale_y)
        bottom = max(top + 2, int(height - (y1 - die[1]) * scale_y))
        commands += ["-fill", colour, "-draw", f"rectangle {left},{top} {right},{bottom}"]
    subprocess.run(["convert", args.png, *commands, args.out], check=True)
    gates = sum(1 for group in boxes if group.startswith("spare_g"))
    print(f"marked {gates} gate groups and {len(boxes) - gates} full clusters on {args.out}")


if __name__ == "__main__":
    main()
