r09: the register port at any clock ratio, as a functional ECO
==============================================================

Cause
-----

The proof of mutant 95 (r05) found that release 1.0's bridge held only for
three to four core edges per ``pclk`` edge. With a core clock slower than
``pclk``, an APB reset could leave an acknowledge that answered the next
request. The interface makes the two clocks asynchronous, so the block has
to be right at any ratio, and the tile already builds on the 1.0 layout.

The failing test came first. Bench run ``clock_ratio`` (commit 9221f7f) sets
its own core clock (100, 40, 240 to 260 and 900 MHz against 250 MHz, then
``pclk`` at 125 MHz, then each clock stopped), cuts APB and core resets into
accesses at random points and checks every access against the interface. On
that commit, whose RTL is 1.0's, sign-off's bench check failed::

   fail run/test=clock_ratio: BENCH FAIL, after: ERROR at 96147.373 ns,
   cycle 8552: read of PRICE[316] (8f0) from 96127.373 ns read 00000080,
   expected 000000a8 (phase 'clk 40 MHz', clk 25000 ps, pclk 4000 ps, ...)

An APB reset had cut a write in its setup phase, and the next read took the
answer of an earlier read of PRICE[250].

Fix
---

Each reset now leaves its side of the handshake waiting for the other to
return to zero (specification, Register port; interface, Clocks of the
register port). The RTL changes are confined to ``lz_apb_bridge``,
``lz_apb_regs``, a reset value for ``lz_sync`` and a fourth reset
synchronizer in the top (commit cda9508, the new freeze). The design's proof
and its review changed the first version three times, each with a failing
case (review rows B2 to B4): a core reset shorter than a ``pclk`` period, two
synchronizers resolving in different orders, and the raw APB reset reaching
two flops on either side of an edge.

``make bridge_proof`` checks eight properties with both clocks, both resets
and the APB master free, with no clock-ratio bound and with every
synchronizer free to take the old value of a changed input: it is proved in
46 s here and 91 s in the clean-clone CI run of r10, against a budget of
240 s, and the same harness finds the known fault on the 1.0 sources in 1 s. ``make mutant_proofs`` now proves mutant 95 equal with no bound at all.

The ECO
-------

The stages up to ``11_eco`` rebuild the release 1.0 layout from its own
sources; its DEF is the file that r06 signed off. ``eco_patch.py`` compares
the first synthesis with a synthesis of the new RTL and rebuilds, in the
routed database, every register input whose function changed: 37 inputs,
from the new netlist's gates, reusing layout nets of the same function. It
first checks that the layout carries the base netlist's functions at all
14,003 register inputs, macro inputs and outputs (seen to fail on
``scan_out``, before scan outputs were set aside). ``func_eco.tcl`` places
the new cells on the nearest free sites, taking only the fill under them,
repairs only the new logic and routes only the touched nets (seen to fail
when a swapped end cell of chain 2 moved; an inverter ahead of it replaced
the swap).

Sign-off's ``frozen`` check, from the release DEF, keeps ports, pins, pin
order, outline, placement and clock tree, with 40 removed cells and 7 flops
of the clock tree listed::

   PASS  frozen       7 of 7 items passed, 179 s
   cells_added=54 cells_removed=40 cells_resized=0 cells_moved=0
   nets_rerouted=188

The 54 cells are 6 flops (``apb_reset_seen``, ``reset_pending``, the two
stages of ``u_core_side_reset_sync`` and of ``u_apb_rst_clk_sync``), 46
gates and a tie cell of the patch, a second tie cell that repair split off
for the synchronizer, and the inverter ahead of chain 2's end.
The 40 are ``aborted`` and the gates and buffers of the old logic. 239 fill
cells were taken under the new cells. Chain 2 grows from 1,478 to 1,481
flops (63 on ``pclk``); the other chains are unchanged.

The final netlist is proved equal to the new synthesis, and that synthesis
to the new RTL (``make equiv``, EQUIVALENT both). The release 1.0 netlist
against the new synthesis is found to differ, as it must. Sign-off's
``equiv`` and ``rtl`` checks pass.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` on f05f6bd, eight threads, 24 minutes::

   PASS  frozen       7 of 7 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  slack        42 of 42 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 1360 s
   figures: synth_cells=45746 cell_area_um2=8868 power_mw=56.528
   setup_slack_ns=0.1029 hold_slack_ns=0.009157 ...
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

===============================  =========================  =========================
Figure                           release 1.0 (r06)          release 1.1 (r09)
===============================  =========================  =========================
setup at SS, ``func``            +109.9 ps                  +102.9 ps (1)
hold at FF, ``func``/``shift``   +9.2 / +9.2 ps             +9.2 / +9.2 ps
scan shift setup at SS           +660.4 ps                  +660.4 ps
static drop VDD / VSS            2.41% / 2.33%              2.41% / 2.33%
``core_clk`` skew SS/TT/FF       37.2 / 25.7 / 20.9 ps      37.2 / 25.7 / 20.9 ps
insertion SS/TT/FF               293.1 / 228.2 / 194.4 ps   293.1 / 228.2 / 194.4 ps
SLVT share                       1.79%                      1.79% (946 of 52,895)
M6 / M7 grid share               12.8% / 25.8%              12.8% / 25.8%
power on the workload            56.5 mW                    56.5 mW
routed cells                     52,868                     52,882
coverage, lines / branches       99.81% / 99.35%            99.81% / 99.36%
mutants, all / control           29 of 30 / 18 of 20        29 of 30 / 17 of 20
===============================  =========================  =========================

(1) The worst path is now ``scan_out[2]`` in ``func``, through the new
inverter ahead of chain 2's end cell. Every path of the core logic keeps its
slack.

Mutants: the draw on the new RTL leaves 11 (the old 10), 94, 96 (the old
95) and 109 (the old 108). 95 is therefore not caught by the bench, and
cannot be: ``make mutant_proofs`` proves it equal with both clocks and both
resets free. 94, ``apb_reset_seen`` dropped from the reset state sent back
to ``pclk``, is new. That term covers the edge where ``apb_rst`` falls and
``reset_pending`` rises, which no cycle of the RTL shows apart, and a new
proof (``apb_bridge_reset_term``, with a control that differs) shows it
equal at the RTL's level.

The own checks all passed, among them the scan shift through the eight
chains (11,828 scan flops) and the four-state reset run. ``make handoff`` on
the ECO layout read every view back. ``make handoff_compare`` against the
views of 1.0 found the abstract, the 465 pins, the pin list of the DEF and
the bump list unchanged. In the timing models every ``clk`` port moved by
1.4 ps at most. The APB ports moved more, because the ECO rebuilt their
logic: ``apb_prdata`` by up to 43.5 ps at slow (19.2 ps at fast), through
the new cells' load on the APB reset's gating, the hold of ``apb_psel`` by
35.1 ps (19.7 ps), and ``apb_paddr`` and ``apb_pwdata`` by up to 23 ps. One
arc is new: ``presetn`` against ``clk``, for ``u_apb_rst_clk_sync``. The APB
interface keeps over 1.8 ns of slack against its 1.8 ns budgets.

What was not done
-----------------

* The ECO's new cells add load to the APB reset's gating net without a
  buffer of their own, which is where most of the APB port change comes from.
  The tile gets more than a few picoseconds there and must time the APB
  interface with the 1.1 views.
* The DRC deck ran on 139 of the 693 windows; the draws of r07 were not
  repeated on the ECO layout.
* The bridge proof does not model one asynchronous reset arriving at two
  flops at different times; ``apb_reset_seen`` removes that case by
  construction (review row B4).
