r17: make signoff from a clean checkout, recorded
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
06206e7 with an empty build folder and an empty ``HOME``. It rebuilt
synthesis, every layout stage, the GDS and the hand-off views, ran the
sign-off command on both modes at SS, TT and FF, then the project's own
checks, and ended with exit 0 after 5,859 s. For its first 30 minutes a
CI run shared the machine, and for its last 20 the release run (r18), so
the time is longer than the run alone would take.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis, best of four tries
     - 240 s
     - 48,152 cells, 12,665 registers, the same netlist as e33b289
   * - floorplan to detailed placement
     - 33 s
     -
   * - scan stitching, clock trees, global and detailed routing
     - 185 s
     - setup +10.6 ps by the flow's extraction, 0 router markers
   * - GDS and hand-off views
     - 81 s
     - committed LEF and Liberty views equal to the rebuilt ones
   * - sign-off command, every check
     - about 86 minutes
     - ``SIGNOFF PASS``: 30 passed; frozen, antenna, levels and record
       not applicable
   * - floorplan and scan chains, slices, Vt, outline, clock gating
     - not timed
     - all pass
   * - scan shift, power-up of the RTL and the routed netlist
     - 4.5 s, 0.3 s and 1.9 s of simulation
     - all pass

::

   PASS  faults       9 of 9 items passed, 1053 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector: 30 passed; not applicable: frozen, antenna, levels, record
   signoff: the sign-off command and every project check passed

The record wrote the same 15 figures that run r12 had recorded, so
``runs/signoff.csv`` is unchanged. The layout is byte-identical to the one
that r12 signed off, because the netlist is.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (e33b289)
     - r17 (06206e7)
   * - setup, func at SS
     - +18.7 ps
     - +18.7 ps
   * - setup, shift at SS
     - +56.2 ps
     - +56.2 ps
   * - hold at FF, both modes
     - +5.8 ps
     - +5.8 ps
   * - static drop, VSS and VDD
     - 1.48% and 1.29%
     - 1.48% (10.35 mV at power_ram0) and 1.29% (9.02 mV at power_ram2)
   * - clock skew, port skew, clock slew at TT
     - 26.8, 9.7, 28.8 ps
     - 26.8, 9.7, 28.8 ps
   * - power at TT on the workload
     - 68.6 mW
     - 68.6 mW (1.28 mW leakage)
   * - die area (goal at most 27,036 µm²)
     - 27,035.8 µm²
     - 27,035.8 µm²
   * - cells placed, cell area
     - 56,946, 9,452.8 µm²
     - 56,946, 9,452.8 µm²
   * - coverage, lines and branches
     - 99.15%, 98.45%
     - 99.15%, 98.45%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - faults of the project's checks
     - none configured
     - 9 of 9 caught
   * - bench_prb_cycles
     - 10,022
     - 10,022

The drop figures of r12 were written with the rails swapped (in that
record, the integration notes and the README): the worst drop, 1.48% at
power_ram0, is on VSS, and VDD drops 1.29% at power_ram2, in r12 as here
(the drop reports ``ir/VDD.log`` and ``ir/VSS.log``). The documents now name
the rails correctly.

The project's checks gave: 12,653 scan flip-flops and 12 synchronizer
flip-flops out of the chains, 2,664 slice registers at their sites (worst
0.000 µm), SLVT 11.1%, a die of 201.474 × 134.190 µm (1.5014), 12,535 of
12,665 registers clock-gated (98.97%), every chain shifting without a wrong
bit and no unknown control output after reset.

The ``rtl`` check notes that 429 of its 39,858 compare points rest on
20,000 random cycles rather than a proof (the lane products), as in r12.

Worst paths
-----------

From the sign-off report of this run (``timing/func/SS/setup.rpt``,
``timing/shift/SS/setup.rpt`` and ``timing/*/FF/hold.rpt``). Depth counts
the cells of the data path from the launching flip-flop's output or the
input port to the capturing pin.

.. list-table:: Setup, func at SS (core_clk)
   :header-rows: 1

   * - Start point
     - End point
     - Slack
     - Depth
     - What dominates
   * - ``u_inverse.convert_row_delay_q[8]``
     - ``u_inverse.write_data_q[60]``
     - +18.7 ps
     - 24
     - The launching flip-flop drives 13 loads and an INVx3 with 34 (112 ps
       with the clock-to-output), then the row-base adder of the Gram
       conversion address (an FAx1) and two rebuffers of fanout 29 and 25
       (90 ps), then 17 levels of AO/AND/OR selecting the write data.
   * - ``lane[0].u_lane.product_conjugate_q``
     - ``lane[0].u_lane.term_real_q[31]``
     - +19.0 ps
     - 29
     - The lane's complex product-sum: an XOR for the conjugate and then a
       carry chain of 27 full-adder, majority and AOI or OAI cells through
       32 bits (13 to 55 ps each), with short wires.
   * - ``layer_tready`` (input, 425 ps budget)
     - ``u_output_scaler.count_q[2]``
     - +19.7 ps
     - 8
     - The port budget takes 425 ps, the input buffer and two hold buffers
       that repair the port's zero minimum delay add 88 ps, and three full
       adders of the pop count add 220 ps.

.. list-table:: Setup, shift at SS
   :header-rows: 1

   * - Start point
     - End point
     - Slack
     - Depth
     - What dominates
   * - ``core_rst_n`` (input)
     - ``cg_capture.icg`` enable
     - +56.2 ps (max delay of one core period)
     - 12
     - In scan_mode the reset port passes the bypass AND2 into the unit
       gates' enable logic; three rebuffers of fanout 1 to 7 (205 ps) and
       an AND2, AND4, AND5 and OR3 (263 ps) feed the enable.
   * - ``core_rst_n``
     - ``cg_writer.icg`` enable
     - +67.8 ps
     - 12
     - the same net to the writer's gate
   * - ``core_rst_n``
     - ``cg_sequencer.icg`` enable
     - +81.1 ps
     - 12
     - the same net to the lane sequencer's gate

The clocked shift paths at 100 MHz have 4.67 ns or more.

.. list-table:: Hold at FF, both modes
   :header-rows: 1

   * - Start point
     - End point
     - Slack
     - Depth
     - What dominates
   * - ``u_ranker.sorter[3].u_sorter.beam_q[1][0]``
     - ``u_ranker.sorter[3].u_sorter.total_q[1][19]`` scan input
     - +5.8 ps
     - 0
     - a scan hop with a direct wire: clock-to-output (31 ps) against the
       hold time and skew between two flip-flops of one slice
   * - ``u_ranker.sorter[4].u_sorter.beam_q[3][0]``
     - ``u_ranker.sorter[4].u_sorter.total_q[3][19]`` scan input
     - +6.5 ps
     - 0
     - the same kind of scan hop
   * - ``u_ranker.sorter[1].u_sorter.total_q[0][0]``
     - ``u_ranker.next_n_q[1]`` scan input
     - +6.7 ps
     - 0
     - the same kind of scan hop

The func and shift hold reports are the same at FF, since the scan hops are
timed in both modes. The worst fabric_clk hold path is
``ahb_hwdata[14]`` to ``u_registers.hrdata_q[14]`` at +9.0 ps.

What limits the setup margin is the repair itself: the three worst func
paths lie within 1 ps of each other in three unrelated units, the mark of a
repair that stops once every endpoint meets the flow's margin, not of one
structure that binds. For a faster speed grade you would first retime the
Gram conversion's address in the inverse sequencer (the row-base sum can be
registered a cycle earlier, and the convert_row_delay register duplicated to
cut its fanout of 47), since that path has the deepest logic and the
largest fanout. The lane's 32-bit product-sum ripple would come next,
with a carry-select or parallel-prefix adder, and then a register on
layer_tready ahead of the pop count. A wider SLVT share (11% now, 35%
allowed) would buy a few picoseconds on every path without an RTL change.

CI time
-------

``make ci`` no longer routes. On a fresh clone of commit e6b402d with an
empty build folder and ``HOME`` it took 854 s (14.2 minutes), with the
bench beside the flow: the flow, the equivalence proof and the early run
ended after about 10 minutes, and the bench with coverage and mutants set
the end. On a fresh clone of 06206e7, which adds the four-state bench run,
it took 1,878 s while this make signoff shared the machine, which is no
measure of CI alone. A second fresh clone of 06206e7 took 1,934 s while
only the last 17 minutes of the release run (r18) shared the machine. Its
bench check took 1,596 s, against 528 s at e6b402d, so the testbench's new
stimulus for the interface rules (commit 5a6a837) made CI miss its aim of
about 20 minutes. How much of that is the simulator's build and how much
the runs was not measured.
