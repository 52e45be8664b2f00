"""The touched nets' new wiring, from the routing session's DEF, put into the patched DEF."""

import argparse
import re
import sys

import def_text
import net_trim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kept", required=True, help="the plan's DEF, with each kept net's wiring")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    kept_nets = def_text.Def(options.kept).items("NETS")
    patched = def_text.Def(options.patched)
    routed = def_text.Def(options.routed)
    patched_nets = patched.items("NETS")
    routed_nets = routed.items("NETS")
    plan = {}
    with open(options.plan) as handle:
        for line in handle:
            words = line.split()
            plan[words[1]] = words[0]
    branch_of = {}
    with open(options.branches) as handle:
        for line in handle:
            branch, net = line.split()[:2]
            branch_of[net] = branch
    faults = []

    def wiring_of(name, nets):
        if name not in nets:
            faults.append(f"net {name} is not in the routing session's DEF")
            return ""
        wiring = def_text.split_net(nets[name])[1]
        if not wiring and len(def_text.connections(nets[name])) > 1:
            faults.append(f"net {name} has no wiring after routing")
        return wiring

    # New nets and nets routed whole take the router's wiring. Every other
    # touched net keeps its wiring of 1.4, cut back where it lost pins, and
    # gets its branch's paths after it.
    items = []
    for name, text in patched_nets.items():
        kind = plan.get(name)
        head = def_text.split_net(text)[0]
        if kind in ("route", "new"):
            if name in routed_nets and def_text.connections(routed_nets[name]) != def_text.connections(text):
                faults.append(f"net {name} has other pins in the routing session")
            wiring = wiring_of(name, routed_nets)
            text = f"{head}\n      {wiring} ;" if wiring else f"{head} ;"
        elif kind in ("branch", "trim"):
            paths = [line.strip() for line in def_text.split_net(kept_nets[name])[1].split("\n") if line.strip()]
            if kind == "branch":
                # A branch that ends on an old pin can land there with the
                # very via that the net has, and a second cut on the first
                # is a fault.
                old = {re.sub(r"^[+] ROUTED ", "NEW ", path) for path in paths}
                for path in wiring_of(branch_of[name], routed_nets).split("\n"):
                    path = re.sub(r"^[+] ROUTED ", "NEW ", path.strip())
                    if path not in old:
                        paths.append(path)
            wiring = net_trim.wiring_text(paths)
            text = f"{head}\n      {wiring} ;" if wiring else f"{head} ;"
        items.append(text)
    lines = patched.replace_section("NETS", items)

    # Vias that the router defined for itself
    known = patched.items("VIAS")
    wanted = set()
    for name, kind in plan.items():
        if kind in ("route", "new"):
            wanted.update(def_text.split_net(routed_nets.get(name, ""))[1].split())
        elif kind == "branch":
            wanted.update(def_text.split_net(routed_nets.get(branch_of[name], ""))[1].split())
    added = [text for name, text in routed.items("VIAS").items() if name in wanted and name not in known]
    if added:
        lines = def_text.Def(options.output, lines).replace_section("VIAS", list(known.values()) + added)

    for fault in faults:
        print(f"splice: {fault}")
    if faults:
        sys.exit(1)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    counts = {kind: sum(1 for value in plan.values() if value == kind) for kind in ("route", "new", "branch", "trim")}
    print(f"splice: {counts['new']} new and {counts['route']} old nets routed whole, {counts['branch']} branched, "
          f"{counts['trim']} cut back, {len(added)} vias added, into {options.output}")


if __name__ == "__main__":
    main()
