#!/usr/bin/env python3
"""Copy of a kit library whose clock gates pass the clock unconditionally, for timing the shift mode.

Each ICG cell of the kit times CLK to GCLK with three arcs: a falling arc when
the gate is open, (ENA) + (!ENA * SE), a falling arc when it is closed, and
an unconditional rising arc. With scan_en held at 1 by case analysis, the
sign-off timer takes the open arc's condition as true and then drops the
unconditional rising arc, so no rising edge passes the gate and every
register below it goes untimed in shift. The copy removes the condition
(its when and sdf_cond) from the open arc alone. Delays, slews, checks and
every other cell stay exactly as in the kit.

The copy is written at build time and never committed.
"""

import argparse
import gzip
import pathlib
import re
import sys

OPEN_CONDITION = "(ENA) + (!ENA * SE)"


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Start and end offsets of each top-level cell group of the library."""
    for match in re.finditer(r"^(\s*)cell \(([^)]+)\) \{", text, flags=re.M):
        depth = 0
        at = match.end() - 1
        while at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(2).strip('"'), match.start(), at + 1
                    break
            at += 1
        else:
            raise ValueError(f"cell {match.group(2)} has no closing brace")


def ungate(cell_text, cell):
    """The cell's text with the open arc's condition removed, and the number of arcs changed."""
    pin = re.search(r"pin \(GCLK\) \{", cell_text)
    if not pin:
        raise ValueError(f"{cell}: no pin GCLK")
    changed = 0
    pieces = []
    last = 0
    for timing in re.finditer(r"timing \(\) \{(.*?)\n\s*cell_(?:rise|fall) ", cell_text[pin.end():], flags=re.S):
        head = timing.group(1)
        if 'related_pin : "CLK"' not in head or f'when : "{OPEN_CONDITION}"' not in head:
            continue
        start = pin.end() + timing.start(1)
        end = pin.end() + timing.end(1)
        cleared = re.sub(r"\n\s*(when|sdf_cond) : \"[^\"]*\";", "", head)
        pieces.append(cell_text[last:start])
        pieces.append(cleared)
        last = end
        changed += 1
    pieces.append(cell_text[last:])
    return "".join(pieces), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kit_library", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    text = read_text(args.kit_library)
    pieces = []
    last = 0
    gates = 0
    for cell, start, end in cell_blocks(text):
        if not cell.startswith("ICG"):
            continue
        block, changed = ungate(text[start:end], cell)
        if changed != 1:
            print(f"FAIL handoff_gate_view: {cell} in {args.kit_library.name} has {changed} clock arcs "
                  f"under the condition {OPEN_CONDITION}, not one")
            return 1
        pieces.append(text[last:start])
        pieces.append(block)
        last = end
        gates += 1
    pieces.append(text[last:])
    if gates == 0:
        print(f"FAIL handoff_gate_view: no ICG cell in {args.kit_library.name}")
        return 1

    banner = (f"/* Written by flow/scripts/handoff_gate_view.py from {args.kit_library.name}: the ICG cells' "
              f"CLK to GCLK arc under {OPEN_CONDITION} carries no condition. For timing only. */\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.output.with_suffix(".tmp")
    temporary.write_text(banner + "".join(pieces))
    temporary.replace(args.output)
    print(f"wrote {args.output.name}: {gates} clock gates with an unconditional open arc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
