# Layout settings of mmse_detector

# kit
set platform $env(FLOW_HOME)/platforms/asap7
set cell_libraries $platform/lib/NLDM
set memory_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# files
# The make file may point the flow at another netlist, stage folder or slice table, as for the
# 1.125 GHz grade or for trials on a stand-in top.
set top mmse_detector
set netlist build/synth/$top.v
set stage_folder build/flow
set constraints constraints/func.sdc
set slice_table flow/slices.tsv
foreach {name variable} {netlist NETLIST stage_folder FLOW_FOLDER slice_table SLICE_TABLE} {
    if {[info exists env($variable)] && $env($variable) ne ""} { set $name $env($variable) }
}

# floorplan
set utilization 0.53
set die_aspect 1.5
set core_margin 2.16
# die of the RTL freeze candidate, from 53% and 3:2 on its netlist
set frozen_die {201.474 134.190}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set port_edges {
    sample_* west estimate_* north layer_* east ahb_* south
    core_clk south fabric_clk south core_rst_n south fabric_rst_n south scan_* south
}
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_corner_gap 5.0

# macros
# Pins lie on the west edge in R0 and face east in MY.
set macro_orientation {
    estimate_ram0 MY estimate_ram1 R0 power_ram0 MY power_ram1 MY power_ram2 MY
    staging_ram0 MY staging_ram1 MY coefficient_ram R0 gram_ram R0
}
set writer_channel 21.6
set power_channel 5.4
set capture_column 16.2
set scaler_column 24.3
set south_strip 10.8
set gram_ram_x 0.62
set macro_halo_x 1.08
# M3 tracks lie 0.009 um east of multiples of 0.036 um; a memory in R0 has its west edge 0.018 um
# west of such a multiple.
set pin_track_pitch 0.036
set pin_track_offset 0.018
set macro_halo_y 0.54

# power grid
set rail_width 0.018
set m8_width 0.144
set m8_pitch 11.34
set m9_width 0.8
set m9_pitch 3.6
set cut_pitch 0.114
set memory_cut_columns 4
set memory_pin_clearance 1.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_flop_pattern {DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)}
set scan_exempt {*sync.stage1_q* *sync.stage2_q*}

# placement
set placement_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}

# A part that differs from release 1.1 in its settings names a file that sets them again, after
# those above (FLOW_GRADE: the 1.125 GHz grade's flow/grade_1125.tcl).
if {[info exists env(FLOW_GRADE)] && $env(FLOW_GRADE) ne ""} {
    source $env(FLOW_GRADE)
}
