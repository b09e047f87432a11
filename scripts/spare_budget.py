#!/usr/bin/env python3
# ==============================================================================
#  spare_budget.py             delay of a spare's wire legs at slow
# ==============================================================================
"""Prints the delay that one um of wire to or from a spare gate adds at the
slow corner, from the cell library's tables and the layer values of the flow
settings, and the slack that a spare used at each reach costs."""

import argparse
import re
import sys


def tables(liberty, cell, pin):
    text = open(liberty).read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        sys.exit(f"spare_budget: no cell {cell} in {liberty}")
    body = text[start.end():]
    end = re.search(r'\n  cell\s*\(', body)
    body = body[:end.start()] if end else body
    pin_start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), body)
    if not pin_start:
        sys.exit(f"spare_budget: no pin {pin} on {cell}")
    found = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        for match in re.finditer(r'\b%s\s*\([^)]*\)\s*\{(.*?)\}' % kind, body[pin_start.end():], re.S):
            block = match.group(1)
            slews = [float(v) for v in re.search(r'index_1\s*\("([^"]*)"', block).group(1).split(",")]
            loads = [float(v) for v in re.search(r'index_2\s*\("([^"]*)"', block).group(1).split(",")]
            rows = re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\)\s*;', block, re.S).group(1))
            values = [[float(v) for v in row.split(",")] for row in rows]
            found.setdefault(kind, []).append((slews, loads, values))
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        if kind not in found:
            sys.exit(f"spare_budget: no {kind} table on {cell}/{pin}")
    return found


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, x):
        for i in range(len(axis) - 1):
            if x <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * tl
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * tl
    return low + (high - low) * ts


def worst(found, kind, slew, load):
    return max(lookup(table, slew, load) for table in found[kind])


def layer_values(settings, layers):
    text = open(settings).read()
    block = re.search(r'set layer_rc \{(.*?)\}', text, re.S)
    if not block:
        sys.exit(f"spare_budget: no layer_rc in {settings}")
    values = {}
    for line in block.group(1).strip().splitlines():
        name, resistance, capacitance = line.split()
        values[name] = (float(resistance), float(capacitance))
    missing = [layer for layer in layers if layer not in values]
    if missing:
        sys.exit(f"spare_budget: no values for {missing}")
    resistance = sum(values[layer][0] for layer in layers) / len(layers)
    capacitance = sum(values[layer][1] for layer in layers) / len(layers)
    return resistance, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--pin", default="Y")
    parser.add_argument("--input-pin-cap", type=float, default=0.003, help="pF of the load pin")
    parser.add_argument("--slew", type=float, default=0.174, help="ns at the gate's inputs")
    parser.add_argument("--layers", default="Metal2,Metal3")
    parser.add_argument("--reach", type=float, action="append", default=[], help="um, one leg")
    args = parser.parse_args()

    found = tables(args.liberty, args.cell, args.pin)
    resistance, capacitance = layer_values(args.settings, args.layers.split(","))

    # Per um of leg: the driver's delay and output slew grow with the wire's
    # capacitance, and the next gate's delay with that slew.
    base = args.input_pin_cap
    step = 0.01
    delay_slope = (worst(found, "cell_rise", args.slew, base + step)
                   - worst(found, "cell_rise", args.slew, base)) / step
    delay_slope = max(delay_slope, (worst(found, "cell_fall", args.slew, base + step)
                                    - worst(found, "cell_fall", args.slew, base)) / step)
    slew_slope = max((worst(found, kind, args.slew, base + step) - worst(found, kind, args.slew, base)) / step
                     for kind in ("rise_transition", "fall_transition"))
    slew_effect = max((worst(found, kind, args.slew + 0.05, base) - worst(found, kind, args.slew, base)) / 0.05
                      for kind in ("cell_rise", "cell_fall"))
    per_um_ps = 1000 * capacitance * (delay_slope + slew_slope * slew_effect)

    print(f"cell {args.cell}/{args.pin} at slow, input slew {args.slew} ns, load pin {base * 1000:.1f} fF")
    print(f"wire {args.layers}: {resistance * 1000:.3f} ohm/um, {capacitance * 1000:.4f} fF/um")
    print(f"driver delay slope {delay_slope:.3f} ns/pF, output slew slope {slew_slope:.3f} ns/pF, "
          f"next gate {slew_effect:.3f} ns per ns of slew")
    print(f"leg delay {per_um_ps:.3f} ps/um plus {1000 * 0.5 * resistance * capacitance:.6f} ps/um2 of wire")
    for reach in args.reach:
        leg = per_um_ps * reach / 1000 + 0.5 * resistance * capacitance * reach * reach
        print(f"reach {reach:6.1f} um: one leg {leg:.3f} ns, two legs {2 * leg:.3f} ns")


if __name__ == "__main__":
    main()
