#!/usr/bin/env python3
"""Wiring of the ECO's routed nets spliced into the patched DEF."""

# The patched DEF holds the base layout with the new connections and without
# the wires of the changed nets. The routing session wrote those nets with
# their new wires, every other net as a special net. Each changed net's entry
# is taken from the routed DEF, any via that the router made is added, and
# the result is compared with the base: the same components, special nets
# and unchanged nets, and no changed net on a frozen layer.

import argparse
import re
import sys


def sections(text):
    """Start and end line of each top-level section."""
    lines = text.split("\n")
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS|PINS)\s+(\d+)\s*;", line)
        if match:
            start = index
        match_end = re.match(r"^END (VIAS|COMPONENTS|SPECIALNETS|NETS|PINS)\s*$", line)
        if match_end:
            found[match_end.group(1)] = (start, index)
    return lines, found


def entries(lines, span):
    """Entries of a section by name, each as its list of lines."""
    start, end = span
    out = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            out[current] = []
            order.append(current)
        if current is None:
            continue
        out[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return out, order


def layers_of(entry, vias):
    used = set()
    wiring = False
    for line in entry:
        wiring = wiring or bool(re.search(r"\+ (ROUTED|FIXED|COVER)\b", line))
        if not wiring:
            continue
        for token in re.findall(r"[A-Za-z_][\w]*", line):
            if re.fullmatch(r"[MV]\d+", token):
                used.add(token)
            elif token in vias:
                used.update(vias[token])
    return used


def via_layers(lines, span, tech_vias):
    out = dict(tech_vias)
    if span is None:
        return out
    defined, _ = entries(lines, span)
    for name, entry in defined.items():
        out[name] = set(re.findall(r"\b(M\d+|V\d+)\b", " ".join(entry)))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--frozen-layers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    frozen = set(args.frozen_layers.split())
    tech = open(args.tech_lef).read()
    tech_vias = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", tech, re.S | re.M):
        tech_vias[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M))

    base_lines, base_sections = sections(open(args.base).read())
    patched_lines, patched_sections = sections(open(args.patched).read())
    routed_lines, routed_sections = sections(open(args.routed).read())
    faults = []

    # Nets of the routed session
    routed_nets, _ = entries(routed_lines, routed_sections["NETS"])
    patched_nets, patched_order = entries(patched_lines, patched_sections["NETS"])
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in patched_nets else escaped
        if key not in patched_nets:
            # A net left with no pins is gone from the DEF.
            continue
        if key not in routed_nets:
            faults.append(f"changed net {name} is not in the routed DEF")
            continue
        patched_nets[key] = routed_nets[key]

    # Vias that the router made
    patched_vias = {}
    if "VIAS" in patched_sections:
        patched_vias, _ = entries(patched_lines, patched_sections["VIAS"])
    new_vias = []
    if "VIAS" in routed_sections:
        routed_vias, routed_via_order = entries(routed_lines, routed_sections["VIAS"])
        for name in routed_via_order:
            if name not in patched_vias:
                new_vias.extend(routed_vias[name])
                patched_vias[name] = routed_vias[name]

    # Spliced DEF
    out_lines = []
    nets_start, nets_end = patched_sections["NETS"]
    vias_span = patched_sections.get("VIAS")
    for index, line in enumerate(patched_lines):
        if vias_span and index == vias_span[0]:
            out_lines.append(re.sub(r"\d+", str(len(patched_vias)), line, count=1))
            continue
        if vias_span and index == vias_span[1]:
            out_lines.extend(new_vias)
        if nets_start < index < nets_end:
            continue
        out_lines.append(line)
        if index == nets_start:
            for name in patched_order:
                out_lines.extend(patched_nets[name])
    if new_vias and not vias_span:
        faults.append("the router made vias and the patched DEF has no VIAS section")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out_lines))

    # Against the base
    via_map = via_layers(patched_lines, vias_span, tech_vias)
    for section in ("COMPONENTS", "SPECIALNETS", "PINS"):
        base_span = base_sections[section]
        patched_span = patched_sections[section]
        if base_lines[base_span[0]:base_span[1] + 1] != patched_lines[patched_span[0]:patched_span[1] + 1]:
            faults.append(f"{section} differs from the base")
    base_nets, _ = entries(base_lines, base_sections["NETS"])
    changed_keys = {name.replace("[", "\\[").replace("]", "\\]") for name in changed} | set(changed)
    same = 0
    for name, entry in patched_nets.items():
        if name in changed_keys:
            high = layers_of(entry, via_map) & frozen
            if high:
                faults.append(f"changed net {name} has shapes on {sorted(high)}")
            continue
        if base_nets.get(name) != entry:
            faults.append(f"net {name} differs from the base though its pins did not change")
        else:
            same += 1
    gone = [name for name in base_nets if name not in patched_nets and name not in changed_keys]
    if gone:
        faults.append(f"nets of the base missing: {gone[:5]}")

    with open(args.report, "w") as handle:
        handle.write(f"changed nets   {len(changed)}\n")
        handle.write(f"unchanged nets {same}, equal to the base\n")
        handle.write(f"vias added     {len(new_vias) and len([l for l in new_vias if l.strip().startswith('-')])}\n")
        handle.write(f"faults         {len(faults)}\n")
        for fault in faults:
            handle.write(f"  {fault}\n")
    print(open(args.report).read(), end="")
    if faults:
        print("FLOW-FAIL: the spliced layout differs from the base where it must not")
        sys.exit(1)


if __name__ == "__main__":
    main()
