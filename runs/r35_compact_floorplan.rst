r35: the compact version's floorplan, judged at placement and global route
==========================================================================

The compact version lays out the low-power version's netlist afresh in an
outline sized at 65% starting utilization (floorplan document, The compact
version). Synthesis of the part's sources in ``build/compact`` gave a
netlist byte-identical to release 1.3's (sha256 0253fdb5…, 48,243 cells,
12,664 registers). The floorplan stage then gave::

   Floorplan: the netlist at 65% gives a die of 182.358 x 121.500 um
   Floorplan: cells 8641.3 um2 (12652 scan flip-flops), macros 4844.4 um2, about 2604 taps
   Floorplan: core 178.038 x 117.180 um, die 182.358 x 121.500 um, utilization 65.0%

Four placements of that netlist judged the column widths and the global
placement density. Each ran the stages from the floorplan to detailed
placement in a scratch folder with the settings of commit 80d2803 and the
settings named in the table changed; the fourth is the first layout of the
part, built in ``build/compact`` (its capture slices stand one site east of
80d2803's, which is what commit 5310613 keeps). The densities are those of
``make band-table`` with the band file of the part, its middle band ending at
coefficient_ram's west edge in each run.

.. list-table:: Placements of the compact outline, setup at SS before the trees
   :header-rows: 1

   * - Output scaler column, density
     - 24.3 µm, 0.62
     - 24.3 µm, 0.70
     - 14.04 µm, 0.62
     - 14.04 µm, 0.70
   * - Setup WNS at SS, placed
     - −33.7 ps
     - +14.7 ps
     - −13.5 ps
     - +0.9 ps
   * - TNS
     - −153.1 ps
     - 0
     - −100.5 ps
     - 0
   * - Wire length after legalization (HPWL)
     - 336,001 µm
     - 308,439 µm
     - 334,359 µm
     - 307,751 µm
   * - Middle band, planned / placed
     - 69.9% / 61.4%
     - 69.5% / 64.4%
     - 64.3% / 60.9%
     - 63.9% / 64.4%
   * - Capture column, planned / placed
     - 29.1% / 42.5%
     - 29.2% / 29.6%
     - 29.0% / 43.5%
     - 29.2% / 29.9%
   * - Output scaler column, planned / placed
     - 29.9% / 56.2%
     - 29.8% / 55.6%
     - 45.9% / 54.8%
     - 45.8% / 49.0%
   * - North-east, planned / placed
     - 53.5% / 57.7%
     - 53.2% / 52.3%
     - 53.5% / 58.0%
     - 53.3% / 52.7%
   * - Writer channel, planned / placed
     - 62.4% / 57.8%
     - 62.0% / 63.6%
     - 62.3% / 58.4%
     - 62.3% / 64.0%

The setup figures are those of the flow's placement report: scan
flip-flops, clock gates, OCV and uncertainty in, clocks ideal. At release
1.3's column widths the middle band must hold 69.5% of its free area, and
at release 1.3's density of 0.62 the placer keeps only 61.4% there and
pushes lane, sequencer and FMA logic into the capture column (42.5% placed
against 29.1% planned) and the output scaler column (56.2% against 29.9%).
The paths between the slices then grow, and setup misses by 33.7 ps. A
density of 0.70 keeps each band at its plan within about 5 points, and is
the step that decides setup. Narrowing the output scaler column to its
content takes the middle band's plan from 69.5% to 63.9%. At 0.70 it costs
the placed setup figure nothing that the 40 ps spread from one placement
to the next would not cover (floorplan document, Results), and it leaves
the middle band 5 points of room for the trees and the repair, which add 2
to 3 points (below). The part keeps 14.04 µm and 0.70.

Global route and the routed layout
----------------------------------

The first layout of the part went on through the clock trees, global and
detailed routing and the hold ECO stage, with no change. Global routing
overflowed on 1,785 tracks in its first routes and cleared them in its
extra iterations; the repair's second routing ended with none. Its final
report, against release 1.3's::

   Layer         Resource        Demand        Usage (%)      Release 1.3
   M2              511587         66824           13.06%        10.42%
   M3              759209        144438           19.02%        15.68%
   M4              586011        165449           28.23%        23.52%
   M5              670136         75865           11.32%         9.39%
   M6              501025        130715           26.09%        21.38%
   M7              500201         51160           10.23%         8.48%
   Total          3528169        634451           17.98%        14.82%

The router put its tightest area at (123.1, 94.6) to (125.4, 96.9) µm, at
112% of what detailed routing can fill, with 0.9% of the die above 100%
(its messages are in the document Tools, section Log excerpts).

The router writes its congestion report only where an edge overflows, so
the tightest areas stand in for a congestion map. The tightest lies over
power_ram2's east edge, where the memory's pins meet the ranker's beam
slices below it, as release 1.3's lay by power_ram1 (113%, 0.3% of the die
above 100%). Detailed routing left no marker. The routed picture
(``doc/layout_routed_compact.png``) shows the bands as planned: the lanes
between the staging memories and coefficient_ram, the FMA west of gram_ram,
the inverse sequencer east of it and under the coefficient memory, and the
beam power and ranker under and east of the power memories.

.. list-table:: Stages of the first layout (flow reports)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells, taps and fillers aside
     - Utilization with taps and memories
   * - clock tree
     - +23.9 ps
     - +5.9 ps
     - 53,959
     - 67.7%
   * - global route
     - +24.7 ps
     - +7.1 ps
     - 54,737
     - 68.0%
   * - detailed route
     - +20.2 ps
     - +7.3 ps
     - 55,057
     - 68.1%
   * - hold ECO
     - +20.1 ps
     - +9.5 ps
     - 55,057
     - 68.1%

The band table of the routed layout (``make band-table LAYOUT=compact
BAND_STAGE=routed``) puts the middle band at 66.6% and the writer channel at
74.7%, against 52.2% and 59.3% in release 1.3; the average over the area
outside memories, halos and channels is 61.1% (46.1%).

The first whole sign-off run of this layout (``make signoff LAYOUT=compact``,
before the views were committed) passed 30 checks and failed only rebuilt
and record, which had no views and no rows yet::

   figures: ... die_area_um2=22156 core_area_um2=20862 cell_area_um2=9264.7 wire_length_um=3.6754e+05 power_mw=32.623 period_ns=0.941 setup_slack_ns=0.027775 hold_slack_ns=0.009075 ...
   SIGNOFF FAIL mmse_detector_compact (not signed off): 30 passed; failed: rebuilt, record; not applicable: antenna, levels

The band table is a report, so no fault entry holds it, but it was seen
to fail on bad band files (a unit misspelt, and one unit's shares short of
1), each with exit status 1::

   band-table: failed: misspelt.tsv line 9: band north_east plans rankers, which is no unit (units: capture, estimate_writer, beam_power, ranker, ...)
   band-table: failed: shares of output_scaler add up to 0.950 over all bands, not 1

The shares of ``flow/bands_compact.tsv`` were set from where the first
placement put each unit, so its planned and placed densities agree by
construction within a unit's share; the sizing above rests on each band's
total, which the shares move little.

Not done: no placement with a third density, and no run of the bands other
than these four. The trials' DEFs are not kept.
