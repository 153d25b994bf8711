=================================
Hyrrokkin-LZ integration notes
=================================

Hyrrokkin-LZ sits in the engine row of the compression controller, between
the page DMA on its west side and the entropy coder on its east side, with
the controller's APB on its south side. It is delivered as one flat hard
block, ``hyrrokkin_lz``, on the seven-layer ASAP7 stack. The ports and
registers are specified in the interface specification. These notes cover
what the chip level must provide and expect.


Clocks
======

``clk`` (900 MHz) must come from the chip's clock spine at the pin within
10 um of the block's northwest corner. The block's own tree, trunk included,
takes at most 350 ps from that pin to any register at every corner, which
matches the neighbouring engines, and keeps skew within 80 ps. ``pclk``
(250 MHz) may have any phase and frequency relation to ``clk``, because every
crossing is synchronized inside. In scan shift one 100 MHz clock drives both
``clk`` and ``pclk``.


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

The chip side of the page input may thus use 600 ps of the 1.111 ns cycle,
since the DMA is far away, and the block keeps the 481 ps that remain after
the 30 ps uncertainty for its input and output paths. ``rst_n`` has no budget
because it is asynchronous.


Power
=====

The block is fed at points on its M7 straps on a 50 um lattice, with the VDD
and VSS lattices offset by 25 um in x and y. The chip's grid must land on
those points. The block's static drop is at most 3% per rail from those points
down. Since the drops of the two levels add, the chip grid's own drop up to
the points must fit in what remains of the chip's limit. The block uses every
layer up to M7, so no chip wiring passes over it.


Programming the price tables
============================

The tables come out of a core reset with their defaults, which price every
literal at 8 bits. Loading a table set goes as follows:

#. After both resets, read ID (0x4C5A_0001) and PARAM, and write 0x3 to
   ERROR to start from a clean state.
#. To change tables at a page boundary, stop the DMA after a page and wait
   until STATUS[0] reads 0.
#. Write PRICE[0] to PRICE[342] (0x400 to 0x958) as needed. Each write ends
   when it is applied, which takes at most one chunk's pricing time (about
   0.85 us at four lanes) plus the bridge.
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
back. A clean checkout builds them with ``make route handoff``. From a routed
database the target takes about a minute.

==================== ======================================================
View                 Content
==================== ======================================================
database, DEF        the routed layout itself
GDS                  merged layout on M1 to M7, no shape on a removed layer
LEF                  abstract for the engine tile, signal pins on M4 and M5,
                     supply pins on the M7 straps, M1 to M7 blocked over the
                     die
netlist              Verilog netlist with scan chains stitched
SDC                  constraints of the ``func`` and ``shift`` modes
SPEF                 parasitics at the slow, typical and fast corners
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

The kit's extraction rules hold a single model, so the three SPEF files
contain the same parasitics. Each timing model and each corner's timing
report is written in a session with only that corner's libraries loaded,
because with both corners loaded the fast model took the slow corner's least
period. The models are timed from the functional constraints without their
driving cell, so the engine tile sets its own drivers. They leave out the
bounds between ``core_clk`` and ``apb_clk`` (the one-core-period maximum
delay and the hold false paths) and the maximum delay of the resets, which
the level above must apply itself. Their delay arcs (clock to output, port to
port and the clock tree) carry no derate, so the tile applies its own to them
as to any cell. The SDC copies source the sign-off command's helper for
``at_mean_arrival``.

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
parasitics in any SPEF, on an abstract pin whose name, layer or shape differs
from the DEF, on a blocked metal that the layout does not use or the reverse,
on a GDS whose only top cell is not ``hyrrokkin_lz`` on the die, and on
netlist, abstract and models that do not share the same 463 port bits.
