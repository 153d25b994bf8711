r18: release 2.0
================

Release 2.0 is commit 9b61d22, the 1 GHz grade of the engine in the same
tile. Its layout is run r16's, and its sign-off figures are those that r16
recorded in ``runs/signoff.csv``.

What 2.0 changes from 1.2
-------------------------

* The core clock is 1.000 ns, and so is every bound on a crossing or a
  reset. Every other target of the specification stands.
* The register port's change for any clock ratio is in ``rtl/``, ``tb/``
  and ``tests/``, and ``tb/`` equals the locked bench. The patches, the
  second configuration and the functional ECO stage of 1.1 and 1.2 are
  gone; the bridge proof's control rebuilds the 1.0 bridge by a reverse
  patch.
* The block is synthesized, placed and routed anew at 1.000 ns with no RTL
  change. The outline, the 465 pins and their order, and the bump list
  compare equal to 1.2's, since the floorplan places the pins from a table
  of 1.2's pins.
* The ECO stage gives an output port that hold repair left behind delay
  cells a buffer of its own, so the hand-off models stay within 2 ps of the
  layout.

Release sign-off
----------------

``signoff run signoff/hyrrokkin_lz.toml --release -j 8`` on 9b61d22 in the
project's checkout, on the build of r16, whose layout the rebuild below
matches byte for byte::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1160 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The run took 1,169 s (19.5 minutes).

Rebuild from a clean checkout
-----------------------------

A fresh clone of 32d6056, whose layout and sign-off inputs 9b61d22 keeps
unchanged (the later commit only orders the DRC draws' report), with an
empty build folder and an empty HOME, ran ``make signoff THREADS=8
SIGNOFF_THREADS=3 SIGNOFF_ARGS=--release`` on this machine (15 cores),
beside the four three-thread loops of DRC draws of r17. Its final DEF is
byte for byte r16's. It proved the routed netlist equal to the RTL, ran the
own checks, all passing, and the release sign-off, in 2,973 s (50
minutes)::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_position=13.14 synth_cells=45949 ... power_mw=61.226
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The lock check is not applicable outside the project's checkout, which
holds the lock folder; the checkout's run above compares it.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 9108e26 with an empty HOME, with
``CI_JOBS=2 THREADS=2`` beside the DRC draws, passed in 951 s (``ci: all
checks passed``). On a clean clone of 468f025
with an empty HOME and the default settings (``CI_JOBS=4``, four threads),
with nothing else running, it passed in 535 s (8.9 minutes).

Hand-off
--------

``make handoff`` on r16's layout built every view and read each back (PASS),
and ``make handoff_compare HANDOFF_REFERENCE=...`` against release 1.2's
views passed: outline, pins, pin order, abstract and bumps equal, and all
890 arcs of each model listed as moved by the grade, with their changes in
the compare's report. The integration notes give the port groups.

What was not run or stays open: the DRC deck checked 393 of the 693
windows over fourteen draws (r17), the fakeram macros are black boxes in
DRC and LVS, power and drop rest on the macros' estimated power, and the
``clock_ratio`` bench run reaches 900 MHz on ``clk``, not 1 GHz (review row
G2). Nothing stands in ``signoff/pending``.
