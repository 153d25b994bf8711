r33: stream ports gated with the core reset, on a new layout
=============================================================

Cause
-----

``s_axis_tready`` and ``m_tok_valid`` were flops cleared only by the
synchronous reset, the trace's on its gated clock, so after ``rst_n`` fell
they stayed high until the next ``clk`` edge. With ``clk`` stopped through
a reset, a held token beat was offered again at the first edges after the
restart, to a coder that had left reset with ``rst_n`` (review row K1). The
locked bench now requires both ports low 10 ps after ``rst_n`` falls and at
every edge until release, and its ``reset_core`` run takes a reset with
``clk`` stopped and a beat held. On the RTL of release 2.2 (``signoff run
--only bench`` on a worktree of c975fd1 with the new bench)::

   FAIL  bench        14 of 16 items passed
   fail run/test=reset_core: ... ERROR at 2088.860 ns, cycle 2089: rst_n fell:
     m_tok_valid 1 s_axis_tready 0 10 ps later, both must drop with it
   fail run/test=clock_ratio: ... ERROR at 20644.664 ns, cycle 2102: rst_n fell:
     m_tok_valid 0 s_axis_tready 1 10 ps later, both must drop with it

Fix
---

Both ports are gated with ``rst`` from ``u_core_rst_sync``, which rises as
``rst_n`` falls (e64b68b). With it all 16 bench runs pass, at 13.14 cycles
per position as before, ``make clock_ratio_1ghz`` passes for seeds 1 to 4
and its control on the bridge of release 1.0 still fails on its own fault
(a PRICE read returns the default), and every gate control still fails
first on its own assertion. The four-state run (1a6e2e6) now checks both
ports through the reset from an unknown start and through a second reset
with ``clk`` stopped, at 1.000 ns. On the RTL of 2.2 it fails at 0.010 ns
(both ports X) and at 440.010, 448.010 and 456.010 ns (``s_axis_tready``
1); on the new RTL it passes with 35 and 5 samples.

The clock tree
--------------

The first ``make signoff`` on the new RTL stopped at the clock-tree stage::

   core_clk   func_slow      315.0      351.9      335.3       37.0    11821
   FLOW-FAIL: insertion delay 351.9 ps at func_slow over 350 ps

The placement had moved a little, and the SRAM hang step put 11 of the 13
gates on the tap net, since the first-level nets arrived too late for the
40 ps lead. Their wires to every macro column loaded the root of every
register's clock, and the register tree came 47 ps later than before the
hang. Three trials on the same placed database, at the stage, on the
flow's estimate:

=========================== =========== ======= ==================
SRAM gates hang on          Insertion   Skew    Lead at SS
=========================== =========== ======= ==================
tap and first-level nets    351.9 ps    37.0    48.9 to 85.9 ps
one buffer beside the tap   344.5 ps    50.5    26.4 to 99.3 ps
  and tree nets
one buffer, all 13 gates    300.7 ps    20.3    19.4 to 39.2 ps
one buffer for each gate    343.8 ps    21.0    67.1 to 95.2 ps
one buffer for each side    308.4 ps    20.5    45.7 to 71.9 ps
=========================== =========== ======= ==================

A single buffer is too slow on its long wire, and 13 buffers load the tap's
input so much that its output came 42 ps later. One buffer for each side
of the tap on which gates lie (west: history and head table, north: tree
banks and a match list, east: the other list and the choices) leaves the
register tree unloaded (41f6d6a). The stage now fails where a macro pin
leads by less than 40 ps at SS.

Independent review
------------------

A review of both changes, which reran the clock-tree and repair stages on
the same placement before and after, found three faults (rows K2 to K4).
The drop through the synchronizer's clear is timed by nothing, so
``make reset_ports`` (c4a53f3) now times it at every corner, and the
interface bounds it at 1 ns. The branches carry 35 to 50 ps of wire, which
does not speed up at FF, so the leads fall to 27 to 49 ps there and the
repair puts hold buffers on 86 macro input pins (61 on the head table, 14
on history banks 0 to 2, 11 on match list 1), where 2.2's layout has none
(counted on both final layouts). The buffers stay, since the tap net cost
the insertion limit.

Run
---

``make signoff`` at 41f6d6a then passed every own check and every check of
the command but the record, which held it to r26's figures (setup 68.6
against 35.4 ps, wire 609,018 against 596,212 um). ``make signoff
SIGNOFF_ARGS=--record`` at 0c4fad0, 33 minutes beside another sign-off::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... synth_cells=46242 ... power_mw=29.114 ... setup_slack_ns=0.068585 hold_slack_ns=0.0055
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is ``s_axis_tvalid`` into ``u_history.bank_addr[3][0]``
(+68.6 ps), and between registers a price lane's offer cost (+78.4 ps).
``s_axis_tready``'s worst path now starts at the reset synchronizer
(+179.6 ps), ``m_tok_valid``'s at the trace's beat flag (+208.7 ps). Hold
at FF is +5.5 ps, ``s_axis_tvalid`` into the page input. The mutant draw
moved with the RTL: the survivors are 12, 94, 96 and 109 as in r26 (``make
mutant_proofs`` passes), and the command set aside 14 and 30, and 90 and
100 of the control draw, by rule and without a run.

``make reset_ports``::

   rst_n to s_axis_tready    376.4 ps (limit 1000), ... through u_core_rst_sync.stage2_n$_DFF_PN0_/RESETN ...
   rst_n to m_tok_valid      433.0 ps (limit 1000)
   (typical 281.1 / 316.9 ps, fast 227.5 / 250.2 ps)

On release 2.2.2's layout (a clone of dbcb88c, built with ``make signoff``)
the check fails as it must: ``no timed path from rst_n to s_axis_tready``,
and the same for ``m_tok_valid``.

Figures against release 2.2
---------------------------

====================================== ================ ================
Figure                                 2.2 (r26, r32)   r33
====================================== ================ ================
setup at SS, worst                     +35.4 ps         +68.6 ps
setup at SS, register to register      +65.1 ps         +78.4 ps
hold at FF                             +8.3 ps          +5.5 ps
insertion SS / TT / FF                 310.6 / 246.3 /  277.2 / 223.9 /
                                       212.4 ps         197.0 ps
skew SS / TT / FF                      34.9 / 31.1 /    24.4 / 20.4 /
                                       29.1 ps          19.7 ps
SRAM lead at SS / FF                   40 to 99 /       47 to 70 /
                                       29 to 65 ps      27 to 49 ps
hold buffers on macro inputs           0                86
``apb_clk`` mean arrival at SS         70.1 ps          131.5 ps
power on the workload, TT              28.76 mW         29.11 mW
static drop VDD / VSS                  1.56% / 1.60%    1.59% / 1.77%
synthesized cells                      46,021           46,242
placed cells without fill              53,370           53,486
cell area                              8,941 um2        8,980 um2
wire length                            596,212 um       609,018 um
SLVT share                             2.13%            1.83%
global route overflow                  25               18
mutants caught, all / control          96.7% / 85%      96.7% / 85%
DRC violations                         0                0
====================================== ================ ================

Hand-off
--------

``make handoff`` passed: every SPEF byte for byte sign-off's (54,612 nets
annotated, 112 without a wire), the models within 2 ps of the layout, and
the SDC read-back within 1.44 ps of sign-off in ``func`` and 0.41 ps in
``shift`` at every corner, with sign-off's endpoints exactly. The
reference pins are ``u_price_engine.g_lane[0].g_used.u_lane.offer_distance[10]``
(1.44 ps from sign-off's registers), ``u_apb_regs.held_wdata[8]`` (0.00 ps)
and, in ``shift``, ``u_price_tables.g_entry[240].value[7]`` (0.42 ps).
``make handoff_sdc_controls`` and ``make handoff_parasitics_controls``
passed; with the kit's gate view 18,736 of sign-off's 25,694 ``shift``
setup endpoints are untimed. ``make handoff_compare`` against 2.2.2's
views (``make handoff`` in that clone) finds the outline, 465 pins, pin
order, abstract and bump list equal, and all 890 arcs at each corner moved,
each listed in ``flow/handoff_changed_arcs_relayout.txt``. ``make
handoff_ports`` gives the port groups in the integration notes (Release
2.3).

Not done here: the SRAM figures rest on typical-only views and the
specification's estimates, so power and drop are estimates. The DRC check
drew 139 of the 693 windows; the further draws are in run r34.
