#!/usr/bin/env python3
# ==============================================================================
# check_cells.py : approved-cell report of a gate-level netlist
# ==============================================================================

import argparse
import collections
import os
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "wand", "wor", "parameter",
    "localparam", "defparam", "specify", "endspecify", "timescale", "genvar",
    "generate", "endgenerate", "integer", "real", "time", "initial", "always",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\(", re.S)


# ------------------------------------------------------------------------------
#  Netlist reader
# ------------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_netlist(path):
    """Return the modules defined and, per module, the instances as (cell, name)."""
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        instances = []
        body = match.group(2)
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1).lstrip("\\"), found.group(2)))
        modules[match.group(1).lstrip("\\")] = instances
    return modules


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

# Exit 2 for a check that cannot run, so that it is never read as the
# expected failure of a bad netlist.
def error(text):
    print(f"check_cells: {text}", file=sys.stderr)
    return 2


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Fail on any cell outside the approved list.")
    parser.add_argument("netlist")
    parser.add_argument("--approved", default="build/kit/approved_cells.txt")
    parser.add_argument("--macros", default=f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef",
                        help="folder of the SRAM kit's LEF views; every macro there is allowed")
    args = parser.parse_args()

    approved_path = Path(args.approved)
    if not approved_path.is_file():
        return error(f"{approved_path} is missing (make kit writes it)")
    approved = {line.strip() for line in approved_path.read_text().splitlines()
                if line.strip() and not line.startswith("#")}
    macros = {path.stem for path in Path(args.macros).glob("*.lef")}
    if not approved or not macros:
        return error("empty approved list or macro folder")
    if not Path(args.netlist).is_file():
        return error(f"{args.netlist} is missing")

    modules = read_netlist(args.netlist)
    if not modules:
        return error(f"no module in {args.netlist}")

    usage = collections.Counter()
    outside = collections.defaultdict(list)
    for module, instances in modules.items():
        for cell, name in instances:
            if cell in modules:
                continue
            usage[cell] += 1
            if cell not in approved and cell not in macros:
                outside[cell].append(f"{module}/{name}")

    leaf = sum(usage.values())
    macro_count = sum(count for cell, count in usage.items() if cell in macros)
    print(f"check_cells: {args.netlist}")
    print(f"  modules {len(modules)}, leaf instances {leaf}, macros {macro_count}, cell types {len(usage)}")
    if not outside:
        print("  every cell is on the approved list")
        print("APPROVED CELLS PASS")
        return 0

    print(f"  {len(outside)} cell types outside the approved list:")
    for cell in sorted(outside):
        names = outside[cell]
        shown = ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")
        print(f"    {cell:<24} {len(names):>6}   {shown}")
    print("APPROVED CELLS FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
