# Layout settings of the spare base, read after flow/settings.tcl
# The part is the compact version with spare-cell clusters in its base layers, laid out afresh in
# that version's outline, pins and straps, so that it can stand in for it.
source flow/compact.tcl

# floorplan
set frozen_die {182.358 121.500}

# pins
unset pin_order_abstract
set pin_abstract views/compact/mmse_detector.lef

# clock trees
# The core clock's tree of the spare base comes out one level shorter than release 1.4's, so a
# buffer at its root brings the mean insertion delay back to release 1.4's.
set clock_root_buffers {core_clk BUFx4_ASAP7_75t_SL}

# hold repair before routing
# Before routing, the repair pads ends that already meet the 5 ps margin, which took about 1,650 of
# release 1.4's 2,988 hold buffers. The tree and global route stages therefore repair only the ends
# that miss the margin, and the hold ECO on the routed database pads the rest.
set hold_repair_missed_only 1

# spare cells
# A cluster holds one of each kind below, named spare_NN_<kind>. The gates are LVT, the flops the
# design's flavour. Each tie cell holds the inputs of the cells that name it, so that a metal change
# cuts an input from its tie and leaves the tie in place.
set spare_table flow/spares_compact.tsv
set spare_mix {
    nand0 NAND2x1_ASAP7_75t_L tie0
    nand1 NAND2x1_ASAP7_75t_L tie0
    nor0 NOR2x1_ASAP7_75t_L tie0
    nor1 NOR2x1_ASAP7_75t_L tie0
    inv0 INVx1_ASAP7_75t_L tie0
    inv1 INVx1_ASAP7_75t_L tie0
    buf0 BUFx2_ASAP7_75t_L tie0
    buf1 BUFx4_ASAP7_75t_L tie0
    andor0 AO21x1_ASAP7_75t_L tie0
    orand0 OA21x2_ASAP7_75t_L tie0
    mux0 AO22x1_ASAP7_75t_L tie0
    flop0 SDFHx1_ASAP7_75t_R tie1
    flop1 SDFHx1_ASAP7_75t_R tie1
}
set spare_tie TIELOx1_ASAP7_75t_L

# The table of cluster places is drawn on a grid over the core from the placement start, each point
# moved to the nearest free place at least the margins below from a memory and a register slice.
# Points with no place within the reach lie inside a memory and are dropped.
set spare_grid_columns 9
set spare_grid_rows 7
set spare_memory_margin 3.0
set spare_slice_margin 0.54
set spare_search_reach 8.0
# x span of the fabric clock's registers in the south strip, in um
set spare_fabric_span {35 75}
