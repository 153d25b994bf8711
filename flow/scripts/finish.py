#!/usr/bin/env python3
"""Final GDS: the routed DEF streamed with its wires and vias, cell layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech", help="KLayout technology (.lyt) with the LEF files")
    parser.add_argument("--layer-map", help="LEF/DEF to GDS layer map of the cut stack")
    parser.add_argument("--kit-layer-map", required=True, help="the kit's full layer map, for the removed layers' numbers")
    parser.add_argument("--removed-layers", default="V7 M8 V8 M9")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--gds", nargs="*", default=[], help="layouts of the cells and macros")
    parser.add_argument("--out", help="GDS file to write")
    parser.add_argument("--check", metavar="GDS", help="only check this GDS for shapes on removed layers")
    return parser.parse_args()


def gds_layers(layer_map, names):
    """GDS layer numbers that a layer map gives the named layers, under any purpose."""
    numbers = set()
    with open(layer_map) as lines:
        for line in lines:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            layer = words[1].split("/")[0] if words[0] == "NAME" else words[0]
            if layer in names and words[2].isdigit():
                numbers.add(int(words[2]))
    if len(numbers) < len(names):
        raise SystemExit(f"finish: {layer_map} gives only layers {sorted(numbers)} for {' '.join(names)}")
    return numbers


def shapes_on(layout, top, numbers):
    """Shape count by GDS layer, over the whole hierarchy under the top cell, for the given layer numbers."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            found[f"{info.layer}/{info.datatype}"] = count
    return found


def check_removed(layout, top, numbers):
    found = shapes_on(layout, top, numbers)
    for layer, count in sorted(found.items()):
        print(f"[ERROR] {count} shapes on removed layer {layer}")
    return len(found)


def lef_paths(options, def_file):
    """The technology's LEF files as the DEF reader finds them: a relative path counts from the DEF's folder."""
    folder = os.path.dirname(os.path.abspath(def_file))
    return [path if os.path.isabs(path) else os.path.join(folder, path) for path in options.lefdef_config.lef_files]


def used_lef_vias(lef_files, def_file):
    """Vias of the LEF files that the DEF's nets name."""
    names = set()
    for path in lef_files:
        with open(path) as lines:
            names.update(match.group(1) for match in map(re.compile(r"^VIA\s+(\S+)").match, lines) if match)
    used = set()
    with open(def_file) as lines:
        in_nets = False
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                used.update(word for word in line.split() if word in names)
    return used


def merge(args, numbers):
    errors = 0
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.layer_map

    # The DEF reader drops the vias of a LEF that it cannot find with a
    # warning alone, so each LEF is looked up the same way first.
    lef_files = lef_paths(options, args.def_file)
    missing = [path for path in lef_files if not os.path.isfile(path)]
    for path in missing:
        print(f"[ERROR] LEF file {os.path.basename(path)} not found from the DEF's folder")
    if missing:
        return len(missing)
    vias = used_lef_vias(lef_files, args.def_file)

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"finish: {args.def_file} has no cell {args.top}")

    # Cells keep only their names from the LEF views; their layouts come
    # from the GDS files. The DEF's own via cells stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # The top's tree alone goes out, without the libraries' unused cells.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"[WARNING] {cell.name} has no layout (allowed)")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1

    cells = {cell.name for cell in result.each_cell()}
    lost = sorted(via for via in vias if f"VIA_{via}" not in cells)
    for via in lost:
        print(f"[ERROR] via {via} of the DEF's nets is missing from the GDS")
    errors += len(lost)
    print(f"LEF vias of the nets: {', '.join(sorted(vias))}")

    errors += check_removed(result, result_top, numbers)
    result.write(args.out)
    print(f"wrote {os.path.relpath(args.out) if os.path.abspath(args.out).startswith(os.getcwd() + os.sep) else os.path.basename(args.out)}: {sum(1 for _ in result.each_cell())} cells")
    return errors


def main():
    args = arguments()
    numbers = gds_layers(args.kit_layer_map, args.removed_layers.split())
    if args.check:
        layout = db.Layout()
        layout.read(args.check)
        top = layout.cell(args.top)
        if top is None:
            raise SystemExit(f"finish: {args.check} has no cell {args.top}")
        errors = check_removed(layout, top, numbers)
    else:
        if not (args.def_file and args.tech and args.layer_map and args.out):
            raise SystemExit("finish: --def, --tech, --layer-map and --out are needed to write a GDS")
        errors = merge(args, numbers)
    print(f"{'FAIL' if errors else 'PASS'}: {errors} errors; removed layers {args.removed_layers} "
          f"are GDS {', '.join(map(str, sorted(numbers)))}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
