r13: first layout at 1.000 ns on release 1.2's settings
=======================================================

Run
---

The first run of the 1 GHz grade took the new base (release 1.2's RTL with
the register port's change in ``rtl/``), the constraints at 1000 ps, the
frozen die and otherwise every setting of release 1.2, and went through the
whole flow at eight threads in a copy of the tree (commit 4f5a6bc plus the
constraint change of the next commit). Synthesis at 1.0 ns gave 45,962
cells, 11,836 of them registers, and 47.98% at the floorplan. The flow took
three minutes from the RTL to the GDS. The layout was then judged by
``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions``.

======================  ==================  ==================
Stage                   Setup, SS ``func``  Hold, FF
======================  ==================  ==================
detailed placement      +37.6 ps (ideal)    not timed
after the clock tree    +18.5 ps            +9.7 ps
global route            +29.3 ps            +10.0 ps
detailed route          +35.4 ps            +7.8 ps
ECO stage (final)       +35.4 ps            +10.1 ps
sign-off                +32.2 ps            +8.0 ps
======================  ==================  ==================

Global routing left 41 tracks over the adjusted capacity, in spots of one
or two tracks at the mouth of the match lists (x = 266 to 278 um) and in
the history channel (x = 42 to 57 um), and detailed routing ended with no
marker. The six checks passed. Worst paths by class at global route, with
the route estimate (``make path_classes``):

=========================  =========  ==========================================
Class                      Slack      Endpoint
=========================  =========  ==========================================
page input ports           +29.1 ps   ``u_history.bank_addr[1][5]``
price lanes                +57.9 ps   match price of lane 4
scan ports (``func``)      +57.9 ps   ``scan_out[2]``
walker loop                +67.1 ps   ``u_tree_walker.straight_addr[12]``
token ready input          +77.6 ps   the trace's clock gate
page ready output          +84.0 ps   ``s_axis_tready``
token output ports         +152.2 ps  ``m_tok_last``
register port              +170.8 ps  ``apb_pslverr``
register to macro          +398.4 ps  choice write
macro to register          +537.6 ps  history row capture
crossings                  +305.0 ps  to ``apb_clk``, the bridge's reset
                                      synchronizer
=========================  =========  ==========================================

Every class met 1.000 ns at the first attempt. The page input is the
tightest class, as its budget leaves the block 370 ps.

Failure
-------

The layout is not the same tile. The hand-off compare against release 1.2's
views (built from 5b8a4ef in a clone of its own) found the outline, the pin
order and the bump list unchanged, but 405 of the 465 pins of the DEF and of
the abstract at other places on their edges, ``apb_paddr[10]`` at x =
235.788 um instead of 245.388 um for one. The pin placer places the pins by
the cells they connect to, and the netlist at 1.0 ns differs from 1.0's.

Fix
---

The floorplan now places every signal pin from ``flow/pins.txt``, a table
of release 1.2's pins that ``flow/scripts/pin_table.py`` writes from that
release's final DEF, and fails on a port that the table misses. The
floorplan's pins then equal release 1.2's in place, shape, order and
placement status. Run r14 is the layout with that fix.
