r04: eight price lanes, the outline derived again, grid and hold
=================================================================

Run r01 chose two lanes by counting the taps and end caps of the placed design
into its size. The size of about 50,000 instances is checked against the
synthesized netlist, which has no physical-only cells, so the lane count was
set again from synthesis and the design laid out at that size.

Lane count
----------

Flat synthesis at the slow corner with ``PRICE_LANES`` from 2 to 8 (commit
caa0352 with the parameter changed, one build folder each). Area includes the
23,985.8 um\ :sup:`2` of macros.

=====  =======  =========  ================  ==========================
Lanes  Cells    Registers  Area (um2)        Synthesis estimate of slack
=====  =======  =========  ================  ==========================
2      33,013   10,102     29,016.3          +4 ps
3      35,234   10,431     29,329.9          +3 ps
4      37,214   10,655     29,607.5          +8 ps
5      39,568   11,097     29,971.0          +3 ps
6      41,651   11,347     30,254.8          +2 ps
7      45,847   11,597     30,661.5          +0 ps
8      45,865   11,831     30,833.6          +1 ps
=====  =======  =========  ================  ==========================

Eight lanes come nearest 50,000, and ``PRICE_LANES`` was set to 8 (caa0352).
Seven lanes come within 18 cells of eight because they need the accumulator
over two lane groups and a padded minimum tree. Every bench run, the design
check and coverage passed at eight lanes (``signoff run --only
lock,design,bench,coverage,mutants``). The workload figure went from 13.17
to 13.14 cycles per position, since the last chunk of the run is priced in
527 cycles instead of 1,037. The routed design has 53,419 cells, scan flops,
clock tree, repair and hold cells included, and 11,868 taps and end caps
besides (commit 6d30521).

First layout at eight lanes
---------------------------

With the old columns, the outline derived from the new cell area (7,220.7
um\ :sup:`2` at the floorplan) came to 328.320 x 205.200 um, 47.95%. The flow
reached the GDS with no router violation: +146.0 ps setup at global route,
+168.5 ps after detailed routing, hold +1.7 ps at FF, 9 tracks over the
adjusted capacity at global route. The sign-off command's power and IR checks
on this layout then gave::

   PASS  ir           2 of 2 items passed
   VDD  Worstcase IR drop: 1.28e-02 V   Percentage drop  : 1.82 %
   VSS  Worstcase IR drop: 1.99e-02 V   Percentage drop  : 2.84 %

so VSS kept only 1.1 mV to its limit, worst at the southwest corner.

Price region
------------

The cost window and the length and slot prices feed all eight lanes. Eight
plans were placed and globally routed from the same netlist and columns, with
the lanes, the window or the literal table held in bands of the price column
for a first placement pass and then freed.

=====================================================  ==========  ==========  =========
Plan                                                   Wire (mm)   Overflow    Setup
=====================================================  ==========  ==========  =========
free placement in the columns                          579.3       9           +146.0
A: lanes 0-3 north, 4-7 south of a 28 um window band   not read    990         +96.8
B: as A, bands twice as tall                           not read    2,355       +51.9
C: lanes banded, window free, literal table south      655.5       58          +85.1
D: literal table in the south 30% only                 604.6       21          +155.8
E: D and a loose window band                           not read    73          +159.9
F: D with a 36% band                                   not read    28          +131.1
G: literal band over the lists and price columns       617.3       24          +172.0
H: D with the price column 48 and the trace column 10  not read    61          +134.6
=====================================================  ==========  ==========  =========

Overflow is in tracks over the adjusted capacity, setup in ps at SS. The
congestion map of A put 819 of its overflowing edges at x = 250 to 290 um,
y = 110 to 140 um, at the edges of the window band: every window bit has to
reach both lane bands, and the 44.8 um column has about 1,900 usable
vertical tracks for a 2,325-bit bus. The free placement puts the tables at
the south end, the lanes above them and the window north of the lanes, with
the least wire. The band code was not kept, and the price column has no
bands.

Power grid
----------

The VSS lattice lay 25 um further in than the VDD lattice in both x and y, so
VSS had no point within 37.5 um of the west, east and south edges. Two other
lattice positions were routed and run through the sign-off's power and IR
checks (56.5 to 56.6 mW on the workload, macro power as Liberty and the
specification give it).

===========================  =================  =================
First VDD point (x, y) um    VDD                VSS
===========================  =================  =================
12.5, 12.5 (before)          1.82% (12.8 mV)    2.84% (19.9 mV)
37.5, 12.5 (taken)           2.43% (17.0 mV)    2.35% (16.4 mV)
12.5, 37.5                   2.20% (15.4 mV)    2.53% (17.7 mV)
===========================  =================  =================

With 37.5/12.5 each rail has points near one side at both south corners.
The worst VDD cell is at the west edge (x = 4 um, y = 65 um), 35 um from its
nearest point; the worst VSS cell lies between history banks 0 and 1. The
worst rail keeps 0.57% (4.0 mV) of the 3% limit, about a fifth. The M6 and
M7 straps were not changed (commit 6d30521).

Skew
----

The r03 report gave 69.8 ps of ``core_clk`` skew at SS, against about 31 ps
in r02. The clock report had read sign-off's parasitics whenever they
existed, and ``make signoff`` runs the own checks before the sign-off
command, so it annotated the r03 tree with the wires of the previous layout.
On the r03 layout, rebuilt in a fresh clone, the report gives 34.2 ps with
its own extraction and 34.5 ps with sign-off's SPEF of that very layout. The
report now takes sign-off's parasitics only when sign-off's report names the
same DEF, and otherwise extracts its own and says why (commit e8261dd). On
the first eight-lane layout it reads 21.3 ps and 293.0 ps of insertion at SS.

Hold
----

Hold at FF was +1.7 ps in the flow on the first eight-lane layout. Repairing
to 15 ps with buffers took 7,296 hold buffers, 4,073 of them in strings on
scan hops, added 4,300 instances and cost 79 ps of setup. With the kit's HB
delay cells freed for hold repair alone and a 10 ps target, repair took 2,927
cells (1,642 HB1, 382 HB2, 353 HB3, 425 HB4, 125 buffers), the instance count
stayed at that of the 5 ps target, and hold at FF read +6.3 ps in both modes
(commit 7e8c9fa).

First whole sign-off at eight lanes
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 6d30521 rebuilt the layout at
the default four threads. The own checks passed (SLVT 1.64%, outline 47.95%,
scan 8 chains of 11,825 flops), and the sign-off run failed one check::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 35 pins over; worst
         u_price_tables.g_entry[319].u_gate.u_icg/SE 0.3422 ns (at most 0.32)

The test enable of the 345 clock gates is one net tree, and sign-off's
extraction gave its far ends 7% more slew than the flow's estimate. Repair now
keeps 15% of the slew limit in hand.

The review of the changed floorplan (rows F1 to F6 in the design review)
found that hold repair in ``shift`` padded the bridge crossings with up to
800 ps of delay cells: with one scan clock on both trees, the D pins of the
crossing registers read the 200 ps between the core and APB trees as a hold
miss, although in ``shift`` no D pin captures. That path then carried the
design's worst setup slack in ``func`` (+68.0 ps against its 1.111 ns
bound in the flow's extraction). Sign-off gave +85.3 ps of setup and +4.6 ps
of hold on that layout. The shift constraints now take no hold check from the registers of
one side of the bridge to the D pins of the other. The fixes went into the
closing run, r06.
