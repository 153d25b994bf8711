r20: the base layers of release 2.1, with spare cells
=====================================================

Cause
-----

Release 2.0 has no spare cells, so any later change of function needs a
full mask set. Release 2.1 keeps 2.0's RTL and bench and adds groups of
spare cells in a stage of their own after detailed placement (specification,
Spare cells), on which a metal-only change can be made (run r21).

First build
-----------

The first build (commit 209670d) put 51 groups on the 36 x 34 um grid and
three more on the strip west of history column A, which the grid missed,
1,080 cells in all. ``make signoff`` on it gave ``SIGNOFF PASS
hyrrokkin_lz: 29 passed``, with the record check 16 of 16 against r16's
figures and ``spare_reach`` at 30.28 um.

The review of the plan (row M4) then found that the site search rounded a
grid point past the end of a free span: the five points on tree bank T3
went 22.7 um east into the collector instead of 3 um west into the channel
between T2 and T3, which got no group at all. A cell there had its nearest
group 30.3 um away across a tree bank, and about 67 um away by any route on
M1 to M5 (row M5). The search now takes the last site that fits, the grid
points on T3 land in that channel and those on history column A on the west
strip, and the grid alone covers every cell.

Run
---

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 8d64054 rebuilt
the base, proved the routed netlist equal to the RTL (the spare cells drive
nothing), ran the own checks and the whole sign-off command, and wrote the
base's figures to ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 189 s
   PASS  slack        42 of 42 items passed, 535 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  drc          3 of 3 items passed, 1078 s
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1244 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8962.9 ... power_mw=61.476 period_ns=1
   setup_slack_ns=0.068605 hold_slack_ns=0.008987
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The sign-off command needed no entry for the spare cells: ``structure``,
``equiv`` and ``rtl`` passed with them in place. Every own check passed,
among them::

   PASS spare_reach: 52 groups, every standard cell within 31.38 um of one
   scan flops on chains: 11828 of 11828, spare flops off the chains: 52

``spare_reach`` was seen to fail on a DEF without spare cells ("no spare
cells named spare_*") and on the first build's layout with its three west
groups removed (1,369 cells beyond 40 um, the farthest 47.16 um).

``make handoff`` built and read back every view, from a database read back
from the final DEF (see run r21 for why), and ``make
handoff_compare`` against release 2.0's views (built by make targets from
9b61d22 in a clone of its own) found the outline, the 465 pins, the pin
order, the abstract and the bump list equal. All 890 arcs of each model
moved, by up to 69.9 ps (``s_axis_*`` setup at the slow corner), since the
clock tree, repair and routing are built anew around the spares;
``flow/handoff_changed_arcs.txt`` lists them with their cause.

Before and after, from sign-off:

==============================  ===================  ===================
Figure                          r16, release 2.0     r20, 2.1 base
==============================  ===================  ===================
setup slack, SS ``func``        +76.4 ps             +68.6 ps
hold slack, FF, both modes      +6.5 ps              +9.0 ps
static drop, VDD / VSS          2.61% / 2.65%        2.66% / 2.67%
power on the workload           61.2 mW              61.5 mW
insertion delay, SS / TT / FF   287.8 / 228.0 /      283.8 / 227.0 /
                                196.6 ps             197.4 ps
skew, SS / TT / FF              32.6 / 28.1 /        36.8 / 32.3 /
                                26.9 ps              30.7 ps
SLVT share                      1.90%                2.01% (1,080 of
                                                     53,662)
placed cells without fill       52,846               53,649 (1,040 spare)
cell area                       8,870.8 um2          8,962.9 um2
spare groups, farthest cell     none                 52, 31.38 um
M7 / M6 track share             25.8% / 12.8%        25.8% / 12.8%
scan chains                     1,478 to 1,479       1,478 to 1,479
router violations, DRC          0, 0                 0, 0
==============================  ===================  ===================

What was not run here: the deck ran on 139 of 693 windows in this run, the
fakeram macros stay black boxes in DRC and LVS, and drop and power rest on
the macros' estimated power. The reach is measured in a straight line, and
a route on M1 to M5 has to pass around a tree bank (row M5).
