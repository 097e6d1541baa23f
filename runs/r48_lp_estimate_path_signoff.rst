r48: the low-power version with the estimate-path ECO, recorded whole run
=========================================================================

``make signoff LAYOUT=lp SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on the
working build of commit edb8d91, beside r46 and r47, with the part's views
in ``views/lp``. Only documents were uncommitted. It ended in ``SIGNOFF
PASS mmse_detector_lp: 31 passed; not applicable: antenna, levels,
record``, and every project check passed, the drop-in and gate activity
checks among them::

   PASS  faults       24 of 24 items passed
   SIGNOFF PASS mmse_detector_lp: 31 passed; not applicable: antenna, levels, record
   gate-activity netlist: pass, 16 memory clock pins with an edge in exactly the cycles of their accesses, within tests/gating/workload_accesses.txt
   dropin: passed, macro, sites and all 481 pins match views/1.1/mmse_detector.lef
   signoff: the sign-off command and every project check passed

The layout
----------

The part's hold ECO stage (``build/lp/hold``, DEF digest d1479f30…, as in r31 to r33) took
the estimate-path ECO in ``build/lp/fix`` (DEF digest 54cfcec2…)::

   fix: the term _052707_/C leads through _052707_, _052708_ to _016920_
   ECO: fix_header_half placed at (104.004, 78.300) R0 in place of HOLD_FILLER_282_1886 HOLD_FILLER_282_1888
   ECO: fix_tvalid_inverted placed at (96.768, 84.510) MX in place of HOLD_FILLER_305_1752 HOLD_FILLER_305_1754
   ECO: fix_last_row_moving placed at (97.524, 85.050) MX in place of HOLD_FILLER_307_1766 HOLD_FILLER_307_1768 HOLD_FILLER_307_1770
   fix: 3 cells added, 8 nets routed again
   slow     setup WNS     8.6 ps TNS       0.0 ps (0 ends)   hold WNS    25.7 ps TNS       0.0 ps (0 ends)
   fast     setup WNS   186.1 ps TNS       0.0 ps (0 ends)   hold WNS     8.7 ps TNS       0.0 ps (0 ends)

The valid path has +74.9 ps of setup at SS on the stage's parasitics. The
equivalence reference is the synthesis of the part's sources with the
change (``build/lp/fix-synth``, 48,204 cells, netlist digest 33d13082…),
which the compact version and the spare base take too.

The part with the ECO against r31
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r48
     - r31 (release 1.3)
   * - Setup at SS, func and shift
     - +17.4 ps, +48.8 ps
     - +17.4 ps, +49.1 ps
   * - Hold at FF
     - +8.4 ps
     - the same
   * - Power at TT on the workload
     - 32.85 mW, 1.29 mW of it leakage; memories 18.0 mW
     - 32.85 mW, 1.29 mW; 18.0 mW
   * - Cells routed, taps and fillers aside
     - 54,086
     - 54,083
   * - Wire length
     - 381,092 µm, 584,889 vias
     - 381,067 µm
   * - Static drop, VDD / VSS
     - 0.68% / 0.63%
     - the same
   * - Clock skew, port skew, clock slew at TT
     - 37.8 ps, 18.3 ps, 27.1 ps
     - the same
   * - Coverage, mutants
     - 99.15%, 98.45%; 29 of 30, 20 of 20
     - the same
   * - Clock gating, SLVT (LVT) share
     - 12,550 of 12,680 (98.97%); 12.6% (18.2%)
     - the same
   * - Slices, scan shift
     - 2,664, worst 0.000 µm; 48 chains, longest 267, no wrong bit
     - the same

Views read back
---------------

``make handoff-readback LAYOUT=lp`` on the rebuilt views passed (every
view read back). Port timing at SS against the budgets, in ps, the view,
the netlist without the shared clock path's credit, and the credit::

   edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   west inputs     core_clk       612   212.3     88.7     88.8     0.0     57.8     57.5     0.0
   west outputs    core_clk       612   207.7     93.3     93.7     8.6     92.4     92.4     8.6
   north inputs    core_clk       375   453.9     84.1     85.0     0.0     65.3     65.3     0.0
   north outputs   core_clk       375   277.2    260.8    261.1     8.6    153.9    153.9     8.6
   east inputs     core_clk       425   396.7     91.3     91.4     0.0     72.6     72.6     0.0
   east outputs    core_clk       425   204.8    283.2    283.5     8.6     77.2     77.2     8.6
   south inputs    fabric_clk    1250   500.4    674.6    674.6     0.0     29.5     29.5     0.0
   south outputs   fabric_clk    1250   180.0    995.0    995.2     5.2    104.2    104.1     5.2

Every edge lies within 0.9 ps of the netlist; the credit is 8.6 ps.

Faults
------

24 of 24 caught, among them::

   half_from_offer         caught by bench:run/test=errors: BENCH FAIL: 20 errors, stopping
   last_row_without_valid  caught by bench:run/test=gap: BENCH FAIL: 4 errors, after: ERROR 60328.000 ns: PRB 243: estimate_tready 0 in 1 cycles inside its estimate packet, ...

Not run
-------

* The release run of this configuration on a fresh clone was not made.
