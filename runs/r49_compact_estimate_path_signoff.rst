r49: the compact version with the estimate-path ECO, recorded whole run
=======================================================================

``make signoff LAYOUT=compact SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran
on the working build of commit edb8d91, beside r47 and r48, with the
part's views in ``views/compact``. Only documents were uncommitted. It
ended in ``SIGNOFF PASS mmse_detector_compact: 31 passed; not applicable:
antenna, levels, record``, and every project check passed, the gate
activity and channel checks among them::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       26 of 26 items passed
   SIGNOFF PASS mmse_detector_compact: 31 passed; not applicable: antenna, levels, record
   gate-activity netlist: pass, 16 memory clock pins with an edge in exactly the cycles of their accesses, within tests/gating/workload_accesses.txt
   channels: passed
   signoff: the sign-off command and every project check passed

The layout
----------

The part's hold ECO stage (``build/compact/hold``, DEF digest f9ed97f5…, as in r37
and r38)
took the estimate-path ECO in ``build/compact/fix`` (DEF digest
58d0ece5…)::

   fix: the term _052707_/C leads through _052707_, _052708_ to _016920_
   ECO: fix_header_half placed at (90.072, 55.620) R0 in place of HOLD_FILLER_198_1628 HOLD_FILLER_198_1630
   ECO: fix_tvalid_inverted placed at (54.162, 76.410) MX in place of HOLD_FILLER_275_963 HOLD_FILLER_275_965
   ECO: fix_last_row_moving placed at (53.838, 76.410) MX in place of HOLD_FILLER_275_957 HOLD_FILLER_275_959 HOLD_FILLER_275_961
   fix: 3 cells added, 8 nets routed again
   slow     setup WNS    20.1 ps TNS       0.0 ps (0 ends)   hold WNS    26.5 ps TNS       0.0 ps (0 ends)
   fast     setup WNS   186.4 ps TNS       0.0 ps (0 ends)   hold WNS     9.5 ps TNS       0.0 ps (0 ends)

The netlist and the chain are the low-power version's; the valid path has
+151.2 ps of setup at SS on the stage's parasitics. The equivalence
reference is the low-power version's synthesis with the change
(``build/lp/fix-synth``, 48,204 cells). No new cell stands in the
channels between the power memories.

The part with the ECO against r37
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r49
     - r37 (release 1.4)
   * - Setup at SS, func and shift
     - +27.8 ps, +87.4 ps
     - +27.8 ps, +88.0 ps
   * - Hold at FF
     - +9.1 ps
     - the same
   * - Power at TT on the workload
     - 32.62 mW, 1.28 mW of it leakage; memories 18.0 mW
     - 32.62 mW
   * - Cells routed, taps and fillers aside
     - 55,060
     - 55,057
   * - Wire length
     - 367,572 µm, 598,682 vias
     - 367,540 µm
   * - Static drop, VDD / VSS
     - 0.68% / 0.59%
     - the same
   * - Clock skew, port skew, clock slew at TT
     - 30.1 ps, 13.7 ps, 28.4 ps
     - 30.2 ps, 13.7 ps, 28.4 ps
   * - Coverage, mutants
     - 99.15%, 98.45%; 29 of 30, 20 of 20
     - the same
   * - Clock gating, SLVT (LVT) share
     - 12,550 of 12,680 (98.97%); 10.1% (19.0%)
     - the same
   * - Slices, scan shift
     - 2,664, worst 0.000 µm; 48 chains, longest 267, no wrong bit
     - the same

The clock trees are r37's, cell for cell; the skew figure moved by 0.1 ps
with the sign-off extraction of the changed wires, and was not traced
further.

Views read back
---------------

``make handoff-readback LAYOUT=compact`` on the rebuilt views passed
(every view read back). Port timing at SS against the budgets, in ps, the
view, the netlist without the shared clock path's credit, and the credit::

   edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   west inputs     core_clk       612   245.3     55.7     55.7     0.0     73.9     73.9     0.0
   west outputs    core_clk       612   203.8     97.2     97.6     7.3     88.6     88.6     7.3
   north inputs    core_clk       375   388.0    150.0    150.1     0.0     62.2     62.2     0.0
   north outputs   core_clk       375   289.3    248.7    249.1     7.3    166.8    166.8     7.3
   east inputs     core_clk       425   436.0     52.0     52.2     0.0     51.2     51.1     0.0
   east outputs    core_clk       425   218.1    269.9    270.4    24.1     76.0     75.9    27.3
   south inputs    fabric_clk    1250   511.1    663.9    663.9     0.0     31.1     31.2     0.0
   south outputs   fabric_clk    1250   243.3    931.7    932.2     5.8    104.0    103.8     5.8

Every edge lies within 0.5 ps of the netlist; the credit is 27.3 ps at
most, on the ``layer_*`` outputs, as in r37.

Faults
------

26 of 26 caught, among them::

   half_from_offer         caught by bench:run/test=errors: BENCH FAIL: 20 errors, stopping
   last_row_without_valid  caught by bench:run/test=gap: BENCH FAIL: 4 errors, after: ERROR 60328.000 ns: PRB 243: estimate_tready 0 in 1 cycles inside its estimate packet, ...

Not run
-------

* The release run of this configuration on a fresh clone was not made.
