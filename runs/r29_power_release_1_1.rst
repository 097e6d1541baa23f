r29: where the power of release 1.1 goes
========================================

The sign-off command's power check ran alone on the routed layout of
release 1.1, from a checkout of commit fe0acb2, and then on the grade's
layout for comparison. The build was the working one: the 1.0 layout and
the ECO of r21, and the grade's layout of r26. ``make eco LAYOUT=1.1``
found every stage up to date and only streamed the GDS again.
``make route LAYOUT=1125`` ran scan stitching, the clock tree and global
routing again, because their content sums had changed since that build,
and the three databases came out byte for byte as before, so detailed
routing did not run and ``final.def`` is the one of r26. The power check
runs the workload on the routed netlist itself (its ``activity`` folder),
so it needs no other check.

::

   make eco LAYOUT=1.1
   signoff run signoff/mmse_detector_eco.toml --only power -j 4 --out build/signoff-power-11
   make route LAYOUT=1125
   signoff run signoff/mmse_detector_1125.toml --only power -j 4 --out build/signoff-power-1125

They took 13 s, 438 s, about 90 s and 431 s. Both sign-off runs ended
``SIGNOFF PARTIAL``, as ``--only`` does, with the power check passing::

   PASS  power        4 of 4 items passed, 436 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram7_64x256, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=68.647

The power equals the recorded figure in ``runs/signoff.csv`` (68.6473 mW
for ``mmse_detector_eco``, 72.5067 mW for ``mmse_detector_1125``), and the
grade's figures below are those that r26 gives.

.. list-table:: Power figures at TT on the workload (mW)
   :header-rows: 1

   * - Figure
     - Release 1.1, 941 ps
     - Grade, 888 ps
   * - power_mw
     - 68.647
     - 72.507
   * - internal_power_mw
     - 54.249
     - 57.662
   * - switching_power_mw
     - 6.518
     - 6.951
   * - leakage_power_mw
     - 1.281
     - 1.294
   * - clock_power_mw
     - 4.974
     - 5.344
   * - sequential_power_mw
     - 5.125
     - 5.449
   * - combinational_power_mw
     - 4.878
     - 5.294
   * - macro_power_mw
     - 53.670
     - 56.419
   * - workload_ns
     - 92,966.4 (98,795 core_clk cycles)
     - 87,749.0

The split
---------

``power/instances.tsv`` gives each instance's power. The nine memories
sum to 47.07 mW in release 1.1, and the power figure is the sum of all
instances, 62.047 mW, plus the specification's macro power
(``macro_mw``: 1.2 mW for each fakeram7_64x256 and 0.6 mW for each
register file, 6.6 mW in all). The clock tree is the 501 clock buffers
(3.43 mW) and the 1,623 clock gates (1.55 mW), which is the check's clock
figure. In the grade there are 563 buffers (3.68 mW) and the same gates
(1.66 mW).

.. list-table:: Where the power goes (mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Grade
   * - Memory clock pins, 16 pins at 2.69 pJ a cycle
     - 45.74
     - 48.47
   * - Specification's macro power
     - 6.60
     - 6.60
   * - Memory leakage, 9 × 128.9 µW
     - 1.16
     - 1.16
   * - Memory data pins
     - 0.17
     - 0.19
   * - Clock tree
     - 4.97
     - 5.34
   * - Registers
     - 5.12
     - 5.45
   * - Logic
     - 4.88
     - 5.29
   * - Total
     - 68.65
     - 72.51

The first four rows make up the macro figure, 53.67 mW in release 1.1 and
56.42 mW in the grade. r26 gave the 56.4 mW as the memories' power at the
specification's macro power, which is wrong. The specification's macro
power is 6.6 mW of it, and 48.5 mW is the energy that the memory views
charge on their clock pins.

The memory views that the check used are ``power/macro0.lib``
(fakeram7_64x256), ``macro1.lib`` (fakeregfile_64x64) and ``macro2.lib``
(fakeregfile_128x64) in its folder. Their power tables are those of the
kit's views. Every clock pin (``clk`` of the estimate memories, ``rclk``
and ``wclk`` of the seven register files) has the same table, with no
``when`` condition, so each edge is charged whether or not the memory is
enabled::

   pin(rclk)   {
       ...
       internal_power(){
           rise_power(fakeregfile_64x64_energy_template_clkslew) {
               index_1 ("0.009, 0.227");
               values ("1.345, 1.345")

The unit is pJ (the library's pF and V). All nine memories take core_clk
through their own BUFx12f leaf buffer with no gate, and every clock pin
toggles 2.125 × 10⁹ times a second in the activity, two edges a cycle.
Each pin therefore costs 2 × 1.345 pJ / 0.941 ns = 2.859 mW, and
3.029 mW at 888 ps. The data and address pins are charged 0.013 pJ a
toggle, and each memory leaks 128.9 µW.

Accesses on the workload
------------------------

The access count of a clock pin is the number of rising edges at which
its enable is high (``ce_in`` of the estimate memories, ``ren_in`` for
``rclk`` and ``wen_in`` for ``wclk``). It was taken from the power
check's ``activity/activity.tcl``, which holds a toggle rate and a
probability of being high for each pin. The enables come straight from
flip-flops, and the activity run has no cell delays, so an enable holds
one value from each rising edge to the next. The probability of being
high times the 98,795 cycles of the workload is then the number of edges
at which the enable is high. A clock gate that opens only on those edges
(the gates of the low-power version sample the same enable) would save
the pin's power times one less the share.

.. list-table:: Memory clock pins of release 1.1, workload at TT
   :header-rows: 1

   * - Memory
     - Pin, enable
     - Accesses
     - Share
     - Now (mW)
     - Saved by a gate (mW)
     - Left (mW)
   * - estimate_ram0
     - clk, ce_in
     - 4,848
     - 4.91%
     - 2.859
     - 2.718
     - 0.140
   * - estimate_ram1
     - clk, ce_in
     - 3,520
     - 3.56%
     - 2.859
     - 2.757
     - 0.102
   * - staging_ram0, staging_ram1 (each)
     - rclk, ren_in
     - 87,552
     - 88.62%
     - 2.859
     - 0.325
     - 2.533
   * - staging_ram0, staging_ram1 (each)
     - wclk, wen_in
     - 27,648
     - 27.99%
     - 2.859
     - 2.059
     - 0.800
   * - power_ram0, 1 and 2 (each)
     - rclk, ren_in
     - 1,536
     - 1.55%
     - 2.859
     - 2.814
     - 0.044
   * - power_ram0, 1 and 2 (each)
     - wclk, wen_in
     - 768
     - 0.78%
     - 2.859
     - 2.836
     - 0.022
   * - gram_ram
     - rclk, ren_in
     - 9,456
     - 9.57%
     - 2.859
     - 2.585
     - 0.274
   * - gram_ram
     - wclk, wen_in
     - 4,140
     - 4.19%
     - 2.859
     - 2.739
     - 0.120
   * - coefficient_ram
     - rclk, ren_in
     - 87,552
     - 88.62%
     - 2.859
     - 0.325
     - 2.533
   * - coefficient_ram
     - wclk, wen_in
     - 608
     - 0.62%
     - 2.859
     - 2.841
     - 0.018

.. list-table:: Clock-pin power by memory, release 1.1 (mW)
   :header-rows: 1

   * - Memory
     - Now
     - Saved by gates
     - Left
   * - estimate_ram0
     - 2.86
     - 2.72
     - 0.14
   * - estimate_ram1
     - 2.86
     - 2.76
     - 0.10
   * - staging_ram0
     - 5.72
     - 2.38
     - 3.33
   * - staging_ram1
     - 5.72
     - 2.38
     - 3.33
   * - power_ram0
     - 5.72
     - 5.65
     - 0.07
   * - power_ram1
     - 5.72
     - 5.65
     - 0.07
   * - power_ram2
     - 5.72
     - 5.65
     - 0.07
   * - gram_ram
     - 5.72
     - 5.32
     - 0.39
   * - coefficient_ram
     - 5.72
     - 3.17
     - 2.55
   * - All nine
     - 45.74
     - 35.69
     - 10.05

Gates on all 16 pins would take 35.7 mW off the 68.6 mW of release 1.1 and
leave 33.0 mW, as expected for the low-power version, 7.0 mW under its
goal of 40 mW. The gates' own power and the extra load on the enables are
not in that figure. The staging memories are read whenever the data phase
issues, and the coefficient memory with them. Their read enables are high
at 87,552 of the 98,795 edges (88.6% of the whole workload, start and end
included) and change only 44 times, so the three read pins keep 7.6 mW of
the 10.1 mW that the memory clock pins still take. In the grade the same
counts give 37.8 mW off and 34.7 mW left of 72.5 mW.

The counts were checked by a direct count in the four-state simulator on
the ECO's RTL and testbench. A counter bound into the three memory models
counts the rising edges of each clock pin and those with the enable at 1.
It ran with the bench's own simulator command (``SIMULATOR_BENCH`` in the
tools include) on the file list that ``scripts/run_bench.sh`` writes for
``build/eco/src/design.json``, with the counter's file added last, and
``+test=workload +period_ns=0.941`` (0.7 s, ``BENCH PASS``,
``FIGURE prb_cycles 10022``). Every one of the 16 counts equals the
activity's figure within 0.1 of a cycle (staging_ram0 ``rclk``: 87,552
counted against 0.886195 × 98,795.4 = 87,551.6), and each pin saw
98,795 rising edges. The counter is not committed::

   module enable_count (
     input logic clk,
     input logic enable
   );
     longint edges;
     longint accesses;
     always @(posedge clk) begin
       edges++;
       if (enable === 1'b1) accesses++;
     end
     final $display("COUNT %m %0d of %0d", accesses, edges);
   endmodule

   bind fakeram7_64x256 enable_count access_count (.clk(clk), .enable(ce_in));
   bind fakeregfile_64x64 enable_count read_count (.clk(rclk), .enable(ren_in));
   bind fakeregfile_64x64 enable_count write_count (.clk(wclk), .enable(wen_in));
   bind fakeregfile_128x64 enable_count read_count (.clk(rclk), .enable(ren_in));
   bind fakeregfile_128x64 enable_count write_count (.clk(wclk), .enable(wen_in));

Documents corrected
-------------------

The README's targets table of release 1.1 gave the power as taken with
the memories at the specification's figures, and its open items said that
the memories' drop is taken at the specification's macro power. The
integration guide (Power) said the same of the drop. These places and the
grade's targets table now give the split above. r26 carries one added line
that points here. r27 and r28 do not repeat the statement.

Not run or unchecked
--------------------

No gated layout was measured. The savings are the views' energy times
the counted shares, without the 16 gates' own power. The memory views
are the kit's placeholders, so the clock-pin energy is not that of a
characterized memory. Glitch power is left out, as the check notes. The
drop check did not run, so the drop figures of r22 and r26 stand, taken at
the same memory power.
