r02: first routed layout and first whole sign-off run
======================================================

The placed design of r01 went through the clock tree, repair, global and
detailed routing, fill and the GDS merge (``make route``, four threads, about
two minutes), and then through a whole ``signoff run`` in both modes at every
corner.

Layout
------

The first routed run had no router marker, no wiring fault and no antenna
fault. From the flow's own report, with estimated parasitics:

=============  ===========  =========
Scene          Setup (ps)   Hold (ps)
=============  ===========  =========
func, slow     +184.8       +12.5
func, fast     +233.2       +0.4
shift, slow    +936.7       +6.4
shift, fast    +998.8       -4.2
=============  ===========  =========

Our clock report gave 275 ps of insertion and 30.7 ps of skew for
``core_clk`` at the slow corner (190.6 ps and 19.9 ps at the fast one), within
350 ps and 80 ps.

Sign-off
--------

The first whole run stopped every layout check at the export of the DEF::

   ERROR rtl  error run: openroad exited with 1: [WARNING ODB-0387] error:
   Non-default rule (clock_trunk) has no rule for layer M8.

Sign-off read the DEF with the kit's nine-layer technology LEF, and the clock
trunk's rule only names M1 to M7. We gave sign-off the seven-layer LEF through
``[platform]``, the same one the flow uses. The second whole run then gave 25
passes and four failures::

   FAIL  electrical   fail port_buffers: 61 ports meet logic with no buffer
                      or pad between: apb_paddr[10], apb_paddr[11], ...
   FAIL  ir           fail drop/VDD: 3.2127 % (at most 3), 22.5 mV at
                      u_price_engine.u_choice0.g_256x32.u_macro
                      fail drop/VSS: 3.9416 % (at most 3), 27.6 mV at
                      clkbuf_leaf_92_clk_tap (4.428, 61.56)
   FAIL  mutants      fail control: 65 % (at least 70), 13 of 20 caught
   ERROR record       runs/signoff.csv has no row for hyrrokkin_lz

Slack passed in both modes at every corner (worst setup +192 ps, worst hold
+1.2 ps in ``shift`` at the fast corner), as did clocks, sdc, constrained,
exceptions, crossings, structure, equiv, rtl, gatesim, coverage (99.8% of
lines, 99.1% of branches), drc (0 violations, 59,187 markers in rules that
stock blocks break too), lvs, routing, grid and placement. Power on the
workload was 56.6 mW, 46 mW of it in the macros, whose typical Liberty power
is added to the specified 1.2 mW and 0.6 mW per macro.

Fixes
-----

The flow had no port buffers, so ``buffer_ports`` now runs ahead of repair at
detailed placement. The drop was worst in the southwest, where the four
history banks draw 4.8 mW of the specified macro power and the nearest VSS
bump sits 37.5 um in from the core edge in both directions. We widened M5
straps from 0.120 to 0.216 um and M6 straps from 0.288 to 0.416 um, and moved
M7 from a 10 um pitch to 50/7 um, which keeps every bump on a strap of its
own net. VSS still dropped 3.32% at the southwest corner, so M6 went to
0.544 um and M7 to a pitch of 50/9 um (``signoff run --only power,ir`` after
each):

=====  ===========  ===================  ===================
Rail   First run    M5 0.216, M6 0.416,  M6 0.544,
                    M7 at 50/7 um        M7 at 50/9 um
=====  ===========  ===================  ===================
VDD    3.21%        under 3%             under 2.92%
VSS    3.94%        3.32%                2.92% (20.4 mV)
=====  ===========  ===================  ===================

The grid then takes M5 11.4%, M6 12.0% and M7 23.0% of the tracks, against
limits of 15% on M6 and 30% on M7. The drop passes with 0.6 mV to spare, and
it rests on the macros' estimated power. Electrical passed after the port
buffers, and routing stayed clean with no router marker.
