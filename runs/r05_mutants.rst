r05: mutant survivors at eight lanes
====================================

With ``PRICE_LANES`` at 8, the mutants check of the sign-off command on
commit caa0352 left six survivors, three of the 30 mutants drawn over all
modules and three of the 20 in control logic. The bars (26 and 14) were met,
but no survivor had a test or a proof behind it. Three of them change the
outputs under inputs that no bench page gave, so each got a page. The other
three change no output, and we prove that with ``make mutant_proofs``. The
r03 survivor 30, a lost reset of the lanes' issue stage, is no longer drawn
at eight lanes.

Command of both runs, each with its own folder::

   signoff run signoff/hyrrokkin_lz.toml --only lock,design,bench,coverage,mutants \
       -j 4 --out build/runs/NAME

Survivors before, on caa0352 (``func8``)::

   PASS  mutants      2 of 2 items passed, 740 s
     note: survivor 0 (all): rtl/lz_price_lane.sv:59: 'cand_length > LEN_BITS'(cand_remaining)'
           stuck at 0, in the logic of u_price_engine.g_lane[2].g_used.u_lane.cut_length
     note: survivor 10 (all): rtl/lz_hash_head.sv:61: u_hash_head.word_q[29] stuck at 0 ...
     note: survivor 23 (all): rtl/lz_price_engine.sv:340: ...g_lane[5].g_used.u_lane.offer_cost[0]
           stuck at 0 ...
     note: survivor 95 (control): rtl/lz_apb_regs.sv:63: 'req & ack_synced' inverted ...
     note: survivor 98 (control): rtl/lz_tree_walker.sv:429: u_tree_walker.push_valid[1]
           stuck at 1 ... in the logic of u_tree_walker.held_right
     note: survivor 108 (control): rtl/lz_match_collect.sv:157: u_match_collect.fill_open_next
           stuck at 0 ...

New tests
---------

Mutant 98 writes the held smaller-owner word's right link in every cycle, so
the link that an equal-to-end end hands over is lost when the next position
starts its descent in the following cycle. The matches run now ends with a
page built from the relinking rules. A 100-byte block whose key comes back
20 bytes on is copied once as a taken match, so the copy's node keeps the
later key (block + 20) as its left link. A smaller string under the same key
then goes above the copy, and the page ends with the block's first 40
bytes. That position ends equal to the page end at the copy, and the
smaller string's right link takes the copy's left link. The position 20
bytes on opens the page's last chunk and can reach block + 20 only through
that link. The bench checks in the model that it takes the 20-byte match,
and the mutant sends a literal and a 19-byte match instead.

Mutant 23 clears bit 0 of lane 5's offer cost. With the default prices every
cost is even, and with random prices ties are rare, so the apb run now
prices a mixed page with free matches and literals at 4,095, where parses
tie often. Mutant 0 stops lane 2 from cutting candidate 3 to the chunk end,
so it reads a stale window entry past the end. The apb run now prices a page
of a low-byte chunk and a high-byte chunk whose last 30 positions copy an
earlier string of it, with longer matches cheaper, low bytes at 1 and high
bytes at 4,095. The bench checks in the model that the high chunk ends on a
match cut to 30 bytes.

Proofs
------

``make mutant_proofs`` writes the mutated copy of the unit into
``build/mutant_proofs``, builds a miter of the original and the copy with a
harness of ``tests/mutant_proofs`` and decides it from a start of zeros with
every reset asserted (``tools/README.rst`` has the details).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Harness
     - Claim
     - Time
   * - 10
     - hash and head, with the head table modeled
     - bit 29 is a zero bit of slot 1 and never reaches a root
     - 3 s
   * - 95
     - APB slave, bridge and reset synchronizers
     - the response keeps the error captured at the acknowledge, while the
       clocks keep 3 or 4 core edges per pclk edge and both resets last 16 ns
     - 46 s
   * - 108
     - walker and both collectors
     - an open chunk never sits in a full buffer, so the first term never
       decides col_ready
     - 2 s

Each harness also runs a control mutant that changes an output, and all
three controls were found to differ (a cleared position bit in the head
word, a lost error response, and col_ready taken from the wrong buffer). A
proof with a 2-second budget ended undecided, and ``make mutant_proofs``
failed on it.

Without the timing bounds, the proof of 95 finds a real difference. With a
core clock slower than pclk, an APB reset can leave an acknowledge that
answers the next request, and the core then rewrites ``held_error`` under a
held response. The specification's clocks rule that out, and the bench
cannot slow the core clock, so 95 stays a survivor of the sign-off check.

Results
-------

The same command on b170973 (``mut_final``), whose bench is that of
4643978::

   PASS  bench        14 of 14 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 570 s
     all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
     control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 2 set aside)
     note: survivor 10 (all): rtl/lz_hash_head.sv:61: ...
     note: survivor 95 (control): rtl/lz_apb_regs.sv:63: ...
     note: survivor 108 (control): rtl/lz_match_collect.sv:157: ...

Mutants 0 and 23 are now caught by the apb run and 98 by the matches run.
No other verdict of the draw changed.

=============================  ================  ================
Figure                         before (func8)    after (mut_final)
=============================  ================  ================
caught, all modules            27 of 30          29 of 30
caught, control logic          17 of 20          18 of 20
survivors proved equal         none              10, 108, 95 (1)
line and branch coverage       99.81%, 99.35%    99.81%, 99.35%
bench, simulated time          2,204 us          2,256 us
bench, wall time of ten runs   21.4 s            22.3 s
=============================  ================  ================

(1) under the clock ratio and reset length of the specification. The wall
times are the sums over the ten run logs, against the 40 s the bench may
take.

What was not done
-----------------

* The sign-off check still lists 10, 95 and 108 as survivors, since its own
  proof did not show them equivalent. The counts above are its counts.
* The proofs start every register from zero. Registers without a reset
  (held address and data, the head table contents) are not given arbitrary
  equal start values.
* In the walker and collector proof the walker's inputs are free, which
  covers the real history and head table. The node and match-list macros
  are cut, so list read data is not compared.
* No gate-level simulation was run, and the layout was not touched.
