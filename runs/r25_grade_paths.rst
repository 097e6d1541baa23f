r25: where the time goes at 888 ps
==================================

The released function (``rtl/`` with both ECO patches) was synthesized at
888 ps and laid out by the flow of release 1.1, with its floorplan, slice
table and Vt settings, in ``build/1125`` (``make LAYOUT=1125 clock_tree``,
then ``make LAYOUT=1125 route``). The first build placed the pins afresh,
as the flow of release 1.1 does. The grade's drop-in check then found 418
of the 479 signal pins away from their places in release 1.1 (836
differences, two a pin), because the
pin placer follows the netlist, so from 8670812 on the grade places every
signal pin as the abstract of release 1.1 has it. Both builds are below.
``make LAYOUT=1125 stage-paths`` read each build's clock tree stage, one
corner and one mode in each router session, with wires estimated from the
placement. ``signoff run signoff/mmse_detector_1125.toml --only timing``
read the first build's routed layout.

Synthesis at 888 ps gave 48,015 cells, 12,662 registers and 10.0% SLVT
(4,793 cells), against 48,161 cells and 8.1% SLVT at 941 ps. Its estimate
missed the clock by 1 ps on a lane's accumulator, within the 3% by which
layouts part from the estimate.

Setup at SS
-----------

No end point is below 0 ps at SS after placement, after the clock trees or
after routing, in either build. The repair in placement and in the clock
tree stage spends SLVT on the deep paths. In the first build the worst
paths of the lanes, the power unit, the inverse and the sequencer have 21
to 28 of their 24 to 29 cells in SLVT. In 8670812 those of the lanes and
the power unit have 16 to 26 of 22 to 27, and the inverse's worst path is
a shorter one, mostly in RVT. The three paths that bound release 1.1 within 1 ps of each other at
941 ps are no longer a wall at 888 ps.

.. list-table:: Worst path of each unit at SS, clock tree stage, functional mode
   :header-rows: 1

   * - Unit
     - First build (ps)
     - 8670812 (ps)
     - Cells, SLVT/LVT/RVT (8670812)
     - Cause
   * - ``lane[1].u_lane``
     - +16.9
     - +11.9
     - 26, 26/0/0
     - logic depth: the product into its 32-bit term
   * - ``u_power``
     - +17.2
     - +14.6
     - 27, 25/2/0
     - logic depth: the low square into the power sum
   * - ``lane[0].u_lane``
     - +16.9
     - +15.6
     - 22, 16/5/1
     - logic depth: a Booth product
   * - ``u_inverse``
     - +15.8
     - +16.7
     - 15, 3/4/8
     - logic depth: the FMA's first stage
   * - ``u_sequencer``
     - +8.4
     - +23.1
     - 21, 20/1/0
     - logic depth and wire: a lane's accumulator into the Gram buffer
   * - ``u_output_scaler``
     - +17.6
     - +46.6
     - 7, 3/3/1
     - port budget: ``layer_tready`` into ``count_q``
   * - unit clock gates
     - +36.0
     - +34.6
     - 11, 2/6/3
     - clock gate enable: the context queue's head into the writer's gate

::

   # setup at ss, mode func, clock_tree.odb, placement estimate
   end points 28093, below 0 ps 0, below -30 ps 0
   unit                      slack cells    cell    wire      SL/L/R  cause                start -> end
   lane[1].u_lane             11.9    26   709.0     5.4      26/0/0  logic                lane[1].u_lane.b_imag_q[1]$_DFFE_PP_/QN -> lane[1].u_lane.product_ri_q[28]$_DFFE_PP_/D
   u_power                    14.6    27   716.1     3.7      25/2/0  logic                u_power.low_square_q[3][1]$_DFFE_PP_/QN -> u_power.power_q[5][16]$_DFFE_PP_/D
   lane[0].u_lane             15.6    22   721.3     2.9      16/5/1  logic                lane[0].u_lane.b_real_q[2]$_DFFE_PP_/QN -> lane[0].u_lane.product_rr_q[24]$_DFFE_PP_/D
   u_inverse                  16.7    15   706.5     7.1       3/4/8  logic                u_inverse.u_fma.b_q[13]$_DFFE_PP_/QN -> u_inverse.u_fma.f1_row_first_q[16]$_DFFE_PP_/D

``layer_tready`` into the output scaler's count was expected to need about
468 ps where 435 ps remain. At the clock tree stage it takes 7 cells and
299 to 341 ps of cell delay, with 18 to 47 ps to spare, because the pin's
input buffer and the three adders were sized and swapped to SLVT by the
repair. The memory paths keep more than 470 ps, and the sample inputs,
which keep 248 ps inside the block, have 29 ps to spare.

Hold at FF and the shift mode
-----------------------------

Before the hold repair of the global route stage, 52 (first build) and 28
(8670812) end points are below 0 ps at FF, none below -30 ps. The worst are
-6.9 and -4.0 ps, on scan hops between neighbouring flip-flops and on two
input ports' capture registers. The repair mends them: after routing, the
first build's sign-off timing has +7.3 ps at FF.

In shift mode the core reset reaches the unit gates' enables through the
scan_mode bypass. With its bound derived from the functional period, as in
release 1.1, that bound would be 888 ps. The path to ``cg_capture.icg/ENA``
then has -23.6 ps at the clock tree stage of the first build and +64.3 ps
in the sign-off timing of its routed layout. With the shift mode's own
bound of one shift period, the worst shift path is a scan port's, +4,668 ps.

.. list-table:: Sign-off timing of the first build's routed layout
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +22.8
     - +20.1
   * - func TT
     - +100.3
     - +9.9
   * - func FF
     - +139.4
     - +7.3
   * - shift SS, bound 10 ns
     - +4,668.2
     - +20.1
   * - shift SS, bound 888 ps
     - +64.3
     - +20.1

Decision
--------

No path report calls for an RTL change, so the grade has no RTL patch and
ships the RTL of release 1.1. The implementation keeps the floorplan, the
slice table, the macro places and the clock tree settings of release 1.1;
the Vt mix is what synthesis and the repair chose at 888 ps within the 35%
ceiling. The only flow change is the pin placement of a drop-in part. The
shift mode's bound on the core reset and the crossings is taken from the
shift mode (specification, The 1.125 GHz grade).

Release 1.0 and 1.1 after the flow changes
------------------------------------------

The constraints, the settings, the pins stage and the make file changed for
the grade, so every stage of release 1.0 and the ECO of release 1.1 ran
again, after the constraint change and again after the pin change. Both
times the final DEFs came out with the digests of r21 and r23
(e98faaf79cd6bfc8... for release 1.0, 5bbae77683db7d6b... for release 1.1),
and the synthesis netlist of release 1.0 with c1449045bef7....

Not checked here: the placement estimate does not model the routed wires,
and the hold figures before the hold repair say only where that repair
works. The routed figures of the released build are in the grade's
sign-off record.
