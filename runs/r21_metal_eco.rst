r21: the metal-only ECO of release 2.1 on the spare cells
=========================================================

Cause
-----

Release 2.1 proves that the base's spare cells serve: STATUS[1] reads
``m_tok_valid``, STATUS[2] reads ``s_axis_tready``, and ID reads
0x4C5A_0002, made in metal alone on the routed base of run r20. The RTL,
bench and proof-harness changes are patches in ``eco/``, and the gates are
a plan in ``eco/status_register.tcl`` that the ECO stage maps onto the
nearest free spares (specification, Metal-only changes).

Bring-up
--------

Four faults were met and mended before the run:

- The first try tapped the registers' own output nets, and two of them ran
  on M6 and M7 (review row M1). The stage now taps a copy behind a buffer
  or inverter of the base, and fails on a changed net that has a shape on
  V5 to M7.
- After the spare-stage fix of r20 the greedy buffer chain for
  ``s_axis_tready`` wandered through 16 buffers of the same few groups and
  missed setup by 53.8 ps in the flow's extraction. The chain is now the
  shortest way over free spare buffers at most 45 um apart: nine buffers
  around history column B, +202 ps.
- The ECO's own checks ran the 1 GHz ``clock_ratio`` copy of the locked
  bench on the patched RTL and failed on the new ID, and its control ran
  the patched RTL as well, because it mapped the RTL list by a path prefix.
  The check now takes the patched bench, and the control the 1.0 bridge by
  file name, which fails as it must (on STATUS, at 22,351 ns).
- The ECO's hand-off models, from a database read from its DEF, differed
  from the base's, read from the flow's database, in 671 arcs. Reading the
  base's own DEF gave the same 670, so both final databases are now read
  from their DEFs, and the ECO then moves only ``m_tok_valid``.

A first attempt at routing a tapped net's new branch while keeping its
wires (review row M6) stopped in the router with DRT-0073, on old pins of
the net that its held wires covered, and was dropped.

Run
---

``make eco_equiv eco_signoff_checks`` and ``signoff run
signoff/hyrrokkin_lz_eco.toml -j 8 --record`` at commit 7e66dea, on the
base of r20. The stage took 29 spares from 14
groups and changed 62 nets: 29 new, 16 that gained a pin, 3 D inputs of
``held_rdata`` and 14 tie nets. The splice found the 54,850 other nets equal
to the base, and the router and ``check_drc`` no marker. The ECO's netlist
is proved equal to the synthesis of the patched RTL, and that to the
patched RTL (EQUIVALENT both)::

   PASS  frozen       10 of 10 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  slack        42 of 42 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  goals        7 of 7 items passed, 0 s
   cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=62
   SIGNOFF PASS hyrrokkin_lz_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

``frozen`` found 0 changes in the ports, pins, pin order, outline, base
layers (every cell and fill cell in place) and clock tree, and on V5, M6, V6
and M7. Every own check passed on the ECO's layout and patched RTL, among
them ``spare_reach`` (29 of 1,040 spares in use) and ``clock_ratio_1ghz``
on the patched bench. The patched bench passes every run with the new
``status`` run, and ends in a bench error on the base RTL (``read ID (000):
expected 4c5a0002, got 4c5a0001``). Of its mutants, 29 of 30 and 17 of 20
control mutants are caught, and the four survivors are those that ``make
eco_mutant_proofs`` proves to change no output. ``make eco_bridge_proof``
proves the patched bridge, whose harness first failed on the old ID (row
M3).

Own timing of the new paths on sign-off's extracted parasitics of this
layout, with 5% OCV, one corner a session:

========================================  ==============  ==============
Path                                      Setup, SS       Hold, FF
========================================  ==============  ==============
``ready_q`` to ``held_rdata[2]``          +227.6 ps       +283.9 ps
``m_tok_valid`` to ``held_rdata[1]``      +677.7 ps       +90.9 ps
``held_addr`` to ``held_rdata[0]``, its   +262.0 ps       +120.9 ps
one-period bound
worst through any new net                 +227.6 ps       +57.5 ps
========================================  ==============  ==============

``make eco_handoff`` built and read back every view of the ECO, and ``make
eco_handoff_compare`` against the base's views found the tile equal and
every arc within 0.8 ps except ``m_tok_valid``'s clock to output, +25.3 ps
at slow and +12.5 ps at fast, since its register also drives the spare
inverter now (``eco/changed_arcs.txt``).

Before and after, from sign-off:

==============================  ===================  ===================
Figure                          r20, base            r21, ECO
==============================  ===================  ===================
setup slack, SS ``func``        +68.6 ps             +71.9 ps
hold slack, FF, both modes      +9.0 ps              +9.0 ps
static drop, VDD / VSS          2.66% / 2.67%        2.66% / 2.67%
power on the workload           61.5 mW              61.5 mW
cells added, removed, moved     none                 0, 0, 0, resized 0
nets routed again               none                 62
wire length                     590,990 um           592,475 um
synthesized cells               45,949               45,849 (patched RTL)
router violations, DRC          0, 0                 0, 0
==============================  ===================  ===================

What was not run here: sign-off's DRC draw checked 35 of the 77 windows
that the ECO touches; the further draws are in run r22. The fakeram macros
stay black boxes in DRC and LVS, and drop and power rest on the macros'
estimated power.
