# Hyrrokkin-LZ

Hyrrokkin-LZ is the optimal-parse LZ match finder and parser of one engine of
an archival storage controller's compression engine. It takes 8 KB pages on a
256-bit AXI4-Stream, finds matches with a binary-tree match finder over the
page, prices each 256-position chunk backward with price tables loaded over
APB, and sends literal and match tokens to the entropy coder, two per 64-bit
beat. It is one flat level, `hyrrokkin_lz`, of about 50,000 instances and 13
SRAM macros in ASAP7 with the metal stack cut at M7, clocked at 900 MHz.

![Placed layout](doc/images/placed.png)

The picture shows the placed design of run r01 (detailed placement, before the
clock tree): history banks on the west, tree banks in the middle, match lists
and choices to the east, with the logic in the channels between them.

**Status: not signed off.** The design is placed; clock tree, routing and the
whole sign-off run are open (see `signoff/pending`).

## Targets

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0 | +87.6 ps placed, ideal clocks | r01, a3590e7 |
| Hold at FF, both modes | slack >= 0 | not yet timed (no clock tree) | |
| Throughput, sustained workload | <= 36 cycles per position | 13.17 | bench run workload, 5f5ee3b |
| Clock insertion and skew, core_clk | <= 350 ps, <= 80 ps | not yet built | |
| Outline | 1.6:1, 48% start | 1.6000, 47.98% | r01, a3590e7 |
| Scan chains | 8, lengths within 10% | 8 of 1,331 to 1,332 flops | r01, a3590e7 |
| SLVT share of instances | <= 28% | 0.5% placed | r01, a3590e7 |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 12.8%, M6 7.4% | r01, a3590e7 |
| Static IR drop per rail | <= 3% | not yet run | |
| Instances | about 50,000 | 47,041 placed, before tree and repair | r01, a3590e7 |
| No shape on M8, M9, V7, V8 | none | not yet routed | |

Figures on the SRAMs rest on their typical-only timing views and are
estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `hyrrokkin_lz` |
| `macros/` | simulation models of the five SRAM macro types |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `tests/` | testbenches of the own checks (four-state reset run, scan shift) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | seven-layer platform script, layout stages, own checks |
| `tools/` | everything that names the tools: commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked targets, pending items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools needed

The flow needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`, `$PDK_ROOT`), OpenROAD, KLayout, Verilator, Yosys, GNU make and
Python 3, the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs

- `signoff run signoff/hyrrokkin_lz.toml --only lock,design,bench`,
- the flow through detailed placement with its own checks (an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply stops it), the floorplan and scan target check
  (`make check_targets`) and equivalence of the placed netlist with the RTL
  (`make equiv`),
- `signoff run --early` on the placed DEF.

Other targets: `make place` (through detailed placement), `make
signoff_checks` (the own checks), `make clean`. `build/` holds every result
and is never committed.
