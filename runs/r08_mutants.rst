r08: mutants
============

The mutant check of the sign-off command, with the testbench's twelve runs
(``make bench``).

.. list-table::
   :header-rows: 1

   * - Commit
     - Whole draw caught
     - Control draw caught
     - Result
   * - 81dbc8b
     - none judged
     - none judged
     - error: with no mutant on, every run failed on the RTL as Yosys reads it
   * - 0f7df7e
     - 20 of 30
     - 18 of 20
     - fail (26 needed)
   * - 6eb4c9e
     - 26 of 30
     - 18 of 20
     - pass, 835 s

At 81dbc8b the estimate writer's variable part-select write came back from
Yosys as a select at a negative offset, which Verilator reads as offset 0,
so words 1 to 3 of every estimate row were zero in the mutant flow's
design:

::

   ERROR 11941.000 ns: PRB 0 RE 0 beat 0: layer_tdata e90d170f1650e8dc, expected e93916a4164de9cc

The row is now assembled by constant slice selects, proved equal to the
old form. At 0f7df7e ten mutants survived. Six got new stimulus in the
existing runs and are caught at 6eb4c9e: PIVOT_FLOOR bit 25 (read back
with the bit clear), STATUS bit 16 in the mirror (repeated reads that must
agree), the reset synchronizer's scan_mode bypass (a core reset in
scan_mode), the FP32 rounding of ties (a Gram diagonal of exactly
2³⁰ + 64 against a floor of 2³⁰), bit 12 of user 7's totals and a sorter
read address (K = 4 with many strong beams).

Four still survive: the sign bit of one Gram buffer lane (no run sends
that lane to the output yet), a Booth digit term (likely equivalent),
the filter slot search (it changes only when a filter starts, and the
bench checks values, not timing) and the reset of the header error pulse
(a header cannot be taken during a core reset). Two control mutants
survive for the same kind of reason. The bars allow them, and each stays
listed here for a better test.
