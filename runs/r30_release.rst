r30: release 2.2.1
==================

Release 2.2.1 is commit 278834f: release 2.2's layout with hand-off SDC of
plain commands, its read-back and controls, and paths printed relative to
the checkout.

Fresh clone
-----------

On a fresh clone of 278834f, with an empty build folder and an empty HOME,
``make signoff THREADS=8 SIGNOFF_THREADS=8`` rebuilt the layout byte for
byte as runs r26 and r28 (final DEF MD5 60bb8572...), proved the routed
netlist equal to the RTL, passed every own check, and the sign-off gave::

   PASS  slack        42 of 42 items passed, 482 s
   PASS  power        4 of 4 items passed, 602 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

in 20 minutes, with the figures of r26 (setup +35.4 ps, hold +8.3 ps,
28.758 mW). The lock is not applicable in a clone. An earlier clone of
1e03d60 with four threads gave the same layout and verdict.

Then, in the same clone:

``make handoff THREADS=8`` built every view and passed every earlier check
(models within 2 ps of the layout at both corners, GDS, abstract and pins,
bumps), wrote both SDC files byte for byte as in the checkout, and failed
on the read-back, as in run r29::

   func   slow     setup WNS           33.40      35.39     -1.98       ok
   func   slow     hold WNS            21.11      20.93     +0.18       ok
   func   typical  setup WNS           156.76     160.32    -3.56       FAIL
   FAIL handoff_sdc_readback: 43 figures differ by more than 2 ps, 0 other faults
   FAIL handoff: handoff_sdc_readback

``make handoff_sdc_readback HANDOFF_READBACK_PARASITICS=signoff``::

   FAIL handoff_sdc_readback: 18 figures differ by more than 2 ps, 0 other faults

with every ``func`` figure within 1.57 ps and the 18 failures in
``shift``, where the kit's clock gate view leaves the registers below the
gates untimed.

``make handoff_sdc_controls``::

   base: exit 0, PASS handoff_sdc_readback: every figure within 2 ps of sign-off
   copied: exit 1, FAIL handoff_sdc_readback: 0 figures differ by more than 2 ps, 1 other faults
     FAIL func slow: not plain SDC in hyrrokkin_lz_func.sdc: invalid command name "source"
   budget: exit 1, FAIL handoff_sdc_readback: 1 figures differ by more than 2 ps, 0 other faults
     func  slow    page_input setup    75.33      86.81     -11.49      FAIL
   PASS handoff_sdc_controls: the unchanged SDC passes, the copied SDC and the moved budget fail

``make handoff_compare`` against 2.2's views, built by ``make handoff`` in
a clone of 4fcd64c, with ``HANDOFF_CHANGED_ARCS=``, ``HANDOFF_ARC_LIMIT=0``
and every layout view named in ``HANDOFF_SAME_FILES``::

   abstract: 465 pins, 0 differ; pin order same; size same; obstructions same
   outline: ( 0 0 ) ( 328320 205200 ) at 1000 units a micron, same
   pins: 465 in the DEF, 0 differ; pin order same
   bump list: same
   slow model: 890 arcs, 890 timing groups of 463 pins; 890 within 0 ps, 0 over, ...
   fast model: 890 arcs, 890 timing groups of 463 pins; 890 within 0 ps, 0 over, ...
   files: 11 byte for byte the same, 2 differ: hyrrokkin_lz_func.sdc hyrrokkin_lz_shift.sdc, 0 in one folder only; hyrrokkin_lz.gds counted the same, differing only in the dates of its library and structure headers
   PASS handoff_compare: report in build/handoff/reports/compare.rpt

The database, DEF, netlist, abstract, the three SPEF, both models and the
bump list are byte for byte 2.2's, the GDS too apart from its header dates,
and only the two SDC files changed. None of the make output of these steps
holds a path outside the checkout.

CI
--

``.ci/run`` on a clean clone of 278834f with an empty HOME passed in 343 s.
CI runs the same parts as in release 2.2.

Release bars
------------

``signoff run signoff/hyrrokkin_lz.toml --release -j 8`` at 278834f, in the
project checkout, with the read-back's row in ``signoff/pending`` (a row of
the project's own, which the command does not judge)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 687 s
   PASS  power        4 of 4 items passed, 712 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The sign-off passes; the hand-off read-back, which is the project's own
check of the views and not part of sign-off, stays open as listed.

Not run
-------

No DRC draws beyond sign-off's own on this release, since the layout is
r26's, whose twenty draws are run r27. The drop reports of 2.2's views were
not built in its clone (they need a sign-off run there), so the compare of
those two reports is left out; the drop itself is r26's. No other timer than
the sign-off one reads the hand-off SDC.
