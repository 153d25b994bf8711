#!/usr/bin/env python3
"""A DEF with its supply pins moved to the end of the PINS section."""

# read_def creates the ports in the order of the PINS section, where the DEF
# writer puts the supply pins first. The flow's own databases have them last,
# since the grid adds them after the netlist's ports, and an abstract lists
# its pins in the database's order. A database read from this copy keeps
# that order.

import re
import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    start = next(index for index, line in enumerate(lines) if re.match(r"^PINS\s+\d+\s*;", line))
    end = lines.index("END PINS", start)
    entries = []
    for line in lines[start + 1:end]:
        if re.match(r"^\s*- ", line):
            entries.append([])
        if not entries:
            sys.exit(f"{source}: PINS section does not start with an entry")
        entries[-1].append(line)
    supply = [entry for entry in entries if "+ SPECIAL" in entry[0]]
    signal = [entry for entry in entries if "+ SPECIAL" not in entry[0]]
    lines[start + 1:end] = [line for entry in signal + supply for line in entry]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
