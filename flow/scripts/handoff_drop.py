#!/usr/bin/env python3
# Static-drop reports of the hand-off, taken from sign-off's run on this layout
import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def fail(message):
    print(f"FAIL handoff_drop: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--ir-dir", required=True)
parser.add_argument("--rails", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The drop is judged at the workload's power, which only sign-off's run has.
# Its results count only if its report names this very DEF among its inputs.
if not os.path.isfile(arguments.report):
    fail(f"{arguments.report} not found: run make signoff on this layout first")
with open(arguments.report) as handle:
    report = json.load(handle)
with open(arguments.def_path, "rb") as handle:
    layout_hash = hashlib.sha256(handle.read()).hexdigest()
recorded = [value for name, value in report.get("inputs", {}).items()
            if os.path.realpath(name) == os.path.realpath(arguments.def_path)]
if recorded != [layout_hash]:
    fail(f"sign-off's report in {os.path.dirname(arguments.report)} is of another layout")
ir = report.get("checks", {}).get("ir")
if not ir or ir.get("status") != "pass":
    fail(f"sign-off's ir check is {ir.get('status') if ir else 'missing'}")

os.makedirs(arguments.out, exist_ok=True)
for rail in arguments.rails:
    log = os.path.join(arguments.ir_dir, f"{rail}.log")
    voltages = os.path.join(arguments.ir_dir, f"{rail}.voltage.csv")
    for path in (log, voltages):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    with open(log) as handle:
        text = handle.read()
    worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
    share = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%", text, re.M)
    if not worst or not share:
        fail(f"no worst drop in {log}")
    lines = [f"Static drop of {rail}, from the sign-off run on the layout with sha256 {layout_hash}",
             f"worst {float(worst.group(1)) * 1000:.2f} mV, {float(share.group(1)):.2f} % of the supply",
             "", text]
    with open(os.path.join(arguments.out, f"ir_{rail}.rpt"), "w") as handle:
        handle.write("\n".join(lines))
    shutil.copyfile(voltages, os.path.join(arguments.out, f"ir_{rail}.voltage.csv"))
    print(f"{rail}: worst {float(worst.group(1)) * 1000:.2f} mV, {float(share.group(1)):.2f} %")
print("PASS handoff_drop")
