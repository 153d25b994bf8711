r10: release 1.1
================

Release 1.1 is commit 712fcf0. It holds the RTL frozen at cda9508, the flow
with the functional ECO of f05f6bd and the sign-off figures recorded by r09.

What 1.1 changes from 1.0
-------------------------

* The register port is correct at any ratio and phase of ``clk`` and
  ``pclk``, with either reset at any time and either clock stopped
  (interface specification, Clocks of the register port). Release 1.0 asked
  the tile never to run ``clk`` slower than ``pclk``; that rule is gone.
* The RTL of ``lz_apb_bridge`` and ``lz_apb_regs`` changed, ``lz_sync`` took
  a reset value, and the top gained ``u_apb_rst_clk_sync``. Nothing else in
  ``rtl/`` changed.
* The layout is release 1.0's with a functional ECO: 54 cells added, 40
  removed, none moved or resized, 188 nets routed again by sign-off's count
  (139 that the patch touched, and neighbours that the router took up with
  them). Outline, pins, pin order, macros, grid, bump list and clock tree,
  apart from six new flops and one removed, are those of 1.0.
* Scan chain 2 has 1,481 flops instead of 1,478 and an inverter ahead of its
  end cell, so that it still passes its input bit unchanged.
* The timing views differ only at the APB ports, by up to 43.5 ps at slow,
  and in a new arc from ``presetn`` to ``clk`` (integration notes, Release
  1.1). Setup at SS is +102.9 ps, on ``scan_out[2]``, against +109.9 ps;
  hold, drop, skew, insertion, SLVT share and power are unchanged.
* The register map and the ID value are unchanged, so software cannot tell
  the releases apart by ID.

Release sign-off
----------------

``signoff run signoff/hyrrokkin_lz.toml --release`` on 712fcf0 in the
project's checkout, on the build of r09, eight threads, 25 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, ...
   PASS  mutants      2 of 2 items passed, 1502 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

Rebuild from a clean checkout
-----------------------------

A fresh clone of 712fcf0, with an empty build folder and an empty HOME, ran
``make signoff SIGNOFF_ARGS=--release`` on this machine (15 cores; the flow
at four threads, the sign-off command at eight, with a four-thread ``make
ci`` of another clone running beside it for the first 18 minutes). It
rebuilt the release 1.0 layout, whose DEF is byte for byte the one of 1.0's
hand-off, then the functional ECO, whose final DEF is byte for byte the one
of r09, proved the final netlist equal to the RTL, ran the own checks, all
passing, and the release sign-off, in 1,431 s (23.9 minutes)::

   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults

The lock check had nothing to compare in the clone's folder. ``make ci`` on
the other clean clone of 712fcf0, through ``.ci/run`` with an empty HOME,
passed in 1,101 s (``ci: all checks passed``).

Release 1.0 stays buildable from e8c8d0f, whose files this release does not
touch; r08 rebuilt it from a clean checkout. The four files of its register
port also stand in ``flow/eco/base_rtl``, where ``make base_rtl_check``
compares them with that commit (PASS).

What the release does not cover: the fakeram macros are black boxes in DRC
and LVS, each DRC run checks a fifth of the windows, the draws of r07 were
not repeated on the ECO layout, and power and static drop rest on the
macros' estimated power.
