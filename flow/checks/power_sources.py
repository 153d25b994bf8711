#!/usr/bin/env python3
# Power source points on the M7 straps: written from the routed DEF, and checked

import argparse
import math
import os
import re
import sys
import tomllib

PITCH = 50.0
OFFSET = 25.0
LAYER = "M7"
TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL power_sources: {message}")
    sys.exit(1)


def read_def(path):
    """Units, core box and the supply nets' M7 rectangles, all in um."""
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    scale = 1.0 / int(units.group(1))

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        fail(f"no ROW in {path}")
    x_low = min(int(x) for x, *_ in rows) * scale
    y_low = min(int(y) for _, y, *_ in rows) * scale
    x_high = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) * scale
    row_ys = sorted({int(y) for _, y, *_ in rows})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0
    y_high = (row_ys[-1] + row_height) * scale

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"no SPECIALNETS in {path}")
    straps = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
        if use not in ("POWER", "GROUND"):
            continue
        straps[tokens[1]] = wire_rectangles(tokens, scale)
    return (x_low, y_low, x_high, y_high), straps


def wire_rectangles(tokens, scale):
    """M7 rectangles of one special net: its paths and RECT shapes."""
    rectangles = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            width = int(tokens[index + 2]) * scale
            index += 3
            while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            while index < len(tokens) and tokens[index] not in ("NEW", "+", "-"):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0]) * scale
                    y = points[-1][1] if values[1] == "*" else int(values[1]) * scale
                    points.append((x, y))
                    index = close + 1
                else:
                    index += 1
            if layer != LAYER:
                continue
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2.0
                if x0 == x1:
                    rectangles.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                elif y0 == y1:
                    rectangles.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        elif token == "RECT" and tokens[index + 1] == LAYER:
            numbers = [int(value) * scale for value in tokens[index + 2:index + 10] if value not in ("(", ")")]
            x0, y0, x1, y1 = numbers[:4]
            rectangles.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 8
        else:
            index += 1
    return rectangles


def on_strap(rectangles, x, y):
    return any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
               for x0, y0, x1, y1 in rectangles)


def lattice_sites(core, origin_x, origin_y):
    x_low, y_low, x_high, y_high = core
    first_x = origin_x + math.ceil((x_low - origin_x - TOLERANCE) / PITCH) * PITCH
    first_y = origin_y + math.ceil((y_low - origin_y - TOLERANCE) / PITCH) * PITCH
    sites = []
    x = first_x
    while x <= x_high + TOLERANCE:
        y = first_y
        while y <= y_high + TOLERANCE:
            sites.append((round(x, 3), round(y, 3)))
            y += PITCH
        x += PITCH
    return sites


def supply_names(straps):
    names = {}
    for name in straps:
        upper = name.upper()
        if upper.startswith("VDD"):
            names["VDD"] = name
        elif upper.startswith("VSS"):
            names["VSS"] = name
    if set(names) != {"VDD", "VSS"}:
        fail(f"supply nets {sorted(straps)} are not one VDD and one VSS")
    return names["VDD"], names["VSS"]


def read_bump_origin(settings_path):
    with open(settings_path) as handle:
        text = handle.read()
    pitch = re.search(r"^set\s+bump_pitch\s+(\S+)", text, re.M)
    origin = re.search(r"^set\s+bump_origin\s+\{(\S+)\s+(\S+)\}", text, re.M)
    if not pitch or not origin:
        fail(f"no bump_pitch or bump_origin in {settings_path}")
    if abs(float(pitch.group(1)) - PITCH) > TOLERANCE:
        fail(f"bump pitch {pitch.group(1)} in {settings_path}, the lattice is {PITCH} um")
    return float(origin.group(1)), float(origin.group(2))


def write(arguments):
    core, straps = read_def(arguments.defin)
    vdd, vss = supply_names(straps)
    origin_x, origin_y = read_bump_origin(arguments.settings)
    lattices = {vdd: (core[0] + origin_x, core[1] + origin_y),
                vss: (core[0] + origin_x + OFFSET, core[1] + origin_y + OFFSET)}

    source = os.path.relpath(arguments.defin)
    if source.startswith(".."):
        source = os.path.abspath(arguments.defin)
    lines = [f"# Power source points on the {LAYER} straps, stand-ins for the bumps.",
             f"# Written by flow/checks/power_sources.py from {source}; do not edit.",
             "", "[power]"]
    for net, (x0, y0) in lattices.items():
        points = lattice_sites(core, x0, y0)
        missing = [site for site in points if not on_strap(straps[net], *site)]
        if missing:
            fail(f"{len(missing)} {net} lattice points have no {net} strap under them, such as {missing[0]}")
        rows = ",\n".join(f'  ["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n{rows},\n]")
        print(f"{net}: {len(points)} points from ({x0:.3f}, {y0:.3f})", file=sys.stderr)
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def read_sources(config_path, root):
    """power.sources from a sign-off configuration and the files it includes."""
    sources = {}
    pending = [config_path]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        full = path if os.path.isabs(path) else os.path.join(root, path)
        if not os.path.isfile(full):
            fail(f"{full} not found")
        with open(full, "rb") as handle:
            try:
                config = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{full}: {error}")
        include = config.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        for net, points in config.get("power", {}).get("sources", {}).items():
            sources.setdefault(net, []).extend(points)
    return sources


def check(arguments):
    core, straps = read_def(arguments.defin)
    vdd, vss = supply_names(straps)
    sources = read_sources(arguments.config, arguments.root)
    for net in (vdd, vss):
        if not sources.get(net):
            fail(f"no power source for {net} in {arguments.config}")
    unknown = sorted(set(sources) - {vdd, vss})
    if unknown:
        fail(f"sources for nets the layout has not: {unknown}")

    faults = []
    points = {}
    for net in (vdd, vss):
        points[net] = []
        for entry in sources[net]:
            if len(entry) != 3 or entry[0] != LAYER:
                faults.append(f"{net} point {entry} is not on {LAYER}")
                continue
            x, y = float(entry[1]), float(entry[2])
            points[net].append((x, y))
            if not on_strap(straps[net], x, y):
                faults.append(f"{net} point ({x:.3f}, {y:.3f}) is on no {net} {LAYER} strap")

    # The VDD lattice is taken from its own lowest point, VSS must sit half
    # a pitch off it in both directions.
    def residue(value, origin):
        remainder = (value - origin) % PITCH
        return min(remainder, PITCH - remainder)

    origin_x = min(x for x, _ in points[vdd])
    origin_y = min(y for _, y in points[vdd])
    origins = {vdd: (origin_x, origin_y), vss: (origin_x + OFFSET, origin_y + OFFSET)}
    for net, (x0, y0) in origins.items():
        for x, y in points[net]:
            if residue(x, x0) > TOLERANCE or residue(y, y0) > TOLERANCE:
                faults.append(f"{net} point ({x:.3f}, {y:.3f}) is off the lattice through ({x0:.3f}, {y0:.3f})")
        given = {(round(x, 3), round(y, 3)) for x, y in points[net]}
        wanted = set(lattice_sites(core, x0, y0))
        for site in sorted(wanted - given):
            faults.append(f"{net} lattice point {site} in the core has no source")
        if len(given) != len(points[net]):
            faults.append(f"{net} has {len(points[net]) - len(given)} repeated points")
        print(f"{net}: {len(points[net])} points, lattice through ({x0:.3f}, {y0:.3f}), "
              f"{len(wanted)} lattice points in the core, {len(straps[net])} {LAYER} shapes")

    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um")
    if faults:
        for line in faults[:20]:
            print(f"  {line}")
        fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''} in the points")
    print(f"PASS power_sources: {len(points[vdd])} VDD and {len(points[vss])} VSS points on the {LAYER} straps, "
          f"{PITCH:g} um lattice, VSS offset {OFFSET:g} um")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("defin", metavar="DEF")
    writer.add_argument("settings")
    writer.add_argument("-o", "--output")
    checker = commands.add_parser("check")
    checker.add_argument("defin", metavar="DEF")
    checker.add_argument("config")
    checker.add_argument("--root", default=".")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
