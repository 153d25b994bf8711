r34: release 2.3 from a fresh clone, and DRC draws on its layout
=================================================================

Cause
-----

Release 2.3 must rebuild from its own commit, and sign-off's DRC check
draws only 139 of the die's 693 windows in each run.

Fresh clone
-----------

A clone of the release commit 2d590dd with an empty ``build/`` and HOME,
``make signoff THREADS=8 SIGNOFF_THREADS=8`` and then ``make handoff``,
68 minutes beside four DRC draws and the CI run::

   signoff_checks: all passed
   PASS  record       16 of 16 items passed
   figures: ... synth_cells=46242 ... power_mw=29.114 ... setup_slack_ns=0.068585 hold_slack_ns=0.0055
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS handoff: every view read back

The lock check does not apply in a clone. The final DEF is byte for byte
r33's (MD5 e8c4c6e3...), and so are the netlist, abstract, DEF view, both
timing models and both hand-off SDC files; the SPEF differ only in their
``*DATE`` line and the GDS in its header dates. Every line of the SDC
read-back equals r33's. ``make reset_ports`` passed there at every corner
with r33's figures.

CI
--

``.ci/run`` on a clean clone of e24c9e7 with an empty HOME passed in
1,123 s (``ci: all checks passed``), with the machine loaded by the clone's
sign-off and the draws. The commits after it touch only ``README.md``,
``doc/`` and ``runs/``.

Release bars
------------

``signoff run signoff/hyrrokkin_lz.toml --release -j 8 --out
build/signoff_release`` in the checkout at 74c1dcf, on the same layout::

   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` on a clean clone of 74c1dcf with an empty HOME passed in 542 s.

DRC draws
---------

``make drc_seeds`` ran the drc check alone with seeds 2 to 17 on r33's
layout, four draws side by side with three threads each (18 to 31 minutes
a draw on the loaded machine), and ``make
drc_windows`` counted the windows that r33's sign-off run and the draws
checked between them. Every draw passed with no violation (the stock
markers lie in rules that stock blocks break too, which the command does
not judge)::

   run                                      files named   new so far
   build/signoff/hyrrokkin_lz                 139   139   139    139
   build/drc_seeds/seed_2                     139   139    65    204
   build/drc_seeds/seed_5                     139   139    30    296
   build/drc_seeds/seed_9                     139   139    10    353
   build/drc_seeds/seed_13                    139   139     9    397
   build/drc_seeds/seed_17                    139   139    10    442

   drc_windows: 17 runs checked 442 of 693 windows (64%)

The other 251 windows were not checked, and the draws were stopped there:
the last eight added 9 to 15 windows each, because the draw favours
windows with much layout. Release 2.2's layout had 440 windows checked by
20 runs (r27).

Not done here: the SRAM figures rest on typical-only views and the
specification's estimates, so power and drop are estimates, and the
fakeram macros are black boxes in DRC and LVS.
