r46: release 1.1 with the estimate-path ECO, recorded whole run
===============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on the working
build of commit edb8d91, rebuilt from an empty build folder just before,
with the part's views in ``views/1.1``. Only documents were
uncommitted. It ended in ``SIGNOFF PASS mmse_detector_eco: 31 passed; not
applicable: antenna, levels, record``, and every project check passed
(floorplan and scan, slices, Vt, outline, clock gating, scan shift,
power-up)::

   PASS  frozen       6 of 6 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 1089 s
   PASS  rtl          7 of 7 items passed, 2187 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 538 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector_eco: 31 passed; not applicable: antenna, levels, record
   signoff: the sign-off command and every project check passed

The faults
----------

Two faults of the north port, carried by every part since release 1.0 and
mended so far only in the metal revision (r44):

* The estimate writer stored the offered estimate half when it accepted a
  header, and the context queue took the offer again one cycle later, at
  header_valid. A filter phase that released half 0 in between, while
  half 1 was free, gave the PRB's rows to half 1 and its Gram and filter
  phases to half 0, the rows of another PRB, with no STATUS bit set.
* The writer's last-row term had no ``estimate_tvalid``, so after an idle
  cycle before row 255 estimate_tready fell for one cycle while the row
  was offered, where the header had taken the last free context or half.

``fix/rtl.patch`` mends both in the sources of every part, and this run
is the first of six that sign off each handed-off part with it (r46 to
r51).

The layout
----------

``flow/fix_eco.tcl`` ran on release 1.1's ECO stage (``build/eco/flow``,
DEF digest 5bbae776…, as before) and wrote ``build/eco/fix`` (DEF digest
4f62b1c5…)::

   fix: the term _052551_/B leads through _052551_, _052554_, _052555_ to _016804_
   ECO: fix_header_half placed at (98.712, 77.220) R0 in place of FILLER_278_1788 FILLER_278_1790
   ECO: fix_tvalid_inverted placed at (95.850, 86.940) R0 in place of FILLER_314_1735 FILLER_314_1737
   ECO: fix_last_row_moving placed at (96.336, 86.400) R0 in place of FILLER_312_1744 FILLER_312_1746 FILLER_312_1748
   fix: 3 cells added, 8 nets routed again
   slow     setup WNS    10.6 ps TNS       0.0 ps (0 ends)   hold WNS    23.7 ps TNS       0.0 ps (0 ends)
   fast     setup WNS   190.9 ps TNS       0.0 ps (0 ends)   hold WNS     6.1 ps TNS       0.0 ps (0 ends)
   router: 0 rule violations

The term is an OR5 of inverted literals followed by an OR4 and an OR3 that
it alone feeds; the valid pin joins after the OR3. On the stage's own
parasitics the path from ``estimate_tvalid`` into the writer's clock gate
has +91.2 ps of setup at SS. A first version that put a NAND2 at the term
itself missed setup at SS by 42 ps on this layout, so the script joins the
valid pin at the end of the chain instead.

The equivalence reference is now the synthesis of release 1.1's sources
with both RTL patches (``build/eco/synth``, 48,156 cells, netlist digest
7166df05…), in place of the 1.0 netlist with the ECO's edits. The frozen
goals, against release 1.0's layout, were raised to cover both ECOs
(``signoff/mmse_detector_eco.toml``).

Release 1.1 with the ECO against r22
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r46
     - r22 (release 1.1)
   * - Setup at SS, func and shift
     - +18.7 ps, +56.2 ps
     - the same
   * - Hold at FF
     - +5.8 ps
     - the same
   * - Frozen against release 1.0: cells added, removed, resized, moved;
       nets rerouted
     - 5, 0, 0, 0; 14 (goals at most 5 and 14)
     - 2, 0, 0, 0; 6
   * - Reference netlist
     - 48,156 cells, 12,668 registers
     - 48,154 cells
   * - Cells routed, taps and fillers aside
     - 56,951
     - 56,948
   * - Wire length
     - 385,589 µm, 593,268 vias
     - 385,570 µm
   * - Power at TT on the workload
     - 68.65 mW, 1.28 mW of it leakage
     - 68.6 mW, 1.3 mW
   * - Static drop, VSS
     - 1.48% (10.35 mV)
     - the same
   * - Clock skew, port skew, clock slew at TT
     - 26.8 ps, 9.7 ps, 28.8 ps
     - the same
   * - Cycles a PRB, workload and mixed
     - 10,022 and 10,022
     - the same
   * - Coverage, lines and branches
     - 99.15%, 98.45%
     - the same
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - the same
   * - Clock gating
     - 12,535 of 12,665 registers, 98.97%
     - the same
   * - SLVT share
     - 11.1%
     - the same
   * - Slices, scan shift
     - 2,664 registers, worst 0.000 µm; 48 chains, 12,653 flip-flops, no
       wrong bit
     - the same

The hand-off views rebuilt equal to ``views/1.1`` as commit 56d1d81 wrote
them from this layout (the rebuilt check: the LEF equal, 0 Liberty entries
differ). The LEF is release 1.1's.

Views read back
---------------

``make handoff-readback LAYOUT=1.1`` on the rebuilt views passed (every
view read back). Port timing at SS against the budgets, in ps, the view,
the netlist without the shared clock path's credit, and the credit::

   edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   west inputs     core_clk       612   226.7     74.3     75.0     0.0     64.6     64.1     0.0
   west outputs    core_clk       612   206.9     94.1     94.5     7.4     96.8     96.8     7.4
   north inputs    core_clk       375   446.1     91.9     93.2     0.0     41.2     40.0     0.0
   north outputs   core_clk       375   260.3    277.7    277.3     7.4    140.5    140.8     7.4
   east inputs     core_clk       425   467.5     20.5     20.5     0.0     63.0     63.0     0.0
   east outputs    core_clk       425   197.8    290.2    290.4     7.4     72.3     72.3     7.4
   south inputs    fabric_clk    1250   468.8    706.2    706.2     0.0     27.6     27.7     0.0
   south outputs   fabric_clk    1250   179.9    995.1    995.4     5.2    103.0    102.9     5.2

Every edge lies within 1.3 ps of the netlist; the credit is 7.4 ps at most.

Faults
------

The faults check caught 12 of 12, among them the two new faults, each a
build of the part's sources with one half of ``fix/rtl.patch`` undone::

   half_from_offer         caught by bench:run/test=errors: BENCH FAIL: 20 errors, stopping
   last_row_without_valid  caught by bench:run/test=gap: BENCH FAIL: 4 errors, after: ERROR 60328.000 ns: PRB 243: estimate_tready 0 in 1 cycles inside its estimate packet, ...

LANES = 3
---------

Beside the run, release 1.1's sources with the change (``build/eco/src``)
ran in the four-state simulator at LANES = 3, with a module that sets the
DUT's LANES by ``defparam`` as a second top (outside the tree), on two
threads:

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - ``+test=last_row``
     - BENCH PASS
   * - ``+test=half_traffic``, seeds 1 to 8
     - BENCH PASS, each with ``0 valid headers accepted as the offered
       estimate half changed``
   * - ``+test=estimate_half``
     - BENCH FAIL, 2 errors: ``a valid header accepted as the offered
       estimate half changed never happened``, after PRBs 1 to 5 and from an
       idle block

At LANES = 2 the same sources give ``2 valid headers accepted as the
offered estimate half changed`` in ``half_traffic`` seed 1 and pass. The
LANES = 3 runs do take the parameter (seed 1 ends after 80,982 core cycles
against 81,609 at LANES = 2), but none of them reaches the estimate-half
case, so they show the last-row mend and no fault at LANES = 3, not the
estimate-half mend.

Open and not run
----------------

* Release 1.0 does not carry the change and is not handed off.
* The release run of this configuration on a fresh clone was not made.
