#!/usr/bin/env python3
"""Wire capacitance per layer, fitted to a routed chip's extraction.

Each routed net of 100 um or more gives its wire length on every layer
(from the DEF) and its total capacitance (from the SPEF); a least-squares
fit over all nets of all layouts given gives the capacitance per micron of
each layer, which the Tcl output sets for the estimates of a later run.
"""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SEGMENT = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s+(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_lengths(def_path):
    lengths = {}
    net = None
    in_nets = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = collections.Counter()
            match = SEGMENT.search(text)
            if not match or net is None or "RECT" in match.group(2):
                continue
            points = POINT.findall(match.group(2))
            if len(points) < 2:
                continue
            x0, y0 = float(points[0][0]), float(points[0][1])
            x1 = x0 if points[1][0] == "*" else float(points[1][0])
            y1 = y0 if points[1][1] == "*" else float(points[1][1])
            lengths[net][match.group(1)] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
    if not in_nets:
        sys.exit(f"{def_path}: no NETS section")
    return lengths


def net_capacitances(spef_path):
    names = {}
    capacitances = {}
    with open(spef_path) as spef_file:
        for line in spef_file:
            if line.startswith("*") and line[1:2].isdigit() and not capacitances:
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                capacitances[names.get(fields[1], fields[1])] = float(fields[2])
    if not capacitances:
        sys.exit(f"{spef_path}: no *D_NET records")
    return capacitances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF:SPEF pairs of routed layouts")
    parser.add_argument("--min-length", type=float, default=100.0)
    args = parser.parse_args()

    rows = []
    totals = []
    for pair in args.layouts:
        def_path, spef_path = pair.split(":")
        lengths = wire_lengths(def_path)
        capacitances = net_capacitances(spef_path)
        used = 0
        for net, by_layer in lengths.items():
            if net in capacitances and sum(by_layer.values()) >= args.min_length:
                rows.append([by_layer[layer] for layer in LAYERS] + [1.0])
                totals.append(capacitances[net])
                used += 1
        if used < 100:
            sys.exit(f"{def_path}: only {used} nets matched the SPEF")
        print(f"# {def_path}: {used} nets", file=sys.stderr)

    fit, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(totals), rcond=None)
    if min(fit[:len(LAYERS)]) <= 0:
        sys.exit(f"fit gave a capacitance of zero or less: {fit}")
    print(f"# {len(totals)} nets; pins and vias {fit[-1] * 1000:.2f} fF a net")
    for layer, value in zip(LAYERS, fit):
        print(f"# {layer} {value * 1000:.4f} fF/um")



if __name__ == "__main__":
    main()
