#!/usr/bin/env python3
"""Power by unit and kind from a sign-off run, with SRAM and clock gate duties."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clk_trunk|clk_tap|sram_clk)")
REPAIR = re.compile(r"^(rebuffer|hold|remap|load_slew|split|wire|max_cap|max_length|fanout|gain|clone)")
KINDS = ("SRAM", "clock tree", "clock gates", "registers", "logic", "repair buffers", "port buffers", "spares",
         "physical")


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) * 1000.0 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable power")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(path):
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            # The settings end where the loop that applies them begins.
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        else:
            fail(f"{path} ends without the loop that applies its settings")
    return activity


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if PHYSICAL.match(cell):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if name.startswith("spare"):
        return "spares"
    if CLOCK_TREE.match(name):
        return "clock tree"
    # Synthesis names its gates without their unit.
    if name.startswith("u_") or name.startswith("_"):
        return "logic"
    if REPAIR.match(name):
        return "repair buffers"
    if re.match(r"^(input|output)\d|^scan_out_", name) or "_port_buffer" in name:
        return "port buffers"
    fail(f"{name} ({cell}) fits no kind")


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return "(no unit)"


def sram_clock_energy(liberty):
    """Energy per clock transition of each macro, in pJ, from its Liberty view."""
    energy = {}
    for path in liberty:
        text = path.read_text()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{.*?rise_power\([^)]*\)\s*\{\s*index_1[^;]*;\s*values\s*\(\s*\"([\d.]+)", text, re.S)
        if not cell or not clock:
            fail(f"{path}: no cell or no clock pin energy")
        energy[cell.group(1)] = float(clock.group(1))
    return energy


def load_run(folder, limits):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    liberty = sorted((folder / "power").glob("macro*.lib"))
    if not liberty:
        fail(f"{folder / 'power'} has no macro Liberty views")
    energy = sram_clock_energy(liberty)
    clock_rate = activity.get("clk", (None,))[0]
    if not clock_rate:
        fail("no activity on clk")
    return {"figures": figures, "rows": rows, "activity": activity, "energy": energy,
            "estimate": limits, "clock_rate": clock_rate}


def summarize(run):
    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    srams = []
    for name, cell, internal, switching, leakage, total in run["rows"]:
        kind = kind_of(name, cell)
        by_kind[kind] += total
        by_unit[unit_of(name)][kind] += total
        if kind == "SRAM":
            if cell not in run["energy"] or cell not in run["estimate"]:
                fail(f"{name}: no clock energy or estimate for {cell}")
            clock = run["activity"].get(f"{name}.clk")
            enable = run["activity"].get(f"{name}.ce_in")
            if clock is None or enable is None:
                fail(f"{name}: no activity on clk or ce_in")
            clock_mw = run["energy"][cell] * clock[0] * 1e-9
            srams.append({"name": name, "cell": cell, "clock": clock_mw, "data": internal - clock_mw + switching,
                          "leakage": leakage, "estimate": run["estimate"][cell],
                          "duty": enable[1], "full": run["energy"][cell] * run["clock_rate"] * 1e-9})
            by_unit[unit_of(name)]["SRAM"] += run["estimate"][cell]
            by_kind["SRAM"] += run["estimate"][cell]
    gates = []
    for pin, (rate, duty) in sorted(run["activity"].items()):
        if pin.endswith(".u_icg.ENA"):
            gates.append((pin[: -len(".u_icg.ENA")], duty))
    return by_kind, by_unit, srams, gates


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of the level")
    parser.add_argument("--before", help="an earlier run's folder, for a before column")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limits = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw")
    if not limits:
        fail(f"{args.limits} has no power.macro_mw")
    runs = [load_run(args.run, limits)]
    if args.before:
        runs.insert(0, load_run(args.before, limits))
    summaries = [summarize(run) for run in runs]
    names = ["before", "after"] if args.before else ["this run"]
    out = []

    # Totals by kind
    rows = []
    for kind in KINDS:
        rows.append([kind] + [f"{summary[0][kind]:.2f}" for summary in summaries])
    rows.append(["total"] + [f"{sum(summary[0].values()):.2f}" for summary in summaries])
    rows.append(["sign-off power_mw"] + [f"{run['figures']['power_mw']:.2f}" for run in runs])
    out += ["Power by kind (mW, typical corner, workload)", "", table(rows, ["kind"] + [f"{name} (mW)" for name in names]), ""]
    for summary, run in zip(summaries, runs):
        if abs(sum(summary[0].values()) - run["figures"]["power_mw"]) > 0.05:
            fail(f"instances and estimates add to {sum(summary[0].values()):.2f} mW, sign-off gives "
                 f"{run['figures']['power_mw']:.2f} mW")

    # By unit
    units = sorted({unit for summary in summaries for unit in summary[1]},
                   key=lambda unit: -sum(summaries[-1][1][unit].values()))
    rows = []
    for unit in units:
        row = [unit]
        for summary in summaries:
            parts = summary[1][unit]
            other = sum(parts[kind] for kind in ("logic", "repair buffers", "port buffers", "spares", "physical"))
            row += [f"{sum(parts.values()):.2f}", f"{parts['SRAM']:.2f}", f"{parts['registers']:.2f}",
                    f"{parts['clock gates'] + parts['clock tree']:.2f}", f"{other:.2f}"]
        rows.append(row)
    header = ["unit"]
    for name in names:
        header += [f"{name} total", "SRAM", "registers", "clock", "other"]
    out += ["Power by unit (mW; SRAM includes the estimate; clock is tree and gates; synthesized gates carry no",
            "unit name and are counted under (no unit) with the repair, port and spare cells)", "",
            table(rows, header), ""]

    # SRAMs
    for name, summary in zip(names, summaries):
        rows = []
        for sram in summary[2]:
            rows.append([sram["name"].split(".u_macro")[0], sram["cell"], f"{sram['duty']:.4f}",
                         f"{sram['clock']:.3f}", f"{sram['data']:.3f}", f"{sram['leakage']:.3f}",
                         f"{sram['estimate']:.2f}", f"{sram['clock'] - sram['full'] * sram['duty']:.3f}"])
        totals = [sum(sram[key] for sram in summary[2]) for key in ("clock", "data", "leakage", "estimate")]
        mean_duty = sum(sram["duty"] for sram in summary[2]) / len(summary[2])
        saving = sum(sram["clock"] - sram["full"] * sram["duty"] for sram in summary[2])
        rows.append(["all 13", "", f"{mean_duty:.4f}", *(f"{value:.3f}" for value in totals[:3]), f"{totals[3]:.2f}",
                     f"{saving:.3f}"])
        out += [f"SRAMs, {name} (mW; ce duty on the workload; clock pin power above what its ce cycles need)", "",
                table(rows, ["wrapper", "macro", "ce duty", "clock pin", "data pins", "leakage", "estimate",
                             "above ce"]), ""]

    # Clock gates
    for name, summary in zip(names, summaries):
        gates = summary[3]
        tables = [duty for gate, duty in gates if gate.startswith("u_price_tables.")]
        rows = [[gate, f"{duty:.4f}"] for gate, duty in gates if not gate.startswith("u_price_tables.")]
        if tables:
            rows.append([f"u_price_tables, {len(tables)} entry gates", f"{min(tables):.4f} to {max(tables):.4f}"])
        out += [f"Clock gate enable duty, {name}", "", table(rows, ["gate", "enable duty"]), ""]

    Path(args.report).write_text("\n".join(out))
    print("\n".join(out))
    print(f"PASS power_breakdown: {runs[-1]['figures']['power_mw']:.2f} mW")


if __name__ == "__main__":
    main()
