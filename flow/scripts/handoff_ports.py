#!/usr/bin/env python3
"""Port groups of two releases' timing models at the ports' own loads and slews."""

import argparse
import fnmatch
import pathlib
import sys

from handoff_compare import liberty_model, table_value

# Interface groups: name, pin pattern, related pin, timing types, tables
GROUPS = [
    ("page input setup", "s_axis_t[dkvl]*", "clk", ("setup_rising",), ("rise_constraint", "fall_constraint")),
    ("page input hold", "s_axis_t[dkvl]*", "clk", ("hold_rising",), ("rise_constraint", "fall_constraint")),
    ("``s_axis_tready`` clock to out", "s_axis_tready", "clk", ("rising_edge",), ("cell_rise", "cell_fall")),
    ("token outputs clock to out", "m_tok_[dkvl]*", "clk", ("rising_edge",), ("cell_rise", "cell_fall")),
    ("``m_tok_ready`` setup", "m_tok_ready", "clk", ("setup_rising",), ("rise_constraint", "fall_constraint")),
    ("APB inputs setup", "apb_p[aswe]*", "pclk", ("setup_rising",), ("rise_constraint", "fall_constraint")),
    ("APB inputs hold", "apb_p[aswe]*", "pclk", ("hold_rising",), ("rise_constraint", "fall_constraint")),
    ("APB outputs clock to out", "apb_p[rs][dlr]*", "pclk", ("rising_edge",), ("cell_rise", "cell_fall")),
]

# Operating point: the clock's and the input driver's transition, and each
# output's load (8 fF on the west edge, 4 fF elsewhere), as the constraints
# give them.
CLOCK_TRANSITION = 20.0
INPUT_TRANSITION = 15.0


def output_load(pin):
    return 8.0 if pin.startswith("s_axis_") else 4.0


def point(axes, pin):
    values = []
    for variable, _ in axes:
        if variable in ("related_pin_transition", "input_net_transition"):
            values.append(CLOCK_TRANSITION)
        elif variable == "constrained_pin_transition":
            values.append(INPUT_TRANSITION)
        elif variable == "total_output_net_capacitance":
            values.append(output_load(pin))
        else:
            raise ValueError(f"{pin}: index {variable} not read")
    return values


def worst(arcs, pattern, related, types, tables):
    found = None
    for (pin, related_pin, timing_type, condition), groups in arcs.items():
        if not fnmatch.fnmatchcase(pin, pattern) or related_pin != related or timing_type not in types:
            continue
        # The early group of an output (sdf_cond) is the hold view of the same arc.
        if condition != "-":
            continue
        for group in groups:
            for name in tables:
                if name in group:
                    axes, values = group[name]
                    value = table_value(axes, values, point(axes, pin))
                    if found is None or value > found[0]:
                        found = (value, pin)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=pathlib.Path)
    parser.add_argument("current", type=pathlib.Path)
    parser.add_argument("--top", default="hyrrokkin_lz")
    parser.add_argument("--models", default="slow fast")
    args = parser.parse_args()

    models = {}
    for corner in args.models.split():
        for side, folder in (("reference", args.reference), ("current", args.current)):
            path = folder / f"{args.top}_{corner}.lib"
            if not path.is_file():
                print(f"FAIL handoff_ports: {path.name} missing from {path.parent.name}")
                sys.exit(1)
            models[side, corner] = liberty_model(path, args.top)[0]

    header = ["group, worst over its ports"]
    for corner in args.models.split():
        header += [f"reference {corner}", f"current {corner}", "change"]
    rows = [header]
    for name, pattern, related, types, tables in GROUPS:
        row = [name]
        for corner in args.models.split():
            old = worst(models["reference", corner], pattern, related, types, tables)
            new = worst(models["current", corner], pattern, related, types, tables)
            if old is None or new is None:
                print(f"FAIL handoff_ports: {name} has no arc at {corner}")
                sys.exit(1)
            row += [f"{old[0]:.1f} ps", f"{new[0]:.1f} ps", f"{new[0] - old[0]:+.1f} ps"]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"at a clock transition of {CLOCK_TRANSITION:g} ps, an input transition of {INPUT_TRANSITION:g} ps "
          f"and output loads of 8 fF (west) and 4 fF")


if __name__ == "__main__":
    main()
