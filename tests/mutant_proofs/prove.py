#!/usr/bin/env python3
"""Mutated copy of a unit against the original, from a start of zeros."""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

MACROS = ["fakeram7_64x256", "fakeram7_2048x39", "fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"]

# Proofs: each rewrites one unit as its mutant does in the sign-off draw.
# "expect" is "equal" for a survivor that changes no output, and "differ"
# for a control mutant that must be seen to fail.
PROOFS = {
    # word_new[29] is a zero bit of slot 1 and never reaches a root
    "hash_head_slot1_bit13": {
        "unit": "rtl/lz_hash_head.sv",
        "module": "lz_hash_head",
        "edits": [("      end\n    end\n  end\n\n  // Head table request",
                   "      end\n    end\n    word_new[29] = 1'b0;\n  end\n\n  // Head table request")],
        "top": "proof_hash_head",
        "harness": "hash_head.sv",
        "sources": ["rtl/lz_clock_gate.sv", "rtl/lz_sram_sp.sv", "rtl/lz_hash_head.sv"],
        "models": ["fakeram_256x64"],
        "expect": "equal",
    },
    "hash_head_root_bit12": {
        "unit": "rtl/lz_hash_head.sv",
        "module": "lz_hash_head",
        "edits": [("      end\n    end\n  end\n\n  // Head table request",
                   "      end\n    end\n    word_new[28] = 1'b0;\n  end\n\n  // Head table request")],
        "top": "proof_hash_head",
        "harness": "hash_head.sv",
        "sources": ["rtl/lz_clock_gate.sv", "rtl/lz_sram_sp.sv", "rtl/lz_hash_head.sv"],
        "models": ["fakeram_256x64"],
        "expect": "differ",
    },

    # response_error alone sees the inverted condition
    "apb_regs_error_condition": {
        "unit": "rtl/lz_apb_regs.sv",
        "module": "lz_apb_regs",
        "edits": [("      response_error <= 1'b0;\n      read_data <= '0;\n    end else if (req & ack_synced) begin",
                   "      read_data <= '0;\n    end else if (req & ack_synced) begin"),
                  ("      response_error <= held_error;\n", ""),
                  ("      response_ready <= 1'b0;\n      response_error <= 1'b0;\n",
                   "      response_ready <= 1'b0;\n"),
                  ("  // Held address and write data",
                   "  always_ff @(posedge pclk) begin\n"
                   "    if (prst || core_reset_seen) begin\n"
                   "      response_error <= 1'b0;\n"
                   "    end else if (!(req & ack_synced)) begin\n"
                   "      response_error <= held_error;\n"
                   "    end else if (access & response_ready) begin\n"
                   "      response_error <= 1'b0;\n"
                   "    end\n"
                   "  end\n\n"
                   "  // Held address and write data")],
        "top": "proof_register_port",
        "harness": "register_port.sv",
        "sources": ["rtl/lz_pkg.sv", "rtl/lz_sync.sv", "rtl/lz_reset_sync.sv", "rtl/lz_apb_regs.sv", "rtl/lz_apb_bridge.sv"],
        "models": [],
        "clocks": 2,
        "expect": "equal",
    },
    "apb_regs_error_lost": {
        "unit": "rtl/lz_apb_regs.sv",
        "module": "lz_apb_regs",
        "edits": [("      response_error <= held_error;\n", "      response_error <= 1'b0;\n")],
        "top": "proof_register_port",
        "harness": "register_port.sv",
        "sources": ["rtl/lz_pkg.sv", "rtl/lz_sync.sv", "rtl/lz_reset_sync.sv", "rtl/lz_apb_regs.sv", "rtl/lz_apb_bridge.sv"],
        "models": [],
        "clocks": 2,
        "expect": "differ",
    },

    # An open chunk never sits in a full buffer, so the first term of
    # col_ready never decides it
    # apb_reset_seen covers the edge where apb_rst falls and reset_pending
    # rises, which no cycle of the RTL shows apart
    "apb_bridge_reset_term": {
        "unit": "rtl/lz_apb_bridge.sv",
        "module": "lz_apb_bridge",
        "edits": [("    .d  (rst | apb_rst | apb_reset_seen | reset_pending),",
                   "    .d  (rst | apb_rst | 1'b0 | reset_pending),")],
        "top": "proof_register_bridge",
        "harness": "register_bridge.sv",
        "sources": ["rtl/lz_pkg.sv", "rtl/lz_sync.sv", "rtl/lz_reset_sync.sv", "rtl/lz_apb_regs.sv", "rtl/lz_apb_bridge.sv"],
        "models": [],
        "clocks": 2,
        "expect": "equal",
    },
    "apb_bridge_reset_lost": {
        "unit": "rtl/lz_apb_bridge.sv",
        "module": "lz_apb_bridge",
        "edits": [("  assign handshake_reset = rst | apb_reset_seen;",
                   "  assign handshake_reset = rst;")],
        "top": "proof_register_bridge",
        "harness": "register_bridge.sv",
        "sources": ["rtl/lz_pkg.sv", "rtl/lz_sync.sv", "rtl/lz_reset_sync.sv", "rtl/lz_apb_regs.sv", "rtl/lz_apb_bridge.sv"],
        "models": [],
        "clocks": 2,
        "expect": "differ",
    },

    "match_collect_ready_open": {
        "unit": "rtl/lz_match_collect.sv",
        "module": "lz_match_collect",
        "edits": [("assign col_ready = fill_open_next | ~full_after[fill_sel_next];",
                   "assign col_ready = ~full_after[fill_sel_next];")],
        "top": "proof_match_collect",
        "harness": "match_collect.sv",
        "sources": ["rtl/lz_clock_gate.sv", "rtl/lz_sram_sp.sv", "rtl/lz_tree_walker.sv", "rtl/lz_match_collect.sv"],
        "models": [],
        "expect": "equal",
    },
    "match_collect_ready_full": {
        "unit": "rtl/lz_match_collect.sv",
        "module": "lz_match_collect",
        "edits": [("assign col_ready = fill_open_next | ~full_after[fill_sel_next];",
                   "assign col_ready = fill_open_next | ~full_after[fill_sel];")],
        "top": "proof_match_collect",
        "harness": "match_collect.sv",
        "sources": ["rtl/lz_clock_gate.sv", "rtl/lz_sram_sp.sv", "rtl/lz_tree_walker.sv", "rtl/lz_match_collect.sv"],
        "models": [],
        "expect": "differ",
    },
}


def mutate(proof, folder):
    text = (ROOT / proof["unit"]).read_text()
    for old, new in proof["edits"]:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{proof['unit']}: edit text found {count} times: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    text, count = re.subn(rf"^module {proof['module']}\b", f"module {proof['module']}_mutant", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"{proof['unit']}: module {proof['module']} not found")
    path = folder / "mutant.sv"
    path.write_text(text)
    return path


def yosys_script(proof, folder, mutant):
    boxes = [m for m in MACROS if m not in proof["models"]]
    lines = [f"read_verilog -sv -lib {ROOT / 'macros' / (m + '.v')}" for m in boxes]
    # The kit's clock gate is a box too. The miter's flops all take one
    # clock, so a macro behind a wrapper's gate is clocked in every cycle.
    lines.append(f"read_verilog -sv -lib {ROOT / 'tb' / 'cells' / 'ICGx1_ASAP7_75t_L.sv'}")
    lines += [f"read_verilog -sv {ROOT / 'macros' / (m + '.v')}" for m in proof["models"]]
    sources = [str(ROOT / s) for s in proof["sources"]] + [str(mutant), str(HERE / proof["harness"])]
    if "rtl/lz_pkg.sv" not in proof["sources"]:
        sources.insert(0, str(ROOT / "rtl/lz_pkg.sv"))
    lines += [
        f"read_slang --top {proof['top']} --ignore-assertions --ignore-timing -I{ROOT / 'rtl'} " + " ".join(sources),
        f"hierarchy -top {proof['top']}",
        "proc",
        "flatten",
        "cutpoint -blackbox",
        "memory_map",
        "opt_clean",
    ]
    if proof.get("clocks", 1) > 1:
        lines.append("clk2fflogic")
    lines += [
        "setundef -zero -init",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "setundef -zero",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {folder / 'proof.aig'}",
    ]
    path = folder / "proof.ys"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(command, log, seconds):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds,
                                    cwd=log.parent)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# Exit 0 when the answer is the one the table expects, 1 when it is the
# other, and 2 when the proof gave no answer or could not run.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(PROOFS))
    parser.add_argument("out")
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args()

    proof = PROOFS[args.name]
    folder = pathlib.Path(args.out).resolve() / args.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("proof.aig", "yosys.log", "abc.log"):
        (folder / stale).unlink(missing_ok=True)

    try:
        mutant = mutate(proof, folder)
    except RuntimeError as error:
        print(f"ERROR {args.name}: {error}")
        return 2
    script = yosys_script(proof, folder, mutant)

    status = run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-s", str(script)], folder / "yosys.out", args.seconds)
    if status != 0 or not (folder / "proof.aig").exists():
        print(f"ERROR {args.name}: the miter was not built (yosys exit {status}), see {folder / 'yosys.log'}")
        return 2

    abc = f"read {folder / 'proof.aig'}; print_stats; strash; dprove -v -T {args.seconds}"
    status = run(["yosys-abc", "-c", abc], folder / "abc.log", args.seconds + 60)
    text = (folder / "abc.log").read_text(errors="replace")
    if status is None:
        print(f"ERROR {args.name}: the proof timed out after {args.seconds + 60} s, see {folder / 'abc.log'}")
        return 2
    if "networks are equivalent" in text.lower():
        found = "equal"
    elif "networks are not equivalent" in text.lower():
        found = "differ"
    else:
        print(f"ERROR {args.name}: the proof gave no answer (abc exit {status}), see {folder / 'abc.log'}")
        return 2

    verdict = "PASS" if found == proof["expect"] else "FAIL"
    detail = "outputs equal from reset" if found == "equal" else "outputs differ"
    print(f"{verdict} {args.name}: {detail}, expected {proof['expect']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
