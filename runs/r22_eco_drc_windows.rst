r22: DRC over the windows that the ECO touches
==============================================

Sign-off's DRC check runs the kit's deck on 139 of the die's 693 windows
(33 x 21, about 10 um each), drawn by a seed. The ECO of run r21 reroutes 62
nets, whose wires lie in 77 windows, so further draws of the drc check alone
ran on the ECO's layout, each as ``signoff run
signoff/hyrrokkin_lz_eco.toml --only drc --seed N`` in a folder of its own
(``make eco_drc_seeds``, two draws side by side or one beside the release
runs). ``make eco_drc_windows`` names the window of every window GDS of the
sign-off run and the draws and lists the ECO's windows that none of them
checked; it fails while one is left.

Every draw passed with no violation (stock markers in 12 to 15 rules, which
the command does not judge). The ECO's windows left unchecked fell as the
draws were added:

===================  ===========================
Draws                ECO windows not yet checked
===================  ===========================
sign-off (r21)       42 of 77
and seed 2           27
to seed 3            18
to seed 5            13
to seed 7            11
to seed 9            10
to seed 11           8
to seed 13           6
to seed 15 to 21     3
to seed 22           2
to seed 23 to 29     1
and seeds 41 to 43   1
===================  ===========================

Two draws, seeds 20 and 21, first failed when the disk filled up during the
release runs, and were run again. The draw favours windows with much layout, and window 10,12 (x 99.5
to 109.4 um, y 117.3 to 127.0 um, at the north end of the walker channel,
holding a hop of the ``s_axis_tready`` chain) was not drawn in any of the
31 draws, and the draws were stopped there: it is not checked. Seed 2's
folder was removed with the failed ones by mistake before the last count, so
that count rests on the sign-off draw and seeds 3 to 29 and 41 to 43, which
checked 76 of the 77 windows and 532 of the die's 693 (77%) by ``make
drc_windows`` on the ECO's layout.

On the base, sign-off's draw and one further draw (seed 2) checked 201 of
the 693 windows. Outside the 77 windows the ECO's layout equals the base's,
so the ECO's draws checked the base's layout there too. The fakeram macros
have no layout and stay black boxes.
