r20: a clear that meets a core reset
====================================

Release 1.0 let a CONTROL clear written before or during a core reset reach
the core after release, where it cleared a sticky error raised after the
release (a sample framing error, for instance), so software never saw it.
The rule is now in the specification and the interface document (Core
reset alone): after a core reset the sticky bits hold the events raised
since the reset ended, until a CONTROL write that ends after the release
clears them.

The runs
--------

The cases were written from the rule, apart from the fix, as the task
``test_clear_reset`` of the testbench. The sign-off command allows twelve
runs, so they run in the core reset run (``+test=core_reset +seed=1``)
after that test's own cases. Each case shows a one-beat sample packet that
carries the start mark and tlast together during the reset, so tlast_error
is raised 4.75 to 5.60 ns after the release, before the first configuration
transfer after release lands (24.5 to 27.2 ns after it). The cases:

.. list-table::
   :header-rows: 1

   * - CONTROL clear ends at
     - tlast_error afterwards
   * - fabric edge 1, 2, 3, 4 and 5 after core_rst_n falls
     - 1
   * - fabric edge 8 to 10 of the reset (its middle)
     - 1
   * - fabric edge 8 to 10 of the reset, after a CONFIG or PIVOT_FLOOR
       write that ends from one edge before the reset to its third edge,
       five cases
     - 1, and the new configuration applies after the reset
   * - fabric edge 11 after the release
     - 0
   * - fabric edge 10 after the release, inside the window
     - either, printed

In the five cases with a configuration write, the sender's request was
still up when the core's side of the link left reset in 2 to 4 of them
(seeds 1 to 9, four-state simulator, printed from inside the design), and
always for the writes that end at the reset's first and second edges.

The cases were first run as a test of their own, before they joined the
core reset run. On the RTL of release 1.0 they fail in both simulators
(sign-off bench: ``FAIL bench 16 of 17 items passed``, ``fail
run/test=clear_reset: BENCH FAIL: 12 errors``). The first case prints::

   ERROR 1219.000 ns: clear_reset, clear at fabric edge 1 after the assertion: STATUS reads 00000000, expected sticky 00010 (allowed 00010), prb_count 0
   ERROR 1224.000 ns: clear_reset, clear at fabric edge 1 after the assertion: tlast_error reads 0, the clear removed an error raised after the release

and the cases with a configuration write on their way print, for instance::

   ERROR 8649.000 ns: clear_reset, clear at fabric edge 9 after the assertion, CONFIG 00000002 ending at fabric edge -1: tlast_error reads 0, the clear removed an error raised after the release

Seeds 1 to 20 all fail. With the cases in the core reset run, the ECO's
testbench on the RTL of release 1.0 (the ECO's sources without the RTL
patch) fails that run in the four-state simulator::

   ERROR 44291.000 ns: clear_reset, clear at fabric edge 1 after the assertion: STATUS reads 00000000, expected sticky 00010 (allowed 00010), prb_count 0

On the patched RTL every case passes for seeds 1 to 20, and the whole bench
passes in both simulators (four-state 12 of 12; the sign-off command's
bench in r22). With the clear write disabled altogether, the case after
the window fails (``tlast_error reads 1, the clear after the window was
dropped``).

The stand-alone test, the seeds 1 to 20, the partial fixes and the window
sweep ran on working copies of these changes that are not in the history;
they were not run again. At 6734128, which holds the rule, the patches and
the cases (added in c5ca25e), the core reset run was repeated in the
four-state simulator: the ECO's testbench on the RTL of release 1.0 (the
sources that ``scripts/eco_sources.sh`` makes with ``eco/tb.patch`` alone)
failed it with the same first error, at 44291.000 ns, and 21 errors in all,
while ``make bench-sim`` on the patched sources passed 12 of 12.

The window
----------

Over 1,920 releases at random phases of both clocks, on the patched RTL:

.. list-table::
   :header-rows: 1

   * - Clear ends at fabric edge after the release
     - Dropped
     - Applied
   * - 7 or 8
     - 320 each
     - 0
   * - 9
     - 292
     - 28
   * - 10
     - 9
     - 311
   * - 11 or 12
     - 0
     - 320 each

An earlier sweep of 150 cases an edge found edges 3 to 8 always dropped.
The core's end of the configuration link leaves reset at the 19th core edge
after the release (two synchronizer edges, one edge to the core reset and
16 guard cycles, 16.98 to 17.83 ns), and two fabric flip-flops bring that
back as core_in_reset. A clear is applied from the first fabric edge that
samples core_in_reset at 0, which is edge 9, 10 or 11 by the phases, and
every one of the 1,920 cases followed that.

The fix
-------

A clear is on its way in three places when a core reset meets it: waiting
in the fabric registers (clear_pending_q), held in the configuration
sender's request, since the sender is reset only by the fabric reset and
its request stays up until the core's side leaves reset, and taken by the
core in the cycle that the reset cuts short, whose acknowledge the sender
may miss so that it sends the same request again. The patch, in
``eco/rtl.patch``, has two parts:

* fabric side: ``clear_pending_q`` takes its next value only while
  core_in_reset is 0, so a clear that waits during the reset is dropped;
* core side: ``captured_q``, which turns a captured clear bit into
  clear_errors, takes a capture only once config_valid_q is 1, so the
  first transfer after the link reset brings its values but not its clear.

The first transfer after release is either the held request or the one
that the reset makes the fabric send, so the core side covers the held
request and the cut-short capture. A held request is followed by a second
transfer, which would carry a clear that waited through the reset, so the
fabric side is needed too. Each part costs one AND gate on a register's D
input, and neither adds a register. With only the fabric part, the case at
edge 2 of the reset fails. With only the core part, the case with a
transfer on its way across the reset fails, in exactly the cases whose
request was held::

   ERROR 8754.000 ns: clear_reset, clear at fabric edge 10 after the assertion, CONFIG 00000003 ending at fabric edge 1: tlast_error reads 0, the clear removed an error raised after the release
   18329.000 ns: clear_reset: 2 of 5 configuration requests still up as the core's end of the link left reset

Other fixes were weighed:

.. list-table::
   :header-rows: 1

   * - Fix
     - Why it lost
   * - fabric side alone: also clear the held data's clear bit while the
       core is in reset
     - changes the held data while its request is up, which the qualified
       crossing forbids, and still misses the cut-short capture
   * - fabric side alone: a register that marks a request taken before
       core_in_reset rose, to send a cancelling transfer after release
     - a new register and a longer handshake after every reset
   * - core side alone: drop the clear of the first capture after the link
       reset
     - misses a clear that waited through the reset behind a held request,
       which goes in the second transfer
   * - core side: a new register that masks clears for a fixed time after
       the link reset
     - a new register, and a mask by time that any change of the guard
       would break

Not run: no case starts a fabric reset together with a core reset, and the
outcome of a clear inside the window is accepted either way, not predicted.
The testbench's scoreboard has no model of clear_errors; each test sets the
expected sticky bits after a CONTROL write itself.
