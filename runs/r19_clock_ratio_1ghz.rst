r19: the clock_ratio run at 1 GHz
=================================

The locked bench's ``clock_ratio`` run draws its own core clock, and its
fastest phases run at 1112 ps (899 MHz), so no access of it met the register
port at the 1 GHz rating of release 2.0 (review row G2). The bench is
locked, so we run the same run from a copy of it. ``make clock_ratio_1ghz``
applies ``tests/cases/clock_ratio_1ghz.patch`` to a copy of ``tb/``, which
sets 1000 ps in place of 1112 ps in the phase table and names the phases
after it, and runs the copy on the RTL with ``+test=clock_ratio`` for seeds
1 to 4. Its control runs the same copy on the bridge of release 1.0, which
the bridge proof's reverse patch rebuilds, and must end in a bench error.
The check is part of ``make ci`` and of the own checks of ``make signoff``
(commit 2980828).

In an RTL simulation the period changes only the order in which ``clk``,
``pclk`` and the reset edges fall. The timing of the layout at 1 GHz is
sign-off's timing check, and the run was not repeated on a netlist.

Results
-------

Seeds 1 to 32 were run once by hand (``CLOCK_RATIO_SEEDS``), 20 s in all,
and every one ended with ``BENCH PASS``. Seed 1's phase at 1000 ps::

   clock_ratio: phase 'clk 1000 MHz', clk 1000 ps, pclk 4000 ps, ...: 654
   accesses, 91 with pslverr, 40 cut by presetn; cuts core 5/17/7, APB
   13/5/10, both 10/5/14 (setup/waiting/at pready)

==================================  ==================  ==================
Phase at 1000 ps, per seed          Fewest              Most
==================================  ==================  ==================
Accesses                            652                 676
Accesses ended with ``pslverr``     70                  120
Accesses cut by ``presetn``         29                  47
==================================  ==================  ==================

Over the 32 seeds that phase made 21,031 accesses, 2,966 of them with
``pslverr`` and 1,181 cut by ``presetn``. The phases with a stopped clock and
the phase of ``pclk`` at 125 MHz also run the core clock at 1000 ps now.

The control on the 1.0 bridge fails with the fault that run r09 recorded::

   ERROR at 96147.373 ns, cycle 8552: read of PRICE[316] (8f0) from
   96127.373 ns read 00000080, expected 000000a8 (phase 'clk 40 MHz', ...)
   BENCH FAIL

That fault needs a core slower than ``pclk``, so the control shows that the
copy checks what the locked bench checks, not that the phase at 1000 ps
would find a fault of its own.

The check was seen to fail three ways: with the 1.0 bridge given as the
design (seeds 1 and 2 ended in the errors above, at 40 and 100 MHz), with a
simulator command that exits 1 (every seed and the control failed), and
with a patch that no longer applies to ``tb/``.

Before and after
----------------

=====================================  =====================  =====================
                                       Before (r16)           After (r19)
=====================================  =====================  =====================
Fastest core clock of ``clock_ratio``  1112 ps (899 MHz)      1000 ps (1 GHz) in the
                                                              patched copy
Accesses at the fastest clock, seed 1  654                    654
Register bridge proved, any ratio      yes                    yes
=====================================  =====================  =====================

The run draws from a generator of its own, so seed 1 makes the same 654
accesses, 91 with ``pslverr`` and 40 cut by ``presetn``, in the locked
bench at 1112 ps as in the copy at 1000 ps; only the edges move. The
sign-off command's bench still runs the locked bench, whose fastest phase
stays at 1112 ps.

Sign-off and CI with the new check
----------------------------------

``make signoff SIGNOFF_ARGS=--release THREADS=8 SIGNOFF_THREADS=8`` on a
fresh clone of f436c9e, with an empty build folder and HOME, rebuilt the
layout (final DEF byte for byte r16's), proved the routed netlist equal to
the RTL, passed every own check, ``clock_ratio_1ghz`` among them, and
ended::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

in 1,366 s. The lock check has nothing to compare in a clone. Its figures
are r16's: setup +76.4 ps, hold +6.5 ps, 61.2 mW, 13.14 cycles per position.
``make ci`` through ``.ci/run`` on another clean clone of f436c9e, beside
that run, passed in 565 s.

``signoff run signoff/hyrrokkin_lz.toml --release -j 8`` in the project's
checkout at f8817b0, whose layout and sign-off inputs are f436c9e's, with
the lock to compare::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

in 1,345 s.
