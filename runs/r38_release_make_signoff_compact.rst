r38: make signoff-compact from a clean checkout, recorded
=========================================================

``make signoff-compact SIGNOFF_FLAGS=--record`` ran on a fresh clone of the
release commit cb81d08 with an empty build folder and an empty ``HOME``. It
made the low-power version's sources, rebuilt release 1.3's synthesis,
layout and hold ECO that the part's frozen table starts from, then the
part's synthesis, layout, hold ECO, GDS and hand-off views, ran
``signoff/mmse_detector_compact.toml`` on both modes at SS, TT and FF with
eight jobs, then the project's checks on the part's layout, and ended with
exit 0 after 2,897 s. The clone found the locked files, and its lock check
passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis of release 1.3
     - 114 s
     - 48,234 cells, 7.2% SLVT; sha256 0253fdb5…
   * - layout of release 1.3 and its GDS
     - 126 s
     - ``build/lp/flow/final.def`` sha256 25346b57…, as in r30 to r33
   * - hold ECO of release 1.3 and its GDS
     - 33 s
     - ``build/lp/hold/final.def`` sha256 d1479f30…, as in r31 to r33
   * - synthesis of the part
     - 115 s
     - sha256 0253fdb5…, the same netlist as release 1.3's
   * - layout of the part and its GDS
     - 131 s
     - ``build/compact/flow/final.def`` sha256 5114d55a…, as in the
       working build
   * - hold ECO and its GDS
     - 32 s
     - ``build/compact/hold/final.def`` sha256 f9ed97f5…, as in the
       working build (r35 to r37)
   * - hand-off views of the part
     - 35 s
     - equal to the committed ``views/compact`` (rebuilt 4 of 4)
   * - sign-off command, every check
     - 2,311 s with the project checks
     - ``SIGNOFF PASS``: 31 passed; antenna, levels and record not
       applicable
   * - floorplan and scan chains, slices, Vt, outline, clock gating with
       the memory pins, scan shift, power-up, gate activity, channels
     - in the 2,311 s above
     - all pass

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       24 of 24 items passed, 627 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector_compact: 31 passed; not applicable: antenna, levels, record
   outline: die 182.358 x 121.500 um, width:height 1.5009, height -0.072 um off two thirds of the width (limit 0.290)
   outline: starting utilization 65.11%, target 65% +- 0.5 points
   channels: passed
   gate-activity: pass
   signoff: the sign-off command and every project check passed

The figures it wrote into the clone's ``runs/signoff.csv`` equal the
committed rows: the clone's working tree had no change after the run. The
worst paths are those of r37: setup +27.8 ps at SS on a lane's product
into its term register, hold +9.1 ps at FF on a scan hop between
power_ram0's read registers.
