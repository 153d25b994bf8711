#!/usr/bin/env python3
"""Hand-off GDS read back: one top cell of the design's name, the die's box and the routed metals."""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL handoff_gds: {message}")
    sys.exit(1)


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    fail(f"no UNITS and rectangular DIEAREA in {path}")


def metal_layers(path):
    """GDS layer number of each metal's NET purpose in the layer map."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and re.fullmatch(r"M\d", words[0]) and words[1] == "NET":
                layers[words[0]] = (int(words[2]), int(words[3]))
    if not layers:
        fail(f"no metal layers in {path}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} not readable: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)

    # The die's box, to a database unit
    box = top.dbbox()
    x1, y1, x2, y2 = die_area(args.def_file)
    tolerance = layout.dbu
    if max(abs(box.left - x1), abs(box.bottom - y1), abs(box.right - x2), abs(box.top - y2)) > tolerance:
        fail(f"top cell box {box} differs from the die ({x1}, {y1}) to ({x2}, {y2})")

    # Shapes on every metal of the stack
    counts = {}
    for name, (number, datatype) in sorted(metal_layers(args.layer_map).items()):
        index = layout.find_layer(number, datatype)
        counts[name] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
        if counts[name] == 0:
            fail(f"no shape on {name} ({number}/{datatype})")

    print(f"gds: top cell {args.top}, {layout.cells()} cells, box {box}")
    print("shapes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    print(f"PASS handoff_gds: {args.top} is the only top cell, on the die, with shapes on {len(counts)} metals")


if __name__ == "__main__":
    main()
