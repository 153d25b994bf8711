r23: release 2.1
================

Release 2.1 is commit 8061615: the base of run r20 with its spare cells and
the metal-only ECO of run r21 on it.

Fresh clone
-----------

``make signoff THREADS=4 SIGNOFF_THREADS=4 SIGNOFF_ARGS=--release`` on a
fresh clone of 8061615, with an empty build folder and an empty HOME,
rebuilt the base and the ECO. Both final DEFs came out byte for byte those
of runs r20 and r21 (the base's MD5 82c48302..., the ECO's 2be5ed08...).
Every own check passed on both, and the base's sign-off gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

in 57 minutes with four threads beside the DRC draws of run r22. The ECO's
sign-off then stopped with ``No space left on device`` when those draws
filled the disk. Once their layout copies were removed, the same command in
the clone gave::

   PASS  frozen       10 of 10 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults

in 19 minutes. The lock is not applicable in a clone, which has no lock
folder beside it.

Release bars in the checkout
----------------------------

``signoff run --release -j 8`` on each configuration at 8061615, in the
project checkout::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 132 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, faults

Figures, the same in every run: setup +68.6 ps (base) and +71.9 ps (ECO) at
SS, hold +9.0 ps at FF, drop 2.66% / 2.67%, power 61.5 mW, 13.14 cycles per
position.

Hand-off
--------

``make handoff`` and ``make eco_handoff`` built and read back every view of
the base and of the ECO (PASS), and ``make eco_handoff_compare`` found the
ECO's tile equal to the base's with only ``m_tok_valid``'s clock to output
moved (run r21). The views of the ECO are the ones that ship.

CI
--

A clean clone of 8d64054 ran ``.ci/run`` with an empty HOME in 670 s, with
the ECO's bench, coverage and mutants, its proofs and the ECO stage with its
equivalence proof among the parts.

Not run or not met: see run r22 for the DRC windows; the fakeram macros
stay black boxes in DRC and LVS, and drop and power rest on the macros'
estimated power.
