Runs
====

Each row is a run that decided something. Slack is setup slack at SS on
core_clk, from the placed design with estimated wires unless the stage says
otherwise. Hold, overflow and DRC counts come only from routed runs, so they
are blank until the first route. Area is the standard-cell area after
placement, without taps and memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (µm²)
   * - `r01 <r01_lanes.rst>`_
     - a8e97a2
     - synthesis, LANES = 2 and 3
     - −2 and −112 (estimate)
     -
     -
     -
     -
     - 47,444 and 56,739
     - 7,550 and 9,076
   * - `r02 <r02_synthesis_effort.rst>`_
     - before c4573ff
     - synthesis, medium and high effort
     - −121 and −2 (estimate)
     -
     -
     -
     -
     - 48,870 and 47,549
     -
   * - `r03 <r03_slices.rst>`_
     - before c4573ff
     - detailed placement, three seeds per slice flavour
     - −7.7, 0.0, −9.6 (means)
     -
     -
     -
     -
     - 50,084
     -
   * - `r04 <r04_trial_placement.rst>`_
     - c4573ff
     - detailed placement
     - −28.9
     - −69.5
     -
     -
     -
     - 50,087
     - 7,826
   * - `r05 <r05_checks_on_bad_inputs.rst>`_
     - 7589289
     - the project's checks on bad inputs
     -
     -
     -
     -
     -
     -
     -
   * - `r06 <r06_placement_after_fixes.rst>`_
     - 81dbc8b
     - detailed placement
     - −11.6
     - −46.3
     -
     -
     -
     - 50,303
     - 7,834
   * - `r07 <r07_first_route_and_signoff.rst>`_
     - cb5cec8, 0f7df7e
     - detailed route, GDS, whole sign-off
     - +1.9 (flow), sign-off slack passed
     - 0
     - +6.5 at FF
     - 0
     - 0 router; 25 M7.W.2 in the deck
     - 57,483
     - 9,481
   * - `r08 <r08_mutants.rst>`_
     - 6eb4c9e
     - mutant check
     -
     -
     -
     -
     -
     -
     -
   * - `r09 <r09_rtl_from_reports.rst>`_
     - 0e58449, 6f847c1
     - synthesis, RTL changes from the crossing and power-up reports
     - met by 2 ps (estimate)
     -
     -
     -
     -
     - 48,161
     -
   * - `r10 <r10_grid_and_pin_access.rst>`_
     - 4842c33
     - five routes: grid for the memories, pin access
     - +1.8 (flow, route 5)
     - 0
     - +6.5 at FF (flow)
     - 0
     - 65, 100, 625, 2, 0 router markers
     - 56,925
     - 9,451
   * - `r11 <r11_signoff_after_grid.rst>`_
     - 4842c33
     - whole sign-off
     - +7.0 (sign-off)
     - 0
     - +6.1 at FF
     - 0
     - 0 router; 102 M5.W.3 in the deck
     - 56,925
     - 9,451
   * - `r12 <r12_signoff_pass.rst>`_
     - e33b289
     - whole sign-off, SIGNOFF PASS, recorded
     - +18.7 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 56,946
     - 9,453
   * - `r13 <r13_new_checks_on_bad_inputs.rst>`_
     - 4842c33
     - the routed design's checks on bad inputs
     -
     -
     -
     -
     -
     -
     -
   * - `r14 <r14_mutant_proofs.rst>`_
     - 2945af5
     - equivalence proofs of the two surviving mutants
     -
     -
     -
     -
     -
     -
     -
   * - `r15 <r15_clock_gating_and_faults.rst>`_
     - 1cee06a (layout of e33b289)
     - clock-gated share; the project's checks as sign-off faults
     -
     -
     -
     -
     -
     - 56,946
     -
   * - `r16 <r16_handoff_views.rst>`_
     - 1cee06a (layout of e33b289)
     - hand-off views built, committed and read back
     - +10.6 (netlist and SPEF)
     - 0
     - +23.7 at SS
     -
     -
     - 56,946
     -
   * - `r17 <r17_make_signoff_recorded.rst>`_
     - 06206e7
     - make signoff from a clean checkout, SIGNOFF PASS, recorded
     - +18.7 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 56,946
     - 9,453
   * - `r18 <r18_release.rst>`_
     - 06206e7
     - release run of 1.0, SIGNOFF PASS
     - +18.7 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 56,946
     - 9,453
   * - `r19 <r19_testbench_time_and_checks.rst>`_
     - 6734128
     - testbench compile time, three checks seen failing, estimate write rule
     -
     -
     -
     -
     -
     -
     -
   * - `r20 <r20_clear_meets_core_reset.rst>`_
     - 6734128
     - the clear rule's runs on the 1.0 and the patched RTL, the window
     -
     -
     -
     -
     -
     -
     -
   * - `r21 <r21_eco_layout.rst>`_
     - 6734128
     - 1.0 layout rebuilt to the same DEFs, the ECO stage, equiv, rtl, frozen
     - +10.6 (flow)
     - 0
     - +6.1 at FF (flow)
     - 0
     - 0
     - 56,948
     - 9,453
   * - `r22 <r22_eco_signoff_recorded.rst>`_
     - 6734128
     - make signoff of the ECO configuration, SIGNOFF PASS, recorded
     - +18.7 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 56,948
     - 9,453
   * - `r23 <r23_release_make_signoff.rst>`_
     - b77f281
     - make signoff of release 1.1 from a clean checkout, SIGNOFF PASS
     - +18.7 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 56,948
     - 9,453
   * - `r24 <r24_release.rst>`_
     - b77f281
     - release run of 1.1, SIGNOFF PASS
     - +18.7 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 56,948
     - 9,453
   * - `r25 <r25_grade_paths.rst>`_
     - 8670812
     - the grade at 888 ps through clock trees and routing, paths by unit
     - +11.9 (clock trees), +22.8 (sign-off, first build)
     - 0
     - +7.3 at FF (sign-off, first build)
     - 0
     - 0
     - 57,235
     - 9,504
   * - `r26 <r26_grade_signoff_recorded.rst>`_
     - 2a717f2
     - make signoff of the grade, SIGNOFF PASS, recorded
     - +21.2 (sign-off)
     - 0
     - +7.0 at FF
     - 0
     - 0
     - 57,235
     - 9,504
   * - `r27 <r27_release_make_signoff_1125.rst>`_
     - 90feb7a
     - make signoff-1125 from a clean checkout, SIGNOFF PASS
     - +21.2 (sign-off)
     - 0
     - +7.0 at FF
     - 0
     - 0
     - 57,235
     - 9,504
   * - `r28 <r28_release_1125.rst>`_
     - 90feb7a
     - release run of the grade, SIGNOFF PASS
     - +21.2 (sign-off)
     - 0
     - +7.0 at FF
     - 0
     - 0
     - 57,235
     - 9,504
   * - `r29 <r29_power_release_1_1.rst>`_
     - fe0acb2
     - power check of release 1.1 and the grade, memory clock pins by access
     -
     -
     -
     -
     -
     - 56,948 and 57,235
     -
   * - `r30 <r30_lp_memory_clocks.rst>`_
     - ece7b5d, 917e95f
     - low-power version routed, memory clock leads, insertion delay and skew
     - +8.6 (routed, flow)
     - 0
     - +7.5 at FF (flow)
     - 0
     - 0
     - 53,229 after the trees
     - 9,125 after the trees
   * - `r31 <r31_lp_signoff_recorded.rst>`_
     - 94f9449
     - hold ECO and whole sign-off of the low-power version, SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +8.4 at FF
     - 0
     - 0
     - 54,083
     - 9,184
   * - `r32 <r32_release_make_signoff_lp.rst>`_
     - efb9f8b
     - make signoff-lp from a clean checkout, SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +8.4 at FF
     - 0
     - 0
     - 54,083
     - 9,184
   * - `r33 <r33_release_lp.rst>`_
     - efb9f8b
     - release run of the low-power version, SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +8.4 at FF
     - 0
     - 0
     - 54,083
     - 9,184
   * - `r34 <r34_lp_mutant_tests.rst>`_
     - d7c1325
     - extra benches for the survivors of a second mutant draw
     -
     -
     -
     -
     -
     -
     -
   * - `r35 <r35_compact_floorplan.rst>`_
     - 80d2803, 5310613
     - the compact version's columns and placement density at placement,
       and its first layout through the hold ECO
     - +0.9 (placed); +20.1 routed
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 55,057
     - 9,265
   * - `r36 <r36_compact_memory_clocks.rst>`_
     - cd66796, 5310613
     - the compact version's memory clock leads and flip-flop tree, six
       trials not kept
     - +2.3 to +23.3 (trials, flow)
     - 0
     -
     - 0
     - 0
     -
     -
   * - `r37 <r37_compact_signoff_recorded.rst>`_
     - 5310613
     - recorded whole run of the compact version, faults stopped by a full
       disk and run again alone
     - +27.8 (sign-off)
     - 0
     - +9.1 at FF
     - 0
     - 0
     - 55,057
     - 9,265
   * - `r38 <r38_release_make_signoff_compact.rst>`_
     - cb81d08
     - make signoff-compact from a clean checkout, SIGNOFF PASS
     - +27.8 (sign-off)
     - 0
     - +9.1 at FF
     - 0
     - 0
     - 55,057
     - 9,265
   * - `r39 <r39_release_compact.rst>`_
     - cb81d08
     - release run of the compact version, SIGNOFF PASS
     - +27.8 (sign-off)
     - 0
     - +9.1 at FF
     - 0
     - 0
     - 55,057
     - 9,265
   * - `r40 <r40_spare_base_signoff_recorded.rst>`_
     - caa7277
     - recorded whole run of the spare base, SIGNOFF PASS
     - +23.7 (sign-off)
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 55,395
     - 9,316
   * - `r41 <r41_metal_revision_signoff_recorded.rst>`_
     - caa7277
     - recorded whole run of the metal revision, SIGNOFF PASS
     - +23.7 (sign-off)
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 55,395
     - 9,316
   * - `r42 <r42_release_spare.rst>`_
     - d9a1c18
     - make signoff-spare from a clean checkout and the release run of the
       spare base, SIGNOFF PASS
     - +23.7 (sign-off)
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 55,395
     - 9,316
   * - `r43 <r43_release_metal.rst>`_
     - d9a1c18
     - make signoff-metal from a clean checkout and the release run of the
       metal revision, SIGNOFF PASS
     - +23.7 (sign-off)
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 55,395
     - 9,316
   * - `r44 <r44_metal_fix_signoff_recorded.rst>`_
     - d58d9b0
     - recorded whole run of the metal revision with the estimate-path fix,
       SIGNOFF PASS
     - +10.9 (sign-off)
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 55,395
     - 9,316
   * - `r45 <r45_metal_fix_fresh_clone.rst>`_
     - d58d9b0, 5c48e84
     - make signoff-metal from a fresh clone and the release run of the
       metal revision with the fix, SIGNOFF PASS
     - +10.9 (sign-off)
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 55,395
     - 9,316
   * - `r46 <r46_eco_estimate_path_signoff.rst>`_
     - edb8d91
     - recorded whole run of release 1.1 with the estimate-path ECO,
       SIGNOFF PASS
     - +18.7 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0
     - 56,951
     - 9,453
   * - `r47 <r47_grade_estimate_path_signoff.rst>`_
     - edb8d91
     - recorded whole run of the 1.125 GHz grade with the
       estimate-path ECO, SIGNOFF PASS
     - +19.2 (sign-off)
     - 0
     - +7.0 at FF
     - 0
     - 0
     - 57,238
     - 9,504
   * - `r48 <r48_lp_estimate_path_signoff.rst>`_
     - edb8d91
     - recorded whole run of the low-power version with the
       estimate-path ECO, SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +8.4 at FF
     - 0
     - 0
     - 54,086
     - 9,184
   * - `r49 <r49_compact_estimate_path_signoff.rst>`_
     - edb8d91
     - recorded whole run of the compact version with the
       estimate-path ECO, SIGNOFF PASS
     - +27.8 (sign-off)
     - 0
     - +9.1 at FF
     - 0
     - 0
     - 55,060
     - 9,265
   * - `r50 <r50_spare_estimate_path_signoff.rst>`_
     - edb8d91
     - recorded whole run of the spare base with the estimate-path
       ECO, SIGNOFF PASS
     - +23.7 (sign-off)
     - 0
     - +8.5 at FF
     - 0
     - 0
     - 55,398
     - 9,317
   * - `r52 <r52_release_estimate_path.rst>`_
     - 075cbc3
     - fresh clone: every layout rebuilt, release runs of release 1.1, the
       grade, the low-power version and the metal revision, SIGNOFF PASS
     - +18.7, +19.2, +17.4, +23.7 (sign-off)
     - 0
     - +5.8, +7.0, +8.4, +8.5 at FF
     - 0
     - 0
     -
     -
