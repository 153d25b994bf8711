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

``make handoff`` builds these views into ``build/handoff/`` from the routed
database, and a clean checkout rebuilds them with ``make route handoff``:

================ ===========================================================
View             Content
================ ===========================================================
GDS              merged layout on M1 to M7, no shape on a removed layer
LEF              abstract for the engine tile, pins and blockages to M7
Liberty          timing views at the slow and fast corners
netlist          Verilog netlist with scan chains stitched
SPEF             extracted parasitics per corner
SDC              constraints for the ``func`` and ``shift`` modes
================ ===========================================================

The SRAM macros have typical-only Liberty views, so every timing figure
through them, in these views as in the block's own reports, is an estimate.

The timing views cover the ``func`` mode and are written one corner per
session, from the constraints without their driving cell. They leave out the
bounds between ``core_clk`` and ``apb_clk`` (the one-core-period maximum delay
and the hold false paths), which the level above must apply itself. The
slow and fast SPEF come from the kit's single set of extraction rules, so
they hold the same parasitics. The SDC copies source the sign-off command's
helper for ``at_mean_arrival``.
