#!/usr/bin/env python3
# ==============================================================================
# reduce_library.py : approved-cell Liberty and LEF copies of the kit
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
#  Cells outside the approved list
# ------------------------------------------------------------------------------

EXCLUDED = [
    "sg13g2_inv_1",
    "sg13g2_buf_1",
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_mux4_1",
    "sg13g2_ebufn_*",
    "sg13g2_einvn_*",
    "sg13g2_dlhq_1",
    "sg13g2_dlhr_1",
    "sg13g2_dlhrq_1",
    "sg13g2_dllr_1",
    "sg13g2_dllrq_1",
    "sg13g2_sdfbbp_1",
]

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

KIT = Path("ihp-sg13g2/libs.ref/sg13g2_stdcell")


def excluded(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in EXCLUDED)


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------

CELL_HEAD = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def skip_group(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    index = start
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index + 2) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced group")


def reduce_liberty(text):
    kept = []
    dropped = []
    found = []
    position = 0
    for match in CELL_HEAD.finditer(text):
        if match.start() < position:
            continue
        name = match.group(1)
        found.append(name)
        if not excluded(name):
            continue
        line_start = text.rfind("\n", 0, match.start()) + 1
        end = skip_group(text, match.end() - 1)
        if end < len(text) and text[end] == "\n":
            end += 1
        kept.append(text[position:line_start])
        dropped.append(name)
        position = end
    kept.append(text[position:])
    return "".join(kept), found, dropped


# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------

def reduce_lef(text):
    lines = text.splitlines(keepends=True)
    output = []
    found = []
    dropped = []
    inside = None
    for line in lines:
        words = line.split()
        if inside is None and line.startswith("MACRO ") and len(words) >= 2:
            found.append(words[1])
            if excluded(words[1]):
                inside = words[1]
                dropped.append(words[1])
                continue
        if inside is not None:
            if words[:2] == ["END", inside]:
                inside = None
            continue
        output.append(line)
    if inside is not None:
        raise ValueError(f"MACRO {inside} has no END")
    return "".join(output), found, dropped


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the approved-cell views of the IHP SG13G2 cells.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    kit = Path(args.pdk_root) / KIT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cell_list = (kit / "doc/sg13g2_stdcell.celllist").read_text().split()
    unmatched = [p for p in EXCLUDED if not any(fnmatch.fnmatchcase(c, p) for c in cell_list)]
    if unmatched:
        sys.exit(f"reduce_library: no kit cell matches {' '.join(unmatched)}")
    approved = sorted(c for c in cell_list if not excluded(c))
    removed = sorted(c for c in cell_list if excluded(c))

    problems = []
    for corner in CORNERS:
        source = kit / f"lib/sg13g2_stdcell_{corner}.lib"
        text, found, dropped = reduce_liberty(source.read_text())
        if sorted(found) != sorted(cell_list):
            problems.append(f"{source.name}: cells differ from the kit's cell list")
        if sorted(dropped) != removed:
            problems.append(f"{source.name}: removed {len(dropped)} cells, expected {len(removed)}")
        (out / source.name).write_text(text)

    source = kit / "lef/sg13g2_stdcell.lef"
    text, found, dropped = reduce_lef(source.read_text())
    if sorted(found) != sorted(cell_list):
        problems.append(f"{source.name}: macros differ from the kit's cell list")
    if sorted(dropped) != removed:
        problems.append(f"{source.name}: removed {len(dropped)} macros, expected {len(removed)}")
    (out / source.name).write_text(text)

    if problems:
        sys.exit("reduce_library: " + "; ".join(problems))

    header = "# Approved cells, written by scripts/reduce_library.py from the kit's cell list\n"
    (out / "approved_cells.txt").write_text(header + "\n".join(approved) + "\n")
    print(f"reduce_library: {len(approved)} approved, {len(removed)} removed: {' '.join(removed)}")


if __name__ == "__main__":
    main()
