# Power grid: rails on M1 and M2, straps on M8 and M9

source flow/common.tcl
open_stage macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and M9 straps, the straps being the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] \
    -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails keep to two columns of cuts so that they cost M3 to M7 few tracks.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns 2

# memories, joined at their M4 pins under the M9 straps
# Four columns of cuts keep the M7 pads of a stack within M7's widest shape (0.64 um) and the M5
# pads off the even multiples of M5's width (five columns made them 0.48 um, twenty widths).
define_pdn_grid -macro -default -name memories -voltage_domains Core
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $cut_pitch -max_columns $memory_cut_columns

pdngen

# memory stacks clear of the pin edge
# The router reaches the memories' signal pins along M4 from their pin edge, and a stack onto a
# supply pin there leaves its M4 pad in the way (65 spacing and short markers at coefficient_ram,
# with a strap 0.3 um inside that edge).
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $memory_pin_clearance]
set reach [expr {[ord::microns_to_dbu $m9_width] / 2}]
set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set keep_out [list [expr {[$box xMax] - $clearance}] [$box xMax]]
    } else {
        set keep_out [list [$box xMin] [expr {[$box xMin] + $clearance}]]
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} continue
                # Every via and pad of a stack has the same centre, so the whole stack goes or stays.
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x < [lindex $keep_out 0] - $reach || $x > [lindex $keep_out 1] + $reach} continue
                if {$y < [$box yMin] || $y > [$box yMax]} continue
                odb::dbSBox_destroy $wire
                incr removed
            }
        }
    }
}
puts "Grid: $removed stack shapes removed within $memory_pin_clearance um of the memories' pin edges"

# M8 straps
# Each strap lies over a rail of its own net, narrow enough to clear the stacks of the neighbouring
# rails, and is joined where the stacks from its rail pass through it. The grid generator can't
# build this, since it takes M8 for the first strap layer above the rails and finds no way down from
# it beside the memories, so the straps are drawn here and cut around the memories and the other
# net's metal.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set core [$block getCoreArea]
set row [ord::microns_to_dbu $row_height]
set half [expr {[ord::microns_to_dbu $m8_width] / 2}]
set clearance [expr {$half + [$m8 getSpacing]}]
set halo_x [ord::microns_to_dbu $macro_halo_x]
set halo_y [ord::microns_to_dbu $macro_halo_y]

proc m8_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                foreach box [$wire getViaBoxes] {
                    if {[[$box getTechLayer] getName] eq "M8"} {
                        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            } elseif {[[$wire getTechLayer] getName] eq "M8"} {
                lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $shapes
}

# intervals of {from to} less the parts that the boxes cover along x
proc cut {intervals boxes} {
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box left right
        set kept {}
        foreach interval $intervals {
            lassign $interval from to
            if {$right <= $from || $left >= $to} {
                lappend kept $interval
                continue
            }
            if {$left > $from} { lappend kept [list $from $left] }
            if {$right < $to} { lappend kept [list $right $to] }
        }
        set intervals $kept
    }
    return $intervals
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                             [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
set rails_per_pitch [expr {round($m8_pitch / $row_height)}]
set strap_count 0
foreach net_name {VDD VSS} first {1 22} other_name {VSS VDD} {
    set net [$block findNet $net_name]
    set own [m8_shapes $net]
    set others [m8_shapes [$block findNet $other_name]]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set rail $first} {[$core yMin] + $rail * $row + $half <= [$core yMax]} {incr rail $rails_per_pitch} {
        set y [expr {[$core yMin] + $rail * $row}]
        set blocked {}
        foreach box [concat $macros $others] {
            lassign $box x0 y0 x1 y1
            if {$y0 < $y + $clearance && $y - $clearance < $y1} {
                lappend blocked [list [expr {$x0 - [$m8 getSpacing]}] [expr {$x1 + [$m8 getSpacing]}]]
            }
        }
        foreach piece [cut [list [list [$core xMin] [$core xMax]]] $blocked] {
            lassign $piece from to
            set joined 0
            foreach box $own {
                lassign $box x0 y0 x1 y1
                if {$x0 >= $from && $x1 <= $to && $y0 < $y + $half && $y - $half < $y1} {
                    set joined 1
                    break
                }
            }
            if {!$joined} continue
            # Take in a pad of the strap's own net that sticks out past a cut end, which would else
            # leave a min-step notch on M8.
            foreach box $own {
                lassign $box x0 y0 x1 y1
                if {$y0 >= $y + $half || $y - $half >= $y1} continue
                if {$x0 < $from && $x1 > $from} { set from $x0 }
                if {$x0 < $to && $x1 > $to} { set to $x1 }
            }
            odb::dbSBox_create $swire $m8 $from [expr {$y - $half}] $to [expr {$y + $half}] STRIPE
            incr strap_count
        }
    }
}
puts "Grid: $strap_count strap pieces on M8"

# every supply pin on its net, and every net in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr loose
        }
    }
}
if {$loose} { fail "$loose supply pins are not connected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "$net: $message" }
}

save_stage grid
