r19: testbench compile time, checks seen failing, estimate write rule
=====================================================================

Three findings of release 1.0 on the testbench: CI took 32 minutes against
an aim of about 20, three of the bench's checks had never been seen
failing, and no run reached the estimate memory's rule that a write wins
over a read of the same cycle. All figures here were taken on the shared
machine (load average 4 to 17), so expect some spread. The tables were
taken on an earlier commit of these changes that is not in the history.
The testbench of that commit is the one of f945e3c. At 6734128, which holds
the same testbench, the checks seen failing and the estimate gaps were
run again with the same results, and ``make ci`` was timed again (below).

CI time
-------

The runs were never the cost: the twelve runs take 6 to 8 s of CPU in each
check. The time went into the sign-off simulator's C++ compile, done once
for the bench check, once for coverage and once for mutants, one build at
a time on the check's threads. The largest compiled files of the bench
build:

.. list-table::
   :header-rows: 1

   * - Compiled file
     - Before
     - After
   * - expected beats of a PRB (the model's data function)
     - 458 s
     - 128 s
   * - main test process
     - 157 s
     - split into 12 processes
   * - scoreboard
     - 129 s
     - 33 to 43 s

The simulator expands a function into each caller, so the changes cut call
sites without changing what is checked: the model's data function has one
call site, the re-evaluation of a configuration race is a class method, the
scoreboard computes finished pairs once a cycle instead of at nine places,
and each test of the dispatch runs in a ``fork … join`` of its own. On a
scratch build with these changes alone, all twelve run logs equalled the
old ones. The stimulus was then trimmed where a run only has to make a case
happen: the configuration and clear races try 7 header delays (0, 6 to 10,
14) instead of 15, the equal-number pairing case lost a spare PRB, the
CONFIG-during-reset case a 300-cycle wait, and three single PRBs that only
check K use 2 layers instead of 4. ``make ci`` now runs the mutants check
as a sign-off run of its own beside the other bench checks, with
``make -j 4``.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - bench: simulator front end, compile, 12 runs (CPU)
     - 26, 501, 6.3 s
     - 22, 178, 6.4 s
   * - bench check
     - 1,512 s
     - 581 s
   * - coverage: front end, compile, 12 runs (CPU)
     - 30, 498, 7.2 s
     - 26, 198, 8.0 s
   * - coverage check
     - 1,515 s
     - 584 s
   * - mutants: front end, compile, 24 clean runs (CPU)
     - 56, 468, 16.3 s
     - 38, 163, 17.9 s
   * - mutants check
     - 1,833 s
     - 958 s
   * - ``make bench``, one sign-off run
     - 1,836 s
     - 962 s
   * - ``make bench-sim``, sum of the 12 runs
     - 18 s
     - 13.7 s
   * - ``make ci``, fresh clone, empty build and ``HOME``
     - 1,934 s (r17)
     - 662 s

In that ``make ci`` the bench and coverage ended at 511 s, the mutants at
659 s and the flow side at about 591 s (synthesis 284 s, then the early run
beside equivalence). With ``-j 3`` it took 723 s. The run shortened errors
from 109,675 to 99,324 cycles, fabric_reset from 78,710 to 51,720 and
core_reset from 47,982 to 45,830; every case is still reached (the
configuration race meets a header in 7 of its tries, old K at −3.646 to
3.596 ns and new K from 4.434 ns; the clear race keeps the error from the
4.024 ns header on; the workload has 8 headers that waited for an estimate
half). Coverage stayed at 99.15% of lines and 98.45% of branches, and the
mutants at 29 of 30 and 19 of 20 with the same verdicts. This ``make ci``
ran before the ECO of release 1.1, so it is the 1.0 configuration's bench;
the README gives the time of the release commit.

At 6734128, ``make ci`` on a fresh clone with an empty build folder and
``HOME`` took 468 s, beside a layout build on four threads (load average
about 10). That is the ECO configuration's bench, on the patched sources:
bench 343 s, coverage 347 s and mutants 465 s, synthesis 152 s, the
equivalence proof 37 s. The mutants check ends last.

Checks seen failing
-------------------

Each patch in ``tests/faults/`` was applied to a copy of the tree and
``make bench-sim`` run there; in each case 11 runs passed and one failed.
At 6734128 (``make bench-sim`` runs the ECO's patched sources) each printed
the same first error.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failing line
   * - header-wait count
     - ``header_in_skid_buffer.patch``: the RTL takes the header into its
       skid buffer
     - ``ERROR 92966.000 ns: workload: no header waited for an estimate half``
   * - equal-number pairing
     - ``equal_number_samples_paired.patch``: the stimulus leaves out the
       dropped packet
     - ``ERROR 85948.000 ns: equal PRB numbers dropped 0 sample and 1 estimate packets, expected 1 and 1``
   * - CONFIG during a core reset
     - ``config_lost_in_core_reset.patch``: the RTL drops the write
     - ``ERROR 42911.000 ns: PRB 16 RE 0 beat 0: layer_tdata e994e8fa15d11759, expected e994e8f815d2175d``

The CONFIG-during-reset case fails through the data of the PRB that uses
the new configuration. Nothing reads CONFIG back after the reset.

Estimate memory write rule
--------------------------

The rule cannot be reached from the ports. A half belongs to one PRB from
its header to the end of its filter phase; the Gram reads of a PRB start
after ranking, more than 64 cycles after its last row write; the last
filter read comes one cycle after the half's release, the next header is
taken three cycles later at the earliest, and four row beats pass before
its first write. The four-state runs (``INTERNAL_CHECKS``) now hold both
estimate memories in one check, which also records the closest read and
write of one half: every run prints them at least 10 cycles apart (10 to 96
over the twelve runs, at 6734128 too). ``estimate_read_beside_write.patch`` forces the read
enable for eight cycles, and the check fires::

   ERROR 31521.000 ns: estimate_ram0 read and written in one cycle

The check runs in the four-state simulator only, since the sign-off bench
also runs on netlists. The interface document (Shared resources inside
the block) says so.

Not done: the model still copies the 144 × 64 sample block element by
element at each call, which keeps the largest compiled file at about
two minutes. ``make ci`` briefly runs 16 threads on 15 cores. The
configuration and clear races rely on a header meeting the configuration
near delay 8; the four-state build fails if that moves, while the sign-off
build only checks that some header fell in the 7.5 ns window.
