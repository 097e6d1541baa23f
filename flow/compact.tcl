# Layout settings of the compact version, read after flow/settings.tcl
# The part is the low-power version laid out afresh in a smaller outline: it takes that version's
# settings and sets again here only what the outline changes.
source flow/lp.tcl

# floorplan
# The die is sized from the netlist at 65% starting utilization and 3:2, as the formula of the
# floorplan document gives it, and is not fixed from an earlier netlist.
unset frozen_die
set utilization 0.65

# pins
# Each edge keeps the pins of the low-power version in their order along it, spread over the new
# stretches, since the part is not a drop-in and the pins of that abstract do not fit the new die.
unset pin_abstract
set pin_order_abstract views/lp/mmse_detector.lef

# macros
# The output scaler column holds the output scaler alone, about 550 um2 of cells, so it is narrowed
# to that content at the densest band's density (floorplan document, The compact version).
set scaler_column 14.04
# A memory that faces west stands at a phase of its pin edge against the 0.432 um period of sites
# and tracks that a routed run has met without markers (floorplan document, Memories).
set pin_edge_phases {0.270 0.378}
set pin_edge_period 0.432

# register slices, their places set again as shares of the new core
set slice_table flow/slices_compact.tsv

# placement
set placement_density 0.70

# memory clocks
# The tree stage hangs the memory gates as in the low-power version, closest to memory_clock_lead.
# The memory clock report holds each pin's lead against its hold need, the lead at which the worst
# hold path into its sampled inputs keeps memory_hold_margin and at least memory_lead_floor, and
# against its cap, the lead at which the worst setup path into them at SS keeps memory_setup_margin.
# The margin is the routed hold repair's 5 ps plus the band in which it pads ends that meet hold
# narrowly, up to 13.6 ps on the first routed layout.
set memory_lead_floor 25
set memory_hold_margin 14
set memory_setup_margin 20
