# Register slices, fixed before global placement

source flow/common.tcl
open_stage scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set site [ord::microns_to_dbu $site_width]

# registers by word and bit, from names such as lane[0].u_lane.product_rr[7]$_DFF_P_
set words {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> word bit]} {
        dict set words $word $bit $inst
    }
}

# rows and what they already hold
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the first free place at or east of x in the row at y
proc free_place {x y width} {
    global rows taken site
    if {![dict exists $rows $y]} { return {} }
    foreach segment [dict get $rows $y] {
        lassign $segment left right orient
        if {$x < $left || $x + $width > $right} continue
        set x [expr {$left + (($x - $left + $site - 1) / $site) * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    lassign $span from to
                    if {$x < $to && $from < $x + $width} {
                        set x [expr {$left + (($to - $left + $site - 1) / $site) * $site}]
                        set moved 1
                    }
                }
            }
        }
        if {$x + $width <= $right} { return [list $x $orient] }
    }
    return {}
}

# the table: slice, x and y of its lowest bit as shares of the core, register word, bits
# Repair leaves fixed cells as they are, so each slice register takes its LVT twin, which has the
# same size and pins.
set table [open $slice_table]
set placed 0
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line \t] slice x y word bits
    if {![dict exists $words $word]} { fail "slice $slice: no register $word" }
    set present [lsort -integer [dict keys [dict get $words $word]]]
    if {$bits eq ""} {
        set bits "[lindex $present end]:[lindex $present 0]"
    }
    lassign [split $bits :] high low
    set x [expr {[$core xMin] + round($x * $core_width / $site) * $site}]
    set row [ord::microns_to_dbu $row_height]
    set y [expr {[$core yMin] + round($y * $core_height / $row) * $row}]
    for {set bit $low} {$bit <= $high} {incr bit} {
        if {![dict exists $words $word $bit]} { fail "slice $slice: no register $word\[$bit\]" }
        set inst [dict get $words $word $bit]
        set width [[$inst getMaster] getWidth]
        set place [free_place $x $y $width]
        if {$place eq ""} { fail "slice $slice: bit $bit finds no row at [ord::dbu_to_microns $y]" }
        lassign $place at orient
        set fast [[ord::get_db] findMaster [regsub {_(SL|R)$} [[$inst getMaster] getName] _L]]
        if {$fast ne "NULL"} { $inst swapMaster $fast }
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $at [expr {$at + $width}]]
        incr placed
        incr y $row
    }
    puts "Slices: $slice, $word\[$high:$low\]"
}
close $table
puts "Slices: $placed registers fixed"

save_stage slices
