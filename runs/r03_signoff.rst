r03: whole sign-off on the routed design
=========================================

``make signoff`` at commit 2f0f460 rebuilt what had changed (synthesis gave a
byte-identical netlist after the last RTL edit, so the layout of the r02 grid
was kept), proved the routed netlist equal to the RTL with scan held off, ran
the own checks and then the whole ``signoff run`` in ``func`` and ``shift`` at
the SS, TT and FF corners, with power from the workload run and the 52 M7
bump points as power sources.

Sign-off report, short excerpt::

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for hyrrokkin_lz
   SIGNOFF FAIL hyrrokkin_lz (not signed off): 28 passed; failed: record

The only failure was the missing record of figures, so the same run was made
again with ``--record`` on commit d1e0806, which holds the same RTL, flow and
layout. It wrote ``runs/signoff.csv`` and ended::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

To check that the result rebuilds, ``make signoff`` then ran on a fresh clone
of commit a677823 with an empty build folder and an empty HOME. It rebuilt
synthesis, layout and GDS, passed every own check and ended ``SIGNOFF PASS
hyrrokkin_lz: 28 passed``, with ``record`` passing 16 of 16 figures against
``runs/signoff.csv``, in 23 minutes 42 seconds (sign-off on 8 threads).

Figures
-------

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup slack, func SS / FF       +154.3 ps / +224.1 ps
hold slack, func SS / FF        +15.7 ps / +2.9 ps
setup slack, shift SS           +862.9 ps
hold slack, shift FF            +2.8 ps
clock latency (sign-off)        260 ps
clock slew at register pins     29.8 ps (limit 60 ps at TT)
static IR drop                  2.92% (20.4 mV), limit 3%
power on the workload           56.5 mW, 46.1 mW of it in the macros
placed cells (no fill or taps)  38,771; 50,476 with taps and end caps
DRC violations                  0 (88,263 markers in rules that stock
                                blocks break too, not judged)
router violations               0
line and branch coverage        99.8% and 99.1%
mutants caught                  28 of 30, and 17 of 20 in control logic
==============================  ==========================================

Our own checks in the same ``make signoff`` all passed:

=============  =========================================================
Check          Result
=============  =========================================================
gds_layers     no shape on M8, M9, V7 or V8
track_share    M5 12.6%, M6 12.7% (limit 15%), M7 25.9% (limit 30%)
vt_share       SLVT 787 of 38,784 instances, 2.03% (limit 28%)
outline        die 318.816 x 199.260 um, aspect 1.6000, 47.94% at the
               floorplan
power_sources  28 VDD and 24 VSS points on the M7 straps, 50 um lattice,
               VSS offset 25 um
xprop_sim      control outputs known from the first edge after reset
scan_shift     8 chains, 10,096 scan flops, every pattern arrives
clock_report   core_clk insertion 273.0 / 214.0 / 182.1 ps and skew
               69.8 / 55.3 / 47.5 ps at SS / TT / FF (limits 350 and 80)
=============  =========================================================

What is weak or unchecked
-------------------------

* The macros have typical-only timing views and no power view of their own,
  so every figure that touches them (slack through the macros, power, drop)
  is an estimate. The drop passes with 0.6 mV to spare.
* The drc check ran the flow's deck on 128 of 640 windows, as the command
  does on a die this size. The fakeram macros have no layout, so drc and lvs
  see them as black boxes.
* ``core_clk`` skew by our own script rose from about 31 ps (r02, first grid)
  to 69.8 ps at SS with the wider grid. It is within 80 ps, but with less
  margin than the tree builder's own report suggested.
* Mutant 98 (``held_right`` slot 1 always written in the walker) corrupts a
  node link after a match that runs to the page end, but no bench page made a
  later position need that node, so it survives. Mutants 95, 108 and 30
  are believed to change no output (an error flag that is read only once it
  is stable, a term that never changes ``col_ready``, and a reset of a lane
  pipeline that empties during the minimum reset), but this was argued, not
  proved.
* No ECO was needed: the routed database met every check, so the ECO stage
  was only exercised on an earlier routed database (54 hold buffers, setup
  unchanged).
