#!/usr/bin/env python3
# ==============================================================================
# failing_groups.py : failing endpoints grouped by register pair
# ==============================================================================

import collections
import re
import sys


def register(pin):
    name = re.sub(r"/[A-Z_0-9]+(\[\d+\])?$", "", pin)
    name = re.sub(r"\$_.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: failing_groups.py ENDPOINTS.tsv")
    lines = open(sys.argv[1]).read().splitlines()
    if not lines or lines[0].split("\t") != ["slack", "endpoint", "startpoint"]:
        sys.exit(f"failing_groups: {sys.argv[1]} has no endpoint table")

    groups = collections.defaultdict(list)
    for line in lines[1:]:
        slack, endpoint, startpoint = line.split("\t")
        groups[(register(startpoint), register(endpoint))].append(float(slack))

    print(f"{'worst':>7} {'count':>5}  startpoint -> endpoint")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{min(slacks):7.3f} {len(slacks):5d}  {start} -> {end}")
    print(f"{len(lines) - 1} endpoints in {len(groups)} groups")


if __name__ == "__main__":
    main()
