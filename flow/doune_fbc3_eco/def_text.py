"""DEF sections, nets and fill read as text, for splicing and comparing routed chips."""

import re

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS",
            "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS")

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "MASK", "VIRTUAL", "TAPER",
                   "TAPERRULE", "STYLE", "SHAPE", "(", ")", "*", "+"}


class Def:
    """A DEF file as header lines and sections of items, each item the exact
    text of its lines."""

    def __init__(self, path, lines=None):
        self.path = path
        if lines is None:
            with open(path) as handle:
                lines = handle.read().split("\n")
        self.lines = lines
        self.sections = {}
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if words and words[0] in SECTIONS and words[0] not in self.sections:
                name = words[0]
                end = index + 1
                while not self.lines[end].startswith(f"END {name}"):
                    end += 1
                self.sections[name] = (index, end)
                index = end
            index += 1

    def section_lines(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def items(self, name):
        """Items of a section by name, in file order. An item starts at a line
        whose first word is '-' and ends at the line that ends with ';'."""
        result = {}
        current = None
        for line in self.section_lines(name):
            stripped = line.strip()
            if stripped.startswith("- ") and current is None:
                current = [line]
            elif current is not None:
                current.append(line)
            else:
                continue
            if stripped.endswith(";"):
                text = "\n".join(current)
                result[item_name(text)] = text
                current = None
        return result

    def header(self):
        """Every line outside the sections: version, die, rows, tracks and
        the like."""
        inside = set()
        for start, end in self.sections.values():
            inside.update(range(start, end + 1))
        return [line for index, line in enumerate(self.lines) if index not in inside]

    def fills(self):
        """Fill rectangles as (layer, (x1, y1, x2, y2), line), in file order."""
        result = []
        pattern = re.compile(r"- LAYER (\S+)(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
        for line in self.section_lines("FILLS"):
            match = pattern.search(line)
            if match:
                layer, *corners = match.groups()
                result.append((layer, tuple(int(value) for value in corners), line))
            elif line.strip():
                raise ValueError(f"{self.path}: fill not read: {line.strip()}")
        return result

    def replace_section(self, name, items):
        """Lines of the file with one section's items replaced and its count
        set again."""
        start, end = self.sections[name]
        count_line = re.sub(r"\d+ ;", f"{len(items)} ;", self.lines[start])
        body = []
        for text in items:
            body.extend(text.split("\n"))
        return self.lines[:start] + [count_line] + body + self.lines[end:]


def item_name(text):
    return text.split()[1]


def split_net(text):
    """Connections and wiring of a net item. The wiring starts at the first
    '+ ROUTED', '+ FIXED' or '+ COVER'; everything before it, the net's
    attributes included, counts as its connections."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if match is None:
        return text.rstrip(" ;\n"), ""
    return text[:match.start()].rstrip(), text[match.start():].rstrip(" ;\n")


def connections(text):
    head, _ = split_net(text)
    return set(re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head))


def wiring_layers(wiring, layer_names, via_layers):
    """Routing layers and vias named in a net's wiring, as a set of layer
    names; a via counts as every layer that it is drawn on."""
    used = set()
    for word in wiring.split():
        if word in layer_names:
            used.add(word)
        elif word in via_layers:
            used.update(via_layers[word])
        elif word in WIRING_KEYWORDS or re.fullmatch(r"-?\d+", word):
            continue
        elif word.startswith("+") or word == ";":
            continue
        else:
            raise ValueError(f"word not read in wiring: {word}")
    return used


def read_lef_vias(paths):
    """Layers of every fixed via of the LEF files, and the routing and cut
    layer names in the order of the stack."""
    vias = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    return vias, layers


def def_vias(definition):
    """Layers of the vias that a DEF's VIAS section defines."""
    vias = {}
    for name, text in definition.items("VIAS").items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            vias[name] = set(match.groups())
        else:
            vias[name] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    return vias
