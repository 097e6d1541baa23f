# Spare-cell clusters, fixed before global placement

source flow/common.tcl
open_stage slices

set db [ord::get_db]
set block [ord::get_db_block]
set row [ord::microns_to_dbu $row_height]

# rows by height, with their orientation
set row_orient {}
foreach row_object [$block getRows] {
    dict set row_orient [[$row_object getBBox] yMin] [$row_object getOrient]
}

# Tie each input to the cluster's tie cell of its kind and leave each output open.
proc add_cell {name master_name x y} {
    global db block row_orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    if {![dict exists $row_orient $y]} { fail "$name: no row at [ord::dbu_to_microns $y] um" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

proc tie_inputs {inst net} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { $term connect $net }
    }
}

set table [open $spare_table]
set clusters 0
set cells 0
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line \t] cluster domain x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]

    # ties first, at the west end of the upper row
    set ties {}
    set upper_x $x
    foreach tie {tie0 tie1} {
        set inst [add_cell ${cluster}_$tie $spare_tie $upper_x [expr {$y + $row}]]
        set net [odb::dbNet_create $block ${cluster}_${tie}_net]
        [$inst findITerm L] connect $net
        dict set ties $tie $net
        incr upper_x [[$inst getMaster] getWidth]
        incr cells
    }

    # gates in the lower row, flops after the ties
    set lower_x $x
    foreach {kind master tie} $spare_mix {
        if {[string match flop* $kind]} {
            set inst [add_cell ${cluster}_$kind $master $upper_x [expr {$y + $row}]]
            incr upper_x [[$inst getMaster] getWidth]
        } else {
            set inst [add_cell ${cluster}_$kind $master $lower_x $y]
            incr lower_x [[$inst getMaster] getWidth]
        }
        tie_inputs $inst [dict get $ties $tie]
        incr cells
    }
    incr clusters
}
close $table

# supplies of the new cells
global_connect

# Keep the gates, ties and tie nets from repair, which removes buffers that drive nothing. The tree
# builder stops on a flip-flop that it may not touch, so the flip-flops stay free.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Check each spare against the cells and memories placed before it, since the standard cells are
# not placed yet and the legality check of the placer needs them all.
set placed {}
set spares {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        set other [$inst getBBox]
        lappend placed [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
}
set overlaps 0
foreach inst $spares {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    foreach other $placed {
        lassign $other x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            puts "Spares: [$inst getName] overlaps a cell at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]"
            incr overlaps
        }
    }
}
if {$overlaps} { fail "$overlaps spare cells overlap the placement start" }
puts "Spares: $clusters clusters, $cells cells"

save_stage spares
