r22: sign-off of the ECO configuration, recorded
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 6734128 on the
working build (the 1.0 layout built from an empty build folder and the ECO
on it, run r21). It ran ``signoff/mmse_detector_eco.toml`` on both modes at
SS, TT and FF with eight jobs, then the project's checks on the ECO layout,
and ended with exit 0 after 2,355 s. Other work shared the machine on up to
four threads: the four-state bench, the testbench faults of r19, the
equivalence proof of r21 and the hand-off read-back below. An earlier
commit of the same files, not in the history, gave the same verdict and
figures in 4,238 s on a slower machine.

::

   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  frozen       6 of 6 items passed, 337 s
   PASS  bench        16 of 16 items passed, 1159 s
   PASS  gatesim      24 of 24 items passed, 1823 s
   PASS  rtl          7 of 7 items passed, 1911 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 370 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector_eco: 31 passed; not applicable: antenna, levels, record
   signoff: the sign-off command and every project check passed

The record wrote 15 figures under the name ``mmse_detector_eco`` in
``runs/signoff.csv``, beside the 15 of release 1.0 under ``mmse_detector``,
which it left as they were; the 15 written equal those of the earlier
commit. The record check keys each figure by the configuration's name, so
each release is compared with its own figures.

.. list-table:: Release 1.0 (r17) and the ECO (r22)
   :header-rows: 1

   * - Figure
     - r17, 06206e7
     - r22, 6734128
   * - setup, func and shift at SS
     - +18.7 ps, +56.2 ps
     - +18.7 ps, +56.2 ps
   * - hold at FF, both modes
     - +5.8 ps
     - +5.8 ps
   * - static drop, VSS and VDD
     - 1.48%, 1.29%
     - 1.48% (10.35 mV), 1.29%
   * - clock skew, port skew, clock slew at TT
     - 26.8, 9.7, 28.8 ps
     - 26.8, 9.7, 28.8 ps
   * - power at TT on the workload
     - 68.6 mW
     - 68.6 mW (68.647 against 68.647)
   * - die area (goal at most 27,036 µm²)
     - 27,035.8 µm²
     - 27,035.8 µm²
   * - cells placed, cell area
     - 56,946, 9,452.8 µm²
     - 56,948, 9,453.0 µm²
   * - synthesized cells
     - 48,152
     - 48,154 (the reference netlist with the two gates)
   * - wire length
     - 385,563 µm
     - 385,570 µm
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - (no frozen table)
     - 2, 0, 0, 0; 6 (goals at most 2, 0, 0, 6)
   * - coverage, lines and branches
     - 99.15%, 98.45%
     - 99.15%, 98.45%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same two survivors
   * - faults
     - 9 of 9
     - 10 of 10
   * - bench_prb_cycles
     - 10,022
     - 10,022
   * - timed endpoints, exceptions
     - 56,201, 16
     - 56,201, 16

The bench check has 16 items in both, with the rule's cases inside the
core reset run, and gatesim ran the ECO's testbench on the ECO netlist.
The faults check caught the ECO's own fault (the sources without the RTL
patch fail ``run/test=core_reset,seed=1``) and the nine faults of the
project's checks, each planted in the ECO's files.

The project's checks on the ECO layout: the floorplan and its 48 scan
chains on the 1.0 placement that the ECO starts from; 2,664 slice
registers at their sites (worst 0.000 µm); SLVT 11.1% (6,314 cells), LVT
17.2%, RVT 71.7%; the die 201.474 × 134.190 µm (1.5014) with a routed
utilization of 56.25%; 12,535 of 12,665 registers clock-gated (98.97%),
every unit at 100%; every one of the 48 chains of the ECO's routed netlist
shifting without a wrong bit; no unknown control output after reset on the
patched RTL and on the ECO netlist.

Worst paths
-----------

The worst paths are those of release 1.0, with the same slacks (from
``timing/*/SS/sta.tsv`` and ``timing/*/FF/hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Start point
     - End point
     - Slack
   * - setup, func at SS
     - ``u_inverse.convert_row_delay_q[8]``
     - ``u_inverse.write_data_q[60]``
     - +18.7 ps
   * - setup, func at SS
     - ``lane[0].u_lane.product_conjugate_q``
     - ``lane[0].u_lane.term_real_q[31]``
     - +19.0 ps
   * - setup, func at SS
     - ``layer_tready``
     - ``u_output_scaler.count_q[2]``
     - +19.7 ps
   * - setup, shift at SS
     - ``core_rst_n``
     - ``cg_capture.icg`` (gate enable)
     - +56.2 ps
   * - hold, both modes at FF
     - ``u_ranker.sorter[3].u_sorter.beam_q[1][0]``
     - ``u_ranker.sorter[3].u_sorter.total_q[1][19]`` (scan input)
     - +5.8 ps
   * - hold, both modes at FF
     - ``u_ranker.sorter[4].u_sorter.beam_q[3][0]``
     - ``u_ranker.sorter[4].u_sorter.total_q[3][19]`` (scan input)
     - +6.5 ps

The run record r17 describes them. The two registers that the ECO feeds
are far from binding (from ``timing/func/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - End point
     - Setup at SS
     - Hold at FF
   * - ``u_registers.u_core.captured_q/D``
     - +603 ps (from link_reset_q)
     - +61 ps (from config_valid_q)
   * - ``u_registers.clear_pending_q/D``
     - +913 ps (from fabric_rst_n)
     - +49 ps (from ahb_hwdata[0])

The DRC deck ran on 59 of the die's 294 windows, as in every run, and
found no marker outside the 16 rules that stock blocks break; the other
windows were not checked. The ``rtl`` check notes that 426 of its 39,858
compare points rest on 20,000 random cycles (the lane products), against
429 in r17.

Also at 6734128
---------------

``make handoff-readback`` read every view of the ECO layout back (13 s):
the routed netlist's setup and hold WNS at SS within 1.0 ps of the layout's
(10.64 and 23.72 ps), every edge port within its budget by the SS Liberty
view and within 10 ps of the netlist, and the GDS with its 479 signal pins
and nine memories as in the DEF (its 2 shapes on layer 31/0, which the
kit's map does not name, are noted, not judged).
Release 1.0 was checked beside it: ``make handoff LAYOUT=1.0``, then
``signoff run signoff/mmse_detector.toml --only lock,rebuilt`` (lock 2 of 2,
rebuilt 4 of 4: the views in ``views/`` equal the rebuilt ones) and the
seven project checks with ``LAYOUT=1.0``, which all passed. The whole 1.0
sign-off run was not repeated.
