r05: the project's checks on bad inputs
=======================================

Each check that the project writes was run once on an input made bad on
purpose, to see it fail. The bad inputs were copies in the build folder;
none is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan check (``make check-floorplan``)
     - the placed DEF with gram_ram turned to R90
     - exit 1, ``FAIL: gram_ram is turned by 90 degrees (R90)``
   * - floorplan check
     - the placed DEF with layer_tdata[3] moved to x = 0
     - exit 1, ``FAIL: layer_tdata[3] is on the west edge, not the east``
   * - flow (constraints stage)
     - the SDC with one port renamed
     - the stage stops: a constraint matches nothing
   * - equivalence (``make equivalence``)
     - the placed netlist with the gate before u_registers.hrdata_q[5]
       changed from AO32x1 to AOI32xp33
     - exit 1 after 219 s, ``differs: ahb_hrdata[5]``
   * - equivalence
     - the hints folder removed
     - fails at once, naming the missing file
   * - model self-test
     - one expected FMA result changed to 0
     - exit 1 in both simulators, ``FAIL fma 8 ... got 33800000, expected 0``
   * - four-state testbench runs (``make bench-sim``)
     - commit 7589289, where the errors run fails
     - exit 1, ``bench: 11 passed, 1 failed``

A second gate change deep in the logic (AND2x2 to OR2x2) gave the
equivalence check no answer within its 300 s budget, which the script
counts as a failure.
