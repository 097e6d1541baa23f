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

# the size of an abstract and its signal pins in the order it lists them, each as name, layer and
# the corners of its first shape
proc abstract_pins {file} {
    set in [open $file]
    set size {}
    set pin ""
    set pins {}
    while {[gets $in line] >= 0} {
        if {$size eq "" && [regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            set size [list $width $height]
            continue
        }
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
        if {[regexp {^\s*USE (POWER|GROUND) ;} $line]} { set pin "" }
        if {$pin ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            lappend pins [list $pin $layer $x1 $y1 $x2 $y2]
            set pin ""
        }
    }
    close $in
    list $size $pins
}

# A drop-in part takes every signal pin's layer, shape and place from the abstract of the part that
# it replaces, since pins placed afresh follow its own netlist.
if {[info exists pin_abstract]} {
    set placed 0
    foreach entry [lindex [abstract_pins $pin_abstract] 1] {
        lassign $entry pin layer x1 y1 x2 y2
        if {[$block findBTerm $pin] eq "NULL"} { fail "$pin_abstract: pin $pin is no port of $top" }
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
    set ports [llength [$block getBTerms]]
    if {$placed != $ports} { fail "$pin_abstract places $placed pins of $ports" }
    puts "Pins: $placed placed as in $pin_abstract"
} elseif {[info exists pin_order_abstract]} {
    # A part with an outline of its own keeps each edge's pins in the order of an earlier part's
    # abstract and spreads them evenly over its own stretch of that edge, each on the track nearest
    # its share of the stretch.
    lassign [abstract_pins $pin_order_abstract] abstract_size pins
    if {$abstract_size eq ""} { fail "$pin_order_abstract has no SIZE" }
    lassign $abstract_size abstract_width abstract_height
    set along {west {} north {} east {} south {}}
    foreach entry $pins {
        lassign $entry pin layer x1 y1 x2 y2
        set edge [port_edge $pin]
        set side [expr {$x1 <= 0 ? "west" : $x2 >= $abstract_width - 1e-6 ? "east" : $y1 <= 0 ? "south" : "north"}]
        if {$edge ne $side} { fail "$pin_order_abstract: pin $pin lies on the $side edge, not the $edge" }
        set position [expr {$edge in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
        dict lappend along $edge [list $position $pin [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
    set die [$block getDieArea]
    set die_right [ord::dbu_to_microns [$die xMax]]
    set die_top [ord::dbu_to_microns [$die yMax]]
    set stretches [list west [list $band_bottom $band_top] east [list $band_bottom $band_top] \
                       north [list $channel_left $channel_right] \
                       south [list $pin_corner_gap [expr {$die_right - $pin_corner_gap}]]]
    set placed 0
    dict for {edge pins} $along {
        set names [dict get $edges $edge]
        if {[llength $pins] != [llength $names]} {
            fail "$pin_order_abstract has [llength $pins] pins on the $edge edge, the netlist [llength $names]"
        }
        set layer [expr {$edge in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
        lassign [dict get $stretches $edge] low high
        set step [expr {($high - $low) / [llength $pins]}]
        set previous ""
        set index 0
        foreach entry [lsort -real -index 0 $pins] {
            lassign $entry position pin width height
            if {$pin ni $names} { fail "$pin_order_abstract: pin $pin is no port of $top on the $edge edge" }
            set want [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $step}]]
            set track ""
            foreach candidate $tracks {
                if {$track eq "" || abs($candidate - $want) < abs($track - $want)} { set track $candidate }
            }
            if {$previous ne "" && $track <= $previous} { fail "pins on the $edge edge: $pin shares a track with the pin before it" }
            set previous $track
            set at [ord::dbu_to_microns $track]
            switch $edge {
                west { set location [list [expr {$width / 2.0}] $at] }
                east { set location [list [expr {$die_right - $width / 2.0}] $at] }
                south { set location [list $at [expr {$height / 2.0}]] }
                north { set location [list $at [expr {$die_top - $height / 2.0}]] }
            }
            place_pin -pin_name $pin -layer $layer -location $location -pin_size [list $width $height]
            incr placed
            incr index
        }
        puts [format "Pins: %d on the %s edge in the order of %s, %.3f um apart from %.3f to %.3f um" \
                  [llength $pins] $edge $pin_order_abstract $step $low $high]
    }
    set ports [llength [$block getBTerms]]
    if {$placed != $ports} { fail "$pin_order_abstract places $placed pins of $ports" }
} else {
    place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
        -corner_avoidance $pin_corner_gap -min_distance 2 -min_distance_in_tracks
}

dict for {edge names} $edges {
    puts "Pins: [llength $names] on the $edge edge"
}
save_stage pins
