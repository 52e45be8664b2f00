"""Dead ends of the touched nets' spliced wiring, cut off on the ECO's layers."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "doune_fbc3_eco"))

import def_text  # noqa: E402
import net_trim  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spliced", required=True, help="DEF with the touched nets' new wiring")
    parser.add_argument("--plan", required=True, help="route plan, whose nets are cleaned")
    parser.add_argument("--layers", required=True, help="layers that the ECO may change")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    spliced = def_text.Def(options.spliced)
    nets = spliced.items("NETS")
    with open(options.plan) as handle:
        planned = {line.split()[1] for line in handle if line.strip()}
    allowed = set(options.layers.split())
    library = net_trim.Library(options.lef, spliced)

    # A router's via stack onto a branch's anchor can be left with nothing
    # below it once the branch is joined to its net, and its Metal1 then
    # breaks the minimum area. Such ends go, and a net whose cut would leave
    # a pin apart keeps its wiring whole.
    items = []
    cleaned = 0
    removed_shapes = 0
    kept_whole = []
    for name, text in nets.items():
        if name in planned and def_text.split_net(text)[1]:
            kept, removed, orphans, fault = net_trim.trim(text, set(), library, allowed, cut_vias=True)
            if fault or orphans:
                kept_whole.append(name)
            elif removed:
                head = def_text.split_net(text)[0]
                wiring = net_trim.wiring_text(kept)
                text = f"{head}\n      {wiring} ;" if wiring else f"{head} ;"
                cleaned += 1
                removed_shapes += len(removed)
        items.append(text)
    with open(options.output, "w") as handle:
        handle.write("\n".join(spliced.replace_section("NETS", items)))
    print(f"clean ends: {removed_shapes} shapes cut from {cleaned} of {len(planned)} planned nets, "
          f"{len(kept_whole)} kept whole ({' '.join(kept_whole[:5])})")


if __name__ == "__main__":
    main()
