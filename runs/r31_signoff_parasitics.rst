r31: hand-off on sign-off's extraction
======================================

Run r29 left the hand-off SDC read-back failing on two causes outside the
SDC: the delivered SPEF were the flow's own extraction, and in ``shift``
the sign-off timer, reading the kit's clock gate view with ``scan_en`` held
at 1, stopped the clock at every gate. This run, at a8a7d5c in the project
checkout on r26's layout and sign-off run, removes both.

Parasitics
----------

``make handoff`` now copies each corner's SPEF from sign-off's run,
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``, after checking that
the run's report names the final DEF, and rebuilds the timing models and
reports on them. The abstract is still written from the database; the
flow's extraction is no longer run for the hand-off. The new check
``handoff_parasitics`` gave::

   build/handoff/hyrrokkin_lz_slow.spef: byte for byte sign-off's SS extraction
   netlist: 463 port bits, 54611 nets, 65251 instances; sign-off's netlist: 463 port bits, 54611 nets, 53383 instances
     ports same, nets same, 0 common instances connected otherwise, 0 instances only in sign-off's
     11868 instances only in the delivered netlist, 0 of them with a connected pin: 11868 TAPCELL_ASAP7_75t_L
   build/handoff/hyrrokkin_lz_slow.spef: 54501 nets annotated, 0 not in the netlist, 110 netlist nets without an entry
   PASS handoff_parasitics: sign-off's extraction, on the netlist that it annotates

The delivered netlist is written by the router from the final database and
keeps the tap cells. Sign-off's netlist leaves out cells without signal
pins. Nothing else differs, so the SPEF annotate the delivered netlist as
they annotate sign-off's. The 110 nets without an entry have no wire, 22
unused APB inputs among them. In each read-back session the timer reads the
SPEF without a message and finds every driver with a load annotated. The
1,098 drivers without a load are 988 outputs of the spare cells, 70 unused
SRAM read bits, the 22 APB inputs and 18 other unused outputs.

Clock gate views
----------------

``flow/scripts/handoff_gate_view.py`` writes, into
``build/handoff_work/gate_views/``, a copy of each of the kit's six
sequential libraries that the read-back loads (LVT and SLVT at SS, TT and
FF) in which the one CLK to GCLK arc of each of the ten ICG cells that is
conditional on ``(ENA) + (!ENA * SE)`` loses its ``when`` and
``sdf_cond``. The read-back loads those copies in place of the kit's, and
compares the endpoints that it times with the endpoint list of sign-off's
run (an endpoint counted once, where sign-off lists some twice for two
checks). The ``shift`` reference pin is now chosen among all registers, so
``scan_clk`` counts from ``u_price_engine.window[1040]$_DFF_P_/CLK``, below
a price engine gate, 1.42 ps from sign-off's registers at most (2.2.1:
``u_match_collect.desc_len[1][1]$_DFFE_PP_/CLK``, 2.27 ps).

Read-back
---------

Lines from ``build/handoff/reports/sdc_readback.rpt``::

   func   slow     setup endpoints     25799      25799     -           ok
   func   slow     hold endpoints      25790      25790     -           ok
   func   slow     setup WNS           35.39      35.39     +0.00       ok
   func   slow     page_input setup    85.33      86.81     -1.49       ok
   func   typical  setup WNS           161.89     160.32    +1.57       ok
   shift  slow     setup endpoints     25694      25694     -           ok
   shift  slow     hold WNS            20.93      20.93     +0.00       ok
   shift  slow     apb_input setup     5458.17    5459.59   -1.42       ok
   PASS handoff_sdc_readback: every figure within 2 ps of sign-off

The largest difference is 1.57 ps in ``func`` (setup WNS at TT) and
1.42 ps in ``shift``. It is the reference pin's gap to sign-off's register
at that corner, carried by every port path of its clock.

====================================== ====================== ======================
Read-back                              2.2.1 (r29)            2.2.2 (this run)
====================================== ====================== ======================
figures over 2 ps                      43 of 120              0 of 120
range of differences                   -15.2 to +35.4 ps      -1.49 to +1.57 ps
``shift`` endpoints timed (setup)      7,227 of 25,694        25,694 of 25,694
``shift`` hold WNS at SS               +27.2 ps (sign-off     +20.93 ps (sign-off
                                       +20.9 ps)              +20.93 ps)
``shift`` reference pin gap            2.27 ps                1.42 ps
====================================== ====================== ======================

Controls
--------

``make handoff_sdc_controls``::

   base: exit 0, PASS handoff_sdc_readback: every figure within 2 ps of sign-off
   copied: exit 1, FAIL handoff_sdc_readback: 0 figures differ by more than 2 ps, 1 other faults
     FAIL func slow: not plain SDC in hyrrokkin_lz_func.sdc: invalid command name "source"
   budget: exit 1, FAIL handoff_sdc_readback: 1 figures differ by more than 2 ps, 0 other faults
     func  slow    page_input setup    75.33      86.81     -11.49      FAIL
   shift_base: exit 0, PASS handoff_sdc_readback: every figure within 2 ps of sign-off
   shift_kit_gate: exit 1, FAIL handoff_sdc_readback: 10 figures differ by more than 2 ps, 2 other faults
     FAIL shift slow: 18764 of sign-off's setup endpoints untimed, such as scan_out[0] scan_out[1] scan_out[2]

With the kit's own gate view the reference pin itself lies below a gate,
so the port paths go untimed too, and 6,930 setup endpoints remain.

``make handoff_parasitics_controls``::

   layout: exit 1
     FAIL sign-off's report is of another layout
   renamed net, comparison: exit 1
     FAIL build/handoff_work/controls/spef/hyrrokkin_lz_slow.spef: 1 annotated nets not in the netlist, such as clk_tap_renamed
   renamed net, timer: fail	the parasitics read with 104 messages, such as: Warning 1650: ... net clk_tap_renamed not found.
   missing net, timer: fail	1 drivers with loads have no parasitics, such as {apb_paddr[10]}
   PASS handoff_parasitics_controls: another layout's run, a renamed net and a missing net each fail

The layout case flips one placed instance of the final DEF
(``tests/cases/handoff_layout_moved.sed``), the renamed net is the core
clock's tap net (``tests/cases/handoff_spef_renamed_net.sed``), and the
missing net is the SPEF's first entry, ``apb_paddr[10]``
(``tests/cases/handoff_spef_missing_net.awk``).

Compare against 2.2.1
---------------------

``make handoff_compare`` against 2.2.1's views, built by ``make handoff``
in a clone of 278834f (run r30), with
``HANDOFF_CHANGED_ARCS=flow/handoff_changed_arcs_parasitics.txt``,
``HANDOFF_ARC_LIMIT=0`` and the database, DEF, GDS, netlist, abstract and
bumps in ``HANDOFF_SAME_FILES``, slow model::

   slow model: 890 arcs, 890 timing groups of 463 pins; 0 within 0 ps, 0 over, 890 listed as changed, ...
     listed 118 arcs, largest apb_prdata[31] pclk rising_edge: -9.04 ps (cell_rise at tr=311.565 load=92.16); apb_clk tree and register port wires on sign-off's extraction
     listed 4 arcs, largest clk clk minimum_period: -19.82 ps (rise_constraint at scalar); core clock tree on sign-off's extraction
     listed 138 arcs, largest m_tok_data[31] clk rising_edge: -14.41 ps (cell_rise at tr=0 load=92.16); token output registers' clock leaves and output wires on sign-off's extraction
     listed 582 arcs, largest s_axis_tlast clk hold_rising: -17.54 ps (rise_constraint at rel_tr=0 con_tr=319.809); page input registers' clock leaves and input wires on sign-off's extraction
     listed 16 arcs, largest scan_out[6] clk rising_edge: -16.01 ps (cell_rise at tr=0 load=92.16); scan output wires and chain tails' clock leaves on sign-off's extraction
   files: 6 byte for byte the same, 7 differ: hyrrokkin_lz_fast.lib hyrrokkin_lz_fast.spef hyrrokkin_lz_func.sdc hyrrokkin_lz_shift.sdc hyrrokkin_lz_slow.lib hyrrokkin_lz_slow.spef hyrrokkin_lz_typical.spef, ...
   PASS handoff_compare: report in build/handoff/reports/compare.rpt

At the fast corner the largest changes are -13.59 ps (``s_axis_tlast``
hold) and -13.14 ps (the core clock's longest tree path). Every clocked
arc moves with the clock tree, which is faster on sign-off's extraction
(its longest path 14.42 ps shorter at SS), and the 463 data pins'
capacitance falls to that of sign-off's lighter port wires (an unused input
such as ``apb_paddr[0]`` from 0.0095 fF to 0). ``hyrrokkin_lz_func.sdc`` differs
from 2.2.1's in one header line, the note that its reference lies below a
gate, and ``hyrrokkin_lz_shift.sdc`` in its reference pin and the arrivals
listed for it.

The models still agree with the layout's own timing within 2 ps at both
corners (``handoff_readback_slow`` and ``_fast``), now on sign-off's
extraction.

Not run
-------

No timer other than the one that sign-off runs reads the views. The gate
views were tried in ``sta`` alone; the router's timer needs none. The
typical corner has no timing model, as in every release.
