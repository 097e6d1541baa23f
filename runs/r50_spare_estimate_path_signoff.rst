r50: the spare base with the estimate-path ECO, recorded whole run
==================================================================

``make signoff LAYOUT=spare SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on
the working build of commit edb8d91, beside r48 and r49, with the part's
views in ``views/spare``. Only documents were uncommitted. It ended in
``SIGNOFF PASS mmse_detector_spare: 31 passed; not applicable: antenna,
levels, record``, and every project check passed, the gate activity,
channel, spare and drop-in checks among them::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       28 of 28 items passed
   SIGNOFF PASS mmse_detector_spare: 31 passed; not applicable: antenna, levels, record
   spares: 49 clusters, 735 spare cells, 85.73 um2, 0.93% of the 9230.8 um2 of other standard cells
   spares: passed
   dropin: passed, macro, sites and all 481 pins match views/compact/mmse_detector.lef
   signoff: the sign-off command and every project check passed

The layout
----------

The part's hold ECO stage (``build/spare/hold``, DEF digest 455d49ef…, as
in r40 and r42) took the estimate-path ECO in ``build/spare/fix`` (DEF
digest a30be604…)::

   fix: the term _052707_/C leads through _052707_, _052708_ to _016920_
   ECO: fix_header_half placed at (88.128, 53.730) MX in place of HOLD_FILLER_191_1592 HOLD_FILLER_191_1594
   ECO: fix_tvalid_inverted placed at (77.166, 68.310) MX in place of HOLD_FILLER_245_1389 HOLD_FILLER_245_1391
   ECO: fix_last_row_moving placed at (77.382, 68.310) MX in place of HOLD_FILLER_245_1393 HOLD_FILLER_245_1395 HOLD_FILLER_245_1397
   fix: 3 cells added, 8 nets routed again
   slow     setup WNS    11.5 ps TNS       0.0 ps (0 ends)   hold WNS    25.8 ps TNS       0.0 ps (0 ends)
   fast     setup WNS   186.7 ps TNS       0.0 ps (0 ends)   hold WNS     9.3 ps TNS       0.0 ps (0 ends)

The ECO's cells take fillers, not spare cells, so all 735 spares stay free
for the metal revision and later changes. The valid path has +90.9 ps of
setup at SS on the stage's parasitics. The equivalence reference is the
low-power version's synthesis with the change (``build/lp/fix-synth``,
48,204 cells). The ECO changes no clock cell or clock net, so the clock
trees, and the insertion delays that make the part a drop-in for release
1.4, are r40's.

The part with the ECO against r40
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r50
     - r40 (release 1.5)
   * - Setup at SS, func and shift
     - +23.7 ps, +82.4 ps
     - the same
   * - Hold at FF
     - +8.5 ps
     - the same
   * - Power at TT on the workload
     - 32.75 mW, 1.29 mW of it leakage; memories 18.0 mW
     - 32.75 mW
   * - Cells routed, taps and fillers aside
     - 55,398
     - 55,395
   * - Wire length
     - 369,000 µm, 598,731 vias
     - 368,936 µm
   * - Static drop, VDD / VSS
     - 0.68% / 0.59%
     - the same
   * - Clock skew, port skew, clock slew at TT
     - 33.6 ps, 15.9 ps, 27.5 ps
     - 33.6 ps, 15.9 ps
   * - Coverage, mutants
     - 99.15%, 98.45%; 29 of 30, 20 of 20
     - the same
   * - Clock gating, SLVT (LVT) share
     - 12,550 of 12,680 (98.97%); 11.8% (19.7%)
     - 12,550 of 12,680
   * - Slices, scan shift
     - 2,664, worst 0.000 µm; 48 chains, longest 267, no wrong bit
     - the same

Views read back
---------------

``make handoff-readback LAYOUT=spare`` on the rebuilt views passed
(every view read back). Port timing at SS against the budgets, in ps, the
view, the netlist without the shared clock path's credit, and the credit::

   edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   west inputs     core_clk       612   253.6     47.4     47.5     0.0     71.3     71.3     0.0
   west outputs    core_clk       612   218.3     82.7     83.2     9.9     98.0     98.1     9.9
   north inputs    core_clk       375   456.0     82.0     82.5     0.0     70.3     70.3     0.0
   north outputs   core_clk       375   287.1    250.9    251.5     9.9    164.7    164.7     9.9
   east inputs     core_clk       425   458.2     29.8     30.0     0.0     64.8     64.6     0.0
   east outputs    core_clk       425   227.3    260.7    261.0     9.9     76.9     76.9     9.9
   south inputs    fabric_clk    1250   534.7    640.3    640.3     0.0     30.9     30.9     0.0
   south outputs   fabric_clk    1250   254.9    920.1    920.8     6.1    103.7    103.5     6.1

Every edge lies within 0.7 ps of the netlist; the credit is 9.9 ps at most.

Faults
------

28 of 28 caught, the spare check's two among them, and::

   half_from_offer         caught by bench:run/test=errors: BENCH FAIL: 20 errors, stopping
   last_row_without_valid  caught by bench:run/test=gap: BENCH FAIL: 4 errors, after: ERROR 60328.000 ns: PRB 243: estimate_tready 0 in 1 cycles inside its estimate packet, ...

Not run
-------

* The release run of this configuration on a fresh clone was not made.
