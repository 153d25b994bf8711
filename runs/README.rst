Runs
====

One row per run that decided something, newest last. Setup slack is at the
slow corner in ``func``, with ideal clocks until the clock tree is built and
from sign-off's extraction after routing. Hold is the worst over both modes at
the fast corner. Overflow is global routing's, and DRC counts sign-off's
violations.

``signoff.csv`` is generated: ``signoff run signoff/hyrrokkin_lz.toml
--record`` writes its rows, from the whole sign-off of run r33 (release
2.3, 1.000 ns), and later runs are held to its figures. Release 2.2
recorded r26's in the file at its commit. Release 2.1
recorded r20's and, for its ECO configuration, r21's, and release 2.0
r16's, in the file at their commits. Releases 1.0 to 1.2
recorded theirs at 1.111 ns, in the file at their commits. The record of
each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r01_first_synthesis.rst <r01_first_synthesis.rst>`_
     - a3590e7
     - detailed placement
     - +87.6
     - 0
     - not timed
     - not routed
     - not routed
     - 33,111 synthesized, 47,041 placed
     - 6,742 cells, 23,986 macros
   * - `r02_first_routed_signoff.rst <r02_first_routed_signoff.rst>`_
     - 586c44d
     - GDS, whole sign-off
     - +192.1
     - 0
     - +1.2
     - 0
     - 0
     - 49,807 placed without fill
     - 6,829 cells, 23,986 macros
   * - `r03_signoff.rst <r03_signoff.rst>`_
     - 2f0f460
     - GDS, whole sign-off
     - +154.3
     - 0
     - +2.8
     - 0
     - 0
     - 50,476 placed without fill
     - 6,865 cells, 23,986 macros
   * - `r04_eight_lanes.rst <r04_eight_lanes.rst>`_
     - 6d30521
     - GDS, whole sign-off (failed electrical)
     - +85.3
     - 0
     - +4.6
     - 23
     - 0
     - 45,852 synthesized, 53,419 placed without fill
     - 8,898 cells, 23,986 macros
   * - `r05_mutants.rst <r05_mutants.rst>`_
     - 4643978
     - bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r06_signoff.rst <r06_signoff.rst>`_
     - 706e318
     - GDS, whole sign-off, SIGNOFF PASS
     - +109.9
     - 0
     - +9.2
     - 17
     - 0
     - 45,852 synthesized, 52,868 placed without fill
     - 8,866 cells, 23,986 macros
   * - `r07_drc_windows.rst <r07_drc_windows.rst>`_
     - e8c8d0f
     - DRC only, 13 further draws
     - not run
     - not run
     - not run
     - not run
     - 0 in 391 of 693 windows
     - as r06
     - as r06
   * - `r08_release.rst <r08_release.rst>`_
     - e8c8d0f
     - release sign-off, and GDS from a clean checkout
     - +109.9
     - 0
     - +9.2
     - 17
     - 0
     - 45,852 synthesized, 52,868 placed without fill
     - 8,866 cells, 23,986 macros
   * - `r09_functional_eco.rst <r09_functional_eco.rst>`_
     - f05f6bd
     - functional ECO of the register port on the release layout, whole
       sign-off, SIGNOFF PASS
     - +102.9
     - 0
     - +9.2
     - not run (incremental)
     - 0
     - 45,746 synthesized, 52,882 placed without fill
     - 8,868 cells, 23,986 macros
   * - `r10_release.rst <r10_release.rst>`_
     - 712fcf0
     - release sign-off of 1.1, and GDS from a clean checkout
     - +102.9
     - 0
     - +9.2
     - as r09
     - 0
     - 45,746 synthesized, 52,882 placed without fill
     - 8,868 cells, 23,986 macros
   * - `r11_eco_delivery.rst <r11_eco_delivery.rst>`_
     - 09d1843
     - frozen design and ECO, GDS and whole sign-off of both
     - +102.9 (frozen +109.9)
     - 0
     - +9.2
     - not run (incremental)
     - 0
     - 45,746 synthesized, 52,905 placed without fill
     - 8,870 cells, 23,986 macros
   * - `r12_release.rst <r12_release.rst>`_
     - 5b8a4ef
     - release sign-off of 1.2 (both configurations), GDS from a clean
       checkout, DRC draws on the ECO's windows
     - +102.9 (frozen +109.9)
     - 0
     - +9.2
     - as r11
     - 0
     - 45,746 synthesized, 52,905 placed without fill
     - 8,870 cells, 23,986 macros
   * - `r13_first_1ghz.rst <r13_first_1ghz.rst>`_
     - 4f5a6bc
     - first layout at 1.000 ns on 1.2's settings, GDS, sign-off timing only
       (pins moved)
     - +32.2
     - 0
     - +8.0
     - 41
     - not run
     - 45,962 synthesized
     - not read
   * - `r14_signoff_1ghz.rst <r14_signoff_1ghz.rst>`_
     - 1a2eb1e
     - GDS, whole sign-off, SIGNOFF PASS (hand-off read-back failed)
     - +76.4
     - 0
     - +6.5
     - 19
     - 0
     - 45,949 synthesized, 52,845 placed without fill
     - 8,871 cells, 23,986 macros
   * - `r15_hold_margin.rst <r15_hold_margin.rst>`_
     - 1a2eb1e
     - ECO stage with a 14 ps hold margin, sign-off slack only (not taken)
     - +76.5
     - 0
     - +9.9
     - 19
     - not run
     - as r14, and 1,750 more cells from the ECO stage
     - not read
   * - `r16_signoff_1ghz.rst <r16_signoff_1ghz.rst>`_
     - cd36ddd
     - GDS, whole sign-off, SIGNOFF PASS, hand-off read back
     - +76.4
     - 0
     - +6.5
     - 19
     - 0
     - 45,949 synthesized, 52,846 placed without fill
     - 8,871 cells, 23,986 macros
   * - `r17_drc_windows.rst <r17_drc_windows.rst>`_
     - 9b61d22
     - DRC only, 13 further draws on r16's layout
     - not run
     - not run
     - not run
     - not run
     - 0 in 393 of 693 windows
     - as r16
     - as r16
   * - `r18_release.rst <r18_release.rst>`_
     - 9b61d22
     - release sign-off of 2.0, GDS from a clean checkout, CI
     - +76.4
     - 0
     - +6.5
     - as r16
     - 0
     - 45,949 synthesized, 52,846 placed without fill
     - 8,871 cells, 23,986 macros
   * - `r19_clock_ratio_1ghz.rst <r19_clock_ratio_1ghz.rst>`_
     - f436c9e
     - bench run ``clock_ratio`` at 1 GHz (32 seeds), whole sign-off of a
       fresh clone, SIGNOFF PASS
     - +76.4
     - 0
     - +6.5
     - as r16
     - 0
     - as r16
     - as r16
   * - `r20_spare_cells.rst <r20_spare_cells.rst>`_
     - 8d64054
     - base of 2.1 with spare cells, GDS, whole sign-off, SIGNOFF PASS
     - +68.6
     - 0
     - +9.0
     - 15
     - 0
     - 45,949 synthesized, 53,649 placed without fill (1,040 spares)
     - 8,963 cells, 23,986 macros
   * - `r21_metal_eco.rst <r21_metal_eco.rst>`_
     - 7e66dea
     - metal-only ECO on r20, GDS, whole sign-off, SIGNOFF PASS
     - +71.9
     - 0
     - +9.0
     - not routed globally (62 nets routed on M2 to M5)
     - 0
     - 45,849 synthesized (patched RTL), 53,649 placed, 0 added
     - 8,963 cells, 23,986 macros
   * - `r22_eco_drc_windows.rst <r22_eco_drc_windows.rst>`_
     - 8061615
     - DRC only, 30 further draws on r21's layout over the ECO's 77 windows
     - not run
     - not run
     - not run
     - not run
     - 0 in 532 of 693 windows, 76 of the ECO's 77
     - as r21
     - as r21
   * - `r23_release.rst <r23_release.rst>`_
     - 8061615
     - release sign-off of 2.1, base and ECO from a fresh clone, release
       bars in the checkout, SIGNOFF PASS both
     - +68.6 base, +71.9 ECO
     - 0
     - +9.0
     - as r20
     - 0
     - as r20 and r21
     - as r20
   * - `r24_power_breakdown.rst <r24_power_breakdown.rst>`_
     - fc7e2f0
     - power breakdown of r23's ECO sign-off folder (release 2.1's layout),
       no new layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - as r21
     - as r21
   * - `r25_gated_srams.rst <r25_gated_srams.rst>`_
     - 0625cb0
     - first gated SRAM clocks, GDS, whole sign-off, SIGNOFF FAIL on the
       record of power alone (29.09 mW against 61.48)
     - +50.7
     - 0
     - +6.2
     - not kept (the report was overwritten by r26)
     - 0
     - 45,864 synthesized, 53,561 placed without fill
     - 8,996 cells, 23,986 macros
   * - `r26_signoff.rst <r26_signoff.rst>`_
     - cb29208
     - gated base with the review's changes, GDS, whole sign-off with
       ``--record``, SIGNOFF PASS; hand-off views and compare with 2.1
     - +35.4
     - 0
     - +8.3
     - 25
     - 0
     - 46,021 synthesized, 53,370 placed without fill (1,040 spares)
     - 8,941 cells, 23,986 macros
   * - `r27_drc_windows.rst <r27_drc_windows.rst>`_
     - 4fcd64c
     - DRC only, 19 further draws on r26's layout
     - not run
     - not run
     - not run
     - not run
     - 0 in 440 of 693 windows
     - as r26
     - as r26
   * - `r28_release.rst <r28_release.rst>`_
     - 4fcd64c
     - release sign-off of 2.2 from a fresh clone, release bars in the
       checkout, SIGNOFF PASS both
     - +35.4
     - 0
     - +8.3
     - as r26
     - 0
     - as r26
     - as r26
   * - `r29_handoff_sdc.rst <r29_handoff_sdc.rst>`_
     - 1e03d60, 5fcdf71
     - hand-off SDC of plain commands on r26's layout; read-back fails,
       43 of 120 figures over 2 ps on the delivered SPEF, ``func`` within
       1.57 ps on sign-off's
     - as r26
     - as r26
     - as r26
     - as r26
     - as r26
     - as r26
     - as r26
   * - `r30_release.rst <r30_release.rst>`_
     - 278834f
     - release 2.2.1 from a fresh clone: same layout, SIGNOFF PASS, only
       the SDC files changed against 2.2's views; read-back fails as r29;
       release bars PASS in the checkout
     - +35.4
     - 0
     - +8.3
     - as r26
     - 0
     - as r26
     - as r26
   * - `r31_signoff_parasitics.rst <r31_signoff_parasitics.rst>`_
     - a8a7d5c
     - hand-off SPEF, models and reports on sign-off's extraction of r26's
       layout; read-back with ungated clock gate views passes in both
       modes, every figure within 1.57 ps; controls fail as they must
     - as r26
     - as r26
     - as r26
     - as r26
     - as r26
     - as r26
     - as r26
   * - `r32_release.rst <r32_release.rst>`_
     - dbcb88c
     - release 2.2.2 from a fresh clone: same layout, SIGNOFF PASS, make
       handoff passes with the read-back in both modes; release bars PASS
       in the checkout
     - +35.4
     - 0
     - +8.3
     - as r26
     - 0
     - as r26
     - as r26
   * - `r33_reset_ports_layout.rst <r33_reset_ports_layout.rst>`_
     - 0c4fad0
     - stream ports gated with the core reset, SRAM clock branches beside
       the tap; GDS, whole sign-off with ``--record``, SIGNOFF PASS;
       hand-off views and compare with 2.2.2
     - +68.6
     - 0
     - +5.5
     - 18
     - 0
     - 46,242 synthesized, 53,486 placed without fill (1,040 spares)
     - 8,980 cells, 23,986 macros
   * - `r34_release.rst <r34_release.rst>`_
     - 2d590dd
     - release 2.3 from a fresh clone: same layout, SIGNOFF PASS, make
       handoff passes; CI; 17 DRC draws check 442 of 693 windows
     - +68.6
     - 0
     - +5.5
     - as r33
     - 0
     - as r33
     - as r33
