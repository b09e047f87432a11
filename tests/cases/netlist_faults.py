#!/usr/bin/env python3
# ==============================================================================
# netlist_faults.py : damaged netlist copies for the simulation checks
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
# Repair strings scan paths through buffers, delay cells and inverter pairs
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d|inv_\d+)$")
PLAIN_BUFFER = re.compile(r"^sg13g2_buf_(\d+)$")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span()}
            for pin, net in pins.items():
                if pin == "SCD" or (pin == "A" and BUFFER.match(cell)):
                    self.loads[net].append((name, pin))
                if pin in ("X", "Y", "Q"):
                    self.drivers[net] = name
        self.edits = {}

    # --------------------------------------------------------------------------
    #  Chain tracing
    # --------------------------------------------------------------------------
    def scan_loads(self, net):
        """Scan data pins reached from a net through buffers only."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads[current]:
                if pin == "SCD":
                    found.append(name)
                else:
                    pins = self.instances[name]["pins"]
                    pending.append(pins["X"] if "X" in pins else pins["Y"])
        return found

    def chain(self, index):
        order = []
        net = f"scan_in[{index}]"
        while True:
            flops = self.scan_loads(net)
            if not flops:
                return order
            if len(flops) > 1:
                sys.exit(f"netlist_faults: chain {index} forks after {len(order)} flops")
            order.append(flops[0])
            net = self.instances[flops[0]]["pins"]["Q"]
            if len(order) > len(self.instances):
                sys.exit(f"netlist_faults: chain {index} runs in a loop")

    def flop(self, index, position):
        order = self.chain(index)
        if not 0 <= position < len(order):
            sys.exit(f"netlist_faults: chain {index} has {len(order)} flops, no flop {position}")
        return order[position]

    # --------------------------------------------------------------------------
    #  Edits
    # --------------------------------------------------------------------------
    def set_pin(self, name, pin, net):
        instance = self.instances[name]
        if pin not in instance["pins"]:
            sys.exit(f"netlist_faults: {name} has no pin {pin}")
        instance["pins"][pin] = net
        self.edits[name] = instance

    def write(self, path):
        pieces, position = [], 0
        for name, instance in sorted(self.edits.items(), key=lambda item: item[1]["span"][0]):
            start, end = instance["span"]
            pins = ",\n    ".join(f".{pin}({net}{' ' if net.startswith(chr(92)) else ''})"
                                   for pin, net in instance["pins"].items())
            escaped = f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
            pieces += [self.text[position:start], f" {instance['cell']} {escaped} ({pins});"]
            position = end
        pieces.append(self.text[position:])
        Path(path).write_text("".join(pieces))


def location(text):
    chain, position = text.split(":")
    return int(chain), int(position)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=location, action="append", default=[],
                        metavar="CHAIN:FLOP", help="tie the scan input of a flop to 0")
    parser.add_argument("--swap", type=location, nargs=2, action="append", default=[],
                        metavar="CHAIN:FLOP", help="exchange the scan inputs of two flops")
    parser.add_argument("--invert", type=int, action="append", default=[],
                        metavar="CHAIN", help="turn the buffer at scan_out into an inverter")
    parser.add_argument("--no-reset", action="append", default=[], metavar="REGISTER",
                        help="tie the reset pin of a register's flop inactive")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())

    # Every flop is found before any edit, so that a swap does not move the
    # flops of a later fault.
    cuts = [(chain, position, netlist.flop(chain, position)) for chain, position in args.cut]
    swaps = [[(chain, position, netlist.flop(chain, position)) for chain, position in pair]
             for pair in args.swap]

    for chain, position, name in cuts:
        netlist.set_pin(name, "SCD", "1'b0")
        print(f"chain {chain}: scan input of flop {position} ({name}) tied to 0")

    for first, second in swaps:
        first_net = netlist.instances[first[2]]["pins"]["SCD"]
        second_net = netlist.instances[second[2]]["pins"]["SCD"]
        netlist.set_pin(first[2], "SCD", second_net)
        netlist.set_pin(second[2], "SCD", first_net)
        print(f"chains {first[0]} and {second[0]}: scan inputs of flops "
              f"{first[1]} and {second[1]} exchanged")

    for chain in args.invert:
        name = netlist.drivers.get(f"scan_out[{chain}]")
        if name is None or not PLAIN_BUFFER.match(netlist.instances[name]["cell"]):
            sys.exit(f"netlist_faults: scan_out[{chain}] is not driven by a buffer")
        instance = netlist.instances[name]
        instance["cell"] = PLAIN_BUFFER.sub(r"sg13g2_inv_\1", instance["cell"])
        instance["pins"]["Y"] = instance["pins"].pop("X")
        netlist.edits[name] = instance
        print(f"chain {chain}: {name} at scan_out[{chain}] made an inverter")

    for register in args.no_reset:
        names = [name for name in netlist.instances
                 if name == register or name.startswith(register + "$")]
        if len(names) != 1:
            sys.exit(f"netlist_faults: {len(names)} flops match {register}")
        netlist.set_pin(names[0], "RESET_B", "1'b1")
        print(f"{names[0]}: reset pin tied inactive")

    if not netlist.edits:
        sys.exit("netlist_faults: no fault given")
    netlist.write(args.out)


if __name__ == "__main__":
    main()
