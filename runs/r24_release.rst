r24: release run of 1.1
=======================

The release run of commit b77f281 ran on the build that ``make signoff``
had made from a fresh clone with an empty build folder and ``HOME`` (run
r23), with ``signoff run signoff/mmse_detector_eco.toml --release -j 8``
into a folder of its own and an empty ``HOME``. To save time it was started
once r23 had written the ECO's hand-off views and its own sign-off run had
begun, so the two shared the machine (up to 42 GB of the 48 in use). It
took 2,576 s. Nothing was open:

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         1 of 1 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 349 s
   PASS  bench        16 of 16 items passed, 1032 s
   PASS  rtl          7 of 7 items passed, 1689 s
   PASS  gatesim      24 of 24 items passed, 1876 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 506 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_eco: 32 passed; not applicable: antenna, levels

The record check compared the 17 main figures with the rows of
``mmse_detector_eco`` in ``runs/signoff.csv`` (written by r22, rewritten
unchanged by r23) and found every one within 2%. The rebuilt check held the
committed views in ``views/1.1`` equal to the rebuilt ones.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - r17 and r18 (1.0, 06206e7)
     - r23 and r24 (1.1, b77f281)
   * - setup, func and shift at SS
     - +18.7 ps, +56.2 ps
     - +18.7 ps, +56.2 ps
   * - hold at FF
     - +5.8 ps
     - +5.8 ps
   * - static drop, VSS and VDD
     - 1.48%, 1.29%
     - 1.48%, 1.29%
   * - power at TT on the workload
     - 68.6 mW
     - 68.6 mW
   * - die area, goal at most 27,036 µm²
     - 27,035.8 µm²
     - 27,035.8 µm²
   * - cells placed
     - 56,946
     - 56,948
   * - frozen: added, removed, moved; nets rerouted
     - (no frozen table)
     - 2, 0, 0; 6
   * - bench_prb_cycles
     - 10,022
     - 10,022
   * - faults caught
     - 9 of 9
     - 10 of 10
   * - checks passed in the release run
     - 31
     - 32 (frozen added)

The worst setup and hold paths are those of release 1.0, listed in r22.
The DRC deck ran on 59 of the die's 294 windows, as in every run; the other
windows were not checked in this run. The whole sign-off run of release
1.0's own configuration was not repeated in this release; its lock and
rebuilt checks and its project checks with ``LAYOUT=1.0`` were run on the
working build at 6734128 (r22) and passed.
