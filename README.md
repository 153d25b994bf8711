# Hyrrokkin-LZ

Hyrrokkin-LZ is the optimal-parse LZ match finder and parser of one engine of
an archival storage controller's compression engine. It takes 8 KB pages on a
256-bit AXI4-Stream, finds matches with a binary-tree match finder over the
page, prices each 256-position chunk backward with eight price lanes and
price tables loaded over APB, and sends literal and match tokens to the
entropy coder, two per 64-bit beat. It is one flat level, `hyrrokkin_lz`, of
about 46,000 synthesized cells and 13 SRAM macros in ASAP7 with the metal
stack cut at M7, clocked at 1 GHz, with its APB register port in a clock of
its own (up to 250 MHz) at any ratio to the core clock.

![Floorplan of the routed design](doc/images/floorplan.png)

The picture shows the routed layout of release 2.3 (run r33), drawn from
the final database by `make floorplan_picture`, with the macros labelled by
function and the cells shaded by unit: the history banks and the head table
on the west, the four tree banks in the middle with the walker's logic below
them, the match lists, and the price tables, lanes and cost window in the
east, with the choices and the trace at the east edge. The 52 spare groups
are the small green squares on a grid, in the channels between the macros
too.

**Release 2.3 is a new layout of the same tile that drops `s_axis_tready`
and `m_tok_valid` with the asynchronous assertion of the core reset.**
`make signoff SIGNOFF_ARGS=--record` at commit 0c4fad0 (run r33) gave
`SIGNOFF PASS hyrrokkin_lz: 28 passed` with every own check passing, and
`make handoff` built and read back every view. `make signoff` on a fresh
clone of the release commit 2d590dd rebuilds that layout byte for byte and
gives `SIGNOFF PASS` (run r34). What 2.3 changes, against release 2.2:

- both stream ports are gated with the core reset synchronizer's output,
  so they fall within 1 ns of `rst_n` falling whether or not `clk` runs
  (376.4 ps and 433.0 ps at the slow corner, `make reset_ports`), and
  STATUS bits 1 and 2 read the gated ports;
- the locked testbench is the one that checks this, and the four-state run
  checks both ports through a reset from an unknown start and through a
  second reset with `clk` stopped, at 1.000 ns;
- the SRAM clock gates hang on three branch buffers beside the clock tap
  instead of on the tap net, which takes their load off the register tree:
  insertion at SS falls from 310.6 ps to 277.2 ps, and the lead at FF
  costs hold buffers on 86 macro input pins (specification, Core clock
  tree);
- the tile keeps 2.2's outline, 465 pins, pin order, abstract, bumps and
  ID; every timing arc moves (`flow/handoff_changed_arcs_relayout.txt`,
  integration notes, Release 2.3).

Release 2.2.2 (dbcb88c) handed over release 2.2's layout with sign-off's
parasitics and views built on them, and 2.2.1 (278834f) the same layout
with plain hand-off SDC files. Release 2.2 (4fcd64c) gated every SRAM
clock and brought power from 61.48 mW to 28.76 mW. These, 2.1 (8061615),
2.0 (9b61d22) and the releases before them, 1.0 (e8c8d0f), 1.1 (712fcf0)
and 1.2 (5b8a4ef), stay buildable from their commits. Nothing stands in
`signoff/pending`.

## Targets

Figures come from run r33 at commit 0c4fad0, unless the row names another
run. Figures that touch the SRAMs rest on their typical-only views, and
power and static drop on the macros' estimated power, so those are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.000 ns, slack >= 0 | +68.6 ps (`s_axis_tvalid` into the history bank address), +78.4 ps between registers | r33 |
| Hold at FF, both modes | slack >= 0 | +5.8 ps `func`, +5.5 ps `shift` (`s_axis_tvalid` into the page input) | r33 |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +4,737 ps (reset recovery +834 ps) | r33 |
| Throughput, sustained workload | <= 36 cycles per position | 13.14, or 76.1 MB/s at 1 GHz (bench run workload) | r33 |
| Power on the workload, TT (estimate) | <= 40.0 mW | 29.11 mW, 17.41 mW of it in the SRAMs (2.1: 61.48 mW) | r33 |
| `core_clk` insertion delay, every corner | <= 350 ps | 277.2 / 223.9 / 197.0 ps at SS / TT / FF | r33 |
| `core_clk` skew, every corner | <= 80 ps | 24.4 / 20.4 / 19.7 ps | r33 |
| SRAM clock pins | each behind a gate, leading the registers | 13 of 13 gated; lead 47 to 70 ps at SS, 27 to 49 ps at FF; pin slew 54 ps at most | r33 |
| Stream ports in core reset | low within 1 ns of `rst_n` falling, with or without `clk` | `s_axis_tready` 376.4 ps, `m_tok_valid` 433.0 ps at SS (`make reset_ports`) | r33 |
| Outline | 1.6:1, 48% start | 328.320 x 205.200 um, 1.6000, 48.02% (67,371 um2 die) | r33 |
| Pins and bumps of the tile | as release 2.2 | outline, 465 pins, pin order, abstract and bump list equal to 2.2.2's | r33 |
| Scan chains | 8, lengths within 10% | 8 chains of 1,478 to 1,479 flops; the 52 spare flops off the chains | r33 |
| SLVT share of instances | <= 28% | 1.83% (977 of 53,499) | r33 |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 25.8%, M6 12.8% | r33 |
| Static IR drop per rail (estimate) | <= 3% | VDD 1.59% (11.2 mV), VSS 1.77% (12.4 mV) | r33 |
| No shape on M8, M9, V7, V8 | none | none | r33 |
| DRC and LVS | clean | 0 violations in every draw; 17 draws checked 442 of 693 windows; LVS clean | r33, r34 |
| Spare cells within reach | every standard cell within 40 um of a group | 31.57 um at most, 52 groups | r33 |
| Register port at any clock ratio | correct for any ratio and phase | bench run `clock_ratio` passes, and at 1 GHz in place of 900 MHz (`make clock_ratio_1ghz`); `make bridge_proof` proved; both controls fail on the bridge of release 1.0 | r33 |
| Size | about 50,000 instances | 46,242 synthesized cells; 53,486 placed cells without fill, taps and end caps, 1,040 of them spares | r33 |

The runs and their records are in [runs/](runs/README.rst), the
specification in [doc/specification.rst](doc/specification.rst), the
interface in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Closed and open

Closed in release 2.3 (r33, r34): both stream ports fall with the
asynchronous core reset, checked by the locked bench, the four-state run
and a timed check of the drop; the SRAM clock branches that keep the new
layout's insertion under its limit; sign-off, own checks and hand-off
views on the new layout. Closed in release 2.2.2 (r31, r32): hand-off
SPEF, models and reports from sign-off's extraction and a read-back that
passes in both modes. Closed in release 2.2.1 (r29, r30): plain hand-off
SDC with named reference pins. Closed in release 2.2 (r24 to r28): the
gated SRAM clocks with their assertions and controls, the power goal, and
release 2.1's register set in the RTL.

Open and weak points:

- The drop of the stream ports runs through the synchronizer's clear arc,
  which no timer follows by default: sign-off does not time it, the timing
  models carry no arc for it, and only `make reset_ports` bounds it. A DMA
  or coder on the core reset must take no transfer while `rst_n` is low
  (integration notes, Core reset, DMA and coder).
- The SRAM branches carry 35 to 50 ps of wire, so the lead at FF is 27 to
  49 ps, and 86 macro input pins get a hold buffer, where 2.2 needed none.
  The clock-tree stage judges the lead at SS only (review rows K3, K4).
- Setup keeps +68.6 ps, on the page input (`s_axis_tvalid` into the
  history bank address), and hold +5.5 ps at FF; the flow repairs hold to
  10 ps by its own extraction.
- The hand-off SDC names one reference pin a clock for every corner, where
  sign-off counts from a register of each corner; the gap is 1.44 ps at
  most in `func` and 0.42 ps in `shift`. A timer that reads a
  `-reference_pin` from the capture side with reconvergence credit read
  the output groups 14 to 31 ps lower than sign-off on 2.2's layout (r29),
  and a timer that reads the kit's clock gate view with `scan_en` held
  leaves the gated registers untimed in `shift`; the integration notes say
  how the level above must read both.
- The flow closes timing on its own extraction, which has no via
  resistance and more capacitance on some nets than sign-off's. Sign-off
  and the hand-off use sign-off's extraction.
- Power, drop and every timing figure through the SRAMs rest on their
  typical-only views and the specification's macro power, so they are
  estimates. Sign-off's power leaves out glitches.
- The capture assertions watch the capture enables and the read muxes; a
  fault that delays only the read data by a register would not trip them.
- A metal-only change cannot tap a register whose output net runs on V5 to
  M7 without a copy below M6, nor change a register's next value where its
  D net runs there (review row M6), and a spare flop cannot serve the
  `pclk` domain (row M7). The spare reach is a straight-line measure (row
  M5).
- The locked bench's `clock_ratio` run drives the core clock at most at
  900 MHz. `make clock_ratio_1ghz` runs it at 1 GHz from a patched copy
  (review row G2), so the signed-off bench itself has no phase at the
  rating.
- The DRC deck runs on a fifth of the die's 693 windows in each run.
  Seventeen draws on the released layout checked 442 windows; the other
  251 are not checked (r34).
- The fakeram macros have no layout, so DRC and LVS see them as black boxes.
- The sign-off command counts mutants 12, 94, 96 and 109 of its draw as
  survivors; `make mutant_proofs` proves that all four change no output.
  It sets mutants 14 and 30 (a choice buffer's ce held high) and, in the
  control draw, 90 (the price engine's choice write condition held) and
  100 (the head table's write enable in reset) aside by rule, without a
  run, as changing only idle RAM pins and reads that no output uses; no
  test of ours is known to see them, and for 14 and 30 only the power
  figure would.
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
| `tests/` | testbenches of the own checks (four-state reset run, scan shift), the mutant proofs, the bridge proof, the patches of the controls (bridge, SRAM gates and captures) and of the 1 GHz `clock_ratio` run, and the bad inputs of the hand-off controls |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | seven-layer platform script, layout stages, spare cells, the timing ECO stage, pin table, own checks, power breakdown, DRC draws, hand-off views and SDC |
| `tools/` | everything that names the tools: commands, synthesis script, versions |
| `signoff/` | sign-off configuration, locked targets, power sources |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |

## Tools needed

The flow needs the ASAP7 kit with OpenROAD-flow-scripts' platform
(`$FLOW_HOME`, `$PDK_ROOT`), OpenROAD, KLayout with its Python module,
Verilator, Yosys with ABC, sby, OpenSTA's `sta` (for the hand-off SDC
read-back), GNU make, patch, Python 3 and ImageMagick (for the pictures),
the synthesis, layout, simulation and equivalence tools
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
- `make gate_controls`, which puts each fault of `tests/cases/` that an SRAM
  gate or capture assertion guards against into a copy of `rtl/`, runs a
  bench test on it and passes only where that assertion fails first,
- the flow through placement with its own checks (an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply stops it), the floorplan and scan target check (`make
  check_targets`), the proof of the placed netlist's equivalence with the
  RTL (`make equiv EQUIV_STAGE=6_place_detail`) and `signoff run --early` on
  the placed DEF.

`make signoff` rebuilds the layout from a clean checkout to the GDS, proves
the routed netlist equal to the RTL, runs the own checks (`make
signoff_checks`, among them `make reset_ports`, which times the stream
ports' drop from `rst_n` through the synchronizer's clear at every corner)
and then the whole sign-off command on `signoff/hyrrokkin_lz.toml`. The
flow takes about four minutes to the GDS; most of the time goes to the
command's mutants, DRC, power and drop checks, which run with eight
threads (`SIGNOFF_THREADS`), about 18 to 30 minutes on this project's
15-core machine (runs r26, r33).

`make power_breakdown` splits sign-off's power by kind and unit and gives
each SRAM's ce duty and each gate's enable duty (`POWER_BEFORE=DIR` adds an
earlier run's column). `make spare_reach` checks the spare groups on a
final layout. `make path_classes CLASS_STAGE=9_route_global` reports the
worst setup path of each path class on a stage's database. `make drc_seeds
DRC_SEEDS="2 3"` runs further draws of sign-off's DRC, and `make
drc_windows` counts the windows that the sign-off run and the draws checked.
`make handoff`, after `make signoff`, builds the views into `build/handoff/`,
takes the SPEF from sign-off's run on the same layout, writes the hand-off
SDC from it, and reads each view back in about two minutes (see
[doc/integration.rst](doc/integration.rst)). `make handoff_sdc_controls`
runs the read-back's failing inputs (2.2's copied SDC, a budget moved by
10 ps, `shift` with the kit's clock gate view) beside the unchanged SDC in
both modes, and `make handoff_parasitics_controls` those of the parasitics
(another layout's run, a renamed net, a missing net). `make handoff_compare
HANDOFF_REFERENCE=DIR` compares the views with an earlier release's, built by
`make handoff` (or `make eco_handoff` for release 2.1) from its commit: it
fails on any change of the outline, pins, pin order or bumps, and on an arc
that moves by more than `HANDOFF_ARC_LIMIT` (5 ps) at either corner unless
the file `HANDOFF_CHANGED_ARCS` (`flow/handoff_changed_arcs_relayout.txt`,
against 2.2.2) lists it with its cause, reports every arc with its change and each
listed cause with its largest change, and compares every view file byte for
byte (those named in `HANDOFF_SAME_FILES` must be equal). Release 2.2.2,
new views on 2.2.1's layout, was compared with
`HANDOFF_CHANGED_ARCS=flow/handoff_changed_arcs_parasitics.txt
HANDOFF_ARC_LIMIT=0` and the database, DEF, GDS, netlist, abstract and bumps
in `HANDOFF_SAME_FILES`. `make handoff_ports HANDOFF_REFERENCE=DIR` gives the
port groups of both at the ports' own loads. Other targets: `make place`,
`make route` (the layout to its GDS and pictures), `make clean`. `build/`
holds every result and is never committed.
