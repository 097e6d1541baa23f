r34: tests for the survivors of a second mutant draw
====================================================

A second draw of the mutants check on the low-power version's RTL
(``--seed 2``, r31) left nine survivors in the logic of release 1.1 and one
in the new logic, which the gate activity bench caught. The testbench is
locked, so each survivor got a test of its own as an extra bench in
``signoff/mmse_detector_lp.toml``, built from the specification's rules,
after release 1.3's runs (r32, r33) and with no change to the design. Extra
benches count in the coverage and mutants checks of whole runs, not at a
release.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Extra bench and the rule it holds
   * - 4, ``insertion_sorter.sv:53``
     - the sorter of user 7 reads the wrong entry of its list
     - ``estimate_path_tb +test=ranking``: each user keeps its K largest
       totals in descending order (specification, Ranker), with totals
       that make the merge take each user's third and fourth entries
   * - 11, ``estimate_writer.sv:203``
     - beats are taken while a short packet is padded
     - ``estimate_path_tb +test=padding``: estimate_tready stays low while
       the block pads a short packet (interface document, Estimates); at
       most the skid buffer's two beats are taken
   * - 90, ``estimate_writer.sv:127``
     - a header that cuts a packet starts while both estimate halves are
       held
     - ``estimate_path_tb +test=cut_header``: a header waits until a half
       is free (specification, Packet framing and errors, Flow control)
   * - 8, ``context_queue.sv:150``
     - pairing does not see the context three places behind the head
     - ``pairing_behind_drops_tb``: after three dropped PRBs the next PRB
       is answered with 144 beats and its first beat within 400 cycles
       (18 on the RTL, 1,680 with the mutant); the bound is the bench's
       own, one Gram phase and the pipeline
   * - 98, ``mac_lane.sv:98``
     - a core reset leaves an operand in lane 0's pipeline
     - ``mmse_detector_tb +test=single`` with
       ``tests/mutants/idle_units_after_reset.sv``: after a core reset the
       unit gates stay shut until the first estimate beat (specification,
       Clocks, resets and modes)
   * - 104, ``lane_sequencer.sv:848``
     - the data phase's layer count is never loaded, so it keeps its
       power-up value
     - the same bench started from all-zero registers
       (``+verilator+rand+reset+0``): a core reset leaves nothing of the
       power-up state in use. It catches the mutant through the power-up
       value, not through a finer check of the count
   * - 29, ``inverse_sequencer.sv:2003``, and 109, ``fma.sv:381``
     - the inverse unit's busy stays high, so its gate never closes
     - ``mmse_detector_tb +test=single`` with
       ``tests/mutants/inverse_gate_idle.sv``: the inverse unit's gate
       closes once the part holds no PRB (specification, Clocks, resets
       and modes), judged after 64 quiet cycles
   * - 106, ``inverse_sequencer.sv:1250``
     - an old bank's column is written early with the value that the
       retire writes
     - none: every read of that column is masked by the bank's done
       progress, and the retire writes the same value. The locked bench
       on the flat mutated netlist, hashing every memory pin, the 27 clock
       gate enables and the outputs every cycle, gave hashes equal to the
       unmutated netlist's in 21 runs, while the column differed in up to
       84 cycles a run. The sign-off command's own proof did not finish.
       Equivalence is argued, not proved

Each monitor and bench is seen failing once on a bad input, through
``[[fault]]`` entries that patch the RTL: ``inverse_busy_held`` (``make
check-inverse-idle``), and ``lane_operand_set_in_reset``,
``data_layers_unloaded`` and ``pairing_skips_fourth_context`` (``make
check-extra-benches``, which runs every extra bench in the four-state
simulator: 8 runs, all passing on the part's RTL).

Runs on the working build of commit d7c1325 with these entries::

   signoff run signoff/mmse_detector_lp.toml --only mutants --seed 2 -j 4 --out build/lp/signoff-seed2
   signoff run signoff/mmse_detector_lp.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/lp/signoff-extra

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (r31)
     - With the extra benches
     - The design's own bench alone
   * - ``--seed 2``, all
     - 26 of 30
     - 30 of 30
     - 25 of 30 (83.3%)
   * - ``--seed 2``, control
     - 15 of 20
     - 19 of 20, survivor 106
     - 15 of 20 (75.0%)
   * - default seed, all
     - 29 of 30
     - 29 of 30, survivor 7 (the Booth digit of r14)
     - 29 of 30 (96.7%)
   * - default seed, control
     - 20 of 20
     - 20 of 20
     - 19 of 20 (95.0%)

The second run passed the lock, design, bench and coverage checks (lines
99.2% and branches 98.4% by the design's own bench), and the faults check
caught 22 of 22, the four new faults among them. The seed-2 mutants check took 793 s with five extra benches at four jobs,
beside the other run; the default draw's took 785 s at eight jobs.

Not run: a whole sign-off run with these entries, and the extra benches on
netlists. At a release the
mutants check binds the design's own bench alone, which at seed 2 is under
the 85% bar of all mutants.

The compact version's configuration carries the same extra benches, and
its whole runs passed the coverage and mutants checks with them (r37,
r38).
