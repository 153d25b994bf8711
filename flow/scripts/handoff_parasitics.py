#!/usr/bin/env python3
"""Delivered parasitics and netlist against sign-off's run on the same layout."""

import argparse
import collections
import os
import pathlib
import re
import sys

# Sign-off names its corners by their libraries.
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def shown(path):
    """A path inside the checkout relative to it; one outside by its own name only."""
    text = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return text[len(here):] if text.startswith(here) else os.path.basename(text)


def plain(name):
    """A Verilog name without its escape."""
    return name[1:] if name.startswith("\\") else name


def netlist(path):
    """Ports, nets and instances of a flat netlist written by the layout tools.

    Instances map to (master, {pin: connection}), with the connection text
    as written, bus concatenations included.
    """
    text = path.read_text()
    module = re.search(r"^module (\S+) \(", text, flags=re.M)
    if not module or text.count("\nendmodule") != 1:
        raise ValueError(f"{shown(path)}: not one flat module")
    ports, nets = [], set()
    for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, flags=re.M):
        kind, high, low, name = match.groups()
        name = plain(name)
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        nets.update(bits)
        if kind != "wire":
            ports.extend(f"{kind} {bit}" for bit in bits)
    instances = {}
    body = text[text.index(";", module.end()) + 1:]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, flags=re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        instances[plain(name)] = (master, {pin: " ".join(value.split()) for pin, value in connections.items()})
    if not ports or not nets or not instances:
        raise ValueError(f"{shown(path)}: no ports, nets or instances read")
    return ports, nets, instances


def spef_nets(path):
    """Names of the nets that a SPEF file annotates."""
    names = {}
    annotated = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET "):
                key = line.split()[1]
                annotated.add(names.get(key, key))
            elif re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = re.sub(r"\\(.)", r"\1", name.strip())
    if not annotated:
        raise ValueError(f"{shown(path)}: no *D_NET read")
    return annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-run", type=pathlib.Path, required=True)
    parser.add_argument("--layout-check", type=pathlib.Path, required=True,
                        help="the record that sign-off's report names the final DEF")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, nargs="+", required=True,
                        help="delivered parasitics, named TOP_CORNER.spef")
    parser.add_argument("--report", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = ["delivered parasitics and netlist against sign-off's run on the same layout"]
    faults = []

    if not args.layout_check.is_file() or "named by sign-off's report" not in args.layout_check.read_text():
        faults.append(f"{shown(args.layout_check)} does not record sign-off's report naming the final DEF")
    else:
        lines.append(args.layout_check.read_text().strip())

    # Each delivered SPEF is sign-off's extraction of its corner.
    for path in args.spef:
        corner = path.stem.rpartition("_")[2]
        if corner not in SIGNOFF_CORNERS:
            faults.append(f"{shown(path)}: no corner in its name")
            continue
        source = args.signoff_run / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
        if not path.is_file() or not source.is_file():
            faults.append(f"{shown(path if not path.is_file() else source)} missing")
        elif path.read_bytes() != source.read_bytes():
            faults.append(f"{shown(path)} is not sign-off's {SIGNOFF_CORNERS[corner]} extraction")
        else:
            lines.append(f"{shown(path)}: byte for byte sign-off's {SIGNOFF_CORNERS[corner]} extraction")

    # Netlist against sign-off's, which leaves out cells without signal pins
    try:
        ports, nets, instances = netlist(args.netlist)
        signoff_ports, signoff_nets, signoff_instances = netlist(args.signoff_run / "layout" / "final.v")
    except (OSError, ValueError) as error:
        faults.append(str(error))
    else:
        only_here = sorted(set(instances) - set(signoff_instances))
        only_signoff = sorted(set(signoff_instances) - set(instances))
        rewired = sorted(name for name in set(instances) & set(signoff_instances)
                         if instances[name] != signoff_instances[name])
        with_pins = sorted(name for name in only_here if instances[name][1])
        masters = collections.Counter(instances[name][0] for name in only_here)
        lines.append(f"netlist: {len(ports)} port bits, {len(nets)} nets, {len(instances)} instances; "
                     f"sign-off's netlist: {len(signoff_ports)} port bits, {len(signoff_nets)} nets, "
                     f"{len(signoff_instances)} instances")
        lines.append(f"  ports {'same' if ports == signoff_ports else 'differ'}, nets "
                     f"{'same' if nets == signoff_nets else 'differ'}, {len(rewired)} common instances "
                     f"connected otherwise, {len(only_signoff)} instances only in sign-off's")
        lines.append(f"  {len(only_here)} instances only in the delivered netlist, "
                     f"{len(with_pins)} of them with a connected pin: "
                     + (", ".join(f"{count} {master}" for master, count in masters.most_common()) or "none"))
        if ports != signoff_ports or nets != signoff_nets or rewired or only_signoff or with_pins:
            faults.append("the netlist differs from sign-off's in more than cells without connections")

        # Every annotated net is a net of the netlist.
        for path in args.spef:
            try:
                annotated = spef_nets(path)
            except (OSError, ValueError) as error:
                faults.append(str(error))
                continue
            left_over = sorted(annotated - nets)
            lines.append(f"{shown(path)}: {len(annotated)} nets annotated, {len(left_over)} not in the netlist, "
                         f"{len(nets - annotated)} netlist nets without an entry")
            if left_over:
                faults.append(f"{shown(path)}: {len(left_over)} annotated nets not in the netlist, "
                              f"such as {' '.join(left_over[:3])}")

    if faults:
        verdict = f"FAIL handoff_parasitics: {len(faults)} faults"
    else:
        verdict = "PASS handoff_parasitics: sign-off's extraction, on the netlist that it annotates"
    text = "\n".join(lines + [f"FAIL {fault}" for fault in faults] + [verdict]) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
