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

The picture shows the routed base of release 2.1 (run r20), drawn from the
final database by `make floorplan_picture`, with the macros labelled by
function and the cells shaded by unit: the history banks and the head table
on the west, the four tree banks in the middle with the walker's logic below
them, the match lists, and the price tables, lanes and cost window in the
east, with the choices and the trace at the east edge. The 52 spare groups
are the small green squares on a grid, in the channels between the macros
too. The ECO's layout has the same cells in the same places.

**Release 2.1 is release 2.0's design with spare cells in its base layers,
and a first metal-only ECO on that base.** The base (`rtl/`, the locked
`tb/`, run r20) gave `SIGNOFF PASS hyrrokkin_lz: 28 passed` at 1.000 ns, and
the ECO on its routed layout (run r21) `SIGNOFF PASS hyrrokkin_lz_eco: 29
passed`, with no cell added, removed, moved or resized and the wires of V5,
M6, V6 and M7 unchanged. Every own check passed on both. The release record
is run r23, at commit 8061615.

Release 2.1 changes, against 2.0:

- a stage after detailed placement puts 52 groups of 20 spare cells (gates,
  buffers, inverters, a scan flop and a tie cell, 1,040 cells, 1.17% of the
  cell area) on a grid over the standard-cell area; every standard cell lies
  within 31.4 um of a group (limit 40 um), checked by `make spare_reach`;
- the metal-only ECO (`eco/` for the patches and the gate plan, `make
  metal_eco`, configuration `signoff/hyrrokkin_lz_eco.toml`) adds STATUS[1]
  (`m_tok_valid`) and STATUS[2] (`s_axis_tready`) and the metal revision 2 in
  ID (0x4C5A_0002), from 29 spare cells and 62 nets rerouted on M1 to M5;
- the tile keeps the outline, the 465 pins, the pin order and the bumps of
  2.0, and the timing views move with the clock tree and routing built anew
  around the spares (`flow/handoff_changed_arcs.txt`); the ECO moves only
  `m_tok_valid`'s clock to output against the base (`eco/changed_arcs.txt`).

Release 2.0 (9b61d22) and the releases before it, 1.0 (e8c8d0f), 1.1
(712fcf0) and 1.2 (5b8a4ef), stay buildable from their commits. Nothing
stands in `signoff/pending`.

## Targets

Figures come from run r21, the sign-off of the ECO's layout, which is the
layout that ships, unless the row names another run; r20 gives the base's.
Figures that touch the SRAMs rest on their typical-only views, and power
and static drop on the macros' estimated power, so those are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.000 ns, slack >= 0 | +71.9 ps ECO, +68.6 ps base (`s_axis_tlast` to the page input's mode) | r21, r20 |
| Hold at FF, both modes | slack >= 0 | +9.0 ps `func` and `shift`, ECO and base | r21, r20 |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +4,690 ps (reset recovery +666 ps) | r21 |
| Throughput, sustained workload | <= 36 cycles per position | 13.14, or 76.1 MB/s at 1 GHz (bench run workload) | r21 |
| Power on the workload, TT | none set | 61.5 mW, 49.6 mW of it in the SRAMs | r21 |
| `core_clk` insertion delay, every corner | <= 350 ps | 283.8 / 227.0 / 197.4 ps at SS / TT / FF | r21 |
| `core_clk` skew, every corner | <= 80 ps | 36.8 / 32.3 / 30.7 ps | r21 |
| Outline | 1.6:1, 48% start | 328.320 x 205.200 um, 1.6000, 47.98% (67,371 um2 die) | r21 |
| Pins and bumps of the tile | as release 2.0 | outline, 465 pins, pin order, abstract and bump list equal to 2.0's and between base and ECO | r20, r21 |
| Scan chains | 8, lengths within 10% | 8 chains of 1,478 to 1,479 flops; the 52 spare flops off the chains | r21 |
| SLVT share of instances | <= 28% | 2.01% (1,080 of 53,662) | r21 |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 25.8%, M6 12.8% | r21 |
| Static IR drop per rail | <= 3% | VDD 2.66% (18.6 mV), VSS 2.67% (18.7 mV) | r21 |
| No shape on M8, M9, V7, V8 | none | none | r21 |
| DRC and LVS | clean | 0 violations in every draw; 31 draws on the ECO's layout checked 532 of 693 windows and 76 of the 77 that the ECO touches (window 10,12 not drawn); LVS clean | r21, r22 |
| Spare cells within reach | every standard cell within 40 um of a group | 31.38 um at most, 52 groups | r20 |
| Metal-only ECO | only M1 to M5 and V1 to V4 cut again | 0 cells added, removed, moved or resized; 0 changes on V5, M6, V6, M7; 62 nets rerouted (goal 62) | r21 |
| Register port at any clock ratio | correct for any ratio and phase | bench run `clock_ratio` passes, and at 1 GHz in place of 900 MHz (`make clock_ratio_1ghz`) on the base and on the patched bench; `make bridge_proof` proved on both; the controls fail | r20, r21 |
| Size | about 50,000 instances | 45,949 synthesized cells; 53,649 placed cells without fill, taps and end caps, 1,040 of them spares | r20 |

The runs and their records are in [runs/](runs/README.rst), the
specification in [doc/specification.rst](doc/specification.rst), the
interface in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Closed and open

Closed in release 2.1 (r20 to r23): the spare-cell plan and its stage, the
base signed off in the same tile, the metal-only ECO on it with its own
configuration and frozen layers, the patched bench with its status run and
a control that fails on the base, the ECO's equivalence proof, DRC draws
over the windows the ECO touches (all but one), and CI with the ECO.

Open and weak points:

- A metal-only change cannot tap a register whose output net runs on V5 to
  M7 without a copy below M6, nor change a register's next value where its
  D net runs there (601 and 2,938 registers on the base, review row M6),
  since the ECO routes every changed net again below M6. A spare flop
  cannot serve the `pclk` domain (row M7).
- The spare reach is a straight-line measure; a route on M1 to M5 has to
  pass around a tree bank (row M5).
- Hold at FF keeps +9.0 ps; the flow repairs to 10 ps by its own
  extraction. The static drop keeps 0.33% of its 3% on VSS, and rests on
  the macros' estimated power.
- The locked bench's `clock_ratio` run drives the core clock at most at
  900 MHz. `make clock_ratio_1ghz` runs it at 1 GHz from a patched copy
  (review row G2), so the signed-off bench itself has no phase at the
  rating. The ECO's control of that check fails on the new ID, not on the
  bridge fault that the base's control finds.
- The DRC deck runs on a fifth of the die's 693 windows in each run. On the
  ECO's layout 31 draws checked 532 windows, 76 of the 77 that the ECO
  touches; window 10,12, which holds one hop of the `s_axis_tready` chain,
  was never drawn and is not checked (r22). The base's own draws checked
  201 windows, and outside the ECO's windows the two layouts are the same.
- The fakeram macros have no layout, so DRC and LVS see them as black boxes.
- The sign-off command counts mutants 11, 94, 96 and 109 of its draw as
  survivors, on the base and on the ECO. `make mutant_proofs` and `make
  eco_mutant_proofs` prove that all four change no output.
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
| `eco/` | the metal-only ECO of release 2.1: RTL, bench and proof-harness patches, the gate plan, the arcs it moves |
| `designs/` | the ECO's design description for the sign-off command, on the patched copy |
| `tests/` | testbenches of the own checks (four-state reset run, scan shift), the mutant proofs, the bridge proof, and the patches of the controls and of the 1 GHz `clock_ratio` run |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | seven-layer platform script, layout stages, spare cells, the ECO stage, pin table, own checks, DRC draws, hand-off views |
| `tools/` | everything that names the tools: commands, synthesis script, versions |
| `signoff/` | sign-off configurations of the base and the ECO, locked targets, power sources |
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

The test command is `make ci`, which `.ci/run` calls. It applies the ECO's
patches to a copy under `build/eco/src` and then runs these parts side by
side (`CI_JOBS`, four at a time):

- `signoff run signoff/hyrrokkin_lz.toml --only
  lock,design,bench,coverage,mutants` on the base,
- the same on `signoff/hyrrokkin_lz_eco.toml`, which runs the patched bench
  (with its `status` run) on the patched RTL at 1.000 ns,
- `make mutant_proofs` and `make eco_mutant_proofs`, which prove that the
  mutant survivors no test can reach change no output, on the base and on
  the patched copy (records r05, r09),
- `make bridge_proof`, which proves the register bridge with both clocks and
  both resets free, and runs the same proof on the bridge of release 1.0,
  rebuilt from a copy of `rtl/` by a reverse patch, which must fail, and
  `make eco_bridge_proof` on the patched bridge,
- `make clock_ratio_1ghz`, which runs the bench's `clock_ratio` run with its
  900 MHz phases at 1 GHz, from a copy of the bench patched by
  `tests/cases/clock_ratio_1ghz.patch`, for four seeds, and the same run on
  the bridge of release 1.0, which must end in a bench error,
- the flow through placement with its own checks (an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply stops it), the floorplan and scan target check (`make
  check_targets`), the proof of the placed netlist's equivalence with the
  RTL (`make equiv EQUIV_STAGE=6_place_detail`) and `signoff run --early` on
  the placed DEF,
- the base flow to its routed layout, the ECO stage on it and the proof of
  the ECO's netlist against the patched RTL (`make eco_final eco_equiv`).

A clean clone passed it in 670 s (run r21's commit 8d64054).

`make signoff` rebuilds the base from a clean checkout to the GDS, runs the
ECO stage on it, proves each routed netlist equal to its RTL, runs the own
checks on each (`make signoff_checks`, `make eco_signoff_checks`) and then
the whole sign-off command on `signoff/hyrrokkin_lz.toml` and on
`signoff/hyrrokkin_lz_eco.toml`. The flow takes about three minutes to the
GDS and the ECO half a minute; most of the time goes to the command's
mutants, DRC, power and drop checks, which run with eight threads
(`SIGNOFF_THREADS`), about 20 minutes a configuration on this project's
15-core machine (runs r20, r21).

`make metal_eco` runs the ECO stage alone: it maps the plan in
`eco/status_register.tcl` onto the nearest free spare cells of the base's
final layout, routes the changed nets on M2 to M5 with every other net held
in place, and splices their wires into the base's DEF. `make spare_reach`
checks the spare groups on a final layout. `make path_classes
CLASS_STAGE=9_route_global` reports the worst setup path of each path class
on a stage's database. `make drc_seeds DRC_SEEDS="2 3"` runs further draws of
sign-off's DRC on the base, and `make drc_windows` counts the windows that
the sign-off run and the draws checked; `make eco_drc_seeds
ECO_DRC_SEEDS="2 3"` and `make eco_drc_windows` do the same for the ECO and
fail while a window that the ECO touches is unchecked. `make handoff`, after
`make signoff`, builds the views of the base into `build/handoff/` and reads
each one back against the layout in about a minute, and `make eco_handoff`
does the same for the ECO's layout, the one that ships, into
`build/eco/handoff/` (see [doc/integration.rst](doc/integration.rst)). `make
handoff_compare HANDOFF_REFERENCE=DIR` compares the base's views with an
earlier release's, built by `make handoff` from its commit, and `make
eco_handoff_compare` the ECO's with the base's: each fails on any change of
the outline, pins, pin order or bumps, and on an arc that moves by more than
5 ps at either corner unless `flow/handoff_changed_arcs.txt` or
`eco/changed_arcs.txt` lists it with its cause, and reports every arc with
its change. Other targets: `make place`, `make route` (the layout to its GDS
and pictures), `make clean`. `build/` holds every result and is never
committed.
