#!/usr/bin/env python3
"""Hand-off views of the final layout against those of an earlier release."""

import argparse
import filecmp
import fnmatch
import itertools
import os
import pathlib
import re
import sys


def lef_sections(path):
    """Pin shapes, obstructions and size of an abstract."""
    text = path.read_text()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, flags=re.M | re.S):
        pins[match.group(1)] = re.sub(r"\s+", " ", match.group(2)).strip()
    if len(pins) != len(re.findall(r"^\s*PIN \S+\s*$", text, flags=re.M)):
        raise ValueError(f"{path}: a PIN block without its END line")
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, flags=re.M | re.S)
    size = re.search(r"^\s*SIZE (.*?);", text, flags=re.M)
    return pins, obstruction.group(1) if obstruction else None, size.group(1) if size else None


def def_outline(path):
    """DIEAREA of a DEF, with its units."""
    units = area = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = line.split()[3]
            elif line.startswith("DIEAREA"):
                area = " ".join(line.split()[1:]).rstrip(" ;")
            elif line.startswith(("PINS ", "COMPONENTS ")):
                break
    return f"{area} at {units} units a micron" if area and units else None


def def_pins(path):
    """Placed pins of a DEF, name to its text without the net."""
    pins = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                continue
            if inside and line.startswith("END PINS"):
                break
            if not inside:
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"- (\S+) \+ NET \S+ (.*)", text)
                if match:
                    pins[match.group(1)] = match.group(2)
    return pins


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|[{}();:,]|(?:[^\s{}();:,"\\/]|/(?!\*))+|\s+|.', re.S)
PUNCTUATION = set("{}();:,")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
AXIS_NAMES = {"input_net_transition": "tr", "total_output_net_capacitance": "load",
              "related_pin_transition": "rel_tr", "constrained_pin_transition": "con_tr"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0].strip('"') if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_library(path):
    """The library group of a Liberty file, with its nested groups."""
    tokens = []
    lines = []
    line = 1
    for token in LIBERTY_TOKEN.findall(path.read_text()):
        if token in ('"', "\\"):
            raise ValueError(f"{path}:{line}: unexpected {token!r}")
        if not (token.startswith("/*") or token.isspace() or token.startswith("\\")):
            tokens.append(token)
            lines.append(line)
        line += token.count("\n")
    tokens.append("")
    lines.append(line)
    position = 0

    def fail(message):
        raise ValueError(f"{path}:{lines[position]}: {message}")

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if token == "" or (expected is not None and token != expected):
            fail(f"{expected or 'more'!r} expected, {token or 'end of file'!r} found")
        position += 1
        return token

    def until(end):
        found = []
        while tokens[position] != end:
            if tokens[position] in ("{", "}", "(", ")", ";") or tokens[position] == "":
                fail(f"{end!r} expected, {tokens[position] or 'end of file'!r} found")
            token = take()
            if token != ",":
                found.append(token)
        take(end)
        return found

    def body(group):
        while True:
            word = take()
            if word == "}":
                return group
            if word in PUNCTUATION:
                fail(f"{word!r} where a name was expected in {group.kind}")
            if tokens[position] == ":":
                take(":")
                group.attributes[word] = " ".join(until(";")).strip('"')
                continue
            take("(")
            found = until(")")
            if tokens[position] == "{":
                take("{")
                group.groups.append(body(Group(word, found)))
                continue
            if tokens[position] == ";":
                take(";")
            group.complex.setdefault(word, []).append(found)

    library = Group(take("library"), [])
    take("(")
    library.arguments = until(")")
    take("{")
    body(library)
    if tokens[position] != "":
        fail("text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.strip('"').replace(" ", "").split(",") if value]


def index_points(text, where):
    points = numbers(text)
    if not points or any(later <= earlier for earlier, later in zip(points, points[1:])):
        raise ValueError(f"{where}: index {text} does not rise")
    return points


def liberty_model(path, top):
    """Pin attributes and timing groups of a Liberty model.

    Arcs are keyed by pin, related pin, timing type and sdf_cond, each a list
    of timing groups. A group maps its table names to (axes, values), with
    axes a list of (variable, points) and the values flat, row by row, in ps.
    """
    library = liberty_library(path)
    unit = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns)", library.attributes.get("time_unit", ""))
    if not unit:
        raise ValueError(f"{path}: time_unit {library.attributes.get('time_unit')!r} not read")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2) == "ns" else 1.0)

    templates = {}
    for template in library.children("lu_table_template"):
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            index = template.complex.get(f"index_{number}")
            if variable is None and index is None:
                break
            if variable is None or index is None:
                raise ValueError(f"{path}: template {template.name()} has variable_{number} without its index")
            axes.append((variable, index_points(index[0][0], f"{path}: template {template.name()}")))
        templates[template.name()] = axes

    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise ValueError(f"{path}: no single cell {top}")

    def pins(group):
        for child in group.groups:
            if child.kind == "bus":
                if child.children("timing"):
                    raise ValueError(f"{path}: timing group on bus {child.name()} not read")
                yield from pins(child)
            elif child.kind == "pin":
                yield child

    arcs = {}
    attributes = {}
    for pin in pins(cells[0]):
        name = pin.name()
        attributes[name] = {key: pin.attributes[key] for key in
                            ("direction", "capacitance", "max_transition", "max_capacitance")
                            if key in pin.attributes}
        for timing in pin.children("timing"):
            key = (name, timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "-"),
                   timing.attributes.get("sdf_cond", "-"))
            where = f"{path}: {' '.join(key[:3])}"
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise ValueError(f"{where}: {table.kind} group not read")
                if table.name() == "scalar":
                    axes = []
                elif table.name() in templates:
                    axes = list(templates[table.name()])
                else:
                    raise ValueError(f"{where}: template {table.name()} not defined")
                for number in range(len(axes)):
                    own = table.complex.get(f"index_{number + 1}")
                    if own:
                        axes[number] = (axes[number][0], index_points(own[0][0], where))
                values = [value * scale for row in table.complex.get("values", []) for text in row
                          for value in numbers(text)]
                size = 1
                for _, points in axes:
                    size *= len(points)
                if not values:
                    raise ValueError(f"{where}: empty {table.kind} table")
                if len(values) != size:
                    raise ValueError(f"{where}: {table.kind} holds {len(values)} values for a "
                                     f"{'x'.join(str(len(points)) for _, points in axes)} template")
                tables[table.kind] = (axes, values)
            if not tables:
                raise ValueError(f"{where}: timing group without tables")
            arcs.setdefault(key, []).append(tables)
    return arcs, attributes, library.attributes.get("capacitive_load_unit")


def table_value(axes, values, point):
    """A table at any point, linear between index points and beyond the last two, as a timer reads it."""
    weights = [(0, 1.0)]
    for (_, points), x in zip(axes, point):
        if len(points) == 1:
            steps = [(0, 1.0)]
        else:
            low = min(len(points) - 2, sum(1 for value in points[1:-1] if value <= x))
            fraction = (x - points[low]) / (points[low + 1] - points[low])
            steps = [(low, 1.0 - fraction), (low + 1, fraction)]
        weights = [(offset * len(points) + index, weight * part) for offset, weight in weights for index, part in steps]
    return sum(values[offset] * weight for offset, weight in weights)


def table_change(old, new):
    """Largest change of a table, signed, and where it lies, or None and the reason it can't be compared.

    The model writer picks each arc's index points anew, so both tables are
    taken at every point of either grid. Between those points both tables are
    linear on each axis, which puts the largest change over the whole range on
    one of them.
    """
    old_axes, old_values = old
    new_axes, new_values = new
    if [variable for variable, _ in old_axes] != [variable for variable, _ in new_axes]:
        return None, "index variables differ"
    grids = [sorted(set(old_points) | set(new_points)) for (_, old_points), (_, new_points) in zip(old_axes, new_axes)]
    worst = None
    for point in itertools.product(*grids):
        change = table_value(new_axes, new_values, point) - table_value(old_axes, old_values, point)
        if worst is None or abs(change) > abs(worst[0]):
            worst = (change, point)
    place = " ".join(f"{AXIS_NAMES.get(variable, variable)}={value:g}"
                     for (variable, _), value in zip(new_axes, worst[1]))
    return worst[0], place or "scalar"


def group_change(old, new):
    """Largest change over the tables of two timing groups, as (change, table, place), or (None, reason)."""
    if set(old) != set(new):
        return None, f"tables differ ({' '.join(sorted(set(old) ^ set(new)))})"
    worst = None
    for name in TABLES:
        if name not in old:
            continue
        change, place = table_change(old[name], new[name])
        if change is None:
            return None, f"{name}: {place}"
        if worst is None or abs(change) > abs(worst[0]):
            worst = (change, name, place)
    return worst


def arc_change(old_groups, new_groups):
    """Largest change of an arc over its timing groups, as (change, table, place), or (None, reason)."""
    if len(old_groups) != len(new_groups):
        return None, f"{len(old_groups)} timing groups before, {len(new_groups)} now"
    worst = None
    # Each new group is set against the old group of the same arc that it is
    # closest to, since the writer may order them anew.
    for group in new_groups:
        changes = [group_change(old, group) for old in old_groups]
        compared = [change for change in changes if change[0] is not None]
        if not compared:
            return changes[0]
        closest = min(compared, key=lambda change: abs(change[0]))
        if worst is None or abs(closest[0]) > abs(worst[0]):
            worst = closest
    return worst


def read_changed(path):
    """Lines of a file of changed arcs, as (line number, patterns, cause), and the lines not read."""
    entries = []
    errors = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 3)
        if len(fields) < 4:
            errors.append(f"{path}:{number}: not 'pin related-pin timing-type cause': {text}")
            continue
        # Brackets are literal, so that apb_prdata[*] means every bit of the bus.
        patterns = tuple(field.replace("[", "[[]") for field in fields[:3])
        entries.append((number, patterns, fields[3]))
    return entries, errors


def natural(key):
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", field)] for field in key]


def table_lines(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def gds_same_but_dates(first, second):
    """Two GDS files equal record by record once the dates of the library and its structures are cleared."""
    a, b = bytearray(first.read_bytes()), bytearray(second.read_bytes())
    if len(a) != len(b):
        return False
    for data in (a, b):
        at = 0
        while at + 4 <= len(data):
            length = int.from_bytes(data[at:at + 2], "big")
            if length < 4:
                break
            if data[at + 2] in (0x01, 0x05):
                data[at + 4:at + length] = bytes(length - 4)
            at += length
    return a == b


def shown(path):
    """A path inside the checkout relative to it; one outside by its own name only."""
    text = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return text[len(here):] if text.startswith(here) else f"{os.path.basename(text)} (outside the checkout)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("current", type=pathlib.Path)
    parser.add_argument("--top", default="hyrrokkin_lz")
    parser.add_argument("--models", default="slow fast")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--changed", type=pathlib.Path,
                        help="arcs through changed logic, one a line: pin related-pin timing-type cause "
                             "(fnmatch patterns with * and ?, brackets literal, # comments)")
    parser.add_argument("--same-tile", action="store_true",
                        help="fail on any change of the abstract's pins, size or pin order, the DEF's pins or the bumps")
    parser.add_argument("--limit-ps", type=float, default=5.0,
                        help="largest change of any other arc at any corner (default 5)")
    parser.add_argument("--same-files", nargs="*", default=[],
                        help="views that must be byte for byte those of the reference")
    args = parser.parse_args()

    lines = [f"reference {shown(args.reference)}", f"current   {shown(args.current)}"]
    summary = list(lines)
    report = list(lines)
    faults = []
    offences = 0

    def note(line):
        summary.append(line)
        report.append(line)

    def view(name):
        reference = args.reference / name
        current = args.current / name
        missing = [path for path in (reference, current) if not path.is_file()]
        faults.extend(f"{shown(path)} missing" for path in missing)
        return (reference, current) if not missing else (None, None)

    def order(old, new):
        common = set(old) & set(new)
        old_order = [name for name in old if name in common]
        new_order = [name for name in new if name in common]
        moved = next((index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b), None)
        return "same" if moved is None else f"differs from pin {moved + 1} ({old_order[moved]} -> {new_order[moved]})"

    changed = []
    if args.changed:
        if args.changed.is_file():
            changed, errors = read_changed(args.changed)
            faults.extend(errors)
        else:
            faults.append(f"{shown(args.changed)} missing")

    # Abstract
    reference, current = view(f"{args.top}.lef")
    if reference:
        old_pins, old_obstruction, old_size = lef_sections(reference)
        new_pins, new_obstruction, new_size = lef_sections(current)
        if not old_pins or not new_pins or old_obstruction is None or new_obstruction is None:
            faults.append("abstract: no pins or no obstruction section read")
        moved = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
        if args.same_tile and (moved or old_size != new_size or order(old_pins, new_pins) != "same"):
            faults.append("abstract: pins, pin order or size differ from the reference tile")
        note(f"abstract: {len(new_pins)} pins, {len(moved)} differ"
             f"{': ' + ' '.join(moved[:10]) if moved else ''}; pin order {order(old_pins, new_pins)}; size "
             f"{'same' if old_size == new_size else f'{old_size} -> {new_size}'}; obstructions "
             f"{'same' if old_obstruction == new_obstruction else 'differ'}")

    # Pin list of the layout
    reference, current = view(f"{args.top}.def")
    if reference:
        old_outline = def_outline(reference)
        new_outline = def_outline(current)
        if old_outline is None or new_outline is None:
            faults.append("DEF: no DIEAREA or UNITS line read")
        elif args.same_tile and old_outline != new_outline:
            faults.append("DEF: outline differs from the reference tile")
        note(f"outline: {new_outline}, {'same' if old_outline == new_outline else f'was {old_outline}'}")
        old_pins = def_pins(reference)
        new_pins = def_pins(current)
        if not old_pins or not new_pins:
            faults.append("DEF: no PINS section read")
        moved = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
        if args.same_tile and (moved or order(old_pins, new_pins) != "same"):
            faults.append("DEF: pins or pin order differ from the reference tile")
        note(f"pins: {len(new_pins)} in the DEF, {len(moved)} differ"
             f"{': ' + ' '.join(moved[:10]) if moved else ''}; pin order {order(old_pins, new_pins)}")

    # Bumps
    reference, current = view(f"{args.top}_bumps.toml")
    if reference:
        same = reference.read_bytes() == current.read_bytes()
        if args.same_tile and not same:
            faults.append("bump list differs from the reference tile")
        note(f"bump list: {'same' if same else 'differs'}")

    # Timing models
    matches = {number: 0 for number, _, _ in changed}
    if not args.models.split():
        faults.append("no model corners given")
    models_read = 0
    for corner in args.models.split():
        reference, current = view(f"{args.top}_{corner}.lib")
        if not reference:
            continue
        try:
            old_arcs, old_attributes, old_load_unit = liberty_model(reference, args.top)
            new_arcs, new_attributes, new_load_unit = liberty_model(current, args.top)
        except (ValueError, IndexError) as error:
            faults.append(f"{corner} model: {error}")
            continue
        if not old_arcs or not new_arcs:
            faults.append(f"{corner} model: no timing groups read")
            continue
        if old_load_unit != new_load_unit:
            faults.append(f"{corner} model: capacitive_load_unit {old_load_unit} -> {new_load_unit}")
            continue
        models_read += 1

        # Every arc, with its change and the line of the changed list that names it
        rows = []
        for key in sorted(set(old_arcs) | set(new_arcs), key=natural):
            if key not in new_arcs:
                change, table, place, state = None, "-", "-", "removed"
            elif key not in old_arcs:
                change, table, place, state = None, "-", "-", "added"
            else:
                result = arc_change(old_arcs[key], new_arcs[key])
                if result[0] is None:
                    change, table, place, state = None, "-", result[1], "error"
                else:
                    change, table, place = result
                    state = "over" if round(abs(change), 6) > args.limit_ps else "within"
            cause = None
            for number, patterns, text in changed:
                if all(fnmatch.fnmatchcase(field, pattern) for field, pattern in zip(key, patterns)):
                    matches[number] += 1
                    cause = cause or text
            if cause and state in ("within", "over"):
                state = "listed"
            rows.append((key, change, table, place, state, cause))

        counts = {state: sum(1 for row in rows if row[4] == state)
                  for state in ("within", "over", "listed", "added", "removed", "error")}
        offenders = [row for row in rows if row[4] in ("over", "error") or (row[4] in ("added", "removed")
                                                                              and not row[5])]
        untouched = [row for row in rows if row[4] in ("within", "over")]
        worst = max(untouched, key=lambda row: abs(row[1]), default=None)
        attribute_changes = sorted(name for name in set(old_attributes) | set(new_attributes)
                                   if old_attributes.get(name) != new_attributes.get(name))

        def describe(row):
            key, change, table, place, state, cause = row
            shift = f"{change:+.2f} ps" if change is not None else ("not compared" if state == "error" else state)
            where = f" ({table} at {place})" if change is not None else (f", {place}" if place != "-" else "")
            return f"{' '.join(key[:3])}{' early' if key[3] != '-' else ''}: {shift}{where}"

        note(f"{corner} model: {len(rows)} arcs, {sum(len(groups) for groups in new_arcs.values())} timing groups "
             f"of {len(new_attributes)} pins; {counts['within']} within {args.limit_ps:g} ps, {counts['over']} over, "
             f"{counts['listed']} listed as changed, {counts['added']} added, {counts['removed']} removed, "
             f"{counts['error']} not compared; {len(attribute_changes)} pins with changed attributes")
        note(f"  worst untouched arc: {describe(worst) if worst else 'none'}")
        # Listed arcs by the line that names them, with the largest change
        by_cause = {}
        for row in rows:
            if row[5]:
                by_cause.setdefault(row[5], []).append(row)
        for cause, listed in by_cause.items():
            compared = [row for row in listed if row[1] is not None]
            largest = max(compared, key=lambda row: abs(row[1]), default=None)
            note(f"  listed {len(listed)} arcs, largest {describe(largest) if largest else 'none compared'}; {cause}")
        for row in offenders:
            note(f"  FAIL {describe(row)}")
        offences += len(offenders)

        report.append(f"  arcs at {corner} (sdf_cond marks the early group; change is the current view less the "
                      f"reference, at the table point of the largest difference)")
        table_rows = [("pin", "related", "type", "sdf_cond", "state", "change_ps", "table", "at", "cause")]
        for key, change, table, place, state, cause in rows:
            table_rows.append(key + (state, f"{change:+.2f}" if change is not None else "-", table, place, cause or "-"))
        report.extend(table_lines(table_rows))
        for name in attribute_changes:
            report.append(f"  attributes of {name}: {old_attributes.get(name)} -> {new_attributes.get(name)}")

    # Every view file, byte for byte
    names = sorted({path.name for folder in (args.reference, args.current) if folder.is_dir()
                    for path in folder.iterdir() if path.is_file()})
    same, differ, alone, dated = [], [], [], []
    for name in names:
        reference, current = args.reference / name, args.current / name
        if not reference.is_file() or not current.is_file():
            alone.append(name)
        elif filecmp.cmp(reference, current, shallow=False):
            same.append(name)
        elif name.endswith(".gds") and gds_same_but_dates(reference, current):
            same.append(name)
            dated.append(name)
        else:
            differ.append(name)
    note(f"files: {len(same)} byte for byte the same, {len(differ)} differ"
         f"{': ' + ' '.join(differ) if differ else ''}, {len(alone)} in one folder only"
         f"{': ' + ' '.join(alone) if alone else ''}"
         f"{'; ' + ' '.join(dated) + ' counted the same, differing only in the dates of its library and structure headers' if dated else ''}")
    for name in args.same_files:
        if name not in same:
            faults.append(f"{name} is not byte for byte the reference's")

    for number, patterns, text in changed:
        if models_read == len(args.models.split()) and not matches[number]:
            faults.append(f"{shown(args.changed)}:{number}: matches no arc: {' '.join(patterns).replace('[[]', '[')}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    if faults or offences:
        verdict = f"FAIL handoff_compare: {offences} arcs failed, {len(faults)} other faults, report in {shown(args.report)}"
    else:
        verdict = f"PASS handoff_compare: report in {shown(args.report)}"
    failures = [f"FAIL {fault}" for fault in faults]
    args.report.write_text("\n".join(report + failures + [verdict]) + "\n")
    print("\n".join(summary + failures + [verdict]))
    return 1 if faults or offences else 0


if __name__ == "__main__":
    sys.exit(main())
