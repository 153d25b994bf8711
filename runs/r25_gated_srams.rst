r25: first layout with gated SRAM clocks
========================================

Cause
-----

Release 2.2 gates each SRAM clock in its wrapper (specification, Power).
This run takes the gated RTL of commit 7720119 through the whole flow and
sign-off, to see the power and what the gates and their clock buffers do to
the tree and to timing.

Bring-up of the tree step
-------------------------

The clock-tree stage now takes each SRAM gate off the tree while the tree
is built, adds a BUFx4f behind it beside the macro pin, and then hangs the
gate's clock input on a tree net. On a trial layout the first version did
not converge (worst miss 52 to 116 ps over six passes): it measured a
candidate net's distance to its nearest pin, and the gates already hung on
a net counted as its pins, so a far net looked near, and gate, buffer and
pin take about 70 ps at the slow corner, more than the tree's levels near
the macros leave. The fix counts no SRAM gate as a net's pin and accepts a
lead up to 50 ps above the 40 ps, with a late pin weighing four times. The
extra lead costs setup only on the paths into the macros, which have
hundreds of picoseconds. The trial then converged in two passes, with every
lead between 36 and 90 ps at the slow corner.

Run
---

``make signoff`` at commit 0625cb0 (RTL of 7720119), 18.6 minutes::

   PASS  power        4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       15 of 16 items passed
   figures: ... power_mw=29.091 ... setup_slack_ns=0.050671 hold_slack_ns=0.006175
   SIGNOFF FAIL hyrrokkin_lz (not signed off): 28 passed; failed: record

Every other check and every own check passed. The one failure is the
record check, which holds a run to the figures in ``runs/signoff.csv``:
``power_mw`` 29.091 against 61.476 recorded for release 2.1. That is the
change this release is for, so the next whole run records its figures
anew (``--record``).

``make power_breakdown POWER_BEFORE=build/signoff/hyrrokkin_lz_eco``
against release 2.1's sign-off folder::

   kind               before (mW)  after (mW)
   SRAM               49.57        17.41
   clock tree         4.74         4.52
   clock gates        0.27         0.28
   registers          5.04         5.03
   logic              1.21         1.20
   repair buffers     0.62         0.62
   total              61.48        29.09

The SRAM clock pins draw 3.03 mW, 0.002 mW above what their ce cycles
need, so each gate passes exactly the enabled edges. The rest of the SRAM
figure is the 12.6 mW of estimates and 1.68 mW of leakage.

Figures against release 2.1
---------------------------

====================================== ================ ================
Figure                                 2.1 (r21)        r25
====================================== ================ ================
power on the workload, TT              61.48 mW         29.09 mW
SRAMs (with estimates)                 49.57 mW         17.41 mW
static drop VDD / VSS                  2.66% / 2.67%    1.60% / 1.72%
setup at SS, func                      +71.9 ps         +50.7 ps
hold at FF                             +9.0 ps          +6.2 ps
insertion at SS (own clock report)     283.8 ps         301.0 ps
skew at SS                             36.8 ps          25.8 ps
synthesized cells                      45,849           45,864
placed cells without fill              53,649           53,561
cell area                              8,963 um2        8,996 um2
====================================== ================ ================

The worst setup path is still ``s_axis_tlast`` into the page input's beat
count, and the worst hold path a scan path at the fast corner. Insertion
rose by 17 ps because seven of the gates hang on the tap net and two
first-level nets, whose extra wire slows the whole tree a little; it stays
49 ps under its limit.

Not done here: the hand-off views were not built from this layout, and the
DRC check drew its own windows only.
