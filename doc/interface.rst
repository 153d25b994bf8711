=======================
Hyrrokkin-LZ interface
=======================

Hyrrokkin-LZ takes pages on a 256-bit AXI4-Stream port in the west, sends
tokens on a 64-bit stream port in the east, and is programmed over APB in the
south. Two clocks drive it: ``clk`` for everything that handles data and
``pclk`` for the APB slave. This document gives everything that can be seen at
those ports, in enough detail to verify the block from them. The formats of
the data (page bytes, tokens, prices) and the rules that produce the tokens
are in the specification.


Ports
=====

All ports are active high unless the name ends in ``_n`` or is ``presetn``.
In the ``func`` mode ``scan_mode`` and ``scan_en`` are held low.

================= ===== ===== ============ ============================================
Name              Dir   Width Clock        Description
================= ===== ===== ============ ============================================
``clk``           in    1     core_clk     core clock, 1 GHz
``rst_n``         in    1     async        core reset, active low
``s_axis_tdata``  in    256   core_clk     page bytes, byte k at [8k+7:8k]
``s_axis_tkeep``  in    32    core_clk     byte enables, see the rules below
``s_axis_tlast``  in    1     core_clk     last beat of a page
``s_axis_tvalid`` in    1     core_clk     beat valid
``s_axis_tready`` out   1     core_clk     beat accepted when high with
                                           ``tvalid``
``m_tok_data``    out   64    core_clk     token 0 in [31:0], token 1 in [63:32]
``m_tok_keep``    out   2     core_clk     valid tokens of the beat
``m_tok_last``    out   1     core_clk     beat holds the page's final token
``m_tok_valid``   out   1     core_clk     beat valid
``m_tok_ready``   in    1     core_clk     beat accepted when high with ``valid``
``pclk``          in    1     apb_clk      APB clock, 250 MHz, asynchronous to
                                           ``clk``
``presetn``       in    1     async        APB reset, active low
``apb_psel``      in    1     apb_clk      slave select
``apb_penable``   in    1     apb_clk      access phase
``apb_pwrite``    in    1     apb_clk      write when high
``apb_paddr``     in    12    apb_clk      byte address, [1:0] ignored
``apb_pwdata``    in    32    apb_clk      write data
``apb_prdata``    out   32    apb_clk      read data
``apb_pready``    out   1     apb_clk      access ends
``apb_pslverr``   out   1     apb_clk      access failed, valid with ``pready``
``scan_mode``     in    1     static       test mode: resets released, gates open
``scan_en``       in    1     scan_clk     shift enable, test enable of every
                                           clock gate
``scan_in``       in    8     scan_clk     chain inputs
``scan_out``      out   8     scan_clk     chain outputs
================= ===== ===== ============ ============================================


Page input
==========

The page input follows AXI4-Stream. A beat is transferred in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high, and the source must
hold a beat stable until it is transferred. Beat b of a page carries page bytes
32b to 32b+31, and a page ends with the beat that has ``s_axis_tlast`` set. A
page holds at most 256 beats.

============================= ==================== ========== ===============
Beat                          ``tkeep``            Bytes      Error
============================= ==================== ========== ===============
not last                      0xFFFF_FFFF          32         none
not last                      anything else        32         KEEP
last                          2\ :sup:`k` - 1,     k          none
                              k = 1 to 32
last, first beat of the page  0                    0 (empty   none
                                                   page)
last, after earlier beats     0                    0          none
last                          anything else        leading    KEEP
                                                   ones
============================= ==================== ========== ===============

"Leading ones" is the number of contiguous ones from bit 0, so 0x0000_00F7
counts three bytes. The data bytes are taken as presented, whatever their
``tkeep`` bit.

``s_axis_tready`` is high while the block can take beats of the current page.
After a page's last beat it stays low until the walker has finished the last
position of that page, and then rises for the next page. The search of a page starts only after its last
beat, so a page cannot be searched in part. In a core reset it is low
(Resets).

A page that has not ended after 256 beats is cut at 8,192 bytes, which are
compressed as the page. Every further beat up to and including the one with
``tlast`` is accepted with ``tready`` high and discarded, and OVERSIZE is set.
The ``tkeep`` check applies to the discarded beats as to any other beat.


Token output
============

The token port follows AXI4-Stream with ``m_tok_valid`` and ``m_tok_ready``.
Once ``m_tok_valid`` is high, it stays high with ``m_tok_data``,
``m_tok_keep`` and ``m_tok_last`` stable until the beat is accepted.

================ =============================================================
``m_tok_keep``   Meaning
================ =============================================================
2'b11            two tokens, token 0 first in the stream
2'b01            one token in [31:0], only on a page's last beat
2'b00            no token, only on the single beat of an empty page
================ =============================================================

Unused token slots are zero. ``m_tok_last`` is set on the beat that holds a
page's final token, or on an empty page's beat, so every page, even an empty
one, ends with exactly one beat that has ``m_tok_last`` set. The tokens of two
pages never share a beat. An oversize page's tokens end with ``m_tok_last``
like any other page's. In a core reset ``m_tok_valid`` is low (Resets).
``m_tok_data``, ``m_tok_keep`` and
``m_tok_last`` carry meaning only while ``m_tok_valid`` is high, but no output
is unknown after reset.


Registers
=========

The APB slave uses APB3 transfers (``pready`` and ``pslverr``, no ``pprot``
or ``pstrb``). Every register is 32 bits wide, and the address is a byte
address of which bits [1:0] are ignored. Every access crosses into the core
domain through the four-phase bridge, so an access phase lasts several
``pclk`` cycles and its length is not fixed. A testbench must wait for
``apb_pready``.

=============== ========== ====== ============== =========================================
Address         Name       Access Reset          Content
=============== ========== ====== ============== =========================================
0x000           ID         RO     0x4C5A_0002    [31:16] block identifier 0x4C5A,
                                                 [15:0] revision (below)
0x004           PARAM      RO     PRICE_LANES    [3:0] number of price lanes, other
                                                 bits 0
0x008           STATUS     RO     see content    [0] busy: from a page's first beat
                                                 until its last token beat is
                                                 accepted, and while the tail of an
                                                 oversize page is discarded; [1] a
                                                 token beat waits (``m_tok_valid``
                                                 high); [2] the page input is open
                                                 (``s_axis_tready`` high); other bits 0
0x00C           ERROR      RW1C   0              [0] OVERSIZE, [1] KEEP, sticky, other
                                                 bits 0
0x010           PAGES      RO     0              pages whose last token beat was
                                                 accepted, 32-bit, wraps
0x400 + 4i      PRICE[i]   RW     default        [11:0] price, other bits read 0 and are
                                                 ignored on write
=============== ========== ====== ============== =========================================

Each STATUS bit is the value in the core cycle that serves the read. Bits 1
and 2 follow the port signals as they are, so an idle block that waits for a
page reads 0x4 in every access that ends without ``apb_pslverr`` after a core
reset, whatever ``s_axis_tready`` was when the access started. Bit 0
counts a token beat that waits as part of tracing, so a block whose last beat
is held by ``m_tok_ready`` low and whose input is open again reads 0x7. Bit 2
is also 1 while the input discards the rest of an oversized page, which the
walker may already be searching. While the core is in reset, a read ends with
``apb_pslverr`` (below), so no read sees the two ports in reset.

The ID revision is that of the register set. Revision 1 (0x4C5A_0001) is
the set of releases 1.0 to 2.0, where STATUS bits 1 and 2 read 0, so an
idle block reads 0. Revision 2 (0x4C5A_0002) adds STATUS bits 1 and 2. The
shipped tile of release 2.1 (revision 1's base layers with a metal-only
change) and the new bases of releases 2.2 and 2.3 all read revision 2,
since software sees the same registers on each. The integration notes say how the tiles
are told apart.

PRICE[i] for i = 0 to 255 is LIT[i], for i = 256 to 316 is LEN[i - 256] and
for i = 317 to 342 is SLOT[i - 317], so the table ends at 0x958. The reset
defaults are 128 for LIT, 48 + 2k for LEN[k] and 96 for SLOT. Writing 1 to an
ERROR bit clears it, and writing 0 leaves it.

An access to any other address, or a write to ID, PARAM, STATUS or PAGES,
ends with ``apb_pslverr`` high and has no effect, and a read returns 0.

A write to PRICE[i] is applied only between chunks. The price engine starts
no chunk while a write waits, and a write waits while a chunk is priced, so
every chunk is priced with one set of tables. ``apb_pready`` stays low until
the write is applied, which takes at most one chunk's pricing time
(256 x max(ceil(8 / PRICE_LANES), 2) core cycles plus a few, 527 at four
or eight lanes) plus the bridge (Clocks of the register port).
A read of PRICE[i] waits for no chunk and ends within the bridge's time
(Clocks of the register port).

The price engine runs ahead of the token port. While ``m_tok_ready`` holds a
beat, the trace may take the next token and stop at the one after it, and
both choice buffers may then be full. A write applied during such a stall is
therefore used at the latest from the third chunk after the one that holds
the first token behind the held beat.


Requests that meet
==================

The table lists every place where two requests can meet on one register or
resource, and the outcome. "Order free" means both outcomes are correct and a
testbench must accept either.

================================== ===============================================
Case                               Outcome
================================== ===============================================
PRICE write while a chunk is       The write waits and is applied between that
priced                             chunk and the next. No chunk starts while it
                                   waits.
PRICE write while no chunk is      Applied at once.
priced
PRICE read during traffic          Served without waiting for the chunk, with
                                   the entry as held. The chunk being priced is
                                   not disturbed.
ERROR bit set by the page input    Set wins, and the bit reads 1 afterwards.
and cleared by a write in the
same cycle
ERROR: one bit set, the other      Both take effect.
cleared in the same cycle
PAGES or STATUS read while it      Order free. The read returns the value held in
changes                            the core cycle that serves it, never a torn
                                   value.
STATUS read while ``m_tok_valid``  Order free for that bit. Bit 1 or 2 is the
or ``s_axis_tready`` changes       port's value in the core cycle that serves the
                                   read. Where the port holds its value through
                                   the whole access (a beat held by
                                   ``m_tok_ready`` low, the input open between
                                   pages or within a page), the bit is that
                                   value.
APB access while the core is in    Ends in its first access cycle with
reset                              ``apb_pready`` and ``apb_pslverr`` high, read
                                   data 0, no effect.
Core reset asserted during an APB  Ends with ``apb_pslverr`` high and no effect
access                             by the second ``pclk`` edge after ``rst_n``
                                   falls (the third where ``rst_n`` falls within
                                   a setup time of a ``pclk`` edge), because the
                                   APB side samples the asynchronous reset once.
                                   Where the APB side is still in its own reset
                                   then, the edges count from its release.
                                   At the first edge the access may still end
                                   normally, with data read before the reset. A PRICE write that
                                   reached the table is undone, since the reset
                                   restores the defaults. The core never
                                   performs the cut access after its reset.
APB reset during an access         The access ends. A write in flight takes
                                   effect once or not at all (order free),
                                   never twice and never after the first access
                                   that follows the reset.
Beats of the next page while       Not accepted: ``s_axis_tready`` stays low until
the walker is still on this page   the walker has finished.
Next page's tokens while this      Never in the same beat. The next page's
page's last beat waits             tokens follow the beat with ``m_tok_last``.
================================== ===============================================


Clocks of the register port
===========================

``pclk`` and ``clk`` are asynchronous. The register port works for any ratio
and phase of the two clocks, each from 0 Hz up to its rated frequency
(250 MHz for ``pclk``, 1 GHz for ``clk``), so the core may run slower than
``pclk``. Either clock may stop while the other runs, and either reset may be
asserted at any time, in any access phase, with either clock running or
stopped. No rule below counts the edges of one clock against the other.

The handshake has four phases: the APB side raises a request, the core
answers into the held response and raises its acknowledge, the APB side takes
the response and drops the request, and the core drops the acknowledge. Each
reset puts its side into the state that waits for the other side to return to
zero:

* A core reset, or the APB reset as the core sees it, raises the core's
  acknowledge and makes the core wait until it has sampled the request low.
  The core sees the APB reset through its own synchronizer in ``clk``
  (``u_apb_rst_clk_sync``) and a flop behind it, so it acts on it at the
  second ``clk`` edge after ``presetn`` falls. An access that the core starts
  up to that edge still takes effect once, and none starts later, so an
  access cut by either reset is never performed after the reset has reached
  the core. A PRICE write that waits for its chunk boundary still runs to the
  table, and the acknowledge stays high until it has.
* An APB reset, or a core reset as the APB side sees it, drops the request.
  The APB side then starts no request until it has sampled both the core's
  reset state and the acknowledge low, in samples taken after the reset
  began.

A response is therefore always the answer to the request that the APB side
holds, and every access is performed at most once.

================================== ===============================================
Case                               Outcome
================================== ===============================================
Access cut by a core reset         As in the table above: ``apb_pslverr`` high,
                                   read data 0, no effect.
Access cut by an APB reset         Ends with the reset; ``apb_pready``,
                                   ``apb_pslverr`` and ``apb_prdata`` are low.
                                   A write takes effect once or not at all.
First access after an APB reset    Waits with ``apb_pready`` low until the core
                                   has seen the reset, finished the cut access
                                   and seen the request low, then ends normally.
                                   It sees every register as the core holds it;
                                   the tables, ERROR and PAGES keep their values.
First access after a core reset    Ends at once with ``apb_pslverr`` high while
                                   the APB side sees the core in reset, which
                                   is up to the third ``pclk`` edge after
                                   ``rst_n`` rises (the fourth where ``rst_n``
                                   rises within a setup time of an edge). Later it waits with ``apb_pready``
                                   low until the core is released (two ``clk``
                                   edges after ``rst_n`` rises) and has seen
                                   the request low, then ends normally and
                                   reads reset values: PRICE defaults, ERROR 0,
                                   PAGES 0.
``clk`` stopped, ``rst_n`` high    Every access presented after ``clk`` stopped,
                                   whatever its address, waits with
                                   ``apb_pready`` low until ``clk`` runs. The
                                   block has no time-out.
``clk`` stopped, ``rst_n`` low     An access ends at once with ``apb_pslverr``
                                   high, as in any core reset.
``pclk`` stopped                   The core keeps running. An access in flight
                                   finishes in the core and ends on the bus once
                                   ``pclk`` runs again. An access is in flight
                                   from the ``pclk`` edge at which the APB side
                                   raises its request: the first edge with
                                   ``apb_psel`` high once the previous
                                   handshake has returned to zero and the APB
                                   side has seen the core out of reset.
================================== ===============================================

Besides the core's own time, a register access ends at most five ``pclk``
and three ``clk`` periods after ``apb_psel`` rises, and a PRICE access at most
five ``pclk`` and six ``clk`` periods. The request leaves at the setup phase's
``pclk`` edge, two ``clk`` edges synchronize it and the next raises the
acknowledge. For PRICE that edge requests the table instead. The table
answers at the edge after, or one edge later when the price engine reads a
literal price in that cycle (it reads one at most every second cycle), and the
acknowledge rises at the edge after the answer. Two ``pclk`` edges
synchronize the acknowledge, the next raises ``apb_pready`` and the access
ends at the edge after that. An access that follows another at once first
waits for the previous handshake to return to zero, which adds at most three
``clk`` periods and one ``pclk`` period. With ``pclk`` at 250 MHz and ``clk``
at 100 MHz, for example, a PRICE read ends within 80 ns of ``apb_psel``
rising, or within 114 ns when it follows another access at once.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asserted asynchronously and released through a two-flop reset synchronizer in
their own domain. The core's reset state also reaches the ``pclk`` domain
through a third synchronizer, clocked by ``pclk`` and cleared by ``rst_n``.
While ``scan_mode`` is high the synchronizers are held released and neither
reset has an effect.

A core reset alone drops the page in progress and its unsent tokens, returns
the price tables to their defaults, and clears ERROR, PAGES, the head table's
word-valid flops and all control state. ``s_axis_tready`` and ``m_tok_valid``
fall within 1 ns of ``rst_n`` falling, whether or not ``clk`` runs, and stay
low until the core's synchronizer releases it. After release
the next beat accepted is byte 0 of a new page. The core is released two
``clk`` edges after ``rst_n`` rises, and the APB side ends accesses with
``apb_pslverr`` up to the third ``pclk`` edge after. An access that starts before the core is released
waits for it (Clocks of the register port), so no access reaches a core that
is still in reset.

An APB reset alone ends the access in progress. ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are low in reset, which the APB side
leaves two ``pclk`` edges after ``presetn`` rises. An access presented before
then waits for it. The core keeps running,
and the tables, ERROR and PAGES keep their values. A write in flight takes
effect once or not at all. The core sees the APB reset through
``u_apb_rst_clk_sync``, a fourth synchronizer, clocked by ``clk`` and cleared
by ``presetn``.

Minimum length
--------------

Either reset must be held low for at least 16 ns, four ``pclk`` periods at the
rated clock. Release 1.0 derived this length from the edges that the
handshake needed to clear while the reset was low, at the rated clocks. Since
release 1.1 each side waits for the other after a reset (Clocks of the
register port), so the bridge needs no minimum length and works at any clock
ratio. What remains is that the asynchronous clear of the synchronizer flops
must see a clean pulse, far shorter than 16 ns, and each synchronizer holds
its reset for two edges of its own clock after release, which gives every
flop with a synchronous reset at least two edges in reset. The 16 ns rule is
kept so that the tile's reset control is the same for both releases.


Core reset and the page stream
------------------------------

The stream ports mark only the end of a page, so a core reset in mid-page
cannot be seen in the data. If the DMA went on with the rest of a page, the
block would take it as the start of a new page (a splice), and if the coder
kept the tokens it already had, it would close them with the next page's
``m_tok_last`` (a truncated page). The integration rule is therefore that a
core reset also aborts the page in the DMA and in the entropy coder. The DMA restarts that page at its first beat, and the coder discards
every token not closed by ``m_tok_last``.


Errors
======

================ ====================================== ==========================
Condition        Action                                 Reported
================ ====================================== ==========================
page over 8 KB   first 8,192 bytes compressed, further  ERROR[0] OVERSIZE
                 beats discarded up to ``tlast``
illegal          byte count as in the page input table  ERROR[1] KEEP
``tkeep``
empty page       one token beat, keep 2'b00, last set   none, PAGES counts it
bad APB address  no effect, read data 0                 ``apb_pslverr``
or write to RO
APB access in    no effect, read data 0                 ``apb_pslverr``
core reset
================ ====================================== ==========================

Both error bits are sticky until written with 1 or cleared by a core reset.
Pages with errors are compressed and counted like any other.
