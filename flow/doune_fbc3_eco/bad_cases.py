"""Copies of the ECO's DEF and GDS with one held wire moved, for the checks' bad cases."""

import argparse
import re

import def_text

MOVE = 480


def bad_def(options):
    with open(options.nets) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    design = def_text.Def(options.input)
    start, end = design.sections["NETS"]
    for index in range(start + 1, end):
        line = design.lines[index]
        if line.lstrip().startswith("- "):
            name = line.split()[1]
        elif name not in touched and re.search(r"\+ ROUTED \S+ \( \d+ \d+ \)", line):
            design.lines[index] = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + MOVE} ", line, count=1)
            break
    with open(options.output, "w") as handle:
        handle.write("\n".join(design.lines))
    print(name)


def bad_gds(options):
    import klayout.db as db

    layout = db.Layout()
    layout.read(options.input)
    top = layout.cell("doune_fbc")
    number, datatype = (int(value) for value in options.layer.split("/"))
    shapes = top.shapes(layout.layer(number, datatype))
    shape = next(iter(shapes.each()))
    shape.transform(db.Trans(MOVE, 0))
    layout.write(options.output)
    print(f"{number}/{datatype}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wiring = commands.add_parser("def", help="move the first wire of the first held net with wiring")
    wiring.add_argument("--input", required=True)
    wiring.add_argument("--nets", required=True)
    wiring.add_argument("--output", required=True)
    layout = commands.add_parser("gds", help="move one shape of the top cell on a layer outside the ECO's")
    layout.add_argument("--input", required=True)
    layout.add_argument("--layer", default="50/0")
    layout.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.command == "def":
        bad_def(options)
    else:
        bad_gds(options)


if __name__ == "__main__":
    main()
