# Macros, keep-outs and taps

source flow/common.tcl
open_stage pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

proc size {master} {
    set master [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [size fakeram7_64x256] estimate_width estimate_height
lassign [size fakeregfile_64x64] file_width file_height
lassign [size fakeregfile_128x64] large_width large_height

# find each memory by its wrapper
proc memory {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { fail "[llength $found] memories found for $wrapper" }
    return [lindex $found 0]
}

# places in the core, snapped down to sites and rows
set places {}
proc put {wrapper x y} {
    global core_left core_bottom site_width row_height places macro_orientation pin_track_pitch pin_track_offset
    set orientation [dict get $macro_orientation $wrapper]
    set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
    # A memory that faces west steps one site further down where needed, so that an M3 track runs
    # 0.027 um east of its pin edge, as in every placement of such a memory that routed clean. The
    # router left 100 to 300 M4 spacing and short markers inside the pin edge at the other phases
    # that were tried (floorplan document, Memories).
    if {$orientation eq "R0"} {
        while {[ord::microns_to_dbu [expr {$x + $pin_track_offset}]] % [ord::microns_to_dbu $pin_track_pitch] != 0} {
            set x [expr {$x - $site_width}]
        }
        # A part that names the phases of the pin edge against the period of sites and tracks steps
        # on down, three sites at a time, to the first of them. Each phase named has the M3 track
        # 0.027 um east of the edge, as the step above gives it.
        if {[info exists ::pin_edge_phases]} {
            set period [ord::microns_to_dbu $::pin_edge_period]
            set phases [lmap phase $::pin_edge_phases { ord::microns_to_dbu $phase }]
            set steps 0
            while {[ord::microns_to_dbu $x] % $period ni $phases} {
                set x [expr {$x - 3 * $site_width}]
                if {[incr steps] > $period} { fail "$wrapper finds none of the pin edge phases $::pin_edge_phases" }
            }
        }
    }
    set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
    dict set places $wrapper [list $x $y $orientation]
}

# north band: the estimate memories face their channel, the power memories face east
set north [expr {$core_top - $estimate_height}]
put estimate_ram0 $core_left $north
set estimate_ram1_left [expr {$core_left + $estimate_width + $writer_channel}]
put estimate_ram1 $estimate_ram1_left $north
# Snapping to sites can put the first power memory against estimate_ram1, whose width is no
# whole number of sites, and their obstructions then break M1 to M3 spacing.
set power_left [expr {$estimate_ram1_left + $estimate_width + 10 * $site_width}]
for {set i 0} {$i < 3} {incr i} {
    put power_ram$i [expr {$power_left + $i * ($file_width + $power_channel)}] [expr {$core_top - $file_height}]
}

# middle band: staging beside the capture column facing the lanes, coefficients facing the lanes
# The staging memories stand two rows apart, since placing them on the pin tracks can move each by
# part of a row.
set band_bottom [expr {$core_bottom + $south_strip}]
set band_middle [expr {($band_bottom + $north) / 2}]
put staging_ram0 [expr {$core_left + $capture_column}] [expr {$band_middle + $row_height}]
put staging_ram1 [expr {$core_left + $capture_column}] [expr {$band_middle - $file_height - $row_height}]
put coefficient_ram [expr {$core_right - $scaler_column - $large_width}] [expr {$band_middle - $large_height / 2}]

# south band: the Gram memory faces the FMA slices
put gram_ram [expr {$core_left + $gram_ram_x * $core_width}] $band_bottom

dict for {wrapper place} $places {
    lassign $place x y orientation
    set inst [memory $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set halo_x [ord::microns_to_dbu $macro_halo_x]
    set halo_y [ord::microns_to_dbu $macro_halo_y]
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "$name is turned by 90 degrees" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    foreach {other other_box} $placed {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "$name overlaps $other"
        }
    }
    lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "Macro %-22s %-5s at %8.3f %8.3f" $name [$inst getOrient] \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
if {[llength $placed] != 18} { fail "[expr {[llength $placed] / 2}] memories placed, 9 expected" }

# keep-outs
# Logic stays out of the channels between the power memories, whose pins face them. The blockages
# are hard for global placement and turn soft before legalization, so that the buffers of those
# pins can still go there.
set channel_bottom [expr {$core_top - $file_height}]
for {set i 0} {$i < 2} {incr i} {
    set left [expr {[lindex [dict get $places power_ram$i] 0] + $file_width}]
    set right [lindex [dict get $places power_ram[expr {$i + 1}]] 0]
    create_blockage -region [list $left $channel_bottom $right $core_top]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage macros
