r37: the compact version's recorded whole run, against release 1.3
==================================================================

``make signoff LAYOUT=compact SIGNOFF_FLAGS=--record`` ran on the working
build of commit 5310613 with the part's views in ``views/compact`` (the
layout of r35, rebuilt from the committed flow with the same DEF, sha256
f9ed97f5…): the sign-off command on both modes at SS, TT and FF, then the
project's checks. A first whole run on the same layout, before the views
and rows existed, had failed only rebuilt and record (r35).

Every check of the sign-off command passed but faults, whose copies of the
project found the disk full: 15 of its 24 entries stopped with "No space
left on device" before they ran. The record check wrote the part's 15
figures into ``runs/signoff.csv``. Every project check passed: floorplan
and scan, slices, Vt, outline, clock gating with the 16 memory pins, scan
shift, power-up, gate activity on the RTL and the routed netlist, and the
channels::

   SIGNOFF FAIL mmse_detector_compact (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
   outline: die 182.358 x 121.500 um, width:height 1.5009, height -0.072 um off two thirds of the width (limit 0.290)
   outline: starting utilization 65.11%, target 65% +- 0.5 points
   channels: passed
   gate-activity: pass

With the scratch builds of r36 removed, the faults check ran again alone
(``signoff run signoff/mmse_detector_compact.toml --only faults -j 8``) on
the same build and caught every fault, the part's three new ones
(``outline_at_53_percent``, ``outline_past_formula_limit``,
``logic_in_channel``) among them::

   PASS  faults       24 of 24 items passed, 577 s

The whole run of the release, from a fresh clone, is r38 and r39.

Worst paths
-----------

::

   setup/func/SS 0.027775 ns (at least 0), lane[1].u_lane.product_rr_q[0]$_DFFE_PP_/QN to lane[1].u_lane.term_real_q[31]$_DFFE_PP_/D
   hold/func/FF 0.009075 ns (at least 0), power_ram0.read_data_q[1]$_DFFE_PP_/QN to power_ram0.read_data_q[33]$_DFFE_PP_/SI
   output_hold/func/FF 0.050635 ns (at least 0), u_registers.hrdata_q[23]$_SDFFE_PP0P_/QN to ahb_hrdata[23]
   setup_slack_shift_SS 0.087961 ns

The worst setup path is a lane's multiplier into its term register, as in
release 1.3 (+17.4 ps there); the worst hold end is a scan hop between two
read registers of power_ram0.

The part against release 1.3
----------------------------

Release 1.3's figures are those of its recorded run (r31).

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact version
     - Release 1.3
   * - Die
     - 182.358 × 121.500 µm, 22,156.5 µm²
     - 201.474 × 134.190 µm, 27,035.8 µm²
   * - Core
     - 178.038 × 117.180 µm, 20,862.5 µm²
     - 197.154 × 129.870 µm, 25,604.4 µm²
   * - Utilization: floorplan, placed, routed (taps and memories in)
     - 65.1%, 66.1%, 68.1%
     - 53.0%, 54.0%, 55.2%
   * - Density by band, placed / routed (``make band-table``): middle,
       writer channel, north-east, output scaler column, capture column
     - 64.4 / 66.6%, 64.0 / 74.7%, 52.7 / 55.3%, 49.0 / 50.1%,
       29.9 / 34.2%
     - 50.9 / 52.2%, 53.6 / 59.3%, 38.2 / 39.4%, 32.3 / 33.1%,
       24.5 / 27.8%
   * - Average density outside memories, halos and channels, placed /
       routed
     - 58.2% / 61.1%
     - 44.5% / 46.1%
   * - Wire length, routed
     - 367,540 µm, 598,624 vias
     - 381,067 µm, 584,859 vias
   * - Global route
     - no overflow (1,785 tracks in the first routes), 17.98% of tracks;
       tightest 112% at (123.1, 94.6) µm over power_ram2's pin edge,
       0.9% of the die above 100%
     - no overflow (869 in the first routes), 14.82%; tightest 113% at
       (120.8, 108.3) µm by power_ram1, 0.3% above 100%
   * - Cells, taps and fillers aside
     - 55,057 (48,234 synthesized)
     - 54,083 (48,234 synthesized)
   * - Clock buffers, hold buffers
     - 514, 2,988 (562 in front of memories)
     - 549, 2,107
   * - Setup at SS, func / shift
     - +27.8 / +88.0 ps
     - +17.4 / +49.1 ps
   * - Hold at FF
     - +9.1 ps, after the hold ECO
     - +8.4 ps, after the hold ECO
   * - Clock skew over all flip-flops at SS
     - 30.2 ps
     - 37.8 ps
   * - Port skew
     - 13.7 ps
     - 18.3 ps
   * - Clock slew at TT
     - 28.4 ps
     - 27.1 ps
   * - Memory pin leads at FF
     - 15.2 to 43.9 ps (six below 25 ps, r36)
     - 12.9 to 42.1 ps
   * - Mean insertion delay, core_clk, SS / TT / FF
     - 211.0 / 160.8 / 134.1 ps
     - 211.0 / 161.9 / 135.7 ps
   * - Mean insertion delay, fabric_clk, SS / TT / FF
     - 71.8 / 54.0 / 44.1 ps
     - 72.7 / 55.1 / 45.5 ps
   * - Power at TT on the workload
     - 32.62 mW
     - 32.85 mW
   * - Internal, switching, leakage
     - 18.43, 6.31, 1.28 mW
     - 18.58, 6.38, 1.29 mW
   * - Clock, sequential, combinational, memories
     - 4.78, 5.11, 4.71, 18.02 mW
     - 4.93, 5.11, 4.82, 17.99 mW
   * - Static drop, VDD / VSS
     - 0.68% / 0.59%, both at staging_ram0
     - 0.68% / 0.63%
   * - SLVT, LVT shares
     - 10.1%, 19.0%
     - 12.6%, 18.2%
   * - DRC
     - no marker outside the rules that stock blocks break, on 50 of the
       die's 247 windows
     - the same, on a fifth of the windows
   * - Coverage, mutants (design's own bench)
     - 99.15% lines, 98.45% branches; 29 of 30, 20 of 20 in control (19
       by the design's own bench, one more proved equivalent)
     - the same, mutant for mutant

The insertion delays were measured by ``make port-clocks LAYOUT=compact``,
the leads by ``make memory-clocks LAYOUT=compact`` (r36), the bands by
``make band-table`` with ``flow/bands_compact.tsv`` and
``flow/bands_lp.tsv``. The port registers lie within 9.6 ps of their
clock's mean at SS (the ``sample_*`` inputs).

The compact version takes 0.2 mW less than release 1.3 on the same
workload, with 3.5% less wire. It carries 881 more hold buffers; of its
2,988, 1,890 come from the tree stage, 778 from global routing and 320 from
the hold ECO (r36). Where the extra ones stand was not traced.

Views read back
---------------

``make handoff-readback LAYOUT=compact`` read every view back. The Liberty
view at SS lies within 0.5 ps of the netlist's port timing on every edge,
with the credit for the clock path that launch and capture share taken out;
the credit, which the view cannot hold, makes the view pessimistic by
24.1 ps of setup and 27.3 ps of hold on the ``layer_*`` outputs and 5.8 to
7.3 ps on the other outputs::

   readback liberty: edge            clock       budget   needs    setup  netlist  credit     hold  netlist  credit
   readback liberty: east outputs    core_clk       425   218.1    269.9    270.4    24.1     76.0     75.9    27.3
   readback liberty: every edge meets its budget by the view, within 5.0 ps of the netlist

The same netlist read against release 1.3's view failed on five edges.

The grade's and the low-power version's views, read back the same way,
lie within 1.9 and 0.4 ps of their netlists without the credit, which is
up to 13.5 ps for the grade and 8.6 ps for the low-power version. Before
release 1.4 the read-back held each view within 10 ps of the netlist's
timing with the credit in. The grade's views failed it on the ``layer_*``
outputs by the credit alone (r26), and the low-power version's passed it
with about 1 ps to spare (r31).

Releases 1.0 to 1.3 rebuilt
---------------------------

The flow's changes for the compact version (pins, macros, tree options,
memory gates, reports) keep the other parts' layouts. In a scratch build
folder with the synthesized netlists copied in, ``make route LAYOUT=1.0``,
``make eco LAYOUT=1.1``, ``make grade`` and ``make lp`` on commit 5310613
gave the DEF digests of r30 to r33: release 1.0 e98faaf7, release 1.1
5bbae776, the grade e1eb0f9b, and release 1.3 25346b57 (routed) and
d1479f30 (hold ECO).


The commits after the release that share code between the flow's scripts
(the pin abstract reader, the LEF reading, the memory clock report's
helpers) were checked the same way: every layout rebuilt from the
floorplan in a scratch build folder at commit c71d494 gave the same DEF
digests, the compact version's 5114d55a (routed) and f9ed97f5 (hold ECO)
among them.
