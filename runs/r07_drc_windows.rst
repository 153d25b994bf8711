r07: DRC on further windows
===========================

The sign-off's DRC check cuts the die into 693 windows of about 10 um
(33 x 21) and runs the kit's deck on 139 of them, a fifth, drawn by a seed.
For the release it ran with 13 further seeds on the layout of r06, each as
``signoff run signoff/hyrrokkin_lz.toml --only drc --seed N -j 3`` with an
output folder of its own. The runs read a copy of the r06 sources built in a
second folder, whose DEF is byte for byte that of r06 and whose GDS differs
only in the dates of its header (KLayout's layout compare finds the two
identical). The window that each run checked was read from the shapes of its
window GDS: the small shapes of a window's file lie in the window and its
halo, and the centre of their extent names the window.

====  =================  ===========  ===============  ==================
Seed  Result             New windows  Windows so far   Stock markers, not
                                                       judged
====  =================  ===========  ===============  ==================
r06   PASS, 0 markers    139          139              98,576 in 13 rules
2     PASS, 0 markers    58           197              97,221 in 13 rules
3     PASS, 0 markers    47           244              97,215 in 14 rules
4     PASS, 0 markers    22           266              101,522 in 14 rules
5     PASS, 0 markers    25           291              95,721 in 14 rules
6     PASS, 0 markers    15           306              98,713 in 14 rules
7     PASS, 0 markers    14           320              98,234 in 14 rules
8     PASS, 0 markers    8            328              100,816 in 13 rules
9     PASS, 0 markers    9            337              101,041 in 13 rules
10    PASS, 0 markers    8            345              101,354 in 12 rules
11    PASS, 0 markers    14           359              98,856 in 13 rules
12    PASS, 0 markers    15           374              95,511 in 14 rules
13    PASS, 0 markers    9            383              100,548 in 14 rules
14    PASS, 0 markers    8            391              98,545 in 14 rules
====  =================  ===========  ===============  ==================

Fourteen draws checked 391 distinct windows of 693 (56%) and found no
violation. The draw favours the windows with the most layout, so the dense
logic of the history channel and the price region was checked in up to all
fourteen runs, while each late run added only 8 to 15 new windows. Of the
572 windows that are not wholly inside a macro, 355 (62%) were checked. The
121 windows inside a macro hold only the M5 to M7 straps and wires over a
black box, since the fakeram macros have no layout. The other 302 windows,
mostly in the sparse logic north of the history banks and in the channels
between the tree banks, were not checked by the deck.
