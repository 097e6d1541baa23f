r33: release run of the low-power version
=========================================

The release run of commit efb9f8b ran on the build that ``make signoff-lp``
had made from a fresh clone with an empty build folder and ``HOME`` (run
r32), with ``signoff run signoff/mmse_detector_lp.toml --release -j 8``
into a folder of its own and an empty ``HOME``, once r32 had ended. The
locked files could be found from the clone this time. Nothing else ran on
the machine. It took 1,796 s. Nothing was open:

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 189 s
   PASS  bench        16 of 16 items passed, 620 s
   PASS  rtl          7 of 7 items passed, 1017 s
   PASS  gatesim      24 of 24 items passed, 1081 s
   PASS  power        4 of 4 items passed, 1193 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       18 of 18 items passed, 478 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_lp: 32 passed; not applicable: antenna, levels

The record check compared the 17 main figures with the rows of
``mmse_detector_lp`` in ``runs/signoff.csv`` (written by r31, rewritten
unchanged by r32), and each equalled its recorded value. The lock check
found the 45 locked files and the pending list as locked. The rebuilt check
held the committed views in ``views/lp`` equal to the rebuilt ones, and the
frozen check found the ports, pins, pin order and outline of release 1.1's
routed DEF unchanged. The faults check caught all eighteen, the removed RTL
patches of releases 1.1 and 1.3 and the gates tied open or shut among them.

.. list-table:: Release 1.1 and the low-power version of release 1.3
   :header-rows: 1

   * - Figure
     - r23 and r24 (1.1, b77f281)
     - r32 and r33 (low-power version, efb9f8b)
   * - core_clk period
     - 941 ps
     - 941 ps
   * - power at TT on the workload
     - 68.6 mW
     - 32.8 mW
   * - setup, func and shift at SS
     - +18.7 ps, +56.2 ps
     - +17.4 ps, +49.1 ps
   * - hold at FF
     - +5.8 ps
     - +8.4 ps
   * - cycles a PRB
     - 10,022
     - 10,022
   * - static drop, VDD and VSS
     - 1.29%, 1.48%
     - 0.68%, 0.63%
   * - die, cells routed, hold buffers
     - 27,035.8 µm², 56,948, 4,835
     - 27,035.8 µm², 54,083, 2,107
   * - checks passed in the release run
     - 32, faults 10 of 10
     - 32, faults 18 of 18
