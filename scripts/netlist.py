"""Reader for the flat gate-level Verilog that the layout flow writes."""

import os
import re

from check_floorplan import Unreadable, kit_lefs, read_lefs

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def newest(*paths):
    """The first of the views that exists, else the last, for a message that names it."""
    for path in paths:
        if os.path.exists(path):
            return path
    return paths[-1]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port bit -> direction
        self.instances = {}      # instance -> (master, {pin bit: net bit})
        self.assigns = []        # (left bit, right bit)
        self.buses = {}          # declared name -> (msb, lsb)

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def _expression(stream, module):
    """Net bits of one connection expression, most significant first."""
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            bits += _expression(stream, module)
            token = next(stream)
            if token == "}":
                return bits
            if token != ",":
                raise Unreadable(f"{module.name}: unexpected {token} in a concatenation")
    if token == ")":
        return [None]
    if "'" in token:
        width, value = token.split("'")
        radix, digits = value[0].lower(), value[1:].replace("_", "")
        if radix == "b":
            text = digits.rjust(int(width), "0")
        elif radix == "h":
            text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
            text = text[-int(width):].rjust(int(width), "0")
        else:
            text = format(int(digits), "b").rjust(int(width), "0")
        return [f"1'b{bit.lower()}" for bit in text]
    name = token
    peek = next(stream)
    if peek == "[":
        msb = int(next(stream))
        close = next(stream)
        if close == ":":
            lsb = int(next(stream))
            next(stream)
            step = -1 if msb >= lsb else 1
            bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        else:
            bits = [f"{name}[{msb}]"]
        stream.push(next(stream))
        return bits
    stream.push(peek)
    return module.bits(name)


class Stream:
    def __init__(self, iterator):
        self.iterator = iterator
        self.back = []

    def __iter__(self):
        return self

    def __next__(self):
        return self.back.pop() if self.back else next(self.iterator)

    def push(self, token):
        self.back.append(token)


def read_verilog(path):
    """All modules of a structural netlist file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    stream = Stream(tokens(text))
    modules = {}
    module = None
    try:
        for token in stream:
            if token == "module":
                module = Module(next(stream))
                modules[module.name] = module
                while next(stream) != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif module is None:
                continue
            elif token in ("input", "output", "inout", "wire"):
                words = []
                while (word := next(stream)) != ";":
                    words.append(word)
                span = None
                if words and words[0] == "[":
                    span = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in (word for word in words if word != ","):
                    if span:
                        module.buses[name] = span
                    if token != "wire":
                        for bit in module.bits(name):
                            module.ports[bit] = token
            elif token == "assign":
                left = _expression(stream, module)
                next(stream)
                right = _expression(stream, module)
                next(stream)
                module.assigns += list(zip(left, right))
            else:
                master, instance = token, next(stream)
                if instance == "#":
                    raise Unreadable(f"{path}: parameterized instance of {master}")
                pins = {}
                if next(stream) != "(":
                    raise Unreadable(f"{path}: instance {instance} has no pin list")
                while (word := next(stream)) != ")":
                    if word == ",":
                        continue
                    if word != ".":
                        raise Unreadable(f"{path}: {instance} connects by order")
                    pin = next(stream)
                    next(stream)
                    pins[pin] = _expression(stream, module)
                    if pins[pin] != [None]:
                        next(stream)
                    else:
                        pins[pin] = []
                next(stream)
                module.instances[instance] = (master, pins)
    except StopIteration:
        raise Unreadable(f"{path}: ends inside a module")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


class Cells:
    """Pin directions of the kit's cells and macros, from their LEF."""

    def __init__(self, extra=()):
        self.masters = read_lefs(kit_lefs() + list(extra))

    def direction(self, master, pin):
        found = self.masters.get(master, {}).get("pins", {}).get(pin)
        if found is None:
            raise Unreadable(f"no direction for {master}/{pin}")
        return found


class Flat:
    """One module's connectivity by bit: drivers and loads of every net."""

    def __init__(self, module, cells, blocks=None):
        blocks = blocks or {}
        self.module = module
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        alias = {}
        for left, right in module.assigns:
            alias[left] = right

        def resolve(net):
            seen = 0
            while net in alias and seen < 100:
                net, seen = alias[net], seen + 1
            return net

        for port, direction in module.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(resolve(port), []).append(("PORT", port))
        for instance, (master, connections) in module.instances.items():
            self.master[instance] = master
            self.pins[instance] = {}
            for pin, nets in connections.items():
                width = len(nets)
                for index, net in enumerate(nets):
                    bit = pin if width == 1 and not self._is_bus(master, pin, blocks) else f"{pin}[{width - 1 - index}]"
                    net = resolve(net)
                    self.pins[instance][bit] = net
                    if net is None or net.startswith("1'b"):
                        continue
                    if master in blocks:
                        direction = blocks[master].ports.get(bit)
                        if direction is None:
                            raise Unreadable(f"{master} has no port {bit}")
                    else:
                        direction = cells.direction(master, bit)
                    if direction == "OUTPUT" or direction == "output":
                        self.driver[net] = (instance, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, bit))

    @staticmethod
    def _is_bus(master, pin, blocks):
        block = blocks.get(master)
        return bool(block) and pin in block.buses

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)
