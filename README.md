# Hyrrokkin-LZ

Hyrrokkin-LZ is the optimal-parse LZ match finder and parser of one engine of
an archival storage controller's compression engine. It takes 8 KB pages on a
256-bit AXI4-Stream, finds matches with a binary-tree match finder over the
page, prices each 256-position chunk backward with eight price lanes and
price tables loaded over APB, and sends literal and match tokens to the
entropy coder, two per 64-bit beat. It is one flat level, `hyrrokkin_lz`, of
45,865 synthesized cells and 13 SRAM macros in ASAP7 with the metal stack cut
at M7, clocked at 900 MHz, with its APB register port in a clock of its own
(up to 250 MHz) at any ratio to the core clock.

![Floorplan of the routed design](doc/images/floorplan.png)

The picture shows the routed design of run r09 (release 1.1, whose ECO
added 54 cells to the register port at the south edge of the price column),
drawn from the final database by `make floorplan_picture`, with the macros labelled by function
and the cells shaded by unit: the history banks and the head table on the
west, the four tree banks in the middle with the walker's logic below them,
the match lists, and the price tables, lanes and cost window in the east,
with the choices and the trace at the east edge.

**Release 1.1 is commit 712fcf0, and it is signed off.** On that commit
`signoff run signoff/hyrrokkin_lz.toml --release` ended `SIGNOFF PASS
hyrrokkin_lz: 30 passed`, and `make signoff SIGNOFF_ARGS=--release` on a
fresh clone with an empty build folder and HOME rebuilt the 1.0 layout and
the ECO to the GDS, byte for byte the same layout, and gave `SIGNOFF PASS`
with the record check passing (run r10).

Release 1.1 makes the register port correct at any ratio and phase of
the two clocks, with either reset at any time and either clock stopped.
Release 1.0 asked the tile never to run the core clock slower than `pclk`,
because an APB reset could then leave an acknowledge that answered the next
request. The change is a functional ECO on the release 1.0 layout: the flow
rebuilds that layout from 1.0's sources, patches the new register port into
it, and keeps ports, pins, outline, placement and clock tree (sign-off's
`frozen` check). `make signoff` on commit f05f6bd gave `SIGNOFF PASS
hyrrokkin_lz: 29 passed` (run r09). What 1.1 changes for the tile is in the
[integration notes](doc/integration.rst), section Release 1.1.

Release 1.0 is commit e8c8d0f and stays buildable from that commit (run
r08). Nothing stands in `signoff/pending`.

## Targets

Figures come from run r09 (`make signoff` at commit f05f6bd, release 1.1)
unless the row names another run. Figures that touch the SRAMs rest on their typical-only
views, and power and static drop on the macros' estimated power, so those
are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.111 ns, slack >= 0 | +102.9 ps (worst on `scan_out[2]`; core logic +109.9 ps) | r09 |
| Hold at FF, both modes | slack >= 0 | +9.2 ps `func`, +9.2 ps `shift` | r09 |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +660.4 ps | r09 |
| Throughput, sustained workload | <= 36 cycles per position | 13.14 (bench run workload) | r09 |
| `core_clk` insertion delay, every corner | <= 350 ps | 293.1 / 228.2 / 194.4 ps at SS / TT / FF | r09 |
| `core_clk` skew, every corner | <= 80 ps | 37.2 / 25.7 / 20.9 ps | r09 |
| Outline | 1.6:1, 48% start | 328.320 x 205.200 um, 1.6000, 47.95% (67,371 um2 die) | r09 |
| Scan chains | 8, lengths within 10% | 8 chains of 1,478 to 1,481 flops | r09 |
| SLVT share of instances | <= 28% | 1.79% | r09 |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 25.8%, M6 12.8% | r09 |
| Static IR drop per rail | <= 3% | VDD 2.41% (16.9 mV), VSS 2.33% (16.3 mV) | r09 |
| No shape on M8, M9, V7, V8 | none | none | r09 |
| DRC and LVS | clean | 0 violations in every run, LVS clean | r06 to r09 |
| Register port at any clock ratio | correct for any ratio and phase | bench run `clock_ratio` passes (fails on 1.0), `make bridge_proof` proved | r09 |
| Size | about 50,000 instances | 45,865 synthesized cells (the ECO adds 54 cells and removes 40); 52,882 routed cells and 11,868 taps and end caps | r04, r09 |

The RTL is frozen at commit cda9508, the register port's fix for any clock
ratio; the freeze before it, at caa0352, set eight price lanes. The
runs and their records are in [runs/](runs/README.rst), the specification in
[doc/specification.rst](doc/specification.rst), the interface in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Closed and open

Closed in release 1.1 (r09): the register port at any clock ratio, with
the failing bench run first, the proof of the bridge without a clock-ratio
bound, the review of the change (rows B1 to B8), the functional ECO on the
release layout with sign-off's `frozen` check, the two-step equivalence of
the ECO netlist, and the hand-off views compared with 1.0's.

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
- The sign-off command counts mutants 11, 94, 96 and 109 of the draw on the
  1.1 RTL as survivors (96 is the old 95, 11 and 109 the old 10 and 108).
  `make mutant_proofs` proves that all four change no output, 96 now with
  both clocks and both resets free (r09). No test can catch them.
- The ECO's APB port timing moved by up to 43.5 ps at slow on `apb_prdata`
  and 35.1 ps on the hold of `apb_psel`, more than a few picoseconds,
  because the new cells load the APB reset's gating net without a buffer of
  their own. The APB interface keeps over 1.8 ns of slack against its
  budgets (r09, integration notes).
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
| `tests/` | testbenches of the own checks (four-state reset run, scan shift), the mutant proofs and the proof of the register bridge |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | seven-layer platform script, layout stages, functional ECO and the 1.0 sources it starts from, own checks, hand-off views |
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
  reach change no output (records r05, r09),
- `make bridge_proof`, which proves the register bridge with both clocks and
  both resets free and finds the known fault on release 1.0's sources,
- the whole flow to the GDS, functional ECO included, with its own checks
  (an unconstrained endpoint, a constraint that matches nothing, an illegal
  macro, an unconnected supply, a moved cell of the release layout or a
  routing marker stops it), the floorplan and scan target check
  (`make check_targets`) and the two proofs of the final netlist's
  equivalence with the RTL (`make equiv`),
- `signoff run --early` on the final DEF.

`make signoff` rebuilds everything from a clean checkout to the GDS: the
release 1.0 layout from its sources, then the functional ECO
(`flow/eco/base_rtl` holds the register port's 1.0 files, `make
base_rtl_check` compares them with commit e8c8d0f). It proves the final
netlist equal to the RTL, runs the own checks (`make signoff_checks`) and
then the whole sign-off command. On this project's machine, with 15 cores,
it took 24 minutes in the project's checkout (run r09) and 24 minutes on a
fresh clone with an empty build folder and HOME (run r10, with another
four-thread job beside it), most of it in the command's mutants, DRC, power
and drop checks, which run with eight threads (`SIGNOFF_THREADS`). A fresh
clone of af5af5c run by a new user took 71 minutes on a 15-core machine for
the same result, so plan on up to about 75 minutes where the machine is
shared or slower. `make handoff_compare HANDOFF_REFERENCE=DIR` compares
the views with an earlier release's. `make handoff`, after `make signoff` on the same layout, builds
the views for chip integration into `build/handoff/` and reads each one back
against the layout in about a minute (see
[doc/integration.rst](doc/integration.rst)). Other targets: `make place`,
`make route` (through the ECO, the GDS and both pictures), `make
floorplan_picture`, `make clean`. `build/` holds every result and is never
committed.
