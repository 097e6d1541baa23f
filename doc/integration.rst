mmse_detector integration notes
===============================

``mmse_detector`` is handed to the SoC as a flat hard block of
201.474 × 134.190 µm on ASAP7. Its samples enter at the west edge, its
estimates at the north edge, and its equalized layers leave at the east
edge. The AHB-Lite register port, both clocks, both resets and the scan
ports are on the south edge, and the supply pins are M9 straps across the
whole block. The block was signed off by run r12 on the routed layout of
commit e33b289, and every layout figure in this guide is of that layout.
Release 1.1 hands off the same layout with two ECOs: two gates in the
register unit in place of six fillers and six nets rerouted (floorplan
document, ECO of release 1.1), and three gates of the estimate path in
place of fillers and eight nets rerouted (floorplan document, The
estimate-path ECO). Its pins, outline, clock tree, placement and power
grid are those of release 1.0, so every figure here holds for it too, and
its views are in ``views/1.1``. Release 1.0 is not handed off.

Instances and rate
------------------

The SoC carries six instances, each of which equalizes its share of the
PRBs of a 100 MHz uplink carrier at 30 kHz spacing (specification,
introduction). Such a carrier has 273 PRBs in each 0.5 ms slot, and each
PRB of a slot is one sample packet of 144 data REs. Shared evenly, no
instance takes more than 46 PRBs a slot.

.. list-table::
   :header-rows: 1

   * - Figure
     - Core cycles a PRB
     - Time a PRB
     - PRBs a slot
     - Source
   * - Even share of the carrier
     - 11,551
     - 10.87 µs
     - 46
     - 273 PRBs over six instances
   * - Sustained workload limit
     - 10,400
     - 9.79 µs
     - 51
     - the specification's target
   * - Lane schedule, 8 layers and 16 beams
     - 10,016
     - 9.43 µs
     - 53
     - specification, Size and schedule
   * - Measured on the workload, 8 layers and 16 beams
     - 10,022
     - 9.43 µs
     - 53
     - run r12, commit e33b289

The rate holds only while each estimate packet leads its samples. The
estimate packet of PRB p + 1 must end within the first 6,800 cycles of the
data phase of PRB p (specification, Flow control). If it ends later, the
lanes wait for the Gram, the inversion and the filter of PRB p + 1, and the
instance falls behind the rate.

Pins
----

The signal pins are 0.024 µm wide and 0.084 µm deep, at the die edge, and
at least 0.096 µm apart (two tracks). Places are measured from the die's
lower-left corner. The committed LEF view gives each pin exactly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place along the edge (µm)
   * - West
     - ``sample_*``
     - 140
     - M4
     - y = 59.388 to 85.212
   * - North
     - ``estimate_*``
     - 68
     - M5
     - x = 49.404 to 55.836
   * - East
     - ``layer_*``
     - 76
     - M4
     - y = 59.388 to 84.828
   * - South
     - ``ahb_*``
     - 93
     - M5
     - x = 5.052 to 62.556
   * - South
     - ``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``, ``core_clk``
     - 4
     - M5
     - x = 56.988, 58.620, 60.924 and 70.140
   * - South
     - ``scan_*``
     - 98
     - M5
     - x = 5.916 to 196.380

These places were read by ``make port-clocks`` from the routed layout of
commit e33b289. The north pins lie over the channel between the two
estimate memories, and the west and east pins face the middle band
(floorplan document, Pins).

Port budgets
------------

Every data port is timed against its clock with the budgets below, from the
specification's port budgets and the functional constraints. A budget
counts from the mean clock arrival at the block's flip-flops, and every
minimum delay is 0. The inputs were timed with a ``BUFx2_ASAP7_75t_L``
driver and the outputs with a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Share of the period
   * - West
     - ``sample_*``
     - core_clk
     - 612 ps
     - 612 ps
     - 65%
   * - North
     - ``estimate_*``
     - core_clk
     - 375 ps
     - 375 ps
     - 40%
   * - East
     - ``layer_*``
     - core_clk
     - 425 ps
     - 425 ps
     - 45%
   * - South
     - ``ahb_*``, ``fabric_rst_n``
     - fabric_clk
     - 1.25 ns
     - 1.25 ns
     - 50%

The west budget is the largest because the FFT's output flip-flops sit
across the radio partition, and the uplink latency budget leaves no cycle
for a retiming stage at the top. Your path from the FFT's flip-flops
therefore gets 612 ps, and the block keeps 329 ps from its pins to its
capture registers, which sit beside the west pins with only an input buffer
before them. The other edges give the SoC 40% to 50% of the period.

Your side must meet these budgets against the block's mean clock arrival.
A path into the block must arrive within the input delay after that
arrival, and must not change before it. A path out of the block has the
output delay before the next edge, and the block holds its outputs until
its mean arrival at that edge.

The other inputs are timed as follows:

* ``core_rst_n`` is asynchronous and meets only its synchronizer. Its
  delay inside the block is bounded to one core_clk period.
* ``fabric_rst_n`` is timed as an AHB input, because it is the fabric
  domain's synchronous reset.
* In functional use, each scan port has half its chain's clock period
  (470 ps on core_clk, 1.25 ns for the fabric_clk chain).
* Nine AHB inputs reach no register: ``ahb_hburst[2:0]``,
  ``ahb_hprot[3:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31]``. The slave
  decodes neither bursts nor protection, and no register has a bit 31 that
  takes a write.

Clocks
------

Both clocks enter on M5 at the south edge. Each clock tree runs a trunk
north into the middle band and ends in leaf buffers without inverters
(floorplan document, Clock trees). The two clocks are asynchronous to each
other. Only the configuration and status handshakes and the core reset
cross between them, through two-flop synchronizers (specification, Clocks,
resets and modes).

The insertion delay is the latency from the clock port to the clock pins of
the flip-flops, taken midway between the early and the late arrival with
the routed parasitics, the 5% derates and a ``BUFx2_ASAP7_75t_L`` driving
the clock port. The skew is the spread of that latency over a set of
flip-flops. Every figure in the two tables below was measured by
``make port-clocks`` on the routed layout of commit e33b289, with each
corner in a router session of its own.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Uncertainty, setup and hold
     - Mean insertion delay, SS, TT, FF
     - Skew over all flip-flops, SS, TT, FF
   * - core_clk
     - south, M5, x = 70.140 µm
     - 941 ps
     - 28 ps, 8 ps
     - 207.7, 157.9, 130.8 ps
     - 26.7, 20.0, 19.1 ps (12,518 flip-flops)
   * - fabric_clk
     - south, M5, x = 56.988 µm
     - 2.5 ns
     - 75 ps, 8 ps
     - 71.7, 54.1, 44.5 ps
     - 1.9, 2.0, 2.3 ps (147 flip-flops)

The port registers are the flip-flops that capture an input port or drive
an output port. Offset is the distance of the group's furthest flip-flop
from the mean arrival of its clock, to which the budgets refer.

.. list-table:: Port registers
   :header-rows: 1

   * - Group
     - Clock
     - Flip-flops
     - Mean latency, SS, TT, FF (ps)
     - Skew, SS, TT, FF (ps)
     - Offset, SS, TT, FF (ps)
   * - ``sample_*`` inputs
     - core_clk
     - 139
     - 210.3, 161.4, 135.3
     - 8.2, 4.8, 4.3
     - 6.4, 5.3, 6.5
   * - ``sample_tready``
     - core_clk
     - 1
     - 213.1, 162.4, 135.3
     - 0, 0, 0
     - 5.4, 4.5, 4.5
   * - ``estimate_*`` inputs
     - core_clk
     - 67
     - 215.5, 163.2, 134.5
     - 4.8, 3.6, 3.9
     - 10.0, 7.4, 6.2
   * - ``estimate_tready``
     - core_clk
     - 1
     - 211.6, 160.9, 132.8
     - 0, 0, 0
     - 3.9, 3.0, 2.0
   * - ``layer_*`` outputs
     - core_clk
     - 75
     - 202.2, 155.6, 130.4
     - 6.8, 4.8, 3.5
     - 7.2, 3.6, 2.0
   * - ``layer_tready``
     - core_clk
     - 10
     - 208.0, 159.6, 133.2
     - 4.4, 3.1, 2.5
     - 2.6, 3.3, 3.7
   * - ``ahb_*`` and ``fabric_rst_n`` inputs
     - fabric_clk
     - 81
     - 71.6, 54.0, 44.4
     - 1.9, 2.0, 2.3
     - 1.0, 1.1, 1.2
   * - ``ahb_*`` outputs
     - fabric_clk
     - 34
     - 71.7, 54.1, 44.5
     - 1.2, 1.5, 1.8
     - 0.7, 0.9, 1.1

Every port register lies within 10.0 ps of its clock's mean arrival, where
the limit is 30 ps (floorplan document, Clock trees). The sign-off run r12
gave 9.7 ps for the same figure with its own extraction. ``layer_tready``
and the AHB inputs also reach the enables of clock gates (11 and 13 of
them), which are clocked about 28 ps and 19 ps before the mean at SS, ahead
of the flip-flops that they gate.

Balance your clock tree so that the flip-flops on your side of each port
are clocked at the block's mean arrival. In other words, take each clock
pin as a sink whose insertion delay is the mean in the table for the
corner that you time.

Resets
------

Each reset can be asserted alone while the other domain keeps running. No
port accepts a transfer while the logic behind it is in reset. The rules
below are those of the interface document (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - What the neighbours see during the reset
     - First transfer after release
   * - ``core_rst_n`` alone, low for at least two core_clk periods with
       core_clk running
     - ``sample_tready``, ``estimate_tready``, ``layer_tvalid`` and
       ``layer_tlast`` are 0 from the third core_clk edge after
       ``core_rst_n`` falls until after the reset ends. The AHB port keeps
       working, and STATUS reads as 0 except ``config_busy``.
     - A beat in the first core cycle after the reset ends is taken if its
       port shows tready. Each input drops beats up to its next start mark.
   * - ``fabric_rst_n`` alone
     - The slave answers OKAY with zero read data and ``ahb_hreadyout`` at
       1. The streams keep flowing.
     - An AHB transfer in the first fabric cycle after ``fabric_rst_n``
       rises is taken.

``core_rst_n`` is synchronized by two core_clk flip-flops, for assertion
and release alike, so it may come from any clock domain. It must stay low
for at least two core_clk periods with core_clk running, since a pulse
that no core_clk edge samples resets nothing. The tready and tvalid
outputs are 0 from the third core_clk edge after ``core_rst_n`` falls,
the first edge after the synchronizer's output falls, until after the
reset ends, and every other core register is reset one edge later. A
beat that moves before then is taken or given by logic not yet in reset.
The testbench's core reset run also includes pulses of one core_clk
cycle, shorter than that minimum.

During a core reset every PRB in flight is lost. A layer packet that was
being sent never gets its tlast, so your demapper must take
``layer_tuser[8]``, which marks the first beat of the next packet, as the
end of a cut one. STATUS reads as 0, except ``config_busy``, from the
fifth or sixth fabric_clk edge after ``core_rst_n`` falls until the first
status transfer after release. After release the core takes the configuration again before
it accepts the first estimate beat. The estimate port then waits for a
header (``estimate_tuser``) and the sample port for ``sample_tuser[8]``,
and pairing resumes by PRB number.

``fabric_rst_n`` is the fabric domain's synchronous reset, so it must be
released synchronously to fabric_clk, as AHB-Lite requires, and meet the
AHB input budget. A fabric reset returns the registers to their reset
values, and the core applies them from the next PRB header on. Your AHB
master must not start transfers while ``fabric_rst_n`` is low.

Power
-----

The block has one supply, VDD, and one ground, VSS (0.7 V at TT). Its
supply pins are the M9 straps, which run north to south over the whole
core. It has no ring and no supply pin on any other layer.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width
     - Strap centres (µm)
     - Straps
     - Extent (µm)
   * - VDD
     - M9
     - 0.8 µm
     - x = 3.06 + 3.6 k, for k = 0 to 54
     - 55
     - y = 2.151 to 132.070
   * - VSS
     - M9
     - 0.8 µm
     - x = 4.86 + 3.6 k, for k = 0 to 54
     - 55
     - y = 2.120 to 132.039

The straps were read by ``make port-clocks`` from the routed layout of
commit e33b289. Under them the block has its own M8 straps and the rails on
M1 and M2 (floorplan document, Power grid). The committed LEF view blocks
M1 to M9 over the whole die, the pins excepted, so your grid must reach the
straps from above through V9 cuts, and must feed every strap. The block's
drop analysis feeds each net at all of its M9 straps, so the drop of your
grid up to the straps adds to the block's own.

.. list-table:: Static drop at TT
   :header-rows: 1

   * - Rail
     - Block drop (run r12, e33b289)
     - Share of the 2% limit
     - Left for the SoC within 2%
   * - VDD
     - 1.29% (9.0 mV at power_ram2)
     - 64.5%
     - 0.71% (5.0 mV)
   * - VSS
     - 1.48% (10.4 mV at power_ram0)
     - 74%
     - 0.52% (3.6 mV)

The limit of 2% per rail is the specification's. The drop was taken at the
power of the workload at TT, 68.6 mW an instance with 1.3 mW of leakage
(run r12). The memories' part of both figures is an estimate. Their views
charge 1.345 pJ on every edge of each of the 16 memory clock pins, whether
the memory is accessed or not, and the specification's macro power is
added to that. The table gives the split (run r29).

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Grade
   * - Memory clock pins
     - 45.7
     - 48.5
   * - Specification's macro power
     - 6.6
     - 6.6
   * - Memory leakage and data pins
     - 1.3
     - 1.4
   * - Clock tree
     - 5.0
     - 5.3
   * - Registers
     - 5.1
     - 5.4
   * - Logic
     - 4.9
     - 5.3
   * - Total
     - 68.6
     - 72.5

Scan
----

Every flip-flop is on one of 48 scan chains, except the twelve flip-flops
of the six two-flop synchronizers (``*sync.stage1_q`` and
``*sync.stage2_q``, three synchronizers on each clock). Each chain holds
flip-flops of one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Ports
   * - 0 to 46
     - core_clk
     - 266 (37 chains) or 267 (10 chains)
     - ``scan_in[0]`` to ``scan_in[46]``, ``scan_out[0]`` to
       ``scan_out[46]``
   * - 47
     - fabric_clk
     - 141
     - ``scan_in[47]``, ``scan_out[47]``

The chains of the routed layout of commit e33b289 hold 12,653 flip-flops.
The scan_stitch stage lists them in ``build/flow/scan_chains.txt``, one
flip-flop a line with its chain, position and polarity. The value inverts
at every flip-flop, so a chain of odd length gives its bits inverted at
``scan_out``.

To shift, set ``scan_en`` and ``scan_mode`` to 1 and run both clocks at
100 MHz from their own ports. Every clock gate then passes the clock, and
the scan ports have a budget of 5 ns (shift mode constraints). Hold
``core_rst_n`` still while the chains shift, because in ``scan_mode`` it
reaches the core's reset logic directly, without its synchronizer. In
functional use ``scan_en`` and ``scan_mode`` must be 0, and every
``scan_out`` is then 0. ``make scan-shift`` shifts a pattern through every
chain of the routed netlist, and it found no wrong bit at commit e33b289.

Hand-off views
--------------

``make handoff`` writes the views of the routed block of release 1.1 into
``build/eco/handoff``, and ``make handoff LAYOUT=1.0`` those of release 1.0
into ``build/handoff``. The committed LEF and Liberty views come from this
target, release 1.1's in ``views/1.1`` and release 1.0's in ``views/``. The
LEF views of the two releases are equal. In the Liberty views the ECO moves
the fabric_clk minimum period at SS from 711.4 to 720.1 ps and other values
by 0.15 ps at most (run r21).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners or modes
     - How it is made
   * - GDS
     - ``mmse_detector.gds``
     -
     - The routed DEF streamed by KLayout with the cells' own GDS. The
       memories are empty cells.
   * - LEF
     - ``mmse_detector.lef``
     -
     - An abstract with the pins, the M9 straps as supply pins, and every
       layer that the block uses blocked over the whole die.
   * - Netlist
     - ``mmse_detector.v``
     -
     - The routed netlist without taps and fillers.
   * - SPEF
     - ``mmse_detector_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - SS, TT, FF
     - Extracted from the routed layout. A short or an open stops it.
   * - SDC
     - ``mmse_detector_func.sdc``, ``mmse_detector_shift.sdc``
     - func, shift
     - Each mode's constraints as read on the built trees, with the port
       budgets referred to the measured mean clock arrival.
   * - Liberty
     - ``mmse_detector_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT, FF
     - A timing model written with the routed parasitics, each corner in
       a router session of its own (``make handoff-liberty CORNER=ss``,
       ``tt`` or ``ff``). The functional constraints are read without their
       driving cells, so that your own drivers are not counted twice.

What the views leave out
------------------------

* The memories have typical timing views only, which serve all three
  corners. Their timing figures are estimates and carry a 10% derate, and
  their layouts are not in the GDS.
* The kit has one set of extraction rules, so the SS, TT and FF SPEF files
  are the same, and the SS and FF Liberty views carry the same wires as TT.
* The DRC deck of the sign-off checks a fifth of the die's 10 µm windows
  in a run. Run r12 and two more draws on its GDS checked at most three
  fifths of them, and the other windows were not checked.
* The kit has no antenna rules, so no antenna check was run.
* The Liberty views model the functional mode only. The 48 ``scan_out``
  pins have no arcs, so you must time shift from the netlist and SPEF with
  the shift SDC.
* The Liberty views carry no on-chip variation. Set your own derates, and
  time the block's ports with propagated clocks: with ideal clocks the port
  figures were about 190 ps off at SS (run r16).
* The GDS top cell holds two boxes on layer 31/0, which the kit's layer map
  does not name. They are the DEF's soft placement blockages between the
  power memories, and the sign-off DRC passes with them.

The 1.125 GHz grade
-------------------

Release 1.2 adds a grade of the block with core_clk at 888 ps, for an SoC
that carries the carrier's 273 PRBs on five instances. Each instance then
takes up to 55 PRBs a slot and must finish a PRB within 9,090 ns, which the
grade does in 10,022 cycles, 8,900 ns (specification, The 1.125 GHz grade).
The grade is a drop-in for release 1.1. Its outline, pins, pin order and
supply straps are those of release 1.1 (``make check-dropin LAYOUT=1125``
compares its abstract with ``views/1.1`` and passes), and so are its ports,
memories, modes, scan ports and function. Inside the outline it is a new
layout, with its own netlist, placement, clock tree and grid wiring, so its
views are its own, in ``views/1125``, and ``make handoff-1125`` writes all
of them into ``build/1125/handoff``.

Every budget of the port tables above holds for the grade in picoseconds.
A budget therefore leaves less of the period inside the block: 248 ps for
the sample ports, 485 ps for the estimate ports and 435 ps for the layer
ports. Each core scan port has half of the grade's period (444 ps) in
functional use. The tables below give what differs from release 1.1, as
measured on the grade's routed layout by ``make port-clocks LAYOUT=1125``
(commit 8670812) and by the grade's sign-off run (r26).

.. list-table:: Clocks and port registers of the grade
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk mean insertion delay
     - 245.0 ps
     - 182.5 ps
     - 147.5 ps
   * - core_clk skew over all 12,515 flip-flops
     - 34.0 ps
     - 23.6 ps
     - 20.9 ps
   * - fabric_clk mean insertion delay
     - 88.1 ps
     - 65.1 ps
     - 52.0 ps
   * - fabric_clk skew over all 147 flip-flops
     - 9.5 ps
     - 7.6 ps
     - 6.8 ps
   * - Furthest port register from its clock's mean
     - 13.4 ps (``layer_*`` outputs)
     - 10.7 ps
     - 9.0 ps

The grade's core_clk tree is about 37 ps longer at SS than that of release
1.1, so balance your tree to the grade's figures when you place the grade.

.. list-table:: Power, drop and scan of the grade
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Grade
   * - Power at TT on the workload
     - 68.6 mW, 1.3 mW of it leakage
     - 72.5 mW, 1.29 mW of it leakage
   * - Static drop, VDD
     - 1.29% (9.0 mV at power_ram2)
     - 1.36% (9.5 mV at power_ram2)
   * - Static drop, VSS
     - 1.48% (10.4 mV at power_ram0)
     - 1.56% (10.9 mV at power_ram0)
   * - Scan chains
     - 48, 12,653 flip-flops
     - 48, 12,650 flip-flops: chains 0 to 46 of 266 or 267 on core_clk,
       chain 47 of 141 on fabric_clk

The grade's drop leaves 0.64% (4.5 mV) of VDD and 0.44% (3.1 mV) of VSS for
your grid within the 2% limit. Its scan chains are listed in
``build/1125/flow/scan_chains.txt``, in the same form as those of release
1.1, but they hold other flip-flops in another order, so scan patterns
must be generated from the grade's own netlist.

The low-power version
---------------------

Release 1.3 adds a low-power version of the 941 ps part. Each of its 16
memory clock pins takes its clock through a gate of its own, which passes
only the edges at which that memory port is accessed (specification, The
low-power version). Nothing else changes at the pins, and the part is a
drop-in for release 1.1. Its outline, pins, pin order and
supply straps are those of release 1.1 (``make check-dropin LAYOUT=lp``
compares its abstract with ``views/1.1``), and so are its ports, period,
port budgets, modes, scan ports and function. It takes the same 10,022
cycles a PRB on the workload, cycle for cycle as release 1.1. Inside the
outline it is a new layout, with its own netlist, placement, clock tree,
scan chains and grid wiring, so its views are its own, in ``views/lp``,
and ``make handoff-lp`` writes all of them into ``build/lp/handoff``.

The port budgets and the other timing of the port tables above hold for
the part unchanged, each core scan port with 470 ps in functional use.
The budgets count from the block's mean clock arrival, and the part's
tree is built so that the mean insertion delay of each clock stays within
10 ps of release 1.1's at every corner. You can therefore keep the balance
that you set for release 1.1. The table gives the part's figures as
measured by ``make port-clocks LAYOUT=lp`` on its routed layout (run r30).

.. list-table:: Mean insertion delay of the low-power version (ps)
   :header-rows: 1

   * - Clock
     - Part
     - SS
     - TT
     - FF
   * - core_clk
     - release 1.1
     - 207.7
     - 157.9
     - 130.8
   * - core_clk
     - low-power version
     - 211.0
     - 161.9
     - 135.7
   * - fabric_clk
     - release 1.1
     - 71.7
     - 54.1
     - 44.5
   * - fabric_clk
     - low-power version
     - 72.7
     - 55.1
     - 45.5

The part takes 32.8 mW at TT on the workload, against 68.6 mW for release
1.1, with the gates' own power and the specification's macro power
included (run r31). The memory views still charge 1.345 pJ on each edge of
a clock pin, but the pins now see only the accessed edges, and the
memories take 18.0 mW in place of 53.7 mW. The static drop, taken at that
power, is 0.68% on VDD and 0.63% on VSS (release 1.1: 1.29% and 1.48%),
so a grid that held release 1.1 within the 2% limit holds the part too.

The layout has 2,107 hold buffers where release 1.1 has 4,835, because
each memory clock pin is clocked ahead of the flip-flops that drive the
memory (floorplan document, Memory clocks of the low-power version). Its
hold margin at FF is 8.4 ps after a hold repair on the routed layout
(run r31).

The flow stitches the part's scan chains afresh from its placement, 48
chains of at most 300 flip-flops with the fabric_clk chain last, as in
release 1.1. They are listed in ``build/lp/flow/scan_chains.txt`` and hold
other flip-flops in another order than release 1.1's chains, so scan
patterns must be generated from the part's own netlist. Shift the chains
as for release 1.1. The memory gates take ``scan_en`` as their test
enable, so each memory takes every shift edge as before.

The compact version
-------------------

Release 1.4 adds a compact version of the low-power part of release 1.3.
It has the netlist, function, ports, memories, period, modes, scan ports
and port budgets of release 1.3 in a die of 182.358 × 121.500 µm,
22,156.5 µm² against 27,035.8 µm² (specification, The compact version). It
takes the same 10,022 cycles a PRB on the workload, cycle for cycle as
release 1.3. The part is not a drop-in for release 1.1 or 1.3. Its outline,
pin places, supply straps, clock trees and scan chains are its own, so
``make check-dropin`` does not apply to it, and you must place it from its
own views. They are in ``views/compact``, and ``make handoff-compact``
writes all of them into ``build/compact/handoff``.

Every signal pin keeps the edge, the layer and the shape that it has in
release 1.3, and the pins follow each other along each edge in the order of
release 1.3, which is that of release 1.1. Only their places change. The
pins stage spreads each edge's pins evenly over a stretch of the new
edge and puts each one on a routing track, so neighbours lie one of two
track multiples apart. The table gives the pin centres, measured from the
die's lower-left corner, as in ``views/compact/mmse_detector.lef``.

.. list-table:: Pins of the compact version
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place along the edge (µm)
     - Pitch (µm)
   * - West
     - ``sample_*``
     - 140
     - M4
     - y = 13.164 to 72.348
     - 0.426 on average (0.384 or 0.432)
   * - North
     - ``estimate_*``
     - 68
     - M5
     - x = 36.636 to 55.788
     - 0.286 on average (0.240 or 0.288)
   * - East
     - ``layer_*``
     - 76
     - M4
     - y = 13.356 to 72.156
     - 0.784 on average (0.768 or 0.816)
   * - South
     - ``ahb_*``, ``scan_*``, both clocks and both resets
     - 195
     - M5
     - x = 5.436 to 176.892
     - 0.884 on average (0.864 or 0.912)

On the south edge the ``ahb_*`` pins lie from x = 5.436 to 115.020 µm and
the ``scan_*`` pins from 13.404 to 176.892 µm, interleaved as in release
1.3. The clock and reset pins are at x = 68.220 (``fabric_clk``), 79.692
(``fabric_rst_n``), 100.908 (``core_rst_n``) and 119.484 µm
(``core_clk``). ``make port-clocks LAYOUT=compact`` reads the same places
from the routed layout.

The supply straps are those of release 1.3 laid over the new die: M9
straps 0.8 µm wide, with VDD and VSS alternating every 1.8 µm at a pitch
of 3.6 µm a net. The smaller die has 50 VDD straps and 49 VSS straps where
release 1.3 has 55 of each, and your grid must reach and feed every one of
them through V9, as for release 1.1 (Power).

.. list-table:: Supply straps of the compact version
   :header-rows: 1

   * - Net
     - Layer
     - Width
     - Strap centres (µm)
     - Straps
     - Extent (µm)
   * - VDD
     - M9
     - 0.8 µm
     - x = 3.06 + 3.6 k, for k = 0 to 49
     - 50
     - y = 2.151 to 119.349
   * - VSS
     - M9
     - 0.8 µm
     - x = 4.86 + 3.6 k, for k = 0 to 48
     - 49
     - y = 2.120 to 119.380

The part's clock trees are built afresh for its placement, and no bound
ties their mean insertion delays to those of release 1.3. Balance the
flip-flops on your side of each port to the part's own figures below, not
to those of release 1.3, taking each clock pin as a sink whose insertion
delay is the mean for the corner that you time. The figures were measured
by ``make port-clocks LAYOUT=compact`` on the part's routed layout
(run r37).

.. list-table:: Mean insertion delay of the compact version (ps)
   :header-rows: 1

   * - Clock
     - Part
     - SS
     - TT
     - FF
   * - core_clk
     - release 1.3
     - 211.0
     - 161.9
     - 135.7
   * - core_clk
     - compact version
     - 211.0
     - 160.8
     - 134.1
   * - fabric_clk
     - release 1.3
     - 72.7
     - 55.1
     - 45.5
   * - fabric_clk
     - compact version
     - 71.8
     - 54.0
     - 44.1

Every port register of the part lies within 9.6 ps of its clock's mean
arrival at SS (the ``sample_*`` inputs), where the limit is 30 ps. The
port budgets and the other timing of the port tables above hold for the
part unchanged, each core scan port with 470 ps in functional use, and
they count from the part's own mean arrival.

The Liberty views time each port from the clock port alone. In the
netlist the budgets count from a reference pin inside the block at the
mean arrival, and a launching register that shares clock buffers with that
pin gets a credit for the shared path, which no timing view can hold. The
part's views are therefore pessimistic by that credit: by 24.1 ps of setup
and 27.3 ps of hold margin on the ``layer_*`` outputs, and by 5.8 to
7.3 ps on the other outputs (``make handoff-readback LAYOUT=compact``,
run r37). Where the SoC's own timing of those paths is short by less than
that, time them against the part's netlist and SPEF.

.. list-table:: Power and drop of the compact version
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Compact version
   * - Power at TT on the workload
     - 32.8 mW
     - 32.6 mW (run r37)
   * - Static drop, VDD
     - 0.68%
     - 0.68%
   * - Static drop, VSS
     - 0.63%
     - 0.59%

The drop is taken at the part's power at TT on the workload, with the
specification's macro power added, and with each net fed at all of its M9
straps. The drop of your grid up to the straps adds to it within the 2%
limit.

The flow stitches the part's scan chains afresh from its placement, 48
chains of at most 300 flip-flops with the fabric_clk chain last, as in
release 1.3. They are listed in ``build/compact/flow/scan_chains.txt`` and
hold other flip-flops in another order than the chains of release 1.3, so
scan patterns must be generated again from the part's own netlist. Shift
the chains as for release 1.1.

The spare base and the metal revision
-------------------------------------

Release 1.5 has two parts (specification, The spare base and the metal
revision). The spare base is release 1.4's compact version with clusters
of spare cells in its base layers, laid out afresh in the same outline. The
metal revision is made from the spare base by a change of metal and vias
alone, and adds STATUS.core_ready and the ID 0x4D4D0002 (interface
document, The metal revision). Both parts have release 1.4's netlist
function apart from that change, and its ports, port budgets, period,
modes and cycles a PRB.

The spare base keeps release 1.4's abstract, supply straps and pin order
exactly: ``make check-dropin LAYOUT=spare`` compares its abstract and M9
straps with those in ``views/compact``. Its placement, clock trees and
scan chains are its own. The flow stitches its 48 chains afresh from its
placement, so scan patterns must be generated again from its own netlist.
The spare flip-flops are not on the chains.

The SoC balances its port flip-flops to the mean insertion delays of
release 1.4 (The compact version). The spare base is a drop-in for release
1.4 only where each clock's mean insertion delay lies within 5 ps of
release 1.4's at SS, TT and FF. ``make port-clocks LAYOUT=spare`` measures
the figures on the routed layout, and the table below gives them with the
run that made them. Where a figure misses the 5 ps, the table is the
part's own clock table, and you must balance to it and not to release
1.4's.

.. list-table:: Mean insertion delay of the spare base (ps, run r40)
   :header-rows: 1

   * - Clock
     - Part
     - SS
     - TT
     - FF
   * - core_clk
     - release 1.4
     - 211.0
     - 160.8
     - 134.1
   * - core_clk
     - spare base
     - 214.7
     - 163.6
     - 136.1
   * - fabric_clk
     - release 1.4
     - 71.8
     - 54.0
     - 44.1
   * - fabric_clk
     - spare base
     - 75.1
     - 56.5
     - 46.1

Every figure lies within 3.7 ps of release 1.4's, so the spare base is a
drop-in for release 1.4 and you can keep balancing to release 1.4's table.

The metal revision has the spare base's abstract, straps, clock trees and
scan chains, because no cell moves. Its views are in ``views/metal``, and
those of the spare base in ``views/spare``. The block places no decap
cells, so the SoC's grid must supply what decoupling it needs, as for every
earlier release.

The estimate-path ECO
---------------------

Every part that is handed off carries the estimate-path ECO (specification,
The estimate-path ECO). It changes no pin, outline, strap, clock tree or
scan chain, so each part's abstract and the tables above stand. In it,
``estimate_tvalid`` reaches ``estimate_tready``'s flip-flop and the
estimate writer's clock gate through a few gates, so its setup at SS in
each part's Liberty views is well above 0, where before the ECO it was
below 0. The table gives that setup at SS at the smallest input transition, the
larger of the rising and falling figures, from the committed views.

.. list-table:: Setup of estimate_tvalid at SS in the Liberty views
   :header-rows: 1

   * - Part
     - Setup
   * - Release 1.1
     - 194 ps
   * - The 1.125 GHz grade
     - 148 ps
   * - The low-power version
     - 200 ps
   * - The compact version
     - 156 ps
   * - The spare base and the metal revision
     - 205 ps

The north budget of 375 ps holds in every part, since each part's
sign-off times the input against it.
