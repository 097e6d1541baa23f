r40: the spare base's recorded whole run, against release 1.4
=============================================================

``make signoff LAYOUT=spare SIGNOFF_FLAGS=--record`` ran on the working
build of commit caa7277 with the part's views in ``views/spare``: the
sign-off command on both modes at SS, TT and FF, then the project's checks.
It ended in ``SIGNOFF PASS mmse_detector_spare: 31 passed; not applicable:
antenna, levels, record``, and every project check passed (floorplan and
scan, slices, Vt, outline, clock gating, scan shift, power-up, gate
activity, channels, spares, drop-in)::

   dropin: passed, macro, sites and all 481 pins match views/compact/mmse_detector.lef
   spares: 49 clusters, 735 spare cells, 85.73 um2, 0.93% of the 9231.0 um2 of other standard cells

A first whole run on an earlier layout failed structure (an ``[[allow]]``
entry for ``spare_*`` that matched no finding, since the check reports no
spare cell), and the clock gating, scan shift and channel checks with their
faults: the first two on the 98 spare flip-flops, the third on a clock gate
that the tree builder had moved into the channel between power_ram1 and
power_ram2. Commits b7d7c1b and 8d5c3ba fix them. The release run from a
fresh clone has not been made.

Worst paths
-----------

::

   setup/func/SS 0.023663 ns, lane[0].u_lane.b_imag_q[1]$_DFFE_PP_/QN to lane[0].u_lane.product_ri_q[30]$_DFFE_PP_/D
   hold/func/FF 0.008546 ns, power_ram0.read_data_q[20]$_DFFE_PP_/QN to power_ram0.read_data_q[27]$_DFFE_PP_/SI
   output_hold/func/FF 0.051341 ns, u_registers.hrdata_q[31]$_SDFFE_PP0P_/QN to ahb_hrdata[31]
   setup/shift/SS 0.082424 ns, core_rst_n to cg_writer.icg/ENA

The spare base against release 1.4
----------------------------------

Release 1.4's figures are those of r37.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base
     - Release 1.4
   * - Die, core
     - 182.358 × 121.500 µm, 178.038 × 117.180 µm
     - the same
   * - Synthesized netlist
     - sha256 0253fdb5…, 48,234 cells
     - the same
   * - Spares
     - 49 clusters, 735 cells (637 gates and flip-flops, 98 ties),
       85.7 µm²; farthest flip-flop 66.6 µm from a cluster in the writer
       channel, 20.5 µm elsewhere
     - none
   * - Cells, taps and fillers aside
     - 55,395
     - 55,057
   * - Utilization, routed (taps and memories in)
     - 68.3%
     - 68.1%
   * - Density by band, placed / routed: middle, writer channel,
       north-east, output scaler column, capture column
     - 64.8 / 66.5%, 63.3 / 74.0%, 54.2 / 56.4%, 50.7 / 51.5%,
       30.4 / 35.3%
     - 64.4 / 66.6%, 64.0 / 74.7%, 52.7 / 55.3%, 49.0 / 50.1%,
       29.9 / 34.2%
   * - Wire length, routed
     - 368,936 µm, 598,680 vias
     - 367,540 µm, 598,624 vias
   * - Router
     - no marker
     - no marker
   * - Hold buffers: tree, global route, hold ECO
     - 1,692, 57, 1,111 = 2,860 (342 in front of memories)
     - 1,890, 778, 320 = 2,988 (562)
   * - Setup at SS, func / shift
     - +23.7 / +82.4 ps
     - +27.8 / +88.0 ps
   * - Hold at FF
     - +8.5 ps
     - +9.1 ps
   * - Clock skew over all flip-flops at SS, port skew
     - 33.6 ps, 15.9 ps
     - 30.2 ps, 13.7 ps
   * - Clock slew at TT
     - 27.5 ps
     - 28.4 ps
   * - Memory pin leads at FF (``make memory-clocks``)
     - five pins outside their need, the staging read pins 1.7 and
       2.0 ps short of 25 ps
     - six pins below 25 ps (r36)
   * - Mean insertion delay, core_clk, SS / TT / FF
     - 214.7 / 163.6 / 136.1 ps
     - 211.0 / 160.8 / 134.1 ps
   * - Mean insertion delay, fabric_clk, SS / TT / FF
     - 75.1 / 56.5 / 46.1 ps
     - 71.8 / 54.0 / 44.1 ps
   * - Power at TT on the workload
     - 32.75 mW (leakage 1.286 mW)
     - 32.62 mW (leakage 1.28 mW)
   * - Clock, sequential, combinational, memories
     - 4.81, 5.10, 4.82, 18.01 mW
     - 4.78, 5.11, 4.71, 18.02 mW
   * - Static drop, VDD / VSS
     - 0.68% / 0.59%, at staging_ram0
     - 0.68% / 0.59%
   * - DRC
     - no marker outside the rules that stock blocks break, on 50 of 247
       windows
     - the same

The mean insertion delays lie within 3.7 ps of release 1.4's at every
corner (``make port-clocks LAYOUT=spare``), so the part is a drop-in for
release 1.4. The tree built for the new placement came out one level
shorter and 15.6 ps early at SS; a BUFx4 at the core clock's root puts the
delay back (a BUFx4 in LVT gave +7.0 ps at SS, past the 5 ps). The skew at
SS, 33.6 ps, misses the 30 ps target, as the low-power version's does. The
spares' leakage was not broken out by the power check; the part's leakage
rose by 6 µW.

Hold buffers
------------

``make hold-buffers`` reads each stage's database. Releases 1.3 and 1.4
had 2,107 and 2,988 hold buffers; of release 1.4's 881 more, 739 were
padding by the repair before routing on ends that already met the 5 ps
margin (about 553 at the tree and 186 at global route), above all on the
estimate memories' write data (427 against 22), whose leads and wires are
shorter in the smaller die, and on the ``sample_tdata`` inputs (410
against 271). The spare base repairs only the ends that miss the margin
before routing (``hold_repair_missed_only``) and leaves the rest to the
hold ECO: 2,860 buffers, where the same layout with the padding took
3,485 (1,576 scan hops, 1,194 functional, 715 into memories). Its tree
misses the margin on more ends than release 1.4's, with 33.6 ps of skew
and the ``sample_*`` capture registers about 10 ps after the mean, so the
capture unit alone takes 604 buffers.

Other layouts
-------------

In a scratch build folder at commit 714f5f6 (the flow's changes for the
spare base, the tree's channel rule among them), ``make route LAYOUT=1.0``,
``make eco LAYOUT=1.1``, ``make grade``, ``make lp`` and ``make compact``
gave the DEF digests of r37: e98faaf7, 5bbae776, e1eb0f9b, 25346b57 and
d1479f30, 5114d55a and f9ed97f5.
