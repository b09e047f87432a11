#!/usr/bin/env python3
# ==============================================================================
# timing_excerpt.py : worst paths and interface slack of a sign-off run
# ==============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

INTERFACES = [
    ("modem input", "func", "from", ["tx0_*", "tx1_*", "cfg_valid", "cfg_data[*]", "sts_ready"]),
    ("status output", "func", "to", ["tx_strobe", "cfg_ready", "sts_valid", "sts_last", "sts_data[*]"]),
    ("DAC output", "func", "to", ["dac0_*", "dac1_*"]),
    ("feedback input", "func", "from", ["fb_i[*]", "fb_q[*]"]),
    ("scan input", "shift", "from", ["scan_in[*]"]),
    ("scan output", "shift", "to", ["scan_out[*]"]),
]


def fail(message):
    print(f"timing_excerpt: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(run, mode, corner):
    path = run / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"unparsed slack line in {path}: {line}")
        side, kind, slack, endpoint, startpoint = fields[1], fields[2], fields[4], fields[5], fields[6]
        rows.append((float(slack), side, kind, endpoint, startpoint))
    if not rows:
        fail(f"{path} holds no slack line")
    return rows


def port_of(pin):
    return pin.split("/")[0]


def matches(pin, patterns):
    return "/" not in pin and any(fnmatch.fnmatchcase(pin, pattern.replace("[*]", "[[]*[]]"))
                                  for pattern in patterns)


def worst(rows, kinds, count):
    chosen = sorted((row for row in rows if row[2] in kinds), key=lambda row: row[0])
    if len(chosen) < count:
        fail(f"fewer than {count} paths of {kinds}")
    return chosen[:count]


def path_line(row):
    slack, side, kind, endpoint, startpoint = row
    return f"  {slack:8.4f}  {kind:<13} {startpoint}  ->  {endpoint}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of the sign-off run (holds report.json)")
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()
    run = Path(args.run)

    print(f"Worst setup paths at {SLOW} (slack in ns)")
    for mode in ("func", "shift"):
        print(f" mode {mode}")
        for row in worst(read_slacks(run, mode, SLOW), {"setup", "output setup"}, args.paths):
            print(path_line(row))
    print()
    print(f"Worst hold paths at {FAST} (slack in ns)")
    for mode in ("func", "shift"):
        print(f" mode {mode}")
        for row in worst(read_slacks(run, mode, FAST), {"hold", "output hold"}, args.paths):
            print(path_line(row))
    print()
    print("Least slack of each interface (ns)")
    print(f"  {'interface':<16}{'mode':<7}{'setup at slow':>15}{'hold at fast':>15}")
    for name, mode, direction, patterns in INTERFACES:
        figures = []
        for corner, kinds in ((SLOW, {"setup", "output setup"}), (FAST, {"hold", "output hold"})):
            rows = [row for row in read_slacks(run, mode, corner) if row[2] in kinds and
                    matches(row[4] if direction == "from" else row[3], patterns)]
            if not rows:
                fail(f"no {'/'.join(sorted(kinds))} path of the {name} in mode {mode} at {corner}")
            figures.append(min(row[0] for row in rows))
        print(f"  {name:<16}{mode:<7}{figures[0]:15.4f}{figures[1]:15.4f}")


if __name__ == "__main__":
    main()
