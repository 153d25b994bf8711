r28: release 2.2
================

Release 2.2 is commit 4fcd64c: the gated base of run r26, with release
2.1's register set in its RTL and the ECO form retired.

Fresh clone
-----------

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release`` on a
fresh clone of 4fcd64c, with an empty build folder and an empty HOME,
rebuilt the layout byte for byte as run r26 (final DEF MD5 60bb8572...).
The routed netlist was proved equal to the RTL, every own check passed
(GDS layers, track share, SLVT share, outline, power sources, spare reach,
the four-state run, the 1 GHz ``clock_ratio`` run and its control, scan
chains and shift, and the clock report at every corner and mode), and the
sign-off gave::

   PASS  power        4 of 4 items passed, 558 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

in 20 minutes. The lock is not applicable in a clone, which has no lock
folder beside it.

Release bars in the checkout
----------------------------

``signoff run signoff/hyrrokkin_lz.toml --release -j 8`` at 4fcd64c, in
the project checkout::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS hyrrokkin_lz: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

with the figures of r26: 28.758 mW, setup +35.4 ps, hold +8.3 ps, 13.14
cycles per position.

Hand-off and DRC
----------------

``make handoff`` built and read back every view of the same layout (run
r26), and ``make handoff_compare`` against release 2.1's shipped views
found the tile unchanged and every moved arc listed. The DRC draws on the
released layout are run r27: 20 draws, 0 violations, 440 of 693 windows checked.

Release 2.2 against 2.1
-----------------------

====================================== ================ ================
Figure                                 2.1 (r20, r21)   2.2 (r26, r28)
====================================== ================ ================
power on the workload, TT (estimate)   61.48 mW         28.76 mW
SRAM clock pins                        34.97 mW         3.03 mW
clock tree                             4.74 mW          4.17 mW
registers                              5.04 mW          5.05 mW
static drop VDD / VSS (estimate)       2.66% / 2.67%    1.56% / 1.60%
setup at SS                            +71.9 ps         +35.4 ps
hold at FF                             +9.0 ps          +8.3 ps
insertion at SS / TT / FF              283.8 / 227.0 /  310.6 / 246.3 /
                                       197.4 ps         212.4 ps
skew at SS / TT / FF                   36.8 / 32.3 /    34.9 / 31.1 /
                                       30.7 ps          29.1 ps
synthesized cells                      45,949 base      46,021
placed cells without fill              53,649           53,370
cell area                              8,963 um2        8,941 um2
ID                                     0x4C5A_0002      0x4C5A_0002
====================================== ================ ================
