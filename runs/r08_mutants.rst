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
   * - 6f847c1 with the bench of this record's last section
     - 29 of 30
     - 19 of 20 (one proved equivalent by the check)
     - pass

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

Later tests
-----------

On the RTL of 6f847c1 the same six mutants survived at first (26 of 30 and
18 of 20). Four now have tests, each tried against its mutant's run first:

* The Gram buffer's sign bit (lane_sequencer, gram_buffer_real_q[79]): the
  inverted bit feeds its own hold path, so it shows only when a slot drains
  an odd number of cycles after its write. The layers run adds, twice, a
  6-layer PRB followed by a 7-layer PRB whose users all share two beams, so
  that the short Gram groups meet the inversion's writes and stall by an odd
  count. Caught as a wrong layer_tdata on PRB 22.
* The filter slot search (context_queue, filter_candidate_slot): the
  mutant makes a PRB's filter wait until the PRB ahead has retired. The gap
  run sends two 8-layer PRBs back to back with the second's estimates well
  ahead and checks that the second's first beat follows the first's last
  within one RE of data and 100 cycles (22 cycles measured, 553 with the
  mutant).
* filter_beam_last_q never loaded (control): the filter then always covers
  16 beams. The workload run checks a steady rate, each interval between
  last beats at most the Gram, filter and data lane cycles plus 40, on its
  stream and on five new 8-layer PRBs of eight beams (4,870 cycles against a
  bound of 5,048, and 5,126 with the mutant).
* header_error_q not cleared by the core reset (estimate_writer): this shows
  only when an invalid header is decoded in the one cycle of a one-cycle
  core_reset. The scoreboard now follows the reset synchronizer for pulses
  of any length, and the core_reset run adds two pulses across a single edge
  around an invalid header's decode. STATUS must read clear (the mutant
  reads 00000001).

The bounds of the last two are the testbench's own, from the phase lengths
at two lanes, not figures of the specification.

Two survivors are equivalent by argument:

* The Booth digit term (booth_multiplier, ``~(middle & low)`` stuck at 1)
  changes only the digit 111 (−0), whose row becomes all ones with a carry
  of one into the next row, so the rows add up to the same product. Inside
  the FMA only that sum matters, but for the leading-zero anticipator, which
  sees a different pair of rows with the same sum and is corrected by the
  normalizer's three-way choice. That part is not proved: 20 million random
  operand sets, 15 million of them near cancellation, gave no mismatch
  between the FMA and its mutant.
* The power memory's write enable reset to 1 (beam_power, control) writes a
  stale total while the core reset lasts. The same reset clears the valid
  flag of the totals, so the next valid PRB starts a bundle and rewrites all
  64 rows before the ranker reads any, and nothing at the ports can show the
  stale write.

Coverage on that bench: 99.15% of lines and 98.45% of branches; the twelve
runs take 5.6 s in Verilator and 14.5 s in the four-state simulator.
