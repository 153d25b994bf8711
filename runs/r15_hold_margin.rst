r15: hold repaired to 14 ps in the ECO stage (not taken)
========================================================

Cause
-----

Sign-off reads hold at FF +6.5 ps on the layout of r14, where the flow's
ECO stage, which repairs to 10 ps, reads +10.1 ps. Release 1.2 kept +9.2 ps.
The margin matters to the engine tile, whose flat check can read the
block's internal hold a few picoseconds worse than the block alone. Of the
25,777 hold endpoints at FF, sign-off puts 116 under 10 ps: 72 data pins of
the history banks and the head table, and 44 flop inputs, mostly scan hops
between price table entries.

Trial
-----

The ECO stage's hold margin was raised from 10 to 14 ps, to cover the
3.6 ps by which the flow's extraction reads those paths better than
sign-off's, in a copy of the tree on r14's database. The other stages were
unchanged.

===============================  ==================  ==================
Figure                           r14 (margin 10 ps)  r15 (margin 14 ps)
===============================  ==================  ==================
cells changed by the ECO stage   60                  1,810
nets rerouted by the ECO stage   120                 3,598
cell area (without fill)         9,216.8 um2         9,315.9 um2
setup, sign-off, SS ``func``     +76.4 ps            +76.5 ps
hold, sign-off, FF               +6.5 ps             +9.9 ps
===============================  ==================  ==================

The flow reads thousands of endpoints between 10 and 14 ps, so the higher
margin buffered them all to gain 3.4 ps on the 116 that sign-off puts
lowest. We kept the margin at 10 ps: 1,750 more cells and a tenth of the
nets rerouted is too high a price for the tile's margin, and the block
meets hold at every corner and mode with it. The integration notes give
the tile the +6.5 ps. Only ``--only slack`` was run on this layout.
