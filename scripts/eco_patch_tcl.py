#!/usr/bin/env python3
# ==============================================================================
# eco_patch_tcl.py : ECO patch description as Tcl lists for the layout
# ==============================================================================

import argparse
import json
import re
import sys

KEYS = ["nets", "cells", "registers", "gates", "reconnect", "remove", "retired_registers"]
FLOP_MASTER = re.compile(r"^sg13g2_dfrbpq?_[0-9]+$")
GATE_MASTER = re.compile(r"^sg13g2_slgcp_[0-9]+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
NEW_PREFIX = "patch_"


def tcl_word(text):
    if not isinstance(text, str) or not text:
        raise ValueError(f"expected a name, got {text!r}")
    if "{" in text or "}" in text or "\n" in text or text.endswith("\\"):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


def tcl_pins(pins):
    return " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in pins.items())


def check(patch):
    problems = []
    for key in KEYS:
        if key not in patch:
            problems.append(f"no key {key}")
    if problems:
        return problems

    names = {}
    for kind in ("cells", "registers", "gates"):
        for entry in patch[kind]:
            name = entry.get("name")
            if name in names:
                problems.append(f"{name} is listed twice")
            names[name] = kind
            if not isinstance(entry.get("pins"), dict) or not entry["pins"]:
                problems.append(f"{name} has no pins")
            if kind != "cells" and "source" not in entry.get("clock", {}):
                problems.append(f"{name} has no clock source")
        for entry in patch[kind]:
            master = entry.get("master", "")
            if kind == "registers" and not FLOP_MASTER.match(master):
                problems.append(f"register {entry['name']} is a {master}, no plain flop")
            if kind == "gates" and not GATE_MASTER.match(master):
                problems.append(f"gate {entry['name']} is a {master}, no clock gate with test enable")
    for entry in patch["cells"]:
        if not entry["name"].startswith(NEW_PREFIX):
            problems.append(f"new cell {entry['name']} lacks the prefix {NEW_PREFIX}")

    new_nets = set(patch["nets"])
    if len(new_nets) != len(patch["nets"]):
        problems.append("a new net is listed twice")
    for net in new_nets:
        if not net.startswith(NEW_PREFIX):
            problems.append(f"new net {net} lacks the prefix {NEW_PREFIX}")

    # Every new net needs exactly one driver among the new cells, registers
    # and gates, and at least one load.
    drivers = {net: [] for net in new_nets}
    loads = {net: 0 for net in new_nets}
    for kind in ("cells", "registers", "gates"):
        for entry in patch[kind]:
            for pin, net in entry["pins"].items():
                if net not in new_nets:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net].append(entry["name"])
                else:
                    loads[net] += 1
    gate_names = {entry["name"] for entry in patch["gates"]}
    for entry in patch["reconnect"]:
        if entry.get("net") in loads:
            loads[entry["net"]] += 1
    for entry in patch["registers"]:
        source = entry["clock"]["source"]
        if source in gate_names:
            net = patch_gate_output(patch, source)
            if net in loads:
                loads[net] += 1
    for net in sorted(new_nets):
        if len(drivers[net]) != 1:
            problems.append(f"new net {net} has {len(drivers[net])} drivers")
        if loads[net] == 0:
            problems.append(f"new net {net} has no load")

    removed = set(patch["remove"])
    for name in patch["retired_registers"]:
        if name not in removed:
            problems.append(f"retired register {name} is not removed")
    for entry in patch["reconnect"]:
        if entry.get("inst") in removed:
            problems.append(f"{entry.get('inst')} is both reconnected and removed")
    return problems


# Buffers that synthesis put into the copied cones were sized for its own
# placement and fan-out estimate. Their loads are joined to the buffer's input
# and the repair buffers the nets again on the placed patch.
BUFFER_MASTER = re.compile(r"^sg13g2_buf_[0-9]+$")


def collapse_buffers(patch):
    new_nets = set(patch["nets"])
    renamed = {}
    kept = []
    for entry in patch["cells"]:
        pins = entry["pins"]
        if (BUFFER_MASTER.match(entry["master"]) and set(pins) == {"A", "X"}
                and pins["X"] in new_nets and pins["A"] != pins["X"]):
            renamed[pins["X"]] = pins["A"]
        else:
            kept.append(entry)

    def final(net):
        while net in renamed:
            net = renamed[net]
        return net

    for kind in ("cells", "registers", "gates"):
        for entry in (kept if kind == "cells" else patch[kind]):
            entry["pins"] = {pin: final(net) for pin, net in entry["pins"].items()}
    for entry in patch["reconnect"]:
        entry["net"] = final(entry["net"])
    patch["cells"] = kept
    patch["nets"] = [net for net in patch["nets"] if net not in renamed]
    return len(renamed)


def patch_gate_output(patch, gate):
    for entry in patch["gates"]:
        if entry["name"] == gate:
            return entry["pins"].get("GCLK")
    return None


def write_tcl(patch, source, out):
    lines = [
        "# Generated by scripts/eco_patch_tcl.py from " + source + ". Do not edit.",
        "",
        f"set eco_nets {{{tcl_list(patch['nets'])}}}",
        "",
        "set eco_cells {",
    ]
    for entry in patch["cells"]:
        lines.append(f"  {{{tcl_word(entry['name'])} {tcl_word(entry['master'])} {{{tcl_pins(entry['pins'])}}}}}")
    lines += ["}", "", "set eco_registers {"]
    for kind in ("registers", "gates"):
        if kind == "gates":
            lines += ["}", "", "set eco_gates {"]
        for entry in patch[kind]:
            clock = entry["clock"]
            lines.append(f"  {{{tcl_word(entry['name'])} {tcl_word(entry['master'])} {{{tcl_pins(entry['pins'])}}}"
                         f" {tcl_word(clock['source'])} {{{tcl_list(clock.get('like', []))}}}}}")
    lines += ["}", "", "set eco_reconnect {"]
    for entry in patch["reconnect"]:
        lines.append(f"  {{{tcl_word(entry['inst'])} {tcl_word(entry['pin'])} {tcl_word(entry['net'])}}}")
    lines += ["}", "",
              f"set eco_remove {{{tcl_list(patch['remove'])}}}", "",
              f"set eco_retired {{{tcl_list(patch['retired_registers'])}}}", "",
              "set eco_stitches {"]
    for entry in patch.get("scan_stitches", []):
        loads = " ".join(f"{{{tcl_word(inst)} {tcl_word(pin)}}}" for inst, pin in entry["loads"])
        lines.append(f"  {{{tcl_word(entry['register'])} {tcl_word(entry['scan_in_net'])} {{{loads}}}}}")
    lines += ["}", ""]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Turn an ECO patch description into Tcl lists.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)
    try:
        collapsed = collapse_buffers(patch)
        problems = check(patch)
        if problems:
            for problem in problems:
                print(f"eco_patch_tcl: {problem}")
            sys.exit(1)
        write_tcl(patch, args.patch, args.out)
    except (KeyError, TypeError, ValueError) as error:
        print(f"eco_patch_tcl: malformed patch: {error}")
        sys.exit(1)

    counts = {key: len(patch[key]) for key in KEYS}
    print("eco_patch_tcl: " + ", ".join(f"{count} {key}" for key, count in counts.items())
          + f", {collapsed} synthesis buffers joined through")


if __name__ == "__main__":
    main()
