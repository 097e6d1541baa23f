r07: first route and the first whole sign-off run
=================================================

Layout: commit cb5cec8 with the estimate writer of 0f7df7e (the two
versions are proved equal), ``make route``: scan stitching (47 core_clk
chains of 266 or 267 flip-flops and one fabric_clk chain of 141), clock
trees, global and detailed routing, fill and the GDS. Sign-off: the whole
``signoff run signoff/mmse_detector.toml`` on that layout, both modes, SS,
TT and FF, in a worktree of the same files.

.. list-table:: The flow's own figures
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
     - After detailed route
   * - Setup WNS at SS (ps)
     - see below
     -
     - +1.9, TNS 0
   * - Hold WNS at FF (ps)
     -
     -
     - +6.5
   * - Cells (taps and fill aside)
     -
     -
     - 57,483, 9,480.8 µm²
   * - Utilization with taps and memories
     -
     -
     - 56.6%
   * - Overflow, router markers
     -
     - 0
     - 0
   * - Worst clock slew at TT
     -
     -
     - 32.1 ps

Stage times: clock tree 112 s, global route 53 s, detailed route 83 s, on
four threads. An earlier route at cb5cec8's parent placed power_ram0
against estimate_ram1 and left three M1 to M3 spacing markers between their
obstructions. The power memories now stand ten sites further east, and the
router leaves none.

The sign-off run's verdicts:

::

   PASS  placement, size, design, parasitics, slack, corners, lvs, grid,
         equiv, coverage, clocks, exceptions, constrained, routing, bench,
         power, rtl
   FAIL  structure   9 unread inputs not listed (ahb_hburst, ahb_hprot, ...)
   FAIL  electrical  slew/func/SS: 18 pins over; worst
                     u_ranker.sorter[1].u_sorter.beam_q[3][0]/SE 0.3237 ns (at most 0.32)
   FAIL  crossings   synchroniser/core_rst_n: core_rst_n reaches
                     cg_capture.icg.ENA, which is no flip-flop, and 15 more
   FAIL  sdc         input_delay/func and driver/func: no [[timing.port]]
                     for scan_in in func mode
   FAIL  ir          drop/VDD: 2.1761 % (at most 2), 15.2 mV at power_ram0.macro
   FAIL  gatesim     final netlist, seed 3 of every run: ERROR 3.000 ns:
                     layer beat ... while no PRB is paired
   FAIL  drc         rule/M7.W.2: 25 of 'Max. horizontal width of M7 : 640nm'

The structure and sdc misses are mended in the sign-off configuration
after this run (an allowance for the AHB inputs that no register needs,
with its reason, and the scan ports' functional budget). The others stand
in the pending list:

* The slew misses are on the scan enable tree after stitching, which the
  tree's repair did not buffer enough.
* The crossing miss comes from the scan_mode bypass of the reset
  synchronizer, which synthesis merged into the clock gates' enables, so
  the raw reset reaches logic that is not a synchronizer in the netlist.
* The IR drop is taken over the M9 pins alone, with the memories at the
  specification's macro power. The memories' corner has the largest drop.
* The gate-level failure is the testbench judging the east port at 3 ns,
  before the synchronized reset has cleared layer_tvalid from a random
  start state. The testbench must wait for the reset to act.
* The M7 width markers are wide M7 shapes of the clock routes or pins,
  not yet traced.

The run's figures: setup slack 14.8 ps and hold slack 6.5 ps (worst over
modes and corners), power 68.2 mW at TT on the workload, wire length
383,930 µm, die 26,952 µm². The goal (bench_prb_cycles at most 10,400)
passed, and coverage passed (90% of lines and branches). Its mutant check
caught 20 of 30 (run r08 has the later figure), and the record check
stopped because runs/signoff.csv holds no recorded row yet.

::

   figures: bench_prb_cycles=10022 bench_prb_cycles_mixed=10022 synth_cells=47646
   die_area_um2=26952 core_area_um2=25523 cell_area_um2=9480.8 wire_length_um=3.8393e+05
   power_mw=68.227 period_ns=0.941 setup_slack_ns=0.01483 hold_slack_ns=0.006467
   SIGNOFF FAIL mmse_detector (not signed off): 20 passed; failed: mutants, gatesim,
   structure, crossings, ir, drc, electrical, sdc, record
