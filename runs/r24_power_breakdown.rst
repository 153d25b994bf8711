r24: power breakdown of release 2.1
===================================

Cause
-----

Release 2.1 signs off at 1 GHz at 61.48 mW on the workload, and the goal of
release 2.2 is 40.0 mW. Before any RTL change we split that figure by kind
and unit, and measured each SRAM's ce duty and each clock gate's enable
duty on the workload, to see where the power goes and what each measure
could save.

Run
---

``make power_breakdown POWER_RUN=build/signoff/hyrrokkin_lz_eco`` at commit
fc7e2f0, on the sign-off folder of release 2.1's ECO configuration from run
r23 (release 2.1's shipped layout, DEF equal to r21's). The script reads
sign-off's instance power at the typical corner, the bench's activity on
the final netlist and the macro Liberty views, adds the specification's
macro estimates, and checks that the sum equals sign-off's ``power_mw``::

   kind               this run (mW)
   SRAM               49.57
   clock tree         4.74
   clock gates        0.27
   registers          5.04
   logic              1.21
   repair buffers     0.62
   port buffers       0.02
   total              61.48
   sign-off power_mw  61.48

The SRAM figure splits into 34.97 mW at the 13 clock pins (1.345 pJ per
edge, two edges a cycle, in every cycle), 12.60 mW of estimates, 1.68 mW of
leakage and 0.33 mW at the other pins. The ce duty is 0.112 to 0.117 on the
history banks, 0.115 on the head table, 0.086 to 0.090 on the node banks,
0.057 on the match lists and 0.042 on the choices, 0.087 on average. A
clock pin that sees only its ce cycles therefore saves 31.94 mW in all. The
existing gates have enable duties of 0.119 (price engine), 0.058 (price
window) and 0.083 (trace), and the 343 table-entry gates 0.0001.

By unit, the registers draw 1.78 mW in the history, 1.02 mW in the walker,
0.58 mW in the price engine, 0.53 mW in hash and head, 0.46 mW in the page
input and 0.41 mW in the match collector. Synthesized gates carry no unit
name, so logic is not split by unit.

Decision
--------

Gating the 13 SRAM clocks should bring the block to about 29.6 mW, 10 mW
below the goal. No register gate is added: the most that a unit's
registers draw (1.78 mW in the history) is far below that margin, and a
gate in the history or walker would put an enable on the walker loop. The
specification's section Power gives the table and the plan.

Not done here: the breakdown is at the typical corner only, as sign-off's
power is, and the macro figures rest on typical-only views and the
specification's estimates, so they are estimates.
