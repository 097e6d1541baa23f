r30: the low-power version's memory clocks and trees
====================================================

The sources of release 1.1 with the low-power patch (``lp/rtl.patch``: a
clock gate on each of the 16 memory clock pins) were synthesized at 941 ps
and laid out with ``make lp LAYOUT=lp`` in ``build/lp``, from the flow of
release 1.1 with the part's settings (``flow/lp.tcl``). The first build is
commit ece7b5d. The build that the sign-off runs judge is 917e95f, which
only adds the clock gates' flavour. Four more layouts were run from the
first build's scan-stitched database in scratch folders, each with one
setting changed in a copy of the committed settings, hook or tree script,
to find what moves the memory pins' lead, the trees' insertion delay and
their skew. Every layout routed with 0 violations.

Synthesis gave 48,243 cells, 12,664 registers and 7.2% SLVT, with the 16
memory gates as instantiated ``ICGx4`` cells.

Memory pins ahead of their drivers
----------------------------------

The tree stage hangs each memory gate on the register tree and picks the
level from the arrivals at FF (``flow/memory_gates.tcl``). Its log line for
each pin gives the level, the gate's delay and the planned arrival, for
example::

   Clock tree: staging_ram0.macro/rclk from clknet_2_0_0_core_clk, level 2 above the leaf, gate 28.3 ps, 7 drivers at 143.5 ps mean, pin at 117.7 ps
   Clock tree: estimate_ram1.macro/clk from clknet_leaf_1_core_clk, level 3 above the leaf, gate 32.6 ps, 264 drivers at 140.7 ps mean, pin at 106.3 ps

``make memory-clocks LAYOUT=lp`` then reads the routed layout, one corner a
session. At FF in 917e95f the memory pins lead the mean of their driving
flip-flops by 12.9 to 42.1 ps. The staging memories' pins come out at 12.9
to 15.9 ps against the 24 to 26 ps planned, since the levels step by 10 to
20 ps and the planned arrival is a placement estimate. The leads at SS are
about 1.3 times those at FF.

The scratch run with every gate on the input net of its nearest leaf buffer
(``memory_clock_lead`` at -200, so level 0 always) shows what the lead buys.

.. list-table:: Memory pins and hold buffers, routed
   :header-rows: 1

   * - Layout
     - Lead at FF (ps)
     - Hold buffers
   * - Release 1.1 (r22 layout)
     - memories ungated, on a buffer at the leaf level
     - 4,835
   * - Gates on the leaf inputs (scratch)
     - −29.7 to −9.3
     - 6,086
   * - ece7b5d, lead 30 ps
     - 13.8 to 41.0
     - 2,808
   * - 917e95f, lead 30 ps, SLVT clock gates
     - 12.9 to 42.1
     - 1,821

Only the memory clocks' level differs between the scratch run and
ece7b5d, so the 3,278 hold buffers between them are those of the paths
into the memories, which the repair buffers anywhere along the path, in
front of the address and data logic as well as at the pins.

The enable paths of the 16 gates (``make gate-enable-paths LAYOUT=lp``,
setup at SS in the functional mode, one line each) have room to spare. Each
is one to three cells from the requesting flip-flop's QN::

   # setup at ss, mode func, detail_place.odb, placement estimate, ideal clocks
   end points 16, below 0 ps 0, below -30 ps 0
   power_ram0.read_gate.icg/ENA      553.7     2   176.2     4.4       0/0/2  clock gate enable    u_power.read_enable_q$_SDFF_PP0_/QN -> power_ram0.read_gate.icg/ENA
   # setup at ss, mode func, clock_tree.odb, placement estimate, propagated clocks
   end points 16, below 0 ps 0, below -30 ps 0
   power_ram0.read_gate.icg/ENA      408.6     2   176.9    12.0       0/0/2  clock gate enable    u_power.read_enable_q$_SDFF_PP0_/QN -> power_ram0.read_gate.icg/ENA

The report first ran with propagated clocks on the placed database, where
the clocks cross the unbuffered clock nets, and gave −3.8 ns. The stage
path script now keeps the clocks ideal before the trees are built.

Insertion delay and skew
------------------------

``make port-clocks LAYOUT=lp`` gives each clock's mean insertion delay over
its flip-flops at each corner. The part's target is release 1.1's within
10 ps. In the first build core_clk met it and fabric_clk did not, because
the tree builder made the 147-flop fabric tree of 25 buffers, 18 of them
``BUFx2`` to ``BUFx4f``, where release 1.0's has 13 buffers of ``BUFx6f``
to ``BUFx16f``.

.. list-table:: Mean insertion delay over the flip-flops, ps (SS / TT / FF)
   :header-rows: 1

   * - Layout
     - core_clk
     - fabric_clk
     - core_clk skew at SS
   * - Release 1.1
     - 207.7 / 157.9 / 130.8
     - 71.7 / 54.1 / 44.5
     - 26.7
   * - ece7b5d
     - 211.2 / 162.1 / 135.9
     - 89.8 / 66.1 / 53.1
     - 37.9
   * - Gates on the leaf inputs (scratch)
     - 205.6 at SS
     - 89.6 at SS
     - 35.1
   * - Tree builder's skew bound 20 ps (scratch)
     - 282.2 at SS
     - 94.6 at SS
     - 42.6
   * - Tree builder's skew bound 12 ps (scratch)
     - 240.7 at SS
     - 96.6 at SS
     - 42.3
   * - SLVT clock gates and only ``BUFx8`` to ``BUFx16f`` in the tree (scratch)
     - 209.1 at SS
     - 67.6 at SS
     - 42.2
   * - 917e95f, SLVT clock gates
     - 211.0 / 161.9 / 135.7
     - 72.7 / 55.1 / 45.5
     - 37.7

Synthesis mixes LVT, RVT and SLVT register clock gates. In 917e95f the tree
stage swaps all 1,639 gates to SLVT before the tree is built, and the
fabric tree comes out within 1.0 ps of release 1.1's at every corner, and
core_clk within 3.3 to 4.9 ps. The repair after the trees takes 544 of the
gates back to LVT and RVT where they have slack to spare.

The skew, the spread of the flip-flops' clock latency at SS that the
sign-off command reports, misses the floorplan document's 30 ps in every
build. The earliest flip-flops (``u_sequencer.filter_beam_q``, 194 ps)
and the latest (``u_writer.row_data_q``, 232 ps) both pass a unit gate
and a register-enable gate, and the late branch has the slower cells at
each level (``ICGx3`` against ``ICGx8DC`` for the unit gate, an LVT
``ICGx2`` and a ``BUFx3`` leaf below it). The tree builder balances each
gated branch on its own, so such stacks add up. A tighter skew bound made
it worse, as did a tree of strong buffers only, and the gates' flavour
left it as it was. The miss is listed with the part.

Releases 1.0, 1.1 and 1.2 rebuilt
---------------------------------

The tree stage's script changed twice for the part (ece7b5d, 917e95f), and
the stages after placement now also sum ``flow/memory_gates.tcl``. After
each change ``make route LAYOUT=1.0``, ``make eco LAYOUT=1.1`` and ``make
grade`` ran the changed stages again, and the three routed DEFs came out
byte for byte as in r25 and r27::

   e98faaf79cd6bfc806ddd102bf4169d6dd96fc9fc00ed58943fdb7fc973e7643  build/flow/final.def
   5bbae77683db7d6bec3320df1076cf9fd53cc27fd1c82bcbc848021149f53e8e  build/eco/flow/final.def
   e1eb0f9b79f3c5af6e1a9467da2a61a4dd2485719e971edb4bb2262728477db6  build/1125/flow/final.def

Not run
-------

The leads were read on the routed layouts only at the three corners named.
The scratch layouts' power was not measured; the first build's was, by the
power check alone (32.8 mW at TT). The skew of the scratch layouts was
read at SS only.
