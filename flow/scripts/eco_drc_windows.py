#!/usr/bin/env python3
"""DRC windows that an ECO touched, and which of them sign-off's DRC runs checked."""

import argparse
import hashlib
import math
import os
import re
import sys
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SMALL_SHAPE_UM = 3.0


class InputError(Exception):
    pass


# LEF

def read_lefs(paths):
    """Layer widths, via boxes and cell sizes, in microns."""
    widths, vias, sizes = {}, {}, {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise InputError(f"LEF {path} not readable: {error}")
        block = name = layer = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name, layer = key, words[1], None
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = key, words[0]
                continue
            try:
                if key == "END" and len(words) >= 2 and words[1] == name:
                    block = name = None
                elif block == "LAYER" and key == "WIDTH" and len(words) >= 3 and words[2] == ";":
                    widths.setdefault(name, float(words[1]))
                elif block == "VIA" and key == "LAYER":
                    layer = words[1]
                elif block == "VIA" and key == "RECT" and layer:
                    x1, y1, x2, y2 = [float(word) for word in words[-5:-1]]
                    vias[name] = union(vias.get(name), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif block == "MACRO" and key == "SIZE":
                    sizes.setdefault(name, (float(words[1]), float(words[3])))
            except (ValueError, IndexError):
                raise InputError(f"LEF {path} line {number} not understood: {line.strip()}")
    return widths, vias, sizes


def scaled(values, dbu):
    if isinstance(values, dict):
        return {key: scaled(value, dbu) for key, value in values.items()}
    if isinstance(values, tuple):
        return tuple(round(value * dbu) for value in values)
    return round(values * dbu)


def union(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


# DEF

def def_sections(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"DEF {path} not readable: {error}")
    header = {}
    for key, pattern in (("design", r"^\s*DESIGN\s+(\S+)\s*;"),
                         ("units", r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;"),
                         ("die", r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise InputError(f"{path} is not a DEF with one rectangular die: no {key.upper()} line")
        header[key] = match.groups()
    sections = {}
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if match:
            sections[name] = (int(match.group(1)), match.group(2))
        elif name in ("COMPONENTS", "NETS"):
            raise InputError(f"{path} has no complete {name} section")
    return header, sections


def statements(path, section, body, count):
    if '"' in body:
        raise InputError(f"{path}: quoted strings in {section} are not read")
    items = [part.split() for part in body.split(";")]
    items = [words for words in items if words]
    if len(items) != count or any(words[0] != "-" for words in items):
        raise InputError(f"{path}: {section} declares {count} entries and {len(items)} were read")
    return items


def def_vias(path, sections):
    vias = {}
    if "VIAS" not in sections:
        return vias
    count, body = sections["VIAS"]
    for words in statements(path, "VIAS", body, count):
        name = words[1]
        fields = option_groups(words[2:])
        box = None
        rule = {}
        for key, values in fields:
            if key in ("RECT", "POLYGON"):
                numbers = [int(value) for value in values[1:] if value not in ("(", ")") and not value.startswith("MASK")]
                xs, ys = numbers[0::2], numbers[1::2]
                box = union(box, (min(xs), min(ys), max(xs), max(ys)))
            else:
                rule[key] = list(values)
        if "CUTSIZE" in rule:
            box = generated_via(path, name, rule)
        if box is None:
            raise InputError(f"{path}: via {name} has no geometry")
        vias[name] = box
    return vias


def option_groups(words):
    groups = []
    for word in words:
        if word == "+":
            groups.append(None)
        elif groups and groups[-1] is None:
            groups[-1] = (word, [])
        elif groups:
            groups[-1][1].append(word)
    return [group for group in groups if group]


def generated_via(path, name, rule):
    try:
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise InputError(f"{path}: generated via {name} not understood")
    if "PATTERN" in rule:
        raise InputError(f"{path}: generated via {name} has a cut pattern, which is not read")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    box = None
    for enclose_x, enclose_y, shift_x, shift_y in ((bottom_x, bottom_y, offsets[0], offsets[1]),
                                                  (top_x, top_y, offsets[2], offsets[3])):
        box = union(box, (origin_x + shift_x - half_x - enclose_x, origin_y + shift_y - half_y - enclose_y,
                          origin_x + shift_x + half_x + enclose_x, origin_y + shift_y + half_y + enclose_y))
    return box


def def_rules(path, sections):
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    count, body = sections["NONDEFAULTRULES"]
    for words in statements(path, "NONDEFAULTRULES", body, count):
        widths = {}
        for key, values in option_groups(words[2:]):
            if key == "LAYER" and "WIDTH" in values:
                widths[values[0]] = int(values[values.index("WIDTH") + 1])
        rules[words[1]] = widths
    return rules


def components(path, sections):
    count, body = sections["COMPONENTS"]
    cells = {}
    for words in statements(path, "COMPONENTS", body, count):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                    raise InputError(f"{path}: placement of {words[1]} not understood")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        cells[words[1]] = (words[2], place)
    return cells


class Grid:
    def __init__(self, die, columns, rows):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns, self.rows = columns, rows

    def span(self, low, high, origin, extent, count):
        first = math.floor((low - origin) * count / extent)
        last = math.ceil((high - origin) * count / extent) - 1
        first = min(max(first, 0), count - 1)
        last = min(max(last, first), count - 1)
        return range(first, last + 1)

    def windows(self, box):
        return [(column, row)
                for column in self.span(box[0], box[2], self.x0, self.x1 - self.x0, self.columns)
                for row in self.span(box[1], box[3], self.y0, self.y1 - self.y0, self.rows)]


def oriented(box, orient):
    x1, y1, x2, y2 = box
    return {
        "N": (x1, y1, x2, y2),
        "S": (-x2, -y2, -x1, -y1),
        "FN": (-x2, y1, -x1, y2),
        "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2),
        "E": (y1, -x2, y2, -x1),
        "FW": (y1, x1, y2, x2),
        "FE": (-y2, -x2, -y1, -x1),
    }[orient]


def net_routing(path, words, widths, vias, rules):
    """Routed elements of one net and their boxes."""
    name = words[1]
    rule = None
    routing = []
    groups = option_groups(words[2:])
    for key, values in groups:
        if key == "NONDEFAULTRULE":
            rule = values[0]
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routing.append(values)
        elif key not in ("USE", "SOURCE", "WEIGHT"):
            raise InputError(f"{path}: net {name} has + {key}, which is not read")
    if rule is not None and rule not in rules:
        raise InputError(f"{path}: net {name} uses the undefined rule {rule}")

    elements = set()
    boxes = []

    def fail(detail):
        raise InputError(f"{path}: routing of net {name} not understood ({detail})")

    for values in routing:
        wires = [[]]
        for word in values:
            if word == "NEW":
                wires.append([])
            else:
                wires[-1].append(word)
        for wire in wires:
            if not wire:
                fail("empty wire")
            layer = wire[0]
            index = 1
            wire_rule = rule
            while index < len(wire) and wire[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if wire[index] == "STYLE":
                    fail("wire style")
                if wire[index] == "TAPERRULE":
                    wire_rule = wire[index + 1]
                    if wire_rule not in rules:
                        fail(f"undefined taper rule {wire_rule}")
                    index += 2
                else:
                    wire_rule = None
                    index += 1
            width = widths.get(layer) if wire_rule is None else rules[wire_rule].get(layer, widths.get(layer))
            point = None
            while index < len(wire):
                word = wire[index]
                if word == "MASK":
                    index += 2
                elif word == "(":
                    close = wire.index(")", index)
                    fields = wire[index + 1:close]
                    if len(fields) not in (2, 3) or point is None and "*" in fields[:2]:
                        fail("point")
                    x = point[0] if fields[0] == "*" else int(fields[0])
                    y = point[1] if fields[1] == "*" else int(fields[1])
                    extension = int(fields[2]) if len(fields) == 3 else None
                    if point is not None:
                        if width is None:
                            fail(f"no width for {layer}")
                        if point[0] != x and point[1] != y:
                            fail("diagonal wire")
                        ends = sorted([(point[0], point[1], point[2]), (x, y, extension)])
                        elements.add(("wire", layer, width) + ends[0] + ends[1])
                        start = width / 2 if ends[0][2] is None else ends[0][2]
                        stop = width / 2 if ends[1][2] is None else ends[1][2]
                        if ends[0][1] == ends[1][1]:
                            boxes.append((ends[0][0] - start, y - width / 2, ends[1][0] + stop, y + width / 2))
                        else:
                            boxes.append((x - width / 2, ends[0][1] - start, x + width / 2, ends[1][1] + stop))
                    point = (x, y, extension)
                    index = close + 1
                elif word == "RECT":
                    if point is None or wire[index + 1] != "(" or wire[index + 6] != ")":
                        fail("patch")
                    dx1, dy1, dx2, dy2 = (int(value) for value in wire[index + 2:index + 6])
                    box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                    elements.add(("rect", layer) + box)
                    boxes.append(box)
                    index += 7
                elif word == "VIRTUAL":
                    if wire[index + 1] != "(" or wire[index + 4] != ")":
                        fail("virtual point")
                    point = (int(wire[index + 2]), int(wire[index + 3]), None)
                    index += 5
                else:
                    if point is None or word not in vias:
                        fail(f"unknown via or word {word}")
                    orient = "N"
                    if index + 1 < len(wire) and wire[index + 1] in ORIENTS:
                        orient = wire[index + 1]
                        index += 1
                    elements.add(("via", word, orient, point[0], point[1]))
                    x1, y1, x2, y2 = oriented(vias[word], orient)
                    boxes.append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                    index += 1
    return elements, boxes


def read_def(path, lef_widths, lef_vias, columns, rows):
    try:
        return parse_def(path, lef_widths, lef_vias, columns, rows)
    except (ValueError, IndexError) as error:
        raise InputError(f"{path} not understood: {error}")


def parse_def(path, lef_widths, lef_vias, columns, rows):
    header, sections = def_sections(path)
    dbu = int(header["units"][0])
    die = tuple(int(value) for value in header["die"])
    vias = scaled(lef_vias, dbu)
    vias.update(def_vias(path, sections))
    widths = scaled(lef_widths, dbu)
    rules = def_rules(path, sections)
    grid = Grid(die, columns, rows)

    nets = {}
    count, body = sections["NETS"]
    for words in statements(path, "NETS", body, count):
        elements, boxes = net_routing(path, words, widths, vias, rules)
        digest = hashlib.blake2b(repr(sorted(elements, key=repr)).encode(), digest_size=16).digest()
        touched = set()
        for box in boxes:
            touched.update(grid.windows(box))
        nets[words[1]] = (digest, frozenset(touched), bool(elements))

    special = sections.get("SPECIALNETS", (0, ""))
    return {
        "design": header["design"][0],
        "dbu": dbu,
        "die": die,
        "cells": components(path, sections),
        "nets": nets,
        "special": hashlib.blake2b(special[1].encode(), digest_size=16).hexdigest(),
    }


# Sign-off DRC windows

def window_files(folder, design):
    pattern = re.compile(r"window(\d+)\.gds$")
    for candidate in (folder, os.path.join(folder, "drc"), os.path.join(folder, design, "drc")):
        if os.path.isdir(candidate):
            found = sorted((int(match.group(1)), os.path.join(candidate, name))
                           for name in os.listdir(candidate) for match in [pattern.match(name)] if match)
            if found:
                return candidate, [path for _, path in found]
    if not os.path.isdir(folder):
        raise InputError(f"DRC run folder {folder} not found")
    raise InputError(f"DRC run folder {folder} holds no window*.gds files (nor do drc or {design}/drc below it)")


def name_window(path, die_um, columns, rows, halo, min_share, min_margin):
    """Window of one DRC window GDS, or None and the reason."""
    import klayout.db as db
    import numpy as np

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return path, None, f"not readable: {error}"
    if len(layout.top_cells()) != 1:
        return path, None, f"{len(layout.top_cells())} top cells"
    top = layout.top_cell()
    if layout.cells() > 1:
        top.flatten(True)

    limit = SMALL_SHAPE_UM / layout.dbu
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            box = shape.bbox()
            if box.width() < limit and box.height() < limit:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        return path, None, "no shapes smaller than 3 um"

    # A window file holds whole shapes that reach the window or a halo of
    # about 0.7 um around it, and now and then a stray cell several um out.
    # The centre of the small shapes' extent can land in a neighbour where
    # one side of a window is empty, so the file is named after the window
    # whose halo box touches the largest share of its small shapes instead,
    # and only when that share is high and clearly ahead of the next.
    shapes = np.array(boxes, dtype=float) * layout.dbu
    x0, y0, x1, y1 = die_um
    width, height = (x1 - x0) / columns, (y1 - y0) / rows
    centre_columns = np.floor(((shapes[:, 0] + shapes[:, 2]) / 2 - x0) / width).astype(int)
    centre_rows = np.floor(((shapes[:, 1] + shapes[:, 3]) / 2 - y0) / height).astype(int)
    candidates = {(column, row) for column, row in zip(centre_columns.tolist(), centre_rows.tolist())
                  if 0 <= column < columns and 0 <= row < rows}
    shares = []
    for column, row in candidates:
        left, bottom = x0 + column * width - halo, y0 + row * height - halo
        right, top_edge = x0 + (column + 1) * width + halo, y0 + (row + 1) * height + halo
        touching = ((shapes[:, 0] <= right) & (shapes[:, 2] >= left)
                    & (shapes[:, 1] <= top_edge) & (shapes[:, 3] >= bottom))
        shares.append((float(touching.mean()), (column, row)))
    if not shares:
        return path, None, "no small shape on the die"
    shares.sort(reverse=True)
    best, window = shares[0]
    runner_up = shares[1][0] if len(shares) > 1 else 0.0
    detail = (best, runner_up, len(shapes))
    if best < min_share:
        return path, None, f"best window {label(window)} touches only {best:.1%} of {len(shapes)} small shapes"
    if best - runner_up < min_margin:
        return path, None, (f"windows {label(window)} and {label(shares[1][1])} touch {best:.1%} and "
                            f"{runner_up:.1%} of {len(shapes)} small shapes")
    return path, window, detail


# Report

def label(window):
    return f"{window[0]},{window[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--result", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--runs", nargs="*", default=[], help="sign-off DRC folders or sign-off output folders")
    parser.add_argument("--columns", type=int, default=33)
    parser.add_argument("--rows", type=int, default=21)
    parser.add_argument("--halo", type=float, default=1.0, help="um around a window when naming its file")
    parser.add_argument("--min-share", type=float, default=0.9)
    parser.add_argument("--min-margin", type=float, default=0.02)
    parser.add_argument("--fill-cells", default=r"^FILLER", help="masters counted as fill")
    parser.add_argument("--require-all", action="store_true", help="fail unless every ECO window was checked")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status, message):
        say(message)
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(status)

    try:
        widths, vias, sizes = read_lefs(args.lef)
        if not widths:
            raise InputError("no layer widths in the LEFs; the technology LEF must be among them")

        with ProcessPoolExecutor(max_workers=max(1, min(args.threads, 2))) as pool:
            jobs = [pool.submit(read_def, path, widths, vias, args.columns, args.rows)
                    for path in (args.start, args.result)]
            start, result = (job.result() for job in jobs)
    except InputError as error:
        finish(1, f"FAIL eco_drc_windows: {error}")

    if start["die"] != result["die"] or start["dbu"] != result["dbu"]:
        finish(1, "FAIL eco_drc_windows: the two DEFs differ in die or units")
    grid = Grid(result["die"], args.columns, args.rows)
    sizes = scaled(sizes, result["dbu"])
    fill = re.compile(args.fill_cells)

    # New and removed cells
    new_cells = sorted(set(result["cells"]) - set(start["cells"]))
    removed_cells = sorted(set(start["cells"]) - set(result["cells"]))
    moved_cells = sorted(name for name in set(result["cells"]) & set(start["cells"])
                         if result["cells"][name] != start["cells"][name])

    def cell_windows(name, cell):
        master, place = cell
        if place is None:
            finish(1, f"FAIL eco_drc_windows: cell {name} is not placed")
        if master not in sizes:
            finish(1, f"FAIL eco_drc_windows: no LEF gives the size of {master} ({name})")
        x, y, orient = place
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return grid.windows((x, y, x + width, y + height))

    holds = defaultdict(lambda: {"cells": 0, "fill": 0, "nets": 0})
    for name in new_cells + moved_cells:
        for window in cell_windows(name, result["cells"][name]):
            holds[window]["fill" if fill.search(result["cells"][name][0]) else "cells"] += 1
    new_fill = sum(1 for name in new_cells if fill.search(result["cells"][name][0]))
    removed_fill = sum(1 for name in removed_cells if fill.search(start["cells"][name][0]))

    # Rerouted nets
    rerouted = sorted(name for name, (digest, _, _) in result["nets"].items()
                      if name not in start["nets"] or start["nets"][name][0] != digest)
    added_nets = [name for name in rerouted if name not in start["nets"]]
    removed_nets = [name for name in start["nets"] if name not in result["nets"]]
    unrouted = [name for name in rerouted if not result["nets"][name][2]]
    net_names = defaultdict(list)
    for name in rerouted:
        for window in result["nets"][name][1]:
            holds[window]["nets"] += 1
            net_names[window].append(name)
    eco_windows = sorted(holds)

    # Windows that only lost shapes
    lost = set()
    for name in removed_cells:
        lost.update(cell_windows(name, start["cells"][name]))
    for name in removed_nets + [name for name in rerouted if name in start["nets"]]:
        lost.update(start["nets"][name][1])
    lost = sorted(lost - set(eco_windows))

    die_um = tuple(value / result["dbu"] for value in result["die"])
    say(f"start   {args.start}")
    say(f"result  {args.result}")
    say(f"grid    {args.columns} x {args.rows} windows of {(die_um[2] - die_um[0]) / args.columns:.3f} x "
        f"{(die_um[3] - die_um[1]) / args.rows:.3f} um on a die of {die_um[2] - die_um[0]:.3f} x "
        f"{die_um[3] - die_um[1]:.3f} um")
    say()
    say(f"new cells      {len(new_cells)} ({new_fill} of them fill)")
    say(f"removed cells  {len(removed_cells)} ({removed_fill} of them fill)")
    say(f"moved cells    {len(moved_cells)}, counted with the new cells")
    say(f"rerouted nets  {len(rerouted)} ({len(added_nets)} only in the result, {len(unrouted)} without routing)")
    say(f"removed nets   {len(removed_nets)}")
    say("special nets   " + ("the same in both" if start["special"] == result["special"]
                             else "differ, and their windows are not counted"))
    say(f"ECO windows    {len(eco_windows)}")
    say(f"windows that only lost cells or wires  {len(lost)}" + (": " + " ".join(map(label, lost)) if lost else ""))

    # Windows checked by each run
    checked = defaultdict(list)
    runs = []
    try:
        for folder in args.runs:
            drc_dir, files = window_files(folder, result["design"])
            runs.append((folder, drc_dir, files))
    except InputError as error:
        finish(1, f"FAIL eco_drc_windows: {error}")
    failures = []
    for index, (folder, drc_dir, files) in enumerate(runs, 1):
        with ProcessPoolExecutor(max_workers=max(1, args.threads)) as pool:
            named = list(pool.map(name_window, files, [die_um] * len(files), [args.columns] * len(files),
                                  [args.rows] * len(files), [args.halo] * len(files),
                                  [args.min_share] * len(files), [args.min_margin] * len(files)))
        windows = {}
        for path, window, detail in named:
            if window is None:
                failures.append(f"{path} can't be named: {detail}")
                continue
            if window in windows:
                failures.append(f"{path} and {windows[window][0]} both name window {label(window)}")
            windows[window] = (path, detail)
        for window in windows:
            checked[window].append(index)
        shares = [detail for _, detail in windows.values()]
        eco_here = sum(1 for window in eco_windows if window in windows)
        say()
        say(f"run {index}  {drc_dir}")
        say(f"  {len(files)} window files, {len(windows)} windows named, {eco_here} of the "
            f"{len(eco_windows)} ECO windows")
        if shares:
            say(f"  naming: each window box touches at least {min(share[0] for share in shares):.1%} of its file's "
                f"small shapes, and at least {min(share[0] - share[1] for share in shares):.1%} more than the next")

    say()
    say("window  cells  fill  nets  runs")
    for window in eco_windows:
        counts = holds[window]
        seen = ",".join(str(run) for run in checked.get(window, [])) if runs else "-"
        say(f"{label(window):7} {counts['cells']:5} {counts['fill']:5} {counts['nets']:5}  {seen or 'none'}")

    if failures:
        for failure in failures:
            say(f"error: {failure}")
        finish(1, f"FAIL eco_drc_windows: {len(failures)} window files can't be named or name a window twice")
    if not runs:
        finish(0, f"eco_drc_windows: {len(eco_windows)} ECO windows, no DRC run given")

    unchecked = [window for window in eco_windows if window not in checked]
    say()
    say(f"checked    {len(eco_windows) - len(unchecked)} of {len(eco_windows)} ECO windows by at least one run")
    say("unchecked  " + (" ".join(label(window) for window in unchecked) or "none"))
    for window in unchecked:
        names = net_names[window]
        say(f"  {label(window)}: {holds[window]['cells']} cells, nets " + (" ".join(names[:8]) or "none")
            + (f" and {len(names) - 8} more" if len(names) > 8 else ""))
    if unchecked and args.require_all:
        finish(1, f"FAIL eco_drc_windows: {len(unchecked)} of {len(eco_windows)} ECO windows were not checked")
    verdict = "PASS" if args.require_all else "eco_drc_windows:"
    finish(0, f"{verdict} {len(eco_windows) - len(unchecked)} of {len(eco_windows)} ECO windows checked "
              f"by {len(runs)} run{'s' if len(runs) != 1 else ''}")


if __name__ == "__main__":
    main()
