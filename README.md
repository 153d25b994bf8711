# Hyrrokkin-LZ

Hyrrokkin-LZ is the optimal-parse LZ match finder and parser of one engine of
an archival storage controller's compression engine. It takes 8 KB pages on a
256-bit AXI4-Stream, finds matches with a binary-tree match finder over the
page, prices each 256-position chunk backward with eight price lanes and
price tables loaded over APB, and sends literal and match tokens to the
entropy coder, two per 64-bit beat. It is one flat level, `hyrrokkin_lz`, of
46,021 synthesized cells and 13 SRAM macros in ASAP7 with the metal stack cut
at M7, clocked at 1 GHz, with its APB register port in a clock of its own
(up to 250 MHz) at any ratio to the core clock.

![Floorplan of the routed design](doc/images/floorplan.png)

The picture shows the routed layout of release 2.2 (run r26), drawn from
the final database by `make floorplan_picture`, with the macros labelled by
function and the cells shaded by unit: the history banks and the head table
on the west, the four tree banks in the middle with the walker's logic below
them, the match lists, and the price tables, lanes and cost window in the
east, with the choices and the trace at the east edge. The 52 spare groups
are the small green squares on a grid, in the channels between the macros
too.

**Release 2.2.2 hands over release 2.2's layout with the parasitics that
sign-off timed, and views built on them.** The layout, DEF, GDS, database,
abstract, netlist and bumps are those of 2.2, and the figures below are
still those of its sign-off, run r26. `make signoff` on a fresh clone
rebuilds that layout byte for byte and gives `SIGNOFF PASS` (run r32).
What 2.2.2 changes:

- the SPEF of each corner is the extraction that sign-off's run made of the
  final layout, copied only from a run whose report names the same final
  DEF; the flow's own extraction, which closure uses, stays as it was;
- the timing models and the hand-off timing reports are rebuilt on those
  SPEF; against 2.2.1's views every model arc moves (by up to 19.8 ps at
  the slow corner, since the clock trees are faster on sign-off's
  extraction), each listed with its cause in
  `flow/handoff_changed_arcs_parasitics.txt`;
- the hand-off SDC read-back times `shift` through the clock gates, with
  copies of the kit's sequential libraries whose gate clock arc carries no
  condition (`flow/scripts/handoff_gate_view.py`), and fails where it times
  fewer endpoints than sign-off; the `shift` SDC names a new reference pin,
  1.42 ps from sign-off's registers at most;
- `make handoff` checks each SPEF against sign-off's run and the delivered
  netlist against the one sign-off wrote (they differ only in the 11,868
  tap cells, which have no signal pin), and its read-back now passes: every
  figure within 1.57 ps of sign-off in both modes at every corner.

Release 2.2.1 (278834f) handed over the same layout with plain SDC files
whose port delays name their reference pin, and with its read-back failing
on 2.2's parasitics (runs r29, r30).

**Release 2.2 is a new base of the same tile that gates every SRAM clock,
and carries release 2.1's register set in its RTL.** `make signoff` at
commit cb29208 (run r26) gave `SIGNOFF PASS hyrrokkin_lz: 28 passed` at
1.000 ns with every own check passing, and the block draws 28.76 mW on the
sustained workload, against 61.48 mW for release 2.1 and the goal of at
most 40.0 mW.

Release 2.2 changes, against 2.1:

- every SRAM wrapper (`lz_sram_sp`) gates its macro's clock with the
  registered `ce`, so a macro sees an edge only in the cycles in which it
  is read or written; the SRAM clock pins fall from 34.97 mW to 3.03 mW at
  a mean ce duty of 0.087 (`make power_breakdown`, runs r24 and r26);
- the clock-tree stage puts a clock buffer behind each gate, places both
  beside the macro's clock pin and hangs the gate so that the macro keeps
  its lead over the register leaves; the clock report fails on a macro
  clock pin without a gate;
- assertions at every capture of SRAM read data, on the read muxes and on
  each gate take over the check that the macro models made before, each
  seen to fail on its fault (`make gate_controls`);
- STATUS[1] (`m_tok_valid`), STATUS[2] (`s_axis_tready`) and ID
  0x4C5A_0002, which release 2.1 added by a metal-only change, are in the
  RTL, and the locked bench is 2.1's with its `status` run; the ID revision
  is now that of the register set, so 2.1 and 2.2 read the same ID;
- the metal-only ECO's files, configuration and targets leave main, since
  release 2.1 keeps them at its commit;
- the tile keeps 2.1's outline, 465 pins, pin order and bumps; every timing
  arc moves with the new netlist and clock tree
  (`flow/handoff_changed_arcs.txt`, `make handoff_ports`), and the static
  drop falls to 1.56% / 1.60%.

Release 2.2.1 (278834f), 2.2 (4fcd64c), 2.1 (8061615), 2.0 (9b61d22) and
the releases before them, 1.0 (e8c8d0f), 1.1 (712fcf0) and 1.2 (5b8a4ef),
stay buildable from their commits. Nothing stands in `signoff/pending`.

## Targets

Figures come from run r26 at commit cb29208, unless the row names another
run. Figures that touch the SRAMs rest on their typical-only views, and
power and static drop on the macros' estimated power, so those are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 1.000 ns, slack >= 0 | +35.4 ps (`scan_out[2]` in `func`), +65.1 ps between registers | r26 |
| Hold at FF, both modes | slack >= 0 | +8.3 ps `func` and `shift` | r26 |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +4,657 ps (reset recovery +697 ps) | r26 |
| Throughput, sustained workload | <= 36 cycles per position | 13.14, or 76.1 MB/s at 1 GHz (bench run workload) | r26 |
| Power on the workload, TT (estimate) | <= 40.0 mW | 28.76 mW, 17.41 mW of it in the SRAMs (2.1: 61.48 mW) | r26 |
| `core_clk` insertion delay, every corner | <= 350 ps | 310.6 / 246.3 / 212.4 ps at SS / TT / FF | r26 |
| `core_clk` skew, every corner | <= 80 ps | 34.9 / 31.1 / 29.1 ps | r26 |
| SRAM clock pins | each behind a gate, leading the registers | 13 of 13 gated; lead 40 to 99 ps at SS, 29 to 65 ps at FF; pin slew 54 ps at most | r26 |
| Outline | 1.6:1, 48% start | 328.320 x 205.200 um, 1.6000, 47.98% (67,371 um2 die) | r26 |
| Pins and bumps of the tile | as release 2.1 | outline, 465 pins, pin order, abstract and bump list equal to 2.1's | r26 |
| Scan chains | 8, lengths within 10% | 8 chains of 1,478 to 1,479 flops; the 52 spare flops off the chains | r26 |
| SLVT share of instances | <= 28% | 2.13% (1,136 of 53,383) | r26 |
| Grid share of tracks | M7 <= 30%, M6 <= 15% | M7 25.8%, M6 12.8% | r26 |
| Static IR drop per rail (estimate) | <= 3% | VDD 1.56% (10.9 mV), VSS 1.60% (11.2 mV) | r26 |
| No shape on M8, M9, V7, V8 | none | none | r26 |
| DRC and LVS | clean | 0 violations in every draw; 20 draws checked 440 of 693 windows; LVS clean | r26, r27 |
| Spare cells within reach | every standard cell within 40 um of a group | 30.65 um at most, 52 groups | r26 |
| Register port at any clock ratio | correct for any ratio and phase | bench run `clock_ratio` passes, and at 1 GHz in place of 900 MHz (`make clock_ratio_1ghz`); `make bridge_proof` proved; both controls fail on the bridge of release 1.0 | r26 |
| Size | about 50,000 instances | 46,021 synthesized cells; 53,370 placed cells without fill, taps and end caps, 1,040 of them spares | r26 |

The runs and their records are in [runs/](runs/README.rst), the
specification in [doc/specification.rst](doc/specification.rst), the
interface in [doc/interface.rst](doc/interface.rst), the integration notes
in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Closed and open

Closed in release 2.2.2 (r31, r32): hand-off SPEF, timing models and reports
from sign-off's extraction, the read-back timing `shift` through the clock
gates with every endpoint that sign-off times, and the read-back passing in
both modes. Closed in release 2.2.1 (r29, r30): hand-off SDC of plain commands with
named reference pins, its read-back and controls, the byte-for-byte view
compare, and paths relative to the checkout. Closed in release 2.2 (r24 to
r28): the power breakdown of 2.1 and the plan derived from it, the gated
SRAM clocks with their assertions and controls, the register set of 2.1 in
the RTL, the tree step and clock report for the gates, the new base signed
off in the same tile with the power goal met, and CI without the ECO.

Open and weak points:

- The hand-off SDC names one reference pin a clock for every corner, where
  sign-off counts from a register of each corner; the gap is 1.61 ps at
  most in `func` and 1.42 ps in `shift`, within the read-back's 2 ps. A
  timer that reads a `-reference_pin` from the capture side with
  reconvergence credit reads the output groups 14 to 31 ps lower than
  sign-off, and a timer that reads the kit's clock gate view with
  `scan_en` held leaves the gated registers untimed in `shift`; the
  integration notes say how the level above must read both.
- The flow closes timing on its own extraction, which has no via
  resistance and more capacitance on some nets than sign-off's; its clock
  reaches the registers 9.0 ps later at SS. Sign-off and the hand-off use
  sign-off's extraction.

- Setup keeps +35.4 ps, on the output path from the last `pclk` flop of
  scan chain 2 to `scan_out[2]` in `func`, and hold +8.3 ps at FF; the flow
  repairs hold to 10 ps by its own extraction.
- The SRAM gates hang near the tap, and the core clock's insertion at SS
  rose from 283.8 ps to 310.6 ps, 39 ps under its limit. Four macros lead
  the registers by up to 99 ps at SS, which costs setup only on paths into
  the macros.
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
- The DRC deck runs on a fifth of the die's 693 windows in each run. Twenty
  draws on the released layout checked 440 windows; the other 253 are not
  checked (r27).
- The fakeram macros have no layout, so DRC and LVS see them as black boxes.
- The sign-off command counts mutants 12, 94, 96 and 109 of its draw as
  survivors; `make mutant_proofs` proves that all four change no output.
  Mutants 14 and 29, which hold a choice buffer's ce high, touch only
  power: the command sets them aside as changing idle RAM pins and reads
  that no output uses, and no test but the power figure sees such a fault.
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
signoff_checks`) and then the whole sign-off command on
`signoff/hyrrokkin_lz.toml`. The flow takes about three minutes to the GDS;
most of the time goes to the command's mutants, DRC, power and drop checks,
which run with eight threads (`SIGNOFF_THREADS`), about 18 minutes on this
project's 15-core machine (run r26).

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
the file `HANDOFF_CHANGED_ARCS` (`flow/handoff_changed_arcs.txt`, against
2.1) lists it with its cause, reports every arc with its change and each
listed cause with its largest change, and compares every view file byte for
byte (those named in `HANDOFF_SAME_FILES` must be equal). Against 2.2.1's
views, run it with
`HANDOFF_CHANGED_ARCS=flow/handoff_changed_arcs_parasitics.txt
HANDOFF_ARC_LIMIT=0` and the database, DEF, GDS, netlist, abstract and bumps
in `HANDOFF_SAME_FILES`. `make handoff_ports HANDOFF_REFERENCE=DIR` gives the
port groups of both at the ports' own loads. Other targets: `make place`,
`make route` (the layout to its GDS and pictures), `make clean`. `build/`
holds every result and is never committed.
