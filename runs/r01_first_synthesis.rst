r01: first synthesis and trial placement
=========================================

The first full RTL went through synthesis, floorplan, power grid, scan swap,
global placement, scan stitching and detailed placement in one pass
(``make place check_targets equiv``, four threads). Timing is at the slow
corner in ``func``, with ideal clocks, scan flops, clock gates, 5% derates and
the specified uncertainty.

Cell count by unit
------------------

We synthesized once more with every unit kept as its own module, only to count
cells (PRICE_LANES = 4). Flat synthesis of the same RTL gave 37,235 cells.

=====================================  ======  ========
Unit                                   Cells   Estimate
=====================================  ======  ========
page input                                859
history                                 8,775
hash and head                           1,866
*search input side together*           11,500   6,000
tree walker                             3,530   3,500
match collector                         1,457   1,200
price tables (343 entry clock gates)    8,253   8,000
price lanes, 4 x about 1,900            7,610  12,000
window, minimum tree, price control     5,289   3,000
trace and token output                    711   2,000
APB slave and bridge                      636   1,500
total, units kept apart                39,012  37,000
=====================================  ======  ========

The history is the one large overrun. Its 512-bit rotator, 32 byte compares,
64-byte window and row captures take about 7,000 cells, and ASAP7 flops only
have an inverted output, which adds about 1,600 inverters. The clock gate per
table entry kept the tables near the estimate (R12).

Choice of PRICE_LANES
---------------------

=====  ===========  ================  ================  ========
Lanes  Synthesized  Placed instances  Worst slack (ps)  Workload
=====  ===========  ================  ================  ========
4      37,235       51,766            +152.2            13.14
2      33,111       47,041            +87.6             13.17
=====  ===========  ================  ================  ========

Placed instances include 11,750 (four lanes) or fewer tap and end-cap cells;
the clock tree and repair still have to be added. At four lanes the design is
already past 50,000 before the tree, and at two it sits about 3,000 below, so
we set ``PRICE_LANES`` to 2. The cost recurrence needs two cycles per position
at any lane count, so two lanes take four cycles per position (1,037 per full
chunk) against about 13 for the search, and the workload figure moves by
0.03 cycles per position. Lanes above four would add cells with no gain.

Placement at two lanes
----------------------

The floorplan came out at a die of 321.84 x 201.15 um (aspect 1.6000), a core
of 317.52 x 196.83 um and 47.98% utilization at the floorplan. The power
grid takes 7.4% of M5, 7.4% of M6 and 12.8% of M7 tracks. Eight scan chains
of 1,331 to 1,332 flops were stitched, and the 61 APB-domain flops end chain 2
behind a lockup latch. Every floorplan and scan target of
``flow/checks/floorplan_targets.tcl`` passed, and equivalence proved the
placed netlist equal to the RTL.

Walker loop legs after detailed placement (R11)::

   leg                                  slack (ps)
   registers to node banks                   665.4
   node banks to registers                   627.1
   registers to history banks                787.6
   history banks to registers                653.1
   walker registers to registers             147.4
   registers to walker registers             109.5

The worst path overall has +87.6 ps of setup slack, so placed timing is well
inside the 5% of the period (-56 ps) that the trial netlist allows. The legs
into and out of the far node bank (T3) keep over 600 ps, so the 170 um bound
of the plan leaves room. No RTL change was needed for timing.

Not checked in this run: hold (clocks are ideal), the fast corner, and the
``shift`` mode, which wait for the clock tree.
