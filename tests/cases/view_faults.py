#!/usr/bin/env python3
# ==============================================================================
# view_faults.py : damaged hand-off views for the view check
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit("view_faults: a Liberty group is not closed")


def drop_pin(text, pin):
    name = re.escape(pin)
    found = list(re.finditer(rf"^[ \t]*PIN[ \t]+{name}[ \t]*\n.*?^[ \t]*END[ \t]+{name}[ \t]*\n", text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f"view_faults: {len(found)} LEF pins named {pin}")
    print(f"LEF pin {pin} removed")
    return text[:found[0].start()] + text[found[0].end():]


def drop_arc(text, pin, timing_type):
    header = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if header is None:
        sys.exit(f"view_faults: no Liberty pin {pin}")
    end = closing_brace(text, header.end() - 1)
    arcs = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[header.end():end]):
        start = header.end() + timing.start()
        stop = closing_brace(text, header.end() + timing.end() - 1) + 1
        if re.search(rf"\btiming_type\s*:\s*{timing_type}\s*;", text[start:stop]):
            arcs.append((start, stop))
    if len(arcs) != 1:
        sys.exit(f"view_faults: {len(arcs)} {timing_type} arcs on {pin}")
    print(f"Liberty arc {timing_type} of {pin} removed")
    start, stop = arcs[0]
    return text[:start] + text[stop:]


def relate_arcs(text, pin, clock):
    header = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if header is None:
        sys.exit(f"view_faults: no Liberty pin {pin}")
    end = closing_brace(text, header.end() - 1)
    body, count = re.subn(r'(\brelated_pin\s*:\s*)"[^"]*"', rf'\g<1>"{clock}"', text[header.end():end])
    if count == 0:
        sys.exit(f"view_faults: no arc on {pin}")
    print(f"Liberty arcs of {pin} related to {clock} ({count} arcs)")
    return text[:header.end()] + body + text[end:]


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TABLE = re.compile(r"\bvalues\s*\((.*?)\)\s*;", re.S)


def move_arcs(text, timing_type, offset):
    def moved(table):
        numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:.5f}", table.group(1))
        return f"values({numbers});"

    pieces = []
    last = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        stop = closing_brace(text, timing.end() - 1) + 1
        group = text[timing.start():stop]
        if re.search(rf"\btiming_type\s*:\s*{timing_type}\s*;", group):
            pieces += [text[last:timing.start()], TABLE.sub(moved, group)]
            last = stop
    if not pieces:
        sys.exit(f"view_faults: no {timing_type} arc")
    print(f"Liberty {timing_type} arcs moved by {offset:+.3f} ns ({len(pieces) // 2} arcs)")
    return "".join(pieces) + text[last:]


def main():
    parser = argparse.ArgumentParser(description="Write a view with a pin or arc taken out, or arcs moved.")
    parser.add_argument("--lef", help="LEF abstract to damage")
    parser.add_argument("--liberty", help="Liberty model to damage")
    parser.add_argument("--drop-pin", metavar="PIN", help="LEF pin to remove")
    parser.add_argument("--drop-arc", nargs=2, metavar=("PIN", "TIMING_TYPE"), help="Liberty arc to remove")
    parser.add_argument("--move-arcs", nargs=2, metavar=("TIMING_TYPE", "NS"),
                        help="add NS to every constraint of one arc type")
    parser.add_argument("--relate-arcs", nargs=2, metavar=("PIN", "CLOCK"),
                        help="relate every arc of a Liberty pin to another clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.lef and args.drop_pin and not args.liberty:
        text = drop_pin(Path(args.lef).read_text(), args.drop_pin)
    elif args.liberty and args.drop_arc and not args.lef:
        text = drop_arc(Path(args.liberty).read_text(), *args.drop_arc)
    elif args.liberty and args.move_arcs and not args.lef:
        text = move_arcs(Path(args.liberty).read_text(), args.move_arcs[0], float(args.move_arcs[1]))
    elif args.liberty and args.relate_arcs and not args.lef:
        text = relate_arcs(Path(args.liberty).read_text(), *args.relate_arcs)
    else:
        sys.exit("view_faults: give --lef with --drop-pin, or --liberty with --drop-arc, --move-arcs"
                 " or --relate-arcs")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
