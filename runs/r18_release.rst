r18: release run of 1.0
=======================

The release run of commit 06206e7 ran on the build that ``make signoff``
had made from a fresh clone with an empty build folder and ``HOME`` (run
r17), with ``signoff run signoff/mmse_detector.toml --release -j 8`` into a
folder of its own. To save time it was started while r17's own sign-off
run was still in its last checks (rtl and faults) and before r17's project
checks, on the build, GDS and hand-off views that r17 had finished making.
It took 5,225 s. Nothing was open:

::

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1060 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector: 31 passed; not applicable: frozen, antenna, levels

Against run r12, which signed off the same layout, and r17:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (e33b289)
     - r17 and r18 (06206e7)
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
     - 27,035.8 µm² (no goal yet)
     - 27,035.8 µm²
   * - bench_prb_cycles
     - 10,022
     - 10,022
   * - checks passed
     - 30 (rebuilt, faults and record not applicable)
     - 30 in r17 (record not compared), 31 in r18

The record check compared the 17 main figures with ``runs/signoff.csv``
(the file that r17 rewrote unchanged) and found every one within 2%. The
faults check caught all nine faults of the project's checks. The DRC deck
ran on 59 of the die's 294 windows, as in every run; the other windows were
not checked in this run.
