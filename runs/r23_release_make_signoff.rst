r23: make signoff of release 1.1 from a clean checkout, recorded
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of the release
commit b77f281 with an empty build folder and an empty ``HOME``, where the
locked files could be found. It rebuilt synthesis, the 1.0 layout, the ECO
sources, reference netlist and layout, the GDS and the hand-off views, ran
``signoff/mmse_detector_eco.toml`` on both modes at SS, TT and FF with
eight jobs, then the project's checks on the ECO layout, and ended with
exit 0 after 3,015 s. From its 7th minute on, the release run (r24) shared
the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis, best of four tries
     - 137 s
     - the netlist of release 1.0 (sha256 c1449045..., as in the working
       build)
   * - floorplan to detailed routing of the 1.0 layout, and its GDS
     - 171 s
     - ``build/flow/final.def`` sha256 e98faaf7..., as in r21
   * - ECO stage and its GDS
     - 43 s
     - ``build/eco/flow/final.def`` sha256 5bbae776..., as in r21 and r22
   * - hand-off views
     - 46 s
     - equal to the committed ``views/1.1`` (rebuilt 4 of 4)
   * - sign-off command, every check
     - about 43 minutes
     - ``SIGNOFF PASS``: 31 passed; antenna, levels and record not
       applicable
   * - floorplan and scan chains, slices, Vt, outline, clock gating, scan
       shift, power-up
     - not timed
     - all pass

::

   PASS  lock         1 of 1 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 333 s
   PASS  bench        16 of 16 items passed, 1646 s
   PASS  gatesim      24 of 24 items passed, 1936 s
   PASS  rtl          7 of 7 items passed, 1806 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 494 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector_eco: 31 passed; not applicable: antenna, levels, record
   signoff: the sign-off command and every project check passed

The record rewrote the 15 figures of r22, so ``runs/signoff.csv`` is
unchanged (the clone's tree was clean after the run), and the figures are
those of r22: setup +18.7 ps at SS (shift +56.2 ps), hold +5.8 ps at FF,
68.6 mW, die 27,035.8 µm², frozen 2 added, 0 removed, 0 moved, 6 nets
rerouted.
