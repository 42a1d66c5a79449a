#!/usr/bin/env python3
"""Netlist side of a late change on the routed database.

We simulate the frozen and the patched synthesis with the same random words on every register
output, input port, macro output and tie, so that equal functions give equal net signatures. Registers
whose inputs differ (or that are new) have their fan-in copied from the patched netlist, back to nets
that the frozen netlist already carries. The change list is then applied to the frozen netlist and
checked against the patched one with a second, independent seed.
"""
import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

MATCH_WORDS = 64
CHECK_WORDS = 256
CHECK_SEED_OFFSET = 7919


class EcoError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>[ \t\r\f]+|\\\r?\n|/\*.*?\*/|//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
  | (?P<bad>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, *kinds):
        return [child for child in self.children if child.kind in kinds]


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1].replace("\\\n", "").replace("\\\r\n", "")
    return text


def tokenize_liberty(text, path):
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise EcoError(f"{path}:{line}: cannot read {text[match.start():match.start() + 30]!r}")
        if kind != "skip":
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def parse_liberty(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        tokens = tokenize_liberty(stream.read(), path)
    root = Group("file", [])
    stack = [root]
    count = len(tokens)
    index = 0

    def skip_newlines(position):
        while position < count and tokens[position][0] == "newline":
            position += 1
        return position

    while index < count:
        kind, value, line = tokens[index]
        if kind == "newline" or value == ";":
            index += 1
            continue
        if value == "}":
            if len(stack) == 1:
                raise EcoError(f"{path}:{line}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if kind not in ("word", "string"):
            raise EcoError(f"{path}:{line}: unexpected {value!r}")
        name = value
        index = skip_newlines(index + 1)
        following = tokens[index][1] if index < count else None

        # Simple attribute
        if following == ":":
            index += 1
            parts = []
            while index < count and tokens[index][0] != "newline" and tokens[index][1] not in (";", "}"):
                parts.append(unquote(tokens[index][1]))
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
            continue

        # Group or complex attribute
        if following != "(":
            raise EcoError(f"{path}:{line}: cannot read the statement at {name!r}")
        index += 1
        args = []
        current = []
        while True:
            if index >= count:
                raise EcoError(f"{path}:{line}: unclosed '(' after {name!r}")
            arg_kind, arg_value, _ = tokens[index]
            index += 1
            if arg_value == ")":
                break
            if arg_kind == "newline":
                continue
            if arg_value == ",":
                args.append(" ".join(current))
                current = []
            else:
                current.append(unquote(arg_value))
        if current or args:
            args.append(" ".join(current))
        index = skip_newlines(index)
        if index < count and tokens[index][1] == "{":
            group = Group(name, args)
            stack[-1].children.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, args)
    if len(stack) != 1:
        raise EcoError(f"{path}: group {stack[-1].kind}({', '.join(stack[-1].args)}) is never closed")
    return root


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&|+^()]))")


def compile_function(expression, operands):
    """Python source for a Liberty function over the named operands, on words masked by M."""
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = FUNCTION_TOKEN.match(expression, position)
        if not match:
            raise EcoError(f"cannot read function {expression!r}")
        position = match.end()
        name, constant, operator = match.groups()
        tokens.append(("name", name) if name else ("const", constant) if constant else ("op", operator))

    # A space between two operands is an AND
    explicit = []
    for token in tokens:
        if explicit:
            previous = explicit[-1]
            ends_operand = previous[0] in ("name", "const") or previous[1] in (")", "'")
            starts_operand = token[0] in ("name", "const") or token[1] in ("(", "!")
            if ends_operand and starts_operand:
                explicit.append(("op", "*"))
        explicit.append(token)
    tokens = explicit
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        text = parse_and()
        while peek()[1] in ("+", "|"):
            take()
            text = f"({text} | {parse_and()})"
        return text

    def parse_and():
        text = parse_xor()
        while peek()[1] in ("*", "&"):
            take()
            text = f"({text} & {parse_xor()})"
        return text

    def parse_xor():
        text = parse_unary()
        while peek()[1] == "^":
            take()
            text = f"({text} ^ {parse_unary()})"
        return text

    def parse_unary():
        if peek()[1] == "!":
            take()
            return f"(M ^ {parse_unary()})"
        text = parse_primary()
        while peek()[1] == "'":
            take()
            text = f"(M ^ {text})"
        return text

    def parse_primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "name":
            if value not in operands:
                raise EcoError(f"function {expression!r} reads {value}, which is not an input")
            return operands[value]
        if kind == "const":
            return "M" if value == "1" else "0"
        if value == "(":
            text = parse_or()
            if take()[1] != ")":
                raise EcoError(f"unbalanced parentheses in {expression!r}")
            return text
        raise EcoError(f"cannot read function {expression!r}")

    text = parse_or()
    if position != len(tokens):
        raise EcoError(f"cannot read function {expression!r}")
    return text


class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.inouts = []
        self.buses = {}
        self.functions = {}
        self.kind = "logic"
        self.clock_gate = False
        self.is_pad = False
        self.pad_pins = set()
        self.clock_pins = set()
        self.reset_pins = set()
        self.evaluate = None
        self.is_buffer = False
        self.problem = None

    def pins(self):
        return self.inputs + self.outputs + self.inouts


def bus_bits(group, types, cell_types):
    type_name = group.attributes.get("bus_type")
    bus_type = cell_types.get(type_name) or types.get(type_name)
    if bus_type is None:
        raise EcoError(f"bus {group.args[0]} has an unknown bus_type {type_name}")
    first = int(bus_type.attributes["bit_from"])
    last = int(bus_type.attributes["bit_to"])
    step = -1 if first > last else 1
    return [f"{group.args[0]}[{bit}]" for bit in range(first, last + step, step)]


def expression_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


def load_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise EcoError(f"missing Liberty file {path}")
        root = parse_liberty(path)
        for library in root.groups("library"):
            types = {group.args[0]: group for group in library.groups("type")}
            for cell_group in library.groups("cell"):
                model = read_cell(cell_group, types)
                cells[model.name] = model
    return cells


def read_cell(cell_group, types):
    model = CellModel(cell_group.args[0])
    cell_types = {group.args[0]: group for group in cell_group.groups("type")}
    model.is_pad = cell_group.attributes.get("pad_cell") == "true"
    model.clock_gate = "clock_gating_integrated_cell" in cell_group.attributes
    three_state = False
    for group in cell_group.groups("pin", "bus"):
        direction = group.attributes.get("direction", "").strip()
        if group.kind == "bus":
            bits = bus_bits(group, types, cell_types)
            model.buses[group.args[0]] = bits
        else:
            bits = [name for name in group.args if "[" not in name]
        if direction == "input":
            model.inputs += bits
        elif direction == "output":
            model.outputs += bits
        elif direction == "inout":
            model.inouts += bits
        if group.attributes.get("is_pad") == "true":
            model.pad_pins.update(bits)
        if "three_state" in group.attributes:
            three_state = True
        if "function" in group.attributes and group.kind == "pin" and direction == "output":
            for name in bits:
                model.functions[name] = group.attributes["function"]

    # Registers, latches and clock gates
    state_groups = cell_group.groups("ff", "latch", "ff_bank", "latch_bank", "statetable")
    if state_groups or "clock_gating_integrated_cell" in cell_group.attributes:
        model.kind = "state"
        for group in state_groups:
            for attribute in ("clocked_on", "clocked_on_also", "enable"):
                if attribute in group.attributes:
                    model.clock_pins |= expression_names(group.attributes[attribute]) & set(model.inputs)
            for attribute in ("clear", "preset"):
                if attribute in group.attributes:
                    model.reset_pins |= expression_names(group.attributes[attribute]) & set(model.inputs)
        for group in cell_group.groups("pin"):
            if group.attributes.get("clock_gate_clock_pin") == "true":
                model.clock_pins |= set(group.args)
        return model

    if three_state:
        model.problem = "has three-state outputs"
        return model
    operands = {pin: f"p{number}" for number, pin in enumerate(model.inputs)}
    if not model.outputs or any(pin not in model.functions for pin in model.outputs):
        model.kind = "macro"
        return model
    try:
        bodies = [compile_function(model.functions[pin], operands) for pin in model.outputs]
    except EcoError as error:
        model.problem = str(error)
        return model
    arguments = "".join(f", p{number}" for number in range(len(model.inputs)))
    model.evaluate = eval(f"lambda M{arguments}: ({', '.join(bodies)},)")
    if len(model.inputs) == 1 and len(model.outputs) == 1 and not model.is_pad:
        probe = 0x5A3C96E1F00FC3A5
        model.is_buffer = model.evaluate((1 << 64) - 1, probe)[0] == probe
    return model


# Gate-level Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{}:;,.#=])
  | (?P<bad>.)
""", re.S | re.X)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def database_name(token):
    """Name as the database keeps it: an escaped identifier with its brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declarations = {}
        self.instances = []


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="replace") as stream:
            self.text = stream.read()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "bad":
                self.fail(match.start(), f"cannot read {match.group()!r}")
            if kind != "skip":
                self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise EcoError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail(len(self.text), "unexpected end of file")
        kind, value, offset = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(offset, f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def take_name(self):
        kind, value, offset = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            self.fail(offset, f"expected a name, found {value!r}")
        self.position += 1
        return value

    def offset(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][2]

    def read(self):
        modules = {}
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail(self.offset(), f"expected 'module', found {self.peek()!r}")
            module = self.read_module()
            modules[module.name] = module
        return modules

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        first = int(self.take())
        self.take(":")
        last = int(self.take())
        self.take("]")
        return first, last

    def read_module(self):
        self.take("module")
        module = Module(database_name(self.take_name()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(database_name(self.take_name()))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.read_range()
                while True:
                    name = database_name(self.take_name())
                    previous = module.declarations.get(name)
                    direction = keyword if keyword != "wire" or previous is None else previous[0]
                    module.declarations[name] = (direction, bits or (previous[1] if previous else None))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.fail(self.offset(), "assign statements are not supported, the netlist should have none")
            else:
                module.instances.append(self.read_instance())

    def read_instance(self):
        offset = self.offset()
        master = database_name(self.take_name())
        if self.peek() == "#":
            self.fail(self.offset(), "parameterized instances are not supported")
        name = database_name(self.take_name())
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(self.offset(), "connections by position are not supported")
            self.take(".")
            pin = self.take_name().lstrip("\\")
            self.take("(")
            expression = [] if self.peek() == ")" else self.read_expression()
            self.take(")")
            connections.append((pin, expression))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, connections, offset

    def read_expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = self.read_expression()
            while self.peek() == ",":
                self.take(",")
                parts += self.read_expression()
            self.take("}")
            return parts
        kind, value, offset = self.tokens[self.position]
        if kind == "number":
            self.fail(offset, f"constant {value} in a connection, expected tie cells")
        name = database_name(self.take_name())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            last = first
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
            self.take("]")
            return [("select", name, first, last)]
        return [("name", name)]


def range_bits(name, bits):
    """Bit names of a vector, left-hand bit first."""
    if bits is None:
        return [name]
    first, last = bits
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def expand_bits(reference, module):
    if reference[0] == "select":
        _, name, first, last = reference
        return range_bits(name, (first, last))
    declared = module.declarations.get(reference[1])
    return range_bits(reference[1], declared[1] if declared else None)


def declared_bits(name, module):
    return expand_bits(("name", name), module)


# Flat netlist

class Instance:
    __slots__ = ("name", "model", "pins")

    def __init__(self, name, model, pins):
        self.name = name
        self.model = model
        self.pins = pins


class Netlist:
    def __init__(self, label):
        self.label = label
        self.port_declarations = []
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.order = []
        self.nets = set()
        self.top = None

    def index(self):
        """Drivers, loads and an evaluation order of the logic, with the checks that they need."""
        self.drivers = {}
        self.loads = defaultdict(list)
        self.nets = set(self.inputs) | set(self.outputs)
        for net in self.inputs:
            self.drivers[net] = None
        for instance in self.instances.values():
            model = instance.model
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                self.nets.add(net)
                if pin in model.outputs:
                    if net in self.drivers:
                        other = self.drivers[net]
                        other_name = "an input port" if other is None else f"{other[0].name}/{other[1]}"
                        raise EcoError(f"{self.label}: net {net} is driven by {instance.name}/{pin} and {other_name}")
                    self.drivers[net] = (instance, pin)
                elif pin in model.inputs:
                    self.loads[net].append((instance, pin))
            if model.kind == "logic":
                missing = [pin for pin in model.inputs if instance.pins.get(pin) is None]
                if missing:
                    raise EcoError(f"{self.label}: {instance.name} ({model.name}) has unconnected inputs {missing}")
        loaded = set(self.loads) | set(self.outputs)
        undriven = sorted(net for net in loaded if net not in self.drivers)
        if undriven:
            raise EcoError(f"{self.label}: {len(undriven)} nets have loads and no driver, e.g. {undriven[:5]}")

        # Topological order of the logic cells
        waiting = {}
        ready = []
        for instance in self.instances.values():
            if instance.model.kind != "logic":
                continue
            count = 0
            for pin in instance.model.inputs:
                driver = self.drivers[instance.pins[pin]]
                if driver is not None and driver[0].model.kind == "logic":
                    count += 1
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance)
        self.order = []
        while ready:
            instance = ready.pop()
            self.order.append(instance)
            for pin in instance.model.outputs:
                net = instance.pins.get(pin)
                for load, _ in self.loads.get(net, ()):
                    if load.model.kind == "logic":
                        waiting[load.name] -= 1
                        if waiting[load.name] == 0:
                            ready.append(load)
        if len(self.order) != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            raise EcoError(f"{self.label}: combinational loop through {len(stuck)} cells, e.g. {stuck[:5]}")

    def endpoints(self):
        """Register, clock gate and macro inputs by instance and pin, and output ports."""
        points = {}
        for instance in self.instances.values():
            if instance.model.kind in ("state", "macro"):
                for pin in instance.model.inputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        points[f"{instance.name}/{pin}"] = net
        for net in self.outputs:
            points[f"port {net}"] = net
        return points


def read_netlist(path, cells, label):
    if not os.path.isfile(path):
        raise EcoError(f"missing netlist {path}")
    reader = VerilogReader(path)
    modules = reader.read()
    instantiated = {master for module in modules.values() for master, _, _, _ in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise EcoError(f"{path}: expected one top module, found {tops}")
    top = modules[tops[0]]
    netlist = Netlist(label)
    netlist.top = top.name

    for port in top.ports:
        direction, bits = top.declarations.get(port, (None, None))
        if direction not in ("input", "output", "inout"):
            raise EcoError(f"{path}: port {port} has no direction")
        netlist.port_declarations.append((direction, port, bits))
        if direction == "input":
            netlist.inputs += declared_bits(port, top)
        elif direction == "output":
            netlist.outputs += declared_bits(port, top)

    def flatten(module, prefix, port_nets):
        def outer(bit):
            return port_nets.get(bit, prefix + bit)

        for master, name, connections, offset in module.instances:
            full_name = prefix + name
            nets = {}
            for pin, expression in connections:
                bits = []
                for reference in expression:
                    bits += [outer(bit) for bit in expand_bits(reference, module)]
                nets[pin] = bits
            if master in modules:
                inner = modules[master]
                inner_ports = {}
                for port in inner.ports:
                    port_bits = declared_bits(port, inner)
                    connected = nets.pop(port, None)
                    if connected is None or not connected:
                        continue
                    if len(connected) != len(port_bits):
                        reader.fail(offset, f"{full_name}.{port} has {len(connected)} bits, the module port {len(port_bits)}")
                    inner_ports.update(zip(port_bits, connected))
                if nets:
                    reader.fail(offset, f"{full_name} connects pins that {master} does not have: {sorted(nets)}")
                flatten(inner, full_name + "/", inner_ports)
                continue
            model = cells.get(master)
            if model is None and not any(nets.values()):
                # Pad ring fillers and corners of a routed netlist connect nothing
                continue
            if model is None:
                reader.fail(offset, f"unknown cell {master} ({full_name}); give its Liberty with --liberty")
            pins = {}
            for pin, bits in nets.items():
                pin_bits = model.buses.get(pin, [pin] if pin in model.pins() else None)
                if pin_bits is None:
                    reader.fail(offset, f"{full_name}: cell {master} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    reader.fail(offset, f"{full_name}.{pin} has {len(bits)} bits, the cell pin {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    pins[pin_bit] = net
            if model.problem:
                reader.fail(offset, f"{full_name}: cell {master} {model.problem}")
            if full_name in netlist.instances:
                reader.fail(offset, f"two instances named {full_name}")
            netlist.instances[full_name] = Instance(full_name, model, pins)

    flatten(top, "", {})
    netlist.index()
    return netlist


# Signatures

BIAS_DEPTH = 5
INDEX_OR_SUFFIX = re.compile(r"\\\[\d+\\\]|\[\d+\]|\$[^/]*")


def leaf_group(key):
    """Leaves of one vector (register bits, port bits, macro output bits) share their bias."""
    return INDEX_OR_SUFFIX.sub("", key)


def leaf_word(seed, key, words):
    # Uniform words alone leave wide compares (a counter at zero) at 0 in every pattern, so that such
    # nets look constant. Each vector therefore gets, per word, either uniform bits or bits that are
    # mostly 0 or mostly 1 (one in 32), the same for all of its bits.
    stream = hashlib.shake_256(f"{seed}:{key}".encode()).digest(8 * words * BIAS_DEPTH)
    group = hashlib.shake_256(f"{seed}:bias:{leaf_group(key)}".encode()).digest(words)
    value = 0
    for word in range(words):
        parts = [int.from_bytes(stream[8 * (word * BIAS_DEPTH + part):8 * (word * BIAS_DEPTH + part + 1)], "little")
                 for part in range(BIAS_DEPTH)]
        level = group[word] % 4
        bits = parts[0]
        if level == 2:
            for part in parts[1:]:
                bits &= part
        elif level == 3:
            for part in parts[1:]:
                bits |= part
        value |= bits << (64 * word)
    return value


def simulate(netlist, seed, words):
    mask = (1 << (64 * words)) - 1
    values = {}
    for net in netlist.inputs:
        values[net] = leaf_word(seed, f"port {net}", words)
    for instance in netlist.instances.values():
        if instance.model.kind == "logic":
            continue
        for pin in instance.model.outputs:
            net = instance.pins.get(pin)
            if net is not None:
                values[net] = leaf_word(seed, f"{instance.name}/{pin}", words)
    for instance in netlist.order:
        pins = instance.pins
        results = instance.model.evaluate(mask, *[values[pins[pin]] for pin in instance.model.inputs])
        for pin, value in zip(instance.model.outputs, results):
            net = pins.get(pin)
            if net is not None:
                values[net] = value
    return values, mask


# Change list

class ChangeBuilder:
    def __init__(self, frozen, patched, frozen_values, patched_values, mask, layout_nets=None, prefix="eco",
                 never_cut=frozenset()):
        self.frozen = frozen
        self.prefix = prefix
        self.never_cut = never_cut
        self.patched = patched
        self.patched_values = patched_values
        self.mask = mask
        self.specs = {}
        self.cells = []
        self.cell_of = {}
        self.cut_points = {}
        self.new_registers = set()
        self.net_count = 0

        # Pad-side nets never serve, since the core cannot reach them
        pad_nets = set()
        for instance in frozen.instances.values():
            pad_nets |= {instance.pins.get(pin) for pin in instance.model.pad_pins}
        self.by_value = defaultdict(list)
        # Placement and repair can remove a synthesized net (an inverter folded into its loads), so
        # only nets that the routed database still has serve as cut points.
        for net, value in frozen_values.items():
            if value in (0, mask) or net in pad_nets:
                continue
            if layout_nets is not None and net not in layout_nets:
                continue
            self.by_value[value].append(net)

    def driver_rank(self, net):
        driver = self.frozen.drivers.get(net)
        if driver is None:
            return 3
        if driver[0].model.kind != "logic":
            return 0
        return 2 if driver[0].model.is_buffer else 1

    def new_net(self):
        self.net_count += 1
        name = f"{self.prefix}_net_{self.net_count}"
        if name in self.frozen.nets:
            raise EcoError(f"the frozen netlist already has a net {name}")
        return {"new": name}

    def cut(self, net):
        candidates = sorted(self.by_value[self.patched_values[net]], key=lambda name: (self.driver_rank(name), name))
        best = [name for name in candidates if self.driver_rank(name) == self.driver_rank(candidates[0])]
        self.cut_points[net] = (candidates[0], best)
        return {"frozen": candidates[0]}

    def resolve(self, root):
        """The change-list net for a patched net, copying its driving cells until frozen nets are met."""
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.specs:
                stack.pop()
                continue
            value = self.patched_values[net]
            if value not in (0, self.mask) and value in self.by_value and net not in self.never_cut:
                self.specs[net] = self.cut(net)
                stack.pop()
                continue
            driver = self.patched.drivers.get(net)
            if driver is None:
                raise EcoError(f"input port net {net} of the patched netlist matches no frozen net")
            instance, _ = driver
            if instance.model.kind != "logic":
                if instance.name not in self.new_registers:
                    raise EcoError(f"no frozen net carries {instance.name}/{driver[1]} (net {net})")
                self.specs[net] = self.new_net()
                stack.pop()
                continue
            pending = [instance.pins[pin] for pin in instance.model.inputs if instance.pins[pin] not in self.specs]
            if pending:
                stack += pending
                continue
            self.copy_cell(instance)
            stack.pop()
        return self.specs[root]

    def copy_cell(self, instance):
        name = f"{self.prefix}_{len(self.cells) + 1}"
        if name in self.frozen.instances:
            raise EcoError(f"the frozen netlist already has an instance {name}")
        pins = {}
        for pin in instance.model.inputs:
            pins[pin] = self.specs[instance.pins[pin]]
        for pin in instance.model.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            if net not in self.specs:
                self.specs[net] = self.new_net()
            pins[pin] = self.specs[net]
        self.cells.append({"name": name, "master": instance.model.name, "pins": pins})
        self.cell_of[instance.name] = name

    def cone_of(self, nets):
        """Copied patched cells and cut points behind the given patched nets."""
        cells = set()
        cuts = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.cut_points:
                cuts.add(self.cut_points[net][0])
                continue
            driver = self.patched.drivers.get(net)
            if driver and driver[0].name in self.cell_of:
                cells.add(driver[0].name)
                stack += [driver[0].pins[pin] for pin in driver[0].model.inputs]
        return cells, cuts


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def index_of(name):
    match = re.search(r"\\\[(\d+)\\\]", name)
    return match.group(1) if match else None


def choose_like(name, instance, frozen, frozen_values, patched_values):
    """A frozen register on the same clock and reset nets' functions, nearest in name."""
    special = sorted(instance.model.clock_pins | instance.model.reset_pins)
    wanted = [patched_values.get(instance.pins.get(pin)) for pin in special]
    suffix = name.rsplit("$", 1)[-1] if "$" in name else ""
    ranked = []
    for candidate in frozen.instances.values():
        if candidate.model.kind != "state" or any(pin not in candidate.pins for pin in special):
            continue
        if [frozen_values.get(candidate.pins[pin]) for pin in special] != wanted:
            continue
        common = len(os.path.commonprefix([name, candidate.name]))
        ranked.append((module_of(candidate.name) != module_of(name),
                       not candidate.name.endswith("$" + suffix),
                       index_of(candidate.name) != index_of(name),
                       -common, candidate.name))
    if not ranked:
        raise EcoError(f"no frozen register shares the clock and reset of new register {name}")
    return min(ranked)[-1]


def build_change(frozen, patched, frozen_values, patched_values, mask, layout_nets=None, prefix="eco", layout_only=(),
                 never_cut=frozenset()):
    """layout_only names registers and macros of a routed frozen netlist that synthesis never has.
    never_cut names patched nets that no frozen net may stand for, and a register that reads one has changed."""
    builder = ChangeBuilder(frozen, patched, frozen_values, patched_values, mask, layout_nets, prefix, never_cut)
    changed = []
    problems = []

    # Registers and other endpoints compared by name
    for name, instance in patched.instances.items():
        twin = frozen.instances.get(name)
        if instance.model.kind == "macro":
            if twin is None:
                problems.append(f"macro {name} is new")
                continue
            for pin in instance.model.inputs:
                if patched_values.get(instance.pins.get(pin)) != frozen_values.get(twin.pins.get(pin)):
                    problems.append(f"macro input {name}/{pin} changed")
            continue
        if instance.model.kind != "state":
            continue
        if twin is None:
            builder.new_registers.add(name)
            changed.append((name, None, "new register"))
            continue
        if twin.model.kind != "state":
            problems.append(f"{name} is a register only in the patched netlist")
            continue
        pins = [pin for pin in instance.model.inputs
                if patched_values.get(instance.pins.get(pin)) != frozen_values.get(twin.pins.get(pin))
                or instance.pins.get(pin) in never_cut]
        if pins:
            changed.append((name, pins, f"{', '.join(pins)} changed"))
    for name, instance in frozen.instances.items():
        if instance.model.kind in ("state", "macro") and name not in patched.instances and name not in layout_only:
            problems.append(f"{name} is gone from the patched netlist")
    patched_ports = set(patched.outputs)
    for net in frozen.outputs:
        if net not in patched_ports:
            problems.append(f"output port {net} is gone")
        elif patched_values[net] != frozen_values[net]:
            problems.append(f"output port {net} changed, and the change list only drives register inputs")
    if problems:
        raise EcoError("the change cannot be made on registers alone: " + "; ".join(problems[:10]))

    registers = []
    for name, pins, reason in sorted(changed):
        instance = patched.instances[name]
        entry = {"name": name, "new": pins is None, "master": instance.model.name, "pins": {}}
        if pins is None:
            like = choose_like(name, instance, frozen, frozen_values, patched_values)
            entry["like"] = like
            for pin in instance.model.inputs + instance.model.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if pin in instance.model.clock_pins | instance.model.reset_pins:
                    entry["pins"][pin] = {"like_pin": [like, pin]}
                elif pin in instance.model.outputs:
                    if net not in builder.specs:
                        builder.specs[net] = builder.new_net()
                    entry["pins"][pin] = builder.specs[net]
            reason += f", clocked and reset like {like}"
        else:
            entry["master"] = frozen.instances[name].model.name
        registers.append((entry, pins, reason))

    # Cones, after every new register has its output net
    for entry, pins, _ in registers:
        instance = patched.instances[entry["name"]]
        for pin in pins or instance.model.inputs:
            if pin in entry["pins"] or instance.pins.get(pin) is None:
                continue
            entry["pins"][pin] = builder.resolve(instance.pins[pin])
    return builder, registers


def dead_cells(frozen, registers, builder):
    """Frozen logic left without loads once the changed registers let go of their old inputs."""
    loads = Counter()
    for net, pins in frozen.loads.items():
        loads[net] = len(pins)
    for net in frozen.outputs:
        loads[net] += 1
    used = {frozen_net for frozen_net, _ in builder.cut_points.values()}
    pending = []
    for entry, pins, _ in registers:
        if entry["new"]:
            continue
        instance = frozen.instances[entry["name"]]
        for pin in entry["pins"]:
            net = instance.pins.get(pin)
            if net is not None:
                loads[net] -= 1
                pending.append(net)
    dead = []
    removed = set()
    while pending:
        net = pending.pop()
        if loads[net] > 0 or net in used:
            continue
        driver = frozen.drivers.get(net)
        if driver is None:
            continue
        instance = driver[0]
        if instance.name in removed or instance.model.kind != "logic" or instance.model.is_pad:
            continue
        outputs = [instance.pins.get(pin) for pin in instance.model.outputs]
        if any(output is not None and (loads[output] > 0 or output in used) for output in outputs):
            continue
        removed.add(instance.name)
        dead.append(instance.name)
        for pin in instance.model.inputs:
            loads[instance.pins[pin]] -= 1
            pending.append(instance.pins[pin])
    return sorted(dead)


# Self-check

def apply_change(frozen, change, cells):
    result = Netlist("frozen netlist with the change list")
    result.port_declarations = list(frozen.port_declarations)
    result.inputs = list(frozen.inputs)
    result.outputs = list(frozen.outputs)
    result.top = frozen.top
    for name, instance in frozen.instances.items():
        result.instances[name] = Instance(name, instance.model, dict(instance.pins))

    def net_of(spec, where):
        if "frozen" in spec:
            if spec["frozen"] not in frozen.nets:
                raise EcoError(f"{where}: the frozen netlist has no net {spec['frozen']}")
            return spec["frozen"]
        if "new" in spec:
            if spec["new"] in frozen.nets:
                raise EcoError(f"{where}: new net {spec['new']} exists in the frozen netlist")
            return spec["new"]
        if "like_pin" in spec:
            name, pin = spec["like_pin"]
            if name not in frozen.instances or pin not in frozen.instances[name].pins:
                raise EcoError(f"{where}: no frozen pin {name}/{pin}")
            return frozen.instances[name].pins[pin]
        raise EcoError(f"{where}: a net without frozen, new or like_pin")

    def model_of(master, where):
        if master not in cells:
            raise EcoError(f"{where}: unknown master {master}")
        return cells[master]

    for entry in change["registers"]:
        name = entry["name"]
        if entry["new"]:
            if name in result.instances:
                raise EcoError(f"new register {name} exists in the frozen netlist")
            model = model_of(entry["master"], name)
            result.instances[name] = Instance(name, model, {})
        elif name not in result.instances:
            raise EcoError(f"changed register {name} is not in the frozen netlist")
        instance = result.instances[name]
        for pin, spec in entry["pins"].items():
            if pin not in instance.model.pins():
                raise EcoError(f"{name} ({instance.model.name}) has no pin {pin}")
            instance.pins[pin] = net_of(spec, f"{name}/{pin}")
    for entry in change["cells"]:
        if entry["name"] in result.instances:
            raise EcoError(f"new cell {entry['name']} exists in the frozen netlist")
        model = model_of(entry["master"], entry["name"])
        pins = {pin: net_of(spec, f"{entry['name']}/{pin}") for pin, spec in entry["pins"].items()}
        result.instances[entry["name"]] = Instance(entry["name"], model, pins)
    for name in change["dead"]:
        instance = result.instances.pop(name, None)
        if instance is None or instance.model.kind != "logic":
            raise EcoError(f"dead cell {name} is not a logic cell of the frozen netlist")
    result.index()
    return result


def self_check(result, patched, seed):
    result_values, _ = simulate(result, seed, CHECK_WORDS)
    patched_values, _ = simulate(patched, seed, CHECK_WORDS)
    result_points = result.endpoints()
    patched_points = patched.endpoints()
    faults = []
    for key in sorted(set(result_points) ^ set(patched_points)):
        side = "the result" if key in result_points else "the patched netlist"
        faults.append(f"{key} exists only in {side}")
    compared = Counter()
    for key in sorted(set(result_points) & set(patched_points)):
        compared["output ports" if key.startswith("port ") else "register and macro inputs"] += 1
        if result_values[result_points[key]] != patched_values[patched_points[key]]:
            faults.append(f"{key} differs")
    return compared, faults


def break_change(change, cells):
    """Give one copied cell a master with the same pins and another function."""
    for entry in change["cells"]:
        model = cells[entry["master"]]
        if model.evaluate is None or not model.inputs:
            continue
        probes = [leaf_word(1, f"probe {pin}", 1) for pin in model.inputs]
        for other in sorted(cells.values(), key=lambda cell: cell.name):
            if other is model or other.evaluate is None or other.inputs != model.inputs or other.outputs != model.outputs:
                continue
            if other.evaluate((1 << 64) - 1, *probes) != model.evaluate((1 << 64) - 1, *probes):
                print(f"break-for-test: {entry['name']} changed from {entry['master']} to {other.name}")
                entry["master"] = other.name
                return
    raise EcoError("break-for-test found no copied cell whose master can be swapped")


# Verilog writer

def write_netlist(result, path, generator):
    port_bits = set()
    for _, name, bits in result.port_declarations:
        port_bits.update(range_bits(name, bits))
    spelled = {}

    def spell(name):
        if name in port_bits or PLAIN_NAME.fullmatch(name):
            text = name
        else:
            text = "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "
        other = spelled.setdefault(text, name)
        if other != name:
            raise EcoError(f"names {other} and {name} are the same in Verilog")
        return text

    def port_name(name):
        return name if PLAIN_NAME.fullmatch(name) else "\\" + name + " "

    lines = [f"// Generated by {generator}: the frozen netlist with the late change applied", ""]
    ports = ", ".join(port_name(name) for _, name, _ in result.port_declarations)
    lines.append(f"module {result.top}({ports});")
    for direction, name, bits in result.port_declarations:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {port_name(name)};")
    for net in sorted(result.nets - port_bits):
        lines.append(f"  wire {spell(net)};")
    for instance in result.instances.values():
        model = instance.model
        connections = []
        grouped = set()
        for bus, bits in model.buses.items():
            grouped.update(bits)
            nets = [instance.pins.get(bit) for bit in bits]
            if all(net is None for net in nets):
                continue
            if any(net is None for net in nets):
                raise EcoError(f"{instance.name}.{bus} is partly connected")
            connections.append(f".{bus}({{ {', '.join(spell(net) for net in nets)} }})")
        for pin in model.pins():
            if pin in grouped or instance.pins.get(pin) is None:
                continue
            connections.append(f".{pin}({spell(instance.pins[pin])})")
        lines.append(f"  {model.name} {spell(instance.name)} (")
        lines.append("    " + ",\n    ".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Main

def report_change(builder, registers, dead, frozen):
    print("Changed registers")
    for entry, _, reason in registers:
        print(f"  {'new    ' if entry['new'] else 'changed'}  {entry['name']}  {reason}")

    print("\nCones")
    for entry, pins, _ in registers:
        instance = builder.patched.instances[entry["name"]]
        nets = [instance.pins[pin] for pin in (pins or instance.model.inputs) if instance.pins.get(pin)]
        cells, cuts = builder.cone_of(nets)
        print(f"  {entry['name']}: {len(cells)} cells, {len(cuts)} cut points")

    print("\nCut points (frozen net, driver, other frozen nets of the same signature)")
    ties = 0
    for frozen_net, best in sorted(set((net, tuple(best)) for net, best in builder.cut_points.values())):
        driver = frozen.drivers.get(frozen_net)
        source = "input port" if driver is None else f"{driver[0].name}/{driver[1]} ({driver[0].model.name})"
        others = [name for name in best if name != frozen_net]
        ties += bool(others)
        print(f"  {frozen_net}  {source}" + (f"  tie with {', '.join(others[:3])}" if others else ""))
    if dead:
        print(f"\nDead frozen cells: {', '.join(dead)}")
    return ties


LAYOUT_WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
LAYOUT_CELL = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def read_layout_names(path):
    """Net and instance names of a routed netlist, as the database keeps them."""
    with open(path) as stream:
        text = stream.read()
    nets = set()
    for msb, lsb, name in LAYOUT_WIRE.findall(text):
        name = database_name(name)
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            nets |= {f"{name}\\[{bit}\\]" for bit in range(low, high + 1)}
        else:
            nets.add(name)
    cells = {database_name(name) for name in LAYOUT_CELL.findall(text)}
    if not nets or not cells:
        raise EcoError(f"{path}: no nets or no instances found")
    print(f"layout: {len(nets)} nets, {len(cells)} instances in {path}")
    return nets, cells


def main():
    parser = argparse.ArgumentParser(description="Change list of a late RTL change from the frozen and the patched synthesis.")
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, action="append",
                        help="Liberty with cell functions (repeat for the pads and the SRAMs)")
    parser.add_argument("--out", required=True, help="change list (JSON)")
    parser.add_argument("--write-netlist", help="frozen netlist with the change applied (Verilog)")
    parser.add_argument("--layout", help="netlist of the routed database; only its nets serve as cut points, "
                        "and every removed cell must be in it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-for-test", action="store_true",
                        help="swap one copied cell's master before the self-check, which must then fail")
    options = parser.parse_args()
    started = time.monotonic()
    generator = "scripts/eco_cones.py"

    cells = load_cells(options.liberty)
    frozen = read_netlist(options.frozen, cells, "frozen netlist")
    patched = read_netlist(options.patched, cells, "patched netlist")
    print(f"frozen: {len(frozen.instances)} cells, patched: {len(patched.instances)} cells")

    frozen_values, mask = simulate(frozen, options.seed, MATCH_WORDS)
    patched_values, _ = simulate(patched, options.seed, MATCH_WORDS)
    layout_nets, layout_cells = read_layout_names(options.layout) if options.layout else (None, None)
    builder, registers = build_change(frozen, patched, frozen_values, patched_values, mask, layout_nets)
    dead = dead_cells(frozen, registers, builder)
    if layout_cells is not None:
        missing = [name for name in dead if name not in layout_cells]
        if missing:
            raise EcoError(f"cells to remove that the routed database no longer has: {missing[:5]}")
    ties = report_change(builder, registers, dead, frozen)

    counts = {
        "changed_registers": len(registers),
        "new_registers": sum(entry["new"] for entry, _, _ in registers),
        "cells_added": len(builder.cells),
        "cells_dead": len(dead),
        "cut_points": len({net for net, _ in builder.cut_points.values()}),
        "cut_point_ties": ties,
        "frozen_cells": len(frozen.instances),
    }
    change = {
        "generator": generator,
        "registers": [entry for entry, _, _ in registers],
        "cells": builder.cells,
        "dead": dead,
        "counts": counts,
    }
    text = json.dumps(change, indent=1) + "\n"

    print("\nCounts")
    for key, value in counts.items():
        print(f"  {key:18} {value}")
    touched = counts["new_registers"] + counts["cells_added"] + counts["cells_dead"]
    print(f"  {'added and removed':18} {touched} ({100.0 * touched / len(frozen.instances):.2f}% of the frozen cells)")

    # Self-check on the list as it will be written
    # Nothing is written before it passes, so that a failed run leaves no change list behind.
    written = json.loads(text)
    if options.break_for_test:
        break_change(written, cells)
    result = apply_change(frozen, written, cells)
    check_seed = options.seed + CHECK_SEED_OFFSET
    compared, faults = self_check(result, patched, check_seed)
    patterns = 64 * CHECK_WORDS
    summary = ", ".join(f"{count} {kind}" for kind, count in compared.items())
    if faults:
        print(f"\nself-check FAILED (seed {check_seed}, {patterns} patterns, {summary}): {len(faults)} faults")
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"run time {time.monotonic() - started:.1f} s")
        return 1
    if options.break_for_test:
        print("\nself-check passed a broken change list")
        return 2
    print(f"\nself-check passed (seed {check_seed}, {patterns} patterns): {summary} equal to the patched netlist")

    with open(options.out, "w") as stream:
        stream.write(text)
    print(f"wrote {options.out}")
    if options.write_netlist:
        write_netlist(result, options.write_netlist, generator)
        print(f"wrote {options.write_netlist}")
    print(f"run time {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        sys.exit(1)
