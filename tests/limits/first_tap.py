#!/usr/bin/env python3
"""First tap that a run's updates write differently from the reference model."""

import argparse
import re
import sys
from pathlib import Path


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("//"):
            words.append(int(line.split()[0], 16))
    return words


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def model_updates(model_folder, case, clk_period):
    """New taps of every update of the model, in order, as packed words by lane and tap."""
    sys.path.insert(0, str(model_folder))
    import fbc_model

    cfg = read_words(f"{case}.cfg")
    vec = read_words(f"{case}.vec")
    settings = {"ctrl": cfg[1], "gain": cfg[2], "step": cfg[3], "peak_min": cfg[4]}
    if clk_period is not None:
        settings["clk_period"] = clk_period
    model = fbc_model.Model(lanes=cfg[7], **settings)
    updates = []
    for word in vec:
        model.step((signed12(word >> 36), signed12(word >> 24)))
        while len(updates) < len(model.completed):
            bank = model.tag ^ 1 if model.swap_pending else model.tag
            updates.append({(lane, tap): fbc_model.pack_coef(*model.coef[lane][bank][tap])
                            for lane in range(model.lanes) for tap in range(fbc_model.TAPS)})
    return updates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", type=Path, required=True, help="folder of fbc_model.py")
    parser.add_argument("--case", required=True, help="case path without its suffix")
    parser.add_argument("--clk-period", type=float, default=None, help="for a model that takes the CLK period")
    parser.add_argument("log", type=Path)
    args = parser.parse_args()

    expected = model_updates(args.model, args.case, args.clk_period)
    pattern = re.compile(r"^WRITE update (\d+) lane (\d+) word (\d+) data ([0-9a-f]+)")
    writes = 0
    beyond = 0
    for line in args.log.read_text().splitlines():
        match = pattern.match(line)
        if match is None:
            continue
        update, lane, word, data = int(match[1]), int(match[2]), int(match[3]), int(match[4], 16)
        writes += 1
        tap = word % 16
        if update > len(expected):
            beyond += 1
            continue
        want = expected[update - 1][(lane, tap)]
        if data != want:
            print(f"FIRST TAP update {update} lane {lane} tap {tap}: model {want:012x}, run {data:012x}")
            return 0
    if writes == 0:
        print("FIRST TAP no tap write in the log")
        return 1
    print(f"FIRST TAP none: {writes - beyond} writes as the model's, {beyond} after its last update")
    return 0


if __name__ == "__main__":
    sys.exit(main())
