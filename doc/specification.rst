==========================
Hyrrokkin-LZ specification
==========================

Hyrrokkin-LZ finds LZ matches in pages of up to 8 KB and chooses an optimal
parse for them. It is one engine of a 64-engine archival compression
controller, where it feeds an entropy coder, and every page is compressed on
its own so that it can be read back alone. The block is closed flat as one
level, ``hyrrokkin_lz``, in ASAP7 with the metal stack cut at M7, at 1 GHz
from release 2.0 (releases 1.0 to 1.2 were closed at 900 MHz). It holds about
50,000 instances and 13 SRAM macros.

A page arrives as 32-byte beats and is written into a history buffer. Each
position is then hashed on its first four bytes, and the hash picks a root in
the head table. The tree walker descends a binary search tree of earlier
positions, compares 32 bytes per step, reports every match longer than the
best so far, and relinks the tree so that the current position becomes the
new root. Up to four matches per position are kept in 256-position chunks. A
price engine runs backward over each chunk and chooses the cheapest token at
every position, and the trace walks those choices forward and sends 32-bit
tokens to the coder, two per beat.

This document fixes every rule that the reference model and the testbench
need. The ports, the registers and what happens when requests collide are
specified in the interface specification.

The RTL in ``rtl/`` is that of release 2.2. It is the design of release
1.0 (freeze at caa0352, which set eight price lanes) with the register
port's change for any ratio of the two clocks (review rows B1 to B8), which
releases 1.1 and 1.2 delivered as a functional ECO on the 1.0 layout and
which 2.0 took into the sources. The 1 GHz grade of 2.0 needed no RTL change
(run r16 in ``runs/``). Release 2.2 adds the status bits that release 2.1
delivered as a metal-only change, and a clock gate in every SRAM wrapper
(section Power, review rows P1 to P5). The first freeze, at 2f0f460, had
two lanes, because the first synthesis counted the placed taps and end caps
into the design's size. A later change needs a reason from a sign-off
report, a review or a failing test, and is recorded in ``runs/``.


Data flow and units
===================

Data moves west to east across the die, and the units are placed in that
order. A page is loaded, then searched one position at a time. While one
chunk is searched, the previous chunk is priced and the one before it is
traced, because match lists and choices are both double-buffered.

=============== ============================================ ==================================
Unit            Module                                       Job
=============== ============================================ ==================================
page input      ``lz_page_in``                               load beats, length, ``tkeep``
history         ``lz_history``                               four banks, window, rotator
hash and head   ``lz_hash_head``                             hash, root, word-valid flops
tree walker     ``lz_tree_walker``                           descent, reports, relinking
match collector ``lz_match_collect``                         kept reports, match lists, chunks
price engine    ``lz_price_engine``, ``lz_price_lane``       backward pass, choices
price tables    ``lz_price_tables``                          343 prices, one gate per entry
trace           ``lz_trace``                                 forward walk, token beats
register port   ``lz_apb_regs``, ``lz_apb_bridge``           APB slave, bridge, status
wrappers        ``lz_sram_sp``, ``lz_clock_gate``,           every SRAM, clock gate and
                ``lz_sync``, ``lz_reset_sync``               synchronizer
=============== ============================================ ==================================

Backpressure runs upstream in the same order. A low ``m_tok_ready`` stops the
trace. The price engine then stops at the next chunk boundary once both
choice buffers are full, the walker stops once both match-list buffers are
full, and ``s_axis_tready`` stays low until the walker has finished the last
position of the page it holds. Only the walker reads the history. The literal
byte of each position travels in its match-list word and its choice word, so
the next page can be loaded while the last chunks of a page are still priced
and traced.

``PRICE_LANES`` is set in ``lz_pkg`` and may be 2 to 8. It is 8, the value
whose synthesized cell count comes nearest the planned 50,000 (45,865 cells,
run r04 in ``runs/``). Eight lanes buy no throughput. They price the eight
match candidates of a position in one cycle, but the cost recurrence needs
cost[r+1] before it can decide r and takes two cycles per position whatever
the lane count, so from four lanes up a position is priced every two cycles
and a full chunk takes 527 cycles. At eight lanes each lane is busy every
other cycle. Pricing at any lane count stays far below the search, about 13
cycles per position on the workload, so the lane count changes the size and
not the rate.


Page input
==========

A beat carries 32 bytes, byte k at ``s_axis_tdata[8k+7:8k]``, and beat b of a
page holds page bytes 32b to 32b+31. Byte 0 of any field is always its
lowest-numbered bit range. A page holds at most 256 beats (8,192 bytes), and
its length is called L below.

Every beat without ``s_axis_tlast`` counts as 32 bytes. A beat with
``s_axis_tlast`` counts as many bytes as there are contiguous ones in
``s_axis_tkeep`` starting at bit 0. The legal patterns are all ones on every
beat but the last, and on the last beat a run of ones from bit 0
(2\ :sup:`k` - 1, k = 1 to 32) or all zeros. A last beat with ``tkeep`` zero
makes an empty page (L = 0) when it is the first beat, and otherwise ends the
page without adding bytes. Every other pattern sets the sticky error bit KEEP,
and the byte count above still applies. For example, a last beat with
``tkeep`` = 0x0000_000B counts two bytes and sets KEEP.

A page that has not ended after 256 beats is oversize. The block keeps the
first 8,192 bytes as the page (L = 8,192), accepts and discards every further
beat up to and including the one with ``tlast``, and sets the sticky error bit
OVERSIZE. Tokens for the 8,192 bytes are sent as usual, ending with
``m_tok_last``.

The search of a page starts only once its last beat has been accepted, so L
is known before the first position is searched. The error bits, the ready
rules and the reset behaviour of the port are given in the interface
specification.


Hash and head table
===================

A position p (0 to L-1) is searched only if p+4 <= L and p lies outside every
taken match. Positions with p+4 > L are literal-only. A position that is not
searched is never inserted and never touches the head table.

With b0 to b3 the bytes at p to p+3, the 10-bit hash is::

   h = {2'b00, b0} ^ {b1, 2'b00} ^ {1'b0, b2, 1'b0} ^ rotl10({2'b00, b3}, 5)
   rotl10(x, 5) = {x[4:0], x[9:5]}

For the string "abcd" this gives 0x061 ^ 0x188 ^ 0x0C6 ^ 0x083 = 0x1AC, which
is word 107, slot 0.

The head table is a 256x64 macro. Word index h[9:2] selects a word and h[1:0]
one of its four 16-bit slots, slot k at bits [16k+15:16k], each holding
{valid, 2'b00, pos[12:0]}. Each word has a valid flop. All 256 flops are
cleared in one cycle when the search of a page starts, and by reset. A word
whose flop is clear reads as four empty roots (all zeros), whatever the macro
holds.

For every searched position the word is read and then written back with
{1, 2'b00, p} in slot h[1:0], the other three slots as read (empty if the flop
was clear), and the flop is set. The root of p's descent is slot h[1:0] of the
word as read, before the write. An empty slot means there is no candidate, so
the descent ends at once on a null link. The word read for a position must
include the writes of every earlier position of the page.

Clearing the flops in one cycle matters for short pages. A 4-byte page loaded
after a full one would otherwise find the old page's roots and follow its
nodes, and a 256-cycle clear would outlast the load of such a page.


Tree nodes
==========

The tree is held in four 2048x39 banks. The node of position q sits in bank
q[1:0] at address q[12:2].

======= ====================
Bits    Field
======= ====================
[38:26] left link (position)
[25:13] right link (position)
[12:2]  zero
[1]     left valid
[0]     right valid
======= ====================

A link whose valid bit is 0 is null, and its 13-bit field is written as zero.
The left subtree of a node holds strings smaller than the node's own string,
the right subtree larger ones, compared byte by byte from the node's position.
Every node word is written whole, so no read-modify-write is ever needed.


Descent
=======

Step schedule
-------------

One tree step compares 32 bytes and takes four cycles.

===== =================================================================
Cycle Work
===== =================================================================
0     Register the node address of candidate c and the two history row
      addresses into the macros.
1     Capture the node word and the two rows (a 4:1 bank select on each
      row).
2     Rotate the 64 bytes by c mod 32.
3     Compare the 32 candidate bytes with the current ones, giving the
      equal-prefix length and the order at the first difference.
===== =================================================================

The next cycle 0 selects the next candidate from the left or right link and
issues it. Each node bank is read once per step, in cycle 0, so node writes go
in cycles 1 to 3 or in cycles with no step at all. A candidate that is equal
in all 32 bytes takes a second step on bytes 32 to 63 without a node read. A
match that reaches 64 bytes is extended 32 bytes per step, also without node
reads. Bytes at or beyond the page end never compare equal.

Walk and relink rules
---------------------

The walker is a binary-tree match finder with relinking, in the style of
LZMA's bt matcher. It keeps two pending links: the one that will receive the
next smaller candidate, and the one that will receive the next larger
candidate. Both start on p's own node. "Writing a pending link" below means
setting that link, valid with a position or null, in the word of the node
that owns it.

::

   cand       = root of p (may be null)
   head slot  = p
   small_link = left link of p
   large_link = right link of p
   best = 3, depth = 0, reports = empty

   loop
     if cand is null
       write null to small_link and large_link, end (NULL)
     if depth == 16
       write null to small_link and large_link, end (DEPTH)
     depth = depth + 1
     read the node word of cand, giving left_c and right_c
     lim = L - p                       (at least 4)
     len = equal prefix of bytes cand+k and p+k, k = 0 to min(lim, 64) - 1

     if len == lim or len == 64        (equal to the page end, or 64 equal)
       if len == 64
         extend len while p+len < L and byte(cand+len) == byte(p+len)
       if len > best
         report (len, p - cand), best = len
       write left_c to small_link, write right_c to large_link
       taken = (len >= 64)
       end (EQUAL)

     if len > best
       report (len, p - cand), best = len
     if byte(cand+len) < byte(p+len)   (candidate is smaller)
       write cand to small_link
       small_link = right link of cand
       cand = right_c
     else                              (candidate is larger)
       write cand to large_link
       large_link = left link of cand
       cand = left_c

When a link is written with cand, cand's other link keeps the value read. When
the loop ends, p's own node word is written with the links that its two
pending links received. Depth counts node reads, so a descent compares at most
16 candidates. Because best starts at 3, only lengths of 4 or more are
reported. When len < lim and len < 64, bytes cand+len and p+len differ and
both lie inside the page, since cand < p.

The walker holds p's own word in a register until the descent ends, and holds
the word of each pending node as it was read. Every node reached belongs to
the current page, because roots come only from words whose valid flop is set
and links are written only within the page. A stale word is therefore never
followed, and distances p - cand are 1 to 8,191.

The four ends differ only in what the pending links receive:

* **Null link** (including an empty root). Both pending links get null.
* **Depth 16.** The sixteenth candidate has been compared and the walk would
  go on, so both pending links get null. The part of the tree below them is
  cut off, which keeps each descent bounded.
* **Taken match** (len >= 64 after extension). The pending smaller link gets
  the candidate's left link and the pending larger link its right link, so p
  replaces the candidate and the candidate's subtrees stay in the tree.
* **Equal to the page end** (len == lim < 64). The links are written as for
  a taken match, but the match is not taken, and p+1 is searched next as
  usual.

As an example, take p = 100 with "abcdf", root 50 with "abcde" and its right
link 30 with "abcdg". Candidate 50 is smaller, so p's left link becomes 50 and
the pending smaller link moves to 50's right link. Candidate 30 is larger, so
p's right link becomes 30 and the pending larger link moves to 30's left link,
which is null. The descent ends there. Node 50 is written with a null right
link, node 30 keeps its null left link, and p is written once with left 50 and
right 30. The only report is (4, 50), since 30 gives no longer match.

Trailing writes and forwarding
------------------------------

While a descent goes on, the link written at one step is written into its
node's bank in cycles 1 to 3 of the next step. When the descent ends, the
writes that remain trail behind it. A descent that ends at depth 16 after a
step toward the smaller side needs four trailing writes: the previous smaller
owner S gets S.right = c, c gets c.right = null, the larger owner G gets
G.left = null, and p's own word. Other ends need three or fewer (a null end
finds c's link already null, so c's word does not change).

Up to four trailing writes are held, with their node addresses, in registers
that the forwarding check covers. Each is written in any cycle in which the
node banks have no read, normally the following position's first cycles or
cycles 1 to 3 of its steps. Every node read, of a root or of a link, compares
its address with the held writes and takes the held word when one matches, so
no node is read stale. The node banks and the held registers together must
always present the newest word of every node. When the next descent relinks a
node whose write is still held, the newer word replaces the held one. If held
writes are still waiting when a further descent ends, the walker waits rather
than drop one. A write that would leave a word unchanged may be skipped.

A run of spaces shows why this matters. Position 501's root is 500, whose
trailing write has not reached its bank when 501 reads it, and without the
forwarding check 501 would follow 500's stale links.

Reports and taken matches
-------------------------

A report is (length, distance) with length 4 or more. Each report of a
position is longer than every earlier report of that position. The collector
keeps the last four, which are the four longest, in increasing order of
length.

A taken match at t with length Lt covers positions t to t+Lt-1. Positions
t+1 to t+Lt-1 are neither searched nor inserted, and the search goes on at
t+Lt if t+Lt < L. An extension may run to the page end, so Lt can reach
L - t (8,191 for an all-zero page, taken at position 1 with distance 1).


Chunks
======

A chunk is a run of positions s to e-1 (n = e - s, 0 to 256) and an end e. The
end e is the first of these to occur:

* s + 256,
* L,
* the first searched position t >= s whose match was taken (e = t).

When s + 256 and a taken match at t coincide, the chunk ends full at s + 256
without the match, and the match forms the next chunk with n = 0. Each
position s to e-1 has a match-list word at address i - s. A chunk that ended
on a taken match at t carries it (taken, Lt, Dt), and the next chunk starts at
t + Lt. Otherwise the next chunk starts at e. The first chunk of a page starts
at s = 0, and no chunk ever starts at L.

A chunk is last when e = L and it carries no taken match, or when its taken
match ends at L (t + Lt = L). An empty page gives one chunk with n = 0, no
taken match, marked last. Because no chunk opens at the page end, the final
token of a page always lands in a chunk that is marked last, and an all-zero
page, whose match runs to the page end, still gets its ``m_tok_last``.


Match-list word
===============

Each match-list word is 128 bits, one per position i of a chunk.

=============== ==================================
Bits            Field
=============== ==================================
[7:0]           literal byte at i
[10:8]          count c of kept reports, 0 to 4
[11]            zero
[12+26j +: 13]  length of report j (j = 0 to 3)
[25+26j +: 13]  distance of report j
[127:116]       zero
=============== ==================================

Report 0 is the oldest kept and shortest, report c-1 the longest. Unused
reports are zero, and a literal-only position has c = 0.


Prices
======

Tables and defaults
-------------------

Prices are 12-bit, in units of 1/16 bit. The defaults price every literal at
8 bits.

===== ======= ============================ ==================
Table Entries Index                        Reset default
===== ======= ============================ ==================
LIT   256     byte value                   128
LEN   61      length - 4 (lengths 4 to 64) 48 + 2k at index k
SLOT  26      distance slot                96
===== ======= ============================ ==================

The registers PRICE[0] to PRICE[342] map onto LIT, LEN and SLOT in that order.

Distance slots
--------------

For a distance d (1 to 8,191) let v = d - 1. If v < 4 the slot is v and there
are no extra bits. Otherwise, with k the index of the most significant one of
v (2 to 12), the slot is 2k + v[k-1] and there are k-1 extra bits. For
example, d = 5 gives slot 4 with one extra bit, and d = 8,191 gives slot 25
with 11 extra bits.

Price formula
-------------

::

   literal price        = LIT[byte]
   len_price(l)         = LEN[min(l, 64) - 4]
   dist_price(d)        = SLOT[slot(d)] + 16 * extra(d)
   match price (l, d)   = len_price(l) + dist_price(d)

Only lengths up to 63 are ever priced, because a match of 64 or more is taken
at once and never reaches a match list.

Cost width
----------

Chunk costs and every sum are 21-bit unsigned (``COST_BITS`` in ``lz_pkg``).
We bound a sum by its largest parts. One match costs at most
4,095 + 4,095 + 16 x 11 = 8,366. The literal candidate always exists, so no
cost exceeds the all-literal cost of a full chunk, 256 x 4,095 = 1,048,320.
A sum is therefore below 1,048,320 + 8,366 = 1,056,686. This is above
2\ :sup:`20` = 1,048,576 and far below 2\ :sup:`21` = 2,097,152, so 21 bits
hold every sum a lane can form and no adder needs to saturate. A tighter
argument (a match covers at least four positions, so a kept sum never exceeds
1,048,320) would allow 20 bits with only 256 to spare, and we do not rely on
it.


Backward pass
=============

The price engine takes one chunk (n positions, end e) and works with the
index r = i - s. It starts with cost[n] = 0 and goes from r = n-1 down to 0.
At each r it prices up to nine candidates:

* candidate 0, the literal: length 1, price LIT[byte] + cost[r+1];
* for each kept report j < c, with length len_j and distance d_j:

  * candidate 2j+1 at length l = 4 for j = 0, and len_(j-1) + 1 otherwise;
  * candidate 2j+2 at length l = len_j.

For a match candidate, l' = min(l, n - r). A candidate with l' < 4 is
dropped, and otherwise its price is len_price(l') + dist_price(d_j) +
cost[r + l']. The engine picks the lowest price, and on equal prices the
candidate with the higher number wins. cost[r] is the chosen price and
choice[r] the token of the chosen candidate, a literal or a match (l', d_j).

Candidate 2j+1 for j > 0 is never longer than len_j and may equal it. The
numbering is fixed whatever ``PRICE_LANES`` is, so the result never depends on
the lane count. The literal is priced in the cost recurrence itself, and each
lane prices one of the eight match candidates a cycle, so a position takes
max(ceil(8 / ``PRICE_LANES``), 2) cycles. The recurrence sets the floor of two
cycles, which four lanes reach (527 cycles for a full chunk, 1,037 at two
lanes). Eight lanes take the same 527 cycles. Since l' < 64, the engine
needs the 63 costs after r, held in a window of 64.


Tokens and trace
================

A token and a choice word are both 32 bits.

======= ======= =================================
Kind    Bits    Field
======= ======= =================================
literal [31]    0
\       [30:8]  zero
\       [7:0]   byte
match   [31]    1
\       [30:18] length - 1 (lengths 4 to 8,192)
\       [17:13] zero
\       [12:0]  distance (1 to 8,191)
======= ======= =================================

The trace takes chunks in order. For each it starts at r = 0, and while
r < n it sends choice[r] and advances r by 1 for a literal or by the length
for a match. If the chunk carries a taken match, the token (Lt, Dt) follows.

Tokens are packed two per beat, the first in ``m_tok_data[31:0]`` and the
second in ``m_tok_data[63:32]``. Packing continues across the chunks of a
page, but a page's tokens never share a beat with the next page's.
``m_tok_keep`` is 2'b11 for two tokens, 2'b01 for one token (only on a page's
last beat) and 2'b00 only on the single beat of an empty page. Unused token
slots are zero. ``m_tok_last`` is set on the beat that holds the page's final
token, or on the empty page's beat. A page of three bytes, for example, gives
two beats: two literals with keep 2'b11, then one literal with keep 2'b01 and
last set.


Memories
========

============ ================ ===== ============== ===================================
Memory       Macro            Count Size (um)      Access
============ ================ ===== ============== ===================================
page history fakeram7_64x256  4     33.25 x 46.80  one row written per beat, two banks
                                                   read in cycle 0 of a step
tree nodes   fakeram7_2048x39 4     20.33 x 166.60 one bank read in cycle 0, writes in
                                                   free cycles of the bank
head table   fakeram_256x64   1     16.72 x 42.00  one read and one write per searched
                                                   position
match lists  fakeram_256x128  2     16.72 x 84.00  collector writes one, price engine
                                                   reads the other
choices      fakeram7_256x32  2     8.36 x 42.00   price engine writes one, trace reads
                                                   the other
============ ================ ===== ============== ===================================

The 13 macros take 23,986 um\ :sup:`2`. Every macro is single-port with no
write mask, its pins on one edge on M4 (west in orientation N), and its read data
is valid only in the cycle after a read. The Liberty views are typical only
(218 ps clock to output, 50 ps setup and hold), so paths through a macro take a
10% derate, and every timing figure that rests on them is an estimate.

No word is read before it has been written in the same page, and a head word
counts as written only once its valid flop is set. The outputs therefore never
depend on earlier pages or on the contents at power-up.


Clocking
========

============ ================== ======== ===== ====================================
Clock        Port               Period   Mode  Use
============ ================== ======== ===== ====================================
``core_clk`` ``clk``            1.000 ns func  everything but the APB slave
``apb_clk``  ``pclk``           4.0 ns   func  APB slave, asynchronous to
                                               ``core_clk``
``scan_clk`` ``clk``, ``pclk``  10.0 ns  shift scan shift, one clock on both ports
============ ================== ======== ===== ====================================

Setup uncertainty is 30 ps on ``core_clk`` and 120 ps on ``apb_clk``, and hold
uncertainty 8 ps. Setup is closed at SS, 0.63 V, 100 C with OCV, and hold at
SS and FF.

Budgets at 1 GHz
----------------

The port budgets are absolute times, so the faster clock takes all of its
gain out of the block's side. After the 30 ps setup uncertainty of
``core_clk``, each budget leaves the block this much of the 1.000 ns cycle
for its clock-to-output or setup and its buffers and wires:

================================= ========== ================ ================
Interface                         Budget     Left at 1.000 ns Left at 1.111 ns
================================= ========== ================ ================
page input and ``s_axis_tready``  600 ps     370 ps           481 ps
token port and ``m_tok_ready``    450 ps     520 ps           631 ps
scan ports in ``func``            450 ps     520 ps           631 ps
APB (``apb_clk``, 4.0 ns)         1.8 ns     2,080 ps         2,080 ps
scan in ``shift`` (10.0 ns)       4 ns       5,970 ps         5,970 ps
crossings and resets              1.000 ns   1.000 ns bound   1.111 ns bound
================================= ========== ================ ================

The page input is the tightest. A beat reaches the input register in the
6.4 um west strip through one input buffer, so most of the 370 ps is left
for the history bank's address and the hash, which start from that register.

A tree step keeps its four cycles, each leg from one register or macro to the
next. At 1.000 ns a leg has 970 ps after the uncertainty, and the 5% OCV on
cells and wires takes about 45 ps more on a full leg. A node or history read
costs the macro's 218 ps clock to output plus its 10% derate (240 ps), and
the 40 ps lead of the SRAM clock pins moves that much from the paths into the
macros to the paths out of them. The longest leg, from the walker channel to
T3's pins, was estimated at about 390 ps, well inside what is left. The leg
that binds is inside the walker: the 13-bit sum from the position register
to the next address of a match extension, which synthesis builds as a chain
of full adders, and the address select behind it.

The price recurrence decides one position per cycle (two cycles per
position in all, with the window's shift), so its 21-bit compare of
cost[r+1] against the best match less the literal, the select and the write
of the window's first entry must fit one cycle of 970 ps less OCV. The lanes
have four stages, and their third (end cost from the window and slot price)
and fourth (the 21-bit sum) each take one cycle, with the window bits fanning
out to every lane.

Run r16 (the layout of release 2.0) measures these classes at the slow
corner with the flow's own extraction (``make path_classes
CLASS_STAGE=final``):

=========================== ================ ====================================
Class                       Worst slack      Endpoint
=========================== ================ ====================================
price lanes                 +66.5 ps         match price of lane 2
walker loop                 +74.5 ps         straight-line address
page input                  +86.8 ps         history bank address
scan ports (``func``)       +90.0 ps         ``scan_out[2]``
price recurrence            +120.5 ps        window entry
token ready input           +130.3 ps        trace room count
page ready output           +146.3 ps        ``s_axis_tready``
register port               +171.3 ps        ``apb_pslverr``
register to macro           +476.2 ps        match list write
macro to register           +520.9 ps        history row capture
crossings                   +640.3 ps        held read data
=========================== ================ ====================================

Sign-off's own extraction reads the design's worst path at +76.4 ps, also
in a price lane (from the cost window into the offer sum of lane 4), about
10 ps above the flow's figure, so these figures rank the classes rather
than give the margin.

Core clock tree
---------------

``clk`` enters at the northwest corner, where the chip's spine taps the engine
row. A trunk of placed buffers on M7 and M6, with double spacing,
runs from the pin to a tap at the centre of the die, and the tree builder
works below the tap with a skew bound. We put the tap at the die centre rather
than at the register centroid, which the price tables pull east to about
x = 210 um. On the plan's die the tap was about 258 um from the pin and about
as far from the farthest register, so the longest clock path was about
517 um, against about 614 um and 317 to 379 ps of insertion delay for a tap
at the centroid. On the die of eight lanes the path is about 535 um.

================================= ====== =======================================
Budget                            Value  Note
================================= ====== =======================================
insertion delay, pin to any leaf  350 ps at every corner, to match the
                                         neighbouring engines
trunk, pin to tap                 110 ps about 260 um of placed buffers
tree, tap to leaves               220 ps built by the tree builder
margin                            20 ps
skew                              80 ps  at every corner
================================= ====== =======================================

Insertion and skew are measured by our own script at every corner, since the
trunk is not part of what the tree builder sees.

As built, the trunk has three SLVT buffers. It runs east along the north edge
on M6 and south on M7 to a tap in the channel between tree banks T1 and T2,
6.1 um east of the die centre, in the channel between T1 and T2. The trunk
takes about 100 ps and the tree about 193 ps at the slow corner (run r06). The trunk's routing rule
doubles the spacing but keeps the minimum width. The M6 and M7 width tables
jump from 0.032 um to 0.160 um, and the kit has no via for a wider clock wire,
so a double-width rule is not drawn as such. The tree builder is given the
tap's output as the clock root while it builds, and the constraints are read
again afterwards. Buffers on the clock paths are SLVT: with LVT buffers the
insertion delay came to 388 to 438 ps, against 276 to 307 ps with SLVT, which
costs under 1% of the instances. ``apb_clk`` has its own tree of about 40 ps
from the south edge.

The SRAM clock pins lead the mean register arrival by at least 40 ps at
the slow corner. Each macro's clock passes its wrapper's gate and a clock
buffer beside the pin (section Power), and the gates take their clock from
three branch buffers beside the tap, driven from the tap's input in
parallel with the tap itself: one for the history banks and the head table
to the west, one for the tree banks and a match list to the north, and one
for the other match list and the choices to the east. The register tree
carries no SRAM load, and the clock-tree stage fails where a macro pin leads
by less than 40 ps at the slow corner. Our clock report gives each macro's
insertion, lead and clock-pin slew at every corner, and fails where a macro
clock pin has no gate on its path.

No gate hangs on the register tree, because every register's clock passes
the tap net, and the gates' wires there delay the whole tree (by 47 ps on
run r33's placement, over the insertion limit). A branch buffer for each
gate would load the tap's input as much, and a single one for all 13 is too
slow on its long wire. Hanging the 25 fF SRAM clock pins directly on inner
tree nets, without gates, gave 414 ps of insertion and 122 ps of skew.

A macro needs 50 ps of hold after its clock (the timer scales delays, not
checks, by the 10% derate). With its clock 40 ps early, the register that
drives a macro input adds its own clock-to-output and wire delay to those
40 ps, which meets the hold without delay buffers on most of the 1,711
macro input pins. The cost is the lead's setup on the paths into the
macros, which start at registers and have room in the four-cycle step. The
paths out of the macros gain the same time.

The lead shrinks at the fast corner, because about 35 to 50 ps of each
branch is wire, which does not speed up with the cells, while the register
tree below the tap is nearly all cells. In run r33 the leads are 47 to
70 ps at SS but 27 to 49 ps at FF, and the repair puts a hold buffer on 86
macro input pins (61 of them on the head table). The 86 cells are well
inside the size estimate.

Clock gates and crossings
-------------------------

Every clock gate is an ``lz_clock_gate`` (an ICG cell). The price engine, the
price window, the trace, each of the 343 table entries and, from release
2.2, each of the 13 SRAM wrappers have one (359 in all), and the price tables load an entry through its gate
instead of a hold multiplexer per bit. The test enable
of every gate is ``scan_en | scan_mode``. Every gate's enable but an SRAM
gate's is also forced on while its domain is in reset, so flops with a synchronous reset behind a
stalled gate still see edges and reset. Without it, a trace gated off with
a beat held would keep its beat register set through a core reset.

``apb_clk`` has its own small tree from the south edge. The only crossings are
the APB bridge and the resets. The bridge passes request and acknowledge
through two-flop ``lz_sync`` synchronizers, with address, write data and read
data held stable in registers that have no reset, and passes the core side's
reset state back to ``pclk`` through a third. The core reset reaches the
``pclk`` domain through ``u_core_rst_pclk_sync``, and the APB reset reaches
the core side of the bridge through ``u_apb_rst_clk_sync``. Every path that
crosses between the domains is bounded to one core period (1.000 ns).

Resets
------

``rst_n`` and ``presetn`` are active low, asserted asynchronously and released
by a two-flop ``lz_reset_sync`` in their own domain (``u_core_rst_sync``,
``u_apb_rst_sync``) and in the other domain where the bridge needs it
(``u_core_rst_pclk_sync``, ``u_apb_rst_clk_sync``). Those four synchronizers
hold the only asynchronous flops, and
every other flop uses a synchronous reset from them, because no ASAP7 scan flop
has an asynchronous reset. ``scan_mode`` holds the synchronizer outputs
released. What each reset does on its own, and its minimum length of 16 ns,
are given in the interface specification.

The flops behind ``s_axis_tready`` and ``m_tok_valid`` take their reset only
at a clock edge, and the trace's only at an edge of its gated clock. Both
ports are therefore also gated with ``rst`` from ``u_core_rst_sync``, which
rises as ``rst_n`` falls, so they drop at once even with ``clk`` stopped.
STATUS bits 1 and 2 read the gated ports. The new paths start at the
synchronizer's second flop and are timed against the ports' 600 ps and
450 ps budgets like any other output.


Floorplan
=========

Outline
-------

The die is a rectangle 1.6 times as wide as it is high, and the core is the
die less a margin of 2.16 um (eight rows) on every side. Utilization counts
standard cells and macros over the core area, as the placer does, and starts
at 48%. With A the cell area at the floorplan, the core area is

   (A + 23,986 um\ :sup:`2`) / 0.48,

and the floorplan script of releases 1.x solved for the die height that
gives it. Synthesis at eight lanes gave A = 7,220.7 um\ :sup:`2`, so the die
is 328.320 x 205.200 um (aspect 1.6000) and the core 324.000 x 200.880 um
(65,085 um\ :sup:`2`, 47.95%). The outline was frozen with the RTL, and the
engine tile keeps it, so from release 2.0 the floorplan takes the die size
from its settings and reports the utilization. Synthesis at 1.0 ns gives
A = 7,241.6 um\ :sup:`2`, or 47.98% (run r16).

Columns
-------

The columns follow the data flow from west to east. Each macro column is the
macro's width plus a 2 um halo on each side, and the logic columns share the
113.1 um that the macro columns leave of the 324 um core, in the proportions
6 : 18 : 16 : 8 : 42 : 16.

================ ====== =========================================================
x (um)           Width  Content
================ ====== =========================================================
0 to 6.4         6.4    west pins, input register
6.4 to 43.7      37.25  history column A, two banks stacked, FN (pins east)
43.7 to 62.9     19.2   history channel: write bus, bank select, rotator,
                        compare, hash
62.9 to 100.1    37.25  history column B, two banks stacked, N (pins west), head
                        table north of them
100.1 to 117.2   17.1   walker channel: node capture and address registers at
                        the face of T0, pending links, depth and match control
117.2 to 220.5   103.3  tree banks T0 to T3, N (pins west), 6 um between banks
220.5 to 229.0   8.5    match collector
229.0 to 249.8   20.7   match lists, stacked from the north edge, FN (pins east)
249.8 to 294.6   44.8   price lanes, cost window and tables, APB bridge at the
                        south edge
294.6 to 306.9   12.4   choices, stacked from the south edge, N
306.9 to 324.0   17.1   trace, token output register, east pins
================ ====== =========================================================

The reasons come from the data flow. Page beats land on the west edge, where
the 600 ps input budget leaves only a short path to the input register. The
two history columns face each other across one channel, so the 1,024 read
wires of a step stay inside that channel, next to the rotator and the
comparator. The head table sits north of column B, with its pins near the
hash. The walker channel lies between the history and the tree banks, whose
pins all face west toward it. The match lists turn their pins east, toward the
price engine, because their read data must go straight into the engine's first
register, while the collector's write bus starts at registers and can cross
the macro. The price tables and the APB bridge share the column
nearest the south edge pins, and the trace sits at the east pins, where the
450 ps output budget applies.

Each leg of the walker loop is registered: macro to capture register, rotator,
compare, next address. The longest leg runs from the walker channel to the
pin edge of T3 and along it, about 170 um. The nets to T1, T2 and T3 run
unbuffered on M6 over the nearer banks. We estimate that leg at about 390 ps,
well inside the cycle. Macros keep their 2 um halo and sit flush with the core
edges where they meet them. A channel narrower than 6 um gets a
placement blockage.

Price region
------------

The cost window (61 costs of 21 bits as built) and the 61 length and 26 slot
prices feed every lane, so at eight lanes each of those 2,325 bits reaches
eight selection trees, the widest fan-out of the block. We tried to give the
region a structure of its own and judged each plan at global route (run r04).
With four lanes banded north and four south of a band that held the window
and the length and slot prices, the overflow came to 990 tracks against 9
with free placement, because every window bit then has to reach both lane
bands and the wires pile up at the band edges. Banding the lanes alone, or
holding the literal table at the south end, cost 4 to 13% more wire and more
overflow. The window, the price entries and the lanes' selection trees form
one tightly connected cluster, and the placer packs it with the least wire
when it is left free. It puts the tables at the south end, near the bridge
and the lists' read port, the lanes above them, and the window north of the
lanes, where the strip above the choice stack gives it room. The price
column therefore has no bands.

Pins
----

``clk`` and ``rst_n`` are on the north edge within 10 um of the northwest
corner. The page input is on the west edge, the token port on the east edge,
and the APB and scan ports on the south edge.

Releases 1.x let the pin placer choose each pin's place on its edge. The
engine tile fixes them since, so ``flow/pins.txt`` holds the 463 signal pins
of release 1.2 (layer, centre and size), written by
``flow/scripts/pin_table.py`` from that release's final DEF, and the
floorplan places every port from it. For the netlist at 1.0 ns the pin
placer would have moved 405 of them (run r13).


Power
=====

Power is judged on the sustained workload (``+test=workload``) in ``func``
at the typical corner, with each macro at its Liberty power plus the
specification's estimate, and must stay at or below 40.0 mW. The activity
comes from the bench run on the final netlist, so it has no glitches.

Release 2.1 drew 61.48 mW (run r24, ``make power_breakdown`` on release
2.1's sign-off run):

=================== ======== ==================================================
Kind                mW       Note
=================== ======== ==================================================
SRAM clock pins     34.97    1.345 pJ per clock edge in every cycle, 13 macros
SRAM estimates      12.60    1.2 mW per 2048x39 or 64x256 macro, 0.6 mW per
                             smaller one
SRAM leakage        1.68
SRAM data pins      0.33     internal and switching power of the other pins
registers           5.04     11,836 flops, most of it at their clock pins
clock tree          4.74     trunk and tree buffers
synthesized logic   1.21
repair buffers      0.62
clock gates         0.27     346 gates
port buffers        0.02
=================== ======== ==================================================

The macro views charge their clock energy on every edge whether or not
``ce_in`` is high, and every macro clock ran free, so 57% of the block's
power went to clock pins of macros that were idle in most cycles. The ce
duty on the workload, measured from the same bench activity, is low
everywhere:

================= ======= =========================================
Memory            ce duty Use per cycle on the workload
================= ======= =========================================
history banks     0.112   one row per beat, two banks per tree step
                  to
                  0.117
head table        0.115   a read and a write per searched position
tree nodes        0.086   one read per step and up to three writes
                  to      per position
                  0.090
match lists       0.057   a write per position, a read when priced
choices           0.042   a write when priced, a read when traced
================= ======= =========================================

The mean duty is 0.087, so a clock that reaches a macro only in its ce
cycles saves 34.97 x (1 - 0.087), about 31.9 mW. The gate and its clock
buffer cost a few microwatts each, since the gate's own clock pin sees
every edge but its output only the enabled ones. The remaining estimate is
about 29.6 mW (12.6 mW estimates, 1.7 mW leakage, about 3 mW of macro clock,
12 mW of cells). That is a little under the plan's range of 30 to 37 mW,
whose lower end assumed a mean duty of 0.1.

The standard cells take about 11.9 mW, of which 9.8 mW is registers and the
clock tree. A register clock gate pays only where a unit's registers hold
their value in most cycles and the gate removes whole leaf buffers. The
units with most register power are the history (1.78 mW) and the walker
(1.02 mW), whose registers load in most cycles of a step. The whole of
either is below the 10 mW that separates the estimate from the goal, and a
gate there would put an enable on the walker loop's legs, so release 2.2
adds no register gate. The three existing gates (price engine, price window
and trace) stay, with enable duties of 0.119, 0.058 and 0.083, and the 343
table-entry gates are enabled only while the tables load (a duty of 0.0001).

Release 2.2 as built draws 28.76 mW (run r26): the SRAM clock pins 3.03
mW, exactly what their ce cycles need, the clock tree 4.17 mW, 0.57 mW less
than before since it no longer drives 13 macro pins in every cycle, and the
rest as in release 2.1. The static drop falls from 2.66% and 2.67% to
1.56% and 1.60% on VDD and VSS.

SRAM clock gates
----------------

``lz_sram_sp`` puts an ``lz_clock_gate`` in front of its macro's clock pin,
enabled by the wrapper's ``ce``. Every unit computes ``ce`` in a register or
from registers, and the gate latches it while the clock is low, so in
``func`` the macro sees a rising edge in the cycles where ``ce_in`` is high
and in no other. In test, ``scan_en | scan_mode`` opens the gate in every
cycle. Unlike the other gates, an SRAM gate is not forced on while the core
is in reset. No flop sits behind it and every ce register is cleared in
reset, so forced edges would do nothing but cost the macros their whole
clock power, 35 mW, for as long as the core is held in reset.

A macro that sees no edge holds its read data, so the rule that read data
is valid only in the cycle after a read is no longer seen by the macro
models, which used to drive X after an edge with ``ce_in`` low. The RTL
checks it with assertions instead:

============================= ================== ==========================================
Assertion                     Unit               Checks
============================= ================== ==========================================
``a_gate_open``               SRAM wrapper       the gated clock is high after every edge
                                                 with ``ce`` high
``a_gate_low``                SRAM wrapper       the gated clock is low before every edge,
                                                 so each access gets an edge of its own
``a_gate_closed``             SRAM wrapper       no edge with ``ce`` and the test enable
                                                 low, in reset too
``a_history_capture``,        history            a row is taken in the cycle after its
``a_history_ahead_capture``                      banks were read
``a_head_capture``            hash and head      the head word likewise
``a_walker_capture``          tree walker        the node word likewise
``a_list_read_data``          match collector    the list on the read mux was read in the
                                                 cycle before the engine takes the word
``a_engine_capture``          price engine       the engine takes the word in the cycle
                                                 after its read request
``a_choice_read_data``        price engine       the choice buffer on the read mux was read
                                                 in the cycle before the trace takes it
``a_trace_capture``           trace              the trace takes the word in the cycle
                                                 after its read request
============================= ================== ==========================================

Each assertion is seen to fail on a copy of the RTL with the fault that it
guards against (``make gate_controls``).

The gate's ICGx1 output cannot drive a 25 fF macro clock pin with a sharp
edge, so the clock-tree stage adds a clock buffer (BUFx4f) behind each gate
and places gate and buffer beside the macro's clock pin, outside its halo.
While the tree is built, the gate's clock input is off the tree. The stage
then hangs it on the SRAM branch buffer for its side of the tap (Core clock
tree), which brings the macro pin at least 40 ps ahead of the mean register
arrival.


Power grid
==========

Rails run on M1 and M2, and straps on M5 (vertical), M6 (horizontal) and M7
(vertical). M5 straps cross every macro's M4 supply pins. The grid may take at
most 30% of M7 tracks and 15% of M6 tracks, and our own script reports the
share of every layer. Each rail is fed at points on its M7 straps on a 50 um
lattice, the VDD and VSS lattices offset by 25 um in x and y. These points
stand in for bumps, and they are also the sources of the static IR analysis.
The first VDD point is 37.5 um east and 12.5 um north of the core's
southwest corner, so the VSS lattice starts 12.5 um east and 37.5 um north of
it, with 24 VDD and 28 VSS points. Each rail then has a row or a column of
points near both south corners, where the history banks and the choices
draw most. With both lattices 12.5 um from the corner, VSS had no point
within 37.5 um of the west, east and south edges and dropped 2.84% at the
southwest corner (run r04).
Static drop is at most 3% per rail, with 1.2 mW for each 2048x39 or 64x256
macro and 0.6 mW for each smaller one (12.6 mW for the macros in all) and the
cells' power from the sustained workload. Sign-off counts the macros at
46.0 mW on the workload (run r06), from their Liberty views as well as these
estimates, so the drop that it reports lies above what the estimates alone
would give.


Metal stack
===========

A set-up script writes a seven-layer platform into the build folder from the
installed kit at build time. It removes M8, M9, V7 and V8 and their vias from
the technology LEF, the RC set and the layer map, and changes nothing else, so
the kit's cell and macro LEFs and its DRC and LVS decks are used unchanged.
Signals route on M2 to M7. Our own scripts check that the routed GDS has no
shape on a removed layer and report the grid's share of tracks.


Test
====

The design has eight scan chains with lengths within 10%. Flops are swapped to
scan flops after the floorplan and stitched by location after the first global
placement. In the ``shift`` mode one ``scan_clk`` drives both clock ports, and
the ``pclk`` flops end one chain behind a lockup latch. No chain ends on a
synchronizer's first stage, and the reset synchronizer flops stay out of the
chains. The scan ports are in the RTL, with ``scan_out`` tied low until
stitching.


Spare cells
===========

From release 2.1 the base layers carry spare cells, so that a later change
of function can be made in metal alone. We sized the plan by the fixes it
has to serve: a changed address decode or an added status bit (two-input
gates and an AND-OR or OR-AND term in front of a register), a wrong polarity
(every flop of the design has only an inverted output, so inverters), a
signal that has to cross the die (buffers, one every 45 um or so), a fix that
needs a register (a flop), and a compare or a conditional inversion (an
XOR). Every cell is one that the flow already uses.

================ ==================== ===== ===========================================
Role             Cell                 Count Serves
================ ==================== ===== ===========================================
tie              TIELOx1_ASAP7_75t_L  1     holds every unused input of the group low
nand2, nor2      NAND2x1, NOR2x1      3 + 3 decodes, the most common change
and2, or2        AND2x2, OR2x2        2 + 2 terms of either polarity
ao21             AO21x1               1     a term added to a register's next value
oa21             OA21x2               1     a term masked
xor2             XOR2x2               1     compare, parity, controlled inversion
inv              INVx2                2     polarity, since flops give only QN
buf              BUFx2, BUFx4         2 + 1 a tap beside its source, hops across the
                                            die
flop             SDFHx1               1     a register
================ ==================== ===== ===========================================

A group is 20 cells and 2.0 um\ :sup:`2`. Every input of a gate and the
flop's D, SE and SI go to the group's tie cell, so no input floats and no
unused cell toggles. The flop is clocked from ``clk`` through a leaf of the
core clock tree, like the design's own flops, so a fix that needs a register
touches neither the tree nor its wires on M4 to M7. ASAP7's scan flops have
no reset pin, and the design's flops are reset synchronously from
``lz_reset_sync``, so a spare flop takes its reset the same way, through a
spare gate in front of D. SE and SI are tied low and QN is left open, so the
spare flops stay off the scan chains and the chains keep their lengths and
their balance. A spare flop that a fix puts to use is not scan-tested.

The groups are placed after detailed placement, on a grid of 36 x 34 um over
the core (nine columns and six rows on 324.0 x 200.9 um). A grid point that
falls on a macro with its 2 um halo, on a channel blockage or within 2 um of
a signal pin moves to the nearest free site, and is dropped where that site
lies within half a pitch of a group already set. The flow then adds a group
at the free site nearest to any placed cell that is still more than 34 um
from every group. On the release 2.1 base the grid covers every cell, and
the grid points on history column A move into the strip west of it. Each
cell of a group
takes the free site nearest to the group's point, widest first, so a group
packs into a few neighbouring rows. Spare cells are fixed in place and kept
from repair, except the flops, which the tree builder must connect.

The reach is the distance from a standard cell's centre to the centre of the
nearest group. The limit is 40 um, about one hop of a BUFx2 on M4 or M5, so
any register's logic has a group within a hop. A full grid would leave at
most 25 um, and a point moved off a macro lengthens that by up to the
distance it moved. The 6 um margin of the added groups covers cells that
repair and the clock tree add beside placed ones. On the release 2.1 base
the grid alone gives 52 groups, 1,040 cells and 103.9 um\ :sup:`2`, 1.17% of
the other standard cells' area, and the farthest cell lies 31.4 um from a
group (run r20). On the release 2.2 base the grid again gives 52 groups,
and the farthest cell lies 30.65 um from one (run r26). ``make spare_reach`` measures the reach on the final layout, checks
that every group is complete, out of the macro halos and tied where unused,
and runs with the other own checks of ``make signoff``.

Metal-only changes
------------------

A metal-only change keeps every cell of the base in place, fill included,
and the wires and vias on V5, M6, V6 and M7. Only M1 to M5 and V1 to V4 are
cut again, and the change is mapped onto the nearest free spares. Release
2.1 added STATUS bits 1 and 2 that way, on the base of release 2.0's RTL,
and its commit keeps the ECO stage, its patches and its sign-off
configuration. Release 2.2 carries the same register set in its RTL, as a
new mask set does.

Two limits were found with that change and still hold. A net with a shape
on V5 to M7 can neither gain nor lose a pin, so a register whose output net
runs there with no copy below M6 (601 of 11,836 on the release 2.1 base)
cannot be read by a change, and a register whose D net runs there (2,938)
cannot be given a new next value. And since every spare flop is clocked by
``clk``, a change in the APB half of the register port cannot add a
register. The reach is a straight-line measure, while a route on M1 to M5
has to pass around a tree bank, which is why every channel beside one holds
its own groups.

Size
====

The size of about 50,000 instances is an estimate that synthesis checks, so
it counts the cells of the synthesized netlist. Well taps, end caps, fill and
decap cells are physical-only and are not counted, and neither are the
macros. The plan estimated the units at four lanes as below.

======================================================= ================
Unit                                                    Cells (estimate)
======================================================= ================
page input, history, hash and head                      6,000
tree walker                                             3,500
match collector                                         1,200
price tables, literal read and 343 entry clock gates    8,000
price lanes, 4 x 3,000                                  12,000
cost window, minimum tree, price control                3,000
trace and token output                                  2,000
APB slave and bridge                                    1,500
synthesized total                                       about 37,000
======================================================= ================

The first synthesis (run r01) counted 39,012 cells with every unit kept
apart at four lanes: page input 859, history 8,775, hash and head 1,866, tree
walker 3,530, match collector 1,457, price tables 8,253, each lane about
1,900, cost window, minimum tree and price control 5,289, trace 711, APB slave
and bridge 636. The history's rotator, byte compare and 64-byte window make it
the largest unit, past the 6,000 planned for the whole search input side.

Flat synthesis gives 33,013 cells at two lanes and about 2,140 more for each
further lane, 45,865 at eight (run r04), so eight lanes come nearest 50,000
and the planned size stands. The first freeze had two lanes, because run r01
counted the 11,705 taps and end caps of the placed design into its size.

Scan, clock tree and repair add to the synthesized count. The margin holds
only with one clock gate per table entry (a hold multiplexer per bit would add
about 4,100 cells) and with the SRAM clock lead, which keeps hold buffers off
all but a few macro inputs (Core clock tree gives the count). Without the lead
the macro inputs would need about four hold buffers each.

Throughput
==========

Budget
------

The target is 36 cycles per position or fewer on the sustained workload,
about 27.8 MB/s at 1 GHz (25 MB/s at the 900 MHz of releases 1.x). The
workload run measures 13.14 cycles per position, 76.1 MB/s at 1 GHz, and
the figure counts cycles, so it does not change with the grade. A searched
position costs about three cycles outside its steps (the hash and the head
read and write, which also carry trailing node writes) plus four cycles per
tree step. Each page adds 256 load cycles, since
the next page loads only after the walker has finished. The last chunk of the
run adds about 900 cycles of pricing and trace after the search ends, or 225
per page. That leaves

   (36 x 8,192 - 256 - 225) / 8,192 = 35.9 cycles per position

and (35.9 - 3) / 4 = 8.2 steps per searched position on average. With 1,024
roots an 8 KB page gives about eight positions per tree on random data, so
most descents are short, and repetitive data ends early on taken matches and
skips the positions they cover.

Pricing does not limit the rate over a page. A full chunk takes 527 cycles at
four or eight lanes (1,037 at two) against about 3,000 to 9,000 cycles for its search,
and the trace takes three cycles per token, at most 770 cycles per chunk.

Sustained workload
------------------

The workload is four 8,192-byte pages in this order: text-like, record-like,
repetitive and incompressible. ``s_axis_tvalid`` and ``m_tok_ready`` are held
high throughout. An archive holds documents and logs (text-like), database and
table pages (record-like), images of sparse or duplicated data (repetitive)
and data that is already compressed or encrypted (incompressible), and we
weight them equally.

The figure is

   cycles_per_position = (cycles from the first beat accepted to the last
   page's last token beat accepted) / 32,768.

The workload run of the testbench prints ``FIGURE cycles_per_position N``,
which sign-off reads as ``bench_cycles_per_position``.

The pages come from the xorshift32 generator::

   s ^= s << 13; s ^= s >> 17; s ^= s << 5; value = s

Each page type has its own seed. Below, r is the next value, and r % n uses
the unsigned value.

* **Text-like** (seed 32'h1). First a vocabulary of 128 words, word w of
  2 + (r % 8) letters, each letter 'a' + (r % 26). Then words are emitted
  until 8,192 bytes are filled, the last word being cut. A word's index is
  ((r % 128) x (r % 128)) / 128, from two draws, which skews it toward low
  indices as in natural text. Each word is followed by a space, except that
  after every (8 + r % 8)-th word ``". "`` (r % 2 = 0) or ``",\n"`` is
  emitted instead. The interval 8 + r % 8 is drawn after the vocabulary and
  again after each punctuation.
* **Record-like** (seed 32'h2). 128 records of 64 bytes. Bytes 0 to 3 hold the
  record number (little-endian). Bytes 4 to 11 hold a time stamp, a
  little-endian 64-bit value that starts at 1,700,000,000 and grows by
  1 + r % 64 per record. Bytes 12 to 27 hold one of 16 names (name r % 16),
  fixed at the start as 16 strings of 6 + r % 10 letters padded with spaces
  to 16 bytes. Each name draws its length, then each letter as 'a' + r % 26.
  Byte 28 is the status letter "ABCD"[r % 4], bytes 29 to 31 are
  zero, bytes 32 to 47 hold the amount r % 1,000,000 as 16 ASCII decimal
  digits with leading zeros, and bytes 48 to 63 are spaces. A record draws,
  in this order, the time stamp's step (from the second record on, added
  before the record is written), the name, the status and the amount.
* **Repetitive** (seed 32'h3). A 40-byte pattern of random bytes is repeated
  over the page. Then each byte, in byte order, is replaced by r % 256 if
  r % 512 == 0 (two draws per byte, r % 512 first). Bytes 7,168 to 8,191
  are zero.
* **Incompressible** (seed 32'h4). Each byte is r % 256.


Micro-architecture
==================

Each paragraph below states what is fixed for the unit so far. Its pipeline as
built, with stages and stalls, is added from the unit's RTL.

Page input
----------

``lz_page_in`` registers each beat at the west edge and writes it as one
history row, counts L, and raises one-cycle pulses for KEEP and OVERSIZE to
the bridge. The beat register loads in every cycle. In the accept cycle the
history bank inputs are loaded, so the row is written one cycle later, and the
byte count and tkeep check follow one cycle after that. The search starts once
the last beat is counted. An oversize page is searched as soon as beat 256
arrives, while its remaining beats are still accepted and dropped.

History
-------

``lz_history`` holds row r in bank r mod 4. A step reads two consecutive rows
from two banks in cycle 0, selects them in cycle 1 and rotates them by
c mod 32 in cycle 2. In cycle 0 the bank input registers drive the two
banks, in cycle 1 both rows are captured through a 4:1 bank select, and in
cycle 2 they are rotated and compared with the current bytes, one equal and one
less-than bit per byte, into registers. A row outside the page reads as zero
and is never read from its bank. The walker sends a precomputed fetch (first
row, next row, their validity and the rotation) rather than a byte address, to
keep the address arithmetic out of cycle 0. The window holds bytes p to p+63
and shifts by one byte per position from a row-ahead register. After a taken
match it is reloaded by two fetches.

Hash and head
-------------

``lz_hash_head`` computes h, reads the head word, forwards the root to the
walker and writes p back. It owns the 256 word-valid flops. A lookup reads
the head word and captures it, cleared to zero if its valid flop is clear, and
the root is ready three cycles after the request. The walker inserts p when
p's descent starts and reads the word of p+1 during p's descent, so the next
root is normally ready when the descent ends.

Tree walker
-----------

``lz_tree_walker`` runs the four-cycle step, holds p's word, the two pending
nodes and up to four trailing writes with the forwarding check, and counts
depth. It asserts that no node bank sees two requests in one cycle. A
descent starts with one cycle that inserts p and issues the root's node read
and history fetch. In each step, cycle 0 reads the node (checked against the
held writes), cycle 1 captures the word, cycle 2 precomputes the fetch for the
left, right and straight-on outcomes and the link compares, and cycle 3 runs a
five-level tree over the compare bits, decides and issues the next read. An
extension step takes five cycles. The held writes have four slots (relink,
smaller owner, larger owner and p). Each is written in any cycle in which the
node banks are idle, and all four are in the forwarding check. A descent
starts only when at most three are held, so the depth-16 case with four writes
waits one cycle. Outside its steps a position costs about 1.6 cycles on the
sustained workload.

Match collector
---------------

``lz_match_collect`` keeps the last four reports, writes one match-list word
per position into ``u_list0`` or ``u_list1``, closes chunks and offers the
oldest full chunk to the price engine with its descriptor (count, taken
match, last). Reports shift into a four-entry list, and the word is written
in the cycle after its position ends. A chunk closes on its 256th word, the
page's last word, a taken match or an empty page. ``ml_valid`` rises one cycle
after the close, since the last word is still being written in that cycle.

Price engine and lanes
----------------------

``lz_price_engine`` runs the backward pass with ``PRICE_LANES`` copies of
``lz_price_lane``, a 64-entry cost window and a minimum tree that applies the
tie-break. It writes choices into ``u_choice0`` or ``u_choice1`` and sits
behind a clock gate. Positions go from the chunk end down to 0, one every
max(ceil(8 / ``PRICE_LANES``), 2) cycles, and the eight match candidates of a
position go to the lanes ``PRICE_LANES`` at a time. A lane has four stages: it
cuts the length to the chunk end and drops it below 4, then computes the
distance slot and extra bits and reads the length price, then reads the slot
price and selects the end cost from the window, and finally adds them into a
21-bit offer. A minimum tree, one level per cycle, compares the key {not
valid, cost, inverted candidate number}, which gives the tie-break for any lane
count, and an accumulator keeps the best match over the lane groups. The
literal price is read about three cycles ahead. The recurrence then decides in
one cycle per position: the literal wins if there is no valid match or if
cost[r+1] is below the best match price minus the literal price. The lanes run
a few positions ahead of the recurrence, so the window holds the 64 costs less
those in flight. The 1,281-bit window shifts only once per position and sits
behind its own clock gate (``u_window_gate``), which saves a hold multiplexer
on every bit.

Price tables
------------

``lz_price_tables`` holds 343 entries in flops, each behind its own clock
gate, reset to the defaults. A write is applied only between chunks, and a
read is answered at once. A waiting write (``write_pending``) holds the
engine off its next chunk, and the tables apply it only while ``pricing`` is
low. The engine's literal reads and the bridge's reads share one read path, so
a bridge read can wait one cycle.

Trace
-----

``lz_trace`` walks a chunk's choices forward, appends the taken match, packs
two tokens per beat and drives the token port. It sits behind a clock gate and
pulses ``page_sent`` when a beat with ``m_tok_last`` is accepted. It takes
three cycles per token and two per chunk, and holds a beat stable while
``m_tok_ready`` is low.

Register port
-------------

``lz_apb_regs`` is the APB slave and the ``pclk`` half of the four-phase
handshake. ``lz_apb_bridge`` holds the core half, the synchronizers, ID,
PARAM, STATUS, ERROR and PAGES, and drives the table port. The request is
synchronized into ``clk`` by ``u_apb_bridge/u_req_sync`` and the acknowledge
into ``pclk`` by ``u_apb_bridge/u_ack_sync``. Address, write data and read
data are held in registers without reset and are used only when the
synchronized handshake says they are stable. The APB side samples the core's
reset state once per ``pclk`` cycle into ``core_reset_seen`` and acts on that
copy, and it also starts no request while ``core_in_reset`` is high.

Since release 1.1 the handshake holds for any ratio of the two clocks. Each
reset leaves its side waiting for the other to return to zero. In a core
reset or in the APB reset (``apb_rst``, from ``u_apb_rst_clk_sync``) the core
half raises ``ack``, and ``u_req_sync`` holds 1, so that ``ack`` falls only
after a real sample of the request low. The APB reset acts there through
``apb_reset_seen``, a flop that samples ``apb_rst``, because the raw
asynchronous assertion could reach ``u_req_sync`` before an edge and ``ack``
after it, and the core would then serve the last access again. An access
can start at the edge where the core first reads ``apb_reset_seen`` high, but
none later. A PRICE write that waits for its
chunk runs to ``tbl_ack`` first, with ``ack`` still high. ``reset_pending``
is set in either reset and clears in the cycle after ``ack`` has fallen.
``rst | apb_rst | apb_reset_seen | reset_pending`` goes to ``pclk`` through
``u_core_side_reset_sync``, which holds 1 in the APB reset, and the APB side
starts no request until it reads both that and the acknowledge low. Because
the core side's reset state falls only after ``ack`` has, a sample that shows
it low cannot come with a low ``ack`` from before the reset. Register
accesses take two ``clk`` and two ``pclk`` cycles more after a reset and
none more otherwise.

The raw ``apb_rst`` is part of that term so that ``pclk`` sees the APB reset
also while ``clk`` is stopped. ``rst`` and ``apb_rst`` rise at once with their
pins and fall on a ``clk`` edge at least two edges later, by when
``apb_reset_seen`` or ``reset_pending`` is already set, and
``reset_pending`` falls on a ``clk`` edge after the others. The term can dip
for an instant only where a new reset arrives exactly as ``reset_pending``
falls. A sample of that dip reads as the state before the new reset, and the
new reset holds the request back on the APB side through ``core_in_reset``
or ``prst``, so the dip does no harm. The proof of the bridge (``make bridge_proof``)
checks the handshake with both clocks, both resets and the APB master free,
and with any synchronizer allowed to take the old value of a changed input.
