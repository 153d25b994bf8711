#!/usr/bin/env python3
"""Read-back of the hand-off constraints against sign-off's timing of the same layout."""

import argparse
import hashlib
import json
import os
import pathlib
import sys

# Sign-off names its corners by their libraries.
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def shown(path):
    """A path as the checkout sees it, without the machine's folders."""
    text = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return text[len(here):] if text.startswith(here) else os.path.basename(text)


def read_figures(path):
    """Read-back figures: wns, port members and port-group slack, in ps."""
    figures = {"wns": {}, "members": {}, "groups": {}, "endpoints": {"max": set(), "min": set()}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "fail" and len(fields) == 2:
            raise ValueError(fields[1])
        if fields[0] == "sdc" and len(fields) == 2:
            figures["commands"] = int(fields[1])
        elif fields[0] == "wns" and len(fields) == 3:
            figures["wns"][fields[1]] = float(fields[2])
        elif fields[0] == "unloaded" and len(fields) == 2:
            figures["unloaded"] = int(fields[1])
        elif fields[0] == "endpoint" and len(fields) == 3 and fields[1] in ("max", "min"):
            figures["endpoints"][fields[1]].add(fields[2])
        elif fields[0] == "member" and len(fields) == 3:
            figures["members"][fields[2]] = fields[1]
        elif fields[0] == "group" and len(fields) == 4:
            figures["groups"][(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        else:
            raise ValueError(f"{shown(path)}:{number}: not a figure line: {line}")
    if (set(figures["wns"]) != {"setup", "hold"} or not figures["members"] or not figures["groups"]
            or "unloaded" not in figures or not all(figures["endpoints"].values())):
        raise ValueError(f"{shown(path)}: incomplete figures")
    return figures


def signoff_groups(path, members):
    """Worst slack of each port group by sign-off's list of endpoints, in ps, and the endpoints of each side.

    Each line gives an endpoint's worst path and its startpoint, so a group
    takes the worst of the endpoints whose path ends or starts at one of its
    ports. An endpoint checked against two clocks or in two ways has a line
    for each.
    """
    groups = {}
    endpoints = {"max": set(), "min": set()}
    lines = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ValueError(f"{shown(path)}:{number}: not an endpoint line: {line}")
        side, slack, end, start = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
        lines += 1
        endpoints[side].add(end)
        for name in {end, start}:
            if name in members:
                key = (members[name], side)
                groups[key] = min(groups.get(key, slack), slack)
    if not lines:
        raise ValueError(f"{shown(path)}: no endpoint lines")
    return groups, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-run", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--check-layout", action="store_true",
                        help="only check that sign-off's run is of this layout")
    parser.add_argument("--figures", type=pathlib.Path, nargs="+", default=[],
                        help="read-back figures, one file a mode and corner, named MODE_CORNER.tsv")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--label", default="delivered parasitics")
    args = parser.parse_args()
    if not args.check_layout and not args.report:
        parser.error("--report is needed")

    lines = [f"hand-off SDC read back on the {args.label}, against sign-off's run on the same layout "
             f"(difference = read-back less sign-off, limit {args.tolerance_ps:g} ps)"]
    faults = []
    over = 0

    # Sign-off's run must be of this layout.
    report_path = args.signoff_run / "report.json"
    report = {}
    if not report_path.is_file():
        faults.append("sign-off's report.json not found: run make signoff on this layout first")
    else:
        report = json.loads(report_path.read_text())
        layout_hash = hashlib.sha256(args.def_path.read_bytes()).hexdigest()
        recorded = [value for name, value in report.get("inputs", {}).items()
                    if os.path.realpath(name) == os.path.realpath(args.def_path)]
        if recorded != [layout_hash]:
            faults.append("sign-off's report is of another layout")
        else:
            lines.append(f"layout: {shown(args.def_path)}, sha256 {layout_hash[:16]}..., named by sign-off's report")
    if args.check_layout:
        print("\n".join(lines[1:] + [f"FAIL {fault}" for fault in faults]))
        return 1 if faults else 0
    if not args.figures:
        faults.append("no read-back figures given")

    rows = [("mode", "corner", "figure", "read-back", "sign-off", "difference", "")]
    for path in args.figures:
        mode, _, corner = path.stem.rpartition("_")
        if corner not in SIGNOFF_CORNERS or not mode:
            faults.append(f"{shown(path)}: not named MODE_CORNER.tsv")
            continue
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue
        tag = SIGNOFF_CORNERS[corner]
        pairs = []
        for check, side in (("setup", "max"), ("hold", "min")):
            name = f"{check}_slack_{mode}_{tag}_ns"
            if name not in report.get("figures", {}):
                faults.append(f"{mode} {corner}: sign-off's report has no {name}")
                continue
            pairs.append((f"{check} WNS", figures["wns"][check], report["figures"][name] * 1000.0))
        table = args.signoff_run / "timing" / mode / tag / "sta.tsv"
        try:
            reference, signoff_endpoints = signoff_groups(table, figures["members"])
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue
        # Every endpoint that sign-off times must be timed here too.
        for side, check in (("max", "setup"), ("min", "hold")):
            timed = figures["endpoints"][side]
            untimed = sorted(signoff_endpoints[side] - timed)
            state = "FAIL" if untimed else "ok"
            rows.append((mode, corner, f"{check} endpoints", str(len(timed)), str(len(signoff_endpoints[side])),
                         f"{len(untimed)} untimed" if untimed else "-", state))
            if untimed:
                faults.append(f"{mode} {corner}: {len(untimed)} of sign-off's {check} endpoints untimed, "
                              f"such as {' '.join(untimed[:3])}")
        for (group, side), value in sorted(figures["groups"].items()):
            pairs.append((f"{group} {'setup' if side == 'max' else 'hold'}", value, reference.get((group, side))))
        for label, value, expected in pairs:
            if value is None and expected is None:
                rows.append((mode, corner, label, "none", "none", "-", "same"))
                continue
            if value is None or expected is None:
                rows.append((mode, corner, label, "none" if value is None else f"{value:.2f}",
                             "none" if expected is None else f"{expected:.2f}", "-", "FAIL"))
                over += 1
                continue
            difference = value - expected
            state = "FAIL" if abs(difference) > args.tolerance_ps else "ok"
            over += state == "FAIL"
            rows.append((mode, corner, label, f"{value:.2f}", f"{expected:.2f}", f"{difference:+.2f}", state))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    failures = [f"FAIL {fault}" for fault in faults]
    if faults or over:
        verdict = (f"FAIL handoff_sdc_readback: {over} figures differ by more than {args.tolerance_ps:g} ps, "
                   f"{len(faults)} other faults")
    else:
        verdict = f"PASS handoff_sdc_readback: every figure within {args.tolerance_ps:g} ps of sign-off"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines + failures + [verdict]) + "\n")
    print("\n".join(lines + failures + [verdict]))
    return 1 if faults or over else 0


if __name__ == "__main__":
    sys.exit(main())
