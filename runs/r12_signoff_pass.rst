r12: whole sign-off run, passed
===============================

The whole ``signoff run signoff/mmse_detector.toml --record``, both modes,
SS, TT and FF, on the layout of ``make route`` at commit e33b289 (the RTL of
the freeze candidate 6f847c1, the outline fixed, memory stacks four cuts
across), in a worktree of that commit with an empty pending list. It took
45 minutes at eight jobs, beside a sampled DRC run, and wrote
``runs/signoff.csv``.

::

   SIGNOFF PASS mmse_detector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (4842c33)
     - r12 (e33b289)
   * - setup slack, worst mode and corner
     - +7.0 ps
     - +18.7 ps (func, SS)
   * - hold slack
     - +6.1 ps
     - +5.8 ps (FF, both modes)
   * - shift setup at SS
     - +65.0 ps
     - +56.2 ps
   * - static drop, VDD and VSS
     - 1.38% and 1.24%
     - 1.48% (10.4 mV at power_ram0) and 1.29%
   * - clock skew, port skew, clock slew at TT
     - 25.8 ps, 9.9 ps, 28.9 ps
     - 26.8 ps, 9.7 ps, 28.8 ps
   * - power at TT on the workload
     - 68.4 mW
     - 68.6 mW (1.3 mW leakage)
   * - cells (synthesis, placed)
     - 48,152 and 56,925
     - 48,152 and 56,946
   * - DRC
     - 102 M5.W.3 markers
     - none judged (59 of 294 windows)
   * - mutants caught (all, control)
     - 26 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.15%, 98.45%
     - 99.15%, 98.45%
   * - workload and mixed, cycles a PRB
     - 10,022 and 10,022
     - 10,022 and 10,022

The drop rose from 1.38% to 1.48% with four cuts across the memory stacks
in place of five. The deck checks a fifth of the die's windows in a run.
Two more DRC runs with other draws (``--only drc --seed 2`` and
``--seed 3``, four jobs) checked other windows of the same GDS and passed:

::

   PASS  drc          3 of 3 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 1163 s

The three draws may overlap, so at most three fifths of the die's windows
were checked.

What the run does not judge: antennas (the kit has none), the memories'
insides (black boxes with their LEF pins, typical timing views only), the
scan chains (the project's own scan shift simulation covers them), and the
two surviving mutants, which run r08 argues are equivalent.
