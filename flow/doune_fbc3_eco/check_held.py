"""Held wiring of the ECO's DEF against the start design's, and changed wiring against the ECO's layers."""

import argparse
import collections
import re
import sys

import def_text

# Sections that the ECO must leave exactly as they are
SAME_SECTIONS = ("NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "GROUPS",
                 "PROPERTYDEFINITIONS")


def paths(text):
    wiring = def_text.split_net(text)[1] if text else ""
    return collections.Counter(re.sub(r"^(\+ ROUTED|NEW) ", "", line.strip()) for line in wiring.split("\n")
                               if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the start design")
    parser.add_argument("--base-name", required=True,
                        help="the start design as messages name it, such as 'release 1.4'")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--layers", required=True, help="layers that the ECO may change")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--released", help="held nets that were let go, one a line")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    base_name = options.base_name

    base = def_text.Def(options.base)
    eco = def_text.Def(options.eco)
    with open(options.nets) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    released = set()
    if options.released:
        with open(options.released) as handle:
            released = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    allowed = set(options.layers.split())
    vias, stack = def_text.read_lef_vias(options.lef)
    vias.update(def_text.def_vias(eco))
    layer_names = set(stack)
    faults = []
    lines = []

    # Die, rows, tracks, cells, pins, supplies
    if base.header() != eco.header():
        faults.append("header lines (die, rows, tracks, grid) differ")
    for name in SAME_SECTIONS:
        if base.section_lines(name) != eco.section_lines(name):
            faults.append(f"section {name} differs")
    base_vias = base.items("VIAS")
    eco_vias = eco.items("VIAS")
    for name, text in base_vias.items():
        if eco_vias.get(name) != text:
            faults.append(f"via {name} of {base_name} differs or is gone")

    # Held nets, byte for byte
    base_nets = base.items("NETS")
    eco_nets = eco.items("NETS")
    held = 0
    for name, text in base_nets.items():
        if name in touched or name in released:
            continue
        held += 1
        if name not in eco_nets:
            faults.append(f"held net {name} is gone")
        elif eco_nets[name] != text:
            faults.append(f"held net {name} differs from {base_name}")
    for name in eco_nets:
        if name not in base_nets and name not in touched:
            faults.append(f"net {name} is new but not in the touched list")

    # Touched nets: every wiring line that went or came lies on the ECO's
    # layers. A line is one segment, via or patch.
    used = set()
    kept = 0
    rewired = 0
    for name in sorted(touched | released):
        before = paths(base_nets.get(name, ""))
        after = paths(eco_nets.get(name, ""))
        gone = before - after
        came = after - before
        if before and not gone:
            kept += 1
        if gone or came:
            rewired += 1
        layers = def_text.wiring_layers("\n".join(gone.elements()) + "\n" + "\n".join(came.elements()),
                                        layer_names, vias)
        used |= layers
        outside = sorted(layers - allowed)
        if outside:
            faults.append(f"touched net {name} changes wiring on {' '.join(outside)}")
        if name in eco_nets and not after and len(def_text.connections(eco_nets[name])) > 1:
            faults.append(f"touched net {name} has no wiring")

    # Fill outside the ECO's layers
    base_fill = {}
    eco_fill = {}
    for layer, box, _ in base.fills():
        base_fill.setdefault(layer, []).append(box)
    for layer, box, _ in eco.fills():
        eco_fill.setdefault(layer, []).append(box)
    for layer in sorted(set(base_fill) | set(eco_fill)):
        before = base_fill.get(layer, [])
        after = eco_fill.get(layer, [])
        if layer in allowed:
            common = len(set(before) & set(after))
            lines.append(f"fill on {layer}: {len(before)} shapes in {base_name}, {len(after)} now, "
                         f"{common} of them unchanged")
        elif before != after:
            faults.append(f"fill on {layer}, outside the ECO's layers, differs")

    lines[:0] = [
        f"held nets compared: {held}, touched nets: {len(touched)}, released held nets: {len(released - touched)}, "
        f"{rewired} of these with changed wiring ({kept} keep every line of {base_name}'s wiring)",
        f"layers of the changed wiring: {' '.join(name for name in stack if name in used)}",
        f"layers allowed: {options.layers}",
    ]
    lines += [f"FAIL {fault}" for fault in faults[:50]]
    if len(faults) > 50:
        lines.append(f"FAIL and {len(faults) - 50} more")
    lines.append(f"{'FAIL' if faults else 'PASS'} held wiring of {options.eco} against {options.base}: "
                 f"{len(faults)} faults")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
