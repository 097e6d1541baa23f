r36: the compact version's memory clocks and flip-flop tree
===========================================================

The tree stage of the compact version hangs each of the 16 memory clock
gates on the register tree as release 1.3 does: at the buffer level whose
planned arrival at FF puts the memory pin closest to 30 ps ahead of the
mean of the flip-flops that drive the memory (floorplan document, Memory
clocks of the low-power version). Six trials tried to set each pin's lead
from its hold need instead and to trim the misses on the routed layout.
None was kept. This record gives the kept layout's figures and the trials'.

The kept layout
---------------

``make memory-clocks LAYOUT=compact`` on the routed layout of commit
5310613 (the part's first layout, r35) gives at FF, with each pin's hold
need (the lead at which the worst hold path into its sampled inputs keeps
14 ps, at least 25 ps) and its cap (the lead at which the worst setup path
into them at SS keeps 20 ps):

.. list-table:: Memory clock pins of the kept layout (lead in ps over the drivers' mean)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
     - Need at FF
     - Hold buffers of the memory
   * - coefficient_ram/rclk
     - 54.5
     - 41.2
     - 34.0
     - 25.0
     - 0
   * - coefficient_ram/wclk
     - 52.0
     - 39.7
     - 33.4
     - 25.0
     - 0
   * - estimate_ram0/clk
     - 48.5
     - 35.1
     - 28.2
     - 25.0
     - 207
   * - estimate_ram1/clk
     - 46.3
     - 33.0
     - 26.1
     - 25.0
     - 233
   * - gram_ram/rclk
     - 44.0
     - 35.2
     - 30.5
     - 25.0
     - 33
   * - gram_ram/wclk
     - 45.6
     - 36.2
     - 31.2
     - 25.0
     - 33
   * - power_ram0/rclk
     - 27.0
     - 19.7
     - 15.2
     - 25.0, short by 9.8 ps
     - 7
   * - power_ram0/wclk
     - 67.4
     - 52.2
     - 43.9
     - 25.0
     - 7
   * - power_ram1/rclk
     - 36.9
     - 27.1
     - 21.6
     - 25.0, short by 3.4 ps
     - 49
   * - power_ram1/wclk
     - 39.0
     - 28.8
     - 23.0
     - 25.0, short by 2.0 ps
     - 49
   * - power_ram2/rclk
     - 37.7
     - 28.0
     - 22.5
     - 25.0, short by 2.5 ps
     - 41
   * - power_ram2/wclk
     - 41.2
     - 30.6
     - 24.5
     - 25.0, short by 0.5 ps
     - 41
   * - staging_ram0/rclk
     - 47.1
     - 37.8
     - 32.6
     - 25.0
     - 0
   * - staging_ram0/wclk
     - 54.3
     - 43.5
     - 38.1
     - 25.0
     - 0
   * - staging_ram1/rclk
     - 24.0
     - 20.6
     - 18.8
     - 25.0, short by 6.2 ps
     - 6
   * - staging_ram1/wclk
     - 54.9
     - 43.5
     - 38.0
     - 25.0
     - 6

Each memory's hold buffers are the cells that the hold repairs named
``hold<n>`` in the fan-in of its sampled inputs, 562 of the layout's 2,988.
The estimate memories take 440 of them: at leads of 26 to 28 ps their 264
inputs each fall a few picoseconds short of what the memory's 50 ps of hold,
a launch of about 35 ps, the 8 ps of hold uncertainty and the repair's
margin ask. The report reads the need on the repaired layout, whose buffers
already hold those paths, so it gives the 25 ps floor for every pin; six
pins lie below it, by the tree's level step and the placement estimate's
miss (r30), and none over its cap, which lies above 320 ps, since the
memories' inputs have at least 467 ps of setup slack at SS.

The flip-flop tree's skew at SS is 30.2 ps in sign-off (``clock_skew_ns``
0.030231) and 30.0 ps in ``make port-clocks``, against the tree's own target
of 30 ps.

Trials
------

Each trial ran from the scan-stitched placement to the hold ECO stage in a
scratch build folder, with the flow of commit cd66796, which holds the
code of all of them, and the setting named below. Trials 1 to 4 and 6 ran
on a placement whose west-facing memories stepped two sites at a time to
their pin edge phase (coefficient_ram at 157.626 µm and gram_ram at
112.266 µm, edge phase 0.378 µm), trial 5 on the kept layout's routed
database. Figures are from the flow's stage reports and from ``make
memory-clocks`` and ``make port-clocks`` on each routed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Flip-flop skew at SS
     - Hold buffers, in front of memories / all
     - Pins short of their need at FF
   * - kept layout: closest to 30 ps, no trim
     - +20.1 ps
     - 30.0 ps
     - 562 / 2,988
     - 6 (15.2 to 24.5 ps)
   * - 1: smallest level at or above the need plus 6 ps, routed trim
     - +2.3 ps
     - 39.1 ps
     - 852 / 4,082
     - 1 (staging_ram0 wclk, 15.3 ps)
   * - 2: as 1 with no allowance
     - +6.3 ps
     - 49.2 ps
     - not counted
     - 8 after the trim
   * - 3: closest to 30 ps, routed trim
     - +12.0 ps
     - 41.0 ps (52.6 ps before the trim)
     - 193 / 3,422
     - 0
   * - 4: as 1, on the kept layout's placement
     - +23.3 ps
     - not measured
     - 208 / 3,084
     - 3
   * - 5: the routed trim alone, on the kept layout
     - +19.9 ps
     - not measured
     - hold ECO added 1,096 cells
     - 7 (power_ram0 at 5.9 and 6.4 ps)
   * - 6: gates beside the tree buffer of their tap
     - stopped
     - stopped
     - stopped
     - clock slew 115.8 ps at TT on estimate_ram0's pin

Planning each gate for its hold need and an allowance (trials 1 and 2)
hangs most gates one or two levels higher than the 30 ps plan. Each gate
then puts its wire to the memory on a larger tap net, the flip-flops below
those nets clock later, and the tree's mean latency at SS rose from 211 to
236 ps and its skew from 30 to 39 ps, with more hold buffers than before
even in front of the memories: the estimate memories' 264 driving
flip-flops spread over 22 ps at FF, so a lead over their mean still leaves
the earliest ones short.

The routed trim measures each pin's lead on the routed parasitics, moves a
short gate one level up and buffers a long one down to its need plus 2 ps,
then routes the changed nets. Its plans held where a gate was only
buffered, but a gate moved up takes a longer wire onto a tap that other
gates share, and once routed those pins missed their plan by up to 21 ps
(trial 5: power_ram0's pins planned at 27.3 ps came out at 5.9 and 6.4 ps,
and the hold ECO then added 1,096 cells). A single pass cannot see what its
own routes do; a second pass, or undoing the moves that missed, was not
tried. Trial 3 met every need, but on a placement whose tree came out at
52.6 ps of skew before the trim.

Gates placed beside their tap's tree buffer (trial 6) keep the tap net
short, but each gate then drives the wire to its memory, up to the width
of the core, and the tree stage's report gave a clock slew of 115.8 ps at
TT on estimate_ram0's pin, against the limit of 60 ps.

The flip-flop tree
------------------

The floorplan document gave the grade's and the low-power version's skew
miss as caused by gated branches that the tree builder balances each on its
own. The tree stage with ``-balance_levels`` added to the builder's options
(``clock_tree_extra_options`` in a scratch copy of the settings) gave a
byte-identical tree, and the router said why: the option changes nothing,
since branches behind gates are always balanced against the rest of the
tree. The tree builder gave core_clk's tree a skew of 18.0 ps and expected
routing to add up to 20.8 ps (the router's messages are in the document
Tools, section Log excerpts).

So the builder's own tree is within 18 ps, and the rest comes after it:
the memory gates hung on the tree, the repair's resizing and buffers, and
the routed wires. Trials 1 to 3 show how much the memory gates alone move
it (30 to 52 ps between placements that differ by two memories' places
and the gates' levels). The part's 30.2 ps is a miss of 0.2 ps, listed.

Not done: no second trim pass, no trim that undoes its misses, no
isolation buffer between a tap and a gate's wire, and no tree built with
the memory gates in place.
