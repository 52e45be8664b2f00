#!/usr/bin/env python3
"""Whether an ECO can reach every pin of every spare cell of a routed level from Metal2 down."""

import argparse
import re
import sys

from check_floorplan import Unreadable, kit_lefs

SITE_UM = 0.48
METAL2_SPACING_UM = 0.21
DEFAULT_PAD_UM = 0.145
VIA_PAD_UM = (0.1, 0.145)
TRACK_X_UM = 0.48
BUCKET_UM = 5.0
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")
ORIENTS = {"N", "S", "FN", "FS"}


def read_cells(paths):
    """Size, signal pins with their Metal1 rectangles, and the Metal2 pads of vias, from the LEFs."""
    cells, vias = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = pin = via = layer = None
        use = "SIGNAL"
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO" and len(words) == 2:
                macro, pin, via = words[1], None, None
                cells[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif key == "VIA" and len(words) >= 2 and macro is None:
                via, layer = words[1], None
                vias[via] = []
            elif key == "END" and len(words) == 2 and words[1] in (macro, pin, via):
                if words[1] == pin:
                    pin = None
                elif words[1] == via:
                    via = None
                else:
                    macro = None
            elif macro and key == "SIZE" and pin is None:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN" and len(words) == 2:
                pin, use, layer = words[1], "SIGNAL", None
            elif macro and pin and key == "USE":
                use = words[1]
            elif (macro and pin or via) and key == "LAYER":
                layer = words[1]
            elif macro and pin and key == "RECT" and layer == "Metal1" and use == "SIGNAL":
                cells[macro]["pins"].setdefault(pin, []).append(tuple(map(float, words[-4:])))
            elif via and key == "RECT" and layer == "Metal2":
                vias[via].append(tuple(map(float, words[-4:])))
    return cells, vias


def placed(box, at, orient, size):
    """A rectangle of a cell at its place and orientation, in um."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (at[0] + x0, at[1] + y0, at[0] + x1, at[1] + y1)


def read_def(path, vias):
    """Placed cells, each pin's net, and the Metal2 shapes of every net, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    for statement in section[1].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if found and found[5] in ORIENTS:
            components[found[1]] = (found[2], (int(found[3]) / scale, int(found[4]) / scale), found[5])
    net_of, shapes = {}, []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no NETS")
    for statement in section[1].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            net_of[(instance, pin)] = net
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
                continue
            layer, points, index, last = words[0], [], 1, None
            while index < len(words):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    x = last[0] if x == "*" else int(x) / scale
                    y = last[1] if y == "*" else int(y) / scale
                    last = (x, y)
                    points.append(last)
                    index = words.index(")", index) + 1
                elif words[index] == "RECT" and last:
                    x0, y0, x1, y1 = (int(value) / scale for value in words[index + 2:index + 6])
                    if layer == "Metal2":
                        shapes.append((net, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
                    index += 7
                elif words[index] in vias or words[index].startswith("Via"):
                    pads = vias.get(words[index]) or ([(-DEFAULT_PAD_UM,) * 2 + (DEFAULT_PAD_UM,) * 2]
                                                      if words[index][:4] in ("Via1", "Via2") else [])
                    for x0, y0, x1, y1 in pads:
                        shapes.append((net, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
                    index += 1
                else:
                    index += 1
            if layer == "Metal2":
                half = 0.1
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    shapes.append((net, (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)))
    return components, net_of, shapes


def track_points(low, high, pitch, centre=None):
    """Points on a grid of the pitch between low and high, or the centre where none fits."""
    first = int(-(-low // pitch))
    points = [index * pitch for index in range(first, int(high // pitch) + 1) if low <= index * pitch <= high]
    if not points and centre is not None:
        points = [centre]
    return points


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cover(args, cells, components, net_of):
    """A copy of the DEF with another net's Metal2 wire across the named pin."""
    name, pin = args.cover.split("/")
    master, at, orient = components[name]
    rect = placed(cells[master]["pins"][pin][0], at, orient, cells[master]["size"])
    text = open(args.def_path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x = round(round((rect[0] + rect[2]) / 2 / TRACK_X_UM) * TRACK_X_UM * scale)
    y0, y1 = round((rect[1] - 1.0) * scale), round((rect[3] + 1.0) * scale)
    own = net_of.get((name, pin))
    start = text.index("\nNETS ")
    for found in re.finditer(r"\n    - (\S+) [^;]*?\+ ROUTED[^;]*;", text[start:]):
        if found[1] != own:
            end = start + found.end() - 1
            text = text[:end] + f"\n      NEW Metal2 ( {x} {y0} ) ( * {y1} )" + text[end:]
            break
    else:
        raise Unreadable(f"{args.def_path}: no routed net to lay over {args.cover}")
    with open(args.write, "w") as handle:
        handle.write(text)
    print(f"wrote {args.write}: {found[1]} on Metal2 across {args.cover}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed level")
    parser.add_argument("--lef", action="append", default=[], help="another LEF beside the kit's")
    parser.add_argument("--list", action="store_true", help="print every pin that no Via1 can reach")
    parser.add_argument("--cover", metavar="INSTANCE/PIN",
                        help="for a bad case: lay a Metal2 wire of another net over this pin and write the DEF")
    parser.add_argument("--write", help="the DEF that --cover writes")
    parser.add_argument("--padding", type=int, default=1, help="empty sites that must stand beside every spare")
    args = parser.parse_args()

    failed = 0
    try:
        cells, vias = read_cells(kit_lefs() + args.lef)
        components, net_of, shapes = read_def(args.def_path, vias)
        if args.cover:
            cover(args, cells, components, net_of)
            return
        spares = {name: value for name, value in components.items()
                  if name.startswith("spare_") and not value[0].startswith("sg13g2_tie")}
        if not spares:
            raise Unreadable(f"{args.def_path}: no spare cells")
        boxes = {name: placed((0, 0) + cells[master]["size"], at, orient, cells[master]["size"])
                 for name, (master, at, orient) in components.items() if master in cells}

        # A pin is reachable where a Via1 on one of its Metal2 tracks keeps
        # its spacing from every other net's Metal2, the tie nets of other
        # spares included, since an ECO holds them.
        buckets = {}
        for net, shape in shapes:
            for bx in range(int(shape[0] // BUCKET_UM), int(shape[2] // BUCKET_UM) + 1):
                for by in range(int(shape[1] // BUCKET_UM), int(shape[3] // BUCKET_UM) + 1):
                    buckets.setdefault((bx, by), []).append((net, shape))
        covered, pins = [], 0
        for name, (master, at, orient) in sorted(spares.items()):
            for pin, rects in cells[master]["pins"].items():
                pins += 1
                own = net_of.get((name, pin))
                free, blockers = False, set()
                for rect in rects:
                    x0, y0, x1, y1 = placed(rect, at, orient, cells[master]["size"])
                    for x in track_points(x0, x1, TRACK_X_UM):
                        for y in track_points(y0 + VIA_PAD_UM[1], y1 - VIA_PAD_UM[1], 0.05, centre=(y0 + y1) / 2):
                            pad = (x - VIA_PAD_UM[0] - METAL2_SPACING_UM, y - VIA_PAD_UM[1] - METAL2_SPACING_UM,
                                   x + VIA_PAD_UM[0] + METAL2_SPACING_UM, y + VIA_PAD_UM[1] + METAL2_SPACING_UM)
                            near = {net for net, shape in buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])
                                    if net != own and overlaps(pad, shape)}
                            near |= {net for bx in (-1, 0, 1) for by in (-1, 0, 1)
                                     for net, shape in buckets.get((int(x // BUCKET_UM) + bx, int(y // BUCKET_UM) + by), [])
                                     if net != own and overlaps(pad, shape)}
                            if not near:
                                free = True
                                break
                            blockers |= near
                        if free:
                            break
                    if free:
                        break
                if not free:
                    covered.append(f"{name}/{pin} under {sorted(blockers)[0] if blockers else 'no track'}")
        if args.list:
            print("\n".join(covered))

        # A cell beside a spare, closer than the padding, whose pins may abut the spare's
        beside = []
        gap = args.padding * SITE_UM - 0.001
        for name in sorted(spares):
            box = boxes[name]
            reach = (box[0] - gap, box[1] + 0.01, box[2] + gap, box[3] - 0.01)
            for other, other_box in boxes.items():
                if other != name and not PHYSICAL.match(components[other][0]) and overlaps(reach, other_box):
                    beside.append(f"{name} beside {other}")
                    break
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  spare_access           cannot read: {error}")
        sys.exit(1)

    ok = not covered
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  spare_pins_metal2      {pins} pins of {len(spares)} spares, {len(covered)} with no Via1 clear of other nets' Metal2"
          + (": " + "; ".join(covered[:3]) if covered else ""))
    ok = not beside
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  spare_neighbours       {len(spares)} spares, {len(beside)} with a cell within {args.padding} sites"
          + (": " + "; ".join(beside[:3]) if beside else ""))
    print(f"spare access: {'all passed' if not failed else f'{failed} failed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
