#!/usr/bin/env python3
# ==============================================================================
# eco_frozen.py : frozen section of the sign-off configuration for an ECO
# ==============================================================================

import argparse
import re
import pathlib
import sys

# Sign-off passes over fill cells and antenna diodes, and refuses an
# exception that matches no change, so neither is listed.
REMOVED = ["eco_removed_cells.txt"]
PASSED_OVER = re.compile(r"^sg13g2_(fill|decap|antennanp)")
REASON = ("The release 2.1 ECO removes the cells that the patch retires or leaves without loads, "
          "and the buffers and diodes that its scan and clock edits leave idle. Every other start "
          "cell keeps its place.")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def names(folder, files):
    found = []
    for file in files:
        path = folder / file
        if not path.exists():
            sys.exit(f"eco_frozen: no list {path}; run the ECO stages first")
        found += [plain(line.strip()) for line in path.read_text().splitlines() if line.strip()]
    return found


def start_masters(path):
    if not path.exists():
        sys.exit(f"eco_frozen: no start DEF {path}")
    masters = {}
    inside = False
    for line in path.open():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            fields = line.split()
            masters[plain(fields[1])] = fields[2]
    if not masters:
        sys.exit(f"eco_frozen: no components in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Write the frozen section for an ECO layout.")
    parser.add_argument("--dir", required=True, help="folder of the ECO stages")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--out", help="file to write, standard output if left out")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    masters = start_masters(pathlib.Path(args.start))
    removed = [name for name in names(folder, REMOVED) if not PASSED_OVER.match(masters.get(name, ""))]
    lines = [
        "# " + "=" * 78,
        "# jessheim_dpd.frozen.toml : frozen check of the release 2.1 ECO",
        "# " + "=" * 78,
        "# Written by scripts/eco_frozen.py (make frozen-config) from the ECO's list",
        "# of removed start cells; do not edit.",
        "",
        "[frozen]",
        f'start  = "{args.start}"',
        'keep   = ["ports", "pins", "pin_order", "outline", "placement"]',
    ]
    if removed:
        lines.append(f'reason = "{REASON}"')
        lines.append("except = [")
        lines += [f'    "{name}",' for name in removed]
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
