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

# A drop-in part takes every signal pin's layer, shape and place from the abstract of the part that
# it replaces, since pins placed afresh follow its own netlist.
if {[info exists pin_abstract]} {
    set abstract [open $pin_abstract]
    set pin ""
    set placed 0
    while {[gets $abstract line] >= 0} {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
        if {[regexp {^\s*USE (POWER|GROUND) ;} $line]} { set pin "" }
        if {$pin ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            if {[$block findBTerm $pin] eq "NULL"} { fail "$pin_abstract: pin $pin is no port of $top" }
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
            set pin ""
        }
    }
    close $abstract
    set ports [llength [$block getBTerms]]
    if {$placed != $ports} { fail "$pin_abstract places $placed pins of $ports" }
    puts "Pins: $placed placed as in $pin_abstract"
} else {
    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
        -corner_avoidance $pin_corner_gap -min_distance 2 -min_distance_in_tracks
}

dict for {edge names} $edges {
    puts "Pins: [llength $names] on the $edge edge"
}
save_stage pins
