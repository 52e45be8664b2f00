"""Geometry of a net's DEF wiring and pins, and the trim of its wiring to the pins that stay."""

import re

import def_text

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Library:
    """Layer widths, vias and macro pins of the LEF files and the DEF, in
    database units."""

    def __init__(self, lef_paths, design):
        self.dbu = next(int(line.split()[3]) for line in design.lines if line.startswith("UNITS DISTANCE MICRONS"))
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in lef_paths:
            with open(path) as handle:
                self.read_lef(handle.read())
        for name, text in design.items("VIAS").items():
            self.vias[name] = self.def_via(text)
        self.rules = {}
        for name, text in design.items("NONDEFAULTRULES").items():
            self.rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        self.places = {}
        pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for line in design.section_lines("COMPONENTS"):
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                self.places[name] = (master, int(x), int(y), orient)

    def units(self, value):
        return int(round(float(value) * self.dbu))

    def read_lef(self, text):
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and width:
                self.widths[match.group(1)] = self.units(width.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            self.vias[match.group(1)] = self.shapes(match.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pins[pin.group(1)] = self.shapes(pin.group(2))
            self.macros[match.group(1)] = (self.units(size.group(1)), self.units(size.group(2)), pins)

    def shapes(self, text):
        """(layer, x1, y1, x2, y2) of every RECT and POLYGON, a polygon by its box."""
        found = []
        layer = None
        for statement in text.split(";"):
            words = statement.split()
            if "LAYER" in words[:-1]:
                layer = words[words.index("LAYER") + 1]
            elif words and words[0] in ("RECT", "POLYGON") and layer:
                values = [self.units(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = values[0::2], values[1::2]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return found

    @staticmethod
    def def_via(text):
        fixed = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if fixed:
            return [(layer, *(int(value) for value in box)) for layer, *box in fixed]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
        cut_x, cut_y = (int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups())
        space_x, space_y = (int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups())
        enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
        rows, cols = 1, 1
        match = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if match:
            rows, cols = int(match.group(1)), int(match.group(2))
        half_x = (cols * cut_x + (cols - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom_x, bottom_y, top_x, top_y = enclosure
        return [(layers[0], -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                (layers[1], -half_x, -half_y, half_x, half_y),
                (layers[2], -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]

    def pin_shapes(self, inst, pin):
        master, x, y, orient = self.places[inst]
        width, height, pins = self.macros[master]
        placed = []
        for layer, x1, y1, x2, y2 in pins.get(pin, pins.get(pin.replace("\\", ""), [])):
            corners = [transform(px, py, width, height, orient) for px, py in ((x1, y1), (x2, y2))]
            xs = [corner[0] for corner in corners]
            ys = [corner[1] for corner in corners]
            placed.append((layer, x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
        return placed


def transform(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def line_shapes(line, library, rule):
    """Rectangles of one line of regular wiring, which holds one segment,
    one via or one patch."""
    line = re.sub(r"MASK \d+ ", "", line)
    words = re.sub(r"^(\+ ROUTED|NEW) ", "", line).split()
    layer = words[0]
    taper = "TAPER" in words
    words = [word for word in words if word != "TAPER"]
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)", " ".join(words))
    x, y = int(points[0][0]), int(points[0][1])
    if "RECT" in words:
        dx1, dy1, dx2, dy2 = (int(value) for value in re.search(
            r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line).groups())
        return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]
    if len(points) >= 2:
        end_x = x if points[1][0] == "*" else int(points[1][0])
        end_y = y if points[1][1] == "*" else int(points[1][1])
        width = library.widths[layer]
        if rule and not taper:
            width = library.rules[rule].get(layer, width)
        half = width // 2
        return [(layer, min(x, end_x) - half, min(y, end_y) - half, max(x, end_x) + half, max(y, end_y) + half)]
    via = words[-1]
    return [(name, x + x1, y + y1, x + x2, y + y2) for name, x1, y1, x2, y2 in library.vias[via]]


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def trim(text, lost, library, allowed, windows=(), cut_vias=False):
    """A net's wiring cut back to the pins that stay. Every line at a lost
    pin goes, every line on the ECO's layers within the windows too, and
    then every dead end on the ECO's layers. Pins that stay but are cut off
    from the rest of the net come back as orphans, to be joined again by a
    branch. With cut_vias, a via with nothing left below it goes even where
    its top lies on the landing of a via of other layers, and a patch on a
    kept wire of its layer stays, since a landing may need its area. Returns
    the kept lines, the removed lines' shapes, the orphans and a fault or
    None."""
    head, wiring = def_text.split_net(text)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule = rule.group(1) if rule else None
    lines = [line.strip() for line in wiring.split("\n") if line.strip()]
    shapes = [line_shapes(line, library, rule) for line in lines]
    pins = {}
    for inst, pin in def_text.connections(text) | lost:
        if inst == "PIN":
            return lines, [], [], "it has a port"
        pins[(inst, pin)] = library.pin_shapes(inst, pin)
        if not pins[(inst, pin)]:
            return lines, [], [], f"no shape of pin {inst}/{pin}"

    def touches(first, second):
        return any(touch(a, b) for a in first for b in second)

    def movable(index):
        return {shape[0] for shape in shapes[index]} <= allowed

    kept_pins = sorted(key for key in pins if key not in lost)
    alive = set(range(len(lines)))
    for key in lost:
        for index in range(len(lines)):
            if touches(shapes[index], pins[key]):
                if not movable(index):
                    return lines, [], [], f"its wire at the lost pin {key[0]}/{key[1]} is on other layers"
                alive.discard(index)
    for index in range(len(lines)):
        if movable(index) and any(shape[1] <= x2 and x1 <= shape[3] and shape[2] <= y2 and y1 <= shape[4]
                                  for shape in shapes[index] for x1, y1, x2, y2 in windows):
            alive.discard(index)

    at_pin = [any(touches(shape, pins[key]) for key in kept_pins) for shape in shapes]
    neighbours = [{other for other in range(len(lines)) if other != index and touches(shapes[index], shapes[other])}
                  for index in range(len(lines))]

    def dead_end(index):
        # A line that ends on a via of other layers stays, so that the via
        # keeps its metal there. A via is a dead end when nothing is left
        # on one of its sides, even where wires meet on the other.
        touching = neighbours[index] & alive
        if at_pin[index] or not movable(index):
            return False
        if cut_vias and "RECT" in lines[index] and any(
                len(shapes[other]) == 1 and "RECT" not in lines[other] and shapes[other][0][0] == shapes[index][0][0]
                for other in touching):
            return False
        if cut_vias and len(shapes[index]) == 3 and \
                not any(touches(shapes[index][:1], shapes[other]) for other in touching):
            return True
        if not all(movable(other) for other in touching):
            return False
        if len(touching) <= 1:
            return True
        if len(shapes[index]) == 3:
            below = [other for other in touching if touches(shapes[index][:1], shapes[other])]
            above = [other for other in touching if touches(shapes[index][2:], shapes[other])]
            return not below or not above
        return False

    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if dead_end(index):
                alive.discard(index)
                changed = True

    # Groups of pins that the kept wiring still joins; the largest stays
    # whole, and the wiring of the others goes where the layers allow.
    groups = []
    unseen = set(alive)
    while unseen:
        frontier = [unseen.pop()]
        group = set(frontier)
        while frontier:
            index = frontier.pop()
            for other in neighbours[index] & unseen:
                unseen.discard(other)
                group.add(other)
                frontier.append(other)
        members = [key for key in kept_pins if any(touches(shapes[index], pins[key]) for index in group)]
        groups.append((len(members), group, members))
    groups.sort(key=lambda item: -item[0])
    main = set(groups[0][2]) if groups and groups[0][0] else set(kept_pins[:1])
    for _, group, _ in groups[1:]:
        if all(movable(index) for index in group):
            alive -= group
    orphans = [key for key in kept_pins if key not in main]
    kept = [lines[index] for index in sorted(alive)]
    removed = [shape for index in range(len(lines)) if index not in alive for shape in shapes[index]]
    return kept, removed, orphans, None


def wiring_text(lines):
    """Wiring from its lines, the first one opening with + ROUTED."""
    lines = [re.sub(r"^(\+ ROUTED|NEW) ", "", line) for line in lines]
    if not lines:
        return ""
    return "\n      ".join([f"+ ROUTED {lines[0]}"] + [f"NEW {line}" for line in lines[1:]])
