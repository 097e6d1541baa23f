r51: the metal revision on the spare base with the estimate-path ECO, recorded whole run
========================================================================================

``make signoff LAYOUT=metal SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on
the working build of commit edb8d91, beside r49 and r50, with the part's
views in ``views/metal``. Only documents were uncommitted. It ended in
``SIGNOFF PASS mmse_detector_metal: 31 passed; not applicable: antenna,
levels, record``, and every project check passed, the spare check among
them::

   PASS  faults       29 of 29 items passed
   SIGNOFF PASS mmse_detector_metal: 31 passed; not applicable: antenna, levels, record
   spares: 4 cells used, in 2 of 49 clusters
   spares: passed
   signoff: the sign-off command and every project check passed

The layout
----------

The metal revision's change of metal and vias (``flow/metal_eco.tcl``) now
runs on the spare base's ECO stage (``build/spare/fix``, r50) and writes
``build/metal/eco`` (DEF digest 415e61d2…). It connects the same four
spare cells as release 1.5's metal revision (r41) and cuts the same ten tie
connections::

   metal: 4 spare cells used: spare_04_andor0, spare_03_andor0, spare_03_inv0, spare_03_orand0
   metal: 10 tie connections cut
   slow     setup WNS    11.8 ps TNS       0.0 ps (0 ends)   hold WNS    25.8 ps TNS       0.0 ps (0 ends)
   fast     setup WNS   186.7 ps TNS       0.0 ps (0 ends)   hold WNS     9.3 ps TNS       0.0 ps (0 ends)

The part carries the estimate-path change through the spare base's ECO,
in three cells placed in fillers, and no longer through a change of its
own on two more spares (r44, ``flow/metal_fix.tcl``, which runs as it
was at commit 4240605). Its equivalence reference is the synthesis of its
sources with the metal revision's and the estimate-path patches
(``build/metal/synth``, 48,214 cells, netlist digest 8a6ee367…, r44's).

Against the spare base, the frozen check finds no change of the base
layers and 12 nets rerouted, as in r41.

The part against r44 and r41
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r51
     - r44 (the metal revision's own fix)
     - r41 (release 1.5)
   * - Setup at SS, func and shift
     - +23.7 ps, +82.4 ps
     - +10.9 ps, +85.8 ps
     - +23.7 ps, +82.3 ps
   * - Hold at FF
     - +8.5 ps
     - +8.5 ps
     - +8.5 ps
   * - Power at TT on the workload
     - 32.75 mW
     - 32.75 mW
     - 32.75 mW
   * - Spare cells used
     - 4, in 2 of 49 clusters
     - 6, in 4 of 49 clusters
     - 4, in 2 of 49 clusters
   * - Base layers against the spare base: cells added, removed, resized,
       moved; nets rerouted
     - 0, 0, 0, 0; 12
     - 0, 0, 0, 0; 23
     - 0, 0, 0, 0; 12
   * - Wire length
     - 369,105 µm, 598,792 vias
     - 369,113 µm, 598,795 vias
     - 369,040 µm, 598,741 vias
   * - Static drop, VDD / VSS
     - 0.68% / 0.59%
     - the same
     - the same
   * - Clock skew, port skew
     - 33.6 ps, 15.9 ps
     - the same
     - the same
   * - Cycles a PRB, workload and mixed
     - 10,022 and 10,022
     - the same
     - the same

Coverage is 99.15% of lines and 98.45% of branches, and the mutants check
caught 29 of 30 and 20 of 20 in control.

The worst setup path at SS is no longer the north input's: in r44 the
valid path ran through a spare NAND2 at the last-row term into the
writer's clock gate at +10.9 ps, and here it joins after the term's chain,
with +90.9 ps on the spare base's ECO stage (r50).

Views read back
---------------

``make handoff-readback LAYOUT=metal`` on the rebuilt views passed
(every view read back). Port timing at SS against the budgets, in ps, the
view, the netlist without the shared clock path's credit, and the credit::

   edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   west inputs     core_clk       612   253.6     47.4     47.5     0.0     71.3     71.3     0.0
   west outputs    core_clk       612   218.3     82.7     83.2     9.9     98.0     98.1     9.9
   north inputs    core_clk       375   456.0     82.0     82.5     0.0     70.3     70.3     0.0
   north outputs   core_clk       375   287.1    250.9    251.5     9.9    164.7    164.7     9.9
   east inputs     core_clk       425   458.2     29.8     30.0     0.0     64.8     64.6     0.0
   east outputs    core_clk       425   227.3    260.7    261.0     9.9     76.9     76.9     9.9
   south inputs    fabric_clk    1250   548.1    626.9    626.9     0.0     30.9     30.9     0.0
   south outputs   fabric_clk    1250   254.8    920.2    920.8     6.1    103.6    103.5     6.1

Every edge lies within 0.6 ps of the netlist; the credit is 9.9 ps at most.

Faults
------

29 of 29 caught, among them a cluster removed, a buffer added in a run of
fillers, the metal revision's RTL patch reverted, and::

   half_from_offer         caught by bench:run/test=errors: BENCH FAIL: 20 errors, stopping
   last_row_without_valid  caught by bench:run/test=gap: BENCH FAIL: 4 errors, after: ERROR 60328.000 ns: PRB 243: estimate_tready 0 in 1 cycles inside its estimate packet, ...

Not run
-------

* The release run of this configuration on a fresh clone was not made.
* ``make metal-ready-sweep`` (5 × 1,920 core resets) was not run on this
  build.
