r32: release 2.2.2
==================

Release 2.2.2 is commit dbcb88c: release 2.2's layout with the SPEF,
timing models and timing reports from sign-off's extraction, and the
hand-off SDC read back in both modes with the clock gates timed.

Fresh clone
-----------

On a fresh clone of dbcb88c, with an empty build folder and an empty HOME,
``make signoff THREADS=8 SIGNOFF_THREADS=8`` rebuilt the layout byte for
byte as runs r26, r28 and r30 (final DEF MD5 60bb8572...), proved the
routed netlist equal to the RTL, passed every own check, and the sign-off
gave::

   PASS  slack        42 of 42 items passed, 550 s
   PASS  power        4 of 4 items passed, 743 s
   PASS  drc          3 of 3 items passed, 990 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

in 21.5 minutes, with the figures of r26. The lock is not applicable in a
clone. A trial clone of a8a7d5c, whose flow files are the same, gave the
same layout, verdict, models and SDC files.

Then, in the same clone, ``make handoff THREADS=8`` (100 s)::

   PASS handoff_readback_slow: model within 2.0 ps of the layout in every port group and clock (least period within 5.0 ps)
   PASS handoff_readback_fast: model within 2.0 ps of the layout in every port group and clock (least period within 5.0 ps)
   PASS handoff_gds: hyrrokkin_lz is the only top cell, on the die, with shapes on 7 metals
   PASS handoff_views_check: every view present, pins and blockages true to the DEF
   PASS power_sources: 24 VDD and 28 VSS points on the M7 straps, 50 um lattice, VSS offset 25 um
   PASS handoff_parasitics: sign-off's extraction, on the netlist that it annotates
   PASS handoff_sdc_readback: every figure within 2 ps of sign-off
   PASS handoff: every view read back

with read-back lines such as::

   func   slow     setup endpoints     25799      25799     -           ok
   func   slow     setup WNS           35.39      35.39     +0.00       ok
   func   fast     hold WNS            8.31       8.31      +0.00       ok
   shift  slow     setup endpoints     25694      25694     -           ok
   shift  slow     hold WNS            20.93      20.93     +0.00       ok

The read-back report is line for line that of run r31 in the checkout, and
the netlist, DEF, abstract, both models and both SDC files are byte for
byte those of the checkout. The SPEF differ from the checkout's only in
the date line that sign-off's extraction writes.

``make handoff_sdc_controls`` and ``make handoff_parasitics_controls``
passed with the lines of run r31: the unchanged SDC passes in both modes;
the copied SDC (``invalid command name "source"``), the budget moved by
10 ps (``page_input`` setup -11.49 ps) and ``shift`` with the kit's gate
view (18,764 setup endpoints untimed) fail; so do another layout's run
(``sign-off's report is of another layout``), a renamed net (left over in
the comparison, a read message in the timer) and a missing net (a loaded
driver without parasitics).

``make handoff_compare`` against 2.2.1's views of run r30, with
``HANDOFF_CHANGED_ARCS=flow/handoff_changed_arcs_parasitics.txt``,
``HANDOFF_ARC_LIMIT=0`` and the database, DEF, GDS, netlist, abstract and
bumps in ``HANDOFF_SAME_FILES``::

   slow model: 890 arcs, 890 timing groups of 463 pins; 0 within 0 ps, 0 over, 890 listed as changed, ...
   fast model: 890 arcs, 890 timing groups of 463 pins; 0 within 0 ps, 0 over, 890 listed as changed, ...
   files: 6 byte for byte the same, 7 differ: hyrrokkin_lz_fast.lib hyrrokkin_lz_fast.spef hyrrokkin_lz_func.sdc hyrrokkin_lz_shift.sdc hyrrokkin_lz_slow.lib hyrrokkin_lz_slow.spef hyrrokkin_lz_typical.spef, ...
   PASS handoff_compare: report in build/handoff/reports/compare.rpt

with each cause's largest change as in run r31. None of the make output
of these steps holds a path outside the clone.

CI
--

``.ci/run`` on a clean clone of dbcb88c with an empty HOME passed in
379 s, beside the fresh clone's sign-off. CI runs the same parts as in
release 2.2.

Release bars
------------

``signoff run signoff/hyrrokkin_lz.toml --release -j 8`` at dbcb88c, in
the project checkout, with nothing in ``signoff/pending``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 586 s
   PASS  power        4 of 4 items passed, 596 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

in 18 minutes.

Not run
-------

No DRC draws beyond sign-off's own, since the layout is r26's, whose
twenty draws are run r27. No timer other than the one that sign-off runs
reads the views. The drop reports are sign-off's of each run and were not
compared between releases.
