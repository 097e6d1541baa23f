r26: sign-off of the 1.125 GHz grade, recorded
===============================================

``make signoff LAYOUT=1125 SIGNOFF_FLAGS=--record`` ran on the working
build of commit 2a717f2 (its files were in place when the run started at
818a318, and the commits in between hold documents and the picture script
only): the grade's layout of r25 (pins as in the abstract
of release 1.1), its hand-off views, the whole sign-off run of
``signoff/mmse_detector_1125.toml`` with ``-j 8`` in both modes at SS, TT
and FF, and the project's checks on the grade's layout. A first whole run on
the same build, without ``--record``, had failed only the record check,
since ``runs/signoff.csv`` had no rows for the grade. The recorded run
wrote them, 16 figures under ``mmse_detector_1125``, and ``make`` ended
with exit 0 after 2,649 s, every project check passing.

::

   PASS  frozen       4 of 4 items passed
   PASS  faults       11 of 11 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_prb_cycles=10022 bench_prb_cycles_mixed=10022 synth_cells=48006 die_area_um2=27036
   core_area_um2=25604 cell_area_um2=9503.5 wire_length_um=3.8759e+05 power_mw=72.507 period_ns=0.888
   setup_slack_ns=0.021197 hold_slack_ns=0.006997 timed_endpoints=56189 exceptions=16
   excepted_endpoints=498 max_delays_ns=10.888 prb_time_ns=8899.5
   SIGNOFF PASS mmse_detector_1125: 31 passed; not applicable: antenna, levels, record

The project's checks passed: floorplan and scan chains, slices (2,664
registers, worst 0.000 µm), Vt (SLVT 12.9%, LVT 19.3%, RVT 67.8% of 57,235
cells), outline (3:2, 53.08% at the floorplan, 56.45% routed), clock gating
(12,532 of 12,662 registers, 98.97%), scan shift (48 chains, 12,650
flip-flops, no wrong bit), power-up (RTL and routed netlist, no unknown
control output) and the drop-in check (all 481 pins of release 1.1's
abstract, supply straps included).

Worst paths
-----------

Setup at SS binds on the sample port, whose 612 ps budget leaves 248 ps
inside the block. The capture register of ``sample_tdata[74]`` is clocked
late behind the capture unit's gate, and the input buffer and three hold
buffers before it take 172 ps::

   Startpoint: sample_tdata[74] (input port clocked by core_clk)
   Endpoint: u_capture.u_skid.capture_data_q[74]$_DFF_P_
                                 0.6120    0.8789 v input external delay
        0.0108    0.0283    0.9102 v hold11044/Y (BUFx2_ASAP7_75t_R)
        0.0292    0.0488    0.9589 v input220/Y (BUFx4_ASAP7_75t_R)
        0.0153    0.0491    1.0080 v hold9656/Y (BUFx4_ASAP7_75t_R)
        0.0172    0.0427    1.0507 v hold9657/Y (BUFx4_ASAP7_75t_R)
                                        1.0722   data required time
                                        0.0212   slack (MET)

Hold at FF binds at +7.0 ps on a scan hop between two registers of the
inverse sequencer (``u_inverse.row_exponent_q[16]/QN`` to
``row_exponent_q[0]/SI``, both SLVT, with no cell between them).
In shift mode the worst setup path is a scan port's, +4,706 ps, since the
core reset and the crossings are bounded to one shift period.

The grade against release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r22)
     - Grade (r26)
   * - core_clk period
     - 941 ps
     - 888 ps
   * - Cycles a PRB, time a PRB
     - 10,022, 9,430.7 ns
     - 10,022, 8,899.5 ns
   * - Setup at SS, func
     - +18.7 ps
     - +21.2 ps
   * - Setup at SS, shift
     - +56.2 ps (core reset bound 941 ps)
     - +4,706 ps (bound 10 ns)
   * - Hold at FF
     - +5.8 ps
     - +7.0 ps
   * - Cells synthesized, routed
     - 48,154, 56,948
     - 48,006, 57,235
   * - Cell area routed
     - 9,453.0 µm²
     - 9,503.5 µm²
   * - SLVT, LVT, RVT share
     - 11.1%, 17.2%, 71.7%
     - 12.9%, 19.3%, 67.8%
   * - Power at TT on the workload, leakage
     - 68.6 mW, 1.3 mW
     - 72.5 mW, 1.29 mW
   * - Static drop, VDD and VSS
     - 1.29%, 1.48%
     - 1.36%, 1.56%
   * - Clock slew at TT
     - 28.8 ps
     - 30.9 ps
   * - Clock skew, port skew
     - 26.8 ps, 9.7 ps
     - 33.1 ps, 13.2 ps
   * - Coverage, lines and branches
     - 99.15%, 98.45%
     - 99.15%, 98.45%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The power rises about as the clock does (941 / 888 = 1.06). Of the 72.5 mW,
56.4 mW is the memories' at the specification's macro power, 5.3 mW the
clock tree, 5.4 mW the registers and 5.3 mW the logic.
The split of the memories' 56.4 mW is corrected in r29.

The frozen check compared the grade's DEF with the routed DEF of release
1.1 and found no change in ports, pins, pin order or outline. Its other
figures count the new implementation and are not goals: 3,567 cells added,
3,280 removed, 34,403 resized, 50,961 moved and 62,214 nets rerouted
against release 1.1. The frozen pins leave the supply pins out (the check
skips POWER and GROUND pins), so the drop-in check covers them, and it is
shown failing on a VDD strap moved by 0.36 µm in every whole run. The
grade's LEF view is byte for byte that of release 1.1, because the abstract
blocks every layer over the whole die, and the pins and straps are the
same.

Surviving mutants
-----------------

The same two mutants survive as in release 1.1, both outside any change
of the grade: a Booth digit term (``booth_multiplier.sv:48``) and the power
memory's write enable reset to 1 (``beam_power.sv:207``), with the proofs
and arguments of r14. Both floors pass, so neither is a pending item.

Not run or missed
-----------------

``make handoff-readback LAYOUT=1125`` read every view back, and the
Liberty step failed its own 10 ps tolerance on the ``layer_*`` outputs
(view 243.4 and 42.1 ps of setup and hold margin, netlist 257.3 and
55.5 ps). The view is the pessimistic one. Release 1.1's views showed
7.6 ps on the same edge, and the grade's longer clock tree adds to the
shared clock path that the view gives no credit for. The check stays as
it is, and the miss is listed in the README. The DRC deck checked 59 of
the 294 windows.

Since release 1.4 the read-back compares each view with the netlist's
timing without that credit and prints the credit apart, and the grade's
views pass it (r37).
