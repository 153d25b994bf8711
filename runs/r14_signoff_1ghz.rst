r14: whole sign-off at 1.000 ns, pins from release 1.2
======================================================

Run
---

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 1a2eb1e rebuilt
the layout with the pins of release 1.2 (run r13's fix), proved the routed
netlist equal to the RTL, ran the own checks, all passing, and the whole
sign-off command in ``func`` and ``shift`` at the SS, TT and FF corners.
The flow took three minutes to the GDS and the sign-off command 20.

Sign-off report, short excerpt::

   PASS  slack        42 of 42 items passed, 560 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1038 s
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1215 s
   figures: ... power_mw=61.226 period_ns=1 setup_slack_ns=0.076438 hold_slack_ns=0.006496
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The worst setup path runs from the cost window (``u_price_engine.window[0]``)
into the offer sum of lane 4, +76.4 ps at SS. The worst hold path, +6.5 ps at
FF in both modes, ends on a write data pin of history bank 2, from the page
input register. At global route the flow read +52.3 ps of setup and 19
tracks of overflow, and after the ECO stage +66.5 ps and +10.1 ps of hold.

Failure
-------

``make handoff`` failed its read-back at the slow corner: the timing model
of ``scan_out`` against ``pclk`` was 2.25 ps (late) and 2.66 ps (early) off
the layout, over the 2 ps allowed. Hold repair had ended chain 2's output
path in four HB4xp67 delay cells, the last of them driving the port. The
delay of so weak a cell bends with its load, and the model interpolates
linearly between load points 2.88 fF apart.

Fix
---

The ECO stage now gives every output port that a delay cell drives a BUFx2
after the delay cells. That is one port here, ``scan_out[2]``, and the model
is then within 0.32 ps (late) and 1.11 ps (early) of the layout. Run r16 is
that layout.
