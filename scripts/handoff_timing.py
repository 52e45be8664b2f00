#!/usr/bin/env python3
"""Run record of the hand-off timing: worst slack and worst path of each level, mode and corner."""

import argparse
import json
import os
import re
import sys
import textwrap

MODES = ["func", "shift", "capture"]
CORNERS = [("slow_1p08V_125C", ["setup"]), ("typ_1p20V_25C", ["setup", "hold"]), ("fast_1p32V_m40C", ["hold"])]


class Missing(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def summary(path):
    figures = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in ("setup", "hold"):
            figures[words[0], words[1]] = float(words[2])
    return figures


def worst_path(path):
    """Lines of the path with the least slack in a report, from its start and end."""
    text = read(path)
    paths = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    worst = None
    for body in paths:
        lines = body.splitlines()
        slack = next((line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
        if slack is None:
            continue
        value = float(slack.split()[0])
        if worst is None or value < worst[0]:
            worst = (value, lines, slack)
    if worst is None:
        raise Missing(f"{path}: no complete path")
    _, lines, slack = worst
    kept = []
    for index, line in enumerate(lines):
        if line.startswith(("Startpoint:", "Endpoint:")):
            kept.append(line)
            if index + 1 < len(lines) and lines[index + 1].startswith(" "):
                kept.append(lines[index + 1])
        elif line.startswith("Path Group:"):
            kept.append(line)
    required = [line for line in lines if line.rstrip().endswith("data required time")]
    arrival = [line for line in lines if line.rstrip().endswith("data arrival time")]
    if not required or not arrival:
        raise Missing(f"{path}: worst path has no required or arrival time")
    kept += [required[-1], arrival[-1], slack]
    return kept


def signoff_figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    try:
        return json.load(open(path)).get("figures", {})
    except (OSError, ValueError):
        return {}


def unannotated(path):
    """Drivers without parasitics: on the pad ring, with no load, and the rest."""
    pads, unloaded, loaded = [], [], []
    for line in read(path).splitlines():
        words = line.split()
        if len(words) != 2:
            continue
        name, pins = words[0], int(words[1])
        port = "/" not in name
        loads = pins if port else pins - 1
        if loads <= 0:
            unloaded.append(name)
        elif port or name.endswith("/pad"):
            pads.append(name)
        else:
            loaded.append(name)
    return pads, unloaded, loaded


def unannotated_text(folder, levels):
    lines = []
    for level, title in levels:
        pads, unloaded, loaded = unannotated(os.path.join(folder, f"{level}_func_slow_1p08V_125C_parasitics.txt"))
        total = len(pads) + len(unloaded) + len(loaded)
        if total == 0:
            lines.append(f"Every driver of the {title.lower()} has parasitics.")
            continue
        text = f"On the {title.lower()}, {total} drivers have no parasitics."
        if pads:
            text += (f" Of these, {len(pads)} are ports and pad pins on the nets between the bond pads and"
                     " the pad cells, which are special nets that the extraction leaves out.")
        if unloaded and len(unloaded) == total:
            text += " None of them drives a load."
        elif unloaded:
            text += f" The other {len(unloaded)} drive no load."
        if loaded:
            text += f" Another {len(loaded)} drive loads without parasitics ({', '.join(loaded[:4])})."
        lines.append(text)
    return " ".join(lines)


def port_slacks(folder, chip):
    """Worst slack of each port group and clock: setup at the slow corner, hold at the fast one."""
    found = {}
    for corner, kind in (("slow_1p08V_125C", "setup"), ("fast_1p32V_m40C", "hold")):
        for line in read(os.path.join(folder, f"{chip}_func_{corner}_ports.txt")).splitlines():
            words = line.split()
            if len(words) != 5 or words[2] != kind:
                continue
            name, direction, _, clock, slack = words
            key = (re.sub(r"\[\d+\]$", "[*]", name), direction, clock)
            entry = found.setdefault(key, {})
            entry[kind] = min(entry.get(kind, float(slack)), float(slack))
    return found


def slack_text(value):
    return f"{value:+.3f}"


def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", default="build/handoff/timing")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--chip", default="doune_fbc", help="the chip's name in the report files")
    parser.add_argument("--chip-signoff", default="doune_fbc",
                        help="the folder under --signoff that holds the chip's sign-off run")
    parser.add_argument("--lane", default="fbc_lane", help="the lane's name in the report files and under --signoff")
    parser.add_argument("--run", required=True, help="the run that the reports come from, as the record names it")
    parser.add_argument("--output", default="runs/handoff_timing.rst")
    parser.add_argument("--title", default="Hand-off timing")
    parser.add_argument("--command", default="make handoff", help="the command that remakes the record")
    args = parser.parse_args()

    levels = [(args.chip, "Chip"), (args.lane, "Lane")]
    rows, excerpts, compared, failed = [], {}, 0, []
    for level, _ in levels:
        reference = signoff_figures(args.signoff, args.chip_signoff if level == args.chip else level)
        for mode in MODES:
            for corner, kinds in CORNERS:
                stem = os.path.join(args.timing, f"{level}_{mode}_{corner}")
                try:
                    figures = summary(stem + "_summary.txt")
                    for kind in kinds:
                        if (kind, "worst_slack") not in figures:
                            raise Missing(f"{stem}_summary.txt: no {kind} slack")
                        lines = worst_path(f"{stem}_{kind}.rpt")
                        other = reference.get(f"{kind}_slack_{mode}_{corner}_ns")
                        compared += other is not None
                        rows.append([level, mode, corner, kind, slack_text(figures[kind, "worst_slack"]),
                                     f"{figures[kind, 'tns']:.3f}", slack_text(other) if other is not None else ""])
                        excerpts.setdefault(level, []).append((f"{mode}, {corner}, {kind}", lines))
                except Missing as error:
                    failed.append(str(error))
    if failed:
        for error in failed:
            print(f"FAIL  {error}")
        print(f"hand-off timing: {len(failed)} reports missing or unreadable, {args.output} not written")
        return 1

    try:
        parasitics = unannotated_text(args.timing, levels)
        ports = port_slacks(args.timing, args.chip)
    except Missing as error:
        print(f"FAIL  {error}")
        return 1
    paragraphs = [
        f"These reports go with the hand-off views of {args.run}. Each level, mode and corner was "
        "timed in a session of its own, with one corner loaded, on the routed database and sign-off's "
        "extracted parasitics of that corner. The slow corner is judged on setup, the fast corner on "
        "hold and the typical corner on both. The last column gives the same figure from the sign-off "
        "run's own report, where it has one. The full reports, five paths in each path group, are in "
        "the hand-off folder under timing/. The chip reads each lane through its Liberty view, so the "
        "paths inside a lane are timed at the lane's level alone.",
        parasitics + " Slew, capacitance and fanout limits are not reported here, since sign-off checks them.",
    ]
    lines = [
        "..",
        "   Generated by scripts/handoff_timing.py from the timing reports that",
        f"   make handoff writes. Do not edit: run {args.command}.",
        "",
        args.title,
        "=" * len(args.title),
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 76, break_on_hyphens=False) + [""]
    lines += list_table([["Level", "Mode", "Corner", "Check", "Worst slack (ns)", "TNS (ns)", "Sign-off (ns)"]] + rows)

    lines += [
        "Ports",
        "-----",
        "",
    ]
    text = ("Worst slack at the chip's data pads in func mode, over every bit of a bus, by the clock at the "
            "other end of the path. A path with no clock is one bounded by a maximum delay alone.")
    lines += textwrap.wrap(text, 76) + [""]
    table = [["Port", "Direction", "Clock", "Setup, slow (ns)", "Hold, fast (ns)"]]
    for (name, direction, clock), entry in sorted(ports.items()):
        table.append([name, direction, clock,
                      slack_text(entry["setup"]) if "setup" in entry else "",
                      slack_text(entry["hold"]) if "hold" in entry else ""])
    lines += list_table(table)

    lines += ["Worst paths", "-----------", ""]
    for level, title in levels:
        heading = f"{title} ({level})"
        lines += [heading, "~" * len(heading), ""]
        for label, path_lines in excerpts[level]:
            lines += [f"{label[0].upper()}{label[1:]}::", ""]
            lines += [f"  {line.rstrip()}" for line in path_lines]
            lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"hand-off timing: {len(rows)} checks from {args.timing}, {compared} with a sign-off figure, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
