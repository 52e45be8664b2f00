#!/usr/bin/env python3
"""Map the new cells of a functional patch onto free spare cells of the routed chip."""

import argparse
import collections
import fnmatch
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_netlist import NetlistError, cell_class, compile_function, family, read_liberty  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)_(\d+)$")

# Nets with more pins than this (clocks, resets, enables) say nothing about
# where a cell belongs.
WIDE_NET = 40


class MappingError(Exception):
    pass


# Tcl lists of the patch

def tcl_words(text):
    """Words of a Tcl list, one level of braces taken off."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if end >= len(text):
                    raise MappingError(f"unbalanced braces in '{text[:60]}'")
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def tcl_word(text):
    return "{" + text + "}"


def odb_name(name):
    """Name as the database and DEF store it, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_patch(path):
    patch = {"nets": [], "cells": [], "connects": [], "disconnects": [], "removed": [], "removed_nets": []}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = tcl_words(line)
        kind = words[0]
        if kind == "net":
            patch["nets"].append(words[1])
        elif kind == "inst":
            pins = tcl_words(words[3])
            connections = {pins[index]: tuple(tcl_words(pins[index + 1])) for index in range(0, len(pins), 2)}
            patch["cells"].append({"name": words[1], "master": words[2], "pins": connections})
        elif kind == "connect":
            patch["connects"].append((words[1], words[2], tuple(tcl_words(words[3]))))
        elif kind == "disconnect":
            patch["disconnects"].append((words[1], words[2]))
        elif kind == "remove":
            patch["removed"].append(words[1])
        elif kind == "remove_net":
            patch["removed_nets"].append(words[1])
        else:
            raise MappingError(f"{path}:{number}: unknown patch line '{kind}'")
    return patch


# Routed chip

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Chip:
    """Cells, their centres and the connections of the routed DEF."""

    def __init__(self, path, sizes):
        self.units = 1000.0
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        section = None
        statement = ""
        net_name = None
        net_pins = None
        connecting = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = float(words[3])
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        self.component(statement, sizes)
                        statement = ""
                    continue
                # Connections come before the first '+' of a net; its wiring
                # follows and is skipped.
                if net_name is None:
                    if words[0] != "-":
                        continue
                    net_name = words[1]
                    net_pins = []
                    connecting = True
                    rest = line.split(None, 2)[2] if len(words) > 2 else ""
                else:
                    rest = line
                if connecting:
                    head = re.split(r"[+;]", rest, maxsplit=1)[0]
                    net_pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    connecting = head == rest
                if line.rstrip().endswith(";"):
                    self.nets[net_name] = net_pins
                    for instance, pin in net_pins:
                        if instance == "PIN":
                            self.port_net[pin] = net_name
                        else:
                            self.pin_net[(instance, pin)] = net_name
                    net_name = None

    def component(self, text, sizes):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if match is None:
            raise MappingError(f"unreadable DEF component '{text[:60]}'")
        name, master = match.groups()
        centre = None
        if place is not None:
            x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
            width, height = sizes.get(master, (0.0, 0.0))
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            centre = (x + width / 2, y + height / 2)
        self.components[name] = (master, centre)

    def centre(self, instance):
        if instance not in self.components:
            raise MappingError(f"instance {instance} is not in the routed DEF")
        return self.components[instance][1]

    def net_of_pin(self, instance, pin):
        if instance not in self.components:
            raise MappingError(f"instance {instance} is not in the routed DEF")
        return self.pin_net.get((instance, pin))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Spares

class Spare:
    def __init__(self, name, master, centre):
        self.name = name
        self.master = master
        self.centre = centre
        self.free = True
        self.reason = ""


def find_spares(chip, library, used_patterns):
    """Every spare instance, and whether its inputs are still tied and its outputs open."""
    spares = {}
    for name, (master, centre) in chip.components.items():
        match = SPARE_NAME.match(name)
        if match is None or master.startswith("sg13g2_tie") or master not in library:
            continue
        if master != "sg13g2_" + match.group(2):
            raise MappingError(f"spare {name} is a {master}, which its name does not say")
        spare = Spare(name, master, centre)
        for pin, entry in library[master]["pins"].items():
            net = chip.net_of_pin(name, pin)
            if entry["direction"] == "input":
                drivers = [chip.components.get(instance, ("",))[0] for instance, _ in chip.nets.get(net, [])]
                if net is None or not any(driver.startswith("sg13g2_tie") for driver in drivers):
                    spare.free = False
                    spare.reason = f"input {pin} is on {net}"
            elif net is not None and len(chip.nets.get(net, [])) > 1:
                spare.free = False
                spare.reason = f"output {pin} drives {net}"
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in used_patterns):
            spare.free = False
            spare.reason = "marked used"
        spares[name] = spare
    if not spares:
        raise MappingError("the routed DEF holds no spare cells")
    return spares


# Remapping onto the spare mix

def input_pins(library, master):
    return sorted(name for name, pin in library[master]["pins"].items() if pin["direction"] == "input")


def output_pin(library, master):
    outputs = [name for name, pin in library[master]["pins"].items() if pin["direction"] == "output"]
    if len(outputs) != 1:
        raise MappingError(f"{master} has {len(outputs)} outputs, and only single-output cells are mapped")
    return outputs[0]


def variable_tables(count):
    """Truth table of each input over count inputs, row r holding input i as bit i of r."""
    return [sum(1 << row for row in range(1 << count) if row >> index & 1) for index in range(count)]


class Gate:
    def __init__(self, library, master):
        self.master = master
        self.inputs = input_pins(library, master)
        self.output = output_pin(library, master)
        self.function = compile_function(library[master]["pins"][self.output]["function"])

    def table(self, tables, mask):
        return self.function(dict(zip(self.inputs, tables)), mask)


class Remapper:
    """Exact structures of one to three mix gates for a combinational master.

    A structure is a list of gates in evaluation order, each a master and its
    sources: ("in", k) for input k of the master being mapped, ("gate", j)
    for the output of gate j. The last gate drives the output. The search
    grows truth tables over the master's inputs: single gates, gates over
    one single gate, then three gates as a chain or as a two-input gate over
    two single gates. It tries the mix's buffers, inverters and two-input
    gates first, whose spares are the most plentiful, and then every gate.
    """

    def __init__(self, library, spares):
        self.library = library
        count = collections.Counter(spare.master for spare in spares.values())
        # The delay cells are kept for hold repair.
        masters = [master for master in count if not library[master]["sequential"] and "dlygate" not in master
                   and cell_class(library, master) in ("gate", "buffer", "inverter") and input_pins(library, master)]
        self.gates = sorted((Gate(library, master) for master in masters),
                            key=lambda gate: (len(gate.inputs), -count[gate.master], gate.master))
        self.found = {}

    def structure(self, master, excluded=frozenset()):
        key = (master, frozenset(excluded))
        if key not in self.found:
            gates = [gate for gate in self.gates if gate.master not in excluded]
            self.found[key] = self.search(master, [gate for gate in gates if len(gate.inputs) <= 2]) or \
                self.search(master, gates)
        return self.found[key]

    def search(self, master, gates):
        gate = Gate(self.library, master)
        count = len(gate.inputs)
        variables = variable_tables(count)
        mask = (1 << (1 << count)) - 1
        target = gate.table(variables, mask)

        # One gate over the inputs
        single = {}
        for candidate in gates:
            for sources in itertools.product(range(count), repeat=len(candidate.inputs)):
                table = candidate.table([variables[k] for k in sources], mask)
                if table == target:
                    return [(candidate.master, tuple(("in", k) for k in sources))]
                if table in variables or table in single:
                    continue
                single[table] = [(candidate.master, tuple(("in", k) for k in sources))]

        # One gate over the inputs and one single gate
        double = {}
        for table, steps in single.items():
            for candidate in gates:
                for sources in itertools.product(range(count + 1), repeat=len(candidate.inputs)):
                    if count not in sources:
                        continue
                    words = [table if k == count else variables[k] for k in sources]
                    result = candidate.table(words, mask)
                    if result in variables or result in single or result in double:
                        continue
                    double[result] = steps + [(candidate.master, tuple(
                        ("gate", 0) if k == count else ("in", k) for k in sources))]
        if target in double:
            return double[target]

        # A two-input gate over two single gates
        pairs = [candidate for candidate in gates if len(candidate.inputs) == 2]
        singles = list(single.items())
        for (first, first_steps), (second, second_steps) in itertools.permutations(singles, 2):
            for candidate in pairs:
                if candidate.table([first, second], mask) == target:
                    return first_steps + second_steps + [(candidate.master, (("gate", 0), ("gate", 1)))]

        # A chain of three
        for table, steps in double.items():
            for candidate in gates:
                for sources in itertools.product(range(count + 1), repeat=len(candidate.inputs)):
                    if count not in sources:
                        continue
                    words = [table if k == count else variables[k] for k in sources]
                    if candidate.table(words, mask) == target:
                        return steps + [(candidate.master, tuple(
                            ("gate", 1) if k == count else ("in", k) for k in sources))]
        return None


def simulate_parts(library, parts, inputs, output_net):
    """Truth table of a cell's replacement over the cell's input nets."""
    count = len(inputs)
    variables = variable_tables(count)
    mask = (1 << (1 << count)) - 1
    values = dict(zip(inputs, variables))
    pending = list(parts)
    while pending:
        ready = [part for part in pending
                 if all(net in values for pin, net in part["pins"].items()
                        if library[part["master"]]["pins"][pin]["direction"] == "input")]
        if not ready:
            raise MappingError("the replacement of a cell has a loop or an undriven net")
        for part in ready:
            gate = Gate(library, part["master"])
            values[part["pins"][gate.output]] = gate.table([values[part["pins"][pin]] for pin in gate.inputs], mask)
            pending.remove(part)
    return values[output_net]


def scan_twin(library, master, mix):
    """Spare flop that stands for a plain flop: its scan version in the mix."""
    wanted = "sg13g2_s" + family(master)[len("sg13g2_"):]
    twins = sorted(name for name in mix if family(name) == wanted)
    if not twins:
        return None
    for name in twins:
        pins = set(library[name]["pins"])
        if set(library[master]["pins"]) <= pins and {"SCD", "SCE"} <= pins:
            return name
    return None


def remap(patch, library, mix, remapper, excluded):
    """Cells of the patch on the mix's masters.

    A cell is rebuilt from other masters where its own is missing from the
    mix, or is one of the masters that an earlier try found short for it.
    """
    parts = []
    remapped = collections.Counter()
    internal = []
    for cell in patch["cells"]:
        master = cell["master"]
        if library[master]["sequential"]:
            twin = master if master in mix else scan_twin(library, master, mix)
            if twin is None:
                raise MappingError(f"cell {cell['name']}: the spare mix holds no flop for {master}")
            parts.append({"cell": cell["name"], "master": twin, "pins": dict(cell["pins"]), "flop": True})
            continue
        short = excluded.get(cell["name"], set())
        if master in mix and master not in short:
            parts.append({"cell": cell["name"], "master": master, "pins": dict(cell["pins"]), "flop": False})
            continue

        structure = remapper.structure(master, short)
        if structure is None:
            raise MappingError(f"cell {cell['name']}: {master} has no exact structure of three spare gates or fewer"
                               + (f" without {', '.join(sorted(short))}" if short else ""))
        inputs = input_pins(library, master)
        output = output_pin(library, master)
        nets = []
        pieces = []
        for index, (part_master, sources) in enumerate(structure):
            gate = Gate(library, part_master)
            pins = {}
            for pin, source in zip(gate.inputs, sources):
                pins[pin] = cell["pins"][inputs[source[1]]] if source[0] == "in" else nets[source[1]]
            if index == len(structure) - 1:
                pins[gate.output] = cell["pins"][output]
            else:
                name = f"eco_net_{re.sub(r'^eco_', '', cell['name'])}_{index}"
                nets.append(("new", name))
                internal.append(name)
                pins[gate.output] = ("new", name)
            pieces.append({"cell": cell["name"], "master": part_master, "pins": pins, "flop": False})

        # The replacement must give the cell's own truth table.
        input_refs = [cell["pins"][pin] for pin in inputs]
        expected = Gate(library, master).table(variable_tables(len(inputs)), (1 << (1 << len(inputs))) - 1)
        if simulate_parts(library, pieces, input_refs, cell["pins"][output]) != expected:
            raise MappingError(f"cell {cell['name']}: the replacement of {master} differs from it")
        parts.extend(pieces)
        remapped[(master, " + ".join(piece["master"] for piece in pieces), bool(short))] += 1

    return parts, patch["nets"] + internal, remapped


# Placement on spares

class Placer:
    """Centre of the pins that each part connects to.

    An input counts the driver of its net and an output the loads of its
    net, whether they are cells of 1.4 or other parts, since those are the
    ends of the wires that the part adds.
    """

    def __init__(self, chip, library, parts, connects):
        self.chip = chip
        self.library = library
        self.parts = parts
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.fixed_loads = collections.defaultdict(list)
        self.sources = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        for index, part in enumerate(parts):
            for pin, ref in part["pins"].items():
                if part["flop"] and pin == "CLK":
                    continue
                key = self.net_key(ref)
                if key is None:
                    continue
                if library[part["master"]]["pins"][pin]["direction"] == "output":
                    self.drivers[key] = index
                    self.sinks[index].append(key)
                else:
                    self.loads[key].append(index)
                    self.sources[index].append(key)
        for instance, pin, ref in connects:
            key = self.net_key(ref)
            centre = chip.centre(odb_name(instance))
            if key is not None and centre is not None:
                self.fixed_loads[key].append(centre)

    def net_key(self, ref):
        """Net that a patch reference stands for, or None for a wide one."""
        if ref[0] == "new":
            return ref
        if ref[0] == "net":
            net = odb_name(ref[1])
        elif ref[0] == "pin":
            net = self.chip.net_of_pin(odb_name(ref[1]), ref[2])
        else:
            net = None
            port_net = self.chip.port_net.get(ref[1])
            for instance, _ in self.chip.nets.get(port_net, []):
                if instance != "PIN" and self.chip.components[instance][0].startswith("sg13g2_IOPad"):
                    net = self.chip.net_of_pin(instance, ref[2])
        if net is None or net not in self.chip.nets:
            raise MappingError(f"reference {' '.join(ref)} names no net of the routed DEF")
        if len(self.chip.nets[net]) > WIDE_NET:
            return None
        return ("routed", net)

    def routed_driver(self, net):
        for instance, pin in self.chip.nets[net]:
            if instance == "PIN":
                continue
            master = self.chip.components[instance][0]
            entry = self.library.get(master, {"pins": {}})["pins"].get(re.sub(r"\[\d+\]$", "", pin))
            if entry is not None and entry["direction"] == "output":
                return self.chip.centre(instance)
        return None

    def centre(self, index, positions):
        points = []
        for key in self.sources[index]:
            if key in self.drivers:
                points.append(positions[self.drivers[key]])
            elif key[0] == "routed":
                points.append(self.routed_driver(key[1]))
        for key in self.sinks[index]:
            points.extend(positions[other] for other in self.loads[key])
            points.extend(self.fixed_loads[key])
        points = [point for point in points if point is not None]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def estimate(self, rounds=20):
        """Centres of the new cells, with cells joined only to new cells following their neighbours."""
        positions = [None] * len(self.parts)
        for _ in range(rounds):
            positions = [self.centre(index, positions) for index in range(len(self.parts))]
        missing = [self.parts[index]["cell"] for index, position in enumerate(positions) if position is None]
        if missing:
            raise MappingError(f"cells without any placed pin to go by: {', '.join(missing[:5])}")
        return positions


def hungarian(cost):
    """Column of each row that gives the least total cost, for no more rows than columns."""
    rows, columns = len(cost), len(cost[0])
    row_potential = [0.0] * (rows + 1)
    column_potential = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [float("inf")] * (columns + 1)
        visited = [False] * (columns + 1)
        while True:
            visited[column] = True
            current = owner[column]
            delta = float("inf")
            following = None
            for candidate in range(1, columns + 1):
                if visited[candidate]:
                    continue
                reduced = cost[current - 1][candidate - 1] - row_potential[current] - column_potential[candidate]
                if reduced < least[candidate]:
                    least[candidate] = reduced
                    way[candidate] = column
                if least[candidate] < delta:
                    delta = least[candidate]
                    following = candidate
            for candidate in range(columns + 1):
                if visited[candidate]:
                    row_potential[owner[candidate]] += delta
                    column_potential[candidate] -= delta
                else:
                    least[candidate] -= delta
            column = following
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def assign(placer, spares, reach):
    """Spare of each part, with as many as can be within reach and the least total distance.

    Each master's parts take spares by the least total distance to their
    centres, where a distance beyond the reach costs more than any within it,
    first on the estimated centres and then on those that the other parts'
    spares give. From each such choice, parts move to another free spare or
    swap with a part of their master while that improves the whole.
    """
    parts = placer.parts
    free = collections.defaultdict(list)
    for spare in sorted(spares.values(), key=lambda spare: spare.name):
        if spare.free:
            free[spare.master].append(spare)
    by_master = collections.defaultdict(list)
    for index, part in enumerate(parts):
        by_master[part["master"]].append(index)
    positions = placer.estimate()

    def centres_of(choice):
        placed = [choice[index].centre if index in choice else positions[index] for index in range(len(parts))]
        result = []
        for index in range(len(parts)):
            others = list(placed)
            others[index] = None
            result.append(placer.centre(index, others) or positions[index])
        return result

    def score(choice):
        centres = centres_of(choice)
        distances = [manhattan(choice[index].centre, centres[index]) if index in choice else float("inf")
                     for index in range(len(parts))]
        return (sum(1 for distance in distances if distance > reach), round(sum(distances), 3))

    def matched(centres):
        choice = {}
        penalty = 1000.0 * (reach + 1.0)
        for master, indices in sorted(by_master.items()):
            candidates = free[master]
            if not candidates:
                continue
            cost = []
            for index in indices:
                row = [manhattan(spare.centre, centres[index]) for spare in candidates]
                row = [distance + (penalty if distance > reach else 0.0) for distance in row]
                cost.append(row + [100.0 * penalty] * max(0, len(indices) - len(candidates)))
            for index, column in zip(indices, hungarian(cost)):
                if column < len(candidates):
                    choice[index] = candidates[column]
        return choice

    def improved(chosen):
        """Moves and swaps while they improve the whole."""
        current = score(chosen)
        better = True
        while better:
            better = False
            for index in range(len(parts)):
                if index not in chosen:
                    continue
                owner = {spare.name: other for other, spare in chosen.items()}
                for spare in free[parts[index]["master"]]:
                    if spare is chosen[index]:
                        continue
                    trial = dict(chosen)
                    other = owner.get(spare.name)
                    if other is not None:
                        trial[other] = chosen[index]
                    trial[index] = spare
                    trial_score = score(trial)
                    if trial_score < current:
                        chosen, current = trial, trial_score
                        owner = {name.name: part for part, name in chosen.items()}
                        better = True
        return chosen, current

    # Matching on the estimated centres, then again on the centres that each
    # choice gives, while it changes. Every choice is then improved, and the
    # best kept.
    starts = [matched(positions)]
    for _ in range(8):
        trial = matched(centres_of(starts[-1]))
        if trial in starts:
            break
        starts.append(trial)
    chosen, current = improved(starts[0])
    for start in starts[1:]:
        trial, trial_score = improved(start)
        if trial_score < current:
            chosen, current = trial, trial_score
    centres = centres_of(chosen)

    # Reach
    owner = {spare.name: index for index, spare in chosen.items()}
    failures = []
    for index, part in enumerate(parts):
        spare = chosen.get(index)
        if spare is not None and manhattan(spare.centre, centres[index]) <= reach:
            continue
        same = sorted((candidate for candidate in spares.values() if candidate.master == part["master"]),
                      key=lambda candidate: (manhattan(candidate.centre, centres[index]), candidate.name))
        left = [candidate for candidate in same if candidate.free]
        x, y = centres[index]
        if left:
            nearest = left[0]
            text = f"nearest free {nearest.name} at {manhattan(nearest.centre, centres[index]):.1f} um"
            if nearest.name in owner and owner[nearest.name] != index:
                text += f", taken by cell {parts[owner[nearest.name]]['cell']}"
        else:
            text = f"none of the {len(same)} spares of the master is free"
            if same:
                text += (f", nearest {same[0].name} at {manhattan(same[0].centre, centres[index]):.1f} um"
                         f" ({same[0].reason})")
        if spare is not None:
            text += f"; it got {spare.name} at {manhattan(spare.centre, centres[index]):.1f} um"
        failures.append((index, f"no free spare {part['master']} within {reach:g} um of cell {part['cell']} "
                                f"at ({x:.1f}, {y:.1f}) um: {text}"))
    return chosen, centres, failures


# Output

def ref_word(ref):
    """A reference with the database's names: escaped brackets on instances and nets."""
    kind, *names = ref
    if kind == "pin":
        names = [odb_name(names[0]), names[1]]
    elif kind in ("net", "new"):
        names = [odb_name(names[0])]
    return "{" + " ".join(tcl_word(part) for part in [kind] + names) + "}"


def write_patch(path, source, nets, parts, chosen, centres, connects, disconnects, removed, removed_nets):
    lines = [f"# Patch on spare cells, written by scripts/eco_spares.py from {source}"]
    lines += [f"net {tcl_word(name)}" for name in sorted(set(nets))]
    for index, part in sorted(enumerate(parts), key=lambda item: chosen[item[0]].name):
        spare = chosen[index]
        pins = " ".join(f"{tcl_word(pin)} {ref_word(ref)}" for pin, ref in sorted(part["pins"].items()))
        distance = manhattan(spare.centre, centres[index])
        lines.append(f"spare {tcl_word(spare.name)} {spare.master} {{{pins}}} {tcl_word(part['cell'])} {distance:.1f}")
    for instance, pin, ref in connects:
        lines.append(f"connect {tcl_word(odb_name(instance))} {tcl_word(pin)} {ref_word(ref)}")
    for instance, pin in disconnects:
        lines.append(f"disconnect {tcl_word(odb_name(instance))} {tcl_word(pin)}")
    # Cells that the new logic leaves without loads stay where they are.
    lines += [f"dead {tcl_word(odb_name(name))}" for name in removed]
    lines += [f"dead_net {tcl_word(odb_name(name))}" for name in removed_nets]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="functional patch from scripts/eco_netlist.py")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the chip with its spares")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF views, for the cells' sizes")
    parser.add_argument("--reach", type=float, default=300.0,
                        help="largest Manhattan distance in um from a spare to the centre of its pins")
    parser.add_argument("--used", action="append", default=[],
                        help="spare instances, by name or pattern, to count as used")
    parser.add_argument("--output", required=True, help="patch on spare cells")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        patch = read_patch(args.patch)
        for cell in patch["cells"]:
            if cell["master"] not in library:
                raise MappingError(f"cell {cell['name']}: {cell['master']} is in no Liberty file given")
        chip = Chip(args.def_file, read_lef_sizes(args.lef))
        spares = find_spares(chip, library, args.used)
        mix = {spare.master for spare in spares.values()}

        # A gate whose master runs short within reach is rebuilt from the
        # other masters, and the mapping is tried again.
        remapper = Remapper(library, spares)
        masters = {cell["name"]: cell["master"] for cell in patch["cells"]}
        excluded = collections.defaultdict(set)
        for _ in range(6):
            parts, nets, remapped = remap(patch, library, mix, remapper, excluded)
            placer = Placer(chip, library, parts, patch["connects"])
            chosen, centres, failures = assign(placer, spares, args.reach)
            rebuilt = False
            for index, _ in failures:
                part = parts[index]
                without = excluded[part["cell"]] | {part["master"]}
                if not part["flop"] and part["master"] not in excluded[part["cell"]] and \
                        remapper.structure(masters[part["cell"]], without) is not None:
                    excluded[part["cell"]] = without
                    rebuilt = True
            if not failures or not rebuilt:
                break
        if failures:
            raise MappingError("\n".join(message for _, message in failures))
        write_patch(args.output, args.patch, nets, parts, chosen, centres, patch["connects"], patch["disconnects"],
                    patch["removed"], patch["removed_nets"])
    except (MappingError, NetlistError) as error:
        sys.exit("\n".join(f"eco_spares.py: {line}" for line in str(error).splitlines()))

    # Summary
    free = collections.Counter(spare.master for spare in spares.values() if spare.free)
    total = collections.Counter(spare.master for spare in spares.values())
    used = collections.Counter(part["master"] for part in parts)
    print(f"patch cells {len(patch['cells'])}, spare cells used {len(parts)}")
    for (master, structure, short), count in sorted(remapped.items()):
        reason = "too few free within reach" if short else "not in the spare mix"
        print(f"rebuilt {count} x {master} ({reason}) as {structure}, equal over its whole truth table")
    print(f"{'master':24s} {'used':>5s} {'free':>5s} {'spares':>6s}")
    for master in sorted(used):
        print(f"{master:24s} {used[master]:5d} {free[master]:5d} {total[master]:6d}")
    print(f"{'cell':40s} {'master':22s} {'spare':28s} {'um':>6s}")
    distances = []
    for index, part in sorted(enumerate(parts), key=lambda item: (item[1]["cell"], chosen[item[0]].name)):
        distance = manhattan(chosen[index].centre, centres[index])
        distances.append(distance)
        print(f"{part['cell']:40s} {part['master']:22s} {chosen[index].name:28s} {distance:6.1f}")
    print(f"distance to the centre of the pins: mean {sum(distances) / len(distances):.1f} um, "
          f"largest {max(distances):.1f} um, reach {args.reach:g} um")
    print(f"patch on spares written to {args.output}")


if __name__ == "__main__":
    main()
