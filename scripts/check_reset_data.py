#!/usr/bin/env python3
"""Find registers that sample an asynchronously asserted reset as data."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Reset pins (with their asserted level), synchronized reset ports and clock
# domains of each level. A domain's clock is a port or an instance's output
# pin, and its own reset comes from a synchronizer (an instance path) or a
# port. The engine's rst_n is the top's core reset synchronizer output, so
# it is released on clk and asserted by rst_async_n.
LEVELS = {
    "hte_top": {
        "reset_pins": {"rst_core_n": 0, "rst_mem_n": 0, "rst_cfg_n": 0},
        "reset_ports": {},
        "domains": {
            "clk_tree": ("u_clocks.u_switch.u_merge/Y", "u_clocks.u_core_reset"),
            "clk_mem": ("u_clocks.u_mem_gate.u_cell/GCLK", "u_clocks.u_mem_reset"),
            "clk_cfg": ("u_clocks.u_cfg_gate.u_cell/GCLK", "u_clocks.u_cfg_reset"),
        },
        # Registers that may take such a net, each with its reason. An entry
        # that matches no finding fails the check.
        "exceptions": {
            "u_clocks.u_switch/u_scan_gate.u_cell": (
                "the core reset clears the switch's scan side at once, so that a clk_scan held "
                "still at power-up cannot keep the core clock off; scan_on is already 0 in "
                "functional operation, and rst_core_n must stay high while scan_mode is 1"),
        },
    },
    "hte_engine": {
        "reset_pins": {"rst_async_n": 0},
        "reset_ports": {"rst_n": ("clk", "rst_async_n", 0)},
        "domains": {"clk": ("clk", "rst_n")},
    },
}

GENERATED_NAME = re.compile(r"(^|\.)_\d+_$|\$")


class CheckError(Exception):
    pass


# Boolean functions of the Liberty cells

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Parse a Liberty function into nested tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"can't read function {text!r}")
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

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", tuple(terms))

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", tuple(terms))

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", tuple(terms))

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise CheckError(f"can't read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise CheckError(f"can't read function {text!r}")
    return tree


def support(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return support(tree[1])
    return set().union(*(support(term) for term in tree[1]))


def evaluate(tree, values):
    """Three-valued evaluation, with None for unknown."""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


# Liberty

# Newlines are kept, since a simple attribute may end at one without a semicolon.
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,\n]|[^\s{}();:,"]+|"')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
# Tables make up most of a library and are never read here.
LIBERTY_TABLE = re.compile(r"\b(?:values|index_\d)\s*\([^()]*\)\s*;?")
KEPT_GROUPS = {"library", "cell", "pin", "bus", "bundle", "type", "ff", "latch", "statetable", "timing"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")


def parse_liberty(path):
    text = read_text(path).replace("\\\n", " ")
    text = LIBERTY_COMMENT.sub(" ", text)
    text = LIBERTY_TABLE.sub(" ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    index = 0

    def fail(message):
        raise CheckError(f"{path}: {message} near token {index} ({' '.join(tokens[index:index + 6])!r})")

    def skip_group():
        nonlocal index
        depth = 1
        while depth:
            if index >= len(tokens):
                fail("unterminated group")
            token = tokens[index]
            index += 1
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index] == "\n":
            index += 1

    def parse_body(group):
        nonlocal index
        while True:
            skip_newlines()
            if index >= len(tokens):
                fail("unterminated group")
            name = tokens[index]
            index += 1
            if name == "}":
                return
            if name == ";":
                continue
            skip_newlines()
            separator = tokens[index] if index < len(tokens) else None
            if separator == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index] not in (";", "}", "\n"):
                    words.append(tokens[index])
                    index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                group.attributes[name] = " ".join(words).strip('"')
            elif separator == "(":
                index += 1
                arguments = []
                while index < len(tokens) and tokens[index] != ")":
                    if tokens[index] not in (",", "\n"):
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                skip_newlines()
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    if name in KEPT_GROUPS:
                        child = Group(name, arguments)
                        parse_body(child)
                        group.groups.append(child)
                    else:
                        skip_group()
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
            else:
                fail(f"unexpected {name!r}")

    root = Group("file", [])
    while True:
        skip_newlines()
        if index >= len(tokens):
            break
        if tokens[index] != "library" or tokens[index + 1] != "(":
            fail("expected a library group")
        index += 2
        arguments = []
        while tokens[index] != ")":
            arguments.append(tokens[index].strip('"'))
            index += 1
        index += 1
        skip_newlines()
        if tokens[index] != "{":
            fail("expected {")
        index += 1
        library = Group("library", arguments)
        parse_body(library)
        root.groups.append(library)
    if not root.groups:
        raise CheckError(f"{path} holds no library")
    return root


class LibCell:
    """What the check needs of one cell: pins, functions and sequential roles."""

    def __init__(self, group, types):
        self.name = group.arguments[0]
        self.direction = {}
        self.buses = {}
        self.functions = {}
        self.kind = "comb"
        self.clock_pins = set()
        self.sampling = {}
        self.async_pins = {}
        self.state_outputs = {}
        self.sequential_outputs = set()
        self.state_names = ()
        self.problem = None
        self.inputs = []
        self.outputs = []
        self.reads = {}
        self.polarity = None
        edge_outputs = set()
        setup_pins = {}
        clock_flags = set()
        gate_roles = {}
        cell_types = dict(types)
        for type_group in group.children("type"):
            cell_types[type_group.arguments[0]] = type_group

        def add_pin(pin_group, names):
            direction = pin_group.attributes.get("direction")
            for name in names:
                self.direction[name] = direction
                if "function" in pin_group.attributes:
                    self.functions[name] = pin_group.attributes["function"]
                if pin_group.attributes.get("clock") == "true":
                    clock_flags.add(name)
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if pin_group.attributes.get(role) == "true":
                        gate_roles[name] = role
                for timing in pin_group.children("timing"):
                    kind = timing.attributes.get("timing_type", "")
                    related = timing.attributes.get("related_pin", "").strip('"').split()
                    if kind in ("rising_edge", "falling_edge"):
                        edge_outputs.add(name)
                    elif kind.startswith(("setup_", "hold_")) and related:
                        setup_pins[name] = related[0]

        for pin_group in group.children("pin"):
            add_pin(pin_group, pin_group.arguments)
        for bus_group in group.children("bus"):
            bus = bus_group.arguments[0]
            type_name = bus_group.attributes.get("bus_type")
            if type_name not in cell_types:
                raise CheckError(f"cell {self.name}: bus {bus} has unknown type {type_name}")
            bus_type = cell_types[type_name].attributes
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = 1 if last >= first else -1
            bits = [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            self.buses[bus] = bits
            add_pin(bus_group, bits)
            for pin_group in bus_group.children("pin"):
                add_pin(pin_group, pin_group.arguments)
        self.direction = {name: direction for name, direction in self.direction.items() if direction != "internal"}

        flops = group.children("ff")
        latches = group.children("latch")
        if "clock_gating_integrated_cell" in group.attributes:
            self.kind = "gate"
            for pin, role in gate_roles.items():
                if role == "clock_gate_clock_pin":
                    self.clock_pins.add(pin)
                elif role == "clock_gate_out_pin":
                    self.sequential_outputs.add(pin)
            clock = next(iter(self.clock_pins), None)
            for pin, role in gate_roles.items():
                if role in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                    self.sampling[pin] = clock
            if len(self.clock_pins) != 1 or len(self.sequential_outputs) != 1:
                self.problem = "a clock gate without one clock pin and one output"
        elif flops or latches:
            if len(flops) + len(latches) != 1:
                self.problem = "more than one ff or latch group"
                return
            storage = (flops or latches)[0]
            self.kind = "flop" if flops else "latch"
            self.state_names = tuple(storage.arguments)
            trigger = storage.attributes.get("clocked_on" if flops else "enable")
            data = storage.attributes.get("next_state" if flops else "data_in")
            if trigger is None or data is None:
                self.problem = f"{self.kind} group without its clock or data"
                return
            self.clock_pins = support(parse_function(trigger))
            clock = next(iter(sorted(self.clock_pins)))
            for pin in support(parse_function(data)):
                self.sampling[pin] = clock
            for effect in ("clear", "preset"):
                if effect not in storage.attributes:
                    continue
                tree = parse_function(storage.attributes[effect])
                pins = support(tree)
                if len(pins) != 1:
                    self.problem = f"{effect} of more than one pin"
                    return
                pin = pins.pop()
                active = [value for value in (0, 1) if evaluate(tree, {pin: value}) == 1]
                self.async_pins[pin] = (active[0], effect)
        elif setup_pins:
            self.kind = "macro"
            self.clock_pins = clock_flags | set(setup_pins.values())
            self.sampling = dict(setup_pins)
            self.sequential_outputs = edge_outputs

        for pin, direction in self.direction.items():
            if direction != "output" or pin in self.sequential_outputs:
                continue
            if pin not in self.functions:
                self.problem = f"output {pin} has no function"
                return
            tree = parse_function(self.functions[pin])
            if support(tree) & set(self.state_names):
                self.state_outputs[pin] = tree
            else:
                self.functions[pin] = tree
        self.functions = {pin: tree for pin, tree in self.functions.items()
                          if pin not in self.state_outputs and self.direction.get(pin) == "output"}
        unknown = set()
        for tree in self.functions.values():
            unknown |= support(tree) - set(self.direction)
        if unknown:
            self.problem = f"functions read {sorted(unknown)}, which are not pins"
        if self.kind in ("flop", "latch") and not self.state_outputs:
            self.problem = "no output follows the stored state"
        self.inputs = [pin for pin, direction in self.direction.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.direction.items() if direction == "output"]
        self.reads = {pin: sorted(support(tree)) for pin, tree in self.functions.items()}

        # buffers and inverters
        single = len(self.inputs) == 1 and len(self.outputs) == 1
        if self.kind == "comb" and single and self.outputs[0] in self.functions:
            tree = self.functions[self.outputs[0]]
            table = tuple(evaluate(tree, {self.inputs[0]: value}) for value in (0, 1))
            self.polarity = {(0, 1): 0, (1, 0): 1}.get(table)

    def output_under(self, effect):
        """Values of the state outputs while an asynchronous pin holds the state."""
        state = 0 if effect == "clear" else 1
        values = {self.state_names[0]: state}
        if len(self.state_names) > 1:
            values[self.state_names[1]] = 1 - state
        return {pin: evaluate(tree, values) for pin, tree in self.state_outputs.items()}


def read_library(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).groups:
            types = {group.arguments[0]: group for group in library.children("type")}
            for group in library.children("cell"):
                try:
                    cell = LibCell(group, types)
                except CheckError as error:
                    raise CheckError(f"{path}: {error}")
                cells.setdefault(cell.name, cell)
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X | re.S)

NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor", "tri0", "tri1", "reg")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.supplies = {}
        self.instances = []
        self.assigns = []


class VerilogParser:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        self.tokens = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise CheckError(f"{path}:{line}: unexpected {value!r}")
            if kind != "space":
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                self.tokens.append((kind, value, line))
            line += value.count("\n") if kind == "space" else 0
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][1] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def take_name(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != "name":
            self.fail(f"expected a name, found {self.peek()!r}")
        return self.take()

    def take_number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"expected module, found {self.peek()!r}")
            found.append(self.module())
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return (high, low)

    def declaration(self, module, direction):
        while self.peek() in NET_KINDS + ("signed",):
            self.take()
        bits = self.range()
        while True:
            name = self.take_name()
            if bits is not None:
                module.ranges[name] = bits
            if direction in ("input", "output", "inout"):
                module.direction[name] = direction
            elif direction in ("supply0", "supply1"):
                module.supplies[name] = int(direction[-1])
            if self.peek() == "=":
                self.take("=")
                module.assigns.append((("id", name), self.expression()))
            if self.peek() != ",":
                return
            if self.peek(1) in ("input", "output", "inout"):
                return
            self.take(",")

    def module(self):
        self.take("module")
        module = Module(self.take_name(), self.path)
        if self.peek() == "#":
            self.fail("parameters on a netlist module")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    start = len(module.direction)
                    self.declaration(module, direction)
                    module.ports.extend(list(module.direction)[start:])
                else:
                    module.ports.append(self.take_name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword is None:
                self.fail(f"module {module.name} has no endmodule")
            if keyword in ("input", "output", "inout") or keyword in NET_KINDS:
                self.take()
                self.declaration(module, keyword)
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.tokens[self.index][0] == "name" and keyword not in ("always", "initial", "generate", "function",
                                                                          "task", "defparam", "specify"):
                self.instance(module)
            else:
                self.fail(f"can't read {keyword!r} in a netlist")
        self.take("endmodule")
        missing = [port for port in module.ports if port not in module.direction]
        if missing:
            self.fail(f"module {module.name}: ports without direction: {missing[:5]}")
        return module

    def instance(self, module):
        master = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {master}")
        while True:
            name = self.take_name()
            if self.peek() == "[":
                self.fail(f"instance array {name}")
            self.take("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail(f"instance {name}: only named connections are read")
                self.take(".")
                pin = self.take_name()
                self.take("(")
                connections[pin] = None if self.peek() == ")" else self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((master, name, connections))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = self.take_number()
                self.take("{")
                parts = [self.expression()]
                while self.peek() == ",":
                    self.take(",")
                    parts.append(self.expression())
                self.take("}")
                self.take("}")
                return ("repeat", count, parts)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if self.index < len(self.tokens) and self.tokens[self.index][0] == "number":
            return ("const", self.constant(self.take()))
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.take_number()
            self.take("]")
            return ("select", name, high, low)
        return ("id", name)

    def constant(self, text):
        if "'" not in text:
            self.fail(f"unsized constant {text}")
        width, value = text.split("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "").lower()
        bits = []
        if base == "b":
            per_digit = 1
        elif base == "o":
            per_digit = 3
        elif base == "h":
            per_digit = 4
        else:
            if not digits.isdigit():
                self.fail(f"can't read constant {text}")
            digits = format(int(digits), "b")
            per_digit = 1
        for digit in digits:
            if digit in "xz?":
                bits.extend([None] * per_digit)
            else:
                bits.extend(int(bit) for bit in format(int(digit, 16), f"0{per_digit}b"))
        width = int(width) if width else len(bits)
        if len(bits) < width:
            bits = [0] * (width - len(bits)) + bits
        return bits[len(bits) - width:]


def expression_bits(module, tree):
    """Bits of a connection, most significant first: net names or constants."""
    kind = tree[0]
    if kind == "const":
        return [("const", bit) for bit in tree[1]]
    if kind == "id":
        name = tree[1]
        if name in module.supplies:
            return [("const", module.supplies[name])]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]
        return [("net", name)]
    if kind == "select":
        _, name, high, low = tree
        if name not in module.ranges:
            raise CheckError(f"{module.path}: module {module.name}: {name} is not a vector")
        first, last = module.ranges[name]
        for bit in (high, low):
            if not min(first, last) <= bit <= max(first, last):
                raise CheckError(f"{module.path}: module {module.name}: {name}[{bit}] is out of range")
        step = -1 if high >= low else 1
        return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)]
    if kind == "concat":
        return [bit for part in tree[1] for bit in expression_bits(module, part)]
    return [bit for _ in range(tree[1]) for part in tree[2] for bit in expression_bits(module, part)]


def port_bits(module, port):
    return [name for _, name in expression_bits(module, ("id", port))]


# Flat view of one level

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Box:
    """A level placed inside another, seen through its ports."""

    def __init__(self, level):
        self.name = level.name
        self.level = level
        self.module = level.module
        self.direction = {}
        for port in self.module.ports:
            for bit in port_bits(self.module, port):
                self.direction[bit] = self.module.direction[port]
        self.buses = {port: port_bits(self.module, port) for port in self.module.ports if port in self.module.ranges}


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


CONSTANT_KEYS = {0: "\0const0", 1: "\0const1", None: "\0constx"}


class Flat:
    def __init__(self, module, modules, library, boxes):
        self.module = module
        self.union = UnionFind()
        self.instances = []
        self.expand(module, "", modules, library, boxes, 0)
        self.number()

    def key(self, prefix, bit):
        kind, value = bit
        return CONSTANT_KEYS[value] if kind == "const" else prefix + value

    def expand(self, module, prefix, modules, library, boxes, depth):
        if depth > 32:
            raise CheckError(f"module {module.name} instantiates itself")
        for target, source in module.assigns:
            targets = expression_bits(module, target)
            sources = expression_bits(module, source)
            if len(targets) != len(sources) or any(kind == "const" for kind, _ in targets):
                raise CheckError(f"{module.path}: module {module.name}: can't read an assign to {target}")
            for first, second in zip(targets, sources):
                self.union.union(self.key(prefix, first), self.key(prefix, second))
        for master_name, name, connections in module.instances:
            path = prefix + name
            if master_name in boxes:
                master = boxes[master_name]
            elif master_name in modules:
                child = modules[master_name]
                for port in child.ports:
                    bits = port_bits(child, port)
                    tree = connections.get(port)
                    if tree is None:
                        continue
                    outer = expression_bits(module, tree)
                    if len(outer) != len(bits):
                        raise CheckError(f"{path}: port {port} takes {len(bits)} bits, given {len(outer)}")
                    for inner, bit in zip(bits, outer):
                        self.union.union(f"{path}.{inner}", self.key(prefix, bit))
                unknown = set(connections) - set(child.ports)
                if unknown:
                    raise CheckError(f"{path}: {master_name} has no port {sorted(unknown)[0]}")
                self.expand(child, path + ".", modules, library, boxes, depth + 1)
                continue
            elif master_name in library:
                master = library[master_name]
                if master.problem:
                    raise CheckError(f"cell {master_name} ({path}): {master.problem}")
            else:
                raise CheckError(f"{path}: unknown cell {master_name}")
            pins = {}
            for pin, tree in connections.items():
                bits = master.buses.get(pin, [pin])
                if bits[0] not in master.direction:
                    raise CheckError(f"{path}: {master_name} has no pin {pin}")
                if tree is None:
                    continue
                outer = expression_bits(module, tree)
                if len(outer) != len(bits):
                    raise CheckError(f"{path}: pin {pin} of {master_name} takes {len(bits)} bits, given {len(outer)}")
                for inner, bit in zip(bits, outer):
                    pins[inner] = self.key(prefix, bit)
            self.instances.append(Instance(path, master, pins))

    def number(self):
        roots = {}
        self.keys = []
        self.net_of_key = {}
        for key in list(self.union.parent):
            root = self.union.find(key)
            if root not in roots:
                roots[root] = len(self.keys)
                self.keys.append([])
            self.keys[roots[root]].append(key)
            self.net_of_key[key] = roots[root]
        for instance in self.instances:
            for pin, key in instance.pins.items():
                if key not in self.net_of_key:
                    self.net_of_key[key] = len(self.keys)
                    self.keys.append([key])
                instance.pins[pin] = self.net_of_key[key]
        count = len(self.keys)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.outputs = set()
        self.ports = {}

        def drive(net, what):
            if self.driver[net] is not None:
                raise CheckError(f"net {self.name(net)} has two drivers: {self.describe(self.driver[net])} "
                                 f"and {self.describe(what)}")
            self.driver[net] = what

        for value, key in CONSTANT_KEYS.items():
            if key in self.net_of_key:
                drive(self.net_of_key[key], ("const", value))
        for port in self.module.ports:
            for bit in port_bits(self.module, port):
                net = self.net_of_key.get(bit)
                if net is None:
                    self.net_of_key[bit] = net = len(self.keys)
                    self.keys.append([bit])
                    self.driver.append(None)
                    self.loads.append([])
                self.ports[bit] = net
                direction = self.module.direction[port]
                if direction == "input":
                    drive(net, ("port", bit))
                elif direction == "output":
                    self.outputs.add(net)
                else:
                    raise CheckError(f"module {self.module.name}: inout port {port}")
        for index, instance in enumerate(self.instances):
            for pin, net in instance.pins.items():
                direction = instance.master.direction[pin]
                if direction == "output":
                    drive(net, ("cell", index, pin))
                elif direction == "input":
                    self.loads[net].append((index, pin))
                else:
                    raise CheckError(f"{instance.name}: pin {pin} is {direction}")
        undriven = [net for net in range(len(self.keys)) if self.driver[net] is None
                    and (self.loads[net] or net in self.outputs)]
        if undriven:
            names = ", ".join(self.name(net) for net in undriven[:5])
            raise CheckError(f"module {self.module.name}: {len(undriven)} nets without a driver, such as {names}")
        for instance in self.instances:
            floating = [pin for pin, direction in instance.master.direction.items()
                        if direction == "input" and pin not in instance.pins]
            if floating:
                raise CheckError(f"{instance.name}: input {floating[0]} of {instance.master.name} is not connected")

    def name(self, net):
        keys = [key for key in self.keys[net] if not key.startswith("\0")]
        if not keys:
            return "a constant"
        keys.sort(key=lambda key: (bool(GENERATED_NAME.search(key)), key.count("."), len(key), key))
        return keys[0]

    def describe(self, what):
        if what[0] == "cell":
            return f"{self.instances[what[1]].name}/{what[2]}"
        if what[0] == "port":
            return f"port {what[1]}"
        return "a constant"


# Analysis of one level

class Source:
    """An asynchronously asserted net."""

    def __init__(self, net, kind, label, origin, clock, root, asserted):
        self.net = net
        self.kind = kind
        self.label = label
        self.origin = origin
        self.clock = clock
        self.root = root
        self.asserted = asserted


def register_name(instance_name):
    return instance_name.split("$", 1)[0]


class Level:
    def __init__(self, name, modules, library, boxes):
        self.name = name
        self.module = modules[name]
        self.config = LEVELS[name]
        self.flat = Flat(self.module, modules, library, boxes)
        self.library = library
        self.sources = {}
        self.sources_memo = {}
        self.values = {}
        self.cleared_by = defaultdict(set)
        self.findings = []
        self.resolve_domains()
        self.find_sources()
        self.judge()
        self.summarize()

    # ports, instances and nets

    def port_net(self, name):
        if name not in self.flat.ports:
            raise CheckError(f"{self.name} has no port {name}")
        return self.flat.ports[name]

    def pin_net(self, spec):
        if "/" not in spec:
            return self.port_net(spec)
        instance_name, pin = spec.rsplit("/", 1)
        for instance in self.flat.instances:
            if instance.name == instance_name:
                if pin not in instance.pins:
                    raise CheckError(f"{self.name}: {instance_name} has no connected pin {pin}")
                return instance.pins[pin]
        raise CheckError(f"{self.name}: no instance {instance_name}")

    def driving_cell(self, net):
        what = self.flat.driver[net]
        if what is None or what[0] != "cell":
            return None, None
        return self.flat.instances[what[1]], what[2]

    def buffer_root(self, net):
        """The net behind buffers and inverters, and the number of inversions."""
        inversions = 0
        for _ in range(10000):
            instance, _pin = self.driving_cell(net)
            if instance is None or getattr(instance.master, "polarity", None) is None:
                return net, inversions
            inversions += instance.master.polarity
            net = instance.pins[instance.master.inputs[0]]
        raise CheckError(f"{self.name}: loop of buffers at {self.flat.name(net)}")

    def comb_inputs(self, net):
        instance, pin = self.driving_cell(net)
        if instance is None:
            return ()
        master = instance.master
        if isinstance(master, Box):
            return [instance.pins[bit] for bit in master.level.through.get(pin, ()) if bit in instance.pins]
        return [instance.pins[name] for name in master.reads.get(pin, ())]

    # clock domains

    def resolve_domains(self):
        self.domain_roots = {}
        for domain, (clock, _reset) in self.config["domains"].items():
            self.domain_roots[self.pin_net(clock)] = domain
        self.domain_memo = {}
        self.registers = []
        for index, instance in enumerate(self.flat.instances):
            master = instance.master
            if isinstance(master, Box):
                if master.level.sampled:
                    self.registers.append(index)
            elif master.kind != "comb":
                self.registers.append(index)

    def domain(self, net):
        if net in self.domain_memo:
            return self.domain_memo[net]
        start = net
        for _ in range(10000):
            if net in self.domain_roots:
                break
            instance, pin = self.driving_cell(net)
            if instance is not None and getattr(instance.master, "polarity", None) is not None:
                net = instance.pins[instance.master.inputs[0]]
            elif instance is not None and getattr(instance.master, "kind", None) == "gate":
                net = instance.pins[next(iter(instance.master.clock_pins))]
            else:
                break
        if net in self.domain_roots:
            result = self.domain_roots[net]
        else:
            what = self.flat.driver[net]
            result = what[1] if what[0] == "port" else self.flat.describe(what)
        self.domain_memo[start] = result
        return result

    def register_domain(self, instance):
        master = instance.master
        if isinstance(master, Box):
            clocks = sorted(master.level.box_clocks)
            domains = [self.domain(instance.pins[clock]) for clock in clocks if clock in instance.pins]
            return domains[0] if len(set(domains)) == 1 else "/".join(sorted(set(domains))) or "none"
        clocks = sorted(pin for pin in master.clock_pins if pin in instance.pins)
        if not clocks:
            return "none"
        return self.domain(instance.pins[clocks[0]])

    def domain_reset(self, domain):
        entry = self.config["domains"].get(domain)
        return entry[1] if entry else None

    # asynchronously asserted nets

    def add_source(self, source):
        self.sources[source.net] = source
        self.sources_memo = {}
        self.values = {}

    def find_sources(self):
        for pin, level in self.config["reset_pins"].items():
            net = self.port_net(pin)
            self.add_source(Source(net, "pin", pin, pin, None, net, level))
        for port, (clock, pin, level) in self.config["reset_ports"].items():
            net = self.port_net(port)
            self.add_source(Source(net, "port", port, port, self.domain(self.port_net(clock)),
                                   self.port_net(pin), level))

        # Flops cleared by a reset pin are synchronizer stages, and flops
        # cleared by such a stage are asserted asynchronously in turn.
        pending = [index for index in self.registers
                   if not isinstance(self.flat.instances[index].master, Box)
                   and self.flat.instances[index].master.async_pins]
        for index in pending:
            instance = self.flat.instances[index]
            for pin in instance.master.async_pins:
                if pin not in instance.pins:
                    raise CheckError(f"{instance.name}: asynchronous pin {pin} is not connected")
        settled = set()
        added = True
        while added:
            added = False
            for index in pending:
                if index in settled:
                    continue
                instance = self.flat.instances[index]
                clearing = []
                for pin, (active, effect) in instance.master.async_pins.items():
                    net = instance.pins[pin]
                    for source_net in sorted(self.cone_sources(net)):
                        if self.value(net, self.sources[source_net]) == active:
                            clearing.append((self.sources[source_net].kind != "pin", source_net, effect))
                if clearing:
                    settled.add(index)
                    added = True
                    self.add_stage(instance, index, sorted(clearing))

        idle = Source(-1, "none", "", "", None, -1, None)
        for index in pending:
            instance = self.flat.instances[index]
            for pin, (active, _effect) in instance.master.async_pins.items():
                net = instance.pins[pin]
                if any(source_net in self.cleared_by[index] for source_net in self.cone_sources(net)):
                    continue
                value = self.value(net, idle)
                if value is None or value == active:
                    raise CheckError(f"{instance.name}: asynchronous pin {pin} is driven by {self.flat.name(net)}, "
                                     "which is no reset")

    def add_stage(self, instance, index, clearing):
        for _rank, source_net, _effect in clearing:
            self.cleared_by[index].add(source_net)
        _rank, root_net, effect = clearing[0]
        root = self.sources[root_net]
        clock = self.register_domain(instance)
        name = register_name(instance.name)
        scope, _, leaf = name.rpartition(".")
        for pin, value in instance.master.output_under(effect).items():
            if pin not in instance.pins or value is None:
                continue
            net = instance.pins[pin]
            if root.kind == "pin":
                label = f"{leaf} of {scope}" if scope else leaf
                net_name = self.flat.name(net)
                if not GENERATED_NAME.search(net_name):
                    label = f"{net_name} ({label})"
                self.add_source(Source(net, "stage", label, scope or name, clock, root.net, value))
            else:
                self.add_source(Source(net, "cleared", name, root.origin, clock, root.net, value))

    def cone_sources(self, net):
        """The asynchronously asserted nets in the combinational fan-in of a net."""
        memo = self.sources_memo
        if net in memo:
            return memo[net]
        empty = frozenset()
        opened = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.sources:
                memo[current] = frozenset((current,))
                stack.pop()
                continue
            inputs = self.comb_inputs(current)
            pending = [item for item in inputs if item not in memo]
            if pending:
                if current in opened:
                    raise CheckError(f"{self.name}: combinational loop through {self.flat.name(current)}")
                opened.add(current)
                stack.extend(pending)
                continue
            found = [memo[item] for item in inputs if memo[item]]
            instance, pin = self.driving_cell(current)
            if instance is not None and isinstance(instance.master, Box):
                inner = instance.master.level.inner_sources.get(pin)
                if inner:
                    found.append(frozenset((current,)))
                    if current not in self.sources:
                        self.sources[current] = Source(current, "inner", f"{instance.name}/{pin}",
                                                       f"{instance.name}.{inner}", None, current, None)
            memo[current] = frozenset().union(*found) if found else empty
            opened.discard(current)
            stack.pop()
        return memo[net]

    def value(self, net, source):
        """Value of a net with the source asserted and every other input unknown."""
        memo = self.values.setdefault(source.net, {source.net: source.asserted})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            what = self.flat.driver[current]
            if what[0] == "const":
                memo[current] = what[1]
                stack.pop()
                continue
            instance, pin = self.driving_cell(current)
            if instance is None or isinstance(instance.master, Box) or pin not in instance.master.functions:
                memo[current] = None
                stack.pop()
                continue
            tree = instance.master.functions[pin]
            names = instance.master.reads[pin]
            pending = [instance.pins[name] for name in names if instance.pins[name] not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = evaluate(tree, {name: memo[instance.pins[name]] for name in names})
            stack.pop()
        return memo[net]

    # judgement

    def sampling_pins(self, instance):
        master = instance.master
        if isinstance(master, Box):
            return [pin for pin in master.level.sampled if pin in instance.pins
                    and pin not in master.level.config["reset_ports"]
                    and pin not in master.level.config["reset_pins"]]
        return [pin for pin in master.sampling if pin in instance.pins]

    def chain_first_stage(self, index, pin, source):
        """A plain flop taking the net through buffers and feeding only the next plain flop."""
        instance = self.flat.instances[index]
        master = instance.master
        if isinstance(master, Box) or master.kind != "flop" or master.async_pins:
            return False
        if self.buffer_root(instance.pins[pin])[0] != source.net:
            return False
        ends = []
        for output in master.state_outputs:
            if output not in instance.pins:
                continue
            stack = [instance.pins[output]]
            while stack:
                net = stack.pop()
                if net in self.flat.outputs:
                    return False
                for load, load_pin in self.flat.loads[net]:
                    target = self.flat.instances[load]
                    if getattr(target.master, "polarity", None) is not None:
                        stack.append(target.pins[target.master.outputs[0]])
                    else:
                        ends.append((load, load_pin))
        if len(ends) != 1:
            return False
        load, load_pin = ends[0]
        follower = self.flat.instances[load]
        return (not isinstance(follower.master, Box) and follower.master.kind == "flop"
                and not follower.master.async_pins and load_pin in follower.master.sampling
                and self.register_domain(follower) == self.register_domain(instance))

    def verdict(self, index, pin, source, domain):
        """None if the register may take the net, else the reason why not."""
        instance = self.flat.instances[index]
        cleared = self.cleared_by.get(index, set())
        if source.net in cleared or (source.root in cleared and source.clock == domain):
            return None
        if self.chain_first_stage(index, pin, source):
            return None
        own = self.domain_reset(domain)
        if source.kind in ("stage", "port") and source.origin == own:
            if self.value(instance.pins[pin], source) is not None:
                return None
            return f"takes {source.label}, the reset of its own domain, which does not clear it"
        if source.kind == "pin":
            return f"takes the reset pin {source.label}"
        if source.kind in ("stage", "port"):
            for other, (_clock, reset) in self.config["domains"].items():
                if reset == source.origin:
                    return f"takes {source.label}, the reset of {other}"
            pin_name = self.sources[source.root].label
            return f"takes {source.label}, which {pin_name} asserts at once and {source.clock} releases"
        if source.kind == "cleared":
            return f"takes {source.label}, which {source.origin} clears asynchronously"
        return f"takes {source.label}, asserted asynchronously inside {source.origin}"

    def judge(self):
        self.domain_counts = defaultdict(int)
        for index in self.registers:
            instance = self.flat.instances[index]
            domain = self.register_domain(instance)
            self.domain_counts[domain] += 1
            for pin in self.sampling_pins(instance):
                for source_net in sorted(self.cone_sources(instance.pins[pin])):
                    source = self.sources[source_net]
                    reason = self.verdict(index, pin, source, domain)
                    if reason:
                        self.findings.append((self.display_name(instance), pin, domain, source, reason))
        for index, instance in enumerate(self.flat.instances):
            if isinstance(instance.master, Box):
                self.check_box_resets(instance)

    def display_name(self, instance):
        """Register name, with a wrapped kit cell shown under its wrapper (u_word_gate.u_cell)."""
        name = register_name(instance.name)
        if isinstance(instance.master, Box) or instance.master.kind in ("flop", "latch"):
            return name
        scope, _, leaf = name.rpartition(".")
        outer, _, wrapper = scope.rpartition(".")
        return f"{outer}/{wrapper}.{leaf}" if wrapper else name

    def check_box_resets(self, instance):
        """The resets that a placed level takes for granted."""
        inner = instance.master.level.config
        for port, (clock, pin, level) in inner["reset_ports"].items():
            domain = self.domain(instance.pins[clock])
            expected = self.domain_reset(domain)
            net, inversions = self.buffer_root(instance.pins[port])
            source = self.sources.get(net)
            if (source is None or source.kind not in ("stage", "port") or source.origin != expected
                    or (source.asserted + inversions) % 2 != level):
                label = source.label if source else self.flat.name(net)
                self.findings.append((instance.name, port, domain, source or Source(net, "none", label, "", None,
                                      net, None), f"gets {label}, not the own reset of {domain} ({expected})"))
                continue
            raw, inversions = self.buffer_root(instance.pins[pin])
            pin_source = self.sources.get(raw)
            if (raw != source.root or pin_source is None
                    or (pin_source.asserted + inversions) % 2 != inner["reset_pins"][pin]):
                self.findings.append((instance.name, pin, domain, source,
                                      f"gets {self.flat.name(raw)}, not the reset pin that asserts {expected}"))

    # the view of this level from the level above

    def summarize(self):
        """Ports seen from outside: which inputs reach registers, which reach outputs."""
        flat = self.flat
        inputs = {net: bit for bit, net in flat.ports.items() if flat.driver[net] == ("port", bit)}
        self.sampled = {}
        self.box_clocks = set()
        for index in self.registers:
            instance = flat.instances[index]
            for pin in getattr(instance.master, "clock_pins", ()):
                if pin in instance.pins:
                    root = self.clock_port(instance.pins[pin])
                    if root is not None:
                        self.box_clocks.add(root)
        for net, bit in inputs.items():
            seen = {net}
            stack = [net]
            while stack:
                current = stack.pop()
                for load, pin in flat.loads[current]:
                    instance = flat.instances[load]
                    master = instance.master
                    if isinstance(master, Box) or master.kind != "comb":
                        if pin in getattr(master, "sampling", ()) or isinstance(master, Box):
                            self.sampled[bit] = register_name(instance.name)
                        continue
                    for output, names in master.reads.items():
                        if pin in names and output in instance.pins and instance.pins[output] not in seen:
                            seen.add(instance.pins[output])
                            stack.append(instance.pins[output])
        self.through = {}
        self.inner_sources = {}
        for bit, net in flat.ports.items():
            if net not in flat.outputs:
                continue
            reached = set()
            stack = [net]
            seen = {net}
            while stack:
                current = stack.pop()
                if current in inputs:
                    reached.add(inputs[current])
                for item in self.comb_inputs(current):
                    if item not in seen:
                        seen.add(item)
                        stack.append(item)
            self.through[bit] = sorted(reached)
            internal = [self.sources[item] for item in self.cone_sources(net)
                        if self.sources[item].kind not in ("pin", "port")]
            if internal:
                self.inner_sources[bit] = internal[0].origin

    def clock_port(self, net):
        for _ in range(10000):
            what = self.flat.driver[net]
            if what[0] == "port":
                return what[1]
            instance, _pin = self.driving_cell(net)
            if instance is None:
                return None
            if getattr(instance.master, "polarity", None) is not None:
                net = instance.pins[instance.master.inputs[0]]
            elif getattr(instance.master, "kind", None) == "gate":
                net = instance.pins[next(iter(instance.master.clock_pins))]
            else:
                return None
        return None


# Report

def bit_list(indices):
    if not indices:
        return ""
    indices = sorted(set(indices))
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return "[" + ",".join(str(index) for index in reversed(indices)) + "]"


def report(level):
    flat = level.flat
    kinds = defaultdict(int)
    for instance in flat.instances:
        kinds["level" if isinstance(instance.master, Box) else instance.master.kind] += 1
    print(f"{level.name}: {len(flat.instances)} cells, {kinds['flop']} flops, {kinds['latch']} latches, "
          f"{kinds['gate']} clock gates, {kinds['macro']} macros, {kinds['level']} placed levels")
    print("  clock domains")
    counts = {domain: 0 for domain in level.config["domains"]}
    counts.update(level.domain_counts)
    for domain, count in sorted(counts.items(), key=lambda item: -item[1]):
        reset = level.domain_reset(domain) or "no reset of its own"
        print(f"    {domain:28s} {count:7d} registers   {reset}")
    print("  asynchronously asserted nets")
    for source in sorted(level.sources.values(), key=lambda item: (item.kind != "pin", item.origin, item.label)):
        where = {"pin": "reset pin", "port": "synchronized reset port", "stage": "synchronizer stage",
                 "cleared": f"cleared by {source.origin}", "inner": "inside a placed level"}[source.kind]
        clock = f", {source.clock}" if source.clock else ""
        print(f"    {source.label:44s} {where}{clock}")

    exceptions = level.config.get("exceptions", {})
    excepted = [finding for finding in level.findings if finding[0] in exceptions]
    findings = [finding for finding in level.findings if finding[0] not in exceptions]
    present = {level.display_name(instance) for instance in flat.instances}
    for register in sorted(set(exceptions) - {finding[0] for finding in excepted}):
        if register in present:
            raise CheckError(f"the exception for {register} matches no finding")
        print(f"  note: {register}, which has an exception, is not in this netlist")
    for register, pin, domain, source, reason in excepted:
        print(f"  EXCEPTED {register} ({pin} on {domain}): {reason}")
        print(f"    because {exceptions[register]}")

    groups = defaultdict(lambda: {"bits": [], "pins": set()})
    for register, pin, domain, source, reason in findings:
        match = re.match(r"^(.*)\[(\d+)\]$", register)
        base, bit = (match.group(1), int(match.group(2))) if match else (register, None)
        entry = groups[(base, domain, source.net, reason)]
        if bit is not None:
            entry["bits"].append(bit)
        entry["pins"].add(pin.split("[")[0])
    by_scope = defaultdict(list)
    for (base, domain, _net, reason), entry in groups.items():
        scope, _, leaf = base.partition("/") if "/" in base else base.rpartition(".")
        by_scope[scope].append((leaf + bit_list(entry["bits"]), ",".join(sorted(entry["pins"])), domain, reason))
    for scope in sorted(by_scope):
        print(f"  {scope or level.name}")
        for leaf, pins, domain, reason in sorted(by_scope[scope]):
            print(f"    FAIL {leaf} ({pins} on {domain}): {reason}")
    registers = len({register for register, *_ in findings})
    print(f"  {level.name}: {len(groups)} finding{'s' * (len(groups) != 1)} on {registers} register bits")
    return len(groups), len({base for base, *_ in groups})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="synthesized netlists, the levels in any order")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    arguments = parser.parse_args()

    try:
        library = read_library(arguments.liberty)
        modules = {}
        for path in arguments.netlists:
            for module in VerilogParser(path).modules():
                if module.name in modules:
                    raise CheckError(f"module {module.name} is in {modules[module.name].path} and {path}")
                modules[module.name] = module
        levels = [name for name in LEVELS if name in modules]
        if not levels:
            raise CheckError(f"no level among the modules {sorted(modules)[:5]}")
        used = {master for module in modules.values() for master, _, _ in module.instances}
        order = sorted(levels, key=lambda name: name in used, reverse=True)
        boxes = {}
        results = {}
        for name in order:
            others = {key: box for key, box in boxes.items() if key != name}
            level = Level(name, modules, library, others)
            boxes[name] = Box(level)
            results[name] = report(level)
    except CheckError as error:
        print(f"ERROR {error}")
        print("FAIL reset data: the check could not run")
        return 1

    findings = sum(count for count, _ in results.values())
    registers = sum(count for _, count in results.values())
    counts = ", ".join(f"{name} {count}" for name, (count, _) in results.items())
    if findings:
        subject = f"{registers} registers take" if registers != 1 else "1 register takes"
        print(f"FAIL reset data: {subject} an asynchronously asserted reset as data, "
              f"in {findings} finding{'s' * (findings != 1)} ({counts})")
        return 1
    print(f"PASS reset data: no register takes an asynchronously asserted reset as data ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
