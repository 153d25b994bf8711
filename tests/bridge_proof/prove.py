#!/usr/bin/env python3
"""Unbounded proof of the register bridge with free clocks and resets."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# The port's own files, from rtl/ or from a copy of it that holds the
# bridge of release 1.0 (--frozen). The harness takes the place of the top,
# and the other files are the same in both.
PORT_FILES = ("lz_apb_regs.sv", "lz_apb_bridge.sv", "lz_sync.sv")
SOURCES = ("rtl", "frozen")
SYNC_DEFINES = {"free": [], "bounded": ["SYNC_BOUNDED"], "ideal": ["SYNC_IDEAL"]}
CHECKS = sorted(re.findall(r"check_(\w+): assert", (HERE / "bridge_proof.sv").read_text()))

# Signals of the trace table, with their column titles
TRACE_COLUMNS = [
    ("clk", "clk"), ("pclk", "pclk"), ("rst_n", "rst_n"), ("presetn", "presetn"),
    ("rst", "rst"), ("apb_rst", "apb_rst"), ("prst", "prst"), ("core_in_reset", "core_in_rst"),
    ("apb_psel", "psel"), ("apb_penable", "penable"), ("req", "req"),
    ("u_apb_bridge.req_synced", "req_synced"), ("u_apb_bridge.ack", "ack"), ("ack_synced", "ack_synced"),
    ("core_side_reset", "core_side_rst"), ("u_apb_regs.core_reset_seen", "core_rst_seen"),
    ("tbl_req", "tbl_req"), ("held_picked", "held_picked"), ("response_picked", "resp_picked"),
    ("response_complete", "resp_done"),
]

# Signals whose changes the event list names, and what the harness does at
# each clock edge
TRACE_CHANGES = ["rst_n", "presetn", "rst", "apb_rst", "prst", "core_in_reset", "req",
                 "u_apb_bridge.req_synced", "u_apb_bridge.ack", "ack_synced", "core_side_reset", "tbl_req"]
TRACE_ACTIONS = [("pclk", "request_start", "the APB slave starts a request"),
                 ("pclk", "response_take", "the APB slave takes the response"),
                 ("clk", "core_perform", "the core performs the held request")]


def prepare(port_folder, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = [ROOT / "rtl" / "lz_pkg.sv"]
    for name in PORT_FILES:
        path = port_folder / name
        if not path.is_file():
            raise RuntimeError(f"{path}: not found")
        text = path.read_text()
        if name == "lz_sync.sv":
            text, count = re.subn(r"^module lz_sync\b", "module lz_sync_rtl", text, flags=re.M)
            if count != 1:
                raise RuntimeError(f"{path}: module lz_sync not found")
            name = "lz_sync_rtl.sv"
        (folder / name).write_text(text)
        files.append(folder / name)
    text, count = re.subn(r"^module lz_reset_sync\b", "module lz_reset_sync_rtl",
                          (ROOT / "rtl" / "lz_reset_sync.sv").read_text(), flags=re.M)
    if count != 1:
        raise RuntimeError("rtl/lz_reset_sync.sv: module lz_reset_sync not found")
    (folder / "lz_reset_sync_rtl.sv").write_text(text)
    files.append(folder / "lz_reset_sync_rtl.sv")
    files += [HERE / "sync_models.sv", HERE / "bridge_proof.sv"]
    return files


def sby_file(files, defines, check, seconds):
    define_options = " ".join(f"-D{name}" for name in defines)
    names = " ".join(path.name for path in files)
    keep = f"chformal -assert -remove t:$check n:check_{check} %d\n" if check else ""
    # The undriven nets of the synchronizer models become free inputs, and the
    # reset synchronizers start asserted as at power-up. Every other flop
    # starts with any value.
    return f"""[options]
mode prove
multiclock on
timeout {seconds}

[engines]
abc pdr

[script]
read_slang --threads 1 --top proof_bridge {define_options} {names}
hierarchy -top proof_bridge
proc
flatten
opt_muxtree
opt_clean
setundef -undriven -anyseq
setundef -zero -init w:*rst*sync.u_rtl.stage*
{keep}
[files]
""" + "".join(f"{path}\n" for path in files)


def read_vcd(path):
    codes = {}
    scope = []
    steps = []
    values = {}
    moment = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            codes.setdefault(fields[3], []).append(".".join(scope[1:] + [fields[4]]))
        elif line.startswith("#"):
            # Steps are written at multiples of ten, with the clock event between
            if moment is not None and moment % 10 == 0:
                steps.append(dict(values))
            moment = int(line[1:])
        elif line[:1] in ("0", "1", "x", "z"):
            for name in codes.get(line[1:], []):
                values[name] = line[0]
        elif line.startswith("b"):
            value, code = line[1:].split()
            for name in codes.get(code, []):
                values[name] = value
    if moment is not None and moment % 10 == 0:
        steps.append(dict(values))
    return steps


def rose(before, after, name):
    return before.get(name) == "0" and after.get(name) == "1"


def summarize(trace):
    steps = read_vcd(trace)
    clk_edges = sum(rose(a, b, "clk") for a, b in zip(steps, steps[1:]))
    pclk_edges = sum(rose(a, b, "pclk") for a, b in zip(steps, steps[1:]))
    events = [f"{len(steps)} steps, clk rose {clk_edges} times and pclk {pclk_edges} times"]
    for index, (before, after) in enumerate(zip(steps, steps[1:]), start=1):
        notes = [f"{clock} rises" for clock in ("clk", "pclk") if rose(before, after, clock)]
        notes += [f"{name} {after.get(name)}" for name in TRACE_CHANGES if before.get(name) != after.get(name)]
        notes += [text for clock, name, text in TRACE_ACTIONS if rose(before, after, clock) and before.get(name) == "1"]
        if notes:
            events.append(f"step {index}: " + ", ".join(notes))

    titles = [title for _, title in TRACE_COLUMNS]
    table = ["step " + " ".join(titles)]
    for index, step in enumerate(steps):
        cells = [step.get(name, "-").rjust(len(title)) for name, title in TRACE_COLUMNS]
        table.append(f"{index:4} " + " ".join(cells))
    return events, table


def failed_checks(log):
    return sorted(set(re.findall(r"failed assertion proof_bridge\.check_(\w+) ", log)))


# Exit 0 when the answer is the one expected, 1 when it is the other, and 2
# when the proof gave no answer or could not run.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", choices=SOURCES)
    parser.add_argument("out")
    parser.add_argument("--sync", choices=sorted(SYNC_DEFINES), default="free")
    parser.add_argument("--expect", choices=("proved", "failed"), required=True)
    parser.add_argument("--check", choices=CHECKS, help="keep only this check")
    parser.add_argument("--clean-start", action="store_true",
                        help="hold both resets until each clock has risen three times")
    parser.add_argument("--frozen", type=pathlib.Path, help="an rtl/ folder with the bridge of release 1.0")
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    name = "_".join([args.sources, args.sync] + ([args.check] if args.check else [])
                    + (["clean_start"] if args.clean_start else []))
    out = pathlib.Path(args.out).resolve()
    if args.sources == "frozen" and args.frozen is None:
        print(f"ERROR {name}: --frozen is needed for the sources of release 1.0")
        return 2
    port_folder = args.frozen.resolve() if args.sources == "frozen" else ROOT / "rtl"
    try:
        files = prepare(port_folder, out / f"{name}_src")
    except RuntimeError as error:
        print(f"ERROR {name}: {error}")
        return 2
    defines = SYNC_DEFINES[args.sync] + (["FROZEN_RTL"] if args.sources == "frozen" else [])
    defines += ["CLEAN_START"] if args.clean_start else []
    job = out / f"{name}.sby"
    job.write_text(sby_file(files, defines, args.check, args.seconds))

    log = out / f"{name}.log"
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            subprocess.run(["sby", "-f", "-d", str(out / name), str(job)], stdout=stream,
                           stderr=subprocess.STDOUT, timeout=args.seconds + 120, cwd=out)
        except subprocess.TimeoutExpired:
            print(f"ERROR {name}: no answer after {args.seconds + 120} s, see {log}")
            return 2
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    status = done.group(1) if done else "ERROR"
    if status not in ("PASS", "FAIL"):
        print(f"ERROR {name}: the prover ended with {status} after {seconds:.0f} s, see {log}")
        return 2

    found = "proved" if status == "PASS" else "failed"
    verdict = "PASS" if found == args.expect else "FAIL"
    print(f"{verdict} {name}: {found} in {seconds:.0f} s, expected {args.expect}")
    if found == "failed":
        print("  failed checks: " + ", ".join(failed_checks(text)))
        trace = out / name / "engine_0" / "trace.vcd"
        if trace.exists():
            events, table = summarize(trace)
            (out / f"{name}_trace.txt").write_text("\n".join(events + [""] + table) + "\n")
            print(f"  {events[0]}, events and table in {out / (name + '_trace.txt')}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
