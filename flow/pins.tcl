# Pins on their edges

source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set estimate_ram [[ord::get_db] findMaster fakeram7_64x256]
set estimate_width [ord::dbu_to_microns [$estimate_ram getWidth]]
set estimate_height [ord::dbu_to_microns [$estimate_ram getHeight]]

# ports by edge
set edges {west {} north {} east {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge [port_edge $name]
    if {$edge eq ""} { fail "port $name has no edge" }
    dict lappend edges $edge $name
}

# The estimate pins sit over the channel between the estimate memories, and the west and east pins
# face the middle band, below the estimate memories.
set channel_left [expr {$core_left + $estimate_width + $macro_halo_x}]
set channel_right [expr {$core_left + $estimate_width + $writer_channel - $macro_halo_x}]
set band_bottom [expr {$core_bottom + $south_strip}]
set band_top [expr {$core_top - $estimate_height}]
set_io_pin_constraint -pin_names [dict get $edges west] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [dict get $edges north] -region top:$channel_left-$channel_right
set_io_pin_constraint -pin_names [dict get $edges east] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:*

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
    -corner_avoidance $pin_corner_gap -min_distance 2 -min_distance_in_tracks

dict for {edge names} $edges {
    puts "Pins: [llength $names] on the $edge edge"
}
save_stage pins
