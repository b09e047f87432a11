#!/usr/bin/env python3
# ==============================================================================
#  spare_near.py                  nearest spare cells of a type
# ==============================================================================

import argparse
import csv
import sys
from pathlib import Path

# The set and the places format are the reach check's. Its import writes no
# bytecode beside the scripts.
sys.dont_write_bytecode = True
from check_spares import PLACES_HEADER, SPARE_SET

PLACES = Path(__file__).resolve().parent.parent / "doc" / "spare_places.csv"


def fail(text):
    print(f"spare_near: {text}", file=sys.stderr)
    return 2


def read_places(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        raise ValueError(str(error))
    table = list(csv.reader(lines))
    if not table or table[0] != PLACES_HEADER:
        raise ValueError(f"{path} does not start with the header {','.join(PLACES_HEADER)}")
    groups = []
    for number, row in enumerate(table[1:], 2):
        if len(row) != len(PLACES_HEADER):
            raise ValueError(f"{path}, row {number}: {len(row)} columns")
        try:
            x, y = float(row[2]), float(row[3])
        except ValueError:
            raise ValueError(f"{path}, row {number}: centre '{row[2]}, {row[3]}' is not a number")
        groups.append((row[0], row[1], x, y))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Lists the spare cells of a type nearest a point.")
    parser.add_argument("type", metavar="TYPE")
    parser.add_argument("x", metavar="X", type=float, help="um")
    parser.add_argument("y", metavar="Y", type=float, help="um")
    parser.add_argument("--count", type=int, default=4, help="cells to list")
    parser.add_argument("--places", default=str(PLACES))
    args = parser.parse_args()

    # Ties have no reach and are not for use.
    usable = {spare_type: (kind, count) for spare_type, kind, _, count, reach in SPARE_SET if reach is not None}
    if args.type not in usable:
        return fail(f"unknown type {args.type}; types: {' '.join(usable)}")
    if args.count < 1:
        return fail("--count must be 1 or more")
    kind, per_group = usable[args.type]

    try:
        groups = read_places(args.places)
    except ValueError as error:
        return fail(str(error))
    groups = [group for group in groups if group[1] == kind]
    if not groups:
        return fail(f"no {kind} groups in {args.places}")

    cells = []
    for name, _, x, y in groups:
        distance = abs(x - args.x) + abs(y - args.y)
        for index in range(per_group):
            cells.append((distance, f"{name}_{args.type}_{index}", x, y))
    cells.sort()

    print(f"nearest {args.type} spares to ({args.x:.2f}, {args.y:.2f}) um, "
          f"Manhattan distance to the group's centre")
    print(f"{'cell':24} {'kind':8} {'x (um)':>9} {'y (um)':>9} {'distance (um)':>14}")
    for distance, cell, x, y in cells[:args.count]:
        print(f"{cell:24} {kind:8} {x:9.2f} {y:9.2f} {distance:14.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
