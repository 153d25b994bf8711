# Hyrrokkin-LZ

Hyrrokkin-LZ is the optimal-parse LZ match finder and parser of one engine of
an archival storage controller's compression engine. It takes 8 KB pages on a
256-bit AXI4-Stream, finds matches with a binary-tree match finder over the
page, prices each 256-position chunk backward with price tables loaded over
APB, and sends literal and match tokens to the entropy coder, two per 64-bit
beat. It is one flat level, `hyrrokkin_lz`, of about 50,000 instances and 13
SRAM macros in ASAP7 with the metal stack cut at M7, clocked at 900 MHz.

![Routed layout](doc/images/routed.png)

The picture shows the routed design of run r03: history banks on the west,
the four tree banks in the middle, match lists and choices to the east, with
the logic in the channels between them.

**Status: signed off.** The whole sign-off run on commit d1e0806 (the
layout of 2f0f460, recorded with `--record`) ended `SIGNOFF PASS hyrrokkin_lz:
28 passed`, and every own check of `make signoff_checks` passed. Nothing
stands in `signoff/pending`. `make signoff` on a fresh clone of a677823
rebuilt everything and gave `SIGNOFF PASS` again, its figures within the
recorded ones, in 24 minutes.

## Targets

Figures come from run r03 (`make signoff` at commit 2f0f460) unless the row
says otherwise. Figures that touch the SRAMs rest on their typical-only views
and are estimates.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.111 ns, slack >= 0 | +154.3 ps |
| Hold at FF, both modes | slack >= 0 | +2.9 ps `func`, +2.8 ps `shift` |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +862.9 ps |
| Throughput, sustained workload | <= 36 cycles per position | 13.17 (bench run workload) |
| `core_clk` insertion delay, every corner | <= 350 ps | 273.0 / 214.0 / 182.1 ps at SS / TT / FF |
| `core_clk` skew, every corner | <= 80 ps | 69.8 / 55.3 / 47.5 ps |
| Outline | 1.6:1, 48% start | 318.816 x 199.260 um, 1.6000, 47.94% |
| Scan chains | 8, lengths within 10% | 8 chains, 10,096 flops, 1,262 each |
| SLVT share of instances | <= 28% | 2.03% |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 25.9%, M6 12.7% |
| Static IR drop per rail | <= 3% | 2.92% (20.4 mV) |
| No shape on M8, M9, V7, V8 | none | none |
| DRC and LVS | clean | 0 violations, LVS clean |
| Instances | about 50,000 | 50,476 with taps (38,771 without) |

The RTL is frozen at commit 2f0f460. The runs and their records are in
[runs/](runs/README.rst), the specification in
[doc/specification.rst](doc/specification.rst) and the interface in
[doc/interface.rst](doc/interface.rst).

Known weak points: the static drop passes with 0.6 mV to spare on estimated
macro power; the DRC deck runs on 128 of the die's 640 windows; the fakeram
macros have no layout, so DRC and LVS see them as black boxes; one of 30 and
two of 20 mutants survive the bench at eight lanes, and `make mutant_proofs`
proves that they change no output, one of them only under the clock ratio
and reset length of the specification (record r05).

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
| `signoff/` | sign-off configuration, locked targets, power sources |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |

## Tools needed

The flow needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`, `$PDK_ROOT`), OpenROAD, KLayout with its Python module,
Verilator, Yosys, GNU make, Python 3 and ImageMagick (for the picture), the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names, and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs

- `signoff run signoff/hyrrokkin_lz.toml --only lock,design,bench,coverage,mutants`,
- `make mutant_proofs`, which proves that the mutant survivors no test can
  reach change no output (record r05),
- the flow through detailed placement with its own checks (an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply stops it), the floorplan and scan target check
  (`make check_targets`) and equivalence of the placed netlist with the RTL
  (`make equiv`),
- `signoff run --early` on the placed DEF.

`make signoff` rebuilds everything from a clean checkout to the GDS, proves
the routed netlist equal to the RTL, runs the own checks (`make
signoff_checks`) and then the whole sign-off command. Other targets: `make
place`, `make route` (through the GDS and both pictures), `make
floorplan_picture` (macros labelled by function and cells shaded by unit, in
`build/hyrrokkin_lz_floorplan.png`), `make handoff` (the views for chip
integration, read back against the layout, see
[doc/integration.rst](doc/integration.rst)), `make clean`. `build/` holds
every result and is never committed.
