r27: DRC draws on the layout of release 2.2
===========================================

Sign-off's DRC check runs the kit's deck on 139 of the die's 693 windows
(33 x 21, about 10 um each), drawn by a seed. As for the earlier releases,
further draws of the drc check alone ran on the released layout (run r26,
the same DEF as r28), each as ``signoff run signoff/hyrrokkin_lz.toml
--only drc --seed N`` in a folder of its own (``make drc_seeds``, four
draws side by side with three threads each, about 15 minutes a draw), and
``make drc_windows`` counted the windows that the sign-off run of r28 and
the draws checked between them.

Every draw passed with no violation (the stock markers lie in 15 rules that
stock blocks break too, which the command does not judge). The windows
checked grew as the draws were added, ever more slowly, because the draw
favours windows with much layout::

   run                                      files named   new so far
   build/signoff/hyrrokkin_lz                 139   139   139    139
   build/drc_seeds/seed_2                     139   139    57    196
   build/drc_seeds/seed_5                     139   139    32    288
   build/drc_seeds/seed_10                    139   139     9    347
   build/drc_seeds/seed_15                    139   139    13    404
   build/drc_seeds/seed_20                    139   139     8    440

   drc_windows: 20 runs checked 440 of 693 windows (63%)

The other 253 windows were not checked, and the draws were stopped there:
the last five added 4 to 13 windows each. Release 2.1's base had 201
windows checked by two draws and release 2.0's 393 by fourteen.

=================== ============= ==============
Figure              2.1 (base)    2.2
=================== ============= ==============
draws               2             20
windows checked     201 of 693    440 of 693
violations          0             0
=================== ============= ==============
