#!/usr/bin/env python3
# No shape above M7 in the routed GDS

import argparse
import os
import sys

import klayout.db as db

REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")


def fail(message):
    print(f"FAIL gds_layers: {message}")
    sys.exit(1)


def read_layer_map(path):
    numbers = {}
    with open(path) as layer_map:
        for line in layer_map:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            name = words[0]
            fields = words[1:]
            if name == "NAME" and fields:
                name = fields[0].split("/")[0]
                fields = fields[1:]
            integers = [word for word in fields if word.isdigit()]
            if len(integers) < 2:
                continue
            numbers.setdefault(name, set()).add((int(integers[0]), int(integers[1])))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("layer_maps", nargs="+")
    arguments = parser.parse_args()

    # GDS numbers of the removed layers
    removed = {}
    kept_numbers = set()
    for path in arguments.layer_maps:
        if not os.path.isfile(path):
            fail(f"layer map {path} not found")
        for name, pairs in read_layer_map(path).items():
            if name in REMOVED_LAYERS:
                removed.setdefault(name, set()).update(pairs)
            else:
                kept_numbers.update(number for number, _ in pairs)
    missing = [name for name in ("V7", "M8", "V8", "M9") if name not in removed]
    if missing:
        fail(f"layer maps give no GDS number for {' '.join(missing)}")

    # A shape on any datatype of a removed layer's number counts, so the
    # numbers must not be shared with a kept layer.
    removed_numbers = {}
    for name, pairs in removed.items():
        for number, _ in pairs:
            removed_numbers.setdefault(number, set()).add(name)
    shared = sorted(set(removed_numbers) & kept_numbers)
    if shared:
        fail(f"GDS layers {shared} are used by kept and removed layers alike")
    for name in sorted(removed):
        numbers = sorted({number for number, _ in removed[name]})
        print(f"{name:4s} GDS layer {' '.join(str(number) for number in numbers)}")

    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} not found")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"{arguments.gds} unreadable: {error}")
    if layout.cells() == 0 or not list(layout.layer_indexes()):
        fail(f"{arguments.gds} holds no cell or no layer")

    # Shapes by layer, over every cell
    offenders = []
    total_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        example = None
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.size() > 0:
                count += shapes.size()
                if example is None:
                    example = (cell.name, next(iter(shapes.each())).bbox())
        total_shapes += count
        if info.layer in removed_numbers and count > 0:
            names = "/".join(sorted(removed_numbers[info.layer]))
            cell_name, box = example
            offenders.append(f"{count} shapes on {info.layer}/{info.datatype} ({names}), such as {box} in {cell_name}")

    top = layout.top_cells()
    shown = os.path.relpath(arguments.gds) if os.path.abspath(arguments.gds).startswith(os.getcwd() + os.sep) \
        else os.path.basename(arguments.gds)
    print(f"{shown}: {len(top)} top cells, {layout.cells()} cells, "
          f"{len(list(layout.layer_indexes()))} layers, {total_shapes} shapes")
    if total_shapes == 0:
        fail("the GDS holds no shape")
    if offenders:
        for line in offenders:
            print(f"  {line}")
        fail(f"shapes on {len(offenders)} removed layers")
    print("PASS gds_layers: no shape on " + ", ".join(sorted(removed)))


if __name__ == "__main__":
    main()
