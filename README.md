# Hyrrokkin-LZ

Hyrrokkin-LZ is the optimal-parse LZ match finder and parser of one engine of
an archival storage controller's compression engine. It takes 8 KB pages on a
256-bit AXI4-Stream, finds matches with a binary-tree match finder over the
page, prices each 256-position chunk backward with eight price lanes and
price tables loaded over APB, and sends literal and match tokens to the
entropy coder, two per 64-bit beat. It is one flat level, `hyrrokkin_lz`, of
45,949 synthesized cells and 13 SRAM macros in ASAP7 with the metal stack cut
at M7, clocked at 1 GHz, with its APB register port in a clock of its own
(up to 250 MHz) at any ratio to the core clock.

![Floorplan of the routed design](doc/images/floorplan.png)

The picture shows the routed design of release 2.0 (run r16), drawn from the
final database by `make floorplan_picture`, with the macros labelled by
function and the cells shaded by unit: the history banks and the head table
on the west, the four tree banks in the middle with the walker's logic below
them, the match lists, and the price tables, lanes and cost window in the
east, with the choices and the trace at the east edge.

**Release 2.0, the 1 GHz speed grade of the engine in the same tile, is
commit 9b61d22, and it is signed off.** Run r16 (`make signoff` at commit
cd36ddd) gave `SIGNOFF PASS hyrrokkin_lz: 28 passed` at a core clock of
1.000 ns, with every own check passing. On 9b61d22 `signoff run --release`
ended `SIGNOFF PASS hyrrokkin_lz: 29 passed`, and `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of 32d6056, whose layout and
sign-off inputs 9b61d22 keeps, with an empty build folder and HOME, rebuilt
the layout byte for byte and gave `SIGNOFF PASS` with the own checks and the
record check passing (run r18).

Release 2.0 changes, against 1.2:

- the core clock is 1.000 ns (1 GHz) in place of 1.111 ns, and so is every
  bound on a crossing or a reset; every other target stands;
- the register port's change for any clock ratio is in `rtl/`, `tb/` and
  `tests/`, and the ECO form of releases 1.1 and 1.2 (patches, second
  configuration, ECO stage) is gone; `tb/` is the locked bench;
- the block is synthesized, placed and routed anew at 1.000 ns, in the same
  outline with the same 463 signal pins, pin order and bump points, so the
  tile keeps its row; the timing views move, and the integration notes give
  the new figures and the arcs that moved;
- the floorplan places the pins from a table of release 1.2's pins instead
  of the pin placer, and the ECO stage buffers an output port that hold
  repair left behind delay cells.

The RTL needed no change for the grade. Releases 1.0 (e8c8d0f), 1.1
(712fcf0) and 1.2 (5b8a4ef) were signed off against the 900 MHz limits, and
each stays buildable from its commit. Nothing stands in `signoff/pending`.

## Targets

Figures come from run r16 (`make signoff` at commit cd36ddd) unless the row
names another run. Figures that touch the SRAMs rest on their typical-only
views, and power and static drop on the macros' estimated power, so those
are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.000 ns, slack >= 0 | +76.4 ps (cost window to the offer sum of lane 4) | r16 |
| Hold at FF, both modes | slack >= 0 | +6.5 ps `func`, +6.5 ps `shift` | r16 |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +4,691 ps (reset recovery +634 ps) | r16 |
| Throughput, sustained workload | <= 36 cycles per position | 13.14, or 76.1 MB/s at 1 GHz (bench run workload) | r16 |
| Power on the workload, TT | none set | 61.2 mW, 49.6 mW of it in the SRAMs | r16 |
| `core_clk` insertion delay, every corner | <= 350 ps | 287.8 / 228.0 / 196.6 ps at SS / TT / FF | r16 |
| `core_clk` skew, every corner | <= 80 ps | 32.6 / 28.1 / 26.9 ps | r16 |
| Outline | 1.6:1, 48% start | 328.320 x 205.200 um, 1.6000, 47.98% (67,371 um2 die) | r16 |
| Pins and bumps of the tile | as release 1.2 | outline, 465 pins, pin order and bump list equal to 1.2's | r16 |
| Scan chains | 8, lengths within 10% | 8 chains of 1,478 to 1,479 flops | r16 |
| SLVT share of instances | <= 28% | 1.90% (1,004 of 52,859) | r16 |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 25.8%, M6 12.8% | r16 |
| Static IR drop per rail | <= 3% | VDD 2.61% (18.2 mV), VSS 2.65% (18.6 mV) | r16 |
| No shape on M8, M9, V7, V8 | none | none | r16 |
| DRC and LVS | clean | 0 violations in every run (393 of 693 windows over 14 draws), LVS clean | r16, r17 |
| Register port at any clock ratio | correct for any ratio and phase | bench run `clock_ratio` passes, and at 1 GHz in place of 900 MHz (`make clock_ratio_1ghz`, 32 seeds); `make bridge_proof` proved; both controls fail on the 1.0 bridge | r16, r19 |
| Size | about 50,000 instances | 45,949 synthesized cells; 52,846 placed cells without fill, taps and end caps | r16 |

Run r14 was the first whole sign-off at 1.000 ns and passed with the same
figures; its hand-off read-back failed on the model of `scan_out[2]`, which
r16 mends. The runs and their records are in [runs/](runs/README.rst), the
specification in [doc/specification.rst](doc/specification.rst), the
interface in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Closed and open

Closed in release 2.0 (r13 to r16): the new base with the register port's
change, constraints and bench at 1.000 ns, the budgets at the new period in
the specification, the same tile (pins from a table, outline and bumps
kept), closure at 1.000 ns with the worst paths of each class recorded, and
a hand-off model within 2 ps of the layout at every port.

Open and weak points:

- Hold at FF keeps +6.5 ps, against +9.2 ps in release 1.2, although the
  flow repairs to 10 ps by its own extraction. A 14 ps margin in the ECO
  stage gave +9.9 ps at the cost of 1,750 more cells and was not taken (run
  r15). The integration notes give the tile the figure.
- The static drop keeps 0.35% of its 3% on VSS, and rests on the macros'
  estimated power.
- The locked bench's `clock_ratio` run drives the core clock at most at
  900 MHz. `make clock_ratio_1ghz` runs it from a patched copy of the bench
  at 1 GHz (run r19, review row G2), so the signed-off bench itself still
  has no phase at the rating.
- The DRC deck runs on a fifth of the die's 693 windows in each run.
  Fourteen draws on the 2.0 layout checked 393 windows (57%) and found no
  violation (run r17); the other 300 were not checked.
- The fakeram macros have no layout, so DRC and LVS see them as black boxes.
- The sign-off command counts mutants 11, 94, 96 and 109 of its draw as
  survivors. `make mutant_proofs` proves that all four change no output. No
  test can catch them.
- Eight lanes buy no throughput over four, since the cost recurrence takes
  two cycles per position (specification, and review row F1).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, picture |
| `rtl/` | SystemVerilog RTL, one module per file, top `hyrrokkin_lz` |
| `macros/` | simulation models of the five SRAM macro types |
| `model/` | bit-exact reference model used by the testbench |
| `tb/` | self-checking top-level testbench (the locked bench) |
| `tests/` | testbenches of the own checks (four-state reset run, scan shift), the mutant proofs, the bridge proof, and the patches of the controls and of the 1 GHz `clock_ratio` run |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | seven-layer platform script, layout stages, pin table, own checks, DRC draws, hand-off views |
| `tools/` | everything that names the tools: commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked targets, power sources |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |

## Tools needed

The flow needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`, `$PDK_ROOT`), OpenROAD, KLayout with its Python module,
Verilator, Yosys with ABC, sby, GNU make, patch, Python 3 and ImageMagick
(for the pictures), the synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) names, and the `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed
off.

## Build, check and hand off

The test command is `make ci`, which `.ci/run` calls. It runs these parts
side by side (`CI_JOBS`, four at a time):

- `signoff run signoff/hyrrokkin_lz.toml --only
  lock,design,bench,coverage,mutants`,
- `make mutant_proofs`, which proves that the mutant survivors no test can
  reach change no output (records r05, r09),
- `make bridge_proof`, which proves the register bridge with both clocks and
  both resets free, and runs the same proof on the bridge of release 1.0,
  rebuilt from a copy of `rtl/` by a reverse patch, which must fail,
- `make clock_ratio_1ghz`, which runs the bench's `clock_ratio` run with its
  900 MHz phases at 1 GHz, from a copy of the bench patched by
  `tests/cases/clock_ratio_1ghz.patch`, for four seeds, and the same run on
  the bridge of release 1.0, which must end in a bench error,
- the flow through placement with its own checks (an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply stops it), the floorplan and scan target check (`make
  check_targets`), the proof of the placed netlist's equivalence with the
  RTL (`make equiv EQUIV_STAGE=6_place_detail`) and `signoff run --early` on
  the placed DEF.

`make signoff` rebuilds the layout from a clean checkout to the GDS, proves
the routed netlist equal to the RTL, runs the own checks (`make
signoff_checks`) and then the whole sign-off command. The flow takes about
three minutes to the GDS; most of the time goes to the command's mutants,
DRC, power and drop checks, which run with eight threads
(`SIGNOFF_THREADS`), about 20 minutes in all on this project's 15-core
machine (run r16), and 50 minutes from a fresh clone with three threads
beside other work (run r18).

`make path_classes CLASS_STAGE=9_route_global` reports the worst setup path
of each path class on a stage's database. `make drc_seeds DRC_SEEDS="2 3"`
runs further draws of sign-off's DRC on the final layout, and `make
drc_windows` counts the windows that the sign-off run and the draws checked.
`make handoff`, after `make signoff`, builds the views of the layout for
chip integration into `build/handoff/` and reads each one back against the
layout in about a minute (see [doc/integration.rst](doc/integration.rst)).
`make handoff_compare HANDOFF_REFERENCE=DIR` compares them with an earlier
release's views, built by `make handoff` from its commit: it fails on any
change of the outline, pins, pin order or bumps, and on an arc that moves by
more than 5 ps at either corner unless `flow/handoff_changed_arcs.txt` lists
it with its cause, and it reports every arc with its change. Other targets:
`make place`, `make route` (the layout to its GDS and pictures), `make
clean`. `build/` holds every result and is never committed.
