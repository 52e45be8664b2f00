#!/usr/bin/env python3
"""Functional patch of the routed chip, from the start design's and the patched netlists."""

import argparse
import collections
import functools
import hashlib
import itertools
import json
import operator
import pathlib
import random
import re
import sys


class NetlistError(Exception):
    pass


# Liberty

def read_liberty(paths):
    """Pin directions, functions and the kind of every cell in the files."""
    cells = {}
    marker = re.compile(r'"[^"]*"|[{};]')
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        head_start = 0
        cell = None
        for match in marker.finditer(text):
            token = match.group()
            if token.startswith('"'):
                continue
            # Simple attributes may end at the line's end, without a semicolon.
            lines = [line.strip() for line in text[head_start:match.start()].splitlines() if line.strip()]
            head_start = match.end()
            header = lines.pop() if token == "{" and lines else ""
            for line in lines:
                attribute = re.match(r"([\w.]+)\s*:\s*(.*?)\s*;?$", line)
                if attribute is not None and cell is not None and stack:
                    liberty_attribute(cell, stack, attribute.group(1), attribute.group(2).strip('"'))
            if token == "{":
                group = re.match(r"([\w.]+)\s*\((.*)\)\s*$", header)
                if group is None:
                    raise NetlistError(f"{path}: unreadable Liberty group '{header[:60]}'")
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "buses": set(), "sequential": False,
                                                   "pad": False, "macro": False, "compiled": {}})
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
                elif cell is not None and kind in ("pin", "bus") and "test_cell" not in [k for k, _ in stack]:
                    base = re.sub(r"\[\d+\]$", "", name)
                    cell["pins"].setdefault(base, {"direction": None, "function": None})
                    if kind == "bus":
                        cell["buses"].add(base)
            elif token == "}":
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
    return cells


def liberty_attribute(cell, stack, key, value):
    kind, name = stack[-1]
    if kind == "cell" and key == "clock_gating_integrated_cell":
        cell["sequential"] = True
    elif kind == "cell" and key in ("pad_cell", "is_macro_cell") and value != "false":
        cell["pad" if key == "pad_cell" else "macro"] = True
    elif kind in ("pin", "bus") and key in ("direction", "function"):
        if "test_cell" in [k for k, _ in stack]:
            return
        base = re.sub(r"\[\d+\]$", "", name)
        cell["pins"].setdefault(base, {"direction": None, "function": None})[key] = value


def cell_class(library, type_name):
    """gate, buffer, inverter, boundary or passive, from the Liberty view."""
    cell = library.get(type_name)
    if cell is None:
        raise NetlistError(f"cell {type_name} is in no Liberty file given")
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] in ("output", "inout")]
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    if not outputs:
        return "passive"
    if cell["sequential"] or cell["pad"] or cell["macro"]:
        return "boundary"
    if any(cell["pins"][name]["function"] is None for name in outputs):
        return "boundary"
    if len(outputs) == 1 and len(inputs) == 1:
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"])
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "gate"


def pin_direction(library, type_name, pin):
    cell = library[type_name]
    entry = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if entry is None or entry["direction"] is None:
        raise NetlistError(f"pin {pin} of {type_name} has no direction in the Liberty files")
    return entry["direction"]


# Structural Verilog

TOKEN = re.compile(r"\s*(?:(//.*)|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


def tokenize(path):
    """Tokens of a netlist with their line numbers, comments and attributes left out."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in TOKEN.finditer(line):
            comment, escaped, word, constant, digits, other = match.groups()
            if comment is not None:
                break
            if escaped is not None or word is not None:
                tokens.append(("name", escaped or word, number))
            elif constant is not None:
                tokens.append(("const", constant, number))
            elif digits is not None:
                tokens.append(("number", digits, number))
            elif other is not None:
                tokens.append(("punct", other, number))
    return tokens


class Netlist:
    """One flat module: ports, instances and their pin connections, bit by bit."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        tokens = tokenize(path)
        statements = []
        current = []
        for token in tokens:
            if token[1] == ";" and token[0] == "punct":
                statements.append(current)
                current = []
            elif token[1] == "endmodule":
                if current:
                    raise NetlistError(self.where(current, "statement without ';'"))
                statements.append([token])
            else:
                current.append(token)
        if current:
            raise NetlistError(self.where(current, "text after the last statement"))
        modules = [statement for statement in statements if statement and statement[0][1] == "module"]
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
        for statement in statements:
            if statement:
                self.statement(statement)

    def where(self, statement, message, token=None):
        line = (token or statement[0])[2]
        return f"{self.path}:{line}: {message}: {' '.join(t[1] for t in statement[:12])}"

    def statement(self, tokens):
        keyword = tokens[0][1]
        if keyword in ("module", "endmodule"):
            return
        if keyword in ("input", "output", "inout", "wire"):
            names, width = self.declaration(tokens[1:], tokens)
            for name in names:
                if width:
                    self.vectors[name] = width
                if keyword != "wire":
                    for bit in self.bits_of(name):
                        self.ports[bit] = keyword
            return
        if keyword == "assign":
            text = tokens[1:]
            split = [i for i, t in enumerate(text) if t[1] == "="]
            if len(split) != 1:
                raise NetlistError(self.where(tokens, "unreadable assign"))
            left = self.expression(text[:split[0]], tokens)
            right = self.expression(text[split[0] + 1:], tokens)
            if len(left) != len(right):
                raise NetlistError(self.where(tokens, "assign of unequal widths"))
            self.aliases.extend(zip(left, right))
            return
        if tokens[0][0] == "name" and len(tokens) >= 3 and tokens[1][0] == "name" and tokens[2][1] == "(":
            self.instance(tokens)
            return
        raise NetlistError(self.where(tokens, "unparsed netlist statement"))

    def declaration(self, tokens, statement):
        width = None
        if tokens and tokens[0][1] == "[":
            if len(tokens) < 5 or tokens[2][1] != ":" or tokens[4][1] != "]":
                raise NetlistError(self.where(statement, "unreadable range"))
            width = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        names = [t[1] for t in tokens if t[1] != ","]
        if any(t[0] != "name" for t in tokens if t[1] != ","):
            raise NetlistError(self.where(statement, "unreadable declaration"))
        return names, width

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens, statement):
        """Net bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0][1] == "{":
            if tokens[-1][1] != "}":
                raise NetlistError(self.where(statement, "unclosed concatenation"))
            bits = []
            part = []
            for token in tokens[1:-1] + [("punct", ",", tokens[-1][2])]:
                if token[1] == ",":
                    bits.extend(self.expression(part, statement))
                    part = []
                else:
                    part.append(token)
            return bits
        if len(tokens) == 1 and tokens[0][0] == "const":
            match = re.match(r"(\d*)'[sS]?([bB])([01]+)$", tokens[0][1])
            if match is None:
                raise NetlistError(self.where(statement, f"constant {tokens[0][1]} not in binary"))
            width = int(match.group(1) or len(match.group(3)))
            value = match.group(3).rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in value]
        if len(tokens) == 1 and tokens[0][0] == "name":
            return self.bits_of(tokens[0][1])
        if len(tokens) == 4 and tokens[0][0] == "name" and tokens[1][1] == "[" and tokens[3][1] == "]":
            return [f"{tokens[0][1]}[{tokens[2][1]}]"]
        raise NetlistError(self.where(statement, "unreadable connection"))

    def instance(self, tokens):
        type_name, name = tokens[0][1], tokens[1][1]
        if tokens[-1][1] != ")":
            raise NetlistError(self.where(tokens, "unclosed instance", tokens[-1]))
        body = tokens[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
                raise NetlistError(self.where(tokens, "connection not by name", body[index]))
            pin = body[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if end >= len(body):
                    raise NetlistError(self.where(tokens, f"unclosed connection of {pin}"))
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[index + 3:end], tokens)
            if bits:
                pins[pin] = bits
            index = end + 1
        if name in self.instances:
            raise NetlistError(self.where(tokens, f"instance {name} defined twice"))
        self.instances[name] = (type_name, pins)


# Connectivity

GENERATED = re.compile(r"^_\d+_$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def instance_key(name):
    """Register name as written in the RTL, without the synthesized cell suffix."""
    return REGISTER_SUFFIX.sub("", name)


def family(type_name):
    return re.sub(r"_\d+$", "", type_name)


class Design:
    """Drivers and loads of every net, with each instance classified."""

    def __init__(self, netlist, library, kept=None):
        self.netlist = netlist
        self.library = library
        self.types = {}
        self.classes = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)

        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.find = find

        for name, direction in netlist.ports.items():
            net = find(name)
            if direction == "input":
                self.set_driver(net, ("port", name))
            else:
                self.port_loads[net].append(name)
        for net in {find(bit) for pair in netlist.aliases for bit in pair if bit.startswith("1'b")}:
            self.set_driver(net, ("const", net[-1]))
        self.port_of_net = {find(name): name for name in netlist.ports}

        for name, (type_name, connections) in netlist.instances.items():
            kind = cell_class(library, type_name)
            if kind in ("gate", "buffer", "inverter"):
                # Cells instantiated in the RTL keep their names and are fixed
                # in the layout, so they bound the cones like registers.
                if kept is None and not GENERATED.match(name):
                    kind = "boundary"
                elif kept is not None and name in kept:
                    kind = "boundary"
            self.types[name] = type_name
            self.classes[name] = kind
            self.pins[name] = {}
            for pin, bits in connections.items():
                if len(bits) == 1 and pin not in library[type_name]["buses"]:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_name, bit in zip(names, bits):
                    net = find(bit)
                    self.pins[name][pin_name] = net
                    if bit.startswith("1'b") and net not in self.driver:
                        self.set_driver(net, ("const", bit[-1]))
                    direction = pin_direction(library, type_name, pin_name)
                    if direction == "output":
                        self.set_driver(net, (name, pin_name))
                    elif direction == "input":
                        self.loads[net].append((name, pin_name))
                    else:
                        raise NetlistError(f"{netlist.path}: inout pin {pin_name} of {name} not supported")
        self.order = self.topological()

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"{self.netlist.path}: net {net} has two drivers, "
                               f"{self.driver[net]} and {driver}")
        self.driver[net] = driver

    def is_pad(self, instance):
        return self.library[self.types[instance]]["pad"]

    def outputs(self, instance):
        return [(pin, net) for pin, net in self.pins[instance].items() if self.driver.get(net) == (instance, pin)]

    def inputs(self, instance):
        return sorted((pin, net) for pin, net in self.pins[instance].items()
                      if self.driver.get(net) != (instance, pin))

    def start_point(self, net):
        """Name of the start point that drives a net, or None for a gate."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1], "")
        if driver[0] == "const":
            return ("const", driver[1])
        instance, pin = driver
        if self.classes[instance] != "boundary":
            return None
        if self.is_pad(instance):
            # An input pad is named by its port, as the database finds it.
            for pad_net in self.pins[instance].values():
                if pad_net in self.port_of_net:
                    return ("port", self.port_of_net[pad_net], pin)
        return ("pin", instance_key(instance), pin)

    def endpoints(self):
        """Input pins of boundary cells and output ports, with their nets."""
        result = {}
        for name, kind in self.classes.items():
            if kind != "boundary":
                continue
            for pin, net in self.inputs(name):
                if net in self.port_of_net and self.is_pad(name):
                    continue
                result[(instance_key(name), pin)] = net
        for net, ports in self.port_loads.items():
            for port in ports:
                result[("port", port)] = net
        return result

    def topological(self):
        """Every net, each gate's inputs ahead of its outputs."""
        order = []
        done = set()
        opened = set()
        roots = list(self.driver) + list(self.loads) + list(self.port_loads)
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if self.start_point(net) is not None:
                    done.add(net)
                    order.append(net)
                    continue
                instance = self.driver[net][0]
                if expanded:
                    opened.discard(net)
                    done.add(net)
                    order.append(net)
                    continue
                if net in opened:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through net {net}")
                opened.add(net)
                stack.append((net, True))
                stack.extend((input_net, False) for _, input_net in self.inputs(instance) if input_net not in done)
        return order

    def evaluate(self, instance, pin, values, mask):
        cell = self.library[self.types[instance]]
        function = cell["compiled"].get(pin)
        if function is None:
            function = cell["compiled"][pin] = compile_function(cell["pins"][pin]["function"])
        return function({input_pin: values[net] for input_pin, net in self.inputs(instance)}, mask)

    def simulate(self, start_value, mask):
        """Value of every net as a word of parallel patterns."""
        values = {}
        for net in self.order:
            start = self.start_point(net)
            if start is not None:
                values[net] = start_value(start)
            else:
                instance, pin = self.driver[net]
                values[net] = self.evaluate(instance, pin, values, mask)
        return values

    def cone_hashes(self):
        """Canonical hash of every net's fan-in cone.

        A cone is named by its cell families and pin order, and by its start
        points. Buffers and inverter pairs are transparent.
        """
        hashes = {}
        for net in self.order:
            start = self.start_point(net)
            if start is not None:
                hashes[net] = digest("start", *start)
                continue
            instance, pin = self.driver[net]
            inputs = self.inputs(instance)
            kind = self.classes[instance]
            inner = self.driver.get(inputs[0][1]) if kind == "inverter" else None
            if kind == "buffer":
                hashes[net] = hashes[inputs[0][1]]
            elif inner and inner[0] in self.classes and self.classes[inner[0]] == "inverter":
                hashes[net] = hashes[self.inputs(inner[0])[0][1]]
            else:
                hashes[net] = digest("gate", family(self.types[instance]), pin,
                                     *[f"{p}={hashes[n]}" for p, n in inputs])
        return hashes

    def support(self, root):
        """Start points of a net's cone, constants left out."""
        points = set()
        seen = {root}
        pending = [root]
        while pending:
            net = pending.pop()
            start = self.start_point(net)
            if start is not None:
                if start[0] != "const":
                    points.add(start)
                continue
            for _, input_net in self.inputs(self.driver[net][0]):
                if input_net not in seen:
                    seen.add(input_net)
                    pending.append(input_net)
        return points

    def window(self, root, stop, limit):
        """Gates between a net and the nearest cut nets, in evaluation order."""
        leaves = {}
        order = []
        seen = set()
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                if len(order) > limit:
                    return None
                continue
            if net in seen:
                continue
            seen.add(net)
            variable = stop(net) if net != root else None
            if variable is None:
                variable = self.start_point(net)
            if variable is not None:
                leaves[net] = variable
                continue
            stack.append((net, True))
            stack.extend((input_net, False) for _, input_net in self.inputs(self.driver[net][0])
                         if input_net not in seen)
        return order, leaves


def digest(*parts):
    return hashlib.blake2b("\0".join(parts).encode(), digest_size=16).hexdigest()


def compile_function(text):
    """A Liberty function as a Python function of pin words."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def alternatives():
        terms = [conjunction()]
        while peek() in ("|", "+"):
            take()
            terms.append(conjunction())
        if len(terms) == 1:
            return terms[0]
        return lambda pins, mask: functools.reduce(operator.or_, (term(pins, mask) for term in terms))

    def conjunction():
        factors = [exclusive()]
        while peek() not in (None, "|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            factors.append(exclusive())
        if len(factors) == 1:
            return factors[0]
        return lambda pins, mask: functools.reduce(operator.and_, (factor(pins, mask) for factor in factors))

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            right = unary()
            left = (lambda a, b: lambda pins, mask: a(pins, mask) ^ b(pins, mask))(left, right)
        return left

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda pins, mask: mask ^ inner(pins, mask)
        token = take()
        if token == "(":
            value = alternatives()
            if take() != ")":
                raise NetlistError(f"unreadable Liberty function {text}")
        elif token == "1":
            value = lambda pins, mask: mask  # noqa: E731
        elif token == "0":
            value = lambda pins, mask: 0  # noqa: E731
        elif re.match(r"[A-Za-z_]", token):
            value = (lambda name: lambda pins, mask: pins[name])(token)
        else:
            raise NetlistError(f"unreadable Liberty function {text}")
        while peek() == "'":
            take()
            value = (lambda inner: lambda pins, mask: mask ^ inner(pins, mask))(value)
        return value

    result = alternatives()
    if position[0] != len(tokens):
        raise NetlistError(f"unreadable Liberty function {text}")
    return result


# Matching

class Matcher:
    """Nets of the patched netlist proven equal to nets of 1.0.

    Both netlists are simulated with the same random words on their start
    points. A net of the patched netlist whose word equals that of a 1.0 net
    is then proven equal to it over the window back to nets already proven,
    with every value of the window's inputs, so that a partner never rests on
    simulation alone. A net whose proof does not fit the window's limits has
    no partner, and its logic is copied where a patch needs it.
    """

    WIDTH = 2048
    VARIABLES = 16
    MOST_VARIABLES = 24
    GATES = 200
    CANDIDATES = 4

    def __init__(self, start, new, seed=1, loose_support=False):
        self.start = start
        self.new = new
        self.loose_support = loose_support
        self.mask = (1 << self.WIDTH) - 1
        generator = random.Random(seed)
        words = {}

        def start_value(point):
            if point[0] == "const":
                return self.mask if point[1] == "1" else 0
            if point not in words:
                words[point] = generator.getrandbits(self.WIDTH)
            return words[point]

        self.start_values = start.simulate(start_value, self.mask)
        self.new_values = new.simulate(start_value, self.mask)
        self.projections = {}

        # 1.0 nets by cone structure and by simulated word
        start_hashes = start.cone_hashes()
        new_hashes = new.cone_hashes()
        by_hash = {}
        by_word = collections.defaultdict(list)
        for net in start.order:
            by_hash.setdefault(start_hashes[net], net)
            by_word[self.start_values[net]].append(net)

        # Partners in evaluation order, so that each window ends on earlier ones
        self.partner = {}
        self.image = set()
        self.proven_by_structure = 0
        self.proven_by_window = 0
        for net in new.order:
            if new.start_point(net) is not None:
                continue
            match = by_hash.get(new_hashes[net])
            if match is not None:
                self.proven_by_structure += 1
            else:
                for candidate in self.ranked(net, by_word.get(self.new_values[net], [])):
                    if self.prove(net, candidate):
                        match = candidate
                        self.proven_by_window += 1
                        break
            if match is not None:
                self.partner[net] = match
                self.image.add(match)
        self.unmatched = sum(1 for net in new.order if new.start_point(net) is None and net not in self.partner)
        self.simulated_only = 0

    def ranked(self, net, candidates):
        """Likely partners first: same cell family on the same proven inputs."""
        instance = self.new.driver[net][0]
        wanted = (family(self.new.types[instance]),
                  tuple(self.partner.get(n, n) for _, n in self.new.inputs(instance)))

        def score(candidate):
            driver = self.start.driver.get(candidate)
            if driver is None or driver[0] in ("port", "const"):
                return 2
            have = (family(self.start.types[driver[0]]), tuple(n for _, n in self.start.inputs(driver[0])))
            return 0 if have == wanted else 1

        return sorted(candidates[:50], key=score)[:self.CANDIDATES]

    def same(self, new_net, start_net):
        """Whether an endpoint keeps its function.

        A difference in simulation is certain. Where no window proof closes,
        as on restructured adders and multipliers, equal words on the same
        start points count as the same function, and the endpoint is counted
        for the equivalence check of the patched database, which decides.
        """
        if self.new_values[new_net] != self.start_values[start_net]:
            return False
        if self.partner.get(new_net) == start_net:
            return True
        new_start = self.new.start_point(new_net)
        start_start = self.start.start_point(start_net)
        if new_start is not None and new_start == start_start:
            return True
        if self.prove(new_net, start_net, most=self.MOST_VARIABLES):
            return True
        new_support = self.new.support(new_net)
        start_support = self.start.support(start_net)
        if new_support != start_support:
            # Resynthesis may rebuild a multiplier whose bits then reach start
            # points that cannot change them. With loose_support, such an
            # endpoint keeps its function when flipping each extra start point
            # alone leaves its word as it was, and the equivalence check of
            # the patched database decides as for any endpoint equal only by
            # simulation.
            if not self.loose_support:
                return False
            if not (self.unread(self.new, self.new_values, new_net, new_support - start_support) and
                    self.unread(self.start, self.start_values, start_net, start_support - new_support)):
                return False
        self.simulated_only += 1
        return True

    def unread(self, design, values, root, points):
        """Whether the root's word stays the same with each point given a new word."""
        generator = random.Random(7)
        order, leaves = design.window(root, lambda net: None, 10 ** 7)
        for point in points:
            flipped = generator.getrandbits(self.WIDTH)
            local = {net: (flipped if variable == point else values[net]) for net, variable in leaves.items()}
            for net in order:
                instance, pin = design.driver[net]
                local[net] = design.evaluate(instance, pin, local, self.mask)
            if local[root] != values[root]:
                return False
        return True

    def prove(self, new_net, start_net, condition=None, most=None):
        """Exhaustive comparison over the windows back to common cut nets.

        With a condition, a truth table over the 1.0 net and one or two
        patched nets, the patched net is compared with that table's value.
        """
        table, condition_nets = condition if condition else (None, ())
        forced = {net: self.named_variable(net) for net in condition_nets if self.named_variable(net)}
        roots = [new_net] + [net for net in condition_nets if net not in forced]

        def new_cut(net):
            if net in forced:
                return forced[net]
            match = self.partner.get(net)
            if match is None or net in blocked:
                return None
            return self.start.start_point(match) or ("net", match)

        # A cut on the patched side is kept only where the 1.0 side meets its
        # partner too, since a cut input seen on one side only is a free
        # variable that fails the comparison.
        blocked = set()
        for _ in range(4):
            new_windows = [self.new.window(root, new_cut, self.GATES) for root in roots]
            if None in new_windows:
                break
            leaves = {net: variable for window in new_windows for net, variable in window[1].items()}
            cuts = {variable for variable in list(leaves.values()) + list(forced.values()) if variable[0] == "net"}
            start_window = self.start.window(start_net, lambda n: ("net", n) if ("net", n) in cuts else None,
                                             self.GATES)
            if start_window is None:
                break
            used = set(start_window[1].values())
            unused = {net for net, variable in leaves.items()
                      if variable[0] == "net" and variable not in used and net not in forced}
            if not unused:
                if self.compare(roots, new_windows, start_net, start_window, table, condition_nets, forced, most):
                    return True
                break
            blocked |= unused

        # Whole cones back to the start points, where they are small enough
        new_windows = [self.new.window(root, forced.get, self.GATES) for root in roots]
        start_window = self.start.window(start_net, lambda n: None, self.GATES)
        if None in new_windows or start_window is None:
            return False
        return self.compare(roots, new_windows, start_net, start_window, table, condition_nets, forced, most)

    def named_variable(self, net):
        """Variable of a patched net that both netlists name alike, if any."""
        start = self.new.start_point(net)
        if start is not None:
            return start
        match = self.partner.get(net)
        if match is not None:
            return self.start.start_point(match) or ("net", match)
        return None

    def compare(self, roots, new_windows, start_net, start_window, table=None, condition_nets=(), forced=None,
                most=None):
        """Both windows over every value of their inputs.

        Beyond the first inputs, which go in parallel as truth tables, the
        rest are enumerated one assignment at a time.
        """
        windows = [(self.new, root, window) for root, window in zip(roots, new_windows)]
        windows.append((self.start, start_net, start_window))
        variables = {v for _, _, window in windows for v in window[1].values() if v[0] != "const"}
        variables |= set((forced or {}).values())
        variables = sorted(variables)
        if len(variables) > (most or self.VARIABLES):
            return False
        parallel = variables[:self.VARIABLES]
        enumerated = variables[self.VARIABLES:]
        size = 1 << len(parallel)
        mask = (1 << size) - 1
        tables = {variable: self.projection(index, size) for index, variable in enumerate(parallel)}
        tables[("const", "1")] = mask
        tables[("const", "0")] = 0
        for assignment in range(1 << len(enumerated)):
            for index, variable in enumerate(enumerated):
                tables[variable] = mask if assignment >> index & 1 else 0
            results = {}
            for design, root, (order, leaves) in windows:
                values = {net: tables[variable] for net, variable in leaves.items()}
                for net in order:
                    instance, pin = design.driver[net]
                    values[net] = design.evaluate(instance, pin, values, mask)
                results[(design is self.start, root)] = values[root]
            expected = results[(True, start_net)]
            if table is not None:
                inputs = [tables[forced[net]] if net in forced else results[(False, net)] for net in condition_nets]
                expected = table_value(table, [expected] + inputs, mask)
            if results[(False, roots[0])] != expected:
                return False
        return True

    def projection(self, index, size):
        """Truth table of input index over size rows."""
        key = (index, size)
        if key not in self.projections:
            half = 1 << index
            block = ((1 << half) - 1) << half
            period = half * 2
            repeat = ((1 << size) - 1) // ((1 << period) - 1)
            self.projections[key] = block * repeat
        return self.projections[key]


# Patch

# Rectification
# Truth tables count rows from 0, with input i of k as bit k - 1 - i of the
# row, so that a table of (old, a) reads 0b1100 for old and 0b1010 for a.

def table_value(table, inputs, mask):
    """Value of a truth table over input words."""
    count = len(inputs)
    result = 0
    for row in range(1 << count):
        if table >> row & 1:
            term = mask
            for index, word in enumerate(inputs):
                term &= word if row >> (count - 1 - index) & 1 else mask ^ word
            result |= term
    return result


def input_tables(count):
    return [sum(1 << row for row in range(1 << count) if row >> (count - 1 - index) & 1) for index in range(count)]


def rectifiers(library, type_names):
    """Tables of (old, a) and (old, a, b) that one or two cells make, by inputs, fewer cells first.

    Each comes with its gates, as cell, pins in input order, output pin and
    the inputs that the pins take (0 for the old net, 1 and 2 for the
    conditions, and g0 for the first gate's output).
    """
    def drive(name):
        match = re.search(r"_(\d+)$", name)
        return int(match.group(1)) if match else 0

    cells = {2: {}, 3: {}}
    for type_name in sorted(type_names, key=lambda name: (family(name), drive(name))):
        if cell_class(library, type_name) != "gate":
            continue
        pins = library[type_name]["pins"]
        inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        if len(inputs) not in cells or len(outputs) != 1:
            continue
        function = compile_function(pins[outputs[0]]["function"])
        projections = input_tables(len(inputs))
        for order in itertools.permutations(inputs):
            table = function(dict(zip(order, projections)), (1 << (1 << len(inputs))) - 1)
            cells[len(inputs)].setdefault(table, (type_name, order, outputs[0]))

    result = {2: [], 3: []}
    for table, cell in cells[2].items():
        result[2].append((table, [(cell, (0, 1))]))
    for table, cell in cells[3].items():
        result[3].append((table, [(cell, (0, 1, 2))]))

    # A gate on the two conditions, then one with the old net
    old, first, second = input_tables(3)
    mask = 0xFF
    seen = {table for table, _ in result[3]}
    for inner, inner_cell in cells[2].items():
        joined = table_value(inner, [first, second], mask)
        for outer, outer_cell in cells[2].items():
            table = table_value(outer, [old, joined], mask)
            if table not in seen:
                seen.add(table)
                result[3].append((table, [(inner_cell, (1, 2)), (outer_cell, (0, "g0"))]))
    return result


def required_table(old, conditions, target, mask):
    """Truth table that the target makes of its inputs in simulation, with its care rows."""
    inputs = [old] + conditions
    count = len(inputs)
    table = 0
    care = 0
    for row in range(1 << count):
        region = mask
        for index, word in enumerate(inputs):
            region &= word if row >> (count - 1 - index) & 1 else mask ^ word
        if not region:
            continue
        hit = target & region
        if hit and hit != region:
            return None
        care |= 1 << row
        if hit:
            table |= 1 << row
    return table, care


def odb_name(name):
    """Name as the database stores an escaped Verilog identifier."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if "{" in text or "}" in text or text.endswith("\\"):
        raise NetlistError(f"name {text} cannot be written into the patch")
    return "{" + text + "}"


def ref_word(ref):
    return "{" + " ".join(tcl_word(part) for part in ref) + "}"


class Patch:
    """New cells, nets and connections of the routed database, and dead cells."""

    PAIR_NETS = 48

    INSIDE_CONE = 300
    INSIDE_FANOUT = 2000

    def __init__(self, start, new, routed, matcher, prefix, reuse, base_name, inside=False, max_fanout=None,
                 check_taps=False):
        self.start = start
        self.base_name = base_name
        self.new = new
        self.routed = routed
        self.matcher = matcher
        self.prefix = prefix
        self.reuse = reuse
        self.inside = inside
        self.max_fanout = max_fanout
        self.routed_hashes = routed.cone_hashes() if check_taps else None
        self.start_hashes = start.cone_hashes() if check_taps else None
        self.inside_fixes = []
        self.modified = set()
        self.refs = {}
        self.new_nets = []
        self.new_instances = []
        self.connections = []
        self.bridges = []
        self.taps = collections.Counter()
        self.reused = 0
        self.copy_queue = []
        self.fixes = {}
        self.rectified = 0
        self.rectifiers = rectifiers(new.library, set(new.types.values()))

        # Registers keep their synthesized names in the routed database.
        self.routed_by_key = {}
        for name, kind in routed.classes.items():
            if kind == "boundary":
                self.routed_by_key.setdefault(instance_key(name), name)
        self.start_names = {instance_key(name): name for name, kind in start.classes.items() if kind == "boundary"}
        self.new_names = {instance_key(name): name for name, kind in new.classes.items() if kind == "boundary"}

        taken = [name for name in list(routed.types) + list(routed.driver) if name.startswith(prefix)]
        if taken:
            raise NetlistError(f"the routed netlist already holds names with prefix {prefix}: {taken[:3]}")

    def routed_instance(self, key, role, context=""):
        name = self.routed_by_key.get(key)
        if name is None:
            where = f" ({context})" if context else ""
            raise NetlistError(f"{role} {key}{where} is not in the routed netlist")
        return name

    def tappable(self, net):
        """A 1.0 net that the routed database holds under its own name."""
        if net in self.modified:
            return False
        # Repair may reorder an inverter pair, so that a routed net carries
        # the complement of the 1.0 net of its name. With check_taps a net is
        # tapped only where its cone has the structure of the 1.0 net's.
        if self.routed_hashes is not None and self.routed_hashes.get(net) != self.start_hashes.get(net):
            return False
        driver = self.routed.driver.get(net)
        if self.max_fanout is not None and driver is not None:
            loads = [load for load in self.routed.loads.get(net, []) if self.routed.classes[load[0]] != "passive"]
            if len(loads) + len(self.routed.port_loads.get(net, [])) + self.taps[("net", net)] >= self.max_fanout:
                return False
        return driver is not None and driver[0] not in ("port", "const") and \
            self.routed.classes[driver[0]] in ("gate", "buffer", "inverter")

    def resolve(self, net, context):
        """Routed net, or new net, that carries a net of the patched netlist."""
        if net in self.refs:
            ref = self.refs[net]
            if self.max_fanout is None or ref[0] != "net":
                return ref
            if self.tappable(ref[1]):
                self.taps[ref] += 1
                return ref
            del self.refs[net]
        start = self.new.start_point(net)
        match = self.matcher.partner.get(net) if self.reuse else None
        if match is not None and start is None and self.start.start_point(match) is not None:
            start = self.start.start_point(match)
        if start is not None:
            if start[0] == "pin":
                ref = ("pin", self.routed_instance(start[1], "start point", context), start[2])
            elif start[0] == "port":
                if start[1] not in self.routed.netlist.ports:
                    raise NetlistError(f"start point port {start[1]} of {context} is not in the routed netlist")
                ref = ("port", start[1], start[2])
            else:
                raise NetlistError(f"{context} reaches a {start[0]} net ({net}), which the patch cannot carry")
        elif match is not None and self.tappable(match):
            ref = ("net", match)
            self.reused += 1
        else:
            ref = ("new", self.net_name(net))
            self.copy_queue.append(self.new.driver[net][0])
        if ref[0] != "new":
            self.taps[ref] += 1
        self.refs[net] = ref
        return ref

    def free(self, net):
        """Whether a net of the patched netlist is had without any new cell."""
        if net in self.refs:
            return True
        match = self.matcher.partner.get(net) if self.reuse else None
        return self.new.start_point(net) is not None or \
            (match is not None and (self.start.start_point(match) is not None or self.tappable(match)))

    def rectify(self, point, new_net, start_net, context):
        """One or two gates between the old endpoint net and the pin, where they serve.

        A synchronous clear, set, extra enable or mux condition often leaves
        the old next state whole, which synthesis then folds into new logic.
        A gate on the routed net that still carries the old function, with
        one or two nets of the patched netlist, replaces that copy once it is
        proven exactly. The cheapest conditions are tried first, and only
        while they cost fewer cells than the copy.
        """
        instance, pin = self.routed_pin(point)
        old_net = self.routed.pins[instance].get(pin)
        if old_net is None or not self.reuse:
            return None
        matcher = self.matcher
        target = matcher.new_values[new_net]
        old = matcher.start_values[start_net]
        copy = self.copy_cost(new_net)
        cheap = []
        for depth, net in enumerate(self.conditions(new_net)):
            cost = self.copy_cost(net, copy)
            if cost + 1 < copy:
                cheap.append((cost, depth, net))
        cheap.sort()
        choices = [(cost + 1, depth, (net,)) for cost, depth, net in cheap]
        choices += [(first[0] + second[0] + 2, first[1] + second[1], (first[2], second[2]))
                    for first, second in itertools.combinations(cheap[:self.PAIR_NETS], 2)]
        for cost, _, condition_nets in sorted(choices):
            if cost >= copy:
                break
            words = [matcher.new_values[net] for net in condition_nets]
            required = required_table(old, words, target, matcher.mask)
            if required is None:
                continue
            table, care = required
            for realized, gates in self.rectifiers[len(condition_nets) + 1]:
                if (realized ^ table) & care:
                    continue
                if matcher.prove(new_net, start_net, (realized, condition_nets), matcher.MOST_VARIABLES):
                    self.rectified += 1
                    return self.fix(old_net, realized, gates, condition_nets, context)
                break
        return None

    def fanout(self, root):
        """1.0 nets that a net reaches through gates, in evaluation order."""
        start = self.start
        nets = {root}
        pending = [root]
        while pending and len(nets) <= self.INSIDE_FANOUT:
            net = pending.pop()
            for instance, _ in start.loads.get(net, []):
                if start.classes[instance] not in ("gate", "buffer", "inverter"):
                    continue
                for _, output in start.outputs(instance):
                    if output not in nets:
                        nets.add(output)
                        pending.append(output)
        if len(nets) > self.INSIDE_FANOUT:
            return None
        return sorted(nets, key=self.position.__getitem__)

    def forced(self, nets, value):
        """Words of a fanout with its root net held at one value."""
        start = self.start
        values = collections.ChainMap({nets[0]: value}, self.matcher.start_values)
        for net in nets[1:]:
            instance, pin = start.driver[net]
            values[net] = start.evaluate(instance, pin, values, self.matcher.mask)
        return values

    def inside_candidates(self, points, start_points):
        """Gate nets of the 1.0 cones of changed endpoints, nearest first."""
        found = []
        seen = set()
        for point in points:
            pending = collections.deque([start_points[point]])
            count = 0
            while pending and count < self.INSIDE_CONE:
                net = pending.popleft()
                if net in seen:
                    continue
                seen.add(net)
                if self.start.start_point(net) is not None:
                    continue
                count += 1
                found.append(net)
                pending.extend(input_net for _, input_net in self.start.inputs(self.start.driver[net][0]))
        return found

    def inside_fix(self, changed, new_points, start_points):
        """One gate on a 1.0 net inside the cones of several changed endpoints.

        A new condition on a shared control net, such as a start or an
        enable, changes every register behind it, and synthesis then redraws
        each register's next state. A gate on that routed net, with one net of
        the patched netlist, replaces all those copies where simulation shows
        that every endpoint behind the net then takes its new word. The net
        that serves the most changed endpoints with the fewest routed loads is
        taken, and the equivalence check of the patched database decides.
        """
        matcher = self.matcher
        mask = matcher.mask
        by_net = collections.defaultdict(list)
        for point, net in start_points.items():
            by_net[net].append(point)
        pending = {point for point in changed if point in start_points}
        conditions = []
        for point in sorted(pending):
            for net in self.conditions(new_points[point]):
                if net not in conditions and self.new.start_point(net) is not None:
                    conditions.append(net)
        best = None
        for net in self.inside_candidates(sorted(pending), start_points):
            if net in self.modified or not self.tappable(net):
                continue
            loads = [load for load in self.routed.loads.get(net, []) if self.routed.classes[load[0]] != "passive"]
            if not loads:
                continue
            nets = self.fanout(net)
            if nets is None or self.modified.intersection(nets):
                continue
            points = [point for fan_net in nets for point in by_net.get(fan_net, [])]
            fixed = [point for point in points if point in pending]
            if not fixed or (best is not None and (len(fixed), -len(loads)) <= (len(best[1]), -len(best[2]))):
                continue
            low = self.forced(nets, 0)
            high = self.forced(nets, mask)
            value = 0
            care = 0
            for point in points:
                if point not in new_points:
                    break
                target = matcher.new_values[new_points[point]]
                out0 = low[start_points[point]]
                out1 = high[start_points[point]]
                sensitive = out0 ^ out1
                if (mask ^ sensitive) & (out0 ^ target):
                    break
                want = (mask ^ (out1 ^ target)) & sensitive
                if care & sensitive & (value ^ want):
                    break
                value |= want
                care |= sensitive
            else:
                old = matcher.start_values[net] & care
                for condition in conditions:
                    required = required_table(old, [matcher.new_values[condition] & care], value, care)
                    if required is None:
                        continue
                    table, rows = required
                    gate = next((entry for entry in self.rectifiers[2] if not (entry[0] ^ table) & rows), None)
                    if gate is not None:
                        best = (net, fixed, loads, nets, condition, gate)
                        break
        if best is None:
            return []
        net, fixed, loads, nets, condition, (table, gates) = best
        self.modified.update(nets)
        output = self.fix(net, table, gates, (condition,), f"gate on net {net}")
        for load in loads:
            self.connections.append((load, output))
        self.inside_fixes.append((net, condition, gates[0][0][0], len(loads), fixed))
        return fixed

    def copy_cost(self, net, limit=64):
        """Cells that a copy of a net's logic adds, counted up to a limit."""
        seen = set()
        pending = [net]
        while pending and len(seen) < limit:
            current = pending.pop()
            if current in seen or self.free(current):
                continue
            seen.add(current)
            pending.extend(input_net for _, input_net in self.new.inputs(self.new.driver[current][0]))
        return len(seen)

    def fix(self, old_net, table, gates, condition_nets, context):
        """The gates of one rectification, shared by endpoints on the same old net."""
        key = (old_net, table, condition_nets)
        if key not in self.fixes:
            inputs = {0: ("net", old_net)}
            for index, net in enumerate(condition_nets, 1):
                inputs[index] = self.resolve(net, context)
            self.taps[("net", old_net)] += 1
            for index, ((type_name, pins, output_pin), sources) in enumerate(gates):
                output = ("new", f"{self.prefix}net_fix_{len(self.new_nets)}")
                self.new_nets.append(output[1])
                connections = [(pin, inputs[source]) for pin, source in zip(pins, sources)]
                connections.append((output_pin, output))
                self.new_instances.append((f"{self.prefix}fix_{len(self.new_instances)}", type_name,
                                           sorted(connections)))
                inputs[f"g{index}"] = output
            self.fixes[key] = output
        return self.fixes[key]

    def conditions(self, net):
        """Nets of a cone, nearest first."""
        found = []
        seen = {net}
        pending = collections.deque([net])
        while pending and len(found) < 120:
            current = pending.popleft()
            if current != net:
                found.append(current)
            if self.new.start_point(current) is not None:
                continue
            for _, input_net in self.new.inputs(self.new.driver[current][0]):
                if input_net not in seen:
                    seen.add(input_net)
                    pending.append(input_net)
        return found

    def net_name(self, net):
        if GENERATED.match(net):
            name = f"{self.prefix}net_{net.strip('_')}"
        else:
            name = f"{self.prefix}net_{odb_name(net)}"
        self.new_nets.append(name)
        return name

    def instance_name(self, instance):
        if GENERATED.match(instance):
            return f"{self.prefix}cell_{instance.strip('_')}"
        return odb_name(instance)

    def build(self):
        start_points = self.start.endpoints()
        new_points = self.new.endpoints()
        added = sorted(set(self.new_names) - set(self.start_names))
        removed = sorted(set(self.start_names) - set(self.new_names))
        for key in set(self.new_names) & set(self.start_names):
            old_type = self.start.types[self.start_names[key]]
            new_type = self.new.types[self.new_names[key]]
            if family(old_type) != family(new_type):
                raise NetlistError(f"{key} changed from {old_type} to {new_type}, which the patch cannot do")

        # Endpoints whose function changed or that are new on a 1.0 cell
        changed = sorted(point for point, net in new_points.items()
                         if point[0] not in added and
                         (point not in start_points or not self.matcher.same(net, start_points[point])))
        dropped = sorted(point for point in start_points
                         if point not in new_points and point[0] not in removed)

        # New cells of the patched netlist, under their own names
        for key in added:
            instance = self.new_names[key]
            type_name = self.new.types[instance]
            if not self.new.library[type_name]["sequential"] and cell_class(self.new.library, type_name) == "boundary":
                raise NetlistError(f"new macro or pad {instance} cannot be added by the patch")
            for pin, net in self.new.outputs(instance):
                self.refs[net] = ("new", self.net_name(net))
        for key in added:
            instance = self.new_names[key]
            connections = [(pin, self.refs[net]) for pin, net in self.new.outputs(instance)]
            connections += [(pin, self.resolve(net, f"input {pin} of new cell {instance}")) for pin, net in self.new.inputs(instance)]
            self.new_instances.append((self.instance_name(instance), self.new.types[instance], sorted(connections)))

        # Gates inside the old cones, then changed endpoints on 1.0 cells
        inside = set()
        if self.inside:
            self.position = {net: index for index, net in enumerate(self.start.order)}
            while True:
                fixed = self.inside_fix([point for point in changed if point not in inside], new_points, start_points)
                if not fixed:
                    break
                inside.update(fixed)
        for point in changed:
            if point in inside:
                continue
            context = "cone of endpoint " + "/".join(point)
            net = new_points[point]
            ref = None
            if not self.free(net) and point in start_points:
                ref = self.rectify(point, net, start_points[point], context)
            if ref is None:
                ref = self.resolve(net, context)
            self.connections.append((self.routed_pin(point), ref))
        for point in dropped:
            self.connections.append((self.routed_pin(point), None))

        # Copies of the new logic
        copied = set()
        while self.copy_queue:
            instance = self.copy_queue.pop()
            if instance in copied:
                continue
            copied.add(instance)
            connections = []
            for pin, net in self.new.outputs(instance):
                if net not in self.refs:
                    self.refs[net] = ("new", self.net_name(net))
                connections.append((pin, self.refs[net]))
            for pin, net in self.new.inputs(instance):
                connections.append((pin, self.resolve(net, f"input of copied gate {instance}")))
            self.new_instances.append((self.instance_name(instance), self.new.types[instance], sorted(connections)))

        self.sweep(removed)

        # Every cell that bounds a cone in 1.0 must be in the routed database.
        for key in set(self.start_names) - set(removed):
            self.routed_instance(key, f"{self.base_name} cell")
        return {"changed": changed, "dropped": dropped, "added": added, "removed": removed,
                "endpoints": len(new_points)}

    def routed_pin(self, point):
        """Pin of the routed database that takes an endpoint's new cone."""
        if point[0] == "port":
            raise NetlistError(f"output port {point[1]} changed its driver, which the patch cannot do")
        key, pin = point
        instance = self.routed_instance(key, "cell", f"endpoint {key}/{pin}")
        # The scan stitch put a multiplexer in front of some output pads, whose
        # functional input then stands for the pad's.
        net = self.routed.pins[instance].get(pin)
        driver = self.routed.driver.get(net) if net else None
        if driver and driver[0].startswith("scan_out_mux_"):
            return (driver[0], "A0")
        return (instance, pin)

    def sweep(self, removed):
        """Cells of the routed database that drive nothing after the patch."""
        routed = self.routed
        lost = set()
        freed = []
        for (instance, pin), _ in self.connections:
            lost.add((instance, pin))
            if pin in routed.pins[instance]:
                freed.append(routed.pins[instance][pin])

        # A removed register leaves its scan chain joined around it.
        dead = set()
        for key in removed:
            instance = self.routed_instance(key, "removed cell")
            dead.add(instance)
            for pin, net in routed.inputs(instance):
                lost.add((instance, pin))
                freed.append(net)
            scan_in = routed.pins[instance].get("SCD")
            for _, net in routed.outputs(instance):
                for load in self.scan_loads(net):
                    if scan_in is None:
                        raise NetlistError(f"removed register {instance} has no scan input to join")
                    self.bridges.append((load, ("net", scan_in)))
                    self.taps[("net", scan_in)] += 1
                    lost.add(load)

        tapped = {self.routed_net(ref) for ref in self.taps}
        pending = list(freed)
        while pending:
            net = pending.pop()
            if net in tapped or self.live(net, lost, dead):
                continue
            driver = routed.driver.get(net)
            if driver is None or driver[0] in ("port", "const") or driver[0] in dead:
                continue
            instance = driver[0]
            if routed.classes[instance] not in ("gate", "buffer", "inverter"):
                continue
            if any(self.live(output, lost, dead) or output in tapped for _, output in routed.outputs(instance)):
                continue
            dead.add(instance)
            pending.extend(input_net for _, input_net in routed.inputs(instance))

        # Antenna diodes on dead nets go with them.
        dead_nets = set()
        for instance in list(dead):
            for _, net in routed.outputs(instance):
                if self.live(net, lost, dead) or net in tapped:
                    raise NetlistError(f"removed cell {instance} still drives net {net}")
                dead_nets.add(net)
                dead.update(load[0] for load in routed.loads.get(net, [])
                            if routed.classes[load[0]] == "passive")
        self.dead = dead
        self.dead_nets = dead_nets

        # Routed nets that keep their driver but change their loads
        touched = set(tapped)
        for instance, pin in lost:
            if pin in routed.pins.get(instance, {}):
                touched.add(routed.pins[instance][pin])
        for instance in dead:
            touched.update(net for _, net in routed.inputs(instance))
        self.touched_nets = touched - dead_nets

    def live(self, net, lost, dead):
        if self.routed.port_loads.get(net):
            return True
        return any(load not in lost and load[0] not in dead and self.routed.classes[load[0]] != "passive"
                   for load in self.routed.loads.get(net, []))

    def scan_loads(self, net):
        """Scan inputs that a register's output reaches through buffers."""
        routed = self.routed
        result = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in routed.loads.get(current, []):
                if pin in ("SCD", "scan_in") or (instance.startswith("scan_out_mux_") and pin == "A1"):
                    result.append((instance, pin))
                elif routed.classes[instance] == "buffer":
                    pending.extend(output for _, output in routed.outputs(instance))
        return result

    def routed_net(self, ref):
        routed = self.routed
        if ref[0] == "net":
            return ref[1]
        if ref[0] == "pin":
            net = routed.pins[ref[1]].get(ref[2])
            if net is None:
                raise NetlistError(f"start point {ref[1]}/{ref[2]} has no net in the routed netlist")
            return net
        net = routed.find(ref[1])
        for instance, _ in routed.loads.get(net, []):
            if routed.is_pad(instance):
                return routed.pins[instance][ref[2]]
        if ref[2] == "" and routed.driver.get(net) == ("port", ref[1]):
            return net
        raise NetlistError(f"no pad net behind port {ref[1]} in the routed netlist")

    def write(self, path):
        lines = ["# Functional patch of the routed database, written by scripts/eco_netlist.py"]
        lines += [f"net {tcl_word(name)}" for name in sorted(set(self.new_nets))]
        for name, type_name, connections in self.new_instances:
            pins = " ".join(f"{tcl_word(pin)} {ref_word(ref)}" for pin, ref in connections)
            lines.append(f"inst {tcl_word(name)} {type_name} {{{pins}}}")
        for (instance, pin), ref in self.connections + self.bridges:
            if ref is None:
                lines.append(f"disconnect {tcl_word(instance)} {tcl_word(pin)}")
            else:
                lines.append(f"connect {tcl_word(instance)} {tcl_word(pin)} {ref_word(ref)}")
        lines += [f"remove {tcl_word(instance)}" for instance in sorted(self.dead)]
        lines += [f"remove_net {tcl_word(net)}" for net in sorted(self.dead_nets)]
        pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="synthesized netlist of the start design")
    parser.add_argument("--base-name", required=True,
                        help="the start design as messages name it, such as 'release 1.0'")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the start design's routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--loose-support", action="store_true",
                        help="an endpoint whose extra start points do not change it in simulation keeps its function")
    parser.add_argument("--no-reuse", action="store_true",
                        help="copy every changed cone back to its start points")
    parser.add_argument("--max-fanout", type=int,
                        help="a routed net with this many loads, each use by the patch included, is not tapped again, "
                        "and its gate is copied")
    parser.add_argument("--check-taps", action="store_true",
                        help="tap a routed net only where its cone has the structure of the start design's net of its name")
    parser.add_argument("--inside", action="store_true",
                        help="first gate one start net inside the cones of several changed endpoints where that serves")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        start = Design(Netlist(args.start), library)
        new = Design(Netlist(args.new), library)
        kept = {name for name, kind in start.classes.items()
                if kind == "boundary" and cell_class(library, start.types[name]) != "boundary"}
        routed = Design(Netlist(args.routed), library, kept=kept)
        matcher = Matcher(start, new, loose_support=args.loose_support)
        patch = Patch(start, new, routed, matcher, args.prefix, not args.no_reuse, args.base_name, inside=args.inside,
                      max_fanout=args.max_fanout, check_taps=args.check_taps)
        result = patch.build()
        patch.write(args.patch)
    except NetlistError as error:
        sys.exit(f"eco_netlist.py: {error}")

    def registers(keys, design, names):
        return sorted(names[key] for key in keys if library[design.types[names[key]]]["sequential"])

    changed_cells = sorted({point[0] for point in result["changed"]})
    summary = {
        "endpoints_compared": result["endpoints"],
        "endpoints_changed": len(result["changed"]),
        "endpoints_rectified": patch.rectified,
        "endpoints_disconnected": len(result["dropped"]),
        "cells_with_changed_inputs": len(changed_cells),
        "registers_added": len(registers(result["added"], new, patch.new_names)),
        "registers_removed": len(registers(result["removed"], start, patch.start_names)),
        "cells_added": len(patch.new_instances),
        "cells_removed": len(patch.dead),
        "nets_added": len(set(patch.new_nets)),
        "nets_removed": len(patch.dead_nets),
        "nets_touched": len(patch.touched_nets),
        "nets_reused": patch.reused,
        "pins_reconnected": len(patch.connections) + len(patch.bridges),
        "nets_matched": {"by_structure": matcher.proven_by_structure, "by_proof": matcher.proven_by_window,
                         "unmatched": matcher.unmatched},
        "endpoints_equal_by_simulation": matcher.simulated_only,
        "added_cells": sorted(patch.new_names[key] for key in result["added"]),
        "removed_cells": sorted(patch.start_names[key] for key in result["removed"]),
        "changed_cells": changed_cells,
    }
    if args.inside:
        summary["inside_fixes"] = [{"net": net, "condition": condition, "cell": cell, "routed_loads": loads,
                                    "endpoints": ["/".join(point) for point in fixed]}
                                   for net, condition, cell, loads, fixed in patch.inside_fixes]
    pathlib.Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")

    for label, key in (("endpoints compared", "endpoints_compared"), ("endpoints changed", "endpoints_changed"),
                       ("endpoints rectified", "endpoints_rectified"),
                       ("cells with new inputs", "cells_with_changed_inputs"),
                       ("registers added", "registers_added"), ("registers removed", "registers_removed"),
                       ("cells added", "cells_added"), ("cells removed", "cells_removed"),
                       ("nets added", "nets_added"), ("nets removed", "nets_removed"),
                       ("nets touched", "nets_touched"), (f"{args.base_name} nets reused", "nets_reused")):
        print(f"{label:24s}{summary[key]}")
    matched = summary["nets_matched"]
    print(f"{'nets matched':24s}{matched['by_structure']} by structure, {matched['by_proof']} by proof, "
          f"{matched['unmatched']} new")
    print(f"{'equal by simulation':24s}{matcher.simulated_only} endpoints, left to the equivalence check")
    for net, condition, cell, loads, fixed in patch.inside_fixes:
        print(f"{'gate inside the cones':24s}{cell} on {net} ({loads} routed loads) with {condition}, "
              f"for {len(fixed)} changed endpoints")
    print(f"patch written to {args.patch}")


if __name__ == "__main__":
    main()
