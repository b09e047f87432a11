#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional ECO patch between two netlists
# ==============================================================================

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CONST0 = "1'b0"
CONST1 = "1'b1"

# New cells and nets take this prefix. The release 2.0 layout already holds
# eco_ names from its last stage.
NEW_PREFIX = "patch_"


class EcoError(Exception):
    pass


def log(message):
    print(f"eco_patch: {message}", flush=True)


# ------------------------------------------------------------------------------
#  Liberty functions
# ------------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"unreadable function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        term = parse_and()
        while peek() == "^":
            take()
            term = ("xor", term, parse_and())
        return term

    def parse_and():
        factors = [parse_unary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                factors.append(parse_unary())
            elif token is not None and token not in ("+", "|", "^", ")", "'"):
                factors.append(parse_unary())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        term = parse_primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"unreadable function '{text}'")
        return ("var", token)

    tree = parse_or()
    if index != len(tokens):
        raise EcoError(f"unreadable function '{text}'")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        function_variables(tree[1], found)
    elif tree[0] in ("and", "or"):
        for term in tree[1]:
            function_variables(term, found)
    elif tree[0] == "xor":
        function_variables(tree[1], found)
        function_variables(tree[2], found)
    return found


# ------------------------------------------------------------------------------
#  Liberty reader
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "test_cell", "type"}


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty_groups(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    skip = 0
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if skip:
                skip -= 1
            else:
                stack.pop()
            index += 1
            continue
        if skip:
            if token == "{":
                skip += 1
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes[token] = value.strip('"')
            index += 3
            continue
        if following == "(":
            close = index + 2
            while tokens[close] != ")":
                close += 1
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < count and tokens[index] == "{":
                index += 1
                if token in KEPT_GROUPS:
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                else:
                    skip = 1
            continue
        index += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.inouts = []
        self.functions = {}
        self.buses = {}
        self.clock_pins = set()
        self.data_pin = None
        self.clear_pin = None
        self.preset_pin = None
        self.flop_clock = None
        self.scan_in = None
        self.scan_enable = None
        self.state_outputs = {}
        self.enable_pin = None
        self.test_pin = None
        self.gate_clock = None
        self.gate_output = None
        self.constant = None
        self.area = 0.0

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])


def single_pin(expression, cell, role):
    tree = parse_function(expression)
    negated = False
    while tree[0] == "not":
        negated = not negated
        tree = tree[1]
    if tree[0] != "var":
        raise EcoError(f"{cell}: {role} '{expression}' is not a single pin")
    return tree[1], negated


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        root = read_liberty_groups(path)
        for library in root.sub("library"):
            types = {}
            for group in library.sub("type"):
                types[group.args[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            for group in library.sub("cell"):
                cell = self.make_cell(group, types)
                self.cells.setdefault(cell.name, cell)

    def make_cell(self, group, types):
        cell = Cell(group.args[0])
        cell.area = float(group.attributes.get("area", 0))
        pins = []
        for pin in group.sub("pin"):
            pins.append((pin.args[0], pin))
        for bus in group.sub("bus"):
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in types:
                raise EcoError(f"{cell.name}: bus {bus.args[0]} has no known type")
            first, last = types[bus_type]
            step = -1 if first > last else 1
            bits = [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]
            cell.buses[bus.args[0]] = bits
            for bit in bits:
                pins.append((bit, bus))
        for name, pin in pins:
            direction = pin.attributes.get("direction", "")
            if direction == "input":
                cell.inputs.append(name)
                if pin.attributes.get("clock") == "true":
                    cell.clock_pins.add(name)
            elif direction == "output":
                cell.outputs.append(name)
                if "function" in pin.attributes:
                    cell.functions[name] = pin.attributes["function"]
            elif direction == "inout":
                cell.inouts.append(name)
            elif direction != "internal":
                raise EcoError(f"{cell.name}: pin {name} has direction '{direction}'")
            if pin.attributes.get("clock_gate_enable_pin") == "true":
                cell.enable_pin = name
            if pin.attributes.get("clock_gate_test_pin") == "true":
                cell.test_pin = name
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = name
            if pin.attributes.get("clock_gate_out_pin") == "true":
                cell.gate_output = name

        if group.attributes.get("is_filler_cell") == "true" or group.attributes.get("is_decap_cell") == "true":
            cell.kind = "passive"
        elif "clock_gating_integrated_cell" in group.attributes:
            cell.kind = "gate"
            if None in (cell.enable_pin, cell.gate_clock, cell.gate_output):
                raise EcoError(f"{cell.name}: clock gate without enable, clock or output pin")
        elif group.sub("ff"):
            self.make_flop(cell, group)
        elif group.sub("latch") or group.sub("statetable"):
            raise EcoError(f"{cell.name}: latches other than clock gates are not handled")
        elif not cell.outputs:
            cell.kind = "passive"
        elif len(cell.outputs) == len(cell.functions):
            trees = {pin: parse_function(text) for pin, text in cell.functions.items()}
            cell.functions = trees
            if not cell.inputs and len(trees) == 1 and next(iter(trees.values()))[0] == "const":
                cell.kind = "tie"
                cell.constant = next(iter(trees.values()))[1]
            for pin, tree in trees.items():
                unknown = function_variables(tree) - set(cell.inputs)
                if unknown:
                    raise EcoError(f"{cell.name}: {pin} reads {sorted(unknown)}")
        else:
            cell.kind = "macro"
        return cell

    def make_flop(self, cell, group):
        cell.kind = "flop"
        flop = group.sub("ff")[0]
        state, state_negated = flop.args[0], flop.args[1] if len(flop.args) > 1 else None
        next_state = flop.attributes["next_state"]
        tests = group.sub("test_cell")
        if tests:
            test_flop = tests[0].sub("ff")[0]
            next_state = test_flop.attributes["next_state"]
            for pin in tests[0].sub("pin"):
                signal = pin.attributes.get("signal_type")
                if signal == "test_scan_enable":
                    cell.scan_enable = pin.args[0]
                elif signal == "test_scan_in":
                    cell.scan_in = pin.args[0]
        cell.data_pin, negated = single_pin(next_state, cell.name, "next state")
        if negated:
            raise EcoError(f"{cell.name}: inverted next state")
        cell.flop_clock, negated = single_pin(flop.attributes["clocked_on"], cell.name, "clock")
        if negated:
            raise EcoError(f"{cell.name}: falling-edge flops are not handled")
        if "clear" in flop.attributes:
            cell.clear_pin = single_pin(flop.attributes["clear"], cell.name, "clear")
        if "preset" in flop.attributes:
            cell.preset_pin = single_pin(flop.attributes["preset"], cell.name, "preset")
        for pin, text in cell.functions.items():
            if text == state:
                cell.state_outputs[pin] = False
            elif text == state_negated:
                cell.state_outputs[pin] = True
            else:
                raise EcoError(f"{cell.name}: output {pin} is '{text}'")
        cell.functions = {}

    def cell(self, master):
        if master not in self.cells:
            raise EcoError(f"cell {master} is in no Liberty file given")
        return self.cells[master]

    def find(self, kind, constant=None, function=None):
        for cell in sorted(self.cells.values(), key=lambda item: (item.area, item.name)):
            if cell.kind != kind:
                continue
            if constant is not None and cell.constant != constant:
                continue
            if function is not None:
                if len(cell.inputs) != 1 or len(cell.outputs) != 1:
                    continue
                if cell.functions[cell.outputs[0]] != function(cell.inputs[0]):
                    continue
            return cell
        raise EcoError(f"the library has no {kind} cell of the kind needed")


# ------------------------------------------------------------------------------
#  Netlist reader
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'([bBhHdDoO])([0-9a-fA-F_]+)", text)
    if not match:
        raise EcoError(f"constant {text} holds x or z")
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [CONST1 if value >> bit & 1 else CONST0 for bit in range(width - 1, -1, -1)]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, library):
        self.path = str(path)
        self.library = library
        self.top = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.read(path)
        self.index()

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//[^\n]*|(?<=[;,)])\s*//[^\n]*", " ", text)
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, constant, number, other = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("kw" if word in ("module", "endmodule", "input", "output", "inout",
                                                "wire", "assign", "supply0", "supply1") else "id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("op", other))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value = self.next()
            if kind == "kw" and value == "module":
                modules += 1
                if modules > 1:
                    raise EcoError(f"{path}: more than one module; a flat netlist is expected")
                self.read_module()
            else:
                raise EcoError(f"{path}: unexpected '{value}' outside a module")
        if modules == 0:
            raise EcoError(f"{path}: no module")
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            raise EcoError(f"{self.path}: expected '{value}', found '{found}' (token {self.position})")

    def read_module(self):
        self.top = self.next()[1]
        if self.tokens[self.position][1] == "(":
            self.position += 1
            while True:
                kind, value = self.next()
                if value == ")":
                    break
                if value != ",":
                    self.ports.append(value)
        self.expect(";")
        while True:
            kind, value = self.next()
            if kind == "kw" and value == "endmodule":
                return
            if kind == "kw" and value in ("input", "output", "inout", "wire"):
                self.read_declaration(value)
            elif kind == "kw" and value == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise EcoError(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif kind == "id":
                self.read_instance(value)
            else:
                raise EcoError(f"{self.path}: unexpected '{value}' (token {self.position})")

    def read_declaration(self, keyword):
        declared_range = None
        if self.tokens[self.position][1] == "[":
            self.position += 1
            first = int(self.next()[1])
            self.expect(":")
            last = int(self.next()[1])
            self.expect("]")
            declared_range = (first, last)
        while True:
            kind, name = self.next()
            if declared_range:
                self.ranges[name] = declared_range
            if keyword != "wire":
                self.directions[name] = keyword
            kind, value = self.next()
            if value == ";":
                return
            if value != ",":
                raise EcoError(f"{self.path}: unreadable declaration of {name}")

    def read_expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.read_expression())
                kind, value = self.next()
                if value == "}":
                    return bits
                if value != ",":
                    raise EcoError(f"{self.path}: unreadable concatenation")
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            raise EcoError(f"{self.path}: unreadable net '{value}' (token {self.position})")
        if self.tokens[self.position][1] == "[":
            self.position += 1
            first = int(self.next()[1])
            if self.tokens[self.position][1] == ":":
                self.position += 1
                last = int(self.next()[1])
                self.expect("]")
                step = -1 if first > last else 1
                return [f"{value}[{bit}]" for bit in range(first, last + step, step)]
            self.expect("]")
            return [f"{value}[{first}]"]
        return self.bits(value)

    def read_instance(self, master):
        kind, name = self.next()
        if name == "#":
            raise EcoError(f"{self.path}: parameters on instances are not handled")
        cell = self.library.cell(master)
        self.expect("(")
        pins = {}
        while True:
            kind, value = self.next()
            if value == ")":
                break
            if value == ",":
                continue
            if value != ".":
                raise EcoError(f"{self.path}: {name} has connections by order")
            pin = self.next()[1]
            self.expect("(")
            if self.tokens[self.position][1] == ")":
                self.position += 1
                continue
            bits = self.read_expression()
            self.expect(")")
            pin_bits = cell.pin_bits(pin)
            if len(pin_bits) != len(bits):
                raise EcoError(f"{self.path}: {name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                pins[pin_bit] = net
        self.expect(";")
        if name in self.instances:
            raise EcoError(f"{self.path}: instance {name} twice")
        self.instances[name] = Instance(name, master, pins)

    def index(self):
        if self.assigns:
            raise EcoError(f"{self.path}: assign statements are not handled")
        self.inputs = [bit for port in self.ports if self.directions.get(port) == "input"
                       for bit in self.bits(port)]
        self.outputs = [bit for port in self.ports if self.directions.get(port) == "output"
                        for bit in self.bits(port)]
        if any(self.directions.get(port) not in ("input", "output") for port in self.ports):
            raise EcoError(f"{self.path}: ports other than inputs and outputs")
        self.driver = {}
        self.loads = defaultdict(list)
        for bit in self.inputs:
            self.driver[bit] = (None, bit)
        for instance in self.instances.values():
            cell = self.library.cell(instance.master)
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    if net in self.driver or net in (CONST0, CONST1):
                        raise EcoError(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        for bit in self.outputs:
            self.loads[bit].append((None, bit))

    def cell(self, name):
        return self.library.cell(self.instances[name].master)

    def of_kind(self, kind):
        return sorted(name for name, instance in self.instances.items()
                      if self.library.cell(instance.master).kind == kind)


# ------------------------------------------------------------------------------
#  And-inverter graph
# ------------------------------------------------------------------------------

class Aig:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.keys = [None]
        self.input_of = {}
        self.table = {}

    def input(self, key):
        literal = self.input_of.get(key)
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.keys.append(key)
            self.input_of[key] = literal
        return literal

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1 or a == b:
            return b
        if a ^ b == 1:
            return 0
        literal = self.table.get((a, b))
        if literal is None:
            literal = 2 * len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.keys.append(None)
            self.table[(a, b)] = literal
        return literal

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def build(self, tree, values):
        operator = tree[0]
        if operator == "var":
            return values[tree[1]]
        if operator == "const":
            return tree[1]
        if operator == "not":
            return self.build(tree[1], values) ^ 1
        if operator == "xor":
            return self.xor(self.build(tree[1], values), self.build(tree[2], values))
        literals = [self.build(term, values) for term in tree[1]]
        result = literals[0]
        for literal in literals[1:]:
            result = self.conj(result, literal) if operator == "and" else self.disj(result, literal)
        return result

    def cone(self, roots):
        seen = set()
        stack = [root >> 1 for root in roots]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.left[node] >= 0:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return sorted(seen)

    def simulate(self, width, seed):
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = [0] * len(self.left)
        left, right = self.left, self.right
        for node in range(1, len(left)):
            a = left[node]
            if a < 0:
                values[node] = generator.getrandbits(width)
                continue
            b = right[node]
            value_a = values[a >> 1] ^ (mask if a & 1 else 0)
            value_b = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = value_a & value_b
        return values, mask

    def write_aiger(self, path, outputs):
        nodes = self.cone(outputs)
        inputs = [node for node in nodes if self.left[node] < 0]
        gates = [node for node in nodes if self.left[node] >= 0]
        number = {0: 0}
        for index, node in enumerate(inputs + gates, start=1):
            number[node] = index

        def renumbered(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        header = f"aig {len(inputs) + len(gates)} {len(inputs)} 0 {len(outputs)} {len(gates)}\n"
        body = bytearray(header.encode())
        body += "".join(f"{renumbered(literal)}\n" for literal in outputs).encode()
        for node in gates:
            lhs = 2 * number[node]
            rhs0, rhs1 = renumbered(self.left[node]), renumbered(self.right[node])
            if rhs0 < rhs1:
                rhs0, rhs1 = rhs1, rhs0
            for delta in (lhs - rhs0, rhs0 - rhs1):
                while delta >= 0x80:
                    body.append(delta & 0x7F | 0x80)
                    delta >>= 7
                body.append(delta)
        Path(path).write_bytes(bytes(body))
        return [self.keys[node] for node in inputs]


def read_aiger_outputs(path):
    data = Path(path).read_bytes()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] not in (b"aig", b"aag"):
        raise EcoError(f"{path}: not an AIGER file")
    inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
    lines = data[end + 1:].split(b"\n", (inputs if header[0] == b"aag" else 0) + latches + outputs + 1)
    skip = (inputs if header[0] == b"aag" else 0) + latches
    return [int(line.split()[0]) for line in lines[skip:skip + outputs]]


# ------------------------------------------------------------------------------
#  Netlist functions
# ------------------------------------------------------------------------------

RETIRED_TAINT = 1
OTHER_TAINT = 2
HELD_TAINT = 4


class Side:
    """Literals of every net of one netlist, cut at registers, ports and macros."""

    def __init__(self, tag, netlist, aig, held, clocks, retired):
        self.tag = tag
        self.netlist = netlist
        self.aig = aig
        self.held = held
        self.clocks = set(clocks)
        self.retired = retired
        self.literal = {CONST0: 0, CONST1: 1}
        self.taint = {CONST0: 0, CONST1: 0}
        for net in list(netlist.driver):
            self.literal_of(net)

    def source(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            return self.aig.input(("undriven", self.tag, net)), OTHER_TAINT
        name, pin = driver
        if name is None:
            if net in self.held:
                return self.held[net], OTHER_TAINT | HELD_TAINT
            return self.aig.input(("port", net)), OTHER_TAINT if net in self.clocks else 0
        cell = netlist.cell(name)
        if cell.kind == "flop":
            literal = self.aig.input(("reg", name)) ^ int(cell.state_outputs[pin])
            return literal, RETIRED_TAINT if name in self.retired else 0
        if cell.kind == "gate":
            return self.aig.input(("clock", name)), OTHER_TAINT
        if cell.kind == "macro":
            return self.aig.input(("macro", name, pin)), 0
        if cell.kind == "tie":
            return cell.constant, 0
        return None

    def literal_of(self, root):
        literal, taint = self.literal, self.taint
        if root in literal:
            return literal[root]
        netlist = self.netlist
        stack = [root]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in literal:
                stack.pop()
                continue
            source = self.source(net)
            if source is not None:
                literal[net], taint[net] = source
                stack.pop()
                continue
            name, _ = netlist.driver[net]
            instance = netlist.instances[name]
            cell = netlist.library.cell(instance.master)
            pending = []
            inputs = [instance.pins.get(pin) or f"<open {name}/{pin}>" for pin in cell.inputs]
            for input_net in inputs:
                if input_net not in literal:
                    if input_net.startswith("<open"):
                        literal[input_net] = self.aig.input(("undriven", self.tag, input_net))
                        taint[input_net] = OTHER_TAINT
                    else:
                        pending.append(input_net)
            if pending:
                if net in visiting:
                    raise EcoError(f"{netlist.path}: combinational loop through {name}")
                visiting.add(net)
                stack.extend(pending)
                continue
            values = {pin: literal[input_net] for pin, input_net in zip(cell.inputs, inputs)}
            mark = 0
            for input_net in inputs:
                mark |= taint[input_net]
            for pin in cell.outputs:
                output_net = instance.pins.get(pin)
                if output_net is not None:
                    literal[output_net] = self.aig.build(cell.functions[pin], values)
                    taint[output_net] = mark
            visiting.discard(net)
            stack.pop()
        return literal[root]


def endpoints_of(netlist, scan_outputs):
    """Endpoint key -> (instance, pin) of every register, gate, macro input and output port."""
    found = {}
    for name, instance in netlist.instances.items():
        cell = netlist.library.cell(instance.master)
        if cell.kind == "flop":
            found[("D", name)] = (name, cell.data_pin)
            if cell.clear_pin:
                found[("reset", name)] = (name, cell.clear_pin[0])
            if cell.preset_pin:
                found[("set", name)] = (name, cell.preset_pin[0])
        elif cell.kind == "gate":
            found[("enable", name)] = (name, cell.enable_pin)
        elif cell.kind == "macro":
            for pin in cell.inputs:
                if pin not in cell.clock_pins:
                    found[("macro", name, pin)] = (name, pin)
    for bit in netlist.outputs:
        if not any(re.fullmatch(pattern.replace("*", ".*"), bit.split("[")[0]) for pattern in scan_outputs):
            found[("output", bit)] = (None, bit)
    return found


def endpoint_net(netlist, place):
    name, pin = place
    if name is None:
        return pin
    return netlist.instances[name].pins.get(pin)


def endpoint_polarity(netlist, key, place):
    name, pin = place
    if key[0] in ("reset", "set"):
        cell = netlist.cell(name)
        return int((cell.clear_pin if key[0] == "reset" else cell.preset_pin)[1])
    return 0


def clock_source(netlist, net):
    inverted = False
    for _ in range(10000):
        driver = netlist.driver.get(net)
        if driver is None:
            return f"<undriven {net}>", inverted
        name, pin = driver
        if name is None:
            return net, inverted
        cell = netlist.cell(name)
        if cell.kind == "gate":
            return name, inverted
        if cell.kind == "logic" and len(cell.inputs) == 1:
            tree = cell.functions[pin]
            if tree[0] == "not":
                inverted = not inverted
            net = netlist.instances[name].pins[cell.inputs[0]]
            continue
        return f"<{cell.kind} {name}>", inverted
    raise EcoError(f"{netlist.path}: clock loop at {net}")


def clock_pin(cell):
    if cell.kind == "flop":
        return cell.flop_clock
    if cell.kind == "gate":
        return cell.gate_clock
    return None


def clock_sources(netlist):
    sources = {}
    for name, instance in netlist.instances.items():
        cell = netlist.library.cell(instance.master)
        if cell.kind == "macro":
            for pin in sorted(cell.clock_pins):
                net = instance.pins.get(pin)
                if net and net not in (CONST0, CONST1) and netlist.driver.get(net, (0,))[0] is None:
                    sources[f"{name}/{pin}"] = (net, False)
                elif net and net not in (CONST0, CONST1) and netlist.cell(netlist.driver[net][0]).kind != "tie":
                    sources[f"{name}/{pin}"] = clock_source(netlist, net)
            continue
        pin = clock_pin(cell)
        if pin is None:
            continue
        net = instance.pins.get(pin)
        sources[name] = clock_source(netlist, net) if net else ("<open>", False)
    return sources


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else ""


def scope_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


# ------------------------------------------------------------------------------
#  Proofs
# ------------------------------------------------------------------------------

class Prover:
    """Proves pairs of literals equal with ABC's SAT sweeping on a miter."""

    def __init__(self, aig, work, abc, conflicts, seconds):
        self.aig = aig
        self.work = Path(work)
        self.abc = abc
        self.conflicts = conflicts
        self.seconds = seconds
        self.runs = 0

    def run_abc(self, commands, name):
        script = self.work / f"{name}.abc"
        script.write_text("\n".join(commands) + "\n")
        try:
            result = subprocess.run([self.abc, "-f", str(script)], capture_output=True, text=True,
                                    env=dict(os.environ, TMPDIR="/tmp"), timeout=self.seconds)
        except subprocess.TimeoutExpired:
            raise EcoError(f"ABC ran out of its {self.seconds} s on {name}")
        (self.work / f"{name}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise EcoError(f"ABC failed on {name}, see {self.work / name}.log")
        return result.stdout

    def prove(self, pairs, name):
        """Return 'equal', 'differ' or 'undecided' for each pair of literals."""
        status = ["equal" if a == b else None for a, b in pairs]
        open_pairs = [index for index, value in enumerate(status) if value is None]
        if not open_pairs:
            return status
        self.work.mkdir(parents=True, exist_ok=True)
        miter = self.work / f"{name}.aig"
        swept = self.work / f"{name}_swept.aig"
        outputs = [self.aig.xor(pairs[index][0], pairs[index][1]) for index in open_pairs]
        self.aig.write_aiger(miter, outputs)
        output = self.run_abc([f"&r {miter}", f"&fraig -x -C {self.conflicts}", f"&sat -a -z -v -C {self.conflicts}",
                               f"&w {swept}"], name)
        left = read_aiger_outputs(swept)
        if len(left) != len(outputs):
            raise EcoError(f"ABC returned {len(left)} outputs for {len(outputs)} on {name}")
        calls = sat_calls(output)
        if len(calls) != 1:
            raise EcoError(f"no SAT statistics from ABC on {name}")
        remaining = [position for position, literal in enumerate(left) if literal != 0]
        for index, literal in zip(open_pairs, left):
            status[index] = "equal" if literal == 0 else "differ"
        if calls[0]["Undef"] == 0 and calls[0]["Sat"] == len(remaining):
            return status

        # Some outputs were left open: settle each alone, so that the open
        # ones are known by position.
        commands = []
        for position in remaining:
            commands += [f"&r {swept}", f"&cone -O {position}", f"&sat -v -C {self.conflicts * 10}"]
        output = self.run_abc(commands, f"{name}_single")
        calls = sat_calls(output)
        if len(calls) != len(remaining):
            raise EcoError(f"ABC settled {len(calls)} of {len(remaining)} outputs on {name}")
        for position, call in zip(remaining, calls):
            index = open_pairs[position]
            if call["Unsat"] == 1:
                status[index] = "equal"
            elif call["Sat"] == 1:
                status[index] = "differ"
            else:
                status[index] = "undecided"
        return status


def sat_calls(output):
    """Counts of ABC's SAT statistics blocks, in order."""
    blocks = []
    for match in re.finditer(r"Unsat calls\s+(\d+).*?Sat\s+calls\s+(\d+).*?Undef calls\s+(\d+)", output, re.S):
        blocks.append({"Unsat": int(match.group(1)), "Sat": int(match.group(2)), "Undef": int(match.group(3))})
    return blocks


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------

class Comparison:
    """Both netlists in one graph, with every common endpoint decided."""

    def __init__(self, start, new, options, work):
        self.start = start
        self.new = new
        self.options = options
        start_registers = set(start.of_kind("flop"))
        new_registers = set(new.of_kind("flop"))
        start_gates = set(start.of_kind("gate"))
        new_gates = set(new.of_kind("gate"))
        self.retired_registers = sorted(start_registers - new_registers)
        self.added_registers = sorted(new_registers - start_registers)
        self.retired_gates = sorted(start_gates - new_gates)
        self.added_gates = sorted(new_gates - start_gates)
        if set(start.of_kind("macro")) != set(new.of_kind("macro")):
            raise EcoError("the netlists hold different macros")
        if set(start.inputs) != set(new.inputs) or set(start.outputs) != set(new.outputs):
            raise EcoError("the netlists have different ports")

        self.aig = Aig()
        held = {name: value for name, value in options.hold.items()}
        self.start_side = Side("start", start, self.aig, held, options.clock,
                               set(self.retired_registers))
        self.new_side = Side("new", new, self.aig, held, options.clock, set())
        self.start_endpoints = endpoints_of(start, options.scan_outputs)
        self.new_endpoints = endpoints_of(new, options.scan_outputs)
        self.common = sorted(set(self.start_endpoints) & set(self.new_endpoints))
        self.start_clocks = clock_sources(start)
        self.new_clocks = clock_sources(new)
        self.prover = Prover(self.aig, work, options.abc, options.conflicts, options.abc_seconds)

    def endpoint_literal(self, side, endpoints, key):
        place = endpoints[key]
        net = endpoint_net(side.netlist, place)
        if net is None:
            return side.aig.input(("open", side.tag, key)), 0
        side.literal_of(net)
        return side.literal[net] ^ endpoint_polarity(side.netlist, key, place), side.taint[net]

    def clock_faults(self):
        faults = []
        for name in sorted(set(self.start_clocks) & set(self.new_clocks)):
            if self.start_clocks[name] != self.new_clocks[name]:
                start_source, new_source = (f"{source}{' inverted' if inverted else ''}" for source, inverted
                                            in (self.start_clocks[name], self.new_clocks[name]))
                faults.append(f"{name}: clock from {start_source} in the start netlist, from {new_source} in the new one")
        kinds = defaultdict(lambda: [set(), set()])
        for side, endpoints in enumerate((self.start_endpoints, self.new_endpoints)):
            for key in endpoints:
                if key[0] in ("D", "reset", "set"):
                    kinds[key[1]][side].add(key[0])
        for name, (start_kinds, new_kinds) in sorted(kinds.items()):
            if start_kinds and new_kinds and start_kinds != new_kinds:
                faults.append(f"{name}: pins {sorted(start_kinds)} in the start netlist, {sorted(new_kinds)} in the new one")
        for key in self.common:
            if key[0] in ("reset", "set"):
                start_cell = self.start.cell(key[1])
                new_cell = self.new.cell(key[1])
                start_pin = start_cell.clear_pin if key[0] == "reset" else start_cell.preset_pin
                new_pin = new_cell.clear_pin if key[0] == "reset" else new_cell.preset_pin
                if start_pin[1] != new_pin[1]:
                    faults.append(f"{key[1]}: {key[0]} of opposite polarity")
        return faults

    def decide(self):
        """Method and verdict of each common endpoint."""
        self.pairs = {}
        self.verdict = {}
        self.method = {}
        self.forced = set()
        for key in self.common:
            start_literal, taint = self.endpoint_literal(self.start_side, self.start_endpoints, key)
            new_literal, _ = self.endpoint_literal(self.new_side, self.new_endpoints, key)
            self.pairs[key] = (start_literal, new_literal)
            if taint & RETIRED_TAINT:
                self.forced.add(key)
            if start_literal == new_literal:
                self.verdict[key], self.method[key] = "equal", "structural hashing"

        self.values, self.mask = self.aig.simulate(self.options.patterns, self.options.seed)
        for key in self.common:
            if key in self.verdict:
                continue
            start_literal, new_literal = self.pairs[key]
            if self.value(start_literal) != self.value(new_literal):
                self.verdict[key], self.method[key] = "changed", "random simulation"

        open_keys = [key for key in self.common if key not in self.verdict]
        status = self.prover.prove([self.pairs[key] for key in open_keys], "endpoints")
        for key, result in zip(open_keys, status):
            if result == "equal":
                self.verdict[key], self.method[key] = "equal", "SAT sweeping"
            elif result == "differ":
                self.verdict[key], self.method[key] = "changed", "SAT counterexample"
            else:
                self.verdict[key], self.method[key] = "changed", "undecided"
        return [key for key in self.common if self.verdict[key] == "changed"]

    def value(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)


# ------------------------------------------------------------------------------
#  Patch
# ------------------------------------------------------------------------------

def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


class PatchBuilder:
    def __init__(self, comparison, library, options):
        self.comparison = comparison
        self.start = comparison.start
        self.new = comparison.new
        self.library = library
        self.options = options
        self.taken = set(self.start.instances) | set(self.start.driver) | set(self.start.loads)
        if any(name.startswith(NEW_PREFIX) for name in self.taken):
            raise EcoError(f"the start netlist already holds names that begin with {NEW_PREFIX}")
        self.nets = []
        self.cells = []
        self.registers = []
        self.gates = []
        self.reconnect = []
        self.mapped = {}
        self.reused = {"structural hashing": 0, "SAT sweeping": 0}
        self.port_nets = set(self.start.inputs) | set(self.start.outputs)
        self.inverter = library.find("logic", function=lambda pin: ("not", ("var", pin)))
        self.inverters = {}
        self.tie_cells = {value: library.find("tie", constant=value).name for value in (0, 1)}

    def fresh(self, base):
        name = base
        serial = 1
        while name in self.taken:
            serial += 1
            name = f"{base}_{serial}"
        self.taken.add(name)
        return name

    def fresh_net(self, base):
        net = self.fresh(NEW_PREFIX + sanitize(base))
        self.nets.append(net)
        return net

    # Start nets that may stand for new ones
    def build_reuse(self, region):
        start_side = self.comparison.start_side
        rank_of = {}
        by_literal = {}
        for net, literal in start_side.literal.items():
            if literal in (0, 1) or start_side.taint.get(net, 0) or net.startswith("<"):
                continue
            driver = self.start.driver.get(net)
            if driver is None:
                continue
            name, _ = driver
            if name is None:
                rank = 2
            else:
                kind = self.start.cell(name).kind
                if kind not in ("flop", "macro", "logic"):
                    continue
                rank = 1 if kind == "logic" else 0
            current = by_literal.get(literal)
            if current is None or (rank, net) < (rank_of[current], current):
                by_literal[literal] = net
                rank_of[net] = rank
        self.by_literal = by_literal

        # Nets of the copied region without a structural twin are tried
        # against start nets of the same simulation signature.
        comparison = self.comparison
        signatures = {}
        for literal, net in by_literal.items():
            signatures.setdefault(comparison.value(literal), literal)
        candidates = []
        for net in region:
            literal = comparison.new_side.literal[net]
            if literal in by_literal or literal ^ 1 in by_literal or literal in (0, 1):
                continue
            twin = signatures.get(comparison.value(literal))
            if twin is not None:
                candidates.append((net, literal, twin, False))
                continue
            twin = signatures.get(comparison.value(literal ^ 1))
            if twin is not None:
                candidates.append((net, literal, twin, True))
        status = comparison.prover.prove([(literal, twin ^ complement) for _, literal, twin, complement in candidates],
                                         "reuse")
        self.proved_twins = {}
        for (net, literal, twin, complement), result in zip(candidates, status):
            if result == "equal":
                self.proved_twins[net] = (by_literal[twin], complement)

    def region(self, roots):
        """Logic nets of the new netlist behind the given nets, down to the cut."""
        found = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            driver = self.new.driver.get(net)
            if driver is None or driver[0] is None:
                continue
            cell = self.new.cell(driver[0])
            if cell.kind != "logic":
                continue
            found.add(net)
            instance = self.new.instances[driver[0]]
            stack.extend(instance.pins[pin] for pin in cell.inputs)
        return found

    def use(self, target):
        """A net for one pin: constants get a tie cell each, as in the start netlist."""
        if target in (CONST0, CONST1):
            return self.tie(int(target == CONST1))
        return target

    def inverted(self, net):
        if net not in self.inverters:
            output = self.fresh_net(f"{net}_inverted")
            self.cells.append({"name": self.fresh(NEW_PREFIX + "inv_" + sanitize(net)), "master": self.inverter.name,
                               "pins": {self.inverter.inputs[0]: net, self.inverter.outputs[0]: output}})
            self.inverters[net] = output
        return self.inverters[net]

    def tie(self, value):
        master = self.tie_cells[value]
        cell = self.library.cell(master)
        net = self.fresh_net(f"tie{'hi' if value else 'lo'}")
        name = self.fresh(f"{NEW_PREFIX}tie{'hi' if value else 'lo'}")
        self.cells.append({"name": name, "master": master, "pins": {cell.outputs[0]: net}})
        return net

    def terminal(self, net):
        if net in (CONST0, CONST1):
            return net
        driver = self.new.driver.get(net)
        if driver is None:
            raise EcoError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        if name is not None:
            kind = self.new.cell(name).kind
            if kind == "gate":
                raise EcoError(f"the gated clock of {name} is read as data")
            if kind == "tie":
                return CONST1 if self.new.cell(name).constant else CONST0
            if kind == "flop" and name in self.added_q:
                return self.added_q[name][pin]
        # Logic that reads a held port is copied as it stands, so that the
        # patch keeps its test mode too.
        if self.comparison.new_side.taint[net] & HELD_TAINT:
            if name is None:
                return net
            if self.new.cell(name).kind != "logic":
                raise EcoError(f"cut point {net} of the new netlist reads a held port")
            return None
        literal = self.comparison.new_side.literal[net]
        if literal in (0, 1):
            return CONST1 if literal else CONST0
        logic = name is not None and self.new.cell(name).kind == "logic"
        if literal in self.by_literal:
            self.reused["structural hashing"] += logic
            return self.by_literal[literal]
        if literal ^ 1 in self.by_literal and logic:
            self.reused["structural hashing"] += 1
            return self.inverted(self.by_literal[literal ^ 1])
        if net in self.proved_twins:
            self.reused["SAT sweeping"] += 1
            twin, complement = self.proved_twins[net]
            return self.inverted(twin) if complement else twin
        if name is None or self.new.cell(name).kind != "logic":
            raise EcoError(f"cut point {net} of the new netlist has no net in the start netlist")
        return None

    def map_net(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.mapped:
                stack.pop()
                continue
            target = self.terminal(net)
            if target is not None:
                self.mapped[net] = target
                stack.pop()
                continue
            instance = self.new.instances[self.new.driver[net][0]]
            cell = self.library.cell(instance.master)
            pending = [instance.pins[pin] for pin in cell.inputs if instance.pins[pin] not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            pins = {pin: self.use(self.mapped[instance.pins[pin]]) for pin in cell.inputs}
            for pin in cell.outputs:
                output_net = instance.pins.get(pin)
                if output_net is not None:
                    pins[pin] = self.fresh_net(output_net)
                    self.mapped[output_net] = pins[pin]
            self.cells.append({"name": self.fresh(NEW_PREFIX + sanitize(instance.name)),
                               "master": instance.master, "pins": pins})
            stack.pop()
        return self.use(self.mapped[root])

    def like(self, unit, scope, source):
        comparison = self.comparison
        found = []
        if not hasattr(self, "start_registers"):
            self.start_registers = self.start.of_kind("flop")
        for name in self.start_registers:
            if unit_of(name) != unit or name not in comparison.new_clocks:
                continue
            if comparison.start_clocks[name][0] == source and comparison.new_clocks[name][0] == source:
                found.append(name)
        return sorted(found, key=lambda name: (scope_of(name) != scope, name))

    def build(self, changed):
        comparison = self.comparison
        start, new = self.start, self.new

        # Registers and gates of the new netlist alone
        self.added_q = {}
        for name in comparison.added_registers:
            cell = new.cell(name)
            self.added_q[name] = {pin: self.fresh_net(new.instances[name].pins[pin])
                                  for pin in cell.state_outputs if pin in new.instances[name].pins}
        gate_clock = {name: self.fresh_net(new.instances[name].pins[new.cell(name).gate_output])
                      for name in comparison.added_gates}

        roots = [endpoint_net(new, comparison.new_endpoints[key]) for key in changed]
        for name in comparison.added_registers + comparison.added_gates:
            instance = new.instances[name]
            cell = new.cell(name)
            roots.extend(net for pin, net in instance.pins.items()
                         if pin in cell.inputs and pin not in (clock_pin(cell), cell.test_pin, cell.scan_enable))
        self.build_reuse(self.region(roots))

        # Changed endpoints
        for key in changed:
            name, pin = comparison.start_endpoints[key]
            net = self.map_net(endpoint_net(new, comparison.new_endpoints[key]))
            if name is None:
                name, pin = self.port_buffer(pin)
            self.reconnect.append({"inst": name, "pin": pin, "net": net})

        for name in comparison.added_registers:
            instance = new.instances[name]
            cell = new.cell(name)
            source, inverted = comparison.new_clocks[name]
            if inverted:
                raise EcoError(f"{name}: inverted clock")
            like = self.like(unit_of(name), scope_of(name), source)

            # A register behind a new gate has no like register of its own, so
            # its reset is sought among the registers beside the gate.
            neighbours = like
            if not like and source in comparison.added_gates:
                neighbours = self.like(unit_of(name), scope_of(name), comparison.new_clocks[source][0])
            pins = {}
            for pin, net in sorted(instance.pins.items()):
                if pin == cell.flop_clock:
                    continue
                if pin in cell.state_outputs:
                    pins[pin] = self.added_q[name][pin]
                elif cell.clear_pin and pin == cell.clear_pin[0] or cell.preset_pin and pin == cell.preset_pin[0]:
                    pins[pin] = self.like_net(neighbours, pin, net) or self.map_net(net)
                else:
                    pins[pin] = self.map_net(net)
            self.registers.append({"name": name, "master": instance.master, "pins": pins,
                                   "clock": {"source": source, "like": like}})

        for name in comparison.added_gates:
            instance = new.instances[name]
            cell = new.cell(name)
            source, inverted = comparison.new_clocks[name]
            if inverted:
                raise EcoError(f"{name}: inverted clock")
            pins = {cell.enable_pin: self.map_net(instance.pins[cell.enable_pin]),
                    cell.gate_output: gate_clock[name]}
            if cell.test_pin:
                pins[cell.test_pin] = self.scan_enable_net(unit_of(name))
            self.gates.append({"name": name, "master": instance.master, "pins": pins,
                               "clock": {"source": source, "like": self.like(unit_of(name), scope_of(name), source)}})

    def like_net(self, like, pin, net):
        literal = self.comparison.new_side.literal[net]
        for name in like:
            candidate = self.start.instances[name].pins.get(pin)
            if candidate and self.comparison.start_side.literal.get(candidate) == literal \
                    and not self.comparison.start_side.taint.get(candidate):
                return candidate
        return None

    def scan_enable_net(self, unit):
        gates = [name for name in self.start.of_kind("gate") if name not in self.comparison.retired_gates]
        gates.sort(key=lambda name: unit_of(name) != unit)
        for name in gates:
            cell = self.start.cell(name)
            net = self.start.instances[name].pins.get(cell.test_pin)
            if net:
                return net
        held = [name for name in self.options.hold]
        if not held:
            raise EcoError("no scan enable net for a new clock gate")
        return held[0]

    def port_buffer(self, port):
        driver = self.start.driver.get(port)
        if driver and driver[0] is not None:
            cell = self.start.cell(driver[0])
            if cell.kind == "logic" and len(cell.inputs) == 1 and cell.functions[driver[1]] == ("var", cell.inputs[0]):
                return driver[0], cell.inputs[0]
        raise EcoError(f"output {port} changed, and the start netlist has no port buffer to reconnect")

    # Start cells left driving nothing
    def sweep(self):
        start = self.start
        comparison = self.comparison
        retired = set(comparison.retired_registers) | set(comparison.retired_gates)
        moved = {(entry["inst"], entry["pin"]) for entry in self.reconnect}
        live_nets = set(start.outputs)
        for name, instance in start.instances.items():
            if name in retired:
                continue
            cell = start.library.cell(instance.master)
            if cell.kind in ("flop", "gate", "macro"):
                live_nets.update(net for pin, net in instance.pins.items()
                                 if pin in cell.inputs and (name, pin) not in moved)
            elif cell.kind == "logic" and self.is_port_buffer(name):
                live_nets.update(instance.pins[pin] for pin in cell.inputs)
        for group in (self.cells, self.registers, self.gates):
            live_nets.update(entry_net for entry in group for entry_net in entry["pins"].values())
        live_nets.update(entry["net"] for entry in self.reconnect)

        self.live = live = set()
        stack = list(live_nets)
        while stack:
            net = stack.pop()
            driver = start.driver.get(net)
            if driver is None or driver[0] is None or driver[0] in live:
                continue
            name = driver[0]
            cell = start.cell(name)
            if cell.kind not in ("logic", "tie"):
                continue
            live.add(name)
            for pin in cell.inputs:
                input_net = start.instances[name].pins.get(pin)
                if input_net and input_net not in live_nets:
                    live_nets.add(input_net)
                    stack.append(input_net)

        removed = set(retired)
        for name, instance in start.instances.items():
            kind = start.library.cell(instance.master).kind
            if kind in ("logic", "tie") and name not in live and not self.is_port_buffer(name):
                removed.add(name)

        # Antenna diodes go with the nets that they guard.
        driven = set()
        for name, instance in start.instances.items():
            if name in removed:
                continue
            cell = start.library.cell(instance.master)
            driven.update(net for pin, net in instance.pins.items() if pin in cell.outputs)
        driven.update(start.inputs)
        self.antennas = []
        for name, instance in start.instances.items():
            cell = start.library.cell(instance.master)
            if cell.kind == "passive" and instance.pins and not any(net in driven for net in instance.pins.values()):
                removed.add(name)
                self.antennas.append(name)
        return sorted(removed)

    # An endpoint that is equal although its start cone reads a retired
    # register does not depend on that register. The register goes, so each
    # of its functional loads that stays is tied low, and the proof of the
    # patched netlist shows that this changes nothing.
    def tie_off(self, removed):
        start = self.start
        removed = set(removed)
        moved = {(entry["inst"], entry["pin"]) for entry in self.reconnect}
        self.tie_offs = []
        for name in self.comparison.retired_registers:
            cell = start.cell(name)
            for pin in cell.state_outputs:
                net = start.instances[name].pins.get(pin)
                for load, load_pin in start.loads.get(net, []):
                    if load is None or load in removed or (load, load_pin) in moved:
                        continue
                    load_cell = start.cell(load)
                    if load_cell.kind == "flop" and load_pin == load_cell.scan_in:
                        continue
                    if load_cell.kind == "logic" and len(load_cell.inputs) == 1 and self.scan_only(load):
                        continue
                    tie = self.tie(0)
                    self.reconnect.append({"inst": load, "pin": load_pin, "net": tie})
                    self.tie_offs.append({"inst": load, "pin": load_pin, "net": tie, "retired": name})

    def scan_stitches(self, removed):
        """Loads left on each retired register's output, which the chain stitch moves to its scan input."""
        start = self.start
        removed = set(removed)
        moved = {(entry["inst"], entry["pin"]) for entry in self.reconnect}
        # A chain of retired registers is bridged from the first kept source.
        scan_source = {}
        for name in self.comparison.retired_registers:
            cell = start.cell(name)
            instance = start.instances[name]
            for pin in cell.state_outputs:
                if instance.pins.get(pin) and cell.scan_in:
                    scan_source[instance.pins[pin]] = instance.pins.get(cell.scan_in)

        def kept_source(net):
            seen = set()
            while net in scan_source and net not in seen:
                seen.add(net)
                net = scan_source[net]
            return net

        stitches = []
        for name in self.comparison.retired_registers:
            cell = start.cell(name)
            instance = start.instances[name]
            loads = []
            for pin in cell.state_outputs:
                net = instance.pins.get(pin)
                loads += [[load, load_pin] if load else ["", load_pin] for load, load_pin in start.loads.get(net, [])
                          if load not in removed and (load, load_pin) not in moved]
            stitches.append({"register": name, "scan_in_net": kept_source(instance.pins.get(cell.scan_in))
                             if cell.scan_in else None,
                             "loads": sorted(loads)})
        return stitches

    def scan_only(self, name):
        """True for a buffer whose loads are all scan inputs or scan outputs."""
        start = self.start
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = start.cell(current)
            for pin in cell.outputs:
                for load, load_pin in start.loads.get(start.instances[current].pins.get(pin), []):
                    if load is None:
                        if not any(re.fullmatch(pattern.replace("*", ".*"), load_pin.split("[")[0])
                                   for pattern in self.options.scan_outputs):
                            return False
                        continue
                    load_cell = start.cell(load)
                    if load_cell.kind == "flop" and load_pin == load_cell.scan_in:
                        continue
                    if load_cell.kind == "logic" and len(load_cell.inputs) == 1:
                        stack.append(load)
                        continue
                    return False
        return True

    def is_port_buffer(self, name):
        instance = self.start.instances[name]
        cell = self.start.library.cell(instance.master)
        if cell.kind != "logic" or len(cell.inputs) != 1:
            return False
        return any(net in self.port_nets for net in instance.pins.values())


# ------------------------------------------------------------------------------
#  Patched netlist
# ------------------------------------------------------------------------------

def clock_net(netlist, patch_gates, entry):
    """A net that carries the clock of a new register or gate in the patched netlist."""
    source = entry["clock"]["source"]
    for name in entry["clock"]["like"]:
        instance = netlist.instances.get(name)
        if instance is not None:
            return instance.pins[clock_pin(netlist.cell(name))]
    if source in patch_gates:
        return patch_gates[source]
    if source in netlist.instances:
        cell = netlist.cell(source)
        return netlist.instances[source].pins[cell.gate_output]
    if source in netlist.inputs:
        return source
    raise EcoError(f"{entry['name']}: no net carries clock {source}")


def apply_patch(netlist, patch, library, drop=None):
    """Edit the start netlist in place as the layout will."""
    retired = set(patch["retired_registers"])
    for name in patch["remove"]:
        if name not in netlist.instances:
            raise EcoError(f"removed cell {name} is not in the start netlist")

    # The scan chain is stitched around each retired register.
    bypass = {}
    for name in retired:
        instance = netlist.instances[name]
        cell = netlist.cell(name)
        if cell.scan_in and instance.pins.get(cell.scan_in):
            for pin in cell.state_outputs:
                if instance.pins.get(pin):
                    bypass[instance.pins[pin]] = instance.pins[cell.scan_in]
    for name in patch["remove"]:
        del netlist.instances[name]

    def resolved(net):
        seen = set()
        while net in bypass and net not in seen:
            seen.add(net)
            net = bypass[net]
        return net

    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if net in bypass:
                instance.pins[pin] = resolved(net)
    buffer = library.find("logic", function=lambda pin: ("var", pin))
    for port in netlist.outputs:
        if port in bypass:
            name = f"{NEW_PREFIX}bypass_{sanitize(port)}"
            netlist.instances[name] = Instance(name, buffer.name, {buffer.inputs[0]: resolved(port),
                                                                   buffer.outputs[0]: port})

    for entry in patch["cells"]:
        netlist.instances[entry["name"]] = Instance(entry["name"], entry["master"], dict(entry["pins"]))
    gate_clocks = {}
    for entry in patch["gates"]:
        cell = library.cell(entry["master"])
        gate_clocks[entry["name"]] = entry["pins"][cell.gate_output]
    for entry in patch["gates"] + patch["registers"]:
        cell = library.cell(entry["master"])
        pins = dict(entry["pins"])
        pins[clock_pin(cell)] = clock_net(netlist, gate_clocks, entry)
        netlist.instances[entry["name"]] = Instance(entry["name"], entry["master"], pins)

    for index, entry in enumerate(patch["reconnect"]):
        if index == drop:
            continue
        instance = netlist.instances.get(entry["inst"])
        if instance is None:
            raise EcoError(f"reconnected instance {entry['inst']} is not in the patched netlist")
        instance.pins[entry["pin"]] = entry["net"]
    netlist.index()


def verilog_name(name, vectors):
    if name in (CONST0, CONST1):
        return name
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match and match.group(1) in vectors:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_verilog(netlist, path, header):
    vectors = set(netlist.ranges)
    lines = [header, f"module {netlist.top} ({', '.join(netlist.ports)});"]
    for port in netlist.ports:
        declared = netlist.ranges.get(port)
        width = f" [{declared[0]}:{declared[1]}]" if declared else ""
        lines.append(f" {netlist.directions[port]}{width} {port};")
    ports = set(netlist.ports)
    for name, declared in sorted(netlist.ranges.items()):
        if name not in ports:
            lines.append(f" wire [{declared[0]}:{declared[1]}] {name};")
    nets = set()
    for instance in netlist.instances.values():
        nets.update(instance.pins.values())
    port_bits = set(netlist.inputs) | set(netlist.outputs)
    for net in sorted(nets - port_bits - {CONST0, CONST1}):
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", net)
        if not (match and match.group(1) in vectors):
            lines.append(f" wire {verilog_name(net, vectors)};")
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        cell = netlist.library.cell(instance.master)
        connections = []
        done = set()
        for pin in cell.inputs + cell.outputs + cell.inouts:
            bus = pin.split("[")[0] if "[" in pin and pin.split("[")[0] in cell.buses else None
            if bus:
                if bus in done:
                    continue
                done.add(bus)
                bits = [instance.pins.get(bit) for bit in cell.buses[bus]]
                if all(bit is None for bit in bits):
                    continue
                if any(bit is None for bit in bits):
                    raise EcoError(f"{name}: bus {bus} partly connected")
                connections.append(f".{bus}({{{', '.join(verilog_name(bit, vectors) for bit in bits)}}})")
            elif pin in instance.pins:
                connections.append(f".{pin}({verilog_name(instance.pins[pin], vectors)})")
        lines.append(f" {instance.master} {verilog_name(name, vectors)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
#  Check of the patch
# ------------------------------------------------------------------------------

def check_patch(options, library, patch, new, work, drop=False):
    """0 when the patched start netlist is proved equal to the new one, 1 when not, 3 without an answer."""
    work.mkdir(parents=True, exist_ok=True)
    start = Netlist(options.start_netlist, library)
    dropped = None
    if drop:
        try:
            dropped = droppable_reconnect(start, patch)
            entry = patch["reconnect"][dropped]
            log(f"bad input: reconnect {dropped} ({entry['inst']}/{entry['pin']} to {entry['net']}) left out")
        except EcoError:
            patch = crossed_reconnect(patch)
    apply_patch(start, patch, library, dropped)
    patched_path = work / "patched.v"
    write_verilog(start, patched_path, "// Start netlist with the ECO patch applied, written by scripts/eco_patch.py")
    patched = Netlist(patched_path, library)

    lines = []
    comparison = Comparison(patched, new, options, work / "proofs")
    faults = comparison.clock_faults()
    undriven = sorted(net for net, loads in patched.loads.items()
                      if loads and net not in patched.driver and net not in (CONST0, CONST1))
    if undriven:
        faults.append(f"{len(undriven)} nets read but not driven: {' '.join(undriven[:5])}")
    for kind, names in (("registers only in the patched netlist", comparison.retired_registers),
                        ("registers missing from the patched netlist", comparison.added_registers),
                        ("gates only in the patched netlist", comparison.retired_gates),
                        ("gates missing from the patched netlist", comparison.added_gates)):
        if names:
            faults.append(f"{len(names)} {kind}: {' '.join(names[:5])}")
    comparison.decide()
    differ = [key for key in comparison.common if comparison.method[key] != "undecided"
              and comparison.verdict[key] == "changed"]
    undecided = [key for key in comparison.common if comparison.method[key] == "undecided"]
    counts = defaultdict(int)
    for key in comparison.common:
        counts[comparison.method[key]] += 1
    lines.append(f"patched against new: {len(comparison.common)} endpoints, "
                 + ", ".join(f"{count} by {method}" for method, count in sorted(counts.items())))
    for key in differ[:10]:
        lines.append(f"  differs: {describe(key)} ({comparison.method[key]})")
    for key in undecided[:10]:
        lines.append(f"  undecided: {describe(key)}")
    lines.extend(f"  fault: {fault}" for fault in faults)
    status = 1 if differ or faults else (3 if undecided else 0)

    if options.prove:
        command = shlex.split(options.prove) + ["--golden", str(Path(options.new_netlist).resolve()),
                                                "--candidate", str(patched_path.resolve()),
                                                "--work", str((work / "equiv").resolve())]
        log(f"proving the patched netlist: {' '.join(command)}")
        started = time.time()
        result = subprocess.run(command)
        lines.append(f"register-by-register proof: exit {result.returncode} "
                     f"in {time.time() - started:.0f} s (0 equal, 1 not equal, other no answer)")
        # A full proof settles what the quick check left undecided, and
        # nothing else: any difference found by either side fails.
        if result.returncode == 1:
            status = 1
        elif result.returncode == 0 and status == 3:
            status = 0
        elif result.returncode != 0 and status == 0:
            status = 3
    else:
        lines.append("register-by-register proof: not run")
    verdict = {0: "PASS", 1: "FAIL", 3: "NO ANSWER"}[status]
    lines.append(f"check of the patch: {verdict}")
    for line in lines:
        log(line)
    return status, lines


def droppable_reconnect(start, patch):
    """First reconnect whose old net keeps its driver, so that leaving it out is a pure logic fault."""
    removed = set(patch["remove"])
    for index, entry in enumerate(patch["reconnect"]):
        net = start.instances[entry["inst"]].pins.get(entry["pin"])
        driver = start.driver.get(net)
        if driver and driver[0] not in removed:
            return index
    raise EcoError("no reconnect of the patch can be left out without an undriven net")


def crossed_reconnect(patch):
    """Copy of the patch whose first reconnect takes the net of another, for when every
    reconnect replaces a removed driver and none can be left out."""
    entries = patch["reconnect"]
    for index, entry in enumerate(entries):
        for other in entries[index + 1:]:
            if other["net"] != entry["net"] and other["pin"] == entry["pin"]:
                crossed = json.loads(json.dumps(patch))
                crossed["reconnect"][index]["net"] = other["net"]
                log(f"bad input: reconnect {index} ({entry['inst']}/{entry['pin']}) takes {other['net']} "
                    f"in place of {entry['net']}")
                return crossed
    raise EcoError("no reconnect of the patch can be left out or crossed with another")


def describe(key):
    kind = {"D": "D", "reset": "reset", "set": "set", "enable": "enable", "macro": "macro pin",
            "output": "output"}[key[0]]
    return f"{kind} {'/'.join(key[1:])}"


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

def write_report(path, patch, comparison, builder, seconds, check_lines):
    summary = patch["summary"]
    kinds = defaultdict(lambda: [0, 0])
    methods = defaultdict(lambda: [0, 0])
    for key in comparison.common:
        kinds[key[0]][comparison.verdict[key] == "changed"] += 1
        methods[comparison.method[key]][comparison.verdict[key] == "changed"] += 1
    lines = ["ECO patch report",
             "",
             f"Start netlist  {patch['start_netlist']}",
             f"New netlist    {patch['new_netlist']}",
             f"Run time       {seconds:.0f} s",
             "",
             "Endpoints by kind          compared   changed"]
    for kind in ("D", "reset", "set", "enable", "macro", "output"):
        if kind in kinds:
            equal, changed = kinds[kind]
            lines.append(f"  {kind:<24} {equal + changed:>8}  {changed:>8}")
    lines.append(f"  {'all':<24} {summary['endpoints']:>8}  {summary['changed']:>8}")
    lines += ["", "Decision by method         equal   changed"]
    for method in ("structural hashing", "SAT sweeping", "random simulation", "SAT counterexample", "undecided"):
        if method in methods:
            equal, changed = methods[method]
            lines.append(f"  {method:<24} {equal:>6}  {changed:>8}")
    forced_equal = sum(1 for key in comparison.forced if comparison.verdict[key] == "equal")
    lines.append(f"Endpoints whose start cone reads a retired register: {len(comparison.forced)}, "
                 f"of which {forced_equal} are equal and keep their cone with the register's loads tied low")
    undecided = [key for key in comparison.common if comparison.method[key] == "undecided"]
    lines.append(f"Undecided endpoints, patched as changed: {len(undecided)}")
    lines.extend(f"  {describe(key)}" for key in undecided)
    lines += ["",
              "Patch                      count",
              f"  registers added          {summary['registers_added']:>5}",
              f"  registers retired        {summary['registers_retired']:>5}",
              f"  gates added              {summary['gates_added']:>5}",
              f"  gates retired            {summary['gates_retired']:>5}",
              f"  cells added              {summary['cells_added']:>5}",
              f"  cells removed            {summary['cells_removed']:>5}",
              f"  reconnects               {len(patch['reconnect']):>5}"
              f"  ({len(builder.tie_offs)} of them tie-offs)",
              f"  start nets reused        {sum(builder.reused.values()):>5}"
              f"  ({builder.reused['structural hashing']} by hashing, {builder.reused['SAT sweeping']} proved)",
              f"  antenna diodes removed   {len(builder.antennas):>5}",
              ""]
    for title, names in (("Registers added", [entry["name"] for entry in patch["registers"]]),
                         ("Registers retired", patch["retired_registers"]),
                         ("Gates added", [entry["name"] for entry in patch["gates"]]),
                         ("Gates retired", comparison.retired_gates)):
        lines.append(f"{title}: {' '.join(names) if names else 'none'}")
    lines += ["", "Changed endpoints"]
    for key in comparison.common:
        if comparison.verdict[key] == "changed":
            note = ", reads a retired register" if key in comparison.forced else ""
            lines.append(f"  {describe(key):<60} {comparison.method[key]}{note}")
    lines += ["", "Loads of retired registers tied low"]
    lines.extend(f"  {entry['inst']}/{entry['pin']} (was {entry['retired']})" for entry in builder.tie_offs)
    lines += ["", "Check"] + [f"  {line}" for line in check_lines]
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Compute the functional ECO patch that turns the start netlist "
                                                 "into the new one.")
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty files")
    parser.add_argument("--out", required=True, help="patch.json; the report and check go beside it")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="PORT=VALUE held in functional mode")
    parser.add_argument("--clock", nargs="*", default=["clk", "fb_clk"])
    parser.add_argument("--scan-outputs", nargs="*", default=["scan_out"], help="output ports left uncompared")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflict limit per endpoint")
    parser.add_argument("--abc-seconds", type=int, default=1800)
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove", default="", help="command that proves the patched netlist register by register")
    parser.add_argument("--no-check", action="store_true")
    parser.add_argument("--check-only", metavar="PATCH", help="apply and check an existing patch")
    parser.add_argument("--drop-reconnect", action="store_true",
                        help="leave one reconnect out, or give it another reconnect's net, before the check, "
                             "which must then fail")
    options = parser.parse_args()
    held = {}
    for item in options.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {item}: value must be 0 or 1")
        held[port] = int(value)
    options.hold = held
    return options


def main():
    options = parse_arguments()
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    work = out.parent / "work"
    started = time.time()
    try:
        library = Library(options.liberty)
        new = Netlist(options.new_netlist, library)

        if options.check_only:
            patch = json.loads(Path(options.check_only).read_text())
            status, _ = check_patch(options, library, patch, new, work / "check_only", options.drop_reconnect)
            return status

        start = Netlist(options.start_netlist, library)
        log(f"read {len(start.instances)} start and {len(new.instances)} new instances "
            f"in {time.time() - started:.0f} s")
        comparison = Comparison(start, new, options, work / "proofs")
        faults = comparison.clock_faults()
        if faults:
            for fault in faults:
                log(f"error: {fault}")
            return 2
        changed = comparison.decide()
        log(f"{len(comparison.common)} endpoints compared, {len(changed)} changed "
            f"in {time.time() - started:.0f} s")

        builder = PatchBuilder(comparison, library, options)
        builder.build(changed)
        remove = builder.sweep()
        builder.tie_off(remove)
        summary = {
            "endpoints": len(comparison.common),
            "changed": len(changed),
            "registers_added": len(builder.registers),
            "registers_retired": len(comparison.retired_registers),
            "gates_added": len(builder.gates),
            "gates_retired": len(comparison.retired_gates),
            "cells_added": len(builder.cells),
            "cells_removed": len(remove),
        }
        patch = {
            "start_netlist": options.start_netlist,
            "new_netlist": options.new_netlist,
            "summary": summary,
            "nets": builder.nets,
            "cells": builder.cells,
            "registers": builder.registers,
            "gates": builder.gates,
            "reconnect": builder.reconnect,
            "remove": remove,
            "retired_registers": comparison.retired_registers,
            "changed_endpoints": [{"endpoint": describe(key), "method": comparison.method[key]} for key in changed],
            "tie_offs": builder.tie_offs,
            "scan_stitches": builder.scan_stitches(remove),
        }
        log("summary: " + ", ".join(f"{key} {value}" for key, value in summary.items()))

        check_lines = ["not run"]
        status = 0
        if not options.no_check:
            status, check_lines = check_patch(options, library, patch, new, work / "check")
        seconds = time.time() - started
        write_report(out.parent / "patch_report.txt", patch, comparison, builder, seconds, check_lines)
        if status == 0:
            out.write_text(json.dumps(patch, indent=1) + "\n")
            log(f"wrote {out} and {out.parent / 'patch_report.txt'} in {seconds:.0f} s")
        else:
            Path(str(out) + ".failed").write_text(json.dumps(patch, indent=1) + "\n")
            log(f"the patch failed its check; it is kept as {out}.failed")
        return status
    except EcoError as error:
        log(f"error: {error}")
        return 3
    except Exception:
        # A crash must never read as exit 1, which means a failed proof.
        import traceback
        traceback.print_exc()
        return 3


if __name__ == "__main__":
    sys.exit(main())
