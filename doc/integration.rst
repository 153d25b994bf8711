=================================
Hyrrokkin-LZ integration notes
=================================

Hyrrokkin-LZ sits in the engine row of the compression controller, between
the page DMA on its west side and the entropy coder on its east side, with
the controller's APB on its south side. It is delivered as one flat hard
block, ``hyrrokkin_lz``, on the seven-layer ASAP7 stack. The ports and
registers are specified in the interface specification. These notes cover
what the engine tile must provide and expect. Figures come from run r33,
the sign-off of release 2.3's layout at 1 GHz, unless a line names another
run.
Figures that rest on the SRAMs' typical-only views or on the specification's macro power are
estimates.


Outline and pins
================

The block is 328.320 x 205.200 um, with its origin at the southwest corner
and the core 2.16 um inside every edge. Every layer up to M7 is used, so no
tile wiring passes over the block. Signal pins sit on the die edge, on M4 on
the west and east edges and on M5 on the north and south edges. The abstract
in the hand-off gives every pin's exact shape.

=================================== ===== ==================================
Ports                               Edge  Position (um)
=================================== ===== ==================================
``clk``                             north x = 1.98
``rst_n``                           north x = 5.00
``s_axis_tkeep``, ``tvalid``,       west  y = 2.5 to 8.4
``tready``
``s_axis_tdata``, ``tlast``         west  y = 29.8 to 84.3
``m_tok_*``                         east  y = 2.1 to 15.1
``apb_*``, ``pclk``, ``presetn``    south x = 232.7 to 249.5 (``apb_pwdata``
                                          bits 12 to 31 and ``apb_paddr``
                                          bits 0 and 1 are unread and lie
                                          anywhere on the south edge)
``scan_en``, ``scan_mode``          south x = 265.6 to 265.8
``scan_out``                        south x = 161.5 to 166.7
``scan_in``                         south x = 326.8 to 327.5
=================================== ===== ==================================

The pins are those of releases 1.0 to 1.2. Since release 2.0 the floorplan
places them from a table of release 1.2's pins, so a faster grade or a new
netlist does not move them.


Clocks
======

``clk`` (1 GHz) must come from the chip's clock spine at the pin within
10 um of the block's northwest corner. The block's own tree, trunk included,
takes at most 350 ps from that pin to any register at every corner, which
matches the neighbouring engines, and keeps skew within 80 ps. Measured on
the routed design by our own clock report:

====== ================= ======== ===================
Corner Insertion delay   Skew     SRAM clock pins
====== ================= ======== ===================
SS     277.2 ps          24.4 ps  198.0 to 220.0 ps
TT     223.9 ps          20.4 ps  160.1 to 181.5 ps
FF     197.0 ps          19.7 ps  140.0 to 161.4 ps
====== ================= ======== ===================

The port budgets count from the mean register arrival, so a tile that taps
the spine for each engine at the same point sees the same interface timing
in every engine.

``pclk`` (up to 250 MHz) and ``clk`` (up to 1 GHz) may run at any ratio
and phase, and either may stop while the other runs. Since release 1.1 the
register bridge waits for the other side after either reset, so the tile
needs no rule between the two clocks. The bench run ``clock_ratio`` drives
the core clock at 100, 40, 240 to 260 and 900 MHz against 250 MHz, and
``pclk`` at 125 MHz, with either clock stopped. ``make clock_ratio_1ghz``
runs the same phases with 1 GHz in place of 900 MHz, every other bench run
has ``clk`` at 1 GHz against 250 MHz, and ``make bridge_proof`` leaves both
clocks free. With ``clk`` stopped and ``rst_n`` high, register accesses
wait with ``apb_pready`` low until ``clk`` runs. In scan shift one 100 MHz
clock drives both ``clk`` and ``pclk``.


Release 2.3
===========

Release 2.3 is a new layout of the same tile, a new mask set, whose RTL
drops ``s_axis_tready`` and ``m_tok_valid`` with the asynchronous assertion
of the core reset (Core reset, DMA and coder). In 2.2 both ports stayed
high after ``rst_n`` fell until the next ``clk`` edge, so with ``clk``
stopped through a reset a held token beat was still offered after the
restart, to a coder that had already left reset. The tile keeps 2.2's
outline, 465 pins, pin order, abstract and bump list, and the ID stays
0x4C5A_0002, since the registers are the same (``make handoff_compare``
against 2.2.2's views built from its commit, run r33). What changes for the
tile:

* Power on the sustained workload is 29.1 mW at the typical corner (2.2:
  28.8 mW), and the static drop 1.59% / 1.77% on VDD / VSS (2.2: 1.56% /
  1.60%), both estimates.
* Every timing arc of the views moves, since the block is synthesized,
  placed and routed anew. The SRAM clock gates now hang on branch buffers
  beside the tap instead of the tap net, so the core clock's insertion at
  slow falls from 310.6 ps to 277.2 ps. ``m_tok_valid`` now passes the
  reset gate and a few more cells, so the token outputs' clock to output
  rises, inside the 450 ps budget (sign-off's setup slack on
  ``m_tok_valid`` is 208.7 ps at SS, and 179.6 ps on ``s_axis_tready``,
  whose worst path now starts at the reset synchronizer). The ``apb_clk``
  tree is deeper (131.5 ps of mean arrival at slow against 70.1 ps), which
  moves the APB arcs.
  ``flow/handoff_changed_arcs_relayout.txt`` lists the arcs by interface,
  and at the ports' own loads and slews (``make handoff_ports``) they read:

=============================== ============ ============ ============ ============
Group, worst over its ports     2.2 slow     2.3 slow     2.2 fast     2.3 fast
=============================== ============ ============ ============ ============
page input setup                -32.0 ps     21.3 ps      -40.8 ps     -17.1 ps
page input hold                 215.6 ps     195.9 ps     158.3 ps     155.5 ps
``s_axis_tready`` clock to out  525.1 ps     447.9 ps     327.0 ps     295.7 ps
token outputs clock to out      453.0 ps     564.9 ps     285.1 ps     348.0 ps
``m_tok_ready`` setup           102.8 ps     89.4 ps      18.5 ps      7.7 ps
APB inputs setup                208.8 ps     241.7 ps     115.2 ps     123.1 ps
APB inputs hold                 5.5 ps       68.7 ps      17.1 ps      62.8 ps
APB outputs clock to out        292.2 ps     369.1 ps     167.6 ps     219.6 ps
=============================== ============ ============ ============ ============

The figures count from the edge at the ``clk`` or ``pclk`` pin, at a clock
transition of 20 ps and an input transition of 15 ps. The tile's timing
must be run again on the 2.3 views.

Software cannot tell 2.2 and 2.3 apart by their registers. The views tell
them apart: the 2.3 netlist holds the SRAM branch buffers
``sram_branch_west_buf``, ``sram_branch_north_buf`` and
``sram_branch_east_buf``, and its models carry the arcs above.


Release 2.2.2
=============

Release 2.2.2 hands over release 2.2's layout with the parasitics that
sign-off timed. The SPEF files of 2.2 and 2.2.1 were the flow's own
extraction, which closure uses, and differed from sign-off's (see
Hand-off views below), so a timer that read them saw other slacks than the
sign-off record. The 2.2.2 SPEF are sign-off's extraction of the final
layout, byte for byte, and the timing models and timing reports are
rebuilt on them. The database, DEF, GDS, netlist, abstract and bumps are
those of 2.2, byte for byte (the GDS apart from the dates in its headers).
Every model arc moves, by up to 19.8 ps at the slow corner, because the
clock trees are faster on sign-off's extraction. The ``shift`` SDC names a
new reference pin, since registers below a clock gate may now serve (see
Hand-off constraints). The hand-off SDC read back on these views agrees
with sign-off within 2 ps in both modes at every corner (run r31). The ID
stays 0x4C5A_0002.


Release 2.2.1
=============

Release 2.2.1 hands over release 2.2's layout with constraints that a
timer at the level above can read as they stand. The SDC files of 2.2 were
copies of the flow's own constraints: they sourced the sign-off command's
helper by an absolute path, set every port delay through its
``at_mean_arrival`` and propagated the clocks only under a flow variable,
so no other timer could load them. The 2.2.1 files hold SDC commands only,
and their port delays name the register clock pin that they count from
(see Hand-off constraints below). The database, DEF, GDS, netlist,
abstract, parasitics, timing models and bumps were those of 2.2, byte for
byte (the GDS apart from the dates in its headers), and so is every arc of
the models (``make handoff_compare`` against 2.2's views built from its
commit, run r30). The ID stays 0x4C5A_0002.


Release 2.2
===========

Release 2.2 is a new base of the same tile, a new mask set, that gates
every SRAM clock and carries release 2.1's register set in its RTL. It
keeps 2.1's outline, 465 pins, pin order, abstract and bump list (``make
handoff_compare`` against 2.1's shipped views finds them equal, run r26).
What changes for the tile:

* Power on the sustained workload falls from 61.5 mW to 28.8 mW at the
  typical corner, and the static drop from 2.66% / 2.67% to 1.56% / 1.60%
  on VDD / VSS. Both rest on the macros' estimated power.
* Each SRAM clock passes a clock gate in its wrapper, so a macro sees an
  edge only in the cycles in which it is read or written. The gates are not
  forced on in reset, so a block held in reset draws no macro clock power.
  ``scan_mode`` and ``scan_en`` open them, as every gate.
* Every timing arc of the views moves, since the block is synthesized,
  placed and routed anew, and the core clock's insertion at slow rises from
  283.8 ps to 310.6 ps. ``flow/handoff_changed_arcs.txt`` lists the arcs by
  interface. At the ports' own loads and slews (``make handoff_ports``):

=============================== ============ ============ ============ ============
Group, worst over its ports     2.1 slow     2.2 slow     2.1 fast     2.2 fast
=============================== ============ ============ ============ ============
page input setup                7.4 ps       -36.9 ps     -21.7 ps     -43.7 ps
page input hold                 200.2 ps     226.3 ps     147.5 ps     167.2 ps
``s_axis_tready`` clock to out  470.6 ps     536.8 ps     291.6 ps     338.2 ps
token outputs clock to out      477.4 ps     464.4 ps     293.0 ps     294.6 ps
``m_tok_ready`` setup           72.9 ps      102.1 ps     -2.4 ps      16.4 ps
APB inputs setup                275.9 ps     217.1 ps     151.5 ps     119.9 ps
APB inputs hold                 25.4 ps      6.8 ps       29.3 ps      18.7 ps
APB outputs clock to out        337.5 ps     298.5 ps     192.7 ps     172.8 ps
=============================== ============ ============ ============ ============

The figures are at a clock transition of 20 ps, an input transition of
15 ps and the ports' loads, and count from the edge at the ``clk`` or
``pclk`` pin. The tile's timing must be run again on the 2.2 views.

Release 2.1 and release 2.2 read the same ID, 0x4C5A_0002, because
software sees the same registers on both: the ID revision is that of the
register set (interface specification, Registers). Software cannot tell the
two apart and need not, since their registers and their behaviour at the
ports are the same. The views tell them apart: the 2.2 netlist holds a
clock gate (``u_clock_gate``) in each of the 13 SRAM wrappers, which 2.1's
lacks, and its timing models carry the arcs above.


Release 2.1
===========

Release 2.1 is release 2.0's design with spare cells in its base layers and
a metal-only change on them. The tile keeps 2.0's outline, 465 pins, pin
order, abstract and bump list (``make handoff_compare`` against 2.0's views
finds them equal, run r20).

The base layers hold 52 groups of spare cells, named
``spare_<group>_<role>``, 1,040 cells in all (specification, Spare cells).
Each group has three NAND2, three NOR2, two AND2, two OR2, an AO21, an OA21,
an XOR2, two inverters, three buffers, a scan flop and the tie cell that
holds every unused input low. The spare flops are clocked by ``clk`` through
the core clock tree and stay off the scan chains, whose lengths are those of
2.0. Every standard cell lies within 31.4 um of a group. Because the spares
go in after detailed placement and the clock tree, repair and routing are
built anew around them, every timing arc of the views moves against 2.0, by
up to 69.9 ps (``s_axis_*`` setup arcs at slow), and the release's
``flow/handoff_changed_arcs.txt`` listed them by interface.

Release 2.1 shipped its metal-only change, which cuts only the masks of
M1 to M5 and V1 to V4 again: ID reads 0x4C5A_0002, STATUS[1] follows
``m_tok_valid`` and STATUS[2] ``s_axis_tready``. Against its own base layers
(ID 0x4C5A_0001), the change moved only ``m_tok_valid``'s clock to output,
by +25.3 ps at slow and +12.5 ps at fast. The hand-off views of release 2.1
are those of the change, built by ``make eco_handoff`` at its commit.


Release 2.0
===========

Release 2.0 is the 1 GHz grade of the engine. What the tile builds on stays
as it was in releases 1.0 to 1.2: the outline, the 465 pins with their
order and shapes, the bump list, the macros' places and the grid. ``make
handoff_compare`` against release 1.2's views finds the abstract, the DEF's
pins and outline and the bump list equal. The block inside is synthesized,
placed and routed anew at 1.000 ns, so every timing arc of the views moves,
and ``flow/handoff_changed_arcs.txt`` lists them by interface with the
cause. The compare's report gives each arc's change at the table point where
it is largest, which for an output's transition lies at a load far above the
port's. At the port's own load and the tile's driver the port groups read:

=============================== ============ ============ ============ ============
Group, worst over its ports     1.2 slow     2.0 slow     1.2 fast     2.0 fast
=============================== ============ ============ ============ ============
page input setup                67.6 ps      -1.8 ps      11.0 ps      -26.6 ps
page input hold                 182.9 ps     192.6 ps     140.3 ps     142.1 ps
``s_axis_tready`` clock to out  530.3 ps     487.1 ps     322.1 ps     299.1 ps
token outputs clock to out      471.7 ps     436.5 ps     283.7 ps     279.9 ps
``m_tok_ready`` setup           142.6 ps     104.2 ps     49.4 ps      14.6 ps
APB inputs setup                389.8 ps     277.7 ps     211.2 ps     152.5 ps
APB inputs hold                 -28.5 ps     21.4 ps      -7.5 ps      26.9 ps
APB outputs clock to out        270.9 ps     341.0 ps     146.9 ps     190.5 ps
``clk`` tree, latest            305.7 ps     301.0 ps     205.8 ps     208.7 ps
``pclk`` tree, latest           20.7 ps      74.3 ps      14.6 ps      52.2 ps
``clk`` least period            955.8 ps     933.5 ps     560.5 ps     520.6 ps
=============================== ============ ============ ============ ============

The core ports ease by up to 69 ps, except the page input's hold
requirement, which rises by 9.7 ps at slow and 1.8 ps at fast. The APB port
moves most, because the ``apb_clk`` tree is now three levels deep with
356 um of wire (one level and 88 um in 1.2): the placer spread the 67
``pclk`` registers wider. Its inputs now need 21.4 ps of hold after ``pclk``
at slow and 26.9 ps at fast, where 1.2 needed none, and its outputs come
70 ps later at slow, well inside the 1.8 ns budget. The tile's APB timing
must be run again on the 2.0 views.

The register map and the ID value (0x4C5A_0001) are those of 1.0. The
register port's behaviour is that of releases 1.1 and 1.2 (interface
specification, Clocks of the register port).


Timing at the tile
==================

The timing models leave out the bounds between ``core_clk`` and
``apb_clk`` (one core period as a maximum delay, and no hold check) and the
maximum delay of the resets, so the tile's constraints must apply them when
it times the block by its models. The hand-off SDC carries them for a flat
check. The block keeps
+8.3 ps of hold slack at FF in ``func`` and in ``shift`` at sign-off, on a
scan path from a price lane into a table entry (release 2.1: +9.0 ps on a
scan input inside the history). Its repair aims at 10 ps by the flow's own
extraction, because a flat check of the tile can read the block's internal
hold a few picoseconds worse than the block alone (the tile's clock driver
and wires change the slew at ``clk``), but sign-off's extraction reads
those paths a few picoseconds lower. Release 1.2 kept +9.2 ps. A tile check
that reads the block's hold more than 8.3 ps worse than sign-off must be
raised with us. Setup keeps +35.4 ps at SS in ``func``, on the output path
from the last ``pclk`` flop of scan chain 2 to ``scan_out[2]``, and +65.1 ps
between registers (release 2.1: +71.9 ps, from ``s_axis_tlast`` to the page
input's mode register).


Resets
======

``rst_n`` and ``presetn`` are asynchronous and active low. They may be
asserted alone or together and in any order, and each must stay low for at
least 16 ns. Release needs no timing relation to either clock, since each
reset is released through a synchronizer in its own domain. ``scan_mode`` must
be tied low in functional operation, because it holds both resets released.

Core reset, DMA and coder
-------------------------

The page and token streams mark only the end of a page, so the DMA and the
coder cannot see a core reset in the data. The chip must therefore route the
core reset to both of them. A core reset aborts the page in progress in the
DMA and in the entropy coder as well as in the block:

* the DMA restarts the page it was sending at its first beat;
* the coder discards every token not yet closed by ``m_tok_last``.

After the block leaves reset, the next beat it accepts is byte 0 of a new
page. Without this rule a reset in mid-page would splice the rest of one page
onto the next, or let the coder close a cut page with another page's last
beat. An APB reset alone needs nothing from the DMA or the coder.

``s_axis_tready`` and ``m_tok_valid`` fall within 1 ns of ``rst_n``
falling, with or without ``clk``, and stay low until two ``clk`` edges after
``rst_n`` rises. The drop comes through the asynchronous clear of the core
reset synchronizer and is not a clocked path, so the port budgets do not
cover it and the timing models carry no arc for it. It takes 376.4 ps to
``s_axis_tready`` and 433.0 ps to ``m_tok_valid`` at the slow corner
(``make reset_ports``, run r33). A DMA or coder that shares the core reset
must therefore take no transfer at a ``clk`` edge while ``rst_n`` is low,
which a flop with an asynchronous reset does by itself. One that samples
the reset synchronously instead must not count a handshake at an edge less
than 1 ns after ``rst_n`` falls.


Port budgets
============

Each interface's budget applies in both directions, ready signals included,
counted from the mean clock arrival at the block's registers. Minimum delays
are 0. Every input is assumed driven by a BUFx4_ASAP7_75t_L.

=============== ======== =================== ============ ==========
Interface       Edge     Clock               Budget       Load
=============== ======== =================== ============ ==========
page input      west     ``core_clk``        600 ps       8 fF
tokens          east     ``core_clk``        450 ps       4 fF
APB             south    ``apb_clk``         1.8 ns       4 fF
scan            south    ``scan_clk`` shift  4 ns         4 fF
=============== ======== =================== ============ ==========

The chip side of the page input may thus use 600 ps of the 1.000 ns cycle,
since the DMA is far away, and the block keeps the 370 ps that remain after
the 30 ps uncertainty for its input and output paths (481 ps at the
1.111 ns of releases 1.x). ``rst_n`` has no budget
because it is asynchronous.


Hand-off constraints
====================

``hyrrokkin_lz_func.sdc`` and ``hyrrokkin_lz_shift.sdc`` hold SDC commands
only, in ps and fF (``set_units``), with the clocks propagated and on-chip
variation analysis (``set_operating_conditions``), as sign-off times them.
Names are those of the block's own netlist, so the level above reads each
file in the scope of the block instance. Each file's first line names the
script that wrote it, ``flow/scripts/handoff_sdc.tcl``, which takes the
constraints of ``constraints/`` and resolves every reference in them on
the final layout. Every case analysis, driver, load, derate, exception and
bound of the sign-off constraints is kept with its written reason.

Each port delay counts from the clock arrival at one register clock pin,
given with ``-reference_pin``: a ``-max`` delay from the pin's late
arrival, a ``-min`` delay from its early one, with no reconvergence credit
between that pin and the path. This is how sign-off's timer reads it, and
the budgets of the table above count from that arrival. A timer that takes
the reference arrival from the capture side of the check, with
reconvergence credit, reads every output group 14 to 31 ps lower, setup
and hold alike (``s_axis_tready`` setup at SS: 97.6 ps against sign-off's
127.6 ps, run r29 on release 2.2's layout), and must be told to read the
reference as sign-off does.

Sign-off counts at each corner from the register nearest the mean arrival
of its clock there, a different one at each corner. The hand-off files name
one register per clock, the one whose early and late arrivals stay nearest
to those of sign-off's registers at all three corners, on sign-off's
parasitics. The last column is the largest gap, early or late, at any
corner:

========= ============ ========================================================================= ===========
Mode      Clock        Reference pin                                                             Largest gap
========= ============ ========================================================================= ===========
``func``  ``core_clk`` ``u_price_engine.g_lane[0].g_used.u_lane.offer_distance[10]$_DFF_P_/CLK`` 1.44 ps
``func``  ``apb_clk``  ``u_apb_regs.held_wdata[8]$_DFFE_PP_/CLK``                                0.00 ps
``shift`` ``scan_clk`` ``u_price_tables.g_entry[240].value[7]$_SDFF_PP1_/CLK``                   0.42 ps
========= ============ ========================================================================= ===========

Both the ``core_clk`` and the ``scan_clk`` reference sit below a clock
gate (a price lane's and a table entry's), as do sign-off's registers in
``shift`` and at TT and FF in ``func``. Each
file lists the pin's arrivals and those of sign-off's register at every
corner. Release 2.2.1 took the ``shift`` reference from the registers below
no gate (2.27 ps gap), since the kit's gate view hid the others.

In ``shift`` the level above must time through the clock gates. The kit's
ICG cells carry their open clock arc (CLK to GCLK, falling) under the
condition ``(ENA) + (!ENA * SE)``, beside a closed arc under
``(!ENA * !SE)`` and an unconditional rising arc. With ``scan_en`` held at
1 by case analysis, the OpenSTA release that sign-off runs passes no rising
edge through such a gate, so the registers below the 359 gates go
untimed, the reference pin among them. Sign-off reads the open arc without
its condition. A timer of the tile must time these registers the same way,
for example by loading, in place of the kit's sequential libraries, copies
whose ICG open arc has no ``when`` or ``sdf_cond``, as
``flow/scripts/handoff_gate_view.py`` writes them from the kit. With the
kit's view, ``shift`` at the slow corner times 6,958 of sign-off's 25,694
setup endpoints and fails the read-back. The router's own timer was seen
to time the gated registers with the kit's view.

The level above must keep these bounds of the files: a maximum delay of one
core period (1,000 ps) without clock latency on every path between
``core_clk`` and ``apb_clk``, both ways, and from ``rst_n`` and
``presetn``, with no hold check on any of them; in ``shift``, no check on
the functional outputs, and no hold check from the bridge's held and
request registers to the D pins across the bridge. None of these may be
widened into a clock group or a full false path.

``make handoff`` reads the files back in the timer that sign-off runs, on
the delivered netlist and parasitics, with only the kit's and the macros'
libraries loaded (the sequential ones as copies with the ICG open arc
unconditional) and the SDC read by an interpreter that knows only SDC
commands. It compares the setup and hold WNS and each port group's worst
slack with sign-off's run on the same layout, at 2 ps, and fails where it
times fewer endpoints than sign-off or leaves a loaded driver without
parasitics. On release 2.3's views every figure is within 1.44 ps in
both modes at every corner, and the endpoints are sign-off's exactly
(25,799 setup and 25,790 hold in ``func``, 25,694 and 25,685 in ``shift``,
run r33).

Release 2.2.1's read-back failed on 43 of 120 figures (run r29), because
its SPEF were the flow's extraction and because the kit's gate view left
the gated registers untimed in ``shift``. Both are resolved in 2.2.2.


Power
=====

The block is fed at points on its M7 straps that stand in for the bumps, on
a 50 um lattice for each rail. In die coordinates the VDD points start at
(39.66, 14.66) um and the VSS points at (14.66, 39.66) um, 24 VDD and 28 VSS
points in all, and the hand-off lists every one. The M7 straps alternate
between the rails every 2.78 um, so a bump off its point by half a strap
pitch lands on the other rail. The tile's bump lattice must therefore reach
every engine at the same phase, which an engine pitch that is a multiple of
50 um gives.

Rails run on M1 and M2, and straps on M5, M6 and M7. The grid takes 12.8%
of the M6 tracks and 25.8% of the M7 tracks. On the sustained workload at
1 GHz the block draws 29.1 mW at the typical corner (61.5 mW in release
2.1), 17.4 mW of it in the SRAMs, whose power comes from their Liberty
views and the specification's estimates, so power and drop are estimates.
Held in reset with ``clk`` running, the block draws no macro clock power.
The block's static drop from the points down is 1.59% (11.2 mV) on VDD and
1.77% (12.4 mV) on VSS, against 3% per rail (2.1: 2.66% and 2.67%). Since
the drops of the two levels add, the tile's grid must bring the points to
within 1.41% of the supply on VDD and 1.23% on VSS for a chip limit of 3%.


Scan
====

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 11,828
scan flops: chains 0 to 3 have 1,479 and chains 4 to 7 have 1,478. None
inverts, since each odd-length chain ends in an inverter. Chain 2 holds the
flops of the ``pclk`` domain at its end, behind one lockup latch, so a
single scan clock on ``clk`` and ``pclk`` shifts every chain. While the chains
shift, ``scan_mode`` and ``scan_en`` are high. ``scan_mode`` holds the reset
synchronizers released and the clock gates enabled, and must be low in
functional operation. The shift budget is 4 ns each way at 100 MHz. The 52
spare flops are scan flops with SE and SI tied low, off every chain.


Programming the price tables
============================

The tables come out of a core reset with their defaults, which price every
literal at 8 bits. Loading a table set goes as follows:

#. After both resets, read ID (0x4C5A_0002) and PARAM, and write 0x3 to
   ERROR to start from a clean state.
#. To change tables at a page boundary, stop the DMA after a page and wait
   until STATUS[0] reads 0.
#. Write PRICE[0] to PRICE[342] (0x400 to 0x958) as needed. Each write ends
   when it is applied, which takes at most one chunk's pricing time (about
   0.53 us, 527 cycles at 1 GHz) plus the bridge (interface specification,
   Clocks of the register port).
#. Read the entries back if the driver wants to check them, then restart the
   DMA.

Tables may also be written during traffic. Every chunk is then priced with
one whole set, but the chunks of one page may see different sets. A core
reset returns the tables to their defaults, so the driver must load them again
after one.

PAGES counts pages whose last token beat was accepted, empty pages included,
and wraps at 32 bits. ERROR keeps OVERSIZE and KEEP until they are written
with 1.


Hand-off views
==============

``make handoff`` builds the views into ``build/handoff/`` from the routed
database (``build/layout/final.odb`` and its DEF) and then reads each one
back. The parasitics, the SDC's reference pins and the drop reports come
from sign-off's run on the same layout, so a clean checkout builds them
with ``make signoff handoff``. After sign-off the target takes under two
minutes (run r31).

==================== ======================================================
View                 Content
==================== ======================================================
database, DEF        the routed layout itself
GDS                  merged layout on M1 to M7, no shape on a removed layer
LEF                  abstract for the engine tile, signal pins on M4 and M5,
                     supply pins on the M7 straps, M1 to M7 blocked over the
                     die
netlist              Verilog netlist with scan chains stitched
SDC                  constraints of the ``func`` and ``shift`` modes,
                     plain SDC (see Hand-off constraints)
SPEF                 parasitics at the slow, typical and fast corners,
                     sign-off's extraction of the layout
Liberty              timing models of ``func`` at the slow and fast corners
platform script      ``platform/make_platform.tcl``, which derives the
                     seven-layer technology LEF, RC set and layer map from
                     the installed kit
timing reports       ``reports/timing_MODE_CORNER.rpt`` for both modes at
                     every corner: setup and hold summary, worst paths,
                     port paths and the slack of every output
drop reports         ``reports/ir_VDD.rpt`` and ``ir_VSS.rpt`` with the
                     voltage at every supply pin, from sign-off's static
                     drop run on the same layout
==================== ======================================================

The SPEF files are copies of the extraction that sign-off's run made of the
final layout, taken only from a run whose report names the same final DEF.
Sign-off extracts in OpenROAD from the kit's rules after setting the via
resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6). The
flow's own extraction, which closure and the timing repair use, leaves the
vias at 0 ohm and reads more capacitance on some nets (28% on an APB port
net sampled), so on it the core clock reached its registers 9.0 ps later at
SS than on sign-off's (run r31, on release 2.2's layout). The kit's rules hold a single model, so the three SPEF files contain the same
parasitics. They annotate every net of the delivered netlist that has a
load. The 112 nets without an entry have no wire (an unused input port or
an unloaded output). The delivered netlist is sign-off's own netlist with
the 11,868 tap cells added. Tap cells have no signal pin and no timing
view, so a timer makes them empty black boxes and no net or arc changes.
Each timing model and each corner's timing
report is written in a session with only that corner's libraries loaded,
because with both corners loaded the fast model took the slow corner's least
period. The models are timed from the functional constraints without their
driving cell, so the engine tile sets its own drivers. They leave out the
bounds between ``core_clk`` and ``apb_clk`` (the one-core-period maximum
delay and the hold false paths) and the maximum delay of the resets, which
the level above must apply itself. Their delay arcs (clock to output, port to
port and the clock tree) carry no derate, so the tile applies its own to them
as to any cell.

The SRAM macros have typical-only Liberty views, so every timing figure
through them is an estimate. The drop is judged at the power of the
sustained workload, which only the sign-off run simulates, so the drop
reports are that run's results. They are taken only when sign-off's report
names the very DEF of the hand-off among its inputs, so ``make signoff`` must
have run on the layout first. They rest on the specification's macro power
estimates and are estimates too.

The read-back check compares the models with the layout's own timing at
their corner, port group by port group, and fails on a difference over 2 ps
(5 ps for the least period). It also fails on a loaded net without
parasitics in any SPEF, on a SPEF that is not byte for byte sign-off's
extraction or names a net that the netlist lacks, on an abstract pin whose name, layer or shape differs
from the DEF, on a blocked metal that the layout does not use or the reverse,
on a GDS whose only top cell is not ``hyrrokkin_lz`` on the die, and on
netlist, abstract and models that do not share the same 463 port bits.
