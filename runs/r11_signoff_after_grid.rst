r11: whole sign-off run after the grid and reset changes
========================================================

The whole ``signoff run signoff/mmse_detector.toml``, both modes, SS, TT and
FF, on route 5 of run r10 (commit 4842c33), in a worktree of that commit
with the pending list of run r07. It took 40 minutes at eight jobs.

Every miss of run r07 is mended: the scan-enable slew, the reset crossing
through the scan_mode bypass (run r09), the drop on VDD, the gate-level
runs, the M7 width markers and the record. Each pending row therefore
failed as a row with nothing under it, and the list is now empty. One new
miss came up in the deck:

::

   FAIL  drc          3 of 5 items passed, 2179 s
         fail rule/M5.W.3: 102 of 'M5 horizontal width may not be an even integer
         multiple of its minimum width' at (111.06, 104.81) in mmse_detector, ...

Every marker was an M5 pad of 0.480 × 0.054 µm on a stack onto a memory's
supply pin. Five columns of cuts at a pitch of 0.114 µm give an M5 pad of
0.48 µm, twenty times M5's width of 0.024 µm. Four columns give 0.366 µm
on M5 and 0.488 µm on M7, which both rules allow. The deck ran on 59 of the
die's 294 windows, so the count covers a fifth of the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (cb5cec8)
     - r11 (4842c33)
   * - setup slack, worst mode and corner
     - +14.8 ps
     - +7.0 ps (func, SS)
   * - hold slack
     - +6.5 ps
     - +6.1 ps (FF)
   * - shift setup at SS
     -
     - +65.0 ps
   * - static drop, VDD and VSS
     - 2.18% (15.2 mV) and below
     - 1.38% (9.6 mV at power_ram0) and 1.24%
   * - worst slew, scan enable leaves
     - 0.3237 ns (limit 0.32)
     - 0.3005 ns
   * - clock skew, port skew, clock slew at TT
     -
     - 25.8 ps, 9.9 ps, 28.9 ps
   * - power at TT on the workload
     - 68.2 mW
     - 68.4 mW (1.3 mW leakage)
   * - cells (synthesis, placed)
     - 47,646 and 57,483
     - 48,152 and 56,925
   * - wire length
     - 383,930 µm
     - 385,602 µm
   * - die
     - 26,952 µm²
     - 27,036 µm²
   * - mutants caught (all, control)
     - 20 of 30 in that run
     - 26 of 30, 18 of 20 (the bench before the tests of run r08's last section)
   * - coverage, lines and branches
     - passed
     - 99.15% and 98.45%

The run was made with ``--record``, but its figures belong to a layout that
the four-column stacks replace, so its record was not kept.
