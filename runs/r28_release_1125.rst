r28: release run of the 1.125 GHz grade
=======================================

The release run of commit 90feb7a ran on the build that ``make
signoff-1125`` had made from a fresh clone with an empty build folder and
``HOME`` (run r27), with ``signoff run signoff/mmse_detector_1125.toml
--release -j 8`` into a folder of its own and an empty ``HOME``, once r27
had ended. Nothing else ran on the machine. It took 2,399 s. Nothing was
open:

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 265 s
   PASS  bench        16 of 16 items passed, 998 s
   PASS  rtl          7 of 7 items passed, 1338 s
   PASS  gatesim      24 of 24 items passed, 1597 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 632 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmse_detector_1125: 32 passed; not applicable: antenna, levels

The record check compared the 18 main figures with the rows of
``mmse_detector_1125`` in ``runs/signoff.csv`` (written by r26, rewritten
unchanged by r27): every figure was recorded, every recorded figure was
measured, and each equalled its recorded value. The rebuilt check held the
committed views in ``views/1125`` equal to the rebuilt ones, and the frozen
check found the ports, pins, pin order and outline of release 1.1's routed
DEF unchanged. The faults check caught all eleven faults, the removed RTL
patch of release 1.1 and the moved supply strap among them.

.. list-table:: Release 1.1 and the grade of release 1.2
   :header-rows: 1

   * - Figure
     - r23 and r24 (1.1, b77f281)
     - r27 and r28 (grade, 90feb7a)
   * - core_clk period
     - 941 ps
     - 888 ps
   * - setup, func and shift at SS
     - +18.7 ps, +56.2 ps
     - +21.2 ps, +4,706 ps
   * - hold at FF
     - +5.8 ps
     - +7.0 ps
   * - cycles and time a PRB
     - 10,022, 9,430.7 ns
     - 10,022, 8,899.5 ns
   * - power at TT, static drop on VSS
     - 68.6 mW, 1.48%
     - 72.5 mW, 1.56%
   * - die, cells routed
     - 27,035.8 µm², 56,948
     - 27,035.8 µm², 57,235
   * - checks passed in the release run
     - 32, faults 10 of 10
     - 32, faults 11 of 11
