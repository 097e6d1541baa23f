# Leakage of the spare cells at one corner, by cell type, against the block's standard cells and
# memories. The inputs' states are those that the timer propagates from the tie cells; no activity
# is read, since leakage does not depend on it.

source flow/common.tcl
source flow/corner_session.tcl

set corner $env(SPARE_LEAKAGE_CORNER)
set routed $env(SPARE_LEAKAGE_ROUTED)
set report_file $env(SPARE_LEAKAGE_REPORT)
if {![file readable $routed]} { fail "no $routed, the routed database" }

read_corner_libraries [corner_tag $corner]
read_db $routed
set scene [sta::cmd_scene]

# leakage of every instance with a timing view, summed by spare cell type and by kind
set by_master {}
set spare_count 0
set spare_leakage 0.0
set cell_leakage 0.0
set memory_leakage 0.0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    if {[llength $power] != 4} { fail "no power figures for $name ($master): $power" }
    set leakage [lindex $power 2]
    if {[string match fake* $master]} {
        set memory_leakage [expr {$memory_leakage + $leakage}]
    } elseif {[string match spare_* $name]} {
        incr spare_count
        set spare_leakage [expr {$spare_leakage + $leakage}]
        dict incr counts $master
        if {![dict exists $by_master $master]} { dict set by_master $master 0.0 }
        dict set by_master $master [expr {[dict get $by_master $master] + $leakage}]
    } else {
        set cell_leakage [expr {$cell_leakage + $leakage}]
    }
}
if {$spare_count == 0} { fail "no spare cell (spare_*) in $routed" }
if {$cell_leakage <= 0.0 || $memory_leakage <= 0.0} { fail "no leakage read for the other cells or the memories" }

set out [open $report_file w]
puts $out [format "Spare cells' leakage at %s, %s" [string toupper $corner] $routed]
puts $out [format "%-26s %6s %12s" "cell type" "cells" "leakage nW"]
foreach master [lsort [dict keys $by_master]] {
    puts $out [format "%-26s %6d %12.2f" $master [dict get $counts $master] [expr {[dict get $by_master $master] * 1e9}]]
}
set total [expr {$spare_leakage + $cell_leakage + $memory_leakage}]
puts $out [format "%-26s %6d %12.2f" "spare cells" $spare_count [expr {$spare_leakage * 1e9}]]
puts $out [format "other standard cells %.2f uW, memories %.2f uW, block %.2f uW" \
               [expr {$cell_leakage * 1e6}] [expr {$memory_leakage * 1e6}] [expr {$total * 1e6}]]
close $out
puts [format "spare_leakage: %d spare cells leak %.3f uW at %s, %.2f%% of the other standard cells' %.2f uW and %.3f%% of the block's %.2f uW" \
          $spare_count [expr {$spare_leakage * 1e6}] [string toupper $corner] \
          [expr {100.0 * $spare_leakage / $cell_leakage}] [expr {$cell_leakage * 1e6}] \
          [expr {100.0 * $spare_leakage / $total}] [expr {$total * 1e6}]]
