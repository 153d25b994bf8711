r08: release sign-off of 1.0 and the rebuild from a clean checkout
==================================================================

Release 1.0 is commit e8c8d0f, which holds the RTL, flow, constraints and
sign-off configuration of r06 and its recorded figures.

Rebuild from a clean checkout
-----------------------------

A fresh clone of e8c8d0f, with an empty build folder and an empty HOME, ran
``make signoff SIGNOFF_ARGS=--release``. It rebuilt the platform, synthesis
and every layout stage to the GDS and the pictures in about three minutes,
proved the routed netlist equal to the RTL (EQUIVALENT), ran the own checks,
all passing, and then the release sign-off. Its DEF was byte for byte the one
of r06. The whole target took 1,358 s (22.6 minutes) on this machine with
eight threads for the sign-off command::

   PASS  slack        42 of 42 items passed, 663 s
   PASS  drc          3 of 3 items passed, 1048 s
   PASS  mutants      2 of 2 items passed, 1172 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder, which has no
locked targets beside it.

Release sign-off in the project's checkout
------------------------------------------

``signoff run signoff/hyrrokkin_lz.toml --release`` on e8c8d0f in the
project's own checkout, on the same build, where the lock is found::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_position=13.14 synth_cells=45852
   die_area_um2=67371 core_area_um2=65085 cell_area_um2=8865.5
   wire_length_um=5.8444e+05 power_mw=56.523 period_ns=1.111
   setup_slack_ns=0.10994 hold_slack_ns=0.009157 ...
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures equal those recorded by r06, so ``runs/signoff.csv`` was not
written again. ``make handoff`` on the same layout built every view and read
each one back in 51 s (``PASS handoff: every view read back``), and
``make ci`` on a clean clone with an empty HOME passed in 13 minutes.

What the release does not cover: the fakeram macros are black boxes in DRC
and LVS, each DRC run checks a fifth of the windows (run r07 gives the
coverage of further draws), and power and static drop rest on the macros'
estimated power.
