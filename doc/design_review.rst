==========================
Hyrrokkin-LZ design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row below is a fault shown with such a
case, the fix that went into the plan, and the testbench run or flow run that
must cover it. Rows R1 to R13 come from the plan review, rows S1 and S2
from a second review of the changed architecture, row C1 from the review
of a change made during layout, rows F1 to F6 from the review of the
floorplan at eight lanes (outline, price region, bump lattice and hold
margin, run r04), and rows B1 to B8 from the review of the register port's
change for any clock ratio, which release 1.1 brought as a functional ECO
(run r09) and release 2.0 takes into the sources. B1 is the fault that
started the change. B2 and B3 came from the bridge's proof, and B4 to B8
from the review of the changed design. Rows G1 and G2 come from the review
of the 1 GHz grade (release 2.0), which changes the core clock and no
unit's pipeline. Rows M1 to M9 come from release 2.1: M1 to M3 were met
while the metal-only change was brought up, and M4 to M9 from the review of
the spare-cell plan and the register change, in which the plan's gates were
also evaluated against the patched RTL for all 2\ :sup:`19` values of their
inputs without a mismatch. Rows P1 to P5 come from the review of
the power change of release 2.2 (section Power of the specification),
which worked the plan's cases against the released RTL and Liberty views,
and rows V1 to V3 from an independent review of the specification, the
plan and the gated RTL, which ran its own bench with faults put into copies
of the RTL. That review found the enables of all 13 gates high in every
read and write cycle, and every capture of read data in the cycle after its
read. Rows K1 to K4 come from release 2.3: K1 is the fault that started it,
and K2 to K4 come from an independent review of the port gating and of the
SRAM clock branches that the new layout needed, which reran the clock-tree
stage on the same placement before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A short page after a full one finds the old page's roots, because a
       256-cycle clear of the head table outlasts the load of a 4-byte or
       1 KB page. A root of 5000 then gives a wrapped distance of 3192 and
       the walk follows old nodes.
     - high
     - 256 word-valid flops, cleared in one cycle at page start. A word with
       its flop clear reads as four empty roots.
     - bench run random (a 1-beat and a 1 KB page after full pages);
       netlist simulation from random SRAM contents (sign-off gatesim, not
       yet run)
   * - R2
     - The trailing node writes of a descent had no cycle. In a run of
       spaces, position 501 reads root 500 before 500's write lands and
       follows a stale link.
     - high
     - Trailing writes go in the next position's free bank cycles, and a
       read of a node with a held write is served from the walker's
       registers.
     - bench run matches (runs of 5 to 63 equal bytes, zero padding); the
       walker's assertion of one request per node bank per cycle
   * - R3
     - With ``m_tok_ready`` low the trace is gated off with ``m_tok_valid``
       high, and a core reset alone leaves ``m_tok_valid`` high through and
       after the reset.
     - high
     - Every clock gate's enable is forced on in reset. The minimum reset
       length covers the gate's latch and two edges.
     - bench run reset_core (``rst_n`` alone with the token port stalled);
       four-state simulation after reset (``make xprop_sim``)
   * - R4
     - An all-zero page ends in a taken match to the page end, and an empty
       chunk opened at the page end left ``m_tok_last`` without a beat. A
       zero-length page had the same fault.
     - medium
     - No chunk opens at the page end. ``m_tok_last`` marks the beat with the
       final token, and an empty page gives one beat with keep 2'b00.
     - bench runs edges (empty pages) and matches (all-zero page, pages
       ending in a taken match and in a short equal compare)
   * - R5
     - An APB access during a core reset alone either holds ``apb_pready``
       low for the whole reset or returns cleared data as valid.
     - medium
     - The core reset is synchronized into ``pclk``. Such an access ends at
       once with ``apb_pslverr`` and no effect.
     - bench run reset_core (read and write with ``rst_n`` falling in each
       cycle of the transfer)
   * - R6
     - The last two chunks of a page are priced and traced while the next
       page overwrites history rows 240 to 255, so their literal bytes are
       lost.
     - high
     - The literal byte travels in the match-list word and the choice word.
       Only the walker reads history.
     - bench runs backpressure (back-to-back pages with incompressible
       tails and token backpressure) and random
   * - R7
     - p = "abcdf" meets root 50 = "abcde" and then 30 = "abcdg". The old
       relink wrote p's node with a left link that was never read, and node
       50 left the tree.
     - high
     - p's own word is held in a register and written once when its descent
       ends.
     - bench run matches (descents that meet candidates on both sides)
   * - R8
     - A taken match wrote null into both pending links, so the candidate's
       subtrees left the tree and a later 40-byte match was found as a
       4-byte one.
     - medium
     - On a taken match or an all-equal compare to the page end, p takes the
       candidate's two links.
     - bench run matches (a taken match followed by a position that needs
       the candidate's subtree)
   * - R9
     - The floorplan columns left out the macro halos. The macro columns
       need 210.9 um against 190 um, and the 8.36 um choice macros sat in an
       8 um column.
     - medium
     - Macro columns are the macro width plus 4 um, and logic columns take
       the rest of the frozen width.
     - floorplan check in CI (``make check_targets``); run r01 and its
       picture
   * - R10
     - A clock tap at the register centroid (x about 210 um) gives a 614 um
       worst path and 317 to 379 ps of insertion against 350 ps.
     - medium
     - Tap at the die centre, 517 um worst path, 110 ps trunk and 220 ps
       tree.
     - insertion and skew report at every corner after the first clock tree
       run
   * - R11
     - The 120 um bound on walker-loop legs does not hold for T3 (about
       164 um), although timing still closes.
     - low
     - Bound of 170 um, capture and address registers at T0's face, nets to
       T1 to T3 on M6.
     - placed timing report of the walker loop at the slow corner (run
       r01: every leg meets 1.111 ns with over 100 ps to spare)
   * - R12
     - Hold multiplexers for 4,116 table bits, or about four hold buffers on
       each of 1,698 macro input pins, push the total past 50,000 instances.
     - low
     - One clock gate per table entry. Macro clock pins about 40 ps above
       the register leaves.
     - cell count by unit at the first synthesis (run r01); hold buffer
       count after the first clock tree run
   * - R13
     - A chunk cost bounded from its parts (1,048,320 for the all-literal
       path plus up to 8,366 for a match) does not fit 20 bits.
     - low
     - Chunk costs are 21 bits. A closer bound shows that no sum reaches
       past 1,048,320, which fits 20 bits, so the bench cannot tell the two
       widths apart. We keep 21 bits as margin.
     - bench run apb (a chunk priced with every table entry at 4095,
       compared with the model)
   * - S1
     - A core reset in mid-page is not seen by the DMA or the coder, since
       the streams mark only a page's end. The DMA's remaining beats splice
       into a new page, or the coder closes a cut page with the next page's
       last beat.
     - high
     - A core reset also aborts the page in the DMA and the coder. The DMA
       restarts at the page's first beat, and the coder discards tokens not
       closed by ``m_tok_last``.
     - bench run reset_core (reset during page input and while tokens
       leave, the page sent again and compared with the model)
   * - S2
     - A descent that ends at depth 16 needs four trailing node writes
       (S.right = c, c.right = null, G.left = null and p), where three were
       provided for.
     - high
     - Up to four trailing writes are held with their addresses under the
       forwarding check and written in cycles with no other access to their
       bank.
     - bench run matches (a page with such a descent, compared with the
       model); the walker's assertions
   * - C1
     - The plan asks for a clock trunk with double width and spacing on M6
       and M7. The kit's width tables jump from 0.032 um to 0.160 um and
       have no via for a wider clock wire, so a double-width rule was drawn
       at minimum width without the wider spacing.
     - low
     - The trunk's rule keeps the minimum width and doubles the spacing.
       Insertion delay stays within its budget (trunk about 92 ps against
       110 ps).
     - own clock report at every corner (``make clock_report``), run r03
   * - F1
     - Lanes 5 to 8 do no work. A position takes max(ceil(8 / lanes), 2)
       cycles, so four and eight lanes both price a chunk in 527 cycles,
       while the four extra lanes cost about 8,600 synthesized cells and
       double the sinks of the window and the price entries (18,600 against
       9,300).
     - high
     - None in the design. The planned size counts the synthesized netlist's
       cells, and eight lanes (45,865) are the value in the accepted range
       of 2 to 8 that comes nearest 50,000. The specification says that
       eight lanes buy no throughput and why.
     - lane table and routed counts in run r04; bench run workload
       (13.14 cycles per position)
   * - F2
     - Hold repair in ``shift`` padded the bridge crossings with up to
       800 ps of delay cells. With one scan clock on both trees, the D pins
       of the crossing registers read the gap between the APB and core
       trees as a 200 ps hold miss, although no D pin captures in
       ``shift``. The path from ``held_addr`` to ``held_rdata`` then had
       +68.0 ps against its 1.111 ns bound in ``func``, the design's worst.
     - medium
     - The shift constraints take no hold check from the registers of one
       side of the bridge to the D pins of the other, with the reason
       written. Scan hops end on SI pins and keep their checks.
     - sign-off slack and exceptions checks in both modes; hold-cell count
       and the crossing's setup slack in run r06
   * - F3
     - The integration notes gave the lattice's pitch and offset but not
       its position. The M7 straps moved with the lattice, so x = 14.66 um
       is now a VSS strap, and a tile that lands VDD bumps on the old
       lattice shorts the rails. The abstract shows the straps as pins and
       no bump sites.
     - medium
     - The integration notes give both lattice origins in die coordinates,
       and the hand-off carries the list of points, checked against the
       routed straps.
     - ``make handoff`` (bump list check)
   * - F4
     - The grid script started the VSS lattice at its origin plus 25 um
       without going back into the core, so its own list had 48 points and
       never checked the VSS column at x = 14.66 um, which sign-off feeds.
     - low
     - The script starts each lattice at its first site inside the core.
     - ``pdn.rpt`` lists 52 points; own check ``power_sources``
   * - F5
     - The plan quoted the grid script's share of tracks (M6 12.1%, M7
       23.1%), while the per-layer report on the routed layout, which the
       requirement asks for, counts via pads and spacing and gives about
       M6 12.8% and M7 25.8%.
     - low
     - The README and the specification quote the routed report.
     - own check ``track_share``
   * - F6
     - Hold is repaired to 10 ps, but the routed design keeps about 6 ps,
       and the margin that the engine tile needs was not stated in
       picoseconds.
     - low
     - The integration notes give the routed hold slack in both modes at FF
       and state that hold inside the block may read up to about 6 ps
       worse in a flat check of the tile. 10 ps stays the repair target.
     - sign-off slack at FF in both modes, run r06
   * - B1
     - With ``clk`` at 100 MHz against ``pclk`` at 250 MHz, an APB reset in
       mid-access drops the request for fewer core edges than the request
       synchronizer needs, and clears the acknowledge synchronizer. The
       next request meets the old acknowledge and takes the old response.
     - high
     - Each reset leaves its side waiting for the other: the core raises
       ``ack`` in either reset and lowers it only after a real sample of the
       request low, sees the APB reset through ``u_apb_rst_clk_sync``, and
       sends its reset state back to ``pclk``, where no request starts until
       that and ``ack`` read low.
     - bench run ``clock_ratio``, ``make bridge_proof`` (fails on 1.0's
       sources), proof of mutant 95 without bounds
   * - B2
     - A core reset that begins and ends between two ``pclk`` edges, with
       the core back out of reset and ``ack`` low before the next edge,
       lets the APB side start a request on copies taken before the reset.
       It drops the request with ``apb_pslverr`` at the next edge, but the
       core has seen it and serves it.
     - high
     - ``start`` is also held back by ``core_in_reset`` itself. Where that
       rises at the edge, the core is still in reset when the request
       arrives and never serves it.
     - ``make bridge_proof`` (``access_after_cut``)
   * - B3
     - The acknowledge and the core side's reset state reach ``pclk``
       through two synchronizers. If the acknowledge's one still shows the
       low from before a reset while the other already shows the release,
       the acknowledge that the reset raised answers the next request. Only
       the skew bound on crossings kept it apart.
     - medium
     - ``reset_pending`` keeps the core side's reset state high until the
       cycle after ``ack`` has fallen, so a released sample can never come
       with a stale low.
     - ``make bridge_proof`` with either synchronizer free to take the old
       value of a changed input
   * - B4
     - With the bus idle after an ERROR clear, ``presetn`` falls and the raw
       ``apb_rst`` reaches ``u_req_sync`` before a ``clk`` edge and ``ack``
       after it (55.4 against 64.4 ps on the routed layout at SS, a window
       of about 9 ps at every edge). The core then sees a request and no
       acknowledge and serves the held clear again, so an error set since
       is lost. A PRICE write that a core reset cut is applied after it.
     - high
     - The APB reset acts in ``clk`` through ``apb_reset_seen``, one flop
       that samples it, so ``ack`` and ``u_req_sync`` take it at the same
       edge. The raw ``apb_rst`` stays in the term sent to ``pclk`` for a
       stopped ``clk``.
     - ``make bridge_proof`` (``repeated_access``); the proof does not model
       separate arrival of one reset at two flops, which the single flop
       removes by construction
   * - B5
     - The final netlist of the ECO could not be proved equal to the new
       RTL in one step: the checker found no pairing of its registers with
       the new RTL's reference and ended undecided.
     - high
     - Two proofs: the final netlist against the synthesis of the new RTL,
       and that synthesis against the new RTL. A control, the release 1.0
       netlist against the new synthesis, is found to differ.
     - ``make equiv``; sign-off ``equiv`` and ``rtl``
   * - B6
     - The interface said the APB side sees the core released two ``pclk``
       edges after ``rst_n`` rises, but ``apb_pready`` and ``apb_pslverr``
       follow ``core_reset_seen``, which falls after the third edge, or the
       fourth where ``rst_n`` rises within a setup time of an edge. The
       same edge applies to the rule for ``rst_n`` falling.
     - low
     - The interface gives both windows with the extra edge.
     - bench run ``clock_ratio``
   * - B7
     - The interface said the core starts no access once a reset has
       reached it, but an access seen at the edge where the core first acts
       on the APB reset still starts.
     - low
     - The interface says that an access can start up to the second
       ``clk`` edge after ``presetn`` falls, and takes effect once.
     - ``make bridge_proof`` (``access_after_cut``, counted from that edge)
   * - B8
     - The specification called the term sent back to ``pclk`` glitch-free,
       but it can dip where a new reset arrives exactly as
       ``reset_pending`` falls.
     - low
     - None needed in the design: a sample of the dip reads as the state
       before the new reset, which holds the APB side back by itself. The
       specification and the crossing entry say so.
     - sign-off ``crossings`` (listed entry)
   * - G1
     - The pin placer places pins by the cells they connect to. For the
       netlist at 1.0 ns it moved 405 of the 463 signal pins along their
       edges (``apb_paddr[10]`` by 9.6 um), so the block no longer fits the
       engine row's tile.
     - high
     - The floorplan places every signal pin from a table of release 1.2's
       pins and fails on a port that the table misses.
     - ``make handoff_compare`` against release 1.2 (fails on any change of
       pins, pin order, outline or bumps), runs r13 and r16
   * - G2
     - The locked bench's ``clock_ratio`` run drives the core clock at most
       at 900 MHz, so none of its accesses meets the register port at the
       new 1 GHz rating against ``pclk``.
     - low
     - None in the bench, which is locked. A patch on a copy of it runs
       the ``clock_ratio`` phases at 1000 ps in place of 1112 ps, with the
       resets cut into accesses as before. Every other run applies
       1.000 ns against 250 MHz on ``pclk``, and the bridge proof bounds
       neither clock.
     - ``make clock_ratio_1ghz`` (four seeds, and a control on the 1.0
       bridge that must fail), run r19; bench runs ``apb``,
       ``reset_core`` and ``reset_apb``; ``make bridge_proof``
   * - M1
     - A tap on a register's own output net changes that net's wires. In
       the first base the QN net of ``u_page_in.ready_q`` ran on M6 from
       x = 63.9 to 100.4 um, and that of ``u_apb_regs.held_addr[8]`` on M6
       and M7, so routing either again on M2 to M5 changes the frozen
       layers.
     - high
     - The ECO taps a copy of the signal behind a buffer or inverter of the
       base whose net stays below M6, with a spare inverter where the copy
       is inverted, and fails on a changed net that has a shape on V5 to M7.
     - ``make metal_eco`` (first seen failing on these two nets), splice
       check and sign-off ``frozen``, run r21
   * - M2
     - The locked bench expects STATUS to read 0 when the block is idle and
       1 when busy, and ID 0x4C5A_0001. With the change an idle block reads
       0x4.
     - medium
     - The bench changes are a patch in ``eco/`` on a copy of the bench. It
       checks bits 1 and 2 exactly where the port holds its value through
       the access, and its status run sets up each state and fails if it
       does not reach it.
     - patched bench, all runs and the status run; the control on the base
       RTL fails at the first ID read; run r21
   * - M3
     - The bridge proof's register map expects ID 0x4C5A_0001, so the proof
       on the patched RTL failed with ``wrong_answer`` after 30 steps.
     - low
     - The proof harness is patched with the new ID and ports.
     - ``make eco_bridge_proof``, run r21
   * - M4
     - A grid point on tree bank T3 (200.16, 52.38) should move 3 um west
       into the channel between T2 and T3, whose free span ends at
       198.288 um. The site search rounded up past the span's end, so all
       five groups of that column went 22.7 um east, the channel got none,
       and the grid left cells 30.3 um from a group, not 25 um.
     - medium
     - The search rounds down where the rounded site would leave the span.
     - ``make spare_reach`` and the group list of the spare stage, run r20
   * - M5
     - The reach is measured in a straight line, but a metal-only route
       cannot cross a tree bank. A cell in the channel between T2 and T3 at
       (196.8, 82.2) was 26.3 um from a group across T2 and about 67 um
       from one by any route. The first chain's hops ran 73.9 and 71.4 um
       routed against 42.0 and 38.0 um straight.
     - medium
     - With M4's fix every channel beside a tree bank holds its own groups,
       one per grid row. The check stays a straight-line measure, as the
       specification states, and the timing of each change is judged on its
       routed wires.
     - ``make spare_reach``; sign-off ``slack`` on the ECO, run r21. Open in
       part: the check does not measure routed distance.
   * - M6
     - A net with a shape on V5 to M7 can neither gain nor lose a pin,
       since the ECO routes every changed net again below M6. On the base,
       601 of 11,836 register outputs have such a net and no copy below M6
       (``u_trace.state[2]``, 518 price-table entries), and 2,938 registers
       have such a D net.
     - medium
     - None in this release. The specification lists the limit. The fix is
       to keep a changed net's wires and route only the new branch below
       M6.
     - ``make metal_eco`` fails on such a net. Open.
   * - M7
     - Every spare flop is clocked by ``clk``, so no metal-only change can
       add a register on ``pclk``: moving a spare flop's clock changes the
       clock tree, which the ECO keeps.
     - low
     - None. The specification says that a change in the APB half of the
       register port cannot use a spare flop.
     - Open, stated in the specification.
   * - M8
     - The first STATUS read after a core reset could be read two ways: the
       access may start while ``s_axis_tready`` is still low and end after
       it rose.
     - low
     - The interface says that every access that ends without
       ``apb_pslverr`` after a core reset reads bit 2 as 1 on an idle block,
       and that bit 0 counts a waiting beat and bit 2 is 1 while an
       oversized page's rest is discarded.
     - patched bench runs ``reset_core`` and ``status``, run r21
   * - M9
     - The interface gave only revision 2's STATUS, while the base, which
       ``make signoff`` also signs off, reads bits 1 and 2 as 0.
     - low
     - The interface gives both revisions.
     - locked bench on the base, run r20
   * - P1
     - The wrapper's gate (ICGx1) drives a 25 fF macro clock pin with about
       291 ps of slew at SS and 187 ps at TT, above the macro's 227 ps. Its
       141 ps at SS also removes the SRAM clock lead, so the 72 history and
       head-table data pins with under 10 ps of hold lose their margin, and
       a macro on a leaf net reaches about 406 ps of insertion. The tree
       step that hung SRAM clock buffers looked for pins A and Y, which a
       gate lacks, and a buffer hung below the gate would feed the macro
       from an ungated net without an error.
     - high
     - A clock buffer behind each gate drives the macro pin. The tree hangs
       the gate's clock input so that the pin keeps its lead, and moves
       only the gate's input. The clock report gives each macro's lead,
       insertion and clock-pin slew at every corner, and fails where a
       macro clock pin has no gate on its path.
     - ``make clock_report`` after the tree and on the final layout (it
       failed on release 2.1's layout: 13 macro clock pins without a gate);
       sign-off ``slack``, ``electrical`` and ``clocks``
   * - P2
     - The plan's estimate of 35 mW did not follow from its own terms. The
       fixed part is about 26.5 mW (cells 11.9, estimates 12.6, leakage
       1.7), and the RTL's mean ce duty is about 0.09, which gives about
       30 mW.
     - low
     - The estimate is 30 to 37 mW. The goal of 40.0 mW stands.
     - ``make power_breakdown`` before (run r24) and after the change
   * - P3
     - The macro models drive X on an edge with ``ce`` low, which is how
       the rule that read data is valid only in the cycle after a read was
       checked. Behind a gate there is no such edge, so a capture moved one
       cycle late (for example the list word in the price engine) would
       pass every test.
     - medium
     - The rule stays, checked by an assertion at each unit's capture of
       read data.
     - the capture assertions, each seen to fail on a capture moved one
       cycle late (``make gate_controls``); mutants
   * - P4
     - ID keeps 0x4C5A_0002 on a new base while the interface said that
       the revision counts metal revisions, so a later metal fix on 2.1
       and one on 2.2 would read the same value.
     - low
     - The interface defines the revision as that of the register set.
       The integration notes say that 2.1 and 2.2 read the same ID and how
       the two tiles are told apart.
     - interface and integration notes; the locked bench's ID read
   * - P5
     - The ECO configuration includes the locked limits, so release 2.1's
       ECO layout at 61.5 mW would fail the new power goal, and its
       patches no longer apply once folded into ``rtl/``.
     - low
     - The ECO form leaves main with release 2.2. Release 2.1 keeps it at
       its commit.
     - ``make signoff`` and CI at the release commit
   * - V1
     - Two capture assertions could never fail: the engine's checked its
       own request register and the trace's its own state sequence, not
       the macro behind the read mux. With the trace's two choice-buffer
       reads swapped, or the engine reading the other match list, every
       assertion held and all three pages of the review's bench decoded
       wrong, where 2.1's macro models gave X tokens by the first beat. A
       gated clock held high through a run of accesses also passed
       ``a_gate_open``.
     - medium
     - ``a_list_read_data`` and ``a_choice_read_data`` check that the
       buffer on each read mux was read in the cycle before, and
       ``a_gate_low`` that the gated clock is low before every edge. An
       X model of idle read data was not taken, since the RTL may hold no
       simulation-only code.
     - ``make gate_controls``: ``list_read_swapped``,
       ``choice_read_swapped`` and ``gate_stuck_high`` fail on their
       assertions
   * - V2
     - Forcing the SRAM gates on in reset, as every other gate is, clocks
       all 13 macros in every reset cycle, 35 mW while the core is held in
       reset, for no effect: no flop sits behind the gate and every ce
       register is cleared in reset.
     - low
     - The SRAM gates are not forced on in reset, and the specification
       says why.
     - ``a_gate_closed``, active in reset, in the bench's ``reset_core``
       run; the four-state run
   * - V3
     - The specification put 29.6 mW within the plan's 30 to 37 mW, left
       the price window's gate out of the gate list, and said that a macro
       sees an edge exactly in its ce cycles, which reset and test did not
       bear out.
     - low
     - The text is corrected.
     - none beyond the text
   * - K1
     - ``s_axis_tready`` and ``m_tok_valid`` were flops cleared only by
       the synchronous reset, the trace's on its gated clock, so they
       stayed high after ``rst_n`` fell until a ``clk`` edge. With ``clk``
       stopped through a reset, a held token beat was still offered at the
       first edges after restart, while the coder had already left reset
       with ``rst_n``, and a DMA beat counted as accepted was dropped.
     - high
     - Both ports are gated with ``rst`` from ``u_core_rst_sync``, which
       rises as ``rst_n`` falls. STATUS bits 1 and 2 read the gated ports.
     - the locked bench's port monitor and its ``reset_core`` run with
       ``clk`` stopped; the four-state run's checks through both resets
   * - K2
     - The asynchronous drop runs through the synchronizer's clear arc,
       which the timer does not follow by default, so no check timed it and
       the timing models carry no arc for it. On the routed layout it takes
       376 ps to ``s_axis_tready`` and 433 ps to ``m_tok_valid`` at SS: a
       coder that counted a handshake at an edge 300 ps after ``rst_n``
       fell would close a page that the DMA then sends again.
     - medium
     - The interface bounds the drop at 1 ns after ``rst_n`` falls, the
       integration notes say that a DMA or coder on the core reset takes no
       transfer while ``rst_n`` is low, and an own check times the drop
       with the clear arcs in.
     - ``make reset_ports`` at every corner, in ``make signoff``; seen
       failing on release 2.2's layout (no path through the clear)
   * - K3
     - About 35 to 50 ps of each SRAM branch is wire, which does not speed
       up at FF, while the register tree is nearly all cells, so the leads
       fall from 47 to 70 ps at SS to 27 to 49 ps at FF. Before repair 37
       macro inputs fail hold at FF (``u_history.bank_addr[1][0]`` at
       -7.7 ps), and the repair puts a hold buffer on 86 of the 1,711
       macro input pins, where the gates hung on the tap net needed none.
     - medium
     - None in the layout: the tap net cost the insertion limit, and a
       buffer for each gate or one for all were worse (specification,
       Core clock tree). The 86 cells are 0.2% of the instances against
       the plan's risk of about four a pin, and hold is signed off. The
       specification gives the count and the cause.
     - run r33: hold buffers on macro inputs counted on the final layout,
       and sign-off's hold at FF
   * - K4
     - The clock-tree stage judges the SRAM lead at SS only, on the
       placement estimate, and the leads at FF are 21 ps lower on every
       macro, so the stage passes leads that cost hold buffers.
     - low
     - None beyond K3: the lead at SS bounds the setup side, and the
       buffers that a short lead at FF costs are counted in the run record
       rather than prevented.
     - run r33
