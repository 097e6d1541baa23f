r42: release runs of the spare base
===================================

On a fresh clone of the release commit d9a1c18, with an empty build folder
and an empty ``HOME``, ``make signoff-spare SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` made the low-power version's sources, rebuilt release
1.4's synthesis, layout and hold ECO that the part's frozen table starts
from, then the part's synthesis, layout with its spare clusters, hold ECO,
GDS and hand-off views, ran ``signoff/mmse_detector_spare.toml`` on both
modes at SS, TT and FF with six jobs, then the project's checks on the
part's layout, and ended with exit 0 after 3,420 s. On the same build,
``signoff run signoff/mmse_detector_spare.toml --release -j 6 --out
build/signoff-release/mmse_detector_spare`` (its own folder, so that the
recorded run's reports stayed) ran every
check of the sign-off command with the release bars and ended with exit 0
after 2,201 s. The metal revision's release runs (r43) ran beside
them, in a clone of their own.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       26 of 26 items passed, 499 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_spare: 32 passed; not applicable: antenna, levels

Nothing is pending (``signoff/pending`` is empty). The lock check compared
the part's copies of the locked files, the limits of the spare base among
them. The record check held the run's figures within 2% of the rows that
r40 wrote, and the recorded run wrote into the clone's ``runs/signoff.csv``
the same figures as the committed rows: the clone's working tree had no
change after either run.

A first pair of these runs, in clones outside the project's parent folder,
also passed, but there the lock check was not applicable, since the
locked files' source lay out of its reach; their release runs were stopped
at the start, and both pairs were made again as above.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis of release 1.4
     - 122 s
     - 48,234 cells, 7.2% SLVT; sha256 0253fdb5…
   * - layout of release 1.4, hold ECO and their GDS
     - 165 s
     - ``build/compact/flow/final.def`` sha256 5114d55a…,
       ``build/compact/hold/final.def`` f9ed97f5…, as in r37 and r38
   * - synthesis of the part
     - 110 s
     - sha256 0253fdb5…, release 1.4's netlist
   * - layout of the part, hold ECO and their GDS
     - 172 s
     - ``build/spare/flow/final.def`` sha256 d1efb874…,
       ``build/spare/hold/final.def`` 455d49ef…, as in the working build
       of this commit
   * - hand-off views of the part
     - 41 s
     - equal to the committed ``views/spare`` (rebuilt 4 of 4)
   * - sign-off command, every check, and the project checks
     - about 2,810 s
     - ``SIGNOFF PASS``: 31 passed; antenna, levels and record not
       applicable; floorplan and scan chains, slices, Vt, outline, clock
       gating with the memory pins, scan shift, power-up, gate activity,
       channels, spares and drop-in all pass

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 193 s
   PASS  faults       26 of 26 items passed, 522 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector_spare: 31 passed; not applicable: antenna, levels, record
   outline: starting utilization 65.11%, target 65% +- 0.5 points
   clock_gating: 98 spare flip-flops with their clock tied off, left out
   spares: 49 clusters, 735 spare cells, 85.73 um2, 0.93% of the 9230.7 um2 of other standard cells
   dropin: passed, macro, sites and all 481 pins match views/compact/mmse_detector.lef
   signoff: the sign-off command and every project check passed

Worst paths
-----------

::

   setup/func/SS 0.023663 ns (at least 0), lane[0].u_lane.b_imag_q[1]$_DFFE_PP_/QN to lane[0].u_lane.product_ri_q[30]$_DFFE_PP_/D
   hold/func/FF 0.008546 ns (at least 0), power_ram0.read_data_q[20]$_DFFE_PP_/QN to power_ram0.read_data_q[27]$_DFFE_PP_/SI
   output_hold/func/FF 0.051341 ns (at least 0), u_registers.hrdata_q[31]$_SDFFE_PP0P_/QN to ahb_hrdata[31]
   setup/shift/SS 0.082424 ns (at least 0), core_rst_n to cg_writer.icg/ENA

The worst setup path is a lane's multiplier into its product register, as
in release 1.4 (+27.8 ps there, into a term register); the worst hold end
is a scan hop between two read registers of power_ram0, as in release 1.4.

The spare base against release 1.4
----------------------------------

Release 1.4's figures are those of r37. The reports below ran on this
build: ``make band-table`` with ``BAND_FILE=flow/bands_compact.tsv`` (the
spare base keeps release 1.4's bands) at placement and on the routed
layout, ``make port-clocks``, ``make memory-clocks``, ``make hold-buffers``
and ``make handoff-readback``, each with ``LAYOUT=spare``. ``make
spare-leakage`` and the spare group of ``scripts/power_groups.py`` came
after the release commit (37e54b2, 0ca0dd7); they ran from that checkout on
this build's routed database and sign-off folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base
     - Release 1.4
   * - Die, core
     - 182.358 × 121.500 µm, 178.038 × 117.180 µm
     - the same
   * - Cells, taps and fillers aside
     - 55,395 (48,234 synthesized, 735 spare)
     - 55,057 (48,234 synthesized)
   * - Spares
     - 49 clusters, 735 cells (637 gates and flip-flops, 98 ties),
       85.7 µm², 0.93% of the other standard cells' area; farthest
       flip-flop 66.6 µm from a cluster (``u_writer``, in the writer
       channel), 20.5 µm elsewhere
     - none
   * - Utilization: floorplan, placed, routed (taps and memories in)
     - 65.1%, 66.6%, 68.3%
     - 65.1%, 66.1%, 68.1%
   * - Density by band, placed / routed: middle, writer channel,
       north-east, output scaler column, capture column
     - 64.8 / 66.5%, 63.3 / 74.0%, 54.2 / 56.4%, 50.7 / 51.5%,
       30.4 / 35.3%
     - 64.4 / 66.6%, 64.0 / 74.7%, 52.7 / 55.3%, 49.0 / 50.1%,
       29.9 / 34.2%
   * - Average density outside memories, halos and channels, placed /
       routed
     - 58.9% / 61.4%
     - 58.2% / 61.1%
   * - Wire length, routed
     - 368,936 µm, 598,680 vias
     - 367,540 µm, 598,624 vias
   * - Global route
     - no overflow (2,075 tracks in the first routes), 18.07% of tracks;
       tightest 114% at (123.1, 103.7) µm, 1.0% of the die above 100%
     - no overflow (1,785 in the first routes), 17.98%; tightest 112% at
       (123.1, 94.6) µm over power_ram2's pin edge, 0.9% above 100%
   * - Router
     - no marker
     - no marker
   * - Clock buffers
     - 535 and the core clock's root buffer
     - 514
   * - Hold buffers: tree, global route, hold ECO
     - 1,692, 57, 1,111 = 2,860 (342 in front of memories)
     - 1,890, 778, 320 = 2,988 (562)
   * - Setup at SS, func / shift
     - +23.7 / +82.4 ps
     - +27.8 / +88.0 ps
   * - Hold at FF
     - +8.5 ps, after the hold ECO
     - +9.1 ps, after the hold ECO
   * - Clock skew over all flip-flops at SS, port skew
     - 33.6 ps, 15.9 ps
     - 30.2 ps, 13.7 ps
   * - Clock slew at TT
     - 27.5 ps
     - 28.4 ps
   * - Memory pin leads at FF against each pin's hold need
     - 11 of 16 within; outside: power_ram0's read and write pins (15.1
       and 16.4 ps, 9.9 and 8.6 ps short of 25 ps), the staging read pins
       (23.3 and 23.0 ps, 1.7 and 2.0 ps short) and estimate_ram1's pin
       (24.8 ps, 0.8 ps short of its need of 25.6 ps)
     - six pins below 25 ps (r36)
   * - Mean insertion delay, core_clk, SS / TT / FF
     - 214.7 / 163.6 / 136.1 ps
     - 211.0 / 160.8 / 134.1 ps
   * - Mean insertion delay, fabric_clk, SS / TT / FF
     - 75.1 / 56.5 / 46.1 ps
     - 71.8 / 54.0 / 44.1 ps
   * - Power at TT on the workload
     - 32.75 mW
     - 32.62 mW
   * - Internal, switching, leakage
     - 18.52, 6.35, 1.29 mW
     - 18.43, 6.31, 1.28 mW
   * - Clock, sequential, combinational, memories
     - 4.81, 5.10, 4.82, 18.01 mW
     - 4.78, 5.11, 4.71, 18.02 mW
   * - Spare cells' leakage at TT
     - 0.548 µW by the power check's instance table, 0.550 µW by
       ``make spare-leakage`` (0.49% of the other standard cells'
       leakage, 0.04% of the block's)
     - none
   * - Static drop, VDD / VSS
     - 0.68% / 0.59%, at staging_ram0
     - 0.68% / 0.59%
   * - SLVT, LVT shares
     - 11.8%, 19.7%
     - 10.1%, 19.0%
   * - DRC
     - no marker outside the 16 rules that stock blocks break, on 50 of
       the die's 247 windows; the other windows were not checked
     - the same
   * - Coverage, mutants (design's own bench)
     - 99.15% lines, 98.45% branches; 29 of 30, 20 of 20 in control with
       the extra benches (19 by the design's own bench), the Booth
       survivor of release 1.1 left
     - the same

Every figure that r40 gives came out the same here. Of the memory pin
leads r40 named only the staging read pins; power_ram0's two pins and
estimate_ram1's, outside their need in the same layout, are added here.
The spare base is a drop-in for release 1.4: its mean insertion delays lie within 3.7 ps of release
1.4's at every corner, against the 5 ps that the SoC allows. Its skew at
SS, 33.6 ps, misses the 30 ps target of the floorplan document.

The spares' leakage is 0.55 µW of the block's 1.29 mW. The router's figure
takes the input states that the tie cells set; the power check's takes its
own, and the two agree within 0.002 µW. The part's leakage, 1.286 mW,
lies a few µW above release 1.4's 1.28 mW (r37 gives two decimals); the
spares' share of the difference is 0.55 µW, and where the rest stands was
not traced.

The ``rtl`` check notes that 433 of its 39,871 compare points rest on
20,000 random cycles rather than a proof (the lane products), as in every
run since r12.

Views read back
---------------

``make handoff-readback LAYOUT=spare`` on this build read every view back:
the routed netlist's setup and hold WNS at SS within 1.0 ps of the
layout's (11.5 and 25.8 ps on the router's own parasitics), the LEF's 481
pins and obstructions, the GDS's top cell, its 479 signal pins and the
memories' black boxes as in the DEF, and the Liberty view at SS within
0.5 ps of the netlist's port timing on every edge with the credit for the
shared clock path taken out::

   readback liberty: edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   readback liberty: west outputs    core_clk       612   218.3     82.7     83.2     9.9     98.0     98.1     9.9
   readback liberty: east outputs    core_clk       425   227.3    260.7    261.0     9.9     76.9     76.9     9.9
   readback liberty: south outputs   fabric_clk    1250   254.9    920.1    920.8     6.1    103.7    103.5     6.1
   readback liberty: every edge meets its budget by the view, within 5.0 ps of the netlist

The credit is 9.9 ps on the core clock's outputs and 6.1 ps on the fabric
clock's, against release 1.4's 24.1 and 27.3 ps on the ``layer_*``
outputs; why the credit shrank was not traced.
