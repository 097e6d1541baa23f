# Spare cluster places from a placement start

source flow/common.tcl
open_stage slices

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu $site_width]
set row [ord::microns_to_dbu $row_height]
set table_file $env(SPARE_TABLE_OUT)
set columns $spare_grid_columns
set rows_planned $spare_grid_rows

# cluster size: gates in the lower row, flops and ties in the upper
set lower 0
set upper 0
foreach {kind master tie} $spare_mix {
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {[string match flop* $kind]} { incr upper $width } else { incr lower $width }
}
set tie_width [[[ord::get_db] findMaster $spare_tie] getWidth]
incr upper [expr {2 * $tie_width}]
set cluster_width [expr {max($lower, $upper)}]
puts "Spare grid: cluster [ord::dbu_to_microns $cluster_width] x [expr {2 * $row_height}] um"

# keep-outs: memories with their margin, blockages, the writer channel and the slices
set keepouts {}
set margin [ord::microns_to_dbu $spare_memory_margin]
set estimates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        if {[string match estimate_ram* [$inst getName]]} { lappend estimates $box }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
if {[llength $estimates] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $estimates] west east
    lappend keepouts [list [$west xMax] [expr {[$west yMin] - $margin}] [$east xMin] [$core yMax]]
}
set slice_margin [ord::microns_to_dbu $spare_slice_margin]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $slice_margin}] [expr {[$box yMin] - $slice_margin}] \
        [expr {[$box xMax] + $slice_margin}] [expr {[$box yMax] + $slice_margin}]]
}

# rows and the cells already in them
set row_list {}
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    dict lappend row_list [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {box boxes} {
    lassign $box left bottom right top
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} { return 1 }
    }
    return 0
}

proc row_free {x y width} {
    global row_list taken
    if {![dict exists $row_list $y]} { return 0 }
    set inside 0
    foreach segment [dict get $row_list $y] {
        lassign $segment left right
        if {$x >= $left && $x + $width <= $right} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span from to
            if {$x < $to && $from < $x + $width} { return 0 }
        }
    }
    return 1
}

proc fits {x y} {
    global cluster_width row keepouts
    if {[overlaps [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row}]] $keepouts]} { return 0 }
    return [expr {[row_free $x $y $cluster_width] && [row_free $x [expr {$y + $row}] $cluster_width]}]
}

# Search outward from each grid point, by rows and sites, for the nearest free place. A point
# whose search radius ends in a keep-out is dropped, since no logic lies within it.
set core_left [$core xMin]
set core_bottom [$core yMin]
set pitch_x [expr {([$core xMax] - $core_left) / double($columns)}]
set pitch_y [expr {([$core yMax] - $core_bottom) / double($rows_planned)}]
set reach [ord::microns_to_dbu $spare_search_reach]
set places {}
for {set j 0} {$j < $rows_planned} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set center_x [expr {$core_left + ($i + 0.5) * $pitch_x}]
        set center_y [expr {$core_bottom + ($j + 0.5) * $pitch_y}]
        set x0 [expr {$core_left + round(($center_x - $cluster_width / 2.0 - $core_left) / $site) * $site}]
        set y0 [expr {$core_bottom + round(($center_y - $row - $core_bottom) / $row) * $row}]
        set best {}
        for {set dy 0} {$dy * $row <= $reach} {incr dy} {
            foreach y [lsort -unique [list [expr {$y0 + $dy * $row}] [expr {$y0 - $dy * $row}]]] {
                for {set dx 0} {$dx * $site <= $reach} {incr dx} {
                    foreach x [lsort -unique [list [expr {$x0 + $dx * $site}] [expr {$x0 - $dx * $site}]]] {
                        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                        if {$best ne "" && $distance >= [lindex $best 0]} continue
                        if {[fits $x $y]} { set best [list $distance $x $y] }
                    }
                }
            }
        }
        if {$best eq ""} {
            puts "Spare grid: point $i,$j dropped, no place within $spare_search_reach um"
            continue
        }
        lappend places [lrange $best 1 2]
        lassign $best distance x y
        dict lappend taken $y [list $x [expr {$x + $cluster_width}]]
        dict lappend taken [expr {$y + $row}] [list $x [expr {$x + $cluster_width}]]
    }
}

# domain: the fabric clock's registers lie in the south strip over the AHB pins
set strip_top [expr {$core_bottom + [ord::microns_to_dbu $south_strip]}]
lassign $spare_fabric_span fabric_left fabric_right
set out [open $table_file w]
puts $out "# Spare clusters of the spare base, written by scripts/spare_grid.tcl (make spare-table) from the"
puts $out "# placement start: a $columns x $rows_planned grid over the core, each point moved to the nearest free"
puts $out "# place outside the keep-outs. x and y are the lower-left corner in um, in die coordinates."
puts $out "# cluster\tdomain\tx\ty"
set index 0
foreach place [lsort -command {apply {{a b} {
        set order [expr {[lindex $a 1] - [lindex $b 1]}]
        if {$order == 0} { set order [expr {[lindex $a 0] - [lindex $b 0]}] }
        return $order }}} $places] {
    lassign $place x y
    set domain core_clk
    set middle [expr {[ord::dbu_to_microns $x] + [ord::dbu_to_microns $cluster_width] / 2}]
    if {$y < $strip_top && $middle >= $fabric_left && $middle <= $fabric_right} { set domain fabric_clk }
    puts $out [format "spare_%02d\t%s\t%.3f\t%.3f" $index $domain [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr index
}
close $out
puts "Spare grid: $index clusters, [format %.1f [expr {$index * [ord::dbu_to_microns $cluster_width] * 2 * $row_height}]] um2 of rows"
