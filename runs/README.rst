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
