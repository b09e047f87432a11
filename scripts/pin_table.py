#!/usr/bin/env python3
# ==============================================================================
# pin_table.py : signal pin positions of an abstract as a flow table
# ==============================================================================

import argparse
import re
import subprocess
import sys


def read_lef(args):
    if args.commit:
        shown = subprocess.run(["git", "show", f"{args.commit}:{args.lef}"], capture_output=True, text=True)
        if shown.returncode != 0:
            sys.exit(f"pin_table: {args.lef} not found at {args.commit}")
        return shown.stdout
    with open(args.lef) as source:
        return source.read()


def pins(text):
    found = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"pin_table: {name} has {len(shapes)} shapes, expected one")
        layer, x1, y1, x2, y2 = shapes[0]
        x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
        found.append((name, layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a LEF abstract as a Tcl table.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--commit", help="read the LEF from this commit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = pins(read_lef(args))
    if not table:
        sys.exit("pin_table: no signal pin found")
    source = f"{args.lef} of commit {args.commit}" if args.commit else args.lef
    with open(args.out, "w") as out:
        out.write("# " + "=" * 78 + "\n")
        out.write(f"#  {args.out.split('/')[-1]:<28} signal pins of release 1.0\n")
        out.write("# " + "=" * 78 + "\n")
        out.write(f"# Written by scripts/pin_table.py from {source}; do not edit.\n")
        out.write("# Name, layer, centre x and y, width and height, in microns.\n\n")
        out.write("set pin_positions {\n")
        for name, layer, x, y, width, height in table:
            out.write(f"  {{{name}}} {layer:<7} {x:9.3f} {y:9.3f} {width:6.3f} {height:6.3f}\n")
        out.write("}\n")
    print(f"pin_table: {len(table)} pins written to {args.out}")


if __name__ == "__main__":
    main()
