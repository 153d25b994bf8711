r06: whole sign-off at eight lanes
==================================

``make signoff SIGNOFF_ARGS=--record`` on commit 706e318 rebuilt the layout
from the floorplan at the default four threads, ran the ECO stage on the
routed database, proved the routed netlist equal to the RTL, ran the own
checks and then the whole sign-off command in ``func`` and ``shift`` at the
SS, TT and FF corners. The fixes since r04 were the 15% slew margin in every
repair, the repair of the test nets with their constants lifted, the ECO on
its own extraction as the last stage, the shift-mode hold exceptions across
the bridge and the grid script's bump list. A copy of the same sources,
built in another folder, gave a byte-identical DEF.

Sign-off report, short excerpt::

   PASS  bench        14 of 14 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  rtl          6 of 6 items passed, 379 s
   PASS  electrical   13 of 13 items passed, 459 s
   PASS  slack        42 of 42 items passed, 460 s
   PASS  gatesim      20 of 20 items passed, 669 s
   PASS  exceptions   3 of 3 items passed, 798 s
           note: not proved here, and so in need of the project's proof or
           assertion: ... false paths inside one clock, at constraints/shift.sdc:70,
           constraints/shift.sdc:71
   PASS  clocks       13 of 13 items passed, 798 s
   PASS  routing      6 of 6 items passed, 813 s
   PASS  power        4 of 4 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1101 s
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  mutants      2 of 2 items passed, 1244 s
           all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
           control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 2 set aside)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The two false paths of the note are the shift-mode hold exceptions across the
bridge. The own scan shift run holds them: it drives every functional input
at random while the chains shift, and passes only if no D pin captures. With
``scan_en`` following a random input instead, it failed on all eight chains.

Our own checks in the same ``make signoff`` all passed:

=============  =========================================================
Check          Result
=============  =========================================================
gds_layers     no shape on M8, M9, V7 or V8
track_share    M5 12.2%, M6 12.8% (limit 15%), M7 25.8% (limit 30%)
vt_share       SLVT 946 of 52,881 instances, 1.79% (limit 28%)
outline        die 328.320 x 205.200 um, aspect 1.6000, 47.95% at the
               floorplan
power_sources  24 VDD and 28 VSS points on the M7 straps
xprop_sim      control outputs known from the first edge after reset
scan_shift     8 chains (1,479 and 7 x 1,478 flops) shift their pattern
clock_report   ``core_clk`` insertion 293.1 / 228.2 / 194.4 ps and skew
               37.2 / 25.7 / 20.9 ps at SS / TT / FF
=============  =========================================================

Figures before and after the fixes, from sign-off:

==============================  ===================  ===================
Figure                          r04 (6d30521)        r06 (706e318)
==============================  ===================  ===================
setup slack, SS ``func``        +85.3 ps             +109.9 ps
hold slack, FF, both modes      +4.6 ps              +9.2 ps
setup slack, SS ``shift``       not read             +660.4 ps
electrical                      35 slew misses       13 of 13 passed
exceptions                      not judged (the      3 of 3 passed
                                SDC changed during
                                the run)
static drop, VDD / VSS          2.39% / 2.35%        2.41% / 2.33%
power on the workload           56.5 mW              56.5 mW
placed cells                    53,419               52,868
router violations, DRC          0, 0                 0, 0
==============================  ===================  ===================

The ECO changed 65 cells and routed 126 nets again. The routed design has
52,868 cells without the physical-only ones, and 45,852 in the synthesized
netlist as sign-off counts it. What was not run here: the deck ran on 139 of
693 windows (run r07 covers more), the fakeram macros have no layout and
stay black boxes in DRC and LVS, and the static drop and power rest on the
macros' estimated power.
