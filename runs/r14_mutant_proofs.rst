r14: proofs of the two surviving mutants
========================================

The two mutants that the sign-off command's mutant check leaves alive (runs
r08 and r12) were taken to the equivalence checker, each as a patch of the
unit's RTL in ``tests/mutants``. The RTL is that of commit 24ebe77, whose
netlist is byte-identical to that of e33b289.

The mutant check of the sign-off command (design, bench and mutants, -j 4)
still catches 29 of 30 and 19 of 20 on the current RTL, and the survivors
are mutants 7 and 106 as before. The check's mutated netlist shows that
mutant 7 acts on one digit only: its select gates the term of the digit
whose high bit is b_q[5], so ``digit_negative[2]`` alone is stuck at 1. Each
proof takes a patch from ``tests/mutants``, synthesizes the mutated unit,
proves that netlist equal to the mutated RTL and then proves it against the
original RTL (``make mutant-proofs``, 4 min 7 s for all nine).

The Booth term could not be proved at the FMA as written. Its F1 registers
hold different rows in the two designs, and the check gave up after 394 s
with no relation between the registers (two earlier runs of 265 s, one of
them with advance held at 1, ended the same way). Every data register of the
FMA loads on advance alone, so the FMA is its open form (F1 to F3
combinational) with three more stages on the same enable, and the mutation
lies before them. The check of the open form comes down to the 32 result
bits, each about 34,000 gates over 126 inputs and registers, and none was
decided within 300 s or within 1,800 s. The proof was therefore split into
three machine proofs and one written step:

* The mutant's rows add up to the same value as the original's, modulo 2^76
  (``booth_row_sum``, 4 s).
* The original rows add up to multiplicand × multiplier (``booth_product``,
  148 s). With an addend below 2^75, the pair that reaches the anticipator
  therefore sums to less than 2^75 + 2^49, or lies in −2^75 to 2^49 for a
  subtraction.
* For every pair and carry-in in that range, the anticipator's count brings
  the leading one of the sum that F3 normalizes into bits 74 to 76 and
  shifts none of it out (``anticipator_window``, 7 s). With bits 75 and 76
  alone the proof fails in 1 s on a pair whose count lands the leading one
  on bit 74, so the normalizer's three-way choice is needed.
* A written step, which no tool checks, covers F2 to F4. The 3:2 rows of F2
  keep the sum, so both designs hand F3 pairs with the same sum T, sign and
  carry-in, and only the count s may differ. F3 forms (T << s) mod 2^77, its
  upper 27 bits and a sticky bit, and F4 takes mantissa, guard and sticky
  from the leading one at q = msb(T) + s, and the exponent E − s + (q − 75)
  before the rounding carry, which does not depend on s. With both counts
  inside the window, the results are equal.

A Verilator run of 20 million operand sets with digit 2 at 111 (three
quarters near cancellation, from a harness that is not kept) saw the count
differ in 243 of them, always by one, and the results differ in none. The
anticipator does see a different count, and the normalizer absorbs it.

The power memory's write enable reset to 1 is not equivalent at beam_power.
The check's trace has two frames, with core_reset high in the first and
power_write_enable 1 against 0 in the second. With power_write_enable and
busy masked in every reset cycle and in the cycle after it, the two are
proved equal (4 s), and with the mask on the reset cycles alone (a run by
hand with the wrapper changed) they differ, because the write also lands in
the first cycle after the reset. The mutant therefore writes the held total
to the held address of the three power memories during a core reset and the
cycle after it, and keeps the power clock gate open for that cycle. That no
port shows it rests on the bundle rule of the specification (section Beam
power): the first valid PRB after a core reset starts a bundle, the estimate
writer sends all 256 beats of a valid packet with beams 0 to 63 in order,
the ranker reads only after the write of beam 63, and the writer takes no
header while the ranker reads. This step is argued from the RTL of the
writer, beam_power and the ranker, not proved. No test can catch the mutant
at the ports, so the bench is unchanged.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit
     - Verdict
     - Time
   * - booth_row_sum
     - booth_multiplier, sum of the rows
     - equivalent
     - 4 s
   * - booth_product
     - booth_multiplier, sum against the product
     - equivalent
     - 148 s
   * - anticipator_window
     - leading_zero_anticipator, window of bits 74 to 76
     - holds
     - 7 s
   * - booth_fma
     - fma as written
     - no answer (no register relation)
     - 394 s
   * - booth_fma_open
     - fma with F1 to F3 open
     - no answer
     - 300 s and 1,800 s
   * - power_unit
     - beam_power
     - differs (power_write_enable, 2 frames)
     - 4 s
   * - power_outside_reset
     - beam_power, write enable and busy masked in and after the reset
     - equivalent
     - 4 s
   * - bad inputs: term stuck at 0 (row sum, FMA, open FMA), window of bits
       75 and 76
     -
     - differ (row_sum[10]; result[0] after 10 frames; result[10] after 4
       frames; window_held)
     - 1 to 13 s

What stays open: no equivalence check of the whole FMA finished, the F2 to
F4 step of the Booth proof is written, not checked, and the power mutant's
harmlessness beyond beam_power rests on the argument above. Both mutants
stay survivors in the sign-off count, because the check's own proof decides
neither.
