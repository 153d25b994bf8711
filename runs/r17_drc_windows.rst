r17: DRC on further windows of release 2.0's layout
===================================================

Sign-off's DRC check cuts the die into 693 windows of about 10 um (33 x 21)
and runs the kit's deck on 139 of them, drawn by a seed. As for release 1.0
(run r07), it ran with 13 further seeds on the layout of r16, each as
``make drc_seeds DRC_SEEDS=N DRC_THREADS=3`` (the drc check alone with
``--seed N``, in a folder of its own), four draws side by side, 15 to 16
minutes a draw. ``make drc_windows`` then named the window of every window
GDS of the sign-off run and the draws, from the small shapes of the file.
It was seen to fail on a folder without window files.

====  =================  ===========  ===============  ==================
Seed  Result             New windows  Windows so far   Stock markers, not
                                                       judged
====  =================  ===========  ===============  ==================
r16   PASS, 0 markers    139          139              96,655 in 12 rules
2     PASS, 0 markers    61           200              94,634 in 14 rules
3     PASS, 0 markers    46           246              95,434 in 13 rules
4     PASS, 0 markers    20           266              98,660 in 13 rules
5     PASS, 0 markers    27           293              93,089 in 13 rules
6     PASS, 0 markers    14           307              96,881 in 14 rules
7     PASS, 0 markers    15           322              95,488 in 15 rules
8     PASS, 0 markers    11           333              98,422 in 14 rules
9     PASS, 0 markers    10           343              98,375 in 12 rules
10    PASS, 0 markers    8            351              98,384 in 13 rules
11    PASS, 0 markers    12           363              97,426 in 15 rules
12    PASS, 0 markers    11           374              95,148 in 15 rules
13    PASS, 0 markers    9            383              98,798 in 15 rules
14    PASS, 0 markers    10           393              96,760 in 13 rules
====  =================  ===========  ===============  ==================

Fourteen draws checked 393 distinct windows of 693 (57%) and found no
violation, against 391 for release 1.0's layout. The draw favours the
windows with the most layout, so each late draw adds only 8 to 15 new
windows. The 300 windows that no draw took were not checked, and which of
them lie over macros was not counted. The fakeram macros have no layout
and stay black boxes.
