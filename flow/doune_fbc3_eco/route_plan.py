"""How each touched net of the ECO is routed, from the start design's routed DEF and the patched one."""

import argparse
import sys

import def_text
import net_trim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the start design")
    parser.add_argument("--base-name", required=True,
                        help="the start design as messages name it, such as 'release 1.4'")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--layers", required=True, help="layers that the ECO may change")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--route-def", required=True, help="DEF for the routing session")
    parser.add_argument("--trimmed", required=True, help="shapes cut from the touched nets")
    parser.add_argument("--release", help="held nets that may be routed again, one a line")
    parser.add_argument("--cut-vias", action="store_true",
                        help="a cut-back via with nothing below it goes, even on the landing of a via of other layers")
    options = parser.parse_args()
    base_name = options.base_name

    base = def_text.Def(options.base)
    patched = def_text.Def(options.patched)
    base_nets = base.items("NETS")
    patched_nets = patched.items("NETS")
    with open(options.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    allowed = set(options.layers.split())
    vias, layer_names = def_text.read_lef_vias(options.lef[:1])
    vias.update(def_text.def_vias(base))
    layer_names = set(layer_names)
    library = net_trim.Library(options.lef, base)
    faults = []

    # Every net whose pins differ from 1.4 must be listed.
    changed = sorted(name for name, text in patched_nets.items()
                     if name not in base_nets
                     or def_text.connections(text) != def_text.connections(base_nets[name]))
    for name in sorted(set(changed) - set(touched)):
        faults.append(f"net {name} has other pins than in {base_name} but is not in the touched list")
    for name in sorted(set(base_nets) - set(patched_nets)):
        if name not in touched:
            faults.append(f"net {name} of {base_name} is gone from the patch but is not in the touched list")

    # New nets are routed whole, and so are nets that lost pins or were
    # released and lie on the ECO's layers alone. A net that lost pins and
    # reaches other layers is cut back to the pins that stay, so that its
    # wiring there stays. A net that gained pins, or whose cut left pins
    # apart, gets a branch from them to its own wire.
    released = []
    if options.release:
        with open(options.release) as handle:
            released = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    rows = []
    wirings = {}
    trimmed = []
    for name in touched:
        if name not in patched_nets:
            if name not in base_nets:
                faults.append(f"touched net {name} is in neither DEF")
                continue
            used = def_text.wiring_layers(def_text.split_net(base_nets[name])[1], layer_names, vias)
            if used - allowed:
                faults.append(f"net {name} is gone and its wiring in {base_name} uses "
                              f"{' '.join(sorted(used - allowed))}")
            rows.append(("removed", name, []))
            continue
        now = def_text.connections(patched_nets[name])
        if name not in base_nets:
            rows.append(("new", name, []))
            continue
        before = def_text.connections(base_nets[name])
        wiring = def_text.split_net(base_nets[name])[1]
        lost = before - now
        added = sorted(now - before)
        if not wiring:
            rows.append(("new" if len(now) > 1 else "trim", name, []))
            continue
        kept = [line.strip() for line in wiring.split("\n")]
        used = def_text.wiring_layers(wiring, layer_names, vias)
        if (lost or name in released) and used <= allowed:
            rows.append(("route", name, []))
            continue
        if lost:
            kept, removed, orphans, fault = net_trim.trim(base_nets[name], lost, library, allowed,
                                                          cut_vias=options.cut_vias)
            added = sorted(set(added) | set(orphans))
            if fault:
                faults.append(f"net {name} lost pins and cannot be cut back: {fault}, "
                              f"and its wiring in {base_name} uses {' '.join(sorted(used - allowed))}")
                continue
            trimmed += [(name, shape) for shape in removed]
        wirings[name] = net_trim.wiring_text(kept)
        rows.append(("branch" if added else "trim", name, added))

    # Held nets released to make room at the pins that changed are routed
    # whole where they lie on the ECO's layers alone. Others lose their
    # wiring on those layers within a micron of such a pin, and a branch
    # joins again what that cut apart.
    windows = []
    margin = library.dbu
    for name in touched:
        before = def_text.connections(base_nets[name]) if name in base_nets else set()
        now = def_text.connections(patched_nets[name]) if name in patched_nets else set()
        for inst, pin in before ^ now:
            if inst != "PIN":
                for _, x1, y1, x2, y2 in library.pin_shapes(inst, pin):
                    windows.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    for name in released:
        if name in touched:
            continue
        if name not in base_nets or name not in patched_nets:
            faults.append(f"released net {name} is not a net of {base_name} and of the patch")
            continue
        used = def_text.wiring_layers(def_text.split_net(base_nets[name])[1], layer_names, vias)
        if used <= allowed:
            rows.append(("route", name, []))
            continue
        kept, removed, orphans, fault = net_trim.trim(base_nets[name], set(), library, allowed, windows,
                                                      cut_vias=options.cut_vias)
        if fault:
            faults.append(f"released net {name} cannot be cut near the changed pins: {fault}")
            continue
        trimmed += [(name, shape) for shape in removed]
        wirings[name] = net_trim.wiring_text(kept)
        rows.append(("branch" if orphans else "trim", name, sorted(orphans)))

    counts = {kind: sum(1 for row in rows if row[0] == kind) for kind in ("route", "new", "branch", "trim", "removed")}
    print(f"route plan: {len(rows)} touched nets: {counts['new']} new and {counts['route']} old routed whole, "
          f"{counts['branch']} branched to new pins, {counts['trim']} only cut back, {counts['removed']} removed; "
          f"{len(trimmed)} shapes cut; {len(released)} nets released")
    for fault in faults[:20]:
        print(f"route plan: {fault}")
    if len(faults) > 20:
        print(f"route plan: {len(faults) - 20} more faults")
    if faults:
        sys.exit(1)

    # The routing session reads the patched DEF with each kept net's wiring
    # taken from 1.4 and cut back, whether or not the patch kept it.
    items = []
    for name, text in patched_nets.items():
        if name in wirings:
            head = def_text.split_net(text)[0]
            text = f"{head}\n      {wirings[name]} ;" if wirings[name] else f"{head} ;"
        items.append(text)
    with open(options.route_def, "w") as handle:
        handle.write("\n".join(patched.replace_section("NETS", items)))
    with open(options.trimmed, "w") as handle:
        for name, shape in trimmed:
            handle.write(" ".join([name] + [str(value) for value in shape]) + "\n")
    with open(options.plan, "w") as handle:
        for kind, name, pins in rows:
            handle.write(" ".join([kind, name] + [f"{inst} {pin}" for inst, pin in pins]) + "\n")


if __name__ == "__main__":
    main()
