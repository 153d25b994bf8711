# Hyrrokkin-LZ

Hyrrokkin-LZ is the optimal-parse LZ match finder and parser of one engine of
an archival storage controller's compression engine. It takes 8 KB pages on a
256-bit AXI4-Stream, finds matches with a binary-tree match finder over the
page, prices each 256-position chunk backward with eight price lanes and
price tables loaded over APB, and sends literal and match tokens to the
entropy coder, two per 64-bit beat. It is one flat level, `hyrrokkin_lz`, of
45,865 synthesized cells and 13 SRAM macros in ASAP7 with the metal stack cut
at M7, clocked at 900 MHz.

![Floorplan of the routed design](doc/images/floorplan.png)

The picture shows the routed design of run r06, drawn from the final
database by `make floorplan_picture`, with the macros labelled by function
and the cells shaded by unit: the history banks and the head table on the
west, the four tree banks in the middle with the walker's logic below them,
the match lists, and the price tables, lanes and cost window in the east,
with the choices and the trace at the east edge.

**Release 1.0 is commit e8c8d0f, and it is signed off.** On that commit
`signoff run signoff/hyrrokkin_lz.toml --release` ended `SIGNOFF PASS
hyrrokkin_lz: 29 passed`, and `make signoff` on a fresh clone with an empty
build folder and HOME rebuilt everything to the GDS, byte for byte the same
layout, and gave `SIGNOFF PASS` with the record check passing, in 23 minutes
(run r08). Every own check of `make signoff_checks` passed. Nothing stands
in `signoff/pending`.

## Targets

Figures come from run r06 (`make signoff` at commit 706e318) unless the row
names another run. Figures that touch the SRAMs rest on their typical-only
views, and power and static drop on the macros' estimated power, so those
are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.111 ns, slack >= 0 | +109.9 ps | r06 |
| Hold at FF, both modes | slack >= 0 | +9.2 ps `func`, +9.2 ps `shift` | r06 |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +660.4 ps | r06 |
| Throughput, sustained workload | <= 36 cycles per position | 13.14 (bench run workload) | r06 |
| `core_clk` insertion delay, every corner | <= 350 ps | 293.1 / 228.2 / 194.4 ps at SS / TT / FF | r06 |
| `core_clk` skew, every corner | <= 80 ps | 37.2 / 25.7 / 20.9 ps | r06 |
| Outline | 1.6:1, 48% start | 328.320 x 205.200 um, 1.6000, 47.95% | r06 |
| Scan chains | 8, lengths within 10% | 8 chains of 1,478 to 1,479 flops | r06 |
| SLVT share of instances | <= 28% | 1.79% | r06 |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 25.8%, M6 12.8% | r06 |
| Static IR drop per rail | <= 3% | VDD 2.41% (16.9 mV), VSS 2.33% (16.3 mV) | r06 |
| No shape on M8, M9, V7, V8 | none | none | r06 |
| DRC and LVS | clean | 0 violations in every run, LVS clean | r06, r07, r08 |
| Size | about 50,000 instances | 45,865 synthesized cells; 52,868 routed cells and 11,868 taps and end caps | r04, r06 |

The RTL is frozen at commit caa0352, which sets eight price lanes. The
runs and their records are in [runs/](runs/README.rst), the specification in
[doc/specification.rst](doc/specification.rst), the interface in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Closed and open

Closed at eight lanes: the lane count from synthesis (r04), the outline
derived again at 1.6:1 and 48%, the price region judged at global route, the
bump lattice moved for margin on the static drop, the skew report fixed to
read only the parasitics of its own layout, hold repaired to 10 ps with delay
cells, the slew of the test nets, the hold exceptions of the shift mode
across the bridge, and the whole sign-off (r06). Three mutant survivors got
tests, and the other three are proved to change no output (r05).

Open and weak points:

- The static drop keeps 0.59% of its 3% on VDD, and rests on the macros'
  estimated power.
- The DRC deck runs on a fifth of the die's 693 windows in each run.
  Fourteen draws checked 391 windows (56%) with no violation, 355 of the 572
  that are not wholly inside a macro (run r07). The other windows were not
  checked.
- The fakeram macros have no layout, so DRC and LVS see them as black boxes.
- The sign-off command still counts mutants 10, 95 and 108 as survivors.
  `make mutant_proofs` proves that they change no output, 95 only for three
  to four core clock edges per `pclk` edge and the specified reset lengths.
  With a core clock slower than `pclk`, an APB reset in mid-access can leave
  an acknowledge that answers the next request (r05, and the integration
  notes).
- Eight lanes buy no throughput over four, since the cost recurrence takes
  two cycles per position (specification, and review row F1).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, picture |
| `rtl/` | SystemVerilog RTL, one module per file, top `hyrrokkin_lz` |
| `macros/` | simulation models of the five SRAM macro types |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `tests/` | testbenches of the own checks (four-state reset run, scan shift) and the mutant proofs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | seven-layer platform script, layout stages, own checks, hand-off views |
| `tools/` | everything that names the tools: commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked targets, power sources |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |

## Tools needed

The flow needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`, `$PDK_ROOT`), OpenROAD, KLayout with its Python module,
Verilator, Yosys with ABC, GNU make, Python 3 and ImageMagick (for the
pictures), the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names, and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Build, check and hand off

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

`make signoff` rebuilds everything from a clean checkout to the GDS, ECO
stage included, proves the routed netlist equal to the RTL, runs the own
checks (`make signoff_checks`) and then the whole sign-off command. On eight
cores it takes about 30 minutes, most of it in the command's DRC, power and
drop checks. `make handoff`, after `make signoff` on the same layout, builds
the views for chip integration into `build/handoff/` and reads each one back
against the layout in about a minute (see
[doc/integration.rst](doc/integration.rst)). Other targets: `make place`,
`make route` (through the ECO, the GDS and both pictures), `make
floorplan_picture`, `make clean`. `build/` holds every result and is never
committed.
