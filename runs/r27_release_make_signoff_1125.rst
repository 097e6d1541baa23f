r27: make signoff-1125 from a clean checkout, recorded
======================================================

``make signoff-1125 SIGNOFF_FLAGS=--record`` ran on a fresh clone of the
release commit 90feb7a with an empty build folder and an empty ``HOME``,
where the locked files could be found (``signoff lock``: 44 locked files,
none missing or changed). It made the grade's sources, rebuilt synthesis,
the 1.0 layout and the ECO of release 1.1 that the grade's frozen table
starts from, then the grade's synthesis, layout, GDS and hand-off views,
ran ``signoff/mmse_detector_1125.toml`` on both modes at SS, TT and FF with
eight jobs, then the project's checks on the grade's layout, and ended with
exit 0 after 3,546 s. Nothing else ran on the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis of release 1.0
     - 115 s
     - the netlist of release 1.0
   * - floorplan to detailed routing of the 1.0 layout
     - 155 s
     - ``build/flow/detail_route.def`` sha256 e98faaf7..., as in r21
   * - ECO stage and its GDS
     - 42 s
     - ``build/eco/flow/final.def`` sha256 5bbae776..., as in r21 and r23
   * - synthesis of the grade, best of four tries
     - 135 s
     - 48,015 cells, 10.0% SLVT; sha256 abd89492..., as in the working
       build
   * - floorplan to detailed routing of the grade, and its GDS
     - 154 s
     - ``build/1125/flow/final.def`` sha256 e1eb0f9b..., as in the working
       build (r26)
   * - hand-off views of the grade
     - 41 s
     - equal to the committed ``views/1125`` (rebuilt 4 of 4)
   * - sign-off command, every check
     - about 45 minutes
     - ``SIGNOFF PASS``: 31 passed; antenna, levels and record not
       applicable
   * - floorplan and scan chains, slices, Vt, outline, clock gating, scan
       shift, power-up, drop-in
     - not timed
     - all pass

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 248 s
   PASS  bench        16 of 16 items passed, 1440 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 708 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_prb_cycles=10022 bench_prb_cycles_mixed=10022 synth_cells=48006 die_area_um2=27036
   core_area_um2=25604 cell_area_um2=9503.5 wire_length_um=3.8759e+05 power_mw=72.507 period_ns=0.888
   setup_slack_ns=0.021197 hold_slack_ns=0.006997 timed_endpoints=56189 exceptions=16
   excepted_endpoints=498 max_delays_ns=10.888 prb_time_ns=8899.5
   SIGNOFF PASS mmse_detector_1125: 31 passed; not applicable: antenna, levels, record

The record rewrote the grade's rows of ``runs/signoff.csv`` with the same
values that r26 had written, so the file in the clone stayed as committed.
Every figure equals r26's. The make file does not stream the GDS of
release 1.0 here, since the grade needs only its routed database for the
ECO; ``build/flow/detail_route.def`` stands for it above.
