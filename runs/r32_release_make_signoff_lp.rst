r32: make signoff-lp from a clean checkout, recorded
====================================================

``make signoff-lp SIGNOFF_FLAGS=--record`` ran on a fresh clone of the
release commit efb9f8b with an empty build folder and an empty ``HOME``. It
made the part's sources, rebuilt synthesis, the 1.0 layout and the ECO of
release 1.1 that the part's frozen table starts from, then the part's
synthesis, layout, hold ECO, GDS and hand-off views, ran
``signoff/mmse_detector_lp.toml`` on both modes at SS, TT and FF with eight
jobs, then the project's checks on the part's layout, and ended with exit
0 after 2,375 s. The CI run of the same commit (376 s) shared the machine
for its first minutes.

The clone lay where the sign-off command found no locked files, so its
lock check was not applicable here. ``signoff lock`` in the same clone,
once the locked files could be found, compared 45 locked files and found
none missing or changed, and the release run (r33) held the lock check.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis of release 1.0
     - 114 s
     - 48,161 cells, 8.1% SLVT
   * - layout of release 1.0
     - 151 s
     - ``build/flow/detail_route.def`` sha256 e98faaf7..., as in r21
   * - ECO stage and its GDS
     - 30 s
     - ``build/eco/flow/final.def`` sha256 5bbae776..., as in r21 and r23
   * - synthesis of the part
     - 99 s
     - 48,234 cells, 7.2% SLVT; sha256 0253fdb5..., as in the working
       build
   * - layout of the part and its GDS
     - 122 s
     - ``build/lp/flow/detail_route.def`` sha256 25346b57..., as in the
       working build (r30)
   * - hold ECO and its GDS
     - 33 s
     - ``build/lp/hold/final.def`` sha256 d1479f30..., as in the working
       build (r31)
   * - hand-off views of the part
     - 30 s
     - equal to the committed ``views/lp`` (rebuilt 4 of 4)
   * - sign-off command, every check
     - about 33 minutes
     - ``SIGNOFF PASS``: 30 passed; lock, antenna, levels and record not
       applicable
   * - floorplan and scan chains, slices, Vt, outline, clock gating with
       the memory pins, scan shift, power-up, drop-in, gate activity
     - not timed
     - all pass

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 208 s
   PASS  bench        16 of 16 items passed, 604 s
   PASS  faults       18 of 18 items passed, 458 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_prb_cycles=10022 bench_prb_cycles_mixed=10022 synth_cells=48234 die_area_um2=27036
   core_area_um2=25604 cell_area_um2=9184.1 wire_length_um=3.8107e+05 power_mw=32.847 period_ns=0.941
   setup_slack_ns=0.017372 hold_slack_ns=0.008447 timed_endpoints=56229 exceptions=16
   excepted_endpoints=498 max_delays_ns=0.941
   SIGNOFF PASS mmse_detector_lp: 30 passed; not applicable: lock, antenna, levels, record
   gate-activity: pass
   signoff: the sign-off command and every project check passed

The record rewrote the part's rows of ``runs/signoff.csv`` with the values
that r31 had written, so the file in the clone stayed as committed. Every
figure equals r31's. As for the grade, the make file does not stream the
GDS of release 1.0, and ``build/flow/detail_route.def`` stands for it above.
