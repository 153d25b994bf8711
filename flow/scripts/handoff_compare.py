#!/usr/bin/env python3
"""Hand-off views of the final layout against those of an earlier release."""

import argparse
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


def liberty_arcs(path):
    """Timing groups by pin, related pin, type and condition, each a dict of tables."""
    text = path.read_text()
    arcs = {}
    attributes = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = group_body(text, pin.end() - 1)
        name = pin.group(1)
        attributes[name] = {key: value for key, value in
                            re.findall(r"^\s*(direction|capacitance|max_transition|max_capacitance)\s*:\s*([^;]+);",
                                       own_text(body), flags=re.M)}
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = group_body(body, timing.end() - 1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            condition = "cond" if "sdf_cond" in group else "plain"
            key = (name, related.group(1) if related else "", kind.group(1) if kind else "", condition)
            tables = {}
            for table in re.finditer(r"(\w+)\(\w*\)\s*\{\s*values\((.*?)\);", group, flags=re.S):
                tables[table.group(1)] = [float(value) for value in
                                          re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(2))]
            arcs.setdefault(key, []).append(tables)
    return arcs, attributes


def group_change(old, new):
    """Largest change of any number between two timing groups, or None where the tables differ in shape."""
    if set(old) != set(new) or any(len(old[name]) != len(new[name]) for name in old):
        return None
    return max((abs(a - b) for name in old for a, b in zip(old[name], new[name])), default=0.0)


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group")


def own_text(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("current", type=pathlib.Path)
    parser.add_argument("--top", default="hyrrokkin_lz")
    parser.add_argument("--models", default="slow fast")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = [f"reference {args.reference}", f"current   {args.current}"]
    faults = []

    def view(name):
        reference = args.reference / name
        current = args.current / name
        for path in (reference, current):
            if not path.is_file():
                faults.append(f"{path} missing")
        return reference, current

    # Abstract
    reference, current = view(f"{args.top}.lef")
    if not faults:
        old_pins, old_obstruction, old_size = lef_sections(reference)
        new_pins, new_obstruction, new_size = lef_sections(current)
        if not old_pins or not new_pins or old_obstruction is None or new_obstruction is None:
            faults.append("abstract: no pins or no obstruction section read")
        moved = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
        lines.append(f"abstract: {len(new_pins)} pins, {len(moved)} differ"
                     f"{': ' + ' '.join(moved[:10]) if moved else ''}; size "
                     f"{'same' if old_size == new_size else f'{old_size} -> {new_size}'}; obstructions "
                     f"{'same' if old_obstruction == new_obstruction else 'differ'}")

    # Pin list of the layout
    reference, current = view(f"{args.top}.def")
    if not faults:
        old_pins = def_pins(reference)
        new_pins = def_pins(current)
        if not old_pins or not new_pins:
            faults.append("DEF: no PINS section read")
        moved = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
        lines.append(f"pins: {len(new_pins)} in the DEF, {len(moved)} differ"
                     f"{': ' + ' '.join(moved[:10]) if moved else ''}")

    # Bumps
    reference, current = view(f"{args.top}_bumps.toml")
    if not faults:
        same = reference.read_bytes() == current.read_bytes()
        lines.append(f"bump list: {'same' if same else 'differs'}")

    # Timing models
    for corner in args.models.split():
        reference, current = view(f"{args.top}_{corner}.lib")
        if faults:
            break
        old_arcs, old_attributes = liberty_arcs(reference)
        new_arcs, new_attributes = liberty_arcs(current)
        if not old_arcs or not new_arcs:
            faults.append(f"{corner} model: no timing tables read")
            break
        only_old = sorted(set(old_arcs) - set(new_arcs))
        only_new = sorted(set(new_arcs) - set(old_arcs))
        worst = {}
        reshaped = 0
        for key in set(old_arcs) & set(new_arcs):
            # Each new group is set against the old group of the same arc
            # that it is closest to, since the writer may order them anew.
            for group in new_arcs[key]:
                changes = [change for change in (group_change(old, group) for old in old_arcs[key])
                           if change is not None]
                if not changes:
                    reshaped += 1
                    continue
                change = min(changes)
                if change > 0:
                    worst[key] = max(worst.get(key, 0.0), change)
            if len(new_arcs[key]) != len(old_arcs[key]):
                reshaped += 1
        attribute_changes = sorted(name for name in set(old_attributes) | set(new_attributes)
                                   if old_attributes.get(name) != new_attributes.get(name))
        by_pin = {}
        for key, delta in worst.items():
            by_pin[key[0]] = max(by_pin.get(key[0], 0.0), delta)
        largest = max(worst.values(), default=0.0)
        lines.append(f"{corner} model: {sum(len(groups) for groups in new_arcs.values())} timing groups of "
                     f"{len(new_attributes)} pins; {len(only_old)} arcs only in the reference, "
                     f"{len(only_new)} only in the current, {reshaped} groups of another shape; "
                     f"{len(by_pin)} pins with changed numbers, largest change {largest:.2f} ps; "
                     f"{len(attribute_changes)} pins with changed attributes")
        for pin, delta in sorted(by_pin.items(), key=lambda item: -item[1])[:12]:
            lines.append(f"  {pin:24s} {delta:8.2f} ps")
        for key in (only_old + only_new)[:10]:
            lines.append(f"  arc {'removed' if key in only_old else 'added'}: {' '.join(key)}")
        for name in attribute_changes[:6]:
            lines.append(f"  attributes of {name}: {old_attributes.get(name)} -> {new_attributes.get(name)}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    if faults:
        lines += [f"FAIL {fault}" for fault in faults]
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        return 1
    print(f"PASS handoff_compare: report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
