r39: release run of the compact version
=======================================

On the build of r38, in the fresh clone of the release commit cb81d08, with
an empty ``HOME``, ``signoff run signoff/mmse_detector_compact.toml
--release -j 8`` ran every check of the sign-off command on both modes at
SS, TT and FF and ended with exit 0 after 2,026 s::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  faults       24 of 24 items passed, 516 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_compact: 32 passed; not applicable: antenna, levels

Nothing is pending (``signoff/pending`` is empty). The lock check compared
the part's copies of the locked files, the limits of the compact version
among them. The record check held the run's figures within 2% of the rows
that r37 wrote: die 22,156.5 µm², core 20,862.5 µm², cells 9,264.7 µm²,
power 32.62 mW, setup +27.8 ps, hold +9.1 ps, 10,022 cycles a PRB. The
faults check planted all 24 faults, the three of the compact version's own
checks among them, each in a copy of the project, and each failed its check
or test.

The DRC deck ran on 50 of the die's 247 windows, as in every run; the other
windows were not checked. The mutants check caught 29 of 30 and 20 of 20 in
control (19 by the design's own bench), the Booth survivor of release 1.1
left, as in r37.
