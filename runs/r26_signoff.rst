r26: the gated base signed off
==============================

Cause
-----

Run r25 showed the gated SRAM clocks at 29.09 mW. The independent review
of the gated RTL then led to three changes (review rows V1 to V3): the
read-mux assertions ``a_list_read_data`` and ``a_choice_read_data``, the
assertion ``a_gate_low``, and SRAM gates that are no longer forced on in
reset. This run signs that RTL off and records its figures.

Run
---

``make signoff SIGNOFF_ARGS=--record`` at commit cb29208, 18.4 minutes, then
``make clock_report`` on sign-off's parasitics and ``make power_breakdown
POWER_BEFORE=build/signoff/hyrrokkin_lz_eco``::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   figures: ... synth_cells=46021 ... power_mw=28.758 ... setup_slack_ns=0.035387 hold_slack_ns=0.008315
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: GDS layers, track share, SLVT share (2.13%),
outline, power sources, spare reach (30.65 um), the four-state run with
every gated clock known, the 1 GHz ``clock_ratio`` run and its control,
scan chains and shift, and the clock report at every corner and mode. The
tree step hung the 13 gates in six passes, the worst pin 11.7 ps outside
the lead window by the flow's estimate.

The worst setup path is now an output, ``u_apb_regs.read_data[0]`` to
``scan_out[2]`` in ``func`` (+35.4 ps against its 450 ps budget), the end of
the chain that holds the ``pclk`` flops. Register to register, the worst is
a price lane's match price (+65.1 ps). Hold at FF is +8.3 ps, on a scan path
from a price lane into a table entry.

Mutants
-------

The command caught 29 of 30 mutants and 17 of 20 of the control draw. Of
the gating logic it drew four: 11 and 98 (table-entry gates) were caught,
106 (the trace's enable) was proved equivalent, and 14 and 29, which hold
the second choice buffer's ce high, were set aside, since they change only
the RAM's pins while idle and reads that no output uses. Such a fault costs
power and nothing else, so no test sees it but the power figure. The
survivors 12, 94, 96 and 109 are proved by ``make mutant_proofs`` to
change no output.

Clocks
------

By our clock report on sign-off's parasitics:

====== ========= ====== ==================== ========= ==============
Corner Insertion Skew   SRAM clock pins      SRAM lead SRAM pin slew
====== ========= ====== ==================== ========= ==============
SS     310.6 ps  34.9   192.6 to 250.9 ps    40 to 99  53 to 54 ps
TT     246.3 ps  31.1   153.8 to 197.5 ps    32 to 76  37 ps
FF     212.4 ps  29.1   132.7 to 168.9 ps    29 to 65  28 ps
====== ========= ====== ==================== ========= ==============

The node banks and the west history banks lead by the most, since their
gates hang on nets near the tap, and none trails the mean register
arrival.

Power
-----

============================ ========= ========
Kind (mW, TT, workload)      2.1 (r21) r26
============================ ========= ========
SRAM clock pins              34.97     3.03
SRAM estimates               12.60     12.60
SRAM leakage                 1.68      1.68
SRAM data pins               0.33      0.10
clock tree                   4.74      4.17
clock gates                  0.27      0.29
registers                    5.04      5.05
synthesized logic            1.21      1.19
repair and port buffers      0.64      0.65
total                        61.48     28.76
============================ ========= ========

The SRAM clock pins draw what their ce cycles need and nothing more (the
breakdown's last column reads 0.000 mW). The clock tree draws 0.57 mW less,
since it no longer drives 13 macro clock pins in every cycle.

Figures against release 2.1
---------------------------

====================================== ================ ================
Figure                                 2.1 (r20, r21)   r26
====================================== ================ ================
power on the workload, TT              61.48 mW         28.76 mW
static drop VDD / VSS                  2.66% / 2.67%    1.56% / 1.60%
setup at SS, worst                     +71.9 ps         +35.4 ps
setup at SS, register to register      not listed       +65.1 ps
hold at FF                             +9.0 ps          +8.3 ps
insertion SS / TT / FF                 283.8 / 227.0 /  310.6 / 246.3 /
                                       197.4 ps         212.4 ps
skew SS / TT / FF                      36.8 / 32.3 /    34.9 / 31.1 /
                                       30.7 ps          29.1 ps
synthesized cells                      45,849 (ECO      46,021
                                       RTL), 45,949
placed cells without fill              53,649           53,370
cell area                              8,963 um2        8,941 um2
SLVT share                             2.01%            2.13%
mutants caught, all / control          96.7% / 85%      96.7% / 85%
DRC violations                         0                0
====================================== ================ ================

Hand-off
--------

``make handoff`` then built every view and read each one back (PASS).
``make handoff_compare`` against release 2.1's shipped views (those of its
ECO, built by ``make eco_handoff`` from the flow files of commit 8061615)
finds the abstract's 465 pins, pin order, size and obstructions, the
outline, the DEF's pins and the bump list equal, and every one of the 890
arcs at each corner moved by more than 5 ps, since the block is built anew.
``flow/handoff_changed_arcs.txt`` lists them by interface with the cause,
and the compare passes with it. ``make handoff_ports`` gives the port
groups at the ports' own loads and slews::

   group, worst over its ports     reference slow  current slow  change    reference fast  current fast  change
   page input setup                7.4 ps          -36.9 ps      -44.3 ps  -21.7 ps        -43.7 ps      -22.1 ps
   page input hold                 200.2 ps        226.3 ps      +26.1 ps  147.5 ps        167.2 ps      +19.8 ps
   ``s_axis_tready`` clock to out  470.6 ps        536.8 ps      +66.2 ps  291.6 ps        338.2 ps      +46.6 ps
   token outputs clock to out      477.4 ps        464.4 ps      -13.0 ps  293.0 ps        294.6 ps      +1.6 ps
   ``m_tok_ready`` setup           72.9 ps         102.1 ps      +29.1 ps  -2.4 ps         16.4 ps       +18.7 ps
   APB inputs setup                275.9 ps        217.1 ps      -58.9 ps  151.5 ps        119.9 ps      -31.6 ps
   APB inputs hold                 25.4 ps         6.8 ps        -18.6 ps  29.3 ps         18.7 ps       -10.6 ps
   APB outputs clock to out        337.5 ps        298.5 ps      -39.0 ps  192.7 ps        172.8 ps      -20.0 ps

The page input and ``s_axis_tready`` carry the later clock tree: the
inputs need 26 ps more hold after ``clk`` at the pin at slow, and
``s_axis_tready`` comes 66 ps later, still 246 ps after the mean register
arrival against the 370 ps that its budget leaves.

Not done here: the further DRC draws come in a later run, and the SRAM
figures rest on typical-only views and the specification's estimates, so
power and drop are estimates.
