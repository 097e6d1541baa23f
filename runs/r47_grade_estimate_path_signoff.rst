r47: the 1.125 GHz grade with the estimate-path ECO, recorded whole run
=======================================================================

``make signoff LAYOUT=1125 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on
the working build of commit edb8d91, beside r46, with the part's views in
``views/1125``. Only documents were uncommitted. It ended in ``SIGNOFF PASS
mmse_detector_1125: 31 passed; not applicable: antenna, levels, record``,
and every project check passed, the drop-in check among them::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed
   SIGNOFF PASS mmse_detector_1125: 31 passed; not applicable: antenna, levels, record
   dropin: passed, macro, sites and all 481 pins match views/1.1/mmse_detector.lef
   signoff: the sign-off command and every project check passed

The layout
----------

The grade's routed stage (``build/1125/flow``, DEF digest e1eb0f9b…, as in
r26 and r27) took the ECO in ``build/1125/fix`` (DEF digest 24b22b26…)::

   fix: the term _052678_/D leads through _052678_, _052679_ to _017103_
   ECO: fix_header_half placed at (133.650, 83.700) R0 in place of FILLER_302_2435 FILLER_302_2437
   ECO: fix_tvalid_inverted placed at (103.950, 85.590) MX in place of FILLER_309_1885 FILLER_309_1887
   ECO: fix_last_row_moving placed at (103.680, 85.860) R0 in place of FILLER_310_1880 FILLER_310_1882 FILLER_310_1884
   fix: 3 cells added, 8 nets routed again
   slow     setup WNS    17.3 ps TNS       0.0 ps (0 ends)   hold WNS    19.7 ps TNS       0.0 ps (0 ends)
   fast     setup WNS   135.5 ps TNS       0.0 ps (0 ends)   hold WNS     7.0 ps TNS       0.0 ps (0 ends)
   router: 0 rule violations

The term is an OR4 of inverted literals followed by one OR4. On the stage's
own parasitics the path from ``estimate_tvalid`` into the writer's clock
gate has +33.3 ps of setup at SS, the least of the five ECOs; with a NAND2
at the term itself it missed by 56 ps. The equivalence reference is the
synthesis of the grade's sources with the change at 888 ps
(``build/1125/fix-synth``, 48,267 cells, netlist digest 28ab81ac…).

Worst paths
-----------

Setup at SS still binds on ``sample_tdata[74]`` into its capture register,
the path of r26, at +19.2 ps against +21.2 ps. Every cell and wire delay on
the path and the required time are r26's; the input's external delay
starts 2.0 ps later (0.8809 ns against 0.8789 ns), because the budgets'
reference arrival, which the constraints take from the sign-off command's
mean clock arrival (at_mean_arrival), came out 2.0 ps later: in this run it is the clock pin
of ``u_inverse.u_fma.f2_x_q[26]``, whose clock cells lie near (93, 25) µm,
far from the ECO's cells. Which pin r26 took was not recorded, and the
cause of the move was not traced further::

   Startpoint: sample_tdata[74] (input port clocked by core_clk)
   Endpoint: u_capture.u_skid.capture_data_q[74]$_DFF_P_
                                 0.6120    0.8809 v input external delay
        0.0108    0.0283    0.9122 v hold11044/Y (BUFx2_ASAP7_75t_R)
        0.0292    0.0488    0.9610 v input220/Y (BUFx4_ASAP7_75t_R)
        0.0153    0.0491    1.0101 v hold9656/Y (BUFx4_ASAP7_75t_R)
        0.0172    0.0427    1.0528 v hold9657/Y (BUFx4_ASAP7_75t_R)
                                        1.0722   data required time
                                        0.0192   slack (MET)

Hold at FF binds at +7.0 ps, as in r26.

The grade with the ECO against r26
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r47
     - r26 (release 1.2)
   * - Setup at SS, func and shift
     - +19.2 ps, +4,708 ps
     - +21.2 ps, +4,706 ps
   * - Hold at FF
     - +7.0 ps
     - the same
   * - Cycles a PRB, time a PRB
     - 10,022, 8,899.5 ns
     - the same
   * - Reference netlist, cells routed
     - 48,267 cells, 12,663 registers; 57,238
     - 48,006; 57,235
   * - Wire length
     - 387,649 µm, 604,214 vias
     - 387,593 µm
   * - Power at TT on the workload
     - 72.51 mW, 1.29 mW of it leakage
     - 72.5 mW, 1.29 mW
   * - Static drop, VSS
     - 1.56%
     - the same
   * - Clock skew, port skew, clock slew at TT
     - 33.1 ps, 13.2 ps, 30.9 ps
     - the same
   * - Coverage, mutants
     - 99.15%, 98.45%; 29 of 30, 19 of 20
     - the same
   * - Clock gating, SLVT (LVT) share
     - 12,532 of 12,662 (98.97%); 12.9% (19.3%)
     - the same
   * - Slices, scan shift
     - 2,664, worst 0.000 µm; 48 chains, 12,650 flip-flops, no wrong bit
     - the same

Views read back
---------------

``make handoff-readback LAYOUT=1125`` on the rebuilt views passed (every
view read back). Port timing at SS against the budgets, in ps, the view,
the netlist without the shared clock path's credit, and the credit::

   edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   west inputs     core_clk       612   226.7     21.3     21.3     0.0     42.0     41.7     0.0
   west outputs    core_clk       612   190.9     57.1     57.6     8.7     70.4     70.3     8.7
   north inputs    core_clk       375   454.2     30.8     35.1     0.0     33.8     31.9     0.0
   north outputs   core_clk       375   285.3    199.7    199.5     8.7    148.1    148.4     8.7
   east inputs     core_clk       425   376.2     58.8     58.7     0.0     36.5     36.6     0.0
   east outputs    core_clk       425   191.6    243.4    243.8    13.5     42.1     42.0    13.5
   south inputs    fabric_clk    1250   483.7    691.3    691.2     0.0     30.1     30.3     0.0
   south outputs   fabric_clk    1250   180.1    994.9    995.5     5.9    100.4    100.2     7.2

Every edge lies within 4.3 ps of the netlist; the credit is 13.5 ps at most.

Faults
------

13 of 13 caught, among them::

   half_from_offer         caught by bench:run/test=errors: BENCH FAIL: 20 errors, stopping
   last_row_without_valid  caught by bench:run/test=gap: BENCH FAIL: 4 errors, after: ERROR 56937.000 ns: PRB 243: estimate_tready 0 in 1 cycles inside its estimate packet, ...

Open and not run
----------------

* The valid path's +33.3 ps at SS on the stage's parasitics is the
  smallest margin of the ECO in any part; the whole block's worst path is
  the sample port's above.
* The release run of this configuration on a fresh clone was not made.
