r16: sign-off of release 2.0's layout
=====================================

Run
---

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit cd36ddd, the
layout of r14 with the ECO stage's port buffer (r14's fix), rebuilt the
layout, proved the routed netlist equal to the RTL, ran the own checks and
the whole sign-off command. The ECO stage changed 61 cells and rerouted 122
nets, one of them the BUFx2 after ``scan_out[2]``'s delay cells.

Sign-off report, short excerpt::

   PASS  bench        15 of 15 items passed, 61 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1051 s
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1239 s
           all 96.667 %, control 85 %
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_position=13.14 synth_cells=45949 ... power_mw=61.226
   period_ns=1 setup_slack_ns=0.076438 hold_slack_ns=0.006495
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The own checks in the same run all passed:

=============  =========================================================
Check          Result
=============  =========================================================
gds_layers     no shape on M8, M9, V7 or V8
track_share    M5 12.2%, M6 12.8% (limit 15%), M7 25.8% (limit 30%)
vt_share       SLVT 1,004 of 52,859 instances, 1.90% (limit 28%)
outline        die 328.320 x 205.200 um, aspect 1.6000, 47.98% at the
               floorplan
power_sources  24 VDD and 28 VSS points on the M7 straps
xprop_sim      control outputs known from the first edge after reset
scan_shift     8 chains (4 x 1,479 and 4 x 1,478 flops) shift their pattern
clock_report   ``core_clk`` insertion 287.8 / 228.0 / 196.6 ps and skew
               32.6 / 28.1 / 26.9 ps at SS / TT / FF
=============  =========================================================

``make handoff`` then built every view and read each back (PASS), with the
model of ``scan_out`` against ``pclk`` within 0.32 ps (late) and 1.11 ps
(early) of the layout at slow. ``make handoff_compare`` against release
1.2's views, built by ``make handoff`` targets from 5b8a4ef in a clone of
its own, found the outline, the 465 pins, the pin order, the abstract's size
and obstructions and the bump list equal, and listed all 890 arcs of each
model as moved by the grade (``flow/handoff_changed_arcs.txt``); the
integration notes give the port groups. The same compare on r13's views
failed, as it must, on the abstract's and the DEF's pins.

Worst paths by class, flow extraction, slow corner (``make path_classes
CLASS_STAGE=final``): price lanes +66.5 ps, walker loop +74.5 ps, page input
+86.8 ps, scan ports +90.0 ps, price recurrence +120.5 ps, token ready
+130.3 ps, register to macro +476.2 ps, macro to register +520.9 ps.

Before and after, from sign-off:

==============================  ===================  ===================
Figure                          r11, release 1.2     r16, release 2.0
==============================  ===================  ===================
core clock period               1.111 ns             1.000 ns
setup slack, SS ``func``        +102.9 ps            +76.4 ps
hold slack, FF, both modes      +9.2 ps              +6.5 ps
static drop, VDD / VSS          2.41% / 2.33%        2.61% / 2.65%
power on the workload           56.5 mW              61.2 mW
insertion delay, SS             293.1 ps             287.8 ps
skew, SS                        37.2 ps              32.6 ps
SLVT share                      1.79%                1.90%
synthesized cells               45,746 (patched)     45,949
placed cells without fill       52,905               52,846
router violations, DRC          0, 0                 0, 0
==============================  ===================  ===================

What was not run here: the deck ran on 139 of 693 windows (run r17 draws
more), the fakeram macros have no layout and stay black boxes in DRC and
LVS, and the static drop and power rest on the macros' estimated power.
