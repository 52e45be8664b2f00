#!/usr/bin/env python3
"""Pad list of the chip from its routed DEF, checked against the interface specification."""

import argparse
import re
import sys

from check_floorplan import Report, Unreadable, kit_lefs, read_lefs

PAD_CELL = re.compile(r"^sg13g2_IOPad")
BOND_PREFIX = "IO_BOND_"
SUPPLY_PIN_DOMAIN = {"vdd": "core", "vss": "core", "iovdd": "IO", "iovss": "IO"}
SIDES = ("west", "south", "east", "north")
TOLERANCE_UM = 0.5


# DEF
def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    return [statement.strip() for statement in found[1].split(";") if statement.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "components": {}, "pins": {}, "nets": {}}

    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if placed:
            layout["components"][words[1]] = (words[2], int(placed[1]) / scale, int(placed[2]) / scale, placed[3])

    for statement in section(text, "PINS", path):
        name = statement.split()[1]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        places = [(int(x) / scale, int(y) / scale)
                  for x, y in re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        layout["pins"][name] = {
            "direction": direction[1].lower() if direction else "input",
            "use": use[1] if use else "SIGNAL",
            "at": places,
        }

    # The pad ring's nets are special nets, and a supply net reaches every
    # pad cell's supply pin through a wildcard member such as ( * iovdd ).
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name, path):
            net = statement.split()[1]
            head = statement.split("+", 1)[0]
            layout["nets"].setdefault(net, []).extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return layout


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def centre(master, x, y, orientation, masters):
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def pads_from_def(layout, masters, report):
    """Pads in order around the die, counterclockwise from the north end of the west side."""
    bond_net, domain_of, supply_of = {}, {}, {}
    for net, members in layout["nets"].items():
        for instance, terminal in members:
            if instance.startswith(BOND_PREFIX):
                bond_net[instance] = net
            if terminal in SUPPLY_PIN_DOMAIN:
                domain_of[net] = SUPPLY_PIN_DOMAIN[terminal]
                supply_of[instance, terminal] = net

    pads = []
    for instance, (master, x, y, orientation) in sorted(layout["components"].items()):
        if not PAD_CELL.match(master):
            continue
        if master not in masters:
            raise Unreadable(f"no LEF view of the pad cell {master}")
        cell_x, cell_y = centre(master, x, y, orientation, masters)
        side = side_of(cell_x, cell_y, layout["die"])
        bond = BOND_PREFIX + instance
        if bond not in layout["components"] or bond not in bond_net:
            report.line(False, "bond_pad", f"{instance} has no bond pad {bond} on a net")
            continue
        bond_master, bond_x, bond_y, bond_orientation = layout["components"][bond]
        x, y = centre(bond_master, bond_x, bond_y, bond_orientation, masters)
        along = (cell_y, y) if side in ("west", "east") else (cell_x, x)
        if abs(along[0] - along[1]) > TOLERANCE_UM:
            report.line(False, "bond_pad", f"bond pad of {instance} is {along[1] - along[0]:+.2f} um off its pad cell")
        net = bond_net[bond]
        pin = layout["pins"].get(net)
        if pin is None:
            report.line(False, "port", f"{instance} carries {net}, which is no port of the chip")
            continue
        if pin["use"] == "SIGNAL":
            net_of_supply = supply_of.get((instance, "iovdd"), supply_of.get(("*", "iovdd")))
            domain = domain_of.get(net_of_supply, "unknown")
            if not any(abs(px - x) < TOLERANCE_UM and abs(py - y) < TOLERANCE_UM for px, py in pin["at"]):
                report.line(False, "port", f"port {net} does not lie on the bond pad of {instance}")
        else:
            domain = domain_of.get(net, "unknown")
        pads.append({"name": net, "instance": instance, "cell": master, "side": side, "x": x, "y": y,
                     "domain": domain, "use": pin["use"], "direction": pin["direction"],
                     "bond": masters[bond_master]["size"]})

    position = {
        "west": lambda pad: -pad["y"],
        "south": lambda pad: pad["x"],
        "east": lambda pad: pad["y"],
        "north": lambda pad: -pad["x"],
    }
    ordered = []
    for side in SIDES:
        ordered += sorted((pad for pad in pads if pad["side"] == side), key=position[side])
    return ordered


# Interface specification, section Pins
def pins_section(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = re.search(r"^Pins\n-+\n(.*?)(?=^\S[^\n]*\n[-=~^]{3,}\n|\Z)", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no section Pins")
    return found[1]


def list_tables(text):
    tables = []
    for block in re.split(r"^\.\. list-table::.*$", text, flags=re.M)[1:]:
        rows, cell = [], None
        for line in block.splitlines():
            if re.match(r"^\S", line):
                break
            row_start = re.match(r"^\s*\* - (.*)$", line)
            cell_start = re.match(r"^\s+- (.*)$", line)
            if row_start:
                rows.append([row_start[1].strip()])
            elif cell_start and rows:
                rows[-1].append(cell_start[1].strip())
            elif line.strip() and rows and not line.strip().startswith(":"):
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        tables.append(rows)
    return tables


def expand(names):
    """Single names from 'RX_D[11:0]', 'SCK, CS_N, MOSI' or 'RX_D[0] to RX_D[5]'."""
    found = []
    for item in re.split(r",\s*", names.strip()):
        span = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", item)
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if span and span[1] == span[3]:
            step = 1 if int(span[4]) >= int(span[2]) else -1
            found += [f"{span[1]}[{bit}]" for bit in range(int(span[2]), int(span[4]) + step, step)]
        elif bus:
            found += [f"{bus[1]}[{bit}]" for bit in range(int(bus[3]), int(bus[2]) + 1)]
        elif re.fullmatch(r"[\w\[\]]+", item):
            found.append(item)
        else:
            raise Unreadable(f"cannot read the pin name '{item}'")
    return found


def read_interface(path):
    text = pins_section(path)
    tables = list_tables(text)
    pins = orders = None
    for rows in tables:
        header = [cell.lower() for cell in rows[0]]
        if header[:3] == ["pin", "side", "direction"]:
            pins = rows[1:]
        elif header[0] == "side" and "order" in header[1]:
            orders, order_header = rows[1:], rows[0][1]
    if pins is None or orders is None:
        raise Unreadable(f"{path}: section Pins lacks its table of pins or of pad order")

    spec = {"pins": {}, "order": {}, "reverse": {}}
    for name, side, direction, function in pins:
        direction = {"in": "input", "out": "output"}.get(direction.lower(), direction.lower())
        for pin in expand(name):
            spec["pins"][pin] = {"side": side.lower(), "direction": direction, "function": function}

    # The order table's header says in which direction each side is listed.
    for first, second, start, end in re.findall(r"(\w+) and (\w+) from (\w+) to (\w+)", order_header):
        for side in (first, second):
            spec["reverse"][side] = start in ("north", "east")
    for side, names in orders:
        side = re.sub(r"\s*\(\d+\)$", "", side).lower()
        spec["order"][side] = expand(names)
    if set(spec["reverse"]) != set(SIDES) or set(spec["order"]) != set(SIDES):
        raise Unreadable(f"{path}: the pad order does not give each side and its direction")

    cells = re.search(r"Inputs use (\S+) and outputs (\S+)\.", text)
    counts = re.search(r"(\d+) signal pads and (\d+) supply pads", text)
    if not cells or not counts:
        raise Unreadable(f"{path}: section Pins gives no pad cells or no pad counts")
    spec["cells"] = {"input": cells[1], "output": cells[2]}
    spec["counts"] = (int(counts[1]), int(counts[2]))
    return spec


def check_interface(pads, spec, report):
    signals = [pad for pad in pads if pad["use"] == "SIGNAL"]
    supplies = [pad for pad in pads if pad["use"] != "SIGNAL"]
    report.line((len(signals), len(supplies)) == spec["counts"], "pad_counts",
                f"{len(signals)} signal and {len(supplies)} supply pads, the specification gives "
                f"{spec['counts'][0]} and {spec['counts'][1]}")

    by_name = {pad["name"]: pad for pad in signals}
    missing = sorted(set(spec["pins"]) - set(by_name))
    extra = sorted(set(by_name) - set(spec["pins"]))
    report.line(not missing and not extra, "pin_names",
                f"{len(by_name)} signal pads" + (f", missing {', '.join(missing)}" if missing else "")
                + (f", not in the specification {', '.join(extra)}" if extra else ""))

    wrong = []
    for name, pin in spec["pins"].items():
        pad = by_name.get(name)
        if pad is None:
            continue
        if pad["side"] != pin["side"]:
            wrong.append(f"{name} on the {pad['side']} side, specified {pin['side']}")
        if pad["direction"] != pin["direction"]:
            wrong.append(f"{name} is an {pad['direction']}, specified {pin['direction']}")
        if pad["cell"] != spec["cells"].get(pin["direction"]):
            wrong.append(f"{name} uses {pad['cell']}, specified {spec['cells'].get(pin['direction'])}")
    for pad in supplies:
        if pad["cell"].replace("sg13g2_IOPad", "").upper() != pad["name"]:
            wrong.append(f"{pad['name']} uses {pad['cell']}")
    report.line(not wrong, "pin_sides_cells", "; ".join(wrong) or "every pad on its side, with its direction and cell")

    for side in SIDES:
        found = [pad["name"] for pad in pads if pad["side"] == side]
        # Pads run counterclockwise here, which is the specification's order
        # on the south and east sides and its reverse on the others.
        if side in ("west", "north"):
            found.reverse()
        if spec["reverse"][side]:
            found.reverse()
        expected = spec["order"][side]
        first = next((index for index, (one, other) in enumerate(zip(found, expected)) if one != other), None)
        if first is None and len(found) != len(expected):
            first = min(len(found), len(expected))
        text = f"{len(found)} pads as specified"
        if first is not None:
            text = (f"position {first + 1} holds {found[first] if first < len(found) else 'nothing'}, "
                    f"specified {expected[first] if first < len(expected) else 'nothing'}")
        report.line(first is None, f"order_{side}", text)


# Pad list document
def function_of(pad, spec):
    if pad["use"] == "SIGNAL":
        return spec["pins"].get(pad["name"], {}).get("function", "")
    kind = "supply" if pad["use"] == "POWER" else "ground"
    return f"{pad['domain']} {kind}"


def number(value):
    return f"{value:,.2f}"


def write_list(pads, spec, die, title, update_target):
    width, height = die[2] - die[0], die[3] - die[1]
    size = f"{number(width)} um square" if width == height else f"{number(width)} x {number(height)} um"
    bonds = sorted({pad["bond"] for pad in pads})
    bond = " or ".join(f"{width:g} x {height:g} um" if width != height else f"{width:g} um" for width, height in bonds)
    lines = [
        "..",
        "   Generated by scripts/pad_list.py from the routed chip's DEF and the",
        f"   interface specification. Do not edit: run make {update_target}.",
        "",
        title,
        "=" * len(title),
        "",
        f"The die is {size} and holds {len(pads)} pads. They are numbered",
        "counterclockwise around the die from the north end of the west side, and",
        f"each is given by the centre of its {bond} bond pad, with the origin at the",
        "die's south-west corner. Signal pads are in the IO domain, which runs their",
        "drivers and receivers from IOVDD and IOVSS, while their core side takes VDD",
        "and VSS from the ring.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["No.", "Pad", "Side", "Pad cell", "X (um)", "Y (um)", "Domain", "Direction", "Function"]
    rows = [header]
    for index, pad in enumerate(pads, 1):
        direction = pad["direction"] if pad["use"] == "SIGNAL" else "supply"
        rows.append([str(index), pad["name"], pad["side"], pad["cell"], number(pad["x"]), number(pad["y"]),
                     pad["domain"], direction, function_of(pad, spec)])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def compare(text, path, update_target, report):
    try:
        committed = open(path).read()
    except OSError as error:
        report.line(False, "pad_list", f"{path}: {error.strerror}")
        return
    if committed == text:
        report.line(True, "pad_list", f"{path} is what the DEF gives")
        return
    rows = lambda body: re.findall(r"^   \* - (\d+)\n((?:     -.*\n)+)", body, re.M)
    new, old = dict(rows(text)), dict(rows(committed))
    differ = [index for index in sorted(set(new) | set(old), key=int) if new.get(index) != old.get(index)]
    detail = f"rows {', '.join(differ[:8])}" + (" and more" if len(differ) > 8 else "") if differ else "the text around the table"
    report.line(False, "pad_list", f"{path} differs from what the DEF gives in {detail}; run make {update_target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/doune_fbc/final.def")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--lef", action="append", default=[], help="LEF views beyond the kit's")
    parser.add_argument("--update-target", default="pad-list-update", help="the make target that rewrites the list")
    parser.add_argument("--title", default="Doune-FBC pad list")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--check", metavar="RST", help="compare the committed pad list with the DEF")
    mode.add_argument("--write", metavar="RST", help="write the pad list")
    args = parser.parse_args()

    report = Report()
    print(f"pads of {args.def_path}, against {args.interface}")
    try:
        masters = read_lefs(kit_lefs() + args.lef)
        layout = read_def(args.def_path)
        spec = read_interface(args.interface)
        pads = pads_from_def(layout, masters, report)
        if not pads:
            raise Unreadable(f"{args.def_path}: no pad cells")
        check_interface(pads, spec, report)
        text = write_list(pads, spec, layout["die"], args.title, args.update_target)
        if args.write:
            with open(args.write, "w") as handle:
                handle.write(text)
            print(f"wrote {args.write}")
        else:
            compare(text, args.check, args.update_target, report)
    except Unreadable as error:
        report.line(False, "run", f"cannot finish: {error}")
    if report.failed:
        print(f"pad list: {report.failed} failed")
        return 1
    print("pad list: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
