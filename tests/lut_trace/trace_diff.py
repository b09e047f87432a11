#!/usr/bin/env python3
# ==============================================================================
# trace_diff.py : traces of one run against a release's
# ==============================================================================
"""Compares the reply, port and LUT traces of one run on two builds.

The replies that a rule of this release changes are listed per target and run
in a committed file. Those and no others may differ: a listed reply that does
not differ fails as much as an unlisted one that does. While a run has listed
replies, its port traces are compared without the status port, whose words
are the replies. Exit 0 when the traces agree, 1 when they differ, and 2 when
a file is missing or a line of the list cannot be read.
"""

import argparse
import collections
import re
import sys

# Bits of the status port in a port trace line: sts_valid, sts_last, sts_data
STATUS_MASK = ((1 << 34) - 1) << 58

LIST_LINE = re.compile(r"^(\S+)\s+(\S+)\s+([-+])\s+(\d{10}(?: [0-9a-f]{8})+)$")


def read_list(path, target, run):
    """Returns the listed release and current replies of one run."""
    removed = collections.Counter()
    added = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LIST_LINE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            if match.group(1) != target or match.group(2) != run:
                continue
            (removed if match.group(3) == "-" else added)[match.group(4)] += 1
    return removed, added


def read_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def masked_changes(lines):
    """Port trace lines with the status port left out, one per change."""
    result = []
    before = None
    for line in lines:
        edge, value = line.split()
        masked = int(value, 16) & ~STATUS_MASK
        if masked != before:
            result.append(f"{edge} {masked:024x}")
        before = masked
    return result


def first_difference(reference, candidate):
    for index in range(max(len(reference), len(candidate))):
        left = reference[index] if index < len(reference) else "(end)"
        right = candidate[index] if index < len(candidate) else "(end)"
        if left != right:
            return f"line {index + 1}: release '{left}', here '{right}'"
    return "none"


def compare(args):
    removed, added = read_list(args.changed, args.target, args.run)
    listed = sum(removed.values()) + sum(added.values())
    problems = []
    for trace in args.traces:
        reference = read_lines(f"{args.reference}.{trace}")
        candidate = read_lines(f"{args.candidate}.{trace}")
        if trace == "reply":
            gone = collections.Counter(reference) - collections.Counter(candidate)
            new = collections.Counter(candidate) - collections.Counter(reference)
            for line in sorted((gone - removed) + (new - added)):
                problems.append(f"reply traces differ: '{line}' is not listed")
                break
            for line in sorted((removed - gone) + (added - new)):
                problems.append(f"reply traces differ from the list: listed '{line}' not seen")
                break
            if not gone and not new and reference != candidate:
                problems.append(f"reply traces differ in order: {first_difference(reference, candidate)}")
        elif trace == "port" and listed:
            reference = masked_changes(reference)
            candidate = masked_changes(candidate)
            if reference != candidate:
                problems.append(f"port traces differ outside the status port: "
                                f"{first_difference(reference, candidate)}")
        elif reference != candidate:
            problems.append(f"{trace} traces differ: {first_difference(reference, candidate)}")
    if problems:
        print("; ".join(problems))
        return 1
    print(f"equal apart from {listed} listed replies" if listed else "equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--changed", required=True, help="list of the changed replies")
    parser.add_argument("--target", required=True, help="make target of the run")
    parser.add_argument("--run", required=True, help="run name as in the trace file names")
    parser.add_argument("reference", help="trace path of the release build, without the suffix")
    parser.add_argument("candidate", help="trace path of this build, without the suffix")
    parser.add_argument("traces", nargs="+", choices=["reply", "port", "lut"])
    args = parser.parse_args()
    try:
        return compare(args)
    except (OSError, ValueError) as error:
        print(f"cannot compare: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
