mmse_detector floorplan
=======================

The block is laid out flat on ASAP7 in a 3:2 die. Its nine memories sit where
the data flow of the specification needs them, with their pins facing the
logic that they serve, and the logic fills three bands between them: the
estimate path in the north, the MAC lanes in the middle and the inversion in
the south.

::

                             estimate_* pins
   +--------------+---------+--------------+----+----+----+----------------+
   | estimate_ram0| writer  | estimate_ram1| p0 | p1 | p2 | beam power,    |
   |     MY >     |channel  |     < R0     | MY>| MY>| MY>| ranker         |
   |              |         |              +----+----+----+                |
   +--------------+---------+--------------+                               |
   | capture | staging | lane 0 slices >>>       | coeff. | output         |
   | column  | 0 MY >  | lane 1 slices >>>       | R0 <   | scaler         |
   |         | 1 MY >  | lane sequencer          |        |                |
   |         |         | FMA slices >>>  | gram  | inverse sequencer       |
   |         |         |                 | R0 <  |                         |
   | registers, synchronizers, reset control and scan ports                |
   +-----------------------------------------------------------------------+
                   ahb_*, clocks, resets and scan ports

The ``sample_*`` pins line the west edge beside the capture column, and the
``layer_*`` pins the east edge beside the output scaler. The arrows show the
side that each memory's pins face and the direction of the register slices.

Die
---

The die is sized from the synthesized netlist. The floorplan stage adds up
the area of the standard cells, with every register that becomes a scan
flip-flop counted at the area of its ``SDFH`` twin, the area of the memories
and the area of the taps, and takes the core at 53% utilization:

   A_core = (A_cells + A_memories + A_taps) / 0.53

The die is the core with a margin m = 2.16 µm on every side (eight rows), and
its width is 1.5 times its height. With h the core height,

   1.5 h² + m h − A_core = 0

The core height is rounded to whole rows (0.27 µm) and the width to whole
sites (0.054 µm). The taps depend on the core, and the stage counts one every
two tap distances in each row and one at each end, so it works the size out
three times. The cuts at the memories make ``tapcell`` place up to a third
more or fewer, which moves the utilization by about 0.1%.

The outline is fixed at the RTL freeze candidate, commit 6f847c1. Its netlist
(48,161 cells) has 8,641.7 µm² of standard cells with the scan flip-flops,
4,844.4 µm² of memories and about 2,886 taps, which give a core of
197.154 × 129.870 µm and a die of 201.474 × 134.190 µm (27,035.8 µm²,
width to height 1.5014) at 53.0%. The floorplan stage now takes that die
from ``frozen_die`` in the settings and prints what 53% would give, so that a
later netlist changes the utilization and not the outline. The outline check
(``make check-outline``) holds the die at 3:2 within 0.290 µm and the starting
utilization at 53% within half a point. The limit is the most that the
rounding can leave: a core height rounded by up to half a row moves the die
height one way and, through the fitted width, two thirds of the die width
about as far the other way, and the width's rounding to sites adds a third
of a site.

Memories
--------

Every memory pin lies on one vertical edge, on M4, at x = 0 in R0. R0 puts
the pins west and MY puts them east. No memory is turned by 90°.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (µm)
     - Orientation
     - Pins face
     - Place
   * - estimate_ram0
     - fakeram7_64x256
     - 33.25 × 46.8
     - MY
     - east, the writer channel
     - north-west corner
   * - estimate_ram1
     - fakeram7_64x256
     - 33.25 × 46.8
     - R0
     - west, the writer channel
     - north, east of the channel
   * - power_ram0 to power_ram2
     - fakeregfile_64x64
     - 8.36 × 28
     - MY
     - east, beam power and ranker
     - north edge, in a row east of estimate_ram1
   * - staging_ram0, staging_ram1
     - fakeregfile_64x64
     - 8.36 × 28
     - MY
     - east, the lanes
     - stacked east of the capture column, centred on the middle band
   * - coefficient_ram
     - fakeregfile_128x64
     - 8.36 × 33.6
     - R0
     - west, the lanes
     - west of the output scaler, centred on the middle band
   * - gram_ram
     - fakeregfile_128x64
     - 8.36 × 33.6
     - R0
     - west, the FMA slices
     - south band, at 62% of the core width

The two estimate memories face each other across the writer channel, which
holds the row assembly and the read multiplexer, so that the 256-bit rows
run south from the channel into the lanes. The memories in the north row are
flush with the core's top edge and estimate_ram0 with its west edge, so that
no short row pieces are left beside them.

The macros stage finds each memory in the netlist by its wrapper
(``estimate_ram0.macro`` or ``estimate_ram0/macro``), places it on the site
and row grid, gives it a halo of 1.08 µm left and right and 0.54 µm above and
below, and fixes it. The stage fails if a memory is missing, lies outside the
core or off the manufacturing grid, overlaps another, is not fixed or is
turned by 90°. It places the taps last (``TAPCELL_ASAP7_75t_L``, tap distance 25 µm,
and at each row end), since the memories and their halos cut the rows.

The memories' signal pins are 0.024 µm squares on M4 at the pin edge, and the
M4 obstruction starts 0.1 µm inside it. How the router reaches them depends
on where the vertical tracks fall against that edge. A memory that faces west
(R0) therefore steps down the sites until an M3 track runs 0.027 µm east of
its pin edge, at most one site. The phases of the pin edge against the
0.432 µm period of sites and tracks that the routed runs met were these:

.. list-table::
   :header-rows: 1

   * - Edge phase (µm)
     - Memories and runs
     - Router markers at the memory
   * - 0.000
     - coefficient_ram and gram_ram, third route of run r10
     - 313 and 312
   * - 0.108
     - coefficient_ram, run r07
     - 0
   * - 0.270
     - gram_ram, run r07
     - 0
   * - 0.324
     - coefficient_ram, second route of run r10
     - 100
   * - 0.378
     - gram_ram, second route of run r10
     - 0

The stage keeps the phases of 0.270 and 0.378, which have the M3 track
0.027 µm east of the edge. Memories that face east (MY) keep their places,
since no run found markers at them.

Channels
--------

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (µm)
     - Holds
   * - writer channel
     - 21.6
     - the row register, the registered read data of both estimate
       memories and the read multiplexer, about 1,000 flip-flops and their
       logic; the routed layout of e33b289 fills it to about 72%, and
       up to 97% in its densest 10 µm bins (Routed layout by unit)
   * - between the power memories
     - 5.4
     - the buffers of the pins that face it, on 3.24 µm of rows inside the
       halos
   * - capture column
     - 16.2
     - the west port's skid buffer and the staging write registers; it is
       wider than 14 µm so that its row pieces beside the staging memories
       take taps
   * - output scaler column
     - 24.3
     - the output scaler and the east port
   * - south strip
     - 10.8
     - the registers, the synchronizers, the reset control and the scan
       ports, below the Gram memory

The two channels between the power memories carry placement blockages. They
are hard during global placement, so that no logic lands there, and turn soft
before legalization, so that the pins' buffers and later the hold buffers can
still go there.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Stretch
   * - ``sample_*``
     - west
     - M4
     - the middle band, from the south strip up to the estimate memories
   * - ``estimate_*``
     - north
     - M5
     - over the writer channel, inside the memories' halos
   * - ``layer_*``
     - east
     - M4
     - the middle band
   * - ``ahb_*``, ``core_clk``, ``fabric_clk``, ``core_rst_n``,
       ``fabric_rst_n``, ``scan_*``
     - south
     - M5
     - the whole edge, 5 µm clear of the corners

A port that matches none of these patterns stops the pins stage. The router
places the pins within their stretches for the shortest wires.

The 1.125 GHz grade is a drop-in for release 1.1, so its pins stage does not
place pins for its own netlist. It reads the abstract of release 1.1
(``views/1.1/mmse_detector.lef``) and gives every signal pin that
abstract's layer, shape and place, and it stops if the abstract does not
place every port. Placed afresh for the grade's netlist, 418 of the 479
signal pins moved (run r25).

Power grid
----------

The grid has rails on M1 and M2 along the rows, straps on M8 (horizontal)
and M9 (vertical), and via stacks from the rails and from the memories' M4
supply pins up to M9. M3 to M7 carry only signals and the stacks. The M9
straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (µm)
     - Pitch (µm)
     - Rule
   * - M1, M2
     - 0.018
     - 0.54 a net
     - followpin rails, VSS at the core's bottom edge
   * - M8
     - 0.144
     - 11.34 a net
     - each strap over a rail of its own net, VSS 5.67 µm above VDD
   * - M9
     - 0.8
     - 3.6 a net
     - VDD and VSS alternate every 1.8 µm

The M9 pitch follows from the narrowest memory. Its M4 supply pins span
8.22 µm and are 0.096 µm wide, so they carry the memory's current only a
short way. Two straps of each net lie wholly over them wherever the memory
sits if twice the pitch plus the strap width is no more than that
(2 × 3.6 + 0.8), so that the current reaches a stack on either side of the
memory's middle. With one strap of each net (a pitch of 7.2 µm), the drop
analysis of the first routed run found 15.2 mV (2.18%) at power_ram0,
whose only VDD strap passed 2.2 µm east of its middle. The stacks onto the
memories' pins keep to four columns of cuts. Six columns made M7 pads of
0.716 µm, wider than M7's widest shape of 0.64 µm, and five made M5 pads of
0.48 µm, twenty times M5's width, which the deck's M5.W.3 forbids.
No stack onto a memory has its middle within 1.4 µm of the memory's pin
edge (1 µm and half a strap), because its M4 pad there is in the router's way
to the signal pins: with the denser straps, a stack 0.3 µm inside
coefficient_ram's pin edge came with 65 M4 spacing and short markers.

The M8 straps are narrower than a rail's share of the row, so that the stacks
from the rails of the other net, 0.27 µm away, clear them by 0.178 µm. The
pitch of 42 rows keeps every strap over a rail of its own net, and the stacks
from that rail join the strap where they pass through it. The grid generator
can't build such straps, because it takes M8 for the first strap layer above
the rails and then finds no way down from it beside the memories, so the grid
stage draws them itself, cut around the memories' halos and the other net's
metal. A strap piece that no stack of its own net passes is left out, and a
piece whose cut end falls inside a stack's pad of its own net is drawn out to
the pad's edge, which would else leave a min-step notch.

The stacks from the rails keep to two columns of cuts, so that each costs M3
to M7 only a few tracks. Every via array from M2 up has a cut pitch of 0.114 µm,
which the rules of V6 and V8 need. The technology gives M8 and M9 no resistance;
the flow sets them to the extraction rules' 8.4 and 8.9 Ω/µm with the other
layers' values, so that drop analysis can run.

The grid stage fails if a supply pin of any cell or memory is left without
its net, or if ``check_power_grid`` finds a piece of VDD or VSS that is not
joined to the rest.

Scan flip-flops
---------------

After the grid, the scan stage makes every ``DFFHQNxN`` register an
``SDFHxN`` of the same threshold voltage and name, with its shift enable on
``scan_en``. The flip-flops of the two-flop synchronizers (registers named
``*sync.stage1_q`` and ``*sync.stage2_q``) stay plain. Until the chains are
stitched, each scan input takes the flip-flop's own output, so that no data
pin is left untimed. The clock gates that synthesis infers have their test
input tied low; the stage wires it to ``scan_en``, so that every register
shifts, and removes the tie cells that are left without a load.

Register slices
---------------

Datapath registers are placed as bit-ordered slices before global
placement, and fixed. A slice is one register word in a column, its lowest
bit in the lowest row and one bit a row, and a datapath's words run west to
east in the order of its stages. The slices stage reads its table,
``flow/slices.tsv``, one slice a line, tab-separated:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - slice
     - a name for reports
   * - x, y
     - the lowest bit's place, as shares of the core width and height
       from its lower-left corner
   * - register
     - the register word as the netlist names it, without the bit
       (``lane[0].u_lane.product_rr_q``)
   * - bits
     - ``high:low``, or empty for all bits of the word

Each bit goes to the first free site at or east of its column in its row,
past taps and earlier slices. The stage fails if a register of the table is
missing from the netlist or finds no row. The table holds:

.. list-table::
   :header-rows: 1

   * - Slices
     - Words
     - Place
   * - capture
     - the skid buffer's two entries and capture word, and the staging
       write data
     - the capture column, from 20% of the core height
   * - lanes 0 and 1
     - operands, the four products, the two terms and the two sums
     - the middle band from 20% of the core width, lane 0 above lane 1
   * - FMA
     - operands, the F1 rows and addend, F2, F3 and the result
     - the south band from 25% of the core width, toward the Gram memory
   * - ranker
     - each user's four totals with their beams above them
     - the north-east, east of the power memories

Between the stages of a datapath the table leaves room for the logic that
joins them: a tenth of the core width after the lanes' and the FMA's
operands for the multipliers, and 2.5 to 6% after the later stages for the
adders and shifters. The ranker's columns stand a quarter column apart for the
compares. Repair leaves fixed cells as they are, so the stage gives every
slice register its LVT twin, which has the same size and pins.

Results
-------

From ``make place`` on the RTL with LANES = 2, whose synthesis gave 47,549
cells and 12,614 registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after the scan swap
     - 8,566 µm²
   * - memories
     - 4,844 µm²
   * - taps
     - 3,780
   * - core
     - 196.452 × 129.600 µm
   * - die
     - 200.772 × 133.920 µm
   * - utilization at the scan stage, and placed
     - 53.1%, 53.9%
   * - placed cells, taps aside
     - 50,084
   * - setup WNS and TNS at SS, placed
     - −8.1 ps, −14.8 ps

The same run with placement seeds 2 and 3 gave −7.5 and −47.9 ps, so expect
some 40 ps of spread from one draw to the next.

Scan chains
-----------

After detailed placement, the scan_stitch stage joins the scan flip-flops
into chains by their places. Each clock's flip-flops are ordered along
upright strips 2.16 µm wide that turn at the die's edges, and the line is
cut into chains of equal length. The chains of core_clk take the scan ports
in the order of their pins from west to east, and the fabric_clk chain
takes the last port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to C − 2
     - core_clk
     - ``scan_in[0]`` to ``scan_in[C-2]``
     - at most 300 flip-flops
   * - C − 1
     - fabric_clk
     - ``scan_in[C-1]``
     - every fabric_clk flip-flop

Each scan input takes the QN of the flip-flop before it, so the value
inverts at every flip-flop along a chain. The stage writes the order to
``build/flow/scan_chains.txt``, one flip-flop a line with its chain, its
position from the scan input and its polarity: ``+`` where the flip-flop
holds the bit that entered at ``scan_in``, ``-`` where it holds its
complement. A chain of odd length therefore gives its bits at ``scan_out``
inverted. Each ``scan_out`` is the AND of the last QN and ``scan_en``, so
that it stays 0 in functional mode. The gate sits by the last flip-flop,
and the port keeps its buffer. A ``scan_in`` port that has no buffer gets
one.

The synchronizer flip-flops stay out of every chain, so no chain ends on a
synchronizer's first stage. They are the only ones: the handshake
flip-flops are cleared synchronously, like every core register, and are
scan flip-flops too. The floorplan check lists the twelve flip-flops of the
six synchronizers that stay out and fails on any other plain flip-flop. The stage fails if a clock gate's test input or
a scan flip-flop's shift enable does not come from ``scan_en`` through its
buffer tree, or if a flip-flop's clock comes from neither clock port. If
the top has fewer ports than the chains need, the ports take full chains,
and the stage names the flip-flops that are left out.

Clock trees
-----------

Both clocks enter at the south edge on M5. From each port the tree runs a
trunk north into the middle band, where the lane and FMA slices and most
memories are, and ends in leaf buffers of one family, without inverters.
The tree's target skew is 30 ps. Clock wires are estimated with the
values of M5 (19 Ω/µm, against the platform's clock estimate of 51 Ω/µm),
which is where the trunks run. Trunk nets, those that reach no register,
are routed on M4 to M7, and leaf nets on M2 to M7 with the signals.

The memories are taken off core_clk before the trees are built, because
the tree builder would give them a tree of their own, clocked well before
the flip-flops. Nearly every flip-flop lies behind a clock gate, and a
memory must never take a gated clock. Afterwards each memory therefore gets
a ``BUFx12f`` beside its clock pins, fed from the same net as the nearest
leaf buffer that drives flip-flops with no clock gate between it and the
port. The strong buffer keeps the edge sharp on the memory's two clock pins
(25 fF each).

Once the trees are built the stage reads the constraints again, so that
the port budgets count from the mean clock arrival at the registers, and
the clocks are propagated. It then repairs slew and load, setup at SS and
hold at every corner with a margin of 5 ps (the memories' inputs ask for
50 ps of hold in their Liberty), and legalizes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Checks
   * - slow
     - SS
     - setup
   * - typical
     - TT
     - clock slew, at most 60 ps at every clock pin
   * - fast
     - FF
     - hold

The memories have a typical view only, which serves all three corners.
Registers on port paths must lie within 30 ps of the mean arrival of their
clock.

The tree of release 1.0 meets its target of 30 ps, but those of the grade
and of the low-power version miss it, and the compact version's by 0.2 ps.
The skew is the spread of the clock latency over all flip-flops of a clock
(Skew figures). Nearly every flip-flop passes one or two levels of clock
gates on its way from the port (its unit's gate, a register-enable gate that
synthesis inferred, or both), with LVT and SLVT gates mixed. Release 1.0's
tree happened to give 26.8 ps at SS, the grade's gives 33.1 ps, the builds
of the low-power version 35 to 38 ps and the compact version 30.2 ps. On the
low-power version the tree builder's skew bound set to 20 and to 12 ps gave
42.6 and 42.3 ps (run r30), so a tighter bound does not mend it. This
document gave the cause as gated branches that the builder balances each on
its own. The compact version's run r36 shows otherwise: the builder balances
the branches behind gates against the rest of the tree (its
``-balance_levels`` option changes nothing), its own tree is within 18 ps,
and the rest comes after it, from the memory gates hung on the tree, the
repair and the routed wires (The compact version, below). The README lists
the miss of each part.
The port registers, which the budgets depend on, have a limit of their
own, 30 ps from the mean arrival, which the grade meets with 13.2 ps.

Memory clocks of the low-power version
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the low-power version of release 1.3 each of the 16 memory clock pins
has a clock gate of its own in the memory wrapper, an ``ICGx4`` enabled by
the registered request that the memory samples at the same edge
(specification, The low-power version). The RTL instantiates the LVT cell,
and the tree stage swaps it to SLVT with the other clock gates. There
the memories do take a gated clock, but only from their own gates: each
memory clock pin takes its own gate's clock and nothing else, no other
load shares a memory gate, and no memory gets a ``BUFx12f``.

The tree stage takes the 16 gates' clock pins off core_clk before the tree
is built, in place of the memory pins. Afterwards each gate is placed beside
its memory pin, at the pin's height on the memory's pin edge, so the gated
net is a few microns long and needs no tree. The gates of ``power_ram0``
and ``power_ram1`` therefore stand in the 5.4 µm channels between the power
memories, which their pins face. The floorplan check reads the placement,
before the gates are moved there, so its channel rule never sees them.
After the tree stage the same channels also hold the 136 tie cells of the
power memories' write masks, in releases 1.0, 1.1 and 1.2 as in the
low-power version. ``make check-channels`` reads the routed layout, takes
each channel as the gap between two power memories from their bottom edge to
the core's top, and lets in only these gates, the buffers and inverters on
memory pins, the hold buffers, the buffers of the clock tree and the timing
repair, tie cells, fillers and taps. It names every other cell and prints
what stands in each channel by kind.

The macros ask for 50 ps of hold, and a flip-flop that drives a memory input
launches in about 35 ps at FF. A memory clock balanced with the flip-flops,
and then delayed by its gate, would need a hold buffer on each of the 1,078
timed memory inputs. Each gate's clock is therefore taken from the register
tree at a level that clocks the memory pin ahead of the flip-flops that
drive it. The stage starts each gate on the input net of the nearest
ungated leaf buffer, and measures at FF the gate's delay and the mean early
arrival at the clock pins of the flip-flops that drive the memory. It then
moves the gate up the tree to the buffer input whose arrival puts the
memory pin closest to 30 ps ahead of that mean (``memory_clock_lead`` in
the part's settings). The stage log gives the level, the gate's delay and
the planned arrival of each pin. Paths into the memories lose the lead
from their setup slack at SS, and paths out of the memories gain it.

The sign-off command's skew figure leaves out the memories and the clock
gates, so ``make memory-clocks LAYOUT=lp`` reports each memory pin's clock
latency against the mean latency of the flip-flops that drive the memory,
and the lead between them, at SS, TT and FF on the routed layout. The
flip-flops' tree keeps its target of 30 ps, which the part misses as the
grade does (see above).

Skew figures
^^^^^^^^^^^^

Two skew figures are reported for the same tree, and they count different
things. On the routed layout of commit 06206e7 (runs r17 and r18) the
sign-off command gives 26.8 ps and the flow's timing report 181.9 ps.

The sign-off command's clock skew is the spread of the clock latency over
the 12,518 flip-flops of core_clk at SS in the functional mode. Each latency
is taken midway between the early and the late arrival, so the derates drop
out, and the memories and the clock gates are left out, as for the port
budgets. No path, uncertainty or CRPR enters it. It is the figure that
compares with the tree's target of 30 ps. The sign-off command reports it
and sets no limit on it. Its bound is on the port registers' distance from
the mean arrival instead, at most 47.05 ps on core_clk (5% of the period),
where the layout has 9.7 ps.

The flow's figure is the line ``setup skew between launch and capture,
gates included`` in ``build/flow/STAGE.timing.txt``. It is the timer's
``report_clock_skew`` with the three corners loaded, which takes every pair
of launching and capturing registers that a timed path joins, the enables
of the clock gates and the inputs of the memories included. For each pair
it takes the late arrival at the launching clock pin less the early arrival
at the capturing one, both with the 5% derates, adds the setup uncertainty
and takes off CRPR. The largest over all pairs and corners is reported, and
it lies at SS:

.. list-table:: Setup skew of the flow's report, SS
   :header-rows: 1

   * - Term
     - Pin
     - ps
   * - launch latency, late
     - ``u_inverse.write_enable_q/CLK``
     - 237.4
   * - capture latency, early
     - ``cg_inverse.icg/CLK``
     - −72.6
   * - setup uncertainty
     -
     - 28.0
   * - CRPR
     -
     - −10.8
   * - setup skew
     -
     - 181.9

At hold the same pair gives 117.3 ps, the early launch latency less the
late capture latency, with the hold uncertainty of 8 ps taken off and CRPR
added. The 188.6 ps of the clock tree stage is the same pair on the
placement estimates. Registers here are named without the suffix that
synthesis adds.

A unit clock gate takes its clock a few buffers from the port (three for
cg_inverse and cg_sequencer), ahead of its unit's whole tree, while a
flip-flop lies at the end of that tree. The latency of each kind of clock
pin of core_clk at SS:

.. list-table:: core_clk latency at SS
   :header-rows: 1

   * - Clock pins
     - Count
     - Early (ps)
     - Late (ps)
   * - unit gates
     - 11
     - 71.5 to 128.2
     - 83.9 to 151.4
   * - gates inferred by synthesis
     - 1,599
     - 134.8 to 193.2
     - 158.0 to 231.6
   * - flip-flops behind a unit and an inferred gate
     - 8,894
     - 178.8 to 203.5
     - 211.8 to 241.5
   * - flip-flops behind a unit gate alone
     - 2,058
     - 178.7 to 199.6
     - 213.3 to 237.4
   * - flip-flops behind an inferred gate alone
     - 1,516
     - 180.9 to 205.7
     - 212.8 to 242.2
   * - ungated flip-flops
     - 50
     - 183.1 to 202.8
     - 217.2 to 234.5
   * - memories
     - 16
     - 196.8 to 218.2
     - 231.4 to 256.9

The pairs that make the 180 ps are flip-flops at the end of the tree that
drive the enable of a unit gate. Of the 270 pairs that end at a unit gate,
the 20 largest lie between 177.4 and 181.9 ps, and all end at cg_inverse or
cg_sequencer. ``u_inverse.write_enable_q`` drives cg_inverse. The inverse
sequencer's ``issue_q``, ``count_q``, ``fetch_q``, ``data_tag_q``,
``done_q``, ``active_q`` and ``phase_q``, the estimate writer's
``header_valid_q``, and the reset control's ``core_reset_q`` and
synchronizer drive cg_sequencer.

The clock paths of the largest pair, with the early and late arrival at
each output in ps:

::

   cg_inverse.icg/CLK
     core_clk > clkbuf_0_core_clk 21.3/24.8 > clkbuf_1_0__f_core_clk 46.8/54.2
     > clkbuf_leaf_0_core_clk 70.2/81.1 > CLK 72.6/84.1

   u_inverse.write_enable_q/CLK
     core_clk > clkbuf_0_core_clk > clkbuf_1_0__f_core_clk > clkbuf_leaf_0_core_clk
     > cg_inverse.icg 89.0/103.3 > clkbuf_0__013631_ 110.2/128.0
     > clkbuf_3_3__f__013631_ 141.7/164.8 > clkbuf_leaf_27__013631_ 169.7/200.9
     > clkbuf_leaf_56__013631_ 197.6/236.1 > CLK 198.6/237.4

The memories take no part in it. Each memory's clock buffer shares the
input of an ungated leaf buffer and drives the memory's clock pins, which
puts the memories among the latest pins of the tree (up to 256.9 ps late).
A memory's read data is therefore launched late and its inputs are
captured late. The largest skew of each kind of pair:

.. list-table:: Largest skew by kind of pair
   :header-rows: 1

   * - Launch to capture
     - Pairs
     - Setup skew at SS (ps)
     - Pair
     - Hold skew at FF (ps)
   * - flip-flop to unit gate
     - 270
     - 181.9
     - ``u_inverse.write_enable_q`` to cg_inverse
     - +20.6
   * - flip-flop to inferred gate
     - 17,544
     - 111.2
     - ``u_writer.header_valid_q`` to ``clockgate$_167``
     - −36.0
   * - memory to flip-flop
     - 928
     - 91.2
     - coefficient_ram to ``coefficient_ram.read_data_q[36]``
     - −19.6
   * - flip-flop to flip-flop
     - 258,807
     - 76.8
     - ``lane[1].u_lane.product_rr_q[0]`` to the scan input of
       ``u_sequencer.u_contexts.floor_q[3]``
     - −38.0
   * - flip-flop to memory
     - 1,046
     - 49.9
     - ``estimate_ram0.write_data_q[30]`` to estimate_ram0
     - −45.1

The hold skew is the timer's, the early launch latency less the late
capture latency, less the hold uncertainty and plus CRPR, so a negative one
costs hold slack. The hold column gives the most negative pair of each
kind.

The 180 ps does not reach the paths that limit the layout. The enables of
the unit gates have at least 98.8 ps of setup slack at SS (cg_writer) and
those of the inferred gates 35.2 ps (``clockgate$_823``). At hold the skew
of the unit gates' pairs helps them, and their enables keep at least
102.1 ps of hold slack at FF. The ten worst setup paths at SS run between
flip-flops, and so do nine of the ten worst hold paths at FF, the other one
starting at an input port. On every path between flip-flops the clock costs
slack. Skew here is the launch latency less the capture latency, with CRPR
taken off at setup and added at hold, and without the uncertainty. Midway is
the difference of the two latencies taken midway between early and late.

.. list-table:: Ten worst setup paths, functional mode, SS
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Launch, capture, CRPR (ps)
     - Skew (ps)
     - Midway (ps)
   * - 10.6
     - ``lane[1].u_lane.b_imag_q[1]``
     - ``lane[1].u_lane.product_ii_q[25]``
     - 237.6, 198.9, 22.3
     - 16.4
     - −0.2
   * - 11.0
     - ``u_inverse.convert_row_delay_q[8]``
     - ``u_inverse.write_data_q[60]``
     - 231.6, 198.2, 17.8
     - 15.6
     - −4.8
   * - 12.0
     - ``lane[0].u_lane.b_real_q[2]``
     - ``lane[0].u_lane.product_rr_q[22]``
     - 230.8, 189.6, 21.3
     - 20.0
     - +4.6
   * - 12.5
     - ``lane[0].u_lane.product_conjugate_q``
     - ``lane[0].u_lane.term_real_q[31]``
     - 224.7, 189.4, 21.3
     - 14.0
     - +0.2
   * - 12.6
     - ``u_inverse.convert_row_delay_q[8]``
     - ``u_inverse.write_data_q[56]``
     - 231.6, 195.8, 17.8
     - 18.1
     - −1.6
   * - 12.9
     - ``lane[0].u_lane.b_imag_q[1]``
     - ``lane[0].u_lane.product_ri_q[21]``
     - 227.4, 190.3, 21.3
     - 15.8
     - +0.8
   * - 13.9
     - ``u_inverse.u_fma.f2_shift_q[5]``
     - ``u_inverse.u_fma.f3_low_carry_q``
     - 223.9, 182.1, 29.6
     - 12.1
     - +7.2
   * - 14.0
     - ``lane[1].u_lane.a_imag_q[1]``
     - ``lane[1].u_lane.product_ir_q[22]``
     - 231.8, 198.2, 22.3
     - 11.3
     - −4.2
   * - 15.1
     - ``lane[1].u_lane.b_imag_q[1]``
     - ``lane[1].u_lane.product_ii_q[28]``
     - 237.6, 201.3, 22.3
     - 14.0
     - −3.6
   * - 15.4
     - ``lane[0].u_lane.b_real_q[2]``
     - ``lane[0].u_lane.product_rr_q[31]``
     - 230.8, 187.5, 21.3
     - 22.0
     - +7.5

At setup a positive skew costs slack, and these paths lose 11.3 to 22.0 ps
to it. The midway latencies differ by −4.8 to +7.5 ps only, so the tree
itself is close to balanced here. The rest is the derate on the part of the
two clock paths that they do not share.

.. list-table:: Ten worst hold paths, functional mode, FF
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Launch, capture, CRPR (ps)
     - Skew (ps)
     - Midway (ps)
   * - 6.1
     - ``u_ranker.sorter[3].u_sorter.beam_q[1][0]``
     - ``u_ranker.sorter[3].u_sorter.total_q[1][19]``, scan input
     - 119.9, 146.6, 14.4
     - −12.3
     - −3.5
   * - 6.9
     - ``u_ranker.sorter[1].u_sorter.total_q[0][0]``
     - ``u_ranker.next_n_q[1]``, scan input
     - 120.7, 146.8, 14.4
     - −11.7
     - −3.3
   * - 7.0
     - ``u_ranker.sorter[4].u_sorter.beam_q[3][0]``
     - ``u_ranker.sorter[4].u_sorter.total_q[3][19]``, scan input
     - 119.4, 146.8, 14.4
     - −13.0
     - −4.2
   * - 7.0
     - ``u_inverse.u_fma.f1_row_first_q[4]``
     - ``u_inverse.u_fma.f1_row_second_q[4]``, scan input
     - 120.5, 145.6, 17.7
     - −7.4
     - −3.3
   * - 7.2
     - ``u_inverse.u_fma.f1_row_third_q[72]``
     - ``u_inverse.u_fma.f1_addend_q[71]``, scan input
     - 123.2, 146.9, 13.6
     - −10.1
     - −1.7
   * - 7.6
     - ``u_ranker.sorter[3].u_sorter.total_q[2][0]``
     - ``u_ranker.sorter[3].u_sorter.total_q[2][1]``, scan input
     - 120.2, 144.7, 14.4
     - −10.1
     - −1.6
   * - 7.7
     - ``u_inverse.u_fma.f1_row_first_q[6]``
     - ``u_inverse.u_fma.f1_row_second_q[6]``, scan input
     - 120.5, 145.6, 17.7
     - −7.4
     - −3.3
   * - 7.8
     - port ``ahb_hwdata[23]``
     - ``u_registers.hrdata_q[23]``
     - port, 48.7, none
     -
     -
   * - 8.1
     - ``u_ranker.sorter[7].u_sorter.total_q[3][7]``
     - ``u_ranker.sorter[7].u_sorter.total_q[3][8]``, scan input
     - 121.9, 146.9, 14.4
     - −10.6
     - −1.7
   * - 8.2
     - ``u_inverse.row_low_q[2]``
     - ``u_inverse.write_data_q[36]``, scan input
     - 120.0, 144.4, 13.5
     - −10.9
     - −3.6

At hold a negative skew costs slack, and the nine paths between flip-flops
lose 7.4 to 13.0 ps to it. Here too the midway latencies differ by only
1.6 to 4.2 ps, and the derates make the rest.

``make clock-skew-pairs`` writes these figures. It runs
``scripts/clock_skew_pairs.tcl`` at SS, TT and FF, each corner in a router
session of its own, and writes ``build/reports/clock_skew_pairs_CORNER.txt``.
``REPORT_ROUTED`` points it at another routed database, as in
``make clock-skew-pairs REPORT_ROUTED=other/build/flow/detail_route.odb``.
It extracts the routed parasitics with the flow's rules, so its slacks are
those of the flow's timing report (setup +10.6 ps at SS, hold +6.1 ps at
FF) and not those of the sign-off command's own extraction (+18.7 ps and
+5.8 ps).
Its spread of the flip-flops' midway latency at SS is 26.7 ps. Each line of
the report begins with its kind:

.. list-table::
   :header-rows: 1

   * - Line
     - Contents
   * - ``sinks``
     - the spread and mean of the flip-flops' midway latency, for each clock
   * - ``timer``
     - the timer's own setup and hold skew, with its terms
   * - ``pins``
     - the early and late latency of each kind of clock pin
   * - ``ends``
     - the worst setup and hold slack at each kind of capture
   * - ``kind``, ``worst``
     - the pairs of each kind, with the largest setup skew and the most
       negative hold skew
   * - ``pair``
     - the 20 largest setup skews of each clock
   * - ``clockpath``
     - the clock path of every pin named above
   * - ``path``
     - the ten worst setup and hold paths, with their latencies, CRPR,
       skew and midway difference

Routing
-------

Global routing puts signals on M2 to M7 and uses M1 for pin access only.
M8 and M9 carry the supply grid alone. The stage repairs setup and hold
once more on the routes' parasitics, legalizes and routes again. It fails
on any overflow or if ``check_placement`` finds a fault, and adds the track
usage, the overflow and the tightest area to its timing report. Where gcells
overflow, the router also writes ``build/flow/global_route.congestion.rpt``.

Detailed routing follows the guides on the same layers, and fillers then
fill every gap in the rows. The markers that the router leaves are in
``build/flow/detail_route.drc.rpt``. The stage writes the database and the
DEF before extraction, because extraction drops the router's patches, and
then times the extracted design at the three corners.

The gds stage streams ``build/flow/detail_route.def`` with KLayout, using
the platform's technology file and layer map and the cells' own GDS, into
``build/flow/final.gds``, and copies the DEF to ``build/flow/final.def``.
The memories have no layout and are kept as empty cells, which sign-off
takes as black boxes. Any other cell without a layout stops the stage.

Routed results
--------------

From ``make route`` at commit e33b289 (the RTL of the freeze candidate,
6f847c1), whose placement gave −24.1 ps of setup slack. Slack is taken with
the flow's own parasitics: placement estimates after the tree, the global
routes after global routing, and extraction after detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Detailed route
   * - setup WNS at SS
     - +14.6 ps
     - +9.5 ps
     - +10.6 ps
   * - hold WNS at FF
     - +5.6 ps
     - +7.2 ps
     - +6.1 ps
   * - core_clk latency at SS
     - 203 to 287 ps
     - 174 to 250 ps
     - 179 to 256 ps
   * - worst clock slew at TT
     - 31.2 ps
     - 32.8 ps
     - 31.2 ps
   * - cells, taps and fillers aside
     - 56,008
     - 56,946
     - 56,946
   * - utilization with taps and memories
     - 56.0%
     - 56.3%
     - 56.3%
   * - run time
     - 71 s
     - 63 s
     - 67 s

TNS is 0 at every corner in all three. Hold repair added about 3,900 buffers
after the tree and 940 after global routing. Only 1,104 of the routed
layout's 4,835 hold buffers lead to a scan input alone, and the rest end at
functional pins. Global routing used 15.0% of the
tracks without overflow, and its tightest gcell was at 111% of what
detailed routing can fill. Detailed routing left no marker. The runs that
led to this grid and these memory places are in the run records (r10).

Routed layout by unit
---------------------

.. image:: layout_routed.png
   :width: 100%

``make picture-routed`` draws the routed layout with each standard cell
coloured by the unit that it belongs to. After synthesis only the registers
keep their unit's name, so every other cell takes the unit of the registers
that it feeds, or else that of the cell that drives it. Taps, the clock
trees, hold buffers that lead only to a scan input and buffers of nets with
more than 40 pins stay grey. The cells of the memory wrappers have a colour
of their own. Fillers and wires are left out. Each memory carries its
instance name, and its thick edge is the one with the pins. The black bars
on the die's edges show where each group of ports lies.

You can read the data flow from west to east. The samples enter on the west
edge into the capture column, which writes the two staging memories beside
it. Their pins face east into the lanes, which fill the middle band with
lane 0 above lane 1. The estimate rows enter on the north edge over the
writer channel. The read registers of both estimate memories fill most of
that channel and feed the lanes below it, and the estimate writer sits at
the top of the channel and south of power_ram0. Beam power and the ranker
fill the north-east, facing the pins of the three power memories, and the
ranker's slices form the row of columns at about y = 96 µm. The lane
sequencer lies in the centre between the lanes and the scalers, with smaller
groups south of the ranker and by the south end of coefficient_ram. The
scalers surround coefficient_ram, whose pins face west, and reach the
``layer_*`` pins on the east edge. The south band holds the inversion. The
FMA and its slices lie west of gram_ram, whose pins face them, and the
inverse sequencer and the Gram conversion lie around and east of it. The AHB
registers and the reset control sit at the south edge by the west end of the
FMA, near their ports.

``make picture-routed`` also writes the density of the cells in 10 µm bins
of the die to ``build/flow/picture_routed.log``. It is the area of the
standard cells, taps aside, over the part of the core that lies outside the
memories and their halos, for the 204 bins that have at least half their
area free. The median bin is at 58%. The twelve densest bins are these (x
and y from the die's lower-left corner):

.. list-table::
   :header-rows: 1

   * - x (µm)
     - y (µm)
     - Density
     - Place
     - Cells there, by area
   * - 40 to 60
     - 100 to 120
     - 81 to 97%
     - writer channel
     - estimate memories' read registers 63 to 75%, estimate writer 21 to
       34%
   * - 50 to 60
     - 90 to 100
     - 86%
     - writer channel
     - estimate memories' read registers 73%, estimate writer 24%
   * - 0 to 10
     - 30 to 60
     - 89 to 92%
     - capture column
     - capture
   * - 160 to 170
     - 40 to 50
     - 88%
     - west of coefficient_ram
     - scalers 72%, lane sequencer 27%
   * - 70 to 80
     - 20 to 30
     - 86%
     - south band
     - FMA 98%
   * - 160 to 180
     - 90 to 100
     - 82 to 85%
     - north-east
     - beam power and ranker 93 to 95%

Density by band
---------------

``make band-table LAYOUT=compact`` reports, for each band of the floorplan,
the standard-cell area that the plan gives it against the area that it
leaves free, and the cell area that placement put there. The bands are read
from ``flow/bands_compact.tsv``, or ``flow/bands_lp.tsv`` with
``LAYOUT=lp``. Each line gives a band's name, its corners in µm from the
die's lower-left corner and the units planned for it, as ``unit`` or
``unit:share`` items separated by commas. The units are those of the picture
above, with beam power and the ranker, the two scalers, the registers and
the reset control, the inverse sequencer and the Gram conversion, and each
memory's wrapper apart. The shares of every unit must add up to 1 over all
bands.

The free area of a band is its area in the core less the memories with their
halos and the two channels between the power memories. The channels are the
DEF's placement blockages, or, in a DEF without them, the gaps between the
power memories from the core's top edge down by a memory's height, as the
macros stage draws them. The planned area is each unit's netlist area times
its share, and the placed area is that of the cells whose centre lies in the
band, by unit. Taps and end caps are listed apart and left out of both
densities, and fillers are never counted. Clock, scan hold and fan-out
buffers belong to no unit, so they count in the placed area but are never
planned. The report ends with the share of each unit's area that lies in
each band, from which a band file's shares can be set.

``BAND_STAGE`` chooses the layout: a stage name (``detail_place`` by default)
reads that stage's DEF, and ``routed`` reads the routed layout's
``final.def``. The report is written to
``build/LAYOUT/reports/bands_STAGE.txt``. It fails on a band that names no
unit of the netlist, on shares that do not add up to 1, on overlapping bands,
and on a DEF that cannot be read or whose components do not match its
declared count. ``python3 scripts/band_table.py --plan`` gives the planned
part alone, from a DEF whose standard cells are not placed yet, such as the
macros stage's.

The compact version
-------------------

Release 1.4 lays out the low-power version's netlist afresh in an outline
of its own (specification, The compact version). Everything above holds for
it except what this section sets again. ``flow/compact.tcl`` reads the
low-power version's settings and changes only the outline and what follows
from it.

Die
^^^

The floorplan stage takes the die from the formula (Die) at 65% with the
part's netlist, which is byte-identical to the low-power version's: 8,641.3
µm² of standard cells with the scan flip-flops, 4,844.4 µm² of memories and
about 2,604 taps. That gives a core of 178.038 × 117.180 µm (434 rows) and a
die of 182.358 × 121.500 µm, or 22,156.5 µm² against release 1.3's
27,035.8 µm². The die is 0.072 µm off two thirds of its width, and the
outline check reads a starting utilization of 65.11% with the taps that the
layout holds.

Memories
^^^^^^^^

The memories keep their orientations and pin sides, and the macros stage
places them by the rules of release 1.3 (Memories) in the new core. The
north row (estimate memories, writer channel and power memories) keeps its
x places and comes 12.672 µm lower with the core's top. The staging
memories keep their x places east of the capture column and stay centred
on the lower middle band, 6.192 and 6.480 µm lower. Two memories move with
the narrower core:

.. list-table::
   :header-rows: 1

   * - Memory
     - Place (µm, lower-left corner)
     - Rule
     - Pin edge phase (µm)
   * - coefficient_ram
     - 157.086, 25.920
     - west of the output scaler column, centred on the middle band
     - 0.270
   * - gram_ram
     - 112.158, 12.960
     - at 62% of the core width on the south strip
     - 0.270

Placed by the rule alone, coefficient_ram's pin edge would fall at a phase
of 0.054 µm against the 0.432 µm period of sites and tracks and gram_ram's
at 0.162 µm, phases that no routed run has met (Memories). The part's
settings therefore name the phases that routed clean, 0.270 and 0.378 µm,
and the macros stage steps each west-facing memory down three sites at a
time until its edge reaches one of them; both phases keep the M3 track
0.027 µm east of the edge. The coefficient memory went down 0.648 µm (four steps)
and the Gram memory 0.324 µm (two).

Bands and columns
^^^^^^^^^^^^^^^^^

The logic's area does not shrink with the core, so the bands are sized from
a table of the netlist's cell area by unit against the area that each band
leaves (``make band-table LAYOUT=compact``, bands in
``flow/bands_compact.tsv``, Density by band). At release 1.3's column widths
the middle band, between the capture column and coefficient_ram, would
have to hold the lanes, the lane sequencer, the FMA, the inverse sequencer
and the Gram conversion at 69.5% of its free area before the trees, while
the output scaler column of 24.3 µm would be under a third full and the
capture column under a third (run r35):

.. list-table:: Planned density before the trees, placement at 0.62 and 0.70 (run r35)
   :header-rows: 1

   * - Band
     - Release 1.3's widths, planned
     - Placed at 0.62
     - Part, planned
     - Placed at 0.70
   * - writer channel
     - 62.4%
     - 57.8%
     - 62.3%
     - 64.0%
   * - north-east
     - 53.5%
     - 57.7%
     - 53.3%
     - 52.7%
   * - capture column
     - 29.1%
     - 42.5%
     - 29.2%
     - 29.9%
   * - middle band
     - 69.9%
     - 61.4%
     - 63.9%
     - 64.4%
   * - output scaler column
     - 29.9%
     - 56.2%
     - 45.8%
     - 49.0%

The part narrows the output scaler column from 24.3 to 14.04 µm (260
sites), about the output scaler's 542 µm² at a density of 0.70 over the
middle band's 59.6 µm of height, and gives the 10.26 µm to the middle band.
With the part of the inverse sequencer that lies below coefficient_ram, the
column then plans at 46%. The lane sequencer is free to take the strip
below the power memories, which is in the north-east band, and the plan
gives a fifth of it there. The writer channel keeps its 21.6 µm: its
read registers and row assembly (about 1,000 flip-flops) filled it to 72%
in release 1.0, up to 97% in its densest bins, and the estimate memories'
pins face it, so it cannot give up width. The capture column keeps 16.2 µm
so that its rows beside the staging memories take taps, the power memories'
channels keep 5.4 µm for their pins' buffers and gates, and the south strip
keeps 10.8 µm, below gram_ram.

Global placement spreads cells to its target density in every bin, so a
band planned above that density loses logic to its neighbours. Release
1.3's 0.62 is above its average of 45% but below the part's middle band, and
with it the placement put 61% in the middle band and pushed lane and FMA
logic into the capture and scaler columns (43% and 56% placed against 29%
and 30% planned), 33.7 ps short of setup at SS. The part takes the density
from its densest band instead: 0.70, the middle band's planned 64% with room
for the 2 to 3 points that the repair and the trees add (66.6% routed). The
writer channel, denser still once routed (75%), keeps its logic through the
estimate memories' pins on both its sides rather than through the density.

Register slices
^^^^^^^^^^^^^^^

``flow/slices_compact.tsv`` sets every slice's place again as a share of the
new core and checks it against the band it must stay in (heights below are
from the core's lower edge). The capture slices keep their places in the
capture column within a site and stand from 18% of the core height
(21.06 µm), so that their 138 rows end at 58.32 µm, between the staging
memories' ends. The lanes and the FMA keep release 1.3's shares: lane 0
from 50% (58.59 µm) ends 0.29 µm below the estimate memories' halo, lane 1
from 36% ends 5.67 µm below lane 0, and the FMA's 77 rows from 12% end at
34.83 µm, below lane 1 and west of gram_ram. The ranker's 32 columns keep
their x shares (66% to 97.8% of the width) but move from the north-east
corner to below the power memories, at 66.7% and 73.5% of the height, so
that the totals and the beams end 0.85 µm below the power memories' halos.

Pins
^^^^

The part is no drop-in, so its pins stage places the pins for the new die,
but on the same edges and in the same order along each edge as release
1.3's abstract (``views/lp/mmse_detector.lef``, ``pin_order_abstract`` in
the settings). It spreads each edge's pins evenly over that edge's stretch,
each on the track nearest its share, and stops if the abstract and the
netlist differ in the ports of an edge or two pins would share a track:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Stretch (µm along the edge)
     - Pitch (µm)
   * - west
     - 140
     - M4
     - 12.960 to 72.540, the middle band
     - 0.426
   * - north
     - 68
     - M5
     - 36.490 to 55.930, over the writer channel
     - 0.286
   * - east
     - 76
     - M4
     - 12.960 to 72.540, the middle band
     - 0.784
   * - south
     - 195
     - M5
     - 5.000 to 177.358, 5 µm clear of the corners
     - 0.884

Power grid
^^^^^^^^^^

The grid stage draws the same layers, widths and pitches over the new die
(Power grid). M9 carries 50 VDD and 49 VSS straps, the part's supply pins,
and M8 59 strap pieces. The taps follow the rows at the same distance,
3,342 (release 1.3: 3,639) of them with the row ends.

Memory clocks and the tree
^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree stage hangs the 16 memory gates as in the low-power version,
closest to a 30 ps lead at FF (Memory clocks of the low-power version).
``make memory-clocks LAYOUT=compact`` reports, besides each pin's latency
and lead at SS, TT and FF, the worst hold and setup slack into the pin's
sampled inputs, the hold buffers in front of each memory, and at FF each
pin against its hold need (the lead at which the worst hold path keeps
14 ps, the routed repair's 5 ps and the band in which it pads, at least
25 ps) and its setup cap (the lead at which the worst setup path at SS
keeps 20 ps). The leads come out at 15.2 to 43.9 ps at FF, six pins short
of 25 ps (power memories and staging_ram1's read pin), none near its cap,
and 562 of the 2,988 hold buffers stand in front of the memories, 440 of
them at the estimate memories (run r36). The need is read on the repaired
layout, so it shows where a pin sits against the floor rather than what the
unbuffered paths would ask.

A plan for each pin's hold need with an allowance for the estimate, and a
stage that trims the routed leads with clock buffers, were tried and not
kept (run r36): hanging the gates higher put their wires on larger tap nets
and took the flip-flop tree's skew from 30 to 39 ps, and the routed trim's
plans missed by up to 21 ps once its changed nets were routed.

The flip-flop tree misses its 30 ps target by 0.2 ps at SS (30.2 ps in
sign-off). Clock trees (above) gave the cause as gated branches that the
tree builder balances each on its own. That is not so: the builder's
``-balance_levels`` option leaves the tree byte for byte as it is, and the
router reports that branches behind gates are always balanced against the
rest of the tree. The builder's own tree is within 18 ps, and it expects up
to 20.8 ps more from what follows it: the memory gates hung on the tree, the
repair's resizing and buffers, and the routed wires. The trials of run r36
moved the skew between 30 and 52 ps through the memory gates' levels and two
memories' places alone.

Running the flow
----------------

``make place`` runs synthesis and the stages floorplan, pins, macros, grid,
scan, slices, global_place and detail_place, each on the database of the one
before. Each stage writes ``build/flow/STAGE.odb`` and ``STAGE.def``, its log
and its run time. A stage runs again only when the content of its inputs
(the previous database, its script, the common settings) changes, whatever
their dates. Both placement stages read the functional constraints and stop
if a constraint matches nothing or ``check_setup`` finds an unconstrained
end point. Detailed placement stops if ``check_placement`` finds a fault, and
writes the placed timing by unit to ``build/flow/detail_place.timing.txt``.

``make route`` runs the stages after placement: scan_stitch, clock_tree,
global_route, detail_route and gds. They restart from
``build/flow/detail_place.odb`` whenever placement runs again. Each writes
its timing at the three corners, the clock latency and skew, the worst
clock slew at TT and the cell count to ``build/flow/STAGE.timing.txt``.
The steps that only the router offers are kept with the tools, as the
tools' README describes.

``make check-floorplan`` holds the placed design to this document: die ratio,
utilization, memory orientations and the side their pins face, the
channels' contents, the pins' edges and layers, the supply layers, the scan
flip-flops and, once they are stitched, the chains (at most 300 flip-flops,
one clock each). ``make early`` runs the sign-off command's early checks of
constraints and taps on the placed design. ``make picture`` draws the
placed layout.

On the routed design, ``make checks`` holds every slice register within
1 µm of its site (``check-slices``), SLVT cells to at most 35% of the
standard cells, taps and fill left out (``check-vt``), and the die to 3:2
at 53% starting utilization (``check-outline``). ``make scan-shift`` shifts a
pattern through every chain of the routed netlist, and ``make powerup`` runs
the RTL and the routed netlist from unknown registers through both resets
and fails on any unknown control output.

``make handoff`` writes the hand-off views into ``build/handoff``: the GDS,
the abstract LEF, the routed netlist, SPEF, the SDC with the clock tree
built and a Liberty view for each corner. Each Liberty view is written in a
router session with only its own corner loaded
(``make handoff-liberty CORNER=ss``, ``tt`` or ``ff``), since with several
corners loaded the fast view would take the slow corner's delays.

Spare cells
-----------

Release 1.5's spare base (specification, The spare base and the metal
revision) carries clusters of spare cells in its base layers, so that a
fault found after the base layers are made can be mended in metal and vias
alone. ``flow/spare.tcl`` reads the compact version's settings and adds the
spare settings below, and the spares stage (``flow/spares.tcl``) places
and fixes the clusters after the register slices and before global
placement. Everything else is the compact version's.

Mix
^^^

A cluster holds the cells below, 13 in two rows, with two tie-low cells.
Each cell is named ``spare_NN_<kind>`` after its cluster and kind.

.. list-table:: Cells of a spare cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Serves
   * - nand0, nand1
     - NAND2x1_ASAP7_75t_L
     - any small function, with the NORs; a decode term or a qualifier
   * - nor0, nor1
     - NOR2x1_ASAP7_75t_L
     - any small function, with the NANDs; an active-low decode term
   * - inv0, inv1
     - INVx1_ASAP7_75t_L
     - a polarity change, and the select inverter of the mux
   * - buf0, buf1
     - BUFx2_ASAP7_75t_L, BUFx4_ASAP7_75t_L
     - a repeater on a long new wire, a split of a heavy load, or delay for
       a hold fix
   * - andor0
     - AO21x1_ASAP7_75t_L
     - an added term in a next-state or read-data equation
   * - orand0
     - OA21x2_ASAP7_75t_L
     - a term masked by a new condition
   * - mux0
     - AO22x1_ASAP7_75t_L
     - a 2:1 mux with an inverter of the cluster on its select, because the
       kit has no mux cell
   * - flop0, flop1
     - SDFHx1_ASAP7_75t_R
     - a new state bit or a retimed signal
   * - tie0, tie1
     - TIELOx1_ASAP7_75t_L
     - hold the inputs of the gates (tie0) and of the flip-flops (tie1) at 0

The gates are LVT, the flavour that synthesis uses for most of the logic,
so that a spare gate in a changed path is as fast as the gates it stands
beside. SLVT would add leakage to cells that idle in every part that does
not use them, and RVT gates are slower than the paths of the core clock
allow. The flip-flops are RVT, as are 98% of the design's.

A spare flip-flop's CLK, D, SI and SE are tied to 0 through tie1 in the
base, so it has no clock and draws no clock power. The tree builder leaves
it alone, since its clock pin is on no clock net. A metal change connects
its CLK to a leaf net of the domain that its cluster serves, next to a
register of that domain, and its D to the new logic. The clusters over the
fabric_clk registers in the south strip (x from 35 to 75 µm) serve
fabric_clk and the others core_clk. Each flip-flop that a change uses adds
one sink of about 0.6 fF to a leaf net, a few tenths of a picosecond at
that leaf and well inside the trees' skew, and its clock pin power at the
domain's rate. Unused, the flip-flops cost only leakage.

Count and grid
^^^^^^^^^^^^^^

The clusters take about 1% of the standard-cell area. A cluster is 3.456
µm wide (the gates in the lower row, the ties and flip-flops in the upper)
and 0.54 µm high, and its cells take 1.7496 µm². The table in
``flow/spares_compact.tsv`` holds 49 clusters, 85.7 µm² of cells or 0.99%
of the part's 8,641.3 µm².

The spare-table script (``scripts/spare_grid.tcl``, run by ``make
spare-table LAYOUT=spare`` and committed with its output) lays a grid of
9 × 7 points over the core, a pitch of 19.78 × 16.74 µm, and moves each
point to the nearest free place, within 8 µm, outside the keep-outs:

* the memories with a halo of 3.0 µm
* the placement blockages, which hold the power memories' channels
* the writer channel between the estimate memories, where their read
  registers stand
* the register slices, with a margin of 0.54 µm

A point with no free place within 8 µm lies inside a memory or a channel,
and is dropped. 14 of the 63 points are dropped. The pitch is chosen from
the distance between a flip-flop and its nearest cluster: half the pitch
each way is 18.3 µm along the wires, which holds for every unit outside the
writer channel (20.5 µm at most in the spare base, ``make check-spares``).
The writer channel is kept free of clusters, because its read registers
fill it to 97% in its densest bins, so its flip-flops lie up to 66.6 µm
from a cluster (``u_writer.u_skid``, at the channel's north end).

At SS a wire of 20 µm has about 650 Ω and 3.5 fF (32 Ω and 0.17 fF a
micron). It adds about 1 ps of its own and, at about 5 ps a femtofarad,
18 ps to an x1 gate's delay, so a change through one spare gate and back
costs about 40 ps of wire beyond the gate's own delay. A wire of 66.6 µm
adds about 70 ps to an x1 gate, or about 30 ps behind the cluster's x4
buffer. The core paths have as little as 17 ps of slack at SS after the
trees, so a change on a core path takes a path with at least that much
more slack, while the fabric_clk paths of the register unit, where the
planned change lies, have more than 600 ps.

Ties and checks
^^^^^^^^^^^^^^^

Every spare input is held at 0 by a tie cell of its cluster, and every
output is left open. A metal change cuts an input from its tie net and
leaves the tie cell in place. The spare gates, the tie cells and the tie
nets are marked dont_touch, so that repair does not size or remove them,
and the flip-flops are left free, because the tree builder stops on a
flip-flop that it may not touch.

The spares are off the scan chains. The scan stitch stage fails on a scan
flip-flop whose scan enable is not on scan_en, and the floorplan check
counts the scan flip-flops for the chains, so both take the spare
flip-flops out by name (``spare_*``) and the floorplan check prints their
number. The other layouts have no such names and keep their DEF digests.

The sign-off command's logic checks see the spares as follows.

* Structure: every spare gate's output is constant, because its inputs are
  tied, and its output drives nothing. The check recognizes spare cells by
  themselves and reports none of them, so the configurations carry no
  ``[[allow]]`` entry for them: an entry for ``spare_*`` fails as a name
  that matches no finding (run r40).
* Equivalence: the spare flip-flops are registers that the RTL does not
  have. With their clock tied they hold their start state, and their
  outputs reach no port, so they fall out of the compare of outputs and
  next states.

The project's own checks take them as follows.

* Vt: the spares are LVT and RVT standard cells and count in the total.
* Slices: the clusters are kept 0.54 µm from every slice register, and no
  spare is a slice register.
* Channels: the clusters are outside every channel, so the channel rule
  needs no exemption.
* Power-up: a spare flip-flop holds an unknown value from power-up, but its
  output is open, so no control output sees it.
* Clock gating: a spare flip-flop whose clock pin is tied off is no
  register of a clock domain, so the check counts it apart and leaves it
  out of the gated share. A spare flip-flop that a metal change clocks is
  traced like any other register.
* Scan shift: the chain table takes the spare flip-flops out by name, as
  the scan stitch stage does, so they are neither shifted nor reported as
  flip-flops in no chain.
* Gate activity: the runs watch the 16 memory clock pins, which no spare
  reaches.

``make check-spares`` reads a layout and reports each cluster with its
place, cells and their state, and the largest distance from a flip-flop
to its nearest cluster. It fails on a cluster missing, moved or not of its
mix, and on a spare input that is neither tied nor connected.

ECO of release 1.1
------------------

Release 1.1 changes the register unit by an ECO on the routed layout of
release 1.0, so that everything the change leaves alone keeps its sign-off.
The stages of release 1.0 and their scripts are unchanged, and ``make eco``
first brings the 1.0 layout up to date, which rebuilds it byte for byte
(synthesized netlist and every stage's DEF, run r21; the GDS equal but for
the write dates that its library and structure headers carry). It then runs
``flow/eco.tcl`` on ``build/flow/detail_route.odb`` and writes the ECO's
database, DEF, netlist and timing report as ``build/eco/flow/detail_route.*``
and its GDS as ``build/eco/flow/final.gds``. The hand-off, the sign-off and
the project's checks read that folder unless you give ``LAYOUT=1.0``.

The script works in these steps:

#. It reads the routed database with the three corners and the built
   constraints, and starts incremental global routing.
#. It finds the registers ``u_registers.clear_pending_q`` and
   ``u_registers.u_core.captured_q`` by name, and the two nets that the
   change needs from named registers: the fabric domain's core-running
   signal (the single load of the core reset synchronizer's output, which
   must be the scan_mode select) and the true output of
   ``u_registers.u_core.config_valid_q`` (the single inverter on its QN).
   It stops if any of them is missing or differs.
#. It puts an AND2x2_ASAP7_75t_R in front of each register's D pin
   (``eco_clear_pending_gate`` and ``eco_captured_gate``, in
   ``flow/eco_edits.tcl``).
#. It places each gate in the run of abutting fillers nearest to the
   register that it feeds, in place of those fillers. The routed database
   has a filler in every gap, so this is the only free room, and no placed
   cell moves. A run wider than the gate is filled again after it.
#. It destroys the wires of the six nets whose pins changed, ends
   incremental global routing and runs detailed routing, which routes those
   nets and leaves every other wire as it was.
#. It writes the database, the DEF and the netlist, then extracts the
   parasitics and reports the timing at SS, TT and FF.

The die has no spare cells, so the change is not metal-only. Each gate
stands where three fillers (six sites) stood, next to its register:

.. list-table::
   :header-rows: 1

   * - Gate
     - Place (µm)
     - Register
     - Fillers taken
   * - ``eco_clear_pending_gate``
     - (50.544, 9.180) R0
     - ``u_registers.clear_pending_q``
     - FILLER_26_896, FILLER_26_898, FILLER_26_900
   * - ``eco_captured_gate``
     - (49.518, 22.680) R0
     - ``u_registers.u_core.captured_q``
     - FILLER_76_877, FILLER_76_879, FILLER_76_881

The ECO stage takes under a minute with four threads and leaves no router
marker. Compared net by net with the 1.0 DEF, only the six nets differ
(``_016806_``, ``_018055_``, ``_026953_``, ``_032937_`` and the two gate
outputs), and the clock tree, the scan chains, the slices and the power
grid are as they were. The flow's timing report is the same as that of the
1.0 layout to the tenth of a picosecond (setup +10.6 ps at SS, hold +6.1 ps
at FF), and ``make clock-skew-pairs`` gives the same skew figures.

The estimate-path ECO runs on this stage's database (The estimate-path
ECO), and release 1.1's equivalence reference is the synthesis of its
sources with both RTL patches.

The estimate-path ECO
---------------------

Every part that is handed off carries the estimate-path change
(specification, The estimate-path ECO) as a functional ECO on its last
routed stage, so that everything else keeps its sign-off:
``flow/fix_eco.tcl`` runs on release 1.1's ECO stage (``build/eco/flow``),
the grade's routed stage (``build/1125/flow``) and the hold ECO stages of
the low-power version, the compact version and the spare base
(``build/lp/hold``, ``build/compact/hold``, ``build/spare/hold``), and
writes the routed stage of its own folder, ``build/PART/fix``. The metal
revision's change runs on ``build/spare/fix``.

The script works in these steps, and stops where the netlist does not have
the shape that a step expects:

#. It reads the routed database with the three corners and the built
   constraints, and starts incremental global routing.
#. The estimate half. It finds the writer's half register
   ``u_writer.half_q``, whose D pin must carry the context queue's offer
   (an inverter on the QN of ``u_sequencer.u_contexts.free_half_q``), the
   four context halves ``estimate_half_q[0..3]``, whose D pins must be on
   that offer, and the cells in front of the two ``half_busy_q`` flags,
   each of which must take the offer or its inverse on one pin. It adds an
   inverter on the writer register's QN (``fix_header_half``) and moves
   those six pins to the writer's half, true or inverted as they took the
   offer.
#. The last row. It finds the one cell that takes ``estimate_tready``'s
   register, through buffers and inverters, beside inputs that come from
   ``u_writer.port_row_q`` within three cells: the last-row term. In every
   part that is an OR of inverted literals, so with the valid pin in the
   term its output is its old output OR ~estimate_tvalid, and so is the
   output of each OR gate that it alone feeds. The script follows that
   chain and joins the valid pin at its end through an inverter
   (``fix_tvalid_inverted``) and an OR2 (``fix_last_row_moving``), so that
   the input's path to the writer's clock gate skips the chain.
#. It places each new cell in the run of abutting fillers nearest to the
   cells that it feeds, fills what is left of the run, and checks the
   placement. No placed cell moves.
#. It destroys the wires of the eight nets whose pins changed and routes
   them, leaving every other wire as it was, then writes the database, the
   DEF and the netlist, extracts the parasitics and reports the timing at
   SS, TT and FF and the paths through the changed nets.

.. list-table:: The estimate-path ECO by part, on each ECO stage's own parasitics
   :header-rows: 1

   * - Part
     - fix_header_half (µm)
     - fix_last_row_moving (µm)
     - Chain joined after
     - Valid path at SS
     - Worst setup at SS
   * - Release 1.1
     - (98.712, 77.220)
     - (96.336, 86.400)
     - OR5, OR4, OR3
     - +91.2 ps
     - +10.6 ps, as before
   * - The 1.125 GHz grade
     - (133.650, 83.700)
     - (103.680, 85.860)
     - OR4, OR4
     - +33.3 ps
     - +17.3 ps, as before
   * - The low-power version
     - (104.004, 78.300)
     - (97.524, 85.050)
     - OR5, OR4
     - +74.9 ps
     - +8.6 ps, as before
   * - The compact version
     - (90.072, 55.620)
     - (53.838, 76.410)
     - OR5, OR4
     - +151.2 ps
     - +20.1 ps, as before
   * - The spare base
     - (88.128, 53.730)
     - (77.382, 68.310)
     - OR5, OR4
     - +90.9 ps
     - +11.5 ps, as before

``fix_tvalid_inverted`` stands beside ``fix_last_row_moving`` in every
part. The valid path runs from ``estimate_tvalid`` into the writer's clock
gate (``cg_writer.icg``), and the paths through the writer's half have more
than 540 ps of setup slack at SS and 42 ps of hold slack at FF. Each stage
takes under a minute with four threads and leaves no router marker. On
release 1.1 the sign-off command's frozen check, against release 1.0,
counts the five gates of both ECOs and fourteen nets rerouted, with no
cell moved or resized.

Slice script hand-off
---------------------

The slice script ``flow/slices.tcl`` and its site table ``flow/slices.tsv``
are handed off with the block, so that you can place the same slices on
another outline or in a derivative. The script runs as the slices stage,
after the scan stage, so that every register has the size of its scan
flip-flop, and before global placement, so that the other cells are placed
around the slices. It reads ``build/flow/scan.odb`` and the table, and writes
``build/flow/slices.odb``, ``slices.def`` and ``slices.log``. The log has a
line ``Slices: NAME, WORD[HIGH:LOW]`` for each slice and ends with the count
of registers fixed (2,664 on this design).

Every place in the table is a share of the core, so the slices follow the
core when the outline changes. To rerun the script on another outline:

1. Set the die in ``flow/settings.tcl``. ``frozen_die`` gives its width and
   height in µm, and ``core_margin`` the margin on every side. Without
   ``frozen_die`` the floorplan stage sizes the die from ``utilization``
   and ``die_aspect``.
2. Point the flow at another table with ``SLICE_TABLE``, if you need one
   (``make SLICE_TABLE=my_slices.tsv slices``). The table's content is part
   of the stage's content sum, so a changed table reruns the stage.
3. Run ``make slices``, which runs synthesis and the stages from the
   floorplan to the slices as their inputs require, or ``make place`` to
   go on to detailed placement.

The memories do not scale with the core. The macros stage places them at
fixed distances from the core's edges (the channel widths in the settings)
and gram_ram at a share of the core width. On a new outline a slice can
therefore land on a memory or its halo, or run out of room in its row
piece. The stage then stops with ``slice NAME: bit N finds no row at Y``.
It also stops if a register of the table is missing from the netlist, as
it would be in a derivative with other register names or more lanes, which
needs rows of its own in the table.

Each line of the table is one slice, with five fields separated by tabs.
Empty lines and lines that begin with ``#`` are skipped.

.. list-table::
   :header-rows: 1

   * - Field
     - How the script reads it
   * - slice
     - The name in the stage log and in the slice check's messages.
   * - x
     - The column of the lowest bit, as a share of the core width from its
       west edge, rounded to a site (0.054 µm). A bit takes the first free
       site at or east of the column, past taps and earlier slices.
   * - y
     - The row of the lowest bit, as a share of the core height from its
       south edge, rounded to a row (0.27 µm). Each higher bit takes the
       next row north.
   * - register
     - The register word as the netlist names it, without the bit index
       and without the suffix that synthesis adds (``u_inverse.u_fma.result_q``
       for ``u_inverse.u_fma.result_q[7]$_DFFE_PP_``).
   * - bits
     - ``HIGH:LOW``, or empty for every bit of the word that the netlist
       holds, from the lowest.

The stage gives each slice register its LVT twin, which has the same size
and pins, and fixes it. Placement, legalization and repair then leave it
where it is. Repair can't swap a fixed cell either, so the register gets
the LVT flavour from the start.

The slice check holds the registers to their sites through routing.
``make check-slices`` runs ``scripts/check_slices.tcl``, which reads the
sites from ``build/flow/slices.def`` with the same table, finds every bit
that the table names, then reads the routed ``build/flow/detail_route.def``
and measures each register's distance from its site. It fails if any
register is more than 1 µm from its site, if a register of the table is
missing at the slices stage or from the routed layout, or if it checks
none. ``CHECK_SITES``, ``CHECK_ROUTED`` and ``SLICE_TABLE`` point it at
other files. On the routed layout of commit e33b289 it checked 2,664
registers, the worst 0.000 µm from its site, and run r13 shows it failing
on a register moved by 1.08 µm. ``make checks`` runs it with the Vt and
outline checks.
