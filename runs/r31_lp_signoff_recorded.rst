r31: the low-power version signed off, and where its power goes
===============================================================

Two whole runs judged the low-power version in the working build, each as
``make signoff LAYOUT=lp``: the sign-off command on both modes at SS, TT
and FF, then the project's checks. The first ran on the layout of 917e95f
(r30). The second ran on 94f9449, whose hold ECO stage repairs the routed
layout, with the part's views in ``views/lp`` and ``--record``.

First whole run
---------------

Every check of the sign-off command but two passed, and every project
check passed. The rebuilt check failed because ``views/lp`` was not yet
written, and the record check because the part had no rows in
``runs/signoff.csv``. Hold at FF passed with 0.9 ps::

   hold/func/FF 0.000909 ns (at least 0), estimate_tdata[48] to u_writer.u_skid.capture_data_q[48]$_DFF_P_/D
   SIGNOFF FAIL mmse_detector_lp (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

The tree stage repairs hold with a margin of 5 ps, but with the three
corners loaded in one session, where the timer's FF figures are not those
of FF alone. The routed layout read at FF alone gave 2.2 ps on that input
and 3.5 ps on ``sample_tdata[0]``, both at the skid buffers that capture
the ports. Releases 1.1 and 1.2 have 5.8 and 7.0 ps.

Hold ECO
--------

``flow/hold_eco.tcl`` opens the routed database with the FF libraries
alone and its extracted parasitics, repairs hold below 5 ps
(``hold_eco_margin`` in the part's settings), places the new cells with
every other cell locked, fills the gaps again, and routes only the nets of
the added and resized cells. Four end points were below 5 ps, and the
repair took the worst to 8.7 ps::

   [INFO RSZ-0046] Found 4 endpoints with hold violations.
       final |     109 |     286 |            0 |    +0.2% |   8.717 |   0.000 | u_inverse.issue_q\[308\]$_SDFFE_PP0P_/SI
   Hold ECO: 286 cells added, 104 resized
   Hold ECO: 769 nets to route again
   Route: 0 rule violations

The stage took 26 s, and the timing report of the routed stage runs in a
session of its own with the three corners. No clock net changed: the
insertion delays and the memory pins' leads of r30 came out the same.

Recorded whole run
------------------

::

   SIGNOFF PASS mmse_detector_lp: 31 passed; not applicable: antenna, levels, record
   signoff: the sign-off command and every project check passed

The record check wrote 15 figures to ``runs/signoff.csv`` under
``mmse_detector_lp``. The faults check caught 18 of 18, among them the
part's own: a memory pin left ungated, a gate tied open or shut in the RTL
and in the netlist, an estimate enable held high, the sources without the
low-power patch, and the supply strap moved in the abstract. The extra
bench (the testbench with the gate activity monitor) took the control
mutants from 95% to 100%. The one survivor of the draw is the Booth
multiplier's of release 1.1.

.. list-table:: The low-power version against release 1.1
   :header-rows: 1

   * - Figure
     - Low-power version (r31, 94f9449)
     - Release 1.1 (r22, 6734128)
   * - Cycles a PRB on the workload
     - 10,022
     - 10,022
   * - Setup at SS, functional mode
     - +17.4 ps, ``lane[0].u_lane.b_imag_q[1]`` to ``product_ri_q[27]``
     - +18.7 ps
   * - Setup at SS, shift mode
     - +49.1 ps, core_rst_n to ``u_registers.hrdata_q[8]``
     - +56.2 ps
   * - Hold at FF, both modes
     - +8.4 ps, scan hop to ``u_inverse.issue_q[308]``
     - +5.8 ps
   * - Clock skew over the flip-flops at SS (target 30 ps)
     - 37.8 ps, missed
     - 26.8 ps
   * - Port skew (limit 30 ps)
     - 18.3 ps
     - 9.7 ps
   * - Clock slew at TT
     - 27.1 ps
     - 28.8 ps
   * - Cells routed
     - 54,083
     - 56,948
   * - Cells in SLVT, LVT
     - 12.6%, 18.2%
     - 11.1%, 17.2%
   * - Hold buffers
     - 2,107, 0.16 mW
     - 4,835, 0.22 mW
   * - Static drop, VDD and VSS
     - 0.68%, 0.63%
     - 1.29%, 1.48%
   * - DRC of the 59 sampled windows
     - 0 violations
     - 0 violations

Power
-----

``scripts/power_groups.py`` reads the power check's figures and its
``instances.tsv`` from each run's folder, and the drop of each rail from
the report. The part takes 32.8 mW at TT on the workload, against the goal
of 40 mW and the 33.0 mW that r29 foresaw without the gates' own power.

::

   python3 scripts/power_groups.py build/signoff/mmse_detector_eco build/signoff/mmse_detector_lp

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1

   * - Group
     - Low-power version
     - Release 1.1
   * - Total
     - 32.85
     - 68.65
   * - Internal
     - 18.58
     - 54.25
   * - Switching
     - 6.38
     - 6.52
   * - Leakage
     - 1.29
     - 1.28
   * - Clock (the timer's clock group)
     - 4.93
     - 4.97
   * - Sequential
     - 5.11
     - 5.13
   * - Combinational
     - 4.82
     - 4.88
   * - Memories, with the specification's 6.6 mW
     - 17.99
     - 53.67
   * - Clock buffers
     - 3.33 (549 cells)
     - 3.43 (501 cells)
   * - Clock gates, the 16 memory gates among them
     - 1.60 (1,639 cells)
     - 1.55 (1,623 cells)

.. list-table:: Memories at TT on the workload, mW, and their clock pins
   :header-rows: 1

   * - Memory
     - Low-power version
     - Release 1.1
     - Edges at the clock pins, of 98,791 cycles (read, write)
   * - staging_ram0, staging_ram1
     - 3.47 each
     - 5.86 each
     - 87,552, 27,648
   * - coefficient_ram
     - 2.83
     - 5.99
     - 87,552, 608
   * - gram_ram
     - 0.53
     - 5.85
     - 9,456, 4,140
   * - estimate_ram0
     - 0.27
     - 2.99
     - 4,848
   * - estimate_ram1
     - 0.23
     - 2.99
     - 3,520
   * - power_ram0 to power_ram2
     - 0.20 each
     - 5.85 each
     - 1,536, 768

The edges are those that the gate activity check counted at each memory
clock pin of the routed netlist on the workload, each equal to the pin's
accesses, with no edge without an access and no access without an edge.
The memories' figures above are their views' power alone, and the
specification's macro power of 6.6 mW comes on top in the total. The
staging and coefficient memories' read pins keep 7.6 mW, as r29 gave.

The testbench's runs in the four-state simulator, with the checks from
inside the RTL that name the memory wrappers' ports (``make bench-sim
LAYOUT=lp``, after c93db98), passed all 12 on the part's RTL::

   internal checks: both ports in one cycle: gram_ram 416, staging 5793, coefficient_ram 10, power 47
   bench: 12 passed, 0 failed

Views
-----

``make handoff-lp`` wrote the part's views, committed in ``views/lp``, and
the rebuilt check found them equal. Its LEF is byte-identical to that of
release 1.1, and ``make check-dropin LAYOUT=lp`` passed with all 481 pins,
supply straps included. ``make handoff-readback LAYOUT=lp`` read every view
back. The Liberty view's port margins at SS lie within the 10 ps tolerance
of the netlist's, by at most 9.0 ps on the core_clk outputs::

   readback liberty: west outputs    core_clk       612   207.7     93.3    102.3     92.4    101.0
   readback liberty: north outputs   core_clk       375   277.4    260.6    269.5    154.1    162.7
   readback liberty: east outputs    core_clk       425   204.8    283.2    292.1     77.2     85.8
   readback liberty: every edge meets its budget by the view, within 10.0 ps of the netlist

Those differences are the timer's CRPR credit in the netlist's timing. The
port budgets count from a reference pin inside the block, chosen at the
mean clock arrival, and the registers that launch the outputs share clock
buffers with it. A Liberty timing model has no such pin, so it cannot hold
the credit. The same cause explains the grade's read-back miss on the
``layer_*`` outputs (r26). Its path reports for ``layer_tdata[8]`` (setup)
and ``layer_tdata[34]`` (hold) at SS, on the netlist and on the view,
differ by 13.98 and 13.45 ps, of which 13.53 ps is the netlist's CRPR and
the rest the arcs' interpolation (0.45 and 0.07 ps). The grade's reference
pin, ``u_power.low_square_q[1][6]``, shares ``clkbuf_leaf_1_core_clk`` with
``cg_output_scaler`` as well, 98.32 ps late against 84.79 ps early, where
release 1.1's shares one buffer less (7.37 ps). The view writer cannot mend
this, because a credit in the view would be optimistic for a parent whose
capture registers share none of the block's tree, so the grade's miss stays
listed. The part's views read back within the tolerance, but its margin to
the tolerance is about 1 ps, and a tree whose reference pin shares one more
buffer would miss it too.

Since release 1.4 the read-back leaves that credit out and prints it
apart, and the part's views lie within 0.4 ps of the netlist (r37).

Not run or not judged
---------------------

The clock skew over the flip-flops misses the tree's own target (r30).
A second draw of the mutants check (``--seed 2``, on the RTL of 94f9449)
caught 25 of 30 without the extra bench, under the bar of 85%, and 26 of
30 with it, the new logic's one survivor (``estimate_ram1``'s enable held
at 1) among the caught. Its nine other survivors are in release 1.1's logic
and had no test of their own at this run (r34 gives them tests):

::

   4  insertion_sorter.sv:53  a constant bit inverted in total_q[i-1] (u_ranker.sorter[7])
   8  context_queue.sv:150    '!paired_q[...]' stuck at 0 (pairing_candidate_valid)
   11 estimate_writer.sv:203  u_writer.in_packet_q stuck at 0 in '~in_packet_q' (drop_beat)
   29 inverse_sequencer.sv:2003  read_tag_q[3] stuck at 1 in 'read_tag_q != TAG_NONE' (busy)
   90 estimate_writer.sv:127  '~header_ready' stuck at 0 (header_hold)
   98 mac_lane.sv:98          operand_valid_q's reset value inverted (lane[0])
   104 lane_sequencer.sv:848  u_pairing.claim stuck at 0 (data_n_q)
   106 inverse_sequencer.sv:1250  the LDL bank column condition stuck at 1 (bank_column_q)
   109 fma.sv:381             the value after 'else if (advance)' inverted (operand_valid_q)

The DRC check reads 59 of the 294 windows. The memories' power is what
their views state. The first whole run took about 35 minutes and the
recorded one 37, beside other runs on the machine.
