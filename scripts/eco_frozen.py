#!/usr/bin/env python3
# ==============================================================================
# eco_frozen.py : frozen section of the sign-off configuration for an ECO
# ==============================================================================

import argparse
import pathlib
import sys

# Sign-off passes over fill cells and refuses an exception that matches no
# change, so the fill removed under new cells is not listed.
REMOVED = ["eco_removed_cells.txt"]
REASON = ("The release 1.2 ECO removes the cells that the patch retires or leaves without loads, "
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


def main():
    parser = argparse.ArgumentParser(description="Write the frozen section for an ECO layout.")
    parser.add_argument("--dir", required=True, help="folder of the ECO stages")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--out", help="file to write, standard output if left out")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    removed = names(folder, REMOVED)
    lines = [
        "# " + "=" * 78,
        "# jessheim_dpd.frozen.toml : frozen check of the release 1.2 ECO",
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
