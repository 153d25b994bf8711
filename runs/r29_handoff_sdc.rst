r29: hand-off SDC on release 2.2's layout and its read-back
===========================================================

Release 2.2 delivered copies of ``constraints/func.sdc`` and
``constraints/shift.sdc``, which source the sign-off command's helper, set
every port delay through ``at_mean_arrival`` and propagate the clocks only
under the flow's ``::clock_tree_built``. A timer at the level above cannot
load them. This run wrote plain SDC for both modes on the layout of run r26
(final DEF MD5 60bb8572...) and read it back against sign-off's run r28 in
the checkout, at commits 1e03d60 and 5fcdf71.

Writing the SDC
---------------

Sign-off's timing facts name the register that each port delay counts from,
and it is a different one at every corner (``func``, ``core_clk``:
``u_page_in.data_q[155]`` at SS, ``u_price_tables.g_entry[333].value[1]`` at
TT, ``g_entry[125].value[3]`` at FF). A first version chose the register
nearest the mean midway arrival over all corners on the delivered SPEF, and
its core-clock mean came out at 300.4 ps at SS against sign-off's 291.5 ps.
Since sign-off's timer takes a ``-max`` delay from the reference's late
arrival and a ``-min`` delay from its early one, and registers with the
same midway arrival differ by up to 2 ps in their late arrival (those below
a clock gate spread further), the script now picks the register whose early
and late arrivals on sign-off's parasitics stay nearest those of sign-off's
own registers at all three corners::

   core_clk: u_price_engine.window[696]$_DFF_P_/CLK, at most 1.61 ps from sign-off's register at slow, typical, fast
   apb_clk: u_apb_regs.read_data[17]$_DFFE_PP_/CLK, at most 0.04 ps from sign-off's register at slow, typical, fast
   scan_clk: u_match_collect.desc_len[1][1]$_DFFE_PP_/CLK, at most 2.27 ps from sign-off's register at slow, typical, fast

In ``shift`` only registers below no clock gate qualify (see below); with
every register allowed the gap there would be 1.42 ps.

The first read-back gave every output group 17 to 34 ps below sign-off,
setup and hold alike, with sign-off's own parasitics. Two causes were
found, each by one path read in both timers. Sign-off sets on-chip
variation analysis itself, so the SDC now states it
(``set_operating_conditions -analysis_type on_chip_variation``). And the
router's timer reads a ``-reference_pin`` from the capture side with
reconvergence credit (``s_axis_tready`` setup at SS 97.55 ps, reference at
its early arrival 268.94 ps, 14.10 ps credit), where the timer that sign-off
runs takes the late arrival without credit (129.51 ps, 314.99 ps), as
sign-off does (127.55 ps). The read-back therefore runs in that timer; the
tools notes keep both path excerpts.

Read-back
---------

``make handoff`` at 1e03d60 and 5fcdf71: every earlier view check passed,
and the read-back of the delivered netlist and SPEF failed::

   func   slow     setup WNS           33.40      35.39     -1.98       ok
   func   typical  setup WNS           156.76     160.32    -3.56       FAIL
   func   fast     setup WNS           190.28     195.65    -5.37       FAIL
   func   fast     hold WNS            7.80       8.31      -0.52       ok
   func   slow     page_ready hold     192.10     187.94    +4.16       FAIL
   shift  slow     setup WNS           686.30     696.89    -10.58      FAIL
   shift  slow     hold WNS            27.16      20.93     +6.22       FAIL
   FAIL handoff_sdc_readback: 43 figures differ by more than 2 ps, 0 other faults

The delivered SPEF are 2.2's, from the flow's own extraction of the final
database, whose vias carry no resistance of their own; a new extraction in
the same way is byte for byte the delivered file. Sign-off extracts afresh
in its own tool after setting the kit's via resistances (17.2 ohm on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6). An APB port net carries 6 resistors,
about 40 ohm and 28% more capacitance in the delivered file than in
sign-off's. With the via resistances set, the router's extraction matches
sign-off's resistance within 2.4 ohm on the nets sampled but keeps the
higher capacitance (5 to 28% on the port nets sampled), and the read-back
of ``func`` at SS on it still has 7 figures over 2 ps (-9.0 to +5.1 ps), so
both the via resistances and the extractor differ. On the delivered files the core clock's registers see their
clock 9.0 ps later at SS (mean 300.44 ps against 291.44 ps on sign-off's
extraction, both measured by ``handoff_latency.tcl``), and ``func`` figures
move by -10.6 to +5.4 ps. In ``shift``, with ``scan_en`` held at 1 by case
analysis, the kit's clock gate view gives its clock arc a condition on the
enables, and this timer then passes no edge through the gate: 7,227
endpoints are timed, where sign-off, which reads the arc unconditionally,
times 25,694. Those misses make ``shift`` read optimistic (hold +27.2 ps
against +20.9 ps at SS).

The same read-back on sign-off's own extraction
(``HANDOFF_READBACK_PARASITICS=signoff make handoff_sdc_readback``) sets the
SDC apart from the parasitics::

   func   slow     setup WNS           35.39      35.39     +0.00       ok
   func   typical  setup WNS           161.89     160.32    +1.57       ok
   func   fast     setup WNS           197.03     195.65    +1.38       ok
   func   fast     hold WNS            8.31       8.31      +0.00       ok
   shift  slow     hold WNS            27.60      20.93     +6.67       FAIL
   FAIL handoff_sdc_readback: 18 figures differ by more than 2 ps, 0 other faults

Every one of the 57 ``func`` figures is within 1.57 ps, the gap of the one
reference pin against sign-off's three; the 18 failures are all in
``shift``.

Controls
--------

``make handoff_sdc_controls`` times ``func`` at the slow corner on sign-off's
extraction with three inputs::

   base: exit 0, PASS handoff_sdc_readback: every figure within 2 ps of sign-off
   copied: exit 1, FAIL handoff_sdc_readback: 0 figures differ by more than 2 ps, 1 other faults
     FAIL func slow: not plain SDC in hyrrokkin_lz_func.sdc: invalid command name "source"
   budget: exit 1, FAIL handoff_sdc_readback: 1 figures differ by more than 2 ps, 0 other faults
     func  slow    page_input setup    75.33      86.81     -11.49      FAIL
   PASS handoff_sdc_controls: the unchanged SDC passes, the copied SDC and the moved budget fail

The copied SDC is 2.2's; the budget case moves the page input's setup budget
from 600 to 610 ps (``tests/cases/handoff_sdc_page_budget.sed``), and the
group moves by exactly 10.00 ps from its base gap of -1.49 ps. Two more
inputs were read back once by hand, each stopping the read with the
timer's message: the SDC with its units in ns, and the SDC with one port
name that matches nothing::

   FAIL handoff_sdc_readback func slow: the SDC read with messages: Warning 345: ... time scale 1e-09 does not match library scale 1e-12.
   FAIL handoff_sdc_readback func slow: the SDC read with messages: Warning 366: ... port 's_axis_tready_missing' not found.

Compare with 2.2's views
------------------------

2.2's views were built by ``make handoff`` in a clone of 4fcd64c (its
layout again 60bb8572...; its drop reports, which need a sign-off run of
their own, were not built). ``make handoff_compare`` with
``HANDOFF_CHANGED_ARCS=``, ``HANDOFF_ARC_LIMIT=0`` and every layout view in
``HANDOFF_SAME_FILES`` first failed on the GDS, whose library and structure
headers carry the date of writing; the compare now clears those dates,
and is seen to fail on a GDS with one byte changed in the body::

   abstract: 465 pins, 0 differ; pin order same; size same; obstructions same
   slow model: 890 arcs, 890 timing groups of 463 pins; 890 within 0 ps, 0 over, ...
   files: 11 byte for byte the same, 2 differ: hyrrokkin_lz_func.sdc hyrrokkin_lz_shift.sdc, 0 in one folder only; hyrrokkin_lz.gds counted the same, differing only in the dates of its library and structure headers
   PASS handoff_compare: report in build/handoff/reports/compare.rpt

=============================== ======================== ========================
Hand-off SDC                    2.2                      2.2.1
=============================== ======================== ========================
commands                        flow's, with ``source``, plain SDC only
                                ``set`` and ``if``
port delay reference            helper at read time      named register pin
units, analysis                 title comment            ``set_units``, OCV
read-back, delivered SPEF       not loadable             43 of 120 over 2 ps
read-back, sign-off's SPEF      not loadable             ``func`` within 1.57 ps,
                                                         18 ``shift`` figures over
=============================== ======================== ========================

Not run: no other timer reads the files, and the read-back loads no
clock gate view with an unconditional clock arc, so ``shift`` has no
check of its own at 2 ps beyond sign-off's run.
